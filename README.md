# Crookston-IQ

Crookston-IQ is the unified integer issue scheduler of one core: 80 entries in
eight identical hardened tiles (`iq_tile`) and a top (`crookston_iq`), four
dispatches and four issues a cycle, wakeup on six broadcast tags, oldest-ready
select per port, write-back slot reservation and load-hit speculation with
cancel and re-arm. It is built on ASAP7 for 0.9 GHz at SS, from hand-written
SystemVerilog through ORFS synthesis and the project's own OpenROAD stages.

<img src="runs/pictures/iq_tile_route_pins.png" width="300" alt="routed tile, M2 to M6">

The design is **not signed off**. The RTL was repaired after the tenth top
was built (section RTL freeze), and the tile's port budgets now follow the
specification's table. The first layout of the repaired RTL gave a tile of
96.66 um, since its floorplan sized the core from the grown cells, and so
a block of 233.32 x 466.64 um against the outline fixed at RTL freeze; its
ECO route also left shorts that sign-off's LVS read (`runs/rtl_repair.rst`).
The tile's core is now fixed at 352 rows (96.12 um tile, 52.5% utilised),
and a reroute stage after the ECO routes again the nets at the ECO route's
last markers. The tile rebuilt on both changes (`runs/rtl_repair.rst`)
reaches its final database and views: setup -396.0 ps at SS in its final stage's
report, hold +6.0 ps at FF, 23 pins over the slew limit, and 6 router
markers, all against the edge ring's keep-out, which the final database
does not hold; sign-off's equivalence, RTL-to-netlist, structure,
crossing, routing, DRC and LVS groups pass on it. The top on its final
views reaches its global route with no overflow, at -1,032.5 ps after
repair (-934.2 ps on the eleventh top); its detailed route, ECO and final
stage, both levels' whole sign-off runs and flat timing have not run on
the repaired RTL, so every other layout and sign-off figure below is of
the RTL and tile budgets before the repair. Both levels have had a final
database, GDS and a whole sign-off run. The tile,
rebuilt with its north and south pins kept out of the supply straps'
columns, routes to three markers against its own keep-out, which the
final database drops, and passes sign-off's routing, DRC and LVS; what
stays open in it is the loop's timing, two scan-input hold misses of 3 ps
and less, and clock and signal slew; its recorded whole run ends SIGNOFF
OPEN (`runs/tile_pins.rst`). An ECO stage on its route mends the hold and
slew misses; since it routes again the nets whose wires cross its new
cells' pins, its route ends with no marker outside the edge ring's
keep-out, and the final tile is now built on it (`runs/tile_eco.rst`,
section 6). The ninth top (`runs/top_strip.rst`) gives the
north strip 8 um that the two channels beside the hub's gave up, within
the same outline, and holds back less of each routing layer in the
global route, which then no longer detours the spine's nets round the
hub. The latest top, the tenth (`runs/top_eco.rst`), adds two changes.
The tile's abstract no longer lets the tile's own wires end beside a
neighbouring pin's inner end, which had given about 200 end-of-line
keep-outs at the tiles' north pins, and its first detailed route came
down to 26 markers. An ECO stage then repairs slew, setup and hold on
that route's extracted wires and routes the repaired netlist again, to
117 markers, all in the hub's channel. Its whole sign-off runs in func
and shift completed: setup misses by 1.16 ns at SS in func (1.26 ns on
the ninth top), shift and capture setup pass, hold misses by at most
23 ps on a few input ports, 281 pins stay over the slew limit (1,584 on
the ninth), and IR drop passes; routing, LVS (10 shorts, one of them
VDD to VSS), DRC and clocks stay open. The wakeup-select loop, the
write-cycle snoop and the miss kill miss the clock after three timing
attempts, the loop by 648.4 ps in flat timing at SS.

