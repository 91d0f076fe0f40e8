Tuff-FPS integration notes
==========================

Tuff-FPS is handed to the chip as a hardened flat block, one instance per
protected 2x100G group. This note gives what the top level needs to place,
supply, clock, time and test it. Ports, registers and reset behaviour are
in the interface specification, and the design itself is in the
specification.

Release 2.0
-----------

Release 2.0 is a new layout of the whole block, built from its RTL for a
faster speed grade. ``core_clk`` runs at 1.25 GHz (0.8 ns) at SS, 0.63 V
and 100 C, where releases 1.0 to 1.2 ran it at 1.0625 GHz (0.94118 ns).
The rx clocks, ``hclk``, the scan clock, both modes, the port budgets and
every other limit of the block are those of release 1.2. So are the
outline and the pins, which the floorplan draws from fixed numbers
(specification, RTL freeze). Freeze is now in the RTL and does what it did
in release 1.2. The chip must change the following:

============================ ============================ ===============================
Item                         Release 1.2                  Release 2.0
============================ ============================ ===============================
``core_clk`` at its pin      1.0625 GHz (0.94118 ns)      1.25 GHz (0.8 ns), the same pin
                                                          at the inside corner
``TICK`` for a 1 ms tick     1,062,499, the reset value   1,249,999, written by software
Read pointer to demux port   3 core cycles (2.82 ns)      3 core cycles (2.4 ns)
``dmxM_valid`` at line rate  about 3 cycles of 4          5 cycles of 8
Views                        release 1.1's layout with    all new, from the new layout
                             ECO 1
============================ ============================ ===============================

``TICK`` keeps its reset value of 1,062,499, which at 1.25 GHz gives a
tick of 1,062,500 x 0.8 ns = 0.85 ms. ``HOLDOFF`` and ``WTR`` count in
ticks, so until software writes ``TICK`` = 1,249,999 every hold-off and
every wait to restore is 15% short, and the reset wait to restore of
300,000 ticks lasts 255 s rather than 300 s. Software must write ``TICK``
with the rest of the configuration after power-up and after every
``hresetn``. The ``ID`` register reads the same in every release, so the
software must know which core clock the block runs on.

The demux keeps its offset in core cycles: three from an advance of a
delay line's read pointer to the demux port, which is now 2.4 ns. The port
budgets keep their values, so the demux still has 380 ps of each core
period on the ``dmxM_*`` paths, and the block's part falls from 561 ps to
420 ps.

The supply, SRAM power, clock and port hold figures below are release
2.0's where they say so; the hand-off checks' figures are release 2.0's
in their own paragraph, and the earlier ones are kept beside them.

Hand-off views
--------------

``make handoff`` builds every view from the final layout into
``build/handoff``. The views are rebuilt from the committed sources and are
not kept in the repository.

Release 1.2 was the layout of ECO 1, which added the Freeze command to
release 1.1 (interface specification, Freeze) on its routed layout. The
ECO added seven cells, removed five and kept every port, pin, blockage and
the clock tree, so the abstract of release 1.2 was byte for byte that of
release 1.1, and its views were built from the ECO's database with the
same files and checks. Release 2.0 has Freeze in its RTL, and
``make handoff`` builds its views from its own layout. Software that writes
``COMMAND`` = 5 gets Freeze on releases 1.2 and 2.0 and no command on
release 1.1, which the ``ID`` register does not tell apart.

============================== ======================================================
File                           Contents
============================== ======================================================
``tuff_fps.gds``               the routed layout with fill, cells merged in
``tuff_fps.lef``               abstract: pins, supply pins and blockages over the L
``tuff_fps_SS.lib``,           timing model in functional mode at SS, TT and FF,
``tuff_fps_TT.lib``,           each written in a session with that corner alone
``tuff_fps_FF.lib``
``tuff_fps.v``                 the final netlist, without fill and tap cells
``tuff_fps.spef``              parasitics of the final layout
``tuff_fps_func.sdc``,         the constraints of each mode, written after the clock
``tuff_fps_shift.sdc``         tree, each port budget counted from one register of it
``tuff_fps_gray_buses.rpt``    the Gray-bus report (each bit and the bit-to-bit skew
                               of all eight pointer buses)
============================== ======================================================

The SPEF is extracted from the final DEF with the kit's rules and its cut
resistances, as sign-off extracts it. The kit has one set of extraction
rules, so the SPEF serves every corner.
The SRAMs have typical timing views only, so every path through them in
the timing models is an estimate, taken with a 10% derate.

Checks of the views
~~~~~~~~~~~~~~~~~~~

