// Unknown control output monitor binding

`ifndef SLICE_TOP
`define SLICE_TOP shader_slice
`endif

bind `SLICE_TOP xcheck_monitor xcheck (.*);
