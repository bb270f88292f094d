====================================
Crookston-IQ scheduler specification
====================================

.. sectnum::
   :suffix: .

Design
======

Crookston-IQ is the unified integer issue scheduler of one core. Rename
dispatches up to four micro-ops a cycle over a valid/credit link. The scheduler
holds them in 80 entries spread over eight identical tiles of ten, wakes
their sources from six broadcast tags, and sends the oldest ready micro-op of
each of four issue ports to the register file. Dependents of a load are woken
on an assumed L1 hit and are cancelled and re-armed when the load misses or
meets a bank conflict.

The block is built on ASAP7 in two levels. The tile (``iq_tile``) is hardened
once and placed eight times. The top (``crookston_iq``) allocates entries,
returns credits, merges the issue ports, reserves the write-back buses, runs
load speculation and holds the register ring and the clock and reset control.
There are no memory macros, and every entry is held in flip-flops behind clock
gates. The ports, registers and every rule that verification needs are given
in the interface specification (``doc/interface.rst``).

The main figures are listed below.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Core clock ``clk``              1.111 ns (0.9 GHz) at SS, 0.63 V, 100 C
Timing margins                  5% OCV, uncertainty 35 ps setup and 8 ps hold
Ring clock ``ring_clk``         10 ns (100 MHz), asynchronous to ``clk``
Scan clocks ``scan_clk_0..3``   4 ns (250 MHz)
Entries                         8 tiles x ``IQ_ENTRIES`` (10) = 80
Dispatch and issue width        4 micro-ops a cycle each
Micro-op                        110 bits
Tag and ROB index               9 bits each
Broadcast buses                 6 (four issue ports, two load results)
Speculative load slots          12 (two pipes x six)
Dispatch to issue port          4 cycles (limit 6)
Dependent one-cycle chain       one issue a cycle
Cells                           42,819 a tile at ``IQ_ENTRIES`` = 12,
                                about 13,000 planned for the top
Tile side and block             from the synthesis at ``IQ_ENTRIES`` = 10
                                (section 13.6)
Layers                          tile M1 to M6, top M1 to M7, power M8 and M9
==============================  ==============================================

``IQ_ENTRIES`` is one package parameter, and every width in the RTL is derived
from it. The architecture accepts 10 to 14. The synthesis of the tile at 12
entries gave 42,819 cells (3,348 flops, 5,168 um2 of cell area) against the
planned 24,000, so ``IQ_ENTRIES`` is set to 10, the value within that range
nearest the plan. The block then holds 80 entries, and the global entry index
is 7 bits (0 to 79). The floorplan is derived from the synthesized area
(section 13.6).

The testbench reports three figures, which the locked limits hold against the
targets below.

======================  =====================================================  ======
Figure                  Definition                                             Target
======================  =====================================================  ======
``issue_rate``          micro-ops issued a cycle over the steady window of     >= 4
                        the workload
``chain_interval``      cycles between issues of a dependent one-cycle chain   <= 1
``ready_issue_cycles``  most cycles from the dispatch cycle to the issue       <= 6
                        cycle of an op whose sources are ready and which no
                        older op or reservation holds back
======================  =====================================================  ======

Micro-op
========

The scheduler reads the fields below and carries the remaining 57 bits
(opcode, immediate, flags) unread. Bit positions are given in the interface
specification.

=================  =====  ========================================================
Field              Bits   Use
=================  =====  ========================================================
``src0..2``        3 x 9  source tags
``src_ready``      3      source ready at dispatch, by the readiness rule of rename
``dest``           9      destination tag, broadcast when ``dest_valid`` is set
``dest_valid``     1      op writes ``dest``
``rob``            9      ROB index with wrap bit, for flush
``port``           2      issue port, fixed at dispatch
``lat``            2      0 one-cycle, 1 two-cycle, 2 three-cycle, 3 load
=================  =====  ========================================================

Loads issue on ports 2 and 3 only. Fixing the port at dispatch lets every port
run its own oldest-first select with no arbitration between ports, as in
section 4.2 of *A Dual-Port Issue Queue and Its Performance Optimization*.

Pipeline
========

An op whose sources are ready takes the cycles below. Cycle 0 is the cycle in
which it is valid on the dispatch link.

=====  =====  ====================  ===========================================
Cycle  Stage  Place                 Work
=====  =====  ====================  ===========================================
0      DI     north strip           Sources are compared with the broadcast
                                    history, and the dispatch registers capture
                                    the op. A flush in the cycle drops younger
                                    ops.
1      AL     north strip, tiles    The op takes a pre-picked free entry and
                                    travels down both tile columns on the write
                                    bus. The entry compares its sources with
                                    the broadcasts of the cycle and is written
                                    at the end of it.
2      SEL    tiles, spine, hub     The select and wakeup loop grants the op
                                    and broadcasts its destination.
3      RD     tiles, hub, south     The registered grant ORs the payload into
                                    the column's payload chain. Kills and the
                                    registered flush suppress the issue.
4      out    south strip           The issue registers drive ``issue_*``.
=====  =====  ====================  ===========================================

An op granted in cycle N is valid on its issue port in cycle N + 2. An op
therefore appears four cycles after it enters, against a limit of six. The two
spare cycles are kept for a register stage that placement may call for.

An entry of a one-cycle op with no load dependence is freed at the end of its
grant cycle, and its payload is read in the next. This is safe because the
entry cannot be written again before its credit has gone to rename and come
back with a new op, which takes at least seven cycles.

Units
=====

The tile holds the following units, hardest first.

=================  ============================================================
Unit               Content
=================  ============================================================
``tile_wakeup``    10 x 3 sources x 6 tag comparators, write-cycle snoop,
                   source-ready flops, load-dependence vectors, kill and clear
``tile_select``    age rows (10 x 80), port copy (80 x 2), request flops,
                   per-port oldest-ready grant
``tile_entry``     valid, issued, own-slot and pending state, flush compare,
                   free report
``tile_payload``   10 x 110 payload flops behind one clock gate an entry,
                   registered grant, four-port read into the payload chain,
                   write-bus feed-through
=================  ============================================================

The top holds the following units. The place is that of section 13, and the
group clock is that of section 11.

