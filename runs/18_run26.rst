Run 26: the closure changes of run 25 through a routed run
==========================================================

Run 26 took the three changes listed at the end of the record "Run 25: the
closure changes through a routed run" (trunk guides, the port-clock step over
the register port, the repeater on the clock feed) through a routed run, with
the port-skew row removed from ``signoff/pending`` beforehand (64a1fc0), so
that a routed miss would show as a failure.

It was started as ``HANDOFF_RUN=26 make signoff JOBS=8`` in a fresh clone of
64a1fc0 with an empty build folder. Detailed routing stopped before its first
pass (below), the guide step was mended (ecf225b), and ``make signoff`` was
started again in the same clone at ecf225b. Synthesis, floorplan, placement,
tree and global route were kept, since their inputs did not change; the guide
step, detailed route, the repair stage, the final stage, sign-off and the
project checks ran at ecf225b. The result is the layout of ecf225b, made in
one clone from an empty build folder, but in two starts of ``make signoff``.

Detailed route stopped on the first start
-----------------------------------------

::

    [ERROR DRT-0218] Guide is not connected to design for net clknet_2_2__leaf_clock_htree_b0_16_0_net
    ...
    Error: detail_route.tcl, 54 DRT-0218

on 25 trunk nets. The guide step (651a692) gave each trunk pin's gcell M5
and M6 above its stack, but where the stack ended on M2 or M3 the gcell had
no M3 or M4 between, and the detailed router joins the guides of one gcell
only on adjacent layers. The step now gives each pin's gcell every layer from
its own guide up to M6 (ecf225b), and the second start read the guides with
no error. The first start's failure went on, unnoticed for half an hour,
through ``make signoff``'s later items, which all failed or rebuilt the
route; that start's verdicts are not used.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 3 min 21 s
     - 98,180 cells
   * - Placement
     - 9 min 37 s global, 1 min 14 s resizing, 1 min 58 s detailed
     - the global placement's database is the one that CI builds (``e1a12f9`` in the flow's log)
   * - Tree and setup repair
     - 27 min 41 s
     - 168 trunk nets; 2,388 port registers, 141 delay cells, arrivals 433.5 to 490.6 ps (mean 464.8 ps) before routing
   * - Hold repair
     - about 10 min
     - 4,609 buffers, +14.6 ps at FF estimated
   * - Global route and repair
     - 21 min 11 s
     - no overflow (26.16% usage), 577 hold buffers; +24.1 ps setup at SS (run 25: -0.9 ps)
   * - Detailed route
     - 2 h 5 min 36 s, 42.9 GB
     - 44,879 violations after the first pass, none at the end
   * - Repair after routing
     - about 9 min
     - 10 cells to SLVT for setup, 1 slew driver to SLVT, 6 to RVT for hold (17 swaps; 31 in run 25)
   * - Final stage and GDS
     - about 9 min
     -
   * - Sign-off, ``-j 8``
     - 75 min
     - SIGNOFF FAIL, see below

The repair stage read -9.4 ps of setup and +1.7 ps of hold before its swaps
and +10.3 and +3.6 ps after them.

Sign-off
--------

