include = "signoff/tuff_fps.limits.toml"
design = "design.json"

# The twelve bench runs take about 114 s against the 40 s that sign-off
# plans for. The capacity run (348 us with every lane at the core period)
# took 2,530 to 2,910 s a start on the final netlist in the release 2.0.1
# record run, with the machine shared, against the 3,600 s that patience 6
# gives (about ten minutes a step); 8 gives 4,800 s
patience = 8

[files]
synth = "build/synth/tuff_fps.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tuff_fps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tuff_fps_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The second alarm seed and the multiframe lock run count for coverage and
# mutants. They stay out of the bench list, which holds twelve runs, and out
# of the netlist runs, where multiframe lock (2.1 ms) would take hours a
# start.
[[extra_bench]]
top = "tuff_fps_tb"
files = ["model/fps_ref.sv", "tb/tuff_fps_tb.sv"]
plusargs = ["+test=alarm +seed=32", "+test=multiframe_lock +seed=13"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the sixteen chains stitched after placement; functional mode holds scan_en and test_mode at 0"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave treats NONSEQ and SEQ alike, so only htrans[1] tells a transfer from IDLE or BUSY"

# In functional mode the scan ports carry no data; the constraints time each
# from its chain's clock with a nominal budget
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# hresetn is synchronous to hclk and keeps the AHB-Lite inputs' budget
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.2]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_eb.write_code", "g_lane[*].u_eb.read_code"]
reason = "elastic-buffer pointers in a cyclic Gray code, one bit changing per step, two flops per bit"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_eb.overflow_toggle", "u_regs.bundle_req", "u_regs.snapshot_ack", "u_regs.u_core.bundle_ack", "u_regs.u_core.snapshot_req"]
reason = "toggles of the overflow flag and of the configuration and snapshot handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx_rst_sync.release_second", "lane_core_rst", "u_core_rst_sync.release_second", "hresetn"]
to = ["g_lane[*].u_rx_rst_to_core.sync_first", "g_lane[*].u_core_side_to_rx.sync_first", "u_regs.u_core_rst_sync.sync_first", "u_regs.u_core.u_hresetn_sync.sync_first"]
reason = "a domain's reset reaches another domain only through a two-flop synchronizer there, for assertion and release alike"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx*_rst_n"]
to = ["u_core_rst_sync.release_first", "u_core_rst_sync.release_second", "g_lane[*].u_rx_rst_sync.release_first", "g_lane[*].u_rx_rst_sync.release_second"]
reason = "asynchronous reset ports, each into its domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_eb.g_entry[*].entry_q"]
to = ["g_lane[*].u_eb.rd_entry"]
reason = "elastic-buffer entries, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bundle_control", "u_regs.bundle_command", "u_regs.bundle_holdoff", "u_regs.bundle_wtr", "u_regs.bundle_tick", "u_regs.bundle_group_w", "u_regs.bundle_group_p", "u_regs.bundle_phy_map"]
reason = "configuration bundle, held in hclk from its request toggle until the acknowledge returns, taken by the core on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.snapshot_status", "u_regs.u_core.snapshot_lane", "u_regs.u_core.snapshot_skew", "u_regs.u_core.snapshot_switches", "u_regs.u_core.snapshot_alarms", "u_regs.u_core.snapshot_errors"]
reason = "status and counter snapshot, held in the core until hclk acknowledges, taken on the synchronized request"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "AMBA releases hresetn on an hclk edge, so the bus side takes it as its synchronous reset as it comes, timed as a bus input with its hold checked; its one path into core_clk, to the core side's synchronizer, is bounded at one bus period"
