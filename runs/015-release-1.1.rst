Run 15: release 1.1
===================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 059e218, with an empty build folder. The clone rebuilt synthesis and every stage of release 1.0 to its final layout, ran the library ECO on it and wrote the ECO layout's GDS. Then, for the platform's cell Liberty (revision 0.1.3) and the kit's (0.1.4) in turn, it ran the whole sign-off at the release bars, the cold-cache line's power and drop, the project's own scripts and the path group report, and last the hand-off views under revision 0.1.4 with their read-back. The whole command took 100 minutes: 3 to release 1.0's final layout, 1 for the ECO and 13 for its GDS, 36 and 31 minutes for the two sign-off runs, where LVS and DRC finished last, 8 minutes after each for the cold-cache line, the own scripts and the path groups, and under a minute for the views. ``make eco-correlation`` ran in the same clone afterwards. The path group reports of both revisions are ``015-path-groups-kit.rst`` and ``015-path-groups-platform.rst``.

Verdicts::

    SIGNOFF PASS okenite-platform: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS okenite-kit: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed (both runs)
    own scripts, 0.1.3: 8 passed, 0 failed
    own scripts, 0.1.4: 8 passed, 0 failed
    path_groups: wrote build/reports/platform/path_groups.rst: 18 groups, 24 exceptions, 20,216 excepted endpoints
    path_groups: wrote build/reports/kit/path_groups.rst: 18 groups, 24 exceptions, 20,216 excepted endpoints
    readback: PASS, 5 of 5 read-backs agree (views under revision 0.1.4)

The lock check had nothing to compare in the clone, which holds the project alone; it passes in the project's own checkout. The configuration lists no fault and no rebuilt view of its own.

Rebuild of release 1.0
----------------------

Every stage up to release 1.0's final one is as released, and the clean rebuild gives the released layout exactly. The GDS is now written without time stamps, so its checksum can be compared too. A second GDS of the same final DEF, written in the project's own build folder, has the same checksum.

