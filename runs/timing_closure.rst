Timing closure run: hresetn, clock slew and the extraction after routing
========================================================================

This run closes three findings on the constraints and the flow. The
"before" figures come from the signed-off layout, rebuilt from commit
f7529c1 (79,054 placed cells, the same layout as commit eff3127), with
sign-off's slack from ``signoff run signoff/tuff_fps.toml --only slack``
on it (its clocks check was stopped unfinished). The "after" figures come
from a full ``make synth gds`` at commit 686178a, built twice with the same
final DEF. The
constraints are an input of synthesis, so the netlist was synthesized
again (64,358 cells). The place-and-route tool ran on 4 threads.

hresetn as a bus input
----------------------

``hresetn`` had a 1200 ps maximum delay from the port and no hold check,
so its short paths into hclk registers were never checked for hold. On
the signed-off layout, timed at FF with sign-off's parasitics, the old
constraints gave::

  report_checks -from [get_ports hresetn] -path_delay min
  No paths found.

The constraints now give ``hresetn`` the bus inputs' input delay from the
mean arrival of ``hclk`` (1.2 ns at most, 0 ps at least) with its hold
checked, and keep a bound only on its one path into core_clk, to the core
side's synchronizer. There it is one bus period from the hclk edge, input
delay included, with no hold check. On the same layout the new constraints
read 22.4 ps of hold at FF (``u_regs.bundle_pending``). Nothing missed, so
the finding was right that the paths went unchecked, and the layout happened
to meet them. The shift mode's constraints already timed ``hresetn`` as an
input of the scan clock with its hold checked, and are unchanged there. On
the new layout sign-off reads, for the paths from ``hresetn``:

================ ============ ============ =============
Check            func SS      func FF      shift FF
================ ============ ============ =============
setup            577.2 ps     907.4 ps
hold             84.0 ps      32.6 ps      28.7 ps
================ ============ ============ =============

Clock slew
----------

The constraints set no clock slew limit. The specification now derives
65 ps at SS from the cells' clock-pin tables (Clock slew), and both modes
set it with ``set_max_transition -clock_path``. ``make clock-slew`` measures
every pin of the six trees, in both modes at SS, TT and FF. On the
signed-off layout, with sign-off's parasitics, it failed at SS::

  FAIL     65.9 ps  g_lane\[0\].u_delay_line.ram_wdata_high\[119\]$_DFF_P_/CLK
  FAIL 9 of 25398 tree pins over 65.0 ps
  CLOCK SLEW FAIL func SS

All nine pins hang on one leaf, ``clknet_leaf_194_core_clk``, which carried
both 256x128 SRAMs of lane 0 (50 fF) behind a BUFx16f. The tree stage now
hangs each SRAM on a leaf of its own. The first build with that fix still
failed at the input of the core root, 69.9 ps at SS, because the tree
builder had put the root 25 um from the ``core_clk`` pin and the port's
driver saw the whole wire. Every clock port now drives one BUFx4f beside
its pin first. The stage also steps up any tree buffer whose edges it
estimates over 60 ps at SS, which moved one SRAM leaf buffer to a BUFx24.

========== ===================== =====================
Corner     Before (worst pin)    After (worst pin)
========== ===================== =====================
SS         65.9 ps               53.3 ps
TT         49.7 ps (1)           47.6 ps
FF         45.6 ps (1)           45.5 ps
========== ===================== =====================

(1) Read with the flow's extraction of the time, which gave 66.2 ps at SS.

``make clock-slew-negative`` swaps the buffer of one SRAM's clock leaf for
a BUFx2 and expects the check to fail at SS with that SRAM's pin over the
limit. On the new layout it failed as expected (308.5 ps, 28 pins over),
while ``make clock-slew`` passed on the same layout.

Extraction after routing
------------------------

The flow's extraction read the shortest paths worse than sign-off's. Two
causes were found. The platform's LEF gives the cut layers no resistance,
and the place-and-route tool's extraction ignores a resistance set on them
(its SPEF came out the same with and without). It also reads about 13%
more capacitance than sign-off's extractor with the same rules (3.93 fF
against 3.46 fF on one clock leaf). With sign-off's SPEF read into the
flow's own timer the gap closed: in a session with both corners the worst
hold read 7.5 ps in functional mode and 8.9 ps in shift mode, against
sign-off's 6.7 ps and 8.2 ps. The one-corner sessions of the clock report
read shift hold 7.6 ps lower than sign-off on the same SPEF, because the
port budgets' helper picks another reference register there, so their
slack lines stay pessimistic for the ports.

