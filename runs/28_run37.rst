Run 37: three move buffers and the scan-enable leaves laid out
==============================================================

Run 37 lays out the RTL that mends two faults of run 36's design (design
review R34 and R35) together with the clock preparation of fa063e2, which
gives every clock gate's test enable its nearest scan-tree leaf, for run 36's
slew misses at nine SE pins. The RTL adds a third move buffer, so that one
region again takes up to about 0.47 drain writes per cycle with its buffers
held to the acknowledgment, and the drain holds its command queue until every
lost move write has been sent again. The wire-edit stage of release 1.0 no
longer runs in the eco stage.

Start utilization
-----------------

The first start, at 8354a91, showed the third buffer's cost at the floorplan::

    size_core: utilization 47.23%, aspect 3.998
    Design area 18588 um^2 48% utilization.

That is 47.61% of the frozen core, past the floorplan target of 46 +- 1%.
Synthesis gave 16,580.5 um2 against run 36's 16,335.6: each slice grew by
31.1 um2, of which 64 flops are 18.7 um2 and the wider write-data select
9.3 um2. The run was stopped. The slices' data registers behind the request
register (write, return, read buffers, move buffers, response, media write
data) then lost their synchronous reset and the reset term of their clock
gates, about 450 AND gates a slice, because control flops mark when they hold
data (7045387). Synthesis then gave 16,264.2 um2 and the floorplan 18,271
um2, 46.80%.

The second start stopped in global placement::

    scan_tree: level 3, 8 BUFx12f_ASAP7_75t_L over 32 loads
    scan_tree: level 4, 2 BUFx16f_ASAP7_75t_L over 8 loads
    Error: global_place.tcl, 78 scan_tree: 2 buffers left at the top, expected one

The scan enable now has 25,383 loads (run 36: 24,857), and the halving into
groups of 24 pins within 30 um gave 1,838 leaves (run 36: 1,305), so eight
buffers reached the top level, which takes six. The widest level now repeats
until one buffer remains (bbb0722), which adds one BUFx16f above the two.

Run
---

``make final JOBS=8`` ran in a fresh clone of 7045387 at ``/work/wpq_r37``
from 23:20 UTC, and from 23:36 on bbb0722, which changes only the place
stage's inputs, so synthesis and the floorplan were kept. After the GDS the
clone was pulled to 3352086, which adds the tests and the documents and
changes no stage's inputs, and ``RECORD=1 HANDOFF_RUN=37 make signoff
JOBS=8`` started at 02:49. Its layout item rebuilt nothing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, floorplan
     - 5 min
     - start utilization 46.80%
   * - Placement
     - 12 min
     - -54.2 ps WNS at placement; scan enable +4,345 ps max, +359 ps min (ideal clocks)
   * - Tree, setup and hold repair
     - 27 min
     - 2,409 port registers, 85 port-clock delay cells, 1,861 hold buffers
   * - Global route with repair
     - 28 min
     - setup +19.6 ps at SS, hold +14.7 ps at FF, no overflow (26.05% usage)
   * - Detailed route
     - 1 h 29 min
     - 44,840, 6,304, 4,734, 160, 5, 0 violations; 43.6 GB peak
   * - Route check
     - 20 min
     - 0 markers in both passes
   * - Repair stage, final stage
     - 15 min
     - setup +5.3 ps before, +18.0 ps after, hold +5.3 ps; 50 threshold swaps

The GDS was written at 02:47, 3 h 27 min after synthesis began, 3 h 11 min
from the restarted placement.

Sign-off
--------

Sign-off said ``SIGNOFF FAIL wpq_channel (not signed off): 21 passed;
failed: gatesim, equiv, rtl, structure, crossings, electrical, constrained;
not applicable: frozen, antenna, rebuilt, levels, faults, record``. The lock
item passed (the clone sits beside the checkout), and the record item is N/A
because the run wrote its figures to ``runs/signoff.csv`` (``RECORD=1``).

