Run 1: first placement on the designed floorplan
================================================

Commit 309eb61. The flow ran from synthesis through the floorplan, scan flop swap, grid, global placement, scan stitching and detailed placement, with the glyph cache not yet written and a stub of its ports in its place (a build-folder file only).

Synthesis gave 47,848 cells with 15,158 registers, against the plan's 31,000. The 52% utilization rule then needs a core of 2,220 um and a die of 2,980 um, not the plan's 1.95 mm and 2.7 mm. The derivation is in ``flow/floorplan.tcl``.

.. list-table:: Setup after detailed placement, slow corner, ideal clocks
   :header-rows: 1

   * - group
     - WNS, ns
     - worst path
   * - core_clk
     - +0.712
     - SRAM ``g_bank[1]`` read data to its pin-edge register
   * - pix_clk
     - +2.533
     - ``vid_fld`` pad to its input register
   * - host_clk
     - +7.911
     - ``host_ready`` register to its pad
   * - vid_clk_out
     - −0.025
     - ``vid_fill[9]`` register to its pad

The vid_clk_out miss is a figure of ideal clocks. Before the clock tree the forwarded clock has no delay through its mux and pad, about 3.6 ns, so the data looks late. The tree's early tap (DR-2) is built with the clock tree (run 3). One round of setup repair in the detailed placement stage moved core_clk from −0.57 ns to −0.31 ns on an earlier snapshot of the RTL, and the later RTL placed at +0.712 ns.

Unchecked here: hold (needs the tree), routing, IR drop.
