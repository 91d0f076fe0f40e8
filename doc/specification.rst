Tuff-FPS specification
======================

Tuff-FPS is the FlexE group protection switch of the router line-card
chip. It receives a working group and a protection group of two
100GBASE-R PHYs each, on four recovered clocks, and delivers one group to
the FlexE demux on the core clock. The far end bridges the same traffic
onto both groups, so the block aligns all four lanes block for block and
switches between groups on a block boundary without losing, repeating or
reordering a block. The chip carries four instances, one per protected
2x100G group.

Ports, registers, the overhead format and reset behaviour, as seen from
outside, are in the interface specification. This
document describes how the block works inside, its clocks, its floorplan
and its budgets.

Names
-----

================================ ===========================================
Item                             Name
================================ ===========================================
Top module and level             ``tuff_fps``
Functional clocks                ``rx_clk0`` to ``rx_clk3``, ``core_clk``, ``hclk``
Scan clock                       ``scan_clk``, one SDC clock on all six clock ports
Modes                            ``func`` (scan_en = 0, test_mode = 0), ``shift`` (scan_en = 1, test_mode = 1)
Resets (active low)              ``rx0_rst_n`` to ``rx3_rst_n``, ``core_rst_n``, ``hresetn``
Sizing parameter                 ``EB_DEPTH``, entries of each elastic buffer, 12 (the Gray code and its proof hold from 6 to 12, but the capacity alarm needs 12)
================================ ===========================================

Lanes 0 and 1 are PHYs A and B of the working group, lanes 2 and 3 PHYs A
and B of the protection group. Output lane 0 (``dmx0``) carries PHY A of
the selected group, output lane 1 (``dmx1``) carries PHY B.

Data flow
---------

Each lane runs through the same chain of units. Only the aligner, the
selector and the register block are shared.

========================= ============ ==========================================================
Unit (module)             Clock        Function
========================= ============ ==========================================================
Lane front end            rx_clkN      input register, sync-header check, one elastic-buffer
(``fps_lane_rx``)                      write per cycle
Elastic buffer            rx_clkN,     dual-clock flop FIFO of ``EB_DEPTH`` entries, cyclic Gray
(``fps_eb``)              core_clk     pointers, gated entry banks, lane-dead and near-full flags
Overhead monitor          core_clk     overhead lock, frame and multiframe lock, CRC-16, group and
(``fps_oh_monitor``)                   PHY checks, predicted sequence number, frame-start tags
Delay line                core_clk     gather into words, three SRAMs, frame-start register,
(``fps_delay_line``)                   read buffer, unpack of two blocks from any offset
Aligner (``fps_aligner``) core_clk     release, lockstep advance, join, service and capacity
Selector                  core_clk     protection state machine and the select decision
(``fps_selector``)
Output stage              core_clk     replicated select registers, group mux, output registers
(``fps_out_stage``)
Register block            hclk,        AHB-Lite slave, configuration and command transfer,
(``fps_regs``)            core_clk     counters and status snapshots, interrupt
========================= ============ ==========================================================

A block is 66 bits with its sync header in bits [1:0] and its payload in
bits [65:2]. A lane word holds two blocks, the earlier in bits [65:0].
Block bit 0 is the first bit on the line and arrives in port bit 0
(``rxN_data[0]``, and ``[66]`` for the later block), so a data block has
[1:0] = 2'b10 and a control block, every overhead block included, 2'b01.
Headers 2'b00 and 2'b11 are errors, which are counted and passed on
unchanged.

Lane front end and elastic buffer
---------------------------------

The front end registers ``rxN_data`` and ``rxN_status`` on every edge of
``rx_clkN`` and writes one entry into the elastic buffer in every cycle.
An entry holds the two blocks, one header-error flag for each and the four
status bits, 138 bits in all.

The elastic buffer stores ``EB_DEPTH`` entries in flip-flops. Each entry
has its own clock gate, opened only in the cycle that writes it. The write
and read pointers count modulo 2 x ``EB_DEPTH`` and cross as a cyclic
Gray code, through a two-flop synchronizer on every bit. For a depth that
is not a power of two we use the centred window of the reflected code of
the next power of two: position *i* is sent as ``gray(i + offset)`` with
``offset = (2^n - 2 x EB_DEPTH) / 2``, so that the wrap from the last
position back to 0 also changes exactly one bit. At depth 12 the pointer
runs through codes 4 to 27 of the 5-bit code. A formal property
(``formal/eb_gray.sby``) proves one bit of change per step, wrap included,
at every depth from 6 to 12.

When the buffer is full in the rx domain the entry is dropped and an
overflow is flagged, which takes the lane out of service. The core side
reads one entry per cycle when the delay line accepts it. It raises
``near_full`` when its view of the occupancy reaches ``EB_DEPTH - 9``
entries (3 at depth 12), and clears it only when the buffer is empty
again. That is the capacity alarm (below). The nine entries above the
level cover the pointer's crossing, about three core cycles, and the
aligner's reaction, about ten more: the alarm, the release of the other
group, and the delay line's first freed word. At one entry per rx cycle
(1.28 ns), those 13 core cycles bring about 9.6 entries at 0.94118 ns
(12.2 ns) and 8.1 at 0.8 ns (10.4 ns), so the faster core clock leaves the
level about one and a half entries more in hand. At 0.94118 ns the testbench
showed that depths 8 and 10 leave too little room, so that an alarm beyond
the covered skew overflowed the earliest lane and took down the group that
should have stayed; ``EB_DEPTH`` is therefore 12.

The core side also owns the lane-dead flag. It counts core cycles since
the synchronized write pointer last changed and declares the lane dead
after 8 cycles (6.4 ns) without a change. At line rate the write pointer
moves every rx cycle, at least once every two core cycles, so a healthy
lane never trips this, even while the delay line holds its reads back. A
stopped rx clock is seen in about 10 core cycles (8 ns).

Overhead monitor
----------------

The monitor sits between the elastic buffer and the delay line and sees
every block once, two per cycle, together with a valid strobe. It counts
block positions modulo 20,461 (one overhead block followed by 20,460 data
blocks) and checks the overhead block at each expected position. The
overhead format is given in the interface specification.

* Overhead lock is gained when two overhead blocks are seen 20,461 blocks
  apart with consecutive frame indices, and lost after three expected
  positions in a row without a good overhead block. Frame lock equals
  overhead lock.
* Under frame lock a frame start is marked at the expected position of
  index 0, good block or not, as the lock rule counts every expected
  position, unless an overhead block with index 0 (control header, type
  0x4B, O code 5) lies among the other five blocks of the pair before,
  the pair itself and the pair after, which reach two blocks either way.
  A lane that has slipped one or two blocks has its overhead block 0
  there, so it marks no frame start where its partner marks one. A
  damaged block 0 leaves none beside the position, so the lane marks its
  frame start with its partner. To see the pair after the position, the
  monitor holds each pair until the next pair is read, and checks the
  held pair with the next one beside it.
* Multiframe lock is gained when the OMF bit changes and changes again 16
  frames later, and lost with frame lock or when OMF changes at any other
  frame.
* The CRC-16 of each overhead frame is checked when its third overhead
  block arrives. A failed CRC is counted and changes nothing else.
* The group number (block 0) and PHY number (block 1) of a frame that
  passes its CRC are compared with the configured values. A mismatch is
  counted and keeps the lane out of service until a frame with a good CRC
  and matching numbers arrives.

The sequence number of a frame is carried in its second overhead block
and checked with the CRC in its third, some 26 us after the frame start
has entered the delay line. The monitor therefore keeps a predicted
number. It increments modulo 65,536 at every expected position of index
0, whether or not a frame start is marked there and whether or not the
previous CRC passed, and tags a frame start marked there with the new
value. The count of frames for multiframe lock advances at the same
positions. The first frame whose three overhead blocks come at or after
the block that gains frame lock, and that passes its CRC, loads the
prediction with its checked number; from then on the lane is *numbered*.
A later checked number that differs from the prediction is counted as a
sequence error, reloads the prediction and takes the lane out of service
for one join cycle. A single errored overhead frame therefore only costs
a count: a failed CRC is counted, and a damaged overhead block 0 leaves
the frame start marked and the frame unchecked, with a header error
counted where its header is hit. Loss of frame lock clears *numbered*.

