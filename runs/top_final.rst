=============================================================
Run record: top first full pass, tree to GDS and sign-off
=============================================================

The top was rebuilt from synthesis with the committed scripts of commit
c46b9df on 8 threads (``make top-final``), against the views that the
tile's own flow wrote from its final database of ``runs/tile_final.rst``
(``TILE_LEF`` and ``TILE_LIB`` from ``views/``, and the same SS and FF
views for the tree). The views of the earlier top runs came from the
tile's floorplan and tree stages instead. Synthesis reran because the
shift constraints and the scan stitching had changed, and the top's own
scan flops now lead every chain (section Scan). Global route ran without
its repair (``TOP_ROUTE_REPAIR=0``), which had not finished in 27 minutes
in the run before. Commit 7b59276 then gave the stitching's two new errors
unused message numbers, which changes no database.

The run reached a final database, GDS and a whole sign-off run, but its
global route overflowed, its detailed route was cut after two passes, and
its timing misses by about a nanosecond at SS. The figures below are this
run's unless another run is named.

Scan
====

The tiles' RTL ties ``scan_out`` low, and sign-off simulates the tiles as
their RTL at this level. With the top's flops between tile g and tile
7-g, they shifted only zeros in the shift run that gives sign-off its
activity. ``place_global.tcl`` now cuts the top's flops of group g into
the link from ``scan_in[4g + c]`` to tile g's ``scan_in[c]``, so they lead
the chain. Each synchroniser's first stage is also moved to shift
straight into its own second stage, never first in a chain, since in the
placed top of ``runs/scan.rst`` the first stage of
``u_ring_node.u_request_sync`` fed the scan input of another flop.
The map of the final databases (``doc/scan_map.rst``) reads chain 0 as
"top (224), u_tile_0 chain 0 (668), u_tile_7 chain 0 (668)", with the
group shares unchanged (26.5, 25.1, 25.0 and 23.4%), and every first stage
now shifts into its own second stage.

Clock tree
==========

The tree builder read the final view's insertion, 216.9 ps from the
tile's clock pin to its registers at SS, against 215.9 ps in the tree
view of ``runs/top_route.rst``. The clock report of the tree stage
follows.

::

    # Clock latency after the tree and balance, before repair
    clock      corner    mean (ps)   min (ps)   max (ps)    sinks
    clk        default       508.1      457.4      626.8     2052
    ring_clk   default       513.0      509.7      514.6      109

    tile       clock      corner     pin (ps)  + tile (ps)
    u_tile_0   clk        default       294.5        511.4
    u_tile_1   clk        default       319.2        536.2
    u_tile_5   clk        default       316.2        533.2
    u_tile_6   clk        default       320.4        537.3

Insertion over both levels stays about 510 to 537 ps, against the
specification's near 200 ps. The timing after the tree (``make
top-cts-timing``, placement parasitics) is listed below.

============  ==========  ==============  =========
Mode, corner  WNS (ps)    TNS (ns)        hold (ps)
============  ==========  ==============  =========
func, SS      -1,052.1    -1,942.4        +25.5
func, FF      -312.3      -120.6          +9.6
shift, SS     +1,897.3    0               +25.5
shift, FF     +2,285.8    0               +9.7
capture, FF   +2,558.3    0               +9.1
============  ==========  ==============  =========

Func at SS is 85 ps worse than the tree of ``runs/top_route.rst``
(-967.1 ps) on a placement that differs in the views and the scan
stitching; the two causes were not separated.

Global route
============

Global route after the tree used all 30 rounds, took 91 minutes against
32 for the route of ``runs/top_route.rst``, and ended with 2,722
overflowing gcell edges against none.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              961602        357145           37.14%             2 /  1 / 74
    M3             1298248        550713           42.42%             1 /  3 / 411
    M4             1109875        371679           33.49%             2 /  1 / 207
    M5             1065376        293964           27.59%             1 /  4 / 477
    M6              712581        106881           15.00%             2 /  1 / 1205
    M7              633087         38672            6.11%             1 /  3 / 348
    Total          5780769       1719054           29.74%             9 / 13 / 2722
    [INFO GRT-0303] Global routing runtime = 01:31:18

The congestion report puts 1,786 of the overflow between x = 104 and 136
um, the spine and the tiles' edges beside it, in rows 0 and 1, and 666 at
the north edge of row 0 (``runs/pictures/crookston_iq_route_global_tile_final.png``).
In the picture the overflow runs as short wires from the spine into the
tiles, where the tiles leave the top no track. The final view's
obstruction on M1 to M6 starts 0.061 um inside the tile's pin edge, where
the floorplan view's started at 0.54 um, because the tile's own router
used that margin. The half micron that each tile beside the spine gave
the top's pin access is gone, which matches where the overflow lies. This
is read from the picture and the report; no route with the floorplan view
on this placement was made to confirm it. Demand also rose, from
1,542,591 to 1,719,054 tracks (11%), with 33,542 nets against 32,518;
the share of that rise due to the views, the stitching or hold buffers
was not separated.

