Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and it was fixed where they showed a fault.
The second table holds the cases found by a later reading of the plan and
the requirements, the third the faults that the Murphi models found in
the release and switch rules before their RTL was written, and the fourth
the faults that the testbench found in the RTL, and the fifth the
findings of a reading of the signed-off block before release. Bench runs are named by
their plusargs (``test=NAME``); the specification's testbench section
lists what each run checks.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - rx_clk0 stops (or rx0_rst_n alone) while working is selected; lockstep holds every lane, the occupancy alarm fails protection, then working fails too
     - A lane leaves service at once when its rx domain is in reset or its elastic buffer has delivered nothing for 8 core cycles; its group gets signal fail and hold-off; the alarm goes to the group of the lane holding the fewest blocks
     - bench ``switching`` (stopped rx clock and rx reset on the selected and the standby group), ``workload``
   * - DR-2
     - high
     - 650 ns at +100 ppm is 1,015.7 of 1,024 blocks; gather, deferred write, synchronizers and the aligner's round trip overflow the rest
     - The writer stops draining its elastic buffer while its next word is protected, so the buffer extends storage; the alarm comes only near elastic-buffer overflow; the skew covered is stated in the specification
     - bench ``skew`` (650 ns at +100 ppm in every gather phase, and one just beyond, which must alarm)
   * - DR-3
     - high
     - The 81.5 um upper column cannot hold four 256x128 and two 256x32 in one row
     - Lane 0's macro row stands above lane 2's, about 176 um, reaching 13 um below the inside corner; lanes 1 and 3 stand side by side in the lower half
     - floorplan check in CI (macro rows, halos, stack height) and the placed layout
   * - DR-4
     - medium
     - The number and CRC of a frame arrive 13 to 26 us after its frame start left the delay line
     - The monitor tags each frame start with a predicted number (last checked number plus one); a checked number that differs takes the lane out of service
     - Murphi ``release``; bench ``errors`` (sequence jump, CRC error on the numbered frame)
   * - DR-5
     - medium
     - rx1_rst_n alone resets the write pointer while the read pointer stays, so three stale entries are read as new; a core reset alone replays or loses the last command
     - Both ends of each elastic buffer and each handshake are held in reset while either domain is; a core reset resends the whole configuration; core-side registers give ERROR during a core reset
     - bench ``workload`` and ``reset_lengths`` (each reset alone in mid-traffic, access in the first cycle after, minimum lengths in each cycle of a crossing)
   * - DR-6
     - medium
     - A write in the first cycle after hresetn is lost behind a reset synchronizer
     - hresetn is the hclk domain's synchronous reset as it comes, timed as an AHB input
     - bench ``registers`` (write and read in the first cycle after hresetn)
   * - DR-7
     - medium
     - A forced switch inside the joining window selects lanes whose read pointers were never loaded
     - The aligner reports joined groups; a group that has not joined counts as failed and is never selected
     - Murphi ``release`` and ``pipeline`` (switch rule); bench ``switching`` (forced switch and working failure inside the joining window)
   * - DR-8
     - medium
     - An odd read offset needs two 256x32 words per cycle and halves the capacity
     - Each word is read once; a carry register holds the previous word's last block
     - bench ``capacity`` (each lane at another read offset, odd ones included)
   * - DR-9
     - medium
     - At depth 12 the plain Gray code wraps with three bits changing
     - The centred window of the reflected code, proved to change one bit per step, wrap included
     - formal ``eb_gray`` (depths 6 to 12, and the plain code at depth 12 shown to fail); Gray-bus report
   * - DR-10
     - medium
     - In shift mode six trees of unequal latency share scan_clk; rx-to-core paths miss hold
     - Every tree is built to one insertion target
     - skew and insertion report in both modes; hold at FF in shift mode (after clock tree synthesis)
   * - DR-11
     - medium
     - About 10,000 hold buffers at SRAM inputs and on shift paths were missing from the cell plan
     - The cell plan allows +50% after synthesis and the outline and EB_DEPTH follow the trial placement
     - trial placement with hold repair at FF, recorded in runs/

