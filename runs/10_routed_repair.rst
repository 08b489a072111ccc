Repair on the routed database
=============================

Run 17 rebuilt run 16 from the committed files of 0d9f10d in an empty build
folder on a new machine, to give the routed database a repair stage of its
own. It then served to try that stage, to measure the port-register clock
spread on extracted wires and to take apart the clock-trunk count.

Rebuild
-------

Synthesis, placement, the tree, global route and detailed route repeated
run 16. Global route gave the same figures as run 16, so the grid-origin hook
that run 16 used at that stage changed nothing:

.. code-block:: text

   route_report: worst setup slack at slow -12.2 ps, endpoint u_tag_cam/g_entry[1].u_gate/u_icg/ENA
   route_report: worst hold slack at fast 13.4 ps, endpoint u_mapper/stage1_info[15]$_DFF_P_/D
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:31:13[h:]min:sec. CPU time: user 38895.05 sys 1399.18 (736%). Peak memory: 34209604KB.

The repair stage extracts the routed database with the platform's rules and
reads the result into both corners. Before any change it read exactly what
sign-off read on run 16, so its extraction can be trusted for repair:

.. code-block:: text

   eco: before repair
   worst slack max -44.6
   worst slack min 3.7
   tns max -847.1

First attempt: new cells and an incremental route
-------------------------------------------------

The first version repaired slew, setup and hold with new and resized cells
(325 cells, 673 nets), placed only those, dropped the wires of the nets they
touch and ran the detailed router again. The router did not keep the other
wires. Its first pass reported 1,271,549 violations at 30% with 39 GB in use,
so it was stopped. A repair that needs new wires is therefore made before
routing: the delay cells of the port registers after the tree
(``flow/port_clock.tcl``) and slew repair 20% inside the limit
(``SLEW_MARGIN``).

Second attempt: threshold-voltage swaps
---------------------------------------

An LVT cell and its SLVT twin have the same outline and pins, so a swap
needs no routing. ``flow/eco.tcl`` now repairs setup with swaps alone, checks
that every swapped cell kept its outline and pins, and swaps the drivers of
nets over the slew limit. The resizer's database callback into the global
router crashed the session (signal 11 in ``GlobalRouter::addDirtyNet``)
until incremental global routing was opened around the swaps.

.. code-block:: text

   [INFO RSZ-0051] Resized 56 instances: 0 up, 0 up match, 0 down, 56 VT
   eco: after repair
   worst slack max 10.2
   worst slack min 3.7

Sign-off on that database (``--only slack,clocks,electrical``) passed setup
in every mode and corner, and found one hold miss in both modes, 0.5 ps at
TT and 2.4 ps at FF, on a direct scan path whose launching flop had been
swapped to SLVT:

.. code-block:: text

   fail hold/func/FF: -0.0024 ns (at least 0), u_tag_cam/g_entry[31].line[28]$_DFF_P_/QN to u_tag_cam/g_entry[35].line[27]$_DFF_P_/SI

Flops and clock gates are now kept out of the swaps. The repair stage then
swapped 76 cells for +10.1 ps at SS, with hold unchanged at +3.7 ps at FF.
Slew fell from 62 to
49 pins at SS. The rest sit on a few buffered nets in slice 5 whose drivers
were swapped already, and need larger drivers, so they wait for the repair
before routing.

.. list-table::
   :header-rows: 1

   * - Figure (run 17)
     - Routed
     - After the swaps
   * - Worst setup slack at SS, func
     - -44.6 ps (71 endpoints)
     - +10.2 ps with 56 swaps, met in sign-off; +10.1 ps with 76 swaps and
       flops held (repair stage)
   * - Worst hold slack at FF
     - +3.7 ps
     - -2.4 ps in sign-off with a flop swapped; +3.7 ps with flops held
       (repair stage)
   * - Pins over the slew limit at SS
     - 62
     - 49

Port-register clock spread
--------------------------

The 2,343 registers on port paths of ``core_clk`` (found by walking the
ports' cones to the first sequential cell) spread as follows. The spread on
extracted wires follows the estimate after the tree closely, so delay cells
placed after the tree carry through routing.

.. list-table::
   :header-rows: 1

   * - Run 17
     - Mean arrival
     - Earliest (ahead of the mean)
     - Latest (behind the mean)
   * - After the tree, estimated
     - 524.3 ps
     - 450.4 ps (73.9)
     - 543.0 ps (18.7)
   * - Routed, extracted
     - 430.6 ps
     - 349.3 ps (81.3)
     - 485.0 ps (54.4)
   * - After the tree, 116 delay cells
     - 525.5 ps
     - 494.4 ps (31.1)
     - 543.0 ps (17.5)

Clock trunk below M5
--------------------

Of the 2,313 trunk segments below M5 (654.2 um), 1,584 are shorter than
200 nm, jogs of the via stacks at the buffer pins. About 95 segments from
1 um to 30 um, almost all on M4, run from a buffer pin along M4. The global
router gave these nets M4 guides well beyond their pin cells (23 M4 guides
for the 13 pins of ``clknet_2_1__leaf_clock_htree_b1_16_2_net``, and 10 for
the three pins of ``clock_htree_band1_net``), so the M5 to M6 range set for
trunk nets does not reach the guides near the pins. The longest, 29.7 um on
``clock_htree_band1_net``, lies 8.2 um from any pin of its net. This is not
fixed.

Later finding: wires lost in this repair
----------------------------------------

The repair stage of this record destroyed the detailed wires of every net
on a swapped cell when it closed incremental global routing. Run 17's
repaired database has 201 multi-pin signal nets without wire, so the
sign-off of setup above timed those nets without parasitics and does not
stand. Sign-off's LVS found the same fault on run 20 (103 nets open); the
fix, and the sign-off of the repaired frozen RTL, are in
runs/12_clean_rebuild.rst.