Rebuilt from a clean checkout on two new machines (`runs/top_clean.rst`),
the tile repeats its recorded database to the digit and the top repeats
itself through its global route, but not the tenth top: its global route
reads -934.2 ps after repair against -1,335.7 ps, and its detailed route
converges far more slowly, with nearly all its markers in one spot of
the spine just north of the hub, where the cells fill 83% to 99% of the
rows. `make signoff` from a clean checkout takes longer than one working
session (the tile about 2 h, the top's route 3 h and more at that
convergence, the ECO's second route as long again, then the sign-off
runs), and has not yet run to its end in one go.

## Targets and results

Each figure names the run record in `runs/` behind it. Figures of the third
timing attempt come from commit 6be20ac (both halves merged). The tile's
final database is the third-attempt tile of `runs/tile_final.rst` (branch
state of commit 000b378), the top's tree figures are run F of
`runs/top_clock.rst` (commit f5c4b70, on the 20 um strip's placement), and
the top's route is `runs/top_route.rst` (commit f40db0e, 28 um strip).
The top's first full pass is `runs/top_final.rst` (commit c46b9df with the
route and final stage changes of its record), the tile's pin access change
`runs/tile_pin_access.rst` (commit 20f1416), and the ring-kept tile and the
top's second route `runs/top_ring.rst` (flow of commit 31c7a29; the tile's
views from the abstract script of commit 6f43c72). The tile rebuilt on the moved pins and the third
top are `runs/tile_pins.rst` (the tile's flow of commit 74200a4, the top's
first global route of commit cde0202 and its second of cae3f80). The
eighth and ninth tops are `runs/top_strip.rst`: the eighth built from
synthesis on commit 1c443eb and its sign-off runs on f23a705, the ninth
its global route with the reserve of commit adc954a, its final stage and
sign-off runs on 0d4c92f. The tenth top is `runs/top_eco.rst`, built on
commit ad1b28e with the abstract of a645457.

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Issue rate, independent work | 4 a cycle | 4 | bench `workload`, signoff bench on 6be20ac |
| Dependent one-cycle chain | 1 cycle apart | 1 | bench `chain` |
| Entering to issue, sources ready | at most 6 cycles | 4 | bench `chain` |
| Two loads and two ALU ops a cycle | 4 a cycle | 4 | bench `loadmix` |
| Bench coverage | 90% of lines and branches | 583 of 583 lines, 154 of 154 branches on the repaired RTL | `signoff run ... --only lock,design,bench,coverage,mutants` on 7f45798, `runs/bench_mutants.rst` |
| Core clock at SS, 5% OCV, tile | slack >= 0 | -361.9 ps in sign-off on the final tile (outputs -315.1 ps), -80.4 ps at FF; -369.3 ps (outputs -342.0 ps) on the ring-kept tile; -377.2 ps (outputs -326.8 ps) on the tile rebuilt on the moved pins | `runs/tile_final.rst`, `runs/top_ring.rst`, `runs/tile_pins.rst` |
| Hold at FF, tile | slack >= 0 | -2.1 ps on one scan input, final tile; -1.5 ps on one scan input, ring-kept tile; -3.0 ps on two scan inputs, tile on the moved pins; no hold miss at any corner or mode in the whole sign-off runs of the tile built on ECO run 6 (+0.4 ps at FF in its final stage's report) | `runs/tile_final.rst`, `runs/top_ring.rst`, `runs/tile_pins.rst`, `runs/tile_eco.rst` |
| Wakeup-select loop, flat over both levels | slack >= 0 | -418.1 ps at placement, -455.1 ps with the top's global route; -3,329.3 ps on the first full pass's final netlists (cut route, no repair); -2,535.1 ps on the seventh top's final netlists at SS in func (route stopped after pass 3, no repair after it); -2,276.9 ps at SS and -1,786.2 ps at TT on the eighth top's final netlists; -593.5 ps at SS, -204.2 ps at TT and +12.7 ps at FF on the ninth's; -648.4 ps at SS, -243.2 ps at TT and -17.8 ps at FF on the tenth's |  `runs/flat_place_t3.rst`, `runs/top_final.rst`, `runs/top_repair.rst`, `runs/top_strip.rst`, `runs/top_eco.rst` |
| Write-cycle snoop, flat | slack >= 0 | -537.8 ps at placement, -644.8 ps with the top's global route; -3,674.3 ps on the first full pass; -577.6 ps (write bus) and -2,721.9 ps (broadcast) on the seventh top; -413.8 ps and -2,487.5 ps at SS, -24.7 ps and -2,012.9 ps at TT on the eighth; -426.2 ps and -994.0 ps at SS, +182.1 ps and -387.5 ps at FF on the ninth; -417.4 ps and -933.6 ps at SS, +163.5 ps and -303.0 ps at FF on the tenth | `runs/flat_place_t3.rst`, `runs/top_final.rst`, `runs/top_repair.rst`, `runs/top_strip.rst`, `runs/top_eco.rst` |
| Miss kill, flat | slack >= 0 | -228.5 ps at placement, -234.8 ps with the top's global route; -489.7 ps on the first full pass; -999.3 ps on the seventh top; -1,131.1 ps at SS and -856.2 ps at TT on the eighth; -553.0 ps at SS and -152.1 ps at FF on the ninth; -687.0 ps at SS and -211.7 ps at FF on the tenth | `runs/flat_place_t3.rst`, `runs/top_final.rst`, `runs/top_repair.rst`, `runs/top_strip.rst`, `runs/top_eco.rst` |
| Core clock at SS, top | slack >= 0 | -4,740 ps in sign-off on the first full pass (cut route, no repair after global route); -1,052.1 ps after the tree on placement parasitics; -5,223.1 ps in the seventh top's whole sign-off run (north strip's detoured nets; route stopped after pass 3); -3,179.5 ps in the eighth top's (-2,734.0 at TT, -2,468.5 at FF; nets detoured round the spine beside the hub); -1,263.9 ps in the ninth top's (-864.2 at TT, -656.3 at FF), with the smaller route reserve; tenth top -1,161.4 ps at SS in func (-819.3 TT, -635.3 FF) after the ECO stage | `runs/top_final.rst`, `runs/top_repair.rst`, `runs/top_strip.rst`, `runs/top_eco.rst` |
| Tile detailed route | no marker | 7,445 router markers after two passes in the final tile, 6,872 after a third; 4,833 after two passes with the AO221x1 swap; 58 with the swap and the edge ring kept, a whole route stopped after its twelfth snapshot, of which sign-off reads 34 as M3 shorts against the grid's pads on the core's edge rows; 3 after 49 passes with the pins kept out of the strap columns, all against the ring's own obstructions, and none in sign-off's routing group on the final database, which holds no obstruction; 8 M2 shorts at new cells' pins after the ECO's route of 110 nets; 5 after ECO run 6, all against the ring's keep-out, and sign-off's routing, DRC and LVS pass on its final database | `runs/tile_final.rst`, `runs/tile_pin_access.rst`, `runs/top_ring.rst`, `runs/tile_pins.rst`, `runs/tile_eco.rst` |
| Top global route | no overflow | 0 after the tree with the tile's floorplan views; 2,722 with its final views, whose obstructions reach 0.06 um from the pin edges; 261 with the tile's edge ring kept for the top; 0 on the third top, by detours of 140 write-bus nets (setup -4,118.7 ps after repair); 0 on the fourth, built on the tile's final views with the placer's write-bus buffers set back into their pins' box (setup -2,955.2 ps before repair, which had not ended); 48 on the fifth, built on the rebuilt tile's tree-stage views, whose repair and its incremental routes ran with congestion allowed and had not reached the full route after them when the session stopped; 13 on the seventh, on the final views of the same tile, and 14 in the full route after its repair, which now ends in minutes (setup -5,015.9 ps after repair, from nets of the north strip detoured to several times their pins' box); 0 on the eighth, with the north strip at 36 um, before and after repair (setup -3,311.0 ps after repair, from nets detoured round the spine beside the hub); 0 on the ninth, with a tenth of M3 and nothing above held back (setup -1,332.7 ps after repair, 57 nets detoured against 383) | `runs/top_route.rst`, `runs/top_final.rst`, `runs/top_ring.rst`, `runs/tile_pins.rst`, `runs/top_band.rst`, `runs/top_repair.rst`, `runs/top_strip.rst` |
| Top detailed route | no marker | 24,764 router markers after two passes, stopped there; 6,408 after nine passes of the second route, stopped there; 20,084 after pass 3 of the seventh top, stopped there, 19,526 of sign-off's 20,110 in the north strip; 208 after pass 16 of the eighth top (about 250 from pass 20 to 30, where it was stopped), its final database built on pass 16, where sign-off's routing group reads 208, 200 of them end-of-line keep-outs at the tiles' north and south pins; 248 after pass 16 of the ninth top, stopped during pass 17 for the session's sign-off runs, 206 of sign-off's 248 at the tiles' pins and 12 shorts in the hub's spine crossing; tenth top 26 markers after pass 24 with the tile's pin-end wires cut back in its abstract, 117 after the ECO's new route, all in the hub's channel; eleventh top (clean rebuild) 588 after pass 15, 579 after pass 16, and 316 after pass 16 with the wake bus in the hub | `runs/top_final.rst`, `runs/top_ring.rst`, `runs/top_repair.rst`, `runs/top_strip.rst`, `runs/top_eco.rst`, `runs/top_clean.rst` |
| Clock insertion over both levels | about 200 ps | tile 236.0 ps mean at SS with its port's driving cell (191 ps from its pin); top registers 508.1 ps mean, tile registers 505 to 537 ps with the final views (503.6 and 500 to 532 in run F); third top 515.3 ps mean, tiles 515.5 to 539.9 ps; seventh top, tiles' registers 502.6 to 534.1 ps; eighth top, clk 501.1 ps mean, tiles' registers 496.2 to 530.4 ps | `runs/tile_final.rst`, `runs/top_final.rst`, `runs/top_clock.rst`, `runs/tile_pins.rst`, `runs/top_repair.rst`, `runs/top_strip.rst` |
| Setup and hold in shift and capture, top | slack >= 0 | shift setup +2,079.4 ps at SS, capture hold +6.9 ps at FF, placement parasitics; eighth top in sign-off, shift setup -230.5 ps at SS (+285.5 at TT), hold -416.3 to -458.6 ps, capture setup -303.0 ps at SS, hold -479.3 to -501.9 ps; ninth top, setup met in both, hold -1.7 to -25.3 ps on a few scan inputs | `runs/top_clock.rst` run F, `runs/top_strip.rst` |
| Cells a tile | about 24,000 (estimate) | 41,933 in the final tile (33,758 at the first synthesis at ENTRIES 10) | `runs/tile_final.rst`, `runs/synthesis_entries.rst` |
| Cells in the top | about 13,000 (estimate) | 16,552 at synthesis, with the grant merge | `runs/flat_place_t3.rst` |
| Tile utilisation, square | 52% | 52.0% at the floorplan (96.12 um side), 62.4% in the final tile; 52.5% for the repaired RTL at the same side, frozen with the outline, 63.1% at its global route | `runs/tile_place_t3.rst`, `runs/tile_final.rst`, `runs/rtl_repair.rst` |
| Block outline | 2:1 | 232.24 x 464.48 um, (2t + 40) x (4t + 80) for t = 96.12 um, frozen | `runs/top_route.rst`, specification section 13 |
| Channels | at most 12 um | spine 11.83 um, row channels 11.98 um; eighth top, spine 11.826 um, row channels 7.992, 11.976 and 7.992 um | `flow/check_floorplan.tcl` on the placed databases of 6be20ac, `runs/flat_place_t3.rst`; on the eighth top's placement, `runs/top_strip.rst` |
| Tile pins on the top's tracks | all | 0 pins off track in either column | `flow/check_floorplan.tcl` on 6be20ac, `runs/flat_place_t3.rst` |
| SLVT share | under 25% of cells | tile 23.92%, top 10.53%, whole block 23.01% in the final databases | `make check-cells`, `runs/top_final.rst` |
| Hold buffers | under 8% of cell area | tile 0.87%, top 4.64%, whole block 1.15% in the final databases | `make check-cells`, `runs/top_final.rst` |
| Shift group share | at most 30% of flops | 26.5% largest (group 0, 6,235 of 23,521 flops) | `doc/scan_map.rst`, `runs/scan.rst` |
| Scan chains, every chain shifted | each chain its length | tile 4 of 4 and top 16 of 16 on the final netlists (1,657 shift cycles) | `runs/top_final.rst` |
| No control output unknown after reset | none | 0 unknown of 144 samples, RTL, placed and final netlists | `runs/scan.rst`, `runs/top_final.rst` |
| Static IR drop, tile | 0.5% | 0.36% in func, 0.16% in shift; 0.315% in func on the tile on the moved pins | `runs/ir.rst`, `runs/tile_pins.rst` |
| Static IR drop, top | 1.85% | 3.35% VDD and 3.45% VSS in func, 2.24% and 2.34% in shift, at the north strip's east end; seventh top 2.99% VDD and 2.73% VSS in func, 1.39% and 1.07% in shift, which passes; eighth top 2.57% VDD and 2.51% VSS in func, in the spine beside the hub, 0.91% and 1.04% in shift, which passes; ninth top 1.11% VDD and 1.24% VSS in func and 0.75% in shift, which pass; tenth top 1.27% in func and 0.80% in shift, which pass | `runs/top_final.rst`, `runs/top_repair.rst`, `runs/top_strip.rst`, `runs/top_eco.rst` |

## RTL freeze

The RTL is frozen as of commit 6da1708, which mends three faults that the
bench's runs now show on the RTL before it (each fails there and passes
on the repaired RTL, `runs/rtl_repair.rst`):

