First clock tree
================

Runs 7 to 9 start from the placed database of run 6 and build the stock
tree, not the planned H-tree. The H-tree (a feed on M6 from the west pin to
the die centre, a buffered tree on M5 and M6 to 16 taps, and leaf trees built
with ``clock_tree_synthesis -clk_nets`` on the tap nets) is the next step.
The stock tree was built first to get a routed database within the time
available.

Every run uses the same tree settings. ``flow/clock_prepare.tcl`` takes the
18 SRAM clock pins off ``core_clk`` before the tree is built, and
``flow/clock_repair.tcl`` hangs each macro on the nearest leaf net of the
built tree. Clock wire is estimated on M5 (``set_wire_rc -clock -layer M5``).
The tree uses BUFx4, BUFx8 and BUFx12 in LVT. After the tree, the hook reads
the constraints again with ``::clock_tree_built`` set, so port delays count
from the mean arrival of the built tree, and then repairs setup and hold at
both corners.

Run 7: scan enable timed at the core period
-------------------------------------------

The flow constraints leave ``scan_en`` free, so that shift paths get hold
repair. With propagated clocks, its paths into 11,948 SE and test-enable pins
were timed at the 1.111 ns core period, and setup repair started on them:

.. code-block:: text

   wns max -396.3
   tns max -765819.3
   [INFO RSZ-0094] Found 11948 endpoints with setup violations.
       0* | ... | -396.291 | ... | u_csr_cdc/u_rdata_gate/u_icg/SE

These paths have a 10 ns period in shift mode and are held at zero in
functional mode, so the core-period check on them is false. The run was
stopped, and ``constraints/wpq_channel_flow.sdc`` now drops setup checks from
``scan_en`` (hold is kept). Sign-off times them in the shift mode.

Run 8: hold repair does not converge
------------------------------------

With the scan enable fixed, 535 endpoints failed setup before repair, worst
-84.7 ps at the enable of a clock gate in the mapper. Setup repair met it:

.. code-block:: text

   wns max -84.7
   tns max -11368.9
   worst slack min -143.1
       final | 1 | 129 | 46 | 0 | 4 | +0.0% | 0.246 | -1079.3 | 0.0 | 0 | g_slice[0].u_slice/host_rsp_data[40]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 14753 endpoints with hold violations.

Hold repair then inserted 16,000 buffers (+7.6% area) in ten minutes while
total hold slack fell from -125.4 ns only to -36.8 ns, and the worst endpoint
(the scan input of ``u_mapper/g_region[3].region_key1[8]``, -120.3 ps) did
not move from the tenth iteration on. The run was stopped as not converging.
The worst endpoints are scan inputs. The chains are stitched by location, and
the stock tree does not balance the branches behind the clock gates against
each other (``report_clock_skew`` gives 344 ps of setup skew on ``core_clk``,
from a clock-gate pin at 232 ps to a reset synchronizer at 557 ps), so
neighbouring flops on different gated branches see that skew on their shift
path. The cause has not been confirmed path by path. Balanced leaves below
each tap of the planned H-tree are the intended fix.

Run 9: hold repair capped
-------------------------

Run 9 caps hold repair at 8% of the instances, to get a clock-tree database
and a global route to read. Setup repair gave the same result as in run 8,
and hold repair stopped at the cap:

.. code-block:: text

       final | 0 | 6952 | 0 | +3.3% | -120.315 | -46298.102 | u_mapper/g_region[3].region_key1[8]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6952 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   wns max -0.2
   tns max -0.2
   worst slack min -120.4

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (placed, ideal clocks)
     - Run 9 (after the tree and repair)
   * - Worst setup slack, both corners
     - -1.8 ps
     - -0.2 ps
   * - Worst hold slack, both corners
     - +15.4 ps (before repair)
     - -120.4 ps, -46.3 ns in all
   * - Cells
     - 77,710
     - about 89,100 (4,400 in the tree, 6,952 hold buffers)
   * - Setup skew on ``core_clk`` (``report_clock_skew``)
     - ideal
     - 344.1 ps

Not measured in this run: the spread of port-register arrivals against the
mean (limit 30 ps at every corner), hold per corner after extraction, and the
clock slew. The database ``4_cts.odb`` of run 9 fails hold and is used only
to read global routing.
