Integration notes
=================

The controller top places four instances of ``wpq_channel``, one for each
phase-change media channel. Each instance sits in a column with the CXL
transaction layer of its channel abutting its north edge and the media
sequencer of its channel abutting its south edge. The block is a hard macro
with the outline, pins and supply straps given by its LEF, and it is placed
R0 only, because its pin sides are fixed. The die is 358.668 x 91.530 um,
with a core of 356.508 x 89.370 um (run 4), and is fixed at RTL freeze.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Neighbour
   * - North
     - ``host_*``, each 64-bit lane above its slice, control at the center
     - transaction layer, by abutment
   * - South
     - ``media_*``, each 64-bit lane below its slice, command and
       acknowledgment at the center
     - media sequencer, by abutment
   * - West
     - ``core_clk``, ``core_rst_n``, ``csr_*``, ``scan_*``
     - top-level routing channel
   * - East
     - none
     -

The neighbours place their matching pins at the x positions that the LEF
gives, so the lanes connect by abutment with no top-level routing. North and
south pins are on M5 and west pins on M4. Place the block at an x that is a
multiple of 0.768 um and a y that is a multiple of 2.16 um. Its M5 pins, M4
pins and M7 tracks then fall on the top's tracks, and its reserved M7 tracks
are every fourth top-level M7 track. Leave a routing channel along each
instance's west edge for its clock, resets, register port and scan nets.

Top-level signals may cross the block only on M7, and only on the reserved
tracks, every fourth M7 track counted from the kit's M7 track origin. The
block leaves them empty, and they carry the chip's north-south nets between
the neighbours. M8 and M9 over the block belong to its supply.

Clocks and port timing
----------------------

``core_clk`` enters at the middle of the west edge, and ``csr_clk`` enters
on the same edge next to the register block. The block's clock insertion
delay is in its Liberty models. Port budgets are counted from the mean clock
arrival at the block's registers, so clock the neighbours' port registers at
that arrival, or take any difference out of the neighbour's share. Each
neighbour may use the outside share of its port given in the timing budget of
the specification, and the block keeps the rest. ``csr_clk`` is asynchronous
to ``core_clk``, and the register-port requester holds address and data
stable while ``csr_req`` is high.

Both resets are asserted asynchronously and synchronized inside the block.
The media sequencer needs no view of ``core_rst_n``. It must run the credit
handshake on ``media_sync_req`` and ``media_sync_ack`` that the interface
specification gives: whenever it sees ``media_sync_req`` high, it stops
granting, completes or discards the commands it holds (never completing one
behind a discarded one to the same line), clears its count of granted
credits and raises ``media_sync_ack``. After its own reset it raises
``media_sync_ack`` with its counts at zero. The block raises
``media_sync_req`` on every core reset, so this also covers a reset of the
block alone. The sequencer must also keep the ordering rules of the media
port in the interface specification.

Power
-----

The block's supply pins are its VDD and VSS straps on M8 (horizontal) and M9
(vertical), across the whole outline. Connect the top grid to them by vias
onto the M9 straps, at the pitch that the LEF gives. The static drop limit of
3% per rail is split between the two levels because their drops add. The
top keeps 1.5%, from its supply to the block's M9 pins, and the block uses
the other 1.5%.

Firmware around a core reset
----------------------------

A core reset returns the keys, start and gap of every region to their reset
values, and the data on the media was written with the old mapping. Firmware
saves and restores them around every planned core reset.

1. Stop host writes, send a persist barrier and wait for its response.
2. Write ``CONTROL`` with move enable low, keeping the marks.
3. Poll ``STATUS`` until bit 2 (quiesced) is set.
4. For each region 0 to 15, write ``REGION`` and read ``START``, ``GAP`` and
   ``KEY0`` to ``KEY2``.
5. Complete every register access, then hold ``core_rst_n`` low for at least
   four ``core_clk`` cycles with the clock running, and release it.
   ``CONTROL`` is now 0x0020_0000, with move enable and mapping valid low, so
   the block is quiesced and ``host_req_ready`` stays low.
6. For each region, write ``REGION``, then ``START``, ``GAP`` and the three
   keys, and read them back. ``STATUS[3]`` must stay clear.
7. Write ``CONTROL`` with move enable, mapping valid and the marks
   (0x0020_0003 with the reset marks), then resume host traffic.

The detector counts and owed moves are not restored. Each region restarts
detection with an interval of 128. At power-on, firmware writes each region's
keys, then ``CONTROL`` as in step 7, before any host traffic.

After an unplanned reset of the media sequencer alone, the block sets
``STATUS[4]``. The commands that the sequencer lost are not sent again, so a
barrier waiting for them is never answered and the writes they carried may
not be on the media. Firmware then writes ``CONTROL`` with move enable low,
waits longer than the sequencer's longest acknowledgment latency so that the
moves that can complete have done so, saves the registers as in step 4 and
resets the core as from step 5. The host must treat writes not covered by an
answered barrier as lost.

Views handed over
-----------------

The Makefile builds these views from a passing run. None has been built yet.
The flow has reached detailed placement, and the clock tree, routing and
sign-off have not run, so the block is not signed off.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block, with the nine ``fakeregfile_64x64`` cells as empty
       references
   * - Netlist
     - the routed Verilog netlist, with the macros as instances of
       ``fakeregfile_64x64``
   * - SDC
     - ``wpq_channel_func.sdc`` and ``wpq_channel_shift.sdc``
   * - LEF
     - outline, pins, routing obstructions that leave the reserved M7 tracks
       open, and the M8 and M9 supply pins
   * - Liberty
     - one timing model for each corner (SS, TT and FF)
   * - SPEF
     - parasitics of the routed block, for flat timing of the top

The SRAM has no GDS in this kit, so the block's GDS and any top-level DRC or
LVS treat the macros as black boxes. Its Liberty is a typical view only and is
derated by 10% at every corner, so the block's figures that depend on it are
estimates.