==================  ====================================================  ============  ================
Unit                Content                                               Place         Clock
==================  ====================================================  ============  ================
``dispatch``        dispatch registers, broadcast history and snoop,      north strip   ``gclk[0]``
                    pending count, credit return
``allocate``        free vector, four pre-picked free entries, head of    north strip   ``gclk[1]``
                    the write bus
``grant_merge``     OR of two grant records, seven instances: one in      spine, hub    none
                    each row, one between row 1 or row 2 and the hub,
                    and the last in the hub
``wake_bus``        delay pipeline, bus drivers, load-result registers,   hub           ``gclk[2]``
                    RD registers, history feed
``reserve``         broadcast-slot reservation, four ports by four slots  hub           ``gclk[2]``
``load_spec``       load phase, status decode, miss counter,              hub, east     ``gclk[3]``
                    speculation decision                                  strip
``issue_out``       merge of the two columns' payload, cancel, issue      south strip   ``gclk[1]``
                    registers
``event_counters``  issue, miss, flush and cancel counters                west strip    ``gclk[3]``
``ring_node``       ring protocol, registers, toggle handshake with the   west strip    ``rclk``, core
                    core                                                                side ``gclk[3]``
``clock_ctrl``      group clock muxes, reset synchronisers                west strip    none
==================  ====================================================  ============  ================

Clock gates, clock muxes and synchronisers are instantiated through the
wrappers ``clock_gate``, ``clock_mux`` and ``sync_2ff``.

Select and wakeup loop
======================

The loop is one cycle by architecture and closes through both levels. Each
entry keeps a request flop, set at the end of a cycle when the entry will be
valid, not issued, and ready in all three sources in the next. The request
bits of all 80 entries leave each tile on its spine edge and return to every
tile as ``req_all``.

Each entry keeps an age row of 80 bits, one for every entry, set when that
entry is older and has the same port. An entry wins its port when it requests
and no entry in its age row requests. The winner is granted only when the
broadcast slot that it needs is free (section 6) and the registered flush
does not kill it. Otherwise the port grants nothing in that cycle, and no
younger op is taken in its place. A blocked op keeps its priority while the
reservations made before it drain, which takes at most four cycles. The age
row follows the age flags of section 3 of *A Dual-Port Issue Queue and Its
Performance Optimization*.

The tile works the select out per port. From its request flops it finds its
oldest local requester of each port. Every younger requester of that port
holds all the row bits of the oldest one, so the AND of the age rows of the
port's local requesters is the oldest requester's row. It is formed from
flops, ready before ``req_all`` arrives, and the port's grant is that row
ANDed with ``req_all`` and reduced. The result equals the per-entry form and
is two to three gate levels shorter on the ``req_all`` path. The reduction is
split by source tile into eight terms of ten bits. The last gate, which takes
the eight terms and the candidate's slot and flush check, is repeated for
each group of its loads (``grant_valid``, the entry grants and each half of
the grant record), so no fanout tree stands between ``req_all`` and the
pins. The tile picks its own columns of the age rows by ``tile_id``, a static
strap tied at the top to the tile number, which keeps that selection off
every timed path.

Every tile holds a copy of the port of all 80 entries, written from the write
bus, which every tile sees. When entry i is written, bit j of its row is taken
from the port copy, because every entry already present is older. An entry
written in the same cycle counts as older when its dispatch slot is lower.
Column j is cleared in every row when entry j is written. An invalid entry's
bit does no harm because that entry never requests.

The winner's grant record (destination, destination valid, latency class,
vector and ROB index, 33 bits) is ORed over the tile's entries and along the
spine into the hub. At most one entry of all 80 wins a port, so the OR is the
winner's record. The hub drives each port bus from the live record of a
one-cycle op or from the queued record whose slot has come. The two never
meet because the reservation gives each slot to one op. The buses return to
all 80 entries' comparators, which update the source-ready flops and the next
request flops before the end of the cycle.

A source compares its tag with the six buses every cycle. A match sets it
ready and loads the bus's vector (the load-result buses carry none). The
cycle's hit clears are then removed from the vector, and a source whose
vector holds a killed slot is set not ready.

In the cycle in which an entry is written, its sources come from the write
bus. Each write slot's three sources are compared and tested for a kill once
in every tile, beside the held sources, and the entry being written takes
the result of its slot. ``tile_wakeup`` decodes the entry number of each
write slot against its own entries for this choice, with the entry numbers
formed from ``tile_id``, so the decode runs beside the compare and not ahead
of it. The request flops take no reset of their own, because the request is
formed low while the reset is asserted.

The broadcast timing of each class is listed below. A dependent can be
granted in the cycle after the broadcast.

=============================  ======================  ========================
Producer granted in cycle N    Broadcast               Earliest dependent grant
=============================  ======================  ========================
one-cycle (``lat`` 0)          N, live from the loop   N + 1
two-cycle (``lat`` 1)          N + 1, queued           N + 2
three-cycle (``lat`` 2)        N + 2, queued           N + 3
speculative load               N + 3, or N + 4 when    N + 4, or N + 5
                               shifted
non-speculative load           none                    two cycles after its
                                                       ``load_wake``
=============================  ======================  ========================

A ``load_wake`` in cycle W is registered and broadcast on its load bus in
W + 1 with an empty vector.

Wakeup at dispatch
------------------

Rename sets ``src_ready`` from its own table, which shows a non-load's
destination from the cycle after the op is on ``issue_*``, and a load's from
the cycle after its hit status or its ``load_wake``. A non-load producer of
class ``lat`` granted in N broadcasts in N + ``lat`` and is ready in rename
from N + 3. A consumer that is not ready at dispatch was therefore dispatched
in N + 2 at the latest, at most two cycles after the broadcast. A speculative
load broadcasts in N + 3 or N + 4 and is ready in rename from N + 6, the
cycle after its hit status, so its consumer too is dispatched at most two
cycles after the broadcast.

