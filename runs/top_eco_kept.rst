=====================================================================
Run record: the top's ECO route with kept wires, and a pin-gap keep-out
=====================================================================

The tenth top's ECO stage (``runs/top_eco.rst``) repairs slew, setup and
hold on the routed database and then routes the whole netlist again. Its
first route held 26 markers after pass 24; the whole reroute ended with
117 after pass 24 and took 2 h 10 min. This record gives the attempts to
route only what the repairs changed, keeping every other wire, and one
trial keep-out at the tiles' pin gaps. All runs start from the tenth
top's route (``5_2_route.odb``, 26 markers) with the tile of
``runs/tile_eco.rst`` section 6, 8 threads and 10 for the detailed
route. None of them replaced the tenth top as the signed-off state.

The databases of these runs were lost with the machine they ran on, so
no picture or marker report of them is committed; the figures below are
the ones read off their logs while they ran.

Why the earlier kept-wire forms failed
======================================

``runs/top_eco.rst`` dropped two kept-wire forms on the ninth top. One
more cause was found for the second of them (a full global route with
the kept nets' guides cleared, where the router broke kept nets in its
first pass): ``eco_setup.tcl`` extracted the route's parasitics in the
same session that wrote ``5_3_eco_setup.odb``, and extraction rewrites
the wires of every net it reads. A kept-wire route on that database gave
1,391,222 markers after pass 0 and 320 ``checkConnectivity break``
errors. The tile's ECO stage had met and recorded the same cause.

The parasitics are now extracted in a stage of their own,
``5_2_parasitics`` (``flow/crookston_iq/route_parasitics.tcl``), which
writes ``5_2_route.spef`` and no database; ``eco_setup.tcl`` only reads
it. Rebuilt so from the tenth top's route, the reports and change lists
of ``5_3_eco_setup`` and ``5_4_eco_hold`` are the same as before
(compared with diff).

Three more changes were needed before a kept-wire route ran at all:

- ``grt::have_routes`` asks for guides on every net, which is false when
  only the rerouted nets carry guides; ``eco_detail.tcl`` counts guides
  itself (FLW 136).
- A rerouted net kept its old identity to the incremental global route:
  touching its pins did not mark it, and the router reported
  ``GRT-0009 rerouting 0 nets``. The kept-wire script recreates each
  rerouted net under the same name, with its signal type, non-default
  rule and dont-touch, so that the router sees it as new.
- The tree's root nets keep their double-spacing rule in the database.
  ``eco_detail.tcl`` lifts it from the kept nets for the route and puts
  it back after it (FLW 139), as the tile's ECO does.

Kept-wire ECO route
===================

``flow/crookston_iq/eco_route_kept.tcl`` (``make top-eco
TOP_ECO_ROUTE=kept``) reads the change lists, legalises the changed
cells with every other cell locked (FLW 132 if a locked cell moved),
and reroutes:

- the changed nets and every net of a changed cell;
- the nets whose wires cross a changed cell's pins
  (``flow/eco_crossing.tcl``, shared with the tile's ECO);
- the nets of the route's last markers (``reports/route_drc.rpt``).

The global route runs incrementally with the layer adjustments at 0 on
M2 to M7 and 1.0 on M8, congestion allowed, and a bounded number of
rounds; the script parses the routed count (FLW 135) and the overflow
(FLW 140), clears the kept nets' guides, and fails on a net with
neither wires nor guides (FLW 134).

=====================================  =================  =================
Step                                   top13 (3 rounds)   top13b (15 rounds)
=====================================  =================  =================
cells changed by the repairs           962                962
nets changed by the repairs            1,719              1,719
cells moved by the legaliser           953, 0 others      953, 0 others
crossing nets (of them clock)          1,160 (31)         1,160 (31)
nets at the route's markers            15                 15
nets rerouted (of them with wires)     2,946 (2,014)      2,946 (2,014)
incremental global route overflow      26,475             19,100
global route time                      36 s               about 6 min
=====================================  =================  =================

With the default 50 rounds the incremental global route was still maze
routing after 25 minutes and was stopped.

Detailed route of top13 (TOP_ECO_PASSES = 12, about 3 minutes a pass):

=====  ========  =====  ========  =====  ========
Pass   markers   Pass   markers   Pass   markers
=====  ========  =====  ========  =====  ========
0      67,506    4      4,417     8      3,697
1      11,529    5      4,256     9      3,322
2      5,590     6      4,105     10     2,972
3      4,804     7      3,905     11     2,734
=====  ========  =====  ========  =====  ========

The markers were mostly M6 shorts in the spine at y = 240 to 400 um,
where the incremental global route had left its overflow: with the
kept wires fixed in place, the 2,946 rerouted nets had to pass the
spine beside the hub in whatever tracks the first route had left, and
the router took 12 passes to come down to 2,734, a hundred times the
first route's 26. The chain after it (final stage and sign-off) was
stopped, so top13 has no sign-off figures. top13b's detailed route
started with a third less overflow but did not end before the session
did, and its figures were lost with the machine.

Diagnosis: the repairs change 1,719 nets, and with their cells' other
nets and the crossing nets 2,946 are rerouted, not a few local nets;
the first route left the spine at about 90% of its tracks (``flow/crookston_iq/route_layers.tcl``). A
kept-wire route has no room there, and only a whole reroute can move
the kept nets out of the way. The whole reroute therefore stays the
default (``TOP_ECO_ROUTE = whole``); the kept-wire route stays in the
flow as an option for small ECOs.

Cause of the first route's 26 markers
=====================================

Read off the tenth top's ``route_drc.rpt`` and the layout:

- 13 are M3 spacing against the M3 landings of the supply's M2 to M5
  via stacks at x = 117.2 to 117.4 um in the hub's crossing of the row
  channel (y = 226 to 233 um);
- 9 are at the east-edge pin gap of tiles 0 and 2 (x = 109.75 to
  109.99 um): M5 wires and M6 stubs against the ends of the tile's M6
  supply straps;
- the other 4 stand elsewhere in the hub's channel, where
  ``runs/top_eco.rst`` places all 26.

Two changes to the via stacks were considered and not run:

- Removing the spine's east strap stacks in the crossing: the spine's
  rails (x = 112.43 to 120.15 um) are fed only by that pair, and the
  pair at x = 111.9 um lies outside the rows, so ``check_power_grid``
  reported unconnected rails.
- ``add_pdn_connect -ongrid {M3 M4} -max_columns 1``, which shrinks the
  M3 landing from 90 to 28 nm, was not taken further because its DRC
  against the kit's via rules was never tested.

Pin-gap keep-out (top14)
========================

top14 put M5 and M6 obstructions over the tiles' east and west pin gaps,
0.2 to 0.52 um in from the edge, 32 of them, to keep the top's wires out
of the tile's strap ends:

==========================  ==================  ==================
Global route                tenth top           top14
==========================  ==================  ==================
setup before repair         -1,457.6 ps         -2,333.2 ps
setup after repair          -1,335.7 ps         -1,868.1 ps
hold                        -40.4 ps            -118.0 ps
==========================  ==================  ==================

The keep-outs cost 876 ps of setup before repair and 532 ps after it at
global route, against 9 markers that they were to remove. The loss was not traced
path by path; the likely cause is that the nets into the tiles' east
and west pins detour round the keep-outs.
The run was stopped before its detailed route and the change reverted.

What was not done
=================

Neither kept-wire run reached sign-off, and top13b's detailed route has
no figures. The hub crossing's via stacks, where 13 of the first
route's markers stand, were not changed. The tenth top's whole-reroute
ECO (117 markers) stays the signed-off state in ``signoff/pending``.
