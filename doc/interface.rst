Interface specification
=======================

You see ``wpq_channel`` through three ports. The host port on the north edge
takes line requests from the CXL transaction layer and returns read data and
barrier completions. The media port on the south edge sends line reads and
writes to the media sequencer and takes its read returns and write
acknowledgments. The register port on the west edge, on its own clock, gives
firmware the control, status and mapping registers. This page gives what is
seen at each of them, fully enough to verify the block from.

Ports
-----

Every port except the register port and ``csr_clk`` is timed on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``host_req_valid`` / ``host_req_ready``
     - in / out
     - 1 / 1
     - request handshake
   * - ``host_req_op``
     - in
     - 2
     - 0 read, 1 write, 2 persist barrier, 3 reserved
   * - ``host_req_addr``
     - in
     - 30
     - line address
   * - ``host_req_tag``
     - in
     - 12
     - returned with the response
   * - ``host_req_data`` / ``host_req_be``
     - in
     - 512 / 64
     - write data and byte enables; for a read, ``be`` names the requested
       bytes
   * - ``host_rsp_valid`` / ``host_rsp_ready``
     - out / in
     - 1 / 1
     - response handshake
   * - ``host_rsp_tag``, ``host_rsp_status``
     - out
     - 12, 2
     - status 0 read data, 1 barrier complete, 2 error
   * - ``host_rsp_data``
     - out
     - 512
     - read data
   * - ``media_cmd_valid``, ``media_cmd_op``
     - out
     - 1, 1
     - command stream, op 0 read, 1 write
   * - ``media_cmd_addr``, ``media_cmd_tag``
     - out
     - 31, 16
     - physical line ``{region, line}``, tag echoed on the return or
       acknowledgment
   * - ``media_cmd_credit``
     - in
     - 1
     - one command credit returned per cycle asserted
   * - ``media_wr_valid``, ``media_wr_data``, ``media_wr_be``
     - out
     - 1, 512, 64
     - write-data stream, sent in the same cycle as its write command
   * - ``media_wr_credit``
     - in
     - 1
     - one write-data credit returned per cycle asserted
   * - ``media_rd_valid`` / ``media_rd_ready``
     - in / out
     - 1 / 1
     - tagged read-return stream
   * - ``media_rd_tag``, ``media_rd_data``
     - in
     - 16, 512
     -
   * - ``media_ack_valid``, ``media_ack_tag``
     - in
     - 1, 16
     - write acknowledgment (line persistent in the media), never
       back-pressured
   * - ``media_sync_req``
     - out
     - 1
     - credit handshake request, high from core reset until the handshake
       completes
   * - ``media_sync_ack``
     - in
     - 1
     - the sequencer's answer to ``media_sync_req``
   * - ``csr_clk``, ``csr_rst_n``
     - in
     - 1, 1
     - register-port clock and reset
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 1, 8, 32
     - four-phase request; address and data stable while ``csr_req`` is high
   * - ``csr_ack``, ``csr_rdata``
     - out
     - 1, 32
     - acknowledge; read data valid while ``csr_ack`` is high
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core clock and reset
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - shift enable and test mode, both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in / out
     - 17 / 17
     - chains 0 to 15 on ``core_clk`` and chain 16 on ``csr_clk``, outputs
       tied low in the RTL and stitched in the flow

Both resets are active low and may be asserted at any time.

Host port
---------

A request is transferred at a ``core_clk`` edge where ``host_req_valid`` and
``host_req_ready`` are both high. That edge is its acceptance edge.
``host_req_ready`` is registered and never depends on ``host_req_valid`` in
the same cycle, so you may change or withdraw a request that has not been
accepted. Requests take effect in acceptance order.

