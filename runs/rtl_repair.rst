========================================================
Run record: RTL repairs and the tile's specified budgets
========================================================

Commit 6da1708 mends three faults of the RTL and times the tile with the
specification's tile pin budgets. This record gives the tests that show
each fault, the checks run on the repaired RTL, and how far the layout of
the repaired RTL got. Every run below was made on one machine in one
session; its build folders are not kept.

Faults and their tests
======================

Each test was run on the landed RTL (commit a533c8b, by
``scripts/bench_run.py --replace`` with its ``tile_wakeup.sv``,
``dispatch.sv`` and ``ring_node.sv``) and on the repaired RTL.

=============================  ==========================================  ======================================
Fault                          Test                                        Landed RTL
=============================  ==========================================  ======================================
ready source takes a later     ``loads``: a load whose unused source       "credit late: 81 returned since the
broadcast's vector             names its own destination misses; ready     reset, 82 due (cycle 76)"; a ready op
                               ops entering 3 to 9 cycles after a          "granted in 70 did not issue"; both
                               missing load's broadcast; two hangs         hangs "did not issue"; ``random``
                               through a tag given to a killed op; unused  seeds 1 and 2 fail by cycle 84
                               sources naming live tags in every run
ring data on idle cycles       ``ring`` and every run: ``ring_out_data``   "ring_out_data 07bc while
                               zero while ``ring_out_valid`` is low, with  ring_out_valid is low (cycle 92)"
                               junk on ``ring_in_data``
counter copy across a core     ``reset``: nine core resets of 300 to 500   "ring read of register 2 returned 3
reset                          cycles at nine phases of the handshake,     (cycle 371)", zero for about 26 ring
                               reads during and after them                 cycles before
counter copy torn by wire      ``make crossing-sim``: 12 seeds of          9,757 torn and 316 stale of 32,856
delays                         per-bit delays, 444 reset phases each       snapshots on seed 1
first copy after power-up      ``make reset-sim``: registers 0x00 to       passes; the ring copying on its first
                               0x06 read through the ring after            transfer fails on unknown reads
                               power-up, handshake flops unknown           (``make reset-sim-bad``)
=============================  ==========================================  ======================================

On the repaired RTL the twelve runs pass (``make bench``, 193 s), with
583 of 583 lines and 154 of 154 branches covered and mutants caught at
28 of 30 and 14 of 20 (``runs/bench_mutants.rst``, section Repaired RTL).
The crossing simulation passes all 12 seeds with no torn, stale or unknown
snapshot, and ``make crossing-sim-bad`` fails its five broken handshakes.
The bench's twelve runs together take longer than the 40 seconds that the
sign-off command asks of a bench (about 54 s for ``loads`` alone).

``.ci/run`` in a clean worktree of commit 6c6de33 with an empty HOME,
beside the tile's detailed route: 18 passed, 0 failed, in 27 min 13 s. Of commit 05014db, alone:
18 passed, 0 failed, in 24 min 7 s.

Tile budgets
============

The tile's port constraints and its sign-off port table now take the
specification's tile pin budgets scaled by 1.05, like the rest of the
split.

==============================  ================  ================
Pins                            before            now
==============================  ================  ================
``flush_valid``, ``flush_rob``  150 in            315 in
``slot_free``, ``load_phase``   300 in            273 in
``wr_*_in`` to ``wr_*_out``     650 in, 750 out   441 in, 504 out
``pay_in`` to ``pay_out``       350 in, 450 out   473 in, 535 out
own payload on ``pay_out``      450               262
==============================  ================  ================

The own payload's bound is a ``set_max_delay -ignore_clock_latency`` from
the tile's registers to ``pay_out``, since one output delay cannot hold
both bounds. The tile's early sign-off run on the global placement passed
its constraint groups (exceptions, constrained, sdc).

Top checks before the layout
============================

The top was synthesised and placed against the tile's floorplan views
(``TOP_THREADS=4``). Its early sign-off run on the synthesised netlist
passed exceptions, constrained and sdc. ``signoff run --only
equiv,rtl,crossings -D stage=3_place -D tile_views=views_floorplan`` then
read its placement. The floorplan views carry only the SS library, so
for this run the TT and FF names were links to it; no timing of this run
is used.

- The first read failed the RTL-to-netlist check in Yosys: the tiles'
  kill and clear split buffers and their nets had one name
  (``clear_0_tiles13397``). Commit 5a77b37 names them apart, and the
  second read ran.
- equiv: ports, outputs (467), registers, clocks and resets (2,162)
  proved; macros 16 of 10,592 tile inputs differ, the scan inputs of
  tiles 0 to 3.
- rtl: the same 16 tile inputs, and 20 of 2,166 registers undecided
  with differences elsewhere (``u_allocate.pick[16]`` and ``[17]`` and 18
  bits of ``u_dispatch.tile_free_count``); every other item proved.
