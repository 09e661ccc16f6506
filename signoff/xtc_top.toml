include = ["signoff/xtc_top.limits.toml", "signoff/xtc_top.power.toml"]
design = "design.json"
patience = 3

[vars]
lane = "build/flow/xtc_lane/results/asap7/xtc_lane/base"
lane_views = "build/flow/xtc_lane/views"

[files]
synth = "build/flow/xtc_top/results/asap7/xtc_top/base/1_2_yosys.v"
odb = "build/flow/xtc_top/results/asap7/xtc_top/base/6_final.odb"
gds = "build/flow/xtc_top/results/asap7/xtc_top/base/6_final.gds"

# power over the workload's traffic window (FIGURE traffic_start_ns and
# traffic_end_ns of test=workload), the full load that idle power is judged against
[power]
from_ns = 410.0
to_ns = 6178.0

[[mode]]
name = "func"
sdc = ["constraints/xtc_top.sdc", "constraints/xtc_top.scan.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/xtc_top.sdc", "constraints/xtc_top.scan.sdc"]
vars = { SDC_MODE = "shift" }

# shift keeps the functional budgets, against 10 ns clocks
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.300, 9.700]

[[timing.port]]
name = "fec_*"
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# the tester's scan ports take half the period of the chain's clock
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "fec_*"
load_ff = 5

[[timing.port]]
name = "apb_*"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["*u_apb*request", "*u_core*acknowledge", "*u_core*error"]
reason = "APB request and its acknowledge and error, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_apb*request_address", "*u_apb*request_write", "*u_apb*request_data", "*u_core*snapshot"]
reason = "held while the request or acknowledge that carries them is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released through reset synchronizers on core_clk and pclk"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted on the database after synthesis"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "xtc_lane"
lef = "$lane_views/xtc_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane_views/xtc_lane_slow.lib", typical = "$lane_views/xtc_lane_typical.lib", fast = "$lane_views/xtc_lane_fast.lib" }

# code that no input of the block reaches
[[coverage.exclude]]
module = "xtc_apb_slave"
text = ["end else if (!acknowledge_seen) begin"]
reason = "a new access enters WAIT two pclk cycles after the last one ended, and the core side lowers acknowledge within a few core_clk cycles of request, so it is seen low by then; presetn at its 20 ns minimum also outlasts an acknowledge raised during it"

[[coverage.exclude]]
module = "xtc_lms"
text = ["end else if (tap_index < 4'(COUNT)) begin"]
reason = "the register file refuses tap numbers of 3 x TAPS and above, so the top never drives such a tap_index"

[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "the slave registers its response from the setup phase, so the access phase carries nothing it needs"

[[allow]]
what = "unread_input"
names = ["apb_wdata[31]", "apb_wdata[30]", "apb_wdata[29]", "apb_wdata[28]", "apb_wdata[27]", "apb_wdata[26]", "apb_wdata[25]", "apb_wdata[24]", "apb_wdata[23]", "apb_wdata[22]", "apb_wdata[21]", "apb_wdata[20]", "apb_wdata[19]", "apb_wdata[18]", "apb_wdata[17]", "apb_wdata[16]", "apb_wdata[15]", "apb_wdata[14]", "apb_wdata[13]", "apb_wdata[12]"]
reason = "no register is wider than 12 bits; upper write-data bits are ignored as the register map states"

# hand-off views, committed from make handoff and compared with its rebuild
[[rebuilt]]
committed = "views/xtc_top*.lib"
built = "build/handoff/xtc_top/xtc_top*.lib"

[[rebuilt]]
committed = "views/xtc_top.lef"
built = "build/handoff/xtc_top/xtc_top.lef"

[[rebuilt]]
committed = "views/xtc_top.*.sdc"
built = "build/handoff/xtc_top/xtc_top.*.sdc"
