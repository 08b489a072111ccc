H-tree and clock gates
======================

Runs 11 to 13 replace the stock tree with the planned H-tree and change how
the clock gates are driven. They start from the placed database of run 6.

Structure
---------

``flow/clock_prepare.tcl`` builds the tree before the tree builder runs:

* a feed buffer at the west pin and a root buffer in the channel west of the
  centre SRAM, joined by the feed along the middle of the die,
* one buffer in each band above and below the centre SRAM, then three
  halvings along each band to eight taps per band, 32 buffers in all (BUFx16f
  in the upper levels, BUFx12 below),
* every register and clock-gate clock pin on ``core_clk`` moved to its
  nearest tap, and leaf trees built with ``clock_tree_synthesis -clk_nets``
  on the 16 tap nets and ``csr_clk``.

The 447 clock gates are swapped to ICGx4 in LVT and cloned so that each drives
at most 24 registers within 30 um, which added 1,142 clones. A gate then
drives its registers without a tree below it, so the gated nets are leaf nets
and route as signals. In run 10 the roots of the 450 gated trees were held to
M5 and M6 by the trunk-layer rule and overflowed 1,250 tiles.

Run 11: the structure alone
---------------------------

Global routing of run 11's tree database converged without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          4376112       1056864           24.15%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 779529 um

Hold repair still met 13,168 failing endpoints and stopped at its cap of 8%
of the instances (6,769 buffers) with -49.7 ps left. Two causes were read
from the paths:

* The scan chains, stitched by location before the tree existed, stepped
  between registers of different gates on almost every link, so each link
  saw the skew between two gates. The registers' slow-corner arrivals lie
  between 494 and 541 ps behind gates and between 458 and 539 ps on the free
  leaves (1st to 99th percentile), and the taps' means between 505 and 529 ps.
* The SRAMs, hung on the nearest leaf, were clocked 77 ps after the
  registers that drive their inputs (380 against 303 ps at FF), and their
  inputs need 50 ps of hold.

Run 12 and 13: chains by clock group, SRAMs fed from the taps
------------------------------------------------------------

``clock_prepare.tcl`` now reorders each chain so that registers on one gated
net follow each other, keeping the chain's last register. Each chain runs
through about 250 clock groups. ``clock_repair.tcl`` drives each SRAM's two
clock pins from a BUFx4 of its own beside the pins, fed from the nearest tap,
so the SRAM is clocked about one tree level before its registers.

The failing hold endpoints before repair fell from 13,168 to 5,083 with the
chain order (run 12, stopped once that was read) and to 4,404 with the SRAM
feeds (run 13), and the worst from -82.1 to -57.5 ps. The worst remaining
endpoints are input registers: input ports are timed from the mean register
arrival, with no common path to credit, so a register later than the mean
fails hold by its distance from the mean plus the clock derate:

.. code-block:: text

   0.0  314.9 v input external delay
   0.6  315.5 v scan_in[2] (in)
        368.6 ^ g_slice[0].u_slice/g_move[0].data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       -36.5   slack (VIOLATED)

Run 13 stopped at the same cap with -22.3 ps and -2.76 ns in all. Global
routing converged again without overflow (25.72% usage, 822,644 um), and the
global-route report script then stopped on a command that this OpenROAD
version renamed (``sta::corners`` is now ``sta::scenes``), so no database
was written. Run 14 raises the cap to 20%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 (stock tree)
     - Run 11
     - Run 13
   * - Failing hold endpoints before repair
     - 14,753
     - 13,168
     - 4,404
   * - Worst hold before repair
     - -143.1 ps
     - -82.1 ps
     - -57.5 ps
   * - Worst hold after 6,769 (8%) hold buffers
     - -120.4 ps
     - -49.7 ps
     - -22.3 ps
   * - Worst setup after repair
     - -0.2 ps
     - +0.5 ps
     - -0.1 ps
   * - Global-route overflow
     - 226,781 (run 10, stopped)
     - 0
     - 0

Not measured here: the port-register arrival spread against the 30 ps limit,
and hold after extraction. Both come from sign-off on the routed database.
