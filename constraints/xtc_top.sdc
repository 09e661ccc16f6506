# times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

# mode
# SDC_MODE is func or shift at sign-off. Left unset (the flow), scan_en and
# scan_mode stay free at the func periods, so that shift paths get hold repair.
set sdc_mode flow
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
set clock_period [expr {$sdc_mode eq "shift" ? 10000.0 : 941.0}]
set apb_period 10000.0

# clocks
create_clock -name core_clk -period $clock_period [get_ports core_clk]
for {set lane 0} {$lane < 4} {incr lane} {
  create_clock -name fwd_clk$lane -period $clock_period [get_ports fwd_clk$lane]
}
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# delay-line memories
# The register file macro has only a typical view, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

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
set_load 2 [all_outputs]
set_load 5 [get_ports {fec_data* fec_valid* apb_rdata* apb_ready apb_slverr}]

# slew limit on every pin, the lanes' pins too
# The lanes' timing views carry no slew limit on their pins, so nothing held
# the nets from one lane's live_out to the other lanes' agg_live: unbuffered
# across the die they reached 1.66 ns of slew in flat timing, and setup there
# missed by 79 ps (lane-13 with top-9), while the views read it met. 320 ps
# is the cells' own limit at the slow corner.
set_max_transition 320 [current_design]

# front-end capture
# each lane's word is valid 300 ps either side of its fwd_clk rise, counted at the pin
for {set lane 0} {$lane < 4} {incr lane} {
  set front_inputs [get_ports "fe_data$lane* fe_valid$lane fe_start$lane"]
  set_input_delay -clock fwd_clk$lane -max [expr {$clock_period - 300}] $front_inputs
  set_input_delay -clock fwd_clk$lane -min 300 $front_inputs
}

# outer FEC
set fec_outputs [get_ports {fec_data* fec_valid*}]
set_output_delay {*}[at_mean_arrival core_clk] -max 425 $fec_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $fec_outputs

# APB
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_input_delay {*}[at_mean_arrival pclk] -max 5000 $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}[at_mean_arrival pclk] -max 5000 $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0 $apb_outputs

# asynchronous resets
# rst_n and presetn assert at any time and are released through reset
# synchronizers, so only the wire to each synchronizer is bounded, by one
# period of its clock, and removal is not checked.
set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# pclk to core_clk
# The request crosses into a two-flop synchronizer, and the address and data
# that it carries are held from before it rises until the acknowledge returns,
# so one core_clk period bounds both. The clocks are unrelated, so hold is not
# checked.
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# core_clk to pclk
# Acknowledge and error cross into two-flop synchronizers, and the read
# snapshot is held from before acknowledge rises until the request falls, so
# one pclk period bounds them. Hold is not checked between unrelated clocks.
set_max_delay -ignore_clock_latency $apb_period -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
