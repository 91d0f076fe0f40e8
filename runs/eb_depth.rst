Elastic-buffer depth and the cell count
=======================================

The plan sized the block at about 26,000 synthesized and 50,000 placed
cells and left ``EB_DEPTH`` free between 6 and 12, to be set after a trial
placement with hold repair at FF so that the placed count comes nearest
50,000. The trial runs below were made with the flow of this repository
(``make synth``, ``make place``, ``make gds``).

==================================== ============ ============
Figure                               EB_DEPTH 8   EB_DEPTH 12
==================================== ============ ============
Synthesized cells                    61,173       63,217
Synthesized registers                20,322       22,574
Placed cells after placement         64,229       68,690
Placed cells after tree and hold     75,348       n/a
repair at FF (20 ps margin)
Placed cells after routing           74,802       79,509
(10 ps hold margin)
==================================== ============ ============

The EB_DEPTH 8 figures come from the runs recorded in placement.rst and
route.rst; the EB_DEPTH 12 figures from the run of 02:22 (reports under
build/flow/reports, not committed). From depth 8 to 12 the placed count
grew by 4,461, so each entry costs about 1,100 placed cells over the four
lanes, with its 138 flops per lane, its clock gate and its part of the
read mux.

The trial count is far above the plan at every depth: even at 6 the
routed design would hold about 73,000 cells. The delay line alone takes
about 6,500 cells a lane (a three-word read buffer, the carry register,
the gather and extra registers and the SRAM input registers), and the
register block about 8,200 with its 28 counters, snapshot and shadow.
The planned size is corrected rather than padded or cut: the
specification's size section gives the measured counts.

By the count alone the depth would be 6. It is 12, because the testbench
showed that a smaller buffer cannot keep the early group running through
a capacity alarm (capacity_alarm.rst): the alarm must come late enough to
let 650 ns of skew pass, and the entries above it must absorb about 13
core cycles of the aligner's reaction.