The timing on the route's own parasitics before repair was -4,737.5 ps
setup, -7,812.4 ns TNS and -518.9 ps hold, against -4,092.8, -7,092.7 and
-819.0 in the route of ``runs/top_route.rst``.

Detailed route
==============

``route_detail.tcl`` refuses a route with overflow. For this first full
pass it was given ``TOP_ROUTE_OVERFLOW_LIMIT=2722`` and
``TOP_ROUTE_SNAPSHOTS``, and was stopped after its second pass so that the
sign-off run could finish in the session. The router's counts follow.

=====  ==========  ======  =====  =========  =========
Pass   markers     shorts  time   peak (GB)  wire (um)
=====  ==========  ======  =====  =========  =========
0      44,559      12,133  23.0   9.2        n/r
1      24,764      7,630   26.8   9.8        969,353
=====  ==========  ======  =====  =========  =========

After pass 1 the end-of-line keep-out markers (10,487) and shorts lead,
spread over M2 to M5. The final stage and the GDS merge were then run by
hand on the pass 1 snapshot with the steps of ``make top-final``
(``drt_iter1.odb`` copied to ``5_2_route.odb``, ``final.tcl``, KLayout's
``def2stream.py`` with the cells' and the tile's GDS, and the picture).
``final.tcl`` took 91 s and the GDS merge about a minute.

The first sign-off attempt on this database stopped in its netlist
checks: Yosys refused ``final.v`` because 24 buffers and their output nets
share a name (``clear_0_tiles15037``), which ``insert_buffer`` gives the
tile splits of ``place_detail.tcl`` when its buffer and net names are
asked for alike. ``final.tcl`` now renames such cells with a ``_cell``
suffix, and the final stage and GDS were made again before the sign-off
run below.

Sign-off
========

Three sign-off runs were started on this final database. The table gives
each group's result, from the first whole run (started after the rename,
with ``-j 10``) unless the second (``-j 4``, with the four group clocks
declared related) is named. Neither run finished: the kernel's
out-of-memory killer stopped the first at 37.3 GB resident, with other
runs on the machine, and the second at 47.9 GB, alone but for a bench run
of 1.9 GB; both times in the routing, DRC and LVS part that reads the
whole GDS with its eight routed tiles. So routing, drc, lvs, levels and
record have no result from a whole run, and ``runs/signoff.csv`` has no
row of the top. Routing and then DRC were run alone afterwards: DRC on 14 cores over
226 windows took 2,029 s; a first try on 4 cores was stopped as too slow
for the session, and a second stopped at its start on its predecessor's
folder.
Several FAILs below are pending rows of the unrouted top that nothing
failed under any more; they were removed after the runs started, since
each run reads ``signoff/pending`` when it starts.

===========  ======  =======================================================
Group        Result  Figure
===========  ======  =======================================================
lock         PASS    2 of 2
size         PASS    cells inside the tiles not counted
structure    FAIL    stale pending row only; the netlist reads clean
design       PASS    14 of 14
antenna      FAIL    stale pending row; the kit has no antenna rules
crossings    OPEN    func: ``u_ring_node.ring_out_valid`` (ring_clk), the last
                     top flop of chain 0, drives ``u_tile_0/scan_in[0]``;
                     capture: 199,165 paths between group clocks in the first
                     run, none in the second
equiv        OPEN    16 of 10,592 tile inputs differ: the scan inputs of
                     tiles 0 to 3, now driven by the top's leading flops
bench        PASS    20 of 20
coverage     PASS    3 of 3
placement    FAIL    stale pending row only
gatesim      OPEN    the synthesised netlist fails the reset run from seed1
                     (load 46 issued without speculation); 23 of 24 pass
grid         FAIL    stale pending row only
macros       FAIL    stale pending row only
rtl          OPEN    the 16 tile scan inputs; 15 of 2,165 registers'
                     next states undecided
parasitics   FAIL    stale pending row only
electrical   OPEN    slew over 320 ps on 3,834 pins at SS, worst 3,798 ps on
                     ``u_merge_north``; 81 pins over capacitance
slack        OPEN    func setup -4,740 ps at SS, -4,167.7 TT, -3,878.9 FF
                     (``u_dispatch.flush_rob_q[4]`` to a tile's
                     ``bcast_valid``); hold -401.6 ps at SS, -430.0 FF;
                     pulse width -909.6 ps on 28 clock pins
corners      FAIL    stale pending row only
power        FAIL    stale pending row only; each tile at its run's 11.7 mW
ir           OPEN    func 3.35% VDD, 3.45% VSS; shift 2.24% and 2.34%, at
                     (220.6, 435.5) um, limit 1.85%
mutants      PASS    2 of 2
clocks       OPEN    clock-pin slew 1,428.6 ps at TT on 371 of 2,161 pins;
                     port-register skew 446.5 ps at SS against 55.6
exceptions   PASS    3 of 3
constrained  PASS    26 of 26
sdc          PASS    34 of 34
routing      OPEN    run alone: 24,771 router markers, 5,269 shorts, no
                     open net
