{
  "top": "colobus_chnl",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x256.v",
    "rtl/chnl_capture.v",
    "rtl/delay_line.v",
    "rtl/coef_store.v",
    "rtl/wola_mac.v",
    "rtl/wola.v",
    "rtl/fft_radix4.v",
    "rtl/fft_address.v",
    "rtl/fft_coeff.v",
    "rtl/fft_csa.v",
    "rtl/fft_prefix_add.v",
    "rtl/fft_mac.v",
    "rtl/fft_reduce.v",
    "rtl/fft_butterfly.v",
    "rtl/fft_lane.v",
    "rtl/fft_mem.v",
    "rtl/fft_engine.v",
    "rtl/frame_sched.v",
    "rtl/bin_select.v",
    "rtl/farrow_horner.v",
    "rtl/farrow.v",
    "rtl/chan_state.v",
    "rtl/ahb_slave.v",
    "rtl/chnl_output.v",
    "rtl/colobus_chnl.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "colobus_chnl_tb",
    "files": [
      "tb/colobus_chnl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dsp_reset",
      "+test=host_reset",
      "+test=table_idle",
      "+test=inflight",
      "+test=coef",
      "+test=early",
      "+test=edges",
      "+test=power_up +sram_random=4021",
      "+test=sweep_race",
      "+test=sel_overlap",
      "+test=hready_low"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/chnl_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_outputs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Wideband Channelisation Techniques for Software Defined Radio"
    ]
  }
}
