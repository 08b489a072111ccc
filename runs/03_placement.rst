First placement
===============

Runs 3 to 6 reached detailed placement on the full RTL. Run 4 differs
from run 3 only in the M8 straps (see the grid record), which left placement
and timing unchanged. In runs 3 and 4 the stitcher tied scan_in and scan_out
straight to the chains, because global placement buffers the ports before the
chains exist, so 34 switching ports had no buffer. Run 5 places a BUFx2 at
each of them. Run 6 connects the supplies of the buffers that placement adds
and is otherwise run 5 again. Its placed design is in
``wpq_channel_placed.png``, made by ``make layout-picture``.

.. list-table::
   :header-rows: 1

   * - Figure at detailed placement
     - Run 4
     - Runs 5 and 6
   * - Core
     - 356.508 x 89.370 um (31,861 um2), 46.43% at the start
     - the same
   * - Cells, SLVT share
     - 77,676, 0.0%
     - 77,710, 0.0%
   * - Scan flops and chains
     - 19,203 in 16 chains of 1,198 on core_clk and one of 35 on csr_clk
     - the same
   * - Worst setup slack at SS, ideal clocks
     - -1.3 ps (one endpoint), target -55 ps
     - -1.8 ps (two endpoints, -2.5 ps in all)
   * - Worst hold slack, ideal clocks, no repair yet
     - -3.9 ps
     - 15.4 ps
   * - Routing overflow seen by global placement
     - 24.9, 597 tiles (0.59%)
     - the same

Worst path
----------

In run 4 every endpoint within 30 ps of failing (340 of them) starts in
u_drain and ends on a response register of a slice, through u_read_ctl, and
run 5 has the same two worst endpoints. The response
select comes from the barrier state, and three repeaters carry it about 180 um
west to slice 0, because the placer put u_drain east of the centre column
(x = 235 um, centre 179 um):

.. code-block:: text

   Startpoint: u_drain/barrier_head[0]$_SDFFE_PN0P_
   Endpoint: g_slice[0].u_slice/host_rsp_data[40]$_SDFF_PN0_
     7    5.9   82.7   89.0   89.0 ^ u_drain/barrier_head[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     2    1.4   16.7   52.2  396.5 v u_drain/_10921_/Y (OA21x2_ASAP7_75t_L)
     2    7.9   57.8   42.5  573.7 ^ u_read_ctl/_4256_/Y (AO21x2_ASAP7_75t_L)
     1   17.6   37.3   42.3  616.0 ^ place10099/Y (BUFx6f_ASAP7_75t_L)
     4   13.9   35.8   63.0  679.0 ^ place10098/Y (BUFx6f_ASAP7_75t_L)
     6    6.2   18.9   45.4  724.4 ^ place10097/Y (BUFx6f_ASAP7_75t_L)
    27   23.4  102.8   71.4  843.3 ^ g_slice[0].u_slice/place9980/Y (BUFx3_ASAP7_75t_L)
     1    2.5   32.4   49.3 1061.4 v g_slice[0].u_slice/_4966_/Y (AO32x1_ASAP7_75t_L)
                            1060.8   data required time
                              -1.3   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints within 30 ps
     - Worst slack
   * - u_drain
     - g_slice[0].u_slice
     - 93
     - -1.3 ps
   * - u_drain
     - g_slice[1].u_slice
     - 76
     - 1.4 ps
   * - u_drain
     - g_slice[4].u_slice
     - 79
     - 4.9 ps
   * - u_drain
     - g_slice[3].u_slice
     - 43
     - 5.9 ps
   * - u_drain
     - g_slice[2].u_slice, g_slice[5].u_slice, g_slice[6].u_slice
     - 48
     - 13.6 ps

The path meets the placement target, but it is the one that the clock tree
and routing will push over. A register stage on the response select, or a
decision one cycle earlier in u_drain, would remove it in the RTL.

Checks
------

The floorplan check at first refused two SRAMs as out of their columns:

.. code-block:: text

   check_floorplan: FAIL  SRAM placement: 9 SRAMs, misplaced: g_slice\[5\].u_sram/u_regfile R0 at 258.574 45.860, g_slice\[6\].u_sram/u_regfile R0 at 298.156 45.860

Both were in place. The check finds each lane's SRAM by walking forward from
the lane's first data pin, and after stitching the walk ran from slice 6's
request register along its scan chain into slice 5 and reached slice 5's SRAM
first. The walk now skips SI and SE pins. The check also counts the cells
that the padding rule covers and the supply pins of every instance. On run 5
it found the 6,537 buffers that global placement and repair had added without
VDD and VSS, since the flow connects supplies only when it adds the grid and
again at the final report:

.. code-block:: text

   check_floorplan: FAIL  supply connections: 13074 supply pins off VDD and VSS

A hook after detailed placement now runs ``global_connect`` with the rules
that the grid stored. On run 6 every check passes:

.. code-block:: text

   check_floorplan: pass  cell padding: 0 of 32797 padded cells without a free site on each side
   check_floorplan: pass  supply connections: 0 supply pins off VDD and VSS
   check_floorplan: pass  scan chains: 16 on core_clk and 1 on csr_clk over 19203 flops, no mixed clock
   check_floorplan: all checks passed

On a copy with a mirrored SRAM, a request pin moved to the south edge, a cut
chain, two butted scan flops and a flop off VDD (``make
check-floorplan-faults``) it fails as it must:

.. code-block:: text

   check_floorplan: FAIL  SRAM placement: 9 SRAMs, misplaced: g_slice\[0\].u_sram/u_regfile MY at 12.506 45.860
   check_floorplan: FAIL  SRAM keep-outs: 112 rows and 333 cells inside a halo, 8 of 9 hold-buffer strips
   check_floorplan: FAIL  cell padding: 2 of 32797 padded cells without a free site on each side
   check_floorplan: FAIL  supply connections: 1 supply pins off VDD and VSS
   check_floorplan: FAIL  pin sides: host_req_valid on 'south'
   check_floorplan: FAIL  scan chains: ... chain 3: 1 flops, clocks core_clk, does not reach its scan_out; ...
   check_floorplan: 6 checks failed

The early sign-off run on run 6's placed database passed every check that it
makes. It notes that the register-port inputs sampled by the core are timed by
their crossing bound alone, with no port budget, since no csr_clk register
reads them:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 16 s
   PASS  exceptions   3 of 3 items passed, 152 s
   PASS  constrained  19 of 19 items passed, 152 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, csr_addr[0], csr_addr[1], csr_addr[2], csr_addr[3] and 38 more
   PASS  sdc          21 of 21 items passed, 154 s
   SIGNOFF PARTIAL wpq_channel (not signed off): 5 passed

Not checked at this stage: the clock tree, hold repair, routing, the register
port's timing on the propagated clock, the threshold-voltage mix after repair,
and anything that needs parasitics.