A lane is eligible for service when all of these hold: its rx domain is
out of reset, block lock is set and local fault clear in the latest
entry, the elastic buffer is neither dead nor overflowed, the lane has
frame lock and is numbered, and its group and PHY numbers match. The
monitor also reports whether the lane's last expected overhead position
held a good overhead block. A lane with one or two misses under lock
stays eligible, so a miss alone does not take a running group out, but
it makes its group no candidate for a release or a join (aligner, below)
until a good overhead block comes at an expected position.

Delay line
----------

Each lane has two ``fakeram_256x128`` for payload (blocks 0 and 1 of a
word in one macro, blocks 2 and 3 in the other) and one
``fakeram7_256x32`` for eight bits per block, reached through the wrappers
``dl_ram_256x128`` and ``dl_ram_256x32``. That is 256 words of four
blocks, 1,024 blocks or 655 ns at the line rate. The eight bits of a block
are its sync header [1:0], the overhead flag [2], the frame-start flag
[3] and four parity bits [7:4]; bit 4+k is the even parity of payload
bits [16k+15:16k], and bit 4 also covers bits [3:0].

**Write side.** A gather register collects four blocks into a word, and a
two-block extra register takes the next entry while a full word waits for
its write cycle. The SRAM inputs are registered. The single port is
written in even cycles and read in odd cycles of a free-running parity bit
that all lanes share. The writer stops taking entries from the elastic
buffer while the word it would write next is still protected (below). A
frame start that the monitor tagged sets the lane's frame-start register
(valid, block address, sequence number) in the cycle that writes its word.

**Protection.** What the writer may not overwrite depends on the lane's
state, which the aligner sets. A lane in service protects every word from
its fetch pointer on. A lane that the aligner holds for a release or a
join positions its read side on its registered frame start at once and
fetches ahead from there, as if it had been loaded, so it too protects
every word from its fetch pointer on. Any other lane protects nothing: it
overwrites its oldest word, and a frame-start register whose word is
overwritten is cleared. A frame start is used once: unpacking it clears
the register, so a group that leaves service can never be released again
from a frame start it has already delivered.

**Read side.** The read pointer is a block address (word and slot). Words
are fetched ahead of it, in odd cycles, into a read buffer of three words,
and the unpack register takes the two blocks at the read pointer from the
head of that buffer, or from the head's last block and the next word's
first block when the pair straddles two words. Every word is therefore
read from each macro exactly once. In a cycle in which the aligner
advances the lanes, the unpack register loads the pair and the read
pointer moves on by two. The lane reports to the aligner, one cycle
ahead, whether its buffer holds the next two and the next four blocks,
whether the pair at its read pointer starts with its registered frame
start, and how many words it holds.

Each entry of the read buffer, the unpack register, the carry block, the
frame-start register and the read pointer load on a small share of
cycles, so each sits behind a clock gate opened by its own load enable
(seven gates a lane). The frame-start and read-pointer gates also open
during reset, so that the synchronous reset still lands. The gather and
extra registers load on half or more of the cycles and stay on the free
clock.

The read parity of every block pair is checked at the unpack register; a
mismatch is counted. A load from the aligner keeps what a waiting lane
has already fetched from its frame start; a lane that was not positioned
sets its read pointer to the frame-start address, empties the read buffer
and starts fetching there. A restart fetches the frame-start word in its
own cycle. A waiting lane restarts in the cycle after the word's write,
which is a read cycle, and the SRAM takes the write one edge ahead of the
read.

**Latency.** From an advance of the read pointer to the demux port the
path is fixed at three core cycles (2.4 ns): the unpack register, the
output register behind the group mux, and the port timing of the output
register. The SRAM access, the read capture and the read buffer lie ahead
of the read pointer and do not add to it. Two more cycles remain within
the six allowed, for wire pipelines that placement may call for.

Storage and the skew covered
----------------------------

With every rx clock at +100 ppm a lane delivers 1.5627 G blocks/s, so the
650 ns of skew that the block must cover (300 ns inside a group and 350 ns
between the groups) is 1,015.7 blocks. While the latest lane's frame start
is on its way, the earliest lane holds all of that skew, waiting for the
release, in its SRAM (1,024 blocks), its read buffer (three words), its
gather and extra registers, the pair held in its overhead monitor and, up
to the capacity alarm, 2 x (``EB_DEPTH`` - 9) = 6 blocks of its elastic
buffer, about 1,050 blocks in all. Not all of that counts as skew, because the earliest lane also
stores the blocks that arrive while the latest lane's frame start travels
from its pins to the first advance, and while the earliest lane's first
freed word reaches back to its elastic buffer.

We counted that path in a trace of the covered-skew run at 0.94118 ns
(lane 0 alone ahead, 652 ns, seed 15). It is counted in core cycles, and a
core cycle carries 1.47 blocks of a lane at 0.94118 ns and 1.25 blocks at
0.8 ns:

======================================================== ========
Stage of the latest lane                                 Cycles
======================================================== ========
input register, buffer write, synchronizer, buffer read  5
overhead monitor, with the wait for the next pair         2 + 1 pair
gather of the word and its write slot                    0 to 3
frame-start register, release decided from it            1
restart fetch, SRAM, read capture, look-ahead flag       3
advance register                                         1
======================================================== ========

That was about 15 cycles from the frame start at the pins to the first
advance, 22 blocks at 0.94118 ns and 19 at 0.8 ns, before the monitor
held each pair for the next one (release 2.0.2). That wait adds one pair
of the latest lane, two blocks, to the path, and the earliest lane holds
the same pair more in its monitor, so the two cancel. In the trace the
remaining 6 to 8 blocks went to the earliest lane's reaction: its unpack,
the fetch of its next word in a read cycle, the write of the freed word in
a write cycle and the two registers behind its ready signal to the elastic
buffer.

Until commit 4475e9b the frame-start register was loaded one cycle after
the word's write, which put a waiting lane's restart into a write cycle,
and a restart issued no read, so the first fetch came three cycles after
the write. Loading the register with the write and fetching in the
restart cycle took two cycles off the path. The other stages stay. The
input register is the interface's, the synchronizer and the write slot
are the crossing and the single-port SRAM, and the frame-start word must
come back through its SRAM before it can be unpacked. Dropping the
monitor's first stage would save one more cycle but moves the entries in
flight that the writer's ready signal counts on. A bypass from the gather
register would save about three cycles at the cost of a four-block mux on
the unpack path. Neither was made.

The covered skew is measured by ``make -C tb covered-sweep``: for twelve
seeds (core clock phases) it searches, to 100 ps, the largest skew of
lane 0 ahead of the other three at which the covered-skew run releases
without an alarm.

====================== =========== ==================== ====================
Delay line             Core clock  Largest clean skew   Blocks
====================== =========== ==================== ====================
before commit 4475e9b  0.94118 ns  650.8 to 652.0 ns    1,017.0 to 1,018.8
from commit 4475e9b    0.94118 ns  651.4 to 652.6 ns    1,017.9 to 1,019.8
from commit 4475e9b    0.8 ns      654.0 to 654.8 ns    1,022.0 to 1,023.3
release 2.0.2          0.8 ns      654.8 ns             1,023.3
release 2.0.3          0.8 ns      654.8 ns             1,023.3
====================== =========== ==================== ====================

The second row is release 1.2's figure. The last row comes from the same
search with ``PERIOD_NS=0.8`` on the same RTL, before Freeze entered it,
which the search does not exercise (run record *Bench at any core
period*). The path of about 15 cycles then takes some 2 ns less (15 x
0.14118 ns = 2.1 ns), and each seed covers 1.4 to 3.4 ns more skew.

The last two rows are releases 2.0.2's and 2.0.3's, with the pair held in
the monitor: 654.8 ns at each of the twelve seeds.

