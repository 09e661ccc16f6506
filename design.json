{
  "top": "xtc_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/synchronizer.sv",
    "rtl/xtc_adder.sv",
    "rtl/xtc_align.sv",
    "rtl/xtc_apb_slave.sv",
    "rtl/xtc_capture_fifo.sv",
    "rtl/xtc_carry_save.sv",
    "rtl/xtc_core_counter.sv",
    "rtl/xtc_core_delay_line.sv",
    "rtl/xtc_core_registers.sv",
    "rtl/xtc_decoder.sv",
    "rtl/xtc_fir.sv",
    "rtl/xtc_lane.sv",
    "rtl/xtc_lane_control.sv",
    "rtl/xtc_lane_front.sv",
    "rtl/xtc_lms.sv",
    "rtl/xtc_multiplier.sv",
    "rtl/xtc_output.sv",
    "rtl/xtc_regfile.sv",
    "rtl/xtc_reset.sv",
    "rtl/xtc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fwd_clk0",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fwd_clk1",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fwd_clk2",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fwd_clk3",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xtc_tb",
    "files": [
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=errors",
      "+test=align",
      "+test=join",
      "+test=realign",
      "+test=lane1_idle",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb +verilator+rand+reset+2",
      "+test=reset_both",
      "+test=workload +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xtc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "xtc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xtc_top/config.mk",
    "sdc": [
      "constraints/xtc_top.sdc",
      "constraints/xtc_top.scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_codeword",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
