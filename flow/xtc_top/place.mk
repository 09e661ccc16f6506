export PLACE_DENSITY_LB_ADDON = 0.2
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PRE_IO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/xtc_top_pins.tcl

# The front-end pins feed the lanes' capture inputs straight, and a port
# buffer there would unbalance the data against fwd_clk; the lanes buffer
# them. With the flow's buffers on every port, global routing overflowed M6
# at x 90 to 100 um, y 70 to 130 um (7,668 in top-9's first try, and in
# top-5 and top-6). port_buffers.tcl buffers only the other ports, but in
# this hook the timing-driven placement's remove_buffers takes its buffers
# out again, so the ports stay unbuffered (top-11, listed); run after global
# placement it keeps them, and global routing then overflowed M6 over the
# first SRAM by 79 (top-12). The hook stays as top-11 was built with it:
# global routing over that SRAM stands at M6's capacity (53 of overflow in
# a build without the hook).
export DONT_BUFFER_PORTS    = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl
export PORT_BUFFER_EXCLUDE  = fe_* fwd_clk* core_clk pclk
export PORT_BUFFER_CELL     = BUFx4_ASAP7_75t_R

# the top's core_clk flops extend the lanes' core_clk chains, the fwd_clk
# chains are the lanes' own, and chain 7 holds the APB side
export SCAN_CHAINS = core_clk core_clk core_clk - - - - pclk

# picture colours: lanes, srams, register file, delay line, output, rest
export IMAGE_GROUPS = u_lane* u_sram* u_regfile* u_delay_line* u_output*

