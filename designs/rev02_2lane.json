{
  "top": "aludra_fpe",
  "files": [
    "rtl/ahb_regfile.sv",
    "rtl/bank_crossbar.sv",
    "rtl/bin_lane.sv",
    "rtl/cfg_status_cdc.sv",
    "rtl/clock_gate.sv",
    "rtl/fbbank.sv",
    "rtl/feedback_bank.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/input_framer.sv",
    "rtl/lane_cmul.sv",
    "rtl/lane_normalize.sv",
    "rtl/lane_power.sv",
    "rtl/lane_scale.sv",
    "rtl/lane_shift.sv",
    "rtl/lane_square.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/stream_skid.sv",
    "rtl/sync_2ff.sv",
    "rtl/weight_output.sv",
    "rtl/weight_store.sv",
    "rtl/weightbank.sv",
    "rtl/workbank.sv",
    "rtl/working_set.sv",
    "rtl/aludra_fpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fab_clk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "aludra_fpe_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/axis_source.sv",
      "tb/axis_sink.sv",
      "tb/ahb_master.sv",
      "tb/ahb_monitor.sv",
      "tb/aludra_fpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=malformed +seed=2",
      "+test=enables +seed=10",
      "+test=config +seed=3",
      "+test=stalls +seed=4",
      "+test=ahb +seed=5",
      "+test=core_reset +seed=6",
      "+test=fab_reset +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=both_resets +seed=9 +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "FPE_REV_02",
      "FPE_LANES_2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fpe_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_tall.mk",
    "sdc": [
      "constraints/aludra_fpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "FPE_REV_02",
    "FPE_LANES_2"
  ]
}
