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
16 passed, 0 failed, in 13 min 51 s.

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

The cells there were counted in 2 um bins by a short OpenROAD script
(not committed). After ``3_place`` the spine north of the hub (x = 116
to 120 um, y = 226 to 234 um) is 61% to 100% full. After ``4_cts`` a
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
