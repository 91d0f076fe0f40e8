Design fixes after release 2.0.1
================================

Two faults of release 2.0.1 (commits 1cf3f8a, d207bee and 3bc4154,
unchanged at fc1552c) showed at the ports with legal input. Each was
mended at its cause in the RTL, each has bench cases that fail on the
release 2.0.1 RTL and pass on the mended one, and the mended RTL was laid
out again as a whole. Setup is at SS in functional mode, hold at FF, as
elsewhere in runs/.

The faults
----------

*One damaged overhead block 0 took its group out.* To catch a slipped
lane, release 2.0.1 marked a frame start only where the expected
position of index 0 held a good overhead block. One line error in that
block (sync header 00 or 11, type 0x4A, O code 7, another index) then
marked no frame start on that lane while its partner marked one, and the
aligner's compare of frame-start flags took the group out as for a slip:
working running alone stopped until its next frame start, and a selected
group switched after the hold-off. A line error
is ordinary input and must cost at most a count.

A lane that has slipped has its overhead block 0 a block or two off its
expected position; a damaged block 0 leaves none near it. The monitor
now marks the frame start at the position of index 0, good block or not,
as the lock rule counts every other index, unless an overhead block of
index 0 lies among the other five blocks of the pair before, the pair
checked and the pair after. To see the pair after, each pair read from
the elastic buffer now waits in ``held_data`` until the next pair is
read, and the check stage takes the held pair with the new one beside
it. Each read still puts out one pair two cycles later, so the delay
line's count of entries in flight holds. The hold adds one pair to every
lane's path and one pair of storage to a waiting lane, so the two nearly
cancel: the skew search gives 654.8 ns at every seed, where release 2.0.1
gave 654.0 to 654.8 ns (below). The first
version of the mend (commit 727ac2e) looked one block either way; in a
trial of the errors run with two blocks dropped it let the frame start
pass with dmx0 two blocks off dmx1, so commit d838266 widens the window
to the three pairs, which reach two blocks either way. Release 2.0.1 had
caught a slip of any size at the frame start; a slip of three or more
blocks is now caught by the lock rule at the third missed position.

*Groups with numbers far apart waited for a false alarm.* At a release
the aligner waited until every candidate lane held one common number.
Release 2.0.1 cleared a number one frame older than another and, when
the two lanes of one group lay further apart, cleared and barred that
group. Two groups that each agree inside but lie further apart, as after
both lanes of working took a sequence jump, waited for each other until
the earliest lane's elastic buffer reached near_full and a capacity
alarm went to one of them. The aligner cannot tell which group holds the
wrong number, so the group that is not selected is now cleared and
barred until it stores a new frame start, as a misaligned group that is
not selected leaves, and the selected group is released alone. A release
that waits for both groups at the next frame start was weighed and not
taken: with two groups numbered apart for good it would never release
either.

Bench cases
-----------

Each case prints ``BENCH FAIL`` on the release 2.0.1 RTL (a clone of
fc1552c with the new bench and model, run with
``+verilator+error+limit+100000`` so that every check reports). The
capacity run's frame 5 and frame 6 cases were also run alone there, each
with the cases of the frames before it taken out of a scratch copy of the
bench (not committed), and the table gives those runs' lines.

============= ================================================= ==================================================
Run           Case                                              First BENCH FAIL on the release 2.0.1 RTL
============= ================================================= ==================================================
capacity      overhead block 0 with sync header 11 on lane 0    output paused for 800 cycles with no fault
              and 00 on lane 3, both groups running             injected; output paused 2482 cycles, allowed 4
capacity      type 0x4A on lane 1, selected, hold-off 20 ticks  damaged block 0 on lane 1: output paused 82
              of 4 cycles                                       cycles, allowed 4; SWITCHES 2 to 3, 1 changes at
                                                                the output
capacity      index 5 on lane 0 while both protection lanes     output paused for 800 cycles with no fault
              slip together, under a lockout                    injected; protection slipped, frame start:
                                                                joined 10, expected 01
alarm         O code 7 on lane 0, working alone                 output paused for 800 cycles with no fault
                                                                injected; output paused 3358 cycles, allowed 4