- A source that was already ready took the vector of a later broadcast or
  history record of its tag, so a miss of that later producer's load made
  it not ready again. A load could issue twice, ready ops were held back
  until a load's wakeup, and an op could wait for ever. The tile's source
  snoop and the dispatch and allocation snoops now leave a ready source
  as it is; only a kill of its own vector or a `load_wake` changes it.
- `ring_out_data` carried the input word on idle ring cycles instead of
  zero.
- A core reset cleared the counter handshake's hold register outside the
  handshake and answered no request, so the ring's copies could be torn
  or kept stale through a long reset. The core now answers every request,
  in reset too, and changes the hold register only with its acknowledge;
  the ring copies nothing on its first transfer after its own reset.

Any later RTL change needs a reason from a report, a review finding or a
failing test. The outline that follows from the tile side at 52%
utilisation and the 2:1 rectangle is given below.

| Item | Value |
|---|---|
| tile side t | 96.12 um (core 95.04 um, 352 rows) |
| block | (2t + 40) x (4t + 80) um |
| die width | 232.24 um |
| die height | 464.48 um |
| die area | 107,870.8 um2 |

## Closed and open

Closed: the specification and interface (`doc/`), the review table, the two
Murphi models (`make model`), the RTL of both levels at ENTRIES = 10, the
self-checking bench (twelve runs, a cycle-exact model, and a shift run for
power outside the list) with full line and branch coverage and mutants
caught at 93% (28 of 30) and 70% in control logic (14 of 20) on the
repaired RTL, each survivor answered or explained in
`runs/bench_mutants.rst`, the counter crossing's simulation with wire
delays, the constraints of every mode
at both levels, the floorplan and scan targets on the placed databases, the
shift-group and chain maps, the scan shift simulation and the four-state
reset simulation, and, on the RTL and tile budgets before the repair, the
tile's tree, route, final database, GDS, views and
whole sign-off run, the tile's IR drop in both modes with its maps, the
top's global route free of overflow with the tile's floorplan views, and
the top's first full pass to a final database, GDS and whole sign-off run
with the scan shift, reset, floorplan, SLVT and hold-buffer checks passing
on both final databases.