Second reading of the plan
--------------------------

Each case was held against the design as built. Cases R-1, R-2, R-4 and
R-5 were taken into the specification before the RTL was written, and
their bench runs pass on it; R-3 was also taken in, and its elastic-buffer
part (B-3 below) was mended once the unit bench showed it.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R-1
     - high
     - A lane that slips a block but keeps its clock, reset and numbering stays in service one block off its group, and a later switch loses a block
     - A lane under frame lock marks a frame start at its expected position of index 0 unless an overhead block of index 0 lies within two blocks before or after it, as it does on a lane that has slipped, and the aligner compares the frame-start flags of every unpacked pair of the lanes in service and one pair ahead. Lanes that disagree take their group out, which rejoins at a common number. A damaged overhead block 0 has no block 0 beside it and is marked by its position, so its group stays in service. A lane whose last expected overhead position held no good overhead block makes its group no candidate, so no group joins with its lanes out of step
     - bench: a lane of the selected group that drops a block (``errors``) or repeats one (``skew``) in the last overhead period before a frame start, a block-lock drop with a relock one block off (``slip``), both protection lanes slipping together in the frame of a damaged block 0 on working, and damaged overhead blocks 0 (sync header 00 and 11, type, index) on either group with no pause or switch (``capacity``), O code 7 with working alone (``alarm``), and the slip run's earlier cases
   * - R-2
     - medium
     - One CRC error makes the next frame start's tag repeat the last checked number, and the lane leaves service at the next check
     - The predicted number advances at every frame start, whether or not the last CRC passed; checked numbers only load and verify it
     - bench ``errors``; monitor unit bench
   * - R-3
     - medium
     - An rx reset reaches running core logic asynchronously and can split the lockstep
     - Each reset reaches another domain only through a two-flop synchronizer for assertion and release; an rx reset stops writes at once and clears the rx pointers only once the core side is in reset
     - bench ``workload`` and ``reset_lengths``
   * - R-4
     - medium
     - A full delay line stops draining its elastic buffer, which then delivers nothing and the healthy early lane is declared dead
     - The lane-dead flag watches the synchronized write pointer, which keeps moving while the writer stalls
     - bench ``skew`` (the early working lane at a full delay line stays in service)
   * - R-5
     - medium
     - After hresetn alone the register file shows no lockout while the core keeps it
     - After either reset the whole configuration and command are sent to the core; after hresetn the defaults take effect, and software must write the configuration again
     - bench ``workload`` (hresetn alone: defaults reach the core)

Faults found by the models
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M-1
     - high
     - A group passes its frame start, leaves service and becomes eligible again at once; it is released again from the same frame start and repeats blocks already delivered
     - A frame start is used once: unpacking it clears the lane's frame-start register
     - Murphi ``release``; bench ``switching``
   * - M-2
     - medium
     - After one capacity alarm, an alarm that re-arms later than the first cycle without a near-full lane misses another lane that fills, which then overflows
     - The alarm re-arms in the first cycle in which no lane is near full; one alarm serves all lanes, because arming each lane apart let the second lane of the surviving group fail it one cycle after the first alarm
     - Murphi ``release``; bench ``skew``
   * - M-3
     - medium
     - With no group running, two candidate groups hold different frame starts; the older one is protected for ever and its lane overflows
     - The older frame start is dropped, and the groups meet at the next common number
     - Murphi ``release``

