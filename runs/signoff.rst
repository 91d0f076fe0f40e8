Whole sign-off runs
===================

``signoff run signoff/tuff_fps.toml`` was run whole on the routed layout
at ``EB_DEPTH`` = 12, in both modes (func and shift) at SS, TT and FF.

First run
---------

Commit aa350f9 with the layout of the flow run of 02:22, about 48 minutes.
The verdict was SIGNOFF FAIL: 19 checks passed, 10 failed. Excerpts::

  FAIL  structure    5 of 6 items passed
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 9745 crossings with no [[crossing]] entry
  FAIL  equiv        4 of 6 items passed
          fail outputs: 16 of 321 outputs differ from the synthesised netlist: scan_out[0], ...
  FAIL  gatesim      20 of 22 items passed
          fail synth/test=registers,seed=5: fails from seed1, ones: BENCH FAIL HDR_ERRORS of lane 0 is 15, expected 4
  FAIL  mutants      1 of 2 items passed
          fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
  FAIL  exceptions   2 of 3 items passed
          fail paths: 2 of 20 exceptions match no path in any mode: set_false_path at constraints/tuff_fps_func.sdc:155, ...
  FAIL  constrained  17 of 19 items passed
          fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
  FAIL  clocks       23 of 25 items passed
          fail slew/func/TT: 94.597 ps (at most 60), g_lane[0].u_delay_line.ram_wdata_low[125]$_DFF_P_/CLK; 37 of 22574 pins over
  PASS  slack        45 of 45 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  ERROR record       0 of 1 items passed

Figures: setup slack 99.2 ps at SS, hold slack 8.9 ps at FF (both modes),
clock skew 74.7 ps, port skew 53.2 ps, power 101.8 mW on the workload,
static IR drop 1.71% (12.0 mV) fed at the M9 pins, 79,509 placed cells,
no router or DRC violation, 63,240 stock DRC markers in 16 rules that
stock blocks break too.

What followed each failure:

================ =================================================================== =========
Check            Cause and fix                                                       Commit
================ =================================================================== =========
structure        htrans[0] is unread by design (NONSEQ and SEQ alike); allowed with  d6a87b4
                 its reason
crossings        no entries yet; every crossing listed with scheme and reason         d6a87b4
equiv, rtl       scan inserted after synthesis was not declared; [[inserted]] added   d6a87b4
gatesim          the bench started lane 0's clock after its reset had ended, so the   788b7be
                 rx side began from a random state; the interface specification now
                 counts reset lengths with the clocks running and the bench follows
mutants          five survivors got better tests (a twelfth run, tighter checks)      f22ff16
exceptions,      false paths on the scan ports matched nothing with scan_en held at   caa7843
constrained      0; the scan ports now count from their chain's clock
clocks           an SRAM clock pin (25 fF) slowed its leaf; those leaves get the      f7bde9f
                 strongest buffer
record           no runs/signoff.csv yet; the next run records it                     this file
================ =================================================================== =========

Second run
----------

Commit 788b7be's RTL and configuration, on the layout of the flow run of
03:17 (after the clock-leaf and scan-port fixes), about 66 minutes, with
``--record``. The verdict was SIGNOFF FAIL with 27 checks passed and one
failed::

  PASS  structure    7 of 7 items passed
  PASS  crossings    10 of 10 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  clocks       25 of 25 items passed
  PASS  slack        45 of 45 items passed
  FAIL  sdc          23 of 25 items passed
          fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns
  N/A   record       20 figures were written to runs/signoff.csv, not compared

Figures: setup slack 64.0 ps at SS, hold slack 6.3 ps at FF, power 101.5
mW, 18 exceptions over 5,832 endpoints. The rtl check rests 8 of 69,311
compare points (the monitor's CRC partial sums) on 20,000 random cycles.
The mutants check caught enough in both draws; the survivors left are a
wait-to-restore case that the specification does not settle, a reset
synchronizer stage released one edge early, the multiframe logic that
needs 16 frames, and a reset of a register that a legal reset length
always clears.

The sdc failure was mended by a nominal 100 ps budget on the scan ports
in functional mode, in the constraints and the configuration alike
(commit after 788b7be). That changed the flow's input, so the layout was
built again from the committed files; the layout, logic and timing checks
were run again on it (third run, below). The flow is not bit-exact from
run to run: the rebuilt layout has 77,930 placed cells against 79,509.

Third run
---------

The rebuilt layout (77,930 placed cells) of the committed constraints
and flow, with ``--record`` and every check but the function group
(lock, design, bench, coverage, gatesim and mutants), about 32 minutes.
All 21 checks passed::

  PASS  size, structure, equiv, rtl, crossings, placement, macros, grid
  PASS  routing, power, ir, drc, lvs, corners, parasitics, electrical
  PASS  slack        45 of 45 items passed
  PASS  clocks       25 of 25 items passed
  PASS  sdc          25 of 25 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  SIGNOFF PARTIAL tuff_fps (not signed off): 21 passed

Figures: setup slack 63.6 ps at SS (func) and 5,797 ps (shift), hold
slack 3.8 ps (func) and 6.9 ps (shift) at FF, clock skew 35.1 ps, clock
latency 234 ps, clock slew at TT 47.9 ps, port skew 16.4 ps, power 101.6
mW, IR drop 1.76% (12.3 mV), no router or DRC violation. The function
checks passed in a run of their own on the same RTL and bench
(``--only lock,design,bench,coverage,gatesim,mutants``): bench 20 of 20,
coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2. No single whole run
has passed yet, so the block is not signed off; the next ``make signoff``
is that run.
