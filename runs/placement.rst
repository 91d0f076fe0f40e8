Placement run
=============

This is the first run of the layout flow in flow/ on the synthesized
netlist, from the floorplan through detailed placement. Each stage is a
script of its own that reads the database of the stage before it, and
``make place`` runs them in order (flow/flow.mk). The netlist was the one
of synthesis with ``EB_DEPTH`` = 8 (sha256 429d4158...), of 59,263 cells
and 20,274 registers besides the 12 SRAMs. The place-and-route tool ran on
4 threads.

The picture runs/place.png is drawn by flow/picture.tcl from the placed
DEF, and is redrawn by every ``make place``.

Outline
-------

The outline is sized from the netlist's cell area as the LEF gives it.
The Liberty areas that synthesis reports are 2.25 times these. The box width
is rounded up to a multiple of 4.32 um, so that the inside corner and the
halves of every side fall on the site, row and M4/M5 track grids. That
keeps the outline at or under 52%.

============================== =============
Figure                         Value
============================== =============
Cell area of the netlist       9,872.5 um2
Macro area                     12,640.3 um2
L area at 52%                  43,293.9 um2
Box width W, height 2W         172.80 um, 345.60 um
L area, 1.5 W^2                44,789.8 um2
Netlist over the L             50.0%
Core margin                    1.08 um (four rows)
============================== =============

Die and core are L polygons, not a box with the notch blocked. Rows,
straps and cells then keep out of the notch without blockages, and the
notch's edges are real edges of the block for the dmx pins. The floorplan
puts an obstruction over the notch on every layer, and the router reported
an end-of-line and a short violation for each pin flush against it, and
none once the pins stopped 0.1 um short of it. In this run the pins on the
notch's two edges therefore stood 0.1 um inside it. That left the top's
router 0.1 um of the abstract's blockage to cross at each of them, so the
pins now end on the edges, and the notch obstruction is cut back around
each pin end instead (run record *Notch pins at the top level*). This
layout itself has not been routed. A fresh OpenROAD session read the placed
DEF and passed check_placement.

SRAMs
-----

Each lane's row holds, west to east, its 256x32 (pins west), the
``u_ram_high`` 256x128 mirrored (pins east), a channel of 10.7 um and the
``u_ram_low`` 256x128 (pins west). Lane 0's row is against the north edge
and lane 2's is 2.4 um below it. The rows of lanes 1 and 3 stand side by
side with their tops 21.8 um below the inside corner. Every SRAM's lower
edge is on a multiple of 2.16 um, which is on the row grid and puts its M4
pins on M4 tracks.

The halo is 1.08 um, so that no row is left in the gaps between a 256x32
and its neighbour or between lane 0's and lane 2's rows, and the pin
channels keep 8.5 um of rows. No placement blockage is set. The narrow
gaps hold no rows, and the pin channels must hold their own registers. A
density cap over a channel also covers the taps at its ends, and
check_placement refused it. Taps are placed every 25 um (sign-off allows
30), and the flow stops if any row is left without one. A check of the
placed database found every cell within 12.5 um of a tap, in its own row or
a row beside it.

The upper column has 28.4 um of rows beside its SRAMs. The west strip,
which holds the front ends, elastic buffers and monitors of lanes 0 and 2,
takes 55% (15.6 um), and the strip along the notch takes the rest
(13.0 um). An even split lost 74 ps on the monitors' paths.

The power grid has M1/M2 rails, M5 and M6 straps at 5.4 um, M7 straps of
0.544 um at 21.6 um, and M8 and M9 straps of 1.6 um at 21.6 um, which are
the block's supply pins. Every M5 strap that crosses an SRAM has vias to
all its M4 rails (657 on each 256x128 but one), and check_power_grid found
both nets connected.

Scan
----

All 20,264 DFFHQN registers became SDFH scan flops with SE on scan_en.
The 10 registers of the reset synchronizers have an asynchronous reset and
no scan twin, so they are left out. The chains were stitched after a first
global placement. Traced afterwards from each scan_in to its scan_out on
the placed database, every scan flop is on exactly one chain, and no chain
ends on a synchronizer's first stage.

=========== ========= ============
Chains      Domain    Flops each
=========== ========= ============
0 to 3      rx_clk0-3 1,264
4 to 13     core_clk  1,399 or 1,400
14, 15      hclk      608 or 609
=========== ========= ============

Placement
---------

Global placement is timing-driven at a density of 0.50, followed by
repair_design, repair_timing and detailed placement. scan_en is freed from
its case analysis for placement and repair_design, which otherwise leaves
its 20,264 loads unbuffered. Timing is at the slow corner with the
functional SDC, ideal clocks and wires estimated from placement.

==================================== =============
Figure                               Value
==================================== =============
Placed cells, without taps           64,229
Taps                                 8,691
Cell area, with taps                 12,041.9 um2
Utilization of the L core            56.5%
WNS, slow corner                     +95.7 ps
TNS, slow corner                     0
Global route overflow                0
Tightest gcell (inside corner)       94% of capacity
Static IR drop, VDD / VSS (estimate) 2.38% / 2.28%
SLVT cells                           1,107
==================================== =============

The IR drop is an early estimate at 0.63 V, from the libraries' power with
default activity (110 mW), fed at the M9 pins. It is not sign-off's figure,
which uses its own workload and 3.0 mW for each 256x128.

Placement does not repeat exactly. The same scan database gave +83.9 ps
(87%, 2.01%) in one run and +95.7 ps (94%, 2.38%) in three later ones, on
a machine with other jobs running. The figures above and the picture are
from the last run.

The first run had the lower rows halfway between the south edge and lane
2's row. The dmx1 output stage then settled among the read sides of lanes
1 and 3, far from its pins, so the rows were raised. The comparison below
was made in one sitting.

================================== ============== ==================
Lower rows                         Halfway        Raised to the corner
================================== ============== ==================
WNS, slow corner                   +45.2 ps       +83.9 ps
u_out1 centre to the dmx1 pins     117 um         63 um
Tightest gcell                     92%            87%
IR drop, VDD                       2.48%          2.01%
================================== ============== ==================

Over five runs the stages took 2 s or less each, but placement, which
took 17 to 26 s. With OpenROAD itself as the tool (the default of
flow/flow.mk), the same scripts took 8, 8, 68, 43 and 1,307 s, and placement
ended at -0.7 ps of WNS and TNS, 56.8% utilization and no overflow.

Open
----

- Sign-off was not run on this layout, neither ``--early`` nor in full.
  Clock trees, hold repair and routing are later stages.
- 64,229 placed cells is more than the 40,000 to 50,000 that were
  expected.
- The dmx1 output stage still sits 63 um south of its pins, and the
  aligner and selector are not at the inside corner. Timing is met without
  fences, so none were set.
- The rows along the notch's west edge are 13.0 um wide. Some tools
  leave rows under 14 um beside a macro without taps. The place-and-route
  tool put taps in them, and the flow checks every row.
- The SDC's exceptions to the synchronizers' first stages name whole
  cells, so they also cover the SI pins that the stitching joined.
- 307 output ports have no slew limit, and scan_out[9] reaches 729 ps.
