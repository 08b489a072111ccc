Runs 20 and 21: make signoff from a clean checkout
=================================================

Run 20 is ``make signoff`` (with ``JOBS=4``; the flow pins eight threads) in
a fresh clone of 7e99638 with an empty build folder: the whole flow from
synthesis to GDS, the repair stage on the routed database, ``signoff run``
in full and every project check, with one verdict line per item in
``build/verdicts.txt``. Its RTL and flow are those of run 19.

Run 19 stopped
--------------

Run 19 was started again in detailed routing from its own global route at
the start of this run. Its router had reached 40.8 GB after 39 minutes, and
run 20 was due in detailed routing within half an hour; two routers do not
fit in 48 GB. Run 20 repeats run 19 exactly, so run 19 was stopped:

.. code-block:: text

   md5sum 3_place.odb 4_1_cts.odb 4_cts.odb        run 19 and run 20
   025413c49dbddeb229ba11e8859dae87  3_place.odb   (both)
   e7ba06316f80be7b1a071ab67cb736bb  4_1_cts.odb   (both)
   420c715dde8ebd490fdb3b4f47e3f31b  4_cts.odb     (both)

and its global route gives the same figures:

.. code-block:: text

   route_report: worst setup slack at slow 9.0 ps, endpoint g_slice[0].u_slice/host_rsp_data[25]$_SDFF_PN0_/D
   route_report: worst hold slack at fast 14.4 ps, endpoint g_slice[2].u_sram/u_regfile/wdata_in[35]

Stage times on eight threads, beside other work: synthesis 4 min,
floorplan and placement 15 min, tree 17 min, hold session 12 min, global
route 23 min (run 19), detailed route 1 h 46 min at 42.1 GB.

Detailed route
--------------

The router converged in five passes after the first:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45580.
   [INFO DRT-0199]   Number of violations = 6393.
   [INFO DRT-0199]   Number of violations = 4583.
   [INFO DRT-0199]   Number of violations = 137.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 815245 um.
   Total number of vias = 1262210.

Repair stage: run 20 lost wires, run 21 keeps them
--------------------------------------------------

Extracted, the routed block reads 28.3 ps short of setup at SS, and the
repair stage met it with 29 swaps to SLVT:

.. code-block:: text

   eco: before repair            eco: after repair
   worst slack max -28.3         worst slack max 10.1
   worst slack min 0.6           worst slack min 0.6
   tns max -332.2                tns max 0.0

Sign-off then failed LVS on run 20's GDS:

.. code-block:: text

   FAIL  lvs          5 of 7 items passed, 364 s
           fail opens: 103 of 109598 nets open: u_host_if/_057_ (u_host_if/request_addr[2]$_SDFF_PN0_/SI on V1 at 189.135 97.857 um does not reach u_host_if/request_addr[9]$_SDFF_PN0_/QN), ...

The net ``u_host_if/_057_`` has no ``ROUTED`` statement in the final DEF.
``base/5_route.odb`` has no multi-pin signal net without wire, and the
repair stage's database has 103, all on the 29 swapped cells: closing the
incremental global route, which the repair needs open, destroys the detailed
wires of every net whose cell changed. Run 17's repair had the same fault:
its repaired database has 201 multi-pin signal nets without wire. Only its
timing was signed off there, so those nets were timed without parasitics,
and the setup sign-off of run 17 (runs/10_routed_repair.rst) does not
stand. ``flow/eco.tcl`` now only chooses the swaps
and writes them, and ``flow/eco_apply.tcl`` makes them with ``swapMaster``
on ``base/5_route.odb`` as the router left it, and stops if any routed net
loses its wire (``check_wires`` in ``flow/eco_check.tcl``; ``make
check-eco-faults`` sees it refuse a net whose wire was destroyed). Run 21
is run 20's routed database with that repair stage (335c8cf), then the
final stage, sign-off and the project checks, from ``make signoff`` in the
same checkout:

.. code-block:: text

   eco_apply: 109596 nets carry routed wire
   eco_apply: 29 swaps read
   eco_apply: 29 cells swapped, all 109596 routed nets keep their wire
   eco_apply: after the swaps
   worst slack max 10.1
   worst slack min 0.6

Slew after the repair: 31 pins over the 320 ps limit at SS in the stage's
own timing, all loads of one net in slice 6 (``net11496``, a placement
buffer ``BUFx10_ASAP7_75t_SL`` driving 113 pins), worst 338.2 ps. The driver
is SLVT already, so the repair stage, which keeps every wire, cannot mend it;
the net needs a split before routing.

Sign-off in full (run 21)
-------------------------

``make signoff`` ran ``signoff run signoff/wpq_channel.toml -j 8`` on run
21's database and GDS (one hour; the clock check alone took 60 minutes):

