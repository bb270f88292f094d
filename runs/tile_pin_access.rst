=================================================
Run record: tile routing markers at M2 pin access
=================================================

The two-pass route of the third-attempt tile (``runs/tile_final.rst``)
left 7,445 router markers, and a third pass removed only 8% of them. Its
marker report (``reports/5_2_route_drc.rpt`` of that run) was read against
its routed database in an odb session: each marker box was matched to the
nearest M1 pin of each of its two nets, and to the cell under it. The
session was a scratch script and is not kept in the repository. A pin
within 60 nm of the box counts as the marker's end on that net; most lie
within 5 nm.

Cause
=====

The table gives the three largest kinds of marker of that route after its
second pass, by what they lie between.

=========================  ============  ============  ============
Marker, pass 1             M2 keep-out   M2 EOL        M3 spacing
=========================  ============  ============  ============
two pins of one cell       3,060 (89%)   652 (89%)     15
pins of two cells          0             0             0
pin and a wire             288           64            30
wire and wire              102           13            64
wire and the power grid    0             0             667 (86%)
total                      3,450         729           776
=========================  ============  ============  ============

Nearly all the M2 markers stand between two inputs of the same cell. Each
such fault gives three keep-out boxes, so the 3,060 markers are 1,020
faults in 962 cells. Five cells hold 94% of them, and AO221x1 alone 65%.

=========================  =========  ================  ================
Cell                       placed     cells with a      keep-out markers
                                      fault
=========================  =========  ================  ================
AO221x1                    2,953      608 (20.6%)       1,974
AO32x1                     2,029      146 (7.2%)        444
AO222x2                    1,218      94 (7.7%)         291
OA222x2                    457        29 (6.3%)         87
OA22x2                     1,400      28 (2.0%)         84
AO22x1                     2,541      7 (0.3%)          21
=========================  =========  ================  ================

AO221x1 has its five inputs (B1, B2, C, A1, A2) side by side at the poly
pitch of 54 nm, each 94 nm tall, so three M2 tracks cross each of them. The
pin access step gives every AO221x1 a legal pattern, in which neighbouring
inputs alternate between tracks. The detailed router is free to use any
access point of a pin, however, and in a fifth of these cells it put two
neighbours on one track (A1 and C 582 markers, B1 and B2 540, B2 and C 312,
A1 and A2 300). The M2 pads of their V1 vias, 28 nm long, then stand 26 nm
apart, against the end-to-end spacing of 31 nm and the keep-out of 31 nm
ahead of a line end. One such fault, from the route's report and database::

    violation type: Lef58EolKeepOut
        srcs: net:net1104 net:u_payload/_01649_
        bbox = (1.5530, 7.9740) - (1.5700, 7.9920) on Layer M2
    u_payload/_11233_ AO221x1_ASAP7_75t_SL, B2 pad (1.525 - 1.553), C pad (1.579 - 1.607)

The fault is a matter of the cell and the router, not of the placement. The
share of AO221x1 cells with a fault was the same in both orientations
(20.2% MX, 21.0% R0), in all three threshold flavours (19.4 to 21.2%), with
one free site beside the cell or four and more (20.9% and 20.1%), and in
every fifth of the tile by cell density (16 to 25%, with no trend). It
rose only a little with the M3 wires of other nets over the cell (15% with
none, 20 to 25% with two or more). The markers are spread over the whole
tile: per 5 um bin the median is 17 and the 90th percentile 44, and the
tenth of the bins with the most cell faults holds 29% of them. A wider
site beside the cells, or more of them, would therefore not have removed
them.

The M3 spacing markers against the power grid stand in two columns beside
each pair of M5 straps (0.59 and 0.78 um past the straps' offset, in every
pitch of 5.4 um) and on the M2 rails. They lie beside the M3 pads of the
via stacks from the rails to the straps (``VIA23_1_3_36_36``, 90 nm wide,
and ``VIA34_1_2_58_52``, 80 nm). The pads lie off the M3 tracks, so the
next track passes 15 nm (VSS) or 3 nm (VDD) from a pad, and the router ends
signal wires there with 1 nm of parallel run.

Fix
===

Global route (``flow/iq_tile/grt.tcl``) now replaces every AO221x1 by the
AO222x2 of the same threshold flavour before the cells are legalised, with
the C net on both C1 and C2. The function is unchanged: A1A2 + B1B2 + CC.
Of the AO222x2 cells already placed, 7.7% had a fault, against 20.6% of the
AO221x1, because its inputs stand in two groups (C1, C2, B2, B1 and then
A1, A2 after a gap of two pitches) and A1 and A2 are taller. With C1 and C2
on one net, two of the four neighbours of the first group share a net.

