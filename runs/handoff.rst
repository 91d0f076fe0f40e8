Hand-off checks
===============

Up to now, ``make handoff`` only wrote the views and listed them. Nothing
read them back, so a timing model with another corner's delays, a SPEF
that missed nets, or an abstract whose pins the top cannot reach would
all have been handed off unnoticed. The target now reads every view back
in a fresh session of the place-and-route tool (flow/flow.mk,
``handoff-check``) and fails if a check fails. The scripts are
scripts/handoff_timing.tcl, handoff_parasitics.tcl, handoff_abstract.tcl
and handoff_constraints.tcl. The GDS copy is held to the signed-off file
by its checksum. The layout was built by ``make synth gds handoff`` at
commit f7529c1. The checks first ran by ``make handoff`` at commit
763b327, and again at commit 58e25b6 after the shift-mode SDC was mended
(below), which rebuilt the abstract, SPEF, SDCs and models from the same
layout. The figures are from the second run unless noted. It took 9
minutes: the views about 3, the Gray-bus report, which the target remakes
every time, about 5, and the checks about 30 s. ``make handoff`` and
``make handoff-check-negative`` at commit 7970519 gave the same verdicts
and figures.

Results
-------

===================== ========================================== ========
Check                 Figure                                     Result
===================== ========================================== ========
GDS                   SHA-256 35173e05...dcd17ef for both         pass
                      build/flow/final.gds and the copy
Abstract, size        177.120 um by 354.240 um                   pass
Abstract, ports       947 ports, 947 signal pins, none missing   pass
Abstract, pin edges   272 shapes 0.100 um off the L's edge       fail
SPEF                  81,727 nets, 0 signal nets unannotated     pass
                      (789 unloaded nets without a wire)
Timing model SS       largest difference 1.36 ps (bound 2)       pass
Timing model TT       largest difference 0.80 ps                 pass
Timing model FF       largest difference 0.74 ps                 pass
SDC, func             6 clocks, 1,866 budgets from registers     pass
SDC, shift            1 clock, 1,882 budgets from registers      pass
===================== ========================================== ========

The checksum file, build/handoff/tuff_fps_gds.sha256, for the record::

  35173e05c513ab2d3159847f4699f1d073bfd3c7c6eb25cbd9f3d6617dcd17ef  build/flow/final.gds
  35173e05c513ab2d3159847f4699f1d073bfd3c7c6eb25cbd9f3d6617dcd17ef  build/handoff/tuff_fps.gds

From build/handoff/checks.rpt::

  PASS  gds                      build/handoff/tuff_fps.gds equals build/flow/final.gds
  PASS  size                     macro 177.120 x 354.240 um, frozen box 177.12 x 354.24 um
  PASS  ports                    947 ports in the netlist, 947 signal pins, 0 ports without a pin, 0 pins without a port, 0 pins without a shape
  FAIL  pin_edges                272 pin shapes off the edge of the L
  PASS  parasitics               0 signal nets without parasitics, 0 partly annotated
  PASS  setup SS                 611 checks, largest difference 0.01 ps (haddr[9] hclk), most optimistic +0.01 ps, bound 2.0
  PASS  hold SS                  611 checks, largest difference 0.01 ps (rx0_data[76] rx_clk0), most optimistic +0.01 ps, bound 2.0
  PASS  late SS                  321 checks, largest difference 1.36 ps (hrdata[26] hclk), most optimistic -0.09 ps, bound 2.0
  PASS  early SS                 321 checks, largest difference 0.41 ps (dmx0_data[6] core_clk), most optimistic -0.01 ps, bound 2.0
  PASS  clock-to-output SS       latest output 983.36 ps in the model, 982.04 ps flat
  PASS  arcs SS                  0 flat port checks without a model check
  largest difference at SS: 1.36 ps over 1864 port checks
  largest difference at TT: 0.80 ps over 1864 port checks
  largest difference at FF: 0.74 ps over 1864 port checks
  PASS  clocks func              6 clocks (rx_clk0, rx_clk1, rx_clk2, rx_clk3, core_clk, hclk), 6 in the block's constraints
  PASS  budgets func             1866 port budgets, 0 without a reference register, 6 reference registers, 0 not in the netlist
  NOTE  slack func               largest slack difference 9.27 ps (dmx0_data[131] setup: 367.34 hand-off, 376.62 own)
  NOTE  hold func                worst hold slack of the ports 3.65 ps hand-off, 2.62 ps own
  PASS  clocks shift             1 clocks (scan_clk), 1 in the block's constraints
  PASS  budgets shift            1882 port budgets, 0 without a reference register, 1 reference registers, 0 not in the netlist
  NOTE  slack shift              largest slack difference 39.90 ps (scan_out[4] setup: 6317.68 hand-off, 6277.79 own)
  NOTE  hold shift               worst hold slack of the ports 11.52 ps hand-off, 3.48 ps own
  HANDOFF CHECK FAIL

