Bench at any core period
========================

The faster speed grade runs core_clk at 0.8 ns with the same outline,
pins, modes and port budgets, and its bench is the one that this record
leaves: ``tb/`` with ``eco/tb.patch`` applied, and the reference model
with ``eco/model.patch``. The released bench served only the design's own
clock. For a ``+period_ns`` outside 0.9 to 1.0 ns it kept 941,180 fs and
printed a note, and ``tb/Makefile`` typed 0.94118 into the bench runs and
passed no period to the other targets.

The core period
---------------

The bench now takes its core period from ``+period_ns`` for any value
from 0.75 to 1.0 ns and ends with BENCH FAIL without one or outside that
range. ``tb/Makefile`` reads ``PERIOD_NS`` from the core_clk entry of
design.json, which the command line can override, and passes it to
``bench``, ``multiframe``, ``covered``, ``covered-sweep`` and
``latency``. Sign-off adds the period of design.json itself.

Every figure of the bench that follows the core period is computed from
it:

=============================== ======================== ==========================================
Figure                          Released bench           Now
=============================== ======================== ==========================================
tick                            (TICK + 1) periods       unchanged
expected output rate            2 x period / slowest     unchanged
                                lane period
workload window                 10,625 cycles            10 us in cycles at the period (10,625 at
                                                         0.94118 ns, 12,500 at 0.8 ns)
capacity run's rx clocks        the core period          unchanged
capacity window                 16,000 cycles            unchanged, a count of cycles at which the
                                                         lanes also run
capacity watchdog               125 us                   frame 2 of the last lane plus 26,000 cycles
capacity first-output wait      110 us                   frame 2 of the last lane plus 5,000 cycles
release_alarm skew              660 ns                   681,647 ps less 23 periods (below)
=============================== ======================== ==========================================

The other runs carry their lanes at the line rate, so their frame starts,
watchdogs and waits are line times. The waits that cover the core's
reaction are the interface specification's figures in ns (a command
within 30 ns, a snapshot at most 100 ns old) and the bench's 300 ns
allowance on a switch, which a faster core meets sooner. The hold-off, the wait to restore
and the Freeze cases wait in ticks.

At 0.94118 ns every run gives what it gave before: the workload window
runs from 134,354 to 144,354 ns at 1.470682 blocks a cycle, and the
release_alarm run is the same run. Sign-off's lock, design, bench,
coverage and mutant checks of the base level passed at commit 9b92ca7
with the figures of release 1.2 (coverage 99.3% of lines and 98.7% of
branches, mutants 29 of 30 and 19 of 20).

``make -C tb period-negative`` runs the registers run without a period
and at 1.2 ns, and both end as they must::

  BENCH FAIL no core period: the run needs +period_ns
  BENCH FAIL +period_ns=1.20000 is outside 0.75 to 1.00 ns

The skew search
---------------

``make -C tb covered-sweep`` searched 648 to 656 ns and counted any run
without BENCH PASS as an alarm, so a run that failed for another reason,
a missing period for one, read as an alarm at 648 ns. The search now
covers 648 to 664 ns. The covered-skew run prints its ``ALARMS`` register
before its status checks, and each probe runs with a raised error
limit so that a failing run reaches that line. A probe is clean on BENCH
PASS, an alarm on a failing run with a non-zero ``ALARMS``, and anything
else stops the search with the probe's first failure. Before it bisects,
the search needs a clean run at 648 ns and an alarm at 664 ns. The seeds
run as separate targets (``make -j4``).

With ``PERIOD_NS=1.2`` the search stops at its first probe::

  seed 15: the run at 648000 ps failed without a capacity alarm
  BENCH FAIL +period_ns=1.20000 is outside 0.75 to 1.00 ns

and with the range moved to 664 to 670 ns it stops with ``seed 15: alarm
at the low end, 664000 ps``. ``make -C tb covered-sweep-negative`` repeats
the first in CI.

The alarm at a release
----------------------

The release_alarm run places the working lanes so far behind lane 2 that
the capacity alarm goes to working just after both groups are released
and before their first advance. The output must then start on protection
at its frame start. At 0.8 ns the run failed with the released 660 ns::

  BENCH FAIL output starts on group 0, expected protection
  BENCH FAIL scoreboard: block 327384 of group 1 follows block 327378 of group 0

The release and the first advance come a fixed number of core cycles
after the latest lane's frame start, and the alarm a fixed line time after
the early lane's, so at a shorter period the alarm falls after the first
advance. Working then carries two pairs, the alarm fails it, and the
output moves to protection with a gap, which is the interface
specification's case of an alarm after the first advance, not the one
the run is for. The RTL does as specified. The run's skew was chosen for
one core period.

