Run 27: the global-route slew margin through a routed run
==========================================================

Run 27 took the one flow change that followed run 26 (873a8bd: global route
repairs slew 35% inside the limit, and the repair stage reports the pins
left over the slew limit) through a routed run. The slew row was removed
from ``signoff/pending`` beforehand (a824ebe), so that a routed miss would
show as a failure.

It was started as ``HANDOFF_RUN=27 make signoff JOBS=8`` at 17:50 UTC in a
fresh clone of a824ebe with an empty build folder, and ran in one start.
The layout was done at 21:07, sign-off at 22:16 and the last project check
at 22:40 (4 h 50 min in all).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 3 min 17 s
     - 98,180 cells
   * - Placement
     - 9 min 15 s global, 1 min 0 s resizing, 1 min 44 s detailed
     - the same databases as run 26 (global placement ``e1a12f9``)
   * - Tree and setup repair
     - 26 min 29 s
     - 2,388 port registers, 141 delay cells, arrivals 433.5 to 490.6 ps (mean 464.8 ps) before routing, as in run 26
   * - Hold repair
     - about 10 min
     - 4,609 buffers
   * - Global route and repair
     - 26 min 2 s (run 26: 21 min 11 s)
     - no overflow (26.16% usage); slew repair at the 35% margin found 400 violations and inserted 682 buffers on 363 nets and resized 42 cells; 576 hold buffers; +24.1 ps setup at SS
   * - Detailed route
     - 1 h 43 min 12 s, 43.1 GB
     - 45,208 violations after the first pass, none at the end
   * - Repair after routing
     - about 6 min
     - 55 cells to SLVT for setup, 22 to RVT for hold (77 swaps; 17 in run 26); ``eco: no pin remains over the slew limit``
   * - Final stage and GDS
     - about 6 min
     -
   * - Sign-off, ``-j 8``
     - 69 min
     - SIGNOFF FAIL, see below

The repair stage read -22.8 ps of setup (49 endpoints, the worst into
``u_drain/committed[1]``) and +0.8 ps of hold before its swaps, and +11.9
and +3.0 ps after them. Before its swaps the routed setup was 13.4 ps worse
than run 26's (-9.4 ps), although global route read the same +24.1 ps at SS
after its repair in both runs; the cause was not examined, and the swaps
recovered it.

Sign-off
--------

