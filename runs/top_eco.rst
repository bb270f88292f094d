===================================================================
Run record: the tiles' pin ends, the top's ECO stage, the tenth top
===================================================================

The ninth top (``runs/top_strip.rst``) was routed to 248 markers after
pass 16, most of them end-of-line keep-outs where top wires land on the
tiles' pins, and no repair ran after its detailed route. This record
gives the cause of the keep-outs and the abstract change that removes
them, the ECO stage written for the top, and the tenth top built with
both. All runs use the tile of ``runs/tile_eco.rst`` section 6.

Keep-outs at the tiles' pins
============================

Sign-off's routing group on the ninth top listed 201 keep-outs on M5,
198 of them between a tile and a top net, for example::

    Lef58EolKeepOut/M5: inst:u_tile_2 and payload[1046] at 53.373 324.176 um
    Lef58EolKeepOut/M5: inst:u_tile_2 and payload[1046] at 53.397 324.176 um

All 198 lie 95.936 um above their tile's origin, at the north pins of
tiles 2 to 7, in pairs on both edges of one pin (here ``pay_in[166]``,
x = 39.117 to 39.141 um in the tile). The north pins are 24 nm wide,
from y = 95.92 um to the tile's edge, and in some groups sit on
neighbouring 48 nm tracks. The abstract obstructs the tile's own wire
into each pin, and that wire runs from the core to y = 95.952 um, 32 nm
past the pin's inner end. The kit's M5 rule (``EOLKEEPOUT 0.025
EXTENSION 0.048 0.02425 0.048 CORNERONLY``) keeps the corners beside a
line's end clear for 24.25 nm sideways and 48 nm along the line, which
reaches over the 24 nm gap to the next track's wire end. In the layout
that wire and its pin are one shape, so the marker stands only against
the abstract. On the south side the tile's wires end 56 nm past the
pins' inner ends, outside the keep-out, and no marker stands there.

``scripts/tile_abstract.py`` now cuts a ring wire of M4 to M6 that ends
within the keep-out of a pin on a neighbouring track back to 60 nm short
of that pin's inner end (commit a645457). In the final tile this cuts 76
M5 wires at the north edge to end at 95.860 um. All 198 markers stand
beside one of them. The tile's three timing views came out byte for
byte as before, and ``make tile-abstract-bad`` now checks the cut on two
pins of a small abstract.

Tenth top: route with the new abstract
======================================

The tenth top was built from synthesis with the new abstract, on
commits a645457 and 6e3c6f1 (the route stage writes its markers after
every pass). Up to the global route it repeats the ninth top: overflow
0, setup -1,457.6 ps before repair and -1,335.7 ps after (ninth
-1,465.0 and -1,332.7). The detailed route (10 threads) converged much
further:

=====  ==========  ==========  =====  ==========  ==========
Pass   ninth top   tenth top   Pass   ninth top   tenth top
=====  ==========  ==========  =====  ==========  ==========
0      19,568      18,124      13     445         140
3      2,417       1,990       14     365         95
6      1,293       1,163       15     341         69
9      1,039       916         16     248         68
10     650         487         20     n/r         63
11     571         350         21     n/r         30
12     451         177         24     n/r         26
=====  ==========  ==========  =====  ==========  ==========

Passes 22 to 24 held 26 markers and pass 25 rose to 50. The route was
stopped during pass 26, about 60 minutes after it started, and
``5_2_route.odb`` is the snapshot of pass 24 with its marker report. All
26 markers stand in the hub's channel: 16 spacing, 7 shorts, 2
end-of-line and 1 cut spacing, at the spine's crossing of the row
channel (y = 226 to 233 um, x = 116 to 123 um, mostly M3 beside the
supply straps' via stacks) and at the core edge of tiles 0 and 2 (x = 109.856 um,
M4 to M6).

ECO stage
=========

``make top-eco`` runs four sessions after the detailed route:

- ``eco_setup.tcl`` at SS extracts the route, reads the constraints
  again on its wires (the port budgets follow the clock's arrival),
  repairs slew and capacitance with a 20% margin, adds one repeater on
  each net still over 320 ps, and repairs setup.
- ``eco_hold.tcl`` at FF, with the tile's FF view, repairs hold with a
  10 ps margin on the same wires.
- ``eco_route.tcl`` places the new and resized cells with all others
  locked and routes the whole netlist globally again.
- ``eco_detail.tcl`` routes it in detail, for at most TOP_ECO_PASSES
  passes (24 by default).

Two cheaper forms failed on the ninth top's route and were dropped.
With the unchanged nets' wires kept and an incremental global route,
the repair sessions' new nets got no guides (the router routes only what
changes while it watches; ``net19522``, a repair buffer's output, was
left with neither wires nor guides), and two rounds of congestion repair
left an overflow of 2,926 after 15 minutes. With a full global route and
the kept nets' guides cleared, the detailed router reported 5,236 pins
outside their nets' guides and broke kept nets in its first pass
(``checkConnectivity break``). The stage therefore routes everything
again, which costs a second detailed route.