The slew misses of run 36 are gone. ``electrical`` failed only on the four
pending rows that no longer have a miss under them, which are now removed::

    pass slew/func/SS: 0 pins over; worst u_mapper/stage1_key2[6]$_DFF_P_/D 0.2752 ns (at most 0.32)
    fail pending/slew/func/SS: nothing fails under the pending row wpq_channel:electrical:slew/func/SS: remove the row

``slack`` passed all 39 items: func setup +18.0 ps at SS, +169.9 ps at TT,
+244.4 ps at FF; shift setup +4.053 ns at SS; hold +4.4 ps at FF, +13.7 ps
at TT, +30.8 ps at SS. ``clocks`` passed: port skew 33.0 ps at SS against
55.6 ps, clock slew 38.6 ps at TT against 60 ps.

Every other failure has one cause. The tree builder left the CLK pin of one
clock-gate clone on no net::

    fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": g_slice[6].u_slice.g_buffer[10].u_gate.u_icg_clone5.CLK
    fail clocks: 4 of 24886 registers' clocks and edges differ from the synthesised netlist: g_slice[6].u_slice.g_buffer[10].data[13], ...
    fail final/test=coalesce,forward,move_interval_one: fails from seed2: BENCH FAIL: forward, cycle 5286: read tag ac line e811cc3 accepted at cycle 5239: byte 50 is 83, expected a3

The clone drives four registers of slice 6's read buffer 10 (bits 8, 13, 14
and 21), which therefore never load. ``structure``, ``crossings``,
``equiv``, ``rtl`` (clocks), ``constrained`` and three runs of the bench on
the routed netlist fail on them, and ``make scan-shift`` finds chains 2, 3
and 4 unknown at their outputs. The bench passes on the synthesized netlist.
``rtl`` also left nine mapper registers (``slot_ahead``,
``slot_ahead_valid``) undecided, with the clock differences elsewhere; run
36's netlist passed that item.

The clock preparation had connected the pin: run again on run 37's placed
database, it leaves the clone on tap net ``clock_htree_b0_16_6_net``, as it
does every other clone of that gate. After ``clock_tree_synthesis``, in
``4_1_cts.odb``, the pin has no net, while the clones beside it (within
2 um) sit on leaf nets of the same tap. No other register or clock-gate CLK
pin is unconnected. Why the tree builder dropped this one sink was not found.
The repair step after the tree (``flow/clock_repair.tcl``, d287f16) now
connects any CLK pin left without a net to the nearest leaf net and reports
it; on run 37's tree database it reconnects this one pin, to
``clknet_leaf_70_clock_htree_b0_16_6_net`` at 2.1 um. That needs the layout
again from the tree stage, or a wiring ECO of the one pin on the routed
database, and neither was run. The items stand in ``signoff/pending``.

Project checks
--------------

Every project check of ``make signoff`` passed except two. ``make
check-rules`` counts 2,778 trunk segments and 830.03 um below M5 outside the
pin access (run 36: 2,506 and 670.36 um), which stays open and deferred.
``make scan-shift`` failed on chains 2 to 4 as above. ``make check-vt``
gives 113,040 cells, SLVT 1.01%. ``make check-floorplan`` passed at 46.80%.
The mutant draw kept one survivor in control logic, ``'!rewrite_found'
stuck at 1`` in the drain's resend pick: it sends lost move writes in the
opposite slot order, which no rule orders, so no test of the host's view
can tell them apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36
     - Run 37
   * - Start utilization
     - 46.89%
     - 46.80%
   * - Func setup at SS
     - +14.0 ps
     - +18.0 ps
   * - Hold at FF
     - +5.3 ps
     - +4.4 ps
   * - Worst slew at SS
     - 353.7 ps (SE pin)
     - 275.2 ps
   * - Port skew at SS
     - 39.7 ps
     - 33.0 ps
   * - Cells (check-vt)
     - 113,978
     - 113,040
   * - Power at TT
     - 89.5 mW
     - 88.8 mW
   * - GDS
     - 3 h 44 min
     - 3 h 27 min