- crossings: the counter handshake keeps its schemes (the toggles as
  synchronisers in 2 crossings, the data as qualified in 72). The
  tiles' ``scan_out[3]`` to the top's ``scan_out`` read as 16 unlisted
  crossings, since the floorplan views give those pins no clock; this was
  not read with the final views.

The pending rows of both checks were narrowed to these items.

Tile layout of the repaired RTL
===============================

``make tile-views`` ran at 8 threads on commit 6da1708 in a worktree of
its own.

==================  ========  ==================================================
Stage               seconds   result
==================  ========  ==================================================
1_synth             262
2_floorplan         19
3_place_global      388
3_check             68        constraints and supplies clean in every mode
3_place             375
4_cts               1,788     setup -325.8 ps at SS, -80.0 at FF, TNS -323.6 ns, hold +9.3 ps at FF, 41,217 cells
5_1_grt             1,688     overflow 0; setup -474.9 ps at SS, -298.9 at FF, TNS -562.4 ns, hold -5.8 ps at FF, 41,448 cells, 62.6%
5_2_route           8,553     49 passes; 23,623, 5,644, 4,850, 292, 65 and 9 markers after passes 0 to 5, 5 from pass 16 on, all M2 and M4 spacing at the core's edges
5_3_eco             2,905     on the route's wires: setup -461.9 ps at SS, hold -13.0 ps at FF, 136 pins over the slew limit at SS and 30 clock pins over 60 ps before; 23 slew repeaters, 82 hold buffers, 526 nets routed again in 7 passes (6,736, 408, 230, 34, 24, 21, 21 markers)
6_final             256       setup -407.9 ps at SS, -260.5 at TT, -182.7 at FF, TNS -553.7 ns, hold +3.6 ps at FF, 41,568 cells, 5,693.9 um2 (62.7%), 23.8% SLVT, 1.08% hold buffers, 15 pins over the slew limit at SS, no clock pin over 60 ps
6_gds               31
==================  ========  ==================================================

The ECO route's 21 markers are 7 spacing markers at the core's edges
(x = 0.54 and 96.12 um, the route's 5 among them), 11 shorts, spacing and
end-of-line markers on M3 and M4 in one spot at x = 11.1 to 12.0 um,
y = 71.7 to 74.2 um, an M4 short with its end-of-line keep-out at
(71.09, 14.59) um and one M3 spacing marker at (54.9, 83.7) um. The
previous tile's ECO route (``runs/tile_eco.rst``, run 6) ended with 5,
all at the edges. The final stage's worst path runs from ``kill_vec[6]``
(800 ps) to a request register in ``u_select`` (-407.9 ps); the worst
outputs are the grant records from ``tile_id`` (-378.6 ps), against
-380.5 ps and -325.6 ps on the previous tile. The layout picture is
``runs/pictures/iq_tile_route_repair.png``.

<img src="pictures/iq_tile_route_repair.png" width="300" alt="routed tile of the repaired RTL">

The stage times are about twice those of the clean rebuild
(``runs/top_clean.rst``) on an earlier machine of the same kind, while
other work shared the cores. The global route's worst path runs from
``bcast_vec[4]`` (788 ps) to a source vector register, through a BUFx2
that the placement left driving 47.9 fF with a 236 ps slew, which costs
about 250 ps on the next buffer; the worst outputs are the grant records
(-361.0 ps from ``tile_id`` through the select, against -325.8 ps after
the tree).

The views stage (SS, TT and FF, 834 s) completed, about 4 h 46 min
after synthesis began. ``signoff run signoff/iq_tile.toml --only
lock,equiv,rtl,structure,crossings,size -j 3`` on the final database
passed every group: equiv and rtl 5 of 5 items each (compared with
``scan_en`` = 0, the scan outputs left out), structure 6 of 6, crossings
5 of 5, size 2 of 2 (34,524 cells at synthesis).

The tile's outline
==================

The tile above was 96.66 um on a side, not the 96.12 um from which the
block's outline was fixed at RTL freeze. Its floorplan then sized the core
from the cells at 52%, and the repaired RTL's cells (4,705.4 um2 after
the scan swap, 36.2 um2 of taps) rounded to 354 rows instead of 352::

    [INFO FLW-0003] cells 4705.4 um2, taps 36.2 um2, core 95.58 um, die 96.66 um, utilisation 51.9%

The top built on its final views (``make top-route-global``, 8 threads,
37 min from synthesis) was therefore 233.32 x 466.64 um, with the spine
at 11.61 um and the row channels at 7.98, 11.676 and 7.98 um. Its
global route had no overflow, but read -2,392.4 ps before repair and
-1,815.1 ps after, hold -250.4 ps, against -988.8 ps, -934.2 ps and
-40.4 ps on the eleventh top. The worst path runs from the registered
flush through tile 6's grant record and the merges to a wake-bus queue
register, and its nets beside the hub are detoured: ``net12709``, whose
five pins lie within x = 74 to 113 um and y = 220 to 238 um, has guides
from x = 13.7 to 123.1 um and up to y = 326.6 um (223 um on M3, 157 um
on M2), and drives 76.1 fF with 482 ps of wire delay.

