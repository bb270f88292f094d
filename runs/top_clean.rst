==============================================================
Run record: both levels rebuilt from a clean checkout
==============================================================

``make signoff`` is to rebuild every level from a clean checkout to GDS
and run the sign-off command and the project's checks. This record gives
the first such rebuild, on a machine whose earlier build folders were
lost, and what it showed about the top's route in the hub's spine
crossing. The databases of this rebuild were lost with its machine too;
the figures below were read off its logs and reports while it ran, and
the one picture kept is the global route's congestion map.

CI on the same commits
======================

``.ci/run`` in a clean worktree of commit bec626c, with an empty HOME:
16 passed, 0 failed, in 13 min 51 s; of commit d861ae2, on the next
machine: 16 passed, 0 failed, in 15 min 17 s.

Clean rebuild
=============

``make signoff`` ran in a clean worktree of commit bec626c with its build
folder empty; the worktree moved to commit 16db269 before the top's
build began (no file of the tile's flow differs between them, and the
top's stages up to the global route differ only in comments).

Tile
----

The tile rebuilt to the same database as the record of
``runs/tile_eco.rst``, section 6 (8 threads; the ECO stage 6):

==================  ========  ==================================================
Stage               seconds   result
==================  ========  ==================================================
1_synth             133
2_floorplan         8
3_place_global      182
3_check             36
3_place             148
4_cts               520
5_1_grt             294
5_2_route           3,868     49 passes; 20,804, 4,471, 4,771, 163, 22, 9, 9 markers after passes 0 to 6, 5 from pass 7 to 23 and 3 from pass 24 to 48, as recorded
5_3_eco             1,331
6_final             93        setup -380.5 ps at SS, -110.2 ps at FF, TNS -695.7 ns, hold +0.4 ps at FF
6_gds               12
views               298       SS, TT and FF, one corner a session
==================  ========  ==================================================

About 1 h 55 min in all. The final database holds 41,818 cells,
5,666.0 um2 (63.1%), 23.9% SLVT and 0.90% hold buffers by area, and its
layout picture is byte for byte the committed
``runs/pictures/iq_tile_route_eco.png``. The tile's whole sign-off run
in func (``-j 3``, 3,517 s) ended SIGNOFF OPEN with 25 groups passed
and slack and electrical open, at the figures already in
``runs/signoff.csv`` (setup -0.380418 ns, wire 442,673 um, power
11.807 mW); the run in shift ended SIGNOFF OPEN too, setup -0.38042 ns,
hold +0.000373 ns. The tile's build therefore repeats exactly from
committed files at 8 threads.

Top (the eleventh)
------------------

==================  ========  ==================================================
Stage               seconds   result
==================  ========  ==================================================
1_synth             55
2_1 to 2_5          56        floorplan, taps, supply grid, pins
3_1_place_global    137
3_place             38
4_1_cts             91        setup after repair -802.6 ps, clk mean insertion 501.1 ps, as the eighth top's record
4_2_hold_fast       39
4_3_hold_shift      27
4_cts               46
5_1_grt             323       overflow 0; setup -988.8 ps before repair and -934.2 ps after, hold -40.4 ps
==================  ========  ==================================================

The tree and the placement repeat the eighth top's record, and the
global route's overflow and congestion map are those of the tenth top
(``runs/pictures/crookston_iq_route_global_top11.png`` beside
``crookston_iq_route_global_top10.png``). Its timing does not: the tenth
top read -1,457.6 ps before repair and -1,335.7 ps after, with the same
hold of -40.4 ps, and its worst path ran from ``u_reserve`` in the hub
to a tile's broadcast tag; the eleventh's worst path runs from
``u_wake_bus.feed_valid[3]`` to ``u_tile_7``. No file that the stages up
to the global route read has changed since the tenth top's commits
except in comments, and the tile's views come from a tile that repeats
its record. The cause was not found; the tenth top's databases, which
would show where the two first differ, were lost with its machine.

Detailed route
--------------

The top's detailed route (10 threads, bounded at 24 passes) converged
much more slowly than the tenth top's:

=====  ==========  ==========  =====  ==========  ==========
Pass   tenth top   eleventh    Pass   tenth top   eleventh
=====  ==========  ==========  =====  ==========  ==========
0      18,124      18,994      9      916         1,473
1      n/k         7,109       10     487         1,083
2      n/k         6,610       11     350         911
3      1,990       2,860       12     177         719
4      n/k         2,150       13     140         655
5      n/k         1,994       14     95          628
6      1,163       1,842       15     69          588
7      n/k         1,674       16     68          579
8      n/k         1,602
=====  ==========  ==========  =====  ==========  ==========

Each pass took about 10 minutes late in the route. The route did not
reach pass 24 before the session ended, so the rebuild reached neither
the ECO stage, the final database nor the top's sign-off runs.

Where the markers stand
-----------------------

After pass 14, 576 of the 628 markers stood in one spot of about
3 x 3 um in the spine just north of the hub (x = 117.9 to 120 um,
y = 228.8 to 231.5 um): 259 end-of-line keep-outs, 183 shorts, 71
metal spacing, 63 end-of-line spacing and 46 cut spacing, mostly on M2
and M3, many of them on nets of repair buffers. The tenth top's 26
markers stood in the same crossing.

The cells there were counted in 2 um bins by a short OpenROAD script,
not committed then; the same count is now ``flow/density_bins.tcl``,
which gives the figures of the later sections. After ``3_place`` the
spine north of the hub (x = 116 to 120 um, y = 226 to 234 um) is 61% to
100% full. After ``4_cts`` a
window of 6 x 8 um (x = 114 to 120 um, y = 226 to 234 um) holds
39.9 um2 of cells in its 48 um2 (83%), 256 cells, next to the supply
grid's via stacks at x = 117.2 to 117.4 um. None of them belongs to a
fence at that stage, since the fences are lifted after global
placement. Which units or repair steps the cells came from was not
counted.

Trial: a density cap north of the hub
-------------------------------------

One trial, on the clean rebuild's stages 1 and 2 and the same tile,
capped the cell density at 50% over the spine from 2 um inside the hub
to 10 um north of it (``create_blockage -max_density 50`` for the
global placement, x = 111.376 to 121.202 um, y = 225.24 to 237.24 um).
Kept through legalisation, the cap failed ``check_placement``
(DPL-0033, 84 boundary cells inside it), so it was taken off after the
global placement. The spine north of the hub then read 17% to 53% after
``3_place``, but the hub's own cells moved east into x = 120 to 124 um,
y = 218 to 224 um, at 80% to 87%. Its global route had no overflow and
read -1,075.0 ps before repair and -1,047.8 ps after, hold -67.0 ps,
worse than the rebuild without the cap. It was not routed in detail and
not committed.

Second rebuild, on another machine
==================================

The machine was replaced again before the next session, and both levels
were rebuilt from committed files (commit 16db269 for the flow, 8
threads). The tile's stages took 5,118 s to route (49 passes, 20,804
markers after pass 0 and 3 after the last, as before), 1,328 s for the
ECO and 334 s for the views, and its final report is the same figures
to the digit: setup -380.5 ps at SS and -110.2 ps at FF, TNS -695.7 ns,
hold +0.4 ps at FF, 41,818 cells, 5,666.0 um2, 63.1%, 23.9% SLVT, 698
hold buffers (0.90%). The top repeated the eleventh to its global route:
-799.1 ps after the tree's legalisation, overflow 0, -988.8 ps before
repair and -934.2 ps after, hold -40.4 ps, and a layout picture byte
for byte ``crookston_iq_route_global_top11.png``. Both levels therefore
rebuild exactly from committed files; the tenth top's different figures
must come from an input of its build that the committed files no longer
give, which was not found.

