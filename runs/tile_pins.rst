==============================================================
Run record: tile pins off the strap columns and the third top
==============================================================

The ring-kept tile of ``runs/top_ring.rst`` ended its route with 58
markers, 52 of them on M3 where north and south pins stood in the M5 strap
columns and their wires crossed the M3 pads of the grid's via stacks on
the core's edge rows. This record gives the pin placement change, the
tile rebuilt on it from synthesis, and the third top, built from
synthesis on this tile's floorplan and tree views with the tile's pin
access changes and repair after global route. The machine was new at the
start of the session, so both levels were rebuilt from the committed
flow, the tile on 8 threads and the top on 7, side by side.

Tile pins
=========

``flow/iq_tile/floorplan.tcl`` kept M5 pins out of the strap columns but
sent a slot there to M3 at the same x. It now keeps both layers out of the
columns (0.1 um past each strap). Its first form tested the location it
gave the pin placer; the placer put 53 pins one track west of it
(PPL-0070), into a column, as a scratch check of the floorplan database
found. The loop now reads each placed pin back and moves on while the pin
stands in a column or on a taken track, and stops if a south pin does not
lie below its north twin. On the rebuilt floorplan the same check found
0 of 2,144 M3 and M5 pins in the 36 strap columns, and
``flow/check_floorplan.tcl`` passed every target on the placed top and
tile, among them 0 tile pins off the top's tracks.

Third top, first global route
=============================

