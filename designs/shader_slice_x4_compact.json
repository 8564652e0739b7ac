{
  "top": "shader_slice_x4_compact",
  "files": [
    "build/eco1/src/rtl/attribute_loader.sv",
    "build/eco1/src/rtl/bank_write_port.sv",
    "build/eco1/src/rtl/bit_sync.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/color_exporter.sv",
    "build/eco1/src/rtl/config_regs.sv",
    "build/eco1/src/rtl/fma_lane.sv",
    "build/eco1/src/rtl/fp16_to_fp32.sv",
    "build/eco1/src/rtl/fp32_to_fp16.sv",
    "build/eco1/src/rtl/instruction_decode.sv",
    "build/eco1/src/rtl/operand_collector.sv",
    "build/eco1/src/rtl/program_store.sv",
    "build/eco1/src/rtl/quad_queue.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/ring_node.sv",
    "build/eco1/src/rtl/scalar_alu.sv",
    "build/eco1/src/rtl/shader_lane.sv",
    "build/eco1/src/rtl/shader_slice.sv",
    "build/eco1/src/rtl/temp_bank.sv",
    "build/eco1/src/rtl/texel_store.sv",
    "build/eco1/src/rtl/texture_unit.sv",
    "build/eco1/src/rtl/wave_scheduler.sv",
    "build/eco1/src/rtl/wave_slot.sv",
    "build/eco1/src/rtl/word_sync.sv",
    "rtl/x4_compact/shader_slice_x4_compact.sv"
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
    "top": "shader_slice_x4_compact_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_R.v",
      "tb/ready_pattern.sv",
      "tb/texture_responder.sv",
      "build/x4_compact/src/tb/shader_slice_x4_compact_tb.sv"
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
