Run 35: the scan enable tree and the clock gates
================================================

Run 34 left two misses: the scan enable's setup in shift mode (-2.329 ns at
SS), a chain of placement buffers about 6 ns long, and four clock pins at
61.5 ps slew at TT. Three flow changes went into run 35 (74b947e, 07c411b):

- ``flow/scan_tree.tcl`` takes the placement buffers off ``scan_en`` after
  global placement and builds a balanced tree below the port's buffer, 24
  pins within 30 um on each BUFx4f leaf, then BUFx8, BUFx12f, BUFx12f and
  BUFx16f levels, with BUFx12f repeaters at most 60 um apart on the trunk.
  Its nets are held from repair.
- The flow constraints time ``scan_en`` with a maximum delay of the shift
  budget from the port instead of a false path, so the enable no longer
  takes repair away from the functional paths and is still timed.
- Clock gates are ICGx5 cells, each clone driving at most 24 registers within
  24 um (was 30 um). The four slow pins of run 34 sat on a gate whose group
  reached 30 um.

The repair stage also finds its combinational hold cells through the timer
now (4ccc229), since a cell name with brackets failed the database lookup,
and the route check is stamped by content.

Run
---

``HANDOFF_RUN=35 make signoff JOBS=8`` started at 06:42 UTC in a fresh clone
of 74b947e. 07c411b came in before the tree stage and 4ccc229 before the
repair stage, so the layout inputs are those of 4ccc229. The GDS was written
at 09:33 (2 h 51 min). Sign-off ran again as ``RECORD=1 HANDOFF_RUN=35 make
signoff JOBS=8`` at f97d7c7, with the route check's stamp laid by hand
because its stamp was new in 4ccc229.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, floorplan
     - 5 min
     - start utilization 46.82%
   * - Placement
     - 9 min
     - -57.8 ps WNS at placement (run 33: -45.1); scan enable +4,334 ps max, +350 ps min (ideal clocks)
   * - Tree and setup repair
     - 20 min
     - TNS 0
   * - Hold repair
     - 7 min
     - worst +12.8 ps
   * - Global route
     - 13.5 min
     - no overflow, 26.52% usage, setup +23.2 ps at SS, hold +14.8 ps at FF
   * - Detailed route
     - 1 h 16 min
     - 46,953, 5,852, 4,142, 118, 4, 0 violations; 42.3 GB peak
   * - Route check
     - 20 min
     - no marker
   * - Repair stage
     - 
     - -17.0 ps setup and -3.0 ps hold before, +11.0 and +3.6 after, 123 threshold swaps

The scan tree step took out 658 buffers and placed 1,278, 128, 16, 4 and 1
tree buffers and 4 repeaters over 195 um for 24,824 pins. Hold repair placed
6,245 cells, 5,059 of them on direct scan connections between a flop's QN
and the next flop's SI (run 33: 5,584 and 4,390), which is where the growth
over release 1.0 comes from.

Sign-off
--------

Sign-off said ``SIGNOFF FAIL wpq_channel (not signed off): 27 passed;
failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. The record was written to the clone's ``runs/signoff.csv`` and
not kept. The one failing item::

    fail port_skew/func/SS/core_clk: 0.056102 ns (at most 0.05555),
         u_csr_cdc/u_cleared_sync/first_stage$_SDFF_PN0_/CLK at 0.3554, mean 0.4115;
         1 of 2372 port registers over
    pass slew/func/TT: 35.571 ps (at most 60), u_tag_cam/select_valid$_SDFF_PN0_/CLK; 0 of 24335 pins over

The synchronizer's first stage counts as a port register because the scan
stitch put it first on the chain of ``scan_in[9]``. The port-clock step left
the scan ports out of its walk, so that register got no delay cell. The
step now walks ``scan_in`` and ``scan_out`` too (b8c2a06). On run 35's
placement the tree stage then counts 2,413 port registers and gives the
first stage an HB3 delay cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34
     - Run 35
   * - Scan enable setup, shift SS
     - -2.329 ns
     - +4.053 ns
   * - Scan enable setup, shift TT
     - -0.341 ns
     - +4.277 ns
   * - Func setup, SS
     - +10.0 ps
     - +11.0 ps
   * - Hold, FF
     - +3.9 ps
     - +3.6 ps
   * - Clock slew at TT
     - 61.5 ps
     - 35.6 ps
   * - Port skew at SS
     - within
     - 56.1 ps (at most 55.6)
   * - Trunk below M5 outside the access
     - 1,781 segments, 457.73 um
     - 2,611 segments, 758.80 um
   * - Cells (check-vt), SLVT share
     - 110,546, 2.11%
     - 112,891, 1.21%

Static drop 0.90% of the supply. Every project check of ``make signoff``
passed except the trunk rule count, which stays in ``signoff/pending``.

Not run or not read
-------------------

- The run's figures were recorded in a clone that did not survive, so the
  record check was not run against them. Run 36 records its own.
- The layout was not redone with the port-clock change; run 36 carries it
  together with the RTL mends of b8c2a06.