Timing models
-------------

Each model is timed in a wrapper, a netlist with the block's ports around
one instance of the model. The flat block is timed from the hand-off
netlist, the SPEF and the cell views of the same corner. Both read the
hand-off functional SDC without driving cells, with the port budgets taken
from the clock ports, because the inner reference register cannot be seen
through the model. For every input the check compares the worst setup
and hold slack of each capturing clock. For every output it compares the
latest and earliest arrival after the launching edge. Of the 1,864 port
checks, setup and hold agree within 0.04 ps at every corner. The outputs
agree within 1.36 ps, and that largest case, ``hrdata[26]`` at SS, is
pessimistic. No check is more than 0.09 ps optimistic. The latest output
is 983.36, 672.01 and 500.79 ps in the SS, TT and FF models, against
982.04, 671.26 and 500.33 ps flat, so each view has its own corner's
clock-to-output. The bound of 2 ps is derived in the integration notes
(Hand-off views, Checks of the views). In short, it keeps the thinnest port hold path, 6.7 ps
at FF, 4.7 ps positive at the top even with a model that is 2 ps
optimistic.

The same comparison in OpenSTA (``make handoff-check-open-timer``, SS
only, six minutes for the flat session) fails the bound, and this stays
listed as open. It gave the same figures at commit 763b327 on the first
run's views and at commit 18afa08 on the second's:

::

  clock        setup     hold     late    early
  core_clk      0.13     0.12     0.52     0.52
  hclk         12.03    12.26    20.33    11.82
  rx_clk0       0.11     0.14     0.22     0.35
  rx_clk1       0.22     0.10     0.29     0.43
  rx_clk2       0.11     0.11     0.10     0.22
  rx_clk3       0.07     0.08     0.32     0.36

  FAIL  setup SS                 611 checks, largest difference 12.03 ps (haddr[4] hclk), most optimistic +0.09 ps, bound 2.0
  FAIL  hold SS                  611 checks, largest difference 12.26 ps (hwdata[5] hclk), most optimistic +0.15 ps, bound 2.0
  FAIL  late SS                  321 checks, largest difference 20.33 ps (hrdata[7] hclk), most optimistic -0.00 ps, bound 2.0
  FAIL  early SS                 321 checks, largest difference 11.82 ps (hrdata[5] hclk), most optimistic +0.02 ps, bound 2.0
  PASS  clock-to-output SS       latest output 983.36 ps in the model, 981.63 ps flat
  PASS  arcs SS                  0 flat port checks without a model check
  largest difference at SS: 20.33 ps over 1864 port checks

Every difference over 0.52 ps is on hclk, and all are pessimistic. The
two timers differ on the flat block itself. On the path to ``hrdata[7]``
(latest arrival 968.83 ps in the place-and-route tool, 949.27 ps in
OpenSTA), the OA332x1 ``_087300_`` takes 86.53 ps against 76.98 ps and
the AO32x1 ``_093676_`` 80.45 ps against 71.32 ps. These cells have
state-dependent timing arcs. The models carry the place-and-route tool's
figures, so a top that reads them in OpenSTA sees the AHB-Lite ports up
to 20 ps pessimistic against sign-off's timer. Both timers take the same
arc of these cells, and the difference is an estimate of the
place-and-route tool for inputs on one net (section Tied inputs).

Constraints
-----------