.. list-table::
   :header-rows: 1

   * - Op
     - Request
     - Response
   * - 0 read
     - ``addr``, ``tag``, and ``be`` naming the bytes wanted
     - status 0 with the data. Bytes not named in ``be`` carry no defined
       value.
   * - 1 write
     - ``addr``, ``data``, and ``be`` selecting the bytes written. A write
       that enables no byte is handled like any other, and an entry that it
       alone wrote reaches the media as a write with no byte enabled.
     - none
   * - 2 persist barrier
     - ``tag`` only. Address, data and enables are ignored.
     - status 1 once every write accepted before it is persistent in the
       media
   * - 3 reserved
     - ``tag`` only
     - status 2, with no other effect than a count in ``ERRORS``

A response is offered with ``host_rsp_valid`` high and its tag, status and
data stable until the edge where ``host_rsp_ready`` is high. The data of a
barrier or error response carries no defined value. Status 3 is never sent.
You must not reuse the tag of a read, barrier or reserved request until its
response has been taken, because responses are matched to requests by tag and
the block does not check for duplicates. Write tags are not used.

A read returns, for every byte it names, the value of the latest write
accepted before it that enabled that byte. For a byte that no write has
enabled since the last core reset, it returns the byte held by the media at
the line's current physical address. A write accepted after a read never
changes that read's data.

``host_req_ready`` may be low in any cycle. It is low while the core is in
reset, while ``CONTROL[1]`` (mapping valid) is low, while the read buffers,
barrier slots, free entries or command-queue space could not cover every
request still in the pipeline, while four barriers wait, while the current
barrier epoch has 3,072 writes not yet acknowledged, so that an epoch holds at
most 3,074, for three cycles after the drain has waited 16 cycles, and for one
cycle after a media return has waited 16 cycles. A barrier holds one of the
four barrier slots until its response enters the response register or the
register behind it. A reserved-opcode request takes a read buffer as its
response slot, so it counts against the 16 read buffers as a read does. You
must not rely on any pattern of ``host_req_ready`` beyond the bounds below.

Response order
^^^^^^^^^^^^^^

Barrier responses leave in the acceptance order of the barriers. Read misses
are answered in the order that their media returns are taken. Any other pair
of responses may leave in either order, including a barrier and a read
accepted before it, so you match responses by tag. A barrier orders writes
only. It does not wait for reads, and reads after it are not held.

One response enters the response register per cycle. When several are ready
in the same cycle, it takes them in this order:

#. a barrier that has already lost the response register once,
#. a media return (a read miss, or a partial hit merged with its media data),
#. a barrier,
#. a read buffer waiting to respond (a full hit that found the register busy,
   or an error response),
#. the full hit in stage D, which otherwise waits in its read buffer.

A barrier therefore waits at most one cycle behind a media return, and read
hits never hold back a return or a barrier.

Latency bounds
^^^^^^^^^^^^^^

Latency is counted in ``core_clk`` cycles from the acceptance edge to the
edge where the response is taken, with ``host_rsp_ready`` high.

A read whose every named byte is pending is a full hit. Without contention,
that is with no other response waiting and the port not held, it takes four
cycles. The bound is six cycles. The testbench measures it after the
sustained workload and prints ``FIGURE read_hit_latency_cycles``.

A read miss is bounded at 100 cycles when no other command waits ahead of it
in the command queue, with media read latency within 60 cycles and a
command credit in hand. Each command ahead of it adds one cycle at a
sequencer that takes one command per cycle. A drain write ahead of it can add
up to 17 cycles under a stream of full read hits, because a drain write leaves
the command queue only in a cycle without a read hit in stage M.

.. list-table::
   :header-rows: 1

   * - Read miss
     - Cycles
   * - Acceptance to stage M
     - 1
   * - Stage M to the command on the media port (slot register 1, pipeline
       entry 1, translation 5, command queue 1, issue 2, port register 1)
     - 11
   * - Media read latency, at most
     - 60
   * - Return waiting for the response path, one starvation period and the
       bubble's travel
     - 20
   * - Response register to the handshake
     - 2
   * - Margin
     - 6
   * - Total
     - 100

