First global route
==================

Run 10 routes the clock-tree database of run 9 globally, with repair at global
route switched off (``SKIP_INCREMENTAL_REPAIR``). It did not converge and was
stopped in the overflow iterations, so no global-route database, timing or
final overflow figure exists.

The congestion report written after the fifth overflow iteration lists 1,260
congested tiles with a total overflow of 226,781. Of these, 1,250 are
horizontal tiles whose only sources are clock nets, mostly the root nets of
the trees behind clock gates (``clknet_0_*``):

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:clknet_0_u_mapper\/g_region\[10\].start_clk
       comment: capacity:12 usage:200 overflow:188
   violation type: Horizontal congestion
       srcs: net:clknet_0_u_tag_cam\/g_entry\[34\].entry_clk net:clknet_0_u_tag_cam\/g_entry\[2\].entry_clk ...
       comment: capacity:24 usage:206 overflow:187

``flow/rules.tcl`` gives the router ``set_routing_layers -clock M5-M6``,
which applies to every clock net that drives no register. Of the 3,300 clock
nets that the router found, these include the root net of each of the about
450 trees that the tree builder made, and M6 is then their only horizontal
layer. The usage of 200 or more on a tile that holds one or two such nets points to a
blocked layer, not to a shortage of tracks, and has not been traced further.
The other ten tiles carry signal nets of ``u_tag_cam``.

The fix is for the next run. The rule is meant for the trunk above the last
buffer level, so the M5 and M6 range should hold only for the nets of the
planned H-tree from ``core_clk`` to the 16 taps, while the root nets of the
gated trees route as signals. The manufacturability rule check counts the
trunk the same way (clock nets reached from a clock pin through tree buffers
only), which with the stock tree gives 104 nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (global placement estimate)
     - Run 10 (global route, stopped)
   * - Overflow
     - 24.9, 597 tiles
     - 226,781 after five iterations, 1,260 tiles
   * - Timing at global route
     - not run
     - not reached
