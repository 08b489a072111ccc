Hand-off views of run 24
========================

The hand-off views were written with ``make handoff-views HANDOFF_RUN=24
HANDOFF_COMMIT=288217d`` on a copy of run 24's results of the repair stage
(``6_final.odb``, ``.spef``, ``.v`` and ``.gds``, whose database digest is the
one that sign-off of run 24 read) in an empty build folder. No layout stage
ran. The four hand-off checks and their faulty twins were then run on those
views. Writing the three timing views, the abstract and the manifest took
11 minutes on four threads, the timing comparison 10 minutes and every other
check under a minute.

Timing views and on-chip variation
----------------------------------

The views of ``make handoff`` in run 24 left out the block's derates.
``write_timing_model`` sets the derates of the constraints aside while it
builds the model: a view written with the functional derates and one written
after setting them to 1.0 came out the same but for the library name. At FF
the view then put the hold requirement of the input ports in the table below
15.8 to 17.4 ps under the block's own timing, where sign-off's worst hold
slack is 0.6 ps.

Each view session now writes the block's delays to a delay file, scales every
delay by the early and late derates of the functional constraints (5%, and
10% on the SRAM), drops the timing checks so that the library's own stay in
force, reads the file back and then writes the view. Three things in the
round trip had to be handled:

- The reader found no instance whose flat name holds an escaped divider
  (``u_mapper\/g_stage_gate\[2\]...``), which are 96,497 of the 108,137
  instances. The escape is dropped before reading.
- The reader matched none of the conditional arcs and left each at the delay
  of the unconditional line. The hold figure of ``media_rd_tag[0]`` at SS came
  out 3.72 ps short, on an ``OA211x2`` whose unconditional line was 3.7 ps
  slower than its fastest condition. The arcs of each pin pair are now
  merged into one line that spans their least early and greatest late delay,
  which is what the block's timing takes from its parallel arcs.
- The clock-to-output arcs first read 9.7 to 27.9 ps later than the block
  at SS. The delay file held the block's delays into the neighbours' loads of
  the constraints, and the view's constraints set the same loads again, which
  the view adds along its output driver's table. Written without the loads
  and with the loads set at the top, the arcs read 0.5 to 8.1 ps earlier than
  the block, because the driver's table takes the pin's wire as a load at
  the driver and leaves out the wire's own delay into a load at its far end
  (``host_rsp_data[137]`` the most). The views now keep the loads of the
  constraints and their constraints set none, so each arc gives the block's
  own delay, and a load that the top adds to the pin only makes it later.

.. code-block:: text

   handoff: core_clk mean arrival 411.2 ps, reference g_slice[1].u_slice/g_buffer[14].valid[3]$_DFF_P_/CLK at 381.1 to 441.3 ps
   handoff: csr_clk mean arrival 78.0 ps, reference u_csr_cdc/csr_rdata[31]$_SDFF_PN0_/CLK at 72.4 to 84.5 ps
   handoff_derate: early 0.95, late 1.05, by cell {'fakeregfile_64x64': {'early': 0.9, 'late': 1.1}}
   handoff_derate: 796035 delays derated into .../wpq_channel_ss_derated.sdf, 189607 conditional arcs merged
   handoff: wrote wpq_channel_ss.lib at the slow corner

.. list-table::
   :header-rows: 1

   * - Arc (ps, rise / fall)
     - Run 24's ``make handoff``
     - Now
     - Block's own timing
   * - ``host_req_valid`` hold at FF
     - 201.3 / 207.3
     - 218.1 / 224.4
     - 218.1 / 224.4
   * - ``media_cmd_credit`` hold at FF
     - 182.6 / 186.1
     - 198.4 / 202.2
     - 198.4 / 202.2
   * - ``host_rsp_ready`` setup at SS
     - 93.1 / 96.0
     - 135.3 / 139.6
     - 135.3 / 139.6
   * - ``host_req_valid`` setup at SS
     - -248.5 / -240.9
     - -222.4 / -214.2
     - -222.4 / -214.2

Constraints for the views
-------------------------

The port budgets count from a reference register that the functional
constraints pick near the mean clock arrival. Sign-off takes that register's
late arrival for every setup check and its early arrival for every hold
check, at inputs and outputs alike. The output check of ``host_req_ready`` at
SS reads:

.. code-block:: text

   1552.28 ^ g_slice[1].u_slice/g_buffer[14].valid[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -27.00 1525.28   clock uncertainty
     0.00 1525.28   clock reconvergence pessimism
  -450.00 1075.28   output external delay

``wpq_channel_model.sdc`` therefore carries each view's early and late
reference arrival and sets the external delays from them. A first version
that took the early arrival for an output's setup read ``host_req_ready``
74 ps worse than the block. The view sessions read the parasitics before the
constraints, as sign-off does. In the other order the reference register is
chosen on unextracted delays, and a trial session took one whose late
arrival was 470.1 ps instead of 441.3 ps at SS.

With ideal clocks at the top, OpenSTA takes the arrival at a view's clock pin
for that of the block's registers and moves every check of the view by the
view's clock tree path:

.. code-block:: text

   1084.00 ^ u_channel0/core_clk (wpq_channel)
   -310.64  773.36   macro clock tree delay
   -139.55  633.80   library setup time
   ...
   -257.50   slack (VIOLATED)

The views' arcs already count from the pin, so the constraints propagate the
clocks, and the same path then has +53.15 ps.

Abstract
--------

Run 24's abstract from ``write_abstract_lef -bloat_occupied_layers``
obstructed every layer from M1 to M9 whole, so the reserved M7 tracks were
closed and M8 and M9 were blocked. It gave the supplies on M9 only, and its
obstructions stopped 0.136 um short of the east edge. The new check reads, on
that abstract:

.. code-block:: text

   check_handoff_lef: VDD has 27 straps in the database and 18 pin shapes on M9 in the LEF
   check_handoff_lef: the LEF obstructs M8, which is outside M1 to M7
   check_handoff_lef: the LEF obstructs M9, which is outside M1 to M7
   check_handoff_lef: M1 leaves 13.73328 um2 of the block uncovered
   check_handoff_lef: an M7 obstruction at x 0.0 to 397.088 um covers the reserved track at 0.016 um
   check_handoff_lef: 1552 of 1552 reserved M7 tracks obstructed
   check_handoff_lef: FAIL, 1571 differences

The abstract is now written from the routed database and passes:

.. code-block:: text

   check_handoff_lef: 2442 signal pins compared
   check_handoff_lef: VDD has 27 straps in the database and 27 pin shapes on M8 M9 in the LEF
   check_handoff_lef: VSS has 28 straps in the database and 28 pin shapes on M8 M9 in the LEF
   check_handoff_lef: 1552 reserved M7 tracks
   check_handoff_lef: 0 of 1552 reserved M7 tracks obstructed
   check_handoff_lef: PASS

and refuses each faulty copy, a pin moved by one M5 track, an obstruction
over the reserved track at 198.928 um and a VDD strap left out.

Views against the block
-----------------------

``make check-handoff-timing`` compares, at SS, TT and FF, the setup and hold
figures and slacks of 109 inputs (every scalar input and every eighth bit of
each bus, with its first and last) and the clock-to-output delay and setup
slack of all 1,206 outputs, 5,520 arcs at each corner, each side in a
session with one corner loaded. Every arc agrees within 0.14 ps (the rise of
``csr_ack`` at SS), against an allowed 0.2 ps, which covers the rounding of
the delay file and of the reference arrivals:

.. code-block:: text

   compare_handoff_timing: ss: 5520 arcs compared, largest differences clock_to_output +0.14, hold +0.01, hold_slack -0.05, output_setup_slack -0.10, setup +0.01, setup_slack -0.05 ps
   compare_handoff_timing: tt: 5520 arcs compared, largest differences clock_to_output -0.01, hold -0.01, hold_slack +0.03, output_setup_slack +0.05, setup +0.01, setup_slack -0.05 ps
   compare_handoff_timing: ff: 5520 arcs compared, largest differences clock_to_output +0.01, hold -0.01, hold_slack -0.05, output_setup_slack +0.05, setup +0.01, setup_slack -0.05 ps
   compare_handoff_timing: PASS

A view gives one clock-to-output delay for each edge, the latest. The
earliest output change, which the neighbour's hold check needs, is recorded,
not compared. Sign-off checks it against the budget's zero hold requirement.
The table of the recorded arcs is written by
``scripts/compare_handoff_timing.py``.


.. Written by scripts/compare_handoff_timing.py

.. csv-table::
   :header: Corner, Port, Arc, Edge, Block (ps), View (ps), View less block (ps), Allowed (ps)

   SS, ``host_req_valid``, setup, rise, -222.44, -222.44, +0.00, -0.20 to +0.20
   SS, ``host_req_valid``, setup, fall, -214.17, -214.17, +0.00, -0.20 to +0.20
   SS, ``host_req_valid``, hold, rise, 307.68, 307.68, +0.00, -0.20 to +0.20
   SS, ``host_req_valid``, hold, fall, 308.17, 308.17, +0.00, -0.20 to +0.20
   SS, ``host_rsp_ready``, setup, rise, 135.33, 135.33, +0.00, -0.20 to +0.20
   SS, ``host_rsp_ready``, setup, fall, 139.55, 139.55, +0.00, -0.20 to +0.20
   SS, ``host_rsp_ready``, hold, rise, 340.48, 340.48, +0.00, -0.20 to +0.20
   SS, ``host_rsp_ready``, hold, fall, 329.89, 329.89, +0.00, -0.20 to +0.20
   SS, ``host_req_ready``, clock to output, rise, 832.36, 832.36, +0.00, -0.20 to +0.20
   SS, ``host_req_ready``, clock to output, fall, 832.24, 832.24, +0.00, -0.20 to +0.20
   SS, ``host_req_ready``, clock to output early, rise, 613.19, 832.36, +219.17, recorded
   SS, ``host_req_ready``, clock to output early, fall, 617.98, 832.24, +214.26, recorded
   SS, ``media_cmd_credit``, setup, rise, -199.39, -199.39, +0.00, -0.20 to +0.20
   SS, ``media_cmd_credit``, setup, fall, -186.68, -186.68, +0.00, -0.20 to +0.20
   SS, ``media_cmd_credit``, hold, rise, 285.52, 285.52, +0.00, -0.20 to +0.20
   SS, ``media_cmd_credit``, hold, fall, 280.17, 280.17, +0.00, -0.20 to +0.20
   SS, ``media_rd_data[448]``, hold, rise, 272.17, 272.17, +0.00, -0.20 to +0.20
   SS, ``media_rd_data[448]``, hold, fall, 249.69, 249.69, +0.00, -0.20 to +0.20
   SS, ``media_cmd_valid``, clock to output, rise, 775.70, 775.70, +0.00, -0.20 to +0.20
   SS, ``media_cmd_valid``, clock to output, fall, 776.02, 776.02, +0.00, -0.20 to +0.20
   SS, ``media_cmd_valid``, clock to output early, rise, 552.54, 775.70, +223.16, recorded
   SS, ``media_cmd_valid``, clock to output early, fall, 547.91, 776.02, +228.11, recorded
   SS, ``csr_req``, setup, rise, 95.39, 95.39, +0.00, -0.20 to +0.20
   SS, ``csr_req``, setup, fall, 83.48, 83.48, +0.00, -0.20 to +0.20
   SS, ``csr_req``, hold, rise, -1.47, -1.47, +0.00, -0.20 to +0.20
   SS, ``csr_req``, hold, fall, 4.10, 4.10, +0.00, -0.20 to +0.20
   SS, ``csr_ack``, clock to output, rise, 271.12, 271.26, +0.14, -0.20 to +0.20
   SS, ``csr_ack``, clock to output, fall, 267.30, 267.30, +0.00, -0.20 to +0.20
   FF, ``host_req_valid``, setup, rise, -167.14, -167.14, +0.00, -0.20 to +0.20
   FF, ``host_req_valid``, setup, fall, -166.01, -166.01, +0.00, -0.20 to +0.20
   FF, ``host_req_valid``, hold, rise, 218.10, 218.10, +0.00, -0.20 to +0.20
   FF, ``host_req_valid``, hold, fall, 224.40, 224.40, +0.00, -0.20 to +0.20
   FF, ``host_rsp_ready``, setup, rise, 88.79, 88.79, +0.00, -0.20 to +0.20
   FF, ``host_rsp_ready``, setup, fall, 123.92, 123.92, +0.00, -0.20 to +0.20
   FF, ``host_rsp_ready``, hold, rise, 234.92, 234.92, +0.00, -0.20 to +0.20
   FF, ``host_rsp_ready``, hold, fall, 227.83, 227.83, +0.00, -0.20 to +0.20
   FF, ``host_req_ready``, clock to output, rise, 512.75, 512.75, +0.00, -0.20 to +0.20
   FF, ``host_req_ready``, clock to output, fall, 523.34, 523.34, +0.00, -0.20 to +0.20
   FF, ``host_req_ready``, clock to output early, rise, 369.99, 512.75, +142.76, recorded
   FF, ``host_req_ready``, clock to output early, fall, 375.74, 523.34, +147.60, recorded
   FF, ``media_cmd_credit``, setup, rise, -149.18, -149.18, +0.00, -0.20 to +0.20
   FF, ``media_cmd_credit``, setup, fall, -146.24, -146.24, +0.00, -0.20 to +0.20
   FF, ``media_cmd_credit``, hold, rise, 198.45, 198.45, +0.00, -0.20 to +0.20
   FF, ``media_cmd_credit``, hold, fall, 202.21, 202.21, +0.00, -0.20 to +0.20
   FF, ``media_rd_data[448]``, hold, rise, 189.80, 189.80, +0.00, -0.20 to +0.20
   FF, ``media_rd_data[448]``, hold, fall, 189.79, 189.79, +0.00, -0.20 to +0.20
   FF, ``media_cmd_valid``, clock to output, rise, 484.77, 484.77, +0.00, -0.20 to +0.20
   FF, ``media_cmd_valid``, clock to output, fall, 493.12, 493.12, +0.00, -0.20 to +0.20
   FF, ``media_cmd_valid``, clock to output early, rise, 328.20, 484.77, +156.57, recorded
   FF, ``media_cmd_valid``, clock to output early, fall, 333.59, 493.12, +159.53, recorded
   FF, ``csr_req``, setup, rise, 47.44, 47.44, +0.00, -0.20 to +0.20
   FF, ``csr_req``, setup, fall, 43.82, 43.82, +0.00, -0.20 to +0.20
   FF, ``csr_req``, hold, rise, 2.61, 2.61, +0.00, -0.20 to +0.20
   FF, ``csr_req``, hold, fall, 10.24, 10.24, +0.00, -0.20 to +0.20
   FF, ``csr_ack``, clock to output, rise, 147.65, 147.66, +0.01, -0.20 to +0.20
   FF, ``csr_ack``, clock to output, fall, 150.06, 150.06, +0.00, -0.20 to +0.20

The comparison of the SS block with the FF view, as a view written with
several corners loaded would show it, fails on all 5,520 arcs
(``make check-handoff-timing-faults``).

Top-level read trial
--------------------

Four instances read with the abstract and each view, placed at x = 20.736 +
417.792 k um and y = 2.160 um, link with all 9,768 signal pins connected, put
every pin on the top's tracks and every open M7 band on a reserved top-level
track, and time with no unconstrained port. Worst slack of the boundary paths:

.. list-table::
   :header-rows: 1

   * - View
     - Setup
     - Hold
   * - SS
     - +53.15 ps
     - +32.62 ps
   * - TT
     - +164.94 ps
     - +16.80 ps
   * - FF
     - +223.48 ps
     - +3.30 ps

The trial refuses a netlist with ``host_req_valid`` misspelt on one
instance:

.. code-block:: text

   [WARNING STA-0201] .../wpq_top_trial_misspelt.v line 432, instance u_channel2 port host_req_vaild not found.
   top_read: u_channel2 pin host_req_valid is not connected
   top_read: check_setup reports:
   Warning: There is 1 unconstrained endpoint.
     u_channel2/host_req_valid
   top_read: FAIL, 2 findings

Not run or not checked
----------------------

- ``make handoff`` itself was not run, because in a fresh build folder its
  dependence on the final GDS starts the whole layout. Only
  ``make handoff-views``, which it calls, was run.
- The views are those of run 24. The closing run's views replace them, and
  the release follows that run.
- The views model the functional mode only. Scan shift is timed at the top
  from ``wpq_channel_shift.sdc`` with the netlist and parasitics.
- The inputs are sampled, not every bit, because each input's paths are
  searched alone.
- No top-level routing was tried against the abstract, and the GDS was not
  merged into a top.
- ``scripts/signoff_all.sh`` was not run end to end. Each of its new items
  was run alone.
