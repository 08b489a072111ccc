Flow constraints with test mode free
====================================

Run 1 was the first on the full RTL (77,546 cells after synthesis). It
stopped in the floorplan's setup repair, which spent its whole effort on one
endpoint:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -4551.732 |   -18932.0 |    -7230.5 |     94 | csr_ack

   Startpoint: scan_mode (input port clocked by core_clk)
   Endpoint: csr_ack (output port clocked by csr_clk)
    556.00  556.00 ^ input external delay
     11.96  574.59 v u_csr_reset/_5_/Y (NOR2x1_ASAP7_75t_L)
     39.58  614.17 v u_csr_reset/_6_/Y (AO21x2_ASAP7_75t_L)
     48.56  662.73 v u_csr_cdc/_429_/Y (AND2x2_ASAP7_75t_L)
   1111.00 1111.00   max_delay
  -5000.00 -3889.00   output external delay
          -4551.73   slack (VIOLATED)

Cause
-----

The flow constraints freed both scan_en and scan_mode. With scan_mode free,
the bypass multiplexer of each reset synchronizer passes the test and reset
pins straight to the handshake outputs and to every synchronous reset. The
crossing bound of one core period then applies to a pin-to-pin path that
also carries the register port's 5 ns output budget. The path exists only in
test mode.

Fix
---

The flow constraints now free scan_en alone, which is what hold repair needs
to see the shift paths into SI, and keep scan_mode low as the functional mode
does. The same path showed that in shift mode the reset pins would reach the
handshake outputs between two half-period port budgets, so the shift
constraints hold both resets inactive by case analysis, as they are while the
chains shift.

.. list-table::
   :header-rows: 1

   * - Floorplan setup repair
     - Run 1
     - Run 6
   * - Worst slack
     - -4551.7 ps
     - no violation (RSZ-0098)
   * - Violating endpoints
     - 94
     - 0

Shift-mode slack is judged only by the sign-off timing on the routed block.