The top was built from synthesis (``make top-route-global``, 7 threads)
on the rebuilt tile's floorplan views for synthesis, placement and routing
(``TILE_LEF`` and ``TILE_LIB``; the projected abstract, byte for byte the
one of the tile's tree stage) and its tree views from the clock tree
stage (``TILE_TREE_LIB``, SS and FF). The global route now swaps AO221x1
for AO222x2 (202 cells) and keeps a free site right of every cell, as the
tile's does, and repairs after the route whatever its overflow.

The tree gave clk 510.6 ps mean at SS after the builder and 515.3 ps after
balance (tiles 515.5 to 539.9 ps over both levels), as in the first two
passes. The global route ended with 0 overflow after its 30 rounds and 0
congested gcells after repair, against 261 in the second route; which of
the changes (the abstract's north and south sides, the moved pins, the
swap and spacing) gave that was not separated. Timing on the route's
parasitics read -5,562.4 ps setup before repair and -4,118.7 ps after
(hold +6.4 ps at SS).

The worst path after repair runs from ``u_wake_bus.feed_tag[28]`` through
the write bus's snoop into ``u_tile_0/wr_vec_in[129]`` and down the
column to ``u_tile_6``: 2,999 ps of it lie in one wire, the net from
``wire15431`` (BUFx16f at 89, 448 um) to the two row-0 tiles' pins at
x = 70 and 163 um, with 245.9 fF of wire and 9,033 ps of slew at the
tile's pin. Its route guides add up to about 1,597 um against a half
perimeter of 105 um: the router cleared its overflow by sending the net
down the west strip and along the middle channel. A scratch count over
the database found 140 of 33,140 signal nets whose guides exceed three
times their half perimeter plus 50 um, nearly all three-pin nets of the
write bus into tiles 0 and 1. Repair saw none of these slews, since the
tile's timing view carries no slew limit on its pins; with the cells'
limit of 320 ps set on the design, the same database shows 1,425 tile
pins over it. ``route_global.tcl`` now sets that limit before repair.

Tile route
==========

The tile was rebuilt from synthesis on the new pins (``make tile-final``,
8 threads, snapshots kept). The tree stage read -265.5 ps setup at SS and
+9.8 ps hold at FF; the global route swapped 2,959 AO221x1 cells, kept the
ring with 21 obstructions and ended with 0 overflow in 11.6 minutes, at
-366.9 ps setup (SS), -138.6 ps (FF) and -2.2 ps hold at FF after its hold
repair. The detailed route ran whole in 2 hours 48 minutes (peak
17.0 GB). Its counts of violations after each pass:

==========  ======  =====  =====  ===  ===  ===  =====  ======
Pass        0       1      2      3    4    5    7-23   24-48
==========  ======  =====  =====  ===  ===  ===  =====  ======
markers     20,804  4,471  4,771  163  22   9    5      3
==========  ======  =====  =====  ===  ===  ===  =====  ======

The ring-kept route of ``runs/top_ring.rst`` had stood at 58 with 52 M3
markers at the edge rows' via stacks; none of those is left. The three
left are spacing between a wire and one of the ring's own obstructions:
M4 beside the lanes of ``clear_vec[11]`` and ``free_out[0]`` on the east
edge, and M2 of ``req_all[5]`` 13 nm inside the core's east edge. The
obstructions are the router's keep-out for the top, not layout; the
abstract leaves them out and obstructs the tile's own ring shapes, from
which the top keeps its spacing. ``final.tcl`` now removes them from the
final database, and ``views.tcl`` chooses the projected abstract by the
stage instead of by their absence.

The final stage (``make tile-final``) removed the 21 ring obstructions,
filled and extracted: -395.1 ps setup at SS, -130.0 ps at FF, -735.3 ns
TNS, hold +23.0 ps at SS and -3.0 ps at FF on two scan inputs
(``u_select/age_row_q[1][24]`` SI -3.03 ps, ``age_row_q[2][3]`` SI
-0.04 ps), 41,758 cells and 5,660.6 um2, 63.1% with taps, 23.9% SLVT,
660 hold buffers (0.85% of the area). No hold ECO on the routed database
has been written yet. ``make tile-views`` wrote the exact abstract and the
three corners' models, one corner a session (517 s). The layout picture
is ``runs/pictures/iq_tile_route_pins.png``.

Tile sign-off
=============

A whole run (``signoff run signoff/iq_tile.toml``, 6 jobs, 54 minutes)
on the new final database ended SIGNOFF FAIL with 22 groups passed, and
failed only on the pending rows ``iq_tile:routing`` and ``iq_tile:lvs``,
under which nothing failed any more: routing passed (no router marker
read in the final database) and LVS passed (the short of the ring-kept
tile is gone). Slack, clocks and electrical stayed open:

=============================  ==================  ==================
Group                          ring kept           pins moved
=============================  ==================  ==================
routing, sign-off's markers    58 in 3 rules       passed
shorts in the GDS (LVS)        1                   passed
DRC, judged rules              0                   passed
setup at SS, func (ps)         -369.3              -377.2
outputs at SS (ps)             -342.0              -326.8
hold at FF (ps)                -1.5                -3.0
clock-pin slew at TT (ps)      65.4 on 13 pins     69.6 on 9 pins
slew over 320 ps at SS         48 pins             30 pins
=============================  ==================  ==================

The two rows were removed and the slack, clocks and electrical rows
brought to these figures.

The first route's picture is
``runs/pictures/crookston_iq_route_global_top3.png``; with no overflow it
has no congested gcell to show. The picture stage first stopped there,
since the router writes no congestion report for a route without
overflow; ``picture_route.tcl`` now accepts a missing report only where
the stage's summary reads overflow 0, and was seen to stop on a summary
that reads overflow 5.

Third top, second global route
==============================

The stage was run again with the slew limit (7 threads). The route
repeated the first: 0 overflow and -5,562.4 ps before repair. Repair then
ran for 1 hour 45 minutes without finishing its first step
(``repair_design``) and was stopped to leave the machine to the tile's
sign-off runs. A stack sample of the process showed why: each repeater
that repair makes asks for the wire's parasitics, which reroutes the
dirty nets globally (``EstimateParasitics::ensureWireParasitic``,
``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::run``,
``check2DEdgesUsage`` over the whole grid), so the cost grows with the
number of repeaters on the detoured nets. The first route's repair, which
saw no tile pin's slew, finished its ``repair_design`` within 15
minutes. No figure of the repaired second route exists.

What follows for the top is the detours' cause, not their repair: the
140 nets run from the north strip to row 0's north pins across the 12 um
band between them, beside the 880 tie cells of row 0's payload inputs,
and the router left that band for the strips and the middle channel. The
guides of ``net15430`` (gcells of 0.57 um) leave ``u_tile_0``'s pin north
on M5, M3 and M5 for 4 um, run west on M6 to x = 47 um, reach the driver
by M2 along y = 445 um from the west strip, and reach ``u_tile_1``'s pin
by the west strip, the middle channel and the spine. That reads as a band
whose horizontal layers (M2, M4 and M6; M8 carries power) were full
where the write bus fans out from ``allocate`` to both tiles, one driver
a bit. A scratch count on the first route's database (guide boxes of
signal nets on M2, M4 and M6 that lie inside the band, y = 436.44 to
448.44 um, and cross a vertical line) agrees:

==========  =========  =========  =========
x (um)      M2         M4         M6
==========  =========  =========  =========
40          149        158        79
70          153        169        96
100         212        183        97
116         164        139        95
130         208        199        106
160         226        234        137
190         107        136        59
tracks      311        250        187
==========  =========  =========  =========

Near ``allocate`` (x = 122 to 170 um) M4 carries up to 234 of its 250
tracks, against a reserve of 5% (``route_layers.tcl``), and M2 up to 226
of 311 against 25%. The count is of guide boxes, one a net and layer
where it crosses; capacity per gcell was not read from the router.

What did not run
================

No hold ECO on the routed tile was written, so its two hold misses of
3.0 and 0.04 ps at FF stand. The top has no detailed route, final
database, GDS or sign-off run of this pass; the first full pass's
figures in ``runs/top_final.rst`` stay the top's latest. The whole
sign-off run of the top (``crookston_iq:record``) was not tried again,
since there was no top final database. Flat timing did not run.

