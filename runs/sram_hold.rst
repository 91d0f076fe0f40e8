SRAM hold and delay cells
=========================

This run asks how many of release 1.0's hold cells the SRAM inputs cause,
whether clocking the SRAMs ahead of their registers removes them, and
whether hold repair may use the kit's delay cells. Every build starts from
release 1.0's placed database (5_place.odb of commit 63bbd31) and runs
``make eco`` on 4 threads: clock trees, global route, detailed route,
extraction and the ECO stage, in both modes. The flow at commit 6e3a99b,
whose stages after placement equal 63bbd31's, rebuilt release 1.0's
figures exactly (81,145 placed cells, the same stage reports), and that
build is the "before" column. The best variant then ran through
``make gds`` and sign-off's slack and electrical checks.

Cause
-----

The SRAM views are typical only and ask 50 ps of hold at every input at
every corner. A register asks a few ps. On top of that, the SRAM clock pins
were the latest sinks of core_clk, since each loads its leaf with some
25 fF. At FF they came at 152 to 173 ps against 140 ps for the earliest
registers. We classed every hold cell of the release layout by the
endpoints that its fanout cone reaches through logic (7_1_eco.odb, cells
named ``hold*``)::

  hold cells reaching sram               3315
  hold cells reaching reg                6459
  hold cells reaching reg+sram              4

Only 288 of the 3,315 drive an SRAM input net directly (165 of 1,272 input
pins, chains of 1 to 4 BUFx2 or BUFx4). The others sit further up,
ahead of logic that feeds the SRAM inputs. A third of the hold cells thus served the SRAMs.

Fix
---

The tree stage still picks the leaf of the nearest core_clk register for
each SRAM, then drives the SRAM clock pin from a BUFx16f of its own beside
the pin, fed from the tree net two levels above that leaf. The SRAM skips
one level of the tree. Against release 1.0, its clock came 31 to 53 ps
earlier at SS (41 ps on average) and 16 to 34 ps earlier at FF (24 ps),
a ratio of about 0.58. A first try hung each pin straight on the net one
level above its leaf. The tree stage read edges of 77 to 184 ps at SS on
those nets and stepped each driver up to BUFx24, and core_clk still spread
90 ps, so that try was stopped before routing.

The delay cells HB1xp67 to HB4xp67 are freed in each stage after its setup
repair and before its hold repair. The platform's don't-use list stays as
it is for every other step.

Results
-------