Commit 349135a fixes the tile's core at 352 rows (95.04 um), so the
block keeps its outline; the cells fill 52.5% of it, inside the
floorplan check's 52% +- 2. The tile was rebuilt from its floorplan.
This top was not routed further.

A top placed on the new tile's floorplan views showed the ring node and
the event counters in the west strip beside the south end of tile row
0, as on the 96.66 um top, where the eleventh top had them at the west
end of the hub's channel. Its tree stage failed, as such a run must: the floorplan
views carry no clock latency, and hold repair stopped at the buffer limit
(``RSZ-0060`` after 2,448 buffers, hold -685.6 ps).

Shorts in the first tile's ECO route
====================================

The whole sign-off runs of the 96.66 um tile (func and shift, ``-j 3``
each) were stopped once their LVS groups had failed, since the tile was
to be rebuilt::

    FAIL  lvs          6 of 7 items passed, 346 s
            fail shorts: 3 shorts: VSS to u_wakeup/net11795, u_select/_03487_ to u_select/net12890 to u_select/net13001 to u_select/net13074, net18551 to net20031

These are the ECO route's markers inside the core. The ECO routes only
the changed nets and those crossing new cells' pins, and its router
leaves every net that keeps its wires alone, so a short between a
rerouted net (``u_select/net13001``, with guides) and kept nets stood to
its last pass. Of the 14 markers that were not against the edge ring
alone, 7 were shorts.

Stage ``5_4_reroute`` (commit 123b61c, ``flow/iq_tile/reroute.tcl``)
now follows the ECO: the signal nets that those markers name, and every
net with a wire or via within 1 um of one, lose their wires, get guides
from a global route of the whole tile and are routed again with all
other wires kept and the edge ring's obstructions put back. An
incremental global route gave no guides to 447 of the 470 nets, whose
pins had not changed, so the stage routes the tile globally. On the
96.66 um tile's ECO database (6 threads, 67 min, 32 GB at its peak):

=======================================  ==========  ==============
Markers                                  ECO route   reroute stage
=======================================  ==========  ==============
against the edge ring alone              7           11
inside the layout                        14          4
shorts among them                        7           0
=======================================  ==========  ==============

The four left are one end-of-line spacing between ``net165`` and
``u_payload/_03464_`` on M4 at (73.61, 73.20) um. The router went from
10,685 markers after pass 0 to 15 after pass 8 and held there to pass
16.

Tile rebuilt at 352 rows
========================

``make tile-views`` on commit ae33ec4, 8 threads, the detailed route on
14 (``TILE_ROUTE_THREADS``; it peaked at 17 GB on 8) and the ECO and
reroute stages on 6.

==================  ========  ==================================================
Stage               seconds   result
==================  ========  ==================================================
2_floorplan         14        core 95.04 um, 52.5%
3_place_global      434
3_check             64
3_place             473
4_cts               1,401     setup -351.5 ps at SS, -100.0 at FF, TNS -331.8 ns, hold +1.1 ps at FF, 41,213 cells
5_1_grt             1,809     overflow 0; setup -387.1 ps at SS, -294.0 at FF, TNS -446.7 ns, hold -4.1 ps at FF, 41,386 cells, 63.1%
5_2_route           7,934     49 passes on 14 threads; 24,550, 5,807, 5,246, 288, 73, 53, 22 and 6 markers after passes 0 to 7, 4 from then on, all M4 spacing between a pin net's wire and the edge ring's obstructions
5_3_eco             2,818     on the route's wires: setup -394.6 ps at SS, hold +1.1 ps at FF, 77 pins over the slew limit at SS and 16 clock pins over 60 ps before; 2 leaves split, 17 slew repeaters, 41 hold buffers, 420 nets routed again in 7 passes (6,890, 343, 193, 15, 10, 10, 6 markers), all 6 left against the edge ring
5_4_reroute         108       no marker inside the layout, so no net routed again
6_final             307       setup -396.0 ps at SS, -234.9 at TT, -197.2 at FF, TNS -509.8 ns, hold +6.0 ps at FF, 41,480 cells, 5,668.3 um2 (63.2%), 23.9% SLVT, 0.97% hold buffers, 23 pins over the slew limit at SS, no clock pin over 60 ps
6_gds               34
==================  ========  ==================================================

The final stage's worst path runs from ``bcast_tag[26]`` to a source vector
register of entry 6 (-396.0 ps); the grant records from ``tile_id`` read
-391.0 ps, against -407.9 ps and -378.6 ps on the 96.66 um tile. The
reroute stage's report for a database without inner markers gives 0
markers against the ring, where 6 stand; it now gives the ECO route's
count there.

