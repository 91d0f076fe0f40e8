Tuff-FPS interface specification
================================

This document gives what is seen at the ports and registers of
``tuff_fps``, fully enough to verify the block from it. How the block does
it is in the specification.

Ports
-----

============================ ===== ======== ===========================================================
Port                         Dir   Clock    Function
============================ ===== ======== ===========================================================
``rx_clkN`` (N = 0 to 3)     in             recovered clock of lane N, 781.25 MHz +/- 100 ppm
``rxN_rst_n``                in    async    reset of lane N's rx domain, active low
``rxN_data[131:0]``          in    rx_clkN  two 66b blocks per cycle, the earlier in [65:0]
``rxN_status[3:0]``          in    rx_clkN  [0] block lock, [1] high BER, [2] local fault, [3] remote fault
``core_clk``                 in             core clock, 1.25 GHz (1.0625 GHz up to release 1.2)
``core_rst_n``               in    async    reset of the core domain, active low
``dmxM_data[131:0]`` (M=0,1) out   core_clk two blocks of output lane M, the earlier in [65:0]
``dmxM_valid``               out   core_clk both blocks of ``dmxM_data`` are valid
``dmxM_frame[1:0]``          out   core_clk bit k marks block k as the first overhead block of a frame
``hclk``                     in             AHB clock, 400 MHz
``hresetn``                  in    hclk     AHB reset, active low, released on an ``hclk`` edge
``hsel``, ``haddr[11:0]``,   in    hclk     AHB-Lite address phase
``htrans[1:0]``, ``hwrite``,
``hsize[2:0]``, ``hready``
``hwdata[31:0]``             in    hclk     AHB-Lite write data
``hrdata[31:0]``             out   hclk     AHB-Lite read data
``hreadyout``, ``hresp``     out   hclk     AHB-Lite transfer response
``irq``                      out   hclk     interrupt, active high, level
``scan_en``                  in             scan shift enable (0 in functional mode)
``test_mode``                in             test mode: reset synchronizers bypassed (0 in functional mode)
``scan_in[15:0]``            in    scan_clk scan chain inputs
``scan_out[15:0]``           out   scan_clk scan chain outputs (0 before chains are stitched)
============================ ===== ======== ===========================================================

Lanes 0 and 1 are PHYs A and B of the working group, lanes 2 and 3 PHYs A
and B of the protection group. ``dmx0`` carries PHY A (lane 0 or 2) and
``dmx1`` PHY B (lane 1 or 3) of the selected group.

Blocks
------

A block is 66 bits: sync header in [1:0], payload in [65:2]. Payload bit
*i* is block bit *i* + 2. Block bit 0 is the first bit on the line and
arrives in port bit 0 (bit 66 for the later block of a cycle), so a data
block arrives with ``rxN_data[1:0]`` = 2'b10 and a control block with
2'b01. A block with header 2'b00 or 2'b11 is counted as a header error and
is passed on unchanged. The block carries every block it receives,
overhead blocks included, to the output; it never changes a block.

Overhead format
---------------