Open, each with its figure in `signoff/pending`:

- The wakeup-select loop, the write-cycle snoop and the miss kill. Three
  well-founded attempts were made (ENTRIES 10 with the designed floorplan,
  the tile's restructuring, then hierarchical synthesis, the blocking term
  split by source tile and the grant merged along the spine). The best loop
  is -418.1 ps at placement. The compare and request update inside the tile
  alone take about twice their budget, and the request crossing of four tile
  rows about twice its own, so the plan's one-cycle loop does not close at
  this clock with these cells and wires.
- The tile's hold and slew. The tile rebuilt with its pins out of the
  strap columns routed to three markers, all against the ring's own
  keep-out, and passes sign-off's routing, DRC and LVS
  (`runs/tile_pins.rst`); two shift paths miss hold at FF by 3.0 and
  0.04 ps, and 9 clock pins and 30 signal pins exceed their slew limits.
  The ECO stage (`make tile-eco`, `runs/tile_eco.rst`) mends the scan
  inputs' hold, the clock slew and all but one signal pin. Its fourth run
  ended with 8 M2 shorts at new cells' pins; it now also routes again the
  147 nets whose wires cross those pins and reads its constraints again
  on the route's parasitics, and its sixth run ends with 5 markers, all
  between a wire and the edge ring's keep-out, which the final database
  does not hold. The final stage reads it: hold +0.4 ps at FF and
  -380.5 ps setup at SS in its own report (section 6 of that record). The
  committed tile flow no longer rebuilds the final tiles of
  `runs/tile_final.rst` and `runs/top_ring.rst` exactly.
