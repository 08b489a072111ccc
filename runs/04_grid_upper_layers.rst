Power grid above M6
===================

The grid of run 4's floorplan was streamed with the kit's cells, its standard
cells removed, and checked with the M5 to M9 and V4 to V8 sections of the
kit's KLayout deck. The same floorplan was checked with the M8 straps of run 3
and with the platform's stock grid, which ends on M6. The deck runs
hierarchically, so each via count is of via definitions, not of placed vias.

.. list-table::
   :header-rows: 1

   * - Rule
     - M8 1.2 um wide, 0.8 um apart (run 3)
     - M8 0.6 um wide, 1.2 um apart (run 4)
     - Stock grid
   * - M6.W.2, M6 at most 640 nm across
     - 1031
     - 0
     - 0
   * - M8.S.8, 1 um between long M8 edges
     - 8
     - 0
     - 0
   * - V4.M5.AUX.2
     - 2
     - 2
     - 2
   * - V5.M6.AUX.2
     - 21
     - 14
     - 2
   * - V7.M8.AUX.2
     - 15
     - 8
     - 0

Cause and fix
-------------

The stacks from M5 to M8 leave an M6 pad as tall as the M8 strap is wide, and
at 1.2 um every one broke the 640 nm limit of M6. The VDD and VSS straps of a
pair were 0.8 um apart, where the deck wants 1 um beside an edge longer than
1 um. The M8 straps are now 0.6 um wide and 1.2 um apart, and each pair still
sits between two pairs of M6 straps. No rule fires on the M7 pads, which land
on free tracks between the reserved ones.

Open
----

V7.M8.AUX.2 stays. The deck wants each V7 cut flush with the M8 shape on two
opposite sides, which no via inside a power strap can be, and the stock grid
has no V7. Whether this class stands beside a stock block's is for the
sign-off DRC on the routed block to decide. The other sections of the deck
were not run on the grid.