alarm         frame 4 of lanes 0 and 1 at its number plus 2 to  register 0x050 reads 0x00020000, expected
              1,001, local fault on lane 2 cleared 1 us after   0x00010000; register 0x024 reads 0x0000001a
              it, release at frame 5
============= ================================================= ==================================================

The last line is from the same clone with only the monitor mended, at
seeds 10 and 32, where the first cases pass and the alarm run fails on
its release at frame 5 alone. Each damaged frame is watched from 1 us
before the earliest lane's frame start to 2 us after the latest's for the
longest output pause (at most 4 cycles; 0 in the capacity run and 2 in
the alarm run on the mended RTL, where a pair comes every 1.6 cycles),
restarts and switches, so the pauses on the release 2.0.1 RTL are cut at
the watch's end; the slip in frame 6 must still take
protection out. The alarm run first moves both working lanes 600 ns back
together, so that every lane lies within 100 ns, and must then see one
group released at frame 5, the selected one, with ALARMS unchanged and
``INT_STATUS[3]`` clear. Its simulated time grows from 136.6 to 449.4 us;
the capacity run's frames 4 to 6 lay inside its time already.

The mutant draw on the first mended RTL left mutant 5 (a lane
counter's clear, whose condition comes from the core reset
synchronizer, stuck) surviving, which the reset_lengths run had caught
on release 2.0.1; why it no longer does was not traced. Three bench
changes followed, each seen to fail on a mutation made by hand in a copy
of the RTL: a header error on lane 2 before the workload run's
mid-traffic core reset (commit 7ea6dac; ``core reset: counter 0x080 of
lane 2 is 1`` with no counter cleared), then on every lane (61d9a17;
``counter 0x080 of lane 1 is 1`` with lane 1's header counter alone not
cleared), and a core reset at the end of the errors run after which
every lane counter must read zero (b7db47a; ``core reset after the
errors: counter 0x080 of lane 1 is 1``). Sign-off's mutant check still
leaves mutant 5 surviving on each of those commits (below).

On the RTL of d838266 every run of the list and the extra bench passes
at 0.8 ns. ``make -C tb covered-sweep`` gives 654.8 ns at each of the
twelve seeds (654.0 to 654.8 ns on release 2.0.1), ``make -C tb
release-boundary`` puts the last failing step at 662.75 ns, 497 ps under
the list's skew (250 ps on release 2.0.1), and ``make -C tb latency``
counts 3 core cycles. At the other periods the bench takes, release_alarm
now also fails at 0.94118 ns: its skew, 660.0 ns there, lies under the
new boundary, where the output starts on protection from 660.75 ns (661.0
and 661.75 ns fail, every step from 662.0 ns passes), against 658.25 ns
on release 2.0.1. release_alarm at 0.85 and 1.0 ns and late_working at
1.0 ns fail as before; every other run passes at 0.85, 0.94118 and
1.0 ns (signoff/pending, ``bench_period_range``).

Layout
------

The monitor gains 135 registers a lane and the aligner a few gates, so
the block was laid out again from its RTL by the release flow rather
than patched by an ECO on release 2.0.1's database. Outline, pins, SRAM
places, constraints, limits and flow scripts are release 2.0.1's.

Each run is read from the ECO stage's report (setup at SS on the routed
layout, hold at FF after that stage's repair) and from sign-off's slack
check on the same layout.

===== ================================================ ======== ======== ====== ========
Run   RTL                                              Synth.   Setup    Hold   Placed
===== ================================================ ======== ======== ====== ========
49    first mend, one block either way (727ac2e)       60,165   +31.3    +6.7   70,463
50    window of three pairs (d838266), the record run  59,857   +11.5    +6.1   70,307
===== ================================================ ======== ======== ====== ========

