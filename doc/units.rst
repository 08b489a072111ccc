Unit interfaces
===============

This page fixes the signals between the units of ``wpq_channel``, so that each
unit can be written and tested on its own. The ports of the block itself are
in the interface specification, and the pipeline, hazard rules and floorplan
are in the plan.

Conventions
-----------

Every unit runs on ``core_clk`` except the register-port half of
``wpq_csr_cdc``, which runs on ``csr_clk``. Each domain has one reset
synchronizer (``wpq_reset_sync``), followed in the top by two plain flops of
the same clock. Their output, the ``rst_n`` of every unit, is asserted and
released at clock edges, two edges after the synchronizer. Every other flop
resets synchronously on ``!rst_n``, because ASAP7 scan flops have no
asynchronous reset, except the data registers of ``wpq_slice`` behind its
request register, which control flops mark valid. Every other clock-gate
enable is ORed with ``!rst_n`` so that gated flops see the reset. ``wpq_csr_cdc`` also takes the output of the
``csr_clk`` synchronizer (``csr_sync_rst_n``), which gates ``csr_ack`` alone,
and ``core_active``, the output of a third synchronizer (``u_core_active`` in
the top) that brings ``core_rst_n`` into ``csr_clk``. While ``core_active``
is low, ``wpq_csr_cdc`` captures no acknowledgment.

A pulse is high for exactly one ``core_clk`` cycle. Addresses called logical
are host line addresses (``addr[29:26]`` region, ``addr[25:0]`` line).
Physical addresses are 31 bits, ``{region[3:0], physical[26:0]}``.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Notes
   * - ``wpq_sram``
     - ``clk``, ``write_enable``, ``write_address[5:0]``, ``write_data[63:0]``,
       ``write_mask[63:0]``, ``read_enable``, ``read_address[5:0]``,
       ``read_data[63:0]``
     - One ``fakeregfile_64x64``. Both macro clocks are ``clk``. Read data is
       valid in the cycle after the read edge and holds until the next read.
       A write and a read of one row at the same edge return the old row.
   * - ``wpq_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ICG cell of the kit. ``test_enable`` is ``scan_en``.
   * - ``wpq_sync``
     - parameter ``WIDTH``; ``clk``, ``rst_n``, ``d``, ``q``
     - Two flops per bit, reset low.
   * - ``wpq_reset_sync``
     - ``clk``, ``arst_n``, ``scan_mode``, ``rst_n``
     - Two flops with asynchronous clear. ``rst_n`` follows ``arst_n``
       directly while ``scan_mode`` is high.

Mapper
------

``wpq_mapper`` holds the region registers, the translation pipeline, the
move engine, the per-region drain counts by region epoch, and the sixteen
``wpq_attack_detector`` instances.

Translation pipeline. Every media command passes through it in order. It has
no stall, so the drain counts the commands inside it against the command
queue's free space before it sends one.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (mapper)
     - Width
     - Meaning
   * - ``xlat_in_valid``
     - in
     - 1
     - a command enters
   * - ``xlat_in_address``
     - in
     - 31
     - logical address in bits 29:0, or a physical address when
       ``xlat_in_physical`` is set
   * - ``xlat_in_physical``
     - in
     - 1
     - pass the address through untranslated (move commands)
   * - ``xlat_in_info``
     - in
     - ``INFO_WIDTH``
     - carried unchanged (op, media tag, entry or buffer index)
   * - ``xlat_out_valid``, ``xlat_out_address``, ``xlat_out_info``
     - out
     - 1, 31, ``INFO_WIDTH``
     - the same command ``XLAT_STAGES`` cycles later, address physical

``INFO_WIDTH`` is a parameter of the mapper set by the top. The mapping uses
the region registers as they are in the cycle that the command enters. Only a
completed move changes them, and only for the one reserved line.

