Clock trunk windows as slots, and run 29's route read
=====================================================

Run 29's trunk route left 387 segments below M5 outside the pin access,
because its windows let the router take other tracks through the openings
beside them, and eight markers (record "Clock trunk on M5 and M6: stack
windows and the held trunk"). This record gives the next version of the
windows, the trials that shaped it on run 29's global-route database, and
the readings that the earlier record left out on run 29's signal route with
the trunk held: the route check, setup and hold with extraction, the rule
count, the clock report and the route check's fault case.

Run 29's signal route, read
---------------------------

The readings ran in a clone of bcde4ba whose build held run 29's databases
up to the signal route (``5_2_route.odb``, the trunk held without its
non-default rule, see the earlier record), stage by stage by hand with the
flow's own commands:

- ``flow/route_check.tcl``, its first run: 1,366 markers on the block's
  gcell grid and 486 on the grid shifted by half a worker, none of them in
  both, so the step passes. Most lie on the checker's worker seams (x within
  0.1 um of a multiple of 3.99 um). It took 18 min at 25.3 GB.
- The repair stage on the extracted database, against run 28's::

    eco: before repair
    worst slack max -1.4
    worst slack min 5.8
    ...
    eco: 4 cells swapped to another threshold voltage
    eco: after repair
    worst slack max 10.8
    worst slack min 5.8

  Run 28 read -22.8 ps of setup and +0.8 ps of hold before its repair and
  made 77 swaps.
- ``scripts/check_rules.tcl`` on the final database: 416 segments and
  25.95 um below M5 outside the access (387 and 20.90 um on the trunk
  route's database; the three repair nets were rerouted by the signal
  route).
- The route check's fault case (``make check-route-faults``'s steps, by
  hand): the wire-edit fault laid on a copy of the repaired database, the
  check over the box around it stopped on four markers and named the edited
  net::

    route_check: Metal Spacing on M2 at (283.3060, 29.2680, 283.3150, 29.2860) um between g_slice\[5\].u_slice/_3904_ and net18707
    check-route-faults: the route check refused the faulty route, as it must
    check-route-faults: the marker names net18707, as it must

