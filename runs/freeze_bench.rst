Freeze cases of the bench
=========================

Release 1.2 adds the Freeze command (``COMMAND`` = 5) as an ECO, and its
bench cases come as ``eco/tb.patch``. ``make eco-sources`` applies it to
the copy of the bench beside the patched RTL and model, so the released
bench stays as it is. The patch was made with ``diff -u`` against the
bench of fb79ed9. We wrote the cases from the interface specification
(section Protection switching with its subsection Freeze and the reset
table, the ``CONTROL`` and ``COMMAND`` rows, section Resets) and from section Selector of
the specification, not from the RTL patch. They join three runs of the
list, whose twelve entries in design.json stay the same.

The bench's own selection model learns Freeze. ``set_command`` keeps 5
as Freeze, and ``decide()`` of the patched model then keeps the selection
while it computes the request as with no command. The wait-to-restore
bookkeeping starts a wait only when working's fail or degrade clears
while protection is the group actually held. The existing check
``command 5`` stays. The patched bench reads it as Freeze (working held,
no request), and the released bench still reads it as none.

Cases
-----

========================== ============= ===============================================================
Case                       Run           What is checked
========================== ============= ===============================================================
Freeze in a hold-off       switching     Freeze written 3 ticks into the hold-off of a degrade on
                                         working. ``STATUS[11]`` is still set after it, and past the
                                         hold-off the request is 5 with working held and carried.
Degrade on the standby     switching     with working held, a degrade on protection as well (request 5,
                                         no change), then cleared
Working recovers, held     switching     the degrade on working clears. The request is 0 at once with
                                         ``STATUS[12]`` clear, lifting Freeze moves nothing, and
                                         ``SWITCHES`` and ``INT_STATUS[0]`` (cleared beforehand) stay.
Lifting under a degrade    switching     working held under a degrade on working. Lifting Freeze moves
                                         to protection within 150 ns of the write, with no block lost.
Freeze in a wait to        switching     Freeze written 3 ticks into a wait to restore. The wait runs
restore                                  out while held, the request returns to 0 with protection
                                         held, and lifting Freeze returns to working within 150 ns.
Commands and Freeze        switching     FS, LO, MS-P and MS-W written over Freeze switch at once.
                                         Freeze written over FS and MS-P holds protection with no
                                         request. 6 and 7 written over Freeze on protection return to
                                         working at once.
Degrades held on           switching     Freeze over FS, then a degrade on protection past its hold-off
protection                               (request 5 for working), on both, on working alone. When
                                         working's clears the wait starts (request 7, ``STATUS[12]``).
                                         Lifting Freeze in the wait keeps protection, and the return
                                         comes when the wait runs out, timed from the clear.
hresetn, held on           switching     Freeze over FS, then ``hresetn``. ``COMMAND`` reads 0 in the
protection                               first cycle after it, the configuration is written again in
                                         the next cycles, and the selection returns to working within
                                         300 ns of the end of the reset.
Non-revertive              switching     ``CONTROL[0]`` cleared. Freeze on working under a degrade on
                                         working past the hold-off (request 5, working held), then
                                         cleared (request 0) and lifted, and nothing moves. A degrade on
                                         working then switches to protection, which stays when it
                                         clears. Freeze on protection under a degrade on protection, on
                                         both and on working alone. When working's clears the request
                                         is 0 with ``STATUS[12]`` clear, and lifting Freeze keeps
                                         protection.
Freeze at a switch         switching     a sweep with the hold-off at 0, described below
Selected group fails,      switching     at the end of the run, working loses block lock under Freeze.
held                                     Past the hold-off the request is 4, working stays selected,
                                         no pair reaches the output, ``SWITCHES`` stays and
                                         ``INT_STATUS[1:0]`` reads 10. Lifting Freeze moves to
                                         protection within 150 ns, and LO written over a new Freeze
                                         cannot select working, which is not joined.
