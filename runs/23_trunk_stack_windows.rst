Clock trunk on M5 and M6: stack windows and the held trunk
==========================================================

The detailed router climbs from a tree pin to M5 wherever its cost is lowest
inside the pin's gcell (record "Clock trunk below M5: the access bound and
trunk-first trials"). The flow now takes that choice away from it. The trunk
is routed alone after global routing, with M2 to M4 closed to it by
blockages on every track except one window per layer at each tree pin, and
its wiring is then laid as fixed wire for the signals' route. This record
gives the stage, the trials that shaped its windows, and run 29, the first
run of the block with it. The trunk count fell from 558.5 um to 20.9 um
outside the pin access, but the trunk route still ends with eight router
markers, so the stage is not yet closed.

The stage
---------

- ``flow/trunk_stacks.tcl`` plans a stack at each tree pin from the pin's
  access point: V1 on the pin, V2 on the M3 track over it, V3 on the nearest
  M4 track and V4 on the nearest M5 track within the M4 piece's reach
  (41 nm) that keeps clear of the supply grid and of the stacks planned
  before it. Spacings, enclosures and limits are read from the technology.
  A pin with no room stops the stage with its name.
- The same file moves tree cells after the tree is built
  (``flow/clock_repair.tcl``). Every crossing of an M3 and an M2 track on a
  trunk pin's M1 shapes must fit, since the router's access point is known
  only once it runs. A cell moves along its row by whole sites, at most 48,
  and all tree cells are then held FIRM.
- ``flow/trunk_windows.tcl`` lays a strip of blockage along every M2, M3 and
  M4 track, broken at the windows. ``flow/trunk_route.tcl`` routes the
  trunk nets alone through them and writes their wiring.
- ``flow/trunk_hold.tcl`` lays that wiring as fixed wire before the signals'
  detailed route (``flow/route_prepare.tcl``) and checks afterwards that
  every fixed trunk wire is as laid (``flow/route_finish.tcl``). Nets on
  which the trunk route left markers go in as routed wire, which the signal
  route may repair.
- The clock ports now lie on M6 (``flow/pins.tcl``), so the trunk joins them
  with no wire below M5.

``make check-trunk-faults`` moves the feed buffer so that its input lies
under an M5 strap, where the plan must stop on that pin. On run 28's
global-route database it did::

    trunk_stack_fault: clock_htree_feed moved by -1.404 um, its input under the M5 strap at x = 1.68 um
    trunk_stacks: clock_htree_feed/A of core_clk at (1.701, 50.715) um has no room for a stack to M5: M5 at 1.692 by the supply grid, M5 at 1.740 by the supply grid

Window trials on run 28's global-route database
-----------------------------------------------

These trials ran the trunk route on a copy of run 28's global-route
database, where 116 of the 1,239 tree pins had no room for a stack (the tree
cells had not been moved). Those pins and the clock ports, still on M4 there,
got open squares of 0.8 um. Each trial took about 11 minutes an iteration at
26 to 28 GB.

.. list-table::
   :header-rows: 1

   * - Windows
     - Markers after the first pass
   * - Piece grown to its limit, end-to-end spacing at each end
     - 6,169 (M4: 3,470 end-of-line keep-out, 959 spacing, 834 end-of-line)
   * - End room raised to the M4 keep-out's forward reach (48 nm)
     - 5,499
   * - Neighbouring tracks opened beside every window
     - 5,329
   * - End room 2 nm larger
     - 5,117, and 3,735 after the second pass

The second pass's report showed the cause of most M4 markers. The router
meets M4's minimum area (84 nm, the limit itself) with a patch on one side
of the via pair, so the patch ran up to 19 nm past a window grown evenly on
both sides, and its end then lay inside the keep-out of the blockage's end.
Where the nearest M4 track had no room for that patch, the router took the
next track, 45 to 51 nm from V2, and crossed the strips. In run 29 each
window is therefore grown on each side by the piece's shortfall to the
minimum area.

Run 29
------

Run 29 was built in a copy of the working tree of commit 1ac6d35, starting
from run 28's placement (the floorplan and placement stages ran again for
the clock ports on M6). That copy's ``flow/trunk_stacks.tcl`` still held an
earlier version of the window procedures, which ``flow/trunk_windows.tcl``
replaces in the session, and ``flow/pdn.tcl`` a comment that 1ac6d35 changed.
It needed three starts:

- The first stopped at the trunk stage on 20 of 1,193 tree pins without
  room. The mover had checked only the centre of each M1 shape, and the
  router's access point lies on a track crossing, often on a pin's arm
  (``clkbuf_leaf_11_clock_htree_b0_16_0_net/A``: access point at
  (17.433, 28.125) um on the lower arm, centre of the upright at 17.415 um).
  The mover now checks every track crossing on the pin.
- The second stopped in the tree stage, where two H-tree buffers
  (``clock_htree_b0_16_1``, ``clock_htree_b1_8_0``) found no such site
  within 16. The reach is now 48 sites.