.. list-table:: Checksums (sha256) of the clean rebuild
   :header-rows: 1

   * - file
     - run 15
     - against
   * - ``build/flow/final.def``
     - 92552b99b50e1efb10bc867e4be51cb402e75ddb8cdf15239f176295a88d2e24
     - the same as the rebuild of d83c6fe and as run 13
   * - ``build/flow/final.v`` (release 1.0's netlist view)
     - b015ef6b85da89974fa44b224a331dfe0bb79ae62d9c356a56f86634fd512d12
     - the same as the rebuild of d83c6fe
   * - ``build/flow/final.gds``, no time stamps
     - cfe9444981eed09e8b17f4d89fd9727eda556716b7c06b4ccf5de98e7164962a
     - the same in two builds
   * - ``build/flow/eco_library.def``
     - 3e0f64f5fdc81ae730ad9e2dfd0b6e49c63f750523272e537cb74f051670adaf
     - the same in two builds
   * - ``build/flow/eco_library.v``, release 1.1's netlist view
     - 4f087e2a6e42f07baa5867536a866fb9ee4d869a47ee02c10bde74add3a79d1b
     - the same in two builds
   * - ``build/flow/eco_library.gds``, release 1.1's GDS view
     - 12b614bcebb10afe9e5dc95d002ccb77ed129e8aedd807e3a2c1cd66857486c8
     - the same in two builds

The abstract LEF is unchanged from release 1.0 (5eefdd8d...), since the ECO moved no pin and no blockage.

The ECO
-------

The stage's figures before and after are those of run 14, to the last digit (``build/flow/eco_library/figures.rst`` is the same file in both builds): 33 cells added, 1 resized, 0 moved, 55 fillers taken out under the new cells and 56 put into the gaps, 0 router violations. Sign-off's frozen check compared the ECO layout with the rebuilt final DEF and kept all six items::

    PASS  frozen       6 of 6 items passed
            pass logic: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass placement: 0 changes
    figures: cells_added=33 cells_removed=0 cells_resized=1 cells_moved=0 nets_rerouted=76

Correlation
-----------

``make eco-correlation`` sets the ECO stage's worst slack after the ECO, from its own extraction and one-corner sessions, against sign-off's figures of the same layout. Sign-off's setup and hold figures are the worse of the internal and the port checks, and so are the stage's in this table.

================  =====  ======  =====  ==============  =============  ===============  ============  ======
cells             mode   corner  check  ECO stage (ns)  sign-off (ns)  difference (ps)  allowed (ps)  within
================  =====  ======  =====  ==============  =============  ===============  ============  ======
0.1.3 (platform)  func   slow    setup  +1.0756         +1.0764        -0.8             20            yes   
0.1.3 (platform)  func   slow    hold   +0.2315         +0.2314        +0.1             5             yes   
0.1.3 (platform)  func   typ     setup  +2.5136         +2.5070        +6.6             20            yes   
0.1.3 (platform)  func   typ     hold   +0.1477         +0.1477        -0.0             5             yes   
0.1.3 (platform)  func   fast    setup  +2.9918         +2.9916        +0.2             20            yes   
0.1.3 (platform)  func   fast    hold   +0.0779         +0.0778        +0.1             5             yes   
0.1.3 (platform)  shift  slow    setup  +3.4193         +3.4195        -0.2             20            yes   
0.1.3 (platform)  shift  slow    hold   +0.2316         +0.2315        +0.1             5             yes   
0.1.3 (platform)  shift  typ     setup  +5.9472         +5.9477        -0.5             20            yes   
0.1.3 (platform)  shift  typ     hold   +0.1476         +0.1477        -0.1             5             yes   
0.1.3 (platform)  shift  fast    setup  +7.4064         +7.4063        +0.1             20            yes   
0.1.3 (platform)  shift  fast    hold   +0.0779         +0.0778        +0.1             5             yes   
0.1.4 (kit)       func   slow    setup  +0.6779         +0.6788        -0.9             20            yes   
0.1.4 (kit)       func   slow    hold   +0.1247         +0.1245        +0.2             5             yes   
0.1.4 (kit)       func   typ     setup  +2.4796         +2.4730        +6.6             20            yes   
0.1.4 (kit)       func   typ     hold   +0.0712         +0.0711        +0.1             5             yes   
0.1.4 (kit)       func   fast    setup  +2.9763         +2.9762        +0.1             20            yes   
0.1.4 (kit)       func   fast    hold   +0.0205         +0.0203        +0.2             5             yes   
0.1.4 (kit)       shift  slow    setup  +3.3885         +3.3887        -0.2             20            yes   
0.1.4 (kit)       shift  slow    hold   +0.1248         +0.1246        +0.2             5             yes   
0.1.4 (kit)       shift  typ     setup  +5.9248         +5.9255        -0.7             20            yes   
0.1.4 (kit)       shift  typ     hold   +0.0711         +0.0711        +0.0             5             yes   
0.1.4 (kit)       shift  fast    setup  +7.3900         +7.3898        +0.2             20            yes   
0.1.4 (kit)       shift  fast    hold   +0.0205         +0.0203        +0.2             5             yes   
================  =====  ======  =====  ==============  =============  ===============  ============  ======

The only differences beyond a picosecond are at the typical corner in functional mode, where the worst setup is an output pad's. The stage's output checks read about 10 ps more setup at the pads than sign-off's, whose port settings the one-corner sessions do not repeat, and stay within the 20 ps allowed. Hold, which the ECO repairs, agrees to 0.2 ps. The 20 ps hold margin of the stage therefore stands against sign-off's own figures.

Figures
-------

.. list-table:: Release 1.1 under both cell revisions, and release 1.0 (slow corner unless stated)
   :header-rows: 1

   * - figure
     - run 13, 0.1.3
     - run 15, 0.1.3
     - run 15, 0.1.4
     - from
   * - setup, func
     - +1.076 ns
     - +1.076 ns
     - +0.679 ns
     - sign-off slack
   * - shift: reset pad bound with recovery; setup checks alone
     - +3.420 ns; +4.304 ns
     - +3.420 ns; +4.304 ns
     - +3.389 ns; +4.232 ns
     - sign-off slack
   * - hold, fast, both modes
     - +0.055 ns
     - +0.078 ns
     - +0.020 ns
     - sign-off slack
   * - recovery (slow), removal (fast), func
     - +1.739 ns, +0.107 ns
     - +1.739 ns, +0.107 ns
     - +1.609 ns, +0.059 ns
     - sign-off slack
   * - video outputs: output setup (slow), output hold (fast)
     - +1.340 ns, +0.375 ns
     - +1.383 ns, +0.364 ns
     - +1.339 ns, +0.350 ns
     - sign-off slack
   * - clock latency, skew, clock-pin slew at typical
     - 2.83 ns, 0.423 ns, 57 ps
     - 2.83 ns, 0.423 ns, 57 ps
     - 2.83 ns, 0.424 ns, 59 ps
     - sign-off clocks
   * - worst clock-path slew, limit 0.232 ns
     - 0.2308 ns (``vid_clk_out`` pad input)
     - 0.2116 ns (``pix_clk`` pad's core-side pin)
     - 0.2156 ns (``host_clk`` pad's core-side pin)
     - own script
   * - pixel clock insertion, slow / typical / fast
     - 2.331 / 1.443 / 0.953 ns
     - 2.331 / 1.443 / 0.953 ns
     - 2.382 / 1.487 / 0.991 ns
     - own script
   * - power, busy line; cold-cache line
     - 52.5 mW; 46.3 mW
     - 52.5 mW; 46.3 mW
     - 52.9 mW; 46.7 mW
     - sign-off power
   * - static drop, busy; cold-cache line
     - 0.212%; 0.219%
     - 0.212%; 0.219%
     - 0.214%; 0.222%
     - sign-off ir
   * - electromigration at 1.25 times, worst segment
     - 57.1% (cold-cache line)
     - 57.2%
     - 57.9%
     - own script
   * - placed cells, utilization
     - 73,864, 51.2%
     - 73,897, 51.2%
     - 73,897, 51.2%
     - own script
   * - DRC, LVS, antennas, router
     - clean
     - clean
     - clean
     - sign-off

Release 1.0 from the same tree
------------------------------

Release 1.0's layout is the final stage of the same build, and ``RELEASE=1.0`` stops every target there. In the clone, after it was brought to commit b68a905, sign-off ran on release 1.0's final DEF and its GDS under revision 0.1.3 at the release bars (``signoff run signoff/okenite.toml -D layout=final -D cells=platform --release``)::

    SIGNOFF PASS okenite-platform: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

An earlier run of the same kind in the project's own build, with commit 059e218's configuration, passed every check but frozen, which stopped on a start that is the final layout itself (``frozen.start is the final layout itself``). The frozen table now stands in ``signoff/layout_eco_library.toml``, which only the ECO layout includes. Under revision 0.1.4, release 1.0's layout misses hold as run 14 shows, which is why release 1.1 exists.

Left open or not checked
------------------------

* Hold under revision 0.1.4 is +0.020 ns, the ECO's margin and no more. A later change to the kit's Liberty needs this stage again.
* The stages up to release 1.0's final one still repair with revision 0.1.3 (the specification, section Cell Liberty).
* The SPEF views carry sign-off's ``*DATE`` line, so a rebuild matches them only without it.
* The hand-off views are revision 0.1.4's. ``make views CELLS=platform`` in the same clone wrote revision 0.1.3's, which also read back 5 of 5, and they are not part of the hand-off.
* The global route overflow beside the SRAMs (8 tracks on 8 gcell edges) is run 13's. The ECO routed only its own nets incrementally and did not report a new figure.
