# routing
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_port_hold.tcl


# timing ECO on the routed database, by threshold-voltage swaps only: a swap
# stays if it mends its endpoint and the other side keeps its worst slack
# (hold at least ECO_HOLD_MARGIN ps) and its total negative slack
export ECO_TCL         = $(FLOW_SCRIPTS)/eco_timing.tcl
export ECO_ROUNDS      = 6
# hold inside a lane read 4 to 6 ps worse in flat timing than in the lane
# alone, so the lane keeps 9 ps
export ECO_HOLD_MARGIN = 9
# setup is mended to ECO_SETUP_MARGIN ps, since the flow read the lane's
# port paths up to 11 ps better than sign-off did (lane-11)
export ECO_SETUP_MARGIN = 15
# ECO_CLOCK_SWAPS = all would also swap a failing port register's leaf
# clock buffers: on lane-16 its first round ran past 12 minutes against 3
# without it, each try retiming the registers behind the buffer, and it is
# not used (below: launch only)

# then logic with at least ECO_LEAKAGE_SLACK ps of setup slack goes a flavour
# slower for leakage (on lane-13's database, 5,308 cells and 528 to 381 uW
# at SS, with the worst setup slack unchanged)
export ECO_LEAKAGE_SLACK = 25

# the capture register within ECO_CAPTURE_SKEW ps of fwd_clk's mean arrival:
# first the FIFO write side's tree cells one flavour faster from the root,
# then the capture tap's delay cells slower up to ECO_CAPTURE_MAX ps. Both
# are the flow's figures (late, slow corner, derated), which read the
# capture at 134.7 ps and the mean at 202.3 where sign-off read 129.8 and
# 185.1 (lane-10): 48 here is about 40 there, against sign-off's 47. The
# project's capture check, from the top's pins through the top's wires, read
# 146.8 ps where the flow read 134.7, so 136 leaves the tap as it is, below
# the specification's 150 ps
export ECO_CAPTURE_CELLS = capture_clock_delay_* capture_clock_buffer
export ECO_CAPTURE_NET   = capture_clock
export ECO_CAPTURE_CLOCK = fwd_clk
export ECO_CAPTURE_SKEW  = 48
export ECO_CAPTURE_MAX   = 136

# then the middle of each capture flop's rising and falling data delays
# within ECO_CAPTURE_MATCH ps below its clock's insertion less
# CAPTURE_DATA_OFFSET, by slower data cells: the project's check reads both
# edges from the top's pins, where lane-14 read the falling data up to
# 55.1 ps late against the specification's 40
export ECO_CAPTURE_MATCH = 10

# then the port windows on extracted wires (eco_port_window.tcl, through
# eco_repair.tcl): each port register whose setup slack lies under
# ECO_WINDOW_RANGE ps takes the best of its hold buffer's and port buffer's
# flavours, or loses the hold buffer, by port_hold.tcl's score. lane-16
# missed setup by up to 16.6 ps on 14 LMS port registers whose hold buffers
# left 24 to 31 ps of hold; on its routed database this pass took 22 hold
# buffers out and read the worst score at +0.8 ps. The resizer then repairs
# slew and hold misses, not setup: its setup repair resized 6 cells by the
# stat_corrected outputs without mending them, and the detailed route after
# it stopped on a decoder flop's pin without access (DRT-1231). lane-19 left
# the swaps with 83 pins over 300 ps of slew, and sign-off read 42 scan-enable
# pins of the FIFO entries up to 346 ps at SS against 320, so the slew repair
# aims ECO_SLEW_MARGIN percent under the limit. The resizer reads these nets
# on its own estimate, which at 10% found 2 of them, so the margin is the
# top's 30. The changed nets lose their
# wires and are routed again, and a last round of swaps follows.
export ECO_REPAIR_TCL          = $(FLOW_SCRIPTS)/eco_repair.tcl
export ECO_REPAIR_STEPS        = design hold
export ECO_SLEW_MARGIN         = 30
export ECO_CAP_MARGIN          = 0
export ECO_WINDOW_RANGE        = 10
export ECO_WINDOW_WIRE         = 1
export ECO_WINDOW_GAIN         = 2
export ECO_REPAIR_HOLD_MARGIN  = 0
export ECO_ROUTE_ITERATIONS    = 64

# In those rounds of swaps, an output whose register launches late may take
# that register's leaf clock buffer and the one above a flavour faster
# (ECO_CLOCK_SWAPS = launch): stat_corrected[0] missed by 2.5 ps in lane-16
# with every data cell SLVT, launched from a decoder leaf at 298.8 ps
# against the reference register's 299.9 ps late.
export ECO_CLOCK_SWAPS = launch
