Runs 32 and 33: the repaired RTL laid out
=========================================

Release 1.0 (run 28) had six RTL faults and left the scan enable's paths
untimed in every sign-off mode (design review R24 to R30). The RTL mends,
the shift constraints that time ``scan_en`` and the flow with the clock
trunk stage switched off (``WPQ_TRUNK = 0``) go into one new layout, built
from a clean checkout. The trunk stage is deferred, so the trunk is routed
with the signals as in release 1.0.

Run 32: the start utilization
-----------------------------

Run 32 was started as ``HANDOFF_RUN=32 make signoff JOBS=8`` at 00:25 UTC on
2026-12-24 in a fresh clone of 8c60471 (RTL of 36333f7). A CI run on the same
RTL beside it stopped on the floorplan check::

    check_floorplan: FAIL  start utilization: 47.11% of 39040 um2, target 46 +- 1

The mends had added 272 um2 of synthesized area to the frozen core, which the
locked die-area limit keeps at 395.064 x 98.820 um. By module, against the
RTL of release 1.0 (``synth_stat.txt`` of both syntheses):

.. list-table::
   :header-rows: 1

   * - Module
     - Release 1.0
     - First mends
     - Mends at 57b2a99
   * - ``wpq_mapper``
     - 2,112.2 um2
     - +226.4
     - +152.2
   * - ``wpq_tag_cam``
     - 1,651.0 um2
     - +46.1
     - +10.0
   * - ``wpq_csr``, ``wpq_csr_cdc``, ``wpq_drain`` and synchronizers
     - 1,104.7 um2
     - -0.3
     - -2.8
   * - Whole block
     - 16,152.7 um2
     - +272.2
     - +159.3

Most of the mapper's growth is the 20 drain counts of 14 bits. The cell
census showed 272 more XNOR2 cells, about two for each added count bit: each
region's counter had kept an incrementer of its own beside the shared next
count. The counter now loads the shared next count, the undo uses one adder
for gap and start, and the tag CAM's ``pinned_any`` is taken from the read hit
in stage M and its copy in stage S instead of a second 40-entry match vector.
At 57b2a99 the floorplan check reads 46.82%.

A trial bench built on the first mends also found a barrier unanswered
under full reads of the oldest Pending line offered every second cycle
(40,102 cycles, the whole stream): each cycle without a read in stage M
restarted the starvation count. The count now runs in every cycle with a
read hit in stage M or S. ``barrier_read_hits`` covers reads every cycle,
every second, third and fourth cycle and in turn with another line.

Run 32 was stopped in the tree stage, and its build was not used further.

Run 33: clean build of the repaired RTL
---------------------------------------

Run 33 was started as ``HANDOFF_RUN=33 make signoff JOBS=8`` at 01:03 UTC in
a fresh clone of 57b2a99 with an empty build folder. The layout was done at
04:17 (3 h 14 min). Two CI runs, trial builds of the tests and helpers'
benches shared the machine with its first stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 3 min 23 s
     - 16,312.0 um2 of cells before the scan swap
   * - Floorplan
     - 1 min 20 s
     - core 395.064 x 98.820 um, as frozen; ``size_core: utilization 46.44%``
   * - Placement
     - 8 min 20 s global, 55 s resizing, 1 min 20 s detailed
     -
   * - Tree and setup repair
     - 24 min 26 s
     -
   * - Hold repair
     - 7 min 6 s
     - 6,854 hold buffers (run 28: about 4,600), worst hold +14.7 ps after it
   * - Global route and repair
     - 21 min 29 s
     - no overflow (26.63% usage); setup +17.2 ps at SS, hold +15.0 ps at FF
   * - Detailed route
     - 1 h 25 min 16 s, 41.0 GB peak
     - 46,871 violations after the first pass, then 6,005, 4,431, 130, 1, 1 and 0
   * - Route check (``flow/route_check.tcl``)
     - 21 min 48 s
     - ``route_check: 0 markers in both passes`` (1,079 and 426 markers on the two grids, none in both)
   * - Repair after routing
     - 4 min, and 3 min to make the swaps on the routed database
     - -12.5 ps setup and -5.7 ps hold before, 20 cells to SLVT and 24 to RVT, +10.0 ps setup and -5.7 ps hold after
   * - Final stage and GDS
     - 7 min 49 s
     -

The hold buffers were counted by violating endpoint on the tree stage's
database at FF with placement parasitics (a census script, not kept): of 1,565
endpoints below zero, 1,024 are the 512-bit host write-data and media
read-return ports, 346 start at registers and 41 at ``scan_en``. Input ports
lead, as in run 28. What raised the count over run 28 was not established.

