Scan chain order run
====================

The scan stage stitches the sixteen chains after the first global
placement, before any clock tree exists, by cutting each domain into
groups and snaking through bands of rows. In shift mode ``scan_clk`` drives
all six roots at 100 MHz, and a scan path is one wire from a register's
``QN`` to the next register's ``SI``. Its hold slack is the clock-to-output
of the launching flop less the skew between the two clock pins, the derate
on the part of their clock paths that they don't share, the 8 ps of hold
uncertainty and the flop's hold requirement. On release 1.0 these paths
took more hold cells than any other class.

The "before" figures are from the release build of commit 63bbd31 and
from a rebuild of the tree, route and ECO stages on the same placed
database at commit 526c86b, which gave the same reports to the cell. The
"after" figures are from the same rebuild at commit f3fb60c, with the same
placement. The place-and-route tool ran on 4 threads.

Cause
-----

We read the shift paths on the release tree stage's database with the
shift constraints at FF and placement estimates, as that stage times them.
Of the 22,121 links between registers, 11,879 joined two registers on one
leaf and 10,242 joined different leaves. Every one of the 4,250 scan
inputs within 14 ps of slack sat behind a link between leaves, and 4,080
of them were in the elastic buffers' entry banks. Each bank of an elastic
buffer has its own clock gate, and the placer puts the same bit of all
banks side by side, so the snake through the rows stepped from bank to
bank at nearly every register. This path in lane 0 is one of them. Its
flop's clock-to-output is 37 ps, and the capture leaf is 21 ps later than
the launch leaf after the split at the rx root, which leaves 12.5 ps::

  Startpoint: g_lane[0].u_eb.g_entry[8].entry_q[0]$_DFF_P_
   75.90 ^ clkbuf_0_rx_clk0/Y (BUFx24_ASAP7_75t_L)
   94.49 ^ g_lane[0].u_eb.g_entry[8].u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
  132.76 ^ clkbuf_leaf_1__023627_/Y (BUFx6f_ASAP7_75t_L)
  170.33 v g_lane[0].u_eb.g_entry[8].entry_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  170.37 v g_lane[0].u_eb.g_entry[0].entry_q[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
  capture:
   86.74 ^ clkbuf_0_rx_clk0/Y (BUFx24_ASAP7_75t_L)
  109.83 ^ g_lane[0].u_eb.g_entry[0].u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
  154.23 ^ clkbuf_leaf_0__023634_/Y (BUFx6f_ASAP7_75t_L)
    8.00  clock uncertainty, -10.84 clock reconvergence pessimism, 6.03 library hold time
   12.46  slack (MET)

Links on one leaf had at least 15.5 ps and a mean of 27.6 ps. Links
between ungated leaves had a mean of 25 ps, and only 143 of the 4,240
came within 14 ps, nearly all where the two leaves split two to four
levels up. The wire itself was short, 1.2 um between the two flops on the
mean. The cause is therefore the order, not the tree: the chain kept
crossing between clock gates on registers that sit next to each other.

These paths pass the tree stage's 8 ps margin on placement estimates, so
that stage padded few of them. On the global routes and the extraction
they came closer, and each later hold pass, in either mode and in
functional mode with ``scan_en`` free, padded them. The repair numbers its
hold cells in sequence, so we split the cells of the ECO database by stage
and mode with the counts of each pass in the logs, and classed each cell
by the pins that it drives in the end, through buffers and inverters:

Release 1.0, before:

============== ======== ======== ============ =========== ========= =========
Pass           Scan in  of which SRAM pin     Register D  Other     All
                        entries
============== ======== ======== ============ =========== ========= =========
tree, func     76       18       2,561        491         0         3,128
tree, shift    3        0        130          84          2         219
route, func    1,702    1,554    312          197         0         2,211
route, shift   1,472    1,391    83           468         4         2,027
ECO, func      1,703    1,624    214          76          0         1,993
ECO, shift     115      99       15           59          11        200
Total          5,071    4,686    3,315        1,375       17        9,778
============== ======== ======== ============ =========== ========= =========

The 73 cells that the tree stage's setup repair puts on the SRAM inputs
are counted in its functional row. A cell counts at the scan inputs where
any pin that it drives in the end is one. The 2,027 cells of the route
stage's shift pass went 1,472 to scan inputs, 1,391 of them in the entry
banks, and 468 to data inputs between the trees, which only shift mode
times as one clock. That pass found 2 endpoints short of its 8 ps margin
(the worst at 6.7 ps) and left the worst at 11.5 ps, so most of its cells
went to endpoints that already met the margin. That padding is the
repair's own and is not changed here.

As we read it, the entry registers get their clock through the gates'
``GCLK`` in the flow's shift session as well, and their scan inputs were
timed and repaired there.

Fix
---

The tree stage now reorders every chain once the tree is built, before
any repair. A chain keeps its registers, its first and last register and
its ports, so its length, its domain and the synchronizer rule at its end
stay as the scan stage made them. The order walks down the chain's clock
tree from the root: at every buffer or clock gate the subtree with the
register nearest to the last one placed goes next, and within a leaf the
nearest register goes next. A chain thus crosses to another leaf only when
it has taken all of its registers on the leaf it is on. The buffers and
inverter pairs that the placement's repair had put on 57 links lost their
loads and are removed. The new order is written to
build/flow/reports/scan_chains_tree.rpt in the scan stage's format, and
the tree stage's report gives the links between leaves and the link length
of each chain before and after.

============ ============= ============= ============= =============
Chains       Links between Links between Link length   Link length
             leaves before leaves after  before (um)   after (um)
============ ============= ============= ============= =============
rx (4)       6,179         512           9,756         27,522
core (10)    3,984         630           37,329        27,296
hclk (2)     292           64            2,335         2,790
============ ============= ============= ============= =============

The rx chains grow to three times their length, because the bits of one
entry bank are spread over the width of the elastic buffer. The shift
setup slack is some 5.7 ns, and the route and the ECO finished without
overflow or DRC markers.

Results
-------

================================== ============ ============
Figure                             Before       After
================================== ============ ============
Hold cells inserted, tree stage    3,347        3,275
Hold cells inserted, route stage   4,238        1,555
Hold cells inserted, ECO stage     2,193        257
Hold cells inserted, all           9,778        5,087
Of these, at scan inputs           5,071        66
Placed cells after the ECO         81,145       76,432
Cell area (um2)                    13,899.4     13,540.7
Area of the hold cells (um2)       783.1        448.9
Setup WNS, func, ECO, routed       52.7 ps      63.5 ps
Hold WNS, func, ECO, routed        4.9 ps       4.6 ps
Hold WNS, shift, ECO, routed       11.9 ps      12.3 ps
Scan inputs under 14 ps, tree      4,250        33
================================== ============ ============

The hold cells inserted are the counts of the logs. The tree stage's
report gives 3,274 and 3,204 cells added by its two hold passes, because
the 73 and 71 cells that the setup repair puts on the SRAM inputs fall in
its setup count. The cell areas leave out taps and fill. The last row is
read like the cause above, on each build's tree-stage database. The links
between leaves in the table of the fix are counted on the placed
database, before the repairs, and so differ a little from the 10,242 read
above.

After the reorder, by the same count:

============== ======== ======== ============ =========== ========= =========
Pass           Scan in  of which SRAM pin     Register D  Other     All
                        entries
============== ======== ======== ============ =========== ========= =========
tree, func     8        1        2,559        486         0         3,053
tree, shift    0        0        140          80          2         222
route, func    36       27       683          359         7         1,085
route, shift   10       0        18           429         13        470
ECO, func      11       8        58           30          0         99
ECO, shift     1        1        4            148         5         158
Total          66       37       3,462        1,532       27        5,087
============== ======== ======== ============ =========== ========= =========

The other classes did not fall. The route stage's functional pass put 683
cells on SRAM inputs against 312, and the ECO's shift pass 148 on data
inputs against 59, so some of the cells freed at the scan inputs went to
other endpoints near the margins.

Scan enable tree
----------------

The first build with the reorder (commit b2d796a) gave 76,449 placed
cells and 65.8 ps of setup in the ECO's report, and sign-off's slack check
passed on it with +67.0 ps of setup at SS and +12.4 ps of hold at FF. Its
electrical check failed on 13 pins of the scan enable tree at SS::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 13 pins over; worst rebuffer3024/A 0.3296 ns (at most 0.32)

The tree stage's setup repair runs with ``scan_en`` held at 0, so the scan
enable tree is constant there and the repair sees no slew on it. On that
build it changed the size of 35 of the tree's cells and took
``rebuffer3020`` from INVx3 to INVx1, which drives twelve inverters. On
release 1.0 the tree stage left every cell of the tree at its size but
one, which took another threshold voltage, so the reorder only changed
what the repair chose. So the tree stage now records the sizes of the
tree's cells before its setup repair and puts them back after it. With
``scan_en`` and ``test_mode`` free, the ECO database of the final build at
SS on its extraction has no data pin over 320 ps.

Moving the reorder after the setup repair instead kept the tree's sizes,
but the long new links then missed the design repair that runs before it.
That build read 371 ps on a scan input and fell to -47 ps of setup in the
tree stage, so we dropped it.

Sign-off
--------

``signoff run signoff/tuff_fps.toml --only slack,electrical`` on the final
build of commit f3fb60c passed both checks:

============================== ============ ============
Figure                         Release 1.0  After
============================== ============ ============
Setup, func, SS                +52.8 ps     +64.8 ps
Setup, shift, SS               +5,696 ps    +5,793 ps
Hold, func and shift, FF       +12.0 ps     +12.4 ps
Worst data slew, SS            282.1 ps     266.9 ps
============================== ============ ============

Its worst hold, in both modes, is now on a scan input in lane 0's delay
line (``ram_wdata_high[124]`` to ``gather_high[115]``). The same command
ran once before on the first build of the reorder, with the electrical
failure above, so it ran twice in this work.

Checks
------

On the final build ``make gds`` passed, and so did ``make sim-scan`` on
the placed netlist with the scan stage's report and on build/flow/final.v
with both the scan stage's report and the reordered one (``SCAN_NETLIST``
and ``SCAN_REPORT`` given), every chain shifting with 0 wrong edges. The
bench reads only the chain lengths from the report, and these did not
change. ``make check-flow`` and ``make check-floorplan`` passed on the
placed DEF and on the final DEF, whose scan check walks the reordered
chains (16 chains, 22,450 of 22,450 scan flops). ``make clock-report``
and ``make clock-slew`` passed in both modes at every corner, with 33.3 ps
of skew on core_clk and scan_clk at FF (31.9 ps on release 1.0) and
53.2 ps of clock slew at SS.

Not checked here: sign-off's other checks, among them power, so what the
longer rx links and the fewer hold cells do to the workload's power is
not measured. Nor were ``make handoff``, the equivalence of the final
netlist, or a build with the other changes to the flow that are under
way, such as timing the registers behind the elastic buffers' clock gates
in shift mode. The hold cells by class come from our own reading of the
databases and logs, not from a project check.