- The top's first full pass (`runs/top_final.rst`): its global route
  overflowed by 2,722 once the tile's final views left the top no margin
  inside the tiles' pin edges, its detailed route was stopped after two
  passes (24,764 markers), and no repair ran after global route. Its
  sign-off misses are listed in `signoff/pending`. The second route, on
  the kept ring, overflowed by 261 at the west and east strips' north ends
  and the spine's crossings of the channels, and its detailed route was
  stopped at 6,408 markers after nine passes. In the first pass two
  thirds of the markers stood in the north strip, most of them beside
  multi-input cells (AO221x1 about nine a cell) (`runs/top_ring.rst`).
  The third top has the tile's swap and spacing and repairs after global
  route whatever the overflow; its route ended without overflow, but with
  140 write-bus nets into row 0 detoured, 1,425 tile pins over the slew
  limit that the tile's views do not carry, and -4,118.7 ps after repair.
  The global route now holds the design to the cells' slew limit before
  repair; its run with that limit was stopped unfinished after 1 hour 45
  minutes of repair, which reroutes the detoured nets for every repeater
  (`runs/tile_pins.rst`). The detours came from the timing-driven
  placer's own buffers, which join no fence and were pushed out of the
  fenced north strip into the strips and the spine beside row 0. Set back
  into the box of the pins they join, they drive 1,076 of row 0's 1,256
  write-bus pins from the north strip (790 before), and the fourth top's
  route ended without overflow, at -2,955.2 ps before repair
  (`runs/top_band.rst`). Repair after the route was slow on the top
  because the repair's incremental routes ran with congestion forbidden,
  which makes the router reroute every net across an overflowing gcell
  after each update; they now allow it, and a full route of the repaired
  netlist follows where congestion is left (`runs/top_repair.rst`). The
  fifth top, on the rebuilt tile's tree-stage views, overflows by 48 after
  its global route, and has no detailed route. In the sixth, hold repair
  on the route's parasitics reran the router over the whole grid for each
  buffer; slew is now repaired from placement on and hold after the
  route on the placement's estimate, and the seventh top's repair after
  its route took under three minutes. Its route overflows by 14 after
  repair and reads -5,015.9 ps, since nets of the north strip are
  detoured to several times their pins' box (113 fF for a box of 55 um,
  over 1 ns of wire), which the placement's estimate, on which slew is
  repaired, does not see. The eighth top gave the north strip 8 um from
  the two channels beside the hub's (`runs/top_strip.rst`): its route
  ends without overflow, its detailed route came down to 208 markers, and
  sign-off reads -3,179.5 ps, 4 LVS shorts and 2 DRC markers. Its worst
  paths now cross the spine beside the hub, which carries about 540
  nets where every vertical layer is full, and the router detours loop,
  merge and clock nets round it; the tiles' clock pins, reached that
  way, arrive up to 0.33 ns late, which gives the hold misses of about
  0.45 ns at the tiles' inputs. The ninth top, the same tree with a tenth
  of M3 and nothing above held back in the global route, detours 57 nets
  instead of 383 and reads -1,263.9 ps in sign-off, hold -25.3 ps and IR
  drop that passes; its detailed route was stopped after pass 16 at 248
  markers, with 12 shorts in the hub's spine crossing.
  The tenth top, with the tile's pin-end wires cut back in its abstract,
  routed to 26 markers; after the ECO stage's repairs and new route it
  ends at 117, with -1,161.4 ps in sign-off (`runs/top_eco.rst`). An ECO
  route that keeps the unchanged nets' wires now runs
  (`TOP_ECO_ROUTE=kept`), but on the tenth top it rerouted 2,946 nets
  through a spine left full by the first route and stood at 2,734
  markers after 12 passes (`runs/top_eco_kept.rst`), so the whole
  reroute stays the default and the ECO costs a second detailed route.
