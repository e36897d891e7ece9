Run 14: release 1.0 under the kit's cell Liberty, and the library ECO
=====================================================================

Release 1.0 was signed off with the platform's cell Liberty, revision 0.1.3 of 13 June 2025. The kit's own, revision 0.1.4 of 4 November 2025, is the one a chip is signed off with at the foundry, so we timed the released layout under it and then repaired it with a timing ECO. The layout was release 1.0's final DEF (sha256 92552b99...), which a rebuild of commit d83c6fe gives exactly. Sign-off ran ``--only timing`` with ``-D cells=kit`` and with ``-D cells=platform`` on the same files, and the ECO stage ran at commit f4c1f5d.

Baseline
--------

Under revision 0.1.4 only hold at the fast corner fails, on the scan data pins of 10 registers in each mode::

    fail hold/func/fast_1p32V_m40C: -0.00952 ns (at least 0), u_core.u_blitter.g_walker[2].u_walker.g_lane[0].u_lane.word_current[34]$_DFF_P_/Q to u_core.u_blitter.g_walker[3].u_walker.g_lane[0].u_lane.word_ahead[33]$_DFF_P_/SCD; 10 of 33821 endpoints miss, by 0.03731 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.009517 ns (at least 0), ... the same path; 10 of 33822 endpoints miss, by 0.03739 ns in all
    SIGNOFF FAIL okenite-kit (not signed off): 7 passed; failed: slack

.. list-table:: Sign-off's figures of release 1.0's layout under each revision (ns)
   :header-rows: 1

   * - figure
     - 0.1.3
     - 0.1.4
     - change
   * - setup, func, slow
     - +1.0764
     - +0.6788
     - -0.398
   * - setup, shift, slow (reset pad bound with recovery)
     - +3.4195
     - +3.3887
     - -0.031
   * - hold, func, slow / typical / fast
     - +0.2314 / +0.1415 / +0.0547
     - +0.1245 / +0.0535 / -0.0095
     - -0.107 / -0.088 / -0.064
   * - hold, shift, fast
     - +0.0547
     - -0.0095
     - -0.064
   * - output setup (slow), output hold (fast), func
     - +1.340, +0.375
     - +1.297, +0.362
     - -0.043, -0.013
   * - clock latency, core_clk, slow
     - 2.8293
     - 2.8306
     - +0.001

Cause
-----

``flow/liberty_compare.py`` compared the three corner files cell by cell and split each path that both reports hold into its terms. The timing tables of the 56 cell types in the netlist are the same to within 14.7 ps at the far corners of the tables (1.263 ns slew, 300 fF) and to 0.06 ps at the point nearest 30 ps and 10 fF. Their setup, hold and clock-to-Q tables are identical, and so are the clock gate's. Nominal pin capacitances are unchanged. What changed is the capacitance range of the input pins: revision 0.1.3 gives each range as a single value, and 0.1.4 gives 392 of its 412 ranges two bounds, on average 10 to 12% below and above the old value. The timer loads a net with the upper bound on the late side of a check and the lower bound on the early side, so the spread works against every check.

.. list-table:: Input pin capacitance of the clock tree's cells, fast corner, falling edge (fF)
   :header-rows: 1

   * - pin
     - 0.1.3
     - 0.1.4 range
   * - ``sg13g2_inv_8/A``
     - 23.662
     - 21.509 to 29.642
   * - ``sg13g2_inv_4/A``
     - 11.826
     - 10.813 to 14.746
   * - ``sg13g2_buf_8/A``
     - 9.133
     - 8.333 to 9.902
   * - ``sg13g2_sdfrbpq_1/CLK``
     - 3.127
     - 2.847 to 3.393

.. list-table:: Slack change by term (ps), 0.1.3 to 0.1.4
   :header-rows: 1

   * - term
     - setup, slow, ``size[2]`` to ``control_y[15]``
     - hold, fast, ``word_current[61]`` to ``word_ahead[61]``
     - hold, slow, ``sram_write`` to ``gather[41]``
   * - launch clock
     - -64.0
     - -27.4
     - -65.3
   * - data path
     - -287.2
     - -2.6
     - -3.8
   * - capture clock
     - -88.4
     - -59.5
     - -80.6
   * - clock reconvergence pessimism
     - +44.8
     - +22.0
     - +44.0
   * - library setup or hold time
     - -2.9
     - -0.8
     - -1.1
   * - slack change
     - -397.6
     - -68.2
     - -106.9

On the setup path each of the 30 stages slows by a few picoseconds because the gates it drives present their upper bound. The launch flop's clock-to-Q tables are identical, yet its Q takes 0.5091 ns instead of 0.4971 ns, since its load grew from 38.22 to 40.61 fF. On the hold paths the data path hardly moves. The launch clock arrives earlier and the capture clock later, the 8-drive inverters of the core tree adding 51 ps to the two fast capture clocks. The worst failing endpoint is not in the 0.1.3 report, which keeps five paths a group, so it is explained from the cells alone: its data path is a single wire from Q to SCD, and neither table on it moved.

The ECO stage
-------------

