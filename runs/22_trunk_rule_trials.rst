Clock trunk below M5: the access bound and trunk-first trials
=============================================================

The rule script's trunk count missed zero in release 1.0 (run 28: 464
segments, 296.9 um below M5 outside the pin access). This record gives the
reading of run 28's trunk, the access bound that the script now uses, and
five trials of the trunk route on saved global-route databases. None brings
the count near zero, so the flow is unchanged and the count stays open.

Run 28's trunk
--------------

Run 28's inputs were built again at 8b5002a in an empty build folder with
``make final JOBS=8``. The trunk is run 28's: the old script reads 464
segments and 296.87 um outside the access on it, and the repair stage's
wire edit and swaps repeat exactly (``eco_wire: u_drain/net11810 rewired:
length 211 -> 211, shapes 98 -> 98``, ``eco_apply: 77 swaps read``).
``experiments/trunk_first/trunk_segments.tcl`` listed every trunk segment
below M5 with the nearest tree pin of its net.

Of the 464 counted segments, 369 are at most 0.75 um long and lie beyond
the 0.30 um halo, as in run 26. Most are of two kinds:

- 182 start within 0.1 um of a tree pin of their own net. They are the
  router's pin access, which runs along M2 to M4 in the pin's gcell
  (0.57 um) before it climbs, and so leaves the halo around the cell. The
  old rule took only a segment that lay wholly inside the halo.
- 107 lie more than 0.4 um from any tree pin, 101 of them on M4 (0.6 to
  0.7 um long, one every 5.376 um along the H-tree's rows). They pass the
  supply grid on M4: 63 of the 369 lie under an M5 strap, 94 within 64 nm of
  an M6 strap and 54 within 64 nm of an M6 pad of the via stacks from the
  M5 straps to M8. The kinds overlap.

The remaining 80 lie between 0.1 and 0.4 um from a pin.

The access bound
----------------

The specification now derives what a legal stack from a tree pin on M1 to
M5 contains, from the kit's track grids and via rules (section
"Manufacturability rules"), and the script
reads the same figures from the technology and the block's tracks at run
time::

    check_rules: access piece on M1 at most 37 nm
    check_rules: access piece on M2 at most 46 nm
    check_rules: access piece on M3 at most 55 nm
    check_rules: access piece on M4 at most 84 nm

A segment is access only when it lies in a pin shape, or touches the pin or
the upper end of an access via and is within its layer's limit. On run 28's
trunk the count is now far larger than under the halo::

    check_rules: trunk access below M5: 910 segments, 32.77 um, each on a pin's stack and within its layer's limit
    check_rules: trunk wire below M5 outside the access: 2063 segments, 558.47 um

``make check-rules-faults`` adds a 0.2 um M4 piece beside the feed buffer's
input, which the halo would have passed, and the check must list it.

Trials
------

The trial scripts named below lay in ``experiments/trunk_first/`` at commit
bf68a94, where they ran, and were removed once the trunk stage of record
"Clock trunk on M5 and M6: stack windows and the held trunk" replaced them.
Each trial is ``experiments/trunk_first/trunk_route.tcl`` on a copy of a
global-route database, with eight threads: the flow's M4 tracks and trunk
guides, the guides of every other net cleared so that the router routes the
trunk alone, and the trunk's wiring written out. A trunk-first flow lays
that wiring as fixed wire for the signals' route, which keeps it as it is,
so a trial's count is the count that the complete route would give. Each
trial took 14 to 17 minutes and 26 GB of memory. The count is the rule
script's on the database that the trial wrote. The script runs as an ORFS ``run`` step with the flow's settings
(``RUN_SCRIPT=experiments/trunk_first/trunk_route.tcl``); ``TRUNK_BANDS=1``,
``TRUNK_ROWS=1`` and ``TRUNK_LAYERS=M3-M7`` select the levers of trials C, D
and E. Trial A ran on run 28's global-route database. Trials B to E ran on
one made with ``tree_stacks_clear`` (``experiments/trunk_first/tree_stacks.tcl``)
called in ``flow/clock_repair.tcl`` after a ``detailed_placement``, ahead of
the second reading of the constraints, and the rest of the flow as at
c2bcaac.