The testbench measures a miss followed by 10,000 full hits. It has measured
52 to 99 cycles, the longest at 64 entries, so the bound is tight, and one
more register stage on the miss path can break it.

A barrier is bounded at 17 x ``ENTRIES`` + 160 cycles, 840 cycles at 40
entries and 1,248 at 64. The bound holds under any stream of host requests,
full read hits included, when acknowledgments come within 90 cycles of the
sequencer taking a write, the sequencer takes a command in every cycle that
the block holds a credit, and no region is holding drains for owed moves
(``CONTROL[0]`` low, or no region owing two). It rests on the starvation rule
of the specification, which gives the drain three cycles in a row without a
host read at least once every 20 cycles while a barrier waits, and on the
response order above. Each such run serves the picks of up to three entries,
a Pending entry pinned by host reads among them, and the row reads of up to
three picked before it, which keeps the drain within the 17 cycles for each
entry that the table allows.

.. list-table::
   :header-rows: 1

   * - Barrier
     - Cycles
   * - First wait of the drain before the port is held
     - 16
   * - One selection per 17 cycles for every entry older than the barrier
     - 17 x ``ENTRIES``
   * - Pick to write command on the port (confirmation 1, pipeline entry 1,
       translation 5, command queue 1, row read 2, port register 1)
     - 11
   * - Acknowledgment latency, at most
     - 90
   * - Counts to zero, response presented and taken
     - 19
   * - Margin
     - 24
   * - Total
     - 17 x ``ENTRIES`` + 160

A region that owes two moves holds its drains until one of its moves
completes. Each drain held that way can add one move to the barrier's
latency, about 300 cycles at these media latencies (the old epoch's
acknowledgments, the source read and the destination write with its
acknowledgment). Under an attack that brings a region's interval down to 1,
every drain to that region waits for a move, and the bound grows to that
time for each older entry of the region.

Media port
----------

A command is sent by ``media_cmd_valid`` high for one cycle, with its op,
address and tag. The block sends a command only with a command credit in
hand, and a write command only with a write-data credit as well. The write's
data and byte enables go on ``media_wr_*`` in the same cycle, with
``media_wr_valid`` high. ``media_wr_valid`` is never high without a write
command. The sequencer writes only the enabled bytes. A drain write enables
the bytes that the host wrote to the entry, and a move write enables all 64.

Each cycle with ``media_cmd_credit`` high returns one command credit, and
likewise for ``media_wr_credit``. The sequencer grants at most 16 credits of
each kind. The block counts credit pulses and sends commands only after the
credit handshake below has completed.

A read return is transferred at an edge where ``media_rd_valid`` and
``media_rd_ready`` are both high, and the sequencer holds its tag and data
stable until then. ``media_rd_ready`` may be low in any cycle, mainly while
the response path is busy. An acknowledgment is one cycle of
``media_ack_valid`` and is never back-pressured.

Credit handshake
^^^^^^^^^^^^^^^^

The block and the sequencer agree on a zero credit count through a
four-phase handshake on ``media_sync_req`` and ``media_sync_ack``, both timed
on ``core_clk``. The block is in one of three states. In Sync
``media_sync_req`` is high, and in Release and Run it is low. Only in Run does
the block count credit pulses and send commands. Pulses in Sync and Release
are ignored.

#. The block leaves core reset in Sync, with both credit counters at zero
   and no command sent.
#. When the sequencer sees ``media_sync_req`` high, it stops granting
   credits, completes or discards every command that it holds, and clears
   its own count of granted credits. A discarded command must not be
   followed by a completed one to the same line. The sequencer then raises
   ``media_sync_ack`` and holds it high until it has seen ``media_sync_req``
   high and then low.
#. When the block sees ``media_sync_ack`` high in Sync, it lowers
   ``media_sync_req`` and enters Release.
