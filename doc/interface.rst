====================================
Crookston-IQ interface specification
====================================

.. sectnum::
   :suffix: .

Interfaces
==========

``crookston_iq`` takes micro-ops from rename and flushes from the core on its
north edge, takes load statuses and wakeups from the load pipeline on its east
edge, and drives four issue ports to the register file on its south edge. The
register ring and the clock, reset and test ports are on the west edge.

A value in cycle N is stable before the rising edge that ends cycle N and is
sampled at that edge. Cycle 0 of a micro-op is the cycle in which it is valid
on the dispatch link. A ROB index a is younger than b when their wrap bits
(bit 8) are equal and a[7:0] > b[7:0], or when they differ and
a[7:0] < b[7:0].

Ports
=====

Dispatch ports
--------------

The dispatch ports are listed below. They are synchronous to ``clk``.

====================  ===  ========  ==================================================
Port                  Dir  Width     Description
====================  ===  ========  ==================================================
``disp_valid``        in   4         bit k set when slot k holds a micro-op, slot 0
                                     oldest, any subset valid
``disp_uop_0..3``     in   110 each  micro-op of slot k (section 4)
``disp_link_up``      in   1         rename is out of reset
``disp_credit``       out  3         credits returned in the cycle, 0 to 4
====================  ===  ========  ==================================================

Flush ports
-----------

The flush ports are listed below. They are synchronous to ``clk``.

====================  ===  ========  ==================================================
Port                  Dir  Width     Description
====================  ===  ========  ==================================================
``flush_valid``       in   1         a flush in the cycle
``flush_rob``         in   9         ops strictly younger than this index are killed
====================  ===  ========  ==================================================

Load pipeline ports
-------------------

The load pipeline ports are listed below. Load pipe j is issue port 2 + j.
They are synchronous to ``clk``.

======================  ===  ========  ================================================
Port                    Dir  Width     Description
======================  ===  ========  ================================================
``load_wake_valid``     in   2         bit j set when pipe j wakes a destination
``load_wake_tag_0..1``  in   9 each    destination tag of pipe j's wakeup
``load_status_0..1``    in   2 each    status of pipe j's load (section 7), 00 none,
                                       01 hit, 10 miss, 11 bank conflict
======================  ===  ========  ================================================

Issue ports
-----------

The issue ports are listed below. They are registered outputs on ``clk``.

======================  ===  ========  ================================================
Port                    Dir  Width     Description
======================  ===  ========  ================================================
``issue_valid``         out  4         bit p set when port p issues a micro-op
``issue_uop_0..3``      out  110 each  the dispatched micro-op, bit for bit, and zero
                                       when ``issue_valid[p]`` is low
``issue_load_spec``     out  2         bit j set when port 2 + j issues a load
                                       speculatively
``issue_load_shift``    out  1         port 3 issues a load whose slot was moved to
                                       N + 4
======================  ===  ========  ================================================

Ring ports
----------

The ring ports are listed below. They are synchronous to ``ring_clk``.

======================  ===  ========  ================================================
Port                    Dir  Width     Description
======================  ===  ========  ================================================
``ring_in_valid``       in   1         word valid
``ring_in_data``        in   16        word from the previous node
``ring_out_valid``      out  1         word valid
``ring_out_data``       out  16        word to the next node, zero when
                                       ``ring_out_valid`` is low
======================  ===  ========  ================================================

Clocks and resets
-----------------

The clock and reset ports are listed below.

======================  ===  ========  ================================================
Port                    Dir  Width     Description
======================  ===  ========  ================================================
``clk``                 in   1         core clock, 1.111 ns
``rst_n``               in   1         core reset, active low, asynchronous,
                                       synchronised inside
``ring_clk``            in   1         ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``          in   1         ring reset, active low, asynchronous,
                                       synchronised inside
======================  ===  ========  ================================================

Test ports
----------

The test ports are listed below.

======================  ===  ========  ================================================
Port                    Dir  Width     Description
======================  ===  ========  ================================================
``test_mode``           in   1         selects the scan clocks and bypasses the reset
                                       synchronisers, static in each mode
``scan_en``             in   1         shift enable, opens every clock gate
``scan_clk_0..3``       in   1 each    group clocks, 4 ns
``scan_in``             in   16        chain inputs, chain 4g + c in group g
``scan_out``            out  16        chain outputs, tied low in the RTL and joined
                                       to the chains after synthesis