``make eco-library`` (``flow/eco_library.tcl``) starts from the final DEF. It extracts the layout as sign-off does, with OpenROAD, the kit's nominal rules and 1.12 and 0.88 times the capacitance at the slow and fast corners, and times every mode and corner under both revisions in sessions of one corner each. Before the ECO its internal setup and hold figures equalled sign-off's baseline to within 1 ps (0.4 ps on the failing hold path). The repair session loads both modes at the slow and fast corners under revision 0.1.4, whose hold lies below 0.1.3's at every corner, and repairs hold to 20 ps where it is missed. It inserts an ``sg13g2_buf_4`` between the forwarded clock's mux and its pad. New cells go into the sites of the fillers that come out; every filler that no new cell covers goes back under its own name, and new fillers fill the gaps. Released cells are locked, and the stage stops if one moves. The nets whose pins changed are rerouted.

::

    RSZ-0046 Found 32 endpoints with hold violations.
    eco_library changes: 33 cells added, 1 resized, 0 moved, 55 fillers removed under them and 56 placed in the gaps, 66 nets rerouted
    eco_library resized: hold808
    detailed route: 0 violations; antennas: 0 net violations

The one resized cell is a hold delay cell of release 1.0 that the repair traded for a larger one in place. The router's own count of rerouted nets is 76 in sign-off's frozen check, which also passed all six kept items on this layout (logic, pins, pin order, outline, clock tree, placement).

.. list-table:: Worst slack before and after the ECO, from the stage's one-corner sessions (ns)
   :header-rows: 1

   * - revision, mode, corner
     - setup
     - hold
     - output setup
     - output hold
     - ``vid_clk_out`` pad input slew
   * - 0.1.3, func, slow
     - +1.0756 -> +1.0756
     - +0.2315 -> +0.2315
     - +1.3499 -> +1.3928
     - +1.5011 -> +1.4690
     - 0.2308 -> 0.1230
   * - 0.1.3, func, fast
     - +2.9918 -> +2.9918
     - +0.0549 -> +0.0779
     - +3.1095 -> +3.1242
     - +0.3762 -> +0.3648
     - 0.0991 -> 0.0557
   * - 0.1.3, shift, fast
     - +7.4064 -> +7.4064
     - +0.0548 -> +0.0779
     - +24.968 -> +24.968
     - +1.7014 -> +1.7014
     -
   * - 0.1.4, func, slow
     - +0.6779 -> +0.6779
     - +0.1247 -> +0.1247
     - +1.3067 -> +1.3487
     - +1.4702 -> +1.4373
     - 0.2308 -> 0.1230
   * - 0.1.4, func, typical
     - +2.4949 -> +2.4949
     - +0.0533 -> +0.0712
     - +2.4565 -> +2.4796
     - +0.7336 -> +0.7171
     - 0.1468 -> 0.0813
   * - 0.1.4, func, fast
     - +2.9763 -> +2.9763
     - -0.0091 -> +0.0205
     - +3.0820 -> +3.0962
     - +0.3628 -> +0.3510
     - 0.0991 -> 0.0557
   * - 0.1.4, shift, fast
     - +7.3900 -> +7.3900
     - -0.0091 -> +0.0205
     - +24.917 -> +24.917
     - +1.6843 -> +1.6843
     -

The full table of both revisions at every mode and corner is ``build/flow/eco_library/figures.rst``, and the stage fails where a figure after the ECO misses its limit. The output checks of these sessions read setup about 10 ps above sign-off's at the output pads and hold within 1.2 ps, so the output setup figures above are the stage's and not sign-off's (+1.340 ns under 0.1.3 and +1.297 ns under 0.1.4 before the ECO, at sign-off). The sessions load the ports with the constraints alone, and sign-off's own port settings add the difference. Every internal figure agreed with sign-off's to within 1 ps. The buffer delays the forwarded clock by 11 ps at the fast corner and 43 ps at the slow one, so output hold loses 11 to 33 ps and output setup gains 14 to 43 ps. The pad input now reads 0.123 ns against the clock-path limit of 0.232 ns.

On the way
----------

* The layout tool's own extraction, with the same rules file and via resistances, gave setup at the slow corner 87 ps (functional mode) and 160 ps (shift mode) below sign-off's, while its timer read sign-off's SPEF to within 1 ps. OpenROAD's extraction of the same DEF equals sign-off's SPEF apart from its date, so the ECO extracts there (tools/README.rst).
* The first repair session added the shift scenes without parasitics. They read SRAM input hold at -0.546 ns, and the repair put 472 buffers on misses that sign-off does not see. Every scene now names its parasitics, and the repair found the 32 endpoints below 20 ps that the one-corner sessions show.
* Without its cell-move option the repair moved released hold buffers, which the stage's own check stopped.

Checks
------

``make eco-library-fault`` gives the figures table the released layout's own figures and needs it to fail on the kit's fast hold, and gives the correlation table the same figures against sign-off's runs of the ECO layout and needs it to fail there too. Both failed as required. The correlation of the stage's figures after the ECO with sign-off's, under both revisions, is in the record of run 15.