- The top rebuilt from a clean checkout (the eleventh top,
  `runs/top_clean.rst`) repeats itself exactly through its global route
  (-934.2 ps after repair, overflow 0), but its detailed route stood at
  588 markers after pass 15 and 579 after pass 16, against the tenth
  top's 68, nearly all of them in the first 3 um of the spine north of
  the hub's channel. The cause of the difference from the tenth top was
  not found. Two trials were not taken: the wake bus's delay queues
  fenced into the hub (which had pushed them into the spine beside it)
  halved the markers (316 after pass 16) but read 94 ps worse setup
  and 234 ps worse hold at global route; spreading the crossing's cells
  along the spine before the global route cost about 1 ns in detours.
  The markers of both routes crowd the same band, under the supply
  grid's M8 strap and beside its via stacks.
- The top's whole sign-off run completed on the seventh top (51 minutes,
  14.1 GB for sign-off's own process); the first two attempts, on the
  first full pass, were stopped by the kernel's out-of-memory killer at
  37.3 and 47.9 GB. Both configurations, func and shift, then ran whole
  on the eighth top, side by side, in 52 and 53 minutes; both end SIGNOFF
  OPEN, and their open groups are in `signoff/pending` and
  `runs/top_strip.rst`. Both ran whole on the tenth top too, after the
  ECO stage (`runs/top_eco.rst`).
