Clock gating of held registers
==============================

In release 1.0 the registers draw 22.7 mW of the cells' 37.4 mW on
sign-off's workload (``test=workload``, seed 1, TT), and almost all of it
is clock-pin power: a flop on core_clk that never changes still takes
about 1.28 uW. Only the elastic buffer's entry bank sits behind clock
gates. This run finds the registers that hold on most cycles, decides by
unit where a gate pays, and gates the delay line's read side in a trial
through the whole flow.

Method
------

Flop power per instance comes from release 1.0's sign-off power table
(eighth run, build of 63bbd31), and the toggle rates of each flop's D and
QN from sign-off's activity annotation of the same run. Toggle rates alone
do not give the load enable's duty, since a register that loads the same
value does not toggle. The duty of each enable was therefore counted on
the RTL: a bind module counted the cycles in which each enable expression
was high, in a Verilator build of the RTL with the locked testbench
running ``+test=workload +seed=1``, 164,697 core_clk cycles (the probe
was compiled outside the repository and is not part of it).

A gated group saves, per flop and per cycle in which the gate is closed,
the flop's clock-pin energy and the leaf net's charge of its clock pin
(0.48 fF). At core_clk that is about 1.28 uW plus 0.25 uW a flop. It
pays the gate's own power, about 0.6 uW for the ICGx2 itself (scaled from
the elastic buffer's gates, 0.43 uW at 781 MHz) and 1.1 uW for its 2.2 fF
clock pin, and its enable mux leaves the register's next-state logic. We
gate a group when it has at least eight flops a gate and its enable is
high on well under half of the cycles.

Decision by unit
----------------

Figures are for all four lanes. "Now" is the flops' own power in the
release table, "saved" the estimate above, before the hold-mux cells.

============== ======================================= ====== ====== ====== ====== ==========
Unit           Group (enable)                          Flops  Duty   Now    Saved  Decision
                                                                     (mW)   (mW)
============== ======================================= ====== ====== ====== ====== ==========
Delay line     read buffer entry 0 (drop, or empty)    1,152  0.050  1.49   1.67   gated
Delay line     read buffer entry 1                     1,152  0.082  1.50   1.61   gated
Delay line     read buffer entry 2                     1,152  0.109  1.51   1.56   gated
Delay line     unpack (move)                           576    0.079  0.76   0.80   gated
Delay line     carry (carry_take)                      288    0.033  0.37   0.42   gated
Delay line     frame start (fs_take or rst)            196    0.000  0.25   0.29   gated
Delay line     read pointer (restart, move or rst)     132    0.080  0.17   0.18   gated
Delay line     gather_low                              620    0.433  0.89   0.53   not gated
Delay line     gather_high                             620    0.617  0.94   0.36   not gated
Delay line     extra (in_valid)                        620    0.735  0.96   0.24   not gated
Delay line     wp, fp (nine flops a lane each)         72     0.37,  0.10   0.09   not gated
                                                              0.03
Delay line     capture, ram_wdata, ram_addr            2,336  1      3.63   none   no enable
Registers      error_count (event or core_rst)         768    0.000  0.99   1.13   pays
Registers      snapshot registers (snapshot_load)      900    0.123  1.15   1.16   pays
Registers      shadow registers, hclk (snapshot_new)   899    0.328  0.44   0.33   pays
Registers      cfg registers, switch and alarm counts  205    0.000  0.26   0.30   pays
Monitor        crc, checked_seq, prediction,           256    0.001  0.31   0.36   pays, small
               out_tag_seq (16 flops a gate)
Monitor        stage_data                              1,056  1      1.75   none   no enable
Elastic buffer rd_entry (read_accept)                  552    0.735  0.93   0.22   not gated
Lane front end data_q                                  528    1      0.70   none   no enable
============== ======================================= ====== ====== ====== ====== ==========

The write side of the delay line does not qualify: the gather and extra
registers load on 43 to 74% of the cycles, and their enables come through
``write``, which carries the frame-start guard. The capture, SRAM input
and monitor pipeline registers load on every cycle, so a gate there would
change what they hold and is not an equivalent change. The register block
pays nearly as well as the delay line's read side (about 3 mW, almost all
of its flops' power) but is not part of this trial. The monitor's sequence and CRC registers would save about
0.36 mW with sixteen gates.

Note that the workload is mostly lanes filling before the release at
133 us. In its serving window (134.4 to 144.4 us) move is high on 74% of
the cycles and read buffer entry 2 loads on every cycle, so the same gates
save about 2.5 mW rather than 6.5 mW while a group is served.

The change
----------

Each of the seven groups of the delay line's read side now has its own
fps_clock_gate, 28 gates in all, with scan_en as the test enable, reaching
the delay line from the top level as it reaches the elastic buffer. The
registers keep their names and drop the hold terms from their next-state
logic. The frame-start and read-pointer registers have a synchronous
reset, so their gates open on rst as well. Synthesis keeps every clock
gate as instantiated, not only the elastic buffer's.

