Scan chain ends
===============

Run 2 stopped in global placement, in the stitching of the register-port chain:

.. code-block:: text

   scan_stitch: 19168 flops on core_clk, 35 on csr_clk
   scan_stitch: chain 15 on core_clk, 1198 flops, ends on g_slice\[0\].u_slice/request_data\[0\]$_SDFF_PN0_
   Error: global_place.tcl, 78 scan_stitch: chain 16 has no flop that may end it

Cause
-----

The stitcher keeps a synchronizer's first stage off the end of a chain. It
traces each flop's data input back three gates and looks for a source in
another clock domain. It counted every port outside the register port as
core_clk, scan_mode included, and scan_mode reaches every synchronous reset of
the csr_clk domain through the reset synchronizer's bypass. All 35 flops of
the register-port chain then looked like crossing captures.

Fix
---

Only the data pins of the host, media and register ports now count as the
source of a domain. Reset and test pins are left out. The same trace serves
the floorplan check.

.. list-table::
   :header-rows: 1

   * - Stitching
     - Run 2
     - Run 3
   * - Chains stitched
     - 16 of 17
     - 17 of 17
   * - Chains moved off a flop that samples another domain
     - 1 before the stop
     - 3 (chains 11, 14 and 16)

Chain 11 would have ended on the first stage of the request synchronizer and
chain 16 on that of the acknowledge synchronizer. They end on the second
stages (u_csr_cdc/u_request_sync/q and u_csr_cdc/u_ack_sync/q). Chain 14 would
have ended on a register-port data capture, which the rule also keeps off the
end.
