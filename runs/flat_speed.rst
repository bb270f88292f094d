================================================
Run record: run time of the flat timing script
================================================

The flat timing over both levels (``flow/flat_timing.tcl``) took about 31
minutes and 16 to 17.5 GB a run on the first full pass's final netlists,
and its shift and capture runs never completed (``runs/top_final.rst``).
This record gives where the time went, the change of commit 67e6642 and
the times before and after.

Inputs
======

The placement netlists and parasitics of the sixth top (tree-stage views,
flow of commit 233464b, ``runs/top_repair.rst``) and of this session's
tile (``build/iq_tile/3_place.v`` and ``.spef``), at SS, the script run
directly with the variables that ``make flat-timing`` sets, two threads,
one process at a time. No final netlist of the top existed when the runs
were made, so the final netlists were not run; the runs with propagated
clocks (``FLAT_PROPAGATED=1``) on these placement netlists stand in for
them, and their slacks (about -7 ns with no clock tree) mean nothing.

Where the time went
===================

With ideal clocks the script already ended in 1 min 52 s (func) and
2 min 42 s (shift), in 2.6 to 2.8 GB: Liberty 5.5 s, the eight tile
parasitics 17.4 s, the register and pin lists 3.3 s, the loop section 52 s
(which holds the first delay calculation and search) and the other four
sections about 25 s. The long runs come with propagated clocks: 17 min
39 s and 7.5 GB in func, read_sdc 147 s, each class's search 70 to 210 s.
Four causes were found:

1. Clock reconvergence pessimism removal. With propagated clocks and the
   5% derates, each arrival carries its launching clock path. Measured in
   one session with the removal turned off for the test only: a full
   search took 10.5 s against 97 s, with 4.8 million stored arrivals
   against 72.6 million, and the loop's slack was the same both ways on
   these netlists. The removal stays on, since shared clock trees on the
   final netlists make it count.
2. Each class was searched twice, once by ``report_checks`` and once by
   ``find_timing_paths`` for its slack.
3. The script asked for a global ``set_thread_count``, which the
   stand-alone timer does not have, so every earlier run used one thread,
   the four-thread final runs of the first full pass included.
4. ``set_propagated_clock`` was applied to clocks that the SDC's clock
   arrival measure had already propagated, which has the timer compute
   every delay again.

Change
======

``sta::set_thread_count`` is called; each class is searched once and its
path ends are printed in the format of ``report_checks``; clocks already
propagated are left alone; registers are matched by their handles and
pins by a ``lib_pin_name`` filter (the same 80 request flops, 240 ready
flops and 2,161 top flops as before); and an empty pin or port list stops
the run, as an empty register class already did.

====================  =====================  =====================
Mode at SS            before                 after
====================  =====================  =====================
func, ideal           1 min 52 s, 2.6 GB     2 min 2 s, 2.6 GB
shift, ideal          2 min 42 s, 2.8 GB     2 min 13 s, 2.9 GB
capture, ideal        2 min 42 s, 2.8 GB     1 min 55 s, 2.9 GB
func, propagated      17 min 39 s, 7.5 GB    9 min 18 s, 7.6 GB
====================  =====================  =====================

The func summary is the same line for line before and after (loop
-375.7 ps, write-bus snoop -237.2, broadcast snoop -564.6, kill -302.3,
WNS -663.9, TNS -4,958,917.5 ps), and ``flat_timing.txt`` is the same
byte for byte in func, shift and capture with ideal clocks. A copy of the
script with a register pattern that matches nothing stopped with ``no
register matches u_wakeup/ready_missing*``, exit status 1, and wrote no
summary.

Open
====

- The removal of clock reconvergence pessimism stays the main cost with
  propagated clocks. On the seventh top's final netlists func at SS took
  8 min 12 s and 12.2 GB (``runs/top_repair.rst``); shift at SS was
  stopped after 78 minutes without a result.
- The summary file is written only when the run closes it, so a stopped
  run shows none of the classes that it had finished.
- read_sdc takes about 140 s with propagated clocks: the SDC's clock
  arrival measure updates timing and walks the 23,521 register clock pins
  on each call (twice in func, five times in shift and capture).
- The top's placement SPEF names 1,080 pins that its netlist lacks
  (``Warning 1652``, the ``kill_*_tiles*`` and ``clear_*_tiles*``
  buffers), so the two do not wholly match.
- The shift SDC's ``set_max_delay -to`` on the tiles' data inputs is
  refused in the flat run (``Warning 1551``, not a valid endpoint), so
  those limits do not hold when both levels are timed flat.
