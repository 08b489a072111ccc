Run 25: the closure changes through a routed run
================================================

Run 25 took the changes of the records "Run 24 and the changes for the open
sign-off rows" and "Closure diagnosis after run 24" through a routed run and sign-off in full. It
was built in a fresh clone with an empty build folder, stage by stage as the
changes landed, each stage reused only where its inputs' content had not
changed: synthesis at 30f5724, floorplan and placement at 28c091f (the
halved M8 and M9 pitches), tree to detailed route at 27d46c2, and the repair
stage, the final stage, sign-off and the project checks through
``make signoff JOBS=8`` at 2ad777d. Synthesis, placement, tree and route
inputs are the same at 2ad777d, so the result is that commit's layout, but it
was not made from a clean checkout in one go.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 3 min 26 s
     - 98,180 cells
   * - Placement
     - 9 min 34 s global, 1 min 39 s detailed
     - -57.9 ps at SS with ideal clocks
   * - Tree and setup repair
     - 36 min 41 s
     - 167 trunk nets (157 in run 24), 135 nets over 64 loads repaired
   * - Hold repair
     - about 14 min
     - 4,598 buffers, +14.6 ps at FF estimated
   * - Global route and repair
     - 22 min 30 s
     - no overflow (26.14% usage), 368 hold buffers, -0.9 ps setup at SS
   * - Detailed route
     - 1 h 51 min 35 s, 42.9 GB
     - 45,495 violations after the first pass, none at the end
   * - Repair after routing
     - about 8 min
     - 19 cells to SLVT and 12 to RVT (1,174 swaps in run 24)
   * - Final stage and GDS
     - about 9 min
     -
   * - Sign-off, ``-j 8``
     - 65 min
     - SIGNOFF FAIL, see below

No net of the final database has more than 64 loads (a count over every
signal net, largest 64). The repair stage read -12.6 ps of setup and +0.5 ps of hold before its swaps
and +10.6 and +2.8 ps after them. With the hold margin at 6 ps it swapped 12
cells where run 24's 25 ps margin swapped 1,145.

Sign-off
--------

