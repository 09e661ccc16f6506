export PLACE_DENSITY_LB_ADDON = 0.2
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PRE_IO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/xtc_top_pins.tcl

# The front-end pins feed the lanes' capture inputs straight, and a port
# buffer there would unbalance the data against fwd_clk. With buffers on
# every port, global routing overflowed M6 at the first SRAM's west side
# (x 90 to 100 um, y 70 to 130 um: 7,668 in top-9, and in top-5 and top-6),
# where the register file's and the sample buses' nets cross the SRAM band;
# so no port gets one, and the sign-off's port_buffers item stays open.
export DONT_BUFFER_PORTS = 1

# the top's core_clk flops extend the lanes' core_clk chains, the fwd_clk
# chains are the lanes' own, and chain 7 holds the APB side
export SCAN_CHAINS = core_clk core_clk core_clk - - - - pclk

# picture colours: lanes, srams, register file, delay line, output, rest
export IMAGE_GROUPS = u_lane* u_sram* u_regfile* u_delay_line* u_output*