The route peaked at 16.6 GB on 14 threads and took 7,934 s, against
8,553 s on 8 threads for the 96.66 um tile, with a CI run beside it for
32 minutes. ``.ci/run`` in a clean worktree of commit ae33ec4 with an empty HOME,
beside this route: 18 passed, 0 failed, in 31 min 45 s.

``make tile-views`` wrote the abstract and the three corners' models
(1,050 s). The stages from the route to the views took 3 h 24 min. The
layout picture is ``runs/pictures/iq_tile_route_rows352.png``.

<img src="pictures/iq_tile_route_rows352.png" width="300" alt="routed tile at 352 rows">

``signoff run signoff/iq_tile.toml --only
lock,equiv,rtl,structure,crossings,size,routing,drc,lvs -j 5`` on the
final database passed every group it ran: lock, size, structure, equiv
(5 of 5), crossings (5 of 5), LVS (7 of 7, no short), routing (6 of 6),
rtl (5 of 5) and DRC (3 of 3, 1,175 s).

Top on the rebuilt tile's tree-stage views
==========================================

While the tile's views were written, the top was built to its global
route on the tile's tree-stage views (``TILE_VIEWS=tile-views-cts``, 8
threads), whose clock latency stands about 40 ps above a routed tile's.
The tree read -790.3 ps after legalisation, hold +4.1 ps, against
-1,044.2 ps on the 96.66 um top's final views and -799.1 ps on the
eleventh top's. The global route overflowed by 16 before repair and by
none after the full route of the repaired netlist; it read -1,297.7 ps
before repair and -1,268.2 ps after, hold -15.0 ps. The ring node and
the event counters stand in the west strip beside row 0, as on the
floorplan views' top.

Top on the rebuilt tile's final views
=====================================

``make top-route-global`` on commit 8c8f5f3 (8 threads, 20 min from
synthesis, 16,421 top cells):

==================  ========  ==================================================
Stage               seconds   result
==================  ========  ==================================================
1_synth             126
3_1_place_global    194
4_1_cts             193       tree -1,055.8 ps; after repair and legalisation -1,009.0 ps, hold +5.0 ps
5_1_grt             279       overflow 0; setup -1,095.7 ps before repair and -1,032.5 ps after, TNS -1,895.5 ns, hold -17.2 ps
==================  ========  ==================================================

Against the 96.66 um top's -1,815.1 ps after repair this is 783 ps
better, and 98 ps worse than the eleventh top's -934.2 ps. Its picture
is ``runs/pictures/crookston_iq_route_global_repair.png``. The top's
detailed route, ECO, final stage and sign-off have not run.

Tile's whole sign-off runs
==========================

``make tile-views`` on commit b16a170 ran the reroute, final and views
stages again, since the reroute script's comment and report line had
changed (68, 182 and 582 s). The reroute again routed nothing, and the
views came out the same: every stage of the top built on them stayed up
to date under its content stamp.

``signoff run signoff/iq_tile.toml -j 3 --record`` (func) and the same with
``-D activity=shift -j 2`` ran side by side on that database, beside the
top's route, in 6,382 and 8,378 s. Both end SIGNOFF OPEN with slack
and electrical open; every other group that applies passes.

=================  ==================================================
Group              func
=================  ==================================================
slack              setup -396.3 ps at SS (``bcast_tag[26]`` to
                   ``u_wakeup/vec_q[6][12]``, 2,473 of 5,350
                   endpoints), -211.5 at TT, -107.1 at FF; outputs
                   -391.0 ps at SS (``flush_rob[3]`` to
                   ``grant_info[115]``), -234.9 at TT and -197.2 at FF
                   (``wr_uop_in[276]`` to ``wr_uop_out[276]``); hold
                   +26.6, +15.3 and +6.0 ps at SS, TT and FF; shift and
                   capture setup met
electrical         23 pins over the slew limit at SS, 9 at TT, 7 at
                   FF (``input924/A`` 514.9 ps); capacitance met; 244
                   ports meet logic with no buffer between
clocks             port skew 32.9 ps at SS (limit 55.6), mean arrival
                   258 ps; clock-pin slew 56.8 ps at TT (limit 60)
ir                 0.29% VDD, 0.28% VSS (limit 0.5%)
power              12.26 mW on ``workload`` at TT
routing, drc, lvs  0 opens, 0 shorts, 0 DRC rule markers; LVS 7 of 7
equiv, rtl         5 of 5 each: 2,670 registers equal to the
                   synthesised netlist, 2,680 to the RTL
gatesim            24 of 24, synthesised and final netlists
mutants            30 of 30 caught, 18 of 20 in control logic
=================  ==================================================