======================  ===  ========  ================================================

Timing
======

The budgets below are the external delays, counted from the mean clock
arrival at the port registers. The minimum delay of every port is 0 ps. Every
input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

==========================================  ==============  =======  ========
Ports                                       Clock           Input    Output
==========================================  ==============  =======  ========
``disp_valid``, ``disp_uop_*``,             ``clk``         500 ps
``disp_link_up``
``disp_credit``                             ``clk``                  500 ps
``flush_*``                                 ``clk``         555 ps
``load_*``                                  ``clk``         610 ps
``issue_*``                                 ``clk``                  555 ps
``ring_in_*``                               ``ring_clk``    4 ns
``ring_out_*``                              ``ring_clk``             4 ns
``scan_in``, ``scan_en``                    ``scan_clk_g``  1 ns
``scan_out``                                ``scan_clk_g``           1 ns
==========================================  ==============  =======  ========

``test_mode`` is held constant in each mode. ``rst_n`` and ``ring_rst_n`` are
asynchronous in ``func``. They are held high in ``shift`` and are timed like
``scan_in`` against every group clock in ``capture``.

Micro-op
========

``disp_uop_k`` and ``issue_uop_k`` use the layout below.

==========  ===============  ======================================================
Bits        Field            Meaning
==========  ===============  ======================================================
[8:0]       ``src0``         source tag 0
[17:9]      ``src1``         source tag 1
[26:18]     ``src2``         source tag 2
[29:27]     ``src_ready``    bit s set when source s is ready at dispatch
[38:30]     ``dest``         destination tag
[39]        ``dest_valid``   op writes ``dest``
[48:40]     ``rob``          ROB index, bit 48 the wrap bit
[50:49]     ``port``         issue port 0 to 3
[52:51]     ``lat``          0 one-cycle, 1 two-cycle, 2 three-cycle, 3 load
[109:53]    ``info``         57 bits carried unread
==========  ===============  ======================================================

Rename sets the ready bit of every unused source. A ``lat`` of 3 is legal on
ports 2 and 3 only, and the behaviour for any other port is undefined. An op
with ``dest_valid`` low broadcasts nothing.

Dispatch link
=============

Valid and credit
----------------

Each valid slot of ``disp_valid`` uses one credit. Rename's credit counter is
zero after reset, and rename adds the value of ``disp_credit`` at the end of
each cycle. A credit returned in cycle C can be used from cycle C + 1. Ops
arrive in program order, slot 0 first. Dispatch without a credit is a
protocol error, and the scheduler does not detect it.

Every entry's credit comes back exactly once, when the entry is freed after
issue, when a flush kills it, or when a flush drops the op in its dispatch
cycle. The credit is on ``disp_credit`` within five cycles of that free, kill
or drop, unless earlier credits are still pending. Once the scheduler has
drained, rename holds exactly 80 credits.

``disp_credit`` is registered from ``disp_link_up`` of the cycle before and
is zero while the ``clk`` domain is in reset. Credits can therefore arrive in
the first cycle in which ``disp_link_up`` is low, and rename counts them.
While ``disp_link_up`` is low, returned credits are kept in the pending count
and none is lost. The pending count is 80 after reset, so the first 80
credits come back at four a cycle from the cycle after the first cycle in
which ``disp_link_up`` is high (section 10). Dispatch is accepted whatever the
level of ``disp_link_up``.

``disp_link_up`` must be low whenever ``rst_n`` is low. Rename is reset with
the core and raises ``disp_link_up`` only after both are out of reset. If
``disp_link_up`` is high while ``rst_n`` is low, rename can keep its credits
through the core reset, or collect credits sent before the internal reset
took effect, while the pending count returns to 80, and it then holds more
credits than there are entries. If rename is in reset while ``disp_link_up``
is high, the credits sent to it are lost.

Readiness rule
--------------

``src_ready`` is set from rename's ready table, which shows a destination as
follows:

* A non-load's destination is ready from the cycle after the op is valid on
  ``issue_*``.
* A load's destination is ready from the cycle after its hit status, or after
  its ``load_wake``.

A consumer dispatched earlier, with its ready bit low, is woken by the
scheduler in every case. Rename gives a tag to a new op only after the tag's
previous producer has retired, or, when that producer was killed by a flush in
cycle F, to an op on the link from F + 1 on. For this rule a producer has
retired at the earliest in the cycle in which it is valid on ``issue_*``, and
a load in the cycle of its hit status or of its ``load_wake``.