Results
-------

Release 1.0 is its eighth sign-off run (build of 63bbd31). The trial is
one run of ``make synth`` and ``make gds`` on branch gating at a4c432c,
with power from ``signoff run --only power`` on its layout (same method
as the release: activity of the workload simulated on the final netlist,
OpenSTA at TT with the extracted TT parasitics) and slack from
``signoff run --only slack,electrical``, both of which pass. Cell power
excludes the SRAMs, and the groups are sign-off's (clock network cells
as its power run lists them, the clock gates among them).

================================== ============ ============
Figure                             Release 1.0  Trial
================================== ============ ============
Synthesized cells (no macros)      63,710       61,519
Registers                          22,460       22,460
Clock gates                        48           76
Placed cells                       81,145       79,456
Cell area (um2)                    13,899.4     13,487.2
Clock tree cells                   1,192        1,371
Hold cells, tree / route / ECO     3,274 /      3,902 /
                                   4,238 /      3,999 /
                                   2,193        3,498
Hold cells, total                  9,705        11,399
Registers, power (mW)              22.66        17.40
Clock network, power (mW)          8.43         6.92
Combinational, power (mW)          6.36         6.43
Cells, power (mW)                  37.44        30.74
Delay line flops, power (mW)       12.86        7.55
WNS setup, func, flow's ECO (ps)   52.7         39.5
WNS hold, func, flow's ECO (ps)    11.9         11.8
Sign-off setup, func, SS (ps)      +52.8        +40.0
Sign-off hold, FF, both modes (ps) +12.0        +12.3
================================== ============ ============

The cells draw 6.7 mW less, close to the 6.5 mW estimated for the gated
groups. A lane's delay line now holds 1,162 of its 2,277 flops behind
gates, so 4,648 registers are newly behind gates. In the flow's shift
passes they are untimed and unrepaired, as the elastic buffer's are,
because an ICG with SE held at 1 passes no edge in the flow's timer. That
is not addressed here.

The gates cost hold cells and setup margin. Lane 0's unpack gate, for
example, hangs from a leaf buffer of the core_clk tree and drives two
buffer levels of its own, so its registers are clocked about 40 ps later
at SS than the ungated register that they feed.
The worst setup path, in the flow's ECO session and in sign-off
alike, runs from ``unpack_first`` (gated) through the parity tree into
``ev_parity_err`` (ungated). In the flow's session its launch clock
arrives at 283.6 ps and its capture clock at 243.5 ps. Setup stays above
the job's floor of +34 ps, but 12.8 ps of the release's margin is gone. The same offset makes paths from ungated into
gated registers short of hold, above all along the scan chains, and the
flow adds 1,694 hold cells, 1,305 of them at the ECO stage, whose shift
pass adds 1,346 against 200 in the release. In the final netlists the
hold cells that drive a gated register's scan input directly rise from
105 to 2,345, and those that drive its D input from 5 to 297. The clock report passes in both modes at every corner, with
core_clk at 306.2 ps of insertion and 29.2 ps of skew at SS (release
281.8 ps and 27.1 ps). These costs belong to the tree's balance around
gates rather than to the gating itself.

Checks
------

- ``make bench``: all 14 runs BENCH PASS.
- ``make signoff-bench``: lock, design, bench, coverage and mutants pass.
  Mutants: 90.0% of 30 in the whole draw by the design's bench alone and
  95.0% of 20 in control logic. The draw changed with the RTL. Survivors
  are mutant 14 (reset synchronizer, proved as before), mutant 101
  (release 1.0's mutant 102, the same in_ready_history mutation under a
  new number) and mutant 4, ``g_lane[3].u_delay_line.fs_plus2[4]`` stuck
  at 0, a new survivor on a gated register's output. It is listed, not
  mended.
- ``make equivalence``: the synthesized netlist is equivalent to the RTL.
  The same checker, with release 1.0's delay line and top level as the
  golden, also finds the trial's netlist equivalent (scan_en and test_mode
  at 0). With read buffer entry 2's enable altered, it reports 1,152
  differing points and no proof.
- ``make equivalence-placed``: equivalent.
- ``make clock-report``: pass in both modes at SS, TT and FF.
- ``make mutant-proof-delay-line`` passes and its negative case fails on
  ``outputs_agree``. The proof's copies of the delay line take the gates'
  enables onto their registers, which is what a gate does with scan_en
  low.
- The equivalence attempt on the delay-line mutant (tools/mutant_proofs.mk,
  outside CI) was run with a 120 s budget only. It elaborates and ends
  without an answer, as it did before.

Not run on the trial: the whole ``make signoff``, gate-level simulation,
``make ci`` as a whole, the four-state and scan simulations, and
``make handoff``.
