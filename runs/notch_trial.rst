Notch pins at the top level
===========================

The dmx0 pins, the dmx1 pins, ``core_clk`` and ``core_rst_n`` sit on the
two edges of the notch, where the top places the demux. Until this run
they stopped 0.1 um short of the notch, because the block's own router had
reported violations for pins flush against it. The abstract blocks every
used layer over the whole L, so at the top each of these 272 pins lay
0.1 um inside a blockage. This run tried the abstract at a top level,
moved the pins onto the edges and removed the violations at their cause.

Trial
-----

``make top-trial`` runs flow/top_trial.tcl on the abstract of
``make handoff``. The top die is 190.08 um by 367.20 um with the block at
(8.64, 8.64) in R0, so every block pin stays on the top's tracks. Each of
the 947 signal pins gets its own net and a BUFx2 2.5 um outside its edge,
on the site and row grid: 552 on the west edge (the lanes), 123 on the
south edge (bus and scan ports), and 136 on each notch edge (the dmx pins
with ``core_rst_n`` on the west one and ``core_clk`` on the south one).
The buffer drives a block input and takes a block output. Signals are
routed on M2 to M7 by ``global_route`` and ``detailed_route``. The report
counts the router checker's DRC markers by edge, nets without wires, and
open nets, found by tracing each net's wires, vias and both pin shapes
into one connected group. ``make top-trial-negative`` moves one stand-in
by two rows after routing and requires exactly one open net on the west
edge, which it got.

Before, with the pins 0.1 um short (trial of commit 74cb2b6 on the layout
of commit f7529c1)::

  edge           nets unrouted   open  markers
  west            552        0      0        0
  south           123        0      0        0
  notch_west      136        0      0      408
  notch_south     136        0      0      408
  total           947        0      0      816
  TOP TRIAL FAIL

Every marker is a short between a net and ``u_block``, three for each
notch pin: the router crossed the 0.1 um of blockage on the pin layer and
on the two layers of its via (M2, M3 and M4 on the west edge of the notch,
M5, M6 and M7 on its south edge). The pins on the west and south edges,
which end on the box, routed clean. With OpenROAD itself as the tool
(``PNR="openroad -exit -no_init"``) the same script stopped in pin access
with ``DRT-0073 No access point for u_block/core_clk``.

Cause
-----

In polygon mode the floorplan puts an obstruction over the notch on every
layer, and the router takes it for wide metal of no net. A pin that ends
on a notch edge touches it. Moving the pins onto the edges alone gave the
block's own route 544 markers, one ``Short`` and one
``Lef58SpacingEndOfLine`` for each of the 272 notch pins, the short 2 nm
wide across the edge. A longer pin or another track would not change
that (not tried), since any pin that ends on the edge touches the
obstruction. The abstract was not the cause
either, since its blockages stop at the L and the top's wire continues
the pin into the notch on the same net.

Fix
---

The pins now end on the edges, and on the pin layer of each notch edge
(M4 on the west edge, M5 on the south edge) the floorplan cuts the notch
obstruction back around every pin end. The first cut, by the end-of-line
keep-out of 0.048 um, left 816 ``Metal Spacing`` markers, three per pin
(the pin end and both corners at 0.048 um), because the router holds the
obstruction to the 0.072 um that M4 and M5 keep from wide metal. Cut back
by 0.072 um the route had no marker. The gap is too small for a wire of
another net. The abstract is unchanged, and the floorplan check gained an
item, ``pin_edges``, which requires every signal pin to end on the west,
south or notch edge. ``make check-floorplan-negative`` now also pulls
``dmx0_valid`` 0.1 um back and requires that item to fail, which it does.

=========================== ================= ======== ========== ==========
Block route, route.rpt      Pins 0.1 um short Pins on  Cut back   Cut back
                                              the edge 0.048 um   0.072 um
=========================== ================= ======== ========== ==========
DRC markers after routing   0                 544      816        0
=========================== ================= ======== ========== ==========

The middle two columns come from uncommitted states of the floorplan
script (the pins moved alone, then the first cut), run on the same netlist
in build folders of their own.

Result
------

From commit 814fcc6, ``make synth gds`` into an empty build/flow, then
``make handoff`` and ``make top-trial``::

  edge           nets unrouted   open  markers
  west            552        0      0        0
  south           123        0      0        0
  notch_west      136        0      0        0
  notch_south     136        0      0        0
  total           947        0      0        0
  TOP TRIAL PASS

================================== ===================== =====================
Figure                             Before (f7529c1)      After (814fcc6)
================================== ===================== =====================
Trial markers, notch edges         408 and 408           0 and 0
Trial markers, west and south      0 and 0               0 and 0
Trial nets unrouted or open        0                     0
Trial with OpenROAD as the tool    stops, DRT-0073       0 markers, 0 open
Block route markers                0                     0
Busiest gcell, route stage         95%                   98%
Placed cells after routing         79,054                78,765
Sign-off setup slack, func, SS     93.0 ps               100.1 ps
Sign-off hold slack, func, FF      6.7 ps                5.7 ps
Sign-off hold slack, shift, FF     8.2 ps                7.3 ps
================================== ===================== =====================

The layout of commit f7529c1 is that of the sixth sign-off run, whose
slack figures stand in the before column. The after column's slack is
from ``signoff run signoff/tuff_fps.toml --only slack,electrical`` on the
new layout, which passed both checks (slack 45 of 45, electrical 13 of 13).
The worst hold path is still a lane input, now ``rx1_data[19]``.

The sign-off command's layout checks on the final DEF
(``signoff run signoff/tuff_fps.toml --only routing,placement,macros``)
passed: placement 4 of 4, macros 11 of 11 and routing 6 of 6, with no
rule violation, no short, 0 of 81,438 signal nets open and no signal net
with a wire or pin wholly outside the die. ``make check-floorplan`` on the final DEF passed, with
all 947 signal pins on their edges.

Open
----

- The stand-ins are bare buffers with no supply and no timing, and their
  other pin is left open. The trial shows that the pins can be reached,
  not that a real demux closes timing.
- Only this router was tried at the top, with the kit's rules. The
  abstract's blockages still cover the pin stubs themselves, which this
  router accepts. A top router that does not would need cut-outs around
  the pins in the abstract.
- The trial needs the routed layout and the hand-off views, so it is not
  part of ``make ci``.
