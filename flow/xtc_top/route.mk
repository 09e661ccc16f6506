# routing
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_port_hold.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/xtc_top_final.tcl

# bumps for the drop analysis, from the specification's power plan
export BUMP_PITCH        = 50
export BUMP_PAD          = 16
export BUMP_LAYER        = M9
export BUMP_SOURCES_FILE = $(REPO_DIR)/signoff/xtc_top.power.toml

# timing ECO on the routed database, by threshold-voltage swaps only
export ECO_TCL         = $(FLOW_SCRIPTS)/eco_timing.tcl
export ECO_ROUNDS      = 6
# 8 ps of hold: flat timing read the register file's tap_write into lane 0's
# pin register 1.3 ps short at FF where top-15 alone read it met, since the
# lane's views carry no derates
export ECO_HOLD_MARGIN = 8
export ECO_SETUP_MARGIN = 0


# then a repair on the routed database against the extracted parasitics:
# the bus drivers' slew reads up to 500 ps routed where placement estimated
# it under 320, so the repair aims ECO_SLEW_MARGIN percent under the limit
# (at 10% the rerouted nets still left 21 pins up to 335 ps)
export ECO_REPAIR_TCL       = $(FLOW_SCRIPTS)/eco_repair.tcl
export ECO_SLEW_MARGIN      = 30
# hold is repaired to 5 ps; a last round of swaps on the rerouted database
# follows. Up to top-16 the repair passed this margin divided by 1000 (0.02
# ps where 20 was meant), so that it mended only misses; top-16 then met hold
# at sign-off by 7.9 ps after the swaps' 8 ps margin
export ECO_REPAIR_HOLD_MARGIN = 5
# The repair's new buffers drive nets that have no parasitics until they are
# routed: in top-17, wire5401 (BUFx2, SLVT) drove place3082/A at 326.6 ps at
# sign-off after the repair had read no miss, and the last swaps had no
# faster flavour left. A second repair runs on the rerouted database's
# extracted parasitics, then a last round of swaps.
export ECO_REPAIR_ROUNDS = 2
export ECO_CAP_MARGIN       = 10
export ECO_ROUTE_ITERATIONS = 64

# and core_clk port registers more than ECO_PORT_SKEW ps from the mean move
# to the clock net of the nearest flip-flop near it, within
# ECO_PORT_DISTANCE um. The flow's figures (late, derated) read the mean at
# 424.5 ps where sign-off read 396.8 (top-9), so 46 here is about 43 there,
# against sign-off's 47. The specification keeps port registers within 30 ps
# of their level's mean, which the project's clock report missed at the core
# reset synchronizer (41.6 ps in top-15), so the flow moves registers from
# 32 ps, about 30 there.
export ECO_PORT_CLOCKS   = core_clk
export ECO_PORT_SKEW     = 32
export ECO_PORT_DISTANCE = 30
