Bench cases for the mutant survivors
====================================

Sign-off's mutant check on the release 1.1 build (commit 6c7ea07) left
four mutants of its draw that the twelve runs of the bench list did not
catch. Three of them (4, 7 and 108) no run caught at all, and 17 was
caught only by the extra bench's multiframe_lock run, which does not
count at a release. The RTL and the reference model stay frozen, so each
survivor got a bench case, written against what the interface
specification and the specification require of the ports and registers.
The cases join two runs of the list, whose twelve entries are unchanged.

Cases
-----

=========== ================================== ======================================= ================
Mutant      Change                             Case                                    Run
=========== ================================== ======================================= ================
4           lane 3's frame start plus two      the current field of ``SKEW`` within 12 late_working
            (read pointer one pair after a     blocks of the lanes' own skew, and the
            restart) with bit 4 stuck at 0     largest field no more than 12 blocks
                                               above it, at both releases of the run
7           the test enable of the hclk        a CRC error in frame 2 of lane 1 alone  slip
            shadow of lane 1's CRC_ERRORS      is counted, sets ``INT_STATUS[4]`` and
            stuck at 1                         changes nothing else
108         the aligner's frame-start flag of  protection released alone, then working late_working
            a running lane 2 stuck at 0        back 300 ns late, holding the frame
                                               start that protection has carried,
                                               takes no capacity alarm
17          lane 1's OMF change flag read      none in the list (below)                multiframe_lock,
            inverted                                                                   extra bench
=========== ================================== ======================================= ================

Mutant 7 makes the shadow word copy the snapshot bus on every hclk edge
instead of on the snapshot handshake. The value read over AHB is still
right, but the word already equals the new snapshot when the change
flags compare it, so a change of lane 1's CRC count alone never sets
``INT_STATUS[4]``. No run had a counter of lane 1 change on its own. The
slip run now corrupts the sequence number of frame 2 on lane 1 without
fixing the CRC. It clears ``INT_STATUS`` 1 us before lane 1's third
overhead block of that frame and expects ``CRC_ERRORS`` of lane 1 at 1,
``INT_STATUS[4]`` set, lanes 0 and 1 still in service and every other
CRC and sequence count at 0, 1 us after it.

Mutant 108 drops the number of the last frame start that protection read
past while it ran alone. A working group that comes back holding that
frame start then protects it, its writer stops a delay line (655 ns)
later, and its elastic buffer raises a capacity alarm although the
groups are only 300 ns apart. A second case at the end of late_working
restarts every lane with working 312 ns and lane 2 112 ns behind lane 3,
and with lane 0's block lock low, so protection is released alone. Lane 0
regains block lock 200 ns after working has stored the release's frame
start. The case checks that the output starts on protection with the
frame start in block 0, and 3 us later that protection alone is joined,
``ALARMS`` reads 0 and ``SKEW`` shows the 100 ns between lanes 2 and 3
(156 blocks).

Mutant 4 gives lane 3 an occupancy four words too high for one cycle
after its first advance, whenever bit 4 of its frame-start address plus
two is set. That spike reaches the largest-skew field only when lane 3
leads the other lanes in service and is not yet full. The release at
651 ns in late_working has lane 3 ahead, but there its frame start lies
at position 0 of a 32-block span, so the bit is clear. The second case
adds 12 ns to every lane, which puts lane 3's frame start at position 20,
and the largest field then reads 172 against 160 on the frozen RTL. The
address follows from the skews and word slots of the case alone, since
every lane restarts under reset at a fixed time before its frame start.
In trials of the mutant with the offset set by a temporary plusarg (not
committed), 2 to 6 ns and 18 to 24 ns left it uncaught and 8 to 16 ns
caught it. The positions and the spike were read with probes in a
scratch copy of the delay line, outside the repository.

Mutant 17 gains no multiframe lock on lane 1's second OMF change, and
the only other effect that the RTL shows is a false lock on a first
change 16 frame starts after lock. Either needs 16 frame starts of one
lane, at least 1.23 ms of traffic with the rx clock at the core period.
multiframe_lock takes 25 s for it, against the 40 s that sign-off asks of
all twelve runs together, so no case was added and the mutant stays a
survivor at the release bars.

Fail on the mutant, pass on the RTL
-----------------------------------