The ECO's slew repair had taken the pins over the limit from 77 to 23.
The worst, ``input924/A`` (587.3 ps before the ECO), is the input buffer
of the write bus's feedthrough from ``wr_uop_in[276]``: it stands at the
tile's south edge, and the ECO's repeater below the north pin drives it
through a BUFx2 73 um away. The shift run's groups read the same
figures apart from power and IR drop, which take the shift activity:
0.19% VDD and 0.18% VSS on 9.81 mW. The lock group found nothing to compare in these runs; run
alone (``--only lock``) on the same checkout, it passed at both levels.

Top's route and ECO on the rebuilt tile's final views
=====================================================

``make top-route`` continued the top above on commit b16a170 (10
threads), and ``make top-eco`` and ``make top-final`` on 5a50773, which
gives the ECO's detailed route 14 threads (``TOP_ECO_THREADS``).

==================  ========  ==================================================
Stage               seconds   result
==================  ========  ==================================================
5_2_route           3,196     8 passes on 10 threads; 17,149, 6,764, 5,812, 1,741, 1,026, 601, 433, 336 and 322 markers after passes 0 to 8; peak 9.3 GB
5_2_parasitics      33
5_3_eco_setup       65        on the route's wires: setup -1,026.0 ps, 1,616 pins over the slew limit; 471 buffers on 498 nets and 21 repeaters; -996.7 ps after setup repair
5_4_eco_hold        51        func at FF: hold -68.5 ps on 470 endpoints before, +10.0 ps after 668 hold buffers
5_5_eco_grt         245       1,175 cells new or resized, 2,201 nets new or changed, overflow 0
5_5_eco             8,756     24 passes on 14 threads; 13,483, 5,685, 1,428 and 448 markers after passes 0, 1, 3 and 6, 106 after pass 12, 47 from pass 18 on; peak 10.3 GB
6_final             124       fillers, SPEF
6_gds               67
==================  ========  ==================================================

The first route's 322 markers stand where the eleventh top's stood: 246
of them in the spine between y = 210 and 240 um, 96 in the box at
x = 120 to 123 um, y = 228 to 231 um (``scripts/marker_boxes.py``).
131 are shorts, 106 end-of-line keep-outs, mostly on M3. Its route
converged faster than the eleventh top's, which held 1,602 markers after
pass 8.

Before hold repair the worst misses at FF were inside ``u_issue_out``
(-68.5 ps, 4 endpoints) and from ports into ``u_dispatch`` (-45.6 ps, 80
endpoints).

``make check-floorplan`` on the top's and the tile's placement of this
build passed every target:

.. code-block:: text

   PASS tile utilisation at the floorplan 52.5% (cells and taps over the core), target 52% +- 2; 59.9% as placed
   PASS block 2:1: 232.240 x 464.480 um
   PASS channels at most 12.0 um: spine 11.826, row channel 1 7.992, row channel 2 11.976, row channel 3 7.992
   PASS tile pins on the top's tracks: 0 pins miss their track
   PASS top scan: 16 chains through the tiles cover 2162 of 2162 top scan flops
   PASS shift groups at most 30% of 23522 flops: 26.5% 25.1% 25.0% 23.4%
   check_floorplan: all targets met

``make check-cells`` on both final databases passed:

.. code-block:: text

   iq_tile        cells   41480  SLVT    9893 (23.85%)  area     5668.3 um2  hold buffers     52.9 um2 ( 0.93%)
   crookston_iq   cells   25863  SLVT    2513 ( 9.72%)  area     3715.9 um2  hold buffers    233.4 um2 ( 6.28%)
   block (8 tiles) cells  357703  SLVT   81657 (22.83%)  area    49061.9 um2  hold buffers    656.2 um2 ( 1.34%)
   check_cells: all targets met

Sign-off on the final database
------------------------------

``signoff run signoff/crookston_iq.toml --only
lock,equiv,rtl,structure,crossings,size,placement,macros,grid,routing,lvs,corners,parasitics,slack,clocks,electrical,levels,sdc,constrained,exceptions
-j 6`` (36 min) left out drc, power, ir, the bench and simulation groups
and the shift configuration, which did not fit in the session. It ends
SIGNOFF PARTIAL: lock, size, structure, crossings, placement, grid,
parasitics, corners, macros, exceptions, constrained and sdc pass.

==========  ========================================================
Group       result
==========  ========================================================
slack       setup -1,029.4 ps at SS in func
            (``u_dispatch.flush_rob_q[5]`` to
            ``u_tile_2/bcast_valid[0]``, 4,639 of 11,294 endpoints),
            -562.8 at TT, -316.9 at FF; shift and capture setup met;
            hold at FF -20.7 ps in func (35 endpoints), -18.4 ps in
            shift, -48.6 ps in capture (304 endpoints)
electrical  150 pins over the slew limit at SS, 107 at TT, 92 at FF;
            ``scan_en`` meets logic with no buffer between
clocks      port skew 119.6 ps at SS (115 of 1,395 port registers,
            mean arrival 562.2 ps); clock-pin slew 331.3 ps at TT on
            124 of 2,162 pins