#. When the sequencer sees ``media_sync_req`` low after having seen it high,
   it lowers ``media_sync_ack``. It may grant credits from the cycle after
   ``media_sync_ack`` is low. When the block sees ``media_sync_ack`` low in
   Release, it enters Run and counts every credit pulse from then on.

The block registers ``media_sync_ack`` at the pin, so each of its steps
happens at the second edge after the sequencer's change. A credit pulse in
the cycle after ``media_sync_ack`` falls is therefore counted.

A reset of the sequencer alone ends with the sequencer's counts at zero and
``media_sync_ack`` raised while ``media_sync_req`` is low. When the block sees
``media_sync_ack`` high in Run, it clears both credit counters, stops sending,
raises ``media_sync_req`` and enters Sync. It also sets ``STATUS[4]`` (media
resynchronized) and stops gap moves until the next core reset. The handshake
then goes on from step 3. Commands already taken from the command queue but
not yet on the port are dropped.

A move whose destination write the block has not yet formed is dropped,
sends no write and is not counted in ``MOVES``. Every other move ends on its
acknowledgment as usual, and its change of ``START`` and ``GAP`` is kept.
When the block enters Run again, it first sends again each move write that
left the command queue before the resynchronization and has no
acknowledgment, with the same tag and data, ahead of every command still in
the queue. It sends no
other command again, so entries that wait for a drain write or a read that
the sequencer lost keep waiting until a core reset, and a barrier behind them
is not answered. ``STATUS[1]`` (mapper idle) reads 1 again once the moves
have ended, unless a lost drain write keeps it at 0 until the core reset.
Firmware that finds ``STATUS[4]`` set must reset the core, with the
save and restore that the integration notes describe.

A core reset of the block forces ``media_sync_req`` high, so the sequencer
runs the same handshake after every core reset and needs no view of
``core_rst_n``.

Line addresses and ordering
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The physical line of a region runs from 0 to 2^26, that is N + 1 lines for
the N = 2^26 logical lines, so the sequencer must serve 2^26 + 1 lines in
each region. ``media_cmd_addr[30:27]`` is the region.

The block relies on this ordering from the sequencer:

- Commands to one physical line are executed in command order, so a read
  issued after a write to that line returns the write's data, and a write
  issued after a read does not change the read's data.
- Write data follows in write-command order. In this block it is sent in the
  same cycle as its command.
- Acknowledgments and read returns may come in any order, among themselves
  and against the command order.
- Acknowledgments never wait on read returns, including a return held by
  ``media_rd_ready`` low.
- An acknowledgment is sent only once its write is persistent in the media.

The 16-bit media tag is opaque to the sequencer, which must echo it unchanged
and draw no meaning from it. For verification, bit 15 is the reset epoch,
and the rest of the encoding is given in the unit interfaces.

Register port
-------------

An access is a four-phase handshake on ``csr_clk``. You raise ``csr_req``
with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable. The block raises
``csr_ack``, with ``csr_rdata`` valid while ``csr_ack`` is high. You then
lower ``csr_req``, and the block lowers ``csr_ack``. The next request may be
raised once ``csr_ack`` is low. At the rated clocks ``csr_ack`` rises within
four ``csr_clk`` cycles of ``csr_req`` rising and falls within four of it
falling.

Registers are 32 bits at byte addresses with ``csr_addr[1:0]`` zero. An
unmapped address, including one with ``csr_addr[1:0]`` nonzero, reads 0 and
ignores writes. Fields not listed read 0 and ignore writes.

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
     - [7:0] gap-move interval; [9:8] moves owed

A write to a quiesced-only register while the block is not quiesced is
dropped and sets ``STATUS[3]``. The access is still acknowledged as usual.
A ``GAP`` write of any value above 2^26, bits 31:27 included, stores 2^26.

Occupancy counts the entries that are not Free. The drain keeps the Pending
count at the low mark while it can, and above the high mark the drain counts
as starved for the port-holding rule. Keep the low mark below the high mark
and the high mark below ``ENTRIES``. The reset value of ``CONTROL``,
0x0020_0000, sets the high mark to 32, below the 40 entries of the default
size. Other settings only cost throughput or latency.

