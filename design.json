{
  "top": "cal_engine",
  "files": [
    "rtl/cal_sync.sv",
    "rtl/cal_reset_sync.sv",
    "rtl/cal_clock_gate.sv",
    "rtl/cal_clock_mux.sv",
    "rtl/cal_sram_512x32.sv",
    "rtl/cal_sram_256x32.sv",
    "rtl/cal_clock_div.sv",
    "rtl/stream_in.sv",
    "rtl/nco_table.sv",
    "rtl/nco.sv",
    "rtl/demod_lane.sv",
    "rtl/result_fifo.sv",
    "rtl/table_write.sv",
    "rtl/phasor_table.sv",
    "rtl/gram_multiplier.sv",
    "rtl/gram.sv",
    "rtl/solver_mac.sv",
    "rtl/solver.sv",
    "rtl/coef_out.sv",
    "rtl/target_load.sv",
    "rtl/sequencer.sv",
    "rtl/regs.sv",
    "rtl/cal_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "ddc_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ddc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cal_engine_tb",
    "files": [
      "tb/cal_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_ddc",
      "+test=reset_axil",
      "+test=reset_length",
      "+test=reset_steps +verilator+rand+reset+2",
      "+test=bus",
      "+test=delay",
      "+test=fit_only",
      "+test=phase_reset",
      "+test=phase_error"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cal_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cal_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
