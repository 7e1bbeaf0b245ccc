{
  "top": "vte_top",
  "files": [
    "rtl/tile/vte_tile_pkg.sv",
    "rtl/top/vte_top_pkg.sv",
    "rtl/common/vte_clk_gate.sv",
    "rtl/common/vte_clk_mux.sv",
    "rtl/common/vte_rst_sync.sv",
    "rtl/common/vte_sram_128x64.sv",
    "rtl/common/vte_sram_256x128.sv",
    "rtl/common/vte_sync.sv",
    "rtl/tile/vte_bounded_divider.sv",
    "rtl/tile/vte_gelu_table.sv",
    "rtl/tile/vte_importance.sv",
    "rtl/tile/vte_key_norm.sv",
    "rtl/tile/vte_key_sum.sv",
    "rtl/tile/vte_layer_seq.sv",
    "rtl/tile/vte_mac_array.sv",
    "rtl/tile/vte_merge_score.sv",
    "rtl/tile/vte_merge_unit.sv",
    "rtl/tile/vte_serial_divider.sv",
    "rtl/tile/vte_serial_isqrt.sv",
    "rtl/tile/vte_similarity.sv",
    "rtl/tile/vte_sorted_list.sv",
    "rtl/tile/vte_tile.sv",
    "rtl/tile/vte_tile_mem.sv",
    "rtl/tile/vte_token_stream.sv",
    "rtl/tile/vte_vector_unit.sv",
    "rtl/top/vte_clk_ctrl.sv",
    "rtl/top/vte_dn_bus.sv",
    "rtl/top/vte_reg_block.sv",
    "rtl/top/vte_reg_port.sv",
    "rtl/top/vte_res_router.sv",
    "rtl/top/vte_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_top",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk_p0",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk_p1",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk_p2",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vte_tb",
    "files": [
      "tb/vte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=registers",
      "+test=reg_reset",
      "+test=reset_handshake",
      "+test=reset_response",
      "+test=test_mode",
      "+test=throughput",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vte_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "vte_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vte_top/settings.tcl",
    "sdc": [
      "constraints/vte_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "proj_cycles_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