Protection fails, held     switching     next, with working still out. Freeze on protection, then lane
                                         2 loses block lock. Past the hold-off the request is 2,
                                         protection stays selected, no pair reaches the output,
                                         ``SWITCHES`` stays and ``INT_STATUS[2:0]`` reads 100. Both
                                         groups are released together at frame 5 and protection is
                                         held with no request. Lifting Freeze returns to working
                                         within 150 ns.
Working fails and rejoins, switching     Freeze on working, then lane 1 loses block lock. Past the
held                                     hold-off the request is 4, working stays selected and no
                                         pair reaches the output. Working rejoins at frame 6, where
                                         the output resumes from working. ``STATUS[12:8]`` reads 0
                                         then and three ticks later, lifting Freeze moves nothing,
                                         ``SWITCHES`` stays and ``INT_STATUS[2:0]`` reads 010.
Register level             registers     ``COMMAND`` reads 5 once the core has taken it, and
                                         ``STATUS[10:8]`` reads 2 (no group is joined). Freeze, 6 and 7
                                         each replace a lockout and read back. Back to back, LO then
                                         Freeze ends at request 2, and Freeze then LO at request 1.
Core reset, protection     registers     at the end of the run the lanes restart under their own
first                                    resets, with lane 0 out of block lock. Freeze, then the core
                                         reset alone. ``COMMAND`` reads 5, and protection is released
                                         alone at frame 4 with request 4 and working selected. No pair
                                         reaches the output until working joins at frame 5, where the
                                         output starts at working's frame start. The request is then 0
                                         with ``STATUS[12]`` clear and ``SWITCHES`` at 0, and a degrade
                                         on working past the hold-off gives request 5 with working held.
Standby fails, held        registers     next, lane 2 loses block lock with working held and carrying.
                                         ``STATUS[11]`` is set in the hold-off, and past it the request
                                         is 2 while working carries on, ``SWITCHES`` stays 0 and
                                         ``INT_STATUS[2:0]`` reads 100. Protection rejoins at frame 6,
                                         the request returns to 0, and lifting Freeze moves nothing.
Resets                     reset_lengths Freeze, then ``hresetn`` alone: ``COMMAND`` reads 0 in the
                           (seeds 6, 9)  first cycle after it. Freeze, then the core reset alone:
                                         ``COMMAND`` reads 5 with OKAY in the first cycle after it, and
                                         later with ``SYNC_STATUS`` clear. Both resets: ``COMMAND`` reads
                                         0 in the first cycle after them, and every register its reset
                                         value.
========================== ============= ===============================================================

Every step of the switching cases also checks the selection and the
request in force against the model, and the group carried at the output.
The scoreboard checks both output lanes and every block, and
``SWITCHES`` is compared with the changes seen at the output after three
of the cases.

The sweep places the write of Freeze by the lag from a command to the
output (14.7 ns at seed 3) against the lag from a degrade to its switch
(12.2 ns). Eleven steps move the write by one hclk cycle from five cycles
early to five late. Ten more steps hold the write at the first step that
held protection and raise the degrade 250 ps later each time. Either
group may be selected once the core has taken Freeze, and the group seen
200 ns later must stay for 300 ns more. Five cycles early must hold
working and five late protection. At seed 3 the steps gave (W working,
P protection)::

  hclk steps -5 to 5:          W W W W W P P P P P P
  degrade 250 to 2500 ps later: P P P P P P W W P W

At seeds 1, 2 and 4 to 8 the first step to hold protection was 0 or 1.
The finer steps gave both groups at every seed but 7, where all ten held
working.

The switching cases fill time that the run already spent waiting for a
frame start. The first eight run from 153 to 168 us, before the fail at
225 us ahead of frame 3, and the sweep from 240 to 262 us, before the
standby's fail at 322 us ahead of frame 4. Each checks that it ends in
time. The non-revertive case follows the first eight from about 169 us
and also ends before the fail ahead of frame 3, so it adds no simulated
time. ``hresetn`` falls 9 us after frame 2's third overhead block, so the
group numbers are written again long before frame 3 checks them. Only the
case "Selected group fails, held" added simulated time at commit 2369039.