``dispatch`` therefore keeps two records, the registered port broadcasts of
the two cycles before the dispatch cycle, each holding valid, tag and vector
for the four port buses. The newer record is the registered broadcast held in
``wake_bus``, and the older one is kept in ``dispatch``. In DI the incoming
sources are compared with both records. In AL they are compared with the
record of the dispatch cycle itself, and the broadcast of the AL cycle is
caught by the entry being written, in its own comparators.

A record is dropped by the destination of an op on the link in its cycle and
by a kill of a slot in its vector. The hit clear acts on records as on
entries. A source that names the destination of an older op in its own
dispatch group ignores the records, which belong to the tag's previous owner.
Records carry no ROB index. A flushed producer's record needs no drop,
because its tag is named again only as the destination of a later op, which
drops the record, and ``wake_bus`` holds back the queued broadcasts of ops
younger than the registered flush from the cycle after the flush.

The DI registers capture a history match without the load status of their
cycle. That status is applied to them in AL, from registered copies of the
kill and clear vectors, which keeps the late status off the dispatch snoop.
The record being written takes the status of its own cycle, and the entry
being written takes that of the AL cycle.

The load-result buses need no history, because rename shows a ``load_wake``
destination from the cycle after the wakeup and the entry being written
catches the broadcast that follows it.

Write-back reservation
======================

Each result follows its broadcast by a fixed distance, so one broadcast a
cycle on a port bus also means one result a cycle on its write-back bus.
``reserve`` keeps, for each port, the slots that earlier grants hold from the
current cycle on (two on ports 0 and 1, three on port 2 and four on port 3)
and tells the tiles which slots are free, one bit for each port and latency
class. A granted op needs the slot listed below. Every grant reserves it,
loads included whether speculative or not, and keeps it when a kill or a flush
removes the op afterwards. The reservation follows the result-bus scoreboard
of section 3 of *A Dual-Port Issue Queue and Its Performance Optimization*.

=========================  ===================================================
Op granted in cycle N      Slot
=========================  ===================================================
``lat`` 0                  N
``lat`` 1                  N + 1
``lat`` 2                  N + 2
load on port 2             N + 3 on bus 2
load on port 3             N + 3 on bus 3 if port 2 granted no load in N and
                           that slot is free, otherwise N + 4
=========================  ===================================================

A slot reserved by an earlier grant always wins, because a port grants once a
cycle and two ops of one port never want one slot in the same cycle. A
one-cycle op whose slot an older multi-cycle op holds waits with its port
idle.

No earlier grant of port 2 reaches N + 3, and none of port 3 reaches N + 4,
so a load is never blocked and the tiles see its slot as free. The hub decides
the shift after the grants of the cycle, outside the loop, and a port 2 load
that a kill cancels in its grant cycle still counts for it.
``issue_load_shift`` is set with every port 3 load that took slot N + 4,
speculative or not. When two loads issue together the second one's
dependents wake a cycle late, so that a bank
conflict between them costs no replay. This is the schedule shifting of
section 5 of *Cost-Effective Speculative Scheduling in High Performance
Processors*, and it lets the two pipes take a load every cycle.

Load-hit speculation
====================

Slots and vectors
-----------------

A load granted in cycle N on pipe j (port 2 + j) takes speculative slot
(j, N mod 6), which is bit 6j + (N mod 6) of a twelve-bit vector. Its status
arrives in N + 5, and the slot is taken again in N + 6 at the earliest, so a
slot changes hands one cycle after its status has acted.

Every source holds a twelve-bit load-dependence vector. A broadcast carries
its producer's vector, plus the producer's own slot if it is a speculative
load, and a source woken by it keeps that vector. An entry's vector is the OR
of its sources' vectors. An issued entry stays valid, and holds its credit,
until its vector is clear and, for a load, until its own status has arrived.

Kill and clear
--------------

The slot that a status belongs to is fixed by time. A status of pipe j in
cycle M belongs to slot (j, (M - 5) mod 6), which ``load_spec`` takes from its
phase register rotated back, so no record of the grants is kept. A pipe that
issued no load in M - 3 must therefore report 00. The status is decoded at
the east edge into a twelve-bit clear vector (hits) and a twelve-bit kill
vector (misses and conflicts), and both act in the cycle in which the status
arrives. ``issue_out`` takes ``load_status`` and the registered slot
directly, so that only the status bits are late at the issue registers.

A hit clears its slot bit everywhere. A miss or conflict kills its slot
everywhere a vector is held. A source whose vector holds the slot is set not
ready, and an issued entry whose vector holds it is re-armed to unissued. The
kill reaches the held vectors of entries, RD, the queued broadcasts and the
history records. It also acts on the vectors written in its own cycle: the
vectors arriving on the cycle's broadcasts, the grants being registered, the
history record being written and the DI capture of a history match, to which
it is applied in AL (section 5.1). The load speculation model found this rule
(decision M1 of the protocol models). Grants of the cycle and of the cycle
before are kept off the issue ports, so no op that depends on a missed load
reaches an issue port before that load's ``load_wake`` has been broadcast.

A conflict is handled as a miss, because the load pipeline retries the load
itself and sends its ``load_wake``. A conflict between the two loads of one
cycle, which the shift absorbs, is reported as a hit. The load itself is done
at its status, whatever the value, and is never re-issued by the scheduler.

Miss counter and pause
----------------------

A four-bit saturating miss counter adds one for every miss or conflict status
and subtracts one for every hit, so it moves by at most two a cycle. A load
is speculative when the counter, as registered at the start of its grant
cycle, is below the threshold ``SPEC_CTRL[3:0]`` (default 8). The decision is
taken once, at the grant, and travels with the load to ``issue_load_spec`` and
to its delay-pipeline record. A non-speculative load broadcasts nothing, and
its dependents wait for its ``load_wake``. This is the global counter of
section 6 of *Cost-Effective Speculative Scheduling in High Performance
Processors*, counted upward on misses in steps of one and compared with a
threshold from the ring.

Flush
=====

A flush in cycle F kills every op younger than ``flush_rob`` that was on the
dispatch link in cycle F or earlier. Ops on the link from F + 1 on are never
killed by it, although their ROB indices are younger, because they are the
first ops of the correct path. The boundary is drawn as follows:

* An op on the link in F is dropped at the DI capture, by the flush input of
  the same cycle.
