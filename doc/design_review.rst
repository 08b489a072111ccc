Design review
=============

The review was done on the requirements and the plan alone, before any design
work, by working concrete failing cases through the plan. Findings R1 to R10
are fixed in the specification. R11 onward came later, from the protocol
models, the testbench's coverage, the first synthesis, a second reading of
the plan (R16 to R21), runs of the testbench over many seeds (R22 and
R23), cases worked against release 1.0 (R24 to R30) and cases worked
against its mends (R31 to R35), and some of them are still open.

Each finding names what covers it. A testbench run of ``wpq_channel_tb`` is
named by its plusargs, with the phase names that it prints in quotes.
``make model`` runs the Murphi models, and the model cases are phases of
``+test=forward`` (cases 1, 2 and 3) and ``+test=moves`` (case 4). The
testbench runs at 40 entries, and ``make workload64`` runs the workload at 64.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 26 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read partly hits entry E (bytes 0 to 31). A younger write coalesces
       bytes 32 to 63 into E, and E's drain reaches the media ahead of the
       read's media command, so the read returns the younger bytes. A miss
       against a younger drain of its line is exposed the same way.
     - high
     - One in-order address pipeline and command queue for reads, drains and
       moves. A miss is queued in stage M, and a hit pins its entry against
       drain selection until stage D (hazard rule 4).
     - ``+test=forward``: "model cases 1 and 3, read pin (review R1) and
       command order within a cycle", "older bytes and media data for a
       partial hit followed by a coalescing write, in-order media", "older
       media data for a miss followed by a write of its line, in-order
       media". ``+test=random +seed=1`` and ``+seed=2``: "random collisions
       on a few lines". ``make model``: the pipeline model without the read
       pin fails with case 1.
   * - R2
     - Four partial hits in a row, or a response stream stalled for a cycle,
       find the merge buffer or response slot missing in stage D, three edges
       after acceptance, while the registered ``host_req_ready`` can only
       fall one edge later. Reads are lost or merged with the wrong bytes.
     - high
     - Every request is covered for its read buffer and response slot at
       acceptance, and ready counts the requests in flight. Sixteen read
       buffers, five for the pipeline window and eleven for partial hits and
       full hits held behind media returns. Eight were too few: a run of media
       returns held the port for 1 to 7 cycles in 102 of 300 workload seeds,
       and the most buffers in use since then is 9.
     - ``+test=forward``: "eight back-to-back partial hits with slow media,
       then sixteen with response stalls". ``+test=backpressure``: "host
       response stalls of 10 to 20 cycles with full hits", "media read
       returns held back by a busy response path". ``+test=workload``.
   * - R3
     - With entries held until their acknowledgment in a ring, 45-cycle
       acknowledgments give 0.71 requests per cycle at 40 entries, and one
       slow acknowledgment at the head stalls allocation. A ring pointer also
       cannot tell a full queue from an empty one, so a barrier on a full
       40-entry queue is answered at once.
     - high
     - Entries are freed when the drain has read the row, any Free entry is
       allocated, and order is kept by an age matrix. Acknowledgments are
       counted by barrier epoch and by region epoch.
     - ``+test=workload`` and ``make workload64``: 1.0000 requests per cycle
       at 40 and at 64 entries. ``+test=barrier``: "barrier on an empty
       queue", "barrier on a full queue, credits at zero, then
       acknowledgments held", "barriers between writes with acknowledgments
       out of order".
   * - R4
     - A barrier followed by a stream of full read hits never gets a drain
       cycle, because host reads own the SRAM read port, so it waits as long
       as the reads go on. A media return behind a stream of hits waits the
       same way.
     - high
     - When the drain has waited 16 cycles under pressure,
       ``host_req_ready`` is held low for three cycles, and for one cycle
       when a media return has waited 16 cycles (R25). The interface states
       the barrier and read-miss latency bounds.
     - ``+test=barrier``: "barrier followed by 10,000 full hits" (221 cycles
       against 840) and "miss followed by 10,000 full hits" (52 cycles
       against 100).
   * - R5
     - A core reset alone in mid-traffic reloads credits while the sequencer
       still holds old commands, splits a write command from its data, lets
       stale acknowledgments free reused entries and stale returns answer new
       requests with a reused tag, and leaves ``host_req_ready`` high in the
       reset cycle.
     - high
     - Credits granted by the sequencer from zero, write command and data in
       one cycle, a reset-epoch bit in the media tag that drops stale
       acknowledgments and returns, handshake outputs ANDed with the reset.
     - ``+test=core_reset``: "core resets at random cycles in mid-traffic",
       "core reset while moves run". ``+test=errors``: "stale tags of the
       other reset epoch in traffic".
   * - R6
     - A core reset returns start, gap and keys to their reset values, so a
       line moved once is read from its old physical line and returns stale
       data. Gated flops whose enables are low during reset keep X, so
       control outputs are unknown after reset.
     - high
     - Firmware quiesces, saves and restores start, gap and keys around a
       core reset, and writes to them are refused unless quiesced. Every
       clock-gate enable is ORed with the reset. The interface carries a
       reset-scope table.
     - ``+test=core_reset``: "quiesce, save start, gap and keys, reset,
       restore and read every line", and "the same five requests after the
       power-up reset and after core resets in mid-traffic" for the gated
       command queue, which ``make bench-faults`` shows failing without one
       slot's reset. ``+test=registers``: "quiesced-only writes refused
       during traffic". ``make four-state``.
   * - R7
     - Writes to new lines at one per cycle need 1 + 2/128 media commands per
       cycle, so the rate settles at 0.985. A serial move engine of about
       150 cycles a move falls behind moves due every 128 to 142 cycles, and
       every region ends up owing two moves.
     - medium
     - The sustained workload is defined at no more than 0.9 media commands
       per request, with stated media latencies. Up to four moves in flight
       in different regions, with two move buffers.
     - ``+test=workload``: command-slot use 0.5370. ``+test=moves``: "new
       lines across 16 regions, interval 128, 100-cycle acknowledgments".
   * - R8
     - A core sized from the first synthesis with plain flops reads about 50%
       once the flops become SDFH (0.3645 against 0.2916 um2), and about 52%
       with padding, against 46% at start.
     - medium
     - The outline is sized from the scan-swapped area and the macros, now
       356.508 x 89.370 um from the synthesis of run 4 (R15).
     - ``make check-floorplan`` in CI: 46.43% at the start in run 4, against
       46 +- 1.
   * - R9
     - A block grid sized for the whole 3% leaves nothing for the grid of the
       controller top, about 1.3% more, so cells see up to 4.3%.
     - medium
     - The block takes 1.5% as its own share with a goal on
       ``ir_drop_pct``, and the integration notes give the top 1.5%.
     - ``signoff`` ir with the goal: 0.89% on VDD and 0.90% on VSS in run
       25, at the SRAMs of slices 2 and 0, under the goal of 1.5%, after the
       SRAMs' straps were stacked to M8 and the M8 and M9 pitches halved
       (record "Closure diagnosis after run 24"). Runs 21 and 24 read 3.10%.
   * - R10
     - H-tree branch points at mid-height land on macros, and the sixteen
       detectors do not fit at the center of the south band.
     - low
     - Tree buffers and taps are placed only in channels and bands. The
       detectors are spread along the south band.
     - The tree is built by ``flow/clock_prepare.tcl``, which puts the root
       in the channel west of the centre SRAM and every other level and tap
       on the band rows, and stops if a tap row falls in the macro row (runs
       11 to 16). No placement region holds the detectors yet.
   * - R11
     - In one cycle a miss in stage M, a partial hit in stage D and a drain
       selection can each make a media command, while the translation
       pipeline takes one per cycle. If a drain selected in the cycle of a
       partial hit's stage D, holding a younger write, enters the command
       order first, the read returns the younger bytes (found by the pipeline
       model, model case 3).
     - high
     - The RTL gives the translation pipeline one command slot per cycle: the
       read in stage M, then a waiting partial hit, a move and a drain pick.
       A waiting partial hit blocks drain selection (hazard rule 4).
     - ``+test=forward``: "model cases 1 and 3, read pin (review R1) and
       command order within a cycle". ``make model``: the pipeline model with
       the drain queued ahead of the cycle's reads fails with case 3.
   * - R12
     - The Start-Gap wrap move (gap 0, line N copied to line 0, start
       advanced) is never made by the testbench, so a fault in it would go
       unseen. Coverage shows the wrap branches of ``wpq_mapper``'s move pick
       and move completion uncovered.
     - medium
     - A phase sets ``GAP`` to 3 while quiesced and runs five moves through
       the wrap. A full rotation (2^26 + 1 moves) is not simulated.
     - ``+test=moves,start_gap_wrap,region_moves``: the gap wraps, start
       advances by one and every line reads back; ``region_moves`` also runs
       moves at interval 1 through a wrap with traffic on the moving lines.
   * - R13
     - A drain acknowledgment whose region-epoch count is zero must be
       dropped and counted in ``DROPPED``, but the testbench never sends one.
       The RTL decided the drop on the barrier-epoch count alone, so such an
       acknowledgment would count the region down through zero, and the next
       move in that region would wait for ever. Only a faulty sequencer sends
       it.
     - low
     - The mapper reports which region epochs have drains in flight, and the
       drain drops an acknowledgment for any other.
     - ``+test=errors,reset_assert``: an acknowledgment for a region with no
       drain in flight, sent while a barrier waits on another region, is
       dropped and counted.
   * - R14
     - The RTL keeps the command order of hazard rule 4 with a structure that
       the models do not check (one slot per cycle, a pick followed by a
       confirmation cycle, reservations checked at confirmation).
     - medium
     - Open, a known limitation stated in the specification. A pipeline model
       of the RTL's structure would close it.
     - The model cases in ``+test=forward`` and ``+test=moves``, and
       ``+test=random``, only.
   * - R15
     - The design synthesized 55% above the planned cell count, 77,547 cells
       at 40 entries against 50,000, and would not fit the planned
       320 x 80 um outline at 46%.
     - medium
     - The estimate left out the synchronous reset of the data flops, the
       mapper's region registers and the detectors' LRU stacks. ``ENTRIES``
       is set to 40, the legal value nearest the plan, and the outline is
       sized from the synthesis.
     - First synthesis at 40 and 64 entries. ``make check-floorplan`` on
       run 4 (utilization and outline).
   * - R16
     - The sequencer has granted 16 command and 16 write-data credits and the
       block is idle. A core reset alone clears the block's counts, while the
       sequencer still counts its credits as granted and returns none, so the
       first read miss or barrier after a write hangs. A reset of the
       sequencer alone lets it grant 16 again on top of the 16 the block
       holds.
     - high
     - A four-phase handshake on ``media_sync_req`` and ``media_sync_ack``
       clears both counts after a reset of either side before any credit is
       granted again. A reset of the sequencer alone sets ``STATUS[4]``.
     - ``+test=core_reset,credit_sync``: core resets with all credits held,
       a reset of the sequencer alone with an overrun check in the sequencer
       model, and the first transfer after each reset.
   * - R17
     - Firmware saves the mapping and resets the core. On release the host
       port opens at once, so a write in the first cycle is translated with
       the reset mapping and lands on another line's data, and restore writes
       are refused while that write is pending.
     - high
     - ``host_req_ready`` stays low after every core reset until firmware
       sets ``CONTROL[1]`` (mapping valid), and move enable resets to 0, so
       the mapper leaves reset quiesced and accepts the restore.
     - ``+test=csr_reset,map_restore``: the port stays closed through the
       restore of 16 regions (7,800 cycles), the first restore write is
       accepted, and every line reads back after moves in three regions.
   * - R18
     - Move returns fill both move buffers while their writes wait in the
       command queue behind host read misses. A third move return then holds
       ``media_rd_ready`` low, the sequencer's slots stay full of reads, no
       command credit returns, and the port deadlocks.
     - high
     - Already handled in the RTL: a move reserves its buffer when its read
       command is queued, so a move return always finds its buffer and no
       move buffer holds ``media_rd_ready`` low. The specification states
       the rule.
     - ``+test=backpressure,move_backpressure,move_holds``: few and slow
       credits, slow reads and many misses and moves complete, and ready is
       not held low for a move return while the response path is idle.
       ``move_holds`` runs four moves with 600-cycle reads, so all three
       buffers are taken at once and the fourth read waits for one, and a monitor on the media tags fails a move read into a
       buffer that is still taken.
   * - R19
     - A region owes two moves and holds ten pending entries when firmware
       clears move enable to quiesce. If owed moves kept holding drains, the
       queue would never empty, quiesce would never complete and a barrier
       would hang.
     - high
     - Already handled: while move enable is low no drain is held for owed
       moves, so the queue empties. Owed moves run once move enable returns.
     - ``+test=barrier,quiesce_owed``: a region owing two moves with ten
       entries held empties, ``STATUS[2]`` sets, the barrier completes, and
       the owed moves run after move enable returns. The region reaches two
       owed moves with acknowledgments held, not by an attack pattern.
   * - R20
     - ``core_rst_n`` falls just before the sequencer's capture edge. Through
       the asynchronously asserted synchronizer output, the gates on
       ``media_cmd_valid`` and ``media_wr_valid`` can fall at different
       times, so the sequencer takes a write command without its data.
     - high
     - Each synchronized reset passes two plain flops of its clock, and that
       timed reset gates the handshake outputs and resets the logic. The
       outputs now fall at a clock edge, within three edges of the pin.
       ``csr_ack`` alone is also gated by the synchronizer (R23).
     - ``+test=errors,reset_assert``: 24 resets asserted between edges during
       writes, with the valids checked at every edge and between edges. The
       gates' timing is covered by sign-off's timing of the output paths,
       which now start at flops.
   * - R21
     - A stream that stays in one region (2^26 lines) has one move in flight.
       With 500 ns acknowledgments and 150 ns reads a move takes about 1,035
       cycles while one falls due every 320 cycles, so the region soon owes
       two moves and its drains are held.
     - high
     - Up to four moves of one region overlap. Each advances a three-bit
       region epoch, and the moves leave their drain waits, read and write in
       order, with gap moved as each write is taken. A move whose source line
       was not translated since the move ahead started waits only for the
       counts up to that move's epoch, about 60 cycles in place of 475. A
       region owes a move until it leaves its drain wait.
     - ``+test=one_region,one_region_long``: 1.0000 requests per cycle, 11
       moves completed in the 4,000-cycle window with at most 2 in flight,
       and 10,000 requests with 25 moves in the 10,000-cycle window (R33).
       ``+test=barrier,quiesce_owed`` for the hold with
       acknowledgments held. ``make model``: the message model with two
       moves in flight, which fails with writes out of order (case 5) and
       with a short wait that skips the move ahead (case 6).
   * - R22
     - In the sustained workload a run of 12 host reads holds a drain write at
       the head of the command queue, because a drain write left only in a
       cycle without a host read in stage M. The misses of the run queue
       behind it until 22 of the 24 slots are claimed and ``host_req_ready``
       falls. At other seeds the Draining entries waiting in the queue fill
       the entries (38 of 40 in use). The workload ran below one request per
       cycle in 51 of 700 seeds at 40 entries and in 5 of 100 at 64.
     - high
     - A drain write also leaves beside a read miss, which reads no row, so
       only a read hit holds it. The room check for ``host_req_ready`` counts
       such a departure one cycle late, which keeps the match result off the
       ready path.
     - ``+test=workload`` and ``make workload64``. Sweeps of 700 seeds at 40
       entries and 100 at 64 all gave 1.0000 requests per cycle, with no
       cycle of the port held and at most 9 queue slots and 35 entries in
       use.
   * - R23
     - A register-port reset of one ``csr_clk`` cycle or less is over before
       the timed reset, two edges after the pin, reaches the port logic. The
       next request sees the acknowledgment of the access before the reset,
       still high, and takes its read data. The first ``ID`` read after
       the reset returned 0, 2 or 4, or the acknowledgment came late, in 13 of
       40 seeds.
     - medium
     - ``csr_ack`` is also ANDed with the output of the ``csr_clk`` reset
       synchronizer, which the pin clears at once, so it falls with the pin
       and stays low until the port logic leaves reset. The acknowledge
       synchronizer has no reset, so a request held high across a short reset
       is answered at the first edge out of reset. The core side keeps the
       old acknowledgment until it sees ``csr_req`` low, so the interface
       specification has ``csr_req`` kept low until the port logic has left
       reset.
     - ``+test=csr_reset,map_restore``: "register-port reset 0" to "5",
       which passed at seeds 1 to 100.
   * - R24
     - With acknowledgments withheld, one region takes 300 drain writes in
       one region epoch. Its 8-bit drain count reads zero at 256, so the
       drain drops the region's later acknowledgments, ``DROPPED`` reads 256
       and the barrier behind them is never answered. With move enable set,
       a fifth region takes 257 drain writes while four moves hold the slots.
     - high
     - The drain counts of regions and slots are 14 bits. Five open barrier
       epochs of at most 3,074 writes each stay below 2^14.
     - ``drain_count_wrap`` in ``+test=errors,reset_assert,drain_count_wrap,dropped_burst``
   * - R25
     - A barrier waits on 36 Pending entries while a full read hit on the
       oldest of them is offered in every cycle. The read pins that entry,
       which then counts neither as eligible nor as work, so the starvation
       count never runs and the barrier is not answered while the reads go
       on. A one-cycle bubble would not free it either, because the reads on
       each side of it keep the entry pinned.
     - high
     - The starvation count also runs in every cycle with a host read hit
       in stage M or S, also between reads of a line every second cycle, and
       the drain's hold lasts three cycles, which make the pinned entry
       eligible and let the drain pick it.
     - ``barrier_read_hits`` in ``+test=barrier,quiesce_owed,barrier_read_hits``:
       full reads of the oldest line in every cycle, in every second, third
       and fourth cycle, and in turn with reads of the newest line. The
       barrier is answered in 321, 164, 141, 145 and 338 cycles against 840.
   * - R26
     - A gap move's destination write reaches the port, and the sequencer
       loses it in a reset of its own. Gap has already moved, and the
       recovery of the integration notes saves and restores it, so the moved
       line is read from a physical line that never received its data.
     - high
     - A move keeps its buffer until its write is acknowledged. A
       resynchronization stops moves until the core reset, and the drain
       sends again, ahead of the command queue, every move write that left
       the queue and has no acknowledgment (hazard rule 9).
     - ``move_write_lost`` in ``+test=core_reset,credit_sync,move_write_lost,moving_line_read``,
       with one move write lost, and with the first of two lost while the
       second waits in the block
   * - R27
     - At gap-move interval 1, 552 drain writes of one region give 293 gap
       moves in place of 552. The hold for two owed moves reaches the drain's
       confirmation two cycles after the selection that brings the second,
       one more drain of the region is confirmed in between, and its move is
       dropped.
     - medium
     - The owed-move hold is raised from the selection that brings the
       second owed move.
     - ``move_interval_one`` in ``+test=coalesce,forward,move_interval_one``
   * - R28
     - A stale acknowledgment and a stale return arrive together in six
       cycles in a row. ``DROPPED`` rises by 9 for the twelve, because the
       drops are merged into one pulse a cycle with a surplus that saturates
       at 3.
     - low
     - The drain reports up to two drops a cycle, and the register block
       adds them with saturation at 0xFFFF.
     - ``dropped_burst`` in ``+test=errors,reset_assert,drain_count_wrap,dropped_burst``
   * - R29
     - ``core_rst_n`` falls after the core has answered a read of ``ID`` but
       before ``csr_ack`` has risen. The reset clears the held read data
       while the acknowledgment is still crossing, ``csr_ack`` rises inside
       the reset with 0x0000_0000, and the access that the core carries out
       again is never captured.
     - medium
     - The held read data is kept through a core reset, no acknowledgment is
       captured while ``u_core_active`` shows the core in reset, and after a
       core reset the next access waits until the register port has seen
       the core's acknowledgment low.
     - ``csr_read_core_reset`` in ``+test=csr_reset,map_restore,csr_read_core_reset``
   * - R30
     - The functional constraints hold ``scan_en`` at 0 and the shift
       constraints held it at 1, so no path from ``scan_en`` to the scan
       flops' SE pins or the clock gates' test enables was timed for setup
       or hold in any mode.
     - medium
     - The shift constraints leave ``scan_en`` free and time it from
       ``core_clk`` and from ``csr_clk`` at the 10 ns shift period. The
       check then fails: the flow drops setup from ``scan_en``, so its
       buffers form chains about 6 ns long against a 5 ns budget. Open until
       the flow times ``scan_en`` at the shift budget in a new layout, which
       run 35 did.
     - sign-off ``slack`` in shift mode on run 35: setup +4.053 ns at SS,
       +4.277 ns at TT, after the flow built a balanced ``scan_en`` tree and
       timed it at the shift budget (run 34: -2.329 ns at SS)
   * - R31
     - A host read of the moving line is accepted after the move's write
       reached the sequencer, misses, is translated with gap already moved,
       and waits in the block for a credit. The sequencer loses the write in
       its own reset. The mapper puts gap back, but the queued read still
       goes to the destination and returns that line's old contents.
     - high
     - The mapping is not put back. The lost write is sent again from the
       move's buffer ahead of the queued read, which then reads the copied
       data (hazard rule 9).
     - ``moving_line_read`` in
       ``+test=core_reset,credit_sync,move_write_lost,moving_line_read,resend_two``:
       the queued read and a read after the recovery, at four timings of
       acceptance and reset
   * - R32
     - After a resynchronization that loses no command, move slots are still
       taken and wait for ever to send their reads, a region comes to owe
       two moves, and its drains are held until the core reset, so a
       barrier is not answered.
     - high
     - Once moves stop, no move starts, the owed-move hold is off, and a
       move that has not formed its write is dropped and releases its line.
     - ``resync_owed`` in ``+test=errors,reset_assert,drain_count_wrap,dropped_burst,resync_owed``:
       barriers within 17 x ``ENTRIES`` + 160 cycles after four sequencer
       resets
   * - R33
     - One region takes the sustained workload with 500 ns
       acknowledgments. Each move's write waits for the acknowledgment of
       the move ahead, so the region finishes one move per write and
       acknowledgment (0.28 drain writes per cycle at interval 128), comes to
       owe two moves, and accepts down to 9,775 requests in 10,000 cycles.
     - medium
     - A move's write waits only for the write of the move ahead, as in
       release 1.0, because a lost write is now sent again from its buffer.
       Buffers held to the acknowledgment limit the rate (R35).
     - ``one_region_long`` in
       ``+test=one_region,one_region_long,one_region_writes``: 10,000
       requests and 25 gap moves in the 10,000-cycle window; 10,000 at
       seeds 1 to 12 at 40 and 64 entries
   * - R34
     - Two move writes, of two regions or of one, are lost in a sequencer
       reset while a read of each moving line waits in the command queue.
       After the handshake the drain sends the first write again, and in the
       next cycle, before it has loaded the second, the queue head pops: the
       read of the second line reads its destination before that line's
       write, and the host receives the old contents.
     - high
     - The command queue pops nothing while any lost move write is still
       to be sent again, so every such write leaves ahead of every queued
       command (hazard rule 9).
     - ``resend_two`` in
       ``+test=core_reset,credit_sync,move_write_lost,moving_line_read,resend_two``:
       two regions' moves and two moves of one region, five cases, each read
       answered with its line's data; it fails on the RTL before the mend
       (the second line read at cycle 2434, its write sent again at 2435)
   * - R35
     - One region takes the sustained workload with 75% writes, 500 ns
       acknowledgments and 150 ns media reads. A move keeps its buffer from
       the source read to the write's acknowledgment, about 600 cycles, so
       two buffers carry 2 x 128 / 600 = 0.43 drain writes per cycle. The
       region comes to owe two moves, its drains are held and the port
       closes: 9,269 to 9,757 requests in 10,000 cycles at seeds 1 to 12.
     - medium
     - Three move buffers carry 0.64 drain writes per cycle, so the four
       slots set the limit again (0.48 with every move waiting for its own
       epoch). The buffers are still held to the acknowledgment, so a lost
       write is sent again with its data.
     - ``one_region_writes`` in
       ``+test=one_region,one_region_long,one_region_writes``: 10,000
       requests, 35 to 37 gap moves and 0.445 to 0.466 drain writes per
       cycle of the region at seeds 1 to 12 at 40 and 64 entries; 9,269 to
       9,757 requests and 0.426 to 0.434 with two buffers

The review also worked through cases that hold. The Start-Gap wrap changes
the mapping of one line, the hit counter cannot saturate before the write
counter, zero hits give an interval of 128, and the common divider serves all
regions well within one saturation period. The long-axis broadcast (about
200 ps plus 50 ps setup) and the SRAM read into the response register (about
740 ps with derates) fit the period, and the pins of each slice column fit
its M5 tracks.
