Local skew and the tree's buffers
=================================

Hold cells between neighbouring registers would mean that the skew
between their leaves, or the derate on the part of the clock path that
they do not share, outweighs the launching register's clock-to-output
delay. This run reads those paths on release 1.0, tries tree settings
against them, and checks the tree's buffer sizes against the clock slew
limit of the specification (Clock slew).

Every trial started from the placed database of release 1.0 (commit
63bbd31, ``EB_DEPTH`` = 12) and ran ``make eco``, ``make clock-report``
and ``make clock-slew`` on 4 threads, about 7 minutes each. A rebuild of
the unchanged flow reproduced the release's cts.rpt, route.rpt and
eco.rpt line for line, so the release figures serve as the baseline.

Common-path pessimism
---------------------

The place-and-route session and sign-off's timing scripts (timing, both
modes, SS, TT and FF) both run OpenSTA's common-path pessimism removal
as it comes: ``sta_crpr_enabled`` is 1 and ``sta_crpr_mode`` is
``same_pin``, and neither the flow nor sign-off sets either. Every path
in sign-off's hold reports carries the credit (``clock reconvergence
pessimism -15.5`` on its worst func FF path), and so does every path
below. The credit covers only the tree above the point where two paths
part, so it cannot help two neighbours whose paths part at the root.

Paths read
----------

The paths were read on the tree stage's database just before its hold
repair, at FF on placement estimates, with ``scan_en`` free as that repair
times it. The worst 20 register-to-register paths within one unit into a
D pin range from +1.5 ps to +23.8 ps. Only three are under the stage's
8 ps margin:

=========================================== =========== ========== ====== ========
Path (lane 0 delay line)                    Launch leaf Capture    CRPR   Slack
                                                        leaf       (ps)   (ps)
=========================================== =========== ========== ====== ========
gather_low[132] to ram_wdata_low[126]       leaf_105    leaf_85    -12.6  1.5
gather_low[127] to ram_wdata_low[121]       leaf_105    leaf_85    -12.6  2.9
gather_low[124] to ram_wdata_low[118]       leaf_105    leaf_85    -12.6  6.4
=========================================== =========== ========== ====== ========

All three capture on clknet_leaf_85_core_clk, the leaf that carries the
lane's 256x128 SRAM. The slew loop had moved its buffer to BUFx24 at
79.6 ps, but with the SRAM on it the leaf stays slow: 41.5 fF, 21.9 ps of
wire delay and 68.8 ps at the register pins (FF, estimate), so the
capture edge arrives at 183.0 ps against 141.2 ps at the launch. A
stronger buffer cannot help a wire, so the fix belongs to the SRAM
hookup, which places the pin on that leaf. With the tree setting kept
below, the same reading finds no such path under 8 ps. The worst is
+13.1 ps (lane 2 rx reset synchronizer), and the lane 0 paths into
ram_wdata_low are above +25 ps.

The other 17 are between 13.4 and 23.8 ps. Ten of them, in the delay
lines and monitors, diverge at the core root (CRPR credit 5.3 ps, the port
buffer and the root alone), and the capture edge comes 26 to 33 ps after
the launch edge. On the worst of them (lane 2 monitor, stage_data[118] to
stage_data[250]) about 7 ps of that is skew between the two leaves and
about 10 ps the 5% derate on the 91 ps and 107 ps of tree below the root.
The four rx reset synchronizers share their leaf (credit 21 ps) and have
21.5 to 21.8 ps. On the routed release layout with its SPEF, the worst
such path has 16.9 ps (core reset synchronizer).

Where the hold cells are
------------------------

Each hold cell of the three stages was followed forward to the register,
SRAM or port pin that its chain feeds and back through logic to the
registers and ports that drive it. The cells counted this way are those
named ``hold`` in the stage databases (9,778), a few more than the
reports' 9,705, which count the change in placed cells.

============================== =========== ===========
Class                          Release 1.0 This run
============================== =========== ===========
Scan input (SI)                5,044       4,881
SRAM input pins                3,319       2,797
Paths with a port among starts 1,272       912
Register to register, one unit 139         114
Other                          4           1
============================== =========== ===========

Register-to-register paths within one unit hold 1.4% of the hold cells,
and 63 of them have launch and capture on one leaf, so local skew on
D pins is no large class. The scan inputs are where it shows: every one
of the 5,044 lies between chain neighbours on different leaves, at a
median distance of 1.1 um (90% within 2.2 um). Those are the chain
order's to fix, since no clustering puts every chain neighbour on its
own leaf.

Clustering
----------

The flow sets no ``CTS_*`` variables. It calls ``clock_tree_synthesis``
with ``-root_buf``, ``-sink_clustering_buffer`` and ``-buf_list`` only,
and the tree builder then aims at 50 ps at the register pins. In release
1.0, core_clk had 456 leaves for 13,951 sinks, 253 of them with exactly
32, the rx trees 123 to 132 leaves of 12 to 18 sinks and hclk 59 leaves.