* The flush is registered at the end of F. In F + 1 each tile compares its own
  entries, and the killed entries are freed and cannot be granted. This
  reaches the ops that were in AL in F, which were written at its end.
* In F + 1 the RD registers and the queued broadcasts drop what the flush
  kills. An op granted in F therefore never reaches its issue port. The
  history records are not flushed (section 5.1).
* An op granted in F - 1 is issued in F + 1 before the flush can act, and the
  core discards it by its ROB index. No killed op appears from F + 2 on.

No broadcast of a killed op is driven from F + 1 on, so rename may give the
tags of killed ops to ops on the link from F + 1 on. A flush does not release
reserved slots, because older ops still in flight keep theirs. The flush
follows the wrong-path flush of section 3.1 of *An In-Depth Analysis of the
e500 Core*.

Credits
=======

Rename's credit counter is zero after reset. Each valid dispatch slot uses one
credit, and the scheduler returns credits on ``disp_credit`` at up to four a
cycle. Every freed entry, every killed entry and every op dropped at the DI
capture adds one to a pending count in ``dispatch``. The free reports are
counted per tile in a stage of their own and then summed into the pending
count, so a credit reaches ``disp_credit`` four cycles after its entry's free
report. The pending count starts at 80 after reset. Each cycle it sends the
lesser of itself and four when ``disp_link_up`` was high in the cycle before,
since ``disp_credit`` is registered from it. Credits can therefore arrive in
the first cycle in which ``disp_link_up`` is low, and rename counts them.
While ``disp_link_up`` is low, returned credits stay pending and none is lost. Each
entry's credit comes back exactly once. Dispatch held back by free entries
follows the completion-queue rule of section 3.2 of *An In-Depth Analysis of
the e500 Core*.

``disp_link_up`` tells the scheduler that rename is out of reset. It is
synchronous to ``clk`` and must be low whenever ``rst_n`` is low, because
rename is reset with the core and raises ``disp_link_up`` only after both are
out of reset. If it is high while ``rst_n`` is low, rename can keep its
credits through the core reset, or collect credits sent before the internal
reset took effect, while the pending count returns to 80, and it then holds
more credits than there are entries. If rename is in reset while
``disp_link_up`` is high, the credits sent to it are lost.

Register ring
=============

Configuration and counters sit on the chip's daisy-chained register ring,
which runs on ``ring_clk``. ``ring_node`` forwards every word one ring cycle
later and executes a read or write whose hop count has reached zero. Packets,
node behaviour and register fields are given in the interface specification.

The registers are held in the two domains below.

============  =======  =========  =================================
Register      Address  Held in    Crossing
============  =======  =========  =================================
ID            0x00     ring       none
SPEC_CTRL     0x01     ring       to ``clk`` within 16 ring cycles
MISS_LEVEL    0x02     ``clk``    snapshot to the ring
ISSUE_COUNT   0x03     ``clk``    snapshot to the ring
MISS_COUNT    0x04     ``clk``    snapshot to the ring
FLUSH_COUNT   0x05     ``clk``    snapshot to the ring
CANCEL_COUNT  0x06     ``clk``    snapshot to the ring
============  =======  =========  =================================

Both directions use a toggle handshake through ``sync_2ff`` wrappers. The
sending side holds its data in a register, toggles a request and does not
change the data until the toggle has been acknowledged, so every bit of one
transfer comes from one cycle of the sending clock. A transfer completes
about every four ring cycles, and a read returns a value at most 18 ring
cycles old.

The core answers every request, during a core reset too, when its answer
carries zero counters. Its acknowledge and its hold register take no reset.
The acknowledge follows the synchronised request, which the ring's reset
sets, and the hold register changes only in the cycle in which the
acknowledge toggles. The handshake therefore keeps its bound through a reset
of either domain. The first transfer after a ring reset copies nothing,
because the hold register may still hold its power-up state then.

Clocks, modes and test
======================

Modes
-----

The block runs in three modes, ``func``, ``shift`` and ``capture``, with the
clocks below.

=================  ================  ===================  =======  ==========
Clock              Port              func                 shift    capture
=================  ================  ===================  =======  ==========
core               ``clk``           1.111 ns             stopped  stopped
ring               ``ring_clk``      10 ns, asynchronous  stopped  stopped
scan group g       ``scan_clk_g``    stopped              4 ns,    4 ns,
                                                          rising   aligned
                                                          at g ns
=================  ================  ===================  =======  ==========

``test_mode`` is static in each mode and changes only while the clocks are
stopped, so the plain clock muxes need no glitch protection.
With ``scan_en`` low in ``capture``, every register runs as in ``func`` on
its group's scan clock, and the resets act directly through the bypassed
synchronisers, so the ports behave as in ``func`` at the 4 ns period, apart
from the refresh of the ring's copies of the core registers after a ring
reset (see Resets).

Group clocks
------------

``clock_ctrl`` has one clock mux for each shift group. ``gclk[g]`` carries
``clk`` when ``test_mode`` is low and ``scan_clk_g`` when it is high.
``rclk`` carries ``ring_clk`` or ``scan_clk_0``. The tiles ``u_tile_g`` and
``u_tile_(7-g)`` run on ``gclk[g]``. In ``func`` all four group clocks carry
``clk`` and are balanced as one tree, tile insertion included, near 200 ps.
Clock trees leave the muxes at the west edge, run east along the middle row
channel and then along the spine to the clock pins on each tile's spine edge.

Every clock gate takes ``scan_en`` on its test enable, because the payload
flops behind the gates must shift.

Shift groups
------------

Every flop toggles in shift, which is more current than the package takes on
one edge, so the four groups shift on edges a quarter period apart. Group g
holds the tiles ``u_tile_g`` and ``u_tile_(7-g)``, one in each half and each
column of the block, and a share of the top's registers. The flop counts
below are those of the scan-stitched placed netlists at ``IQ_ENTRIES`` = 10
(2,670 flops a tile and 2,161 in the top), as the scan chain and shift-group
map gives them.

