Run 16: release 1.2
===================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit d317150, with an empty build folder. The clone synthesized the released RTL (``release/1.1/rtl.f``) and rebuilt release 1.0's final layout and release 1.1's library ECO, synthesized today's RTL with revision 0.1.4, and ran the functional ECO on release 1.1's layout: the patch pass, OpenROAD's extraction of the patched layout, the repair pass, the extraction and one-corner timing of the result, the comparison of the unchanged netlist, and the GDS. Then, for the platform's cell Liberty (revision 0.1.3) and the kit's (0.1.4) in turn, it ran the whole sign-off at the release bars, the cold-cache line's power and drop, the project's own scripts and the path group report, and last the hand-off views under revision 0.1.4 with their read-back. The whole command took 115 minutes. ``make eco-correlation`` and ``make eco-unchanged-fault`` ran in the same clone afterwards. The path group reports of both revisions are ``016-path-groups-kit.rst`` and ``016-path-groups-platform.rst``.

Verdicts::

    SIGNOFF PASS okenite-platform: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS okenite-kit: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed (both runs)
    own scripts, 0.1.3: 8 passed, 0 failed
    own scripts, 0.1.4: 8 passed, 0 failed
    path_groups: wrote build/reports/platform/path_groups.rst: 18 groups, 24 exceptions, 20,232 excepted endpoints
    path_groups: wrote build/reports/kit/path_groups.rst: 18 groups, 24 exceptions, 20,232 excepted endpoints
    readback: PASS, 5 of 5 read-backs agree (views under revision 0.1.4)

The lock check had nothing to compare in the clone, which holds the project alone; it passes in the project's own checkout. The configuration lists no fault and no rebuilt view of its own.

The bench
---------

The starved-line fix is the RTL change of commit 2c1b0ad (README, section RTL freeze). The bench's ``underrun`` run, kept out of the sign-off runs until then, is one of them now. Sign-off ran the nine runs on the RTL, on the synthesized netlist and on the ECO's netlist from three random starts and from all ones, and every run passed. Its coverage of the RTL is 99.7% of lines (1,524 of 1,528) and 99.3% of branches (561 of 565). The new branch left uncovered holds ``owed_first`` at 3 (``rtl/output_pixel.sv`` line 133). The mutants are caught as before, 30 of 30 and 19 of 20 in control logic, and the survivor is still mutant 107 of the outline store. All runs took 29.0 s of simulation in the run under revision 0.1.3 and 26.6 s in the one under 0.1.4, under the 40 s allowed. Built as sign-off builds the bench, but with the released ``output_pixel.sv``, the run fails where it should::

    BENCH FAIL field 2 line 2 pixel 5 : key 115 fill 55200, expected key 199 fill 55200 (at 237187.0 ns)

Rebuild of releases 1.0 and 1.1
-------------------------------

Synthesis from ``release/1.1/rtl.f`` gives the released netlist, and every stage up to release 1.1's layout is as released, so the clean rebuild gives both released layouts exactly.