We ran the case (seed 24) with ``+late_ps`` from 655 to 668 ns in steps
of 250 ps at six periods. The skew at which the output first starts on
protection:

========= ================================= ====================================
Period    Output starts on protection from  Other results
========= ================================= ====================================
0.75 ns   663.0 ns                          every skew above passes
0.8 ns    663.0 ns                          every skew above passes
0.85 ns   663.0 ns                          every skew above passes
0.9 ns    661.0 ns                          661.5 to 662.0 ns fail, 662.25 up pass
0.94118   658.25 ns                         658.5 and 659.25 to 659.5 ns fail,
                                            659.75 up pass
1.0 ns    none up to 668 ns                 from 662.25 ns some steps fail with
                                            the output paused for 800 cycles
========= ================================= ====================================

The released 660 ns lies 0.25 ns above the last failing step at the
design's period. The run now takes 681,647 ps less 23 core periods, a
line through 660 ns at 0.94118 ns and 663.25 ns at 0.8 ns, again 0.25 ns
above the last failing step. It passes at 0.75, 0.8, 0.9 and 0.94118 ns
and fails at 0.85 and 1.0 ns, where the boundary does not follow the
line. ``+late_ps`` still sets another skew. The fail at 1.0 ns with the
output paused was not traced.

The late_working run also fails at 1.0 ns, with a gap where working hands
over to protection. It holds lane 3 alone 651 ns late, and the skew search
at 1.0 ns gives 650.5 to 651.2 ns (below), so at some clock phases the
block no longer covers 651 ns at that period. Both failures at periods
other than the two grades are listed as pending (``bench_period_range``).

The function at 0.8 ns
----------------------

With ``PERIOD_NS=0.8`` (design.json keeps 0.94118 ns) the patched bench
of commit 44b19a1 passed every run on the patched RTL, the twelve of the
list and the two of the extra bench (``make -C build/eco/src/tb bench
PERIOD_NS=0.8``). Sign-off's design and bench checks at 0.8 ns passed on
the same copy (``make signoff-bench-speed``, 20 of 20 bench items)::

  pass clock/core_clk: period_ns is 0.8; the runs applied 0.8 ns

========================== =========== ===============================================
Figure                     0.94118 ns  0.8 ns
========================== =========== ===============================================
runs passing               12 and 2    12 and 2
capacity, blocks a cycle   2.000000    2.000000 (16,000 of 16,000 cycles valid on
                                       both output lanes, 2.5 G blocks/s a lane)
workload, blocks a cycle   1.470682    1.250240 (two blocks a slowest lane's period,
                                       1.27975 ns, in cycles of 0.8 ns)
skew covered, 12 seeds     651.4 to    654.0 to 654.8 ns
                           652.6 ns
advance to demux port      3 cycles    3 cycles
========================== =========== ===============================================

The skew covered comes from ``make -C tb -j4 covered-sweep`` on the
released RTL at each period, which the Freeze patch does not touch (3.2
and 3.4 minutes). Every seed started clean at 648 ns and alarmed at
664 ns:

====== ==================== ==================== ====================
Seed   0.94118 ns           0.8 ns               1.0 ns
====== ==================== ==================== ====================
15     651.4                654.8                650.5
16     652.0                654.8                651.2
17     652.0                654.8                650.6
18     651.4                654.8                651.2
19     652.6                654.0                651.2
20     651.4                654.8                650.6
21     652.6                654.1                651.2
22     652.6                654.0                651.2
23     652.0                654.8                650.7
24     652.6                654.1                651.2
25     651.4                654.8                651.2
26     652.0                654.8                650.6
====== ==================== ==================== ====================

Each figure is the largest clean skew in ns, and the alarm came 100 ps
above it. The 0.94118 ns column is the release's. The path from the
latest lane's frame start to the first advance is about 15 core cycles
(specification, section Storage and the skew covered), so a shorter
period leaves more of the early lane's storage for skew: 1.4 to 3.4 ns
more at 0.8 ns, depending on the seed, against the 650 ns required, a margin of 4.0 to 4.8 ns.

``make -C tb latency`` binds a probe into the top level that compares
``dmx0_valid`` with lane 0's advance register over the 10,000 cycles
after the first output of the workload run. Only a lag of 2 cycles
matches in every cycle, and the demux takes the port register on the
next edge, which the specification counts as the third cycle::

  advance 3 cycles before: 3750 of 10000 cycles differ
  advance 2 cycles before: 0 of 10000 cycles differ
  advance 1 cycles before: 3750 of 10000 cycles differ
  LATENCY PASS 3 core cycles to the demux (2 to the port register), at most 6

