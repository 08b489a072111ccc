First routed block
==================

Run 16 builds the block from synthesis to GDS with the RTL of the second
review round (the media credit handshake, the mapping-valid hold-off and the
timed core reset). It ran as ``make final`` in a fresh build folder, with two
changes made while it ran: repair at global route was switched on before
that stage started, and detailed routing was started again by hand with
``flow/route_tracks.tcl`` after the first attempt stopped (below). Its global
route also ran with a grid origin of 2,020 nm from a hook that was removed
afterwards because it did not help, so a rebuild from the committed flow
differs slightly from run 16 after the tree.

Floorplan and placement
-----------------------

The synthesized netlist gives a core of 357.372 x 89.370 um (die 359.532 x
91.530 um) at 46.00%, and placement reads 46.43% with the tap cells. Placed
timing at SS with ideal clocks is -31.1 ps, on 186 endpoints from ``u_drain``
to the slices' response registers, the path named in the specification.

Clock tree and hold
-------------------

.. code-block:: text

   clock_prepare: 447 clock gates as ICGx4, 1140 clones added
   clock_prepare: H-tree of 32 buffers to 16 taps
   clock_prepare: moved 3906 core_clk sinks to the taps
   clock_prepare: relinked 12678 scan inputs
   clock_hold: after repair
   worst slack max -8.3
   worst slack min 13.2

Hold repair in its own session met 4,763 failing endpoints with 980 buffers.

Global route
------------

Global routing converged without overflow (25.63% usage). Repair at global
route then met 1,771 setup endpoints (539 cells resized, 407 of them to
SLVT) and inserted 280 hold buffers:

.. code-block:: text

   route_report: worst setup slack at slow -12.2 ps, endpoint u_tag_cam/g_entry[1].u_gate/u_icg/ENA
   route_report: worst hold slack at fast 13.4 ps, endpoint u_mapper/stage1_info[15]$_DFF_P_/D
   tns max -45.7

Detailed route
--------------

The first attempt stopped within four minutes with DRT-0255 on the pins of
the SRAMs of slices 0 and 1, as run 15 had on slice 2. Every pin of the SRAM
is a 24 nm square on M4 at its west edge, and with the macros on the row
grid the pins sat 12 nm off the platform's M4 tracks. Pin access found no
planar access point for any macro pin (``macroValidPlanarAp = 0``) and only
via access to M5, which the pins' global-route guides did not include.
``flow/route_tracks.tcl`` now lays the M4 tracks through the pin centres
before detailed routing:

.. code-block:: text

   route_tracks: M4 tracks moved from 12 to 0 nm modulo 48 nm, through 1872 SRAM pins
   #macroValidPlanarAp    = 1248
   [INFO DRT-0199]   Number of violations = 34237.
   [INFO DRT-0199]   Number of violations = 4909.
   [INFO DRT-0199]   Number of violations = 3422.
   [INFO DRT-0199]   Number of violations = 135.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 1 h 25 min on eight threads and 34 GB. Fill, the final
report and the GDS followed. The SRAMs have no layout in the kit, so their
cells are empty in the GDS (``GDS_ALLOW_EMPTY``).

Project checks on the routed database
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share (``make check-vt``)
     - 0.59% (508 of 85,672 cells), pass
   * - Scan shift of the routed netlist (``make scan-shift``)
     - 17 chains (16 of 1,198 and one of 35 registers) shift, pass
   * - Trunk wire below M5 (``make check-rules``)
     - 2,313 segments, 654.2 um on 138 trunk nets, fail
   * - Cells missing padding
     - 0 of 32,988, pass
   * - Shapes on reserved M7 tracks
     - 0 on 1,405 tracks, pass

Most of the trunk wire below M5 is pin access at the tree buffers: of the
segments on the H-tree and tap nets, 554 are under 0.2 um and 189 between
0.2 and 1 um. A few are real detours that the router took off the guides, the
longest 29.7 um on M4 and 5.6 um on M3 on the net from the root to the north
band, and 7.9 um on M4 on a tap's first tree net. Holding these to M5 and M6
needs the tree's nets routed before the signals, or a route-guide check, and
is open.

Sign-off
--------

