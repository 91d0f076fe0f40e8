Design fixes after release 2.0.2
================================

One fault of release 2.0.2 (commits 727ac2e and d838266, RTL unchanged
at 17bf8c9) showed at the ports with legal input. It was mended at its
cause in the aligner, the bench's case for it now fails on the release
2.0.2 RTL and passes on the mended one, and the mended RTL was laid out
again as a whole. Setup is at SS in functional mode, hold at FF, as
elsewhere in runs/.

The fault
---------

*A late lane of the barred group ended its bar.* At a release whose two
groups each agree inside but hold numbers more than one frame apart,
release 2.0.2 clears and bars the group that is not selected and
releases the selected group alone. It decided so as soon as one lane of
each candidate group held its frame start, before it could see that each
group agrees inside, and it cleared only the lanes of the dropped group
that had stored. The bar ends at the group's first frame start stored
after its registers have been seen empty. When a lane of the dropped
group stored after one lane of each group had stored, that store was the
frame start that had just been dropped: it ended the bar, the group
became a candidate with one lane holding the dropped frame's number and
the other nothing until the next frame, and that lane protected its frame
start until its elastic buffer reached near_full. A capacity alarm went
to a group whose skew had not outgrown the storage. With every lane
within 100 ns of the others it came in some orders of the four stores
and not in others, and with either group selected.

The aligner now decides ``far_groups`` only once all four candidate lanes
hold a frame start that was already known in the cycle before, and only
when each group's two numbers are equal (commit d06808a). Both lanes of
the group that is not selected are then cleared in the same cycle, so the
bar lasts until the group's next frame start, and no frame start of the
cleared frame is left to end it. The selected group is released at the
latest lane's store instead of the second lane's. The release, join,
stale-number and alarm rules are otherwise unchanged, and so are the
cases where the two lanes of one group lie far apart, which were decided
on both lanes of that group already.

Another end of a bar was read in the RTL and left as it is. After
a capacity alarm in a release, a lane of the alarmed group that had not
yet stored its frame start ends the bar when it stores that one. When
the other group is released, the running lanes have read past that frame
start and the ``passed`` rule clears it at once. When the alarmed group
waits alone, that lane can protect its frame start until a second alarm
of the same frame; its skew lies beyond the covered skew then, which is
what the alarm reports. It was not run as a case.

Bench cases
-----------

The alarm run's release of far-apart groups (``far_groups_at_release``,
frames 4 and 5, seeds 10 and 32) now places the lanes before it goes on:
it delays each lane by skipped edges so that frame 5 reaches lane 2
first, lane 1 20 ns and lane 0 30 ns later, and lane 3 60 ns after lane
2, and it checks that order (commit b505541, with the placing moved into
``arrange_frame_start`` in b281f60). Before, working fell back 600 ns and
its lanes stored first, with lanes 2 and 3 a block apart, an order in
which release 2.0.2 passed. The run's simulated time is unchanged at
449.5 us.

