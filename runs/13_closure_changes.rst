Run 24 and the changes for the open sign-off rows
=================================================

Run 24 is ``make signoff JOBS=8`` in a fresh clone of 288217d with an empty
build folder: the flow of runs 21 to 23, with the repair stage's hold swaps,
from synthesis to GDS in one go for the first time, then ``signoff run`` in
full and every project check.

Stage times on eight threads, with experiments beside it for the first
hour: synthesis 4 min, floorplan 3, placement 12, tree 18, hold session 14,
global route 26, detailed route 1 h 57 min at 42.3 GB, repair stage 9 min,
final stage and GDS 9 min; the layout was done 3 h 32 min after the start,
and sign-off in full took 1 h 3 min at ``-j 8``.

Run 24 repeats the earlier runs exactly. Its routed database is that of run
20, and its repair stage chose the swaps of run 23:

.. code-block:: text

   md5sum base/5_route.odb
   4a9662b321b33a6369b874a5f32120b3   run 20 and run 24
   eco: hold round 1, 1145 cells swapped to RVT
   eco: 1174 cells swapped to another threshold voltage
   cmp eco/swaps.txt (run 23) eco/swaps.txt (run 24): the same

Sign-off:

.. code-block:: text

   SIGNOFF OPEN wpq_channel (not signed off): 25 passed; open: ir, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  electrical   9 of 13 items passed, 904 s
           fail slew/func/FF: 31 pins over; worst g_slice[6].u_slice/_7925_/A 0.3382 ns (at most 0.32)
           fail slew/func/TT: 6 pins over; worst g_slice[6].u_slice/_7925_/A 0.3209 ns (at most 0.32)
           (and the same in shift)
   OPEN  ir           1 of 2 items passed, 1772 s
           fail drop/VDD: 3.1036 % (at most 3), 21.7 mV at g_slice[7].u_sram/u_regfile (374.188, 50.37)
   OPEN  clocks       14 of 16 items passed, 3749 s
           fail port_skew/func/SS/core_clk: 0.079295 ns (at most 0.05555), core_reset_delay[0]$_DFF_P_/CLK at 0.3417, mean 0.421; 1 of 2369 port registers over
           fail port_skew/func/TT/core_clk: 0.057872 ns (at most 0.05555), core_reset_delay[0]$_DFF_P_/CLK at 0.2684, mean 0.3262; 1 of 2369 port registers over
   OPEN  goals        3 of 4 items passed, 0 s
           fail ir_drop_pct: 3.1036 (at most 1.5)
   PASS  record       19 of 19 items passed, 0 s

Every other check passed, slack, LVS, DRC, routing, equivalence, gatesim and
the bench included; VSS dropped 2.91%. The figures equal those that run 23
recorded. Worst slack by mode and corner (ns), as in run 23:

.. code-block:: text

            setup SS   hold SS   setup TT   hold TT   setup FF   hold FF
   func     0.0053     0.0207    0.1535     0.0127    0.2158     0.0006
   shift    4.3738     0.0207    4.4925     0.0127    4.5548     0.0006

The worst path of each, from sign-off's ``timing/MODE/CORNER`` reports:

.. code-block:: text

   func  SS setup    5.3 ps  u_mapper/detector[5].detector/estimate_request$_SDFFE_PN0P_ -> u_mapper/divider_quotient[14]$_DFF_P_
   func  SS hold    20.7 ps  g_slice[6].u_slice/media_wr_data[57]$_SDFF_PN0_ -> g_slice[5].u_slice/g_move[0].data[59]$_DFF_P_
   func  TT setup  153.5 ps  host_rsp_ready -> g_slice[7].u_slice/host_rsp_data[59]$_SDFF_PN0_
   func  TT hold    12.7 ps  g_slice[6].u_slice/media_wr_data[57]$_SDFF_PN0_ -> g_slice[5].u_slice/g_move[0].data[59]$_DFF_P_
   func  FF setup  215.8 ps  host_rsp_ready -> g_slice[7].u_slice/host_rsp_data[59]$_SDFF_PN0_
   func  FF hold     0.6 ps  g_slice[2].u_slice/sram_write_data[28]$_SDFF_PN0_ -> g_slice[2].u_sram/u_regfile
   shift (setup at the 10 ns shift period; hold as in func)
   shift SS setup 4373.8 ps  host_rsp_ready -> g_slice[7].u_slice/host_rsp_data[59]$_SDFF_PN0_
   shift TT setup 4492.5 ps  host_rsp_ready -> g_slice[7].u_slice/host_rsp_data[59]$_SDFF_PN0_
   shift FF setup 4554.8 ps  host_rsp_ready -> g_slice[7].u_slice/host_rsp_data[59]$_SDFF_PN0_

