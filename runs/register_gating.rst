Register block clock gating
===========================

The register block (``u_regs``) has 3,127 registers, and on sign-off's
workload 3,120 of them hold their value on more than 99% of cycles. Before
this change, none of them was behind a clock gate. Most of them load only
on a bus write, a handshake or a counted event, so each load enable can
drive an ICG instead of a hold mux. This run puts every such word behind
its own ``fps_clock_gate`` (ICGx2, test enable on ``scan_en`` as in the
elastic buffer), measures the change through the ECO stage and estimates
the workload power on both layouts. The release 1.0 build of commit 63bbd31
is the baseline throughout.

Groups and decision
-------------------

The enable of each group and how often it opens on the workload were read
from the RTL and from the release's workload activity (sign-off's
annotation of 63bbd31). A snapshot is loaded once per handshake round
trip, 1.31e8 times a second (the toggles of ``snapshot_req``). The
bundle is sent 9.7e4 times a second (``bundle_req``), the bus writes
7.1e4 times a second, and the resets are asserted for 0.07% (hclk) and
0.04% (core) of the run. The workload has no counted events.

The estimate takes a register clock pin at 1.26 uW at 1.0625 GHz (the fit
in the run record *Where the cells and the power go*, section *Register
clock pins*) and 0.47 uW
at 400 MHz, plus that record's 0.2 uW of leaf wire per pin at the core
clock. A gate costs what the 48 elastic buffer gates draw (0.43 uW at
781 MHz), scaled to its clock. A group saves its pins and leaf wire on the
cycles where the gate is shut, less its gates.

=============================== ======== ========= ===== ============================ ========= ======== ========
Group                           Clock    Registers Gates Enable                       Open      Estimate Decision
                                                                                      (cycles)  (mW)
=============================== ======== ========= ===== ============================ ========= ======== ========
Configuration words, 16-32 bits hclk     136       6     write to the word, or reset  < 0.1%    0.073    gate
Configuration words, short      hclk     10        1     write to any of the three,   < 0.1%    0.005    gate
(control, command, int_mask)                             or reset
Bundle                          hclk     141       6     ``bundle_send``              < 0.1%    0.076    gate
Shadow and change flags         hclk     903       29    ``snapshot_new``             32.8%     0.327    gate
Configuration in force          core_clk 141       6     ``bundle_new``, or reset     < 0.1%    0.202    gate
Lane and group counters         core_clk 832       27    the counter's event, or      < 0.1%    1.198    gate
                                                         reset
Snapshot                        core_clk 898       29    ``snapshot_load``            12.3%     1.132    gate
=============================== ======== ========= ===== ============================ ========= ======== ========

Every group pays for itself, by 5 uW for the three short words and by
more than 1 mW for the counters and the snapshot, so all are gated: 3,061
registers behind 104 gates, about 3.0 mW in all. That is less than the
3.7 mW of that record, which took a gate as open on twice
the toggle rate of its busiest bit. The shadow and snapshot gates open on
every handshake, which their registers' toggles do not show.

The gates follow the words, at most 32 registers each, and the bundle's
control and command bits share the holdoff word's gate. The short hclk words keep their
write select behind their shared gate. A counter's gate opens on its
event, since with no event the count would only add zero.

The 66 registers left on the free clocks are the bus address phase
(``word``, loaded on every transfer), the response and interrupt flags,
the handshake toggles and their synchronizers, ``core_up`` and the 31
event registers, which sample their inputs on every cycle and have no load
enable to gate.

A gate that also carries a synchronous reset opens in reset, so the reset
still lands on the next edge. Register names are unchanged, so the
constraints, the crossing list and equivalence find them as before.

Build and results
-----------------

The build is ``make synth`` and ``make eco`` on the branch at commit
c2ce2d6, 4 threads, ``EB_DEPTH`` = 12, then ``make gds``. The release's
figures are from its own flow reports.

========================================== ============ ============
Figure                                     Release 1.0  Gated
========================================== ============ ============
Synthesized cells                          63,722       61,718
Registers                                  22,460       22,460
Clock gates                                48           152
Placed cells before the tree               69,200       67,313
Placed cells after tree and setup repair   71,440       69,964
Hold cells added at the tree (func, shift) 3,274        3,798
Hold cells added at global route           4,238        4,034
Hold cells added at the ECO                2,193        2,655
Placed cells after the ECO                 81,145       80,451
Cell area after the ECO                    13,899.4 um2 13,781.5 um2
WNS setup, func, after the ECO (flow)      52.7 ps      71.1 ps
WNS hold, func and shift, after the ECO    11.9 ps      11.8 ps
core_clk latency at SS, mean (spread)      268.3 (30.1) 280.6 (25.3)
hclk latency at SS, mean (spread)          273.5 (2.6)  289.3 (11.7)
========================================== ============ ============

Sign-off's slack and electrical checks (``signoff run --only
slack,electrical`` on the GDS build of this branch) pass, 45 of 45 and 13
of 13 items. The figures beside the release's eighth sign-off run:

=========================== =============== ===============
Sign-off slack              Release 1.0     Gated
=========================== =============== ===============
Setup, func, SS             +52.8 ps        +71.5 ps
Hold, func, FF              +12.0 ps        +11.9 ps
Setup, shift, SS            +5,696 ps       +5,825 ps
Hold, shift, SS             +39.6 ps        +38.2 ps
Hold, shift, FF             +12.0 ps        +11.9 ps
=========================== =============== ===============

The worst setup paths of both builds lie outside the register block (the
aligner and the delay line), so the 19 ps gained at SS comes from the new
placement rather than from the gates. Sign-off times the new gates in
shift mode. Its worst shift setup path at SS and TT ends on the enable of
``u_regs.u_core.g_lane[2].g_kind[3].u_clock_gate.u_icg``, and its worst
shift hold path at SS on ``u_regs.int_mask[4]``, both with slack to spare.

Dropping the hold muxes saves about 2,000 synthesized cells and 1,476
placed cells before hold repair. Hold repair takes back 782 of them. Of
the 10,570 hold cells in the ECO database, 880 drive a D pin of the hclk
shadow, against none in the release. The shadow's D now comes straight
from the core-side snapshot, where the mux used to add a stage. In shift
mode scan_clk clocks both sides, and the tree stage's 8 ps margin and the
ECO stage pad that path although it meets hold without them. A path of
``u_regs.shadow_errors[104]`` at FF in shift mode (ECO database, flow's
corners):

.. code-block:: text

   185.18 v _070941_/Y (INVx1_ASAP7_75t_R)
   198.55 v hold16999/Y (BUFx2_ASAP7_75t_R)
   171.34   data required time
    27.24   slack (MET)

Without the hold buffer that path has about 14 ps of slack. These cells come
from the hold repair's margins, not from a need of the gates, and they
draw almost nothing on the workload, since the snapshot words seldom
change.

The latencies are those of the tree stage's report after repair. The
gates add a stage to the gated leaves, so hclk's mean latency grows by
16 ps and its spread from 2.6 ps to 11.7 ps. The largest latency is
301.4 ps for core_clk, within the 350 ps limit.

Power
-----

Sign-off's power check was not run on this layout. The estimate uses
OpenSTA's power report in the place-and-route tool on each ECO database
with its own extraction, the TT Liberty of every threshold, and the
release's workload activity set on the ports, every register and SRAM pin
by register name, and the elastic buffers' gates. Because the design is
equivalent cycle for cycle, every register and port carries the same
values on the workload as in the release. Only the clock pins of the gated
registers change, and each gated subtree is given its gate's load rate
from the table above. The timer propagates the activity through the logic.

With every pin annotated by name on the release database, the same script
gives 22.328 mW in the registers and 8.403 mW in the tree, and 3.0415 mW
in the register block against sign-off's 3.0415 mW. Its propagated logic
reads 2.06 mW above the annotated 6.348 mW, and that bias is the same on
both layouts.

=============================== =========== ======== ==========
Group (mW, TT, workload)        Release 1.0 Gated    Change
=============================== =========== ======== ==========
Registers                       22.328      19.629   -2.699
of them in the register block   3.042       0.353    -2.689
Clock tree buffers              8.403       8.187    -0.215
Clock gates                     0.017       0.058    +0.041
Logic, propagated               8.405       8.305    -0.100
Cells in all                    39.153      36.179   -2.974
SRAMs                           36.271      36.278   +0.007
=============================== =========== ======== ==========

The gating saves about 3.0 mW of the cells' power, as estimated.

Checks
------

* ``make bench``: every run of the list and the long multiframe run end
  with BENCH PASS.
* ``make signoff-bench``: lock, design, bench, coverage and mutants pass.
  Mutants are 28 of 30 caught (93.3%, against 96.7% in the release) and
  18 of 20 of the control draw (90%, against 95%). One new survivor lies
  in the gate logic. Mutant 7 holds the test enable of the gate of
  ``shadow_errors[1][1]`` at 1, so that word loads on every hclk edge
  instead of once per snapshot. Its values then reach the shadow a few
  cycles early and the bench does not see it. Mutant 108 (the aligner's
  ``at_fs_now`` select held at 0) is a new draw outside this change that
  also survives. Both stay listed here, and neither the design nor the
  bench was changed for them.
* ``make synth`` and ``make equivalence``: EQUIVALENT, synthesized netlist
  against the new RTL with ``scan_en`` and ``test_mode`` at 0.
* The same checker, set up by hand in the build folder, also gives
  EQUIVALENT for the release RTL (unchanged since 63bbd31) against this
  netlist. That shows
  that the change keeps the function cycle for cycle with the test pins
  low. It is not a make target.

Not checked
-----------

* Sign-off's own power, IR and clocks checks were not run on this layout,
  so the power figures above are the estimate's.
* The D pins of the gated registers now see their data before the removed
  mux, and the estimate keeps the release's D activity.
* The new gates take ``scan_en`` on their test pin like the elastic
  buffer's, so they share whatever the flow's shift passes do with a
  gated register. Those passes were not probed for these registers. In a
  plain session with the shift constraints, ``snapshot_errors[0]``,
  ``shadow_errors[0]`` and ``word[0]`` were timed on their scan inputs.
* The 880 hold cells on the shadow's D pins were left in place. Repairing
  only what each stage sees short would remove them.
