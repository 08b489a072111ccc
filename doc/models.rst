Protocol models
===============

The ordering and replay rules of the write-pending queue are checked with two
Murphi models in ``model/``, run by the rumur model checker. The message
model (``wpq_messages.m``) treats each queue action as one atomic step and
checks the protocol between the host, the queue, the media and the move
engine. The pipeline model (``wpq_pipeline.m``) follows the same protocol
cycle by cycle through stages A, M, S and D, the drain and the move engine,
with only the stalls and bypasses that the specification states. Both are
written from the specification and doc/units.rst, not from the RTL.

Running the models
------------------

Run ``make model`` from the top of the checkout. It generates each checker
with rumur, compiles it with ``cc -O2 -mcx16``, runs it on two threads with a
limit of five minutes, and prints one line per run. The work files and logs
are placed in ``build/model``. The target fails when a model reports an
error, misses a cover point, runs out of time, or cannot be generated or
compiled.

The target then runs seven alternatives, each with one rule of the design
turned off through a constant at the top of the model, and fails unless every
one of them produces an error trace. This shows that the checks can fail, and
each trace is a bench case below. ``MODEL_THREADS`` and ``MODEL_SECONDS``
override the thread count and the limit.

.. list-table:: Results of ``make model`` on two threads
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - ``wpq_messages``
     - no error, every cover point hit
     - 5,342,019
     - 19,735,826
     - 141 s
   * - ``wpq_pipeline``
     - no error, every cover point hit
     - 2,050,278
     - 9,550,704
     - 143 s
   * - ``wpq_messages`` without the line hold
     - error trace (case 4)
     -
     -
     - 1 s
   * - ``wpq_messages`` with move writes out of region order
     - error trace (case 5)
     -
     -
     - 1 s
   * - ``wpq_messages`` with the short drain wait not waiting for the move
       ahead
     - error trace (case 6)
     -
     -
     - 6 s
   * - ``wpq_pipeline`` without the read pin
     - error trace (case 1)
     -
     -
     - 20 s
   * - ``wpq_pipeline`` with the row read one edge after selection
     - error trace (case 2)
     -
     -
     - 12 s
   * - ``wpq_pipeline`` with the drain queued ahead of the cycle's reads
     - error trace (case 3)
     -
     -
     - 30 s
   * - ``wpq_pipeline`` without the line hold
     - error trace (case 4)
     -
     -
     - 48 s

What the models check
---------------------

Both models check the same properties.

* Ownership. At most one Pending entry holds a line.
* Data. A read returns, byte by byte, the newest write accepted before it,
  merged with media data where the queue holds no byte. The message model
  also checks that the media holds every line's newest data whenever nothing
  is in flight.
* Order. A barrier is answered only when every write accepted before it has
  its media acknowledgment. Ghost marks are set on every live entry and drain
  at the barrier's stage M and checked when it is answered, independently of
  the epoch counters. Barriers are answered in order.
* Messages. A read return, acknowledgment, move return or response that no
  state expects is an error, as is a counter that would go below zero or an
  overflow of any queue.
* Moves. The message model checks the ordering hazard of the requirements
  directly: no move leaves its drain wait while a drain of its line is in
  flight, and no region epoch is reused while it is counted.
* Deadlock. From every reachable state, a state with nothing outstanding can
  be reached (a rumur liveness property), and no state other than that one is
  without a successor.

Data is 0 except in one write per run, chosen freely by the checker, which
writes 1. A read of the wrong write is caught in the run that marks either
of the two writes, so two values are enough.

Sizes and what is left out
--------------------------

The pipeline model has one region of two lines with three physical lines
(Start-Gap with N = 2), so a move changes the mapping of one line, and the
third move after reset wraps the gap and advances the start register. The
message model has three lines and four physical lines, the smallest region
in which the short drain wait can be taken: with two lines every drain
between two moves is of the moving line or of the line that the next move
takes, which is then no longer clean. Lines have two bytes. Writes carry byte 0 or both
bytes, and reads ask for the whole line, because the two bytes are
symmetric.

.. list-table::
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline model
   * - Lines, physical lines
     - 3, 4
     - 2, 3
   * - Host requests per run
     - 4
     - 3
   * - Entries
     - 2 (no Draining state, the drain is atomic)
     - 3
   * - Reads waiting on media
     - 2
     - 3 (one per request)
   * - Barriers waiting, barrier epochs
     - 2, 4
     - 2, 4
   * - Media
     - 3 commands and acknowledgments in all
     - 4 in the issue queue, 2 credits, 3 acknowledgments
   * - Moves
     - as many as the drains call for, at most 2 owed, 2 in flight in the
       region, region epochs modulo 3
     - 1 per run
   * - Initial start and gap
     - 0 and 2
     - every value

Both models leave out the following, which is left to the testbench.