drc          OPEN    run alone: 3,453 markers in 20 rules that stock blocks
                     do not break (M4.S.2 1,118, M5.S.2 508, M4.AUX.3 442,
                     M4.S.1 326, M6.AUX.3 241); the GDS holds every wire,
                     via and cell of the database
lvs          none    stopped by the out-of-memory killer
===========  ======  =======================================================

The shift configuration ran its power and IR drop alone (``-D
activity=shift --only power,ir``): 108.08 mW with each tile at its func
run's 11.7 mW, since sign-off takes the tile's own run of the same name.
A try that named the tile's shift run as the macro's report left the tile's
power to its Liberty view instead, and was dropped.

Setup and hold are those of a route whose global route detoured around
the overflow and whose detailed route was stopped with 7,630 shorts; the
clock-pin slews of 1.4 ns mark clock nets left broken or shorted. They do
not measure the floorplan. The IR drop peaks at the north strip's east
end, with a second warm band along the spine beside rows 1 and 2, where
the top's cells stand densest. ``make ir-maps`` drew the maps from the
node voltages of the IR runs: ``runs/pictures/ir_crookston_iq_VDD.png``
and ``_VSS.png`` for func, ``ir_crookston_iq_shift_VDD.png`` and
``_VSS.png`` for shift. The func IR run was repeated alone (``--only
power,ir``, 112.89 mW, 3.352% and 3.4496%) after the second whole run had
emptied the folder of the first.

The routing group ran alone as well (``--only routing``, 728 s): none of
33,542 signal nets open, no net above M7, and 24,771 router markers and
5,269 shorts, among them 10,505 end-of-line keep-out markers on M2 to M7.

Own checks
==========

The project's checks ran on both final databases and netlists:
``make check-cells`` (SLVT 23.92% tile, 10.53% top, 23.01% whole block;
hold buffers 0.87%, 4.64% and 1.15%), ``flow/check_floorplan.tcl`` (all
targets met; spine 11.826 um, row channels 11.976 um; its tile
utilisation "as placed" reads 100% on a final database, since the fillers
count), ``make scan-map`` (59 checks, groups 26.5, 25.1, 25.0 and 23.4%),
``make scan-sim`` (tile 4 chains in 765 cycles, top 16 chains in 1,657
cycles, no bit wrong) and ``make reset-sim-netlist`` (144 samples, none
unknown). Flat timing of the final netlists (``make flat-timing-final``)
ran for func at SS only: ``flow/flat_timing.tcl`` with both final
netlists and both SPEFs, propagated clocks, 4 threads, took 31 minutes
(its first try, on 2 threads beside the sign-off run, was stopped after 13
minutes). The other eight modes and corners were not run. Its summary
follows.

::

    path                           slack ps
    loop                            -3329.3
    snoop_write_bus                 -1151.7
    snoop_broadcast                 -3674.3
    kill                             -489.7
    overall                         -3907.7
    TNS (setup)                  -39238604.0

The loop's worst path leaves ``u_tile_7`` at 686.5 ps and spends 1,293.7 ps
in the top before ``u_tile_1`` and 2,183.9 ps before ``u_tile_2``, most of
it in two wires of 120 fF with 2.4 ns of slew on the detoured route
(``place14538`` to ``place14537`` and ``u_merge_row_0`` to
``u_merge_north``). The figures measure the route's detours and missing
repair more than the plan; at placement the same loop read -418.1 ps
(``runs/flat_place_t3.rst``).

In a later session (that of ``runs/top_ring.rst``) the same target ran
for func at TT and FF on the same netlists, one mode and corner a run with
4 threads, two side by side beside other runs: 52 and 54 minutes, 10.4 GB
each. The table puts them beside the SS run.

=================  ==========  ==========  ==========
path (slack, ps)   SS          TT          FF
=================  ==========  ==========  ==========
loop               -3,329.3    -2,844.2    -2,543.3
snoop, write bus   -1,151.7    -751.2      -513.1
snoop, broadcast   -3,674.3    -3,104.9    -2,779.0
kill               -489.7      -230.4      -88.7
overall            -3,907.7    -3,263.8    -2,899.0
=================  ==========  ==========  ==========

Runs of shift at FF and capture at TT were started beside a run of shift
at SS and stopped within minutes, when the two shift runs held 16.3 and
17.5 GB and the machine had 3 GB left; capture at SS and FF and shift at
TT were not started. The shift run at SS
was stopped after 64 minutes without a result, at the session's end.

What did not run
================

No route of this run is clean or free of overflow, so the routing figures
describe a cut-short route on an overflowing global route, not the
floorplan's capacity. The post-route repair did not run. No whole
sign-off run of the top completed; LVS at the top did not run at all, and
flat timing ran for func at SS only. The stitching changes that take
effect at the next placement (the top segment ending on a clk flop) were
tried on a global placement of this run's floorplan (the flop before each
tile was a clk flop in all sixteen chains, and each first stage fed only
its own second stage) but not taken further. The tile
inside is the two-pass route of ``runs/tile_final.rst``, made before the
pin access change of ``runs/tile_pin_access.rst``. The cause of the
overflow was read, not tested by a second route.
