============================================================
Run record: hold, slew and clock-slew ECO on the routed tile
============================================================

The tile rebuilt on the moved pins (``runs/tile_pins.rst``) missed hold
at FF by 3.0 ps on a scan input, had 30 pins over the cells' slew limit
of 320 ps at SS and 9 clock pins over the 60 ps clock-slew limit at TT,
all on one leaf of a payload clock gate. This record gives the ECO stage
written for it, why the earlier trial by hand failed, and the stage's
runs. Every run was made on a copy of that tile's route in
``build/iq_tile``, on 6 threads, beside a top-level run on 8.

On its own database the stage mends hold (+7.9 ps at FF), the clock
slew (no pin over 60 ps) and all but one of the slew misses. Run 4's route
ended with 8 router markers, all shorts at new cells' pins under existing
M2 wires. Runs 5 and 6 (section 6) route those crossing nets again too:
run 6's route ends with no marker outside the edge ring's keep-out, and
the final stage now reads the ECO stage's database.

1 Stage
=======

``make tile-eco`` runs ``flow/iq_tile/eco.tcl`` on ``5_2_route.odb`` and
writes ``5_3_eco.odb``. The route's parasitics are extracted first in a
session of their own (``flow/iq_tile/route_parasitics.tcl``) and read for
SS, TT and FF. The stage then makes four edits inside one incremental
global route.

- The leaf ``clknet_3_2__leaf_u_payload/entry_clock[4]`` (a BUFx12 with 24
  sinks over about 20 by 28 um and 22.2 fF of wire) gets a second BUFx12
  on the same input net. The sinks go to the nearer of the two, 12 to
  each, so that both halves keep one buffer level.
- ``repair_design -slew_margin 10`` repairs 29 nets with 12 buffers and
  2 resized cells.
- The nets that repair leaves over the limit get one BUFx6f halfway
  between the driver and the middle of the loads: 5 nets from input pins
  (``wr_uop_in[80]`` and others) to input buffers 63 to 69 um away, one
  from an input buffer to its load 61 um away, and 3 nets of the write
  bus from north to south, 92 to 94 um long.
- Hold is repaired last with the scan enable free, at a margin of 10 ps:
  34 buffers for 28 endpoints.

Every other cell is locked while the legaliser places the 58 new and
resized cells, each with a free site on both sides. Only the 110 nets
whose pins or cells changed lose their wires, and only they keep guides
for the detailed route.

2 The trial's route
===================

Two things in the trial, and not its edits, made the router take the
whole tile. The routed database holds the global route's guides on every
net (563,071 guides on all 42,846 nets), and the router assigns tracks to
every net that has guides, over the wires it already has. The trial's
track assignment therefore took 253,523 vertical and 184,329 horizontal
wires. With guides kept only on the nets routed again, the stage's takes
about 1,500.

Extraction rewrites the wires of every net in the database. In a scratch
session the wire entries fell from 2,825,688 to 527,994 and every net
came out ordered. The trial extracted and routed in one session, and so
did the stage's first form, which counted 1,022,397 violations at 30% of
its first pass (the trial 1,027,569) although its track assignment
covered only its own 92 nets. It was stopped there. The stage now
extracts in a session of its own, and writes its database before its
closing extraction, as the final stage does. The routed database holds
no fill, so ``remove_fillers`` had nothing to remove.

A small case (three hold-buffer nets without wires, guides on those
alone, no extraction) routed the three nets, and its first pass ended
with 79 markers, none on them. The tree's 24 root nets carry a
double-spacing rule, and read back from the database their pin vias
beside the rails showed 76 spacing markers under it (M1 26, M2 50) that
the route stage had not reported. The other three were the route stage's
own markers against the edge ring's obstructions. The router's first
three passes leave every net that keeps its wires alone, so all 79 would
have stood to the end. The stage takes the rule off those root nets for
its route and puts it back after, and it removes the ring's obstructions
once the global route has kept the new nets out of the ring.

3 Runs of the stage
===================

Four runs of the stage followed these fixes. The table below gives the
router's markers after its passes and each run's outcome.