The SDC check failed the shift mode at commit 763b327. None of the 1,882
port budgets of the hand-off shift SDC named a reference register, so
every budget counted from the ideal clock edge and missed the clock
tree's latency, about 250 ps at SS. flow/handoff.tcl read the shift constraints with
``read_sdc -mode shift``, which makes a mode without a scene. The timer
does not time such a mode (warning STA-3373 in the session's log), so the
budgets found no register to count from. The script now writes the
functional SDC in the timed mode and then hands that mode over to shift
with ``set_mode``, as flow/cts.tcl does. The layout is unchanged, and
sign-off, which reads constraints/tuff_fps_shift.sdc itself, was not
affected.

======================================== ============== ============== ==============
Shift mode, hand-off netlist and SPEF    SDC before     SDC after      Own
                                         (763b327)      (58e25b6)      constraints
======================================== ============== ============== ==============
Budgets without a reference register     1,882 of 1,882 0 of 1,882     0
Worst port setup slack (ps)              5,682.56       5,744.02       5,764.28
Worst port hold slack (ps)               -203.23        11.52          3.48
Largest slack difference to own (ps)     247.45         39.90          n/a
======================================== ============== ============== ==============

The differences that remain are not judged. They come from the choice of
reference register, which every session that reads the block's own
constraints makes afresh. A port's register shares part of its clock
path with the reference register, and the pessimism removed on that
shared part depends on the choice. For ``dmx0_data[131]`` (functional
mode, SS), the hand-off SDC's register ``g_lane[2].u_delay_line.capture[152]``
gives 18.73 ps, and the fresh read's ``g_lane[2].u_delay_line.buffer[322]``
gives 26.95 ps, for 9.27 ps less slack with the hand-off SDC. In shift
mode, where one register serves all six trees, the hand-off SDC reads the
ports' worst hold 8.04 ps better than the block's own constraints do. This
stays open for the constraints: a top that times the block flat with the
hand-off SDC should not count on that 8 ps.

Abstract
--------

The abstract check fails on 272 pin shapes, and this is the known finding
on the present layout. The 270 demux pins on the notch's west and south
edges, with ``core_clk`` and ``core_rst_n`` at the inside corner, stop
0.100 um short of the notch, as the abstract is now drawn. The first
lines of build/handoff/check/abstract.rpt::

  FAIL  pin_edges                272 pin shapes off the edge of the L, first core_clk M5 (90.528 176.828 90.552 177.020, 0.100 um off); core_rst_n M4 (88.268 179.088 88.460 179.112, 0.100 um off); dmx0_data[0] M4 (88.268 351.600 88.460 351.624, 0.100 um off)
        off the edge: core_clk M5 (90.528 176.828 90.552 177.020, 0.100 um off)
        off the edge: core_rst_n M4 (88.268 179.088 88.460 179.112, 0.100 um off)
        off the edge: dmx0_data[0] M4 (88.268 351.600 88.460 351.624, 0.100 um off)

The check makes no assumption about the inset. A shape passes when one of
its sides lies on a segment of the L's boundary (the box with its 88.56 um
by 177.12 um north-east quarter cut away) and the shape lies inside the L.
Every other check passes, so these pins are all that keeps
``make handoff`` from passing.

Negative cases
--------------

``make handoff-check-negative`` passed. Each check refused its bad input
from tests/cases:

============================ ================================================
Input                        Refused with
============================ ================================================
GDS copy with a line of      ``FAIL  gds``, checksums differ
text appended
abstract without ``hready``  ``FAIL  size`` (177.120 x 353.160 um) and
and one row shorter          ``FAIL  ports``, 1 port without a pin (hready)
SPEF without its first net   ``FAIL  parasitics``, 1 signal net (``_000001_``)
the SS model named           ``FAIL`` on every kind of check, the latest
``tuff_fps_FF``, read at FF  output 983.36 ps in the model against 500.33 ps
                             flat, the earliest outputs up to 253.85 ps
                             optimistic
functional SDC without its   ``FAIL  budgets func``, 1,866 of 1,866 budgets
reference registers          without a register, worst port hold -203.23 ps
============================ ================================================

Not checked
-----------

Both SDCs set loads on ports ``VDD`` and ``VSS``, which the netlist does
not have. Sign-off's own check of the GDS is not
repeated here. The checksum only shows that the hand-off copy is the file
it judged. The SPEF check tells only whether each net is annotated, not
whether its values are right. The timing models cover functional mode
only, as they are written.

Release 1.0
-----------

``make handoff`` on the clone of commit 63bbd31 that the eighth sign-off
run had built (runs/signoff.rst), with an empty HOME, took 12 minutes and
ended with exit 0. It built every view, read each one back, and routed
the abstract in the top-level trial::

  PASS  pin_edges                0 pin shapes off the edge of the L
  PASS  parasitics               0 signal nets without parasitics, 0 partly annotated
  largest difference at SS: 1.38 ps over 1866 port checks
  largest difference at TT: 0.79 ps over 1866 port checks
  largest difference at FF: 0.78 ps over 1866 port checks
  HANDOFF CHECK PASS
  total           947        0      0        0
  TOP TRIAL PASS