- Flat timing of the first full pass's final netlists over both levels
  ran for func at SS, TT and FF (31, 52 and 54 minutes; `runs/top_final.rst`);
  shift and capture have not completed at any corner, since a shift run
  holds 16 to 17.5 GB and two of them left the machine 3 GB. The script
  now runs on the threads it is given and searches each class once; on
  placement netlists with propagated clocks it took 9 min 18 s against
  17 min 39 s, with the same figures (`runs/flat_speed.rst`). On the
  seventh top's final netlists func at SS took 8 minutes; shift at SS was
  stopped after 78 minutes without a result (`runs/top_repair.rst`). The
  loop, snoop and kill are now searched in func only, since their
  filtered searches in shift and capture did not end; on the ninth top's
  final netlists func ran at SS, TT and FF and shift and capture at SS,
  TT and FF (`runs/top_strip.rst`, `runs/top_eco.rst`); on the tenth top's
  func ran at SS, TT and FF.
- Clock insertion over both levels: about 510 ps against about 200 ps. The
  tile's own tree takes about 217 ps of it.
- The tiles' scan inputs of tiles 0 to 3 differ from the synthesised
  netlist in the equivalence checks, since the top's flops now lead the
  chains; a pass-through scan_out in the tile's RTL would remove the need.
  The pending rows cover only the checks' `macros` items and, in the
  RTL-to-netlist check, the `registers` item, whose 20 undecided registers
  (`u_allocate.pick`, `u_dispatch.tile_free_count`) were read on the
  repaired RTL's placement with the tile's floorplan views
  (`runs/rtl_repair.rst`). Both checks have not yet run on final netlists
  of the repaired RTL.