=====  ======================================  ========  ==========  ==============================
Run    Form                                    Cells     Pass 0      Last markers
=====  ======================================  ========  ==========  ==============================
1      hold last, repair only, right site      49        966         4 after 64 passes (86 min)
2      repeaters, hold last, both sites        58        1,618       8 at pass 16, stopped
3      as 2, nets around markers again         58        1,618       51 after one round, stopped
4      as 2, route stops after pass 6          58        1,618       8 after 7 passes (50 min)
=====  ======================================  ========  ==========  ==============================

Run 1 repaired slew with ``repair_design`` alone and placed new cells with
the flow's free site on the right only. It ended with hold +7.6 ps at FF
and no clock pin over 60 ps at TT, but 12 pins stayed over the slew
limit: repair has no estimate of the wire of a net that it changes
(EST-0027) and judged the drivers of the input pins' nets and of the
long write-bus nets strong enough. Its last four markers (two M2 shorts,
one M3 spacing, one V3 cut spacing) stood beside new cells where existing
wires crossed the new pins, and 59 passes did not clear them. Run 2 added
the repeaters and the free site on the left. After its first pass on the
stubborn tiles (34 markers to 8) nothing more cleared, and those passes
took the process from 20 to 36.7 GB, so it was stopped at pass 16. Run 3
stopped the route after pass 4 and routed the nets around each marker
again in a round of their own (594 nets, from their global route's
guides). The round began at 6,261 markers and ended at 51, against 34
before it, so it was stopped and dropped. Run 4 is the committed form.

Run 4 routed 110 nets and took 50 minutes (``tile-eco: 3006 s``), with a
peak of 39.9 GB in its stubborn pass. Its counts after each pass were
1,618, 134, 46, 35, 34, 34 and 8. The 8 markers it left are all M2
shorts at the output pin of a new cell, between the new net and an
existing wire that crosses the pin: six nets of new buffers
(``net21041`` and others) and two repeaters' nets. The stage's lines
follow::

    [INFO FLW-0060] clknet_3_2__leaf_u_payload\/entry_clock\[4\]: 12 of 24 sinks moved to clock_leaf_split_0
    [INFO RSZ-0038] Inserted 12 buffers in 29 nets.
    [INFO FLW-0069] net18396: repeater slew_repeater_1 for 2 loads
    [INFO RSZ-0046] Found 28 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 34 hold buffers.
    [INFO FLW-0061] 58 cells new or resized
    [INFO FLW-0062] 110 nets to route again
    [INFO FLW-0064] 42792 routed nets keep their wires
    [INFO FLW-0068] spacing rule lifted from 24 root nets for the route
    [INFO DRT-0184] Done with 828 vertical wires in 4 frboxes and 664 horizontal wires in 4 frboxes.
    [INFO FLW-0065] 8 routing violations after the ECO route
    violation type: Short
    	srcs: net:u_wakeup/net13274 net:net21041
    	bbox = (84.9910, 12.9960) - (85.0550, 13.0140) on Layer M2

4 Before and after
==================