The GDS in build/handoff is the file that the eighth run judged, with
sha256 f21ecfacbb9e7afebd1d21ba1934c6dfa8c0ba66cc58f5d16786b6e38f25c44e.
The SPEF is now extracted from the final DEF as sign-off extracts it, and
it annotates every signal net of the hand-off netlist. Each timing model
agrees with the flat block at its own corner to within 1.38 ps, with no
check more than 0.01 ps optimistic, and its latest output is its own corner's
(1,021.45 ps at SS, 696.77 ps at TT, 514.01 ps at FF in the model, against
1,020.18, 696.00 and 513.23 ps flat). The models carry two checks that the
flat block does not make, setup and hold of ``hresetn`` against
``core_clk``, because the models leave out exceptions with ``-to``. Each
mode's SDC gave the block's own clocks and budgets, with every budget
counted from a register. The worst port hold read 17.87 ps in functional
mode and 21.46 ps in shift mode with the hand-off SDC, against 17.97 and
22.48 ps with the block's own constraints.

Tied inputs
-----------

The open-timer comparison was run again on the release 1.0 views (the
eighth sign-off run's build), and each timer's arc on the worst path was
read in a session of its own on the flat block, as
scripts/handoff_timing.tcl sets it up at SS (report_checks with
``-format full_clock_expanded``, report_edges and report_dcalc from each
input to Y). The comparison failed as before, with smaller figures on this
layout::

  clock        setup     hold     late    early
  core_clk      0.11     0.11     0.96     0.64
  hclk          9.19    16.05    17.07    16.08
  FAIL  late SS                  321 checks, largest difference 17.07 ps (hrdata[7] hclk), most optimistic +0.05 ps, bound 2.0
  FAIL  clock-to-output SS       latest output 1021.45 ps in the model, 1004.38 ps flat

The path to ``hrdata[7]`` runs through an OA332x1 whose A2 and A3 are on
one net (``net1534``) and an AO32x1 whose A1 and B1 are on one net. Of the
81,157 cells of the final netlist, 11,517 have two or more inputs on one
net: 5,699 AO32x1, 3,401 OA332x1, 1,724 OA331x1 and 693 of other kinds.
The Liberty gives each arc of these cells once for each state of the other
inputs (``when`` and ``sdf_cond``), 18 states for A2 to Y of the OA332x1
and 6 for B1 to Y of the AO32x1, and once more without a condition. The
arc without a condition equals the slowest state. No input of the two
cells is constant (neither timer lists a disabled edge on them), so both
timers keep every state and take the slowest for the latest arrival. The
table values agree to 0.01 ps. The place-and-route tool's report_dcalc
then adds a line for inputs that switch together, and that is the whole
difference:

============================ ============= ========== ========= =========
Falling arc at SS            Liberty,      Added by   Path      Path
                             slowest state the place- delay,    delay,
                             (both         and-route  place and OpenSTA
                             timers)       tool       route
============================ ============= ========== ========= =========
OA332x1 ``_092681_`` A2, Y   82.23 ps      6.91 ps    93.60 ps  86.35 ps
AO32x1 ``_099930_`` B1, Y    56.52 ps      7.25 ps    66.96 ps  58.98 ps
============================ ============= ========== ========= =========

The path delays include the constraints' 5% late derate.

Neither timer picks a wrong arc. No state of the Liberty is the true one
on these cells, because every condition of the A2 arc holds A3 still and
every condition of the B1 arc holds A1 still, while those inputs sit on
the switching net. Sign-off's rule, the slowest state where none is
fixed, is what both timers apply.

As a trial, the place-and-route tool was set to time each input alone, in
the model writer and in the check's sessions (a setting of its own,
sourced from a file under tools/ for the trial and not kept). Its flat block then read 1,004.37 ps for ``hrdata[7]``,
against 1,004.38 ps in OpenSTA, and both comparisons passed on the same
views:

=================================== ================= =================
Release 1.0 views                   Models as         Trial, each
                                    written           input alone
=================================== ================= =================
``make handoff-check``, largest     1.38, 0.79 and    1.38, 0.79 and
difference at SS, TT and FF         0.78 ps (pass)    0.78 ps (pass)
``make handoff-check-open-timer``   17.07 ps (fail)   1.42 ps (pass)
Latest output at SS, model          1,021.45 ps       1,005.64 ps
Latest output at SS, OpenSTA flat   1,004.38 ps       1,004.38 ps
=================================== ================= =================