Mapping valid (``CONTROL[1]``) gates the host port. While it is low,
``host_req_ready`` is low, and requests already accepted are carried out. It
resets to 0 with the core, so after every core reset the host waits until
firmware has restored the mapping and set the bit. Move enable also resets to
0, so the mapper leaves a core reset quiesced and ``START``, ``GAP`` and the
keys can be written at once. After restoring them, firmware writes
``CONTROL`` with move enable and mapping valid set (0x0020_0003 with the
default marks).

While move enable is low, no move starts, no region owes more moves and no
drain is held for owed moves, and moves in flight still complete. The queue
therefore drains even while a region owes two moves, ``STATUS[2]`` is reached
and a barrier is answered. Owed moves are kept and start once move enable is
set again.

A write to ``DROPPED`` or ``ERRORS`` clears it whatever the data. Events in
the same cycle as the clearing write are kept, so the counter then reads 1,
or 2 when an acknowledgment and a return are dropped in that cycle.
``START`` and ``GAP`` may change under completed moves, so read them while
quiesced if you need a consistent pair.

Requests that meet
------------------

Where two requests meet on one line or one resource, the outcome is as in the
table. Distances are counted in idle cycles between the two acceptance edges,
0 meaning consecutive cycles. "Coalesces" and "allocates" are not visible at
the host port, only in the number of media writes.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write after write to one line, distance 0 to 4 and more
     - The later write's enabled bytes replace the earlier ones, and every
       later read sees the merge. If the earlier write's entry is still
       Pending at the later write's stage M, the two coalesce into one media
       write. Otherwise they reach the media as two writes in acceptance
       order. Back-to-back writes coalesce with no bubble, unless the
       earlier one joined an entry that the drain selected in the same cycle.
   * - Read after write to one line, distance 0 to 4 and more
     - The read sees the write. It is a full hit, a partial hit merged with
       media data, or a miss sent to the media behind the write's drain,
       according to the entry's state at the read's stage M. The data is the
       same in every case.
   * - Write after read to one line, any distance
     - The read never sees the later write.
   * - Partial read hit, then a younger write to the same line (review R1)
     - The read returns its pending bytes and, for the rest, the media data
       from before the younger write, whether the younger write coalesces
       into the pinned entry or allocates a new one.
   * - Read miss, then a younger write to the same line that drains quickly
     - The read's media command precedes the younger drain, so the read
       returns the older data.
   * - Drain selection and coalescing in the same cycle
     - A write decided in the cycle that its entry is selected goes into that
       drain. A write decided later allocates a new entry, so at most one
       Pending entry exists per line.
   * - Barrier with older writes Pending or Draining
     - Answered once every write accepted before it is acknowledged. Writes
       accepted after it are not waited for, but may become persistent with
       an older entry that they coalesce into.
   * - Barrier with older writes on the media, acknowledgments in any order
     - Answered when its own and every older barrier epoch count reaches
       zero, whatever the acknowledgment order.
   * - Barrier on an empty queue with nothing unacknowledged
     - Answered without waiting on the media.
   * - Fifth barrier while four wait
     - Accepted only after the oldest barrier's response has entered the
       response register or the register behind it, ``host_req_ready`` low
       until then.
   * - Gap move and drains of its line
     - Drains of the moving line are not selected while the move runs, and
       drains of it selected earlier are acknowledged before the source
       read. Host writes to the line are accepted and coalesce as usual.
   * - Gap move and reads of its line
     - A read miss translated before the move's destination write is taken
       reads the source line, and one translated later reads the
       destination, behind that write. Both hold the same data, also when
       the sequencer loses the write in its reset, because the block sends it
       again ahead of those reads. A later move's overwrite of the old source
       stays behind any read already in the pipeline.
   * - Command and write-data credits at zero
     - No command is sent. Drain and move commands fill the command queue
       (24 commands) up to the two slots kept for host read misses, the
       misses fill those, then ``host_req_ready`` falls. Nothing is lost, and
       traffic resumes with the first credits.
   * - ``host_rsp_ready`` low
     - Responses wait with ``host_rsp_valid`` high. Requests are accepted
       until read buffers or response slots run out, then
       ``host_req_ready`` falls. Read-miss returns wait with
       ``media_rd_ready`` low. No response is lost, repeated or changed.
   * - ``media_rd_ready`` low
     - The sequencer holds the return. Acknowledgments continue.
   * - Read returns and acknowledgments in any order
     - Each is matched by its tag, and the outcome does not depend on the
       order.
   * - Acknowledgment or return with the other reset epoch
     - Dropped and counted in ``DROPPED``. No response, count or move
       changes.
   * - Acknowledgment or return that matches nothing outstanding
     - Dropped and counted in ``DROPPED``. This covers a host-miss return
       with no miss outstanding, a partial-hit return for a read buffer not
       waiting on the media, a drain acknowledgment whose barrier or region
       epoch count is zero, a move return or acknowledgment for a slot not in
       that step, and a tag kind on the wrong stream. A host-miss return with
       a host tag that is not outstanding, while other misses are, cannot be
       told apart and is forwarded.
   * - Reserved opcode
     - Answered with status 2 and its tag, counted in ``ERRORS``, with no
       effect on any line.
   * - Register write during traffic
     - ``CONTROL``, ``REGION``, ``STATUS``, ``DROPPED`` and ``ERRORS`` take
       effect at once. ``START``, ``GAP`` and key writes are refused and set
       ``STATUS[3]``.
   * - Mapping valid cleared during traffic
     - ``host_req_ready`` is low by the time ``csr_ack`` rises for the
       write. Requests accepted before it fell complete as usual.
   * - Credit pulse in Sync or Release
     - Ignored and lost. A sequencer that keeps the handshake grants none
       there.
   * - Sequencer reset alone in mid-traffic
     - The block resynchronizes and sets ``STATUS[4]``. Lost move writes are
       sent again first. Other lost commands are not, so their entries and
       any barrier behind them wait until a core reset, while entries and
       barriers that wait for no lost command are served. Gap moves stop
       until the core reset, as section Credit handshake gives.

