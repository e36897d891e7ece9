Run 3: clock trees with early SRAM and forwarded-clock taps
============================================================

After commit c7f5867, on the placed design of run 2. The tree builder runs with clusters of 8 and a skew bound of 0.2 ns. Two taps are then made by hand, and timing is repaired at the slow and fast corners (``flow/clock_tree.tcl``).

The first tree took every clock pin as a leaf. The SRAM clock pins came out balanced with the registers (2.32 to 2.39 ns late against 2.35 to 2.50 ns), and the mux before ``vid_clk_out`` sat at leaf depth too, so hold at the video pins failed by 0.35 ns at the slow corner. The SRAM read data takes about 6.9 ns of the 8.33 ns period (specification, section Memories), so the SRAMs need their clock about 0.5 ns early, and ``vid_clk_out`` must come from a tap about 2 ns ahead of the output registers (section Floorplan and clocking).

We took the SRAM pins and the forwarded clock's mux off the clock nets while the trees are built. For the pixel tree, the mux goes back on the root net behind the ``pix_clk`` pad, and delay cells at the root push the whole tree down until the video output registers sit 2 ns after the tap. One ``sg13g2_dlygate4sd3_1`` and two ``sg13g2_buf_2`` did it.

The SRAM taps took two tries. Hanging each SRAM pin straight onto a tree net about 0.5 ns ahead of the leaves gave leads of 0.28 to 0.48 ns, but the long wires loaded the tree and its register skew rose from 0.14 to 0.87 ns. Worse, the search also took nets behind clock gates, which would have clocked three SRAMs only when some unrelated group was enabled. Each SRAM now gets a buffer of its own beside the driver of the chosen net, and only nets ahead of every clock gate are candidates. Up to three nets are tried for each SRAM and the one nearest to 0.5 ns is kept.

.. list-table:: Slow corner, placement parasitics
   :header-rows: 1

   * - figure
     - first tree
     - pins on the tree nets
     - buffered taps
   * - SRAM lead over the mean register, ns
     - about 0.1
     - 0.28 to 0.48
     - 0.48 to 0.55
   * - core register skew, ns
     - 0.14
     - 0.87
     - 0.145
   * - ``vid_clk_out`` tap lead over the output registers, ns
     - 0
     - 2.03
     - 2.04
   * - hold at the video pins, ns
     - −0.35
     - +1.60
     - +1.62

Some lines of ``cts.log``::

    SRAM tap: u_core.g_bank\[2\].u_bank.u_sram.u_macro from clknet_leaf_4__000818_, lead 0.493 ns
    clock slow  core_clk  registers 15886  latency 2.271 to 2.417 ns, mean 2.363 ns, skew 0.145 ns
    clock slow  pix_clk   insertion from the pad, late: 2.349 ns
    clock slow  vid_clk_out tap 0.172 ns, video output registers 2.201 to 2.231 ns, lead 2.041 ns
    clock fast  vid_clk_out tap 0.076 ns, video output registers 1.007 to 1.041 ns, lead 0.950 ns
    slack fast  hold  vid_clk_out    WNS    0.517 ns  TNS      0.000 ns  endpoints 30

With the taps in place, setup and hold repair (hold margin 0.1 ns) left every group positive at both corners: core setup +1.05 ns at the slow corner, core hold +0.10 ns at the fast one. Hold repair added 2,113 buffers. The fast-corner lead of the forwarded clock is 0.95 ns, and hold at the video pins is then +0.52 ns there, in line with the estimate of about +0.4 ns in the design review (DR-2).

Unchecked here: routed parasitics, scan shift mode (see run 5).