Which timer is nearer the cells was checked in ngspice, on the kit's
extracted netlists of the three cells (BSIM-CMG, SS at 0.63 V and 100 C,
FF at 0.77 V and 0 C), with a ramp of the input slew and a capacitor as
load, and delays at 50%. At 40 ps and the first loads of the tables the
simulation gave the AO32x1's slowest B1 state within 0.8 ps of the
Liberty and the OA332x1's A2 within 3.7 ps. The decks were run by hand in
the build folder and are not kept.

================================ ============ ============ ============ ============
Cell and point of the path       Falling,     Falling,     Rising,      Rising,
                                 slowest      tied (ps)    fastest      tied (ps)
                                 state alone               state alone
                                 (ps)                      (ps)
================================ ============ ============ ============ ============
OA332x1 A2=A3, SS, 46 ps 2.47 fF 85.67        87.38 to     56.88        48.22 to
                                              91.02                     63.51
AO32x1 A1=B1, SS, 61 ps 0.47 fF  56.52        45.39 to     45.22        33.86 to
                                              56.19                     49.47
OA331x2 B2=B3, SS, 44 ps 6.55 fF not run      91.77 to     67.97        60.04 to
                                              92.15                     69.43
OA332x1 A2=A3, FF, 30 ps 1.44 fF not run      not run      24.04        19.12
AO32x1 A1=B1, FF, 30 ps 0.72 fF  not run      not run      21.32        15.56
================================ ============ ============ ============ ============

The slowest and fastest states are the Liberty's for that arc, and the
tied figures span the states of the other inputs that were run (one to
four for each cell).

The truth lies between the two timers. The OA332x1's tied fall is 5.4 ps
slower than its slowest state, close to the 6.9 ps that the
place-and-route tool adds, while the AO32x1's tied fall is no slower than
its slowest state, so the tool's 7.3 ps there is pessimistic. Inputs that
rise together are 8 to 11 ps faster than the fastest state at SS and 5 to
6 ps at FF. OpenSTA, which times each input alone, is therefore
optimistic for hold on such cells. The place-and-route tool's estimate
goes the right way there but overshoots, taking 15.4 ps off the OA331x2
``_091776_`` on the earliest path to ``hrdata[10]`` where the simulation
gives 7.9 ps.

The models are left as they were written, with the place-and-route
tool's estimate, because a model must not be faster than the block on
the hold side. ``make handoff-check-open-timer`` stays a listed failure,
with the 17 ps on the AHB-Lite ports explained here, and the integration
notes tell the top to expect it. After the trial was taken back,
``make handoff-check`` rebuilt the models from the same views, and its
report equalled the release one line for line::

  largest difference at SS: 1.38 ps over 1866 port checks
  largest difference at TT: 0.79 ps over 1866 port checks
  largest difference at FF: 0.78 ps over 1866 port checks
  HANDOFF CHECK PASS

``make handoff-check-open-timer`` in the same build then failed again
with the figures at the top of this section (17.07 ps at ``hrdata[7]``),
its flat session taking about seven minutes.

Sign-off times the same 11,517 cells each input alone, so its hold
figures share that optimism. On the release layout the flow's ECO stage,
whose timer keeps the estimate, read 11.9 ps of hold in both modes after
repair (flow report of the ECO stage) against sign-off's 12.0 ps, so the
release's hold does not rest on timing each input alone. Not checked: the
tied states of every cell kind, corner and load, and whether the flow's
own hold repair pads paths for the estimate's overshoot.

Release 1.1
-----------

