// Unknown control output monitor binding

bind shader_slice xcheck_monitor xcheck (.*);