The two cycles gave one block at every seed, not three. Just beyond the
covered skew the alarm comes a few cycles after the first advance, so the
limit lies on the earliest lane's side, between its first advance and the
first entry that its elastic buffer gives up. The block therefore covers
the required 650 ns with a margin of 4.8 ns (7 blocks) at 0.8 ns in
releases 2.0.2 and 2.0.3 (4.0 to 4.8 ns before them), and 1.4 to 2.6 ns (2 to 4
blocks) at 0.94118 ns in release 1.2, depending on the clock phases. The same search with the protection lanes ahead
(``+protection_early``) and the one on the delay line before commit
4475e9b were run by hand at 0.94118 ns with the sweep's steps, and the
first gave the same figures. The testbench holds the block to exactly
650 ns at +100 ppm in every gather phase, to 651 ns with the protection
lanes waiting, and to an alarm just beyond the covered skew.

Aligner
-------

The aligner decides which groups are in service (*joined*), when read
pointers are loaded, and in which cycles every lane in service advances.
It sees each lane's eligibility, whether its last expected overhead
position held a good overhead block, its frame-start register, look-ahead
flags and occupancy, and the elastic buffers' near-full flags. Service is
held per group: the two lanes of a joined group are in service, and a lane
that is no longer eligible takes its group out with it.

*Release.* With no group joined, the candidates are the groups whose two
lanes are eligible and found a good overhead block at their last expected
overhead position. As soon as every candidate lane holds a registered
frame start with one common sequence number S, the aligner loads each of
their read pointers with the address of its own S and marks the groups
joined. Lanes that wait for a release protect their S. A candidate lane
whose number is one frame older than another's can never meet it, so its
frame start is cleared and it takes its next one. When the two lanes of
one group hold numbers more than one frame apart, one of them predicts a
wrong number (after a sequence jump, for example). Both frame starts are
cleared and the group is barred, as after a capacity alarm, until it
stores a new frame start, so the other group can be released without it.
The lane's next checked frame then reloads its prediction. When each
group agrees inside but the two groups hold numbers more than one frame
apart, the aligner cannot tell which group predicts the wrong number, and
the two would wait for each other until a capacity alarm. Once all four
lanes hold their frame start, so that each group is seen to agree inside,
the group that is not selected is cleared and barred in the same way, as
a misaligned group that is not selected leaves, and the selected group is
released alone. Both lanes of the barred group are cleared together, so
no frame start of the cleared frame can end the bar before the group's
next one. Should the selected group's number be the wrong one, its
next checked frame takes it out and both groups meet at a later frame
start.

*Lockstep.* While any group is joined, the aligner advances every lane in
service by two blocks in each cycle in which every such lane holds the
next two blocks. The decision is registered and sent to each lane as
``advance``.

*First advance.* The first advance after a release comes once every
released lane holds its first pair. If a released group leaves before
then, the aligner holds the others back one cycle more, so that the
selection has followed the leave (hold-off filter, decision, select
copies) before their first pair reaches the output registers.

*Join.* A candidate group that is not joined joins at the next frame
start of the running lanes. When the running lanes reach a frame start
with number S, the aligner holds them there. If the joining lanes already
hold S, it loads their read pointers and resumes after one cycle. The
running lanes wait at S only while every joining lane holds S or has not
yet stored its frame start, so the running group's output only pauses
(``dmxM_valid`` low) and never skips or repeats. The pause lasts at most
the skew between the groups. A joining lane that holds a frame start
with another number is cleared, the running group goes on without a
pause, and the joining group tries again at the next frame start.

*Leaving service.* A group leaves service at once when one of its lanes
is no longer eligible, when its lanes disagree on where frame starts
fall (below), or when a capacity alarm is given to it. It is then treated
as failed by the selector, and rejoins only by a new join at a common
sequence number.

*Frame alignment.* At every advance the aligner compares the frame-start
flags of the pairs that the lanes in service unpack. All must mark the
same positions. When the two lanes of a group disagree, that group
leaves. When the groups disagree but each agrees inside, the group that is
not selected leaves. The same compare is made one pair ahead, on the
look-ahead flags of the pair that the next advance reads, so a group
leaves before the pair that carries the disputed frame start is read and
no pair out of step follows that frame start. A lane that slips a block
has its overhead block 0 one or two blocks off its expected position and
marks no frame start where its partner marks one, so it leaves service at its next
frame start at the latest. A damaged overhead block 0 is marked by its
position, so its group stays in service. A lane that slipped while out of service misses its expected
overhead positions and keeps its group from being a candidate until it
has locked again, so no group joins with its lanes out of step.

*Capacity alarm.* When a protecting lane's elastic buffer reaches
``near_full``, the skew has outgrown the storage. If a group is joining,
the alarm goes to that group. Otherwise it goes to the group of the lane
in service (or waiting for release) that holds the fewest blocks, because
that lane is the one holding the others back. A waiting lane without a
frame start counts as holding no blocks, and a tie goes to the lower
lane. The alarmed group leaves service or candidacy, its lanes'
frame-start registers are cleared, and the alarm is counted for the
group. The alarmed group is no candidate until one of its lanes stores a
new frame start, so it can take a second alarm before the other group is
released.

The Murphi models in ``model/`` check these rules without sequence
numbers per lane, slips or damaged overhead blocks, so the rules on
numbers at a release or a join and the marking of frame starts are
checked by the bench alone. The findings and the decisions the models
forced are listed under `Model checking`_.

Selector
--------

The selector implements 1+1 unidirectional protection with the far end
bridging permanently, so the decision is local. It takes signal fail
(a group that is not joined), signal degrade (high BER on either lane of
a group, when enabled), the standing command and the configuration, and
drives the select decision register. It registers the command and the
revertive flag beside its hold-off filters, so each decision is made on
the conditions in force together with the command and the revertive flag
of the same configuration bundle, one core cycle after the bundle reaches
the core. Requests are served in this order, highest first.

=== ============================== ===================
#   Request                        Selects
=== ============================== ===================
1   Lockout of protection (LO)     working
2   Signal fail on protection      working
3   Forced switch (FS)             protection
4   Signal fail on working         protection
5   Signal degrade, one group      the other group
6   Manual switch (MS-P or MS-W)   as commanded
7   Wait to restore                protection
8   No request                     working if revertive, else no change
=== ============================== ===================

When both groups have signal degrade the selection stays. A new signal
fail or degrade is served only after the hold-off time, if it is still
present then; a condition that clears is dropped at once. In revertive
mode, when the signal fail or degrade of the working group clears while
protection is selected because of it, the selector starts the
wait-to-restore timer and returns to working when it expires, unless a
higher request comes first. The working group's degrade counts as that
cause even while protection is degraded too, so a return after both
degrades clear in the same cycle (``SD_ENABLE`` cleared, for example) also
waits. The selector never moves the selection to a group that is not
joined or whose signal fail is still in force. A selected group that
fails stays selected, with ``dmxM_valid`` low, until its hold-off expires
and a joined group is available. When both groups are released together
after both failed, the selection stays where it is unless a request of
the table moves it once both signal fails have cleared. Timers count
ticks of a programmable prescaler.

Freeze (``COMMAND`` = 5) holds the decision register. It is part of the
block from release 1.2, which made it as an ECO on release 1.1's routed
layout, and release 2.0 has it in the RTL. It enters the selector as one
more term of the decision register's load condition and nowhere else. The
request logic already takes the value 5 as no command, so the hold-off
filters, the request in force and the wait-to-restore timer run as without
a command, from the decision actually held. The wait to restore starts
only while protection is selected because of the working group, so a
working fail and recovery while frozen on working starts none, and lifting
Freeze then moves nothing. The switch event register follows the decision
register, so ``SWITCHES`` and ``INT_STATUS[0]`` count only real changes.
Freeze adds no register, which let release 1.2 keep the clock tree and
placement of release 1.1 (run record *ECO 1*). The release model (section
Model checking) has no commands and lets the selection move to any joined
group at any time, so a selection that Freeze holds is already one of its
behaviours.

The decision register feeds twelve select registers, six along each
notch edge, each serving 22 bits of its output lane's data. The plan put
it at the inside corner, but the placer keeps it with the rest of the
selector beside the register block, which holds its configuration and
reads its status (release 1.1: around x = 149 um, y = 56 um, from the
final DEF of commit 6c7ea07), so its wires to the select registers are
long and meet the clock all the same. All twelve load on the same edge, so both output lanes change
group in the same cycle. Because every lane in service unpacks the same
block pair in the same cycle, any cycle is a block boundary. Synthesis
keeps the twelve registers apart.

