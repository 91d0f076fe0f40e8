Clock gates in shift mode, and hold repair by stage
===================================================

The registers of the elastic-buffer entries sit behind 48 clock gates
(``ICGx2_ASAP7_75t_R``, test pin on ``scan_en``), 6,624 registers in all at
``EB_DEPTH`` = 12. The routing run record noted them as untimed in the
flow's shift mode. This run finds out where that holds, makes shift mode
time them in every timer that the flow may run, and cuts the hold repair
down to the ends that each stage's view shows short.

The "before" figures are those of release 1.0 (commit 63bbd31, its flow
reports and its eighth sign-off run). The "after" figures come from a
build of the placed release database (``5_place.odb``, same netlist)
through ``make gds``, run twice with the same final DEF, and from
``signoff run signoff/tuff_fps.toml --only slack,electrical`` on it. The
place-and-route tool ran on 4 threads.

Cause
-----

The gate's Liberty has three arcs from CLK to GCLK: a falling arc when
"(ENA) + (!ENA * SE)", a falling arc when "(!ENA * !SE)", and the only
rising arc, which has no condition. OpenSTA treats an arc without a
condition as the default, and drops it once another arc between the same
pins has a condition that is true. The shift constraints hold ``scan_en``
at 1 on the port, so SE is 1 at every gate, the first condition is true,
and the rising arc is gone. Only falling edges then reach the registers,
and none of their checks is timed. Later OpenSTA sources keep the default
arc when the conditional one lacks its edge.

Which timer drops the arc decides it. The place-and-route tool of this
release keeps it, and OpenROAD 26Q2, which runs ``make check-flow`` and
which ``PNR`` can name, drops it. Both were read on the release layout
(``7_1_eco`` with its SPEF, shift constraints). The place-and-route tool::

  gated SI pins 6624
  gated CLK pins with a rising arrival 6624
    9.05    9.05 ^ rx_clk0 (in)
   18.51   93.40 ^ g_lane[0].u_eb.g_entry[8].u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
          24.49   slack (MET)

OpenROAD, ``check_setup -verbose -unconstrained_endpoints``, and the
arrival at one gated clock pin::

  Warning: There are 6624 unconstrained endpoints.
    g_lane[0].u_eb.g_entry[0].entry_q[0]$_DFF_P_/SI
  gated reg CLK arrival_max_rise '-INF'

So the release flow's own repairs did see these registers. The note in
the routing run record matches OpenROAD's timer, not the place-and-route
tool of this release. Sign-off times them as well. Its shift run reads a
copy of the kit's SEQ Liberty in which the first falling arc of each ICG
cell has no condition::

  <         when : "(ENA) + (!ENA * SE)";
  ---
  >

Its ``timing/shift/FF/sta.tsv`` gives all 6,624 gated clock pins as
clocked and 13,248 hold checks at those registers, the worst 13.6 ps
(``g_lane[1].u_eb.g_entry[6].entry_q[103]$_DFF_P_/SI``).

Fix
---

In shift mode the flow now holds ``scan_en`` at 1 on the scan flops' SE
pins instead of the port, and leaves the gates' test pin free
(``shift_scan_enable`` in flow/modes.tcl, called after the shift
constraints in the tree, routing and ECO stages). The gates' own setup and
hold on the test pin are set false, since ``scan_en`` does not move during
the shift. The shift constraints, which sign-off reads, are unchanged. In
the place-and-route tool the shift passes come out as before (219 cells in
the tree stage with and without the change).

``make check-flow`` now runs the flow check in each mode on the placed
DEF, shift mode set up as the stages set it up, and fails when a register
or SRAM clock pin has no rising clock edge::

  PASS  clocked                22472 register clock pins take a rising clock edge in func mode
  PASS  clocked                22472 register clock pins take a rising clock edge in shift mode