``make signoff`` ended 5 h 7 min after it started, with one verdict line an
item in ``build/verdicts.txt``; it exits with 1 since the rule count
failed:

.. code-block:: text

   PASS layout
   PASS signoff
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
   check_rules: trunk wire below M5: 2867 segments, 880.89 um
   check_rules: 0 of 42146 padded cells missing padding
   check_vt: PASS, SLVT share 2.15% of 108137 cells

(``PASS signoff`` is the command's exit status; its verdict is the OPEN line
above.) Its routed picture, ``runs/wpq_channel_routed.png``, came out byte
for byte as run 21's. CI passed in a fresh clone of 1d19d28, the four
changes below included, in 25 minutes at low priority beside run 24's repair stage and
sign-off.

Beside run 24, four causes of open sign-off rows were found and changed in
the flow. Each change was tried up to the stage that it touches, on run 20's
databases (equal to run 24's up to the tree, by the same logs), and none has
been through a detailed route yet.

Reset port register
-------------------

Sign-off counts ``core_reset_delay[0]`` as a port register: ``core_rst_n``
reaches it through the reset synchronizer's scan bypass. The port-clock step
of ``flow/clock_repair.tcl`` skipped the reset ports' cones, so the register
got no delay cell and was clocked 79.3 ps before the mean at SS (run 21).
``flow/port_clock.tcl`` now walks the reset ports too. On run 20's
placement the step reads:

.. code-block:: text

   run 20:  clock_repair: 2343 port registers, mean arrival 469.7 ps, earliest core_reset_delay[1]$_DFF_P_/CLK 392.0
            clock_repair: 101 delay cells, mean arrival 470.8 ps, earliest g_slice[7].u_slice/host_rsp_data[22]$_SDFF_PN0_/CLK 440.6
   now:     clock_repair: 2346 port registers, mean arrival 469.6 ps, earliest core_reset_delay[1]$_DFF_P_/CLK 392.0
            clock_repair: 104 delay cells, mean arrival 470.7 ps, earliest g_slice[7].u_slice/host_rsp_data[22]$_SDFF_PN0_/CLK 440.6

The three further port registers are ``core_reset_delay[0]``, which now
has a delay cell, and the synchronizer's two stages, which the walk reaches
through their reset pins and sign-off does not count; they got no delay
cell here, and one on their clock would be harmless.

Fanout limit
------------

The slew misses of run 21 were all loads of one placement buffer in slice 6
(``BUFx10_ASAP7_75t_SL``, 113 loads of the read-response select). On run
20's global route the flow estimated 214 ps at its loads at FF; routed, they
read 338 ps against 320, and the repair after routing keeps every wire, so
it cannot split the net. Sign-off reads no fanout limit; the flow now holds
every net to 64 loads.

Tried first in the flow's constraints, from placement on, on run 20's
floorplan: timing-driven placement repaired 168 fanout violations, and
global placement took 1,190 s instead of 446 s (1,487 s of CPU against 883
s, on four threads beside run 24), which CI cannot spare. The tree's setup
repair then met its margin again (worst setup 0.0 against the 25 ps margin,
as in run 20) after 1,376 s instead of 628 s. After the tree and the hold
session no signal net had more than 64 loads; the hold session placed 4,526
hold buffers (4,903 in run 20) and left, in its own timing, +25.3 ps of
setup and +12.6 ps of hold (run 20: +23.9 and +14.3).

So the limit now comes in at the tree stage (``flow/clock_repair.tcl``),
which repairs the design to it before its setup repair and writes it into
its constraints, which the global-route repair reads (``write_sdc`` keeps
``set_max_fanout``). On run 20's placement the tree stage then read:

.. code-block:: text

   [INFO RSZ-0034] Found 143 slew violations.
   [INFO RSZ-0035] Found 140 fanout violations.
   [INFO RSZ-0038] Inserted 940 buffers in 250 nets.
   Took 51 seconds: repair_design -verbose -slew_margin 20
   Took 1510 seconds: repair_timing -setup_margin 25 -hold_margin 15 -repair_tns 100 -setup -verbose
   wns max 0.0

and after the hold session (4,900 hold buffers; +30.3 ps of setup and +14.3
ps of hold in its own timing) no signal net has more than 64 loads, and the
stage's constraints carry the limit. The tree stage took 34 minutes beside
sign-off of run 24, against 16 in run 20. The port-clock step placed 104
delay cells there (see above).

SRAM supply
-----------

Each SRAM draws 6.5 mW in sign-off's drop analysis: 5.0 mW from its view on
the workload and the 1.5 mW that the limits add to each. The nine SRAMs are
58.5 of the 87.1 mW. Sign-off's current map of run 23 shows where the SRAM of
slice 7 (the worst drop, 21.7 mV) is fed: over 1.2 mA in each M6 strap across
3.6 um from the stacks beside the macro, and 1.16 mA in an M8 strap across
7.3 um, since the macro's own M5 straps reached M6 only and the standard-cell
grid has no M5 straps over the macro:

.. code-block:: text

   1.22e-03 A  M6 (367.248,61.377) -> M6 (370.864,61.377)
   1.16e-03 A  M8 (376.107,48.480) -> M8 (383.376,48.480)
   8.07e-04 A  M7 (367.248,48.480) -> M8 (367.248,48.480)

Each SRAM now has a grid of its own in ``flow/pdn.tcl``, whose M5 straps are
centred on free M7 tracks and stacked straight to the M8 straps above the
macro. The floorplan builds with it and no grid warning, and no supply shape
lands on a reserved M7 track (the count came from a script in ``experiments/``
at commit 1d19d28, since removed). The drop
model in ``scripts/ir_model.sh`` compares grids on a placed database. Its
power is a model (6.5 mW an SRAM, the rest spread by cell area) and its
sources are the analyser's default, so its figures are about 1.8 times
sign-off's; on run 20's placement:

.. code-block:: text

   grid of run 20            worst at the SRAMs 39.66 mV (slice 7), at the cells 23.16 mV
   SRAM grids stacked to M8  worst at the SRAMs 25.50 mV (slice 0), at the cells  9.58 mV

Denser standard-cell M5 straps (a pitch of 14 or 10 reserved-track periods
instead of 21) gave 34.6 and 31.9 mV at the SRAMs with the old SRAM grid, at
a cost of M5 tracks that the buses need; SRAM straps at half the pitch with
the stacks gave 19.3 mV, with half the M5 tracks over the macros taken.
Neither is in the flow.

Clock trunk guides
------------------

``set_routing_layers -clock M5-M6`` did not keep the trunk off M4: a plain
global route of run 20's tree database gives 12 trunk nets 92 guide runs
below M5, 383.6 um in all, and the detailed router follows its guides
(run 20 left 208.6 um below M5 on ``clock_htree_band1_net`` alone). The
guide and wire counts came from ``experiments/trunk_guides_plain.sh`` and
``experiments/trunk_wire_by_net.tcl`` at commit 1d19d28, since removed:

.. code-block:: text

   trunk_guides_plain: clock_htree_band1_net has 70.7 um of guide runs below M5
   trunk_guides_plain: clock_htree_band0_net has 70.1 um of guide runs below M5
   trunk_guides_plain: clock_htree_b0_8_1_net has 38.2 um of guide runs below M5
   ...
   trunk_guides: 157 trunk nets, 12 of them with 92 guide runs below M5 moved to M5 and M6, 383.6 um

``flow/trunk_guides.tcl``, run by ``flow/route_prepare.tcl`` ahead of
detailed routing, moves each run of more than one gcell to M6 (along x) or
M5 (along y), keeps one gcell of the old layer wherever another guide of the
net meets it, and joins the two by a stack of guides. Single gcells, such
as the stacks at the pins, stay; the router may still leave short pieces
below M5 there. A detailed route of the trunk nets alone, tried as a quick
check, took over 24 GB and was stopped so as not to starve run 24's router;
the change is untried in detailed routing.

Hold at the input ports
-----------------------

Sign-off reads the input-port hold paths at FF more than 12 ps worse than
the flow's session with both corners loaded (runs 21 and 23). One suspect
was the reference register that the port delays count from, which
``at_mean_arrival`` picks nearest the mean at every loaded corner. In the
flow's two-corner session on the tree database of the fanout trial it lies
within 0.03 ps of the mean at both corners (530.85 ps at slow, 374.81 ps at
fast), so the reference is not the cause at that stage. The cause is not
found; the repair stage's hold swaps meet hold meanwhile (+0.6 ps at FF).