What fills the spine beside the hub
===================================

The trials below were first placed on the tile's tree-stage views
(``tile-views-cts``), while the tile was still routing, and judged by
cell density in 2 um bins; their global routes ran on the final views.
On those views the committed top's placement holds, in the spine's rows
from the channel's north edge to 8 um north of it (x = 112 to 120.2 um,
y = 228.24 to 236 um), 52.7 um2 of cells in about 60 um2 of rows (88%).
Of that, 21.9 um2 are 60 registers of ``u_wake_bus``, about 18 um2
unnamed logic, 7 um2 slew repair buffers of the load wakeup inputs and
4 um2 the placer's own buffers. The wake bus's registers are its delay
queues (``g_port[].queue_*``) and read stage (``rd_*``): they take the
merged grant record from the hub and drive the hub's bus drivers, but
the hub's fence holds only the bus drivers' two levels of logic, so the
placer pushes the queues against the fence into the spine north and
south of it. The hub's fence itself was up to 98% full in the spine
and at most 44% in its arms along the channel.

Trial B: the wake bus in the hub
--------------------------------

Every register of ``u_wake_bus`` but the history feed, with three
levels of its input logic, joined the hub's fence (1,841 cells, 312.6
um2, against 378 cells and 55.4 um2). With the fence's arms at 15 um
the channel filled to 88% to 100% over the whole fence; with 22 um and
30 um the spine north of the hub fell to 30% to 70%, and the channel
held 60% to 99%, fullest along its north row. On the tree-stage views
the tree's legalised setup read -789.4 ps (30 um) and -829.9 ps (22 um)
against -644.6 ps without the change; the worst paths of both were the
history feed into dispatch's write-bus snoop, whose registers are not
fenced; with 22 um arms that path ran through a placer's buffer in the
west strip.