Hold cells are the cells named ``hold*`` in 7_1_eco.odb. Setup and hold
are the flow's own timing of the extracted ECO layout in functional mode
(sign-off's run of the final layout follows below).

================================================ ========== ========== ========== ==========
Figure                                           Release    Delay      SRAM       Both
                                                 1.0        cells      offset
================================================ ========== ========== ========== ==========
Hold cells                                       9,778      8,089      7,300      6,962
Tree stage, func + shift                         3,055+219  1,370+195  1,025+90   709+134
Global route, func + shift                       2,211+     2,855+     2,278+     2,388+
                                                 2,027      1,902      2,025      1,896
ECO stage, func + shift                          1,993+200  1,433+261  1,646+236  1,623+212
Hold cells whose cone reaches SRAM inputs only   3,315      1,829      632        556
Hold cells driving an SRAM input net directly    288        1,755      79         546
Placed cells                                     81,145     79,456     78,639     78,301
Cell area (um2)                                  13,899.4   13,605.0   13,651.4   13,492.6
Hold cell area (um2)                             783.1      500.9      556.1      408.9
WNS setup, func, SS (ps)                         52.7       39.3       43.7       41.1
WNS hold, func, FF (ps)                          11.9       11.9       12.4       12.4
Worst setup, registers to SRAM inputs, SS (ps)   392.0      416.8      400.0      408.9
Worst setup, SRAM outputs to registers, SS (ps)  573.6      577.2      631.2      629.6
Worst hold at SRAM inputs, FF (ps)               14.7       16.7       14.7       14.8
DRC markers, detailed route and ECO route        0, 0       0, 0       0, 0       0, 0
================================================ ========== ========== ========== ==========

The tree stage's setup repair of release 1.0 and of the delay-cell build
also added 73 hold buffers, counted in the first row but not in the stage
rows.

The offset removes most of the SRAM class, from 3,315 to 632 cells. The
setup it costs on the paths into the SRAMs is the offset itself, about
41 ps at SS. The worst of those paths moved to another address pin and
still has 400 ps. The read side, rd_out at 218 ps to the capture
registers, gains the offset (573.6 to 631.2 ps).

Delay cells alone put a delay cell on nearly every SRAM input (1,159 of
1,272 pins) instead of padding ahead of the logic. That cut the SRAM class
to 1,829 cells and the hold area by 36%, but cost 13.4 ps of setup. The
worst path, ``g_lane[0].u_delay_line.ev_parity_err``, carries no delay
cell. Its INVx1 net to the SRAM write data grew from 8.9 to 10.9 fF, and
its slew at SS from 125 to 151 ps. With the offset in place, the delay
cells take hold cells from 7,300 to 6,962 and cell area down by 158.8 um2,
for 2.6 ps of setup (43.7 to 41.1 ps). The worst path of the combined
build (``g_lane[3].u_delay_line.room_q[8]``) has no delay cell either. Its
launch clock comes 10 ps later than in release 1.0, and its adder cells
were sized differently (not traced further). In every build the tree
stage's setup repair stops at 0 ps, and the setup slack after the ECO
stage ranged from 39.3 to 52.7 ps over these four builds.

Clock trees of the combined build, ``make clock-report`` on 7_1_eco::

  core_clk    13963    12     193.8     221.8     286.6      64.7  PASS   (func SS)
  core_clk    13963    12     138.9     158.7     215.3      56.6  PASS   (func TT)
  core_clk    13963    12     108.8     123.9     175.1      51.2  PASS   (func FF)
  scan_clk    22472    12     193.8     221.8     286.6      64.7  PASS   (shift SS)
  scan_clk    22472    12     108.8     123.9     175.1      51.2  PASS   (shift FF)

The other trees and corners passed, with skew under 9 ps in each rx and
hclk tree. ``make clock-slew`` read at most 50.9 ps at SS (release 1.0:
53.1 ps). The SRAM pins now set the earliest late arrival of core_clk.
The SS skew is 15 ps under its limit, and the offset was not made larger.
``make clock-report-negative`` and ``make clock-slew-negative`` still
failed as they should on the combined build (SRAM on the root: 274.9 ps
skew; its branch buffer weakened: 146.1 ps at the SRAM pin).

Delay cells
-----------

From the INVBUF tables (RVT, input slew 20 ps, load 1.5 fF), an HB1xp67
delays 21.0 ps at FF in 0.058 um2 and an HB4xp67 49.0 ps in 0.102 um2,
against 17.7 ps in 0.073 um2 for BUFx2. That is 1.5 to 2 times the hold per
area. Their SS delay is 1.90 to 2.05 times the FF delay, against 1.78 for
BUFx2, so a ps of hold bought with them costs 7 to 15% more setup. The
repair used mostly HB1xp67 (6,769 of 6,962 in the combined build) and some
HB2xp67.

The delay cells' A and Y pins are M1 shapes like BUFx2's. ``pin_access`` on
the delay-cell build's ECO layout reported::

  #scanned instances     = 88701
  #unique  instances     = 1191
  #access points         = 40109
  #stdCellPinNoAp        = 0

The detailed route of the delay-cell build met about as many violations
in its first iteration as release 1.0's (4,899 against 4,978) and ended
with 0 markers, as did the ECO route of every build.

Final layout
------------

The combined variant (commits 52e7885 and c4baedd) ran on through
``make gds``. Its tree, route and ECO reports equal the combined build's
above, and the final layout holds the same 78,301 placed cells and 6,962
hold cells. ``make check-flow`` on its final DEF passed. Sign-off's slack
and electrical checks on it (``signoff run signoff/tuff_fps.toml --only
slack,electrical``) gave::

  FAIL  electrical   11 of 13 items passed, 485 s
          fail slew/func/SS: 13 pins over; worst rebuffer3024/A 0.3216 ns (at most 0.32), ...
          fail slew/shift/SS: 13 pins over; worst rebuffer3024/A 0.3216 ns (at most 0.32), ...
  PASS  slack        45 of 45 items passed, 487 s
  figures: period_ns=0.94118 setup_slack_ns=0.041309 hold_slack_ns=0.012392

Setup is +41.3 ps at SS in functional mode (release 1.0: +52.8 ps), on
the same path as the flow's worst, and hold +12.4 ps at FF in both modes
(release 1.0: +12.0 ps).

The 13 pins over the 320 ps limit, by 0.2 to 1.6 ps, all lie on one net of
the scan-enable tree, the output of ``rebuffer3020`` and the inputs of the
twelve cells that it drives. One of these, ``rebuffer3024``, feeds SE pins
of lane 1's elastic-buffer registers. ``rebuffer3020`` was an INVx3 at
placement and stayed one in release 1.0 and in the delay-cell build, but
the tree stage of both offset builds left it an INVx1. Which step of that
stage resized it was not traced. Its setup repair is the likely one, since
it runs with ``scan_en`` held at 0, where the flow's timer reads this net
at 29.6 ps. With ``scan_en`` free the timer reads 318.6 ps on the ECO
layout, just under the limit, and no later step checks it there. With
``rebuffer3020`` swapped back to an INVx3 on the same wires, the timer
reads 136.4 ps and no slew violation at all (not rerouted, not run through
sign-off). The delay cells and the SRAM branches do not touch the net, and
the offset only changed the course of the tree stage's repair. We did not
fix this here. It wants the scan-enable tree kept out of later resizing
(for example set_dont_touch on its cells after its own repair_design), or a
slew repair with ``scan_en`` free after the setup repair, and a new run.

Not checked
-----------

Sign-off's electrical check fails on the final layout, as above, and the
other sign-off checks were not run. The power of the delay cells against
buffers on the workload was not measured. The offset build without delay
cells was not run through ``make clock-report``; its tree is the combined
build's up to the hold repair. Only one branch level (two above the leaf)
was built, and a branch from higher up was judged from the tree's arrivals
alone. The Routing run record found the shift-mode registers behind the
elastic buffers' clock gates untimed by the flow. These builds keep that,
and a fix there may change every repair count here.
