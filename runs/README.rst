Runs
====

One row per run that decided something, newest last. Slack is in ps, at
SS for setup and at FF for hold, in functional mode unless noted; area is
the L outline's. A run's record is the .rst file named in its row.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - EB_DEPTH
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - placement
     - 8
     - 95.7
     - 0
     - n/a
     - 0
     - n/a
     - 44,790
     - placement.rst
   * - 2
     - routed, GDS
     - 8
     - 91.4
     - 0
     - 4.9
     - 0
     - 0
     - 44,790
     - route.rst
   * - 3
     - bench
     - 8, 10, 12
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - capacity_alarm.rst
   * - 4
     - routed, GDS
     - 12
     - 90.1
     - 0
     - 9.3
     - 0
     - 0
     - 47,057
     - eb_depth.rst
   * - 5
     - sign-off, whole
     - 12
     - 64.0
     - 0
     - 6.3
     - 0
     - 0
     - 47,057
     - signoff.rst (second run)
   * - 6
     - sign-off, rebuilt layout
     - 12
     - 63.6
     - 0
     - 3.8
     - 0
     - 0
     - 47,057
     - signoff.rst (third run)
   * - 7
     - sign-off, make signoff from a clean checkout
     - 12
     - 63.6
     - 0
     - 3.8
     - 0
     - 0
     - 47,057
     - signoff.rst (fourth run)
   * - 8
     - sign-off, make signoff, selector change
     - 12
     - 93.0
     - 0
     - 6.7
     - 0
     - 0
     - 47,057
     - signoff.rst (fifth run)
   * - 9
     - sign-off, make signoff, final code: SIGNOFF PASS
     - 12
     - 93.0
     - 0
     - 6.7
     - 0
     - 0
     - 47,057
     - signoff.rst (sixth run)
   * - 10
     - routed, hand-off, top-level trial of the notch pins
     - 12
     - 100.1
     - 0
     - 5.7
     - 0
     - 0
     - 47,057
     - notch_trial.rst
   * - 11
     - routed, ECO on extracted wires; hresetn hold, clock slew
     - 12
     - 72.6
     - 0
     - 11.8
     - 0
     - 0
     - 47,057
     - timing_closure.rst
   * - 12
     - hand-off views read back and checked
     - 12
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 47,057
     - handoff.rst
   * - 13
     - sign-off, make signoff --record on the release candidate
     - 12
     - 52.8
     - 0
     - 12.0
     - 0
     - 0
     - 47,057
     - signoff.rst (seventh run)
   * - 14
     - sign-off, make signoff and make handoff, release 1.0: SIGNOFF PASS
     - 12
     - 52.8
     - 0
     - 12.0
     - 0
     - 0
     - 47,057
     - signoff.rst (eighth run)
   * - 15
     - sign-off, --release on the release build: SIGNOFF PASS
     - 12
     - 52.8
     - 0
     - 12.0
     - 0
     - 0
     - 47,057
     - signoff.rst (release bars)
   * - 16
     - census of release 1.0's layout (cells, power, hold cells by class)
     - 12
     - 52.8
     - 0
     - 12.0
     - 0
     - 0
     - 47,057
     - area_power.rst
   * - 17
     - routed, GDS: shift-mode gates timed, hold repaired only where short
     - 12
     - 49.6
     - 0
     - 7.1
     - 0
     - 0
     - 47,057
     - shift_gates.rst
   * - 18
     - routed, GDS: scan chains reordered down the tree
     - 12
     - 64.8
     - 0
     - 12.4
     - 0
     - 0
     - 47,057
     - scan_order.rst
   * - 19
     - routed, GDS: SRAM clock offset and delay cells (electrical failed)
     - 12
     - 41.3
     - 0
     - 12.4
     - 0
     - 0
     - 47,057
     - sram_hold.rst
   * - 20
     - routed, GDS: BUFx4f leaves, 64 registers within 100 um
     - 12
     - 49.2
     - 0
     - 11.0
     - 0
     - 0
     - 47,057
     - local_skew.rst
   * - 21
     - routed, GDS: delay-line clock gates
     - 12
     - 40.0
     - 0
     - 12.3
     - 0
     - 0
     - 47,057
     - clock_gating.rst
   * - 22
     - routed, GDS: register-block clock gates
     - 12
     - 71.5
     - 0
     - 11.9
     - 0
     - 0
     - 47,057
     - register_gating.rst
   * - 23
     - sign-off slack, electrical, power, clocks, IR on the merged recovery
     - 12
     - 67.4
     - 0
     - 8.5
     - 0
     - 0
     - 47,057
     - signoff.rst (integration of the recovery)
   * - 24
     - sign-off, make signoff --record on the release 1.1 candidate
     - 12
     - 67.4
     - 0
     - 8.5
     - 0
     - 0
     - 47,057
     - signoff.rst (ninth run)
   * - 25
     - sign-off, make signoff and make handoff, release 1.1: SIGNOFF PASS
     - 12
     - 67.4
     - 0
     - 8.5
     - 0
     - 0
     - 47,057
     - signoff.rst (tenth run)
   * - 26
     - sign-off, --release on the release 1.1 build: SIGNOFF PASS
     - 12
     - 67.4
     - 0
     - 8.5
     - 0
     - 0
     - 47,057
     - signoff.rst (release bars on the release 1.1 build)
   * - 27
     - bench cases for mutants 4, 7 and 108; sign-off function checks
     - 12
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_survivors.rst
   * - 28
     - bench cases for Freeze, release 1.2's patched bench
     - 12
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - freeze_bench.rst
   * - 29
     - ECO 1 trial on release 1.1's layout (commit 541b76d): sign-off layout, logic and timing checks, own checks, hand-off
     - 12
     - 67.3
     - 0
     - 8.5
     - 0
     - 0
     - 47,057
     - eco1.rst
   * - 30
     - sign-off, make signoff at both levels with the record renewed (e7e7f4c): base SIGNOFF PASS, ECO level FAIL on gatesim (time-out)
     - 12
     - 67.3
     - 0
     - 8.5
     - 0
     - 0
     - 47,057
     - signoff.rst (release 1.2)
   * - 31
     - sign-off, --release at both levels on run 30's build (a8315cf): SIGNOFF PASS at both levels
     - 12
     - 67.3
     - 0
     - 8.5
     - 0
     - 0
     - 47,057
     - signoff.rst (release 1.2)
   * - 32
     - sign-off, make signoff at both levels, record compared (e634b87, release 1.2's content): SIGNOFF PASS at both levels, exit 0, 129.8 min
     - 12
     - 67.3
     - 0
     - 8.5
     - 0
     - 0
     - 47,057
     - signoff.rst (release 1.2)
   * - 33
     - bench, patched, at core periods of 0.94118 and 0.8 ns (44b19a1): every run passes at both; skew search 651.4 to 652.6 ns and 654.0 to 654.8 ns
     - 12
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_period.rst
   * - 34
     - netlist runs of the patched switching and registers runs on the ECO's final netlist at 0.8 ns
     - 12
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_period.rst
   * - 35
     - sign-off, make signoff at both levels, record compared (2682415, the bench for the faster speed grade): SIGNOFF PASS at both levels, exit 0, 152.8 min
     - 12
     - 67.3
     - 0
     - 8.5
     - 0
     - 0
     - 47,057
     - signoff.rst (bench for the faster speed grade)
   * - 36
     - routed, core_clk at 0.8 ns: synthesis, constraints and bench at the new period (28a8980); sign-off slack 45 of 45
     - 12
     - 30.9 (sign-off 32.0)
     - 0
     - 7.8 (shift)
     - 0
     - 0
     - 47,057
     - speed_push.rst
   * - 37
     - routed, clock slew limit 55 ps in both modes (c7c3f3b)
     - 12
     - 38.5
     - 0
     - 8.3
     - 0
     - 0
     - 47,057
     - speed_push.rst
   * - 38
     - routed, synthesis without the complex gates whose inputs it ties (efd8def)
     - 12
     - 40.8
     - 0
     - 8.7
     - 0
     - 0
     - 47,057
     - speed_push.rst
   * - 39
     - routed, tree stage with the nearest padding string, insertion check and 50 ps slew target (0fe8b51): the release 2.0 layout
     - 12
     - 35.1
     - 0
     - 6.6
     - 0
     - 0
     - 47,057
     - speed_push.rst
   * - 40
     - sign-off, make signoff SIGNOFF_FLAGS=--record (ff02b90, release 2.0 at 0.8 ns): SIGNOFF PASS, exit 0, 79.1 min
     - 12
     - 35.1
     - 0
     - 7.5
     - 0
     - 0
     - 47,057
     - signoff.rst (release 2.0)
   * - 41
     - sign-off, make signoff SIGNOFF_FLAGS=--release (8a9beca, release 2.0 with its record): SIGNOFF PASS at the release bars, record 22 of 22, exit 0, 81.7 min
     - 12
     - 35.1
     - 0
     - 7.5
     - 0
     - 0
     - 47,057
     - signoff.rst (release 2.0)
   * - 42
     - sign-off, make signoff, record compared (194957a, release 2.0): SIGNOFF PASS, record 22 of 22, exit 0, 76.8 min
     - 12
     - 35.1
     - 0
     - 7.5
     - 0
     - 0
     - 47,057
     - signoff.rst (release 2.0)
   * - 43
     - routed, release 2.0.1's first RTL without the release rule (working tree before 1cf3f8a)
     - 12
     - 46.5
     - 0
     - 4.4
     - 0
     - 0
     - 47,057
     - design_fixes.rst
   * - 44
     - routed, the release rule as three equality compares a pair (working tree before 1cf3f8a): 60,252 cells synthesized
     - 12
     - 30.9
     - 0
     - 1.3
     - 0
     - 0
     - 47,057
     - design_fixes.rst
   * - 45
     - routed, the release rule from the order compare's difference (1cf3f8a): 58,411 cells synthesized
     - 12
     - 51.6
     - 0
     - 5.2
     - 0
     - 0
     - 47,057
     - design_fixes.rst
   * - 46
     - routed, the selector's configuration copies with a reset (d207bee)
     - 12
     - 38.9
     - 0
     - 6.5
     - 0
     - 0
     - 47,057
     - design_fixes.rst
   * - 47
     - routed, the look-ahead frame compare and the group-wise release rule (3bc4154): the release 2.0.1 layout
     - 12
     - 47.1
     - 0
     - 4.9
     - 0
     - 0
     - 47,057
     - design_fixes.rst
   * - 48
     - sign-off, make signoff SIGNOFF_FLAGS=--record (f0e6169, release 2.0.1): SIGNOFF PASS, exit 0, 135.8 min
     - 12
     - 47.1
     - 0
     - 4.9
     - 0
     - 0
     - 47,057
     - signoff.rst (release 2.0.1)
   * - 49
     - routed, GDS; first mend of release 2.0.1's two faults (727ac2e)
     - 12
     - 31.3
     - 0
     - 6.7
     - 0
     - 0
     - 47,057
     - design_fixes_2.rst
   * - 50
     - sign-off, make signoff SIGNOFF_FLAGS=--record (d838266, release 2.0.2): SIGNOFF PASS, exit 0, 136.6 min
     - 12
     - 11.6
     - 0
     - 6.1
     - 0
     - 0
     - 47,057
     - signoff.rst (release 2.0.2)
   * - 51
     - routed, GDS; far-apart groups decided on all four lanes (d06808a)
     - 12
     - 38.5
     - 0
     - 7.0
     - 0
     - 0
     - 47,057
     - design_fixes_3.rst
   * - 52
     - sign-off, make signoff SIGNOFF_FLAGS=--record (e1b32e4, release 2.0.3): SIGNOFF PASS, exit 0, 142.5 min
     - 12
     - 38.5
     - 0
     - 7.0
     - 0
     - 0
     - 47,057
     - signoff.rst (release 2.0.3)

Run 1 timed the placed design with ideal clocks and an estimated global
route. Runs 2 and 4 read their slack from the routed database with
extracted parasitics (``make clock-report``); run 2's sign-off check of
slack and electrical rules read 96.6 ps of setup and 5.4 ps of hold.
Run 10's slack is that of the sign-off command's slack check on its
layout, and run 11's that of its slack check on the layout of commit
686178a, whose ECO stage repairs hold on the same extraction.

Runs 17 to 22 each tried one change of the area and power recovery on its
own, from release 1.0's placement (17 to 20) or from a new synthesis of
the gated RTL (21 and 22), and read setup and hold from the sign-off
command's slack check on the layout. Run 19 failed the electrical check on one scan enable net,
which run 23 met by repairing slew on the global routes.

Runs 36 to 39 read setup and hold from the ECO stage's report on the
routed layout (hold in functional mode at FF before that stage's repair);
run 36 was also read by sign-off's slack check, and runs 40 to 42 are
sign-off's whole runs. Run 38 was built in a separate checkout on 4 threads.
Runs 43 to 47 read setup and hold from the ECO stage's report in the
same way; each is a whole ``make gds`` of the working checkout on 4
threads. So does run 49, whose layout sign-off's slack check read at
+31.3 ps of setup and +5.9 ps of hold. Run 50's hold is sign-off's worst
over both modes (+6.1 ps in shift mode at FF, +6.4 ps in functional mode).
Run 51 reads setup and hold from the ECO stage's report in the same way
as runs 43 to 49, a whole ``make gds`` of the working checkout on 4
threads; its final DEF is run 52's byte for byte. Run 52's hold is
sign-off's worst over both modes (+7.0 ps in functional mode at FF, +8.5
ps in shift mode).