- `ring_node` stands in the west strip beside row 0 in the 28 um strip's
  placement, not at mid-height as the specification places it.

## Building and testing

The project needs the installed tools it names: `signoff` (the project's
sign-off command), OpenROAD and ORFS with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, and rumur for `make model` (Debian
package `rumur`).

| Command | What it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, coverage and mutants; the tile through global placement; the top's synthesis against the tile's floorplan views; the early checks; the floorplan check; the tile's scan map and shift simulation; the reset simulation; the crossing simulation and its bad cases; the bench on a bad ring node; the tile abstract's script on a stray ring wire |
| `make bench` | the bench on the RTL through `signoff` |
| `make bench-bad` | the bench's run `+test=random +seed=1` in Verilator, which must pass on the RTL and fail on a ring node whose threshold resets to 3 (`tests/cases/threshold_reset_low.py`) |
| `make tile-abstract-bad` | the tile abstract's script (`scripts/tile_abstract.py`) must pass a small abstract whose ring wires lie in its pins' lanes, cut back the wires that end beside a neighbouring M5 pin's inner end, and refuse an abstract with a stray M2 wire |
| `make model` | the Murphi models (outside CI, about 2 minutes) |
| `make tile-timing`, `make top-timing`, `make flat-timing` | both levels through placement, and flat timing over both |
| `make tile-cts`, `tile-grt`, `tile-route`, `tile-eco`, `tile-reroute`, `tile-final`, `tile-views` | the tile's tree, routing, hold, slew and clock-slew ECO on the routed database, a new route of the nets at the ECO route's last markers, final database and GDS, and its views from the final database |
| `make top-cts`, `top-route-global`, `top-route`, `top-eco`, `top-final` | the top's tree, routing (stopped while the global route overflows), the ECO on the routed top (slew, setup and hold repair on the route's wires, then a new route of the whole netlist, or of the changed nets with the other wires kept when `TOP_ECO_ROUTE=kept`), final database with its SPEF, GDS and layout picture |
| `make check-floorplan`, `make check-cells` | the floorplan, scan, SLVT and hold-buffer targets |
| `make scan-map`, `make scan-sim`, `make reset-sim`, `make reset-sim-netlist` | the shift-group and chain maps (`doc/scan_map.rst`), the shift simulation of every chain, and the four-state reset simulation, which also reads every register through the ring after power-up |
| `make crossing-sim`, `make crossing-sim-bad` | `ring_node` alone in Icarus with a wire delay of 50 to 1,050 ps on each bit of the counter handshake's hold register, the first core reset edge swept across the ring's copy edge; every snapshot must be zero or the counters and every read at most 18 ring cycles old; the bad target must fail five broken copies of the handshake |
| `make ir-maps` | the IR drop maps of both nets, both levels and both modes from the sign-off runs' node voltages |
| `make signoff` | every level to GDS, both sign-off configurations of each level, the IR maps, flat timing of the final netlists in every mode and corner, and the checks above; the tile's two sign-off runs go beside the top's build, and the top's two beside flat timing, with their logs in `build/signoff_logs`; not yet run whole as one target to its end: the first full pass ran its parts by hand (`runs/top_final.rst`), and the rebuilds from a clean checkout reached the top's detailed route within a session (`runs/top_clean.rst`) |

`runs/signoff.csv` holds the figures of the whole sign-off runs made with
`signoff run --record`, which writes it; it is not edited by hand.

`build/` is the output folder. Every stage keeps a content stamp beside its
database and reruns only when its inputs' content changes. The tile's views
for the top come from its final database, so `make top-timing` routes the
tile first; CI synthesises the top against the tile's floorplan views
instead.
