==============================================
Run record: gate simulation of the reset run
==============================================

A whole sign-off run of the top failed one gate simulation. The synthesised
netlist (``1_synth.v``, tiles as their RTL) failed the bench's ``reset`` run
from the random start ``seed1``. The other three starts of that run, and all
four starts of the final netlist, passed:

.. code-block:: text

   fail synth/test=reset: fails from seed1: BENCH FAIL load 46 issued without
   speculation (cycle 76, ring cycle 8, 85.624 ns)

Cause
=====

The bench released ``rst_n`` in core cycle 6, before the ring's reset had
acted. ``ring_rst_n`` is low from power-up, but the ring clock first rises at
8.37 ns, and the ring domain is reset only at its third edge (28.37 ns, edge
a + 2 in the interface specification, section 10). The core leaves reset at
about 10 ns. Until the ring's reset acts, its registers hold their power-up
state, so the toggle handshake of ``ring_node`` can make a transfer and hand
the core a random ``SPEC_CTRL``. The ring's reset then returns the request
toggle to the value that the core has already acknowledged, so no transfer
follows. While the ring is in reset the core keeps that threshold, as the
specification states (section 12), until the ring leaves reset. The bench's
model held the threshold at its default of 8 from power-up, so a load granted
with the miss counter at 3 or more was judged wrongly.

Every register involved takes the reset that the specification gives it.
``spec_threshold`` is reset to 8 by the core reset, the synchronisers have
none, and the ring side is reset by the ring reset. The same start fails the
RTL (``+verilator+seed+49``) at the same load and cycle, so the netlist is not
at fault. The bench judged the load's speculation before the reset of the
domain that sets it had acted, so this is a fault of the bench.

Probes bound to the flops of the netlist (``seed1``) and to the RTL
(``seed49``) showed the same sequence. The netlist lines, at the falling
clock edges, follow:

.. code-block:: text

    8.896 rst_n=1 rrst_n=0 core_rst=1 ring_rst=1 | ring: req_tog=0 ack_sync=1 spec_ctrl=3 cfg_copy=3 | core: req_sync=1 ack_tog=0 threshold=8 level=0
   11.120 rst_n=1 rrst_n=0 core_rst=0 ring_rst=1 | ring: req_tog=0 ack_sync=1 spec_ctrl=3 cfg_copy=3 | core: req_sync=0 ack_tog=1 threshold=3 level=0
   18.904 rst_n=1 rrst_n=0 core_rst=0 ring_rst=1 | ring: req_tog=0 ack_sync=0 spec_ctrl=8 cfg_copy=8 | core: req_sync=0 ack_tog=0 threshold=3 level=0
   85.624 rst_n=1 rrst_n=1 core_rst=0 ring_rst=1 | ring: req_tog=0 ack_sync=0 spec_ctrl=8 cfg_copy=8 | core: req_sync=0 ack_tog=0 threshold=3 level=5

Fix
===

The bench now releases the core only once the ring's reset has acted, four
ring cycles after the ring's reset was first driven (``rrst_x + 4`` in its
own count), and still before the ring is released. The core then leaves reset
with the ring's request toggle at zero and its own acknowledge at zero, so no
transfer can reach it before the ring leaves reset, and its threshold is the
default. The model's threshold stays exact, without a window in which either
decision is accepted. The RTL is unchanged.

Runs
====

The benches were built as sign-off's ``.cmd`` files build them, from copies
of the flattened netlists of that sign-off run, and run with the same plus
arguments. The table gives the failures of the ``reset`` run over random
starts (``+verilator+rand+reset+2 +verilator+seed+N``).

=====================  ==============  =============
Design                 before          after
=====================  ==============  =============
synthesised netlist    5 of 40         0 of 120
final netlist          1 of 40 (27)    0 of 40
RTL                    6 of 200        0 of 200
=====================  ==============  =============

The failing starts before the fix were 1, 17, 21, 24 and 32 on the
synthesised netlist, and 49, 66, 105, 158, 191 and 196 on the RTL. Each
failure was a load issued without speculation in core cycles 62 to 78. After
the fix all twelve runs pass on both netlists from the four starts that
sign-off uses (all ones, and seeds 1 to 3), 48 runs on each. On the RTL the
twelve runs pass from zeros. The run lengths moved by a few cycles
(``reset`` 2,397 to 2,370 cycles, ``ring`` 4,051 to 4,015, ``workload``
3,188 to 3,188), and ``issue_rate``, ``chain_interval`` and
``ready_issue_cycles`` are unchanged (4.000, 1 and 4).

The bench still fails on a threshold that resets wrongly. The RTL copy from
``tests/cases/threshold_reset_low.py`` resets the core's threshold to 3, and
the run ``+test=random +seed=1`` fails with "load 31 issued without
speculation (cycle 85, ring cycle 9, 95.632 ns)". The ``reset``,
``workload``, ``loadmix`` and ``loads`` runs pass on it, since their miss
counter stays below 3 until the ring's first transfer. The case now runs in
``make bench-bad``, and so in CI, which builds the bench in Verilator with
the copy in place of ``rtl/ring_node.sv`` and gives the same line. The
target passes only when the run fails on that check, after the same run has
passed on the unmodified RTL.

``signoff run signoff/crookston_iq.toml --only
lock,design,bench,coverage,mutants -j 2`` on this branch passed lock, design,
coverage (3 of 3 items) and bench (20 of 20 items). Its mutant check ran 47
mutants, of which 42 failed a run (two of them with "load ... issued without
speculation") and 10, 13, 92, 100 and 103 passed every run. The proof of
mutant 103 was then killed by the kernel for memory (47.8 GB resident), so
the check gave no count and no verdict.

Not checked
===========

The mutant check has no verdict on this branch, for the reason above, and
was not run again.

Sign-off's own gate simulation was not run again, because this branch has no
netlists of its own. The runs above repeat its commands on copies of its
netlists. The specification does not say what the core's threshold is when
the core leaves reset before the ring's reset has acted. The outcome is a
random threshold until the ring's first transfer after its reset ends, and
the interface specification could state it with the power-up order of the
two resets.
