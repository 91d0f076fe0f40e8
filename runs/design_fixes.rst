Design fixes after release 2.0
==============================

Four faults of release 2.0 (commit 194957a) showed at the ports with
legal input. Each was mended at its cause in the RTL, each has bench
cases that fail on the release 2.0 RTL and pass on the mended one, and
the mended RTL was laid out again as a whole. Setup is at SS in
functional mode, hold at FF, as elsewhere in runs/.

The faults
----------

*Sync header order.* The monitor took an overhead block by header
``2'b10`` while it read the payload in transmission order. In a
100GBASE-R block the header comes first on the line, 01 for data and 10
for control, so with block bit 0 in port bit 0 a control block arrives
as ``2'b01``. The model and the bench made the same reading, so every run
passed while no lane would lock on a standard PCS. The monitor now takes
``2'b01``, the model sends data as ``2'b10`` and control as ``2'b01``,
and a case of the workload run looks for frame lock within 1 us of the
second overhead block. On the 2.0 RTL it reads::

  BENCH FAIL LANE_STATUS 0x01010101 1 us after the second overhead block, expected frame lock on every lane

*Slipped lanes.* Under frame lock the monitor marked a frame start at
every expected index-0 position, good block or not. A lane that slipped
a block marked its frame start at its partner's count, so the aligner's
compare of frame-start flags never saw the slip, and a lane that relocked
one block off was loaded at a frame start that was not its overhead
block 0. A frame start is now marked only on a good overhead block 0.
The prediction and the multiframe count still advance at every index-0
position, so a damaged block 0 costs no sequence error. The monitor also
reports whether its last expected overhead position held a good block,
and the aligner takes a group as a candidate only while both its lanes
did. A slipped lane therefore keeps its group out of a release or a join
until it has locked again, and a join never waits for a frame start that
a slipped lane will not mark. The price is that a damaged overhead
block 0 on one lane takes its group out for one frame (interface
specification, Lane behaviour). We weighed that against the slip: with
one bit in 10^12 wrong, the 17 bits of a block 0 that the check reads
are hit about once in 70 days a lane, and the group then leaves with a
hitless switch if it was selected, while a slip that stays undetected
puts the two output lanes one block apart for up to 26 us.

*A join that waits for a number that never comes.* The running lanes
waited at their frame start S until every joining lane held S. A joining
lane whose frame start carried another number, after a sequence error for
example, never would, and only the capacity alarm ended the wait, after
744 to 747 core cycles. The aligner now compares each joining lane's
number with the running lanes' (a registered compare, as for the stale
check) and clears a lane that holds another, and the running lanes pass
S without waiting. The same cause stood at a release with no group
joined: the stale check cleared the older number, so the right lanes
were cleared frame after frame while the lane with the wrong, newer
number blocked its writer until an alarm. When the two lanes of one
group now hold numbers more than one frame apart, both are cleared and
the group is barred until it stores a new frame start, so the other group
is released without it. Written with three equality compares for each
pair, the far-number compare cost 1,941 cells in synthesis (60,252
against 58,311, run 44); written from the difference that the order
compare already computes, it costs none (58,411 cells, run 45).

*Selector one cycle behind.* The hold-off filter sets the condition in
force one edge after the raw condition changes, while the decision used
the joined state and the command of the current cycle. At a release of
both groups after both failed, the selector saw both joined with both
signal fails still in force, so request 2 moved the output to working,
and a bundle with a new command and a new ``SD_ENABLE`` was decided on
the new command and the old degrade. The command and the revertive flag
are now registered beside the filters, and the selection never moves to
a group whose signal fail is in force.

Bench cases
-----------

Each case prints ``BENCH FAIL`` on the 2.0 RTL. Since 2.0 also reads the
header the other way, the cases for the other faults were run on 2.0
with a scratch copy of the bench that keeps 2.0's header order (not
committed), so that each fails for its own fault.

============= ================================================= ==================================================
Run           Case                                              First BENCH FAIL on the release 2.0 RTL
============= ================================================= ==================================================
workload      frame lock at the second overhead block           LANE_STATUS 0x01010101 1 us after the second
                                                                overhead block
workload      one bundle with COMMAND 0, SD_ENABLE 1 and        one bundle with the degrade: SWITCHES 1 to 3
              HOLDOFF 0 after a manual switch
workload      both groups degraded, released together           STATUS selects 0, expected 1 (0x00000566)
late_working  both released together, non-revertive             STATUS selects 0, expected 1 (0x00000006)
release_alarm both released together under a forced switch      SWITCHES 1 to 3
errors        a selected lane drops a block 10,352 blocks       dmx0_frame 01 at block 491065
              before frame 3
skew          a selected lane repeats a block 10,352 blocks     dmx1_frame 01 at block 491063
              before frame 3
slip          block lock low 1 us, relock one block short       dmx1_frame 01 at block 818441
capacity      both protection lanes drop the same block         joined 11, expected 01 (STATUS 0x00000106)
capacity      a damaged overhead block 0 on lane 3              request in force 0, expected 2 (0x00000006)
release_alarm a joining lane with another number                output paused 744 cycles, allowed 168601 ps
capacity      a lane number far off at the first release        no output by 88635 ns (ALARMS 0x00000001)
============= ================================================= ==================================================