``make check-flow-negative`` puts ``scan_en`` back on the port in shift
mode (tests/cases/check_flow_scan_enable_port.tcl) and requires the check
to fail::

  FAIL  clocked                6624 of 22472 register clock pins without a rising clock edge in shift mode, first ...

Hold repair
-----------

On the release layout the functional passes left ``scan_en`` free. That
changed nothing they saw. On the route stage's extraction, the ends within
12 ps of a hold miss were the same 392 (386 scan inputs, 6 data inputs)
with ``scan_en`` free and at 0, because the scan flop's scan-input hold
check has an arc without a condition. The shift view times the same scan
inputs, those behind the gates included. The functional passes now keep
``scan_en`` at 0, as sign-off does.

Asked for a margin directly, the repair pads ends that already meet it.
A repeat of the release ECO stage's functional repair, on the release
route stage's extraction, found one end short (4.86 ps against 5 ps) and
added 1,942 cells. Of their loads, 1,624 are scan inputs of the
elastic-buffer entries, 75 other scan inputs, 40 data inputs, about 30
SRAM inputs and 173 inputs of other cells. The routing and ECO stages now
add the margin to the hold uncertainty and ask for a margin just under
zero, which repairs the short ends alone (the same view then took no new
cell and one resize). In the tree stage that cost more cells. On the same tree it took 5,649 cells in
functional mode against 3,054, and in a first build with it in the tree
stage the shift pass took 2,122 cells where release 1.0 took 219. The
tree stage therefore still asks for its margin directly.

Hold cells added and the worst hold slack before and after each repair,
in ps, in the stage's own view:

=============== ========= ============== ========== ==============
Stage, mode     Cells 1.0 WNS 1.0        Cells now  WNS now
=============== ========= ============== ========== ==============
Tree, func      3,055     -34.3 to 8.0   3,055      -34.3 to 8.0
Tree, shift     219       -12.8 to 8.0   219        -12.8 to 8.0
Routing, func   2,211     1.9 to 10.3    1,637      1.9 to 10.3
Routing, shift  2,027     6.7 to 11.5    1,331      6.7 to 11.4
ECO, func       1,993     4.9 to 11.9    2          4.9 to 6.9
ECO, shift      200       11.9 to 11.9   0          6.6 to 6.6
Total           9,705                    6,244
Placed cells    81,145                   77,684
=============== ========= ============== ========== ==============

Release 1.0's functional passes ran with ``scan_en`` free, and its ECO
stage's shift figure is read after the functional repair. Sign-off on the
new layout (slack and electrical passed, 45 and 13 items):

================================== =========== ========
Figure                             Release 1.0 This run
================================== =========== ========
Setup, func, SS                    52.8 ps     49.6 ps
Hold, func, FF                     12.0 ps     7.1 ps
Hold, shift, FF                    12.0 ps     6.3 ps
Hold, shift, FF, gated registers   13.6 ps     8.8 ps
================================== =========== ========

Open points
-----------

- The routing stage's shift repair still adds 1,331 cells for the two
  ends that its view shows short, by 1.3 ps at most, and ends at 11.4 ps.
  In a trial on the same database, with the earlier stages' hold cells
  renamed, the same repair added 22 cells. The router treats its own hold
  cells differently there, and why is not known, so the trial was not
  taken into the flow.
- The router has an option of its own that keeps nothing in hand at ends
  that meet the margin. In trials it took 3 cells for that routing-stage
  shift repair, and 2,864 instead of 3,054 for the tree stage's functional
  repair. Options of the team's tools belong with their settings, apart
  from the flow's scripts, so it was not taken up here.
- Setup at SS fell by 3.2 ps with the new layout, still well above the
  target of 34 ps. Its cause was not looked into.
- Of sign-off's checks only slack and electrical were run. ``make
  clock-report`` and ``make clock-slew`` passed in both modes at every
  corner (worst clock pin slew 53.2 ps at SS). The full sign-off, the
  hand-off views and the checks of the final netlist were not run on this
  layout.