Issue
=====

Select
------

Each cycle every port takes its oldest op (in dispatch order) whose three
sources are ready and which has not issued. It is granted if the slot that it
needs on its port's bus is free, and otherwise the port grants nothing in
that cycle. Every grant reserves the slot below, loads included whether
speculative or not, and keeps it when a kill or a flush removes the op
afterwards.

=========================  ===================================================
Op granted in cycle N      Slot
=========================  ===================================================
``lat`` 0                  N
``lat`` 1                  N + 1
``lat`` 2                  N + 2
load on port 2             N + 3
load on port 3             N + 3 if port 2 granted no load in N and slot N + 3
                           of bus 3 is free, otherwise N + 4
=========================  ===================================================

A port 2 load that a kill cancels in its grant cycle counts as a grant for
the port 3 row. A load is never blocked, because no earlier grant holds its
slot. ``issue_load_shift`` is set with every load on port 3 whose slot is
N + 4, speculative or not. The load pipeline then writes its result back one
cycle later.

Issue timing
------------

An op granted in cycle N is valid on ``issue_*`` in cycle N + 2. The earliest
issue cycles follow from that, as listed below.

========================================================  ====================
Event                                                     Earliest issue
========================================================  ====================
op on the link in cycle 0 with ready sources              cycle 4
dependent of a ``lat`` L op (L = 0 to 2) issued in I      I + L + 1
dependent of a speculative load issued in I               I + 4, shifted I + 5
dependent of a ``load_wake`` in cycle W                   W + 4
========================================================  ====================

A dependent one-cycle chain therefore issues one op a cycle. An op that no
older op and no reservation holds back issues exactly four cycles after it
enters.

Load pipeline
=============

Status
------

``load_status_j`` in cycle M is the status of the load that was valid on
issue port 2 + j in cycle M - 3, which the scheduler granted in M - 5. It
must be 00 when no load was issued on that port in M - 3, including a load
granted in M - 5 and then cancelled, because the scheduler takes the slot of
a status from the cycle alone. A bank conflict acts exactly as a miss. A
conflict between the two loads of one cycle that the shift absorbs is
reported as a hit.

A hit ends the speculation on that load. A miss or conflict cancels every op
that depends on the load, directly or through other ops. Cancelled ops
granted in M or M - 1 never reach ``issue_*``, and every cancelled op issues
again after the load's ``load_wake``. No op that depends on a missed
speculative load appears on ``issue_*`` before that load's ``load_wake`` has
been broadcast. The load itself is done at its status, whatever the value,
and never issues twice.

Wakeup
------

The load pipeline sends one ``load_wake`` for every load that misses or meets
a conflict, and for every load issued with its ``issue_load_spec`` bit low. It
sends none for a load that a flush has killed, and none for a load with
``dest_valid`` low, since a wakeup carrying its unused destination field could
wake consumers of a live tag. The ``load_wake`` of a load that misses or meets
a conflict comes no earlier than the cycle before its status. A load's
``load_wake`` may come on either pipe. A wakeup in cycle W is broadcast in
W + 1. Both pipes may wake in one cycle.

Speculation
-----------

A four-bit saturating miss counter adds one for each status of 10 or 11 and
subtracts one for each 01, over both pipes, at the end of each cycle. A load
granted in cycle N is speculative when the counter at the start of N, which
holds the statuses up to N - 1, is below ``SPEC_CTRL[3:0]``. The decision is
taken once, at the grant. A non-speculative load wakes no dependent until its
``load_wake``.

Flush
=====

A flush in cycle F kills every op younger than ``flush_rob`` that was on the
dispatch link in cycle F or earlier. Ops on the link from F + 1 on are never
killed by it. A younger op granted in F is kept off ``issue_*``, and a killed
op never appears on ``issue_*`` from cycle F + 2 on. A younger op granted in
F - 1 may appear in F + 1 (the design issues it), and the core discards it by
its ROB index. Every killed op returns its credit exactly once. A flush does
not release slots already reserved, so a port may idle for a slot held by a
killed op.

Register ring
=============

Packets
-------

A packet is two valid words, a header and then its data word, which is the
next valid word after the header. Idle cycles may stand between them, and
valid words alternate between header and data. After a ring reset the first
valid word is a header. The header has the fields below.

