Hold repair, global and detailed routing
========================================

Runs 14 and 15 start from the placed database of run 6, with the tree of
run 13.

Run 14: hold repair in the tree's session
-----------------------------------------

Run 14 only raised the cap of hold repair from 8% to 20%. The repair stayed
at -22.3 ps on the same input register and -2.77 ns in all after 5,563
buffers, so the run was stopped. The same database, read in a session of
its own, met hold: with the platform's cell list it inserted 2,252 buffers,
and with the kit's HB hold buffers allowed 693, for +13.9 ps of hold and
-0.8 ps of setup. The cause inside the tree's session was not found. Hold is
now repaired in ``flow/clock_hold.tcl``, a step of its own after the tree,
with the HB cells allowed, and the tree's session repairs setup only.

Run 15: routing
---------------

Run 15 built the tree again with that split. After the tree and 1,159 hold
buffers the placement-based figures were:

.. code-block:: text

   clock_hold: after repair
   worst slack max -0.7
   worst slack min 14.8

Global routing converged without overflow (25.75% usage, 823,514 um), but
its parasitics showed setup far worse than the placement estimate, and
slew limits broken on the test-enable and enable nets of the cloned gates:

.. code-block:: text

   route_report: worst setup slack at slow -156.9 ps, endpoint u_tag_cam/g_entry[36].u_gate/u_icg/ENA
   route_report: worst hold slack at fast 6.6 ps, endpoint g_slice[4].u_slice/host_rsp_data[16]$_SDFF_PN0_/D
   tns max -55473.7
   u_tag_cam/g_entry[18].u_gate/u_icg/SE  320.00  675.34 -355.34 (VIOLATED)

The worst paths end on the enables of the tag CAM's clock gates and on the
age matrix, the one-cycle tag match along the long axis. Run 15 skipped
repair at global route, and the tree stage ran no design repair after the
gates were cloned. Both are on from run 16: ``clock_hold.tcl`` starts with
``repair_design``, and global route repairs design and timing.

Detailed routing then stopped after four minutes:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net g_slice\[2\].sram_write_data\[12\] in worker of routeBox ( 95760 39900 ) ( 99750 43890 ).

Every failing net ended on a pin of slice 2's SRAM, and every failing access
point lay at x = 95.760 um, exactly on the west edge of the router's worker
(workers are seven 570 nm tiles wide from the die origin). That SRAM's west
edge lay 144 nm east of a worker edge; no other SRAM's did. A shifted
global-routing grid origin did not move the workers, and the second attempt
(run 15b) stopped at the same place. ``flow/macros.tcl`` now steps an SRAM
one site east when its access points would fall within 30 nm of a worker
edge. Run 16's floorplan has none there (nearest 60 nm), so it is unchanged
by the rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15
   * - Hold buffers
     - 6,769 (capped, -22.3 ps left)
     - 1,159 (+14.8 ps)
   * - Worst setup after the tree, placement parasitics
     - -0.1 ps
     - -0.7 ps
   * - Worst setup at global route
     - not reached
     - -156.9 ps, -55.5 ns in all
   * - Global-route overflow
     - 0
     - 0
   * - Detailed route
     - not reached
     - stopped, DRT-0255