The two cases after it need frame starts of their own, because a group
that fails comes back only when it joins or is released at a frame start.
The working group's rejoin under Freeze needs protection running, and the
protection group's recovery needs working running or both groups out, so
the two cannot share one frame start. The protection case therefore uses
the working fail that the case before leaves behind, so that no group is
joined and both are released at frame 5. The working case then rejoins at
frame 6. This costs two frames, and the switching run now ends at
552,951 ns instead of 345,059 ns (seed 3, commit 0f400fd). Its watchdog
went from 360 to 600 us to make room. While the selected group is out the
output is invalid, so the scoreboard sees only 1,429 more valid pairs over
those 208 us.

The core reset case needs a release after the reset, and the standby's
recovery needs a frame start with working running, so together they take
three frame starts of traffic. We put them at the end of the registers
run, a single run of 7.5 us, rather than in reset_lengths, which runs at
two seeds and would pay for them twice. The lanes are started under
their rx resets just before the core reset, with overhead block 6 of
frame 2 arriving 1.5 us later. They lock on blocks 6 and 7, take their
number from frame 3, and protection is released at frame 4, about 132 us
after the start. Lanes that are already running do not gain this. In a
trial on a scratch copy of reset_lengths (seeds 6 and 9, not committed),
a core reset ending at 18.9 us, after overhead block 7 of frame 0, had
the lanes lock again on blocks 0 and 1 of frame 1, which gave no number
for that frame, and protection was released only at frame 3, at 238 us.
The registers run now ends at 353,406 ns instead of 7,486 ns (seed 5),
and carries 84,651 valid pairs.

The runs of the new cases in this record were made with the cases
written on the bench of commit 8093b02, before the bench took any core
period. Commit 44b19a1 carries the same cases on the bench of 9b92ca7,
and the runs of that bench at both core periods are in the run record
*Bench at any core period*.

The patch no longer types a watchdog. A call at the start of the run
raises the run's own value to what the Freeze cases need, computed from
frame timing. For switching that is 50 us past lane 3's frame 6 (601.8
us at seed 3, where 0f400fd had typed 600 us). For registers it is a
start of the lanes by 30 us, 1.5 us to overhead block 6, 26 overhead
blocks at -100 ppm and 20 us of margin (392.0 us, from 40 us), and the
case checks that the lanes start by 30 us. Inside the released runs the
patch only adds calls.

Pass on the RTL with Freeze
---------------------------

``make -C build/eco/src/tb bench`` with the patch of commit 2369039
passed every run, and the switching run printed::

  switch on lifting Freeze: 17 ns, allowed 0 to 150 ns
  return on lifting Freeze: 14 ns, allowed 0 to 150 ns
  wait to restore after lifting Freeze: 1854 ns, allowed 1788 to 2276 ns
  return to working after hresetn: 21 ns, allowed 0 to 300 ns
  switch on lifting Freeze from a failed group: 14 ns, allowed 0 to 150 ns
  run switching: 345059 ns, 366624 core cycles, 157711 valid pairs, 65 switches, 4 restarts
  BENCH PASS

Switching also passed at seeds 1, 2 and 4 to 8, and registers and
reset_lengths at seeds 1 to 10. ``make signoff-bench-eco1`` at the same
commit passed lock, design and bench (20 of 20).

With the patch of commit 0f400fd, ``make -C build/eco/src/tb bench`` passed
all twelve runs and both extra ones. The switching run now prints::

  switch on lifting Freeze from a failed group: 14 ns, allowed 0 to 150 ns
  return on lifting Freeze after protection rejoined: 14 ns, allowed 0 to 150 ns
  run switching: 552951 ns, 587509 core cycles, 159140 valid pairs, 66 switches, 6 restarts
  BENCH PASS

