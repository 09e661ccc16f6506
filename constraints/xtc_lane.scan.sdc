# times in ps; read after xtc_lane.sdc, whose clocks and clock_period it uses

# scan controls
# free only in the flow, where they reach every scan flop and clock gate within half a cycle
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {$clock_period / 2}] $scan_controls
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_controls

# core_clk chains
# chains run from lane to lane, so their ports have the budgets of the other lane ports
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {$clock_period - $input_budget}] $core_scan_in
set_input_delay {*}[at_mean_arrival core_clk] -min 30 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {$clock_period - 160}] $core_scan_out
set_output_delay {*}[at_mean_arrival core_clk] -min -10 $core_scan_out

# fwd_clk chain
set_input_delay {*}[at_mean_arrival fwd_clk] -max [expr {$clock_period - $input_budget}] [get_ports {scan_in[3]}]
set_input_delay {*}[at_mean_arrival fwd_clk] -min 30 [get_ports {scan_in[3]}]
set_output_delay {*}[at_mean_arrival fwd_clk] -max [expr {$clock_period - 160}] [get_ports {scan_out[3]}]
set_output_delay {*}[at_mean_arrival fwd_clk] -min -10 [get_ports {scan_out[3]}]

# scan ports in func
# scan_en is held at 0 in func, so no register takes scan_in, which is held
# at 0 too, and scan_out carries nothing that is sampled; its hold stays
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
