=======================================
Run record: bench against its survivors
=======================================

The mutant check of ``signoff run signoff/crookston_iq.toml --only
lock,design,bench,coverage,mutants -j 3`` on the merged RTL of the third
timing attempt left three survivors over all modules (2, 3 and 23) and five
in control logic (92, 95, 103, 108 and 110), 27 of 30 and 15 of 20 caught.
The bench was extended from the specification and the interface, each new
check was seen to fail on its survivor applied by hand to a scratch copy of
the RTL, and the check was run again on commit 5059801.

Checks added
============

The table lists each survivor, the check or stimulus that now catches it,
and how the hand-applied mutant failed.

========  ==========================================  =====================================================
Survivor  Check or stimulus                           Hand-applied mutant
========  ==========================================  =====================================================
2         every run: each credit returns within five  ``loads``: "credit late: 8557 returned since the
          cycles of its free, kill or drop unless     reset, 8559 due", cycle 6340
          earlier credits are pending; ``loads``: a
          hit in the cycle a broadcast brings its
          slot to consumers, for each of 12 slots
3         ``flush``: all 80 entries written, four     ``flush``: "port 3: issued op 10385 ..., expected
          released, and a group of four dispatched    op 10381", cycle 4593
          into exactly those four
23        ``wakeup``: consumers in every dispatch     ``wakeup``: "port 1: op 2112 granted in 2980 did not
          slot dispatched in the cycle of a           issue", cycle 2982
          ``load_wake`` on both pipes
95        ``reset``: a capture phase of 48 aligned    ``reset``: "capture: outputs changed between the scan
          4 ns scan cycles, in which a group must     clock edges in scan cycle 11"
          issue four cycles after dispatch and every
          output holds between scan edges
========  ==========================================  =====================================================

Figures
=======

==================  ============  ============
Mutants caught      before        after
==================  ============  ============
all modules         27 of 30      30 of 30
control logic       15 of 20      16 of 20
bench, twelve runs  8.5 s         10.9 to 11.3 s
==================  ============  ============

Survivors left
==============

Four control mutants survive. Number 92 sits on the depth-3 tag of port 3's
delay queue, which is read only once its valid bit is set, and that bit is
set only with a delay-4 enqueue that loads the same tag, so the mutant is
equivalent. Number 110 drops the reset of one read select in ``u_tile_6``,
and a payload that it ORs in during reset reaches ``issue_out`` only while
the read stage's valid is low, where ``issue_uop`` is zeroed; the same
mutant in ``u_tile_2`` was proved equivalent by the tool. Numbers 103 and
108 let the ring's request and acknowledge handshake transfer more often or
without waiting. In zero-delay simulation at the specified clocks the held
data is stable when sampled, and reads come back newer, never older, so no
port check can see them.

Not checked
===========

The tile's own mutant check was not run. The capture phase reads the
specification as running the block as in ``func`` on the aligned scan
clocks; gate-level simulation with ``test_mode`` held low by the inserted
scan entry has not run, since no final netlist exists. A core reset of more
than 18 ring cycles while a ring request waits for its acknowledge was run
once (600 cycles, reads across it) and passed; the case was not timed
further.

Repaired RTL
============

On the RTL of commit 6da1708 (ready sources kept against later broadcasts,
zero idle ring data, the counter handshake answered in reset) the draw
moved, since the changed lines give new mutants. The check on commit
7f45798 (``--only lock,design,bench,coverage,mutants -j 6``, 1,271 s)
caught 28 of 30 over all modules and 14 of 20 in control logic, both at or
above their bars. The survivors are listed below with what answers them
outside the bench, which zero-delay simulation of the ports cannot do for
the handshake's timing.

========  ==========================================  =====================================================
Survivor  Change                                      Answer
========  ==========================================  =====================================================
11, 102   the ring copies on its first transfer       ``make reset-sim-bad`` fails the same change
          after a ring reset                          (variant ``copy_first`` of
                                                      ``tests/cases/ring_node_variants.py``) on unknown
                                                      reads of 0x02 and 0x03 after power-up
22        a hit clear of slot 6 left out of a         none: the bit is used only when a ``load_wake`` and
          not-ready source's vector when a            a port broadcast of one tag come in one cycle, which
          ``load_wake`` and a port broadcast of its   needs two live producers of the tag and which the
          tag come in one cycle (tile 2)              readiness rule excludes (reasoned, not proved)
92        port 3's queued tag loaded on every         none: that tag is read only once its valid bit is
          enqueue                                     set, as for survivor 92 above, so it is equivalent
96        hold loaded in every cycle without an       ``make crossing-sim-bad``, variant ``load_idle``:
          answer and in none with one                 torn snapshots
99        hold loaded in every cycle with the         ``make crossing-sim-bad``, variant ``load_ack_low``:
          acknowledge low                             torn snapshots
109       the miss level's snapshot copied at every   ``make crossing-sim-bad``, variant ``copy_always``:
          ring edge                                   torn snapshots
110       the request returns high without waiting    none: the core answers the fall and the rise, each
          for the answer to its fall                  answer carries whole values, and the crossing
                                                      simulation saw no torn or stale copy (seed 1, 444
                                                      trials)
========  ==========================================  =====================================================