=====  ==========================  ============================================  =====  =====
Group  Tiles                       Top registers                                 Flops  Share
=====  ==========================  ============================================  =====  =====
0      ``u_tile_0``, ``u_tile_7``  ``dispatch`` (784), ring side of              6,235  26.5%
                                   ``ring_node`` on ``rclk`` (107), reset
                                   synchronisers (4)
1      ``u_tile_1``, ``u_tile_6``  ``allocate`` (108), ``issue_out`` (447)       5,895  25.1%
2      ``u_tile_2``, ``u_tile_5``  ``wake_bus`` (541), ``reserve`` (11)          5,892  25.0%
3      ``u_tile_3``, ``u_tile_4``  ``load_spec`` (10), ``event_counters`` (74),  5,499  23.4%
                                   core side of ``ring_node`` (75)
=====  ==========================  ============================================  =====  =====

Every group stays under the limit of 30%.

Each tile has four scan chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top
joins them into sixteen chains, four a group. Chain c of group g runs from
``scan_in[4g + c]`` through a quarter of the group's top registers, chain c
of ``u_tile_g`` and chain c of ``u_tile_(7-g)`` to ``scan_out[4g + c]``.
The top's registers lead, so that a shift run with the tiles as their RTL,
whose ``scan_out`` is tied low, still shifts the pattern through them. A
synchroniser's first stage shifts straight into its own second stage.
Every chain stays inside one group, so no shift path
crosses groups and the staggered edges cause no hold path in shift. The
longest chain, in group 0, holds 1,560 flops, which shift in 6.24 us.

Resets
======

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain. Each
passes through a plain two-flop synchroniser (``sync_2ff``) with no
asynchronous clear, clocked by ``gclk[0]`` and ``rclk``. Assertion and release
are both synchronous. The synchroniser output is the active-high synchronous
reset ``rst`` of its domain, because ASAP7's scan flops have no asynchronous
reset. The internal reset rises after the second edge at which ``rst_n`` is
sampled low and falls after the second edge at which it is sampled high. The
reset must be held for at least four cycles of its clock, with the clock
running.

A reset that asserts asynchronously could reach part of the synchronous reset
inputs before an edge and the rest after it, and a ring word in flight would
be left half reset. The synchroniser output is therefore timed as an ordinary
one-cycle path to every synchronous reset input of its domain. In
``shift`` and ``capture``, ``test_mode`` bypasses both synchronisers through a
mux, and the reset ports drive the resets directly.

Control registers take the synchronous reset. In the tile, the data
registers that a valid bit qualifies have none, because an entry write sets
them before they are read. These are the payload with its source tags, the
ready bits and vectors, the own slot, the age rows and the port copy. In the
top every register has a reset but the acknowledge and the hold register of
the counter handshake. The core reset drives more than 2,000
registers in the top alone, besides the tiles' reset pins, and the flow
buffers it from the synchroniser as a tree.

A reset of the ``clk`` domain alone empties the scheduler. While it lasts, the
issue outputs and ``disp_credit`` are zero and the dispatch, flush and load
inputs are ignored. After it every entry is free, the miss counter and the
core counters are zero and the pending count is 80. The ring keeps running,
and ``SPEC_CTRL`` keeps its value. The core's copy of the threshold returns to
the default at reset. A transfer carries ``SPEC_CTRL`` as it stood when the
transfer began, so the core holds the ring's value within 16 ring cycles
after the reset ends or after the last write of ``SPEC_CTRL``, whichever is
later.

A reset of the ring domain alone returns ``SPEC_CTRL`` to its default, which
reaches the core within 20 ring cycles after the reset ends. The scheduler
keeps running with its previous threshold until then. The ring's copies of the
core registers are reset to zero and are refreshed within four ring cycles,
or eight in ``capture``, after the reset ends. The first refresh may still
carry the values that the core held when the reset began. A word that is on
the ring while its reset is asserted is lost.

Floorplan
=========

Outline
-------

The block is a 2:1 rectangle with its long side north to south, so that the
broadcasts run along the spine on M7, the vertical layer. The tiles stand in
four rows of two on either side of a central spine. Tile k stands in row k/2
(row 0 north) and column k mod 2 (column 0 west). The regions are listed
below.

================  ======================  ===================================================
Region            Size                    Content
================  ======================  ===================================================
tile              t x t, square           one ``iq_tile`` at 52% utilisation
west strip        14 um wide              ``clock_ctrl``, ``ring_node`` at mid-height, clock,
                                          reset, ring and test pins
east strip        14 um wide              load input registers and status decode at
                                          mid-height, load pins
spine             12 um wide              the loop buses
row channels (3)  8, 12 and 8 um high    the column chains between rows, the hub in the
                                          middle channel
north strip       36 um high              write-bus crossing (lowest 12 um, no rows),
                                          ``dispatch`` and ``allocate`` above it
south strip       16 um high              ``issue_out``, payload merge
block             (2t + 40) x (4t + 80)   exactly 2:1
================  ======================  ===================================================

The height carries 80 um of strips and channels (36 + 16 + 8 + 12 + 8), so an
exact 2:1 outline leaves 40 um of width beside the tiles. The spine takes 12
of it and each side strip 14. The channel limit of 12 um applies to the spine
and the row channels, which lie between tiles. The north and south strips lie
between the tiles and the block edge, and they are sized by the buses that
cross between the columns (section 13.4). The two channels beside the hub's
carry only the column chains, which cross them straight, so they give 4 um
each to the north strip, whose cells and crossing need the room.

The lower-left corner of the tile in row r and column c is at
x = 14 + c (t + 12) um, and at y = 16, t + 24, 2t + 36 and 3t + 44 um for
rows 3 to 0. The west column is placed
R0 and the east column MY, so every tile's loop pins face the spine. The
tile's M3 and M5 pins stand at x = 0.009 um modulo their pitches of 0.036
and 0.048 um, which gives them one residue modulo 0.012 um in either
orientation. The top's M3 and M5 tracks start at 0.009 um, so a west corner
at a multiple of 0.144 um and an east corner at 0.018 um - t modulo 0.144 um
put every M3 and M5 pin of both columns on a track. The corners are snapped
to 0.192 um in y, so that the pins on M4 and M6 fall on the top's tracks.

Tile pins
---------

In its own frame the tile carries the pins listed below.

