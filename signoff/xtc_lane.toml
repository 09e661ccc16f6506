include = "signoff/xtc_lane.limits.toml"
design = "designs/xtc_lane.json"

[files]
synth = "build/flow/xtc_lane/results/asap7/xtc_lane/base/1_2_yosys.v"
odb = "build/flow/xtc_lane/results/asap7/xtc_lane/base/6_final.odb"
gds = "build/flow/xtc_lane/results/asap7/xtc_lane/base/6_final.gds"

# power over the workload's traffic window (FIGURE traffic_start_ns and
# traffic_end_ns of test=workload), the full load that idle power is judged against
[power]
from_ns = 410.0
to_ns = 6178.0

[[mode]]
name = "func"
sdc = ["constraints/xtc_lane.sdc", "constraints/xtc_lane.scan.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/xtc_lane.sdc", "constraints/xtc_lane.scan.sdc"]
vars = { SDC_MODE = "shift" }

# port budgets of the lane, from the bus budget in the specification; an
# input's 100 ps exclude the setup uncertainty (28 ps) and the clock OCV of
# the two lanes (30 ps), and an input holds 30 ps: 10 ps from the driving
# lane and 20 ps of top wiring
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.300, 0.641]
against = "pin"

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.300, 9.700]
against = "pin"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.030, 0.783]
output_ns = [0.0, 0.781]

# in shift the chains run from lane to lane at the 10 ns shift clock, and
# the wire between one lane's scan_out and the next scan_in takes half a
# period on each side (constraints/xtc_lane.scan.sdc)
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.030, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.030, 9.842]
output_ns = [0.0, 9.840]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# outputs carry their nets' load at the top (constraints/xtc_lane.sdc)
[[timing.port]]
name = "dl_wdata*"
load_ff = 10

[[timing.port]]
name = "live_out*"
load_ff = 70

[[timing.port]]
name = "scan_out*"
load_ff = 44

[[timing.port]]
name = "align_holding"
load_ff = 34

[[timing.port]]
name = "align_running"
load_ff = 34

[[timing.port]]
name = "tap_rdata*"
load_ff = 34

[[timing.port]]
name = "dl_wen"
load_ff = 34

[[timing.port]]
name = "stat_*"
load_ff = 41

[[timing.port]]
name = "out_*"
load_ff = 22

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo*write_*"]
reason = "FIFO write pointer, Gray coded, into a two-flop synchronizer on core_clk; the binary pointer's top bit equals the Gray pointer's, and synthesis keeps that flop as write_gray[5] or as write_pointer[5]"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo*g_entry*flags", "*u_fifo*g_entry*data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["reset_n"]
modes = ["func"]
reason = "the lane reset, synchronous to core_clk, enters the fwd_clk domain through its reset synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted on the database after synthesis"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the lane keeps the top's scan ports, and nothing in it needs a test-mode bypass"

# the delay-line memory stands in the rest of the top's RTL that the bench builds
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# code that no input of the block reaches
[[coverage.exclude]]
module = "xtc_lms"
text = ["end else if (tap_index < 4'(COUNT)) begin"]
reason = "the lane is tested through the top, whose register file refuses tap numbers of 3 x TAPS and above, so tap_index never selects a missing tap"

# hand-off views, committed from make handoff and compared with its rebuild
[[rebuilt]]
committed = "views/xtc_lane*.lib"
built = "build/handoff/xtc_lane/xtc_lane*.lib"

[[rebuilt]]
committed = "views/xtc_lane.lef"
built = "build/handoff/xtc_lane/xtc_lane.lef"

[[rebuilt]]
committed = "views/xtc_lane.*.sdc"
built = "build/handoff/xtc_lane/xtc_lane.*.sdc"
