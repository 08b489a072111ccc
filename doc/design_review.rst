Design review
=============

The review was done on the requirements and the plan alone, before any design
work, by working concrete failing cases through the plan. Every finding below
is fixed in the specification, and each is covered by a testbench run of
``wpq_channel_tb`` (named by its plusargs) or by a flow check.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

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
     - ``+test=forward`` (R1 case and its no-coalesce variant),
       ``+test=random +seed=1`` and ``+seed=2``, Murphi pipeline model
   * - R2
     - Four partial hits in a row, or a response stream stalled for a cycle,
       find the merge buffer or response slot missing in stage D, three edges
       after acceptance, while the registered ``host_req_ready`` can only
       fall one edge later. Reads are lost or merged with the wrong bytes.
     - high
     - Every request reserves its read buffer and response slot at
       acceptance, and ready counts the requests in flight. Eight read
       buffers, five for the pipeline window and three for partial hits and
       stalls.
     - ``+test=forward`` (eight back-to-back partial hits, slow media),
       ``+test=backpressure`` (response stalls of 10 to 20 cycles)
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
     - ``+test=workload`` at 64 and at 40 entries (equal
       ``requests_per_cycle``), ``+test=barrier`` (full queue with
       acknowledgments held, empty queue, out-of-order acknowledgments)
   * - R4
     - A barrier followed by a stream of full read hits never gets a drain
       cycle, because host reads own the SRAM read port, so it waits as long
       as the reads go on. A media return behind a stream of hits waits the
       same way.
     - high
     - When the drain or a media return has waited 16 cycles under pressure,
       ``host_req_ready`` is held low for one cycle. The interface states the
       barrier and read-miss latency bounds.
     - ``+test=barrier`` (a barrier and a miss, each followed by 10,000 full
       hits, within the bounds)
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
     - ``+test=core_reset`` (resets at random cycles with the media model
       running, a request in the first cycle after release)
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
     - ``+test=core_reset`` (attack pattern, reset, restore, every line read
       back), ``+test=registers`` (key write refused during traffic),
       four-state reset simulation (``scripts/four_state_check.sh``)
   * - R7
     - Writes to new lines at one per cycle need 1 + 2/128 media commands per
       cycle, so the rate settles at 0.985. A serial move engine of about
       150 cycles a move falls behind moves due every 128 to 142 cycles, and
       every region ends up owing two moves.
     - medium
     - The sustained workload is defined at no more than 0.9 media commands
       per request, with stated media latencies. Up to four moves in flight
       in different regions, with two move buffers.
     - ``+test=workload`` (command-slot use with ``requests_per_cycle``),
       ``+test=moves`` (interval 128, 100-cycle acknowledgments, 16 regions)
   * - R8
     - A core sized from the first synthesis with plain flops reads about 50%
       once the flops become SDFH (0.3645 against 0.2916 um2), and about 52%
       with padding, against 46% at start.
     - medium
     - The outline is sized from the scan-swapped area and the macros, about
       320 x 80 um.
     - CI floorplan check (utilization of the placed, scan-swapped design)
   * - R9
     - A block grid sized for the whole 3% leaves nothing for the grid of the
       controller top, about 1.3% more, so cells see up to 4.3%.
     - medium
     - The block takes 1.5% as its own share with a goal on
       ``ir_drop_pct``, and the integration notes give the top 1.5%.
     - ``signoff`` ir, with the goal
   * - R10
     - H-tree branch points at mid-height land on macros, and the sixteen
       detectors (about 4,900 um2) do not fit at the center of the south
       band.
     - low
     - Tree buffers and taps are placed only in channels and bands. The
       detectors are spread along the south band.
     - CI floorplan check (placed tree buffers off the macros), layout
       picture in the README

The review also worked through cases that hold. The Start-Gap wrap changes
the mapping of one line, the hit counter cannot saturate before the write
counter, zero hits give an interval of 128, and the common divider serves all
regions well within one saturation period. The long-axis broadcast (about
200 ps plus 50 ps setup) and the SRAM read into the response register (about
740 ps with derates) fit the period, and the pins of each slice column fit
its M5 tracks.
