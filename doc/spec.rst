WPQ channel specification
=========================

``wpq_channel`` holds the write-pending queue and the wear-leveling mapper of
one phase-change media channel of a CXL memory-expansion controller. The CXL
transaction layer sits to its north and sends line requests. The media
sequencer sits to its south and executes line reads and writes. The block is
hardened once, as one flat level, and placed four times at the controller top.
It is built on the ASAP7 platform of OpenROAD-flow-scripts for 900 MHz at the
slow corner (SS, 0.63 V, 100 C).

Writes enter a queue that lies inside the persistence domain. A write to a
line that is already pending coalesces into its entry, and a read whose bytes
are pending is answered from the queue. The drain writes entries to the media
oldest first, and a persist barrier completes once every older write has its
media acknowledgment. The mapper levels wear with Start-Gap in 16 regions,
each with its own attack detector. What you see at the ports and registers is
specified in the interface specification, and the signals between units in
the unit interfaces.

Units
-----

The cell counts of the first synthesis are of each unit alone, without its
clock gates and wrappers, at 64 entries.

.. list-table::
   :header-rows: 1

   * - Module
     - Job
     - First estimate (cells)
     - First synthesis (cells)
   * - ``wpq_channel``
     - top, wiring and the two reset timing flops of each domain
     -
     - 18
   * - ``wpq_host_if``
     - request input register, response output register and skid, ready
       generation
     - 2,000
     - 333
   * - ``wpq_slice`` (x8)
     - one 64-bit lane: write data and mask to its SRAM, its lane of the 16
       read buffers and three move buffers, merge with media data, media
       write-data and read-return lane registers
     - 2,500 each
     - 3,951 each
   * - ``wpq_tag_cam``
     - line tags in flops, entry state and barrier epoch, match,
       coalesce-or-allocate, free-entry pick, age matrix
     - 14,000
     - 21,390
   * - ``wpq_drain``
     - oldest-first drain select, credits and the credit handshake,
       acknowledgment counts by epoch, persist barriers, the in-order address
       pipeline and command queue common to reads, drains and moves
     - 5,000
     - 6,642
   * - ``wpq_read_ctl``
     - read-buffer reservation and response order, read-hit forwarding,
       merges, read-miss dispatch, media read-return routing
     - 2,500
     - 3,749
   * - ``wpq_mapper``
     - region registers, address translation, gap-move engine with up to four
       moves in flight
     - 6,000
     - 12,351
   * - ``wpq_attack_detector`` (x16)
     - one per region
     - 450 each
     - 634 each
   * - ``wpq_csr``, ``wpq_csr_cdc``
     - register file in the core domain, four-phase handshake across domains
     - 1,500
     - 787, 316
   * - ``wpq_sram``, ``wpq_clock_gate``, ``wpq_sync``, ``wpq_reset_sync``
     - wrappers for the macro, the ICG cell, two-flop synchronizers and reset
       synchronizers
     -
     - 504 with the macros

The estimate summed to about 55,000 cells at 64 entries before scan, hold
buffers and repair, against a planned 50,000. The first synthesis (the ORFS
flow, hierarchical, LVT cells, before scan insertion) gave these totals, with
the macros included in the area.

.. list-table::
   :header-rows: 1

   * - ``ENTRIES``
     - Cells
     - Area (um2)
   * - 64
     - 87,842
     - 14,598
   * - 40
     - 77,547
     - 13,214

The design is 55% above the planned 50,000 cells at 40 entries. The estimate
left out the synchronous reset of the data flops, the mapper's region
registers and the detectors' LRU stacks. The parameter ``ENTRIES`` on
``wpq_channel`` sets the queue depth, legal from 40 to 64. The tag CAM grows
with it and the age matrix with its square, so it moves the size most
(``wpq_tag_cam`` has 10,912 cells at 40 entries). ``ENTRIES`` therefore
defaults to 40, the legal value nearest the planned cell count. Throughput is
the same across the range, because entry lifetime does not depend on the
media, and the sustained workload gives the same figures at 40 and 64
entries (interface specification).

Every line of data is held in nine ``fakeregfile_64x64`` macros of the ASAP7
platform (two-port, bit-masked, 64 rows of 64 bits). Eight hold the data
lanes, and the ninth holds the byte-valid map of each entry.

Queue and pipeline
------------------

An entry is Free, Pending or Draining. A Pending entry holds data that no
drain has selected yet. A Draining entry has been selected and its row not
yet read. The drain frees an entry as soon as it has read the row, so entry
lifetime does not depend on acknowledgment latency or order. Any Free entry
can be allocated from a precomputed free-entry pick, and age is kept by an age
matrix set at allocation, so the drain picks the oldest eligible Pending entry
in one cycle.

Write acknowledgments are counted, not held in entries. Each entry carries the
barrier epoch that was current at its allocation, each barrier epoch has a
count of writes allocated and not yet acknowledged, and drains in flight are
counted by region epoch (Mapper and attack detector).

Every request is covered at acceptance for what it will need.
``host_req_ready`` is registered and counts every request still in the
pipeline, so nothing is claimed after the port could have stopped. The one
exception is the barrier-epoch limit below, which counts only the writes
already allocated. A read or a reserved-opcode request binds a read buffer in
stage M, and that buffer is also its response slot. A barrier waits in one of
four barrier slots. Edge n ends cycle n.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - A
     - request accepted and registered at edge 0, with data and enables in
       the slices and op, address and tag at the center
   * - 1
     - M
     - tag match against Pending entries, coalesce-or-allocate decision, tag
       and state written at edge 1
   * - 2
     - S
     - entry index and enables broadcast along the long axis, and all nine
       SRAMs written (write) or read (read) at edge 2
   * - 3
     - D
     - SRAM data and valid map out. A full read hit is registered in the
       response register at edge 3, or in its read buffer while the response
       path is busy
   * - 4
     -
     - response presented and taken at edge 4 when ``host_rsp_ready`` is high

A full read hit takes four cycles from acceptance to the response handshake,
against a bound of six. The two spare cycles are kept for a register stage in
the long-axis broadcast, in case placed timing needs one.

A write that matches a Pending entry coalesces into its row by masked write.
The data SRAMs take the byte enables expanded to bits, and the valid-map SRAM
takes all ones under the byte-enable mask. A write that misses allocates a Free
entry, with data written under the mask and the valid map written whole from
the byte enables.