- The clock report, with a new row for the slew at the trunk's loads (the
  inputs of the tree cells on the trunk nets; the script of 8a81202), also
  run on run 28's final database at SS for the comparison (arrivals in ps):

  .. list-table::
     :header-rows: 1

     * - Figure
       - Run 28
       - Run 29
     * - ``core_clk`` port registers at SS: mean, skew
       - 406.7, 81.0
       - 414.0, 65.9
     * - at TT
       - 310.0, 62.8
       - 316.6, 51.0
     * - at FF
       - 255.0, 52.2
       - 261.1, 42.5
     * - ``csr_clk`` port registers at SS, TT, FF: mean
       - 96.1, 69.2, 54.4
       - 95.4, 68.7, 54.1
     * - Trunk slew at SS: mean, worst (1,066 and 1,016 loads)
       - 36.1, 92.7
       - 35.0, 97.2

  The port registers lie at most 36.6 ps from their mean at SS in run 29
  (sign-off's bar is 55.6 ps); insertion rose by 7.3 ps.

Sign-off was started on this layout and stopped after its first items,
when memory ran short beside the trunk trial below; it has not run on it.

Run 30: the windows as slots
----------------------------

Run 30 is a trial build in a copy of the working tree, from run 29's
global-route database (the tree cells as run 29's mover left them). It ran
the trunk stage alone five times, each after a change that the trial
before it showed to be needed. The stage's plan, windows and route are those of
commits 8a81202 and 74e28d1 (the third trial's working tree lay between
them).

The windows of run 29 left room beside and beyond each piece. This version
keeps the router to the planned tracks:

- Each window's interior is the stretch that the piece and the router's
  minimum-area patch take. The router lays the patch from the centre of the
  lower or upper via outward, on the side that its cost finds clear, so the
  interior holds it on both sides where that keeps the router on its vias,
  and on one side otherwise (315 of the 1,193 M4 windows).
- Beyond the interior, the window leaves the room that a line end needs:
  the end-to-end spacing or the forward reach of the end-of-line keep-out
  (32 nm on M2 and M3, 49 nm on M4), or the non-default rule's double
  spacing.
- The neighbouring tracks stay blocked, so each window is a slot one track
  wide, and pin access and the vias find no other track. On the 60 nets with
  the non-default rule (301 stacks), whose double spacing the router keeps to
  blockages too, the neighbouring tracks open over the window.
- The plan refuses a window that would let a via come up on a neighbouring
  track where its piece would pass the layer's limit, and then tries the
  next M5 track, then the pin's other track crossings. It keeps the
  interiors of different nets apart on M2 to M4, and where it can, keeps
  windows from ending beside another window and interiors clear of the
  supply grid by the net's spacing.
- The router takes the pins' access points from the database, from which
  the plan read them (``detailed_route -no_pin_access``), and V1 is blocked
  on each tree pin's M1 shapes except for a band one cut spacing around the
  planned point.

The trials, with the markers after each pass of the trunk route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Windows
     - Markers
     - Stopped
   * - 1
     - each window's ends closed by a face wider than a line end: on M2 and
       M3 the gaps to the blocked neighbours filled, on M4 the neighbours
       open and a cap across three tracks
     - 28,093 after the first pass (end-of-line keep-out 8,724 on M2,
       8,716 on M3, 3,284 on M4; 1,887 M4 shorts)
     - after the first pass
   * - 2
     - slots, every neighbour blocked
     - 3,145 (M3 spacing 1,356, M4 spacing 665, M4 keep-out 594)
     - after the first pass
   * - 2b (8a81202)
     - neighbours opened for the non-default rule
     - 1,254, 717, 508, 256, 222, 214, 206, 200, 197, 191, 170, 170
     - after 12 passes
   * - 3
     - the M4 window also holds V4 on a neighbouring M5 track where the
       piece stays within 84 nm; access points from the database
     - 739, 208, 162, 44, 32, 32, then 21 from the 7th pass on
     - after 12 passes
   * - 4 (74e28d1)
     - V1 blocked around the planned point; the router's access point, an
       M5 track with both-sided windows and interiors clear of the supply
       grid preferred
     - 764, 218, 180, 70, 41, 28, 28, then 20 from the 8th pass on
     - ran to the end: 10 from the 48th pass, 9 from the 50th; 66 min, 29.3 GB

Each trial taught one thing:

- Trial 1: the router's checker takes each blockage rectangle as a shape of
  its own and merges none, so every corner of a fill or cap lies inside the
  end-of-line keep-out of the piece beside it. The faces were dropped.
- Trial 2: the router keeps the non-default rule's double spacing from a
  blockage too, and a slot one track wide gives a net with that rule only
  the single spacing to its neighbours on M3 and M4 (on M2 the stacked vias
  and their patch carry no rule). Those nets' neighbouring tracks open.
- Trial 2b: the 135 keep-out markers left after 12 passes were all pieces
  whose V4 the router had put on the next M5 track, where the piece stays
  within its limit but its end comes within the keep-out of the strip's
  end. The M4 window now holds that piece too.
- Trial 3: 21 markers at five places. At three tree pins (``clkload63/A``,
  ``clkload97/A``, ``clkload158/A``) the router took the pin's access point
  on the next M2 track, inside the strip, and shorted to it; one piece of a
  net with the non-default rule lay 24 nm from a VDD shape on M4; one M4
  piece was patched on the side its window did not hold.
- Trial 4: the last two places are gone. The three pins remain: the router
  drops V1 at the next M2 track even where V1 is blocked (two cut shorts at
  each), so the access point that the database names as preferred is not
  the one it uses there. At two of them the point that the router takes
  would give a stack within the limits with the window on its track opened
  as well; at ``clkload63/A`` it would not (63 nm on M3 to the nearest M4
  track of the planned stack). Why the router takes that point was not
  found.

Trial 4's trunk route ended with 9 markers, all at the three pins above,
whose nets go to the signal route as routed wire for repair::

    trunk_route: 0 unrouted trunk nets, 9 violations in .../5_2_0_trunk_drc.rpt on 3 trunk nets

The rule script on its database::

    check_rules: trunk access below M5: 2386 segments, 91.10 um, each on a pin's stack and within its layer's limit
    check_rules: trunk wire below M5 outside the access: 14 segments, 1.25 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28 (complete route)
     - Run 29 (trunk route)
     - Run 30, trial 4 (trunk route)
   * - Trunk segments below M5 outside the access
     - 2,063
     - 387
     - 14
   * - Their length
     - 558.5 um
     - 20.9 um
     - 1.25 um
   * - Access
     - 910 segments, 32.8 um
     - 2,148 segments, 72.1 um
     - 2,386 segments, 91.1 um
   * - Router markers on the trunk
     - 0
     - 8, on 2 nets
     - 9, on 3 nets
   * - Trunk route time and memory
     - none
     - 61 min, 28.8 GB
     - 66 min, 29.3 GB

The script prints the first ten of the 14 segments. Four of them lie at two
of the three pins whose router markers stand, on the stacks that the router
built from the other access point (M3 pieces of 75 and 99 nm and the M4
pieces above them). Six are M4 pieces of 87 to 129 nm at other pins, where the
router put V4 on an M5 track beyond the plan's reach: at
``clock_htree_b0_16_3_net`` V3 stands at x = 173.853 um and V4 63 nm from
it, on the M5 track after the planned one, although the window's check had
measured that via as out of reach. Why the window let it in was not found.

What is left
------------

- The three pins where the router takes another access point. At two of
  them that point gives a stack within the limits, and a window opened on
  its track as well would hold it; a version of the plan that opens a
  window at each of a pin's access points whose stack keeps within the
  limits was written and checked on the plan alone (297 pins would get a
  second M2 window), and has not been routed, so it is not in the flow. At
  ``clkload63/A`` the router's point gives 63 nm on M3 to the planned M4
  track, and the cell would have to move.
- The six M4 pieces past their limit.
- The M5 corner-spacing marker between a held trunk net and a signal net
  that the route check found on the signal route with this trunk held (see
  below).

The stack plan's fault case
---------------------------

``make check-trunk-faults`` had stopped on the feed buffer itself once the
tree stage held the tree cells FIRM (``ODB-0359``), not on the plan. The
case now frees the buffer for the move. On run 29's global-route database,
with the plan of run 30's second trial (the plan has changed since, and the
case has not run again)::

    trunk_stack_fault: clock_htree_feed moved by -1.404 um, its input under the M5 strap at x = 1.68 um
    trunk_stacks: clock_htree_feed/A of core_clk at (1.701, 50.715) um has no room for a stack to M5: M5 at 1.692 by the supply grid, M5 at 1.740 by the supply grid
    check-trunk-faults: the stack plan stopped on the feed buffer's input, as it must

The target's dependence on the global-route database was the wrong way
round (it depended on it only when given another database), and is mended.

Run 30's signal route
---------------------

The signals' detailed route with trial 4's trunk held ran at once in the
same build (ORFS's ``do-5_2_route`` with the flow's hooks), with 169 trunk
nets laid as fixed wire, now with their non-default rule, and 3 as routed
wire for repair. Every net was routed, the router ended with no violation,
and every fixed trunk wire stayed as laid::

    trunk_hold: 169 trunk nets laid as fixed wire from .../5_2_0_trunk.txt, 3 as routed wire for repair
    [INFO DRT-0199]   Number of violations = 0.
    trunk_release: 169 trunk wires kept as laid, routed again

Markers per pass were 43,672, 4,400, 2,506, 105, 2, 2 and 0. It took
1 h 37 min at up to 43.0 GB (run 29's: 94 min, 42.0 GB; run 28's: 85 min,
42.8 GB), while no other run shared the machine.

The repair stage on the extracted database, after filler cells::

    eco: before repair
    worst slack max -2.4
    worst slack min 5.4
    ...
    eco: 3 cells swapped to another threshold voltage
    eco: after repair
    worst slack max 10.4
    worst slack min 5.4

That is -2.4 ps of setup and +5.4 ps of hold before the repair, against
run 28's -22.8 and +0.8 ps, and three swaps against 77.

The rule script on the routed database (before filler cells) reads as on
the trunk route's, the three repair nets' wiring below M5 included::

    check_rules: trunk access below M5: 2386 segments, 91.10 um, each on a pin's stack and within its layer's limit
    check_rules: trunk wire below M5 outside the access: 14 segments, 1.25 um

The route check (``flow/route_check.tcl``) then stopped on one marker that
both of its passes report, which the router's closing report had not::

    route_check: pass 0 (gcell grid from (0.000, 0.000) um), 13 strips, 1394 markers
    route_check: pass 1 (gcell grid from (-1.995, -1.995) um), 13 strips, 493 markers
    route_check: 1 markers in both passes
    route_check: Corner Spacing on M5 at (239.2080, 93.1630, 239.2320, 93.1960) um between clknet_2_3__leaf_clock_htree_b1_16_4_net and net12577

It took 18 min 41 s at 25.1 GB. The marker lies on M5 between a held trunk
net and a signal net. In the flow the route stage would stop there, before filler cells and the repair stage; the
cause was not examined.

Not done
--------

- Sign-off has not run on run 29's layout (started and stopped, see above)
  nor on run 30's, and run 30 has no final stage, clock report or layout
  picture.
- The trunk stage and the route check have not run inside ``make signoff``,
  and release 1.1 is not made. Release 1.0 (run 28, commit ea07e4d) stands.
- The plan with a window at each of a pin's access points was checked on
  the plan alone.