The one hold path that the repair stage could not mend is a direct scan
connection between two flops on different branches of the tree::

    Startpoint: g_slice[4].u_slice/g_buffer[8].data[12]$_DFF_P_
    Endpoint: g_slice[3].u_slice/g_move[1].data[40]$_DFF_P_
      ...  234.7 ^ g_slice[4].u_slice/g_buffer[8].data[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      ...  277.5 v g_slice[3].u_slice/g_move[1].data[40]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
      ...  282.4 ^ g_slice[3].u_slice/g_move[1].data[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              -5.7   slack (VIOLATED)

No cell lies between the two flops, so no swap of the stage could slow it.
Sign-off read the same path at -5.709 ps in both modes at FF.

Run 34: the repair stage again, final stage and sign-off
--------------------------------------------------------

The repair stage now swaps the launching flop of each hold path still below
zero to its RVT twin, which shares the layout, where the flop's own setup
slack and that of its inputs are at least 60 ps (54933cd). Run 34 copied run
33's build folder and ran ``make final`` in a clone of 54933cd, which redid
the repair stage (its inputs had changed) and the final stage. The copy's
stamp of the route check had to be laid again by hand, because that step
depends on the date of ``flow/route_check.tcl`` and a fresh clone is newer;
the check itself had passed on the same database in run 33::

    eco: hold, launching flop g_slice[4].u_slice/g_buffer[8].data[12]$_DFF_P_ to SDFHx1_ASAP7_75t_R
    worst slack min 3.9
    worst slack max 10.0
    eco: 45 cells swapped to another threshold voltage

``HANDOFF_RUN=34 make signoff JOBS=8`` then ran at bb7ea08, whose layout
inputs are those of 54933cd, with the project checks beside sign-off.

Sign-off of run 34 said ``SIGNOFF FAIL wpq_channel (not signed off): 26
passed; failed: clocks, record; open: slack``::

    FAIL  clocks       14 of 16 items passed, 4436 s
            fail slew/func/TT: 61.506 ps (at most 60), g_slice[1].u_slice/g_buffer[14].data[38]$_DFF_P_/CLK; 4 of 24335 pins over
            fail slew/shift/TT: 61.506 ps (at most 60), g_slice[1].u_slice/g_buffer[14].data[38]$_DFF_P_/CLK; 4 of 24335 pins over
    FAIL  record       13 of 19 items passed, 0 s
            fail cell_area_um2: 17845, recorded as 17472 (within 349)
            fail excepted_endpoints: 53616, recorded as 354 (within 0.02)

``runs/signoff.csv`` held the figures of an earlier run, and now holds run
34's. The clock slew at TT was not diagnosed. The other checks::

    PASS  lock, size, placement, structure, design, grid, bench, crossings,
          coverage, equiv, lvs, macros, parasitics, electrical, corners, rtl,
          power, ir, routing, gatesim, drc, mutants
    OPEN  slack        37 of 39 items passed, 666 s
            fail setup/shift/SS: -2.3291 ns (at least 0), scan_en to g_slice[7].u_slice/g_buffer[4].data[61]$_DFF_P_/SE; 6095 of 78855 endpoints miss
            fail setup/shift/TT: -0.34068 ns (at least 0), scan_en to g_slice[7].u_slice/g_buffer[4].data[61]$_DFF_P_/SE; 426 of 78855 endpoints miss

Worst slack read from sign-off's own path reports: func
setup +10.0 ps at SS, +151.4 ps at TT, +212.2 ps at FF; hold +3.9 ps at FF,
+17.1 ps at TT, +30.1 ps at SS in both modes. Static drop 0.89% on VDD and
0.90% on VSS. The project checks of ``make signoff`` all passed except the
trunk rule count (1,781 segments, 457.73 um outside the access).

The scan enable's setup path at SS, from sign-off's report, shows the chain::

                              5.0000    5.0983 ^ input external delay
     1    0.7861    0.0139    0.0018    5.1001 ^ scan_en (in)
     1    0.9132    0.0306    0.0621    5.1622 ^ hold19643/Y (HB4xp67_ASAP7_75t_L)
    51   61.7517    0.1124    0.0546    5.2168 ^ input1245/Y (BUFx8_ASAP7_75t_L)
    52   61.8172    0.1689    0.1408    5.3576 ^ place16484/Y (BUFx5_ASAP7_75t_L)
    52   62.3592    0.1721    0.1367    5.4944 ^ place16483/Y (BUFx5_ASAP7_75t_L)
    ...
    51   61.2155    0.1678    0.1168   10.9539 ^ place16401/Y (BUFx5_ASAP7_75t_L)

Each placement buffer drives about 50 loads and the next buffer, so the
enable runs through the block as one chain. The flow constraints drop setup
from ``scan_en``, so nothing asked repair for a tree. Release 1.0 had the
same chain, untimed.

Tests of the mends
------------------

Each test was written from the specification by another author than the
RTL's, and fails on release 1.0's RTL with a line that names the fault:

.. list-table::
   :header-rows: 1

   * - Test (run)
     - On release 1.0's RTL
     - At the head
   * - ``drain_count_wrap`` (``errors,reset_assert,...``)
     - ``DROPPED 256 after the acknowledgments of 300 drain writes of one region in flight, expected 0``
     - ``DROPPED 0, barrier answered in 3 cycles``
   * - ``barrier_read_hits`` (``barrier,quiesce_owed,...``)
     - not answered within 840 cycles under a read of the oldest Pending line in every cycle; every second cycle also fails at 36333f7 (60,105 cycles)
     - 321, 164, 141 and 145 cycles for reads every cycle and every second, third and fourth cycle, 338 in turn with another line
   * - ``move_write_lost`` (``core_reset,credit_sync,...``)
     - the line that move 1 carried reads other data after the recovery
     - both moving lines read their data from before the sequencer reset
   * - ``move_interval_one`` (``coalesce,forward,...``)
     - 33 gap moves for 64 drain writes at interval 1
     - 64 gap moves for 64 drain writes
   * - ``dropped_burst`` (``errors,reset_assert,...``)
     - ``DROPPED 9`` for 12 stale events, 11 for 16 after a core reset
     - 12 and 16
   * - ``csr_read_core_reset`` (``csr_reset,map_restore,...``)
     - ``csr_ack`` rose inside the core reset with ``csr_rdata`` 0
     - every read of the 35 reset points answered with ``ID`` after the reset

The twelve runs took 41 s in sign-off's bench item (a note says that over
40 s slows gatesim and mutants).

Not run or not read
-------------------

- Release-mode sign-off: the shift-mode setup miss is open, so no release
  was made. Run 33's own sign-off was stopped when run 34 began.
- The cause of the extra hold buffers over run 28.
- The repair stage's combinational hold loop passes over cells whose names
  hold brackets (its database lookup fails for them); found when the same
  lookup failed for the flop, and not mended.