The flow now extracts each routed DEF with OpenROAD's own extractor, the
kit's rules and the cut resistances (``flow/extract.tcl``), exactly as
sign-off does, and a new stage ``flow/eco.tcl`` (7_1_eco, between routing
and finish) reads that SPEF into both corners, repairs hold in both modes
to 5 ps, legalizes with the old cells locked, reroutes the changed nets and
stops on any DRC marker. The clock and Gray reports read its layout and
SPEF. The specification derives the margins (Hold margins): the tree and
routing stages now keep 8 ps instead of 10. On the new layout the
placement estimate read hold better than the extraction by at most 4.5 ps
(functional mode) and 3.0 ps (shift mode) at the 99th percentile of the
endpoints within 20 ps, and the global-route estimate by 3.3 ps and 2.8 ps.

From the ECO report::

  WNS setup, func, routed                       72.1 ps
  WNS hold, func, routed                         7.1 ps
  WNS hold, func, repaired                      11.7 ps
  WNS hold, shift, repaired                     11.7 ps
  cells added, func                             1855
  cells added, shift                             211
  DRC markers after the ECO                        0
  placed cells                                 81047

The repair also pads endpoints that meet the margin narrowly, so the
worst hold ended at 11.7 ps rather than at 5 ps, for about 2,000 buffers.

==================================== ============ ============ =============
Figure                               func SS      func FF      shift FF
                                     setup        hold         hold
==================================== ============ ============ =============
Before, flow's extraction            83.2 ps      1.2 ps       -3.0 ps
Before, sign-off                     93.0 ps      6.7 ps       8.2 ps
After, flow's extraction             72.5 ps      11.7 ps      11.7 ps
After, sign-off                      72.6 ps      11.8 ps      11.8 ps
==================================== ============ ============ =============

The flow's figures are those of ``make clock-report`` (one corner a
session). Before the change the flow read setup 10 ps and hold 5 to 11 ps
worse than sign-off. After it the two agree within 0.1 ps. The
setup slack is 20 ps lower than on the signed-off layout. Its worst path
(``g_lane[0].u_eb.read_count`` to ``rd_entry``) lies in core logic that
the new synthesis and placement changed, and the tree stage already read
73.3 ps.

Checks of the new layout
------------------------

``signoff run signoff/tuff_fps.toml --only slack,electrical,clocks,routing
--out build/signoff_check``:

::

  PASS  electrical   13 of 13 items passed, 417 s
  PASS  slack        45 of 45 items passed, 418 s
  PASS  routing      6 of 6 items passed, 716 s
  PASS  clocks       25 of 25 items passed, 1536 s
  figures: wire_length_um=6.2118e+05 period_ns=0.94118 setup_slack_ns=0.072587 hold_slack_ns=0.011781

``signoff run signoff/tuff_fps.toml --only
sdc,constrained,exceptions,crossings --out build/signoff_sdc`` passed
crossings, constrained and exceptions, and failed one item of sdc::

  FAIL  sdc          24 of 25 items passed, 1836 s
        fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 1.2] ns against the mean clock arrival at SS)

The sign-off configuration now gives ``hresetn`` the AHB-Lite inputs'
budget in a ``[[timing.port]]`` entry of its own, and ``--only sdc --out
build/signoff_sdc2`` on it passed::

  PASS  sdc          25 of 25 items passed, 1600 s

Sign-off's clock figures are a skew of 30.4 ps, a latency of 244 ps and a
clock slew at TT of 44.0 ps (48.7 ps on the signed-off layout). The
router's own check found no DRC marker after routing and none after the
ECO.

The project's own checks on the same layout: ``make clock-report`` passed
in both modes at every corner (core_clk skew 25.4 ps at SS, insertion
279.2 ps), ``make clock-slew`` passed, and ``make gray-report`` passed
(largest bit 206.5 ps). ``make slvt-share`` (1.07% of 81,047 logic cells),
``make check-floorplan`` on the final DEF and ``make sim-scan`` on the
final netlist (16 chains, no edge wrong) passed, ``make check-flow``
passed on the new placement, and ``make equivalence-placed`` proved the
new placed netlist equal to the new synthesized one.

Not checked here: the sign-off checks ``drc``, ``lvs``, ``ir``, ``power``,
``record`` and the function checks, and ``make signoff`` as a whole. The
recorded figures in runs/signoff.csv (setup and hold slack, exceptions
and the bounds of the maximum delays) no longer match this layout and
constraints, so the record check will fail until they are renewed. The
hand-off views still extract with the place-and-route tool's own extraction
(``flow/handoff.tcl`` was not changed here).
