Run 38: the tree stage's clock-pin repair laid out, SIGNOFF PASS
================================================================

Run 38 lays out the same RTL (7045387) and the same flow as run 37, with
one change in the tree stage: the clock repair step of d287f16, which
connects any register or clock-gate CLK pin that ``clock_tree_synthesis``
left on no net to the nearest leaf net of the core tree. In run 37 the tree
builder had dropped one such pin, the clone
``g_slice[6].u_slice/g_buffer[10].u_gate/u_icg_clone5``, so four registers
of slice 6's read buffer 10 (bits 8, 13, 14 and 21) had no clock, and
sign-off's ``structure``, ``crossings``, ``equiv``, ``rtl``,
``constrained`` and three ``gatesim`` runs on the routed netlist failed on
them, as did ``make scan-shift`` on chains 2 to 4. No RTL, constraint or
other flow change went into this run. The rows of those misses were taken
out of ``signoff/pending`` before sign-off (648c869), which changes no
stage's input.

Run
---

``RECORD=1 HANDOFF_RUN=38 make signoff JOBS=8`` ran in a fresh clone of
264ea94 beside the checkout with an empty build folder, from 23:48 UTC; the
clone was pulled to 648c869 (``signoff/pending`` only) during detailed
routing. Placement gave the same figures as run 37 (-54.2 ps WNS with ideal
clocks, scan enable +4,345 ps max and +359 ps min), as the flow repeats
exactly at a fixed thread count. The tree builder dropped the same pin
again, and the repair step reconnected it::

    clock_repair: g_slice\[6\].u_slice/g_buffer\[10\].u_gate/u_icg_clone5/CLK was left unconnected by the tree builder, now on clknet_leaf_70_clock_htree_b0_16_6_net at 2.1 um
    clock_repair: 1 clock pins reconnected after the tree builder

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, floorplan
     - 3 min
     - start utilization 46.80%
   * - Placement
     - 9 min
     - -54.2 ps WNS at placement (ideal clocks)
   * - Tree, setup and hold repair
     - 20 min
     - 1 pin reconnected; 2,409 port registers, 85 port-clock delay cells, 1,861 hold buffers; setup +24.9 ps, hold +13.4 ps
   * - Global route with repair
     - 20 min
     - setup +5.7 ps at SS, hold +14.7 ps at FF, 220 hold buffers, no overflow (26.05% usage)
   * - Detailed route
     - 1 h 13 min
     - 44,393, 5,989, 4,734, 164, 4, 0 violations; 42.5 GB peak
   * - Route check
     - 17 min
     - 0 markers in both passes
   * - Repair stage, final stage
     - 12 min
     - setup +2.3 ps before, +15.1 ps after, hold +4.5 ps; 52 threshold swaps

The GDS was written at 02:22, 2 h 34 min after synthesis began. Sign-off
and the project checks ran beside each other from 02:22 to 03:23.

Sign-off
--------

Sign-off said ``SIGNOFF PASS wpq_channel: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. The lock item passed
(the clone sits beside the checkout); the record item is N/A because the
run wrote its figures to ``runs/signoff.csv`` (``RECORD=1``). Excerpts::

    pass undriven: 0 unlisted undriven nets and pins
    pass clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
    pass clocks: 24886 of 24886 registers' clocks and edges proved equal to the synthesised netlist
    pass registers: 24920 of 24920 registers' next states proved equal to the RTL
    pass clock/func: 0 register clock pins have no clock
    pass final/test=coalesce,forward,move_interval_one: passes from seed1, seed2, seed3, ones
    pass setup/func/SS: 0.015056 ns (at least 0), u_mapper/detector[14].detector/estimate_request$_SDFFE_PN0P_/QN to u_mapper/map_register_rdata[25]$_DFF_P_/D
    pass hold/func/FF: 0.003305 ns (at least 0), host_req_data[282] to g_slice[4].u_slice/request_data[26]$_SDFF_PN0_/D
    pass port_skew/func/SS/core_clk: 0.033747 ns (at most 0.05555), g_slice[5].u_slice/host_rsp_data[62]$_DFF_P_/CLK at 0.4586, mean 0.4248; 0 of 2370 port registers over
    pass slew/func/SS: 0 pins over; worst u_mapper/stage1_key2[6]$_DFF_P_/D 0.2752 ns (at most 0.32)
    pass opens: 0 of 115095 nets open

The ``rtl`` proof decided every register this time, the nine mapper
``slot_ahead`` and ``slot_ahead_valid`` bits that it left undecided on run
37's netlist included. Every ``gatesim`` run passes on the synthesized and
the routed netlist. ``slack`` passed all 39 items: func setup +15.1 ps at
SS, +181.4 ps at TT, +246.9 ps at FF; shift setup +4.055 ns at SS; hold
+3.3 ps at FF, +14.7 ps at TT, +31.1 ps at SS.

Project checks
--------------

Every project check of ``make signoff`` passed except ``make check-rules``,
which counts 2,754 trunk segments and 838.55 um below M5 outside the pin
access (1,256 access segments, 47.47 um, reported apart), the deferred
trunk rule; padding (0 of 42,144 cells missing) and the reserved M7 tracks
(0 shapes on 1,552) are met. ``make scan-shift`` shifts all 17 chains
(24,880 flops, none off a chain). ``make check-vt`` gives 113,050 cells,
SLVT 1.00% (1,131), RVT 32. The mutant draw kept the one known survivor in
control logic (``'!rewrite_found'`` stuck at 1 in the drain's resend pick).
The bench took 36.7 s in sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 37
     - Run 38
   * - Sign-off
     - FAIL (21 passed)
     - PASS (28 passed)
   * - Func setup at SS
     - +18.0 ps
     - +15.1 ps
   * - Hold at FF
     - +4.4 ps
     - +3.3 ps
   * - Port skew at SS
     - 33.0 ps
     - 33.7 ps
   * - Clock slew at TT
     - 38.6 ps
     - 37.7 ps
   * - Cells (check-vt)
     - 113,040
     - 113,050
   * - Power at TT
     - 88.8 mW
     - 88.8 mW
   * - Trunk below M5 outside access
     - 2,778 segments, 830.03 um
     - 2,754 segments, 838.55 um
   * - GDS
     - 3 h 27 min
     - 2 h 34 min
