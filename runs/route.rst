Routing run
===========

This run takes the placed design on through clock trees, hold repair,
routing and fill to build/flow/final.def and build/flow/final.gds. The
stages are flow/cts.tcl, flow/route.tcl and flow/finish.tcl, each reading
the database of the stage before it, and the GDS is streamed by
flow/gds.py. ``make gds`` runs them after placement, ``make route-picture``
draws runs/route.png from the final DEF, and ``make clock-report`` measures
the trees (scripts/clock_report.tcl). The place-and-route tool ran on 4
threads.

The figures below are from one run of the whole flow on the netlist of
synthesis with ``EB_DEPTH`` = 8 (sha256 936ded21...), of 61,721 cells and
20,322 registers besides the 12 SRAMs.

Clock trees
-----------

Each of the six clock ports gets its own tree of LVT buffers (BUFx24 at
the root, BUFx8 to BUFx16f inside, BUFx6f at the leaves). The trunks are
routed on M5 to M7 and estimated with M5's resistance, which is about a
third of the platform's default for clock wires. The twelve SRAMs hang on
the register tree. Their clock pins come off before the tree is built and
are then joined to the leaf net of the nearest core_clk register outside a
clock gate, 1 to 4 um away, so an SRAM is clocked with the registers that
feed it. We chose that over a deliberate offset, because an offset of the
50 ps that the SRAM inputs need for hold would take core_clk past 80 ps of
skew.

In shift mode scan_clk drives all six roots, so every tree is brought to
one insertion delay. The core tree is the longest, and the others get a
string of BUFx4f at their root until their mean latency is no more than
8 ps short of the core tree's, which can leave a tree up to one buffer's
delay over it. Buffers of the tree's own kind were used so that the
padding scales with the trees from corner to corner.

=========== ============= ============ ===========
Tree        Built (ps)    Root buffers Padded (ps)
=========== ============= ============ ===========
rx_clk0     180           4            247
rx_clk1     190           4            256
rx_clk2     193           4            259
rx_clk3     187           4            253
core_clk    255           none         255
hclk        159           6            261
=========== ============= ============ ===========

These are mean late arrivals at the slow corner on placement estimates.
The routed figures of ``make clock-report`` follow. Latency counts from the
clock port, skew is the spread of late arrivals within a tree, and the
scan_clk row holds all six trees together.

=========== ======== ======== ======== ======== ======== ========
Tree        SS max   SS skew  TT max   TT skew  FF max   FF skew
=========== ======== ======== ======== ======== ======== ========
rx_clk0     245.6    4.9      177.7    6.6      140.6    9.0
rx_clk1     252.8    6.0      181.3    4.5      141.2    5.1
rx_clk2     258.1    5.4      185.8    5.0      146.0    6.1
rx_clk3     251.8    6.4      181.0    5.5      143.0    7.2
core_clk    282.9    47.5     209.5    39.5     169.1    36.0
hclk        257.5    5.9      187.0    5.5      147.5    5.9
scan_clk    282.9    47.5     209.5    39.5     169.1    37.5
=========== ======== ======== ======== ======== ======== ========

Every tree stays under 350 ps and 80 ps of skew at every corner and in both
modes, and the report passed. Its negative case joins one 256x128 straight
to the core_clk port, and the report then fails with 271.1 ps of skew on
core_clk. At SS the twelve SRAM pins arrive at 266 to 283 ps, the late end
of the core tree, where 99% of its registers arrive by 267 ps.

scan_en has its own buffer tree of 1,294 buffers with a fanout of 45 at
most, which repair_design builds with scan_en freed from its case analysis.
Every input and output port but the clocks, scan_en and test_mode gets a
buffer of its own.

Hold
----

Hold is repaired at FF with a margin of 10 ps, twice. After the tree it is
repaired with scan_en free, so that the shift paths along the chains are
repaired in the same pass, and then in shift mode, where the paths from
the scan ports, the paths between trees and the reset synchronizers' removal
checks are added. At global route both repairs run again, because the
routes took 4 to 10 ps of the margin in our runs.

The margin was first 20 ps. On the same placed database the comparison
was as below. The 20 ps run kept the adjustment of 0.25 at global route and
the 10 ps run had 0.15. The FF hold slack is that of ``make clock-report``, one
corner to a session. At 20 ps sign-off read 13.8 ps where our report read
11.1, and on the final run at 10 ps it read 5.4 where ours read 4.9, so
our report tracks sign-off to a few picoseconds and 10 ps is enough.