A read that misses gives its read buffer back in stage S and is queued to the
media with its host tag. Its return goes to the response path, and
``media_rd_ready`` falls while that path is busy. A read that hits pins its
entry against drain selection until stage D. With every requested byte valid
it is answered from the SRAM data. Otherwise the read buffer keeps the row and
its valid bits, a media read is queued at stage D, and the return is merged
byte by byte with the pending bytes winning.

Read buffers
~~~~~~~~~~~~

There are 16 read buffers, set by ``READ_BUFFERS`` in ``wpq_channel``. The
count must be a power of two no larger than 16, because the partial-hit media
tag carries the buffer index in four bits. A buffer is held from stage M for
as long as the table below gives.

.. list-table::
   :header-rows: 1

   * - Request
     - Buffer held
   * - Read miss
     - stage S only (1 cycle)
   * - Full hit
     - stages S and D (2 cycles), then until the response path takes it
   * - Partial hit
     - stages S and D, the wait for a command slot, 11 cycles to the media
       port, the media read (40 +- 20 cycles) and the wait for the response
       path, about 75 cycles at the longest media read
   * - Reserved opcode
     - until its error response enters the response register or the register
       behind it

``host_req_ready`` is raised only while the free buffers number at least one
more than the buffer bound in stage M and the request that may be accepted at
this edge, so five buffers cover the requests between the ready decision and
stage D. A media return is granted the response path ahead of a waiting
buffer, so a run of returns leaves every full hit behind it in its buffer.
In the sustained workload this sets the peak. A read miss releases its buffer
in stage S, so the media latency of misses adds nothing.

You can size the count from two figures. By Little's law, the full hits
(0.27 per cycle for 2 cycles) and the misses (0.23 per cycle for 1 cycle)
hold 0.8 buffers on average, and the testbench measured 0.84. The peak is set
by runs of media returns, and the testbench measured at most 9 buffers in use
over 700 seeds of the workload at 40 entries and 100 seeds at 64 entries. The
port stays open while no more than 13 of 16 are in use, which leaves 4 buffers
above the measured peak. At eight buffers the port closed above 5 in use, and
it closed for 1 to 7 cycles in 102 of 300 seeds.
Without full hits, the 11 buffers beyond the pipeline window carry partial
hits at up to 0.15 per cycle with 75-cycle media reads.

The 16 buffers hold 9,216 data and valid-map flops in the slices and 768
flops of per-buffer state in the read control, 5,002 flops more than eight buffers
(8 x 576 in the slices, 8 x 48 for state, tag, status, address and issue
flag, 8 for the precomputed pick and 2 for the stage S and D indices), and 64
more clock gates. The free-buffer pick is computed a cycle ahead from the
registered buffer states and grows by one level of a find-first-set at 16.
The free count is a 16-input adder tree into the ready register, and the
response pick adds one level to the slices' buffer mux. The mux select is
formed without the response grants, so the late barrier grant meets the data
only at the final source select.

A persist barrier takes the current barrier epoch and then advances it. It is
answered when the counts of its epoch and every older epoch are zero, that is
when every entry allocated before it has been drained and acknowledged. A
barrier on an empty queue with nothing unacknowledged is answered at once.
Barriers are answered in order, up to four wait, and a fifth holds the port.
Barrier epochs are numbered modulo 8 (three bits of the media tag). At most
five are counted at once, the four of waiting barriers and the current one,
so an epoch is never reused while its count is open. Each epoch's count is 12
bits wide. The port is held once the current epoch has 3,072 writes not yet
acknowledged, so that an epoch holds at most 3,074 (the two requests in stages
A and M are not counted) and its count cannot wrap while the sequencer
withholds acknowledgments.

Media reads, drain writes and move commands share one command path. One
command per cycle enters the translation pipeline, and that slot goes, in
this order, to the read in stage M, a partial-hit read waiting for its media
read, a move command and a drain pick. The read in stage M keeps the slot
whether it hits or misses, because the match result comes too late to hand
the slot on, and a hit gives it back unused. A waiting partial hit therefore
blocks both moves and drain selection. After the translation pipeline,
commands wait in a command queue of 24 commands. Drain and move commands
leave two of its slots free, so that only host read misses can fill it and
hold the port. Credits are checked at the head of the queue.

The drain picks the oldest Pending entry that is not pinned, not reserved by
a gap move and not in a held region, in a cycle when the command slot is free
for it. It picks only while the Pending count is above the drain low mark,
while a barrier waits, or while the port is held for want of a free entry.
The last condition keeps any mark setting free of deadlock. The low mark keeps
recently written lines in the queue, where they coalesce and hit, and it is
what brings the sustained workload under one media command per request.

Selection takes two cycles. The age matrix picks an entry, and in the next
cycle (stage T) the pick is checked against the move reservations and the
held regions. A pick that passes is confirmed, and the entry becomes Draining
at that edge. A pick refused for a reservation holds its entry until the
reservation ends. A drain write at the head of the command queue leaves only
in a cycle with no read hit in stage M, because it reads its row at the next
edge, which then belongs to that read. A read miss reads no row, so a drain
write leaves beside it. When every host read held the drain write back, a run
of reads stopped the queue behind it while the misses of the run joined the
queue. The full queue, or the Draining entries waiting in it, then closed
the port for 1 to 6 cycles, and the sustained workload fell below one request
per cycle in 51 of 700 seeds at 40 entries and in 5 of 100 at 64. With drain
writes leaving beside misses, no seed of the same sweeps closed the port, and
at most 9 of the 24 queue slots and 35 entries were in use. The hit is known
late in stage M, so the room check for ``host_req_ready`` counts a drain write
that leaves beside a read miss one cycle late.

.. list-table::
   :header-rows: 1

   * - Command
     - From
     - To the media port, without waiting
   * - Read miss
     - stage M
     - 11 cycles
   * - Drain write
     - confirmation
     - 10 cycles

Read hits own the SRAM read port, and the drain uses the other cycles.
The drain counts as waiting in a cycle with a barrier waiting or the Pending
count above the drain high mark, and either a host read in stage M with work
to do (an eligible entry or a drain write ready at the head of the command
queue) or a host read hit in stage M or S, whose entry the read keeps pinned.
When it has waited 16 cycles, ``host_req_ready`` is held low for
three cycles. When a media return has waited 16 cycles for the response
path, ``host_req_ready`` is held low for one cycle. The bubble reaches stage
S and the response register a few cycles later and gives the waiting side
its cycles. The drain's bubble is three cycles long because a pinned entry
becomes eligible only after three cycles without a read in stage M. The
drain's hold costs three requests in 20 and the return's one in 17, and only
in a stream that would otherwise starve the drain or the return. The high
mark resets to 32, below the 40 entries of the default size.

