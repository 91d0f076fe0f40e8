Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and it was fixed where they showed a fault.
The second table holds the cases found by a later reading of the plan and
the requirements, and the third the faults that the Murphi models found
in the release and switch rules before their RTL was written. Bench runs
are named by their plusargs (``test=NAME``); the runs and what each
checks are listed in the testbench section of the specification.

Review of the plan
------------------

===== ======== ================================================= ======================================================== ===================================================
ID    Severity Failing case                                      Fix                                                      Covered by
===== ======== ================================================= ======================================================== ===================================================
DR-1  high     rx_clk0 stops (or rx0_rst_n alone) while working  A lane leaves service at once when its rx domain is in   bench ``switching`` (stopped rx clock and rx reset on
               is selected; lockstep holds every lane, the        reset or its elastic buffer has delivered nothing for 8  the selected and the standby group), ``resets``
               occupancy alarm fails protection, then working     core cycles; its group gets signal fail and hold-off;
               fails too                                          the alarm goes to the group of the lane holding the
                                                                  fewest blocks
DR-2  high     650 ns at +100 ppm is 1,015.7 of 1,024 blocks;     The writer stops draining its elastic buffer while its   bench ``skew`` (650 ns at +100 ppm in every gather
               gather, deferred write, synchronizers and the      next word is protected, so the buffer extends storage;   phase, and one just beyond, which must alarm)
               aligner's round trip overflow the rest             the alarm comes only near elastic-buffer overflow; the
                                                                  skew covered is stated in the specification
DR-3  high     The 81.5 um upper column cannot hold four 256x128  Lane 0's macro row stands above lane 2's, about 176 um,  floorplan check in CI (macro rows, halos, stack
               and two 256x32 in one row                          reaching 13 um below the inside corner; lanes 1 and 3    height) and the placed layout
                                                                  stand side by side in the lower half
DR-4  medium   The number and CRC of a frame arrive 13 to 26 us   The monitor tags each frame start with a predicted       Murphi ``release``; bench ``errors`` (sequence jump,
               after its frame start left the delay line          number (last checked number plus one); a checked number  CRC error on the numbered frame)
                                                                  that differs takes the lane out of service
DR-5  medium   rx1_rst_n alone resets the write pointer while the Both ends of each elastic buffer and each handshake are  bench ``resets`` and ``reset_lengths`` (each reset
               read pointer stays, so three stale entries are     held in reset while either domain is; a core reset       alone in mid-traffic, access in the first cycle
               read as new; a core reset alone replays or loses   resends the whole configuration; core-side registers     after, minimum lengths in each cycle of a crossing)
               the last command                                   give ERROR during a core reset
DR-6  medium   A write in the first cycle after hresetn is lost   hresetn is the hclk domain's synchronous reset as it     bench ``registers`` (write and read in the first
               behind a reset synchronizer                        comes, timed as an AHB input                             cycle after hresetn)
DR-7  medium   A forced switch inside the joining window selects  The aligner reports joined groups; a group that has not  Murphi ``release`` and ``pipeline`` (switch rule);
               lanes whose read pointers were never loaded        joined counts as failed and is never selected            bench ``switching`` (forced switch and working
                                                                                                                           failure inside the joining window)
DR-8  medium   An odd read offset needs two 256x32 words per      Each word is read once; a carry register holds the       bench ``capacity`` (each lane at another read offset,
               cycle and halves the capacity                      previous word's last block                               odd ones included)
DR-9  medium   At depth 12 the plain Gray code wraps with three   The centred window of the reflected code, proved to      formal ``eb_gray`` (depths 6 to 12, and the plain
               bits changing                                      change one bit per step, wrap included                   code at depth 12 shown to fail); Gray-bus report
DR-10 medium   In shift mode six trees of unequal latency share   Every tree is built to one insertion target              skew and insertion report in both modes; hold at FF
               scan_clk; rx-to-core paths miss hold                                                                        in shift mode (after clock tree synthesis)
DR-11 medium   About 10,000 hold buffers at SRAM inputs and on    The cell plan allows +50% after synthesis and the        trial placement with hold repair at FF, recorded in
               shift paths were missing from the cell plan        outline and EB_DEPTH follow the trial placement          runs/
===== ======== ================================================= ======================================================== ===================================================

Second reading of the plan
--------------------------

===== ======== ================================================= ======================================================== ===================================================
Case  Severity Failing case                                      Fix                                                      Covered by
===== ======== ================================================= ======================================================== ===================================================
R-1   high     A lane that slips a block but keeps its clock,    The aligner compares the frame-start flags of every      bench ``slip``
               reset and numbering stays in service one block    unpacked pair of the lanes in service; lanes that
               off its group, and a later switch loses a block   disagree take their group out, which rejoins at a
                                                                  common number; loss of frame lock also removes a lane
R-2   medium   One CRC error makes the next frame start's tag    The predicted number advances at every frame start,      bench ``errors``; monitor unit bench
               repeat the last checked number, and the lane      whether or not the last CRC passed; checked numbers
               leaves service at the next check                  only load and verify it
R-3   medium   An rx reset reaches running core logic            Each reset reaches another domain only through a         bench ``resets`` and ``reset_lengths``
               asynchronously and can split the lockstep         two-flop synchronizer for assertion and release; an rx
                                                                  reset stops writes at once and clears the rx pointers
                                                                  only once the core side is in reset
R-4   medium   A full delay line stops draining its elastic      The lane-dead flag watches the synchronized write        bench ``skew`` (the early working lane at a full
               buffer, which then delivers nothing and the       pointer, which keeps moving while the writer stalls      delay line stays in service)
               healthy early lane is declared dead
R-5   medium   After hresetn alone the register file shows no    After either reset the whole configuration and command   bench ``resets`` (hresetn alone: defaults reach the
               lockout while the core keeps it                   are sent to the core; after hresetn the defaults take    core)
                                                                  effect, and software must write the configuration again
===== ======== ================================================= ======================================================== ===================================================

Faults found by the models
--------------------------

===== ======== ================================================= ======================================================== ===================================================
Case  Severity Failing case                                      Fix                                                      Covered by
===== ======== ================================================= ======================================================== ===================================================
M-1   high     A group passes its frame start, leaves service    A frame start is used once: unpacking it clears the      Murphi ``release``; bench ``switching``
               and becomes eligible again at once; it is         lane's frame-start register
               released again from the same frame start and
               repeats blocks already delivered
M-2   medium   After one capacity alarm, an alarm that re-arms   The alarm re-arms in the first cycle in which no lane is Murphi ``release``; bench ``skew``
               later than the first cycle without a near-full    near full; one alarm serves all lanes, because arming
               lane misses another lane that fills, which then   each lane apart let the second lane of the surviving
               overflows                                         group fail it one cycle after the first alarm
M-3   medium   With no group running, two candidate groups hold  The older frame start is dropped, and the groups meet    Murphi ``release``
               different frame starts; the older one is          at the next common number
               protected for ever and its lane overflows
===== ======== ================================================= ======================================================== ===================================================