The first version of the aligner's fixes (commit 1cf3f8a) failed two of
these cases. The frame-start compare ran on the unpacked pair, so the
pair after the frame-start pair still reached the output out of step
(skew run; the errors run failed the same way at seeds 12 and 14 to 16).
And the far-number rule at a release cleared the right lane of working
together with the wrong one, while the protection lanes stored the right
number later and kept it, so lane 2's writer blocked until a capacity
alarm and an overflow (capacity run at 83,961 ns). Commit 3bc4154 makes
the compare one pair ahead on the look-ahead flags and confines the
far-number rule to the two lanes of one group, which it clears and bars.
With it every run passes at 0.8 and 0.94118 ns, and the errors run at
seeds 11 to 16 and the skew run at seeds 17 to 20 pass as probes.

================= ============ ============
Run (0.8 ns)      Before (us)  After (us)
================= ============ ============
workload          154.1        249.7
capacity          97.1         347.8
errors            266.1        266.1
skew              273.9        376.8
slip              342.8        462.0
release_alarm     136.5        449.6
late_working      274.3        377.7
multiframe_lock   1,139.1      2,121.2
================= ============ ============

The other runs are unchanged. Switching (552.9 us) and registers
(353.4 us) were the two longest at gate level and gain nothing. The
multiframe_lock run of the extra bench now also waits for lane 3's
multiframe lock at frame 48, because the mutant draw on the new RTL put
a survivor there (lane 3's 'good && omf_seen' inverted), which it now
catches; it is not run on netlists.

Layout
------

The changes touch the four monitors, the aligner, the selector and the
top, with new registers in all three units, so the block was laid out
again from its RTL by the release flow rather than patched by an ECO on
release 2.0's database. The outline, pins, SRAM places, constraints and
flow scripts are release 2.0's.

Each run below is a whole ``make gds`` of the working checkout on 4
threads (runs 43 to 47 of the run table), read from the ECO stage's
report: setup at SS on the routed layout, hold at FF after that stage's
repair.

===== ================================================ ======== ======== ====== ========
Run   RTL                                              Synth.   Setup    Hold   Placed
===== ================================================ ======== ======== ====== ========
43    first fixes, no release rule                     58,311   +46.5    +7.4   68,780
44    release rule as three compares a pair            60,252   +30.9    +7.4   70,370
45    release rule from the difference (1cf3f8a)       58,411   +51.6    +5.2   68,602
46    selector copies with a reset (d207bee)           58,242   +38.9    +6.5   68,810
47    look-ahead compare, group-wise rule (3bc4154)    58,504   +47.1    +7.9   70,566
===== ================================================ ======== ======== ====== ========

Setup moves by 10 to 20 ps between netlists that differ by a few
registers, which is the placement's own spread. On run 47 ``make
path-classes`` gives +47.1 ps for the worst end, the selector's hold-off
count (a ripple increment from the tick register, 16 levels, 2.3 um),
where release 2.0's was the aligner's order compare; the aligner's ends
into the delay lines keep +80.6 ps and the decision to the output stages
+305.3 ps. Run 47's placed count
is 1,939 over release 2.0's. ``make census`` on the record build puts
1,079 of them in hold repair (3,257 hold cells against 2,178) and most
of the rest in setup buffering, so the count follows the placement
rather than the logic, which grew by 75 synthesized cells.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
f0e6169 gave SIGNOFF PASS with every own check passing, exit 0 after
135.8 minutes on a shared machine, and rebuilt run 47's final DEF byte
for byte (runs/signoff.rst, Release 2.0.1)::

  PASS  gatesim      24 of 24 items passed, 6824 s
  SIGNOFF PASS tuff_fps: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  36769528f49a9308e4e5e490985b9626  build/flow/final.def

================================ ===================== =====================
Figure                           Release 2.0           Release 2.0.1
================================ ===================== =====================
Setup, func SS                   +35.1 ps              +47.1 ps
Hold, func FF / shift FF         +7.5 / +9.8 ps        +7.4 / +4.9 ps
Placed cells (synthesized)       68,627 (58,417)       70,566 (58,492)
Power on the workload (TT)       72.71 mW              73.03 mW
Skew covered (twelve seeds)      654.0 to 654.8 ns     654.0 to 654.8 ns
Read pointer to demux port       3 core cycles         3 core cycles
Lane throughput                  2.000000              2.000000
================================ ===================== =====================

What was not done or not met:

* A plain ``make signoff`` with the record compared was not run on the
  commits after f0e6169, which extend the extra bench's multiframe_lock
  run, raise sign-off's patience from 6 to 8 and change documents, the
  pending list and the hand-off check.
* The latest clock pins at SS (rx_clk2 343.6 ps, core_clk 336.3 ps) are
  under the 350 ps limit but over the 325 ps that the tree stage aims at,
  and hold in shift mode at FF is +4.9 ps, against +9.8 ps at release
  2.0. Neither was traced.
* A release at which both lanes of one group hold the same wrong number,
  far from the other group's, still waits until a capacity alarm, since
  the far-number rule compares the two lanes of a group only.
* A damaged overhead block 0 on one lane takes its group out for a frame.
  With only that group running, the output stops for a frame.
* The Murphi models of the release and the pipeline do not hold sequence
  numbers per lane, slips or damaged blocks, so they do not check these
  rules; they were not run again.
* Mutant 20 of the new draw (release 2.0's mutant 19) still has no case,
  and mutant 111 is caught only by the extra bench (signoff/pending).