One response enters the response register per cycle, in a fixed order of
priority that the interface specification gives. Media returns and barriers
go ahead of read hits, and a barrier waits at most one cycle behind a media
return. These rules are the basis of the latency bounds in the interface
specification.

Hazard rules
------------

These rules were checked cycle by cycle in the two Murphi models of the
protocol (doc/models.rst) before the RTL was written, and each counterexample
became a testbench case. Rules marked as decided by the models were left open
by the plan. Rule 9 is not in the models.

1. At most one Pending entry exists per line. Reads and coalescing writes
   match Pending entries only, as they are at the start of the stage M cycle.
   If the drain selects the matched entry in that cycle, the selection stands
   and a read is still a hit. Its pin takes effect from the next cycle, so the
   match does not reach the selection path (decided by the models).
2. The drain marks its entry Draining at the edge that selects it, and reads
   the row no earlier than two edges later, on an edge with no read hit in
   stage S. A pick that leaves the entry Pending for one more cycle counts
   from the later edge. A write decided in the same cycle as the selection
   goes into that drain and has written the row by then. Rows are read in
   selection order, and the entry becomes Free in the cycle after its row
   read (decided by the models).
3. Host reads own the SRAM read port in stage S, so a read never sees a write
   accepted after it. A read that hits pins its entry against selection while
   it is in stages S and D.
4. Media reads, drain writes and move commands pass through one in-order
   address pipeline and command queue. A read miss enters the command order
   ahead of every drain selected in or after its stage M cycle, and a
   partial-hit read ahead of every drain selected in or after its stage D
   cycle. A drain takes its place in the order at selection, and its row data
   joins it after the row read. The entry's drain, which may carry younger
   coalesced bytes, is therefore queued behind the read's media command. With
   the media ordering assumption, reads see every older write and no younger
   one. ``host_req_ready`` keeps a command slot for every read in flight, so a
   read never finds the path full in stage M or D, and drain and move
   commands take a slot only when one stays free for each read in stages A to
   D. The order of commands made in one cycle was decided by the models.
5. A barrier takes the current epoch and advances it in stage M, in order with
   the allocations of older writes. It is answered only when every write
   allocated before it has its acknowledgment, counted by barrier epoch.
6. A gap move reserves its logical line, holds new drains of that line at
   selection and advances its region's epoch. It waits until every drain of
   the line selected before the hold is acknowledged (the drain wait below),
   then reads the source line and writes the destination. Gap (and start at
   the wrap) move one edge after the core takes that write into the command
   path, and the line is released when the write is acknowledged. The hold
   covers every Pending entry of the line, including one allocated while the
   line is held. A move that reserves a line in the cycle that a drain of
   that line is selected lets the drain go. ``reserve_held`` rises in the
   cycle after ``reserve_valid`` and the mapper advances the region epoch at
   the end of that cycle, so the drain is counted in the old epoch and its
   command precedes the source read (decided by the models).
7. A drain's physical address is computed after its selection. A reserved line
   is never selected, so no drain uses a mapping older than the last completed
   move. A move changes the mapping of exactly one line.
8. Up to four moves of one region can be in flight. They leave the drain
   wait, send their source reads and send their destination writes in the
   order in which they started, so gap and start change in that order. A move
   takes its source from gap and start as the moves ahead of it will leave
   them (decided by the models). A move's destination write waits only
   until the region's move ahead has formed its own. Because there are three
   move buffers, at most three moves, of any regions, are between their
   source read and their acknowledgment.
9. A media resynchronization (``STATUS[4]``) stops moves until the core
   reset. No move starts, ``region_hold`` is zero, and the mapper forms no
   further move command, although one already waiting at its output can
   still be taken. A move that has not formed its destination write is
   dropped and releases its line at once. If it has already advanced its
   region's epoch, it keeps the old epoch's count until those drains are
   acknowledged and then ends. A move that has formed its write ends on its acknowledgment as usual.
   The mapping is not put back, because the next move's write may already
   have overwritten the source line of a move whose write was lost, and the
   move buffer then holds the only other copy. Instead, the drain records
   each move write that has left the command queue without an
   acknowledgment, one dropped in the issue stages as the block leaves Run
   included. When the block enters Run again, it sends each of them again,
   with the same tag and with the data of the move buffer, ahead of every
   command still in the command queue. The queue sends nothing until the
   last of them has left, so no queued command passes between two of them.
   Commands translated with the moved
   mapping (read misses and partial-hit reads of the moving line) are queued
   behind that write, so with the media ordering assumption they read the
   copied data, and the line stays held until the acknowledgment. Drain
   writes and reads that the sequencer lost are not sent again.

The drain wait of a move ends when the counts of its region are zero for
every epoch up to its own. It ends earlier, at the counts up to the epoch of
the move just ahead of it in the region, when no command was translated to
its source line since that move started. Either way, every drain of the line
selected before the hold has its acknowledgment. A drain selected before the
move ahead advanced the epoch is counted in an epoch up to that move's, and a
drain selected later is translated to the source line, because the line keeps
its mapping until its own move writes. The mapper compares every address
leaving the translation pipeline with the next source line of each move, and
a move waits at least seven cycles after its own flip, so a drain selected
just before the hold has left the pipeline when the comparison is used.

Moving gap at the write, not at the acknowledgment, keeps the data right
because of the media ordering assumption. A command that samples the region
registers after the update is queued behind the write and reaches the new
physical line after the moved data. A command ahead of it was translated to
the source line, which is changed only by the next move's write, and that
write follows this move's write in the command order (rule 8). The
acknowledgment still ends the move, so a reserved line is held until its copy
is persistent. A write that the sequencer loses in its own reset is sent
again under rule 9.

The models found no fault in the plan's rules, but they found a gap. The plan
queued a miss in stage M and a partial hit in stage D, while the translation
pipeline takes one command per cycle, and left open the order of commands
made in the same cycle (model case 3). Rule 4 closes it. The models also
showed that the line hold, not the wait for the old region epoch, keeps a
move's data correct while move commands use the same in-order path as drains.
The wait is kept, because it is needed as soon as a move command can overtake
a drain command, and the message model now checks it directly: no move reads
while a drain of its line is in flight. For overlapping moves of one region
the message model shows that a move's write must not overtake the write of
the move ahead (a read of the older move's line then finds the new gap before
the copy), and that the shortened drain wait must still wait for the counts
of the move ahead (otherwise the move reads while a drain of its line is in
flight). Rule 8 and the drain-wait rule close both.