``make handoff`` on the clean checkout of commit 6c7ea07 (the tenth
sign-off run's build), with an empty HOME, took 10 minutes and ended with
exit 0. Every view passed its check and the trial routed every pin::

  PASS  late SS                  321 checks, largest difference 1.41 ps (hrdata[31] hclk), most optimistic -0.00 ps, bound 2.0
  largest difference at SS: 1.41 ps over 1866 port checks
  largest difference at TT: 0.78 ps over 1866 port checks
  largest difference at FF: 0.92 ps over 1866 port checks
  NOTE  hold func                worst hold slack of the ports 8.02 ps hand-off, 8.35 ps own
  NOTE  hold shift               worst hold slack of the ports 9.55 ps hand-off, 9.09 ps own
  HANDOFF CHECK PASS
  total           947        0      0        0
  TOP TRIAL PASS

The GDS copy's SHA-256 is ed8ab5fe...f07bb697, equal to the file that
sign-off judged.

``make handoff-check-open-timer`` ran afterwards in the same checkout, on
the views that ``make handoff`` had written there. It took 5 minutes and
failed, on hclk alone, as on the earlier layouts it ran on::

  clock        setup     hold     late    early
  core_clk      0.11     0.18     1.01     0.70
  hclk         11.28    16.42    11.63    13.60
  rx_clk0       0.09     0.08     0.88     0.40
  rx_clk1       0.13     0.17     0.93     0.13
  rx_clk2       0.19     0.14     0.01     0.47
  rx_clk3       0.16     0.10     0.32     0.59

  FAIL  setup SS                 612 checks, largest difference 11.28 ps (haddr[8] hclk), most optimistic +0.11 ps, bound 2.0
  FAIL  hold SS                  612 checks, largest difference 16.42 ps (haddr[6] hclk), most optimistic +0.17 ps, bound 2.0
  FAIL  late SS                  321 checks, largest difference 11.63 ps (hrdata[31] hclk), most optimistic +0.03 ps, bound 2.0
  FAIL  early SS                 321 checks, largest difference 13.60 ps (hrdata[10] hclk), most optimistic +0.13 ps, bound 2.0
  PASS  clock-to-output SS       latest output 1084.53 ps in the model, 1083.42 ps flat
  PASS  arcs SS                  0 flat port checks without a model check
  NOTE  extra SS                 2 model checks the flat block does not make: hresetn core_clk setup, hresetn core_clk hold
  largest difference at SS: 16.42 ps over 1866 port checks

The largest difference is the hold check of ``haddr[6]``, which the model
reads 16.42 ps more pessimistic than OpenSTA's flat block (-210.58 ps
against -194.16 ps, with the port budgets taken from the clock port as
the check sets them). The place-and-route tool's own flat block gives
-210.58 ps as well, so here too the two timers part on the block itself.
Its earliest path runs from the port buffer into an AO32x1
(``_083900_``) whose A2 and A3 are both on the buffered ``haddr[6]``,
and then into the D pin of ``u_regs.word[4]``. The falling arc from A2
to Y takes 29.46 ps in the place-and-route tool and 45.49 ps in OpenSTA,
which accounts for 16.03 ps, and the slower edge at D for the rest
(library hold time 3.23 ps against 2.80 ps). That is the tied-input
estimate of section Tied inputs. Only this path was read, one session in
each timer on the flat block with the check's SDC (not a make target).
Every difference over 1.01 ps is on hclk, and no check is more than
0.17 ps optimistic. The pending list keeps the failure open under
``handoff_open_timer``.

Release 1.2
-----------

``make eco-handoff`` on the clean build of the release 1.2 sign-off run
(commit e7e7f4c) built every view from the ECO's final database into
build/eco/handoff and ran the same checks and the top trial (11 minutes,
exit 0)::

  PASS  gds                      build/eco/handoff/tuff_fps.gds equals build/eco/flow/final.gds
  PASS  ports                    947 ports in the netlist, 947 signal pins, 0 ports without a pin, 0 pins without a port, 0 pins without a shape
  PASS  parasitics               0 signal nets without parasitics, 0 partly annotated
  largest difference at SS: 1.41 ps over 1866 port checks
  largest difference at TT: 0.78 ps over 1866 port checks
  largest difference at FF: 0.92 ps over 1866 port checks
  HANDOFF CHECK PASS
  TOP TRIAL PASS
  tuff_fps.lef: the ECO's equals the release's

The GDS of release 1.2 has the SHA-256 79a36c36...b72a1e. The abstract
equals release 1.1's byte for byte, since the ECO keeps every port, pin
and blockage. The constraints' port budgets read as at release 1.1
(worst port hold 8.02 ps hand-off and 8.35 ps own in functional mode).
The open-timer comparison was not run on release 1.2. The ECO's cells
read and feed core_clk registers only, so they lie on no port's path.

Corners of the timing models
----------------------------

A timing model written with several corners loaded takes the slow
corner's clock-to-output at the fast corner too, and so hides hold
misses at the top. Each model here is written in a session with its
corner alone (flow/timing_model.tcl, one make rule a corner), and the
check above compares each model with the flat block timed with only
that corner's Liberty, so a model with another corner's delays would
fail it. For the record, the first clock-to-output table of the release
1.2 models (``dmx0_valid`` from core_clk, rise, smallest slew and load),
read from build/eco/handoff of the build above:

====== ==========
Corner Delay (ps)
====== ==========
SS     440.06
TT     310.28
FF     238.04
====== ==========

The models are also written from the constraints without their driving
cells, so a clock port's driving cell does not add to every arc.