======================================== ========== ==========
On one placed database (66,061 cells)    20 ps      10 ps
======================================== ========== ==========
Hold cells after the tree, func          10,272     4,635
Hold cells after the tree, shift         211        166
Hold cells at global route               1,027      2,806
Placed cells after routing               78,765     74,862
FF hold slack, func                      11.1 ps    7.0 ps
FF hold slack, shift                     14.7 ps    9.7 ps
======================================== ========== ==========

At the 20 ps margin 5,611 of 11,510 hold buffers led to a scan input, 623
to an SRAM pin and the rest to register inputs and logic.

Before anything in this run was changed, the netlist then current
(``EB_DEPTH`` = 8, 64,229 placed cells) counted 75,348 placed cells after
the tree and hold repair at FF with the 20 ps margin, of which 9,936 were
hold buffers.

Routing
-------

Signals are routed on M2 to M7 and M8 and M9 carry only the supply. The
route stops on any gcell over capacity. At the placer's adjustment of 0.25
one or two gcells at the notch's inside corner stayed over capacity though
they had free tracks, so the routes keep 0.15 in reserve. The tightest
gcell there reaches 98% of what detailed routing can fill. ASAP7 has no
antenna rules, and check_antennas found nothing. The detailed route was
clean from its sixth pass on, and the checker afterwards found no marker.

Figures
-------

=================================== ==============
Figure                              Value
=================================== ==============
Placed cells after placement        66,635
Placed cells after the tree stage   72,784
Placed cells after routing          74,802
Clock tree buffers                  1,149
Root padding buffers                22
Hold buffers                        6,048
Port buffers                        933
Utilization of the L core           58.6%
Global route overflow               0
Router markers after routing        0
Wire length                         571,812 um
Vias                                729,742
=================================== ==============

Hold repair added 3,737 and 231 cells after the tree (func and shift) and
1,447 and 571 at global route.

=================== ============== ============ ============= =============
Mode                Setup WNS, SS  TNS          Hold WNS, FF  TNS
=================== ============== ============ ============= =============
func                91.4 ps        0            4.9 ps        0
shift               5,688 ps       0            9.4 ps        0
=================== ============== ============ ============= =============

These are from ``make clock-report`` on the routed database with its
extracted parasitics, one corner to a session. Shift mode misses no setup
or hold check, but the registers behind the 32 clock gates are untimed
there, because the timer passes no edge through a gate whose test enable
is held at 1.

=========== ======
Stage       Time
=========== ======
Clock trees 32 s
Routing     25 s
Fill        2 s
GDS         13 s
Picture     15 s
=========== ======

runs/route.png shows the routed layout without the supply nets.

GDS
---

flow/gds.py streams the final DEF with the platform's layer map and
merges the R, L and SL cell layouts, which stay instances under the top
cell. The platform has no layout for the fakeram macros, so each SRAM is
an empty cell of its own name, as in the stock flow. The file named SRAM
in the platform's gds folder holds the SRAM-threshold standard cells, which
this netlist does not use.

Sign-off
--------

``signoff run signoff/tuff_fps.toml --only slack,electrical`` ran on this
final DEF and GDS, and both checks passed::

  PASS  electrical   13 of 13 items passed, 258 s
  PASS  slack        45 of 45 items passed, 260 s
  figures: period_ns=0.94118 setup_slack_ns=0.0966 hold_slack_ns=0.005422
  SIGNOFF PARTIAL tuff_fps (not signed off): 2 passed

The hold slack is that of rx0_status[2] into its register at FF. Shift
mode's worst at FF is 8.7 ps, from scan_in[3]. Sign-off's setup slack at SS
(96.6 ps) is 5 ps better than ours and its hold at FF 0.5 ps better.

An earlier run with buffers on the input ports alone failed electrical,
because 12 hrdata outputs met logic with no buffer, so the outputs got
buffers too.

Open
----

- Sign-off's drc, lvs, routing, clocks and the other layout checks were not
  run.
- 74,802 placed cells is far more than was expected, as the placement run
  already noted for 64,229.
- The inside corner of the notch is the tightest spot of the route. A
  lower density there in placement would let the routes keep the usual
  reserve.
- The registers behind the clock gates are untimed in shift mode in our own
  reports.
- The SRAMs have no drawn layout in the GDS.
