==================================================
Run record: the tile's edge ring and the top's route
==================================================

The first full pass (``runs/top_final.rst``) left the top's global route
with 2,722 overflow once the tile's final abstract replaced its floorplan
abstract. That record read the cause from the picture and the report: the
final abstract obstructs the tile from 0.061 um (west) and 0 um (north,
east, south) inside its edges, since the tile's own router had used the
0.54 um ring between its core and die. This record tests that reading,
keeps the ring for the top in the tile's flow, and starts the second top
route on it.

Trial abstracts
===============

Two trial abstracts were made by hand from the final abstract, with the
tile's pins unchanged and one obstruction a layer: A obstructs the core
(0.54 to 95.58 um) on M1 to M6, so the ring is free; B is A with M3 and M5
free a further 2.16 um along the east (spine) edge. Each was swapped for
the tile's master in the first full pass's tree database, and the top's
global route was run with the stage's settings on 4 threads, A and B side
by side. The table gives the routes' ends.

===================  ============  ============  ============
Figure               final view    trial A       trial B
===================  ============  ============  ============
overflow             2,722         253           253
M3 resource          1,298,248     1,352,864     1,352,864
M5 resource          1,065,376     1,109,748     1,109,748
demand (tracks)      1,719,054     1,638,375     1,638,375
rounds               30            30            30
time (min)           91            43.7          43.3
===================  ============  ============  ============

