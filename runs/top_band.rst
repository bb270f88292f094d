=====================================================
Run record: the write bus into row 0 and its buffers
=====================================================

The third top (``runs/tile_pins.rst``) routed globally without overflow,
but 140 nets of the write bus into row 0 were detoured to several times
their half perimeter, and repair left -4,118.7 ps of setup. That record
read the cause as the horizontal capacity of the row-free crossing north
of row 0. The runs below were built from synthesis (``make
top-route-global``, 8 threads) on the final tile of ``runs/tile_pins.rst``,
with its final abstract and its SS and FF timing views for placement, the
tree and the route, so that the top is balanced to the routed tile's own
clock arrival.

Cause
=====

The first run widened the ``allocate`` fence from 48 um to the whole width
of tile 1, so that its own wiring would leave the crossing's tracks to the
write bus. The route got worse (run A below), and its congestion report
named write-bus nets in the west and east strips beside row 0's outer
corners. Their drivers were not in the north strip at all:

::

  net14064   u_tile_1/wr_uop_in[242]  (157.7, 436.2)
             place14064 BUFx24        (14.1, 330.5)   west strip, beside row 0

The buffers of that name come from the timing-driven global placement,
which keeps the buffers of its own repair (``GPL-0107 Timing-driven:
repair_design delta area: 943.755 um^2 (+114.49%)``, 9,129 cells). They
belong to no fence, the fences of the north strip keep every other cell
out, and the crossing has no rows, so the placer left each write-bus
buffer on the nearest free ground: the west and east strips and the spine
beside row 0. The route then ran each bit from the north strip down to
the buffer and back up to its pin. Counted over the 1,256 write-bus pins
of tiles 0 and 1, the drivers stood as follows after placement:

==========================================  ==============  =============
Run                                         north strip     elsewhere
==========================================  ==============  =============
third top (``runs/tile_pins.rst``)          790             466
A, allocate over tile 1                     508             748
C, buffers set back into their pins' box    1,076           180
==========================================  ==============  =============

Fix
===

Run B kept the placer's repair virtual (``-keep_resize_below_overflow
0``), so that repair after the fences are lifted would buffer from legal
places. Repair then inserted 3,479 buffers in 1,173 nets. One of them
stood beyond the legaliser's default reach of 27 um from any free site
and stopped it (``DPL-0036``, ``wire24256``); with a reach of 60 um the
run went on. A global route of three rounds on its tree stage read
209,585 overflow, against 5,412 for the third top's tree database in the
same script, and its full route took about five minutes a round and was
stopped after its eighteenth. Where those buffers stood was not read.

Run C (``flow/crookston_iq/place_detail.tcl``) keeps the placer's buffers
and, once the fences are lifted, sets every buffer that stands more than
a micron outside the box of its driver and loads at the nearest point of
that box (1,472 buffers, in one round; the second moved none). The
legaliser then places them in the strip's lowest rows above the pins.
The legaliser may now move a repaired cell by up to 60 um
(``flow/crookston_iq/setup.tcl``), since run B showed a repair buffer
beyond its default reach.

Global route after the tree
===========================

======  ==============================  =========  ==========  ===========
Run     change                          overflow   rounds      setup (ps)
======  ==============================  =========  ==========  ===========
third   (``runs/tile_pins.rst``)        0          30          -5,562.4
A       ``allocate`` over tile 1        323        30          -4,165.1
B       placer's buffers virtual        stopped    18 of 30    n/r
C       buffers into their pins' box    0          30          -2,955.2
======  ==============================  =========  ==========  ===========

Setup is the global route's own estimate before repair, at SS. Run C's
route took 25 min 39 s (run A's 50 min 41 s) and laid 897,449 um of wire.
Its placement, drawn from the scratch copy of the route, is
``runs/pictures/crookston_iq_route_global_top4.png``: no cell stands in the
crossing, and a few buffers stand at row 0's west corner. Run A's
placement congestion route is drawn in
``runs/pictures/crookston_iq_congestion_top4a.png``, with the overflow
beside row 0's loop pins and over the tiles' spine edges.

The crossing itself is still short of tracks. Guides of run C, written by
the same route in a scratch session (same demand, 1,431,963, and no
overflow), were compared with the half perimeter of each net's pins. 174
of 33,415 signal nets run longer than three times their half perimeter
plus 50 um, against 63 of 33,409 by the same count on the third top's
route (140 by the count of ``runs/tile_pins.rst``, which took the guides'
whole lengths). The longest detour fell from 1,434 um to 723 um. The
leaders are now write-bus nets whose driver stands in the strip's lowest
row near the centre line, such as

::

  net11496   place11496 BUFx10   (119.4, 451.2)
             u_tile_0/wr_vec_in[103] (67.7, 436.2), u_tile_1/wr_vec_in[103] (164.8, 436.2)
             half perimeter 112 um, guides 662 um

and broadcast nets in the spine. Every write-bus bit must cross the
centre line once to reach both columns, and the vector and entry pins lie
in the middle of each tile's north edge, so the crossing carries all 628
bits and the traffic of ``allocate`` and ``dispatch`` beside the spine.
Run A showed that spreading ``allocate`` does not give the crossing its
tracks; the tile's north pin order (write bus toward the spine side) or
the crossing's height are what is left, and both change more than the top.

Repair after the route
======================

Run C's repair of slew and capacitance on the route's own parasitics
(``route_global.tcl`` as committed before this record) had not ended after
35 minutes. A stack sample showed ``rsz::RepairDesign::makeRepeater`` in
``est::EstimateParasitics::ensureWireParasitic``, which calls
``grt::GlobalRouter::updateDirtyRoutes`` and a whole ``FastRouteCore::run``
for each repeater, as on the third top. It was stopped. The stage now
repairs slew and capacitance on the placement's wire estimate, with the
router's incremental mode started first. A first try started it after
``repair_design``, and the legaliser's move of a new buffer crashed the
router (``Signal 11`` in ``grt::GlobalRouter::addDirtyNet``). With the
order fixed, ``repair_design`` found 222 slew violations and inserted 392
buffers in 222 nets within a minute, and the legaliser moved cells by 0.4
um on average; the incremental route that follows was still in
``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``
in stack samples after 55 minutes, and was stopped after about 2 h 40
min without an end.

What did not run
================

No repair of the fourth top reached its end, so it has no timing after
repair, no detailed route, final database, GDS or sign-off run; the
first full pass's figures in ``runs/top_final.rst`` stay the top's
latest. Run A's route was stopped in repair and run B's global route
after its eighteenth round. The placement stage's congestion route
(``make top-timing``) ran only for run A, where it read 4,417 overflow
after 15 rounds against 4,190 on the third top. A second ``make`` with
another thread count in the same build folder reruns every stage, since
the stamps hold the thread count; run A's placement was so rebuilt once
on 4 threads beside its tree stage. Its cells' positions were compared
with the tree stage's database, whose legalisation moves cells: 1,088 of
31,834 stood apart, by about a micron in the few read.
