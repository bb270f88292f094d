# ============================================================================
# crookston_iq.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/crookston_iq.limits.toml", "signoff/crookston_iq_sources.toml",
           "signoff/crookston_iq_$activity.toml"]
name    = "crookston_iq-$activity"
design  = "design.json"

# The top is read flat with its eight tiles, about 350,000 cells, so every
# tool's time-out is taken four times.
patience = 4

# The four group clocks keep a fixed phase to each other in both test
# modes: aligned in capture and rising 1 ns apart in shift (specification,
# section Modes), so paths between groups are timed, not crossings.
related_clocks = [["scan_clk_0", "scan_clk_1", "scan_clk_2", "scan_clk_3"]]

# '-D activity=shift' is the second configuration, whose power and IR drop
# take the shift run's activity. '-D stage=4_cts' (or 5_1_grt) points the
# checks at an earlier database of the flow; placement, macros and grid run
# there, while timing needs a routed one. '-D tile_views=...' names the
# folder of the tile's timing views that its tree was built against.
[vars]
activity   = "func"
stage      = "6_final"
tile_views = "views"

[files]
synth = "build/crookston_iq/1_synth.v"
odb   = "build/crookston_iq/$stage.odb"
gds   = "build/crookston_iq/6_final.gds"

# ----------------------------------------------------------------------------
# Own deck
# ----------------------------------------------------------------------------
# The flow's ASAP7 deck, which the drc group runs, reports no M1 to M3 gap
# between a short edge and a long one, nor between a 24 to 36 nm edge and a
# shorter one (the ASAP7 design rule manual, section 3.12, rules S.2 and
# S.5). This deck measures the four spacing rules at short edges (S.2 to
# S.5) on the whole GDS; its items are own/short_edges/RULE.
[decks]
own = ["signoff/decks/short_edges.drc"]

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------
[[macro]]
name = "iq_tile"
lef  = "build/iq_tile/views/iq_tile.lef"
gds  = "build/iq_tile/6_final.gds"
lib  = { slow = "build/iq_tile/$tile_views/iq_tile_ss.lib", typical = "build/iq_tile/$tile_views/iq_tile_tt.lib", fast = "build/iq_tile/$tile_views/iq_tile_ff.lib" }
# The tile's own whole run of the same configuration, for its power.
# Without it the top's func run took the newer of the tile's two runs, the
# shift run, and counted each tile at 9.646 mW in place of its func run's
# 11.81 (runs/top_repair.rst). Only the power and IR checks have been run
# with this entry; which run the levels check then reads has not been seen.
report = "build/signoff/iq_tile-$activity/report.json"

# ----------------------------------------------------------------------------
# Test ports and test modes
# ----------------------------------------------------------------------------
# The scan ports and, in shift and capture, every other port are driven and
# strobed by the tester at 0.5 ns from its clock edge.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["disp_*", "flush_*", "load_*", "issue_*", "ring_*", "rst_n", "ring_rst_n", "scan_en", "test_mode"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/crookston_iq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/crookston_iq_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/crookston_iq_capture.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset enters a plain two-flop synchroniser of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronisers, and the tester drives the resets between scan clock edges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_toggle", "u_ring_node.acknowledge_toggle"]
reason = "toggle handshake between the ring clock and the core clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.config_copy", "u_ring_node.hold"]
reason = "held stable from before its toggle crosses until the toggle's answer returns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis; the RTL ties scan_out low"