The mutant-selectable bench is sign-off's release build (mutated.v and
its models, from the release folder) compiled with this branch's bench
and model in a scratch folder of the build directory, with the Verilator
command of that build. With no mutant selected every run below passed.
The lines come from sign-off's own mutant runs at commit 1e9ae08::

  4    test=late_working,seed=12  BENCH FAIL working back after the release: largest skew 172 blocks,
                                  current 156, the lanes are 156 apart
  7    test=slip,seed=8           BENCH FAIL register 0x024 reads 0x00000000, expected 0x00000010
                                  (mask 0x00000010)
  108  test=late_working,seed=12  BENCH FAIL register 0x050 reads 0x00000001, expected 0x00000000
  17   test=multiframe_lock,seed=13  BENCH FAIL register 0x044 reads 0x51005100, expected 0x51007100

and the same runs on the frozen RTL end::

  651 ns release: SKEW 1020 blocks, largest 1020, the lanes are 1019 apart
  working back after the release: SKEW 156 blocks, largest 160, the lanes are 156 apart
  run late_working: 274286 ns, 291428 core cycles, 7026 valid pairs, 1 switches, 3 restarts
  BENCH PASS
  run slip: 342756 ns, 364178 core cycles, 51277 valid pairs, 0 switches, 2 restarts
  BENCH PASS

Wall time
---------

``make -C tb bench`` on commit 4ede9b7 (before) and 1e9ae08 (after),
run one after the other on the same machine, one run at a time:

==================================== ========== ==========
Run                                  Before (s) After (s)
==================================== ========== ==========
test=workload,seed=1                 8.23       8.42
test=capacity,seed=2                 7.45       7.49
test=switching,seed=3                10.14      10.02
test=errors,seed=4                   7.61       7.61
test=registers,seed=5                0.17       0.15
test=reset_lengths,seed=6            0.91       0.92
test=skew,seed=7                     10.35      10.24
test=slip,seed=8                     9.85       9.89
test=reset_lengths,seed=9            0.92       0.93
test=alarm,seed=10                   5.03       4.97
test=release_alarm,seed=24           6.09       6.21
test=late_working,seed=12            6.17       12.36
Twelve runs together                 72.92      79.21
test=alarm,seed=32 (extra)           5.06       5.04
test=multiframe_lock,seed=13 (extra) 25.28      25.05
==================================== ========== ==========

The slip case adds no simulated time. The second case of late_working is
a whole bring-up of the lanes, 136 us of traffic, which doubles that run
(138,004 to 274,286 ns). The sign-off bench check, on 4 cores, reported
42 s for the runs in all.

Sign-off function checks
------------------------

``signoff run signoff/tuff_fps.toml -j 4 --only
lock,design,bench,coverage,mutants`` at commit 1e9ae08, 11 minutes:

============ ========================================================
Check        Result
============ ========================================================
lock         PASS, 2 of 2
design       PASS, 14 of 14
bench        PASS, 20 of 20
coverage     PASS, 3 of 3; lines 98.8% and branches 98.4% by the
             design's own bench alone
mutants      PASS, 2 of 2
============ ========================================================

============================ ================= ==================
Mutant check                 Release 1.1       Commit 1e9ae08
============================ ================= ==================
all, with the extra bench    27 of 30          29 of 30 (96.7%)
all, the design's own bench  26 of 30          28 of 30 (93.3%)
control logic                18 of 20          19 of 20 (95.0%)
survivors                    4, 7, 14, 100,    14, 100, and 17 by
                             108, and 17 by    the own bench
                             the own bench
============================ ================= ==================

Mutants 4 and 108 were caught by ``test=late_working,seed=12``, 7 by
``test=slip,seed=8`` and 17 by the extra bench's
``test=multiframe_lock,seed=13``. Survivors 14 and 100 stay answered by
``make mutant-proofs``. The row ``bench_mutants`` left signoff/pending.

Not run
-------

The release bars were not applied. ``signoff run --release`` refuses
``--only`` ("a release runs every check"), and no whole run was made, so
the count of 28 of 30 by the design's own bench is the one that the
function checks report as binding at a release. The cases sit on commit
4ede9b7, whose locked files include the ECO level's limits, which the lock
check requires. The gate-level runs (gatesim) were not repeated for the
longer late_working run. The second case of late_working stops before
working joins at the next frame start, which would take one more frame
(105 us) of traffic, so that join is unchecked there.
