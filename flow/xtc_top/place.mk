export PLACE_DENSITY_LB_ADDON = 0.2
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PRE_IO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/xtc_top_pins.tcl

# The front-end pins feed the lanes' capture inputs straight, and a port
# buffer there would unbalance the data against fwd_clk; the lanes buffer
# them. With the flow's buffers on every port, global routing overflowed M6
# at x 90 to 100 um, y 70 to 130 um (7,668 in top-9's first try, and in
# top-5 and top-6); the front-end buffers themselves stood at the die's
# south edge, so the cause there is not settled. port_buffers.tcl buffers
# only the other ports, after global placement: before it (top-11), the
# timing-driven placement's remove_buffers took its buffers out again.
export DONT_BUFFER_PORTS   = 1
export PRE_RESIZE_TCL      = $(FLOW_SCRIPTS)/port_buffers.tcl
export PORT_BUFFER_EXCLUDE = fe_* fwd_clk* core_clk pclk
export PORT_BUFFER_CELL    = BUFx4_ASAP7_75t_R

# the top's core_clk flops extend the lanes' core_clk chains, the fwd_clk
# chains are the lanes' own, and chain 7 holds the APB side
export SCAN_CHAINS = core_clk core_clk core_clk - - - - pclk

# picture colours: lanes, srams, register file, delay line, output, rest
export IMAGE_GROUPS = u_lane* u_sram* u_regfile* u_delay_line* u_output*

