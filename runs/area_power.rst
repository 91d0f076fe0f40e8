Where the cells and the power go
================================

This record counts the placed cells of the release 1.0 layout by kind and
unit, traces the hold cells to the stage that added them and to the
endpoints they pad, and splits the workload power the same way. It is the
baseline for the area and power recovery of release 1.1, and the "After"
columns are left for the layout of that release.

The figures come from ``make census`` on the build of release 1.0, the
build folder that ``make signoff`` left in a clean checkout of commit
63bbd31 (eighth sign-off run). It reads the stage databases 5_place to
8_finish of its flow folder, and its sign-off folder's power table, activity
annotation and report. The census reads the power table as sign-off
wrote it, so power is at TT on sign-off's simulation of the workload,
with the SRAMs at their own Liberty power. It runs from any checkout of
the project, with ``RELEASE`` set to the root of that release checkout::

  make census FLOW_DIR=$RELEASE/build/flow CENSUS_SIGNOFF=$RELEASE/build/signoff \
    CENSUS_REPORT=build/census/cell_census.rpt

Run so at commit 95b05e5, it repeated every release 1.0 figure of this
record.

The report ends in ``CELL CENSUS PASS``. Every cell has a kind, every
logic, register, repair and hold cell has a unit, every cell of the layout
has a row in the power table, and the count (81,145 placed cells) and the
cells' power (37.444 mW) agree with sign-off's report. ``make
census-negative`` shows the census failing on a power table cut off at
line 300,000, on a sign-off folder without its reports and on a layout
with one unconnected buffer of no known kind.

Cells and power by kind
-----------------------

The hierarchy is flattened, but registers, SRAMs and the elastic buffers'
clock gates keep their unit path in their names (``g_lane[2].u_eb...``,
``u_regs...``). The 40,422 logic cells from synthesis have bare numbered
names, so each takes the unit of the named cells it drives, nearest
first. The 1,467 cells that drive no named cell take the unit of their drivers.
Tree, root pad and port cells are told apart by their names (``clkbuf_*``,
``*_pad*``, ``input*``/``output*``), the scan enable tree by following
``scan_en`` through buffers and inverters.

==================================== ========= ======= =========== ========
Kind                                 Cells 1.0 mW 1.0  Cells after mW after
==================================== ========= ======= =========== ========
Registers                            22,460    22.659  22,460      14.662
of which clock pins (estimate below)           19.892              11.867
Logic from synthesis                 40,422    2.990   34,193      3.053
Hold cells                           9,778     0.810   2,390       0.274
Placement and setup buffering        4,761     2.219   4,339       1.971
Scan enable tree                     1,433     0.000   1,348       0.000
Clock tree buffers                   1,170     8.354   1,878       6.165
Port buffers                         933       0.246   931         0.200
Slew and capacitance repair          118       0.091   95          0.035
Clock gates (RTL)                    48        0.025   180         0.098
Clock root pads and padding strings  22        0.050   32          0.069
Placed cells, cells' power           81,145    37.444  67,846      26.527
SRAMs, Liberty power alone           12        36.271  12          36.264
Taps and end caps (not counted)      9,233             9,233
Fill and decap (not counted)         598,694           643,625
==================================== ========= ======= =========== ========

All 5,675 cells named ``rebuffer`` in the final layout are already in
5_place under the same names, so they come from placement and not from
the tree stage's setup repair. 1,428 of them are the inverters and
buffers of the scan enable tree, which placement builds while ``scan_en``
is freed. They draw nothing on the workload, where ``scan_en`` is held
at 0. The remaining 4,247 and 514 ``remap``
cells form the buffering class.

Sign-off's report gives 100.915 mW. The power table sums to 73.715 mW,
and the difference is exactly 27.200 mW, the 3.0 mW per 256x128 and
0.8 mW per 256x32 that the locked limits of release 1.0 added on top of
the SRAMs' own Liberty power. By sign-off's own groups the census
reproduces its figures, with 22.659 mW in the registers, 8.428 mW in the
clock network (tree, root pads, clock gates) and 6.357 mW in the rest.

Register clock pins
-------------------

The power table gives a register's internal, switching and leakage power
but not its pins. A register's internal power is its clock pin's, paid on
every edge, plus an energy for each toggle of Q. Over the 13,927
SDFHx1 (RVT) registers on the full core clock, a straight line of
internal power against Q toggles per cycle gives 1.26 uW with no toggles
and 1.21 uW more per toggle a cycle. Each register's clock pin share is
its internal power less its toggles' part. That gives 19.892 mW of the
registers' 22.659 mW to their clock pins, and 2.767 mW to data, output
nets and leakage (0.043 mW of it on six register cells too few to fit,
left unsplit). As a check by hand, the Liberty's clock pin energies of
that cell at TT are 0.24 to 0.60 fJ an edge by the state held, so 0.5 to
1.3 uW at 1.0625 GHz, and 1.26 uW lies at the top of that range. A
second power run with the data pins' activity set to zero would check
the split directly and was not made.

