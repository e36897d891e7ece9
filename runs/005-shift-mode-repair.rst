Run 5: timing repair in scan shift mode
=======================================

After commit c7f5867. The first routed chip was repaired in functional mode only. Sign-off's timing check (``--only slack,electrical,clocks``) passed functional mode at both corners and failed scan shift at the slow corner::

    fail recovery/shift/slow_1p08V_125C: -0.95549 ns (at least 0), rst_n to u_core.u_output_stage.u_pixel.vid_fill[0]$_DFF_PP0_/RESET_B; 30 of 9141 endpoints miss
    fail setup/shift/slow_1p08V_125C: -0.37613 ns (at least 0), rst_n to u_core.u_output_stage.u_palette.active_enable$_DFFE_PP0P_/D; 3 of 33862 endpoints miss

In shift mode ``test_mode`` hands each reset pad straight to its registers. The shift constraints give ``rst_n`` an input delay of 10 ns against the mean core register arrival, which is 2.4 ns down the core tree, and bound the path at 20 ns, so the pad, the wire across the die and the reset tree behind the test bypass have about 7.6 ns. The tree of the pixel domain's reset was a string of ``sg13g2_buf_1`` cells, eight deep, which functional mode never saw as critical, because there the same tree hangs behind the reset synchronizer and has a whole pixel period. The 30 failing registers are the video output registers at the far south and east edges.

The clock-tree and routing stages now time both modes: functional mode at the slow and fast scenes that the corners define, and scan shift at two scenes of its own (``time_both_modes`` in ``flow/timing.tcl``). Every repair then sees both. With scan shift in the repairs, the flow no longer has to free ``scan_en`` in functional mode to repair hold along the chains.

.. list-table:: Worst slack in shift mode, slow corner, ns
   :header-rows: 1

   * - check
     - functional repair only
     - both modes
   * - recovery (reset pads)
     - −0.955
     - +1.99
   * - setup, bounded paths from the pads
     - −0.376
     - +2.84

The figures after are the router's own, on extracted wires after detailed routing. Sign-off's figures for the new database are in run 6.

The same partial run also failed the electrical check on the 33 output pads, whose Liberty limits (1.2 ns and 2.1 pF at the slow corner) lie below the 5 pF board load. That is a matter of the sign-off configuration, not of the layout, and stays open.