A host read translated while firmware rewrites a region's mapping uses the
values that the registers hold as it enters the translation pipeline.
Firmware restores the mapping before host traffic resumes. Write ``START``,
``GAP`` and the keys only at power-on or to restore the mapping that the data
on the media was written with, because reads use the registers as they stand
and lines written under another mapping would be read from other physical
lines.

Resets
------

``core_rst_n`` resets the core domain, which holds every register, the queue
and the media-port logic. ``csr_rst_n`` resets only the register-port side of
the handshake. Each pin clears a two-flop synchronizer asynchronously, and the
synchronizer's output passes through two more flops of its own clock before
any logic sees it. The logic of a domain therefore enters reset at a clock
edge, and it leaves reset four edges of its own clock after the pin rises.

No port accepts a transfer while the logic behind it is in reset, because the
handshake outputs are gated by the same timed reset as that logic. The
handshake outputs of the core domain fall within three ``core_clk`` edges
after ``core_rst_n`` falls, all at the same edge and never between edges, so
``media_cmd_valid`` and ``media_wr_valid`` always fall together.
``media_sync_req`` rises within the same three edges instead, and it stays high
until the credit handshake completes. ``csr_ack`` falls as soon as
``csr_rst_n`` falls, without waiting for an edge of ``csr_clk``.

Core reset alone
^^^^^^^^^^^^^^^^

No later than the third ``core_clk`` edge after ``core_rst_n`` falls, and
until the core leaves reset, ``host_req_ready``, ``host_rsp_valid``,
``media_cmd_valid``, ``media_wr_valid`` and ``media_rd_ready`` are low and
``media_sync_req`` is high. A response being offered is withdrawn without a
handshake. The queue, the read buffers and every waiting response are
discarded, so every request without a response is lost, and you send a persist
barrier before a planned reset.

