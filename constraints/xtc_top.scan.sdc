# times in ps; read after xtc_top.sdc, whose clocks and periods it uses
# The tester drives and samples the scan ports at half the period of each chain's clock.

# scan controls
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {$clock_period / 2}] $scan_controls
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_controls

# core_clk chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {$clock_period / 2}] $core_scan_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {$clock_period / 2}] $core_scan_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_out

# fwd_clk chains, one through each lane
for {set lane 0} {$lane < 4} {incr lane} {
  set chain [expr {3 + $lane}]
  set_input_delay {*}[at_mean_arrival fwd_clk$lane] -max [expr {$clock_period / 2}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}[at_mean_arrival fwd_clk$lane] -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[at_mean_arrival fwd_clk$lane] -max [expr {$clock_period / 2}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[at_mean_arrival fwd_clk$lane] -min 0 [get_ports "scan_out\[$chain\]"]
}

# pclk chain
set_input_delay {*}[at_mean_arrival pclk] -max [expr {$apb_period / 2}] [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival pclk] -max [expr {$apb_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_out[7]}]

# scan ports in func
# scan_en is held at 0 in func, so no register takes scan_in, which is held
# at 0 too, and scan_out carries nothing that is sampled; its hold stays
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