=============  ===========  =====  ===============================================
Edge           Layers       Pins   Signals
=============  ===========  =====  ===============================================
east (spine)   M4, M6       402    loop buses, flush, free reports, ``clk``,
                                   ``rst``, centred on the edge
north          M3, M5       1,068  ``wr_*_in`` (628), ``pay_in`` (440)
south          M3, M5       1,068  ``wr_*_out`` (628), ``pay_out`` (440)
west (outer)   M4, M6       12     ``scan_*``, ``tile_id``
=============  ===========  =====  ===============================================

Each bit of the write bus and the payload chain has its north and south pins
at the same x, so the chains cross the row channels straight. One
hardened tile cannot have its loop pins nearest the hub in every row, since
rows 0 and 1 want them at the south end and rows 2 and 3 at the north end.
The loop pins are therefore centred on the spine edge, and both spine
crossings of the loop are budgeted for the full distance (section 15).

Wide buses
----------

The write bus leaves ``allocate`` in the north strip, enters row 0's north
edge in both columns and is passed on at each tile's south edge. The payload
chain enters row 0 tied to zero, each tile ORs in its granted payload, and
row 3's south edge feeds ``issue_out``. The hub, where the loop turns, is the
crossing of the spine and the middle row channel, and it holds ``wake_bus``,
``reserve`` and ``load_spec``. The load pins and the status decode stand at
the east edge at mid-height. The kill and clear vectors run west along the
middle row channel on M4 and M6 to the hub and then north and south along the
spine on M7.

Tracks at each cut
------------------

The pitches of the ASAP7 technology LEF are 36 nm on M3, 48 nm on M4 and M5 and
64 nm on M6 and M7. One M7 track in three is kept for the core, so the top uses
two thirds of M7. The spine carries the nets below just north of the hub.

=================================================================  ====
Bus                                                                Nets
=================================================================  ====
requests                                                           80
port buses, 4 x (1 + 9 + 12)                                       88
load-result buses, 2 x (1 + 9)                                     20
grant records merged along the spine, 4 x (1 + 33)                 136
clear and kill, 2 x 12                                             24
flush (10), slot free (16), load phase (6)                         32
free reports of rows 2 and 3 to ``allocate``                       40
broadcast records to the history, 4 x (1 + 9 + 12)                 88
total                                                              508
=================================================================  ====

The 12 um spine offers 333 tracks on M3, 250 on M5 and 125 on M7 (two thirds
of 187), which is 708. One pair of power straps on M5 and one on M7 leave
about 698. The 508 nets use 73% of them. The global route of the top's
third timing attempt counts 481 nets across this cut, 229 on M3, 188 on M5
and 64 on M7 (run record of that attempt). The history records and the free
reports (128 nets) are through traffic and may leave the spine on M7 over the
tiles, where a column has about 1,070 usable tracks, and return in the row
channels. The loop nets alone use 54% of the spine.

