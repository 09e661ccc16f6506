{
  "top": "xtc_lane",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/synchronizer.sv",
    "rtl/xtc_adder.sv",
    "rtl/xtc_capture_fifo.sv",
    "rtl/xtc_carry_save.sv",
    "rtl/xtc_decoder.sv",
    "rtl/xtc_fir.sv",
    "rtl/xtc_lane.sv",
    "rtl/xtc_lane_control.sv",
    "rtl/xtc_lane_front.sv",
    "rtl/xtc_lms.sv",
    "rtl/xtc_multiplier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fwd_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xtc_tb",
    "files": [
      "rtl/sram_2p_128x64.sv",
      "rtl/xtc_align.sv",
      "rtl/xtc_apb_slave.sv",
      "rtl/xtc_core_counter.sv",
      "rtl/xtc_core_delay_line.sv",
      "rtl/xtc_core_registers.sv",
      "rtl/xtc_output.sv",
      "rtl/xtc_regfile.sv",
      "rtl/xtc_reset.sv",
      "rtl/xtc_top.sv",
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/xtc_lane/config.mk",
    "sdc": [
      "constraints/xtc_lane.sdc",
      "constraints/xtc_lane.scan.sdc"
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