That is the line at 0.8 ns on the patched RTL; the released RTL and
0.94118 ns give the same lag. With ``+latency_max=2`` the probe fails
(``make -C tb latency-negative``, in CI).

Run time
--------

The twelve runs of the patched bench (commit 44b19a1), run one after
another by ``make -C build/eco/src/tb bench`` at each period, the two
rounds back to back with a sign-off run sharing the machine:

============================ ============ ========== ============ ==========
Run                          0.94118 ns   0.8 ns     0.94118 ns   0.8 ns
                             (s)          (s)        (ns)         (ns)
============================ ============ ========== ============ ==========
test=workload,seed=1         8.29         9.15       155,009      154,051
test=capacity,seed=2         7.95         8.03       113,805      97,101
test=switching,seed=3        19.93        23.60      552,951      552,869
test=errors,seed=4           7.66         9.83       266,073      266,073
test=registers,seed=5        19.14        22.42      353,406      353,366
test=reset_lengths,seed=6    1.05         1.27       18,699       18,687
test=skew,seed=7             10.13        11.52      273,923      273,920
test=slip,seed=8             9.74         11.00      342,756      342,754
test=reset_lengths,seed=9    1.04         1.54       18,691       18,674
test=alarm,seed=10           5.38         5.70       136,563      136,563
test=release_alarm,seed=24   6.50         6.77       136,453      136,455
test=late_working,seed=12    13.66        13.74      274,286      274,284
Twelve runs                  110.47       124.57
test=alarm,seed=32           5.21         6.19       136,565      136,562
test=multiframe_lock,seed=13 27.34        32.23      1,340,057    1,139,067
============================ ============ ========== ============ ==========

The twelve runs take 13% longer at 0.8 ns, less than the 18% more core
edges, because the lanes and the bus keep their clocks. Sign-off's bench
check of the patched copy at 0.8 ns gave 63 to 75 s for the runs in all
(``make signoff-bench-speed``, two rounds), and 62 to 74 s at 0.94118 ns.
The release 1.2 bench took 93 s in the same way, so the new Freeze cases
add about 17 s, nearly all in the registers run.

The netlist runs were timed on the ECO's final netlist of release 1.2
(the clean build of run 32), from sign-off's own build and run commands
with the bench of commit 44b19a1 and ``+period_ns`` changed, random
start 1. The three runs ran side by side, with a sign-off run and a CI
run on the machine:

============================ ========== ========= ========= ==========
Run on the final netlist     Period     Wall (s)  CPU (s)   Result
============================ ========== ========= ========= ==========
test=switching,seed=3        0.94118 ns 1,549 to  1,545 to  pass (release 1.2
                                        1,566     1,557     sign-off, 4 starts)
test=switching,seed=3        0.8 ns     2,051     1,729     pass
test=registers,seed=5        0.94118 ns 2,009     1,619     pass
test=registers,seed=5        0.8 ns     2,050     1,690     pass
============================ ========== ========= ========= ==========

The switching run before the non-revertive case, alone with lighter load,
took 1,752 s (1,676 s CPU) at 0.8 ns. At 0.8 ns switching costs 8 to 12%
more CPU time than at 0.94118 ns, again less than the added core edges.
The registers run, 14 s a start on the netlist in release 1.2, now runs
as long as switching, because the core reset case carries three frame
starts of traffic on all four lanes.

By release 1.2's runs, sign-off gives each netlist run 10 minutes for each
step of patience: at patience 2 the switching run had no verdict after 20
minutes, and at patience 4 it passed in 1,566 s (runs/signoff.rst). At 0.8 ns two runs each need about 2,050 s on a
shared machine, and the speed grade's netlist will carry more cells for
the shorter period. Patience 4 (2,400 s) leaves 17%, less than the load
of a second job took from the doubled time-outs of release 1.2, and
patience 2 fails both runs. The speed grade's netlist runs need patience
6 (3,600 s, 1.75 times the loaded figure), set in its own configuration
with this reason. This job's ECO level keeps patience 4, which leaves the
registers run at 0.94118 ns about 20% over its 2,009 s.

Not covered
-----------

* release_alarm fails at 0.85 and 1.0 ns and late_working at 1.0 ns,
  periods of neither grade (above; pending ``bench_period_range``).
* The covered-sweep at 0.8 ns ran on the released RTL, which the Freeze
  patch leaves the same in the lanes and the aligner. The patched bench's
  runs at 0.8 ns ran on the patched RTL.
* The netlist runs at 0.8 ns ran on the ECO's netlist of release 1.2, not
  on a netlist of the faster grade, and from one random start each.
* The gate-level, coverage and mutant checks at 0.8 ns were not run; the
  coverage and mutant checks at 0.94118 ns run in ``make signoff``.