======================== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== =====
Tree setting             Tree   Tree   Route  Route  ECO    ECO    Hold   Setup  Skew   Insert Slew   Tree
                         func   shift  func   shift  func   shift  cells  SS     FF     SS     SS     mW
======================== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== =====
release 1.0              3,055  219    2,211  2,027  1,993  200    9,705  52.7   31.9   281.8  53.1   8.41
size 64, 100 um          2,954  276    2,059  1,551  1,547  349    8,736  62.7   36.1   296.9  58.0   8.10
size 64                  2,885  154    2,111  1,974  1,812  222    9,158  31.0   37.5   277.2  58.4   7.99
size 64, 100 um, BUFx8   2,777  200    2,251  1,945  1,522  237    8,932  53.3   25.9   277.4  56.6   8.19
size 64, 100 um, BUFx4f  2,485  208    2,182  1,957  1,597  201    8,630  40.2   30.0   273.6  56.1   8.03
======================== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== =====

Hold cells are the stage reports' counts, setup is the ECO stage's
functional WNS at SS, skew the worst of both modes at FF, insertion the
worst rx or core tree at SS and slew the worst tree pin at SS in both
modes (ps). Tree power is taken as in the next section. Every trial passed ``make clock-report`` and ``make
clock-slew`` in both modes at SS, TT and FF. The slew aim, not the
cluster size, bounds the leaves: with size 64 the core leaves came out at
36 to 42 registers behind BUFx6f or BUFx8 and at about 26 behind BUFx4f.
The rx trees got smaller leaves than before with ``-sink_clustering_size``
set, and up to 27 ps of spread as built. With BUFx4f leaves, a size of
63 or a diameter of 99 um gave a layout identical to the last row, so
neither limit binds there.

Every setting saved 547 to 1,075 hold cells, but the savings come and go
from stage to stage and class to class, and the leaf count does not
predict them (the last row has the most leaves and the fewest cells).
Setup also moves by 30 ps between settings. So part of each saving is
likely the repairs falling differently, and we cannot say how much. The last row is
kept. It has the fewest hold cells, its tree draws 8.03 mW against
7.99 mW to 8.19 mW for the other settings, and its setup stays above
34 ps.

Tree buffer sizes and power
---------------------------

Power is OpenSTA's report at TT on the flow's routed SPEF with the clocks'
own activity, which is all that a tree buffer sees. For release 1.0 it
gives 8.41 mW for the tree, against sign-off's 8.40 mW on its workload.

==================== ====== ========== ============ ======= =========
Cell                 Count  Power (mW) Worst slew   Count   Power
                     1.0    1.0        SS, 1.0 (ps) now     now (mW)
==================== ====== ========== ============ ======= =========
BUFx4f               22     0.050      50.9         1,389   6.323
BUFx6f               1,014  6.566      49.3         0       0
BUFx8                25     0.135      48.1         30      0.173
BUFx12f              32     0.481      48.1         26      0.558
BUFx16f              44     0.953      51.0         33      0.777
BUFx24               55     0.224      53.1         54      0.199
Total                1,192  8.409                   1,532   8.029
==================== ====== ========== ============ ======= =========

No tree pin of release 1.0 came closer than 11.9 ps to the 65 ps limit, and
the upsizing loop moved one of them (the SRAM leaf above). Most of the
power is the leaves' switching of register clock pins and wire, which no
buffer size changes. Stepping every buffer of the routed release layout
down to the weakest size that keeps it under 60 ps at SS, with the wires
left as they were, gives 7.77 mW, but core_clk's skew at SS then grows
from 27 ps to 67 ps, so the sizes must be chosen while the tree is built
and balanced.
BUFx4f leaves do that and save 0.38 mW (4.5% of the tree). The slew loop
moved none of them.

Sign-off
--------

On the kept setting, ``make gds`` and ``signoff run signoff/tuff_fps.toml
--only slack,electrical`` gave:

::

  PASS  electrical   13 of 13 items passed, 393 s
  PASS  slack        45 of 45 items passed, 395 s
  figures: period_ns=0.94118 setup_slack_ns=0.049159 hold_slack_ns=0.010986

============================== =========== ===========
Sign-off figure                Release 1.0 This run
============================== =========== ===========
Setup, func SS                 +52.8 ps    +49.2 ps
Hold, func FF                  +12.0 ps    +11.0 ps
Hold, shift FF                 +12.0 ps    +13.1 ps
Placed cells after the ECO     81,145      79,965
============================== =========== ===========

Only those two steps ran, so the run ends SIGNOFF PARTIAL by design.

Not checked
-----------

- Each setting ran once. The flow is repeatable, and the two small
  changes tried (size 63, 99 um) did not change the layout at all, so the
  spread between settings was not separated from their effect.
- The hold-cell classes come from a walk of the netlist, not from timing
  paths. A chain that feeds logic with several starts is counted once,
  under the first class that matches.
- The SRAM leaf's wire, the chain order and the port budgets were not
  changed here, and the clock power was not run through sign-off's
  power step.