Switching also passed at seeds 1, 2 and 4 to 8 with that patch. The
registers and reset_lengths runs were not repeated at other seeds, and the
sign-off bench check of the ECO level was not run again.

With the new cases, ``make -C build/eco/src/tb bench``
passed all twelve runs and both extra ones at +period_ns=0.94118. The
switching run now counts two more switches, those of the non-revertive
case::

  run switching: 552951 ns, 587509 core cycles, 159140 valid pairs, 68 switches, 6 restarts
  run registers: 353406 ns, 375493 core cycles, 84651 valid pairs, 0 switches, 1 restarts

The two runs that hold the new cases also passed at a core period of
0.8 ns, on a scratch copy of the patched bench whose range check of
+period_ns was widened to 0.75 ns (the bench of 9b92ca7 takes 0.8 ns
itself). There every tick is 80 ns, and the
switching run printed ``switch on signal fail: 763 ns, allowed 720 to
1180 ns``::

  run switching: 552869 ns, 691086 core cycles, 159195 valid pairs, 60 switches, 6 restarts
  run registers: 353366 ns, 441708 core cycles, 84621 valid pairs, 0 switches, 1 restarts

``make signoff-bench-eco1`` at the same commit passed lock, design and
bench (20 of 20), with the note that the runs took 62 s in all, against
46 s before. Its result line, as for every run limited by ``--only``::

  SIGNOFF PARTIAL tuff_fps_eco1 (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

With the same patch, switching also passed at seeds 1, 2 and 4 to 8, and
registers at seeds 1 to 10, all at 0.94118 ns. The registers run ended
between 353,364 and 353,419 ns.

Fail on the RTL without Freeze
------------------------------

The wrong design is the patched copy with ``eco/rtl.patch`` reversed,
which is the released RTL with the patched model and bench. Its
``make -C tb bench`` in a folder of the build directory failed switching
at the first Freeze check, and the simulator stops at the first error::

  BENCH FAIL Freeze on working, degrade on working: STATUS selects 1, expected 0 (STATUS 0x00000527)
  test=switching,seed=3                       ns     4.47 s  Aborting...

The other thirteen runs passed, registers and reset_lengths among them.
Run again with ``+verilator+error+limit+10000``, switching went on to
the end with 36 errors. The first of each case:

========================== ====================================================================
Case                       First failures on the RTL without Freeze
========================== ====================================================================
Freeze in a hold-off       Freeze on working, degrade on working: STATUS selects 1, expected 0
Degrade on the standby     Freeze on working, degrade on both: STATUS selects 1, expected 0
Working recovers, held     Freeze on working, degrade on working cleared: request in force 7,
                           expected 0. register 0x04c reads 0x00000013, expected 0x00000012.
                           register 0x024 reads 0x00000007, expected 0x00000000 (mask 0x1)
Lifting under a degrade    Freeze on working, degrade on working again: STATUS selects 1,
                           expected 0
Freeze in a wait to        Freeze on protection, wait to restore expired: STATUS selects 0,
restore                    expected 1
Commands and Freeze        Freeze over a forced switch: STATUS selects 0, expected 1
Degrades held on           Freeze on protection, degrade on protection: STATUS selects 0,
protection                 expected 1
hresetn, held on           Freeze before hresetn: STATUS selects 0, expected 1
protection
Freeze at a switch         Freeze five cycles before a switch did not hold working
Selected group fails,      Freeze on working, working failed: STATUS selects 1, expected 0.
held                       Freeze on a failed working group: 286 pairs from group 1.
                           register 0x04c reads 0x00000053, expected 0x00000052
Protection fails, held     no output from group 1 within 6845 ns of 444854 ns. output back
                           before frame 5. Freeze on protection, both released: STATUS selects
                           0, expected 1. register 0x040 reads 0x00000006, expected 0x00000007
                           (mask 0x00001f07). register 0x04c reads 0x00000054, expected
                           0x00000053
Working fails and rejoins, Freeze on working, working failed before frame 6: STATUS selects 1,
held                       expected 0. Freeze on a failed working group: 317 pairs from group 1.
                           Freeze on working, working waits for frame 6: STATUS selects 1,
                           expected 0. register 0x04c reads 0x00000056, expected 0x00000054
========================== ====================================================================

The last two rows come from the patch of commit 0f400fd, run on that RTL
the same way, where switching ended with 51 errors at 554,781 ns. The step
where protection fails while held passed there, because with no group
joined the selection cannot move with or without Freeze. Only the release
at frame 5 tells the two designs apart in that case.

The register-level and reset checks pass on that RTL, because with no
group joined Freeze holds nothing that no command would not hold. Nor
can that RTL fail the checks that only make sense once Freeze has held:
6 and 7 over Freeze, the wait started while held, and the return after
``hresetn``. We tried four mutants of the register file's core side and
bus side, in a scratch copy of the patched RTL outside the repository,
with the bench of commit 2369039. They fail the register, reset,
``hresetn`` and 6-and-7 checks as below. The checks of the wait started
while held failed only on the second and third mutants, whose selection
had gone wrong before, so no mutant aims at them.

======================================= =============================================================
Mutant                                  Failures of the Freeze checks
======================================= =============================================================
``hresetn`` keeps ``COMMAND``           reset_lengths: COMMAND read in the first cycle after hresetn
                                        (and after both resets): 0x00000005. switching: Freeze on
                                        protection, hresetn: STATUS selects 1, expected 0
the core takes 5 as LO                  registers: register 0x040 reads 0x00000118, expected
                                        0x00000200 (three times). reset_lengths: Freeze, core reset:
                                        request in force 1, expected 2
the core keeps Freeze when none arrives switching: Freeze on protection, hresetn: STATUS selects 1,
                                        expected 0, among 31 errors
the core takes 6 and 7 as Freeze        switching: command 6 over Freeze: STATUS selects 1,
                                        expected 0, and the same for command 7
======================================= =============================================================

The new cases were run on the RTL without Freeze in the same way, with
the new cases, in the switching and registers runs only.
The other runs are the same as with the patch before and were not run
again. Switching ended with 62 errors at 554,781 ns and registers with
18 errors at 353,406 ns. The standby's fail while held cannot fail on
that RTL for its own sake, because a standby that fails gives working,
which the selection holds anyway. On that RTL it fails only through the
state that the case before leaves (protection selected), so the first
line below is a consequence of the core reset case:

========================== ====================================================================
Case                       First failures on the RTL without Freeze
========================== ====================================================================
Non-revertive              non-revertive, Freeze on working, degrade on working: STATUS selects
                           1, expected 0 (STATUS 0x00000527)
Core reset, protection     Freeze, core reset, protection joined first: STATUS selects 1,
first                      expected 0 (STATUS 0x0000040d). register 0x04c reads 0x00000001,
                           expected 0x00000000. Freeze on working, not joined: 80142 pairs from
                           group 1. output of working after the core reset: 1 starts, 1
                           switches
Standby fails, held        register 0x040 reads 0x00001f03, expected 0x00000800 (mask
                           0x00000f01)
========================== ====================================================================

Two points of the new cases cannot show on that RTL: the standby's fail
while held, and the absence of a wait to restore under Freeze in non-
revertive mode, which comes after that RTL has already failed the case.
Two changes were made to the selector of the patched RTL for them, each
in a scratch copy outside the repository, and the whole bench (twelve
runs and the two extra) was run on each with the new cases. Each fails
only the run of its case, and the other thirteen runs pass:

======================================= =============================================================
Changed selector                        Failures
======================================= =============================================================
under Freeze, the hold-off filter of    registers, 5 errors: Freeze on working, protection failed:
the group not selected never takes a    request in force 0, expected 2 (STATUS 0x00000802). register
signal fail into force                  0x040 reads 0x00000802, expected 0x00000202 (mask
                                        0x00001f07). register 0x024 reads 0x00000000, expected
                                        0x00000004 (mask 0x00000007)
under Freeze, the wait to restore also  switching, 2 errors: non-revertive, Freeze on protection,
runs in non-revertive mode              working recovered: request in force 7, expected 0 (STATUS
                                        0x00001707). register 0x040 reads 0x00001707, expected
                                        0x00000001 (mask 0x00001f01)
======================================= =============================================================

Wall time
---------

``make -C build/eco/src/tb bench`` without the patch (fb79ed9) and with
it (2369039), run one after the other, one run at a time, with other
jobs on the machine:

==================================== ========== ========= ========== =========
Run                                  Before (s) After (s) Before, ns After, ns
==================================== ========== ========= ========== =========
test=workload,seed=1                 8.34       8.58      155,009    155,009
test=capacity,seed=2                 7.47       8.11      113,805    113,805
test=switching,seed=3                10.12      10.60     342,884    345,059
test=errors,seed=4                   7.65       7.76      266,073    266,073
test=registers,seed=5                0.15       0.20      6,166      7,486
test=reset_lengths,seed=6            0.92       1.01      17,214     18,699
test=skew,seed=7                     10.09      10.30     273,923    273,923
test=slip,seed=8                     9.80       10.40     342,756    342,756
test=reset_lengths,seed=9            0.94       1.02      17,206     18,691
test=alarm,seed=10                   5.08       5.26      136,563    136,563
test=release_alarm,seed=24           6.18       6.59      136,453    136,453
test=late_working,seed=12            12.56      13.38     274,286    274,286
Twelve runs together                 79.30      83.21
test=alarm,seed=32 (extra)           5.14       5.71      136,565    136,565
test=multiframe_lock,seed=13 (extra) 27.28      25.51     1,340,057  1,340,057
==================================== ========== ========= ========== =========

The unchanged runs moved by up to 0.8 s between the two rounds, which
is the load of the other jobs, and an earlier round under heavier load
gave 94.98 s before and 86.72 s after. The simulator's CPU time, as the
median of three runs of each build taken in turn, is steadier. Both
builds were made with the bench's own compile command:

========================== ========== =========
Run                        Before (s) After (s)
========================== ========== =========
test=switching,seed=3      10.16      10.34
test=registers,seed=5      0.145      0.171
test=reset_lengths,seed=6  0.939      1.016
test=reset_lengths,seed=9  0.944      0.993
========================== ========== =========

The cases of commit 0f400fd cost the switching run about 9.6 s. It was
run alone with the patch of commit e2db4e9 and then with that of 0f400fd,
with other jobs on the machine. The twelve runs of the bench at 0f400fd
took 93.46 s together:

================================= ========== ========= ========== =========
Run                               Before (s) After (s) Before, ns After, ns
================================= ========== ========= ========== =========
test=switching,seed=3, alone      10.51      20.08     345,059    552,951
test=switching,seed=3, in bench              20.09                552,951
================================= ========== ========= ========== =========

The sign-off bench check of the ECO level gave 46 s for the runs in all
both without the patch and with it (46.2 and 45.7 s in its report).

The new cases add about 19 s, all in the registers run.
``make -C build/eco/src/tb bench`` was run with the new cases and then with
the patch of 8093b02 (a copy built the same way), one after the other,
with other jobs on the machine:

==================================== ========== ========= ========== =========
Run                                  Before (s) After (s) Before, ns After, ns
==================================== ========== ========= ========== =========
test=workload,seed=1                 8.27       8.68      155,009    155,009
test=capacity,seed=2                 7.58       7.74      113,805    113,805
test=switching,seed=3                20.14      20.06     552,951    552,951
test=errors,seed=4                   7.88       8.13      266,073    266,073
test=registers,seed=5                0.18       19.40     7,486      353,406
test=reset_lengths,seed=6            1.00       1.06      18,699     18,699
test=skew,seed=7                     10.60      10.54     273,923    273,923
test=slip,seed=8                     10.34      10.66     342,756    342,756
test=reset_lengths,seed=9            1.02       1.07      18,691     18,691
test=alarm,seed=10                   5.74       5.25      136,563    136,563
test=release_alarm,seed=24           7.08       6.82      136,453    136,453
test=late_working,seed=12            13.41      12.87     274,286    274,286
Twelve runs together                 93.24      112.28
test=alarm,seed=32 (extra)           5.23       5.12      136,565    136,565
test=multiframe_lock,seed=13 (extra) 27.40      26.02     1,340,057  1,340,057
==================================== ========== ========= ========== =========

A round in the other order just before, under heavier load, gave 113.33 s
before and 113.01 s after for the twelve runs, with errors, skew and slip
up to 4.9 s slower in the before round. Such swings come from the other
jobs, so the registers run's 19 s is the figure to keep. The non-revertive
case adds AHB traffic but no simulated time to switching, whose wall time
stayed within the noise.

Not covered
-----------

The standby's fail is covered with working held. The mirror case, a fail
of working past its hold-off while Freeze holds protection and its
recovery by a join with protection running, needs a frame start of its
own and is not run. Working's degrade while held on protection is
covered, and so is a working group that failed before Freeze was written
and returns by a release of both groups.

The core reset row is run with protection joining first. A release of
both groups together after the core reset is not run on its own, and
Freeze holding working with both joined is shown there only after working
has joined, by a degrade. The case runs at seed 5 alone, because the
registers run has one seed.

Non-revertive mode is run with degrades only, and ``CONTROL[0]`` is never
changed while Freeze stands or while a wait to restore runs (see below).

The bench cannot see on which core edge the core takes Freeze, so the
sweep shows only that both outcomes occur near the switch and that the
group seen is held. Its placement rests on the lag of a manual switch,
and the limits of five hclk cycles leave about 12 ns either way.

The 150 ns bound on a switch when Freeze is lifted is the bench's own
(the interface specification gives 30 ns for the core to take a
command). The switches came 14 to 17 ns after the write, and 21 ns after
``hresetn``.

The gate-level runs and the coverage and mutant checks of the ECO level
were not run with the new cases. At gate level the registers run grows
from 7.5 us to 353 us of simulated time, about two thirds of switching.

Open point in the specification
-------------------------------

In the case "Protection fails, held", working's fail clears at the release
of frame 5 while protection is held. The bench first expected a wait to
restore there (request 7), from the interface specification's rule that
the wait follows a clear of working's fail. The patched RTL started none
and returned to working as soon as Freeze was lifted. That agrees with
section Selector of the specification, which starts the wait only while
protection is selected because of the working group, and here the request
in force before the release was the fail of protection (2). The bench now
expects no wait. The interface specification could state this case.

Section Selector of the specification starts a wait to restore "only
while protection is selected because of the working group". The Freeze
subsection of the interface specification computes it as with no
command, from the selection held. The case "Degrades held on protection"
reaches protection by a forced switch, writes Freeze over it, and only
then has working degrade and recover. The interface specification gives
a wait to restore there, and the patched RTL started one (request 7), as
the bench expects. Whether a protection selection that a forced switch
made counts as "because of the working group" is left open by the
specification's wording, and it could say so.

Neither specification says what a change of ``CONTROL[0]`` does to a
wait to restore that is running, nor whether setting it while Freeze
holds protection with no request starts one. The non-revertive case
therefore changes ``CONTROL[0]`` only with working selected and no wait
running, and returns to working by a manual switch before it sets the
bit again.

The interface specification says that the output starts with a release.
After the core reset with Freeze standing, the output starts instead when
working joins protection, which is already running. The bench expects
the first valid cycle to carry working's frame start in block 0, as at
any join, and the patched RTL gives that. The specification could say so
for this case.