The RTL keeps these orders with a structure that the models do not check,
which is a known limitation. The models put the commands of one cycle into a
small issue queue in the order partial-hit read, miss, drain, move. The RTL
gives the translation pipeline one command slot per cycle, in the order
described under Queue and pipeline, and a waiting partial hit blocks drain
selection. Selection there is a pick followed by a confirmation cycle, the
row read counts from the confirmation, and reservations are checked against
every pick at confirmation instead of through a hold bit set at allocation.
The RTL's order is covered only by the testbench, through the model cases
(``+test=forward`` for cases 1 to 3, ``+test=moves`` for case 4) and the
random collision runs.

Mapper and attack detector
--------------------------

The region is ``addr[29:26]`` and the line within the region ``addr[25:0]``.
Each region first applies a static randomizer, a three-round keyed Feistel
network on two 13-bit halves, whose round function is given in the unit
interfaces. Start-Gap then maps the N = 2^26 lines of the region onto N + 1
physical lines.

.. code-block:: text

   p = (randomized + start) mod N
   physical = p + 1 when p >= gap, else p
   media address = {region, physical[26:0]}

Start resets to 0 and gap to N. A move copies physical line gap - 1 to line
gap and decrements gap. At gap = 0 the wrap move copies line N to line 0, sets
gap back to N and increments start. The translation pipeline takes five
cycles (three rounds, the start add and the gap step) and samples a region's
registers in the cycle that a command enters it.

Each region has an attack detector as described in "Practical and Secure
PCM-Based Main-Memory System via Online Attack Detection", section Practical
Attack Detection. It holds a four-entry LRU stack of line addresses, filled on
a miss with probability 1/256 from a free-running LFSR, and 16-bit hit and
write counters. At the drain write that brings the write counter to 65,535,
both counters are halved, rounding down, the hit count with that write
included. One iterative divider, common to the regions, reads both counters
after the halving, once per saturation. The distance estimate is therefore the
integer quotient of the halved write count over the halved hit count, with any
drain writes (and their hits) that the detector counts before the divider
reads them. The four-entry stack covers the window of 128 writes that the same
document evaluates in section Evaluation of Attack Detector. The gap-move
interval is the smaller of 128 and the estimate, and at least 1, which is the
rule of its section Scalable Approach for 16 regions. Zero hits give an
interval of 128.

The detector and the interval counter of a region see every drain write to
it. Gap-move writes are not counted. A region owes a move from the drain
write that reaches its interval count until that move leaves its drain wait,
and owes at most two. Drains to a region are held from the drain selection
that brings its second owed move until one of its moves leaves the drain
wait, because only the region's own drains can still hold that move up. The
hold is raised as the mapper counts that selection, ahead of the owed count,
so no later drain of the region is confirmed while it owes two. A move past
its drain wait finishes on its own.

The move engine keeps up to four moves in flight in any mix of regions, in
four slots, with three 512-bit move buffers. One inverse unit finds the moving
line, so moves start one at a time, about seven cycles apart. A move of a
region with another move in flight takes that move's gap, and the start of
any wrap still in flight, in place of the region registers. Each slot keeps a
link to the move ahead of it in its region for the orders of hazard rule 8.

The slot and buffer counts follow from one region taking the whole stream.
In the one-region workload (the sustained workload of the interface
specification with every new line in one region, 500 ns acknowledgments and
150 ns media reads), the region takes 0.30 to 0.31 drain writes per cycle, so
a move falls due about every 420 cycles at interval 128. A move that waits
for its own epoch takes about 1,070 cycles (475 for the drain wait, 150 for
the read, 450 for the write and its acknowledgment). That drain wait alone is
longer than the interval, so with one slot the region would soon owe two
moves and be held. Four slots let the moves of a region overlap and carry
4 x 128 / 1,070 = 0.48 drain writes per cycle even when every move waits for
its own epoch, and with the shorter wait of the drain-wait rule a move takes
about 710 cycles. A move's buffer is taken for the read and the write with
its acknowledgment, about 135 + 450 cycles plus the pipeline, or about 600
cycles, so three buffers carry 3 x 128 / 600 = 0.64 drain writes per cycle
at interval 128, and the slots set the limit. Two buffers would carry only
0.43. With 75% of the requests writes, the region takes up to about 0.47
drain writes per cycle. The testbench's ``one_region_long`` accepts one
request per cycle over the 10,000-cycle window of the sustained workload at
seeds 1 to 12, at 40 and 64 entries, with 24 or 25 gap moves in the window,
and ``one_region_writes`` does the same with 75% writes.

Region epochs are three bits. A region has at most five live epochs, the
current one and one held by each slot, so an epoch is never reused while it
is counted. The region counts the drain writes of its current epoch. A move
takes that count over when it advances the epoch and keeps it until the move
completes, so the block has 20 counts of 14 bits (16 regions and 4 slots)
for every live epoch. Selections and acknowledgments go to the count whose
region and epoch they carry. A count holds every drain write of its epoch
in flight, which cannot exceed the writes of the five barrier epochs that can
be open at once, at most 3,074 each (15,370, below 2^14).

A move completes when its write is acknowledged and its own count is zero,
one move per cycle. The region's first move after an idle spell has no move
ahead and waits for its own epoch, so a region that starts at full rate can
be held for up to about 110 cycles while its second move falls due (seen
before the measurement window of ``+test=one_region``).

A move takes a free buffer as its source read is formed and keeps it until
its destination write is acknowledged, because a write lost in a sequencer
reset is sent again from the buffer (hazard rule 9). A move's read return
therefore always finds its buffer, so no move buffer holds ``media_rd_ready``
low. Like any return, it waits while the response path is busy. Reads in
region order also keep the buffers free of deadlock. A move that holds a
buffer waits only for the move ahead in its region, which read before it and
so holds a buffer itself or has already formed its write.

While move enable is low, no move starts, no region owes more moves and
``region_hold`` is zero, so no drain waits for an owed move. Moves in flight
complete. The queue therefore drains and the block reaches quiesce even while
a region owes two moves. The owed count is kept, and those moves start once
move enable is set again.

