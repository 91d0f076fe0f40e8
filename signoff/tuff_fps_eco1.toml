# ECO 1 of release 1.1: the Freeze command, made on the release's routed
# layout. The design, model and bench are the patched copies that
# eco/eco.mk writes, and the layout starts from the release's final DEF.
include = "signoff/tuff_fps_eco1.limits.toml"
design = "build/eco/src/design.json"

# The twelve patched runs take about 110 s against the 40 s that sign-off
# plans for. The patched switching run carries two more frames for the
# held signal fails (553 us of traffic), and on the final netlist it had
# no verdict after 20 minutes at twice the time-outs, so they are
# quadrupled here. The patched registers run carries the core reset case,
# three frame starts (353 us).
patience = 4

[files]
synth = "build/eco/synth/tuff_fps.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# The five cells of the selector's old cone that drive nothing once the
# decision and switch event registers take the patch are removed; every
# other start cell stays where it was
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_066034_", "_093512_", "_093513_", "_093514_", "_093515_"]
reason = "a functional ECO on the routed layout of release 1.1: no start cell moves, the ports, pins, outline and clock tree stay as released, and the listed gates of the old decision cone are removed because nothing reads them after the patch (run record ECO 1)"

# Size of the ECO
# The cone finder gives 7 new cells and 5 dead ones (91 gates in the
# synthesized cone), and the trial added no repair cell and rerouted 31
# nets. The bounds leave room for 20 repair cells, 5 more dead cells and
# twice the trial's rerouted nets.
[[goal]]
figure = "cells_added"
max = 27

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 62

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
# of the netlist runs, where multiframe lock (1.3 ms) would take about an
# hour a start.
[[extra_bench]]
top = "tuff_fps_tb"
files = ["build/eco/src/model/fps_ref.sv", "build/eco/src/tb/tuff_fps_tb.sv"]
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
