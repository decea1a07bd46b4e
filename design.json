{
  "top": "hpe",
  "files": [
    "rtl/hpe_pkg.sv",
    "rtl/hpe.sv",
    "rtl/hpe_clock_gate.sv",
    "rtl/hpe_config.sv",
    "rtl/hpe_core.sv",
    "rtl/hpe_core_alu.sv",
    "rtl/hpe_core_decode.sv",
    "rtl/hpe_core_mmio.sv",
    "rtl/hpe_core_regfile.sv",
    "rtl/hpe_delay_buffer.sv",
    "rtl/hpe_extractor.sv",
    "rtl/hpe_extractor_decode.sv",
    "rtl/hpe_extractor_field.sv",
    "rtl/hpe_flow_table.sv",
    "rtl/hpe_flow_table_bank.sv",
    "rtl/hpe_flow_table_xbar.sv",
    "rtl/hpe_ingress.sv",
    "rtl/hpe_modifier.sv",
    "rtl/hpe_modifier_egress.sv",
    "rtl/hpe_modifier_patch.sv",
    "rtl/hpe_modifier_program.sv",
    "rtl/hpe_modifier_window.sv",
    "rtl/hpe_reset_sync.sv",
    "rtl/hpe_ring_bridge.sv",
    "rtl/hpe_ring_node.sv",
    "rtl/hpe_slot_timer.sv",
    "rtl/hpe_sram_128x64.sv",
    "rtl/hpe_sram_256x128.sv",
    "rtl/hpe_sram_256x32.sv",
    "rtl/hpe_sram_64x256.sv",
    "rtl/hpe_sync.sv"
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
      "model/hpe_model_pkg.sv",
      "tb/hpe_tb_pkg.sv",
      "tb/hpe_tb_ring.sv",
      "tb/hpe_tb.sv"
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
      "+test=jumps"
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