Output stage
------------

Each output stage has a 2:1 mux per bit between the unpack registers of
its two lanes and an output register at its notch edge. ``dmxM_valid`` is
the advance of the selected lane, and ``dmxM_frame`` its frame-start flags.

The output starts with a release. Its first valid cycle carries the frame
start S in block 0, with ``dmxM_frame`` = 01. Every later frame start also
falls in block 0, because a frame holds an even number of blocks and the
lanes advance by pairs, so ``dmxM_frame[1]`` stays low. The path from the
read pointer to the port is the delay line's fixed three cycles from the
first valid cycle on, which is the offset that the demux assumes.

Beyond the covered skew a capacity alarm can meet the release, because the
earliest lane's elastic buffer reaches its near-full level at about the
time the latest lane's frame start is registered. The output then depends
on the order, and in each case it repeats and reorders nothing:

* The alarm fires before or in the release cycle. No release is decided in
  that cycle, the alarmed group leaves candidacy, and the other group is
  released alone. The output starts with its S as above (bench run alarm).
* The alarm fires after the release and before the first advance. The
  alarmed group leaves, and the other group's first advance waits one
  cycle (aligner, first advance). With the hold-off at 0 the selection
  reaches the remaining group first, and the output starts with its S as
  above (bench run release_alarm). With a hold-off, the output stays
  invalid until it expires and starts on the remaining group at the pair
  that it unpacks then, and ``dmxM_frame[0]`` first marks its next frame
  start.
* The alarm fires after the first advance. The output has started with S
  on the selected group. If the alarm goes to that group, this is a signal
  fail as in running traffic: ``dmxM_valid`` goes low, and the output goes
  on from the other group, after the hold-off, at the pair that group
  unpacks then. The blocks in between are lost (bench run late_working
  has the same fail while running). An alarm to the other group leaves
  the output as it is.

Which case occurs depends on the skew, the clock phases and the core
period, because the release and the first advance come a fixed number of
core cycles after the latest frame start. In a trace of the covered-skew
run at 0.94118 ns with the protection lanes ahead (seeds 16 and 24 to 28,
a trace that the repository does not keep) the third case came from the
covered skew to about 658 ns, the second from about 657 to 662 ns, and the
first beyond. With the working lanes late (bench run release_alarm, seed
24), the output first starts on protection at 658.25 ns of skew at
0.94118 ns and at 663.0 ns at 0.8 ns (run record *Bench at any core
period*).

Register block
--------------

The AHB-Lite slave and the register file run on ``hclk``. Configuration
and the standing command are held in the register file and sent to the
core as one bundle by a toggle request and acknowledge, with the data
held stable until the acknowledge returns. Any change while a transfer is
in flight is sent by the next one. After either domain's reset the whole
bundle is sent again, so core and register file always agree. Status and
counters travel the other way by the same handshake: the core loads a
snapshot register and toggles, and the hclk side copies it. Counters are
32 bits, wrap around, and count in the core domain.

Nearly every register of the block holds its value for long stretches,
so each configuration, bundle, shadow, counter and snapshot word sits
behind a clock gate of its own (104 gates), opened by the word's write,
the handshake that loads it or the counter's event. A gate whose
registers take a synchronous reset also opens during reset. The bus
address, the response and interrupt flags, the handshake toggles and
their synchronizers and the event registers stay on the free clock.

Clocks
------

================ ================= ====================== ==============================
Clock            Period in the SDC Source                 Reach
================ ================= ====================== ==============================
rx_clk0 to 3     1.2799 ns         PCS, recovered         own lane front end, elastic-buffer
                                                          write side, at the west edge
core_clk         0.8 ns            line-card PLL          everything else but the register
                                                          block's bus side
hclk             2.5 ns            fabric                 AHB slave and register file
scan_clk (shift) 10 ns             tester                 all six roots
================ ================= ====================== ==============================

The rx period is 781.25 MHz plus 100 ppm. From release 2.0 core_clk runs
at 1.25 GHz, and up to release 1.2 it ran at 0.94118 ns (1.0625 GHz).
Figures below that were measured at the earlier period say so. Setup
uncertainty is 3% of each period (24 ps on core_clk) and hold uncertainty
8 ps. OCV is 5% early and late, and the SRAMs, which have a typical view
only, get a 10% derate.

Skew must stay under 80 ps within each clock, with the six trees counted
as one in shift mode, and no clock pin of core_clk or of an rx clock may
be reached later than 350 ps after its port, at every corner and in both
modes. ``make clock-report`` holds the routed layout to both limits.

Release 1.1 had little insertion margin left. Its latest rx_clk0 pin was
reached at 336.4 ps at SS, 13.6 ps under the limit, where the latest pin
of release 1.0 was at 281.8 ps (core_clk) and that of rx_clk0 at
272.7 ps (``make clock-report`` on the builds of commits 6c7ea07 and
63bbd31). That pin belongs to ``g_lane[0].u_eb.g_entry[5].entry_q[91]``,
and ``make clock-path`` on both builds splits its clock path at SS on the
extracted wires:

======================================== =========== ===========
Part of the path to ``entry_q[91]`` (ps) Release 1.0 Release 1.1
======================================== =========== ===========
Port and BUFx4f at the root (count)      125.3 (5)   164.3 (7)
Root to the entry's clock gate           38.2        62.6
Clock gate and the tree below it         106.9       109.4
Total                                    270.4       336.4
======================================== =========== ===========

The string grew because the tree stage pads every other tree to the mean
latency of the core tree, and that mean rose. In release 1.1, 6,519 of
the 13,963 core_clk pins sit behind clock gates, against none in release
1.0, and the tree builder clocks the ungated pins as late as the gated
ones (314.3 ps and 315.6 ps on average at SS, read in a session on the
same build). The path to the latest core register, ``gather_high[118]``
of lane 0, passes two more buffer levels than in release 1.0, and the
target rose from 268.5 ps to 323.2 ps (tree stage report). The padding
stops once a tree's mean is less than 8 ps short of the target, and by
the same report rx_clk0 ended 9.4 ps over it. The rx_clk0 tree also
gained a level between its root and the twelve entry gates, which now
hang on seven BUFx12f and BUFx16f instead of on the root. That level
costs the entry 24.4 ps, and the tree spread over 26.1 ps as built
against 5.9 ps in release 1.0. It came with the leaves of release 1.1
(BUFx4f, up to 64 registers within 100 um), which gave the rx trees up
to 27 ps of spread in their first trial (run record *Local skew and the
tree's buffers*).

From release 2.0 the tree stage pads each tree to the string whose mean
is nearest the target: it adds root buffers while the tree's mean is short
of the core tree's, and takes the last one out again when it overshoots by
more than the tree was short. The stage then writes each tree's latest
pin at SS, by its placement estimate, against the 350 ps limit and the
design's aim of 325 ps, and stops with FLW-0065 when core_clk or an rx
tree is over the limit. The aim leaves the chip's top room to balance
the block. On the release 2.0.3 layout the stage put 8, 6, 5 and 6
buffers at the rx roots and 4 at hclk's, each tree's mean within 8.7 ps
of the core tree's 330.3 ps, and read the latest pins of core_clk
(346.0 ps) and of every rx tree (341.5, 332.5, 325.2 and 337.3 ps) over
the aim but under the limit. ``make clock-report`` on the routed layout
gives the latest pins at SS as 336.4 ps (core_clk), 338.8, 335.6, 323.3
and 333.5 ps (rx_clk0 to 3) and 327.2 ps (hclk), with core_clk spread
over 46.5 ps and each rx tree over 24.6 ps or less (record run of
release 2.0.3). The core tree's mean is 8.9 ps later than release
2.0.2's 321.4 ps and 3.5 ps earlier than release 2.0.1's 333.8 ps;
release 2.0's was 316.1 ps, where every pin was under the aim (core_clk
321.8 ps). rx_clk0's spread of 24.8 ps at the stage, against 6.3 ps or
less on the other rx trees, was not traced. The core tree
still clocks its ungated registers as late as the gated ones; hanging the
clock gates higher in it has not been tried.

Clock slew
~~~~~~~~~~