Sign-off passed 28 checks; four were not applicable (frozen, antenna,
rebuilt, levels) and faults had nothing listed. The one failure is the slew
limit::

    FAIL  electrical   9 of 13 items passed, 1515 s
            fail slew/func/TT: 8 pins over; worst g_slice[4].u_slice/_8792_/B 0.3296 ns (at most 0.32), ...
            fail slew/func/FF: 16 pins over; worst g_slice[4].u_slice/_8792_/B 0.349 ns (at most 0.32), ...
            fail slew/shift/TT: 8 pins over; ...
            fail slew/shift/FF: 16 pins over; ...
    PASS  clocks       16 of 16 items passed, 4444 s
    SIGNOFF FAIL wpq_channel (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The port-skew miss of run 25 is closed: the furthest port register from the
mean arrival is 41.1 ps away at SS (limit 55.6 ps), 31.3 at TT and 25.7 at
FF, and the ``csr_clk`` port registers lie within 9.9 ps. ``record`` passed
(19 of 19 figures within 2% of runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - Setup at SS, func
     - +10.6 ps
     - +10.3 ps
   * - Hold at FF
     - +2.8 ps
     - +3.6 ps
   * - Port register furthest from the mean, SS
     - 56.2 ps (``csr_req`` synchronizer)
     - 41.1 ps (``g_slice[3].u_slice/media_wr_data[35]``)
   * - Mean ``core_clk`` arrival at the port registers, SS
     - 401.8 ps
     - 404.7 ps
   * - Pins over the 320 ps slew limit
     - none (worst 316.5 ps at FF)
     - 16 at FF, 8 at TT, one net
   * - Static drop, VDD and VSS
     - 0.89%, 0.90%
     - 0.89% (6.22 mV), 0.90% (6.31 mV)
   * - Power on the workload at TT
     - 87.3 mW
     - 87.3 mW
   * - Cells placed
     - 109,019
     - 109,249
   * - Trunk wire below M5 outside the pin access
     - 495 segments, 340.8 um
     - 499 segments, 307.5 um

The slew miss
-------------

All 16 pins are the B inputs of the 58 loads of
``g_slice[4].u_slice/net10626``, driven by the BUFx24 ``place10627`` that
placement's repair inserted. The net spans 34 x 22 um and is routed with
48.4 um on M2, 70.2 um on M3, 23.4 um on M4 and 1.1 um on M5. Read from the
databases of this run in OpenROAD sessions run by hand with the kit's slow
and fast views (not a project check), and from the flow's and sign-off's
logs:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Driver output
     - Far pins
   * - Placement estimate
     -
     - 75.1 ps
   * - Global-route estimate (``5_1_grt.odb``)
     - 26.7 ps
     - 244.9 ps
   * - Routed, flow extraction (``6_final.spef``), SS
     - 25.7 ps
     - 319.1 ps
   * - Routed, flow extraction, repair stage, worst corner, before and after its swap
     -
     - 350.2 and 349.0 ps
   * - Routed, sign-off, SS, TT, FF
     -
     - 319.1, 329.6, 349.0 ps

Global route's slew repair keeps 20% inside the limit (256 ps) and passed the
net at 244.9 ps; the routed wire is 1.43 times that. The driver's output slew
is 26 ps, so the wire makes the slew, and the repair stage's swap of the
driver to SLVT gained 1.2 ps. Two changes follow (873a8bd): global route now
repairs slew 35% inside the limit, which keeps a net at that ratio under
300 ps, while placement and the tree keep 20%, so the tree is not rebuilt;
and the repair stage prints the pins left over the limit after its swaps
instead of passing them by in silence. The repair stage of 873a8bd was run
once on run 26's routed database in a build folder of its own: it made the
same 17 swaps and printed::

    eco: 16 pins remain over the slew limit after the swaps, first g_slice[4].u_slice/_8792_/B; they need a change before routing

The global-route margin has not been run.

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
     - +10.3 ps
     - ``u_host_if/request_addr[0]`` to ``u_tag_cam/g_entry[8].u_gate/u_icg_clone1/ENA``
   * - func SS, shift SS
     - hold
     - +30.4 ps
     - ``g_slice[1].u_slice/skid_data[33]`` to ``g_slice[1].u_slice/host_rsp_data[33]``
   * - func TT, func FF
     - setup
     - +148.5 ps, +207.2 ps
     - ``host_rsp_ready`` to ``g_slice[7].u_slice/host_rsp_data[57]``
   * - func TT, shift TT
     - hold
     - +18.1 ps
     - ``g_slice[1].u_slice/skid_data[33]`` to ``g_slice[1].u_slice/host_rsp_data[33]``
   * - func FF, shift FF
     - hold
     - +3.6 ps
     - ``g_slice[0].u_slice/sram_write_data[55]`` to ``g_slice[0].u_sram/u_regfile``
   * - shift SS, TT, FF
     - setup
     - +4,364.1, +4,487.5, +4,546.2 ps
     - ``host_rsp_ready`` to ``host_rsp_data`` registers of slices 5 and 7

Clock trunk
-----------

The guide step moved 485 guides of 33 trunk nets (855.0 um) to M5 and M6.
The rule check still fails::

    check_rules: trunk access below M5: 2520 segments, 300.23 um, each within 0.30 um of a tree cell of its net and at most 0.75 um long
    check_rules: trunk wire below M5 outside the access: 499 segments, 307.45 um

Of the 499 segments, 405 are no longer than 0.75 um but lie beyond the
0.30 um halo of the tree cells of their net (154.1 um); 59 are 0.75 to
1.5 um, 27 are 1.5 to 3 um and 8 are 3 to 8 um. By layer: 218.5 um on M4,
72.1 um on M3 and 10.1 um on M2 away from the cells, and 6.7 um near them
but longer than the bound. The longest, 7.8 um of M4 at y = 88.19 um on
``clknet_2_1__leaf_clock_htree_b1_16_2_net``, runs from the leaf buffer
``clkbuf_leaf_5`` to its driver ``clkbuf_2_1__f`` through the gcells between
them, where the routed database holds that net's guides on M5 and M6 alone:
the detailed router left its guides for M4, the horizontal layer below M6.
Guides alone therefore do not hold the trunk on M5 and M6. This was the third
attempt (run 24: 609.3 um outside the access, run 25: 340.8 um, run 26:
307.5 um), so the rule stays in ``signoff/pending`` with run 26's figure. A
per-net layer floor for the detailed router is the next lever; it has not
been tried, and why the short segments lie beyond the halo is not
established.

The per-segment listing above came from a copy of the rule script that
prints every segment, run once by hand on this run's database; it is not a
project check.

Clock insertion
---------------

``make clock-report`` on run 26's routed database, arrivals in ps, beside
run 25's figures from its record:

.. list-table::
   :header-rows: 1

   * - core_clk, port registers
     - Run 25 mean
     - Run 25 skew
     - Run 26 mean
     - Run 26 skew
   * - SS
     - 401.2
     - 88.6
     - 404.2
     - 80.0
   * - TT
     - 308.5
     - 62.5
     - 307.6
     - 61.8
   * - FF
     - 255.8
     - 47.6
     - 252.9
     - 51.2

Over all 24,181 sinks the skew at SS is 108.4 ps (run 25: 100.3 ps), and the
18 SRAM clock pins lie within 19.4 ps at SS. The repeater on the clock feed
did not shorten the insertion: the mean at the port registers is 3.0 ps
later at SS than in run 25. ``csr_clk`` reaches its 37 port registers at a
mean of 95.9 ps at SS with 14.3 ps of skew.

Project checks
--------------

The second start of ``make signoff`` wrote these verdicts by 17:27 UTC,
when this record was written: layout, clock-report and its fault case,
rules-faults, vt (1.17% SLVT, 1,283 of 109,249 cells), vt-faults,
eco-faults, floorplan and its faults, four-state, bench-faults and
scan-shift (all 17 chains shift in the routed netlist: 15 of 1,510
registers, one of 1,511 and one of 37; its cut-chain variant was refused)
passed; signoff (verdict FAIL, above) and rules (above) failed. workload64
was running, and model, the hand-off views, their four checks and four fault
cases, and the layout picture had not yet run, so their verdicts for run 26
are not in this record. The layout picture in runs/ was made from
run 26's final database with ``make layout-picture-routed`` by hand in the
same clone. ``make model`` passed on its own at 64a1fc0 (8 min, after the
Debian package rumur was installed on the build machine, whose lack had failed
the first start's model item).
