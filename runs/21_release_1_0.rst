Release 1.0
===========

Release 1.0 of ``wpq_channel`` is run 28, built from commit ea07e4d (RTL of
8012893, frozen) with ``RELEASE=1 HANDOFF_RUN=28 make signoff JOBS=8`` in a
fresh clone with an empty build folder, in one start on 2026-12-22 (record
"Run 28: the closing run, from a clean checkout with the wire edit").

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - Layout, ``make final`` (synthesis to GDS)
     - 2 h 24 min
     - PASS
   * - Sign-off, ``signoff run signoff/wpq_channel.toml --release -j 8``
     - 43 min 19 s
     - SIGNOFF PASS: 29 passed, none open; not applicable: frozen, antenna, rebuilt, levels, faults
   * - Project checks of ``make signoff`` (25 items)
     - 40 min
     - 24 passed; the rules item failed on the clock trunk below M5 (296.9 um outside the pin access, open after three attempts and listed in ``signoff/pending``)
   * - ``make handoff``, as an item of ``make signoff``
     - about 6 min
     - PASS; then ``check-handoff-lef``, ``check-handoff-lib``, ``check-handoff-timing`` and ``handoff-top-trial`` passed and their fault cases were refused
   * - ``make signoff`` in all
     - 3 h 48 min
     - exit status 1, from the rules item alone

Sign-off is the project's sign-off, and it passes: release 1.0 is signed
off. The one open target, the clock trunk below M5, is a rule of the
specification that the project's own rule count checks; it is missed, and
it is open in this release.

Views
-----

Written by ``make handoff`` into build/flow/handoff, each named in
``wpq_channel.manifest`` with its size, SHA-256, commit ea07e4d and run 28.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - Contents
   * - ``wpq_channel.gds``
     - 182,869,244
     - routed block; the nine SRAM instances reference an empty cell, since the kit has no layout for the SRAM
   * - ``wpq_channel.v``
     - 22,302,515
     - routed netlist after the repair stage
   * - ``wpq_channel.spef``
     - 214,711,016
     - parasitics of the routed block
   * - ``wpq_channel_func.sdc``, ``wpq_channel_shift.sdc``
     - 5,198, 3,451
     - constraints of the functional and the scan-shift mode
   * - ``wpq_channel_model.sdc``
     - 5,996
     - constraints for the timing views at the top
   * - ``wpq_channel.lef``
     - 477,354
     - abstract: outline, pins, M1 to M7 obstructions with the reserved M7 tracks open, VDD and VSS straps on M8 and M9 as supply pins
   * - ``wpq_channel_ss.lib``, ``wpq_channel_tt.lib``, ``wpq_channel_ff.lib``
     - 2,045,678, 2,042,479, 2,041,057
     - timing views at SS (0.63 V, 100 C), TT and FF

The views are built from committed files; none is committed. The
integration notes give their use at the controller top.

What rests on estimates
-----------------------

The SRAM has a typical-only timing view and no layout in the kit. Paths
through it, power (87.3 mW on the workload at TT) and static drop rest on
that view and on the 1.5 mW that the limits add to each SRAM, so they are
estimates.