Faults found by the testbench
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B-1
     - high
     - A release with protection 700 ns late (beyond the covered skew) lost both groups: the near-full flag of the working lanes fell and rose while they drained, and a second alarm hit working
     - The near-full flag falls only when the elastic buffer is empty, so one episode gives one alarm; the level leaves nine entries for the reaction, which makes EB_DEPTH 12
     - bench ``alarm`` (two seeds); run record *Capacity alarm at release*
   * - B-2
     - medium
     - After working left, protection was released at the frame start that working had already delivered, so eight blocks were repeated on the output
     - The aligner keeps the number of the last frame start read past after every group has left, and clears a candidate holding it
     - bench ``alarm``
   * - B-3
     - medium
     - An rx reset alone cleared the rx pointers two core cycles before the core side saw the reset, and the core read one or two stale entries as new
     - An rx reset stops the writes at once; the rx pointers are cleared only once the core side is in reset too, seen through a synchronizer
     - elastic-buffer unit bench; bench ``workload`` and ``reset_lengths``
   * - B-4
     - low
     - Protection selected for a working degrade, then protection degraded too; both degrades cleared in one core cycle (``SD_ENABLE`` written to 0) and the selector returned to working at once, without the wait-to-restore time. A mutant of that condition survived the sign-off mutant check, which showed the case untested
     - The working group's degrade stays a cause for the wait to restore while protection is degraded as well
     - bench ``switching``

Findings before release
-----------------------