Hold ECO trial
==============

A hold ECO on the routed tile was tried by hand in a scratch folder, on
``5_2_route.odb`` (3 threads): parasitics extracted and read for SS and
FF, the scan enable lifted, ``global_route -start_incremental``, hold
repair at a 10 ps margin (18 endpoints, 18 buffers), the legaliser with
every other cell locked, the wires of the 36 nets of the new buffers
destroyed, ``global_route -end_incremental`` and ``detailed_route``.
Track assignment then took every net of the tile (253,523 vertical and
184,329 horizontal wires), and the router counted 1,027,569 violations at
30% of its first pass, so the trial was stopped after 20 minutes. The
counts read as every net being routed again over its existing wires,
not only the 36 that had lost theirs; this was not confirmed, and the
cause was not found then.

A later session wrote the ECO as a stage (``make tile-eco``,
``flow/iq_tile/eco.tcl``) and found two causes in scratch sessions. The
routed database holds the global route's guides on every net (563,071 on
42,846 nets), and the router assigns tracks to every net that has guides;
with guides kept only on the nets routed again, track assignment took
828 vertical and 664 horizontal wires. Extraction rewrites the wires of
every net (2,825,688 wire entries fell to 527,994 in a scratch session),
so the stage extracts in a session of its own
(``flow/iq_tile/route_parasitics.tcl``) before it edits and routes. Its
first run (hold last, ``repair_design`` alone, 49 cells, 92 nets) ended
with hold +7.6 ps at FF and no clock pin over 60 ps at TT, but 12 pins
over the slew limit and 4 router markers after 64 passes (86 minutes).
Its second (repeaters on the long nets that repair leaves, a free site
on both sides of each new cell, 58 cells, 110 nets) stood at 8 markers
from its sixth pass to its sixteenth, where it was stopped at 36.7 GB; routing the nets
around each marker again in a round of their own ended at 51 markers.
A run that stops the route after pass 6 had not ended at the landing.
The final stage still reads ``5_2_route.odb``, so the tile's two hold
misses, its slew and its clock slew stand.

Recorded sign-off run
=====================

With the two rows removed, a second whole run with ``--record`` (6 jobs,
61 minutes, beside the shift configuration's run and the CI check) ended
SIGNOFF OPEN iq_tile-func: 23 groups passed; slack, clocks and electrical
open, each on its pending row. It wrote the tile's row of
``runs/signoff.csv``: 11.80 mW, setup -0.37716 ns, hold -0.003033 ns,
5,660.6 um2 of cells, 443,425 um of wire, static IR drop 0.315% in func.
The run of the shift configuration (``-D activity=shift``, 6 jobs, 70
minutes, side by side with it) ended SIGNOFF FAIL iq_tile-shift: 23
groups passed, slack, clocks and electrical open on the same rows, and
the record group failed because ``runs/signoff.csv`` holds no row for
iq_tile-shift (``run once with --record, and commit it``). Its figures:
9.64 mW, static IR drop 0.271% with the shift run's activity, timing as
in func.

After the landing of this record's other sections, a run of the shift
configuration with ``--record`` (12 jobs, 57 minutes, alone on the
machine) ended SIGNOFF OPEN iq_tile-shift: 23 groups passed, slack,
clocks and electrical open, and wrote the configuration's first row of
``runs/signoff.csv``.

Tool lines
==========

The router's report after the tile's route (``reports/5_2_route_drc.rpt``)
and the route stage's summary::

    violation type: Metal Spacing
    	srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:req_all[5]
    	bbox = (95.5670, 74.2860) - (95.5800, 74.3040) on Layer M2
    violation type: Metal Spacing
    	srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:clear_vec[11]
    	bbox = (95.5800, 28.5720) - (96.1200, 28.6080) on Layer M4
    violation type: Metal Spacing
    	srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:free_out[0]
    	bbox = (95.5800, 67.5120) - (96.1200, 67.5480) on Layer M4
    [INFO FLW-0050] 3 routing violations after detailed route
    [INFO FLW-0051] 0 nets break antenna rules after detailed route
    [INFO FLW-0053] 21 edge ring obstructions removed from the final database

The third top's first global route (``logs/5_1_grt.log``)::

    [INFO FLW-0092] 202 AO221x1 cells replaced by AO222x2
    [INFO FLW-0091] global route overflow 0
    [INFO FLW-0083] global route, before repair: setup WNS -5562.4 ps, TNS -7243785.5 ps, hold WNS -134.9 ps
    [INFO FLW-0083] global route, after repair: setup WNS -4118.7 ps, TNS -4569243.5 ps, hold WNS 6.4 ps

The tile's recorded sign-off run::

    SIGNOFF OPEN iq_tile-func (not signed off): 23 passed; open: slack, clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