.. list-table::
   :header-rows: 1

   * - Trial
     - Lever
     - Segments outside the access
     - Length outside the access
     - Access
   * - Run 28 (complete route)
     - none
     - 2,063
     - 558.5 um
     - 910 segments, 32.8 um
   * - A
     - trunk routed before the signals, run 28's tree
     - 1,840
     - 543.5 um
     - 1,058 segments, 38.7 um
   * - B
     - as A, with the tree cells placed so that each trunk pin has a free M5 track within half the M5 pitch
     - 1,830
     - 570.1 um
     - 1,066 segments, 38.9 um
   * - C
     - as B, with the M6 tracks that the grid's shapes cut blocked for the trunk
     - 1,920
     - 866.9 um
     - 999 segments, 36.0 um
   * - D
     - as C, with each trunk M6 guide in a blocked gcell row copied to the nearest open row and joined on M5
     - 1,831
     - 626.3 um
     - 1,031 segments, 37.6 um
   * - E
     - as D, with M3 to M7 as the routing layers, so that M2 carries vias only
     - no route
     - no route
     - no route

Trial B's tree placement (``experiments/trunk_first/tree_stacks.tcl``, run
after the tree is built) found 55 of the 1,239 trunk pins without a free M5
track within 24 nm, moved 56 of the 1,073 tree cells by at most 16 sites,
and held the tree cells FIRM. Global route was unchanged in effect: +25.0 ps
of setup at SS against +24.1, +14.9 ps of hold at FF against +15.0.

In trial B the pieces over their limit split as follows. Within 0.1 um of a
tree pin lie 229 on M2 (77.7 um), 584 on M3 (145.2 um) and 397 on M4
(188.3 um). Farther away lie 224 on M4 (128.7 um), some of them several
microns long where a trunk run's gcell row lies under the M6 straps and the
router took M4 beside its M6 guide (6.84 um on one net). Trial C made those
runs longer (411 um of M4 in runs over 1 um), since more rows were blocked.
Trial D shortened them again (186.5 um) but not below trial B. In trial E
the router found no path for two trunk nets::

    [ERROR DRT-0255] Maze Route cannot find path of net clknet_3_1_0_clock_htree_b0_16_1_net in worker of routeBox ( 63840 27930 ) ( 67830 31920 ).

Cause
-----

The detailed router climbs from a tree pin to M5 where its cost is lowest,
not at the pin. Its guides work per gcell of 0.57 um, and a pin's gcell must
carry every layer from M1 to M6, or the router reports the net's guides as
unconnected (DRT-0218, run 26). Within that gcell the router runs along M2
to M4 before it climbs, whatever the order of the routes and wherever the
tree cells sit, and it passes the supply grid's M5 straps and M6 shapes on
M4. The bound that the kit's geometry sets (84 nm on M4) lies far inside a
gcell, so no guide or order can hold the router to it, and a bottom routing
layer above M2 leaves pins with no path.

The next lever is an own stack at each tree pin: V1 to V4 with the M3 and
M4 pieces of the bound, to a free M5 track. A probe on a small stock design
showed that the installed router does not join such stacks on M5 and M6.
Laid as routed wire of the net, the stacks were kept, but the router left a
net that already carries wiring out of its first passes and never completed
it (``[ERROR DRT-0206] checkConnectivity error``). Laid as special wire of the
regular net, they were ignored, and the router accessed the M1 pins itself
(177 nm of M4 at one pin). The trunk's M5 and M6 wiring between the stacks
would then have to be drawn by script as well. That is not built.

Not done
--------

- No signal route was run with the trunk held. Laying the trunk's wiring as
  fixed wire ahead of the signals' route was shown on a small stock design
  only, with scripts outside the project: every trunk shape was kept, every
  net routed, and the router ended with no violation.
  ``experiments/trunk_first/trunk_hold.tcl`` was written for the block by the
  same method and did not run here. Since the trunk pass did not lower the
  count, the 80-minute signal route was not spent on it.
- Trial A and trial B differ in the tree only, and trial A against run 28
  gives the effect of the route order alone: 223 fewer segments and 15.0 um
  (2.7%) less.
- No clock report was made. The flow's tree is run 28's, whose insertion the
  integration notes give; trial B's moved tree was not routed.
- The flow, the layout and every other figure of release 1.0 are unchanged.
  ``make signoff`` now fails the rules item on the count under the bound.
- Setup, hold and timing were not read on the trials, which route the trunk
  alone.