On the final views, with 30 um arms: overflow 0, setup -1,215.3 ps
before repair and -1,028.6 ps after, TNS -2,605.7 ns, hold -274.7 ps
at SS, against -988.8 ps, -934.2 ps, -1,954.2 ns and -40.4 ps. The
channel that the arms fill is also where the write bus crosses from
each tile's south pins to the next tile's north pins (about 1,100 pins
on each tile's south edge, on M3 and M5).

Trial C: the hub crossing spread before the global route
--------------------------------------------------------

On the committed placement and tree, the global route stage gave every
cell of the spine from 12 um south of the channel to 12 um north of it
two more free sites on the left and three on the right (1,350 cells;
average displacement 0.2 um, largest 14.6 um). On the tree-stage views
this took the spine beside the hub from 86% to 99% down to 55% to 76%,
with 77% to 87% at the ends of the spread. On the final views the
global route had no overflow but read -2,267.3 ps before repair and
-1,963.5 ps after, TNS -2,867.7 ns, hold -121.6 ps: the worst path, from
``u_reserve`` through tile 0's grant record and the merges to a wake-bus
queue register, holds single nets of 372 to 587 ps and slews of 1.1 to
1.8 ns, as detours give them. Which nets were detoured, and round
what, was not traced.

Detailed routes of the committed top and of trial B
===================================================

Both routes ran side by side, 7 threads each, bounded at 24 passes, and
were stopped after about 2 h 20 min, before the session's end. The
committed top's route at 7 threads gave, pass for pass, the same counts
as the eleventh top's at 10 threads, so the router's result did not
follow its thread count here.

=====  ==============  ========  =====  ==============  ========
Pass   committed top   trial B   Pass   committed top   trial B
=====  ==============  ========  =====  ==============  ========
0      18,994          17,789    9      1,473           924
1      7,109           7,131     10     1,083           805
2      6,610           6,193     11     911             726
3      2,860           2,244     12     719             623
4      2,150           1,559     13     655             478
5      1,994           1,294     14     628             380
6      1,842           1,171     15     588             318
7      1,674           1,054     16     n/r             316
8      1,602           960       17     n/r             2,019
=====  ==============  ========  =====  ==============  ========

Trial B converged faster, to 316 markers after pass 16 against the
committed top's 588 after pass 15, but rose to 2,019 in pass 17 and was
stopped in pass 18; neither comes near the tenth top's 68 after pass 16.
Where their markers stand (the router's marker reports after the pass
named, counted by ``scripts/marker_boxes.py`` in 3 um boxes):

===============================  ======================  ==================
                                 committed, pass 15      trial B, pass 16
===============================  ======================  ==================
markers                          588                     316
spine, y = 210 to 240 um         554                     285
rest of the spine                34                      21
elsewhere                        0                       10
fullest 3 um boxes               x 114-117, y 228-231:   x 108-111, y 228-231:
                                 228; x 117-120: 90      87; x 111-114: 66
layers                           M3 261, M4 89, M5 82    M3 124, M2 61, M5 50
===============================  ======================  ==================

In both, the markers crowd into the band y = 228 to 231 um, the first
3 um of the spine north of the hub's channel, even where trial B left
the spine's rows at 40% to 67% cells. That band holds, besides the
spine's and the channel's signal wires, the supply grid's M8 VDD strap
(y = 228.94 to 230.54 um) with its M7 to M8 via arrays on each M7
strap, a VDD M6 piece across the spine (y = 228.09 to 228.38 um) and
the M5 straps' via stacks (x = 111.7 to 112.0 and 117.1 to 117.4 um),
read from the top's supply grid. Whether those shapes, the tiles'
corners at y = 228.24 um or the clock's root wires cause the crowding
was not established.

Neither trial is committed: trial B converges faster but its global
route reads 94 ps worse setup after repair and 234 ps worse hold, and
trial C's detours cost about 1 ns.

The global route's pictures of the trials are
``runs/pictures/crookston_iq_route_global_top11_wake.png`` (trial B) and
``crookston_iq_route_global_top11_spread.png`` (trial C), beside the
committed top's ``crookston_iq_route_global_top11.png``. The two
detailed routes were stopped before they wrote a database, so no picture
of them exists.