=======  ===========  ===============================================================
Bits     Field        Meaning
=======  ===========  ===============================================================
[15:14]  ``cmd``      01 write, 10 read, 11 response, 00 other
[13:8]   ``hop``      nodes still to pass before the target
[7:0]    ``address``  register address
=======  ===========  ===============================================================

Node
----

The node forwards every word one ring cycle after it arrives, and acts on a
header as listed below.

========================  ================================================================
Header                    Action
========================  ================================================================
write or read, hop > 0    forwarded with ``hop`` less one, data word unchanged
write, hop = 0            register written with the data word, forwarded as a response
                          (``cmd`` 11, ``hop`` 0, same address) with the data unchanged
read, hop = 0             forwarded as a response with the data word replaced by the
                          register's value
response or other         forwarded unchanged with its data word
========================  ================================================================

Registers
---------

The registers are 16 bits wide and are listed below. A read of an unknown
address returns zero. A write to an unknown address or to a read-only register
is ignored, and its response carries the data unchanged.

=======  ================  ======  ======  ===============================================
Address  Name              Access  Reset   Content
=======  ================  ======  ======  ===============================================
0x00     ``ID``            RO      0x1C9A  block identity
0x01     ``SPEC_CTRL``     RW      0x0008  [3:0] speculation threshold, [15:4] read zero
0x02     ``MISS_LEVEL``    RO      0x0000  [3:0] miss counter
0x03     ``ISSUE_COUNT``   RO      0x0000  micro-ops issued, wrapping at 2^16
0x04     ``MISS_COUNT``    RO      0x0000  statuses 10 and 11, wrapping
0x05     ``FLUSH_COUNT``   RO      0x0000  cycles with ``flush_valid``, wrapping
0x06     ``CANCEL_COUNT``  RO      0x0000  grants removed by a kill, in their grant
                                           cycle or in RD, wrapping
=======  ================  ======  ======  ===============================================

``ISSUE_COUNT`` adds the number of ``issue_valid`` bits set in each cycle.
``CANCEL_COUNT`` adds one for each grant that a kill removes, whether in its
grant cycle or in RD, and whether or not a flush also removes it. Registers
0x02 to 0x06 are held in the ``clk`` domain and are reset by ``rst_n`` alone.
A read of one of them returns a value that the register held within the last
18 ring cycles, with every bit from one core cycle. A write of ``SPEC_CTRL``
reaches the loads' decision within 16 ring cycles.

Resets
======

Each reset is sampled by two flops of its own clock. When ``rst_n`` is first
sampled low at edge a, the ``clk`` domain is reset at edge a + 2 and stays in
reset until ``rst_n`` has been sampled high at two edges e and e + 1. The
logic runs again from edge e + 2, and the cycle that ends at e + 2 is the first
cycle after the reset. ``ring_rst_n`` acts alike on ``ring_clk``. Each reset
must be held low for at least four cycles of its running clock.

At power-up the ring's reset must act before the core leaves its own. Until
the ring domain is reset its registers hold their power-up state, and its
handshake may hand the core a threshold from that state, which the core
then keeps until the ring's next transfer. So ``rst_n`` is released only
after ``ring_rst_n`` has been sampled low at three edges of ``ring_clk``.

The reset of each domain alone has the outcome below.

===========  ===========================================  ==========================================
Domain       While in reset                               After reset
===========  ===========================================  ==========================================
``clk``      ``disp_credit``, ``issue_valid``,            every entry free, miss counter and core
             ``issue_uop_*`` and ``issue_load_*`` are     counters zero, pending count 80, ring
             zero. Dispatch, flush and load inputs are    unaffected. The threshold is at its
             ignored. Ops in flight are lost.             default until the core holds the ring's
                                                          ``SPEC_CTRL``, within 16 ring cycles after
                                                          the reset ends or after the last write of
                                                          ``SPEC_CTRL``, whichever is later.
ring         ``ring_out_valid`` and ``ring_out_data``     ``SPEC_CTRL`` is 0x0008 and reaches the
             are zero, ``ring_in_*`` is ignored, words    core within 20 ring cycles. The ring's
             on the ring are lost. The core keeps its     copies of the core registers are reset to
             threshold.                                   zero and refreshed within four ring
                                                          cycles, or eight in ``capture``. A read
                                                          before then may return zero or a value
                                                          from before the reset. Until eight ring
                                                          cycles after the reset ends a read may
                                                          also return the value that the register
                                                          held when the reset began.
