{
  "top": "kanab_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/fec_core_pkg.sv",
    "rtl/sky130/fec_sram_512x32.sv",
    "rtl/sky130/fec_clock_gate.sv",
    "rtl/fec_sync.sv",
    "rtl/fec_reset_sync.sv",
    "rtl/fec_inner_engine.sv",
    "rtl/fec_outer_engine.sv",
    "rtl/fec_window_buffer.sv",
    "rtl/fec_lane.sv",
    "rtl/fec_xbar.sv",
    "rtl/fec_chan_bank.sv",
    "rtl/fec_xtr_bank.sv",
    "rtl/fec_chan_rd.sv",
    "rtl/fec_iter_ctrl.sv",
    "rtl/fec_core.sv",
    "rtl/fec_loader.sv",
    "rtl/fec_descriptor.sv",
    "rtl/fec_out_packer.sv",
    "rtl/fec_cfg_cross.sv",
    "rtl/fec_count_cross.sv",
    "rtl/fec_regs.sv",
    "rtl/kanab_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dec_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "dec_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kanab_fec_tb",
    "files": [
      "tb/fec_port_checker.sv",
      "tb/kanab_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=frames",
      "+test=stalls",
      "+test=bus",
      "+test=dec_reset",
      "+test=bus_reset",
      "+test=both_resets",
      "+test=sweep_dec",
      "+test=sweep_bus",
      "+test=stalls +seed=2",
      "+test=dec_reset +seed=3 +test_mode=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/kanab_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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