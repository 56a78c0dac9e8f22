{
  "top": "trialtop",
  "files": [
    "rtl/macros/fakeram7_256x32.v",
    "rtl/macros/fakeram_256x128.v",
    "rtl/macros/fakeram_256x64.v",
    "rtl/macros/fakeregfile_128x64.v",
    "rtl/umx_clock_gate.sv",
    "rtl/umx_config.sv",
    "rtl/umx_fft.sv",
    "rtl/umx_fft_bank_map.sv",
    "rtl/umx_fft_lane.sv",
    "rtl/umx_fft_sequencer.sv",
    "rtl/umx_fft_twiddle.sv",
    "rtl/umx_ingest.sv",
    "rtl/umx_jobctl.sv",
    "rtl/umx_link_in.sv",
    "rtl/umx_link_out.sv",
    "rtl/umx_ola.sv",
    "rtl/umx_ram256x128.sv",
    "rtl/umx_ram256x32.sv",
    "rtl/umx_ram256x64.sv",
    "rtl/umx_reset.sv",
    "rtl/umx_rf128x64.sv",
    "rtl/umx_stats.sv",
    "rtl/umx_stats_encode.sv",
    "rtl/umx_stats_hop.sv",
    "rtl/umx_stats_instant.sv",
    "rtl/umx_stats_recursion.sv",
    "rtl/umx_steer.sv",
    "rtl/umx_steer_log.sv",
    "rtl/umx_sync.sv",
    "rtl/upmixer.sv",
    "rtl/trialtop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "upmixer_tb",
    "files": [
      "tb/upmixer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=errors",
      "+test=levels",
      "+test=tones",
      "+test=reset",
      "+test=resetrandom +seed=1",
      "+test=resetrandom +seed=2",
      "+test=pairs"
    ],
    "defines": [
      "TRIALTOP"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/upmixer_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "upmixer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trialtop/settings.tcl",
    "sdc": [
      "constraints/trialtop_func.sdc",
      "constraints/trialtop_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_hop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
