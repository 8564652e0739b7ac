{
  "top": "shader_slice_x4",
  "files": [
    "rtl/attribute_loader.sv",
    "rtl/bank_write_port.sv",
    "rtl/bit_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/color_exporter.sv",
    "rtl/config_regs.sv",
    "rtl/fma_lane.sv",
    "rtl/fp16_to_fp32.sv",
    "rtl/fp32_to_fp16.sv",
    "rtl/instruction_decode.sv",
    "rtl/operand_collector.sv",
    "rtl/program_store.sv",
    "rtl/quad_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/scalar_alu.sv",
    "rtl/shader_lane.sv",
    "rtl/shader_slice.sv",
    "rtl/shader_slice_x4.sv",
    "rtl/temp_bank.sv",
    "rtl/texel_store.sv",
    "rtl/texture_unit.sv",
    "rtl/wave_scheduler.sv",
    "rtl/wave_slot.sv",
    "rtl/word_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shader_slice_x4_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_R.v",
      "tb/ready_pattern.sv",
      "tb/texture_responder.sv",
      "tb/x4/shader_slice_x4_tb.sv"
    ],
    "inc": [
      "tb/x4"
    ],
    "data": [
      "tests/cases_x4"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=dependent",
      "+test=backpressure +seed=1",
      "+test=fpcorner",
      "+test=conflict",
      "+test=broadcast",
      "+test=attrload",
      "+test=latency",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_busy",
      "+test=slotfree"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/shader_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/shader_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_quad_at_4_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "GN4124 core for PCIe FMC carrier, DMA controller"
    ]
  }
}
