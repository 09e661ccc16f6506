export PLACE_DENSITY_LB_ADDON = 0.2

# the placement optimizer moves the register file's cells out of their
# region (86 cells in a trial), so the top is legalized without it
export ENABLE_DPO = 0

export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PRE_IO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/xtc_top_pins.tcl

# port_buffers.tcl buffers every switching port and keeps the port nets out
# of the timing-driven placement's remove_buffers; after legalization each
# buffer moves to its pin (PORT_BUFFERS_AT_PINS), the front end's into the
# rows under the lanes. With the register file at the west end, global
# routing takes them without overflow; with it in a column beside the first
# SRAM, M6 over that SRAM overflowed (79 in top-12, 7,668 with the flow's
# buffers on every port).
export DONT_BUFFER_PORTS    = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl
export PORT_BUFFER_EXCLUDE  = fwd_clk* core_clk pclk
export PORT_BUFFER_CELL     = BUFx4_ASAP7_75t_R
export PORT_BUFFERS_AT_PINS = 1

# the top's core_clk flops extend the lanes' core_clk chains, the fwd_clk
# chains are the lanes' own, and chain 7 holds the APB side
export SCAN_CHAINS = core_clk core_clk core_clk - - - - pclk

# picture colours: lanes, srams, register file, delay line, output, rest
export IMAGE_GROUPS = u_lane* u_sram* u_regfile* u_delay_line* u_output*
export IMAGE_LABELS = lanes SRAMs register_file delay_line output

