Closure diagnosis after run 24
==============================

Run 24 ended SIGNOFF OPEN on static drop, port skew, slew and the drop goal,
with hold met only after 1,145 swaps to RVT in the repair stage. This record
gives the causes found on run 24's databases and the changes that run 25
takes to a routed result. Run 25's own figures are in its record.

Static drop
-----------

Sign-off feeds the block over its M9 pin shapes, so every M9 strap is a
source and the drop is the path from M9 down. Run 24's current map
(``ir/VDD.current.csv``) was read segment by segment, with each segment's
resistance from its layer's sheet resistance and strap width. The largest
single-segment drops were on the M5 to M6 and M6 to M8 stacks next to the
SRAMs (up to 9.5 mV and 8.4 mV if each edge is one cut) and on M8 (5.7 mV
over 7.3 um of a 0.6 um strap carrying 1.2 mA). M9 carried no drop.

Each candidate grid was rebuilt on run 24's routed database by
``scripts/ir_model.sh`` and solved with sign-off's per-instance power of
run 24 (its ``watts`` list, given as ``IR_POWER``) and the analyzer's
default feed. The model reads about 1.8 times sign-off's figure on run 24's
own grid (39.9 mV at the SRAM of slice 7 against 21.7 mV), so only the
ratios between rows count.

.. list-table::
   :header-rows: 1

   * - Grid
     - SRAM, mV
     - Cells, mV
   * - Run 24 (M8 10.8 um, M9 21.6 um, SRAM straps to M6)
     - 39.9
     - 23.2
   * - SRAM straps stacked to M8 (29b0dd0)
     - 25.5
     - 12.5
   * - and M9 at 10.8 um
     - 18.4
     - 10.6
   * - and M9 at 5.4 um
     - 14.7
     - 10.2
   * - and M9 at 10.8 um, M8 at 5.4 um (taken)
     - 11.0
     - 8.4
   * - and M9 at 5.4 um, M8 at 5.4 um
     - 9.0
     - 8.2

Halving the M8 pitch halves each strap's current and doubles the stacks
from M5, and this is the larger step. Both layers carry supply only, so
neither pitch costs signal tracks, and the M7 pads of the added stacks sit
on free tracks as before. Scaled by run 24's ratio, the grid taken should
read about 6 mV (0.9%) at the SRAMs in sign-off, under the block's 1.5%
goal. The floorplan check passed on run 25's placement, with 1,552 reserved
M7 tracks blocked and no supply shape on one.

Hold after routing
------------------

Sign-off was earlier seen to read input-port hold worse than the flow. On run
24's routed database that difference is gone. One-corner sessions at FF with
sign-off's SPEF or with the flow's own, and with sign-off's copy of the
sequential Liberty or the kit's, all gave 4.10 ps on
``host_req_data[378]`` to ``g_slice[5].u_slice/request_data[58]`` and 0.63 ps
as the worst hold slack, equal to sign-off's 4.1 and 0.6 ps. With both
corners loaded the path read 4.39 ps. The repair stage's session therefore
sees what sign-off sees.

The shortfall lies between the pre-route estimate and the routed wires.
``experiments/hold_estimate.sh`` (at commit 27d46c2, since removed) listed every endpoint under 60 ps at FF on
run 24's tree database, estimated as the hold stage estimates it, and on its
routed database with the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Mean change, ps
     - 5th percentile, ps
     - Worst, ps
   * - All
     - 35,403
     - -0.4
     - -4.9
     - -41.9
   * - Input ports
     - 938
     - +4.5
     - -8.3
     - -15.4
   * - SRAM pins
     - 930
     - -6.4
     - -26.1
     - -40.9

The worst register path, ``return_data[4]`` to ``host_rsp_data[4]`` in slice
0, fell from 46.0 to 5.2 ps. Its launch clock on the band0 half of the
H-tree arrived 19.8 ps earlier once routed (``clock_htree_b0_4_0`` 29.0 ps
against 36.8 estimated), its capture clock on the band1 half 3.9 ps later
(``clock_htree_b1_4_0`` 54.7 ps against 41.7), and its data 14.5 ps earlier,
since the last gate drove 9.6 fF routed against 16.0 fF estimated.
``clock_htree_band1_net``, which feeds ``clock_htree_b1_4_0``, had 208 um of
its route on M3 in run 24, the largest part of the trunk wire below M5.
After the repair at global route the worst hold read 14.4 ps and routed
0.6 ps.

The repair stage swapped cells on every path under 25 ps, and found 1,145
cells to swap, although its session matches sign-off. Run 25 takes two
changes: the trunk guide step (1d19d28) moves band1's run to M5 and M6, and
the repair stage swaps only on paths under 6 ps (27d46c2).

CI time
-------

CI ran the placement report, the early sign-off run, the floorplan check and
the four-state simulation one after the other behind placement. In the log of
the CI run before this change (1,287 s in all), the placement report took
1 min 40 s, the floorplan check 30 s and the four-state pair about 1 min 30 s
after the 3 min 19 s early run. The four-state simulation needs no layout
and now starts with the flow, and the other three run side by side once
placement is done (cf3b651). A CI run of cf3b651 in a fresh clone, started
while run 25's tree stage and two other analysis jobs loaded the machine
(load average 15 on 15 cores), passed in 1,845 s. Its global placement took
829 s against 541 s for run 25's own, so that figure measures the load and
not the change. Global placement without the routability mode took 563 s on
the same placement, so that mode is not the cost.