The drain counts also screen acknowledgments. A drain acknowledgment whose
region epoch count is zero, counting the updates of the current cycle, or
whose epoch is not live, is stale. It is dropped and counted in ``DROPPED`` like any
other stale acknowledgment, so that it cannot wrap the count and stall the
region's moves.

A core reset returns keys, start and gap to their reset values, which would
lose the mapping of data already on the media. Firmware therefore saves and
restores them around a core reset, as the integration notes describe. Key,
start and gap writes are refused unless the block is quiesced (move enable
low, mapper idle, queue empty). Move enable resets to 0, so the block leaves
a core reset quiesced, and mapping valid (``CONTROL[1]``) resets to 0, which
holds ``host_req_ready`` low until firmware has restored the mapping.

Clocks, resets and test
-----------------------

``core_clk`` (1.111 ns) enters at the middle of the west edge, runs on M6 to
the die center and feeds a buffered H-tree on M5 and M6 to 16 taps, eight
columns in two rows. The taps lie at a quarter and three quarters of the
height, in the south and north bands. The tree's wires may cross the macro row
on M5 and M6, which the macros leave open, but its buffers and taps are placed
only in the channels and bands, never on a macro. The root buffer stands in
the channel west of the centre SRAM. Leaf trees below the taps are built by
the tree builder on the tap nets. Clock gates are ICGx5 cells, cloned so that
each drives at most 24 registers within 24 um, with no tree below it, so every
gated register is one gate below a leaf and the gated nets route as signals.
(At 30 um, one gated net of 18 flops reached 61.5 ps of clock slew at its far
pin at TT on run 34, against the 60 ps limit.) Each
SRAM's clock pins get a leaf of their own, a buffer beside the pins fed from
the nearest tap, which clocks the SRAM about one tree level ahead of its
slice's registers and gives its inputs their 50 ps of hold. Port registers are
held within 5% of the period (55.6 ps) of the mean clock arrival. ``csr_clk``
(10 ns, asynchronous to ``core_clk``) has a small tree at the west end.

Scan chains are ordered by clock net after the gates are cloned, so that
neighbours on a chain share a gate and see no skew on their scan path.

Each reset is asserted asynchronously into a two-flop synchronizer with
asynchronous clear in its own domain, which ``scan_mode`` bypasses. The
synchronizer flops are not scanned. The synchronizer's output then passes
through two ordinary flops of the same clock, which are scanned like any
other. Their output is the timed reset, asserted and released only at clock
edges, and it drives the synchronous resets, the reset terms of the
clock-gate enables and the gates on the handshake outputs of its domain.
Every other flop that needs a reset resets synchronously, because ASAP7 scan
flops have no asynchronous reset, and the enable of every clock gate in front
of such flops is ORed with the timed reset so that they see it. The data
registers of the slices, apart from the request register, take no reset,
because control flops mark when they hold valid data.

The handshake outputs (``host_req_ready``, ``host_rsp_valid``,
``media_cmd_valid``, ``media_wr_valid``, ``media_rd_ready``, ``csr_ack``) are
ANDed with the timed reset, and ``media_sync_req`` is ORed with it. The core
domain's outputs change together at the second edge after the pin falls, which
the interface specification bounds at three edges, and never between edges.
The port is therefore closed for as long as the logic behind it is in reset. A
reset that gated the outputs directly from the synchronizer would cut them at
any time in the cycle, and ``media_cmd_valid`` could fall at the sequencer
without ``media_wr_valid``.