.. list-table:: Checksums (sha256) of the clean rebuild
   :header-rows: 1

   * - file
     - run 16
     - against
   * - ``build/flow/synth/okenite.v``
     - 50aff09f594bcd0ae3f7ba9d2607d73552a4fef164e6d93c4cf7be226e92b91c
     - the same as synthesis of the released tree
   * - ``build/flow/final.def``
     - 92552b99b50e1efb10bc867e4be51cb402e75ddb8cdf15239f176295a88d2e24
     - run 15 and run 13
   * - ``build/flow/final.v``
     - b015ef6b85da89974fa44b224a331dfe0bb79ae62d9c356a56f86634fd512d12
     - run 15
   * - ``build/flow/eco_library.def`` (release 1.1)
     - 3e0f64f5fdc81ae730ad9e2dfd0b6e49c63f750523272e537cb74f051670adaf
     - run 15
   * - ``build/flow/eco_library.v`` (release 1.1's netlist)
     - 4f087e2a6e42f07baa5867536a866fb9ee4d869a47ee02c10bde74add3a79d1b
     - run 15
   * - ``build/flow/eco_function.def`` (release 1.2)
     - eea2250f34ecee8a9cabf3fcdfe03c1a47fac5d74bdfb8fafe865fee2fadce89
     - the same in a second build from commit 1302d21
   * - ``build/flow/eco_function.v`` (release 1.2's netlist)
     - a8d89a78c99010c0bc1e20c26999441889b7e3ac7c71ed457b52b85c03c4dd96
     - the same in a second build from commit 1302d21

The functional ECO
------------------

The patch compares release 1.1's netlist with today's synthesis by simulation from the same random values on every register, macro and pad output and input port, with ``scan_en`` held at 0::

    eco_function_patch: 13 endpoints changed: group_ok/D in_line/D need_line0/D u_group_gate/GATE underrun_toggle/D
        rd_binary[0..3]/D rd_gray[0..3]/D (pixel FIFO)
    eco_function_patch: 2 registers added: owed_first[0] owed_first[1]
    eco_function_patch: 44 cells copied from the new synthesis, 19 layout nets reused
    eco_function patch pass: 47 cells added (44 gates, 2 registers, 1 fanout buffer), 28 removed, 604 nets rerouted
    eco_function spares: 133 groups, 1729 cells, 29199.1 um2, farthest register 150.1 um from a group
    eco_function changes: 48 cells added (47 of the patch, 1 by repair), 28 removed (0 of them antenna diodes),
        0 released cells resized, 0 moved, 3035 fillers removed under new cells and 1250 placed in the gaps, 606 nets rerouted

The new registers take leaf 18 of the pixel clock tree and the reset and scan enable nets of ``phase[0]`` and ``phase[1]``, 36 and 53 um away, and follow ``phase[0]`` in the pixel chain, which has 246 registers now. One released net (``_005510_``) would have had 10 loads, so a buffer takes the five new ones. The repair pass, on OpenROAD's extraction of the patched layout, found no setup miss and one endpoint 0.6 ps under the 20 ps hold margin (``word_ahead[18]`` of a blitter lane, scan input, at 0.0199 ns), and added one hold buffer.

In the first trial of the stage, the new registers joined the tree of ``de_in``, 170 um from their logic, and then two leaf nets of the nearest register, which took them over the fanout limit (sign-off's electrical check failed on the reset buffer ``rebuffer5879`` with 10 loads and on leaf 21 of the pixel clock with 9). On estimated wires for the nets that the new pins joined, the repair also read removal at -0.179 ns on a new reset pin, which the extracted wires showed to be +0.0205 ns, so the repair now works on extracted parasitics in a pass of its own.

.. list-table:: The ECO stage's worst slacks before -> after, in its one-corner sessions (``build/flow/eco_function/figures.rst``)
   :header-rows: 1

   * - cells
     - mode, corner
     - setup, ns
     - hold, ns
     - output setup, ns
     - output hold, ns
   * - 0.1.4
     - func, slow
     - +0.6779 -> +0.6713
     - +0.1247 -> +0.1229
     - +1.3487 -> +1.3528
     - +1.4373 -> +1.4405
   * - 0.1.4
     - func, fast
     - +2.9763 -> +2.9738
     - +0.0205 -> +0.0205
     - +3.0962 -> +3.0976
     - +0.3510 -> +0.3524
   * - 0.1.4
     - shift, slow
     - +3.3885 -> +3.3476
     - +0.1248 -> +0.1230
     - +19.0761 -> +19.0755
     - +4.5972 -> +4.5973
   * - 0.1.4
     - shift, fast
     - +7.3900 -> +7.3889
     - +0.0205 -> +0.0205
     - +24.9171 -> +24.9169
     - +1.6843 -> +1.6844
   * - 0.1.3
     - func, slow
     - +1.0756 -> +1.0692
     - +0.2315 -> +0.2298
     - +1.3928 -> +1.3969
     - +1.4690 -> +1.4720
   * - 0.1.3
     - func, fast
     - +2.9918 -> +2.9892
     - +0.0779 -> +0.0779
     - +3.1242 -> +3.1255
     - +0.3648 -> +0.3661
   * - 0.1.3
     - shift, slow
     - +3.4193 -> +3.3784
     - +0.2316 -> +0.2299
     - +19.1598 -> +19.1591
     - +4.6415 -> +4.6416
   * - 0.1.3
     - shift, fast
     - +7.4064 -> +7.4053
     - +0.0779 -> +0.0779
     - +24.9681 -> +24.9679
     - +1.7014 -> +1.7014

The worst setup endpoints at the slow corner are release 1.1's own, ``u_flattener.control_y[15]`` in functional mode and the reset pin of ``u_channel_a.out_data[10]`` in shift mode, whose figure is the reset pads' bound. They lost 6.6 ps and 41 ps. We did not trace where along those paths the time went. The forwarded clock's pad input reads 0.1230 ns at the slow corner before and after.

``flow/eco_unchanged.py`` compares the ECO's netlist with release 1.1's against the stage's change record::

    eco_unchanged: 73964 cells compared, 48 added, 28 removed, 0 resized, 15 pins rewired, 1729 spares, 0 misses

``make eco-unchanged-fault`` plants a pin moved to another net, a changed master and a new cell on an untouched released net, one at a time, and each makes the script fail with one miss that names it::

    eco_unchanged: planted: _037230_/A moved from net18704 to u_core.u_outline_store.sram_enable
    eco_unchanged: MISS pin _037230_/A is on u_core.u_outline_store.sram_enable, released on net18704
    eco_unchanged: planted: _037230_ is now sg13g2_antennanp, was sg13g2_nor2b_1
    eco_unchanged: MISS cell _037230_ is sg13g2_antennanp, released as sg13g2_nor2b_1
    eco_unchanged: planted: new cell eco_function_cell_0/Y moved from eco_function_net_0 to u_core.u_outline_store.sram_enable
    eco_unchanged: MISS new cell eco_function_cell_0/Y taps the released net u_core.u_outline_store.sram_enable, which holds no pin of the change record
    planted pin, master and tap changes found

Sign-off's frozen check against release 1.1's final DEF::

    PASS  frozen       6 of 6 items passed (both runs)
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
    figures: cells_added=1777 cells_removed=28 cells_resized=0 cells_moved=0 nets_rerouted=1130

``logic`` is not kept, because the RTL changed. Placement counts the 28 removed gates, and the clock tree the two new registers and the 266 spare flops, whose clock pins are tied; the table's ``except`` names exactly these, with that reason, and every name in it matches a change. Sign-off counts 1,777 cells added: the ECO's 48 and the 1,729 spare cells. The incremental global route of both passes printed no overflow (the router reports what overflow it leaves, as it did in release 1.0's routing stage), and detailed routing ended with 0 violations in both passes.

Correlation
-----------

``make eco-correlation`` sets the ECO stage's worst slack after the ECO, from its own extraction and one-corner sessions, against sign-off's figures of the same layout. Sign-off's setup and hold figures are the worse of the internal and the port checks, and so are the stage's in this table.

================  =====  ======  =====  ==============  =============  ===============  ============  ======
cells             mode   corner  check  ECO stage (ns)  sign-off (ns)  difference (ps)  allowed (ps)  within
================  =====  ======  =====  ==============  =============  ===============  ============  ======
0.1.3 (platform)  func   slow    setup  +1.0692         +1.0699        -0.7             20            yes   
0.1.3 (platform)  func   slow    hold   +0.2298         +0.2297        +0.1             5             yes   
0.1.3 (platform)  func   typ     setup  +2.5139         +2.5093        +4.6             20            yes   
0.1.3 (platform)  func   typ     hold   +0.1467         +0.1468        -0.1             5             yes   
0.1.3 (platform)  func   fast    setup  +2.9892         +2.9891        +0.1             20            yes   
0.1.3 (platform)  func   fast    hold   +0.0779         +0.0778        +0.1             5             yes   
0.1.3 (platform)  shift  slow    setup  +3.3784         +3.3784        +0.0             20            yes   
0.1.3 (platform)  shift  slow    hold   +0.2299         +0.2297        +0.2             5             yes   
0.1.3 (platform)  shift  typ     setup  +5.9236         +5.9242        -0.6             20            yes   
0.1.3 (platform)  shift  typ     hold   +0.1467         +0.1467        -0.0             5             yes   
0.1.3 (platform)  shift  fast    setup  +7.4053         +7.4052        +0.1             20            yes   
0.1.3 (platform)  shift  fast    hold   +0.0779         +0.0778        +0.1             5             yes   
0.1.4 (kit)       func   slow    setup  +0.6713         +0.6722        -0.9             20            yes   
0.1.4 (kit)       func   slow    hold   +0.1229         +0.1227        +0.2             5             yes   
0.1.4 (kit)       func   typ     setup  +2.4820         +2.4754        +6.6             20            yes   
0.1.4 (kit)       func   typ     hold   +0.0702         +0.0702        +0.0             5             yes   
0.1.4 (kit)       func   fast    setup  +2.9738         +2.9737        +0.1             20            yes   
0.1.4 (kit)       func   fast    hold   +0.0205         +0.0203        +0.2             5             yes   
0.1.4 (kit)       shift  slow    setup  +3.3476         +3.3476        +0.0             20            yes   
0.1.4 (kit)       shift  slow    hold   +0.1230         +0.1228        +0.2             5             yes   
0.1.4 (kit)       shift  typ     setup  +5.9012         +5.9018        -0.6             20            yes   
0.1.4 (kit)       shift  typ     hold   +0.0702         +0.0701        +0.1             5             yes   
0.1.4 (kit)       shift  fast    setup  +7.3889         +7.3888        +0.1             20            yes   
0.1.4 (kit)       shift  fast    hold   +0.0205         +0.0203        +0.2             5             yes   
================  =====  ======  =====  ==============  =============  ===============  ============  ======


Hold agrees to 0.2 ps. The largest setup difference is at the typical corner in functional mode, at an output pad, 6.6 ps (0.1.4) and 4.6 ps (0.1.3): the one-corner sessions do not repeat sign-off's port settings. The repair pass does, and its own slow-corner figure, +0.6713 ns, is within 1 ps of sign-off's +0.6722 ns.

Figures
-------

.. list-table:: Release 1.2 against release 1.1, each as 0.1.3; 0.1.4 (slow corner unless stated)
   :header-rows: 1

   * - figure
     - run 15 (release 1.1)
     - run 16 (release 1.2)
     - from
   * - setup, func
     - +1.076 ns; +0.679 ns
     - +1.070 ns; +0.672 ns
     - sign-off slack
   * - shift: reset pad bound with recovery; setup checks alone
     - +3.420, +4.304 ns; +3.389, +4.232 ns
     - +3.378, +4.303 ns; +3.348, +4.231 ns
     - sign-off slack; path groups
   * - hold, fast, both modes
     - +0.078 ns; +0.020 ns
     - +0.078 ns; +0.020 ns
     - sign-off slack
   * - recovery (slow), removal (fast), func
     - +1.739, +0.107 ns; +1.609, +0.059 ns
     - +1.736, +0.107 ns; +1.606, +0.059 ns
     - path groups
   * - video outputs: output setup (slow), output hold (fast)
     - +1.383, +0.364 ns; +1.339, +0.350 ns
     - +1.387, +0.365 ns; +1.343, +0.351 ns
     - sign-off slack
   * - keyer latency
     - 4 pixel clocks
     - 4 pixel clocks, asserted by the bench on every line it checks, on the RTL and both netlists
     - bench
   * - clock latency, skew, clock-pin slew at typical
     - 2.83 ns, 0.423 ns, 57 ps; 2.83 ns, 0.424 ns, 59 ps
     - 2.83 ns, 0.423 ns, 57 ps; 2.83 ns, 0.424 ns, 59 ps
     - sign-off clocks
   * - worst clock-path slew, limit 0.232 ns
     - 0.2116 ns (``pix_clk`` pad); 0.2156 ns (``host_clk`` pad)
     - 0.2116 ns; 0.2156 ns, at the same pins
     - own script
   * - pixel clock insertion, slow / typical / fast
     - 2.331 / 1.443 / 0.953 ns; 2.382 / 1.487 / 0.991 ns
     - 2.341 / 1.453 / 0.956 ns; 2.383 / 1.487 / 0.992 ns
     - own script
   * - power, busy line; cold-cache line
     - 52.5, 46.3 mW; 52.9, 46.7 mW
     - 52.6, 46.4 mW; 52.9, 46.7 mW
     - sign-off power
   * - static drop, busy; cold-cache line
     - 0.212%, 0.219%; 0.214%, 0.222%
     - 0.212%, 0.219%; 0.214%, 0.222%
     - sign-off ir
   * - electromigration at 1.25 times, worst segment (cold-cache line)
     - 57.2%; 57.9%
     - 69.0%; 69.7%
     - own script
   * - placed cells, utilization
     - 73,897, 51.2%
     - 75,646, 51.2% (52.1% with the spare groups)
     - sign-off, own script
   * - DRC (main rules), LVS, antennas, router
     - clean
     - clean
     - sign-off

Under revision 0.1.3 the pixel clock's latest register is now ``owed_first[0]``, 10 ps later than release 1.1's latest at the slow corner. The electromigration figure is the one item that moved by more than a few picoseconds or tenths of a percent (see below).

Left open or not checked
------------------------

* Hold under revision 0.1.4 is +0.0203 ns at the fast corner in both modes, the repair margin and no more, as in release 1.1.
* The cold-cache line's worst Metal1 segment at 1.25 times the power reads 69.7% of the current limit (release 1.1: 57.9%), under the 70% target. It is a short link of the drop solver's mesh to a node at (503.5, 2100.9) that release 1.1's mesh did not have, carrying 44.6 uA at the line's power. No drawn supply shape covers it, so the own script judges it at the layer's minimum width. The spare tie cell ``spare_24_tie_low_a`` now stands 1 um from it, where a filler stood; we did not confirm that the tie cell is what brought the node. The busy line's worst is 59.1% (58.5% under 0.1.3).
* The branch that holds ``owed_first`` at 3 is not covered by any run.
* The own utilization check leaves the spare groups out of its 52% bound: 51.2% without them, 52.1% with them.
* The one-corner sessions of the ECO stage read output setup at the typical corner up to 6.6 ps above sign-off (above).
* The SPEF views carry sign-off's ``*DATE`` line, and the Liberty views leave out ``-through`` and ``-to`` exceptions, as in release 1.1.
* The global route overflow beside the SRAMs (8 tracks on 8 gcell edges) is run 13's. Both ECOs routed only their own nets incrementally.
* DRC ran with the kit's main rules, as a release run of over 10,000 cells does. The extra rules ran in none of the sign-off runs of this layout to the end: in the two trial runs they had not finished after 50 and 30 minutes and were stopped.
