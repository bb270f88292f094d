# ============================================================================
# iq_tile.toml : sign-off configuration of the hardened tile
# ============================================================================

include = ["signoff/iq_tile.limits.toml", "signoff/iq_tile_$activity.toml"]
name    = "iq_tile-$activity"
design  = "designs/iq_tile.json"

# '-D activity=shift' is the second configuration, whose power and IR drop
# take the shift run's activity. '-D stage=3_place' (or 4_cts) points the
# checks at an earlier database of the flow.
[vars]
activity = "func"
stage    = "6_final"

[files]
synth = "build/iq_tile/1_2_yosys.v"
odb   = "build/iq_tile/$stage.odb"
gds   = "build/iq_tile/6_final.gds"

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
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/iq_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iq_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/iq_tile_capture.sdc"]

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["tile_id"]
reason = "the tile number is tied to constants at the top and never changes"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The tile's own budgets, from the specification's tile pin budgets (section
# Tile pin budgets), scaled by 1.05 as in the tile's port constraints: each
# input arrives at the time given, each output must leave by the period less
# uncertainty less its output delay. Minimums are 0. The own payload's
# earlier bound on pay_out is a path bound in the port constraints.
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name     = ["req_all*"]
input_ns = [0.0, 0.273]

[[timing.port]]
name     = ["slot_free*", "load_phase*"]
input_ns = [0.0, 0.273]

[[timing.port]]
name     = ["bcast_*"]
input_ns = [0.0, 0.788]

[[timing.port]]
name     = ["kill_vec*", "clear_vec*"]
input_ns = [0.0, 0.800]

[[timing.port]]
name     = ["flush_*"]
input_ns = [0.0, 0.315]

[[timing.port]]
name     = ["wr_*_in*"]
input_ns = [0.0, 0.441]

[[timing.port]]
name     = ["pay_in*"]
input_ns = [0.0, 0.473]

[[timing.port]]
name     = ["rst"]
input_ns = [0.0, 0.400]

[[timing.port]]
name     = ["tile_id*"]
input_ns = [0.0, 0.100]

[[timing.port]]
name     = ["scan_in*", "scan_en"]
input_ns = [0.0, 0.500]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 0.576]

[[timing.port]]
name      = ["req_out*"]
output_ns = [0.0, 0.950]

[[timing.port]]
name      = ["grant_*"]
output_ns = [0.0, 0.519]

[[timing.port]]
name      = ["wr_*_out*"]
output_ns = [0.0, 0.572]

[[timing.port]]
name      = ["pay_out*"]
output_ns = [0.0, 0.541]

[[timing.port]]
name      = ["free_out*"]
output_ns = [0.0, 0.876]
