export PLACE_DENSITY_LB_ADDON = 0.2
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PRE_IO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/xtc_top_pins.tcl

# Every port that switches gets a buffer. On the front-end inputs it adds
# about 15 ps to the data against fwd_clk, which passes unbuffered, inside
# the 40 ps that the capture may differ by.
export DONT_BUFFER_PORTS = 0

# the top's core_clk flops extend the lanes' core_clk chains, the fwd_clk
# chains are the lanes' own, and chain 7 holds the APB side
export SCAN_CHAINS = core_clk core_clk core_clk - - - - pclk

# picture colours: lanes, srams, register file, delay line, output, rest
export IMAGE_GROUPS = u_lane* u_sram* u_regfile* u_delay_line* u_output*

# The live and delayed buses span the four lanes, and their drivers ended
# 35% over the slew limit at sign-off after repair on estimated wires.
export SLEW_MARGIN = 30
