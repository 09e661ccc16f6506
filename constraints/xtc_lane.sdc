# times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

# mode
# SDC_MODE is func or shift at sign-off. Left unset (the flow), scan_en and
# scan_mode stay free at the func period, so that shift paths get hold repair.
set sdc_mode flow
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
set clock_period [expr {$sdc_mode eq "shift" ? 10000.0 : 941.0}]

# clocks
create_clock -name core_clk -period $clock_period [get_ports core_clk]
create_clock -name fwd_clk -period $clock_period [get_ports fwd_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan controls
if {$sdc_mode eq "func"} {
  # scan is off in func, so the scan muxes and clock gates pass functional data only
  set_case_analysis 0 [get_ports scan_en]
  # no test bypass is active in func
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "shift"} {
  # only the chains are timed in shift, and every clock gate is held open
  set_case_analysis 1 [get_ports scan_en]
  # the test bypasses are active while the chains shift
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # flow only: scan_en and scan_mode are constant in func and switch at 10 ns in
  # shift, so the flow times only their hold paths, which shift needs repaired
  set_false_path -setup -from [get_ports {scan_en scan_mode}]
  # likewise the shift paths into the scan inputs, once the chains exist
  set scan_data_pins [get_pins -quiet -hierarchical */SI]
  if {[llength $scan_data_pins] > 0} {
    set_false_path -setup -to $scan_data_pins
  }
}

# port drivers and loads
# Timing views are written with TIMING_VIEWS set, since write_timing_model
# would count the clock ports' driver into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# Each output carries the load of its net at the top, from the top's
# extracted nets (top-14, largest of the four lanes, about 10% over): the
# lane-to-lane and status nets run along the band over the lanes to the
# register file at the west end, the delay line's write data only to the
# SRAM above the lane.
set_load 4 [all_outputs]
set_load 10 [get_ports {dl_wdata*}]
set_load 70 [get_ports {live_out*}]
set_load 44 [get_ports {scan_out*}]
# (align_holding and align_running by name: align_go is an input, and a load
# on it stood on its port net, 31.8 fF and 58.6 ps of the worst setup path
# in lane-14)
set_load 34 [get_ports {align_holding align_running tap_rdata* dl_wen}]
set_load 41 [get_ports {stat_*}]
set_load 22 [get_ports {out_data* out_valid}]

# front-end capture
# the word is valid 300 ps either side of each fwd_clk rise, counted at the pin
set front_inputs [get_ports {fe_data* fe_valid fe_start}]
set_input_delay -clock fwd_clk -max [expr {$clock_period - 300}] $front_inputs
set_input_delay -clock fwd_clk -min 300 $front_inputs

# core_clk inputs
# Every one has a register at the pin and 100 ps of the cycle. The timer adds
# the setup uncertainty and the clock OCV on top, so those come out of the
# external delay too. The OCV is charged on both sides here, the reference
# register's late arrival and the port register's early one, which is the
# specification's 30 ps for the clock OCV inside the two lanes (lane-14 read
# 40 to 50 ps from early to late at the port registers against 15 counted).
# The inputs hold 30 ps past the mean arrival: 10 ps from the driving lane's
# outputs and 20 ps of top wiring.
set input_budget [expr {100 + 28 + 30}]
set core_inputs [get_ports {
  lane_rst_n
  agg_live* agg_delayed* dl_rdata*
  cfg_enable cfg_lms_enable cfg_step*
  tap_write tap_index* tap_wdata*
  align_go
}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {$clock_period - $input_budget}] $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 30 $core_inputs

# core_clk outputs
# every one leaves a register at the pin, may take 160 ps of the cycle and holds 10 ps
set core_outputs [get_ports {
  live_out* dl_wdata* dl_wen
  out_data* out_valid
  tap_rdata*
  stat_corrected* stat_uncorrectable* stat_misalign
  align_holding align_running
}]
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {$clock_period - 160}] $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min -10 $core_outputs

# fwd_clk to core_clk
# The write pointer crosses Gray coded into a two-flop synchronizer, and a FIFO
# word is read only after that pointer shows it written, so one core_clk period
# bounds both. The clocks have no fixed phase, so hold is not checked.
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks fwd_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fwd_clk] -to [get_clocks core_clk]

# core_clk to fwd_clk
# Only the lane reset crosses, into the fwd_clk reset synchronizer, which
# releases it two fwd_clk edges later. One fwd_clk period bounds its recovery,
# and removal against an unrelated clock is not checked.
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks core_clk] -to [get_clocks fwd_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fwd_clk]