After building the views, ``make handoff`` reads each of them back in a
fresh session of the place-and-route tool and fails if any check fails.
The verdicts are collected in ``build/handoff/checks.rpt`` and the full
reports are written to ``build/handoff/check``.
``make handoff-check-negative`` feeds every check a bad view from
tests/cases and expects it to be refused.

============== ================================================= =========================
View           Check                                             Limit
============== ================================================= =========================
GDS            SHA-256 of the hand-off copy and of               equal
               ``build/flow/final.gds``, the file that sign-off
               judges, both kept in ``tuff_fps_gds.sha256``
Abstract       size of the macro                                 the frozen box,
                                                                 177.12 um by 354.24 um
\              a pin for every port of the final netlist, and    none missing, none extra
               no signal pin without a port
\              each pin shape has a side on the boundary of the  every shape
               L and lies inside it
\              outline, every pin shape and the pin order of     equal
               each edge, against release 1.2's abstract
SPEF           read onto the hand-off netlist, drivers without   no signal net left
               parasitics listed                                 unannotated
Timing models  each model timed in a wrapper against the flat    2 ps for every port
               block at its own corner                           check
SDC, each mode read onto the hand-off netlist and SPEF at SS and   the block's own clocks,
               FF, clocks and port budgets compared with the     no budget without a
               block's own constraints                           register of the tree
============== ================================================= =========================

The SPEF check lets two kinds of net pass without parasitics: nets of the
tie cells, and nets with a driver and no load, which the router leaves
without a wire. The final netlist has 789 of the second kind, all on the
inverted carry output of full adders.

For the timing models, the wrapper is a netlist with the block's own ports
around one instance of the model, so the same constraints apply to both
views. The flat block is the hand-off netlist with the hand-off SPEF and
the cell views of the same corner. Both views read the functional SDC of
the hand-off without its ``set_driving_cell`` lines, as the models are
written. The port budgets in that SDC count from one register's clock pin
inside the block (``-reference_pin``), which a top that reads the model
cannot see, so both views take them from the clock at the port instead.
The wrapper also leaves out the commands that name the block's inner pins
and cells. For every input the check takes the worst setup and hold slack
for each capturing clock. For every output it takes the latest and the
earliest arrival after the launching clock edge. The difference is taken
as the slack the model gives over the flat block, so a positive
difference means that the model is optimistic. In addition, the latest
output of each model must match the flat block at the same corner, so
that no view carries another corner's clock-to-output. The slow model
passed off as the fast one (the negative case) fails there by 483 ps.

The bound is 2 ps. Any error in the model goes straight into every port
path that the top times through it, and hold at the ports is thin. It was
6.7 ps at FF in functional mode when the bound was set (sixth sign-off
run), and a model 2 ps optimistic still leaves such a path 4.7 ps positive
at the top. On the release 1.0 layout the worst port hold is 18.0 ps. 2 ps
is also a quarter of the 8 ps hold uncertainty of every clock.

The figures come from ``make handoff`` at commit 58e25b6, on the layout
built from commit f7529c1 (run record Hand-off checks). There are 611 inputs
with a setup and a hold check, and 321 outputs:

======= ============== ============== ==================== ==================
Corner  Setup, hold    Outputs        Latest output,       Result
        (largest, ps)  (largest, ps)  model and flat (ps)
======= ============== ============== ==================== ==================
SS      0.01           1.36           983.36, 982.04       pass
TT      0.01           0.80           672.01, 671.26       pass
FF      0.04           0.74           500.79, 500.33       pass
======= ============== ============== ==================== ==================

On the release 2.0 views (``make handoff`` on the record run's build of
commit ff02b90) the largest differences are 1.42 ps at SS (``hrdata[4]``,
a latest output), 0.82 ps at TT and 0.91 ps at FF, and the latest output
is 1,053.94 ps in the SS model against 1,052.85 ps flat. Each corner's
model is written in a session of its own.

The largest difference of the earlier views, 1.36 ps at ``hrdata[26]``
(SS), is on a latest output and is pessimistic. No check is more than 0.09 ps optimistic. Every
model holds a check for every port check of the flat block, and no check
that the flat block lacks.

Both views are timed here by the place-and-route tool, which also writes
the models. ``make handoff-check-open-timer`` repeats the comparison at SS
with OpenSTA, sign-off's timer, on both sides. It takes about seven
minutes and stays outside ``make handoff``. On the release 1.0 views the
models read up to 17.1 ps more pessimistic than OpenSTA's flat block on
the AHB-Lite ports (hclk), and within 0.96 ps on every other clock, with
no check more than 0.16 ps optimistic. On the release 1.1 views (commit
6c7ea07) the largest difference is 16.4 ps, on the hold of ``haddr[6]``,
every other clock stays within 1.01 ps, and no check is more than
0.17 ps optimistic. That target failed there. On the release 2.0 views it
passes: the largest difference is 1.46 ps (``hrdata[8]``, a latest
output), and no check is more than 0.18 ps optimistic.