Every pin of the clock trees, from the root buffers to the register and
SRAM clock pins, must see an edge of at most 55 ps at SS, in both modes.
The constraints of both modes set it with ``set_max_transition
-clock_path``, so it binds at the other corners too, where the edges are
faster. The limit comes from the SS tables of the clock pins of the cells
that the layout uses. A slower edge lengthens a register's clock-to-output
delay and its hold requirement, and we hold each growth over a sharp edge
of 20 ps under half the core clock's setup uncertainty, so that an edge
that is slow at one register and sharp at its neighbour costs no more
than the tree's uncertainty already allows. At 0.8 ns that is 12 ps (half
of 24 ps). On the 5 ps steps, 55 ps is the largest slew that keeps every
type within it:

========================= ============ ================= ===================
Cell (SS)                 Registers    Clock-to-output   Hold requirement
                                       growth at 55 ps   growth at 55 ps
========================= ============ ================= ===================
``SDFHx1`` RVT            22,124       10.9 ps           11.2 ps (SE)
``SDFHx1..x3`` LVT        326          7.0 ps            9.3 ps (D)
``DFFASRHQNx1`` RVT, SLVT 10           11.1 ps           10.4 ps (D)
``ICGx2`` RVT (GCLK)      180 gates    9.7 ps            5.2 ps (ENA)
========================= ============ ================= ===================

At 60 ps the RVT scan flop grows by 12.3 ps in clock-to-output and
12.7 ps in its scan-enable hold, and the asynchronous-reset flop by
12.4 ps in clock-to-output. The figures are for a 20 ps data edge and a
5.76 fF load, the table point that reproduces the 65 ps limit of releases
1.0 to 1.2, set at 0.94118 ns with a bound of 15 ps: there the RVT scan flop
grew 13.6 ps and 14.2 ps at 65 ps and 15.0 ps and 15.7 ps at 70 ps. The
limit stays at 55 ps for any load from 1.9 to 5.8 fF and for data edges
of 10 to 40 ps. Setup requirements shrink with a slower clock edge and
give no bound. The SRAM views are flat over their whole characterized
clock slew, 9 to 227 ps (clock-to-output 218 ps, setup and hold 50 ps), so
they give no bound either. The cell tables reach 320 ps.
``scripts/clock_slew_limit.py`` computes the table from the SS Liberty,
and ``make clock-slew-limit`` checks that both modes' constraints set the
limit it gives for half the functional SDC's setup uncertainty. The
register counts are those of the placed netlist of the first release 2.0
layout.

The tree stage meets the limit with room for the extraction. Each
SRAM clock pin has a BUFx16f of its own (SRAM hold, below), since two
SRAM clock pins (50 fF) on one leaf slowed it to 66 ps at SS behind a
BUFx16f. Every clock port drives one
buffer beside its pin, so that the port's driver never sees the wire to a
distant root (70 ps at SS on core_clk once). Every tree buffer that drives
an edge over 50 ps at SS, by the stage's own estimate, is moved to the next
stronger buffer. ``make clock-slew`` measures the slew at every tree pin of
the routed layout, in both modes at SS, TT and FF, and fails on any pin over
the limit. Sign-off's own clock check holds the register clock pins to
60 ps at TT. On the release 2.0.3 layout the worst tree pin is 51.0 ps at
SS, at the inputs of the buffers beside the rx_clk1 and rx_clk2 ports,
which the ports' drivers set; the worst register clock pin is 48.6 ps at
SS and sign-off reads 33.7 ps at the registers at TT. The slew loop upsized one buffer in
that build.