The table below compares the route stage's database with the ECO stage's
after run 4. Both columns are the stage's own reports of run 4
(``reports/5_3_eco_before_summary.txt`` on the route's extraction and
``reports/5_3_eco_summary.txt`` on the stage's closing extraction), with
hold timed in func mode. With the scan enable free the worst hold is the
same +7.9 ps, on ``u_payload/gen_entry[0].stored[105]`` SI. The last
signal pin over the limit is an input pin's net that the stubborn pass
rerouted; it was under the limit before.

===============================  ======================  ======================
Item                             Route (5_2_route)       ECO, run 4
===============================  ======================  ======================
setup WNS at SS (ps)             -395.1                  -395.5
setup WNS at FF (ps)             -130.0                  -110.6
setup TNS (ns)                   -735.3                  -734.3
hold WNS at FF (ps)              -3.0                    +7.9
hold WNS at TT (ps)              +7.2                    +14.7
pins over 320 ps, SS/TT/FF       30 / 11 / 10            1 / 0 / 0
worst signal slew at SS (ps)     433.4 (output1951/A)    342.5 (input1180/A)
clock pins over 60 ps at TT      9, worst 69.6           0
cells                            41,758                  41,814
cell area (um2)                  5,660.6                 5,665.7
hold buffers                     660, 0.85% of area      694, 0.89% of area
SLVT cells                       10,001, 23.9%           10,002, 23.9%
router markers                   3, against the ring     8 M2 shorts
===============================  ======================  ======================

Sign-off's timing and electrical groups were run alone on the ECO
stage's database (``signoff run signoff/iq_tile.toml -D stage=5_3_eco
--only slack,clocks,electrical -j 6``), which is no sign-off. They read
setup -379.9 ps at SS in func (-377.2 on the route stage's final
database in ``runs/tile_pins.rst``) and outputs -325.4 ps. The scan
inputs' hold misses are gone, but hold at FF reads -1.9 ps on one input
pin's path, from ``rst`` to ``u_entry/own_pending_q[9]`` D, which the
stage timed at +9.6 ps in run 1. The port budgets count from the mean
clock arrival at the registers, and the stage reads its constraints
before the route's parasitics, so its input paths are timed against
another reference register than sign-off's. One pin stays over the slew
limit at SS (``input1180/A``, 342.5 ps), none at TT and FF, and the 240
ports without a buffer stay as they were. The clocks group had not
finished when this record was written.

5 What failed or went unchecked
===============================

The stage's route ends with 8 router markers, all shorts, so the final
stage still reads ``5_2_route.odb`` and the tile's final database, GDS,
views and sign-off figures are those of ``runs/tile_pins.rst``. No whole
sign-off run was made on the ECO's database, and ``make tile-final`` and
``make tile-views`` were not run on it. The markers stand where a new
cell was legalised under an existing M2 wire that crosses its output
pin; the router's first three passes may not move that wire, and its
later passes did not. The next step is to route again, with the changed
nets, every net whose M2 wire crosses a new cell's pins, or to keep new
cells off such sites. Destroying every wire and routing from the guides
is the other way, at the cost of a whole route (2 hours 48 minutes on
this tile).

The hold margin of the repair (10 ps) came out at 7.9 ps on the
register paths, which covers the 4 to 6 ps by which timing over both
levels reads hold inside a tile worse; the leaf split's nets had no wire
in the repair's timing. The input pins' hold paths need the constraints
read again after the route's parasitics, as the tree stage does after
the tree, before the repair; that change was not run. The
stubborn pass took 39.9 GB, which leaves a top-level run beside it less
than 8 GB. Flat timing over both levels, the shift configuration and
the views were not run.

6 Runs 5 and 6: crossing nets routed again
==========================================

The machine was new at the start of the session, so the tile was rebuilt
from synthesis with the committed flow (``make tile-views``, 8 threads):
synthesis 97 s, placement 217 s, tree 382 s, global route 221 s, detailed
route 3,143 s with 3 markers (all against the ring's obstructions, as in
``runs/tile_pins.rst``), final stage 71 s. Its final report reads the same
figures as the final tile of ``runs/tile_pins.rst`` (-395.1 ps setup at SS,
-3.0 ps hold at FF, 41,758 cells, 5,660.6 um2).

Two changes went into the stage (``flow/iq_tile/eco.tcl``):

- After the legaliser has placed the new and resized cells, every net
  whose existing M2 wire or V1 or V2 via crosses one of their pins (the
  pin's access point widened by one M2 pitch, over the cell's height) is
  routed again with the changed nets, from the guides it keeps. Each of
  run 4's 8 shorts stood at such a crossing.
- The constraints are read again after each read of parasitics, since the
  port budgets count from the mean clock arrival at the registers. On the
  route's parasitics the stage's opening report then reads -379.4 ps setup
  at SS, against -395.1 ps with the constraints read before them and
  -377.2 ps in sign-off's slack group on the same route
  (``runs/tile_pins.rst``).