The two timers part on cells with two inputs on one net, which synthesis
used for smaller functions up to release 1.2 (an AO32x1 with A1 and B1
tied gives A1 & (A2 & A3 | B2)). The final netlist of release 1.1 had
11,517 of them. From release 2.0 synthesis bars the complex gates whose
inputs it ties, and ``make tied-inputs`` finds none in the synthesized
or the final netlist (tools README), so the difference below is
release 1.1's. Their Liberty
arcs are state-dependent, but no input of these cells is constant on the
AHB-Lite paths, so both timers take the same arc, the slowest state for
late arrivals (equal to the arc without a condition) and the fastest for
early ones. No state is the true one, because each condition holds still
an input that sits on the switching net. The difference is an estimate
that the place-and-route tool adds for inputs that switch together (6.9
and 7.3 ps on the OA332x1 and AO32x1 of the path to ``hrdata[7]``), and
with it turned off in a trial the two timers agreed within 1.42 ps. The
kit's extracted netlists of these cells, simulated at their slew and load,
put the truth between the two timers. In the three cells simulated,
inputs rising together are 8 to 11 ps faster at SS, and 5 to 6 ps at FF,
than any state in the Liberty, so timing each input alone, as OpenSTA
does, is optimistic for hold. The models therefore keep the
place-and-route tool's estimate, and a top that times them in OpenSTA
should expect the AHB-Lite ports up to 17 ps pessimistic (run record
Hand-off checks, Tied inputs).

The abstract check passes on the release layout, with every pin shape on
the edge of the L. On earlier layouts 272 pin shapes stopped 0.1 um short
of the notch's edges (the 270 demux pins, ``core_clk`` and
``core_rst_n``). The fix is case H-1 of the design review, Findings
before release.

The port budgets of the block's own constraints count from a register
near the mean clock arrival of the tree, which the session that reads
them picks. The SDC check therefore holds each hand-off SDC to the
structure of those budgets, not to their slack. It also reports every
port's slack against a fresh read of the block's own constraints on the
same netlist. The two reads pick different registers, and the pessimism
removed on the clock path that a port's register shares with the
reference register differs with the pick. On the path to
``dmx0_data[131]``, for example, 18.7 ps is removed with the hand-off
SDC's register and 27.0 ps with the fresh read's. On release 1.1
(``make handoff`` on commit 6c7ea07) the largest difference is 26.4 ps in
functional mode and 25.2 ps in shift mode, both on the setup of a
``scan_out`` port. The worst port hold slack is 8.02 ps with the hand-off
SDC and 8.35 ps with the block's own constraints in functional mode, and
9.55 ps and 9.09 ps in shift mode. A top that times the block flat with
the hand-off SDC can therefore read hold at the ports up to 0.5 ps better
than a fresh read of the block's own constraints would. The pick of the
reference register stays open.

The functional and shift SDCs set loads on ports ``VDD`` and ``VSS``,
which the final netlist does not have (two warnings when read).

Outline and placement
---------------------

The block is an L in a box of 177.12 um by 354.24 um with its north-east
quarter (88.56 um by 177.12 um) cut away for the FlexE demux. It is placed
unrotated (R0). The LEF ``SIZE`` is the bounding box, because the kit's
technology LEF has no overlap layer, but the blockages on every layer
cover only the L. The top's floorplan must therefore allow the demux to
sit inside the block's box, in the notch, and should check the overlap
against the blockages rather than the box.

============================== ===================== =========================================
Edge                           Layer                 Pins
============================== ===================== =========================================
West                           M4                    the four lanes, north to south 0, 2, 1, 3,
                                                     each with its clock and reset in the
                                                     middle of its quarter
Notch, west edge (x = 88.56)   M4                    ``dmx0_valid``, ``dmx0_frame``,
                                                     ``dmx0_data``, northwards
Notch, south edge (y = 177.12) M5                    ``dmx1_valid``, ``dmx1_frame``,
                                                     ``dmx1_data``, eastwards
Inside corner                  M5 and M4             ``core_clk`` on the notch's south edge and
                                                     ``core_rst_n`` on its west edge, both
                                                     within 4 um of the corner
South edge, east part          M5                    AHB-Lite, ``hclk``, ``hresetn``, scan and
                                                     test ports
============================== ===================== =========================================