The ring alone removes 91% of the overflow and half the run time, which
confirms the cause. Trial B gave the router exactly A's resources and
route: it did not take the layer-specific band, so the east edge's extra
M3 and M5 could not be judged this way and were not pursued. The 253 that
remain lie at the north ends of the west and east strips, where the
allocation bus (``alloc_uop``) and its placement buffers turn down the
strips (434 cells, nearly all buffers, in the west strip's top 36 um), and
in the spine where the channels between rows 0 and 1 and rows 1 and 2 cross
it (``half_grant_info``, ``row_grant_info``, ``kill_*_tiles``).

The ring in the tile's flow
===========================

``flow/iq_tile/grt.tcl`` now obstructs the ring before global route. The
east and west sides are kept on M1 to M6 but for a lane along each pin's
track (the spine pins are M4 on the east edge); the north and south sides
are kept on M1, M2, M4 and M6 and leave M3 and M5, their pins' layers, to
the tile. Three tile routes from the tree database of
``runs/tile_pin_access.rst`` (7 threads) led to that form.

=========================================  ==========  =========================
Ring                                       overflow    end
=========================================  ==========  =========================
lanes one spacing wide, every side         675         stopped, GRT-0116
lanes to the next tracks' centres          n/r         stopped by hand after 50
                                                       rounds and a second start
north and south on M3 and M5 left to tile  0           completed, 13.5 minutes
=========================================  ==========  =========================

The first route's overflow lay along the south edge (M3 379, M5 229),
where the ring fills 0.54 um of the first 0.57 um row of gcells: the lanes
left one M3 or M5 track a pin, and the router's reserve on those layers
(35% and 15%) took part of it. The north edge, whose ring splits over two
rows of gcells, did not overflow. The third route's figures against the
route of ``runs/tile_pin_access.rst`` (both with the AO221x1 swap):

=========================  ==============  ==============
Figure, tile global route  no ring         ring kept
=========================  ==============  ==============
WNS SS (ps)                -324.2          -332.6
WNS FF (ps)                -151.3          -165.0
TNS (ns)                   -651.1          -650.6
hold SS / FF (ps)          +28.0 / +5.4    +27.6 / +5.6
cells                      41,936          41,938
hold buffers               712             714
overflow                   0               0
=========================  ==============  ==============

``flow/iq_tile/views.tcl`` now writes the abstract with
``scripts/tile_abstract.py`` from the exact shapes of the database
(``write_abstract_lef -bloat_factor 0``): the core obstructed on M1 to M6
and, in the ring, only the tile's own shapes, each of which must lie in a
pin's lane or on M3 and M5 of the north and south sides. A shape elsewhere
in the ring stops the script; on the final database of
``runs/tile_final.rst``, routed before the ring was kept, it stopped on
1,245 such shapes. ``make tile-abstract-bad`` runs it on a small abstract
with one stray M2 wire (``tests/cases/tile_abstract_stray.lef``), which it
must refuse, and is part of CI. On a database from before global route the
script obstructs the lanes from pin to core and the north and south sides
on M3 and M5 whole (``--projected``), as the routed tile may use them.

Second top route
================

The top was rebuilt from synthesis (``make top-route-global``, 8 threads,
``TOP_ROUTE_REPAIR=0``) with the projected abstract of the final tile's
pins and its final timing views, so that the stitching committed after the
first full pass (each top segment ends on a clk flop) took effect. The
abstract of this run was the first form, with the north and south sides
free on every layer. The tree matched the first full pass's (clk 508.1 ps
mean at SS after balance, tiles 505.6 to 537.3 ps). The global route ended
with 261 overflow after 31 rounds and 63 minutes, in the places of trial
A (west and east strips' north ends 174, spine crossings 79). Timing on
the route's own parasitics, before any repair, read -4,068.4 ps setup,
-6,811.2 ns TNS and -788.6 ps hold at SS, against -4,737.5, -7,812.4 and
-518.9 in the first full pass; the route picture is
``runs/pictures/crookston_iq_route_global_ring.png``.

Before the detailed route, the north and south sides' M3 and M5 were added
to the tile master's obstructions in the global route's database, by a
short odb script (``odb::dbBox_create`` on the master, four boxes), so that
the router keeps out of what the ring-kept tile may use there. The global
route's guides were not recomputed. The detailed route was started with
``TOP_ROUTE_OVERFLOW_LIMIT=261`` on 8 threads.

Tile route with the ring kept
=============================

The detailed route of the third ring form (``route.tcl`` run whole, 7
threads, snapshots kept) converged where the two-pass routes of
``runs/tile_final.rst`` and ``runs/tile_pin_access.rst`` had not been
carried on. Its passes follow, numbered as the router's snapshots, with
the minutes between snapshots' file times. Snapshots 8 and 9 were written
within 10 s of snapshot 7, with no count of their own in the log.

=========  ==========  =========  ==================
Snapshot   markers     minutes    wire (um)
=========  ==========  =========  ==================
0          22,272      12         449,947
1          5,357       44         448,497
2          4,937       31         448,209
3          246         17         448,562
4          81          5          448,582
5          62          6          448,584
6          62          6          448,583
7          62          18         448,582
8, 9       n/r         0          n/r
10         58          7          448,585
11         58          6          448,585
=========  ==========  =========  ==================

The route was stopped 11 minutes into its next pass, at 2.5 hours and a
peak of 26.8 GB, to leave time for the final stage, views and sign-off
run in the session; the last snapshot (58 markers) became
``5_2_route.odb``. Its own post-route checks (antennas, open nets) in
``route.tcl`` therefore did not run; the final stage and sign-off read the
snapshot. What the 58 markers are was not read from the router, which
writes its report only at the end.

The final stage (``final.tcl``), the GDS merge, the picture and the views
of the three corners were then run by hand with the make recipes' steps.
The final stage's report against the final tile of ``runs/tile_final.rst``
(two passes, no swap, no ring):

=========================  ==============  ==============
Figure, final stage        tile_final      ring kept
=========================  ==============  ==============
WNS SS (ps)                -368.3          -375.1
WNS FF (ps)                -114.1          -158.0
TNS (ns)                   -704.6          -714.3
hold SS / FF (ps)          +22.3 / -2.1    +29.0 / +3.3
cell area (um2)            5,600.2         5,686.7
utilisation, with taps     62.4%           63.4%
=========================  ==============  ==============

The abstract's script first refused the final database on shapes of the
supply grid: the rails on the core's edge are centred on it and reach 9 nm
into the ring, and their via pads on M4 12 nm. The core's obstruction and
the ring's inner edge now stand 20 nm outside the core, so that these
shapes are obstructed and the check starts beyond them. With that the
script passed the routed tile: 2,586 obstructions in the ring, all in
pins' lanes or on M3 and M5 of the north and south sides
(``runs/pictures/iq_tile_route_ring.png``).

The top's detailed route counted these markers after each pass (8
threads, 8.5 to 11.4 GB), against 44,559 and 24,764 after the first full
pass's two. It was stopped after its ninth pass, to give the machine to
the tile's sign-off run and flat timing; no final database was made of it.

=====  ==========  ================
Pass   markers     snapshot written
=====  ==========  ================
0      37,428      06:06
1      21,667      06:35
2      19,884      06:53
3      11,656      07:16
4      9,917       07:36
5      8,988       07:53
6      8,203       08:11
7      7,438       08:27
8      6,408       08:50
=====  ==========  ================