Sign-off passed 25 checks, among them LVS, DRC, routing, equivalence,
crossings, gatesim, mutants, slack and power. Its verdict was SIGNOFF FAIL,
and the only failures were three pending rows under which nothing failed any
more::

    FAIL  electrical   13 of 14 items passed, 591 s
            fail pending/slew/*: nothing fails under the pending row wpq_channel:electrical:slew/*: remove the row
    FAIL  ir           2 of 3 items passed, 2095 s
            fail pending/*: nothing fails under the pending row wpq_channel:ir: remove the row
    OPEN  clocks       15 of 16 items passed, 3920 s
            fail port_skew/func/SS/core_clk: 0.056229 ns (at most 0.05555), u_csr_cdc/u_request_sync/first_stage$_SDFF_PN0_/CLK at 0.3456, mean 0.4018; 1 of 2371 port registers over
    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/ir_drop_pct: nothing fails under the pending row wpq_channel:goals:ir_drop_pct: remove the row

Those three rows are removed and the port-skew row names the new register
(43b11c8). No full sign-off has run with the narrowed list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
   * - Setup at SS, func
     - +5.3 ps
     - +10.6 ps
   * - Hold at FF
     - +0.6 ps
     - +2.8 ps
   * - Swaps after routing
     - 1,174
     - 31
   * - Static drop on VDD
     - 21.7 mV (3.10%), SRAM of slice 7
     - 6.2 mV (0.89%), SRAM of slice 2
   * - Static drop on VSS
     - 2.91%
     - 6.3 mV (0.90%), SRAM of slice 0
   * - Worst drop at a standard cell (VDD)
     - 12.1 mV
     - 3.9 mV
   * - Pins over the 320 ps slew limit
     - 31 at FF, 6 at TT
     - none
   * - Port registers beyond 5% of the period
     - ``core_reset_delay[0]``, 79.3 ps
     - ``u_csr_cdc/u_request_sync/first_stage``, 56.2 ps
   * - Mean core_clk arrival at the port registers, SS
     - 421.0 ps
     - 401.8 ps
   * - Trunk wire below M5
     - 2,867 segments, 880.9 um
     - 2,996 segments, 639.7 um
   * - of it outside the pin access
     - 505 segments, 609.3 um
     - 495 segments, 340.8 um
   * - Power on the workload
     - 87.1 mW
     - 87.3 mW

The drop model of the record "Closure diagnosis after run 24" predicted about 6 mV at the
SRAMs for this grid, and sign-off read 6.2 mV, so both the 3% limit and the
block's 1.5% goal pass with margin.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Check
     - Slack
     - Path
   * - func SS
     - setup
     - +10.6 ps
     - ``u_host_if/request_addr[25]`` to ``u_drain/epoch_count[23]``
   * - func SS, shift SS
     - hold
     - +32.5 ps
     - ``g_slice[7].u_slice/write_be[0]`` to ``g_slice[6].u_slice/sram_write_data[39]``
   * - func TT, func FF
     - setup
     - +157.5 ps, +218.6 ps
     - ``host_rsp_ready`` to ``g_slice[7].u_slice/host_rsp_data[57]``
   * - func TT, shift TT
     - hold
     - +18.7 ps
     - ``g_slice[1].u_slice/g_buffer[6].data[62]`` to ``g_buffer[3].data[60]``
   * - func FF, shift FF
     - hold
     - +2.8 ps
     - ``g_slice[0].u_slice/sram_write_data[55]`` to ``g_slice[0].u_sram/u_regfile``
   * - shift SS, TT, FF
     - setup
     - +4,367.7, +4,496.5, +4,557.6 ps
     - ``host_rsp_ready`` to ``host_rsp_data`` registers of slices 3 and 7

Project checks
--------------

``make signoff`` wrote these verdicts: layout, clock-report and its fault
case, rules-faults, vt (1.08% SLVT), vt-faults, eco-faults, floorplan and its
faults, four-state, scan-shift, workload64, model, handoff (the version of
2ad777d) and picture passed; signoff (verdict FAIL, above) and rules (below)
failed. The whole of it took 2 h from the repair stage on (about
16 min to GDS, 65 min of sign-off and 37 min of project checks).

Clock trunk
-----------

The guide step moved 246 guide runs of 30 trunk nets (786.6 um) to M5 and
M6, and clock_htree_band1_net lost its 208 um on M3. The rule check, now
reporting pin access apart (85a5f3e), still fails::

    check_rules: trunk access below M5: 2501 segments, 298.85 um, each within 0.30 um of a tree cell of its net and at most 0.75 um long
    check_rules: trunk wire below M5 outside the access: 495 segments, 340.84 um

The longest remaining segments are M4 runs of 1 to 8 um on the leaf-level
trunk nets below the taps. On ``clknet_2_1__leaf_clock_htree_b1_16_2_net``
the router ran 7.8 um of M4 between two single-gcell M4 guides that the step
had kept where another guide met a moved run, beside an M6 guide over the
same gcells. The step now moves every trunk guide below M5 away from the
pins' gcells to M5 and M6, and gives each pin's gcell M5 and M6 above its
stack (651a692). On run 25's global route that leaves 4,736 guides below M5,
all in pins' gcells, and none elsewhere. It has not been through a detailed
route.

Clock insertion
---------------

``make clock-report`` on run 25's routed database, arrivals in ps (run 24 in
the record "Run 24: clock insertion and skew"):

.. list-table::
   :header-rows: 1

   * - core_clk, port registers
     - Run 24 mean
     - Run 24 skew
     - Run 25 mean
     - Run 25 skew
   * - SS
     - 421.0
     - 121.2
     - 401.2
     - 88.6
   * - TT
     - 326.2
     - 91.2
     - 308.5
     - 62.5
   * - FF
     - 272.0
     - 73.7
     - 255.8
     - 47.6

Over all 24,181 sinks the skew at SS fell from 123.8 to 100.3 ps. The
trunk's long runs are now on M5 and M6 (band1's 208 um on M3 is gone), but
the fanout limit (167 trunk nets against 157) and the new placement changed
the tree as well, and the share of each cause was not separated.
The SLVT share is 1.08% (1,176 of 109,019 cells, ``make check-vt``).

Changes for the next run
------------------------

- Trunk guides as above (651a692).
- The port-clock step walks the register port's inputs too, so the
  ``csr_req`` synchronizer's first stage gets a delay cell (317cdb9).
- A repeater splits the clock feed's 190 um run from the west pin to the
  root, which took 48 ps at SS in run 24 and arrived with 156 ps of slew
  (2c38a26).

None of them has been run. A full sign-off with the narrowed pending list
has not run either.

Hand-off views
--------------

The hand-off targets merged after 2ad777d were run from the landing
checkout on run 25's repaired results (``make handoff-views`` with
``HANDOFF_SOURCE`` at run 25's ``eco`` results, ``HANDOFF_RUN=25``,
``HANDOFF_COMMIT=2ad777d``), then each check once:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-handoff-lef``
     - pass, 0 of 1,552 reserved M7 tracks obstructed
   * - ``check-handoff-lib``
     - pass, 2,442 pin bits at SS, TT and FF, 0 differences
   * - ``check-handoff-timing``
     - pass, 5,520 arcs a corner, largest difference 0.18 ps (SS, output setup slack)
   * - ``handoff-top-trial``
     - pass, 4 channels linked, 9,768 signal pins, at SS, TT and FF

The views are the GDS (182 MB, the SRAMs as empty cells), SPEF (213 MB),
netlist (22 MB), abstract LEF (477 kB), timing views at SS, TT and FF (2.0 MB
each) and the three constraint files. Their fault variants ran on run 24's
views only. Run 25's own ``make signoff`` ran the older ``make handoff`` of
2ad777d.