routing     47 rule markers (36 M6 shorts at x = 109.7 um, the east
            core edge of tiles 0, 2 and 4; the rest in the hub's spine
            crossing), 22 shorts
lvs         5 shorts, one of them VDD to VSS through ``_02185_`` and
            ``bcast_tag[47]``; no open net
equiv       16 of 10,592 tile inputs differ (the scan inputs of tiles
            0 to 3); outputs, registers (2,162), clocks and resets
            proved
rtl         the same 16 tile inputs; 21 of 2,166 registers undecided
            with differences elsewhere (``u_allocate.pick[16]`` and
            ``[17]``, 18 bits of ``u_dispatch.tile_free_count``,
            ``u_event_counters.cancel_count[1]``); outputs (467),
            clocks and resets (2,163) proved
levels      the tile's runs end OPEN
==========  ========================================================

The same equiv and rtl groups, run on the ECO's netlist before its
detailed route (``-D stage=5_5_eco_grt``), gave the same items. Against
the placement of the repaired RTL the RTL-to-netlist check leaves one
register more undecided, ``u_event_counters.cancel_count[1]``.

The M6 shorts stand where the spine's wires meet the ends of the tiles'
M6 supply straps, which end 0.02 um inside the edge of the abstract's M6
obstruction at the core edge; 39 of the router's 47 last markers are M6
shorts there. Hold repair ran in func at FF
only, so the capture and shift misses at FF were not repaired. The
clock-pin slew of 331.3 ps is on a leaf of 20 sinks of group 3's clock
(``u_ring_node.hold``); its cause was not read.

``make scan-map`` on the two final databases first stopped: the trace
walked 16 cells from a flop and found no scan input, since the ECO's hold
repair had put 11 hold buffers and 5 repeaters on the shift path from
``u_issue_out.issue_valid[2]`` to ``issue_uop[106]``. The walk now goes
64 cells deep, and the map passes its 59 checks on both final databases;
``doc/scan_map.rst`` is regenerated from them. ``make scan-sim`` on the
final netlists shifted the tile's 4 chains (765 shift cycles, 77 s) and
passed, and the top's 16 chains through the tiles (1,657 shift cycles,
2,172 s in Icarus, beside CI and flat timing) passed too. ``make
reset-sim-netlist`` on the final netlists passed: 414 samples of the
control outputs from 40 to 500 ns with none unknown, 80 credits returned
after reset, and 19 ring reads answered with none unknown or wrong
(246 s).

Flat timing of the final netlists (``make flat-timing-final
TOP_THREADS=3``) ran in func at SS (23 minutes), then at TT and FF side
by side (about 30 minutes each, beside CI):

==================  ========  ========  ========  ==========
Path                SS        TT        FF        tenth, SS
==================  ========  ========  ========  ==========
loop                -671.8    -255.7    -36.0     -648.4
snoop, write bus    -464.8    -68.4     +125.4    -417.4
snoop, broadcast    -935.4    -479.5    -235.9    -933.6
kill                -703.9    -374.5    -209.3    -687.0
overall             -1,100.4  -625.2    -364.4    n/r
==================  ========  ========  ========  ==========

Shift and capture were not run.

The layout picture of the final top is
``runs/pictures/crookston_iq_route_repair.png``.

<img src="pictures/crookston_iq_route_repair.png" width="300" alt="routed top of the repaired RTL">

Whole sign-off runs of the top
------------------------------

``signoff run signoff/crookston_iq.toml -j 6 --record`` (func) and the
same with ``-D activity=shift`` ran side by side on the final database
above, on commit f94b2f6, with the tile's whole runs on b16a170 as the
``[[macro]]`` reports. Each took about 101 minutes; the drc group took
6,040 s in func and 6,151 s in shift, the last 45 minutes of it beside
the ECO route of the next section on 14 threads. Both end SIGNOFF OPEN:
20 groups pass (lock, size, design, structure, crossings, placement,
grid, macros, corners, parasitics, power, ir, bench, coverage, mutants,
gatesim, exceptions, constrained, sdc and record), and equiv, rtl,
routing, drc, lvs, slack, clocks, electrical and levels are open, each
under its row in ``signoff/pending``. The groups that the partial run
above also ran gave the same figures.

==========  ========================================================
Group       result
==========  ========================================================
drc         26 markers, all of rule M6.AUX.3 ("M6 may not bend") at
            x = 109.84 um, the east core edge of tiles 0, 2 and 4,
            where the router's M6 shorts stand; no other rule broken
power       113.7 mW in func on the workload at TT, 98.1 mW of it in
            the tiles; 89.0 mW in shift
ir          1.28% on VDD and 1.29% on VSS in func, 0.71% and 0.75% in
            shift, against 1.85%
mutants     28 of 30 caught, 14 of 20 in control logic (as on the tile)
gatesim     the synthesised and final netlists pass every bench run
            from every start
