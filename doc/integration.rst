Integration notes
=================

The controller top places four instances of ``wpq_channel``, one for each
phase-change media channel. Each instance sits in a column with the CXL
transaction layer of its channel abutting its north edge and the media
sequencer of its channel abutting its south edge. The block is a hard macro
whose outline, pins, routing obstructions and supply straps are given by its
abstract LEF, and whose port timing is given by a Liberty view at each corner.

The figures below are those of release 1.0: run 28 (commit ea07e4d), which
sign-off's release run passed (run records "Run 28: the closing run, from a
clean checkout with the wire edit" and "Release 1.0"). Its figures equal
run 27's, on which some earlier comparisons were made. Figures that rest on
the SRAM's typical-only view are marked as estimates.

Outline and placement
---------------------

The outline was fixed at RTL freeze. The die is 397.224 x 100.980 um, and the
core lies 1.080 um inside each edge (395.064 x 98.820 um). Place the block R0
only, because its pin sides are fixed.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
     - Reason
   * - Placement grid, x
     - multiples of 0.768 um
     - keeps the M5 pins (0.048 um track pitch) on the top's M5 tracks and the
       reserved M7 tracks (every fourth track of 0.064 um, so 0.256 um) on the
       top's reserved tracks
   * - Placement grid, y
     - multiples of 8.640 um
     - keeps the M4 pins (0.048 um) and the clock pins on M6 (0.064 um) on the
       top's tracks and the rows (0.270 um) aligned
   * - Pitch between instances
     - 417.792 um (544 grid steps)
     - leaves a channel of 20.568 um west of each instance for its clock,
       resets, register port and scan nets

The top-level read trial (``make handoff-top-trial``) places the four
instances at x = 20.736 + 417.792 k um and y = 8.640 um, and checks that every
M4, M5 and M6 pin falls on a top-level track and every open M7 band on a reserved
top-level track.

Pins
----

Signal pins are 0.024 um wide and 0.5 um deep, on the die edge. The
positions of every pin are in the LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Groups and pitch
     - Neighbour
   * - North
     - M5
     - 1,150 ``host_*``
     - Eight lanes of 136 (64 request data, 8 byte enables, 64 response
       data) at 0.288 um, each above its slice, lane 0 from x = 3.612 um.
       62 control pins at the center from x = 178.140 um at 0.672 um.
     - transaction layer, by abutment
   * - South
     - M5
     - 1,177 ``media_*``
     - Eight lanes of 136 (64 write data, 8 byte enables, 64 return data) at
       0.288 um, each below its slice. 89 command, credit, acknowledgment and
       handshake pins at the center from x = 177.516 um at 0.480 um.
     - media sequencer, by abutment
   * - West
     - M4, clocks on M6
     - 115 ``core_*``, ``csr_*``, ``scan_*``
     - ``core_clk`` on M6 at y = 50.512 um. 35 scan and core reset pins from
       y = 2.460 um at 1.344 um. 79 register-port pins with ``csr_rst_n``
       and scan chain 16 from y = 53.244 um at 0.576 um, and ``csr_clk`` on
       M6 at y = 53.840 um.
     - top-level channel
   * - East
     -
     - none
     -
     -

The neighbours place their matching pins at the x positions that the LEF
gives, so that each 64-bit lane connects by abutment with no top-level
routing.

Routing over the block
----------------------

The abstract obstructs M1 to M6 over the whole outline. On M7 it leaves open
the reserved tracks, every fourth M7 track counted from the kit's M7 track
origin, at x = 0.016 + 0.256 k um from the block's origin (1,552 tracks). Each
open band is 0.096 um wide, a wire on the track and the M7 spacing on both
sides, and runs the full height of the block. The chip's north-south nets
between the transaction layer and the media sequencer may use these tracks
across the block, and nothing else of the top may route over the block below
M8. M8 and M9 carry the block's supply.

Power
-----

The supply pins are the block's VDD and VSS straps on M8 (horizontal,
0.6 um wide) and M9 (vertical, 1.6 um wide), across the whole outline, written
as pin shapes with USE POWER and USE GROUND. The straps of each net are
5.4 um apart on M8 and 10.8 um apart on M9 (36 VDD and 37 VSS straps on M9).
Take the positions from the LEF of the run that you integrate.
Connect the top grid to the M9 straps.

The static drop limit of 3% per rail is split between the two levels,
because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the drop
     - Run 28 (estimate)
   * - Block, from its M9 pins to the cells
     - 1.5% (10.5 mV of 0.7 V)
     - 0.89% on VDD (6.2 mV, at the SRAM of slice 2), 0.90% on VSS (6.3 mV)
   * - Top, from the supply to the block's M9 pins
     - 1.5%
     - not analysed