Commands already sent are completed by the sequencer, each write with its
data, or discarded in the credit handshake. The acknowledgments and returns
of completed commands carry the old reset epoch and are dropped and counted
after the reset. Those that arrive during the reset are ignored
and not counted. Because the reset epoch is one bit, core resets must be
further apart than the sequencer's longest acknowledgment or return latency.

The writes to a line that reach the media are always a prefix of the writes
accepted to that line, in acceptance order, cut only between entries. They
include every write covered by an answered barrier. Registers return to their
reset values, as in the table below. Without the save and restore that the
integration notes describe, the mapping then differs from the one the data
was written with once any move has completed, and reads of moved lines return
other lines' data.

After a core reset ``host_req_ready`` stays low until firmware sets mapping
valid. At the rated clocks it is high by the time ``csr_ack`` rises for that
``CONTROL`` write. A request accepted in its first cycle is handled against
an empty queue. A write allocates, a barrier is answered without waiting, a
reserved opcode gets its error response, and a read misses and goes to the
media once the credit handshake has completed and the sequencer has granted
credits. No media command is sent before the first credit.

``csr_ack`` does not rise while the core is in reset, from the fall of
``core_rst_n`` until two ``csr_clk`` edges after it rises, and the read data
held for the register port is kept through the reset. After a core reset the
core starts the next access only once the register port has seen the core's
acknowledgment low, so an acknowledgment from before the reset is never taken
for it. If ``csr_req`` is high when a core reset ends, the core carries the
access out after the reset, a second time if it had already done so, and
``csr_ack`` rises within six ``csr_clk`` cycles of ``core_rst_n`` rising,
with the data of that access, or stays high. An access not yet acknowledged
when the core reset is asserted is therefore acknowledged only after the
reset. Firmware completes its accesses before asserting the core reset.

Register-port reset alone
^^^^^^^^^^^^^^^^^^^^^^^^^

``csr_ack`` falls as soon as ``csr_rst_n`` falls, however short the pulse, and
``csr_rdata`` is cleared within three ``csr_clk`` edges. Both stay low until
the register-port logic leaves reset, four ``csr_clk`` edges after the pin
rises. Every register and all host and media traffic are unaffected. An access
that reached the core before the reset is carried out there, and the core
drops its acknowledgment when it sees ``csr_req`` low. Keep ``csr_req`` low
from the reset until the register-port logic has left reset, or hold a request
high across the reset. A request held high across it is acknowledged after the
release and carried out only once. A request raised earlier can take the
acknowledgment and read data of the access before the reset, and a write
raised then is not carried out.

The synchronizer that brings the core's acknowledgment into ``csr_clk`` has
no reset. It follows a signal that a register-port reset keeps, so it holds
nothing of its own, and a request that the core has already answered is
acknowledged at the first ``csr_clk`` edge after the register-port logic
leaves reset.

Reset scope
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Group
     - Core reset
     - Register-port reset
   * - Register handshake, port side (``csr_ack``, ``csr_rdata``)
     - kept
     - cleared
   * - Register handshake, core side (request synchronizer, access in
       progress)
     - cleared
     - kept
   * - Read data held for the register port
     - kept
     - kept
   * - ``CONTROL``
     - move enable 0, mapping valid 0, low mark 0, high mark 32
     - kept
   * - ``STATUS[3]``, ``STATUS[4]``, ``DROPPED``, ``ERRORS``, ``MOVES``
     - 0
     - kept
   * - ``REGION``
     - 0
     - kept
   * - ``START``, ``GAP`` of every region
     - 0, 2^26
     - kept
   * - ``KEY0`` to ``KEY2`` of every region
     - 0
     - kept
   * - Detectors (LRU stacks, ``DETECT`` counters, interval 128, moves owed,
       interval counts, sampling LFSR)
     - cleared
     - kept
   * - Move engine, move buffers, region epochs and drain counts
     - idle, cleared
     - kept
   * - Queue (entry states, tags, age matrix)
     - every entry Free. SRAM rows are not cleared and are never read.
     - kept
   * - Read buffers and waiting responses
     - discarded
     - kept
   * - Drain (credits, barrier epochs and counts, command queue)
     - zero, cleared
     - kept
   * - Credit handshake
     - Sync, ``media_sync_req`` high
     - kept
   * - Reset epoch of the media tag
     - toggled
     - kept