Move engine. A move asks for command slots and tells the core which logical
line it reserves.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (mapper)
     - Width
     - Meaning
   * - ``move_command_valid``
     - out
     - 1
     - a move command waits
   * - ``move_command_write``
     - out
     - 1
     - 0 read of the source line, 1 write of the destination line
   * - ``move_command_address``
     - out
     - 31
     - physical address
   * - ``move_command_id``
     - out
     - 2
     - move slot, carried in the media tag
   * - ``move_command_buffer``
     - out
     - 2
     - move buffer (0 to 2) that receives the read data, or sends the write data
   * - ``move_command_ready``
     - in
     - 1
     - the core took the command into the translation pipeline this cycle
   * - ``move_read_done``, ``move_read_id``
     - in
     - 1, 2
     - the source line's data is in its move buffer
   * - ``move_ack``, ``move_ack_id``
     - in
     - 1, 2
     - the destination write is acknowledged
   * - ``reserve_valid``
     - out
     - 4
     - move slot m holds logical line ``reserve_line[m]``
   * - ``reserve_line``
     - out
     - 4 x 30
     - logical line reserved by each slot
   * - ``reserve_held``
     - in
     - 4
     - the core holds the line: from this cycle on, no Pending entry of
       that line is selected for drain
   * - ``region_hold``
     - out
     - 16
     - drains to these regions are not selected (the region owes two moves,
       or the selection that the mapper counts in this cycle brings its
       second)
   * - ``rewrite_slot``
     - in
     - 2
     - move slot whose destination write the drain is to send again
   * - ``rewrite_address``
     - out
     - 31
     - destination address of that slot's write
   * - ``rewrite_buffer``
     - out
     - 2
     - move buffer that holds that slot's data

A move buffer is taken when the source read is formed and freed when the
destination write is acknowledged, so a move return always finds its buffer
and a lost write can be sent again from it. The four slots may serve one
region. The mapper changes gap (and start at the wrap) one edge after the
core takes a destination write, and ``move_ack`` ends the move. A
destination write is offered only once the region's move ahead has offered
its own. ``rewrite_address`` and ``rewrite_buffer`` follow ``rewrite_slot``
without a register, and the drain registers them when it loads a write to
send again.

Region drain counts. Each region has a three-bit epoch and counts the drain
writes of its current epoch. A move takes over that count when it advances
the epoch, so each live epoch has one count.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (mapper)
     - Width
     - Meaning
   * - ``region_epoch``
     - out
     - 16 x 3
     - current epoch of each region
   * - ``drain_select``, ``drain_select_address``
     - in
     - 1, 30
     - a drain write was selected this cycle; the mapper counts it in the
       region's current epoch, and its detector and interval counter see it
   * - ``drain_ack``, ``drain_ack_region``, ``drain_ack_epoch``
     - in
     - 1, 4, 3
     - a drain write's acknowledgment, with the region epoch that the
       selection recorded in its media tag. Region and epoch are the tag
       fields of the acknowledgment in the drain's register, valid whether
       or not ``drain_ack`` is high.
   * - ``region_open``
     - out
     - 1
     - the count named by ``drain_ack_region`` and ``drain_ack_epoch``
       stays above zero after this edge. The drain drops an acknowledgment
       while it is low.

The mapper advances a region's epoch at the end of the first cycle in which
``reserve_held`` is high for that move, so a selection in any earlier cycle is
counted in the old epoch, and no selection of the reserved line happens
later. It reads the source line once the drain wait of the specification's
hazard rules has ended.

Register access. ``wpq_csr`` decodes the region window and passes it on.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (mapper)
     - Width
     - Meaning
   * - ``map_register_valid``
     - in
     - 1
     - pulse
   * - ``map_register_write``
     - in
     - 1
     - write (only sent when the write is allowed)
   * - ``map_register_region``
     - in
     - 4
     - region
   * - ``map_register_field``
     - in
     - 3
     - 0 start, 1 gap, 2 key 0, 3 key 1, 4 key 2, 5 detector counts,
       6 interval and moves owed
   * - ``map_register_wdata``
     - in
     - 32
     -
   * - ``map_register_rdata``
     - out
     - 32
     - valid in the cycle after the pulse
   * - ``move_enable``
     - in
     - 1
     - from the control register; while low no move starts, owed counts do
       not grow and ``region_hold`` is zero
   * - ``media_resync``
     - in
     - 1
     - pulse from the drain (``resync_event``): from then until reset no
       move starts, no move command is formed, ``region_hold`` is zero, and
       every move that has not formed its destination write is dropped
   * - ``mapper_idle``
     - out
     - 1
     - no move in flight
   * - ``move_completed``
     - out
     - 1
     - pulse per completed move, none for a dropped one
   * - ``scan_en``
     - in
     - 1
     - test enable of the mapper's and the detectors' clock gates

Tag CAM and drain
-----------------

The tag CAM tells the drain which entries it can pick, and which are held
back by host reads, for the starvation count.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (``wpq_tag_cam``)
     - Width
     - Meaning
   * - ``eligible_any``
     - out
     - 1
     - some Pending entry is eligible for a pick (registered)
   * - ``pinned_any``
     - out
     - 1
     - a host read hit is in stage M or S, so its entry is pinned
       (registered). The drain counts the cycle as waiting.

Register file
-------------

