Run 2: whole chip with every unit, ACC_COLUMNS at 16
====================================================

Commit 3a45318. The first run with the real glyph cache. Synthesis counted the chip at three accumulator widths (specification, section Rendering), and 16 columns came nearest the plan's 31,000 cells:

.. list-table::
   :header-rows: 1

   * - ACC_COLUMNS
     - cells
     - registers
   * - 32
     - 54,713
     - 16,554
   * - 24
     - 53,924
     - 16,426
   * - 16
     - 52,769
     - 16,298

The excess over the plan is mostly flip-flops: the blitter's active and shadow string tables (5,168), the palette (960), the pixel FIFO (912) and the cache's tags and queue (1,400). The plan's unit estimates did not count the shadow copies that the commit rule needs.

.. list-table:: Setup after detailed placement, slow corner, ideal clocks
   :header-rows: 1

   * - group
     - run 1
     - run 2
   * - core_clk
     - +0.712
     - +0.705
   * - pix_clk
     - +2.533
     - +2.719
   * - host_clk
     - +7.911
     - +7.534
   * - vid_clk_out
     - −0.025
     - −0.025
   * - crossings (max delay)
     - +2.340
     - +2.273

The worst core path is still an SRAM read (``g_bank[2]`` to its read register), so every logic path has more than 0.7 ns to spare before the tree. The tree will clock the SRAMs about 0.5 ns early, which the plan counts on for this path. Placed utilization is 48.8% of the core left by SRAMs and halos, under the 52% target, because the core was sized with an allowance for the cache before it existed. The outline is set again at RTL freeze.

Unchecked here: hold, routing, clock tree, power.