Sign-off passed 28 checks; four were not applicable (frozen, antenna,
rebuilt, levels) and faults had nothing listed. Slew is closed. The one
failure is a single routing marker::

    PASS  electrical   13 of 13 items passed, 457 s
    FAIL  routing      5 of 6 items passed, 2149 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net23375 and u_drain/net11810 at 238.707 67.974 um
    PASS  clocks       16 of 16 items passed, 3059 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL wpq_channel (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 27
   * - Setup at SS, func
     - +10.3 ps
     - +11.9 ps
   * - Hold at FF
     - +3.6 ps
     - +3.0 ps
   * - Worst slew, FF
     - 349.0 ps (16 pins over 320 ps)
     - 283.8 ps (none over)
   * - Worst slew, SS and TT
     - 319.1 ps, 329.6 ps (8 pins over at TT)
     - 277.8 ps, 275.5 ps
   * - Port register furthest from the mean, SS
     - 41.1 ps
     - 40.9 ps (``g_slice[3].u_slice/media_wr_data[35]``; 31.5 at TT, 26.4 at FF)
   * - Mean ``core_clk`` arrival at the port registers, SS
     - 404.7 ps
     - 407.3 ps
   * - Clock slew, TT
     -
     - 47.9 ps (limit 60 ps)
   * - Static drop, VDD and VSS
     - 0.89% (6.22 mV), 0.90% (6.31 mV)
     - 0.89% (6.22 mV), 0.90% (6.31 mV)
   * - Power on the workload at TT
     - 87.3 mW
     - 87.3 mW
   * - Cells placed
     - 109,249
     - 109,876
   * - Utilization after routing
     - 50.85%
     - 51.31%
   * - Routing markers
     - 0
     - 1 (M3 corner spacing)
   * - Trunk wire below M5 outside the pin access
     - 499 segments, 307.5 um
     - 464 segments, 296.9 um

The corner-spacing marker
-------------------------

The detailed router's own final check reported no violation. Sign-off's
routing check runs the router's rule checker over the routed wires in
strips at three gcell sizes (13, 17 and 21 tracks, in build/signoff's
``routing/tile*.rpt``) and judges the markers that every tiling reports. Of
the markers in those reports, one is in all three::

    violation type: Corner Spacing
        srcs: net:u_drain/net11810 net:net23375
        bbox = (238.6980, 67.9670) - (238.7160, 67.9810) on Layer M3

``net23375`` is a scan-enable net (SE pins of ``u_mapper`` detector
registers and clock gates, driven by a BUFx24) and ``u_drain/net11810`` a
two-pin net from a placement buffer to an AO21.

The repair stage now ends with a reroute step (9b3911e):
``flow/eco_reroute.tcl`` destroys the wires of the nets named in
``flow/eco_reroute.txt``, routes them again with the detailed router from
their kept guides, and stops if a listed net is missing or stays unrouted,
if any other net loses its wire, or if the router ends with violations; it
names the other nets whose wire the router's repair changed. The flow
repeats exactly at its fixed thread count, so the names hold for a rebuild
of the same inputs.

With both nets listed, the stage stopped in the router's first pass::

    [ERROR DRT-1231] Pin g_slice\[3\].u_slice/g_buffer\[0\].data\[42\]$_DFF_P_/SE does not have access point

on a pin of another scan-enable net, ``net14247`` (45 pins), which was not
listed. With the two-pin net alone, the router reported the same error on
the same pin, and that try was stopped by hand. The trap is known: a
detailed route on a routed block can stop on a pin of an untouched net, and
routing that net again too lets it through. The list now names
``u_drain/net11810`` and ``net14247`` (9b3911e; the comments in that file
give the two earlier tries).

That third try ran in a copy of run 27's build folder (the repair stage
started again because its inputs changed; it made the same 77 swaps). The
router treats the routed block as a whole: its passes ran over the whole die
and ended clean after 36 min 38 s at up to 43.1 GB::

    [INFO DRT-0199]   Number of violations = 329.
    [INFO DRT-0199]   Number of violations = 294.
    [INFO DRT-0199]   Number of violations = 294.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    eco_reroute: 123 nets outside the list were routed anew by the router's repair: csr_clk {g_slice\[3\].u_slice/g_buffer\[4\].buffer_clk_clone5} ...
    eco_reroute: 2 nets routed again, 111184 of 111307 other nets keep their wire unchanged, no router violation

The router's repair changed the wires of 123 other nets, among them
``csr_clk`` and two gated clock nets. ``signoff run --only routing`` on the
final database of that try passed the spacing rules (the marker is gone)
but failed on an open::

    FAIL  routing      5 of 6 items passed, 516 s
            fail opens: 1 of 111309 signal nets open: csr_clk (port csr_clk on M4 at 0.250 53.820 um does not reach clkbuf_regs_0_/A)