* More than one region, and so moves in flight in different regions. The
  randomizer is left out, because it is a fixed bijection per region.
* The attack detector. The checker decides freely at each drain selection
  whether the region's interval has expired.
* The response stream and its back-pressure, the count of 16 read
  buffers, the 16-cycle rule that holds ``host_req_ready`` low, and
  ``media_rd_ready``. Responses and read returns are taken as they are made.
* Core, register-port and sequencer resets, with the resend of lost move
  writes, the reset epoch of the media tag, and the register port.
* Reserved opcodes and byte-enable patterns other than the two above.

The pipeline model also leaves out the latency of the address pipeline. A
command is translated in the cycle it leaves the issue queue, which is the
cycle it enters ``xlat_in_valid``, and the media executes it at any later
time. The media executes commands in order per physical line and in any order
across lines, and returns acknowledgments in any order.

The request and move limits keep each run under five minutes. Most of the
pipeline model's time goes to the liveness proof, and with two moves per run
it took 237 s, too close to the limit. The pipeline model has one move per
run, so drains held while a region owes two moves, and moves that overlap in
one region, are checked in the message model only. The message model with
three lines and five requests did not finish its liveness proof in 15
minutes, so it runs four requests. It keeps the plan's view of a move: a
start that reserves and advances the epoch in one step, and the next gap and
start held in two variables, where the RTL finds them from the slot ahead.
The settle time of the translation pipeline, the move buffers and the one
move per cycle that completes are left to the testbench. A
case that needs more than three requests through the pipeline, such as a
full queue at 40 to 64 entries, is left to the testbench.

Rules the models fix
--------------------

The specification leaves the following open. Each is decided here, and
rules 1 to 8 are checked by the pipeline model. Cycle n ends at edge n.

#. A read in stage M matches Pending entries as they are at the start of its
   cycle. If the drain selects that entry in the same cycle, the selection
   stands and the read is still a hit. Its pin takes effect from the next
   cycle, so the match does not reach the selection path. This is safe
   because the drain reads the row no earlier than two edges later, after
   the read's SRAM read, and no younger write can coalesce into a Draining
   entry.
#. The pin of a read hit holds its entry against selection while the read is
   in stages S and D.
#. The address pipeline takes one command per cycle, but up to four can be
   made in one cycle. A partial-hit read must enter the command order ahead
   of every drain selected in or after the cycle of its stage D, and a miss
   ahead of every drain selected in or after its stage M (case 3). The model
   keeps a small in-order issue queue in front of ``xlat_in_valid``, written
   in this order within a cycle: the partial-hit read of stage D, the miss of
   stage M, the drain selected in the cycle, then a move command. Another
   structure, such as one slot per cycle in which a waiting partial-hit read
   blocks drain selection, must keep the same order and is not checked
   here.
#. A drain command takes its place in the issue queue at selection, and the
   row data joins it after the row read. The command waits at the head of
   the queue until its row has been read. Rows are read in selection order,
   and one row waits in the write-data register.
#. ``host_req_ready`` reserves an issue-queue slot for every read in flight,
   so a read never finds the queue full in stage M or D. Drain and move
   commands take a slot only when one stays free for each read in stages A
   to D.
#. The drain reads a row on an edge with no read hit in stage S, and no
   earlier than two edges after selection. Selection is the edge at which
   the entry becomes Draining, so a pick that leaves the entry Pending for
   one more cycle counts from the later edge. The entry is Free from the
   cycle after the row read.
#. A barrier takes the current epoch and advances it in stage M, in order
   with the allocations of older writes.
#. A move that reserves a line in the cycle a drain of that line is selected
   lets the drain go. ``reserve_held`` rises in the cycle after
   ``reserve_valid``, and the mapper flips the region epoch at the end of
   that cycle, so the drain is counted in the old epoch and its command
   precedes the move's source read.
#. The hold applies to every Pending entry of the reserved line, including
   one allocated while the line is held. An RTL that keeps a hold bit per
   entry must set it at allocation from the reserved lines.
#. Moves of one region leave the drain wait, send their reads and send their
   writes in the order in which they started, and each write moves gap (and
   start at the wrap). Out of order, a read of the older move's line is
   translated with the younger move's gap before the older copy is written
   (case 5). In the model the write moves gap as it is queued, which is the
   RTL's edge after the core takes it.
#. A move may leave the drain wait on the counts up to the epoch of the move
   ahead when no command was translated to its source line since that move
   started. It must still wait for those counts to be zero, including the
   count of the move ahead's own epoch when that move took the short wait
   itself (case 6).
#. A move completes at its acknowledgment only once the count of its own
   epoch is zero, so the count stays live for as long as a drain of that
   epoch can still be acknowledged.

What the models found
---------------------

No fault was found in the hazard rules of the specification. With the rules
above, both models run without an error.