bench       every run passes; coverage 583 of 583 lines, 154 of 154
            branches
==========  ========================================================

The clock-pin slew of 331.3 ps at TT comes from group 3's tree, read
on the final database with the TT extraction of the partial run: its
registers in the west strip beside tile row 0 (``u_ring_node.hold``,
``u_event_counters``, x = 1.7 to 9.2 um) hang on leaves whose buffers
stand at x = 57 to 116 um, in the row channel between tile rows 0 and 1
or in the spine, so each such leaf crosses the tile on one wire, with no
row for a repeater over the tile. Twelve leaves of group 3 carry 112 of the 124 pins over
the limit (331.3 ps on ``clknet_4_3_0``, whose 20 sinks all stand in the
west strip and whose buffer stands at x = 116.5 um), and the other 12
hang on one net driven from x = 57.2 um in the row channel. The ECO
does not move them; the tree stage would have to keep group 3's leaves
on one side of the tile.


Second ECO of the top
=====================

The whole runs above left two causes in the ECO's reach: hold in shift,
which the tree stage had repaired on the placement's wires only, and the
M6 shorts at the tiles' east core edge. The shorts were read on the final
database: M7 wires run over the tile's edge ring (x = 109.712 um, inside
tile 0's bounding box, which ends at 110.376 um) and come down by a V6 via
whose M6 pad lies inside the tile's M6 obstruction (to 109.856 um), on the
end of the tile's M6 supply strap (to 109.836 um). Commit 57532b0 repairs
hold in func and then in shift, one session a mode, obstructs V6 over each
tile's M6 obstruction and 0.15 um beyond it for the ECO's route, and
removes those obstructions from the final database. A capture session at
the same margin was tried and left out: it found 499 endpoints, most of
them port inputs a few ps short, and stopped at the bound of 2% of the
cells after 717 buffers with -26.8 ps left, while the top's hold buffers
already took 6.28% of its area against 8%. A func margin of 40 ps, tried
first to cover the drift of 30.7 ps between the ECO's estimate and
sign-off, also stopped at that bound (707 buffers).

``make top-eco`` and ``make top-final`` ran from the unchanged route
(``5_2_route``) in a worktree of commit f94b2f6 with the change, the
detailed route held back while the whole runs above took the cores and
beside their last hour.

==================  ========  ==================================================
Stage               seconds   result
==================  ========  ==================================================
5_4_eco_hold        89        func at FF: -68.5 ps before, +10.0 ps after 668 hold buffers, as before
5_4_eco_hold_shift  86        shift at FF: -3.4 ps on one port input of u_dispatch before, +10.0 ps after 6 hold buffers
5_5_eco_grt         245       1,181 cells new or resized, 2,209 nets new or changed, 8 V6 obstructions, overflow 0
5_5_eco             8,589     24 passes on 14 threads; 15,877, 6,099, 1,270 and 421 markers after passes 0, 1, 3 and 6, 94 after pass 12, 22 from pass 22 on; peak 12.5 GB
6_final             123       fillers, SPEF; the 8 V6 obstructions removed
6_gds               63
==================  ========  ==================================================

The stages' own report lines:

.. code-block:: text

   eco_route.txt   1181 cells new or resized, 2209 nets new or changed
                   8 V6 obstructions over the tiles' M6 obstruction
                   overflow 0
   eco_detail.txt  violations 22
   6_final.log     [INFO FLW-0146] 8 V6 obstructions of the ECO route removed

Of the route's 22 last markers, nine are vias inside the V6 obstruction:
eight in its 0.15 um margin outside the tiles' cores (x = 109.888 to
109.984 um at tiles 0 and 2, x = 122.572 to 122.656 um at tile 3), and one,
``bcast_tag[47]``, inside tile 2's core edge at x = 109.696 um, where its
M6 pad shorts the tile's VDD strap. Two are shorts in the hub's spine
crossing (x = 122.6 um, y = 228.7 um), and the rest are M6 and M2 to M4
spacing to the tiles' obstructions at the same places.

``make check-cells`` on the new final databases passed:

.. code-block:: text

   iq_tile        cells   41480  SLVT    9893 (23.85%)  area     5668.3 um2  hold buffers     52.9 um2 ( 0.93%)
   crookston_iq   cells   25869  SLVT    2513 ( 9.71%)  area     3716.4 um2  hold buffers    233.8 um2 ( 6.29%)
   block (8 tiles) cells  357709  SLVT   81657 (22.83%)  area    49062.4 um2  hold buffers    656.6 um2 ( 1.34%)
   check_cells: all targets met

``make scan-map`` on them passed its 59 checks and left
``doc/scan_map.rst`` unchanged, and ``make reset-sim-netlist`` on the new
final netlists passed (414 samples with none unknown, 19 ring reads
right, 247 s). ``make scan-sim`` on them shifted the tile's 4 chains
(765 shift cycles) and the top's 16 chains through the tiles (1,657 shift
cycles, 1,941 s) and passed.