Power by unit
-------------

Logic, repair and hold cells are counted in the unit they drive, as above.
The clock tree (8.354 mW) and the port buffers belong to no unit.

====================== ========= ======== ======= ======= ======== ========
Unit (lanes summed)    Registers Logic    Setup   Hold    SRAMs    Total
                       mW        mW       mW      mW      mW       mW
====================== ========= ======== ======= ======= ======== ========
u_delay_line           12.863    1.640    1.313   0.533   36.271   52.690
u_regs                  3.041    0.004    0.215   0.000            3.265
u_eb                    2.664    0.759    0.565   0.077            4.103
u_monitor               2.649    0.560    0.107   0.002            3.322
u_lane_rx               0.718    0.000    0.000   0.197            0.916
u_aligner, u_selector,  0.724    0.027    0.019   0.000            0.769
u_out0/1, syncs
====================== ========= ======== ======= ======= ======== ========

Hold cells
----------

Hold cells are told apart by name (``hold*``) and given the stage in
whose database they first appear. None is removed later and the finishing
stage adds none. The tree stage's 3,347 include 73 that setup repair's
own hold pass inserted (``Inserted 73 hold buffers`` in 6_cts.log), so the
three hold repairs of that stage added 3,274 as the flow report says.

=========== ============ =========== =========
Stage       Placed cells Hold cells  Added
=========== ============ =========== =========
5_place     69,200       0
6_cts       74,714       3,347       3,347
7_route     78,952       7,585       4,238
7_1_eco     81,145       9,778       2,193
8_finish    81,145       9,778       0
=========== ============ =========== =========

A chain starts at a hold cell that no hold cell drives and takes in every
hold cell behind it. Its sinks are followed on through other buffers and
logic (at most twelve cells) to the register, SRAM and port pins they
reach, and the chain is classed by those pins in the order of the table.
Only 5 of the 7,114 chains reach pins of more than one class, and each is
counted once, in its first class. Same unit or between units is decided
by the cell at the chain's start, found through any other buffers. Of the
chains, 6,081 start at a register, 566 at a port and 467 at logic.

============================== ====== ====== ====== ======= ======= ====== ===========
Endpoint class                 Chains Cells  6_cts  7_route 7_1_eco mW     Cells after
============================== ====== ====== ====== ======= ======= ====== ===========
Scan input (SI)                5,013  5,071  79     3,174   1,818   0.078  85
SRAM input                     1,229  3,315  2,691  395     229     0.520  881
Register D from an input port  556    998    538    338     122     0.185  432
Register D, same unit          314    389    36     330     23      0.028  990
Register D, between units      1      2      1      0       1       0.000  1
Reset synchronizer             1      3      2      1       0       0.000  1
Output port                    0      0      0      0       0       0.000  0
============================== ====== ====== ====== ======= ======= ====== ===========

The scan chains take half of the hold cells, nearly all of them in the
shift passes of global route and ECO, and they draw almost nothing on the
workload because they see no data in functional mode. The SRAM inputs
take a third, mostly at the tree stage, and they draw most of the hold
cells' power, because they sit on the SRAMs' switching write data and
address. Register-to-register padding inside a unit is small (389 cells).
In release 1.1 that class holds 990 cells, about half of them on the
register block's crossings between its two clocks, which only shift mode
times for hold (Release 1.1, Hold cells of the register block).
Note that a chain whose start is logic takes the unit of that logic,
which the census assigns by its loads, so the between-units count is a
lower bound.

Ranking
-------

================================== ======== ========= =========
Class                              Cells    mW        Share of
                                                      cells' mW
================================== ======== ========= =========
Register clock pins                22,460   19.892    53.1%
Clock tree buffers                  1,170    8.354    22.3%
Logic from synthesis               40,422    2.990     8.0%
Registers without clock pins       22,460    2.767     7.4%
Placement and setup buffering       4,761    2.219     5.9%
Hold cells                          9,778    0.810     2.2%
Port buffers                          933    0.246     0.7%
Slew and capacitance repair           118    0.091     0.2%
Clock root pads and padding            22    0.050     0.1%
Clock gates                            48    0.025     0.1%
Scan enable tree                    1,433    0.000     0.0%
================================== ======== ========= =========