The stage does not check connectivity, so it passed that database on. The
list in ``flow/eco_reroute.txt`` is therefore empty again (the stage then
writes the database unchanged), and the routing row stays in
``signoff/pending``. Next: keep the router away from other nets (or check
every rerouted net's connectivity in the stage), or edit the one wire.

The wire edit (019c55b)
~~~~~~~~~~~~~~~~~~~~~~~

The reroute step is replaced by a wire edit: ``flow/eco_wire.tcl`` replaces
the wire of each net in ``flow/eco_wire.txt`` by the route written there in
DEF path syntax, and touches no other net. In run 27, ``u_drain/net11810``
changed M4 track from y = 67.854 to 67.950 um through a 96 nm M3 jog at
x = 238.725 um; ``net23375``'s M3 run on the next track west (x = 238.689
um) starts at y = 67.995 um, so the jog's upper end and that run's lower
end face each other corner to corner. The M3 and M4 shapes of all nets in
the neighbourhood (read from sign-off's ``routing/nets.def``) show the M4
track at y = 67.950 um taken by another net up to x = 238.524 um, and the
M3 tracks at x = 238.905 and 238.977 um free between y = 67.780 and
68.020 um. The edit moves the jog six tracks east, to x = 238.941 um, along
the free M4 track at y = 67.854 um; five lines of the route change, and its
length and shape count stay (211 and 98).

The stage checks the net's length and shape count against those the edit
was written for, that the new route is one connected piece (79 pieces)
reaching every pin, and that the router's rule check over the route's box
(1 um around it) names no marker on the net. On a copy of run 27's build
(the repair stage started again and made the same 77 swaps)::

    eco_wire: u_drain/net11810 rewired: length 211 -> 211, shapes 98 -> 98, 79 pieces in one, every pin reached
    eco_wire: rule check over 202085 62824 276409 84205: 135 markers in the box, 0 naming u_drain/net11810

``make check-eco-wire-faults`` runs the stage with run 27's own route of the
net, which it must refuse, and does::

    eco_wire: marker on u_drain/net11810: srcs: net:u_drain/net11810 net:net23375
    eco_wire: rule check over 202085 62824 276409 84205: 136 markers in the box, 1 naming u_drain/net11810
    eco_wire: FAULT CASE REFUSED as expected

(The other markers in the box name one net each and lie along the edges of
the check's own gcells; sign-off's routing check, which compares three
tilings, does not report them.) ``signoff run --only routing`` on the final
database of that copy, with the routing row still in ``signoff/pending``::

    FAIL  routing      6 of 7 items passed, 519 s
            fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row wpq_channel:routing:rules/Corner_Spacing/M3: remove the row

Spacing rules and opens pass; the only failing item is the stale row, which
is removed (ea07e4d).

A full release-mode sign-off on the same database, in that copy's checkout
at ea07e4d (``signoff run signoff/wpq_channel.toml --release -j 6``, 42 min,
beside run 28's tree and route stages), gave::

    PASS  routing      6 of 6 items passed, 2169 s
    PASS  clocks       16 of 16 items passed, 2479 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wpq_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 27's (setup slack 11.867 ps, hold slack 2.985 ps,
87.349 mW). This database is run 27's with the edit, not a run from a clean
checkout; run 28 is that run.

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
     - +11.9 ps
     - ``u_host_if/request_addr[12]`` to ``u_tag_cam/g_entry[5].u_gate/u_icg_clone1/ENA``
   * - func SS, shift SS
     - hold
     - +33.9 ps
     - ``g_slice[7].u_slice/write_be[0]`` to ``g_slice[6].u_slice/sram_write_data[39]`` (SI)
   * - func TT, func FF
     - setup
     - +169.1 ps, +233.7 ps
     - ``host_rsp_ready`` to ``host_rsp_data`` registers of slices 3 and 0
   * - func TT, shift TT
     - hold
     - +19.3 ps
     - ``g_slice[1].u_slice/g_buffer[6].data[62]`` to ``g_slice[1].u_slice/g_buffer[3].data[60]`` (SI)
   * - func FF, shift FF
     - hold
     - +3.0 ps
     - ``g_slice[0].u_slice/sram_write_data[55]`` to ``g_slice[0].u_sram/u_regfile``
   * - func SS, TT, FF
     - output setup
     - +177.4, +269.9, +315.2 ps
     - ``core_reset_delay[1]`` to ``host_req_ready`` and ``media_cmd_valid``
   * - func FF
     - output hold
     - +22.1 ps
     - ``g_slice[3].u_slice/media_wr_data[32]`` to ``media_wr_data[224]``
   * - shift SS, TT, FF
     - setup
     - +4,368.4, +4,508.1, +4,572.7 ps
     - ``host_rsp_ready`` to ``host_rsp_data`` registers

Clock trunk
-----------

``make check-rules`` (``make signoff``'s rules item gave the same figures)::

    check_rules: trunk access below M5: 2509 segments, 294.37 um, each within 0.30 um of a tree cell of its net and at most 0.75 um long
    check_rules: trunk wire below M5 outside the access: 464 segments, 296.87 um
    check_rules: 0 of 42146 padded cells missing padding
    check_rules: 0 shapes on reserved M7 tracks
    check_rules: FAIL

The trunk and its guides did not change from run 26, so this is not a new
attempt; the rule stays in ``signoff/pending`` with its cause.

Clock insertion
---------------

``make clock-report`` on run 27's routed database, arrivals in ps:

.. list-table::
   :header-rows: 1

   * - core_clk, port registers
     - Run 26 mean
     - Run 26 skew
     - Run 27 mean
     - Run 27 skew
   * - SS
     - 404.2
     - 80.0
     - 406.7
     - 81.0
   * - TT
     - 307.6
     - 61.8
     - 310.0
     - 62.8
   * - FF
     - 252.9
     - 51.2
     - 255.0
     - 52.2

Over all 24,181 sinks the skew at SS is 110.2 ps, and the 18 SRAM clock pins
lie within 19.4 ps. ``csr_clk`` reaches its 37 port registers at a mean of
96.1 ps at SS with 14.4 ps of skew.

Hand-off views
--------------

``make handoff`` and the four hand-off checks with their fault cases passed
as items of ``make signoff``. The same targets had also been run by hand in
the same clone while sign-off ran, with the same results, so that the
integration notes could be written from them. The views name commit a824ebe
and run 27 in their manifest. Their reference arrivals::

    handoff: core_clk mean arrival 397.5 ps, reference u_mapper/g_region[1].region_key0[2]$_DFF_P_/CLK at 370.1 to 424.8 ps
    handoff: core_clk mean arrival 304.0 ps, reference g_slice[6].u_slice/skid_data[54]$_SDFF_PN0_/CLK at 280.5 to 327.6 ps
    handoff: core_clk mean arrival 250.4 ps, reference g_slice[1].u_slice/g_buffer[13].data[55]$_DFF_P_/CLK at 232.9 to 267.9 ps

and the comparison of each view with the block::

    compare_handoff_timing: ss: 5520 arcs compared, largest differences clock_to_output +0.14, hold +0.01, hold_slack -0.04, output_setup_slack -0.16, setup +0.01, setup_slack -0.02 ps
    compare_handoff_timing: tt: 5520 arcs compared, largest differences clock_to_output +0.01, hold +0.01, hold_slack -0.05, output_setup_slack -0.04, setup +0.01, setup_slack -0.04 ps
    compare_handoff_timing: ff: 5520 arcs compared, largest differences clock_to_output +0.01, hold -0.01, hold_slack +0.03, output_setup_slack -0.01, setup +0.01, setup_slack +0.01 ps
    compare_handoff_timing: PASS

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
   * - ``wpq_channel.gds``
     - 182,869,244
   * - ``wpq_channel.spef``
     - 214,711,015
   * - ``wpq_channel.v``
     - 22,302,515
   * - ``wpq_channel.lef``
     - 477,354
   * - ``wpq_channel_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - 2,045,678, 2,042,479, 2,041,057
   * - ``wpq_channel_func.sdc``, ``_shift.sdc``, ``_model.sdc``
     - 5,198, 3,451, 5,996

These views are of run 27's database, which sign-off failed on one routing
marker; they are not a release.

Project checks
--------------

``make signoff`` wrote these verdicts:

.. code-block:: text

   PASS layout
   FAIL signoff (log build/verdict_signoff.log)
   FAIL rules (log build/verdict_rules.log)
   PASS clock-report
   PASS clock-report-faults
   PASS rules-faults
   PASS vt
   PASS vt-faults
   PASS eco-faults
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

The SLVT share is 1.15% (1,265 of 109,876 cells, and 22 RVT cells from the
hold swaps). All 17 scan chains shift in the routed netlist (15 of 1,510
registers, one of 1,511 and one of 37; 24,198 scan registers, all on the
chains), and the cut-chain variant was refused. The layout picture in runs/
is the one that this run's picture item wrote.

A release run (``signoff run ... --release``) was started on this database
beside the project checks and stopped once sign-off had failed; it gave no
verdict. A first try with ``--release --record`` was refused at once
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``).
