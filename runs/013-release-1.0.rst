Run 13: release 1.0
===================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 4f2139b, with an empty build folder. The clone rebuilt synthesis and every layout stage to GDS, the ECO stage included, and then ran the whole sign-off at the release bars, the cold-cache line's power and drop, the project's own scripts, the path group report and the hand-off views with their read-back. The whole command took 66 minutes: 19 to GDS, 37 for the sign-off, where DRC finished last (the kit's extra rules are left out at a release of over 10,000 cells), and 10 for the rest.

Verdict::

    SIGNOFF PASS okenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed
            note: survivor 107 (control): rtl/outline_store.sv:42: 'wr_valid | desc_rd_valid' stuck at 1 ...
    PASS  record       20 of 20 items passed
    own scripts: 8 passed, 0 failed
    path_groups: wrote build/reports/path_groups.rst: 18 groups, 24 exceptions, 20,216 excepted endpoints
    readback: PASS, 5 of 5 read-backs agree

The lock check had nothing to compare in the clone, which holds the project alone. It passes in the project's own checkout, where CI runs it. The configuration lists no fault of its own, so the faults check had nothing to plant. The recorded figures of ``runs/signoff.csv`` were renewed on this layout before the run (the record of runs 11 and 12), and every one lay within its tolerance.

What changed since run 9
------------------------

Five changes reach the layout or its judgement. None touches the RTL, which is frozen at 4dab5e9.

* Both modes limit the transition on every clock path to 0.232 ns, the slow-corner edge of the tree's buffer at the load where it gives 150 ps at the typical corner (specification, section Floorplan and clocking). The clock inputs are timed with 0.15 ns board edges, since their pads' outer pins are held to the same limit. With the limit in the constraints the tree builder aimed its leaves at the limit itself (167 ps). On run 9's placement that tree came out 0.17 ns later, with 0.49 ns less setup slack and 205 more hold buffers, so the aim stays at 83.6 ps.
* The shift-mode bound on the reset pads reached 148 clock gate enables, 5 data pins and 3 bond pads that its reason does not name. It now reaches only the register reset pins and the first stage of each link reset synchronizer (9,297 endpoints to 9,143 in shift mode). The others keep the tester's port budget, or the crossing bound where the pad belongs to another domain.
* The clock trees are built from drive strengths up to 8, since a 16-drive inverter put 79% of the current limit on the rail beside it in run 12.
* A post-route ECO stage (``flow/eco.tcl``) stands between routing and finishing. It repairs hold to 0.1 ns, since sign-off times the fast corner with less capacitance than the flow extracts (run 11).
* The Liberty views are now written with sign-off's SPEF of their corner and propagated clocks. Before, the models had no wires and no clock tree, and their clock-to-output times were about 2.3 ns short at the slow corner.


Figures
-------

.. list-table:: Run 9 against run 13 (slow corner unless stated)
   :header-rows: 1

   * - figure
     - run 9
     - run 13
     - from
   * - setup, func; shift (setup checks)
     - +1.088 ns; +3.876 ns
     - +1.076 ns; +4.304 ns
     - sign-off slack
   * - hold, fast, both modes
     - +0.055 ns
     - +0.055 ns
     - sign-off slack
   * - recovery (slow), removal (fast), func
     - +1.918 ns, +0.245 ns
     - +1.739 ns, +0.107 ns
     - sign-off slack
   * - video outputs against ``vid_clk_out``: output setup (slow), output hold (fast)
     - +1.354 ns, +0.453 ns
     - +1.340 ns, +0.375 ns
     - sign-off slack
   * - clock latency, skew, clock-pin slew at typical
     - 2.18 ns, 0.309 ns, 67 ps
     - 2.83 ns, 0.423 ns, 57 ps
     - sign-off clocks
   * - worst clock-path slew, limit 0.232 ns
     - not limited
     - 0.2308 ns at ``u_pad_vid_clk_out/c2p``; next 0.2116 ns at ``u_pad_pix_clk/p2c``
     - own ``clock_slew``
   * - pixel clock insertion, slow / typical / fast
     - 2.339 / 1.501 / 1.038 ns
     - 2.331 / 1.443 / 0.953 ns
     - own ``pix_insertion``
   * - cells placed, cell area, utilization
     - 72,524, 1.570 mm², 50.7%
     - 73,864, 1.584 mm², 51.2%
     - sign-off placement, own ``utilization``
   * - power, busy line; cold-cache line
     - 52.5 mW; 46.1 mW
     - 52.5 mW (pads 22.5, clock 11.9); 46.3 mW
     - sign-off power, ``make power-cold``
   * - static drop, busy; cold-cache line
     - 0.211%; 0.223%
     - 0.212%; 0.219%
     - sign-off ir
   * - worst EM segment at 1.25 ×, busy; cold-cache line
     - 60.2%; 64.0%
     - 55.5% (VSS); 57.1% (VDD), both Metal1
     - own ``em``, ``em_cold``
   * - router violations, DRC, LVS, antennas
     - 0, clean, clean, 0
     - 0, clean, clean, 0
     - sign-off
   * - coverage; mutants
     - 99.7%, 99.5%; 30/30, 19/20
     - 99.7%, 99.5%; 30/30, 19/20
     - sign-off
   * - bench, eight runs
     - 44 s (note in sign-off)
     - 26.9 s of simulation, no note
     - sign-off bench logs
   * - timed and excepted endpoints
     - 86,061 and 20,524
     - 86,058 and 20,216
     - sign-off constrained, exceptions

The ECO stage found hold under its margin on this layout and repaired it::

    eco hold WNS fast:                   0.070 ns -> 0.091 ns
    eco hold WNS shift_fast:             0.070 ns -> 0.091 ns
    eco setup WNS slow:                  1.117 ns -> 1.117 ns
    eco max slew violations:                    0 -> 0
    eco changes: 216 cells added, 8 resized, 3 moved, 0 removed, 444 nets rerouted

Repair stopped at 0.091 ns, short of its 0.1 ns margin, and sign-off read +0.055 ns on the same layout.

Path groups and exceptions
--------------------------

``make path-groups`` timed the final layout with sign-off's parasitics in the same run. For each group it gives the worst path in both modes, setup at the slow corner and hold at the fast one, with its logic depth and end points. The second table breaks the 20,216 excepted endpoints down by the exception that reaches them, with each reason as the constraints give it. The layout tool's timer agrees with sign-off's within 14 ps on these paths.

In shift mode the reset pads' exception reached 148 clock gate enables, 5 data pins and 3 bond pads outside its reason before this round, and was narrowed (the record of runs 11 and 12 and the shift constraints). In functional mode the reset pads' exception still ends at the three bond pads of those pads' own nets. They have no timing view and carry no check, so the exception was left as it stands.

.. include:: 013-path-groups.rst

Hand-off views
--------------

``make views`` wrote the whole set to ``build/views/`` with ``MANIFEST.csv`` (size, SHA-256 and commit 4f2139b for each file) and read each view back::

    (a) netlist, SPEF and SDC in sta: all 12 figures (two modes, three corners, setup and hold) equal sign-off's
    (b) LEF in openroad with the kit's technology LEF: 3000 x 3000 um, 64 pins with 84 ports, as the DEF
    (c) Liberty models on a board in sta: every port group meets its budget at every corner
    (d) GDS in KLayout: top cell okenite_chip, (0, 0) to (3000, 3000) um, as the DEF die
    (e) the sign-off runs behind the views read the same final.def and GDS

Fault cases
-----------

On the build of this run, after it ended, ``make checks-faults`` found the planted fault of each own script (8 of 8, ``clock_slew`` with 661 slews over the limit on an unbuffered pixel clock net), and ``make path-groups-fault`` failed as it must, with 8 errors for a missing register and a group with no path. ``make eco-fault`` first failed on this layout: downsizing the worst core path through logic left it at +0.491 ns, so no setup miss was planted. The fault case now adds delay cells before that path's end point, and the stage then repaired both planted misses::

    fault: 5 cells downsized or delayed, 2 delay cells added, core_clk setup slack at slow -0.692 ns at ...u_flattener.slope_y[18]$_DFF_P_/D
    eco setup WNS slow:                 -0.687 ns -> 0.323 ns
    eco hold WNS fast:                  -0.847 ns -> 0.091 ns
    planted setup and hold misses found and repaired

What was not run
----------------

The kit's extra DRC rules are left out at a release of this size, by sign-off's own rule. Hold was not judged with the kit's newer cell Liberty, which sign-off does not read. Measured with sta on this layout and sign-off's parasitics, it reads −0.0095 ns on the scan inputs of 10 registers in both modes at the fast corner, where the platform's Liberty gives +0.055 ns (release notes, section Release 1.0). Gate-level simulation used zero-delay cells, as sign-off runs it.