The reset epoch is not defined after power-on. Either value is correct, since
the sequencer then holds no command of the block.

Sustained workload
------------------

The block accepts one request per cycle under a workload that the media can
carry. The testbench's workload run defines that workload as follows and
measures it at 40 entries, and ``make workload64`` runs it at 64.

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - Mix
     - 50% writes and 50% reads, one request offered in every cycle,
       ``host_rsp_ready`` always high
   * - Writes
     - full lines (all 64 enables), with probability 0.5 to one of the 32
       most recently written lines, chosen uniformly, else to a line never
       written
   * - Reads
     - all 64 bytes, with probability 0.7 to one of the 32 most recently
       written lines, else to a line never written (a miss)
   * - Addresses
     - new lines spread uniformly over all 16 regions
   * - ``CONTROL``
     - 0x0020_1803 (move enable 1, mapping valid 1, low mark 24, high mark
       32), written before the first request
   * - Media read latency
     - 40 +- 20 cycles, uniform
   * - Acknowledgment latency
     - 60 +- 30 cycles, uniform
   * - Sequencer
     - the credit handshake after reset, then 16 command and 16 write-data
       credits, one command executed per cycle, in order per line, a credit
       returned for each command taken
   * - Measurement window
     - exactly 10,000 cycles from the acceptance of request 2,000

The low mark keeps the 24 most recently allocated lines Pending, so about 24
of the 32 recent lines can be found in the queue. About 75% of the writes to
recent lines coalesce and about 75% of the reads of recent lines hit, which
gives the media load below. At interval 128 every 128 drain writes add one
move of two commands.

.. list-table::
   :header-rows: 1

   * - Source
     - Share of requests
     - Media commands per request
   * - Writes to new lines
     - 0.25
     - 0.250
   * - Writes to recent lines that do not coalesce
     - 0.25 x 0.25
     - 0.063
   * - Reads of lines never written
     - 0.15
     - 0.150
   * - Reads of recent lines that miss
     - 0.35 x 0.25
     - 0.088
   * - Gap moves, two commands per 128 drain writes
     - 0.31 x 2/128
     - 0.005
   * - Total
     -
     - 0.555

The limit is 0.9 media commands per request, which leaves the sequencer a
tenth of its command slots. With no coalescing and no hits the same stream
would need 1.008 commands per request, more than the media can take, so the
low mark is part of the workload. The total stays under 0.9 while the
coalescing and hit rates are above 18%. The Pending set is set by the low
mark and not by ``ENTRIES``, so the rates, and the throughput, are the same
at 40 and at 64 entries. At 40 entries the queue sits near 25 entries and
leaves 15 free.

The run prints ``FIGURE requests_per_cycle``, the requests accepted in the
measurement window divided by 10,000, and ``FIGURE media_command_slot_use``,
the media commands sent in the same cycles divided by 10,000. The target is
one request per cycle. The measured command-slot use is a little below the
0.555 commands per request estimated above.

.. list-table::
   :header-rows: 1

   * - Figure
     - 40 entries
     - 64 entries
   * - ``requests_per_cycle``
     - 1.0000
     - 1.0000
   * - ``media_command_slot_use``
     - 0.5370
     - 0.5370
   * - ``read_hit_latency_cycles``
     - 4
     - 4