By cells the order is logic (40,422), registers (22,460), hold cells
(9,778), buffering (4,761), scan enable tree (1,433), tree (1,170) and
port buffers (933). By power, the clock that reaches the registers (pins
and tree, 28.2 mW) is three quarters of the cells' power, and hold cells
are 2.2%. Halving the hold cells would save about 0.4 mW. The ECO stage's
2,193 cells are mostly scan padding and, by their classes' shares, draw
about 0.1 mW.

Registers that hold their value
-------------------------------

The activity annotation gives every register's D, Q and clock densities.
A register counts as quiet when its Q toggles on fewer than 5% of clock
cycles, and as gated when an ICG drives its clock net. A gate is costed
per 32 bits of a register word (the register name without its index) at
the mean power of the 48 ICGs in place (0.5 uW) plus one enable cell at
the mean logic cell (0.1 uW). A register behind a shut gate saves its
clock pin and its share of the leaf wire (0.2 uW, the leaf buffers'
switching per register pin). The gate is taken as open on twice the
busiest bit's toggle rate, since a bit that is loaded changes on half its
loads.

====================== ========= ======= ====== ======= ====== ======= =======
Unit (lanes summed)    Registers Gated   Quiet  Quiet   Gates  Net     Verdict
                                                mW             saving
                                                               mW
====================== ========= ======= ====== ======= ====== ======= =======
u_delay_line           9,108     0       6,030  7.735   289    8.036   gate
u_regs                 3,127     0       3,120  3.034   138    3.662   gate
u_monitor              1,696     0         794  0.981   153    1.021   gate
u_eb                   7,420     6,624     212  0.266    40    0.265   gate
u_aligner                155     0         146  0.185    38    0.190   gate
u_out0, u_out1           282     0         252  0.326    14    0.336   gate
u_lane_rx                548     0         164  0.153    16    0.170   gate
u_selector                94     0          89  0.114    11    0.125   gate
synchronizers, top        30     0          20  0.023    17    0.017   leave
====================== ========= ======= ====== ======= ====== ======= =======

The register block is the clear case. 3,120 of its 3,127 registers are
configuration, counters and snapshots that hold on the workload, so a gate
per word pays back about 3.7 mW. For the delay line and the monitors the
estimate is an upper bound. Their data registers toggle rarely because
the workload's data is sparse, not necessarily because they are loaded
rarely, and the Q densities say nothing of the load enable. The delay
line's read buffer, for one, shifts on every word read. Before an RTL
change there, the load enable's own activity must be read. The
synchronizers and the top registers are left ungated, and only the elastic
buffers already have gates.

Power target
------------

The cells draw 37.444 mW. Halving the hold cells and the ECO stage's
over-repair saves under 0.5 mW, so the target rests on clock gating.
Gating the register block alone is worth about 3.7 mW by the table above,
and this record proposes 34.0 mW for the cells. That is 37.4 mW less the
register block's gating and half the hold cells (33.4 mW), with 0.6 mW
left for the error of these estimates and for what new gates add to the
tree.

Release 1.1
-----------

The "after" columns come from ``make census`` on the build of the
``make signoff --record`` run on a clean checkout of commit df34431
(runs/signoff.rst, ninth run), whose final DEF is byte for byte that of
the integration build. The census passed on it, and its totals agree with
sign-off's report (62.791 mW, of which 36.264 mW in the SRAMs).

=================================== ============ ============ ===========
Figure                              Release 1.0  Release 1.1  Target
=================================== ============ ============ ===========
Hold cells                          9,778        2,390        4,852
Placed cells                        81,145       67,846       76,300
Cells' power on the workload (TT)   37.444 mW    26.527 mW    34.0 mW
Register clock pins                 19.892 mW    11.867 mW
Clock network                       8.428 mW     6.332 mW
Cell area                           13,899.4 um2 12,535.1 um2
=================================== ============ ============ ===========

The hold cells fell most at the scan inputs (5,071 to 85), because the
chains now follow the clock tree, and at the SRAM inputs (3,315 to 881),
because the SRAMs are clocked ahead of their registers and the delay
cells give more delay per cell. The register-to-register class inside a
unit grew from 389 to 990, and the register block's share of it is traced
below. The hold cells draw 0.274 mW.

The register clock pins and the clock network draw 10.1 mW less, since
7,709 more registers sit behind gates (14,333 of 22,460) and the tree's
leaves are BUFx4f. The 180 gates draw 0.098 mW. The logic from synthesis shrank by
6,229 cells, the hold muxes that the gates replace, and draws about as
much as before. By the census's estimate, gating the rest of the quiet
registers would save about 4.1 mW more, most of it in the delay line's
gather and capture registers and in the monitors, whose load enables are
high on half or more of the workload's cycles (run record *Clock gating
of held registers*), so that estimate is an upper bound.