``csr_ack`` is ANDed with the synchronizer's output as well, so it falls as
soon as ``csr_rst_n`` falls. The timed reset alone would leave an
acknowledgment from before the reset visible for up to three edges. The
synchronizer's output stays low until the second edge after the pin rises,
and the timed reset is low from the second edge after the pin falls, so the
two gates hold ``csr_ack`` low without a gap until the register-port logic
leaves reset. The register port has a single handshake output, so an
acknowledge that falls between edges cannot split a transfer the way the
media port's two valids could. The gates do not reach the core side, which
keeps the acknowledgment and read data of the last access until it sees
``csr_req`` low. A request raised before the core has seen ``csr_req`` low
takes them, which is why the interface specification (section "Register-port
reset alone") has you keep ``csr_req`` low until the register-port logic has
left reset. The synchronizer that brings the core's acknowledgment into
``csr_clk`` has no reset, because it only follows a signal that the
register-port reset keeps. A request held high across a short reset and
answered by the core is then acknowledged at the first edge after the port
logic leaves reset.

The reset epoch in the media tag is the one bit that a core reset does not
clear. It toggles instead, so that acknowledgments and returns of commands
issued before the reset are dropped. Every other register behind the media
command port is cleared, the command queue slots included. After any core
reset, the same requests at the same cycles, with the same credits and
mapping, therefore give the same ``media_cmd_op``, ``media_cmd_addr`` and
``media_cmd_tag[14:0]`` in every cycle, whether ``media_cmd_valid`` is high or
not.

The media sequencer and the block agree on their credit counts through the
four-phase handshake on ``media_sync_req`` and ``media_sync_ack`` that the
interface specification gives. The drain keeps the handshake state (Sync,
Release or Run). It counts credits and pops commands only in Run, and it drops
a command still in its issue stages when it leaves Run. A core reset starts
the handshake from Sync, and an acknowledge seen in Run (a sequencer reset
alone) restarts it, sets ``STATUS[4]`` and stops gap moves until the core
reset (hazard rule 9).

The register port crosses with a four-phase level handshake through two-flop
synchronizers. The requester holds address and data, and the core holds read
data until the request falls. A core reset clears the core side but for the
held read data, which the register port may be capturing as the reset
arrives, so a request still high when it ends is carried out again. A reset
synchronizer of ``core_rst_n`` in ``csr_clk`` (``u_core_active``) tells the
register port that the core is in reset, and no acknowledgment is captured
until it releases. After a core reset the next access also waits until the
register port has seen the core's acknowledgment low, so that the
acknowledgment of the access before the reset cannot be taken for it.
``csr_ack`` rises within six ``csr_clk`` cycles of ``core_rst_n`` rising, or
stays high.

Clock gating uses ``wpq_clock_gate``, an ICG cell with ``scan_en`` on its test
enable, per slice stage, per tag entry, per read buffer, per region and per
register group. Full scan is inserted after synthesis. Flops are swapped to
SDFH by a database script after the floorplan and stitched by location after
global placement into 16 chains on ``core_clk`` and one on ``csr_clk``, with
no chain mixing clocks and no chain ending on a flop that samples another
domain. Run 4 stitched 19,203 flops into 16 chains of 1,198 on ``core_clk``
and one of 35 on ``csr_clk``, so a load takes 1,198 shift cycles, about 12 us
at the 100 MHz shift clock. SDFH has only a QN output, so every chain inverts
from stage to stage.

``scan_en`` reaches every scan flop's SE pin and every clock gate's test
enable, about 26,600 pins. Right after the chains are stitched,
``flow/scan_tree.tcl`` gives it a balanced tree: the port's own buffer, a
chain of repeaters at most 60 um apart (at least two) to the centre of the
loads, then five levels of buffers over groups of nearby pins, 24 pins within
30 um at the leaves. The tree's nets are held from repair, so that repair
neither chains them nor pads each pin for hold, and clock-gate clones take
their test enable from the nearest leaf. The tree is sized for the shift
mode, whose input delays count from the mean clock arrival: its delay at FF
must exceed the spread of the clock arrivals and the SE hold time, and at SS
it must stay inside the 5 ns left of the 10 ns shift period after the input
budget. The flow constraints bound ``scan_en`` to that budget and the
placement report prints its slack both ways. Left to repair (run 33), the
scan enable became a chain 80 buffers deep, about 6 ns at SS.

Floorplan
---------

The core is 4:1 with its long edges north and south, and is sized for 46%
utilization of the scan-swapped netlist and the macros. Scan-swapped means
SDFH areas (0.3645 um2) in place of plain flops (0.2916 um2), because the swap
happens after the floorplan and would otherwise raise utilization by about
five points. The flow derives the outline from the synthesized netlist
(``flow/size_core.tcl``), and the outline is fixed at RTL freeze. Run 4 gave:

.. code-block:: text

   size_core: standard cells 12549.9 um2 with 19203 flops at scan size
   size_core: macros 2106.7 um2
   size_core: core area (12549.9 + 2106.7) / 0.46 = 31862.1 um2
   size_core: height sqrt(31862.1 / 4) rounded to 331 rows of 0.27 um = 89.370 um
   size_core: width 31862.1 / 89.370 rounded to 6602 sites of 0.054 um = 356.508 um
   size_core: utilization 46.00%, aspect 3.989

.. list-table::
   :header-rows: 1

   * - Item
     - Basis
     - Area (um2)
   * - Standard cells
     - 40 entries, 19,203 flops at SDFH size
     - 12,549.9
   * - Macros
     - 9 x 8.36 x 28 um
     - 2,106.7
   * - Total
     -
     - 14,656.6
   * - Core at 46%
     -
     - 31,862

The core is 356.508 x 89.370 um (31,861 um2, aspect 3.99), on the ASAP7 grid
of 0.054 um sites and 0.27 um rows. The die adds 20 sites and four rows on
each side for the pins, so it is 358.668 x 91.530 um. With the tap cells the
floorplan check measures 46.43% at the start, against 46 +- 1. The planning
figure of 320 x 80 um was exceeded because the design synthesized 55% above
the estimate (Units).

Placement padding is not cell area, but the placement density must leave room
for it and for the hold buffers at the macros. Global placement therefore
runs at a target density of 0.6.

Nine SRAM columns run along the length at a pitch of one ninth of the core
width, 39.61 um. Each macro is placed R0, with its pins on the west edge, at
mid-height from 30.78 um above the core edge (row 114), with a halo of four
rows (1.08 um). A soft blockage of 80 sites (4.32 um) west of each halo keeps
a strip free for the hold buffers of the macro's inputs. The logic of each
slice is placed in the 31.2 um channel to the west of its macro. This leaves
a north band of 30.6 um and a south band of 30.8 um. The valid-map SRAM is the
center column, with the tag CAM, age matrix, host control and drain around
it. The mapper's address pipeline and move engine sit in the south band at the
center, next to the command pins. The sixteen detectors, about 1,460 um2 of
cells before the scan swap and so about 3,200 um2 at 46%, are spread along
the south band over its middle half. The register block sits at the west end.

In run 4 only the macros, their keep-outs and the pins were fixed. No
placement region holds the tag CAM, drain, mapper or detectors yet, and the
placer put ``u_drain`` east of the center column (x = 235 um against 179 um),
which gave the worst placed path (Timing budget).

Host data and byte-enable pins, response data pins, media write-data and
read-return pins are placed in the column of their slice, so each 64-bit lane
runs straight from north to south. Op, address, tag and command pins are at
the center of their edge. ``core_clk`` is at mid-height of the west edge, with
the scan pins and ``core_rst_n`` below it and the register port above.
North and south pins are on M5 and west pins on M4 (both 0.048 um track
pitch), spread evenly on the tracks of their span.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Groups and pitch
     - Span
   * - North (356.508 um)
     - 1,150
     - 8 lanes of 136 (data 64, enables 8, response data 64) at 0.240 um, 62
       at the center at 0.576 um
     - 32.4 um per lane against a 39.61 um column, 35.1 um at the center
   * - South (356.508 um)
     - 1,175
     - 8 lanes of 136 (write data 64, enables 8, return data 64) at 0.240 um,
       87 at the center at 0.432 um
     - 32.4 um per lane, 37.2 um at the center
   * - West (89.370 um)
     - 115
     - ``core_clk`` 1, scan and core reset 35 at 1.248 um, register port with
       its reset, clock and chain 79 at 0.528 um
     - 42.4 um below the clock, 41.2 um above it

Power grid
----------

M1 and M2 follow the rows. M5 (vertical) and M6 (horizontal) carry straps,
with a macro grid of M5 straps over the M4 supply pins of each SRAM. M8 and M9
carry the top mesh and the block's supply pins. M7 carries no strap, and the
M5 to M8 via stacks land their M7 pads only on free M7 tracks, over the
SRAMs too. The M8 straps are 0.6 um wide and 1.2 um apart, because a wider
strap leaves an M6 pad in each via stack above the kit's 640 nm limit on M6
(run 4). A VDD and VSS pair repeats every 5.4 um on M8 and every 10.8 um on
M9, whose straps are 1.6 um wide. Both pitches were halved from 10.8 and
21.6 um after run 24, whose current map put the largest drops on M8 and on
the stacks beside the SRAMs.

The static drop limit of 3% per rail is split with the controller top, whose
grid feeds the block's M9 pins, because the two drops add. The block takes
1.5% as its own share, 10.5 mV of the 0.7 V nominal supply, held by a project
goal on ``ir_drop_pct`` in the sign-off configuration. The integration notes
give the top the other 1.5%. Each SRAM is analysed at 1.5 mW, 13.5 mW for the
nine. The cell power comes from the activity of the sustained-workload run.

Manufacturability rules
-----------------------

All three rules are applied by script from the installed kit at build time.

- Clock nets above the last buffer level are routed on M5 and M6 only.
- Every scan flop and every cell with five or more signal pins gets one site
  of padding on each side. The masters are found by a query over the library.
- Every fourth M7 track, counted from the kit's M7 track origin (x = 0.016 um,
  pitch 0.064 um), is blocked across the die before routing, and pins and grid
  avoid it. These 1,552 tracks, 0.256 um apart, are left to the chip's
  north-south nets between the neighbours, and M7 keeps three quarters of its
  capacity for the block.

