export PLACE_DENSITY_LB_ADDON = 0.2
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PRE_IO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/xtc_lane_pins.tcl

# each port buffer moves to its pin after legalization, so that the lane's
# input pins present a buffer's input to the top's nets
export PORT_BUFFERS_AT_PINS = 1

# chain i runs from scan_in[i] to scan_out[i]
export SCAN_CHAINS = core_clk core_clk core_clk fwd_clk

# picture colours: capture and fifo, fir, lms, decoder, rest
export IMAGE_GROUPS = u_front* u_fir* u_lms* u_decoder*
export IMAGE_LABELS = front_end FIR LMS decoder

# The routability pass of global placement diverged (GPL-0307) right after its
# snapshot on the two-tap lane, and the lane's overflow was 0.4% without it.
export GPL_ROUTABILITY_DRIVEN = 0