Run 5 (6 threads, 1,211 s) found 147 crossing nets, 7 of them clock nets,
and routed 264 nets in all; its route counted 3,374, 155, 60, 21, 20, 20
and 0 markers after its 7 passes. It had removed the ring's obstructions
before its route, as run 4 did, and one new M2 wire went into the edge
ring outside every pin's lane. The abstract's script refused it in
``make tile-views``::

    tile_abstract: M2 shape (12.667, 95.616) - (12.839, 95.634) in the ring outside every pin's lane
    tile_abstract: shapes in the ring outside the pins' lanes: 1

Run 6 keeps the obstructions through the route and removes them after it,
and counts apart the markers between a kept net and an obstruction
(1,202 s, 62 cells new or resized, 264 nets routed). Its route counted
162, 68, 26, 25, 25 and 5 markers after its last passes::

    [INFO FLW-0070] 147 nets whose wires cross a changed cell's pins are routed again too, 7 of them clock nets
    [INFO FLW-0062] 264 nets to route again
    [INFO FLW-0065] 5 routing violations after the ECO route, 3 of them between a kept net and the edge ring's obstructions
    [INFO FLW-0066] 0 nets break antenna rules after the ECO route

All 5 are spacing between a wire and the ring's obstructions: the route
stage's own three (``req_all[5]`` on M2, ``clear_vec[11]`` and
``free_out[0]`` on M4 at the east edge) and two on M4 of the new hold
buffer net ``net21049`` at the west edge (x = 0.54 to 0.61 um). None is
between two shapes of the layout, and the final database holds no
obstruction. The abstract's script passed the final database of run 6.

===============================  ======================  ======================
Item (stage's own reports)       Route (5_2_route)       ECO, run 6
===============================  ======================  ======================
setup WNS at SS (ps)             -379.4                  -380.3
setup WNS at FF (ps)             -130.0                  -110.2
setup TNS (ns)                   -695.3                  -695.3
hold WNS at FF (ps)              -3.0                    +0.6
hold WNS at TT (ps)              +7.2                    +6.9
pins over 320 ps, SS/TT/FF       30 / 11 / 10            1 / 0 / 0
clock pins over 60 ps at TT      9, worst 69.6           0
cells                            41,758                  41,818
cell area (um2)                  5,660.6                 5,666.0
hold buffers                     660, 0.85% of area      698, 0.90% of area
router markers                   3, against the ring     5, against the ring
===============================  ======================  ======================

The route column is the stage's opening report on the route's
extraction with the constraints read after it. Hold at FF came out at +0.6 ps against the repair's 10 ps
margin: with the constraints read on the routed clock, the input paths'
hold is timed as sign-off times it, and the margin that timing over both
levels asks of the tile (4 to 6 ps, ``signoff help closing``) is not
left on them. The final stage on run 6's database (``make tile-final``,
94 s) reads -380.5 ps setup at SS, -110.2 ps at FF, hold +16.2 ps at SS
and +0.4 ps at FF, 41,818 cells, 5,666.0 um2, 63.1% with taps, 23.9%
SLVT and 698 hold buffers (0.90% of the area). ``make tile-views`` wrote
the abstract and the three corners' models from it, one corner a session
(307 s).

Sign-off on run 6's final database: whole runs in func and in shift
(``signoff run signoff/iq_tile.toml --record``, and with ``-D
activity=shift``, 6 jobs each, side by side, about 30 minutes each)
ended SIGNOFF FAIL with 23 groups passed, routing, DRC and LVS among
them. Hold passed at every corner and mode, and the clocks group found
no item under its pending row (clock-pin slew at TT passes), so it failed
on that row alone, which has been removed. Open: setup -380.4 ps at SS in
func (``wr_entry_in[18]`` to a payload clock gate's enable, 2,626 of
5,350 endpoints), outputs -325.6 ps at SS in every mode, one pin over
the slew limit at SS (``input1180/A``, 342.7 ps) and the 240 ports
without a buffer. The runs' figures are in ``runs/signoff.csv``.

The layout picture of run 6's final tile is
``runs/pictures/iq_tile_route_eco.png``, written by ``make tile-final``
(``flow/picture.py``).