Flat timing of the new final netlists in func (``make flat-timing-final
TOP_THREADS=2 FLAT_MODES=func``, SS alone and then TT and FF, beside the
sign-off runs below):

==================  ========  ========  ========  ==========
Path                SS        TT        FF        first ECO, SS
==================  ========  ========  ========  ==========
loop                -677.4    -249.6    -26.4     -671.8
snoop, write bus    -468.6    -86.1     +110.7    -464.8
snoop, broadcast    -929.4    -479.8    -235.3    -935.4
kill                -713.8    -390.5    -223.0    -703.9
overall             -1,101.0  -638.9    -377.3    -1,100.4
==================  ========  ========  ========  ==========

Shift and capture were not run.

The layout picture of this top is
``runs/pictures/crookston_iq_route_repair_eco2.png``.

<img src="pictures/crookston_iq_route_repair_eco2.png" width="300" alt="routed top of the repaired RTL after the second ECO">

Whole sign-off runs of the second ECO
-------------------------------------

``signoff run signoff/crookston_iq.toml -j 6 --record`` (func) and the
same with ``-D activity=shift`` ran side by side on the second ECO's final
database, with the flow of commit 57532b0 and the tile's whole runs as the
``[[macro]]`` reports, beside the scan and flat timing runs above (about 101 minutes each;
the drc group alone 6,115 s in func). Both end SIGNOFF FAIL through the drc group alone: the
deck ran 258 rules on 226 of the die's 1,128 windows, as sign-off draws
them, and found no marker, so that nothing failed under the pending row
``crookston_iq:drc``, which sign-off then fails ("remove the row"). The row
is removed. ``signoff run signoff/crookston_iq.toml --only lock,drc -j 14``
on the same database with the row removed then passed drc (2,027 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2027 s
           note: the deck ran on 226 of the die's 1128 windows; --seed draws others
           note: 127458 markers lie in 17 rules that stock blocks break too, and are not judged

20 groups pass in the whole runs, as on the first ECO, and equiv, rtl, routing,
lvs, slack, clocks, electrical and levels are open, each under its row in
``signoff/pending``.

==========  ========================================================
Group       result (first ECO's figure in brackets)
==========  ========================================================
slack       setup -1,052.2 ps at SS in func
            (``u_dispatch.flush_rob_q[4]`` to
            ``u_tile_5/bcast_valid[2]``, 4,653 of 11,294 endpoints)
            [-1,029.4], -583.2 at TT, -333.3 at FF; shift and capture
            setup met; hold at FF -18.9 ps in func (27 endpoints,
            ``u_load_spec.load_phase[0]`` to ``load_phase[5]``)
            [-20.7] and in shift [-18.4], -59.6 ps in capture (301
            endpoints, ``u_ring_node.config_copy[3]`` to
            ``spec_threshold[3]``) [-48.6]
electrical  154 pins over the slew limit at SS [150], 118 at TT, 99 at
            FF; ``scan_en`` meets logic with no buffer between
clocks      port skew 111.6 ps at SS (116 of 1,395 port registers,
            mean arrival 578.3 ps) [119.6]; clock-pin slew 329.2 ps at
            TT on 123 of 2,162 pins [331.3 on 124]
routing     13 rule markers [47] and 3 shorts [22]: ``bcast_tag[47]``
            to VDD and to tile 2 on M6 and V6 at x = 109.71 um,
            ``net13657`` to ``net20206`` (M2) and ``net13736`` (M3) at
            x = 122.6 um, y = 228.7 um; the rest M2 to M6 spacing to
            the tiles' obstructions at both places
drc         no marker in the 226 windows [26 M6.AUX.3]
lvs         2 shorts [5]: ``bcast_tag[47]`` to VDD, and ``net13657``
            to ``net13736`` and ``net20206``; no open net
power       113.8 mW in func on the workload at TT, 89.0 mW in shift
ir          1.35% on VDD and 1.28% on VSS in func [1.28%, 1.29%],
            0.71% and 0.75% in shift
equiv       the same 16 tile scan inputs differ
rtl         the same 16 tile scan inputs; the same 21 registers
            undecided
mutants     28 of 30 caught, 14 of 20 in control logic
==========  ========================================================

Setup at SS came out 22.8 ps worse and capture hold at FF 11.0 ps worse
than after the first ECO; the paths of the two routes were not compared.

Not done
========

Flat timing in shift and capture has not run on the repaired RTL. Hold in
capture is not repaired after the route. The short of ``bcast_tag[47]``
onto tile 2's VDD strap, the two signal nets that touch in the hub's spine
crossing, and the clock-pin slew of group 3's leaves are open. The drc
group judged the windows that sign-off drew, not the whole die.

``.ci/run`` in a clean worktree of commit 89a8fa7 with an empty HOME,
beside the drc run: 18 passed, 0 failed, in about 34 minutes.