The swap adds 86 um2 of cell area. AO221x2 would not have served, since
its inputs lie as those of AO221x1 (5 of its 15 cells had a fault).
AO32x1, OA222x2 and OA22x2 were left as they are: AO32x2 keeps the five
inputs side by side, and the kit has OA222 and OA22 in one size only.

Runs
====

Run A starts from the tree database of ``runs/tile_final.rst``, in a build
folder of its own. It is ``grt.tcl`` and then ``route.tcl`` with
``TILE_ROUTE_END_ITER=1`` and ``TILE_ROUTE_SNAPSHOTS`` set, on 7 threads,
the stage scripts run by hand with ``TILE_BUILD`` set. The global route of
run A gives the figures below, against that of ``runs/tile_final.rst``,
both at SS in func mode after hold repair. The stage took 9.3 minutes with
a peak of 2.4 GB.

=========================  ==============  ==============
Figure, global route       before          run A
=========================  ==============  ==============
WNS (ps)                   -327.9          -324.2
WNS before hold repair     -307.9          -324.2
TNS (ns)                   -625.6          -651.1
hold at FF (ps)            -0.4            +5.4
cell area (um2)            5,600.2         5,686.6
utilisation, with taps     62.4%           63.4%
SLVT share                 23.9%           23.9%
overflow                   0               0
wire length (um)           542,635         543,484
=========================  ==============  ==============

The table gives the router's markers after each pass, for the route whole
from global route on 7 threads (``runs/tile_final.rst``) and for run A.

=========================  ==============  ==============  ==============  ==============
Markers                    before, 0       A, 0            before, 1       A, 1
=========================  ==============  ==============  ==============  ==============
M2 keep-out                11,286          7,269           3,450           1,680
M2 EOL                     1,862           1,224           729             329
M3 spacing                 1,271           1,206           776             740
other                      11,799          11,230          2,490           2,084
total                      26,218          20,929          7,445           4,833
time (min)                 23.7            26.8            30.2            32.1
peak memory (GB)           13.9            14.5            15.9            16.5
=========================  ==============  ==============  ==============  ==============

::

    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 4833.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    186      0     76      0     10      0
    EOL                  0    329      0    100      0     71      0     11      0      0
    Metal Spacing       12    108      0    740      0     88      0     16      0      0
    Recheck              4     66      0     52      0      6      0      0      0      0
    Short                0    198      4    204      2    127      0     15      0      1
    eolKeepOut           0   1680      0    329      0    338      0     60      0      0

The route session's resident peak was 16.9 GB (``/usr/bin/time``), so a
tile route still leaves no room for a second route beside it.

After the second pass the faults between two pins of one cell fell from
3,060 to 1,404 keep-out markers. The former AO221x1 cells have a fault in
3.4% of cases (101 of 2,953), mostly between B2 and C2 (186 markers) and B1
and B2 (90). AO222x2 is now the first cell by markers (567, of which 303 on
the former AO221x1 and 264 on the cells placed as AO222x2, 7.0% of which
have a fault), ahead of AO32x1 (390) and OA222x2 (150).

Keep-outs beside the grid's via stacks
======================================

Run B went on from the global route of run A with ``route.tcl`` changed to
put an M3 obstruction over each M3 pad of the grid's via stacks, 17 nm
wider on each side and 20 nm longer (12,708 obstructions), and to remove
them after detailed route. It was stopped after its first pass, which left
more markers than run A's.

=========================  ==============  ==============
Markers, pass 0            run A           run B
=========================  ==============  ==============
M2 keep-out                7,269           7,518
M2 EOL                     1,224           1,267
M3 spacing                 1,206           1,273
total                      20,929          21,646
time (min)                 26.8            21.8
=========================  ==============  ==============

The snapshots of both first passes were checked again by ``drt::check_drc``
and their markers matched to pins as above. In run B the M3 spacing
markers against the grid fell from 949 to 144, but 865 spacing markers and
217 shorts against the obstructions took their place: the router fills
the tracks beside the stacks whatever stands there, so the via stacks
themselves (their M3 pads off the track grid) are what would have to
change, in the grid of the floorplan stage. ``route.tcl`` is unchanged.

Not run
=======

Run A was not run past its second pass and run B past its first, so
whether the tile routes clean is open. Equivalence, timing after detailed
route and sign-off were not run on the swapped netlist. The share of
markers of the earlier route's first pass by what they lie between is not
known, since that route kept no database of its first pass.
