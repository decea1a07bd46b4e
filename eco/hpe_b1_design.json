{
  "top": "hpe",
  "files": [
    "build/hpe/b1/src/rtl/hpe_pkg.sv",
    "build/hpe/b1/src/rtl/hpe.sv",
    "build/hpe/b1/src/rtl/hpe_clock_gate.sv",
    "build/hpe/b1/src/rtl/hpe_config.sv",
    "build/hpe/b1/src/rtl/hpe_core.sv",
    "build/hpe/b1/src/rtl/hpe_core_alu.sv",
    "build/hpe/b1/src/rtl/hpe_core_decode.sv",
    "build/hpe/b1/src/rtl/hpe_core_mmio.sv",
    "build/hpe/b1/src/rtl/hpe_core_regfile.sv",
    "build/hpe/b1/src/rtl/hpe_delay_buffer.sv",
    "build/hpe/b1/src/rtl/hpe_extractor.sv",
    "build/hpe/b1/src/rtl/hpe_extractor_decode.sv",
    "build/hpe/b1/src/rtl/hpe_extractor_field.sv",
    "build/hpe/b1/src/rtl/hpe_flow_table.sv",
    "build/hpe/b1/src/rtl/hpe_flow_table_bank.sv",
    "build/hpe/b1/src/rtl/hpe_flow_table_xbar.sv",
    "build/hpe/b1/src/rtl/hpe_ingress.sv",
    "build/hpe/b1/src/rtl/hpe_modifier.sv",
    "build/hpe/b1/src/rtl/hpe_modifier_egress.sv",
    "build/hpe/b1/src/rtl/hpe_modifier_patch.sv",
    "build/hpe/b1/src/rtl/hpe_modifier_program.sv",
    "build/hpe/b1/src/rtl/hpe_modifier_window.sv",
    "build/hpe/b1/src/rtl/hpe_reset_sync.sv",
    "build/hpe/b1/src/rtl/hpe_ring_bridge.sv",
    "build/hpe/b1/src/rtl/hpe_ring_node.sv",
    "build/hpe/b1/src/rtl/hpe_slot_timer.sv",
    "build/hpe/b1/src/rtl/hpe_sram_128x64.sv",
    "build/hpe/b1/src/rtl/hpe_sram_256x128.sv",
    "build/hpe/b1/src/rtl/hpe_sram_256x32.sv",
    "build/hpe/b1/src/rtl/hpe_sram_64x256.sv",
    "build/hpe/b1/src/rtl/hpe_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "hpe_tb",
    "files": [
      "build/hpe/b1/src/model/hpe_model_pkg.sv",
      "build/hpe/b1/src/tb/hpe_tb_pkg.sv",
      "build/hpe/b1/src/tb/hpe_tb_ring.sv",
      "build/hpe/b1/src/tb/hpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/core_program.hex",
      "tests/cases/parse_graph.hex",
      "tests/cases/edit_program.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=clk_reset",
      "+test=ring_reset",
      "+test=reset_read",
      "+test=short_reset",
      "+test=programs",
      "+test=reset_edges",
      "+test=jumps",
      "+test=skip_parse"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hpe_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hpe_func.sdc",
      "constraints/hpe_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_header",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