A script on the routed database counts clock-trunk wire below M5, cells
missing their padding and shapes on reserved tracks. It must report zero in
each count. The trunk is every clock net from the clock ports down that drives
only tree buffers and inverters.

The clock ports lie on M6, the trunk's own layer, so the trunk joins them
with no wire below M5. Each tree cell has its pins on M1, so a trunk net must
pass the layers below M5 at each tree pin. What a legal stack
from an M1 pin to M5 contains follows from the kit's track grids and via
rules:

- V1 lands on the pin at an M2 track, and V2 on an M3 track. An M3 track
  lies at most half the M3 pitch (18 nm) from the pin along M2.
- V3 lands on an M4 track, at most half the M4 pitch (24 nm) from V2's M2
  track along M3.
- V4 lands on an M5 track, at most half the M5 pitch (24 nm) from V3's M3
  track along M4. The kit allows wires on M2 to M7 only along their tracks,
  so a wire cannot leave a stack on M5 off the M5 grid, and the M4 piece is
  needed at every pin.
- Each piece also holds the two vias' enclosures along its direction, and
  must meet its layer's minimum area.

.. list-table::
   :header-rows: 1

   * - Layer
     - Via distance
     - Enclosures
     - Minimum-area length
     - Limit
   * - M1
     - none
     - 11 + 11 nm (V1)
     - 37 nm
     - 37 nm
   * - M2
     - 18 nm
     - 14 + 14 nm (V1, V2)
     - 37 nm
     - 46 nm
   * - M3
     - 24 nm
     - 14 + 17 nm (V2, V3)
     - 37 nm
     - 55 nm
   * - M4
     - 24 nm
     - 20 + 23 nm (V3, V4)
     - 84 nm
     - 84 nm

The script reads these figures from the kit's technology and the block's
track grids at run time, and prints the limits. Starting at the pins, a
segment below M5 is counted as pin access when it lies inside a pin shape, or
when it touches the pin or the upper end of a via that is itself on the stack
and is no longer than its layer's limit. A via is on the stack when its lower
end touches pin access. The access is reported on a line of its own. Every
other segment below M5 counts against the rule.

Because the M4 limit is the layer's minimum-area length, V4 may stand up to
41 nm from V3 (84 nm less both enclosures). Where the nearest M5 track lies
under the supply grid, the stack takes the next one within that reach.