The leaves of the trees are BUFx4f, the weakest buffer that the slew loop
starts from, and a leaf may take up to 64 registers within 100 um. The
tree builder takes its own slew aim from the constraints' limit: 50 ps
under the 65 ps limit of release 1.1, which kept the core tree's leaves at
about 26 registers, and 42.3 ps under 55 ps from release 2.0. Most of
the tree's power is in its leaves, and BUFx4f leaves
bring it from 8.4 mW to 8.0 mW at TT. In release 1.1 every tree pin stayed
at 56.1 ps or less at SS (run record Local skew and the tree's buffers). Local skew
costs few hold cells on the D pins, 114 between registers of one unit in
that run. Where it does cost cells is between scan chain neighbours on
different leaves, about 4,900 of them.

Hold margins
~~~~~~~~~~~~

Hold is repaired three times at FF, each time on a truer view of the
wires, first in functional mode and then in shift mode. The functional
passes hold ``scan_en`` at 0, as sign-off does. The scan inputs are
repaired there all the same, because the scan flop's Liberty gives their
hold check an arc without a condition, which ``scan_en`` at 0 leaves in
place. Sign-off times them in functional mode too.

In shift mode the flow holds ``scan_en`` at 1 on the scan flops' own SE
pins instead of on the port, and leaves the clock gates' test pin free.
The gate's Liberty has its rising clock arc without a condition, beside a
falling arc for "ENA + !ENA * SE". OpenROAD's timer drops the unconditioned
arc once that condition is true, and with the test pin at 1 the 14,333
registers behind the 180 gates would get no rising edge. The gates' own
checks on the test pin are left out, since ``scan_en`` does not move during
the shift. Sign-off keeps ``scan_en`` on the port, as the shift constraints
set it.

The tree stage times placement estimates and the routing stage global-route
estimates, and both repair to a margin of 8 ps. That is how much better
these estimates read hold than the extraction after routing. Over the
endpoints within 20 ps of a miss on the layout signed off at commit
eff3127, the placement estimate read hold better by at most 7.9 ps at the
99th percentile in functional mode and 2.7 ps in shift mode, and the
global-route estimate by 5.2 ps and 2.8 ps. The few endpoints beyond that
(at most 24 ps) are left to the last repair.

The ECO stage after routing extracts the wires as sign-off does, with the
kit's rules and the cut layers' resistance, and repairs hold in both modes
to 5 ps and setup to 0 ps. With the same parasitics the place-and-route
session reads the worst hold 0.7 to 0.8 ps better than sign-off, and the
wires of the new buffers are only estimated until the next extraction. The
5 ps cover both.

Asked for a margin directly, the repair also pads ends that already meet
it. On the release 1.0 layout the ECO stage added 1,993 cells in
functional mode for one end 0.14 ps short of 5 ps. In a repeat of that
repair, 1,624 of its 1,942 cells went to the scan inputs of the
elastic-buffer entries. The routing and ECO stages therefore repair only
the ends that their view shows short. For each repair the margin is added
to the clocks' 8 ps of hold uncertainty, the repair is asked for a margin
just under zero, and the uncertainty is then set back. The tree stage asks
for its margin directly. Many of its ends are far short (the SRAM inputs
by up to 42 ps), and there the padding of the ends nearby saves cells:
3,054 in functional mode against 5,649 for the short ends alone, in a
trial on the same tree (run record *Clock gates in shift mode, and hold
repair by stage*).

That padding also reaches crossings that only shift mode times for hold.
In release 1.1 (commit 6c7ea07) the tree stage put 272 hold cells on the
chains into the register block's shadow words, which take the core
side's snapshot at D, and on the extraction only one of their 282 ends
would fall short of 5 ps without its chain (run record *Where the cells and the power go*,
Release 1.1).

========== ====================== ======= ================================
Stage      Wires                  Margin  Ends repaired, each mode
========== ====================== ======= ================================
Tree       placement estimate     8 ps    short ones and those near them
Routing    global-route estimate  8 ps    short ones only
ECO        extraction             5 ps    short ones only
========== ====================== ======= ================================

Each stage's report gives the worst and total hold slack and the cell
count in each mode before and after its repair. The hold cells that each
stage adds are listed in the run record *Clock gates in shift mode, and
hold repair by stage*.

===================================== ==================================================
Crossing                              Scheme
===================================== ==================================================
Elastic-buffer write pointer to core  cyclic Gray code, two-flop synchronizer per bit,
and read pointer to rx                each bit at most 700 ps, bit-to-bit skew 250 ps
Elastic-buffer entries to core        qualified by the synchronized write pointer and
                                      taken two core edges after it shows the entry,
                                      bounded at one core period (800 ps)
Configuration, hclk to core           toggle request and acknowledge, data held stable,
                                      taken two core edges after the synchronized
                                      toggle, bounded at one core period (800 ps)
Snapshots, core to hclk               the same handshake the other way
Resets between domains                two-flop synchronizer, assertion and release
===================================== ==================================================

SRAM hold
~~~~~~~~~

The SRAM views are typical only and ask 50 ps of hold at every input at
every corner, against a few ps at a register. Clocked with the registers
beside them, the SRAMs of release 1.0 took 3,315 hold cells in the cones
that end at SRAM inputs alone, a third of all its hold cells. Each SRAM is
therefore clocked ahead of its registers. The tree stage still picks the
leaf of the nearest core_clk register, but the SRAM clock pin is driven by
a BUFx16f of its own beside the pin, fed from the tree net two levels above
that leaf, so the SRAM skips one level of the tree. In the run "SRAM hold
and delay cells" that made its clock 31 to 53 ps earlier at SS and 16 to
34 ps earlier at FF than release 1.0's leaves, about 41 ps and 24 ps on
average.

The offset is sized at SS, where it is largest, and the skew limit binds
there. In the same run core_clk spans 64.7 ps at SS, 56.6 ps at TT and
51.2 ps at FF in both modes, against the limit of 80 ps, and its latest
pin is at 286.6 ps. By the arrivals along the tree, a branch from one
level higher would start about 40 ps earlier still at SS and leave no room
under the limit, so it was not tried. With the pin hung on the net one
level up and no buffer of its own, those nets had edges of 77 to 184 ps at
SS and core_clk spread over 90 ps. The offset costs setup on the paths
into the SRAMs and gives as much to the paths out of them, which both had
over 350 ps in hand at 0.94118 ns. Hold repair covers the rest of the
50 ps, with the delay cells below.

Delay cells
~~~~~~~~~~~

Hold repair may use the kit's delay cells HB1xp67 to HB4xp67. The flow's
don't-use list keeps the platform's bar on every ``xp`` cell, and each
stage frees the four delay cells after its setup repair and just before
its hold repair, so that no other step places them. Their timing tables
give the delay below (RVT, 20 ps input slew, 1.5 fF load, mean of rise and
fall):

=========== =========== ========= ========= ================
Cell        Area (um2)  FF (ps)   SS (ps)   FF ps per um2
=========== =========== ========= ========= ================
BUFx2       0.073       17.7      31.6      243
BUFx4       0.102       22.0      39.1      216
HB1xp67     0.058       21.0      40.0      361
HB2xp67     0.073       29.9      58.2      410
HB3xp67     0.087       39.0      78.4      446
HB4xp67     0.102       49.0      100.5     480
=========== =========== ========= ========= ================

Hold is repaired at FF, where a delay cell gives 1.5 to 2 times a BUFx2's
delay for its area. At SS its delay grows 1.90 to 2.05 times against 1.78
for a BUFx2, so a ps of hold bought with a delay cell costs 7 to 15% more
setup at SS, and hold repair does not break setup to pad a path. The delay
cells are 4 to 7 sites wide, with M1 pins shaped like BUFx2's. In the
layouts of the same run, the router's pin access found access points for
every pin, and the detailed route and the ECO route ended with 0 DRC
markers. With the SRAM offset in place, the delay cells took hold cells
from 7,300 to 6,962 and cell area down by 158.8 um2, for 2.6 ps of setup
at SS.

Resets
------

``rxN_rst_n`` and ``core_rst_n`` are asynchronous at the port. Each goes
through one reset synchronizer in its own domain (asynchronous assertion,
release after two edges, bypassed in test mode), and everything else in
that domain takes the synchronizer's output as a synchronous reset,
because the ASAP7 scan flop has no asynchronous reset. ``hresetn`` is
used as it comes, as the hclk domain's synchronous reset, because AMBA
releases it on an ``hclk`` edge and the first transfer after it must be
taken. The constraints therefore time it as a bus input, 1.2 ns from the
mean arrival of ``hclk`` at most and 0 ps at least, with its hold checked at
every corner. In shift mode it is an input of the scan clock like every
other port. Its one path into core_clk, to the core side's synchronizer, is
a crossing. It is bounded at one bus period from the ``hclk`` edge, input
delay included, so the core side sees a release within the bus cycle in
which the hclk side does, and it has no hold check.

A reset reaches another domain only through a two-flop synchronizer in
that domain, for both its assertion and its release. Each end of a
crossing is held in reset while its own domain or the other one is: the
two sides of each elastic buffer restart together, and so do the two
sides of each handshake. The minimum lengths in the interface
specification cover those synchronizers.

Floorplan
---------

The outline is an L in a bounding box twice as tall as it is wide, with
the north-east quarter notched out for the demux. The tall box keeps the
84 um tall 256x128 macros unrotated, so their M4 rails cross vertical M5
straps. The outline was sized from 52% utilization of the netlist and is
frozen with the RTL (see `RTL freeze`_ for its figures).

=============================== ===================================================
Region                          Contents
=============================== ===================================================
Upper column                    lanes 0 and 2: front ends, elastic buffers and
(north of the inside corner)    monitors at the west edge, SRAM rows in the middle
                                (lane 0 above lane 2), unpack and dmx0 output stage
                                along the notch's west edge
Lower half                      lanes 1 and 3 in the same west-to-east order, their
                                macro rows side by side, dmx1 output stage along the
                                notch's south edge
Inside corner                   aligner, selector, select decision, core_clk entry
South edge, east part           register block, hclk, test ports
=============================== ===================================================

The table is the plan. In release 1.1 the placer kept the selector with
the register block on the south edge, the aligner's registers along the
notch's south edge (means of their placed locations from the final DEF
of commit 6c7ea07: selector 149, 56 um; register block 139, 32 um;
aligner 141, 149 um), and the core_clk entry buffer at the inside corner
(80, 177 um). Release 2.0's placer does the same (selector 157, 58 um;
register block 140, 32 um; aligner 143, 146 um; the core_clk entry buffer
at 91, 176 um). At 0.8 ns the paths that this placement lengthens still
meet with room: the decision register's paths through the twelve select
copies to the output stages with 268 ps over 238 um, and the aligner's
paths to the delay lines with 92 ps (``make path-classes``), so the units
are not placed by region (run record *Speed push to 0.8 ns*).

On the west edge the lanes sit from north to south in the order 0, 2, 1,
3. Each lane's two 256x128 macros face each other across a channel that
holds the write word and read capture registers, and its 256x32 stands
beside them. Signals use M1 to M7; M8 and M9 carry power only and form the
block's supply pins. Lane data runs straight from the west edge to its
output edge in each half, so no lane data and no Gray bus turns the inside
corner.

Each signal pin is a stub one track wide (0.024 um) and 0.192 um long, on
the M4 tracks of a vertical edge or the M5 tracks of a horizontal one, and
ends on its edge, the notch's two edges included. The floorplan blocks the
notch on every layer, and the router takes that blockage for wide metal of
no net: a pin that touches it is counted as a short and an end-of-line
violation, although at the top the demux's wire continues the pin there.
On M4 along the notch's west edge and on M5 along its south edge the
blockage is therefore cut back around each pin end by 0.072 um, the
spacing of those layers to wide metal. No wire of another net fits into
such a gap. The abstract handed to the chip blocks the L alone and has no
blockage in the notch.

Size
----

The plan estimated about 26,000 synthesized and 50,000 placed cells. The
trial synthesis gave 61,173 cells at ``EB_DEPTH`` = 8 and 63,217 at 12,
and the routed design held 77,930 to 79,853 cells at 12 before the ECO
stage, with about 7,000 hold buffers and 1,150 clock buffers. The release
1.0 layout held 81,145 (63,710 synthesized), since the ECO stage on
sign-off's extraction added about 2,200 hold buffers. Release 1.1 holds
67,846 placed cells (57,946 synthesized). Its clock gates replace the
hold muxes of the registers behind them, and its hold repair adds 2,390
cells where release 1.0's added 9,778. The delay lines (about 6,500 cells
a lane) and the register block (about 8,200) make most of the
difference. ``EB_DEPTH`` is 12 although the count alone would call for 6,
because the capacity alarm needs the entries (see the elastic buffer
above). Release 2.0 holds 68,627 placed cells (58,417 synthesized) with
2,160 hold cells; the netlist synthesized for 0.8 ns and without the tied
complex gates is 471 cells larger than release 1.1's. Release 2.0.3 holds
71,044 (59,535 synthesized) with 3,329 hold cells, release 2.0.2 held
70,307 (59,845) with 2,121 and release 2.0.1 70,566 (58,492) with 3,257,
placement and hold repair making most of the difference. The run records in runs/ give the
counts of each run.