===========  ===========================================  ==========================================

The first accepted access after each reset is as follows:

* ``clk`` domain. Dispatch, flush and load inputs in the first cycle after the
  reset are accepted. When ``disp_link_up`` is high in that cycle,
  ``disp_credit`` is 4 in the next cycle and in the 19 after it, and rename can
  dispatch from the cycle after the first credit. When ``disp_link_up`` rises
  later, the credits start in the cycle after the first cycle in which it is
  high.
* Ring domain. A word in the first ring cycle after the reset is accepted and
  leaves on ``ring_out_*`` in the next ring cycle.

The load pipeline is reset with the core and sends no status or wakeup for a
load issued before the reset.

Requests that meet
==================

The outcome of requests that meet on one entry, tag, slot, bus or credit in
one cycle is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests in one cycle M
     - Outcome
   * - grant of an op and a kill of a slot in its vector
     - The op does not reach ``issue_*`` and is re-armed. Its slot stays
       reserved. If it is a one-cycle op, its broadcast in M leaves its
       dependents not ready.
   * - kill of a slot held by an op granted in M - 1
     - The op does not reach ``issue_*`` in M + 1 and is re-armed.
   * - broadcast of a tag and dispatch of a consumer of it
     - The consumer wakes, whether the broadcast comes one or two cycles
       before its dispatch cycle, in it, or later. An earlier broadcast is
       shown by ``src_ready`` under the readiness rule. A source that names
       the destination of an older op of its own dispatch group is not woken
       by broadcasts made before its dispatch or in its dispatch cycle.
   * - status of a load and dispatch of a consumer whose history match holds
       the load's slot
     - The status acts on the consumer. On a hit the source is ready and the
       slot bit is cleared. On a miss or conflict the source is not ready and
       waits for the next broadcast of its tag.
   * - status of a load and a broadcast whose vector holds the load's slot
     - On a hit the consumers woken by the broadcast, and its history record,
       hold the vector without the slot bit. On a miss or conflict the
       consumers stay not ready, and the broadcast leaves no history record.
   * - broadcast of a ``load_wake`` tag and a kill on a source of that tag
     - The source is ready with an empty vector, so the wakeup wins.
   * - two ``load_wake`` in one cycle
     - Both act.
   * - flush and dispatch
     - Younger ops on the link in M are dropped and return their credits.
       Older ops are taken.
   * - flush and allocation
     - Younger ops that were on the link in M - 1 are written and then
       killed in M + 1, and return their credits once.
   * - flush and grant
     - A younger op granted in M does not reach ``issue_*``. One granted in
       M - 1 appears in M + 1. From M + 1 no killed op is granted.
   * - flush in M and in M + 1
     - Each acts on the ops that were on the link up to its own cycle.
   * - flush and a load status
     - Both act. A killed load's status still counts in the miss counter.
   * - status of a slot and a grant that would take that slot
     - They never meet. A slot is taken again in M + 1 at the earliest, after
       its status in M has acted.
   * - hit on one slot and miss on another
     - Both act. An op holding both slots is cancelled. The miss counter does
       not move.
   * - two loads granted
     - The port 2 load takes slot M + 3 and the port 3 load M + 4, with
       ``issue_load_shift`` set. Both statuses arrive in M + 5.
   * - a one-cycle op and an older multi-cycle op wanting one bus slot
     - The slot belongs to the op granted first. The one-cycle op waits and
       its port idles. Two grants of one port never want a slot in the same
       cycle.
   * - reset and traffic
     - No input is accepted in reset. Ops in flight are lost, and their
       credits are restored by the pending count of 80.
   * - credit return and dispatch
     - Both are counted. The returned credit can be used from M + 1.
   * - free and flush kill of entries in one cycle
     - Each adds one credit to the pending count, up to four credits sent a
       cycle.
   * - ring read of a counter while it counts
     - The read returns a value held within the last 18 ring cycles, with
       all bits from one core cycle.
   * - ``SPEC_CTRL`` write while loads are granted
     - Each load uses the threshold that the core holds in its grant cycle.
       Loads in flight keep their decision.
   * - ring write of a register and read of it in the next packet
     - The read returns the written value.
