{
  "top": "sandbank_srs",
  "files": [
    "rtl/srs_pkg.sv",
    "rtl/srs_clock_gate.sv",
    "rtl/srs_ram_256x64.sv",
    "rtl/srs_back_chan.sv",
    "rtl/srs_back_engine.sv",
    "rtl/srs_back_fetch.sv",
    "rtl/srs_back_power.sv",
    "rtl/srs_back_sched.sv",
    "rtl/srs_back_sender.sv",
    "rtl/srs_back_l2.sv",
    "rtl/srs_back_rotrom.sv",
    "rtl/srs_ram_128x64.sv",
    "rtl/srs_back_writer.sv",
    "rtl/srs_back.sv",
    "rtl/srs_ifft_bf_reg.sv",
    "rtl/srs_rf_128x64.sv",
    "rtl/srs_rf_32x46.sv",
    "rtl/srs_rf_64x64.sv",
    "rtl/srs_ifft_bf_rf.sv",
    "rtl/srs_ifft_desc_queue.sv",
    "rtl/srs_ifft_reorder.sv",
    "rtl/srs_ifft_twiddle_rom.sv",
    "rtl/srs_ifft_twiddle.sv",
    "rtl/srs_ifft.sv",
    "rtl/srs_input_product.sv",
    "rtl/srs_input_mult.sv",
    "rtl/srs_input_zc.sv",
    "rtl/srs_input.sv",
    "rtl/srs_sync2.sv",
    "rtl/srs_reg_frontend.sv",
    "rtl/srs_ram_256x32.sv",
    "rtl/srs_regs.sv",
    "rtl/srs_reset_sync.sv",
    "rtl/sandbank_srs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sandbank_srs_tb",
    "files": [
      "tb/sandbank_srs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=comb2",
      "+test=short",
      "+test=reads",
      "+test=backpressure",
      "+test=regs",
      "+test=regs +reg_ps=700",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=slots",
      "+test=framing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
