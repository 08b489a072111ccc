Run 24: clock insertion and skew
================================

``core_clk`` enters at the middle of the west edge, runs on M6 to the root
buffer at the die centre and feeds the H-tree to 16 taps. Below each tap the
tree builder's leaf tree drives the cloned ``ICGx4`` gates and the ungated
registers, and each SRAM has a buffer of its own (``clock_sram_*``) fed from
the nearest tap. ``csr_clk`` has a small tree at the west end. Port budgets
count from the mean clock arrival, so the 5% derate applies to the whole
insertion on every port path, about 21 ps at SS.

``make clock-report`` measures the insertion on the routed database. You can
point it at another build's database with ``CLOCK_REPORT_ODB``. Run 24's
figures below come from its routed database
(``flow/results/asap7/wpq_channel/eco/6_final.odb`` in run 24's build folder)
and the SPEF that its final stage extracted (``6_final.spef``), which is read
at every corner, as sign-off reads it. Each corner is timed in a session of
its own with only that corner's Liberty and the SRAM's typical view, the
functional constraints and propagated clocks. The arrival at a sink is taken
midway between its early and late derated arrivals, the same convention
as the constraints' mean arrival. The three sessions took 7 min 40 s on four
threads.

Insertion and skew
------------------

Arrivals are in ps. The sinks are every register clock pin and both clock
pins of each SRAM (the SRAM's view marks only ``rclk`` as a register clock,
so ``wclk`` is taken from the clock network). Port registers are the
registers on a path from an input or to an output that is timed against
their own clock, without the register-port crossings and reset inputs under
``set_max_delay -ignore_clock_latency``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Count
     - Min
     - Mean
     - Max
     - Skew
   * - ``core_clk``
     - SS
     - all
     - 24,181
     - 340.4
     - 421.0
     - 464.2
     - 123.8
   * - ``core_clk``
     - SS
     - SRAM clock pins
     - 18
     - 385.4
     - 391.2
     - 397.3
     - 11.9
   * - ``core_clk``
     - SS
     - port registers
     - 2,369
     - 341.7
     - 420.7
     - 462.9
     - 121.2
   * - ``core_clk``
     - TT
     - all
     - 24,181
     - 267.7
     - 326.2
     - 360.8
     - 93.1
   * - ``core_clk``
     - TT
     - SRAM clock pins
     - 18
     - 298.0
     - 303.2
     - 308.1
     - 10.0
   * - ``core_clk``
     - TT
     - port registers
     - 2,369
     - 268.4
     - 326.0
     - 359.5
     - 91.2
   * - ``core_clk``
     - FF
     - all
     - 24,181
     - 225.9
     - 272.0
     - 301.1
     - 75.2
   * - ``core_clk``
     - FF
     - SRAM clock pins
     - 18
     - 248.0
     - 252.7
     - 256.8
     - 8.8
   * - ``core_clk``
     - FF
     - port registers
     - 2,369
     - 226.2
     - 271.9
     - 299.9
     - 73.7
   * - ``csr_clk``
     - SS
     - all
     - 39
     - 84.1
     - 93.5
     - 97.4
     - 13.3
   * - ``csr_clk``
     - SS
     - port registers
     - 37
     - 84.1
     - 94.0
     - 97.4
     - 13.3
   * - ``csr_clk``
     - TT
     - all
     - 39
     - 60.8
     - 67.5
     - 70.6
     - 9.8
   * - ``csr_clk``
     - TT
     - port registers
     - 37
     - 60.8
     - 67.8
     - 70.6
     - 9.8
   * - ``csr_clk``
     - FF
     - all
     - 39
     - 47.8
     - 53.1
     - 55.9
     - 8.0
   * - ``csr_clk``
     - FF
     - port registers
     - 37
     - 47.8
     - 53.4
     - 55.9
     - 8.0

``csr_clk`` reaches no SRAM. The earliest ``core_clk`` port register at
every corner is ``core_reset_delay[0]``, the register of the open reset row
in ``signoff/pending``, 79 ps ahead of the mean at SS. The means and the port-register counts agree, to 0.1 ps, with the
arrival figures and counts of run 24's sign-off report.

Where the insertion comes from
------------------------------

``experiments/clock_stages.tcl`` printed one register's clock path stage by
stage and split the arrival of every ``core_clk`` flop at its H-tree tap and
its clock gate. It ran at commit e13dc0b through the flow's ``run`` target,
with ``WPQ_CLOCK_REGISTER`` naming the register, and was removed later. On
run 24 at SS it gave, for the port register that
``host_req_data[300]`` lands in (``g_slice[4].u_slice/request_data[44]``,
20 ps after the mean):

.. code-block:: text

   clock_stages: clock_htree_feed/A                                           BUFx16f_ASAP7_75t_L      4.8
   clock_stages: clock_htree_feed/Y                                           BUFx16f_ASAP7_75t_L     29.1
   clock_stages: clock_htree_root/A                                           BUFx16f_ASAP7_75t_L     77.3
   clock_stages: clock_htree_root/Y                                           BUFx16f_ASAP7_75t_L    120.2
   ...
   clock_stages: clock_htree_b1_16_4/Y                                        BUFx12_ASAP7_75t_L     289.7
   clock_stages: clkbuf_0_clock_htree_b1_16_4_net/A                           BUFx8_ASAP7_75t_L      289.9
   ...
   clock_stages: clkbuf_leaf_44_clock_htree_b1_16_4_net/Y                     BUFx8_ASAP7_75t_L      403.6
   clock_stages: g_slice[4].u_slice/u_request_gate/u_icg_clone2/CLK           ICGx4_ASAP7_75t_L      403.9
   clock_stages: g_slice[4].u_slice/u_request_gate/u_icg_clone2/GCLK          ICGx4_ASAP7_75t_L      439.7
   clock_stages: g_slice[4].u_slice/request_data[44]$_SDFF_PN0_/CLK           SDFHx1_ASAP7_75t_L     440.8

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Cells
     - Delay (ps)
     - Share
   * - Pin to the root buffer
     - ``clock_htree_feed`` (BUFx16f) and the M6 run to the die centre
     - 77.3
     - 18%
   * - Rest of the H-tree to the tap
     - root, band and three halvings (BUFx16f, BUFx16f, BUFx16f, BUFx12, BUFx12)
     - 212.4
     - 48%
   * - Leaf tree below the tap
     - three BUFx8 of the tree builder
     - 114.2
     - 26%
   * - Clock gate and its net
     - ``u_request_gate/u_icg_clone2`` (ICGx4)
     - 36.9
     - 8%
   * - Total
     -
     - 440.8
     -

Two thirds of this register's insertion is the H-tree. Its six buffers take
198 ps and its wires 91 ps, and the largest single wire is the unbuffered
run from the feed buffer at the west pin to the root at the centre, 48 ps,
which reaches the root with 156 ps of slew (``report_checks -from
host_req_data[300] -format full_clock_expanded``, late clock path):

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1   34.3   17.3   25.9   31.5 ^ clock_htree_feed/Y (BUFx16f_ASAP7_75t_L)
                  156.5   51.2   82.7 ^ clock_htree_root/A (BUFx16f_ASAP7_75t_L)

The same split holds over the whole tree:

.. code-block:: text

   clock_stages: all flops 24163, mean arrival 421.0, at the tap 276.6, tap to gate or flop 112.5, gated 21327, gate 36.1
   clock_stages: port flops 2369, mean arrival 420.7, at the tap 276.1, tap to gate or flop 109.5, gated 2232, gate 37.2

The H-tree gives 276 ps of the 421 ps mean, the leaf trees about 110 ps
(three cells below the tap for three quarters of the flops, two to six
for the rest), and the gate 36 ps on the 88% of flops that are gated. The
SRAMs arrive 30 ps ahead of the mean, as planned for their input hold, each
through a buffer of its own from the tap. In slice 4 that buffer
(``clock_sram_4``, a BUFx4) takes 88.7 ps, from 291.2 ps at its input to
379.9 ps at its output.

To shorten the tree, a later run must take time out of the H-tree or the
leaf levels, since every gated register sits one gate below a leaf. Each
20 ps removed from the mean insertion gives back 1 ps of derate on every
port path. The feed run and the six H-tree levels are where most of the
time is spent, and this run does not try a shorter tree.

Not run
-------

Only run 24's database was measured, in the functional mode. ``make
signoff`` now runs ``make clock-report`` after the rule counts, but no full
run has done so yet. The stage split was read at SS only.
``make clock-report-faults`` cuts ``core_clk`` from its tree in a copy of
run 24's database, and the report refused it (``clock_report: FAIL,
core_clk reaches no register clock pin``). A missing SPEF stopped it before
loading.