A reading of the signed-off block for hand-off to the chip found the
cases below. Each was shown with a test or a run before it was fixed, and
the run records give the figures.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H-1
     - high
     - The notch pins (``dmx0_*``, ``dmx1_*``, ``core_clk``, ``core_rst_n``) stopped 0.1 um inside the notch edges, under the abstract's blockage. A top-level trial with a stand-in cell at each of the 947 signal pins gave 816 shorts at the 272 notch pins, and OpenROAD's router found no access point for ``core_clk``
     - The pins end on the edge. The block's own router took the notch blockage for metal of no net touching each pin, so the floorplan cuts that blockage back by 0.072 um (the spacing to wide metal) around each pin end on M4 and M5. Block route and trial both give 0 markers and 0 open nets
     - ``make top-trial`` (west, south and notch edges) and ``top-trial-negative``; floorplan check item ``pin_edges``; run record *Notch pins at the top level*
   * - H-2
     - medium
     - ``hresetn`` had a 1200 ps max delay from the port and no hold check, so its short paths into hclk registers were never checked for hold. At FF on the signed-off layout a min-delay report from the port found no paths
     - ``hresetn`` is timed as the bus input it is, 0 to 1.2 ns from the mean arrival of ``hclk`` with its hold checked at every corner. Only its crossing into the core side's synchronizer keeps a bound of one bus period with no hold check. Sign-off reads 32.6 ps of hold on its paths at FF (func) and 28.7 ps (shift)
     - sign-off slack, crossings, constrained and sdc; run record *Timing closure run*
   * - H-3
     - medium
     - The floorplan derived the outline from each netlist's cell area, so a later netlist could move the outline, the pins and the SRAMs
     - The frozen box and notch are numbers in the floorplan. It reports the utilization of the L (49.8% at the frozen netlist) and stops above a ceiling of 52%, the utilization the outline was sized for
     - ``make floorplan-negative`` (a netlist grown to 53.1% must stop); specification, Floorplan
   * - H-4
     - low
     - The landing check listed the team's synthesis, place and route, simulation and equivalence tools by name among the commands that must be on the path. Everything else that names them stands in tools/, so a change of tools would have meant editing the landing check too
     - The presence check of those four tools is ``make tools-check`` in the tools' make include, and the landing check calls it before anything else. The landing check itself now names only the open tools and sign-off
     - landing check (``make tools-check`` first); with the path cut to the system folders, ``make tools-check`` reports all four tools missing and exits non-zero
   * - H-5
     - medium
     - The constraints set no clock slew limit, and only the slew at typical was recorded. Measured at every clock tree pin, the signed-off layout reached 65.9 ps at SS on one leaf that carried both 256x128 SRAMs of lane 0
     - A limit of 65 ps at SS, derived from the SS clock-pin tables of the register types in use (less than 15 ps growth of clock-to-output and hold), is set in both modes. Each SRAM hangs on a leaf of its own, and a buffer stands beside each clock pin. Worst pin 53.1 ps at SS
     - ``make clock-slew`` (both modes, SS, TT and FF, in ``make signoff``) and ``make clock-slew-negative``
   * - H-6a
     - medium
     - With the protection lanes 660 ns early, the capacity alarm took working out just after both groups were released, before the first advance. Protection's first pair reached the output registers before the select copies followed the leave, and the output began at block 327378, two blocks after the frame start
     - The aligner holds the first advance one more cycle when a released group leaves before it. The specification states the outputs for each order in which an alarm can meet a release
     - bench ``test=release_alarm`` (fails on the earlier aligner)
   * - H-6b
     - medium
     - The block covered 650.8 to 652.0 ns of skew against the required 650 ns. About 30 blocks go to latency, 22 of them on the late lane's path from its pins to the first advance
     - The frame-start register is loaded with its word's write and the restart cycle fetches, two core cycles less. The covered skew is now 651.4 to 652.6 ns. The rest of the latency sits on the early lane's reaction, and the derivation in the specification says which stages stay and why
     - ``make -C tb covered-sweep`` (12 seeds); ``make -C tb covered`` at 660 ns still fails and stays listed as pending
   * - H-7
     - medium
     - Three mutants survived the sign-off mutant check: 14 (lane 0's rx reset synchronizer releases one edge early), 16 (lane 1's multiframe flag inverted) and 102 (lane 1's delay-line ``in_ready_history`` loses its reset)
     - 16: a run that needs multiframe lock on lane 1 with the two OMF changes an odd number of core cycles apart. 14: proved equal, by equivalence under reset, to the original with the port reset released one edge earlier, which the specification allows. 102: proved equal to the original under every core reset of at least the 20 ns minimum, by k-induction
     - bench ``test=multiframe_lock`` (sign-off extra bench; the sign-off mutant check reports 16 caught); ``make mutant-proofs`` and ``mutant-proofs-negative``
   * - H-8
     - medium
     - The flow's extraction read the shortest paths 5 to 11 ps worse than sign-off's (hold at FF in shift mode -3.0 ps by the flow, +8.2 ps by sign-off), so hold repair worked on other paths than sign-off sees. The router's own extraction ignores the cut resistances and reads about 13% more capacitance
     - Routed DEFs are extracted as sign-off extracts them (the kit's rules and cut resistances, one SPEF read into each corner), and an ECO stage on the routed database repairs hold in both modes to 5 ps on that extraction. The flow then read 72.5 ps of setup and 11.7 ps of hold where sign-off read 72.6 and 11.8 ps
     - sign-off slack; flow report of the ECO stage; run record *Timing closure run*
   * - H-9
     - medium
     - The hand-off views were written but not read back. A check of each view found the shift-mode SDC written into a mode that is never timed, so none of its 1,882 port budgets counted from a register and the worst port hold read -203 ps
     - ``make handoff`` reads every view back in a fresh session and fails where one is wrong: GDS checksum, abstract size and pin edges, SPEF annotation, each timing model against the flat block at its corner (2 ps bound), each mode's SDC. The shift SDC is written after ``set_mode shift``
     - ``make handoff``, ``make handoff-check-negative``; run record *Hand-off checks*

Area and power recovery
-----------------------

A reading of release 1.0 for its area and power found the cases below.
Each was measured on the release layout before it was changed, and each
fix was judged in both modes through the ECO stage. The figures before
come from the census of the release build (run record *Where the cells
and the power go*), those after from the integration build of release
1.1 at commit c9ec0c1, whose sign-off slack, electrical, power, clock and
IR checks passed (run record *Where the cells and the power go*, release
1.1 column).

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R-1
     - medium
     - The flow's shift passes held ``scan_en`` at 1 on its port, and so the test enable of every clock gate. The gate's rising clock arc has no condition beside a falling arc for "ENA + !ENA * SE", and OpenROAD's timer drops the unconditioned arc once that condition holds: on the release layout it found 6,624 unconstrained endpoints behind the 48 gates in shift mode, which sign-off times. The place-and-route tool's own timer kept the arc, so the release's repairs did see those registers
     - The flow holds ``scan_en`` at 1 on the scan flops' SE pins in shift mode and leaves the gates' test pin free. The flow check asks that every register clock pin takes a rising edge in each mode
     - ``make check-flow`` (both modes) and ``check-flow-negative`` (scan_en on the port again: 14,333 of 22,472 registers refused on the gated netlist); run record *Clock gates in shift mode, and hold repair by stage*
   * - R-2
     - medium
     - Asked for a margin, hold repair also padded ends that already met it. The ECO stage added 1,993 cells in functional mode for one end 0.14 ps short of 5 ps, and the routing stage's shift pass 2,027 cells with its worst end at +6.7 ps against 8 ps. The functional passes freed ``scan_en`` and padded the scan inputs that the shift passes repair again
     - The routing and ECO stages repair only the ends that their view shows short (the margin goes on the clocks' hold uncertainty for the repair). Functional passes hold ``scan_en`` at 0, since the scan inputs' hold arc has no condition and they are timed there all the same. Each stage reports hold and cells per mode and ``scan_en`` setting
     - flow reports of the three stages; specification, Hold margins
   * - R-3
     - high
     - 5,071 hold cells padded scan inputs, half of all hold cells. The row snake stitched neighbours on different leaves at about half the links, and the placer puts the same bit of the 48 entry banks side by side, each bank behind its own clock gate
     - The chains are reordered down the clock tree after it is built, leaf by leaf, with the same registers, ends, ports and lengths. Links between leaves fell from about 10,450 to 1,206 and scan-input hold cells to 66
     - ``make sim-scan``, ``check-flow`` and ``check-floorplan`` on the reordered chains; run record *Scan chain order run*
   * - R-4
     - medium
     - 3,315 hold cells sat in the cones that end at SRAM inputs, whose typical-only view asks 50 ps of hold, with the SRAMs clocked with the registers beside them
     - Each SRAM clock pin has a BUFx16f of its own fed from the tree net two levels above its leaf, about 41 ps earlier at SS and 24 ps at FF, within the 80 ps skew limit at every corner. The rest is covered by delay cells
     - ``make clock-report`` (skew and insertion, both modes, three corners); run record *SRAM hold and delay cells*; specification, SRAM hold
   * - R-5
     - low
     - The flow's don't-use list, the platform's, barred the kit's delay cells HB1xp67 to HB4xp67 with every other ``xp`` cell
     - Each stage frees the four delay cells for its hold repair only. At FF they give 1.5 to 2 times a BUFx2's delay for their area, and the router reached every pin with 0 DRC markers
     - run record *SRAM hold and delay cells*; specification, Delay cells
   * - R-6
     - low
     - The tree's leaves were BUFx6f, and most of the tree's 8.4 mW is in its leaves. No tree pin came within 11.9 ps of the slew limit
     - BUFx4f leaves of up to 64 registers within 100 um, with the slew loop moving any slow leaf up. Tree power 8.03 mW against 8.41 mW from the same placement
     - ``make clock-slew`` and ``clock-report``; run record *Local skew and the tree's buffers*
   * - R-7
     - high
     - Outside the elastic buffers no register was behind a clock gate, yet the register clock pins drew 19.9 mW of the cells' 37.4 mW. 3,120 of the register block's 3,127 registers never changed on the workload, and the delay line's read buffer, unpack, carry, frame-start and read-pointer registers loaded on 0 to 11% of its cycles
     - 104 gates in the register block and seven a lane in the delay line, each opened by its word's own load enable (and by reset where the word has one), test enable on ``scan_en``. The gather and extra registers, which load on half or more of the cycles, stay on the free clock. The cells' power fell to 26.5 mW
     - locked bench, ``make equivalence`` and ``equivalence-placed``, sign-off's mutant check; ``make mutant-proofs``; run records *Register block clock gating* and *Clock gating of held registers*
   * - R-8
     - medium
     - On the gated layout an inverter of the scan enable tree, INVx1 with 22 scan flops behind it since placement, reached 429 ps at SS on the routed wires against the 320 ps limit. The tree stage repairs slew on placement estimates only
     - The routing stage repairs slew on the global routes with ``scan_en`` free and a 10% margin (14 cells)
     - sign-off electrical
   * - R-9
     - low
     - The hand-off models and OpenSTA differed by up to 17 ps on the AHB-Lite output ports, on cells with state-dependent arcs (OA332x1, AO32x1)
     - Both timers take the same arc, the worst over the conditions, since no condition holds on that path. The difference is the place-and-route tool's delay for inputs on one net that switch together; cell simulation puts the truth between the two timers, and the models stay as written. The integration notes say so
     - ``make handoff-check``; ``make handoff-check-open-timer`` (outside make handoff, fails at 17 ps as listed); run record *Hand-off checks*
   * - R-10
     - medium
     - The gated RTL gives sign-off's mutant check a new draw, with three survivors that the released bench does not catch: 4 (a delay-line ``fs_plus2`` bit stuck at 0), 7 (a shadow gate's test enable stuck at 1) and 108 (an aligner select stuck at 0)
     - None in this job: the bench stays as released. The check passes (27 of 30 and 18 of 20; 26 of 30 by the design's own bench, against 85%), and the survivors are listed as pending. After the release the bench gained a CRC error on lane 1 alone, bounds on both fields of ``SKEW``, and a release of protection alone with working back late, and the check caught all three (28 of 30 by the design's own bench, 19 of 20)
     - bench ``slip`` and ``late_working``; run record *Bench cases for the mutant survivors*

Freeze command as an ECO
------------------------

One reading of the release 1.2 plan against the requirements, the
released RTL and flow and the sign-off command's notes on ECOs, before
the job began, found cases ER-1 to ER-4. Case ER-5 was found while the
ECO was made. Each changed the plan or the documents as below.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ER-1
     - high
     - Revertive, working selected, ``COMMAND`` 5. Working fails and recovers while frozen. The plan showed the request and the wait to restore as without Freeze, which needs a shadow selection on protection and a running wait to restore. Lifting Freeze a minute later would then move healthy traffic to protection and back four minutes later, two switches made only by the command, and the shadow register is a new flop that the frozen clock tree refuses
     - The hold-off filters and the conditions run as without Freeze, and the request in force and the wait to restore follow the selection actually held, as the selector computes them. Freeze is one term of the decision register's load and adds no register (interface specification, Freeze)
     - a fail and recovery while frozen on each group in the patched bench's switching run (run record *Freeze cases of the bench*); ``[frozen] clock_tree`` at the ECO level
   * - ER-2
     - medium
     - The plan added a Freeze run to a bench list that already holds the twelve runs sign-off allows, and asked the survivors' cases to keep within 40 s, which the twelve runs already exceed (63 to 88 s). A thirteenth run fails sign-off's design check at every landing
     - The survivors' and the Freeze cases join existing runs (slip, late_working; switching, reset_lengths, registers), the list keeps twelve runs, and each run's time is given before and after
     - sign-off's design and bench checks at both levels; run records *Bench cases for the mutant survivors* and *Freeze cases of the bench*
   * - ER-3
     - high
     - The plan repaired timing after the ECO's detailed routing and then wrote the GDS. A buffer or resize from that repair has pins without wires, so sign-off's routing check finds opens and LVS fails, and the only extraction at that point is release 1.1's, without the rerouted nets
     - Edits and repair in one incremental round before detailed routing, as the release's ECO stage orders it; then extraction of the routed ECO layout and a second timing, with a second round before fill at any end that misses
     - ``flow/functional_eco.tcl`` and ``flow/functional_eco_timing.tcl``; sign-off's routing, LVS and slack at the ECO level; run record *ECO 1*
   * - ER-4
     - medium
     - Goals of twice the cone's estimate on ``cells_added`` and ``nets_rerouted``. The cone is a few cells and about five nets, while the router also moves neighbours and clock trunks, and hold repair adds cells outside the cone. A correct ECO would fail its own goals
     - The bounds come from a trial ECO run (7 cells added, 5 removed, 31 nets rerouted) with a stated margin: 20 repair cells, 5 more dead cells, twice the rerouted nets
     - sign-off's frozen figures and goals at the ECO level, trial and release runs (run record *ECO 1*)
   * - ER-5
     - low
     - The plan and the specification placed the selector and its decision register at the notch's inside corner, and the ECO plan read that corner's congestion for the patch. In release 1.1 the placer kept the selector beside the register block on the south edge (mean of its registers at 149, 56 um), about 130 um from the corner
     - The specification's floorplan and selector sections give the placed locations beside the plan. The ECO reads the track usage both at the inside corner and beside the decision register before placing (``make eco-room``), and places the patch beside the registers it feeds
     - ``make eco-room``; run record *ECO 1*

Bench for the faster speed grade
--------------------------------

The next speed grade runs core_clk at 0.8 ns (1.25 GHz) on the same
outline and pins, with the bench locked as this job leaves it. One reading
of the plan for the bench job and the speed grade against the
requirements, the released bench, constraints and specification, and the
sign-off command's notes, before either job began, found cases SR-1 to
SR-5. SR-3 (the path table at 0.8 ns) and SR-4 (the clock slew limit at
0.8 ns) concern the layout and belong to the speed grade. The three below
are the bench's.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - high
     - The released bench keeps 941,180 fs for any ``+period_ns`` outside 0.9 to 1.0 ns, so sign-off's bench at 0.8 ns would clock the core at the old period, its design check would fail, and a locked bench cannot be mended. The missing Freeze cases would stay missing
     - The bench takes any core period from 0.75 to 1.0 ns and ends with BENCH FAIL without one or outside it. Every figure that follows the core period is computed from it, and release_alarm's skew follows the period. The three Freeze cases join the switching and registers runs
     - ``make signoff-bench-speed`` (sign-off's design and bench checks on the patched RTL at 0.8 ns, 20 of 20) until release 2.0, whose design.json gives 0.8 ns to ``make signoff-bench``; ``make -C tb period-negative``, both in CI; run records *Bench at any core period* and *Freeze cases of the bench*
   * - SR-2
     - medium
     - ``make -C tb covered-sweep`` passes no period and counts any run without BENCH PASS as an alarm. Once a missing period fails the bench, every probe reads as an alarm at 648 ns, a false miss of the 650 ns requirement. At 0.8 ns the skew covered lies near the top of the 648 to 656 ns range, where a clean end would print as an alarm
     - One ``PERIOD_NS`` in tb/Makefile, from design.json and overridable, passed to every target that runs the simulator. The search tells a capacity alarm from any other failure by the ``ALARMS`` line of the covered-skew run, needs a clean low end and an alarmed high end, and searches 648 to 664 ns
     - ``make -C tb covered-sweep`` at 0.94118 ns (651.4 to 652.6 ns), 0.8 ns (654.0 to 654.8 ns, and 654.8 ns from release 2.0.2) and 1.0 ns (650.5 to 651.2 ns); ``make -C tb covered-sweep-negative`` in CI
   * - SR-5
     - medium
     - The patched switching run took about 1,560 s a start on the ECO's netlist at 0.94118 ns and needed patience 4, which lives in the ECO level's configuration. The speed grade drops that configuration and keeps patience 2, while 18% more core edges and the new Freeze cases lengthen the netlist runs, so gatesim would time out
     - The switching and registers runs were timed on the ECO's final netlist at 0.8 ns: about 2,050 s each on a shared machine (1,729 and 1,690 s of CPU time). The speed grade's netlist runs need patience 6 (3,600 s), for the speed grade to set in its own configuration with that reason
     - run record *Bench at any core period*, section Run time

The 1.25 GHz speed grade
------------------------

Cases SR-3 and SR-4 were found by the reading of the plan before the bench
job began (above). The others were found while release 2.0 was made, by
reading the reports of its first layouts and the specification against
the new clock. Their runs are in the run record *Speed push to 0.8 ns*.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-3
     - high
     - Release 1.1's routed layout, timed at 0.8 ns, misses setup by up to 80.5 ps on 27 core_clk ends (delay line room_q, register block error_count, elastic buffer near_full and more), with 5,812 ends within 200 ps. RTL pipelining would move the cycle counts that the locked bench and the demux see
     - Each class's worst path read first: 18 to 22 levels of logic with 600 to 700 ps of cell delay and little wire, built by a synthesis aimed at 941 ps. Synthesis at the new period restructures them (room_q 16 levels, 552 ps) and every class meets with room, so the RTL and its cycle counts stay as they are
     - ``make path-classes`` on both layouts; sign-off's slack check; ``make -C tb latency`` and ``release-boundary``
   * - SR-4
     - medium
     - The 65 ps clock slew limit holds each growth of clock-to-output and hold under 15 ps, about half of 28.2 ps. At 0.8 ns half the setup uncertainty is 12 ps, and at 65 ps the RVT scan flop grows 13.6 ps in clock-to-output and 14.2 ps in its scan-enable hold
     - The limit derived again from the SS tables at 12 ps: 55 ps, in both modes' constraints; the tree stage's slew target moves from 60 to 50 ps to keep its 5 ps of room for the extraction
     - ``make clock-slew-limit`` (and its negative) in CI; ``make clock-slew`` in make signoff
   * - SR-6
     - medium
     - ``TICK`` resets to 1,062,499, a 1 ms tick at 1.0625 GHz. At 1.25 GHz the tick is 0.85 ms, so every hold-off and wait to restore runs 15% short until software writes ``TICK``, and the reset wait to restore of 300,000 ticks lasts 255 s. The model is locked, so the reset value cannot follow
     - The interface specification gives ``TICK`` = 1,249,999 for 1 ms at 1.25 GHz beside what the reset value gives, and the integration notes ask the chip's software to write it after power-up and after every ``hresetn``
     - interface specification, Registers; integration notes, Release 2.0
   * - SR-7
     - medium
     - The tree stage padded each rx and hclk tree to the core tree's mean until a tree was less than 8 ps short, which could end past the mean, and no stage held the latest pin to the 350 ps limit before routing. Release 1.1's rx_clk0 ended 9.4 ps over its target and its latest pin at 336.4 ps
     - The padding ends at the string whose mean is nearest the target, taking out a buffer that overshoots by more than the tree was short, and the stage stops (FLW-0065) when the latest pin of core_clk or an rx tree exceeds 350 ps, writing each against the 325 ps aim
     - the tree stage's report, ``FLOW_INSERTION_LIMIT=320`` in a trial, ``make clock-report``
   * - SR-8
     - medium
     - The hand-off models and OpenSTA part on cells with two inputs on one net (16.42 ps on ``haddr[6]`` in release 1.1). At 0.8 ns synthesis made 8,033 such cells, nearly all complex AND-OR and OR-AND gates with inputs tied to stand in for a smaller function
     - Synthesis bars the eleven families of complex gates whose inputs it ties (tools README); no cell keeps two inputs on one net
     - ``make tied-inputs`` in CI and in make signoff, with its negative; ``make handoff-check-open-timer``
   * - SR-9
     - medium
     - The chip's top takes the block in release 1.2's slots, but no check compared a new abstract with the released one; the last comparison was the ECO's byte compare with release 1.1
     - The hand-off check compares the abstract's outline, every pin shape and the pin order of each edge with a table of release 1.2's abstract
     - ``make handoff-check`` and ``handoff-check-negative``
   * - SR-10
     - low
     - The release_alarm run's skew lies 0.25 ns above its boundary at 0.8 ns, so an RTL change of one cycle between the latest frame start and the release or the first advance would move the case to the other side without a failing RTL test
     - No RTL change of this release touches those counts. The boundary is measured on every landing
     - ``make -C tb release-boundary`` and ``release-boundary-negative`` in CI