A new run outside the sign-off list, far_release (commit b281f60), has the
two other arrangements, each with the group that is not selected storing
last. In A, working is out on a local fault of lane 0 and protection,
selected (a manual switch, then working's signal fail in force), holds
the wrong number; in B, a standing lockout keeps working selected while
protection holds it. Each must release the selected group alone at f + 1
with ``ALARMS`` unchanged and ``INT_STATUS[3]`` clear, and see both groups
joined at f + 2. ``make far-release`` runs A and B at seeds 10 and 32 side
by side in about 30 s, and ``make ci`` runs it.

Each case fails on the release 2.0.2 RTL (17bf8c9's ``rtl/`` with the
bench of b281f60) and passes on the RTL of d06808a. The lane times are
those at frame f + 1, after the earliest lane, the same at both seeds.

=========================== ======= ======================================= =======================================
Case                        Frame   Lanes 0 to 3 (ps)                       First BENCH FAIL on the release 2.0.2
                            f + 1                                           RTL, seeds 10 and 32
=========================== ======= ======================================= =======================================
alarm run, working selected 5       +30,807, +20,568, +0, +60,154           register 0x050 reads 0x00020000,
                                                                            expected 0x00010000
far_release A, protection   4       +60,154, +0, +20,478, +30,717           register 0x050 reads 0x00000001,
selected                                                                    expected 0x00000000
far_release B, working      4       +0, +30,717, +60,154, +20,478           register 0x050 reads 0x00010000,
selected under a lockout                                                    expected 0x00000000
=========================== ======= ======================================= =======================================

Each failure is a capacity alarm on the group that is not selected, read
2 us after the latest lane's frame start. In A the group released alone
holds the wrong number, so the check of frame f + 1 takes it out again and
the output pauses until both groups meet at f + 2; the run allows that
gap. There both groups' signal fails clear in the same cycle, and at
f + 2 working is selected (``STATUS`` 0x006)
with no wait-to-restore: the request in force was protection's signal
fail, which outranks working's, so protection was no longer selected
because of working's fail, as the specification's Selector section puts
the condition for the wait. The run checks only that both groups are
joined at f + 2.

On the RTL of d06808a every run of the list and the extra bench passes at
0.8 ns, and ``make -C tb covered-sweep`` gives 654.8 ns at each of the
twelve seeds, as on release 2.0.2.

Layout
------

The change is a few gates in the aligner's release logic, but the flow
has no scripted functional ECO at this level (its ECO stage repairs
timing only, and ECO 1's patch flow of release 1.2 works on release
1.1's database), so the block was laid out again from its RTL by the
release flow. Outline, pins, SRAM places, constraints, limits and flow
scripts are release 2.0.2's.

Each run is read from the ECO stage's report (setup at SS on the routed
layout, hold at FF after that stage's repair).

===== ================================================ ======== ======== ====== ========
Run   RTL                                              Synth.   Setup    Hold   Placed
===== ================================================ ======== ======== ====== ========
51    far-apart rule on four lanes (d06808a)           59,547   +38.5    +7.0   71,044
===== ================================================ ======== ======== ====== ========

Run 51 is a whole ``make gds`` of the working checkout on 4 threads (5.0
minutes). Its final DEF is byte for byte the record run's below (MD5
c07c0badc85b01ae78925ae59868a0aa), since the flow repeats exactly at a
fixed thread count and the commits between change the bench and its
make targets only. The
ECO stage added one cell. The clock tree stage read the latest pins at
SS, by its placement estimate, as 346.0 ps (core_clk), 341.5, 332.5,
325.2 and 337.3 ps (rx_clk0 to 3), every one over the 325 ps aim and
under the 350 ps limit.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
e1b32e4, with an empty build folder and an empty HOME, gave SIGNOFF PASS
with every own check passing after 142.5 minutes (run 52; runs/signoff.rst,
Release 2.0.3): setup +38.5 ps at SS in functional mode and +5,921 ps in
shift mode, hold +7.0 ps at FF in functional mode and +8.5 ps in shift
mode, 71,044 placed cells of which 3,329 are hold cells, 74.31 mW on the
workload (31.99 mW in the cells), IR drop 1.36%, 0 DRC violations and
LVS 7 of 7. The latest clock pins at SS are 338.8 ps (rx_clk0), 336.4 ps
(core_clk), 335.6 ps (rx_clk1), 333.5 ps (rx_clk3), 327.2 ps (hclk) and
323.3 ps (rx_clk2), each under the 350 ps limit. ``make handoff`` and
``make handoff-check-negative`` on run 51's build passed.

The bench at other core periods was run on the RTL of d06808a with the
bench of b281f60: every run of the list and the extra bench and
far_release's arrangements A and B at seed 10 at 0.85, 0.94118 and 1.0 ns.
release_alarm fails at all three and late_working at 1.0 ns, with the
same lines as on release 2.0.2, and every other run passes
(signoff/pending, ``bench_period_range``). ``make -C tb covered`` fails
in both its runs with the same lines as on release 2.0.1
(``covered_skew``).

Not done
--------

* The end of a bar after a capacity alarm in a release, described under
  The fault above, was read in the RTL only; no bench case runs it.
* far_release runs at seeds 10 and 32 at 0.8 ns, and at seed 10 only at
  the other core periods. It is outside the sign-off list, so sign-off's
  netlist runs, coverage and mutant check do not run it; the alarm run's
  arrangement is in the list.
* The Murphi model of the release (``make model``) represents each group
  by its latest lane and holds no sequence numbers, so it has no far-apart
  rule to change; it was not run on this release.
* In arrangement A, working was selected at f + 2 with no wait-to-restore,
  which the run does not check (Bench cases above).