First ECO on the tenth top
--------------------------

The ECO ran on the tenth top's route (commit ad1b28e, 8 threads, the
detailed route on 10):

=============================  ==================================
Session                        result
=============================  ==================================
eco_setup, on the route        setup -1,339.3 ps, 1,816 slew pins
after repair_design            -968.9 ps, 536 buffers on 649 nets
after repeaters and setup      -930.0 ps, 88 repeaters, 14 resized
eco_hold, before (FF)          hold -42.7 ps (u_tile to u_allocate)
eco_hold, after (FF)           +10.0 ps, 308 hold buffers
eco_route                      962 cells placed, overflow 0
eco_detail                     117 markers after pass 24
=============================  ==================================

The setup figures after repair count the new nets without wire. The new
route converged more slowly than the first: 20,180 markers after pass 0,
152 after pass 16, 263 after 17, then 141, 132 and 117 from pass 22 to
24, in 2 h 10 min. The final database and GDS took 42 and 27 s.

Both sign-off configurations ran whole on it, side by side (about 50
minutes each), beside the flat timing script in func at 3 threads. Both
end SIGNOFF OPEN with 20 groups passed, and every open item stands in
``signoff/pending``.

============  ==============================  ==============================
Group         ninth top                       tenth top
============  ==============================  ==============================
setup, func   -1,263.9 / -864.2 / -656.3      -1,161.4 / -819.3 / -635.3
(SS/TT/FF)
setup, shift  met at every corner             met at every corner
and capture
hold, all     -25.3 ps (FF), scan inputs      -23.1 ps (capture, FF), 8
                                              endpoints on load_wake_tag_0
routing       248 markers, 12 shorts          117 markers, 34 shorts
drc           15 markers in 3 rules           23 markers in 4 rules
lvs           6 shorts, one VDD to VSS        10 shorts, one VDD to VSS
clock skew    66.7 ps at ports                65.7 ps at ports
clock slew    164.3 ps on 6 pins              156.1 ps on 6 pins
signal slew   1,584 pins at SS                281 pins at SS
IR drop       1.11% VDD, 1.24% VSS (func)     1.27% (func), 0.80% (shift)
power         109.96 mW (func)                110.40 mW func, 88.52 shift
wire length   614,423 um                      626,092 um
cell area     3,593.3 um2                     3,723.2 um2
============  ==============================  ==============================

The worst setup path still runs from ``u_reserve.g_port[1].reserved[1]``
to the tiles' broadcast inputs. The scan-input hold misses of the ninth
top are gone, and what remains are input ports into ``u_wake_bus``. All
markers, shorts and DRC markers now stand in the hub's channel, most in
its crossing of the row channel below tiles 2 and 3, and along the core
edge of tiles 0 and 2 on M6 (``M6.AUX.3``). The pictures are
``runs/pictures/crookston_iq_route_top10.png``,
``crookston_iq_route_global_top10.png`` and the IR maps
``ir_crookston_iq_top10_VDD.png`` and ``_VSS.png`` (func) and
``ir_crookston_iq_top10_shift_VDD.png`` and ``_VSS.png`` (shift).

Flat timing
===========

The flat script ran on the tenth top's final netlists in func, and on
the ninth top's in shift and capture at TT and FF, which completes every
mode and corner on the ninth (3 threads):

==================  ===========  ===========  ===========
Class               tenth, SS    tenth, TT    tenth, FF
==================  ===========  ===========  ===========
loop                -648.4       -243.2       -17.8
snoop, write bus    -417.4       -30.7        +163.5
snoop, broadcast    -933.6       -526.3       -303.0
kill                -687.0       -380.8       -211.7
worst, func         -1,124.9     -764.1       -569.5
==================  ===========  ===========  ===========

On the ninth top's netlists shift read -740.5 ps at TT and -514.0 ps at
FF, and capture +2,207.7 and +2,440.0 ps. The shift figures are the
functional paths between tiles across the group clocks, which rise 1 ns
apart in shift, to D pins that the scan enable deselects; sign-off's
top-level shift timing, with the tiles as views, meets them.

What was not done
=================

The ECO's new route ended with more markers (117) than the first route
(26), so routing, DRC and LVS are worse than on the un-repaired route,
and the un-repaired route itself was not signed off. An ECO route that
keeps the unchanged nets' wires, which would leave the first route's
26 markers as they were, failed twice and was not made to work. The
slew repair's estimate does not see the new route's detours, so 281
pins stay over the limit. The flat timing of the tenth top was run in
func only. The hub's crossing, where every marker stands, was not
changed.