The specification queues a miss in stage M and a partial hit in stage D,
while ``xlat_in_valid`` takes one command per cycle. Rules 3 to 5 close that
gap inside ``wpq_drain`` without a change to doc/units.rst.

The wait for the old region epoch in hazard rule 6 is not what keeps data
correct in these models. In runs with the wait removed, and with the epoch
flipped in the reservation cycle, no error was found, because every drain of
the line selected before the hold is ahead of the move's source read in the
command order, and the media executes one physical line in order. The line
hold is what keeps data correct (case 4). Keep the wait anyway. It is needed
as soon as a move command can overtake a drain command still in the issue
queue, for example if move commands enter the address pipeline ahead of the
issue queue.

Rule 9 follows from the line compare in the pipeline model, which has no
per-entry hold bits. It is a rule for the RTL and is not checked here.
Rules 10 to 12 are checked by the message model only.

With overlapping moves, a third move of a two-line region moved the line of
the first move again while the first waited for its acknowledgment, and the
check that a move changed the right line, made at the acknowledgment, failed.
That is a fault of the model's size, because a region of N lines needs N + 1
moves in flight for it. The check is made where the mapping changes, at the
write.

The other errors met while the models were written were faults of the
models, not of the design: the finished state of a run was reported as a
deadlock, and a cover point could not be reached with two requests per run.

Bench cases
-----------

Each case below is an error trace of one of the alternatives, written as it
appears at the host port. Cycle 0 is the first request. Set the drain low
mark to 0 so that the drain selects as early as it may. Line A is any line,
"old" and "new" are two different data patterns, and the media holds its
initial data for line A.

Case 1, read pin (review R1).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Host request
     - Inside the block
   * - 0
     - write A, byte 0 = old
     -
   * - 1
     - read A, all bytes
     - the write allocates entry E
   * - 2
     - write A, all bytes = new
     - the read hits E
   * - 3
     -
     - E is pinned, the second write coalesces into E
   * - 4
     -
     - the read is a partial hit, its media read is queued

The read must return byte 0 from the first write and the other bytes from
the media. Without the pin, E is selected in cycle 3 and its drain, holding
the second write, reaches the media ahead of the read.

Case 2, row read two edges after selection.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Host request
     - Inside the block
   * - 0
     - write A, byte 0 = old
     -
   * - 1
     - write A, byte 0 = new
     - the first write allocates entry E
   * - 2
     -
     - E is selected, the second write coalesces into E
   * - 3
     - read A, all bytes
     - the second write's row write
   * - 4
     -
     - the read misses and queues behind E's drain

The read must return new in byte 0. A row read at edge 3 returns the old row,
because the SRAM returns the old row when a row is written and read at the
same edge.

Case 3, command order within a cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Host request
     - Inside the block
   * - 0
     - write A, byte 0 = old
     -
   * - 1
     - read A, all bytes
     - the write allocates entry E
   * - 2
     - write A, all bytes = new
     - the read hits E, E is selected (rule 1)
   * - 3
     -
     - the second write allocates entry F, E is Draining
   * - 4
     -
     - the read is a partial hit and queues its media read, F is selected

The read must return byte 0 from the first write and the other bytes from
the media. If F's drain is queued ahead of the read, the read returns the
second write.

Case 4, line hold during a gap move. Pick line B, the line that the next gap
move of its region relocates (physical gap - 1, or physical N at a wrap).

#. Write another line of the region, so that its drain makes the region owe
   a move, and let the move reserve B.
#. Write B with new data while the move waits for its source read or its
   acknowledgment. Use acknowledgment latencies of 100 cycles so that the
   move is long.
#. After ``MOVES`` has advanced, read B.

The read must return new. Without the hold, B's drain goes to the old
physical line after the move has read it, and the mapping then points to the
copy without it. The message model found this with two writes and one
drain, and the pipeline model with a write in cycle 0, the move reserving B
at the end of cycle 3, a write of B in cycle 5 and a read of B in cycle 10.

Case 5, move writes in region order. Use one region with acknowledgments of
about 100 cycles and media reads whose latency varies by more than that.

#. Write line A, the line of the region's next move, with new data and let it
   drain, then write further lines of the region until it owes a move and the
   move of line A starts.
#. Write more lines until the second move, of line B, starts before the first
   has written.
#. Let the second move's read return first, and read line A as soon as
   ``GAP`` has moved by one.

The read must return new. If the second move's write went first, gap would
skip line A's old physical line before A's copy is written, and the read
would find the destination empty.

Case 6, short drain wait behind a move that took it. Pick lines B and C, the
lines of the region's second and third moves after the current gap.

#. Write C and let it drain, with its acknowledgment delayed, after the
   first move has started and just before the second move starts.
#. Let the first two moves run, the second on the short wait, and start the
   third, the move of C.

The third move must not read C until C's acknowledgment has come back, which
the count of the second move's epoch shows, although no command was
translated to C's physical line after the second move started.