.. code-block:: text

   SIGNOFF FAIL wpq_channel (not signed off): 21 passed; failed: gatesim, power, slack, record; open: ir, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, size, placement, structure, design, grid, bench, equiv,
crossings, coverage, macros, lvs, rtl, parasitics, corners, drc, routing,
mutants, constrained, sdc, exceptions. ``gatesim`` (24 of 24 netlist
items, the workload and ``one_region`` included) and ``power`` (87.1 mW)
failed only because their pending rows from run 16 had nothing left under
them; the rows are gone. The misses:

.. code-block:: text

   FAIL  slack        37 of 40 items passed, 1009 s
           fail hold/func/FF: -0.005695 ns (at least 0), host_req_data[378] to g_slice[5].u_slice/request_data[58]$_SDFF_PN0_/D; 27 of 52015 endpoints miss, by 0.05697 ns in all
           fail hold/shift/FF: (the same)
   OPEN  electrical   9 of 13 items passed, 1005 s
           fail slew/func/FF: 31 pins over; worst g_slice[6].u_slice/_7925_/A 0.3382 ns (at most 0.32)
           fail slew/func/TT: 6 pins over; worst g_slice[6].u_slice/_7925_/A 0.3209 ns (at most 0.32)
           (and the same in shift)
   OPEN  ir           1 of 2 items passed, 1371 s
           fail drop/VDD: 3.1036 % (at most 3), 21.7 mV at g_slice[7].u_sram/u_regfile (374.188, 50.37)
   OPEN  clocks       14 of 16 items passed, 3600 s
           fail port_skew/func/SS/core_clk: 0.079295 ns (at most 0.05555), core_reset_delay[0]$_DFF_P_/CLK at 0.3417, mean 0.421; 1 of 2369 port registers over
           fail port_skew/func/TT/core_clk: 0.057872 ns (at most 0.05555), core_reset_delay[0]$_DFF_P_/CLK at 0.2684, mean 0.3262; 1 of 2369 port registers over
   OPEN  goals        3 of 4 items passed, 0 s
           fail ir_drop_pct: 3.1036 (at most 1.5)
   FAIL  record       9 of 17 items passed, 0 s
           fail cell_area_um2: 17472, recorded as 13759 (within 275)
           (and six more figures of run 16, and two figures not recorded)

Worst slack by mode and corner (ns):

.. code-block:: text

            setup SS   hold SS   setup TT   hold TT   setup FF   hold FF
   func     0.0101     0.0207    0.1535     0.0075    0.2158     -0.0057
   shift    4.3738     0.0207    4.4925     0.0075    4.5548     -0.0057

The worst hold path at FF starts at the input port, whose delay counts from
the reference register at 252.4 ps, and ends at a port register clocked at
307.9 ps behind one HB4xp67, the input buffer and an AND2:

.. code-block:: text

      0.2524 v input external delay
      0.2869 v hold16833/Y (HB4xp67_ASAP7_75t_L)
      0.2983 v input473/Y (BUFx2_ASAP7_75t_L)
      0.3131 v g_slice[5].u_slice/_5958_/Y (AND2x2_ASAP7_75t_L)
      0.3159 v g_slice[5].u_slice/request_data[58]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
     -0.0057   slack (VIOLATED)

The repair stage's own timing read +0.6 ps of hold at its fast corner; with
both corners loaded, the flow reads these input paths better than sign-off,
which loads one corner at a time.

Hold swaps in the repair stage (runs 22 and 23)
-----------------------------------------------

The repair stage now also swaps the cells of every hold path under a margin
at the fast corner to their RVT twins, which share the layout and are
slower, where the cell's setup slack is at least 60 ps. Flops, clock gates
and the exclusive-or and adder cells are left alone. Run 22 (margin 12 ps,
74 cells) and run 23 (margin 25 ps) start from run 21's routed database; each
ran the final stage and ``signoff run --only slack``:

.. code-block:: text

   run 22: eco: hold round 1, 74 cells swapped to RVT
           fail hold/func/FF: -0.00038 ns (at least 0), host_req_data[10] to g_slice[0].u_slice/request_data[10]$_SDFF_PN0_/D; 4 of 52015 endpoints miss, by 0.001191 ns in all
           figures: setup_slack_ns=0.010134 hold_slack_ns=-0.00038
   run 23: eco: hold round 1, 1145 cells swapped to RVT
           eco: 1174 cells swapped to another threshold voltage
           worst slack max 5.3 (the stage's own timing)
.. code-block:: text

   run 23: FAIL  slack        39 of 40 items passed, 514 s
                   fail pending/setup/func/SS: nothing fails under the pending row wpq_channel:slack:setup/func/SS: remove the row
           figures: period_ns=1.111 setup_slack_ns=0.005325 hold_slack_ns=0.000629

Run 23 meets setup and hold in both modes at every corner; its only
failure is the stale pending row, since removed. Its worst slacks (ns):

.. code-block:: text

            setup SS   hold SS   setup TT   hold TT   setup FF   hold FF
   func     0.0053     0.0207    0.1535     0.0127    0.2158     0.0006
   shift    4.3738     0.0207    4.4925     0.0127    4.5548     0.0006

Run 23 made 1,145 swaps to RVT and 29 to SLVT.

Sign-off in full on run 23
--------------------------

``signoff run signoff/wpq_channel.toml -j 8 --record`` then ran on run 23's
database and GDS (63 minutes), and wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL wpq_channel (not signed off): 24 passed; failed: record; open: ir, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        39 of 39 items passed, 1135 s
   PASS  gatesim      24 of 24 items passed, 2077 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row wpq_channel:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=87.053 period_ns=1.111 setup_slack_ns=0.005325 hold_slack_ns=0.000629 ...

Every check passes or fails only under a pending row (slew on the net in
slice 6, IR drop and its goal, the early reset register), except
``record``: the pending row for the old figures was read at the start of
the run, and the run itself recorded the new ones. The row is removed with
the recorded figures, so the next sign-off of this layout should end
SIGNOFF OPEN; that has not been run. The figures of runs 21 and 23 agree
except for the slacks (setup +10.1 and +5.3 ps, hold -5.7 and +0.6 ps) and
the power (87.061 and 87.053 mW).

The path of run 22's worst hold read more than 12 ps of slack in the
stage's own timing, since none of its cells was swapped.

Project checks (make signoff)
-----------------------------

.. code-block:: text

   PASS layout
   FAIL signoff (log build/verdict_signoff.log)
   FAIL rules (log build/verdict_rules.log)
   PASS rules-faults
   PASS vt
   PASS vt-faults
   PASS eco-faults
   PASS floorplan
   PASS floorplan-faults
   PASS four-state
   PASS scan-shift
   PASS workload64
   PASS model
   PASS handoff
   PASS picture

The figures behind them, on run 21:

.. code-block:: text

   check_rules: trunk wire below M5: 2867 segments, 880.89 um
   check_rules: 0 of 42146 padded cells missing padding
   check_rules: 0 shapes on reserved M7 tracks            (1552 reserved M7 tracks)
   check_vt: PASS, SLVT share 2.16% of 108137 cells
   check_floorplan: pass  outline: core 395.064 x 98.820 um, aspect 3.998
   scan-shift: chain 0 to 14: 1510 flops each, chain 15: 1511, chain 16 (csr_clk): 37, all PASS
   workload64: FIGURE media_command_slot_use 0.5370, FIGURE read_hit_latency_cycles 4, PASS
   model: PASS

The scan-shift run with chain 5 cut fails on chain 5 alone, as it must, and
``make handoff`` wrote the GDS, netlist, SPEF, constraints by mode, the
abstract LEF and the slow and fast timing views, each view in a session of
its own. ``make signoff`` exits with 1, since sign-off and the rule check
fail.


Clock trunk below M5: the global router's guides
-------------------------------------------------

Run 17's routed trunk has 2,313 wire segments below M5 (1,030 on M4, 1,011
on M3, 272 on M2); 1,584 are under 200 nm at a pin. The longest lie inside
the global router's guides. A probe ran ``global_route`` alone on run 19's
tree database, with the flow's ``set_routing_layers -signal M2-M7 -clock
M5-M6``, and read the guides of three trunk nets:

.. code-block:: text

   clock_htree_band0_net  M4  227.43 26.79 297.54 27.36   (70 um)
   clock_htree_band1_net  M4  246.24 62.13 281.01 62.70   (35 um)
   clock_htree_b0_8_1_net M4  124.83 26.22 150.48 26.79   (26 um)

These nets are typed CLOCK and drive only buffers, so the router's clock
range should hold them to M5 and M6, and the band 0 row at 26.8 um lies
clear of the M6 straps (23.19 to 23.87 and 28.59 to 29.27 um). The guides
still run along M4, so the detailed router has to follow. The fix is not
made yet; the candidates are rewriting the trunk nets' guides on M2 to M4
onto M5 and M6 before detailed routing, or routing the H-tree's own nets
by script before the global router. Either needs a detailed route to judge.

Hold buffers
------------

Hold repair places about 5,200 buffers (4,903 in the hold session, 318 at
global route). At SS after the tree, 1,115 of the 1,653 endpoints under the
15 ps margin are port registers of ``host_req_*`` and ``media_rd_data``.
Their minimum input delay is the specification's budget of zero from the
mean clock arrival, and their clocks arrive up to 30 ps after the mean; an
input register next to its pin then needs the 8 ps uncertainty, its hold
time and the margin in added delay. The budget stays, and so does the
margin: run 16 ended with +3.7 ps of hold at FF in sign-off with it.
