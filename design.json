{
  "top": "gibsons_chan",
  "files": [
    "rtl/chan_sync.sv",
    "rtl/chan_rst_sync.sv",
    "rtl/chan_clk_gate.sv",
    "rtl/chan_sram_256x32.sv",
    "rtl/chan_sram_512x32.sv",
    "rtl/chan_fft_cos_table.sv",
    "rtl/chan_fft_twiddle.sv",
    "rtl/chan_fft_cmul.sv",
    "rtl/chan_fft_rotator.sv",
    "rtl/chan_fft_input.sv",
    "rtl/chan_fft_butterfly_ram.sv",
    "rtl/chan_fft_butterfly_reg.sv",
    "rtl/chan_lane_weight.sv",
    "rtl/chan_lane_ifft.sv",
    "rtl/chan_tracker_update.sv",
    "rtl/chan_framer.sv",
    "rtl/chan_fft.sv",
    "rtl/chan_banks.sv",
    "rtl/chan_xbar.sv",
    "rtl/chan_lane.sv",
    "rtl/chan_out.sv",
    "rtl/chan_tracker.sv",
    "rtl/chan_dispatch.sv",
    "rtl/chan_regs.sv",
    "rtl/chan_cfg.sv",
    "rtl/chan_ft.sv",
    "rtl/gibsons_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "clk_ft",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ft_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gibsons_chan_tb",
    "files": [
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/gibsons_chan_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reports",
      "+test=slew +seed=3",
      "+test=sets",
      "+test=backpressure",
      "+test=input",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=cfgreset",
      "+test=trkread",
      "+test=tone1",
      "+test=gaps"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chan_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