Every 20,461st block of a lane is an overhead block, and eight overhead
blocks make an overhead frame of 163,688 blocks (104.8 us at the line
rate). Thirty-two frames make a multiframe. Every overhead block is a
control block (``rxN_data[1:0]`` = 2'b01) with these payload fields.

================= ========== ===========================================================
Payload bits      Block      Field
================= ========== ===========================================================
[7:0]             all        0x4B, the ordered-set block type
[10:8]            all        frame index, 0 to 7, position of this overhead block in its frame
[11]              all        OMF: 0 in frames 0 to 15 of a multiframe, 1 in frames 16 to 31
[35:32]           all        0x5, the O code
[31:12]           index 0    FlexE group number
[19:12]           index 1    PHY number
[63:48]           index 1    frame sequence number
[63:48]           index 2    CRC-16 of the frame
other             all        reserved, sent as 0, not checked
================= ========== ===========================================================

An overhead block is recognised by its header, type and O code. The
overhead block with index 0 is the frame start. The CRC-16 uses the
polynomial x^16 + x^15 + x^2 + 1, an initial value of 0 and no final
inversion. It runs over 176 bits: payload bits 0 to 63 of block 0, then
bits 0 to 63 of block 1, then bits 0 to 47 of block 2, one bit per step,
each shifted in as ``c = {c[14:0], 1'b0} ^ ((c[15] ^ d) ? 16'h8005 : 0)``.
The result is sent with its bit 15 in payload bit 63 of block 2.

The sequence number increments by one, modulo 65,536, from each frame to
the next. The far end writes the same number into the frames that it
bridges onto both groups.

Lane behaviour
--------------

While hunting, a lane takes the first overhead block it sees as its
candidate. At the position 20,461 blocks later, an overhead block with the
next index (7 is followed by 0) gives overhead lock, one with another index
becomes the candidate, and any other block starts the hunt again. A lane
loses lock after three expected overhead positions in a row without an
overhead block of the expected index. Frame lock equals overhead lock.
Multiframe lock is gained when OMF changes and then changes again 16
frames later, and is lost with frame lock or when OMF changes at another
frame.

Under frame lock a lane marks a frame start, and so ``dmxM_frame``, at
its expected position of index 0, unless an overhead block with index 0
(control header, type 0x4B, O code 5) lies one or two blocks before or
after that position: the lane has then slipped and marks no frame start
there. Its predicted sequence number and its count of frames for
multiframe lock advance at every expected position of index 0. A damaged
overhead block 0 on one lane under lock (a line error in its header,
type, O code or index) costs at most a count, a header error where the
header is hit, and its group stays in service with no pause and no
switch.

The first frame whose three overhead blocks come at or after the block
that gains frame lock, and that passes its CRC, gives the lane its
sequence number. From then on the lane predicts the number of each new
frame as the previous one plus one, whether or not the previous CRC
passed. A frame that passes its CRC with another number is counted as a
sequence error and takes the lane out of service; the prediction is
reloaded from it. A failed CRC is counted and changes nothing else. A
frame that passes its CRC with a group number other than the configured
one for the lane's group, or a PHY number other than the lane's
configured one, is counted as an ID mismatch and keeps the lane out of
service until a frame passes its CRC with matching numbers.

A lane is eligible when all of these hold: its rx domain is out of reset,
its latest status has block lock and no local fault, its elastic buffer
has neither stopped (no write for 8 core cycles, 6.4 ns) nor overflowed,
it has frame lock and a sequence number, and its numbers match. A lane is
in service while it is eligible and its group is joined. High BER is a
signal degrade. Remote fault is reported only.

A lane whose last expected overhead position did not hold a good overhead
block (one or two misses under lock) is no candidate, and its group can
neither be released nor join until a good overhead block comes at an
expected position. A miss alone does not take a running group out. A lane
that slips a block therefore leaves service at its next frame start at the
latest, and no group joins with its lanes out of step.

Alignment and output
--------------------

The lanes in service are read in lockstep: the two blocks that leave the
block in one cycle on ``dmx0`` and ``dmx1`` are the blocks that follow the
same frame start by the same count in each lane. A group is joined from
its release or join until it leaves, and its two lanes are in service
while it is joined.

* With no group joined, the groups whose lanes are eligible start
  together at the first frame start whose sequence number all their lanes
  hold. Lanes whose numbers lie one frame apart wait for the later
  number. When the two lanes of a group hold numbers further apart, one
  of them predicts a wrong number, so that group waits for its next frame
  start and the other group can start without it. When each group agrees
  inside but the two groups lie further apart, the selected group starts
  alone and the other waits for its next frame start. This is decided
  once all four lanes hold their frame start, so the selected group
  starts at the latest lane's.
* A group that becomes eligible while the other runs joins at the next
  frame start of the running group. The running group's output may pause
  (``dmxM_valid`` low) for up to the skew between the groups, and never
  skips or repeats a block. The running lanes wait at their frame start S
  only while every joining lane holds S or has not yet stored its frame
  start. A joining lane that holds a frame start with another number is
  cleared, the running group goes on without a pause, and the joining
  group tries again at the next frame start.
* A group leaves at once when one of its lanes is no longer eligible,
  when its lanes disagree on where a frame starts, or when it is given a
  capacity alarm. Lanes that disagree on a frame start are seen one pair
  ahead, so the pair that carries that frame start is not output.
* The lanes cover skew up to 650 ns between the earliest and the latest
  lane at +100 ppm (1,015.7 blocks) with no alarm. Beyond the covered skew
  a capacity alarm goes to the joining group if there is one, and
  otherwise to the group of the lane that holds the fewest blocks. The
  covered skew depends on the clock phases and the core period: 654.8 ns
  at 1.25 GHz over twelve clock phases (run record *Design fixes after
  release 2.0.1*), and 651.4 to 652.6 ns in release 1.2 at 1.0625 GHz
  (run record *Bench at any core period*).

``dmxM_valid`` is high in each cycle in which the selected group advances,
and carries its lane's two blocks. The output starts with a release, and
its first valid cycle carries the frame start in block 0. The frame start
of every released frame lands in block 0 of its cycle, so
``dmxM_frame[0]`` marks it and ``dmxM_frame[1]`` stays low while the lanes
are aligned. The latency from a lane's input to its output is not fixed;
it follows the latest lane. At the line rate the output runs at 1.5625 G
blocks/s with ``dmxM_valid`` high in five cycles of eight at 1.25 GHz
(about three of four at 1.0625 GHz). With every rx clock at the core
period, each output lane carries two blocks in every core cycle.

Protection switching
--------------------

Requests, highest first.

=== =============================== ======================================
#   Request                         Selects
=== =============================== ======================================
1   Lockout of protection (LO)      working
2   Signal fail on protection       working
3   Forced switch (FS)              protection
4   Signal fail on working          protection
5   Signal degrade on one group     the other group (both: no change)
6   Manual switch to protection     protection
6   Manual switch to working        working
7   Wait to restore                 protection
8   No request                      working when revertive, else no change
=== =============================== ======================================

Signal fail of a group means that the group is not joined. Signal degrade
means high BER on either of its lanes, while ``SD_ENABLE`` is set. A new
signal fail or degrade counts only once it has lasted the hold-off time;
one that clears counts as cleared at once. The selector decides on these
conditions in force together with the command and the revertive flag of
the same configuration bundle. In revertive mode the selector waits the
wait-to-restore time after the working group's signal fail or degrade
clears before it returns from protection to working, also when the
protection group's degrade clears in the same cycle; a higher request
ends the wait. The selection never moves to a group that is not joined
or whose signal fail is still in force; a selected group that fails stays
selected, with valid low, until a switch is allowed. When both groups are
released together after both failed, the selection therefore stays where
it is unless a request of the table moves it once both signal fails have
cleared. Both output lanes change group in the same cycle,
and a switch between two joined groups loses, repeats and reorders no
block. At reset the working group is selected.

Commands are standing: the value in ``COMMAND`` stays in force until it
is overwritten. A manual switch that a higher request overrides applies
again when that request clears.

Freeze
~~~~~~

Freeze (``COMMAND`` = 5) holds the selection where it is. It is present
from release 1.2, which made it as an ECO on release 1.1's layout, and
release 2.0 has it in the RTL. Release 1.1 takes the value 5 as no
command. Freeze stands in the core from the core clock edge on which the
selector takes the command, one core cycle after the configuration bundle
reaches the core and before the transfer ends (``SYNC_STATUS[0]``), until
the edge on which it takes the next one. While it stands, the selection
does not change for any request, so a switch that is not yet made when
Freeze takes effect is not made. A selected group that fails stays
selected, with valid low, as when no joined group is available.

Freeze is not a request. The hold-off filters and the conditions in force
run as without it, and the request in force (``STATUS[10:8]``) and the
wait to restore are computed as with no command, from the selection that
is actually held. No other selection is kept in the background. Two
examples, in revertive mode:

* Working is selected and frozen. Working fails past its hold-off, so
  ``STATUS[10:8]`` reads 4 (signal fail on working) while working stays
  selected with valid low. When the fail clears, the request returns to
  none and no wait to restore starts, because protection was never
  selected. Lifting Freeze then moves nothing.
* Protection is selected and frozen. Working fails and recovers, and the
  wait to restore starts as usual (request 7). If it expires while Freeze
  stands, protection stays selected and the request returns to none. When
  Freeze is lifted, the selection returns to working at once.

When ``COMMAND`` is overwritten and the new value reaches the core, the
selector acts on the request then in force under its usual rules: never
to a group that is not joined or whose signal fail is still in force,
both output lanes in the same cycle, and between two joined groups with
no block lost, repeated or reordered.
``SWITCHES`` and ``INT_STATUS[0]`` count only real changes of the
selection, so a request that Freeze holds back counts nothing, and
neither does the command itself.

A switch that the core makes on the same edge on which the selector
takes Freeze stands, because the selector decided it from the request
before Freeze. From the next edge on the selection holds. A write of
Freeze while a condition changes can therefore find either group selected
once the transfer ends; the group selected then is the one held.

Freeze across resets follows from the reset rules below:

=============== ================================================================
Reset           Effect on Freeze
=============== ================================================================
``hresetn``     ``COMMAND`` returns to 0. The core takes no command once the
                configuration is sent after the reset, and from then on the
                selector acts on the request in force: frozen on protection
                with no request in revertive mode, it returns to working at
                once. Software must write Freeze again to keep the hold.
``core_rst_n``  The core returns to working with no group joined. The register
                file keeps 5 and sends it when the reset ends, long before any
                group can join, so Freeze stands again and holds working. If
                protection joins first, the output stays invalid until working
                joins.
both            Both return to reset, ``COMMAND`` reads 0 and nothing is held.
=============== ================================================================

Registers
---------

All registers are 32 bits wide, at word addresses. Only word transfers
(``hsize`` = 2) are supported. Reserved bits read as 0 and ignore writes.

======= ============== ==== ==== ==============================================================
Offset  Name           Side Type Fields
======= ============== ==== ==== ==============================================================
0x000   ID             hclk RO   0x4650_5301
0x004   CONTROL        hclk RW   [0] REVERTIVE (reset 1), [1] SD_ENABLE (reset 1)
0x008   COMMAND        hclk RW   [2:0] 0 none, 1 LO, 2 FS, 3 MS to protection, 4 MS to working,
                                 5 Freeze (from release 1.2; none in 1.1); 6 and 7 act as none (reset 0)
0x00C   HOLDOFF        hclk RW   [15:0] hold-off time in ticks (reset 0)
0x010   WTR            hclk RW   [23:0] wait-to-restore time in ticks (reset 300,000)
0x014   TICK           hclk RW   [23:0] core cycles per tick minus 1 (reset 1,062,499: 0.85 ms at 1.25 GHz)
0x018   GROUP_W        hclk RW   [19:0] expected group number of the working group (reset 0)
0x01C   GROUP_P        hclk RW   [19:0] expected group number of the protection group (reset 0)
0x020   PHY_MAP        hclk RW   [8N+7:8N] expected PHY number of lane N (reset 0x0201_0201)
0x024   INT_STATUS     hclk W1C  [0] selection changed, [1] working signal fail changed,
                                 [2] protection signal fail changed, [3] capacity alarm,
                                 [4] lane error count changed
0x028   INT_MASK       hclk RW   enables of INT_STATUS bits (reset 0)
0x02C   SYNC_STATUS    hclk RO   [0] configuration transfer pending, [1] core side not ready
0x040   STATUS         core RO   [0] selected group (1 protection), [1] working joined,
                                 [2] protection joined, [3], [4] signal fail and [5], [6]
                                 signal degrade in force for working and protection, after
                                 the hold-off (a group in signal fail shows no degrade),
                                 [10:8] request in force (the row number of the request
                                 table, 0 for none), [11] hold-off running, [12] WTR running
0x044   LANE_STATUS    core RO   [8N+7:8N] lane N: [0] block lock, [1] high BER, [2] local fault,
                                 [3] remote fault, [4] frame lock, [5] multiframe lock,
                                 [6] numbered, [7] in service (eligible with its group
                                 joined)
0x048   SKEW           core RO   [10:0] current skew in blocks between the lanes in service,
                                 [26:16] largest since core reset
0x04C   SWITCHES       core RO   number of selection changes
0x050   ALARMS         core RO   [15:0] capacity alarms of working, [31:16] of protection
0x080 + HDR_ERRORS     core RO   lane N: blocks with a bad header (N = 0 to 3, at 0x80 + 0x20 N)
  0x20N
0x084 + CRC_ERRORS     core RO   lane N: overhead frames failing the CRC
  0x20N
0x088 + SEQ_ERRORS     core RO   lane N: checked sequence numbers that differ from the prediction
  0x20N
0x08C + LOCK_LOSSES    core RO   lane N: losses of frame lock by the lock rule; a reset does
  0x20N                          not count
0x090 + PARITY_ERRORS  core RO   lane N: delay-line parity errors
  0x20N
0x094 + ID_ERRORS      core RO   lane N: group or PHY number mismatches
  0x20N
======= ============== ==== ==== ==============================================================

Counters are 32 bits and wrap around; core reset clears them. Status and
counters are snapshots that the core sends continuously; a snapshot is at
most 100 ns old when read. Configuration registers take effect in the
core within 30 ns of the write's data phase.

The hold-off and wait-to-restore timers count ticks of a prescaler that
divides the core clock by ``TICK`` + 1. The tick can therefore be set in
steps of one core cycle (0.8 ns), up to 2^24 cycles (13.4 ms), and a time
of N ticks lasts between N - 1 and N tick periods. A 1 ms tick at 1.25 GHz
takes ``TICK`` = 1,249,999. The reset value, 1,062,499, gave 1 ms at the
1.0625 GHz of release 1.2 and gives 1,062,500 x 0.8 ns = 0.85 ms at
1.25 GHz. Until software writes ``TICK``, after power-up and again after
every ``hresetn``, the times in ``HOLDOFF`` and ``WTR`` are therefore 15%
short, and the reset ``WTR`` of 300,000 ticks lasts 255 s rather than
300 s.

``irq`` is high while any bit of ``INT_STATUS & INT_MASK`` is set.
``INT_STATUS`` bits are set by the hclk side when it sees the snapshot
change as named.

AHB-Lite transfers
------------------

The slave is selected by ``hsel`` with ``htrans`` NONSEQ or SEQ while
``hready`` is high. A read or write takes one data-phase cycle with
``hreadyout`` high and ``hresp`` OKAY. These complete with an ERROR
response, in two cycles (``hreadyout`` low then high, ``hresp`` high in
both):

* an address outside the table above,
* ``hsize`` other than 2,
* a write to a read-only register,
* any access to a register of the core side while the core side is not
  ready (``SYNC_STATUS[1]``): from the assertion of ``core_rst_n``, as seen
  through a synchronizer on ``hclk``, until the first snapshot after the
  core reset ends, at most 20 ns later. ``hresetn`` alone does not clear
  the core side's readiness.

A write that takes ERROR changes nothing. IDLE and BUSY transfers get a
zero-wait OKAY response.

Where two requests meet
-----------------------

========================================== ===================================================
Case                                       Outcome
========================================== ===================================================
AHB write to a configuration register      the register takes the new value; the transfer in
while a transfer to the core is in flight  flight finishes with the old bundle and the next
                                           transfer carries the new one
Two writes to configuration registers in   the core receives one bundle with both, or two
quick succession                           bundles in write order; it never sees the older
                                           value after the newer
W1C write to INT_STATUS in the cycle that  the bit stays set (the new event wins)
sets the same bit
Lane leaving service and a switch in the   the selector sees the leave one cycle later; a switch
same cycle                                 to that group decided in the same cycle takes effect,
                                           valid goes low, and the selector then treats the
                                           group as failed (hold-off applies)
Frame start of a joining group and the     the join takes effect at the next frame start of the
running lanes leaving service              lanes that remain; no block of the group is skipped
Two groups eligible in the same cycle      they start together at one sequence number
with no group joined
Capacity alarm on both groups' lanes       one alarm, given by the rule above; the other
                                           group continues
Capacity alarm just before or after a      before the first advance, the output starts with
release of both groups                     the frame start of the group that stays, in block
                                           0 (``dmxM_frame`` = 01), if the hold-off is 0;
                                           with a hold-off it starts on that group when the
                                           hold-off expires, at the pair it then carries.
                                           After the first advance, an alarm to the selected
                                           group is a signal fail of that group: valid goes
                                           low, and the other group follows after the
                                           hold-off; no block repeats or goes back
Counter increment and snapshot load in     the snapshot holds the value before or after the
the same cycle                             increment; the next snapshot has it
One bundle that changes ``COMMAND`` or     the selector takes the new command and revertive
``REVERTIVE`` and ``SD_ENABLE`` or         flag on the edge on which its hold-off filters take
``HOLDOFF``                                the conditions that the new ``SD_ENABLE`` and
                                           ``HOLDOFF`` give, and decides on them together
Both groups released together after both   the selection stays where it is, since it never
failed                                     moves to a group whose signal fail is still in
                                           force; a request of the table can move it once
                                           both signal fails have cleared
New ``HOLDOFF``, ``WTR`` or ``TICK``       each compares its count with the value in force, so
while the hold-off, the wait to restore    it ends when its count reaches the new value, at
or the tick prescaler runs                 once if the count is already past it
========================================== ===================================================

Resets
------

=============== ====================================================== ===========
Reset           What a reset of this domain alone does                 Minimum
=============== ====================================================== ===========
``rxN_rst_n``   Lane N leaves service at once (its group fails), both  20 ns
                ends of its elastic buffer restart together, its
                monitor loses lock. The other lanes and any running
                group carry on. Lane N rejoins at a common sequence
                number once it has frame lock and a number again.
``core_rst_n``  All core state returns to reset: no group joined,      20 ns
                working selected, outputs invalid, counters zero. The
                rx sides of the elastic buffers and the core side of
                the handshakes restart with it. The register file
                keeps its values and sends the whole configuration
                and command to the core when the reset ends. AHB
                accesses to core-side registers get ERROR until the
                core is out of reset.
``hresetn``     The register file returns to its reset values, the     4 hclk
                interrupt clears, and the handshakes restart. The       cycles
                core keeps running, and takes the reset values of the
                configuration and command as soon as they are sent
                after the reset. A running switch state therefore
                sees the command return to none and the timers to
                their defaults, which may move traffic: after
                ``hresetn`` software must write the configuration
                again. The first transfer after ``hresetn`` rises is
                taken.
=============== ====================================================== ===========

A reset shorter than its minimum may leave a crossing half reset and is
not supported. Every register outside the reset synchronizers takes its
reset on a clock edge, so each minimum length counts time in which the
clocks of the domain and of the domains it is paired with (the lane's rx
clock and the core clock for ``rxN_rst_n``; the core clock, every running
rx clock and ``hclk`` for ``core_rst_n``) are running. A lane whose
recovered clock starts only after its reset has ended must be reset again
once its clock runs. A lane whose rx clock does not run at all is held
out of service while its reset is asserted, through the asynchronous
assertion of its reset synchronizer. ``rxN_rst_n`` and ``core_rst_n`` may
assert and release at any time relative to the clocks. ``hresetn`` is
synchronous to ``hclk`` and has the timing of the other AHB-Lite inputs: it
changes no earlier than 0 ps and no later than 1.2 ns after an ``hclk``
edge, counted from that clock's mean arrival at the block's registers. The output ports are low while the core
domain is in reset. No port takes a transfer while the logic behind it is
in reset: ``hreadyout`` stays high and ``hresp`` OKAY during ``hresetn``
(AMBA), and the lane inputs are ignored while their rx domain is in
reset.