Run 49 is a whole ``make gds`` of the working checkout on 4 threads, and
sign-off's slack and electrical checks on it read +31.3 ps of setup and
+5.9 ps of hold. Run 50 is the layout of the record run below. The two
netlists differ by two compares a lane, so the 19.8 ps between their
setup slacks is the placement's own spread, as between runs 43 to 47. On
run 50 the worst end is lane 0's delay line, from its unpack register to
its parity-error flop; it was not traced further. Neither run needed an
ECO cell. The record build places 259 cells fewer than release 2.0.1
with 1,353 more synthesized, of which 540 are the monitors' new
registers (135 a lane), because its 2,121 hold cells are 1,136 fewer
(``make census``); the count follows the placement, as in release 2.0.1.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
d838266, with an empty build folder and an empty HOME, gave SIGNOFF PASS
with every own check passing and exit 0 after 136.6 minutes, with
``.ci/run`` and sign-off's mutant check of later commits sharing the
machine for parts of it (runs/signoff.rst, Release 2.0.2)::

  PASS  gatesim      24 of 24 items passed, 7151 s
  PASS  mutants      2 of 2 items passed, 7234 s
  SIGNOFF PASS tuff_fps: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS  tied inputs  0 of 70319 cells with two or more inputs on one net
  7f411d54fb8c0841759db602f93f2f22  build/flow/final.def

================================ ===================== =====================
Figure                           Release 2.0.1         Release 2.0.2
================================ ===================== =====================
Setup, func SS                   +47.1 ps              +11.6 ps
Hold, func FF / shift FF         +7.4 / +4.9 ps        +6.4 / +6.1 ps
Placed cells (synthesized)       70,566 (58,492)       70,307 (59,845)
Hold cells (make census)         3,257                 2,121
Power on the workload (TT)       73.03 mW              74.36 mW
Cells' power (make census)       30.72 mW              32.04 mW
Skew covered (twelve seeds)      654.0 to 654.8 ns     654.8 ns
Read pointer to demux port       3 core cycles         3 core cycles
Lane throughput                  2.000000              2.000000
Latest clock pin, SS             343.6 ps (rx_clk2)    333.5 ps (core_clk)
================================ ===================== =====================

The commits after d838266 change the bench twice, for mutant 5 (below):
the workload run's header errors before its core reset go to every lane
(61d9a17), and the errors run ends with a core reset (b7db47a). ``make
signoff-bench`` (sign-off's lock, design, bench, coverage and mutant
checks) passed on b7db47a, ``.ci/run`` passed on the record commit, and
``signoff run --only gatesim`` in the record's clone with b7db47a's bench
on the record's netlists passed (24 of 24 items, 5,247 s), with the
workload and errors runs ending ``BENCH PASS`` at every start. A plain
``make signoff`` with the record compared was not run on the later
commits.

What was not done or not met
----------------------------

* Mutant 5 of the draw (a lane counter's reset condition taken from the
  core reset synchronizer, stuck) survives sign-off's mutant check on
  d838266, 61d9a17 and b7db47a. The same-numbered mutant of release
  2.0.1's draw was caught by reset_lengths (``all resets together:
  counter 0x080 of lane 1 is 2``). Both new cases fail on the mutation
  made by hand on every counter and on lane 1's header counter alone, so
  the draw's mutant sits on a counter that no run counts before a core
  reset and reads after it, or on one that no run counts at all (no run
  can make a parity error); which counter it is was not found
  (signoff/pending, ``mutant_5``).
* Mutant 20 (lane 3's ``parked & protect_fs`` stuck at 0) still has no
  case; mutant 111 of release 2.0.1's draw is now caught by the extra
  bench's multiframe_lock run and leaves the pending list.
* Setup at SS is +11.6 ps, the thinnest of the release line (release
  2.0.1 +47.1 ps); its worst end was not traced. The core tree's skew at
  SS is 64.2 ps against 80 ps (44.8 ps on release 2.0.1), and the latest
  clock pins at SS are over the 325 ps aim on core_clk (333.5 ps) and
  rx_clk2 and 3 (328.1 ps), under the 350 ps limit.
* A slip of three blocks or more is not seen at the frame start; the lane
  leaves when the lock rule drops it at its third missed position. A
  slip of one lane together with damage to its own overhead block 0 is
  not told from the damage alone. The window of two blocks rests on a
  trial of the errors run, not on a case of the bench.
* A damaged overhead block 0 on a lane of a group that waits to be
  released or to join keeps that group from being a candidate until the
  lane's next good overhead block, so it joins one frame later.
* When the selected group holds the wrong number at a far release, it is
  released, leaves again at its next checked frame, and both groups meet
  at a later frame start.
* release_alarm now fails at 0.94118 ns as well as at 0.85 and 1.0 ns
  (above).
* The Murphi models of the release and the pipeline hold neither
  sequence numbers per lane, slips nor damaged blocks, so they do not
  check these rules; they were not run again.
