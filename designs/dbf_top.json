{
  "top": "dbf_top",
  "files": [
    "rtl/common/dbf_pkg.sv",
    "rtl/common/dbf_bist_collar_1p.sv",
    "rtl/common/dbf_bist_collar_2p.sv",
    "rtl/common/dbf_clock_gate.sv",
    "rtl/common/dbf_clock_mux.sv",
    "rtl/common/dbf_complex_mult.sv",
    "rtl/common/dbf_fft_engine.sv",
    "rtl/common/dbf_reset_sync.sv",
    "rtl/common/dbf_sram_1p.sv",
    "rtl/common/dbf_sram_2p.sv",
    "rtl/common/dbf_twiddle_rom.sv",
    "rtl/pair/dbf_pair.sv",
    "rtl/pair/dbf_pair_input.sv",
    "rtl/pair/dbf_pair_mac.sv",
    "rtl/pair/dbf_pair_seq.sv",
    "rtl/pair/dbf_pair_weights.sv",
    "rtl/top/dbf_axil_slave.sv",
    "rtl/top/dbf_beam_sum.sv",
    "rtl/top/dbf_bist_ctrl.sv",
    "rtl/top/dbf_clock_root.sv",
    "rtl/top/dbf_core_regs.sv",
    "rtl/top/dbf_frame_seq.sv",
    "rtl/top/dbf_ifft_unit.sv",
    "rtl/top/dbf_regfile.sv",
    "rtl/top/dbf_stream_in.sv",
    "rtl/top/dbf_stream_out.sv",
    "rtl/top/dbf_top.sv",
    "rtl/top/dbf_weight_reload.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "axil_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbf_tb",
    "files": [
      "tb/dbf_tb_pkg.sv",
      "tb/dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=full_load",
      "+test=partial_load",
      "+test=idle,pair_join_first",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_both",
      "+test=jitter,pair_handover,pairs_off,pair_handover_inside,pair_swap_head",
      "+test=reload_swap,run_cut,pair_cut,pair_return_stray",
      "+test=bist,bist_abort",
      "+test=backpressure,pair_join,pair_join_stall,pair_join_stray,pair_join_head",
      "+test=vectors",
      "+test=scan,source_stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "dbf_pair"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dbf_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
