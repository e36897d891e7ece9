Run 7: sign-off after the fill and port-budget fixes
====================================================

A clean build (``make clean-flow``, then ``make final``) of the tree after commit 5393d2f, with the reset bypass of 4dab5e9, and then ``signoff run signoff/okenite.toml --record``. The build took 18 minutes, 13 of them in ``flow/gds.py``.

Three changes came from run 6. The front-end fill pattern now keeps 0.5 um between Activ squares and 0.8 um between GatPoly bars side by side (AFil.b, GFil.c). The AFil.b and GFil.c markers of run 6 sat at x = 1490 um only because the deck reports them tile by tile; they came from every pair of neighbouring patterns, 0.4 um apart. Metal fill gained a second pass of 1 um squares in the gaps between routes, which lifts the thinnest Metal2 and Metal3 windows, over the north channel and spine, above their 25 %. The constraints count every port delay from its clock's edge at the clock pad, as the limits ask (pin timing), instead of from the mean register arrival. ``flow/gds.py`` measures every density itself and stops the build where one breaks a limit. On the GDS of run 6 it found the same three windows as the kit's deck.

.. list-table:: Density of the final GDS, %
   :header-rows: 1

   * - layer
     - die
     - 800 um windows
     - limits, die and windows
   * - Activ
     - 36.1
     - 32.8 to 42.8
     - 35 to 55, 25 to 65
   * - GatPoly
     - 15.6
     - 12.1 to 21.9
     - 15 or more
   * - Metal1
     - 39.6
     - 32.0 to 47.1
     - 35 to 60, 25 to 75
   * - Metal2
     - 39.9
     - 26.3 to 50.0
     - 35 to 60, 25 to 75
   * - Metal3
     - 44.0
     - 29.0 to 52.9
     - 35 to 60, 25 to 75
   * - Metal4
     - 46.2
     - 31.5 to 54.4
     - 35 to 60, 25 to 75
   * - Metal5
     - 49.1
     - 34.2 to 57.3
     - 35 to 60, 25 to 75
   * - TopMetal1
     - 28.5
     - 9.8 to 38.8
     - 25 to 70
   * - TopMetal2
     - 41.5
     - 32.2 to 47.0
     - 25 to 70

.. list-table:: The routed chip, slow corner unless named
   :header-rows: 1

   * - figure
     - value
   * - core setup WNS, functional
     - +0.769 ns
   * - hold WNS, fast corner, both modes
     - +0.047 ns
   * - core register skew, slow and fast
     - 0.333 and 0.124 ns
   * - SRAM clock lead over the mean core register
     - 0.39 to 0.48 ns
   * - pixel insertion from the pad (late)
     - 2.13 ns
   * - ``vid_clk_out`` tap lead, slow and fast
     - 1.83 and 0.80 ns
   * - hold at the video pins, fast
     - +0.356 ns
   * - global route over the adjusted capacity
     - 9 tracks on 9 gcell edges, all with free tracks
   * - router violations, antenna violations
     - 0, 0
   * - standard-cell area
     - 1.57 mm²

The sign-off took 95 minutes on 8 cores, 90 of them in the DRC decks, and ended ``SIGNOFF FAIL`` with 26 checks passed. Every check that judges the design passed: slack in both modes at all three corners, clocks, electrical, the port budgets of sdc, routing, antenna, DRC with density and the extra rules, LVS, IR drop, power, gate-level simulation, equivalence and the RTL match. The four checks that failed did so only on rows of ``signoff/pending`` under which nothing fails any more::

    fail pending/*: nothing fails under the pending row okenite:crossings: remove the row
    fail pending/input_delay/*: nothing fails under the pending row okenite:sdc:input_delay/*: remove the row
    fail pending/*: nothing fails under the pending row okenite:drc: remove the row
    fail pending/*: nothing fails under the pending row okenite:record: remove the row
    note: not counted: 1071 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    note: 18 figures were written to runs/signoff.csv, not compared

.. list-table:: Sign-off's figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional, slow / typical / fast
     - +0.686 / +2.335 / +2.903 ns
   * - setup slack, shift, slow
     - +3.532 ns
   * - hold slack, fast (both modes)
     - +0.043 ns
   * - clock latency, skew, clock-pin slew
     - 2.22 ns, 0.332 ns, 66 ps
   * - port register skew
     - 0.101 ns
   * - power over the cold-cache line
     - 45.7 mW (clock 12.0 mW, pads 13.9 mW)
   * - static drop
     - 0.22 % (2.6 mV) against 1.6 %
   * - wire length
     - 5.50 m, none on TopMetal1 or TopMetal2

With those rows removed and ``runs/signoff.csv`` committed, the same layout has nothing left that fails.

The router's figures above come from the stages' own logs (``build/flow/cts.log``, ``routed.log``, ``gds.log``). The SRAM lead and the tap lead come out about 0.05 and 0.15 ns smaller on extracted wires than the 0.5 and 2 ns that the tree stage set on placement estimates. Both still give the read path and the video pins the margins of the plan, as the slack check shows.
