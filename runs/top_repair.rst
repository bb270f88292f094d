==============================================================
Run record: the router's congestion mode in the top's repair
==============================================================

The fourth top's repair after global route (``runs/top_band.rst``) had
not ended after about 2 h 40 min, in the router's maze routing under
``global_route -end_incremental``, and its earlier form had spent more
than 1 h 45 min in ``repair_design`` rerouting the whole design for each
repeater. This record gives the cause, the change to
``flow/crookston_iq/route_global.tcl``, and the fifth top, whose repair
and incremental routes ran to their end.

Cause
=====

The ``global_route`` command sets the router's congestion mode afresh on
every call from its own flags (read with ``info body global_route`` in the
installed OpenROAD 26Q2)::

    set allow_congestion [info exists flags(-allow_congestion)]
    grt::set_allow_congestion $allow_congestion
    ...
    } elseif { $start_incremental } {
      grt::start_incremental

The stage's first route carried ``-allow_congestion``, but its
``-start_incremental`` and ``-end_incremental`` calls did not, so every
incremental update of the repair ran with congestion forbidden. In that
mode the router's incremental update, on finding any overflow after
routing the dirty nets, goes on to reroute the nets that cross the
congested gcells, round after round (the ``updateDirtyRoutes`` function of
OpenROAD's global router, read in its public source). On the top's nearly
full spine each repeater or moved cell left some overflow, and each update
became a reroute of a large part of the design: the stack samples of
``runs/top_band.rst`` (``updateDirtyRoutes``, ``FastRouteCore::run``,
``mazeRouteMSMD``) show the same. The command also resets
``-congestion_iterations`` to 50 on each call that does not give it.

Change
======

Both incremental calls now carry ``-allow_congestion``, and the closing
ones ``-congestion_iterations 30``, so that only the dirty nets are
routed. The incremental route writes no congestion report, congested or
not, so a congestion warning (``GRT-0115``) after the repair's last
incremental route now leads to one full route of the repaired netlist
with the same thirty rounds, and ``route_detail.tcl`` judges that route's
overflow (``overflow_rerouted`` in ``reports/route_global.txt``). A
report, where one exists, is counted; a log with neither report nor
warning is taken as clean. The stage's first form of this check stopped
on the missing report (``FLW-0095``), which is how the missing report
was found.

Fifth top
=========

The machine was new, so the tile was rebuilt first (``runs/tile_eco.rst``,
section 6) and the top built from synthesis on that tile's tree-stage
views (``make tile-views-cts``: the projected abstract and the SS and FF
models of the tile's ``4_cts.odb``), 7 threads, beside the tile's route
and ECO::

    make top-route-global TILE_VIEWS= TILE_LEF=.../views_cts/iq_tile.lef \
      TILE_LIB=.../views_cts/iq_tile_ss.lib TILE_TREE_LIB=.../views_cts/iq_tile_ss.lib TOP_THREADS=7

Stage times: synthesis 47 s, floorplan stages 50 s, global placement
84 s, placement 34 s, tree 83 s and its three hold stages 94 s. The tree
gave clk 512.0 ps mean after the builder and 519.2 ps after balance, with
the tiles' pins at 293.7 to 319.3 ps and 515.4 to 541.1 ps over both
levels (``reports/cts.txt``), as in the earlier tops.

The first global route ended after its 30 rounds (``GRT-0303`` 19 min
22 s) with 48 overflow (M5 20, M7 14, M6 7, M3 4, M4 2, M2 1) and
909,155 um of wire; the fourth top, on the tile's final abstract, had
reached 0. Timing on the route's parasitics before repair read -2,916.3 ps
setup and -326.9 ps hold (fourth top: -2,955.2 and -327.0). The repair
then ran to its end::

    [INFO RSZ-0034] Found 223 slew violations.
    [INFO RSZ-0038] Inserted 416 buffers in 223 nets.
    [INFO RSZ-0094] Found 7074 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 1 out of 7074 (0.00%) violating endpoints...
          0* | ... | -4204.855 | ... | u_tile_6/wr_vec_in[110]
       final | ... | -4115.173 | ... | u_tile_6/wr_vec_in[110]
    [INFO RSZ-0046] Found 710 endpoints with hold violations.
       final |  1 | 14 | 0 | +0.4% | -291.333 | -31453.521 | u_dispatch.alloc_uop[394]$_SDFF_PP0_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [WARNING GRT-0115] Global routing finished with congestion.
    [ERROR FLW-0095] the repair's incremental route warns of overflow but wrote no congestion report

The slew repair on the placement's estimate, its legalisation (average
move 0.4 um, largest 33.8 um) and its incremental route, the setup and
hold repair on the route's parasitics and their incremental route all
ended; in the fourth top the first of these incremental routes alone had
run 2 h 40 min without ending. The wall time of this first run's repair
was not kept: its log was overwritten by the second run before the
times were read, and the machine was shared with the tile's route and
ECO at the time. Setup repair read -4,204.9 ps after the
slew repair's buffers and reached -4,115.2 ps: with ``-repair_tns 0`` it
works on the worst endpoint alone, the write bus into ``u_tile_6``. Hold
repair inserted 14 buffers and left -291.3 ps (710 endpoints at the
start), with setup missed on nearly every path that hold repair could
lengthen.

The run was made again with the changed check (same commit of the
flow otherwise, same threads), beside the tile's two sign-off runs. Its
first route repeated the first run's figures exactly (48 overflow,
909,155 um, ``GRT-0303`` 19 min 45 s), and its slew repair ended at
about 17:19. The incremental route after it was in
``FastRouteCore::mazeRouteMSMD`` under ``updateDirtyRoutes`` and
``findRouting`` (one call, not the rip-up loop) in a stack sample at
17:33, and had ended by 17:41, so it took between 11 and 22 minutes.
The setup and hold repair then repeated the first run's figures, and the
incremental route after them had not ended at 18:55, when the session's
records were written; the full route that follows it and the timing
after repair were not reached. Each incremental route still negotiates
its dirty nets for all 30 rounds against an overflow that they cannot
clear, since the first route left 48 of its own; fewer rounds for the
incremental routes, with the full route after them doing the
negotiation, is the next change to try.

Sixth top: two rounds, and hold repair on the route
===================================================

The machine was new again. The tile was rebuilt (``make tile-views``, 8
threads) and reproduced ``runs/tile_eco.rst`` section 6 (698 hold buffers,
0.90% of area; route 3,883 s and ECO 1,511 s this time, beside the top).
The sixth top was built from synthesis on a copy of that tile's tree
stage (``make tile-views-cts``), 7 threads, with the flow of commit
233464b: the repair's incremental routes with two congestion rounds in
place of thirty. Its first route repeated the fifth top's figures
exactly (``GRT-0303`` 20 min 3 s, 48 overflow, -2,916.3 ps setup and
-326.9 ps hold before repair), as did the slew repair (223 violations,
416 buffers). The stage's new time lines give::

    [INFO FLW-0096] repair_design starts at 20:20:41
    [INFO FLW-0096] incremental route after repair_design starts at 20:20:59
    [WARNING GRT-0115] Global routing finished with congestion.
    [INFO FLW-0096] incremental route after repair_design ends at 20:37:50
    [INFO FLW-0096] timing repair starts at 20:37:53
         final | ... | -4115.173 | ... | u_tile_6/wr_vec_in[110]
    [INFO RSZ-0046] Found 710 endpoints with hold violations.

The incremental route took 16 min 51 s with two rounds, against 11 to 22
minutes with thirty, so the rounds were not its cost. Two stack samples
of it were in ``FastRouteCore::mazeRouteMSMD``, one of them in its
``setupHeap`` clearing memory. Setup repair ended within three minutes.
Hold repair then ran for 50 minutes without printing a second row, and
three stack samples show why::

    grt::FastRouteCore::run() / check2DEdgesUsage, getOverflow2Dmaze, updateCongestionHistory
    grt::GlobalRouter::findRouting
    grt::GlobalRouter::updateDirtyRoutes
    est::EstimateParasitics::updateParasitics
    rsz::RepairHold::makeHoldDelay
    rsz::RepairHold::repairEndHold

On the route's own parasitics, each hold buffer has the router update
the whole route (its overflow and congestion history over every gcell)
before the next buffer is judged, as each repeater of ``repair_design``
did on the third top. The run was stopped at 21:29, in hold repair.

Changes for the next top:

- Hold repair after the global route runs on the placement's wire
  estimate, inside the incremental route (``route_global.tcl``), as slew
  repair already did. Setup repair stays on the route's parasitics.
- The 320 ps slew limit on the whole design, tile pins included, is set
  in the top's ``setup.tcl`` and so holds from placement on. It was set in
  the global route stage alone, so the placement's repair never saw the
  223 slews that the global route stage's repair then found on the same
  placement estimate.
- The repair's last incremental route runs with ``-verbose``, and its
  congestion table, where it prints one, gives the overflow after repair.
- ``TOP_ROUTE_THREADS`` gives the detailed router its own thread count.

Seventh top: on the final views, to the detailed route
======================================================

The seventh top was built from synthesis on the final views of the
rebuilt tile (``make tile-views`` of this session, the same tile as
``runs/tile_eco.rst`` section 6), 8 threads, with the flow of commit
4c55567: the slew limit from placement on, and hold repair on the
placement's estimate. Its first global route stage stopped at its last
incremental route::

    [ERROR STA-0574] -congestion_iterations '$incremental_rounds' is not a positive integer.

since ``tee`` runs its command as a list without substitution. The stage
writes no database before its end, so it was run again whole with the
command built as a list (commit 554f938), which also reports the worst
setup and hold paths before and after repair
(``reports/timing_route_global_paths.txt``). Figures below are from that
second run; its first route repeated the first run's exactly.

Placement found 126 slew and 10 capacitance violations and inserted 466
buffers, which the earlier tops left to the global route stage, and read
-786.6 ps after its setup repair (``u_tile_7/wr_vec_in[106]``). The tree
gave clk 501.9 ps mean after the builder and 507.0 ps after balance, the
tiles' registers 502.6 to 534.1 ps over both levels; hold after the three
hold stages +8.7 ps (func, FF), +10.0 ps (shift) and +8.5 ps (capture).

=======================================  ===============================
Step (stage time 2,001 s)                result
=======================================  ===============================
first route, 30 rounds, 15 min 20 s      overflow 13 (M5 7, M3 3, M6 2,
                                         M7 1), 1,015,768 um, 34,802 nets
timing on the route, before repair       setup -4,406.5 ps, hold -489.9 ps
slew repair (placement estimate)         23 violations, 24 buffers
                                         (fifth top: 223 and 416)
its incremental route                    1 min 49 s (fifth top: 17 min)
setup repair (route's parasitics)        17 s, -3,346.0 to -3,064.2 ps
hold repair (placement estimate)         5 s, no hold violation found
its incremental route                    10 s, overflow 10 in its table
full route of the repaired netlist       15 min 2 s, overflow 14
timing on the route, after repair        setup -5,015.9 ps, hold -545.6 ps
=======================================  ===============================

The repair now ends in minutes, but it does not mend what the route
reads. Hold on the placement's estimate shows no miss where the route's
parasitics read -489.9 ps, and the worst setup paths are in the north
strip, where the router detours nets far beyond their pins' box. The
worst path before repair (``u_dispatch.clear_vec_q[2]`` to
``u_tile_7/wr_vec_in[38]``) holds two such nets::

    place15780/Y  112.8 fF  ->  _17016_/A2      slew 3,558 ps, wire 1,185 ps   (pins' box 141 um)
    _17016_/Y     114.0 fF  ->  place12323/A    slew 3,811 ps, wire 1,276 ps   (pins' box 55 um)

At about 0.17 fF/um, 113 fF is some 650 um of wire for a box of 55 to
141 um. The buffer ``place15780`` (placer's repair) stands at the east
edge (224.9, 432.8 um) while its eleven loads stand at x = 105 to 145 um,
driven by ``place15781`` beside it and ``wire17253`` at x = 174 um: each
buffer lies inside the box of its own driver and loads, so the set-back
of ``place_detail.tcl`` leaves the chain where it is. The clock's upper
nets read the same way on the route (``clkbuf_0_..._clk_out_regs``,
74.8 fF and 257.7 ps of wire). After repair the worst path
(``u_allocate.wr_entry[1]`` to ``u_allocate.pick[20]``, -5,015.9 ps)
crosses four wires of 440 to 880 ps inside ``allocate``. Slew repair
runs on the placement's estimate, which does not see the detours, and
on the route's parasitics each repeater reruns the router over the whole
grid. The write bus itself passes down each column through four tiles,
92 ps a tile on the falling edge on this route and 253 ps on the rising
edge at the tree stage, and the tile's setup at the last tile's input is
239 to 372 ps.

The stage's picture, the cells by unit with the first route's congested
gcells on top, is ``runs/pictures/crookston_iq_route_global_top7.png``.

Since the full route of the repaired netlist ended at overflow 14, the
detailed route stage refused it, and it was started with
``TOP_ROUTE_OVERFLOW_LIMIT=14`` and ``TOP_ROUTE_THREADS=12``, so that
the top reaches a final database, GDS and sign-off run in this pass; the
timing it carries is the route's above.

Seventh top: detailed route, final database and GDS
---------------------------------------------------

The router (12 threads, snapshots kept) started on the overflow of 14:

=====  ==========  ======  ===========
Pass   markers     time    peak (GB)
=====  ==========  ======  ===========
0      44,393      7 min   9.6
1      29,488      7 min   10.1
2      26,364      6 min   10.1
3      20,084      19 min  10.1
=====  ==========  ======  ===========

After pass 3 the markers were end-of-line keep-outs (9,054), shorts
(5,935: M2 1,941, M3 1,565, M4 1,253, M5 518), metal spacing (1,685),
end-of-line spacing (1,883) and cut spacing (1,486). At about a quarter
fewer markers a pass, with passes slowing, the route would not have
converged in the session, so it was stopped after pass 3 and the pass 3
snapshot (``drt_iter3.odb``) was copied to ``5_2_route.odb``, with a
stamp that names the snapshot; ``make -o top-route top-final`` then made
the final database (60 s) and the GDS merged with the tile's (28 s).
Its layout picture (M7 and below) is
``runs/pictures/crookston_iq_route_top7.png``: the top's M7 wiring runs
densest over the north strip, the spine and the west strip.

Seventh top: whole sign-off run
-------------------------------

The tile's two whole runs were made again on this session's final tile
(``signoff run signoff/iq_tile.toml -j 5``, and ``-D activity=shift``),
without ``--record`` since they judge the same database as the recorded
runs of ``runs/tile_eco.rst`` section 6: both end SIGNOFF OPEN, 25 groups
passed, slack and electrical open, 11.81 mW in func and 9.646 mW in shift.

The top's whole run (``signoff run signoff/crookston_iq.toml -j 6
--record``) then completed for the first time: 51 min 14 s, 14.1 GB for
sign-off's own process and 36.7 GB for the machine at its peak, with a
flat timing run beside it. Its verdict is SIGNOFF FAIL only through the
pending row of ``crossings``, under which nothing failed any more (the
row was removed after the run had started); 18 groups passed, among
them bench, coverage, mutants, gatesim, placement, grid, power, macros,
corners, parasitics, sdc, constrained and exceptions. The open groups:

===========  =================================================================
Group        Figure
===========  =================================================================
slack        setup -5,223.1 ps at SS in func (``u_allocate.wr_entry[1]`` to
             ``u_allocate.pick[20]``, 6,232 of 11,292), -4,339.9 TT, -3,766.7
             FF; hold -521.6 ps at SS; capture hold -689.7 ps at SS; pulse
             width -1,265.3 ps on 11 clock pins
routing      20,110 markers, 19,526 of them in the north strip (y > 425 um)
drc          2,266 markers in 18 rules (M4.S.2 806, M5.S.2 456,
             V4.S.1-2-3 297), in the north strip
lvs          134 shorts traced, one of them VDD to VSS; no open net
clocks       clock-pin slew 1,764.4 ps at TT on 380 of 2,161 pins; port
             skew 360.5 ps against 55.6 in func
electrical   slew over 320 ps on 3,138 pins at SS (4,875 ps worst); 74 pins
             over capacitance
ir           2.95% VDD, 2.72% VSS in func at the spine's north end
             (limit 1.85%); 2.99% and 2.73% with the tiles' func power
equiv, rtl   the 16 scan inputs of tiles 0 to 3; 15 registers undecided
levels       the tile's runs end OPEN
===========  =================================================================

The func run counted each tile at 9.646 mW, the power of the tile's
shift run, not the 11.81 mW of its func run: sign-off took the newer of
the tile's two runs. The tile's ``[[macro]]`` entry now names the tile's
run of the same configuration (``report =
"build/signoff/iq_tile-$activity/report.json"``), and the func power and
IR drop were run again alone with it (``--only power,ir``): each tile at
11.81 mW, 113.85 mW in all (96.56 in the whole run), and 2.99% on VDD and
2.73% on VSS, at the same place. The drop maps, drawn by ``flow/picture.py drop``
from the node voltages of the two power and IR runs, are
``runs/pictures/ir_crookston_iq_top7_VDD.png`` and ``_VSS.png`` (func)
and ``ir_crookston_iq_top7_shift_VDD.png`` and ``_VSS.png`` (shift): the
drop gathers in the spine, where the top's cells stand densest between
the tiles' columns. The shift
configuration's power and IR drop, run alone (``-D activity=shift
--only power,ir``), passed: 90.99 mW, 1.39% on VDD and 1.07% on VSS, with
each tile at its shift run's 9.646 mW.

Seventh top: flat timing
------------------------

The flat timing script (commit 67e6642, ``runs/flat_speed.rst``) ran on
both final netlists and parasitics (the tile's ``6_final`` for each copy
and the seventh top's), propagated clocks, 4 threads, beside the
sign-off run, with the variables of ``make flat-timing-final``. Func at
SS took 8 min 12 s and 12.2 GB (31 minutes on the first full pass)::

    loop                            -2535.1
    snoop_write_bus                  -577.6
    snoop_broadcast                 -2721.9
    kill                             -999.3
    WNS (setup)                     -5223.1

Shift at SS was stopped after 78 minutes, 69 of them in its path
searches (15.1 GB), with no class reported: the summary file is written
when the run closes it, so how far the searches had come is not known.
Capture, and the TT and FF corners, queued behind it, were not run.

What was not done
=================

The seventh top's detailed route was stopped after pass 3, far from
converged, and no repair ran after it: its timing, routing, DRC and LVS
figures measure a north strip that the router could not clear, not the
rest of the floorplan. Only the func configuration ran whole; the shift
configuration ran its power and IR drop alone. The north strip's
congestion (the write bus's fan-out to both columns, ``allocate`` and
``dispatch`` in one 28 um strip) is what the next top must change; the
tree-stage tops (fifth and sixth) were not carried past repair, and
which difference between the tile's tree-stage and final abstracts gave
48 overflow there and 13 in the seventh top was not read.
