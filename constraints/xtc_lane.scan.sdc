# times in ps; read after xtc_lane.sdc, whose clocks and clock_period it uses

# scan controls
# free only in the flow, where they reach every scan flop and clock gate within half a cycle
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {$clock_period / 2}] $scan_controls
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_controls

# chain budgets
# Chains run from lane to lane, so in the flow (at the func period) their
# ports have the budgets of the other lane ports. In shift the chains shift
# at the 10 ns shift clock, and the wire from one lane's scan_out to the next
# lane's scan_in takes half a period on each side, as the top gives its
# tester ports.
if {$sdc_mode eq "shift"} {
  set scan_in_max [expr {$clock_period / 2}]
  set scan_out_max [expr {$clock_period / 2}]
} else {
  set scan_in_max [expr {$clock_period - $input_budget}]
  set scan_out_max [expr {$clock_period - 160}]
}

# core_clk chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}[at_mean_arrival core_clk] -max $scan_in_max $core_scan_in
set_input_delay {*}[at_mean_arrival core_clk] -min 30 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}[at_mean_arrival core_clk] -max $scan_out_max $core_scan_out
set_output_delay {*}[at_mean_arrival core_clk] -min -10 $core_scan_out

# fwd_clk chain
set_input_delay {*}[at_mean_arrival fwd_clk] -max $scan_in_max [get_ports {scan_in[3]}]
set_input_delay {*}[at_mean_arrival fwd_clk] -min 30 [get_ports {scan_in[3]}]
set_output_delay {*}[at_mean_arrival fwd_clk] -max $scan_out_max [get_ports {scan_out[3]}]
set_output_delay {*}[at_mean_arrival fwd_clk] -min -10 [get_ports {scan_out[3]}]

# scan ports in func
# scan_en is held at 0 in func, so no register takes scan_in, which is held
# at 0 too, and scan_out carries nothing that is sampled; its hold stays
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
