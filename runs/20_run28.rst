Run 28: the closing run, from a clean checkout with the wire edit
==================================================================

Run 28 took the repair stage's wire edit (019c55b, recorded in "Run 27: the
global-route slew margin through a routed run") through a whole run. The
routing row had been removed from ``signoff/pending`` beforehand (ea07e4d),
so that the marker, had it stayed, would show as a failure.

It was started as ``RELEASE=1 HANDOFF_RUN=28 make signoff JOBS=8`` at 00:33
UTC on 2026-12-22 in a fresh clone of ea07e4d with an empty build folder,
and ran in one start. ``RELEASE=1`` makes the sign-off item signoff's release
run (``signoff run signoff/wpq_channel.toml --release -j 8``), so this run's
sign-off is also the release run of release 1.0. The layout was done at
02:58, sign-off at 03:41 and the last project check at 04:21
(file times of the build folder; 3 h 48 min in all).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 2 min 13 s
     - 98,180 cells
   * - Floorplan
     - 1 min 22 s
     - core 395.064 x 98.820 um, as frozen
   * - Placement
     - 6 min 34 s global, 42 s resizing, 1 min 7 s detailed
     -
   * - Tree and setup repair
     - 15 min 10 s
     -
   * - Hold repair
     - 6 min 5 s
     -
   * - Global route and repair
     - 18 min 12 s
     - no overflow
   * - Detailed route
     - 1 h 18 min 23 s, 43.0 GB
     - 45,208 violations after the first pass, then 6,623, 4,566, 212 and 0, as in run 27
   * - Repair after routing
     - 5 min 37 s
     - 55 cells to SLVT for setup, 22 to RVT for hold (77 swaps, the same list as run 27's); ``eco: no pin remains over the slew limit``
   * - Wire edit
     - 47 s
     - ``u_drain/net11810``, see below
   * - Final stage and GDS
     - 6 min 21 s
     -
   * - Sign-off, ``--release -j 8``
     - 43 min 19 s
     - SIGNOFF PASS, see below

The stage times are shorter than run 27's (detailed route 1 h 18 min against
1 h 43 min) on the same inputs and with the same results; the cause was not
examined (a six-job sign-off run shared the machine with run 28's tree and
global-route stages). The flow repeats exactly at its fixed thread count:
the final DEF of run 28 is byte for byte the one that the wire edit gave on
a copy of run 27's build, and so are the routed netlist and the list of
swaps. The two GDS files differ in 1,146 bytes, in groups at the start of
the library and of each structure, where GDS keeps its date stamps; they
were not compared further.

The wire edit::

    eco_wire: u_drain/net11810 rewired: length 211 -> 211, shapes 98 -> 98, 79 pieces in one, every pin reached
    eco_wire: rule check over 202085 62824 276409 84205: 135 markers in the box, 0 naming u_drain/net11810

Sign-off
--------

