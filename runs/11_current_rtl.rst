Current RTL at full size
========================

Run 18 builds the RTL of 6c67108, whose stages up to routing are also
those of the flow there, with overlapping gap moves in one region (design
review R21), 16 read buffers and the drain write that may leave beside a
read miss (R22), and ``csr_ack`` gated from the register-port reset pin
(R23). The flow adds the port-register delay cells after the tree, repairs
setup 25 ps past zero and slew 20% inside the Liberty limit, and ends in the
repair stage on the routed database (``flow/eco.tcl``).

Two restarts
------------

The first attempt stopped in the tree stage, in setup repair right after the
new delay cells:

.. code-block:: text

   clock_repair: 96 delay cells, mean arrival 470.9 ps, earliest g_slice[7].u_slice/host_rsp_data[6]$_SDFF_PN0_/CLK 440.7
   [ERROR EST-0104] inconsistent parasitics state

``clock_repair.tcl`` now estimates every net again after the delay cells.
The restart then ran synthesis again, because the synthesis inputs counted
the whole of ``design.json`` and a testbench change had touched its bench
list. Only the RTL list counts now. Synthesis gave the same netlist.

Synthesis and placement
-----------------------

Synthesis gives 98,189 cells and 15,853 um2 of standard cells, against
77,869 and 12,586 um2 in run 16. The slices grow from 4,459 to 6,777 um2
with the eight added read buffers, the mapper from 1,877 to 2,112 um2 with
the overlapping moves. The core is sized again for 46%:

.. code-block:: text

   size_core: core area (15852.8 + 2106.7) / 0.46 = 39042.4 um2
   size_core: height sqrt(39042.4 / 4) rounded to 366 rows of 0.27 um = 98.820 um
   size_core: width 39042.4 / 98.820 rounded to 7316 sites of 0.054 um = 395.064 um
   check_floorplan: pass  start utilization: 46.39% of 39040 um2, target 46 +- 1
   check_floorplan: pass  scan chains: 16 on core_clk and 1 on csr_clk over 24198 flops, no mixed clock

.. image:: wpq_channel_placed_run18.png

The placed block (``make layout-picture``, shrunk to 800 pixels) keeps the
nine SRAM columns at mid-height with the slices' logic in the channels.
Placed timing at SS with ideal clocks is -27.1 ps, on paths from the read
control to the slices' response registers and from the timed core reset to
slices 5 and 6. ``make early`` passed on the placed database (constrained
19 of 19, sdc 21 of 21).

Tree and hold
-------------

.. code-block:: text

   clock_repair: 2343 port registers, mean arrival 469.7 ps, earliest core_reset_delay[1]$_DFF_P_/CLK 392.0
   clock_repair: 101 delay cells, mean arrival 470.8 ps, earliest g_slice[7].u_slice/host_rsp_data[22]$_SDFF_PN0_/CLK 440.6
   wns max -226.3            (before repair)
   wns max 0.0               (after repair, 118 buffers, 747 cells resized, 680 to SLVT)

The hold session first repaired 109 slew violations with the 20% margin
(200 buffers), which cost setup, and then found 6,842 hold endpoints, met
with 4,659 hold buffers against 980 in run 16:

.. code-block:: text

   clock_hold: after repair
   worst slack max -36.9
   worst slack min 14.7

A count on the tree's database with placement estimates, read as the hold
session reads it, finds 1,937 endpoints below zero hold
slack: 1,328 register data inputs, 487 scan inputs, 88 SRAM pins and 34 scan
enables. Of the data inputs, 1,088 are the port registers of
``media_rd_data``, ``host_req_data`` and ``host_req_be``, whose minimum input
delay is zero from the mean clock arrival, and the worst is
``media_rd_data[114]`` into ``g_slice[1].u_slice/return_data[50]`` at
-75.8 ps. That register's clock arrives at 592.2 ps at SS on the tree's
database, through four buffer levels below tap ``b0_16_1`` (one stage at
35 fF and 64 ps of slew), while the register that the port delays count
from arrives at 492.3 ps.

The cause is the hold session's wire model. The tree's session estimates
clock wires on M5 (``set_wire_rc -clock -layer M5`` in
``clock_prepare.tcl``), and the port delays are counted from the register
nearest the mean arrival found there. The hold session, read afresh, used
the platform's clock wire figure, which made the leaves late by up to
100 ps but the reference register by only 23 ps. Read again with the M5
figure, the same database gives:

.. code-block:: text

   reference register                     469.2 ps   (492.3 with the platform's figure)
   g_slice[1].u_slice/return_data[50]     485.4 ps   (592.2)
   taps' mean arrivals                    432.7 to 482.6 ps

``clock_hold.tcl`` now sets the same clock wire figure. Run 19 repeats
run 18 from the tree with that change. Its hold session starts from +24.3 ps
of setup in place of -45.3 ps and ends with setup met, but still finds
6,609 endpoints under the 15 ps hold margin (worst -58.5 ps, ``scan_in[0]``
into the first flop of a chain) and places 4,903 hold buffers:

.. code-block:: text

   clock_hold: after repair      run 18     run 19
   worst slack max               -36.9       23.9
   worst slack min                14.7       14.3
   tns max                      -189.1        0.0

With the
M5 figure, 1,653 endpoints lie under the margin at SS, and 1,115 of them are
still port registers of ``host_req_*`` and ``media_rd_data``: the minimum
input delay of zero from the mean arrival leaves every input register short
of the 8 ps uncertainty, the flop's hold time and the margin. The minimum
input delays, and the hold margin of 15 ps, are the next things to review.

Global route
------------

Global routing converged without overflow, and repair there met setup with
the margin:

.. code-block:: text

   Total          5403191       1397992           25.87%             0 /  0 /  0
   route_report: worst setup slack at slow 19.4 ps, endpoint u_mapper/slot_clean[0]$_SDFFE_PN0P_/D
   route_report: worst hold slack at fast 15.0 ps, endpoint u_mapper/g_slot[1].line[6]$_DFF_P_/SI

Against run 16 at the same stage (-12.2 ps setup, 13.4 ps hold) the setup
margin gained 31.6 ps, about what sign-off read worse than global route on
run 16.

Detailed routing had reached 30% of its first pass (9,031 violations) when
the hold session's wire model was found wrong. Run 18 was stopped there, and
run 19 starts again from the tree with ``clock_hold.tcl`` fixed.

Run 19's global route also converged without overflow, with 318 more hold
buffers, and detailed routing started at the end of the session:

.. code-block:: text

   Total          5403191       1397492           25.86%             0 /  0 /  0
   route_report: worst setup slack at slow 9.0 ps, endpoint g_slice[0].u_slice/host_rsp_data[25]$_SDFF_PN0_/D
   route_report: worst hold slack at fast 14.4 ps, endpoint g_slice[2].u_sram/u_regfile/wdata_in[35]