In the first full pass two thirds of the markers stood in the north strip
(16,803 of the routing group's 24,771, by the markers' places in its
report), where the top's cells take 43% of the rows' area on average (more at
its middle in the layout picture); the global route had no overflow there.
A scratch odb session matched each of the 16,568 markers above y = 436.5
um to the cell whose outline, widened by 50 nm, holds it. Multi-input
cells lead, much as in the tile before its swap (``runs/tile_pin_access.rst``):

=============  ==========  ============  ================
Cell           placed      markers       markers a cell
=============  ==========  ============  ================
AO221x1        131         1,130         8.6
MAJx2          96          379           3.9
OR3x1          258         880           3.4
AO21x1         351         992           2.8
OA211x2        277         771           2.8
AND3x1         257         685           2.7
SDFHx1         883         1,405         1.6
BUFx2          2,963       674           0.2
=============  ==========  ============  ================

1,177 markers fell beside no cell. The top's flow has neither the tile's
AO221x1 swap nor its free site beside each cell before global route.

Tile sign-off
=============

A whole sign-off run of the ring-kept tile (``signoff run
signoff/iq_tile.toml``, 6 jobs, 64 minutes beside the flat timing runs)
ended SIGNOFF FAIL. It failed DRC only on the stale pending row, since
the deck found no marker in the judged rules on its 36 windows (195 in
11 rules on the two-pass route), and its record on the bench's workload
start, 123.4 ns against the recorded 116.8 ns of the run before the
bench's reset order changed. Routing, LVS, slack, clocks and slew stay
open. After the pending rows were brought to its figures, a second whole
run with ``--record`` (8 jobs, 47 minutes) ended SIGNOFF OPEN, 21 groups
passed and the five above open, and wrote its row to ``runs/signoff.csv``.
The table compares the first run with the whole run of
``runs/tile_final.rst``.

=============================  ==================  ==================
Group                          two-pass route      ring kept
=============================  ==================  ==================
routing, sign-off's markers    7,312 in 29 rules   58 in 3 rules
shorts in the GDS (LVS)        397                 1
DRC, judged rules              195                 0
setup at SS, func (ps)         -361.9              -369.3
outputs at SS (ps)             -315.1              -342.0
hold at FF (ps)                -2.1                -1.5
clock-pin slew at TT (ps)      85.2 on 18 pins     65.4 on 13 pins
slew over 320 ps at SS         20 pins             48 pins
=============================  ==================  ==================

The routing markers that remain are 34 M3 shorts and 18 M3 spacing
markers, all on the core's edge rows at y = 0.54 and 95.58 um, and 6 M4
spacing markers in the east edge's pin lanes. The M3 ones lie where a
north or south pin's wire crosses the M3 pad of the supply grid's via
stack from the edge row's rail to an M5 strap: the pins at x = 6.228,
11.664, 17.028 and 22.464 um stand on the straps' pitch of 5.4 um. The
pin placement keeps M5 pins off the straps, but not M3 pins off the via
stacks below them. The one LVS short joins VSS to three such pins
(``pay_in[197]``, ``[227]`` and ``[263]``).

Gate simulation
===============

Sign-off's gate simulation of the first full pass's netlists (``--only
gatesim``, one job, 1,209 s), with the bench that releases the core after
the ring's reset (``runs/gatesim_reset.rst``), passed 24 of 24 runs: the
twelve bench runs on the synthesised and on the final netlist, each from
the four starts (seeds 1 to 3 and all ones). Its pending row was removed.

What did not run
================

Trial B's band on the east edge was read by the router as no change, so
the question whether M3 and M5 beside the spine would serve the top better
than the whole ring is open. The second top route used the first projected
abstract for global route, and the master's obstructions were completed
by script before the detailed route, so the committed flow, which writes
the whole projected or final abstract before the top's floorplan, does not
rebuild this route exactly. The top's projected abstract obstructed the
core from 0.54 um, not from the 0.52 um that the script now gives, so the
top's wires may come nearer than a spacing to the tile's rails at the
core's edge. The tile's route was stopped with 58 markers, and its own
post-route checks did not run. No repair ran after the top's global
route, and the top's detailed route was stopped after nine passes, so the
second top has no final database, GDS or sign-off run. The tile's M4
spacing markers in the east lanes were not read further.
