{
  "top": "oeiras_svd",
  "files": [
    "rtl/svd_sync.sv",
    "rtl/svd_reset_sync.sv",
    "rtl/svd_clock_gate.sv",
    "rtl/svd_sram_128x64.sv",
    "rtl/svd_sram_256x64.sv",
    "rtl/svd_sram_256x128.sv",
    "rtl/svd_compressor_tree.sv",
    "rtl/svd_carry_select_adder.sv",
    "rtl/svd_capture.sv",
    "rtl/svd_interp.sv",
    "rtl/svd_symbol_nco.sv",
    "rtl/svd_timing_loop.sv",
    "rtl/svd_lms_tap.sv",
    "rtl/svd_combiner.sv",
    "rtl/svd_acs.sv",
    "rtl/svd_viterbi.sv",
    "rtl/svd_burst_dft.sv",
    "rtl/svd_wedge_ctrl.sv",
    "rtl/svd_datapath.sv",
    "rtl/svd_zone_tables.sv",
    "rtl/svd_position.sv",
    "rtl/svd_async_fifo.sv",
    "rtl/svd_results.sv",
    "rtl/svd_ring_if.sv",
    "rtl/svd_regs.sv",
    "rtl/oeiras_svd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ch",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_svc",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_ch_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_svc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oeiras_svd_tb",
    "files": [
      "tb/svd_tb_channel.sv",
      "tb/svd_tb_ring_host.sv",
      "tb/svd_tb_servo.sv",
      "tb/svd_tb_case_player.sv",
      "tb/svd_tb_reset_runs.sv",
      "tb/svd_tb_contention_runs.sv",
      "tb/svd_tb_write_cut_runs.sv",
      "tb/oeiras_svd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=long_wedge +case=long_wedge",
      "+test=short_wedges +case=short_wedges",
      "+test=two_reader +case=two_reader",
      "+test=bursts +case=bursts",
      "+test=negative_tap +case=negative_tap",
      "+test=backpressure +case=backpressure",
      "+test=reset_ch",
      "+test=reset_svc",
      "+test=reset_ring",
      "+test=contention",
      "+test=smoke"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/oeiras_svd_1g2_func.sdc",
      "constraints/oeiras_svd_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