- The third moved 111 of the 1,023 tree cells, planned a stack at all 1,193
  tree pins, and routed the trunk::

    trunk_stacks: 1193 tree pins, each with a stack to M5 planned
    trunk_stacks: M2 blocked by 11534 strips on 2617 tracks, 977 tracks with windows
    trunk_stacks: M3 blocked by 16652 strips on 11034 tracks, 2748 tracks with windows
    trunk_stacks: M4 blocked by 10742 strips on 2103 tracks, 832 tracks with windows
    trunk_route: 0 unrouted trunk nets, 8 violations in .../5_2_0_trunk_drc.rpt

The trunk route took 61 min at up to 28.8 GB, with 57 passes: 2,167 markers
after the first, 288 after the fifth and 8 from the 29th on. The rule
script on the trunk route's database::

    check_rules: trunk access below M5: 2148 segments, 72.10 um, each on a pin's stack and within its layer's limit
    check_rules: trunk wire below M5 outside the access: 387 segments, 20.90 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28 (complete route)
     - Run 29 (trunk route)
   * - Trunk segments below M5 outside the access
     - 2,063
     - 387
   * - Their length
     - 558.5 um
     - 20.9 um
   * - Access
     - 910 segments, 32.8 um
     - 2,148 segments, 72.1 um
   * - Trunk wire on M2, M3, M4
     - not split
     - 4, 16, 18 um
   * - Router markers on the trunk
     - 0
     - 8

What is left
------------

The eight markers lie at two places. At ``clkbuf_regs_9_/A`` the plan
allowed the minimum spacing to the stack of ``clock_htree_b1_16_4_net``
beside it, where the non-default rule left no room, and the two M4 pieces
touch (a short and three keep-out markers). At (355.571, 68.082) um one M4
piece of ``clknet_1_0__leaf_clock_htree_b1_16_7_net_regs`` ends inside the
keep-out of a strip's end.

The 387 segments outside the access are stacks that the router built
differently from the plan, because the windows leave it room to:

- It can take another access point of the pin. At ``clock_htree_b0_8_0/A``
  the planned access point was at y = 25.965 um, and the router put V1 on
  the next M2 track up and V2 on the neighbouring M3 track, through the
  openings beside the windows, which gave 54 nm on M2, 69 nm on M3 and
  99 nm on M4.
- Pieces reach past their window's grown ends. The router keeps only the
  minimum spacing (18 nm on M2 and M3, 24 nm on M4) to a blockage's end,
  not the end-to-end spacing that the window's end room allows for.

The next version of the windows, not yet built, ends each strip at a window
with a cap three tracks wide. Its corners then lie outside the keep-out
across the track, and its edge is a wide shape's, whose spacing (18 nm on M2
and M3, 72 nm on M4) the router keeps, so the window's end can be set to
that spacing exactly. The neighbouring tracks then need no openings. The
plan must also keep pins of different nets on one M4 track apart by the
non-default rule's spacing, or move one cell.

Review of the stage
-------------------

A reading of the new scripts after run 29's trunk route found, among
others, these faults, mended in 425bb2c:

- The held trunk's paths were laid without the nets' non-default rule
  (double spacing on the clock tree's nets), so the signal route of run 29
  keeps only the default spacing to the held trunk.
- The neighbouring M2 tracks were taken at a fixed pitch, but M2's tracks
  repeat irregularly within each row, so some openings fell between tracks.
- A failed route check would have rerun the whole detailed route, and a
  missing router report would have counted as no violation.
- The route check's second look at each marker in a box of its own could not
  tell a seam marker from a real one, since the checker's workers lie on the
  gcell grid whatever the box. The check now runs twice, the second time on
  the grid shifted by half a worker, and keeps the markers that both report.

Still open from that reading: the stack plan checks stacks of different nets
against each other on M4 and M5 only, the tree-cell move lives in the same
file as the plan, so any change to the plan reruns the tree stage, and the
release check after the signal route compares the trunk's shapes in order.

Not done
--------

- The signal route with the trunk held ran once, as ORFS's ``do-5_2_route``
  in run 29's build (the trunk wiring and repair list finished by hand as
  bc2e811's stage writes them, and the trunk laid without its non-default
  rule, see above). It ended clean and kept every fixed trunk wire::

    [INFO DRT-0199]   Number of violations = 0.
    trunk_release: 169 trunk wires kept as laid, routed again

  Markers per pass were 43,836, 4,442, 2,312, 57, 8, 8 and 0 (run 28: 45,208,
  6,623, 4,566, 212 and 0). It took 94 min at up to 42.0 GB (run 28: 85 min,
  42.8 GB). The rule count, the route check, setup and hold with extraction,
  the repair stage and the clock report were not run on it.
- The route stage's rule check (``flow/route_check.tcl``) and its fault case
  (``make check-route-faults``) were written and not run.
- Release 1.0 (run 28, commit ea07e4d) is unchanged.