``signoff run signoff/wpq_channel.toml -j 8 --record`` ran on run 16's
database and GDS. Placement, size, structure, design, the power grid, the
macros, equivalence, the RTL checks, LVS, parasitics, corners, routing and
DRC pass. The kit has no antenna rules. The failures:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 412 s
           fail setup/func/SS: -0.044576 ns (at least 0), u_host_if/request_addr[22]$_SDFF_PN0_/QN to u_tag_cam/g_entry[1].u_gate/u_icg/ENA; 71 of 41298 endpoints miss, by 0.8471 ns in all
   FAIL  electrical   7 of 13 items passed, 409 s
           fail slew/func/SS: 62 pins over; worst u_tag_cam/g_entry[15].u_gate/u_icg/SE 0.3441 ns (at most 0.32), g_slice[5].u_slice/_5112_/B 0.3439 ns (at most 0.32)
   ERROR power        0 of 1 items passed, 460 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL: workload, cycle 12246: 9998 requests in 10000 cycles, below one request per cycle
   FAIL  crossings    1 of 2 items passed, 144 s
           fail unlisted/func: 79 crossings with no [[crossing]] entry

The crossings of the register port and the two resets had no entries in the
configuration. With entries for the request and acknowledgment
synchronizers, the handshake-qualified address, write data and read data,
and the resets, ``--only crossings`` passes 8 of 8. The netlist runs
(``gatesim``) also failed in every run from a random start: the sequencer
model judged the media port at cycle 0, before the bench had reset the
block, and the timed reset leaves the outputs at the flops' random values
for up to three edges. The model now judges the port only once the bench has
reset the block, as sign-off expects.

Worst paths by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - -44.6 ps, ``u_host_if/request_addr[22]`` to the enable of ``u_tag_cam/g_entry[1].u_gate``
     - +24.0 ps, ``g_slice[7].u_slice/sram_write_data[55]`` to ``g_slice[6].u_slice/request_data[19]``
   * - func, TT
     - +166.7 ps, ``host_rsp_ready`` to ``g_slice[7].u_slice/host_rsp_data[63]``
     - +13.6 ps, ``u_drain/xlat_in_info[15]`` to ``u_mapper/stage1_info[15]``
   * - func, FF
     - +240.8 ps, ``host_rsp_ready`` to ``g_slice[6].u_slice/host_rsp_data[63]``
     - +3.7 ps, ``u_drain/xlat_in_info[15]`` to ``u_mapper/stage1_info[15]``
   * - shift, SS, TT, FF
     - +4,370.2, +4,505.7 and +4,579.8 ps
     - +24.0, +13.6 and +3.7 ps, the same paths as in func

The worst setup paths all run from the request registers of ``u_host_if``
through the tag match of the 40 entries to the enables of the entries' clock
gates and to the age matrix. A gate's clock pin is one level ahead of its
registers, so its enable has that much less time than a register's data
input would. Setup read -12.2 ps at global route and -44.6 ps after
extraction.

Two more checks failed, both late in the run. Three of the 2,367 port
registers lie further from the mean clock arrival than 5% of the period
(78.3 ps at SS and 57.8 ps at TT against 55.6 ps; the earliest is
``u_drain/ack_tag[3]``, 78 ps ahead of the mean at SS), and the goal on
``ir_drop_pct`` had no figure to judge. The run's last line:

.. code-block:: text

   SIGNOFF FAIL wpq_channel (not signed off): 17 passed; failed: crossings, power, ir, slack, clocks, electrical, goals; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv`` (``--record``). Every failure except the
crossings, which now pass, stands in ``signoff/pending`` with its figure.
After the sequencer model's fix, ``--only gatesim`` passes 20 of 24 items.
``one_region`` fails on both netlists, as on the RTL, and the workload fails
on the routed netlist as in the power check. ``+test=csr_reset,map_restore``
fails on the routed netlist only, with no ``csr_ack`` within four ``csr_clk``
cycles after the fourth register-port reset, while it passes on the RTL and
the synthesized netlist. Its cause has not been found.

The steps of ``make handoff`` wrote the abstract LEF and the slow and fast
timing views of run 16, each in a session of its own, in about two minutes
each. The make target itself was not run end to end, and the power and drop
analysis waits for the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - Worst setup at global route
     - -156.9 ps (no repair there)
     - -12.2 ps
   * - Detailed route
     - stopped, DRT-0255
     - 0 violations
   * - Worst setup, sign-off at SS
     - not reached
     - -44.6 ps, 71 endpoints
   * - Worst hold, sign-off at FF
     - not reached
     - +3.7 ps
   * - Slew violations at SS
     - 907 pins at global route
     - 62 pins
   * - Standard cells
     - not recorded
     - 85,672