The two strips carry horizontal buses between the columns. A bit of the
write bus has its pins on the two columns at mirrored places, so every bit
crosses the centre line of the north strip once, on M2, M4 or M6. The
strip's own cells cross that line as well. In the global route at
placement of the floorplan below, 903 nets crossed it, about 600 of the
write bus and about 300 of ``dispatch``, ``allocate`` and the history
records (run record of the top's route). Where cells stand, their pins and
rails take most of M2. The counts at the centre line are listed below.

============  ================================================  ====  =========  ======  ====
Strip         Bus                                               Nets  Height     Tracks  Use
============  ================================================  ====  =========  ======  ====
north         write bus, 4 x (1 + 7 + 110 + 3 + 36), and the    903   28 um      1,256   72%
              strip's own nets
south         payload merge, 4 x 110                            440   16 um      583     75%
============  ================================================  ====  =========  ======  ====

The north strip is 36 um high. Its lowest 12 um hold no rows, so the
crossing there has M2 free of pins and rails (307 tracks), 250 tracks on
M4 and 164 on M6 beside the power straps, 721 in all. The 23.5 um of rows
above it add about 810 tracks on M4 and M6. The figures that follow were
counted on the earlier strip of 28 um, whose 15.5 um of rows added 535.
The global router then kept back a quarter of M2 and M3 and a tenth of
the layers above (it now keeps a quarter of M2, a tenth of M3 and
nothing above), which left about 1,090 of the 1,256 tracks, so the 903
nets used 83% of what it offered. The strip of 20 um that the third
attempt used offered 728 tracks on M4 and M6 for the 628 nets of the
write bus alone and overflowed under the router's reserve
(run record of the top's route). The south strip needs 12.1 um and is set
at 16 um. The dispatch and issue pins enter these strips vertically on M5
and share no layer with the crossings.

Above row 0's loop pins, the spine carries only the traffic between the
north strip and the rest of the block, and it holds no rows there, so no
cell stands in the way of that traffic.

Layers and the M7 reserve
-------------------------

The tiles route on M1 to M6 and the top on M1 to M7. Every M7 track whose
index is a multiple of three (x = 0.016 + 0.192 k um) is kept free over the
whole block, as a routing blockage in the top and as free tracks in the
block's abstract. The top's signals and power straps use the other two thirds.

Tile side
---------

The tile's core is square at 52% utilisation, counted over the cell area A
of the tile (scan flops included) and the area of its taps. A ring of two
rows between core and die keeps the pins clear of the rows, so the tile side
is

   c = sqrt((A + taps) / 0.52), rounded to a whole number of 0.27 um rows,

   t = c + 2 x 0.54 um,

and the block is (2t + 40) x (4t + 80) um (section 13.1).

The outline follows from the synthesis of the tile as it stands. At
``IQ_ENTRIES`` = 10, with the units kept as modules in synthesis, the tile
gives the figures below (run record of the tile's third timing attempt).

===============================  ==========================================
Item (``IQ_ENTRIES`` = 10)       Value
===============================  ==========================================
cells                            34,533
flops                            2,670
cell area                        4,468 um2
cell area after the scan swap    4,663 um2
taps                             36 um2
core side c                      95.04 um (352 rows), 52.0%
tile side t                      96.12 um
block                            232.24 x 464.48 um
===============================  ==========================================

The lengths, strap counts and bump counts that follow from t in this
specification are given at t = 103.41 um, the side at ``IQ_ENTRIES`` = 12
(42,819 cells), which bounds them from above. The outline was fixed at
RTL freeze at 232.24 x 464.48 um (107,870.8 um2), from the tile side of
96.12 um above.

The tile's core therefore stays at 352 rows. The repaired RTL's tile has
34,524 cells and 4,705 um2 after the scan swap, which fill that core to
52.5% with the taps; the rule above would give it 354 rows and move the
outline.

Power
=====

Static IR drop must stay under 3% per rail at 1.25 times the worse of two
loads, the power-virus workload (four issues a cycle, all tags broadcasting)
and shift. At the measured load this is 3% / 1.25 = 2.4%. The drops of the
two levels add, so the limit is shared out as 0.5% inside a tile and 1.85% in
the top, which sum to 2.35% and leave 0.05%. IR is signed off in ``func`` on
the power-virus run and in ``shift`` on the shift run's activity.

Supply comes from bumps on a 50 um pitch over the whole block, alternating
VDD and VSS, which are the sign-off sources. The outline holds 5 columns of 10
bumps, 25 of each net (section 13.6). The grid is built as listed below.

======  ==========  =====  ========================================================
Layer   Direction   Level  Role
======  ==========  =====  ========================================================
M1, M2  horizontal  both   rails on every cell row
M5      vertical    both   straps feeding the rails
M6      horizontal  tile   straps that end the tile's grid and are its power pins
M7      vertical    top    straps over the tiles joining M6 to M8, and in the
                           strips and channels
M8      horizontal  top    mesh
M9      vertical    top    mesh, under the bump columns
======  ==========  =====  ========================================================

M6 and M8 are both horizontal, so V6 and V7 need M7 between them. The M7
straps over the tiles are minimum-width wires, a VDD and a VSS strap on the
two free tracks between reserved tracks, so that no strap touches the
reserve. The pairs repeat every 2.688 um (42 tracks), which keeps every pair
on the same two tracks of its group of three. A column of width t carries
t / 2.688 pairs, which is 38 pairs or 76 tracks at t = 103.41 um, out of the
about 1,070 tracks of M7 that the top may use over the column. The widths and
pitches of M8 and M9 are set by the grid script and confirmed by the IR maps
of both modes.

Timing budgets
==============

Loop
----

The loop closes only with care, so its budget is counted from the launching
flop's clock edge at the slow corner. The period of 1,111 ps loses 35 ps of
uncertainty and 27 ps of derate on the clock paths that two distant tiles do
not share, which leaves 1,049 ps. With the 5% data derate the data path must
be about 1,000 ps nominal. The 27 ps cover 540 ps of unshared launch and
capture clock path at 5% each, well above the 400 ps of two trees of about
200 ps that the clock plan allows. The split below is replaced by measured
figures after the first placement. The wire lengths are given at
t = 103.41 um, about a third longer than at the planned 75 um.

==================================================  ======  =================
Segment                                             Budget  Arrival
==================================================  ======  =================
request flop to tile pin                            120 ps  120 ps
spine, to the farthest tile (3t + 48, 358 um)       140 ps  260 ps
age select and grant, to the tile pin               270 ps  530 ps
merge to the hub and broadcast to the farthest      220 ps  750 ps
tile (2 x (1.5t + 18), 346 um)
compare, ready and request update, setup            250 ps  1,000 ps
==================================================  ======  =================

The loop's cells may use SLVT within the limit of 25% of cells, which saves
about 15% a stage. The synthesis at ``IQ_ENTRIES`` = 12 has 26.6% SLVT, much
of it in buffers that placement removes, and placement returns the SLVT cells
with the most slack to LVT until at most 24% are left. The clock pins of all
tiles sit on the spine with the loop pins, so the tiles share the clock trunk
along the spine.

Kill
----

A miss status arrives 610 ps after the clock. The capture flops in the tiles
lose about 10 ps of early clock derate, so 1,111 - 35 - 10 - 610 = 456 ps
remain, which is 434 ps before the data derate. The status is decoded at the
east edge with the slot from the phase register and runs t + 18 um (121 um)
west to the hub and 1.5t + 18 um (173 um) along the spine. It reaches the
farthest tile pin by 790 ps and has 240 ps inside the tile, which leaves 14 ps.
The wire is 294 um at t = 103.41 um, against about 224 um at the planned 75 um,
so the decode and its drivers must stand at the east end of the middle channel.
The kill reaches the north strip and the issue registers in the south strip at
about the same time, where it meets one gate before a flop.

Top ports
---------

The port budgets of the statement of work are the external delays, counted
from the mean clock arrival at the port registers. What remains inside is the
period less the uncertainty and the budget.

===========================  ========  ===========  ========  ========
Ports                        Clock     Direction    External  Internal
===========================  ========  ===========  ========  ========
``disp_*``                   ``clk``   in and out   500 ps    576 ps
``flush_*``                  ``clk``   in           555 ps    521 ps
``load_*``                   ``clk``   in           610 ps    466 ps
``issue_*``                  ``clk``   out          555 ps    521 ps
``ring_*``                   ring      in and out   4 ns      5.965 ns
``scan_in``, ``scan_en``,    scan      in and out   1 ns      2.965 ns
``scan_out``
===========================  ========  ===========  ========  ========

``disp_credit`` and ``disp_link_up`` take the dispatch budget because rename
is adjacent. The scan budget is a quarter of the scan period, set by this
specification.

Tile pin budgets
----------------

The tile is timed alone with the arrivals below, counted from the launching
edge, which follow from the loop and kill budgets and from the chains through
four rows.

==================================  ==============================================
Tile pin                            Budget
==================================  ==============================================
``req_out``                         required at the pin by 120 ps
``req_all``, ``slot_free``,         arrive by 260 ps
``load_phase``
``flush_valid``, ``flush_rob``      arrive by 300 ps
``wr_*_in``                         arrive by 420 ps, through to ``wr_*_out`` in
                                    60 ps
``pay_in``                          arrives by 450 ps, through to ``pay_out`` in
                                    60 ps, own payload by 250 ps
``grant_valid``, ``grant_info``     required at the pin by 530 ps
``bcast_*``                         arrive by 750 ps
``kill_vec``, ``clear_vec``         arrive by 790 ps
``free_out``                        required at the pin by 500 ps
==================================  ==============================================

Flat timing over both netlists, run by the project's own script, confirms
the loop and the kill across the hierarchy.

Sizes and margins
=================

The main sizes and their margins are derived as listed below.

===============================  =================  ==============================================
Size                             Value              Derivation and margin
===============================  =================  ==============================================
entries a tile                   10 (10 to 14)      42,819 cells at 12 against 24,000 planned
tile side                        96.12 um           from synthesis at 10 entries, frozen with the outline (section 13.6)
speculative slots                12                 status at N + 5, slot taken again at N + 6
history depth                    2 cycles           needed by the readiness rule, none spare
reservation window               N to N + 3         on port 3, shorter on the other ports, a
                                                    load's slot always free
blocked op wait                  at most 4 cycles   reservations drain
dispatch to issue                4 cycles           limit 6, 2 spare for a register stage
pending count                    7 bits             0 to 80
``disp_credit``                  3 bits             0 to 4 a cycle
credit return                    4 cycles           from the free report to ``disp_credit``
miss counter                     4 bits             threshold 0 to 15, default 8
loop                             1,000 ps nominal   1,049 ps after uncertainty and clock derate
kill                             420 ps             434 ps available, 14 ps spare
IR drop                          2.35%              2.4% at measured load, 0.05% spare
spine tracks                     73%                54% with through traffic over the tiles
north and south strips           72%, 75%           counted at 28 um (now 36) and 16 um
shift group                      at most 26.5%      limit 30%, placed netlists
M7 over a tile column            76 strap tracks    of about 1,070 usable, at t = 103.41 um
SLVT in the tile                 at most 24%        limit 25%, 26.6% at synthesis
===============================  =================  ==============================================

Verification
============

The self-checking testbench drives the top through its ports and checks them
against a reference model. The tiles are tested where they stand. Every run
in ``func`` also checks that each credit is on ``disp_credit`` within five
cycles of its free, kill or drop, unless earlier credits are still pending.
Its runs are listed below, each selected by ``+test=NAME``.

============  ===================================================================
Run           Content
============  ===================================================================
workload      power-virus traffic, four issues a cycle, all tags broadcasting,
              ``FIGURE issue_rate``, activity for power
loadmix       two loads and two one-cycle ops a cycle with paired loads,
              ``FIGURE load_mix_issue_rate``
chain         dependent chains of every class, ``FIGURE chain_interval``, and
              ops ready at dispatch, ``FIGURE ready_issue_cycles``
wakeup        consumers dispatched 0 to 11 cycles after one-cycle, multi-cycle
              and load producers, with hits and misses, and consumers in every
              tile dispatched in the cycle of a ``load_wake`` on either pipe
loads         back-to-back loads with alternating statuses, conflicts, the miss
              counter across the threshold both ways, a miss while a second-level
              dependent is granted, a hit on each slot in the cycle in which
              a broadcast brings that slot to consumers in almost every entry,
              ready sources that name a tag broadcast later by another
              producer, and a ``load_wake`` in the cycle before its miss
starve        a stream of multi-cycle ops and loads sharing a port with one older
              one-cycle op
flush         a flush in every stage and at the boundary, then all 80 entries
              filled, and a group of four written into the only four free
              entries of a full scheduler
reset         each domain's reset alone in mid-traffic, and an access in the first
              cycle after it, core resets of 300 to 500 cycles at nine phases
              of the counter handshake with counter reads during and after
              them, then a reset and one group of ops in ``capture``
ring          every register, hop counts, forwarding, counter reads, zero data
              on idle ring cycles
linkup        ``disp_link_up`` held low after reset, then raised
random        mixed traffic with flushes, misses, conflicts and unused sources that
              name live tags
shift         4,680 cycles of ``shift`` from power-up, activity for power and IR
              drop in ``shift``
============  ===================================================================

The bench's list of runs holds twelve, the most that sign-off takes, so the
shift run is not in it. The second sign-off configuration of each level
(``-D activity=shift``) names it by its plusargs, ``+test=shift``, as its
power workload, and sign-off runs it on the final netlist.

In the shift run the core and ring clocks stay stopped, ``test_mode`` and
``scan_en`` are high and both resets are held high. Scan clock g rises at
4n + g ns. Each chain takes 64 random bits, which mark its delay, and then
alternating bits, so that every scan flop toggles at every edge of its group
from the second flush on. The run prints ``FIGURE shift_start_ns``, once the
marked bits have passed the longest chain (1,560 flops), and
``FIGURE shift_end_ns``, which bound the power window. It checks the
following at the ports.

* Every output holds between scan clock edges.
* ``disp_credit`` and ``ring_out_*`` change only at the edge of
  ``scan_clk_0``, ``issue_*`` only at that of ``scan_clk_1``, and
  ``scan_out[4g + c]`` only at that of ``scan_clk_g``.
* Each ``scan_out`` bit is either steady for the whole run, as in the RTL,
  where it is tied low, or repeats its own ``scan_in`` bit after a fixed delay
  of at most 1,560 cycles, inverted or not. Either every chain is steady or
  none is.

The functional outputs are not checked for values in ``shift``, because in a
netlist their registers are links of the chains, and in the RTL they follow
whatever state the registers held at power-up.

References
==========

The following documents are cited by title and section.

* *Cost-Effective Speculative Scheduling in High Performance Processors*,
  section 5 (schedule shifting) and section 6 (hit/miss filtering with a
  global counter).
* *A Dual-Port Issue Queue and Its Performance Optimization* (in Chinese),
  section 3 (age flags and result-bus scoreboard) and section 4.2 (issue port
  marked at dispatch).
* *An In-Depth Analysis of the e500 Core: Superscalar Out-of-Order Execution
  and Embedded High-Performance Design* (in Chinese), section 3.1 (flush of
  the wrong path) and section 3.2 (dispatch held by free completion-queue
  entries).