Every signal pin is a stub of one track's width (0.024 um) and 0.192 um
long on the tracks of its layer, and ends exactly on its edge, the notch's
edges included. The abstract's blockages cover the L up to its edges, pin
stubs included, and nothing in the notch, so the top's wires reach each pin
at the boundary without entering a blockage. ``make top-trial`` checks this
with the abstract placed in a small top and a stand-in buffer 2.5 um
outside every signal pin, all routed by the detailed router. It routed all
947 pins, the 272 at the notch among them, with no DRC marker and no open
net (run record *Notch pins at the top level*).

Supply
------

``VDD`` and ``VSS`` are pins on M8 and M9, straps 1.6 um wide at a 21.6 um
pitch in both layers over the whole L. Signals use M1 to M7 only, so the
top can route over the block on M8 and M9 only where it extends the
block's own straps. The static IR drop inside the block, fed at its M9
pins with the SRAMs at their own Liberty power and the logic at the
workload's activity, is 1.36% (9.5 mV) per rail at 1.25 GHz (record
run of release 2.0.3, commit e1b32e4), and was 1.02% (7.1 mV) in release
1.1. The specification allows 3% per rail in all, so the top's grid may
drop at most 1.6% up to the block's M9 pins. Release 1.0 read
1.70%, with the SRAMs counted twice (below).

SRAM power
----------

The twelve SRAMs (eight 256x128 and four 256x32, three in each lane's
delay line) have no power data of their own beyond the kit's typical
view. Sign-off counts each one at its Liberty's figure for the workload,
42.3 mW in all at 1.25 GHz (36.3 mW at 1.0625 GHz), nearly all of it
internal power. Of the 74.3 mW that release 2.0.3 draws on the workload
(record run, commit e1b32e4), the cells draw 32.0 mW; release 1.1 drew
62.8 mW, 26.5 mW of it in the cells. The SRAM figure is an estimate, since the view is
typical only, and the IR drop above is taken at that power.

Release 1.0's figures (100.9 mW, IR 1.70%) added the specification's
estimate of 3.0 mW for each 256x128 and 0.8 mW for each 256x32 (27.2 mW
in all) on top of the Liberty figure. That counted the SRAMs twice, and
the limits no longer add it.

Clocks and port budgets
-----------------------

The six clock trees are built to one insertion target, so the registers
of every domain see their clock at about the same delay from its pin. In
release 2.0.3 the latest pins at SS are 323.3 to 338.8 ps (rx_clk0's the
latest, under the 350 ps limit but, with core_clk's 336.4 ps, rx_clk1's
335.6 ps, rx_clk3's 333.5 ps and hclk's 327.2 ps, over the 325 ps that
the block aims at), with 46.5 ps of skew in core_clk, whose twelve SRAMs
are clocked ahead of the registers, and 24.6 ps or less in each rx tree
(record run of release 2.0.3, ``make clock-report``). Release 2.0.2's
reached 333.5 ps, release 2.0.1's 343.6 ps, release 2.0's 321.8 ps
and release 1.1's 336.4 ps. The timing models carry
the clock tree delay of each clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``), and the top balances its own clock tree to the
demux against that figure.

The port budgets of the constraints count from the mean arrival of the
clock at the port registers. They are those of the specification:

================================ ================= ===============
Ports                            Input delay       Output delay
================================ ================= ===============
``rxN_data``, ``rxN_status``     550 ps (rx_clkN)
``dmxM_*``                                         380 ps, 4 fF
AHB-Lite inputs and outputs      1.2 ns (hclk)     1.1 ns (hclk)
``scan_in``, ``scan_out`` (func) 100 ps            100 ps
================================ ================= ===============


The timing models are written without a driving cell on the inputs. With
one, the driving cell's delay on the clock pin would be counted into
every arc of the model, and the top would read hold at the ports better
than it is. Exceptions with ``-through`` or ``-to`` are left out of the
models, which can only make them tighter.

Hold at the ports is the tightest port timing. On the release 2.0
layout the worst port hold at FF is 7.45 ps in functional mode, on
``rx2_data[0]``, and 8.23 ps in shift mode, on ``scan_in[13]`` (``make
handoff`` on the record run's build of commit ff02b90, the block's own
constraints; 6.57 ps and 5.56 ps with the hand-off SDC). The lane inputs
count from a minimum input delay of 0 ps. On the release 1.1 layout they
were 8.35 ps and 9.09 ps (``rx2_data[125]`` and ``rx1_data[70]``, commit
6c7ea07). Release 1.0 had 18.0 ps and 22.5 ps, since
its hold repair padded every end near the margin. The top must deliver them no earlier than that after the clock at
the block's registers.