``wpq_csr_cdc`` turns the four-phase register port into a one-cycle request
in the core domain and holds the read data until ``csr_req`` falls, through
a core reset as well.

.. list-table::
   :header-rows: 1

   * - Signal (core side)
     - Dir (``wpq_csr``)
     - Width
     - Meaning
   * - ``register_request``
     - in
     - 1
     - pulse, address and data stable
   * - ``register_write``, ``register_address``, ``register_wdata``
     - in
     - 1, 8, 32
     -
   * - ``register_done``, ``register_rdata``
     - out
     - 1, 32
     - pulse, at most two cycles after the request
   * - ``queue_empty``, ``occupancy``, ``barriers_waiting``
     - in
     - 1, 7, 3
     - from the tag CAM and the drain
   * - ``dropped_events``
     - in
     - 2
     - from the drain: the stale acknowledgments and returns dropped this
       cycle, 0 to 2
   * - ``error_event``
     - in
     - 1
     - pulse: a reserved opcode was answered with an error
   * - ``resync_event``
     - in
     - 1
     - pulse from the drain: the sequencer acknowledged in Run, and the
       credit handshake restarts
   * - ``mapping_valid``
     - out
     - 1
     - ``CONTROL[1]``, to ``wpq_host_if``, which holds ``host_req_ready``
       low while it is low
   * - ``drain_low_mark``, ``drain_high_mark``
     - out
     - 7, 7
     - drain thresholds

Register map (byte addresses, 32-bit registers, ``csr_addr[1:0]`` zero). An
unmapped address reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5751_0001
   * - 0x04
     - ``CONTROL``
     - RW
     - [0] move enable (reset 0); [1] mapping valid (reset 0); [14:8] drain
       low mark (reset 0); [22:16] drain high mark (reset 32)
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - [0] queue empty (no entry in use, no request in stage M and no media
       command waiting to be sent); [1] mapper idle; [2] quiesced (move
       enable low, mapper idle, queue empty); [3] write refused (sticky,
       write 1 to clear); [4] media resynchronized (sticky, write 1 to
       clear); [14:8] occupancy; [18:16] barriers waiting
   * - 0x0C
     - ``DROPPED``
     - RO, clear on write
     - [15:0] stale acknowledgments and returns dropped, up to two a cycle
       (an acknowledgment and a return), saturating at 0xFFFF
   * - 0x10
     - ``ERRORS``
     - RO, clear on write
     - [15:0] reserved-opcode requests, saturating
   * - 0x14
     - ``MOVES``
     - RO
     - [31:0] completed gap moves, wrapping
   * - 0x18
     - ``REGION``
     - RW
     - [3:0] region selected for 0x1C to 0x34
   * - 0x1C
     - ``START``
     - RW, quiesced
     - [25:0]
   * - 0x20
     - ``GAP``
     - RW, quiesced
     - [26:0], reset 2^26
   * - 0x24, 0x28, 0x2C
     - ``KEY0`` to ``KEY2``
     - RW, quiesced
     - [12:0] Feistel round key. ``KEY0``, ``KEY1`` and ``KEY2`` are the
       keys of the first, second and third rounds.
   * - 0x30
     - ``DETECT``
     - RO
     - [15:0] write counter; [31:16] hit counter
   * - 0x34
     - ``INTERVAL``
     - RO
     - [7:0] gap-move interval; [9:8] moves owed (due and not past their
       drain wait)

A write to a quiesced-only register while the block is not quiesced is
dropped and sets ``STATUS[3]``.

Randomizer
----------

The 26-bit line is split into a left half ``line[25:13]`` and a right half
``line[12:0]``. Each of the three rounds maps ``(L, R)`` to ``(R, L ^ F(R, K))``
with its key ``K``. ``KEY0``, ``KEY1`` and ``KEY2`` are the keys of the first,
second and third rounds. With ``y = x ^ k`` and 13-bit left rotation ``rotl``,
``F(x, k) = y ^ rotl(y, 7) ^ (rotl(y, 1) & rotl(y, 2))``. The inverse runs the
rounds in reverse order. After the third round the randomized line is
``{L, R}``.

Media tag
---------

The 16-bit media tag is private to the block, and the sequencer only echoes
it. Bit 15 is the reset epoch and bits 14:13 the kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Use
     - Bits 12:0
   * - 0
     - host read miss
     - [11:0] host tag
   * - 1
     - media read for a partial hit
     - [3:0] read buffer
   * - 2
     - drain write
     - [9:7] barrier epoch; [6:4] region epoch; [3:0] region
   * - 3
     - move read or write
     - [5:4] buffer; [3] write; [2] zero; [1:0] move slot