Power
-----

On the workload (sign-off's simulation of the sustained-load bench run, at
TT, with core_clk at 0.94118 ns), the 81,145 placed cells of release 1.0
draw 37.4 mW and the twelve SRAMs 36.3 mW by their own Liberty (run record
*Where the cells and the power go*). The clock that reaches the registers
is three quarters of the cells' power: 19.9 mW in the registers' clock
pins and 8.4 mW in the clock tree. Logic from synthesis draws 3.0 mW, the
registers' data and output nets 2.8 mW, placement and setup buffering
2.2 mW and the port buffers 0.25 mW.

The 9,778 hold cells are one placed cell in eight but draw only 0.8 mW
(2.2%). Half of them pad scan inputs, which see no data in functional
mode (0.08 mW), and a third pad SRAM inputs, which carry switching write
data and addresses and take most of the hold cells' power (0.52 mW). So
halving the hold cells recovers area, routing and leakage rather than
power, about 0.4 mW.

Power is saved where the clock reaches registers that hold their value.
Outside the elastic buffers no register is behind a clock gate, and on
the workload 3,120 of the register block's 3,127 registers never change.
Gating them is worth about 3.7 mW, and the delay line's read buffer and
carry registers, which load on a small share of cycles, are the next
candidates. The cells' power target of this release is therefore
34.0 mW on the workload at TT: 37.4 mW less the register block's gates and
the hold cells' share, with 0.6 mW kept for the estimates' error and for
what the new gates add to the tree. The SRAMs are outside the target,
since their view is typical only and their power an estimate.

Release 1.1 meets the target. On the layout of its record run, at the same
core period, the cells draw 26.5 mW on the workload, 11.9 mW of it in the
register clock pins and 6.3 mW in the clock network, and the 2,390 hold
cells 0.27 mW (run record *Where the cells and the power go*, release
1.1).

Release 2.0 runs the core clock 18% faster against the same workload and
line rate, so the clock network and the register clock pins grow with
it and the data toggles do not. On the layout of its record run the
cells draw 30.4 mW on the workload at TT, under the 34.0 mW target:
13.6 mW in the register clock pins, 7.7 mW in the clock network, 3.1 mW
in the registers' data and outputs, 2.7 mW in logic from synthesis,
2.8 mW in setup, slew and scan-enable repair, 0.34 mW in the 2,178 hold
cells and 0.18 mW in the port buffers (``make census``). The twelve SRAMs
draw 42.3 mW by their Liberty, against 36.3 mW at 0.94118 ns. The 1,601
SLVT cells leak 16.4 uW of the cells' 36.7 uW at TT (run record *Speed
push to 0.8 ns*). On release 2.0.3's layout the cells draw 32.0 mW:
14.3 mW in the register clock pins, 8.0 mW in the clock network, 3.3 mW
in the registers' data and outputs, 2.8 mW in logic from synthesis, 3.0
mW in setup, slew and scan enable repair and 0.35 mW in the 3,329 hold
cells (``make census`` on the record build). The monitors' held pairs
are on the free clock; the census estimates that gating the monitors'
registers would save about 1.4 mW, which was not tried.

RTL freeze
----------

The RTL is frozen at commit 14ba47b, with ``EB_DEPTH`` = 12. From there
on every change to the RTL needs a reason from a report, a review or a
failing test, named in its commit. The outline frozen with it comes from
52% utilization of the synthesized netlist (63,205 cells, 10,772 um2 of
cells and 12,640 um2 of SRAMs). The box is W wide and 2W tall with its
north-east quarter cut away, so the L covers 1.5 W^2. At 52% the netlist
needed 45,023 um2, which gives W = 173.25 um, rounded up to 177.12 um
(41 x 4.32 um). On that grid the halves of every side and the inside
corner fall on the site, row and M4/M5 track grids.

============================== ==========================
Figure                         Value
============================== ==========================
Bounding box                   177.12 um by 354.24 um
Notch (north-east quarter)     88.56 um by 177.12 um
L area                         47,057 um2
Box area (die_area_um2)        62,743 um2
============================== ==========================

The sign-off configuration holds the box area as a goal, so that a later
outline cannot grow unnoticed.

Three changes have been made since the freeze. Commit a8612cf keeps a
working degrade as a cause for the wait to restore while protection is
degraded too, because a new case of the switching run failed without it
(design review B-4). Its netlist has 63,897 cells and gives the same
outline. Commit 7a60f93 holds the first advance one cycle when a group
leaves between a release and the first advance, because the covered-skew
run with the protection lanes ahead started the output two blocks after
the frame start (aligner, first advance). Commit 4475e9b loads the
frame-start register with its word's write and fetches in the restart
cycle, for one block more of covered skew (Storage and the skew covered).
With both, ``make synth`` at commit 11b0898 gives 63,451 cells, which fill
less of the L than the frozen netlist did.

For release 2.0, commit e843934 puts Freeze into the package and the
selector. The change is the one that ECO 1 made to release 1.1's netlist
for release 1.2 (section Selector), and its reason is the interface
specification's Freeze command. Synthesized at 0.8 ns with the complex
gates barred that synthesis would give tied inputs, the netlist has
58,417 cells (10,325.7 um2) and fills 48.8% of the L, under the ceiling.

For release 2.0.1, commits 1cf3f8a, d207bee and 3bc4154 change the
overhead monitor, the aligner, the selector and the top, for four faults
that bench cases showed at the ports (run record *Design fixes after
release 2.0*). For release 2.0.2, commits 727ac2e and d838266 change the
overhead monitor and the aligner for two more (run record *Design fixes
after release 2.0.1*), and for release 2.0.3 commit d06808a changes the
aligner for one more (run record *Design fixes after release 2.0.2*).
The netlist has 59,535 cells (10,594.7 um2) in the floorplan and fills
49.4% of the L.

The floorplan draws this box and notch as fixed numbers and does not derive
them from the netlist, so a later netlist, an ECO's included, cannot move
the outline, the pins or the SRAMs. It reports the utilization of the L by
the netlist's cells and SRAMs in build/flow/reports/floorplan.rpt and
stops with an error when that exceeds a ceiling of 52%. The ceiling is the
utilization the outline was sized for, and the routes leave little room
above it. At 49.8% the busiest gcell of the route stage's global route
used 95% of what the detailed router can fill on the signed-off layout
(commit eff3127), and 98% on the layout with the pins on the notch edges
(run record *Notch pins at the top level*). If the wire demand grows in step with the
utilization, that gcell is full between 50.8% and 52.4%. A netlist under
the ceiling is therefore no proof of a clean route, and the route stage
still stops on any gcell over capacity. ``make floorplan-negative`` gives
the floorplan a netlist whose smallest flops and inverters, and its most
common complex gates, are sized up, to 53.7% of the L at the gated
netlist of release 1.1 (48.2%), and requires it to stop. The netlist with
the clock gates is smaller, and the sizing of release 1.0 reached only
51.5% on it. From release 2.0 synthesis no longer uses the AO32 and OA332
that the test sized, so it sizes AO22 and AO21 instead: 53.1% of the L
at release 2.0's netlist (48.8%).

Test
----

Sixteen scan chains, one domain each: one per rx domain, ten in core_clk
and two in hclk. They are stitched by placement after the first global
placement, and once the clock trees are built each chain is reordered
leaf by leaf down its tree, keeping its registers, its first and last
register and its ports. A scan path then joins registers on different
leaves, or behind different clock gates, only where its chain moves on to
the next leaf, because the skew and derate between two leaves come
straight off the hold slack of a scan path between them. Before the
reorder about half of the links crossed leaves, and the repairs put 5,071
of release 1.0's 9,778 hold cells on scan inputs (run record *Scan chain
order run*). Clock gates take ``scan_en`` on their test pin, and reset
synchronizers are bypassed by ``test_mode``.