Release-mode sign-off passed every check; four were not applicable
(frozen: "the configuration freezes nothing"; antenna: "the kit has no
antenna rules"; rebuilt: "no [[rebuilt]] view is listed"; levels: "no
macro is a hardened block with a gds and no netlist") and faults had
nothing listed::

    PASS  electrical   13 of 13 items passed, 557 s
    PASS  slack        39 of 39 items passed, 560 s
    PASS  ir           2 of 2 items passed, 1219 s
    PASS  routing      6 of 6 items passed, 1837 s
    PASS  drc          3 of 3 items passed, 1874 s
    PASS  clocks       16 of 16 items passed, 2596 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wpq_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 27's::

    figures: ... die_area_um2=40112 core_area_um2=39040 cell_area_um2=17777 wire_length_um=8.2526e+05 power_mw=87.349 period_ns=1.111 setup_slack_ns=0.011867 hold_slack_ns=0.002985 timed_endpoints=1.0646e+05 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
   * - Setup at SS, func
     - +11.9 ps
     - +11.9 ps
   * - Hold at FF
     - +3.0 ps
     - +3.0 ps
   * - Routing markers judged by sign-off
     - 1 (M3 corner spacing)
     - 0
   * - Power on the workload at TT
     - 87.3 mW
     - 87.3 mW
   * - Static drop, VDD and VSS
     - 0.89%, 0.90%
     - 0.89%, 0.90%
   * - Trunk wire below M5 outside the pin access
     - 464 segments, 296.9 um
     - 464 segments, 296.9 um

The edit moves one jog of one net by 216 nm at equal length. Of the 378
items and figures in sign-off's report, the 39 slack items read the same
as run 27's, so the worst path of each mode and corner is run 27's, listed
in that run's record under "Worst paths". What differs: the routing item
(one marker in run 27, none now), the wire capacitance (144.23878 against
144.23875 pF), power (87.348674 against 87.348674 mW, a difference of
0.2 nW) and the mean clock arrival (differences below 0.01 fs).

Clock trunk
-----------

``make signoff``'s rules item::

    check_rules: trunk access below M5: 2509 segments, 294.37 um, each within 0.30 um of a tree cell of its net and at most 0.75 um long
    check_rules: trunk wire below M5 outside the access: 464 segments, 296.87 um
    check_rules: FAIL

The rule count is the one project check that fails. It is missed after
three attempts (runs 24, 25 and 26) and stays in ``signoff/pending`` with
its best figure and cause; for this target the verdict is OPEN.

Clock insertion
---------------

``make clock-report`` gave run 27's table: ``core_clk`` reaches its 2,371
port registers at a mean of 406.7 ps at SS (81.0 ps of skew), 310.0 ps at
TT (62.8) and 255.0 ps at FF (52.2); ``csr_clk`` its 37 port registers at
96.1, 69.2 and 54.4 ps.

Project checks
--------------

``make signoff`` wrote these verdicts:

.. code-block:: text

   PASS layout
   PASS signoff
   FAIL rules (log build/verdict_rules.log)
   PASS clock-report
   PASS clock-report-faults
   PASS rules-faults
   PASS vt
   PASS vt-faults
   PASS eco-faults
   PASS eco-wire-faults
   PASS floorplan
   PASS floorplan-faults
   PASS four-state
   PASS bench-faults
   PASS scan-shift
   PASS workload64
   PASS model
   PASS handoff
   PASS handoff-lef
   PASS handoff-lef-faults
   PASS handoff-lib
   PASS handoff-lib-faults
   PASS handoff-timing
   PASS handoff-timing-faults
   PASS handoff-top-trial
   PASS handoff-top-trial-faults
   PASS picture

The rules item is the one that fails (see "Clock trunk" above). The SLVT
share is 1.15% (1,265 of 109,876 cells, and 22 RVT cells from the hold
swaps). All 17 scan chains shift in the routed netlist, and the cut-chain
variant was refused. ``eco-wire-faults`` ran the wire-edit stage with run
27's own route of the edited net, and the stage refused it::

    eco_wire: marker on u_drain/net11810: srcs: net:u_drain/net11810 net:net23375
    eco_wire: FAULT CASE REFUSED as expected

The picture item wrote ``runs/wpq_channel_routed.png``, the same bytes as
run 27's picture (the edit is far below its resolution).

Hand-off views
--------------

``make handoff`` (about 6 min) and the four hand-off checks with their
fault cases passed as items of ``make signoff``. The manifest names commit
ea07e4d and run 28 for every view. The reference arrivals and the
comparison of each view with the block equal run 27's::

    handoff: core_clk mean arrival 397.5 ps, reference u_mapper/g_region[1].region_key0[2]$_DFF_P_/CLK at 370.1 to 424.8 ps
    handoff: core_clk mean arrival 304.0 ps, reference g_slice[6].u_slice/skid_data[54]$_SDFF_PN0_/CLK at 280.5 to 327.6 ps
    handoff: core_clk mean arrival 250.4 ps, reference g_slice[1].u_slice/g_buffer[13].data[55]$_DFF_P_/CLK at 232.9 to 267.9 ps
    compare_handoff_timing: ss: 5520 arcs compared, largest differences clock_to_output +0.14, hold +0.01, hold_slack -0.04, output_setup_slack -0.16, setup +0.01, setup_slack -0.02 ps
    compare_handoff_timing: tt: 5520 arcs compared, largest differences clock_to_output +0.01, hold +0.01, hold_slack -0.05, output_setup_slack -0.04, setup +0.01, setup_slack -0.04 ps
    compare_handoff_timing: ff: 5520 arcs compared, largest differences clock_to_output +0.01, hold -0.01, hold_slack +0.03, output_setup_slack -0.01, setup +0.01, setup_slack +0.01 ps
    compare_handoff_timing: PASS

The views and their sizes are listed in the release record "Release 1.0".