The flow's clock trunk stage builds this stack at every tree pin. The stage
is switched off (``WPQ_TRUNK`` = 0 in ``flow/config.mk``), so the trunk is
routed with the signals as in release 1.0. Its scripts stay, and
``WPQ_TRUNK`` = 1 brings it back as follows. After the tree is built, each
tree cell whose trunk pins have no room for a stack moves along its row by
whole sites, at most 48 (2.6 um), and all tree cells are then held in place. The
trunk is routed alone after global routing, with M2 to M4 closed to it by
blockages on every track except one window on each layer at each tree pin.
A window's interior is the stretch that the planned piece and the router's
minimum-area patch take, and the window adds beyond it the room that a line
end needs (the end-to-end spacing or the forward reach of the end-of-line
keep-out, or the non-default rule's double spacing). The neighbouring tracks
stay blocked, so pin access and the vias find no other track; on nets with
the non-default rule they open over the window for its double spacing. V1
is blocked on each tree pin's M1 shapes except around the planned access
point, and the router keeps the access points from which the plan was made.
The plan takes another crossing of tracks on the pin where the router's access
point has no room, keeps the interiors of different nets apart, and refuses
a window that would let a via land on a track that takes its piece past the
limit. The trunk's wiring is then laid as fixed wire, and the signals are
routed around it. The stage stops, naming the pin, where a tree pin has no
room for a stack.

Timing budget
-------------

Constraints are arranged by clock and interface in
``constraints/wpq_channel_func.sdc`` and ``constraints/wpq_channel_shift.sdc``.
The functional mode holds ``scan_en`` and ``scan_mode`` low. The shift mode
runs both clocks at the 10 ns shift period with ``scan_mode`` high and both
resets held inactive, and leaves ``scan_en`` free, so its paths to the scan
flops' SE pins and to the clock gates' test enables are timed from
``core_clk`` and from ``csr_clk`` at that period.
Setup uncertainty is 27 ps and hold uncertainty 8 ps. Cells and nets are
derated by 5% early and late, and the SRAM, whose Liberty is a typical view
only, by 10%. Hold is also met at the FF corner.

Port budgets are counted from the mean clock arrival at the registers. The
neighbour takes the outside share of the period, set as the external delay,
and the block keeps the rest less the setup uncertainty. Every port is
registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Outside
     - Inside the block
   * - ``host_*`` in and out
     - ``core_clk``
     - 450 ps
     - 634 ps
   * - ``media_*`` in and out
     - ``core_clk``
     - 500 ps
     - 584 ps
   * - ``csr_*`` in and out
     - ``csr_clk``
     - 5 ns
     - 4.97 ns
   * - clocks, resets, scan
     - by mode
     - half the period
     - half the period

The longest port path is ``host_rsp_ready``, which enters at the center of the
north edge and enables the response registers of all eight slices, up to
about 175 um away. It has 634 ps for a buffer tree across half the length and
the enable. Every other input lands in a register within a few microns of its
pin.

The critical one-cycle paths are budgeted below at SS. A cycle leaves 1,084 ps
after the setup uncertainty, which is about 1,030 ps of path delay before the
5% derate. The figures are estimates at 64 entries.

.. list-table::
   :header-rows: 1

   * - Path
     - Main terms
     - Estimate
   * - Stage M: match, decision, tag write
     - register 90 ps, 64 compares of 30 bits and reduction 250 ps, decision
       and free-entry select 200 ps, write fanout to 64 entries 250 ps, wire
       across the CAM 120 ps, setup 30 ps
     - 940 ps, the tightest
   * - Drain age-matrix pick
     - register 90 ps, eligibility 120 ps, 64-input pick per row 200 ps,
       encode and state update 200 ps, wire 100 ps, setup 30 ps
     - 740 ps
   * - Stage S broadcast
     - register 90 ps, buffered wire of about 160 um each way 200 ps, SRAM
       setup 50 ps
     - 340 ps
   * - SRAM read to response register
     - SRAM clock to output 218 ps (240 ps derated), valid-map check at the
       center 100 ps, load enable broadcast 200 ps, merge and setup 60 ps
     - 740 ps with derates

Stage M is the known risk, because back-to-back writes to one line must
coalesce without a bubble. The tag CAM is therefore placed at the center,
next to the stage A registers of op, address and tag. A register stage in the
broadcast, if one is needed, costs one of the two spare cycles of read-hit
latency.

Placed timing (run 4, SS, ideal clocks) has a worst setup slack of -1.3 ps on
one endpoint, within the placement target of -55 ps, and none of the paths
above is the worst. Every endpoint within 30 ps of failing (340 of them)
starts in ``u_drain`` and ends on a response register of a slice, through the
response select in ``u_read_ctl``. The select comes from the barrier state,
and three repeaters carry it about 180 um west to slice 0. The clock tree and
routing will push this path over. A register stage on the response select, or
a decision one cycle earlier in ``u_drain``, removes it in the RTL, and a
placement region that keeps ``u_drain`` at the center column shortens it.

SRAM inputs need 50 ps of hold at every corner, so hold buffers are budgeted
next to each macro's west edge. About 140 inputs per macro with two buffers
each give about 2,600 buffers.

The register-port crossings are bounded by ``set_max_delay
-ignore_clock_latency`` of one core period with ``set_false_path -hold``,
never by clock groups, and the asynchronous reset inputs get the same bound.
Every exception carries its reason in the constraint file.

Repair after routing
--------------------

The flow repairs setup 25 ps past zero and slew 20% inside the Liberty limit
before routing, because the extracted routed block reads worse than the
global-route estimate (the tag match by 32 ps in run 16). The delay cells
that hold back the port registers that arrive more than 30 ps ahead of the
mean are placed after the tree, where the spread already matches the routed
one.

After routing, ``flow/eco.tcl`` extracts the block with the platform's rules
and chooses threshold-voltage swaps: LVT to SLVT on failing setup paths and
on the drivers of nets over the slew limit, and LVT or SLVT to RVT on hold
paths under a margin at the fast corner where the cell keeps 60 ps of setup
slack. A swap keeps the cell's outline and pins. Flops and clock gates are
not swapped, since a faster flop shortens its direct scan path to the next
flop and breaks hold. The session that chooses the swaps needs incremental
global routing open, and closing it destroys the wires of every net on a
changed cell, so ``flow/eco_apply.tcl`` makes the same swaps on the routed
database as the router left it and stops if any routed net loses its wire.
Repairs that need new cells are left to the stages before routing. Run 21
met setup at SS this way with 29 swaps, from -28.3 ps.

Implementation status
---------------------

The RTL was frozen at 8012893, with the core outline of 395.064 x 98.820 um
that 46% utilization gives it, and has since changed only to mend the six
faults of release 1.0 in design review R24 to R29 and three faults of those
mends in R31 to R33, which run 36 laid out. ``make signoff`` built the frozen RTL from a clean checkout (run 20)
and, after a fix to the repair stage, signed it off in full in both modes at
SS, TT and FF (run 21): 21 checks pass, and hold at FF, slew on one net,
static IR drop, one register's clock arrival and the recorded figures miss.
Swaps to RVT on hold paths after routing meet hold, and sign-off in full on
that layout (run 23) leaves open only the slew, IR drop and reset-register
rows of ``signoff/pending``. The records in ``runs/`` give the reports behind
them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planning value
     - Run 16
     - Run 21
   * - ``ENTRIES``
     - 64
     - 40
     - 40
   * - Cells after synthesis, before scan
     - 50,000
     - 77,869
     - 98,180
   * - Flops
     - 19,000
     - 19,219
     - 24,202
   * - Core outline
     - 320.76 x 80.19 um
     - 357.372 x 89.370 um
     - 395.064 x 98.820 um
   * - Utilization at the start, with tap cells
     - 46%
     - 46.43%
     - 46.39%
   * - Standard cells after routing
     -
     - 85,672 (1,587 clock gates, 980 + 280 hold buffers)
     - 108,137 (2,341 clock gates, 14,941 repair and hold buffers)
   * - SLVT share
     - 35% or less
     - 0.59%
     - 2.16%
   * - Scan chains
     - 16 on ``core_clk``, 1 on ``csr_clk``
     - 16 of 1,198 flops, 1 of 35 flops
     - 15 of 1,510 and one of 1,511 flops, 1 of 37 flops
   * - Worst setup slack at SS, extracted
     - 0
     - -44.6 ps (71 endpoints)
     - +10.1 ps
   * - Worst hold slack at FF, extracted
     - 0
     - +3.7 ps
     - -5.7 ps (27 endpoints); +0.6 ps with the repair stage's hold swaps
       (run 23)
   * - Power on the workload
     -
     - not measured
     - 87.1 mW
   * - Static IR drop, VDD
     - 1.5% (goal), 3% (limit)
     - not measured
     - 3.10%

The 16 read buffers account for most of the growth from run 16 to run 21
(the slices from 4,459 to 6,777 um2 of cells after synthesis), and the
overlapping moves for 235 um2 of the mapper.

Release 1.0 is run 28 (commit ea07e4d, the RTL of 8012893): sign-off's release
run passes it, with +11.9 ps of setup at SS, +3.0 ps of hold at FF, 0.89%
static drop on VDD and 87.3 mW on the workload. The clock trunk below M5 is
open: under the access bound of section "Manufacturability rules", 2,063
segments and 558.5 um of run 28's trunk wire lie below M5 outside the tree
cells' pin access (record "Clock trunk below M5: the access bound and
trunk-first trials"). The flow's trunk stage (section "Manufacturability
rules") brought the trunk route of run 29 to 387 segments and 20.9 um, with
eight router markers left (record "Clock trunk on M5 and M6: stack windows and
the held trunk"). The stage is now switched off and deferred.