Testbench
---------

The self-checking testbench (``tb/tuff_fps_tb.sv``, top ``tuff_fps_tb``)
was written from the interface specification, with the reference model
``model/fps_ref.sv`` as its scoreboard. The model generates the far end's
streams (data blocks that carry their own index, overhead blocks with
frame index, OMF, group and PHY numbers, sequence number and CRC-16) and
holds every valid output pair to the next two blocks of the selected
group, the same index on both output lanes, and no lost, repeated or
reordered block across a switch between joined groups. Each run is
selected by plusargs and ends with ``BENCH PASS`` or ``BENCH FAIL``.

================== ==================================================================
Run                What it checks
================== ==================================================================
workload           four lanes at line rate with ppm offsets, skew inside each group and
                   between the groups; frame lock at the second overhead block;
                   sustained traffic and the output rate; one configuration bundle
                   with a new command and a new degrade setting; both groups degraded
                   and released together; each reset alone in mid-traffic with an
                   access in the first cycle after, the core reset clearing a header
                   error count on every lane
capacity           every rx clock at the core period, frame starts in all four word
                   slots; prints ``FIGURE lane_blocks_per_cycle``; a lane number more
                   than one frame off at the first release; a damaged overhead block 0
                   (sync header, type, index) on a lane of either group, which must
                   cost no pause, no restart and no switch, with a hold-off of 20
                   ticks on the selected group; both protection lanes slipping
                   together in the frame of a damaged block 0 on working
switching          manual, forced and lockout commands, hold-off, wait-to-restore,
                   signal degrade, fail of the selected and the standby group, a
                   forced switch and a working fail inside the joining window
errors             header errors, a CRC error on the numbered frame, a sequence jump,
                   group and PHY mismatches, every counter over AHB; a selected lane
                   that drops a block before a frame start; a core reset that clears
                   every count
registers          the register map, ERROR responses, interrupt, a write and a read in
                   the first cycle after ``hresetn``
reset_lengths      every reset at its minimum length, alone and together, in each
                   phase of a configuration transfer, from a random start
skew               650 ns at +100 ppm in every gather phase, then skew growing past
                   the covered skew, which must alarm the late group only; a selected
                   lane that repeats a block before a frame start
slip               a lane that slips a block leaves service and rejoins at a common
                   number; a full delay line on the early lane is not a dead lane; a
                   CRC error on lane 1 alone is counted, sets ``INT_STATUS[4]`` and
                   changes nothing else; a block-lock drop with a relock one block off
                   never joins out of step
alarm              a release with one group beyond the covered skew; working alone with
                   O code 7 in lane 0's overhead block 0, which must cost no pause;
                   both groups released with numbers 2 to 1,001 frames apart, the
                   frame start reaching lane 2, then lanes 1 and 0, and lane 3 last,
                   which must release the selected group alone with no alarm
release_alarm      an alarm that meets a release before the first advance; the output
                   starts at the frame start of the group that stays; both groups
                   released together under a forced switch; a joining lane with
                   another number, which must cost no pause beyond the skew and no
                   alarm
late_working       lane 3 alone waits 651 ns for the release, and both fields of
                   ``SKEW`` show that skew. Working then falls beyond the covered
                   skew, which alarms working only. In a second release protection
                   starts alone with lane 3 ahead, and working comes back 300 ns late
                   holding a frame start that protection has already carried, which
                   must cost no alarm; both groups released together in non-revertive
                   mode
multiframe_lock    multiframe lock on the second OMF change, 16 frames after the first,
                   and none on a change 16 frame starts after the lane's first frame
                   start; lanes 1 and 3 alone at the core period, so nothing is released
far_release        both groups released with numbers 2 to 1,001 frames apart and a lane
                   of the group that is not selected storing its frame start last: (A)
                   protection selected with working out on a local fault, (B) working
                   selected under a lockout; the selected group alone with no alarm,
                   and both groups together at the next frame start
================== ==================================================================

The switching, registers and reset_lengths runs carry the Freeze cases
(run record *Freeze cases of the bench*), which release 1.2 ran as a patch
to the bench beside its ECO. Among them, the registers run ends with
Freeze across a core reset alone, protection released first and working
held until it joins, then a fail of the standby while held, and the
switching run holds Freeze in non-revertive mode.

Every run takes the core period from ``+period_ns``, for any value from
0.75 to 1.0 ns, and fails without one or outside that range. The tick, the
expected output rate, the workload's 10 us window and the capacity run's
waits are computed from it, and the skew of release_alarm follows it,
because the alarm must land between the release and the first advance,
which come a fixed number of core cycles after the latest frame start.
That skew is 681,647 ps less 23 core periods, 660 ns at 0.94118 ns and
663.25 ns at 0.8 ns. The other runs carry their lanes at the line rate. At
0.8 ns every run passes, the twelve of the list and the two of the extra
bench (run record *Bench at any core period*, which ran the Freeze cases
and the Freeze RTL as patches).

The sign-off bench list holds twelve runs, the most that the sign-off
command takes, and every one of them also runs on both netlists from four
starts. Two runs stand in the sign-off configuration's extra bench
instead, which counts for coverage and mutants only: the second alarm seed
(``test=alarm,seed=32``, other phases of the core and bus clocks) and
multiframe_lock. Multiframe lock needs 16 frames between OMF changes. Even
with the rx clocks at the core period, lane 1 gains it at frame 32 and
lane 3, whose first frame start falls on an OMF change, only at frame 48,
which is about 2.5 ms of traffic at 0.94118 ns and 2.1 ms at 0.8 ns (the
run ends at 2,495,504 ns and 2,121,194 ns, 66 s in the simulator), and
would take hours a start at gate level. Lane 1 skips one rx edge between
its two changes, so that they lie an odd number of core cycles apart. ``make -C tb bench`` runs the twelve and the
extra two. The longer ``make -C tb multiframe`` (2 ms of traffic, four
lanes at line rate) also holds the lock into the next multiframe and loses
it on an OMF change out of turn. It stays out of both lists, and so does
far_release, whose two arrangements ``make far-release`` runs at seeds 10
and 32 in ``make ci``; the alarm run has the third.

The multiframe_lock run alone catches one mutant of the sign-off draw,
lane 1's monitor with its OMF change flag read inverted. That monitor
gains no lock on the second change (``LANE_STATUS`` reads 0x5100_5100 for
0x5100_7100). By the RTL, its only other effect is a false lock on a first
change that comes 16 frame starts after the lock. The extra bench does not
count at a release, so there the mutant survives. Either effect needs 16
frame starts of one lane, at least 1.23 ms of traffic at 0.94118 ns and
1.05 ms at 0.8 ns, at the two blocks per core cycle that the elastic
buffer drains. At 0.94118 ns the run took 25.1 s in ``make -C tb bench``
at commit 1e9ae08, more than half of the 40 s that the sign-off command
asks of all twelve runs, so no run of the list takes it. At 0.8 ns it took
32.2 s (run record *Bench at any core period*).

Two mutants that survive the sign-off mutant check change nothing that
the specification fixes, and proofs answer them (``make mutant-proofs``).
The rx reset synchronizer with its first stage stuck at 1 equals the
original with the port reset released one edge earlier. A reset may release
at any time relative to its clock, so the edge on which the domain leaves
reset is not fixed. Only a reset of exactly the minimum becomes one rx
period shorter than the minimum that way, and the bench's minimum-length
resets pass on the mutant. The two-flop structure that the mutant removes
is there against metastability, which no simulation shows. The delay line whose
``in_ready_history`` keeps shifting during reset equals the original under
every core reset of at least 21 core edges, because the mutant's history
is clear again four edges into the reset. The 20 ns minimum gives 21
edges at 0.94118 ns (20 / 0.94118 = 21.25 periods) and 25 at 0.8 ns.
``make mutant-proofs-negative`` requires each proof to fail on a change
that the specification does not allow: the synchronizer without its
asynchronous clear, and a delay line whose write pointer survives reset.

Model checking
--------------

The aligner's release and join and the selector's switch are the block's
ordering rule, so they were model-checked in Murphi before their RTL was
written (``make model``). The results are recorded in the models' own
section of the design review table.