The block's drop leaves the top its 1.5% share and 0.6% more. Run 24, with
the sparser straps, read 3.10% on VDD.

Clocks and port timing
----------------------

``core_clk`` enters on M6 at the middle of the west edge (y = 50.512 um) and
``csr_clk`` on M6 on the same edge at y = 53.840 um. Both clock pins lie on
the trunk's own layer, so the clock trunk joins them with no wire below M5.
Route the top's clocks to them on M6, or drop onto them from M7. ``csr_clk`` is asynchronous to
``core_clk``. The insertion delay is the mean clock arrival at the block's
registers, measured from the clock pin. The constraints count the port
budgets from a reference register, the one nearest that mean, and the table
gives its early and late arrival as well.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` mean
     - ``core_clk`` reference, early to late
     - ``csr_clk`` mean
     - ``csr_clk`` reference, early to late
   * - SS
     - 397.5 ps
     - 370.1 to 424.8 ps
     - 78.6 ps
     - 72.7 to 84.7 ps
   * - TT
     - 304.0 ps
     - 280.5 to 327.6 ps
     - 58.5 ps
     - 54.1 to 62.7 ps
   * - FF
     - 250.4 ps
     - 232.9 to 267.9 ps
     - 47.0 ps
     - 43.7 to 50.4 ps

These are the figures of the hand-off sessions of run 28, on the flow's
extraction. Sign-off's own extraction reads the ``core_clk`` means at the
port registers as 407.3, 310.2 and 255.0 ps and the ``csr_clk`` means as
95.6, 68.9 and 54.1 ps.

Port budgets are counted from the mean arrival. The neighbour takes the
outside share of the period, and the block keeps the rest less the setup
uncertainty of 27 ps (hold uncertainty 8 ps). Balance the top's clock tree so
that the neighbours' port registers are clocked at the block's mean arrival,
that is, so that the block's clock pin leads them by its insertion delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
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
   * - ``core_rst_n``, ``scan_*``
     - ``core_clk``, scan chain 16 on ``csr_clk``, and ``scan_en`` also on
       ``csr_clk`` in the shift mode
     - half the period
     - half the period

The minimum input and output delays are zero from the mean arrival. An input
may change at the mean arrival of the edge that launched it, and the block
changes no output before the mean arrival plus the hold uncertainty.

Timing views
------------

Read one timing view (``wpq_channel_ss.lib``, ``_tt`` or ``_ff``) in each
session, then ``wpq_channel_model.sdc``. The constraint file picks the
reference arrivals of the loaded view from its table and stops with an error
when no view or several are loaded. It gives the clocks, the port budgets as
external delays, the functional mode and the register-port and reset
exceptions of the functional constraints.

The views were written one corner at a time, without the boundary driver, on
the routed database, its parasitics and the functional constraints. Their
setup, hold and clock-to-output arcs include the derates of the functional
constraints, so the constraint file sets a derate of 1.0 on the view, and the top's own derates must not scale it again. Each
clock-to-output arc includes the load that the functional constraints put on
its output for the neighbour, so the constraint file sets no load, and a load
that the top adds to the pin adds to the delay. The arcs count from
the view's clock pin, and each clock pin also carries the block's clock tree
path. With an ideal clock OpenSTA moves every check of the view by that tree
delay, so the constraint file propagates the clocks.

A view gives one clock-to-output delay for each edge, the latest. The
earliest output change is later than the budget's zero hold requirement at
every port (sign-off's hold check at the outputs: +22.1 ps at FF in run 28),
and the run record "Hand-off views of run 24" gives it for the ports that it
lists there.

Resets and the credit handshake
-------------------------------

Both resets are asserted asynchronously and synchronized inside the block, so
the top needs no reset synchronizer for the block. ``core_rst_n`` resets the
whole core, with the queue and the media-port logic, and ``csr_rst_n`` only
the register-port side of its handshake. No port accepts a transfer
while the logic behind it is in reset. Within three ``core_clk`` edges after
``core_rst_n`` falls, ``host_req_ready``, ``host_rsp_valid``,
``media_cmd_valid``, ``media_wr_valid`` and ``media_rd_ready`` are low and
``media_sync_req`` is high, and ``csr_ack`` falls as soon as ``csr_rst_n``
falls. The interface specification gives the full behaviour in its section
Resets.

The media sequencer needs no view of ``core_rst_n``. It runs the four-phase
credit handshake on ``media_sync_req`` and ``media_sync_ack`` that the
interface specification gives in its section Credit handshake. Whenever it
sees ``media_sync_req`` high, it stops granting, completes or discards the
commands that it holds (never completing one behind a discarded one to the
same line), clears its count of granted credits and raises
``media_sync_ack``. After its own reset it raises ``media_sync_ack`` with its
counts at zero. The block raises ``media_sync_req`` on every core reset, so
this also covers a reset of the block alone. The sequencer must also keep the
ordering rules of the interface specification's section Line addresses and
ordering, and core resets must be further apart than its longest
acknowledgment or return latency, because the reset epoch in the media tag is
one bit.

Firmware around a core reset
----------------------------

A core reset returns the keys, start and gap of every region to their reset
values, and the data on the media was written with the old mapping. Firmware
saves and restores them around every planned core reset.

1. Send a persist barrier, stop all host requests and wait for the
   barrier's response. Host reads in flight can hold ``STATUS[0]`` (queue
   empty) at 0, so reads are stopped too.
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
``STATUS[4]`` and stops gap moves until the core reset. When the credit
handshake is complete, it sends again the move writes that the sequencer
lost, but no other lost command, so a barrier waiting for a lost drain write
is never answered and the writes it carried may not be on the media. Firmware
then writes ``CONTROL`` with move enable low, waits, saves the registers as
in step 4 and resets the core as from step 5. ``STATUS[4]`` is set as the
handshake begins, and the lost move writes go out once the sequencer grants
credits again, so the wait must cover the rest of the handshake, the
sequencer's first credits and its longest acknowledgment latency. ``START``
and ``GAP`` read after the wait then give the mapping that the media holds. The host must treat writes not
covered by an answered barrier as lost.

Power on the workload
---------------------

On the sustained workload at TT the block draws 87.3 mW (run 28, sign-off's
power check, an estimate).

.. list-table::
   :header-rows: 1

   * - Group
     - Power
   * - Clock network
     - 11.9 mW
   * - Registers
     - 9.0 mW
   * - Combinational cells
     - 7.9 mW
   * - The nine SRAMs
     - 58.5 mW (6.5 mW each: 5.0 mW from their view and the 1.5 mW that the
       limits add to each)

Four instances draw about 349 mW.

Figures that are estimates
--------------------------

The SRAM's Liberty is a typical view only, derated by 10% at every corner,
and its power is that view's figure plus the 1.5 mW that the limits add to
each macro. The power and the static drop above therefore are estimates. The
views' port arcs do not pass through an SRAM, because every port is registered
next to its pin, and the clock insertion delays do not either. Paths inside
the block that end on or start at an SRAM rest on its typical view.

Views handed over
-----------------

``make handoff`` writes the views into ``build/flow/handoff`` from the final
database of the repair stage, and ``make handoff-views`` writes them from any
results folder (``HANDOFF_SOURCE``) without starting the layout. The manifest
``wpq_channel.manifest`` lists each file with its size, SHA-256, the commit
that made the layout (``HANDOFF_COMMIT``) and the run (``HANDOFF_RUN``).

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``wpq_channel.gds``
     - the routed block, with the nine ``fakeregfile_64x64`` cells as empty
       references, since the kit has no layout for the SRAM. Top-level DRC
       and LVS treat the macros as black boxes.
   * - ``wpq_channel.v``
     - the routed netlist, with the macros as instances of
       ``fakeregfile_64x64``
   * - ``wpq_channel.spef``
     - parasitics of the routed block, for flat timing of the top
   * - ``wpq_channel_func.sdc``, ``wpq_channel_shift.sdc``
     - the block's constraints by mode: functional, with ``scan_en`` low,
       and scan shift at 10 ns, with ``scan_en`` free and timed
   * - ``wpq_channel_model.sdc``
     - constraints for the timing views at the top
   * - ``wpq_channel.lef``
     - outline, pins, obstructions on M1 to M7 with the reserved M7 tracks
       open, and the M8 and M9 supply straps as supply pins
   * - ``wpq_channel_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - a timing view at each corner

Each view is checked against the block before it is handed over:

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``make check-handoff-lef``
     - the LEF against the routed database: outline, each pin's name, layer,
       edge and position, the supply straps, and no obstruction over a
       reserved M7 track
   * - ``make check-handoff-lib``
     - the pins of each timing view against the routed netlist's ports
   * - ``make check-handoff-timing``
     - each view's port arcs against the block's own timing at that corner
   * - ``make handoff-top-trial``
     - four instances read with the LEF and each view, placed as above,
       linked and timed with ``wpq_channel_model.sdc``

Each has a ``-faults`` twin that feeds it a faulty copy and must see it fail.
Run 28's views, the views of release 1.0, were written with ``make handoff``
as an item of ``make signoff``, passed all four checks and refused every
faulty copy, as the run record of run 28 describes.
