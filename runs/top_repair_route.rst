================================================
Top repair route after the ECO route (first run)
================================================

Rebuild
=======

The build folder was empty at the start of this run, so both levels were
built again from commit 08a3275 and its successors, whose tile and top
stages before the repair route are those of the recorded runs
(``runs/rtl_repair.rst``). ``make tile-views`` (8 threads, the route on
14, the ECO on 6) took 2 h 40 min:

==================  ========  ==================================================
Stage               seconds   result
==================  ========  ==================================================
1_synth             155
3_place_global      234
3_place             267
4_cts               835
5_1_grt             1,017
5_2_route           4,725     4 markers from pass 8 on, as recorded
5_3_eco             1,661
6_final             113       setup -396.0 ps at SS, -197.2 at FF, hold +6.0 ps at FF, 41,480 cells, 63.2%: the recorded tile's figures
views               339
==================  ========  ==================================================

``make top-final`` on commit 6d0a20e then built the top on those views,
through the ECO route:

==================  ========  ==================================================
Stage               seconds   result
==================  ========  ==================================================
1_synth             68
3_1_place_global    133
4_1_cts             110
5_1_grt             181
5_2_route           2,324     322 markers after pass 8, as recorded
5_4_eco_hold        40
5_4_eco_hold_shift  45
5_5_eco_grt         155       1,181 cells new or resized, 2,209 nets new or changed, 8 V6 obstructions, overflow 0, as recorded
5_5_eco             4,291     15,877 markers after pass 0, 421 after pass 6, 22 after pass 24, as recorded
==================  ========  ==================================================

The landing
===========

The repair stage (``flow/crookston_iq/eco_repair.tcl``) first reads the
ECO route's 22 markers and every signal wire on M6, and every V5 and V6
via, over a tile's M6 obstruction or supply pin. On the ECO route's
database it read one net:

.. code-block:: text

   before: 22 router markers of the ECO route, 2 landings on a tile's M6 shapes
     Landing on M6 at (109.696, 251.264) - (112.873, 251.296) um: bcast_tag\[47\]
     Landing on M6 at (109.685, 251.253) - (109.739, 251.307) um: bcast_tag\[47\]

Tile 2 stands in R0 at x = 14.256 um, so its M6 supply straps end at
x = 109.836 um and its M6 obstruction at 109.856 um. ``bcast_tag[47]``
comes down from M7 by a V6 via at x = 109.696 um, inside the tile's VDD
strap (tile rows 22.893 to 23.181 um, y = 251.133 to 251.421 um at the
top), and runs east on M6 at y = 251.264 to 251.296 um out of the strap's
end. In the GDS the wire and the strap are one M6 shape, which bends at
the strap's end, x = 109.836 um, at y = 251.264 and 251.296 um: the place
of an M6.AUX.3 marker of the flow's deck, and the short that sign-off's
LVS traced from ``bcast_tag[47]`` to VDD. The same stage read on the first
route's database (a run without routing, on commit 6d0a20e) found 322
markers and 32 such landings.

The repair rounds
=================

In the first round the stage took the wires of 318 nets (the 13 nets that
the faults name and those within 0.5 um of a fault) and routed them again
from an incremental global route, with the 34,598 other nets' wires kept.
The detailed router read 46,907 markers after pass 0 and 3,198 after pass
1, and then stopped with DRT-1231 on a scan enable pin of
``u_wake_bus``:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 46907.
   [INFO DRT-0199]   Number of violations = 3198.
   [ERROR DRT-1231] Pin u_wake_bus.g_port\[0\].queue_tag\[3\]$_SDFF_PP0_/SE does not have access point

That run of the stage stopped there. A second run routed the pin's net,
``net17314``, again in the same session (an incremental global route of
319 nets) and started the round's detailed route anew; it stopped before
routing, since ``_00000_``, a net outside the round, then had neither
wires nor guides:

.. code-block:: text

   [INFO GRT-0014] Routed nets: 319
   [ERROR FLW-0154] _00000_ has neither wires nor guides

The stage now stops with the pin and its net named (FLW-0162) when the
router finds a pin without an access point. It stands apart as ``make
top-repair``, and the final stage reads the ECO route's database, as
before, until the repair route ends with a database.

The final GDS
=============

``make top-final`` on that flow then wrote the final database and GDS from
the ECO route's database (66 and 44 s). Its M6 shapes at the place, read
with KLayout:

.. code-block:: text

   crookston_iq (109.696,251.264;109.696,251.296;112.873,251.296;112.873,251.264)
   iq_tile (14.796,251.133;14.796,251.421;109.836,251.421;109.836,251.133)

The top's wire of ``bcast_tag[47]`` and tile 2's VDD strap overlap from
x = 109.696 to 109.836 um, and the wire leaves the strap's end there at
y = 251.264 and 251.296 um: the two corners of the M6.AUX.3 marker, and
the net's short to VDD. The repaired top has no final database, GDS or
sign-off run yet. The figures of the README and ``signoff/pending`` for
the top remain those of the whole sign-off runs on the final database of
the flow of commit 57532b0, whose ECO route this rebuild repeated to the
marker.

``signoff run signoff/crookston_iq.toml --only lock,drc --seed 1 -j 14``
on this GDS passed lock and ran the own short-edge deck, and was stopped
after about ten minutes, before the flow's deck had run on any window, to
free the cores for CI; it gave no drc verdict.
