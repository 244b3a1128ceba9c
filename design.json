{
  "top": "tdmr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/ch_acs.sv",
    "rtl/ch_best_state.sv",
    "rtl/ch_branch_metric.sv",
    "rtl/ch_coefficients.sv",
    "rtl/ch_datapath.sv",
    "rtl/ch_deskew.sv",
    "rtl/ch_dp_error.sv",
    "rtl/ch_dp_select4.sv",
    "rtl/ch_equalizer.sv",
    "rtl/ch_exchange.sv",
    "rtl/ch_expected.sv",
    "rtl/ch_input.sv",
    "rtl/ch_sample_delay.sv",
    "rtl/ch_timing_loop.sv",
    "rtl/ch_traceback.sv",
    "rtl/ch_zone_apply.sv",
    "rtl/delay_ram.sv",
    "rtl/fab_ahb.sv",
    "rtl/fab_zone.sv",
    "rtl/surv_ram.sv",
    "rtl/tdmr.sv",
    "rtl/zone_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ch",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_ch_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdmr_tb",
    "files": [
      "tb/tdmr_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/channel_driver.sv",
      "tb/channel_checker.sv",
      "tb/tdmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1 +old_zone_last=1999",
      "+test=latency +seed=2",
      "+test=holds +seed=3",
      "+test=channel_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=fabric_reset +seed=5",
      "+test=reset_sweep +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=zones +seed=7 +old_zone_last=1999",
      "+test=ahb +seed=8",
      "+test=case +case=extremes +seed=9",
      "+test=case +case=unused_fields +seed=10",
      "+test=case +case=low_snr +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdmr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