Modes
-----

The block has two modes, each with its own constraints. In functional
mode ``test_mode`` and ``scan_en`` are held low, the six clocks run at
their own periods, and the crossings between them are bounded by
``set_max_delay`` rather than timed. In shift mode all six clock roots
take the scan clock at 100 MHz, and ``scan_en`` and ``test_mode`` are
high. The block is constrained in these two modes only.

Reset sequencing
----------------

The resets are asynchronous at their pins and synchronized inside, except
``hresetn``, which the bus releases on an ``hclk`` edge and which is timed
as a bus input. Each reset has a minimum length, counted while the
clocks of its domain and of the domains it is paired with are running:

=============== =============== ================================================
Reset           Minimum         Clocks that must run during it
=============== =============== ================================================
``rxN_rst_n``   20 ns           ``rx_clkN`` and ``core_clk``
``core_rst_n``  20 ns           ``core_clk``, every running ``rx_clkN``, ``hclk``
``hresetn``     4 ``hclk``      ``hclk``
                cycles
=============== =============== ================================================

A power-up sequence that serves every case is:

#. Hold every reset low, with ``test_mode`` and ``scan_en`` low, from
   power-up.
#. Start ``core_clk`` and ``hclk``, and each lane's recovered clock once
   its PHY has one.
#. Keep the resets low for at least the minimum lengths above after the
   clocks run, then release ``core_rst_n`` and ``hresetn``, and each
   ``rxN_rst_n`` once its clock is stable.
#. Write the configuration over AHB-Lite. The register file sends it to
   the core when the core is out of reset.

A lane whose recovered clock stops or restarts must have its
``rxN_rst_n`` asserted again for at least 20 ns while both its clock and
``core_clk`` run. The other lanes and a running group carry on. After
``hresetn`` alone the configuration returns to its reset values, so
software must write it again. The interface specification, section
Resets, gives what each reset does on its own.

Demux timing
------------

The demux assumes a fixed offset. From an advance of a delay line's read
pointer to the demux port the latency is three core cycles (2.4 ns at
1.25 GHz), within the six that the demux allows. ``dmxM_valid`` is high in
five cycles of eight at the line rate, and the frame start of every
released frame is in block 0 of its cycle.

Scan
----

The block has sixteen scan chains, each in one clock domain. They are
stitched by placement, and after the clock trees are built each chain is
reordered so that consecutive registers share a leaf of the tree wherever
the chain allows. The reorder keeps each chain's registers, length and
ends. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Every scan
flop has only an inverted output, so each link of a chain inverts, and a
chain's output is its input inverted once for each register it passes.
Test patterns must follow the order of the final netlist, which the tree
stage lists in build/flow/reports/scan_chains_tree.rpt in the scan
stage's format.

===== ============ ========== =========================================
Chain Domain       Registers  Note
===== ============ ========== =========================================
0     rx_clk0      1,821
1     rx_clk1      1,821
2     rx_clk2      1,821
3     rx_clk3      1,821
4-13  core_clk     1,394 to
                   1,395
14    hclk         608
15    hclk         609
===== ============ ========== =========================================

================== ===================== ======================================
Pin                Functional mode       Shift mode
================== ===================== ======================================
``scan_en``        0                     1
``test_mode``      0, from power-up      1, reset synchronizers bypassed
``scan_in[15:0]``  not read by the logic chain inputs, one per chain
``scan_out[15:0]`` its chain's last flop chain outputs
================== ===================== ======================================

In shift mode all six roots take the scan clock at 100 MHz, ``scan_en``
is high, and ``test_mode`` is high so that the reset synchronizers are
bypassed and the resets are driven from their pins. The ten registers of
the five reset synchronizers have an asynchronous reset, for which the kit
has no scan flop, so they stay out of the chains. In functional mode
``scan_en`` and ``test_mode`` must be held low, and they must already be
low while the resets are asserted after power-up. The scan flops have no
asynchronous reset, so every reset acts through the flop's data input,
which an unknown ``scan_en`` takes away. A four-state run of the final
netlist with the test pins unknown during reset leaves the bus outputs
unknown for good, and passes with them low from power-up.

Figures that are estimates
--------------------------

The SRAMs have a typical view only, for every corner. The figures below
rest on it and are estimates:

* every path into or out of an SRAM at SS and FF, in the sign-off timing
  and in the timing models, which carry the SRAMs' typical delays with a
  10% derate;
* the SRAMs' clock pin slew and the skew between the SRAMs and the core
  registers at SS and FF;
* the power on the workload and the SRAMs' share of it;
* the static IR drop, which is taken at that power.
