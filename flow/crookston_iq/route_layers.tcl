# ============================================================================
# route_layers.tcl : crookston_iq global-route reserve by layer
# ============================================================================

# The router holds back a share of each layer for the detailed router.
# The top's cells have their pins on M1, which are reached along M2, so M2
# keeps a quarter and M3, the first vertical layer above them, a tenth. M4
# to M7 carry the long buses across the strips and the spine and, on M7,
# over the tiles, and keep nothing back. After the tree, the spine beside
# row 0's loop pins and just north of the hub needs about 90% of its
# vertical tracks. With a quarter of M3 and a tenth above kept back the
# route overflowed by 2,475 there after 15 rounds, with 15% and 5% by 962,
# and with a tenth and nothing by 1,251 after 20, every overflowing gcell
# over by one or two tracks. With 15% and 5% it ended clean after 30 rounds.
# With the north strip at 36 um that route had no overflow, but cleared
# the spine beside the hub by detours of four to fourteen times the pins'
# box, and read -3,747.3 ps. With 10% of M3 and nothing above kept back
# it read -1,465.0 ps, hold -40.4 ps against -438.5, and 668,450 um of
# wire against 790,336 (runs/top_strip.rst).
#
# A reserve by region (a tenth over the tiles and in the north crossing, a
# quarter where cells stand) was tried first: the router's region
# adjustment took more than the asked share from the first and last gcells
# of each region, and underflowed where they met a tile's empty gcells
# (GRT-0113, 1,001 edges at about 65,500 tracks).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4-M7 0.0