Hold cells of the register block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By the census's units the register block holds 570 hold cells, against
241 in release 1.0 (``make census`` on each build, as above). ``make hold-chains`` follows every hold chain to the
register block's pins that it ends at and times them at FF in both modes
on the ECO stage's extraction. It was run at commit 635fec6 on the
release 1.0 build and on the build of the tenth sign-off run (commit
6c7ea07), with ``FLOW_DIR`` set to each. It finds 227 cells in 168 chains
and 558 cells in 472 chains. Most chains start at logic of the block
itself, and those that end at a D pin are the census's same-unit class.
The growth is in the words that take data across the block's two
clocks:

================================================ =========== ===========
Chains ending at (cells)                         Release 1.0 Release 1.1
================================================ =========== ===========
D of the shadow words (hclk, ``shadow_*``)       0           282
D of the configuration words (core_clk,          156         223
``u_core.cfg_*``)
Other pins of the block                          71          53
All                                              227         558
================================================ =========== ===========

The shadow words take the core side's snapshot and the configuration
words take the hclk side's bundle. In functional mode these are crossings
without a hold check (``set_false_path -hold`` in the constraints), so
the cells serve shift mode alone, where scan_clk clocks both sides. The
worst of these paths is ``shadow_status[11]`` from
``u_core.snapshot_status[11]``, with 17.1 ps of hold slack at FF in shift
mode. Its launch edge comes from the core_clk leaf
``clkbuf_leaf_19_core_clk`` through the snapshot gate
``u_core.g_snapshot_gate[0]`` and a BUFx24. Its capture edge comes
through hclk's six root buffers, the leaf ``clkbuf_leaf_5_hclk``, the
shadow gate ``g_shadow_gate[0]`` and another BUFx24. The two trees share
no part of the clock path, so no pessimism is removed. In release 1.0 the
same registers hung on the BUFx6f leaves ``clkbuf_leaf_305_core_clk`` and
``clkbuf_leaf_11_hclk``, and the shadow's D came through its hold mux:

=============================== =========================== ===========================
Path at FF, shift mode (ps)     Release 1.0                 Release 1.1
=============================== =========================== ===========================
Launch clock at the register    131.8                       157.0
Capture clock at the register   149.3                       184.4
Capture later by                17.5                        27.4
Data path                       63.4 (clock to QN 43.6,     54.5 (clock to QN 36.1,
                                INVx1, AO32x1 hold mux)     INVx1, HB1xp67 12.8)
Library hold time               6.3                         2.0
Hold slack                      31.5                        17.1
=============================== =========================== ===========================

So the gates put the capture edge 9.9 ps further behind, and the mux that
the gate replaced took 21.7 ps of data path with it. Without its delay
cell the path would have about 4.6 ps, under the ECO stage's margin.

That pin is the exception, though. For every pin, the report gives the
slack less the delay of the chain in front of it, an estimate that leaves
out the change of load. Of the 282 shadow D pins only this one falls
under 5 ps that way, and nine fall under 8 ps. 272 of the 285 cells on
chains into the shadow words first appear in the tree stage's database,
and timed there on placement estimates with the flow's wire values, 17 of
the 282 pins stand under that stage's 8 ps margin without their chains
(both read by hand in a session on the stage's database). The tree
stage asks its repair for the margin directly, which also pads the ends
near the short ones (specification, Hold margins), so most of these
cells are that padding and not a need of the paths. The configuration words follow the
same pattern, with their capture edge later too (32.3 ps against 23.4 ps
on ``cfg_phy_map[9]``). Of their 141 D pins, 4 fall under 5 ps without
their chains, and 147 of their 223 cells first appear in the routing
stage's database (read the same way). Where the growth of the same-unit class outside the register block comes
from was not traced.

Not checked
-----------

* The clock pin share of the registers is a fit over one register cell,
  checked against the Liberty's range by hand only. No second power run
  with the data activity removed was made.
* The gating savings use Q toggles in place of the load enables'
  activity, and the gate and enable costs are means, not placed trials.
* A hold chain that starts at logic is placed in that logic's unit, so the
  same-unit and between-units split is approximate.
* The slack of a hold pin without its chain is the report's estimate,
  the slack less the chain's delay. No layout without the cells was
  timed. The stage of each hold cell and the tree stage's view were read
  by hand, not by a make target.
* The census was run on the release 1.0 build and on the release 1.1
  record build. ``make census-negative`` shows it failing on a truncated power table, on a
  sign-off folder without reports and on a cell of no known kind.
