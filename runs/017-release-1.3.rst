Run 17: release 1.3
===================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 3941229, with an empty build folder. The clone synthesized the released RTL of releases 1.0 and 1.1 (``release/1.1/rtl.f``) and rebuilt release 1.0's final layout and release 1.1's library ECO, synthesized release 1.2's RTL (``release/1.2/rtl.f``) and rebuilt release 1.2's functional ECO, then synthesized today's RTL and the patch, and ran the metal-only ECO on release 1.2's layout: the spare mapping and reroute, OpenROAD's extraction, the check session, the one-corner timing, the comparison of the unchanged netlist, and the GDS. Then, for the platform's cell Liberty (revision 0.1.3) and the kit's (0.1.4) in turn, it ran the whole sign-off at the release bars, the cold-cache line's power and drop, the project's own scripts and the path group report, and last the hand-off views under revision 0.1.4 with their read-back. The whole command took 132 minutes. ``make eco-correlation`` and ``make eco-unchanged-fault`` ran in the same clone afterwards, and ``make drc-extra`` ran the kit's extra DRC rules on the same GDS in a checkout of the same tree. The path group reports of both revisions are ``017-path-groups-kit.rst`` and ``017-path-groups-platform.rst``.

A first release run of commit 10f05c7, one commit earlier, failed sign-off's record check at ``excepted_endpoints`` (20,242 against the 20,232 recorded for release 1.2), since the three spare flops bring ten endpoints under the reset pads' exceptions. The record was renewed with ``--record`` on both revisions (commit 3941229), and that run was stopped.

Verdicts::

    SIGNOFF PASS okenite-platform: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS okenite-kit: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed (both runs)
    own scripts, 0.1.3: 8 passed, 0 failed
    own scripts, 0.1.4: 8 passed, 0 failed
    path_groups: wrote build/reports/platform/path_groups.rst: 18 groups, 24 exceptions, 20,242 excepted endpoints
    path_groups: wrote build/reports/kit/path_groups.rst: 18 groups, 24 exceptions, 20,242 excepted endpoints
    readback: PASS, 5 of 5 read-backs agree (views under revision 0.1.4)
    make eco-unchanged-fault RELEASE=1.3: planted changes found: pin master

The lock check had nothing to compare in the clone, which holds the project alone; it passes in the project's own checkout. The configuration lists no fault and no rebuilt view of its own.

The bench
---------

Before any change, runs for the four cases of the review of release 1.2's starved-line change (DR-11 to DR-14, review table) were written from the specification and the interface and run on release 1.2's RTL (``release/1.2/rtl.f``). Sign-off runs at most twelve runs, so the cases share three runs, each with a content of its own (ring and slash glyphs of size 16 on frame lines 0 to 15).

.. list-table:: The new runs on release 1.2's RTL and on release 1.3's
   :header-rows: 1
   :widths: 12 40 24 24

   * - run
     - case
     - release 1.2
     - release 1.3
   * - ``dr11``
     - field 2: a one-clock ``vid_de`` glitch (low, high, low) at pixel 100 of line 1; field 4: three such pulses (DR-14)
     - ``BENCH FAIL field 2 line 4 pixel 9 : key 000 fill 10200, expected key 27e fill eae00``
     - pass
   * - ``dr12``
     - field 2: ``vid_fld`` 6 pixel clocks before line 0, line 0 cut to 609 pixels, its line end 4 core cycles after line 0's handover; field 4: line 0 cut to 500 pixels, its line end 816 core cycles into line 0's composition of 989
     - ``BENCH FAIL irq raised while no status bit is expected``, video first wrong at ``field 2 line 2 pixel 9 : key 000, expected key 008``
     - pass
   * - ``dr13``
     - ``vid_fld`` 6 pixel clocks before line 0, whole lines (DR-13)
     - pass
     - pass

DR-11 and DR-12 failed as the reading said. In DR-11 the second handover cut line 2's stream 3 core cycles after the first, before its group 0 was pushed, and every later line of the field starved. In DR-12 line 0's stream was cut the same way. With line 0 cut to 500 pixels, the line end came while line 0 was being composed, and every later line starved too, which the reading had not named. DR-13 did not happen: line 0 was composed in 989 core cycles and handed over 609 pixel clocks into line 0 (of 1,920), its group 0 was dropped for the starved line 0, and line 1 was composed in time. Composition takes at most 2,016 core cycles (16.8 us) against 25.9 us of active video, so line 0 is always handed over inside line 0 when the reference keeps whole lines. In DR-14 three one-pixel pulses start lines 2 to 5 within 81 ns, and the branch that holds ``owed_first`` at 3 is reached at line 5's start. On release 1.3 three stand-ins and line 5's group 0 arrive and three are dropped, so line 6 shows line 5's queued groups and underruns at pixel 32, and line 7 shows line 6's first 32 pixels. The next field start clears the count and field 5 is exact. The specification states that bound, and the run leaves lines 6 and 7 of that field unjudged.

With the RTL change of commit fd82e74 all twelve runs pass on the RTL, and sign-off ran them on the RTL and on the synthesized and final netlists from three random starts and from all ones. Sign-off's coverage of the RTL by the twelve runs is 99.74% of lines (1,535 of 1,539) and 99.47% of branches (566 of 569): the branch that holds ``owed_first`` at 3 is now reached, and the three branches left are those that the testbench README lists. The mutants are caught as before, 30 of 30 and 19 of 20 in control logic (survivor 107). All runs took 32.1 s of simulation in the run under revision 0.1.3 and 30.1 s in the one under 0.1.4, under the 40 s allowed.

Rebuild of releases 1.0, 1.1 and 1.2
------------------------------------

The changed RTL files' released text stands in ``release/1.2/``, and both file lists read it, so every release before 1.3 rebuilds exactly from this tree.

.. list-table:: Checksums (sha256) of the clean rebuild
   :header-rows: 1

   * - file
     - run 17
     - against
   * - ``build/flow/synth/okenite.v``
     - 50aff09f594bcd0ae3f7ba9d2607d73552a4fef164e6d93c4cf7be226e92b91c
     - runs 16 and 15
   * - ``build/flow/final.def`` (release 1.0)
     - 92552b99b50e1efb10bc867e4be51cb402e75ddb8cdf15239f176295a88d2e24
     - runs 16, 15 and 13
   * - ``build/flow/final.v``
     - b015ef6b85da89974fa44b224a331dfe0bb79ae62d9c356a56f86634fd512d12
     - runs 16 and 15
   * - ``build/flow/eco_library.def`` (release 1.1)
     - 3e0f64f5fdc81ae730ad9e2dfd0b6e49c63f750523272e537cb74f051670adaf
     - runs 16 and 15
   * - ``build/flow/eco_library.v``
     - 4f087e2a6e42f07baa5867536a866fb9ee4d869a47ee02c10bde74add3a79d1b
     - runs 16 and 15
   * - ``build/flow/synth_function/okenite.v``
     - 7800dd00b3e9b1e09bc201396139b5de93705cb16b0c57b9090cf3d774039b70
     - run 16
   * - ``build/flow/eco_function.def`` (release 1.2)
     - eea2250f34ecee8a9cabf3fcdfe03c1a47fac5d74bdfb8fafe865fee2fadce89
     - run 16
   * - ``build/flow/eco_function.v``
     - a8d89a78c99010c0bc1e20c26999441889b7e3ac7c71ed457b52b85c03c4dd96
     - run 16
   * - ``build/flow/synth_metal/okenite.v``
     - 48cc1ba98789ce0d4e90c56e14cab34df0798512bce63a2bf2f76bdc14dec056
     - release 1.3's synthesis, which sign-off proves the ECO against
   * - ``build/flow/eco_metal.def`` (release 1.3)
     - 47962db240d57c6c299a008bc55ec6bf5d8c17124838029b4a00c4ef61c95ac6
     - the same in the stopped run of commit 10f05c7 and in the project's checkout
   * - ``build/flow/eco_metal.v``
     - 76d413acde0cfa0f721a90517846c61875c06ee666cbd7e04e4393b06cc40504
     - the same in both
   * - ``build/flow/eco_metal.gds``
     - 7ec4587f483b7d1c8eedb9ca6a7d92d496d5e793ed87649ae05943945054986b
     - the same in both

The metal-only ECO
------------------

The patch (``flow/eco_metal_patch.sv``) is the RTL change written on release 1.2's nets. Its inputs are the line reader's registers, the net that enables its reads (``_003539_``), the blitter's ``show_valid``, ``started`` and ``auto_show``, the line end and field start pulses, and the blitter's inverted handover (``_002897_``), which every use of the handover reads. Its outputs take over the five loads of the read enable, the FIFO write enable's gate input, the buffer that feeds the FIFO's first-group flag, the eight FIFO entries' line-0 flag and the five loads of the inverted handover. Synthesized onto the spare types alone it has 24 cells: 7 NAND2, 5 NOR2, 6 inverters, 2 MUX2, 1 AND-OR and 3 flops.

::

    eco_metal changes: 0 cells added, 0 removed, 0 resized, 0 moved, 101 pins rewired,
        24 spares used in 8 groups with a reach up to 515.4 um, 66 nets rerouted
    clock: spare_16_flop0 hangs on clknet_leaf_454__000818_ beside u_core.u_channel_b.out_data[20], 97.98 um away
    clock: spare_94_flop0 hangs on clknet_leaf_428__000818_ beside u_core.u_output_stage.u_reader.stage_blank[3], 117.42 um away
    clock: spare_85_flop0 hangs on clknet_leaf_564__000818_ beside u_core.u_output_stage.u_pixel_fifo.wr_gray[0], 33.48 um away
    scan: spare_16_flop0 joins chain 9 after u_core.u_channel_b.out_data[20], 97.98 um away
    scan: spare_94_flop0 joins chain 14 after u_core.u_output_stage.u_pixel_fifo.storage[4][83], 88.08 um away
    scan: spare_85_flop0 joins chain 14 after u_core.u_output_stage.u_pixel_fifo.wr_gray[0], 33.48 um away
    eco_unchanged: 75741 cells compared, 0 added, 0 removed, 0 resized, 101 pins rewired, 0 spares, 0 misses

Chain 9 grows from 1,134 to 1,135 registers and chain 14 from 1,135 to 1,137, which is now the longest. No cell is added, removed, moved or resized, fillers included, and no tie net gains a load. No released gate lost all its loads. The router found 0 violations and ``check_antennas`` 0, and the 66 changed nets were routed on Metal1 to Metal5.

.. list-table:: Spares used (``build/flow/eco_metal/spares.rst``); reach is a spare's longest connection to the nearest other pin of each of its nets
   :header-rows: 1

   * - group
     - cells used
     - patch cells
   * - ``spare_4``
     - NAND2, NOR2
     - ``cut_first``'s next state
   * - ``spare_13``
     - inverter, NAND2
     - the inverted field start pulse, and ``show_again``'s next state
   * - ``spare_16``
     - flop, NAND2, NOR2
     - ``show_again``, its next state, and its term of the handover
   * - ``spare_19``
     - inverter, NAND2
     - the new inverted handover, 0.31 ns on the handover path
   * - ``spare_22``
     - NAND2
     - ``show_again``'s next state
   * - ``spare_85``
     - flop, two inverters, MUX2, NAND2, NOR2
     - ``cut_line0``, the FIFO's first-group and line-0 flags, the write enable, and part of ``cut_first``'s next state
   * - ``spare_88``
     - NOR2
     - the write enable
   * - ``spare_94``
     - AND-OR, flop, two inverters, MUX2, NAND2, NOR2
     - ``cut_first``, the read enable, the inverted line-0 flag of one FIFO entry, and the next states of ``cut_first`` and ``cut_line0``

A group holds one NAND2 and one NOR2, and the patch needs 7 and 5, so it takes 8 groups and its cells connect over up to 515 um. The spares of the first trial were placed at the middle of their input nets' drivers, which pulled the handover's gates 530 um away and cost 1.32 ns on the handover path (-0.025 ns of setup at slow). Placing the gates that drive released loads at those loads, and the rest at the nearest pins of their input nets, brought the cost to 0.31 ns. A second trial moved all loads of ``group_line0`` onto the patch, one of which feeds ``group_line0``'s own hold path through an inverter, and sign-off's equivalence check found that register's next state changed. The patch now gives that FIFO entry an inverted flag of its own.

The check session (``flow/eco_metal_check.tcl``) timed the extracted layout in both modes at the slow and fast corners with sign-off's parasitics, on-chip variation and port settings, and read every path through a patch net::

    eco_metal check patch slow        setup 1.4036 ns at u_core.u_blitter.g_walker[3].u_walker.lane_end[0][6]/D
    eco_metal check patch slow        hold  0.6316 ns at spare_16_flop0/D
    eco_metal check patch fast        hold  0.1816 ns at spare_16_flop0/D
    eco_metal check hold WNS fast:           0.0205 ns
    eco_metal check hold WNS shift_fast:     0.0205 ns

No setup or hold repair was needed, so no spare buffer is used for hold.

.. list-table:: The ECO stage's worst slacks before -> after, in its one-corner sessions (``build/flow/eco_metal/figures.rst``), ns
   :header-rows: 1

   * - cells
     - mode
     - corner
     - setup
     - hold
     - output setup
     - output hold
   * - 0.1.3
     - func
     - slow
     - +1.0692 -> +1.0692
     - +0.2298 -> +0.2297
     - +1.3969 -> +1.3969
     - +1.4720 -> +1.4720
   * - 0.1.3
     - func
     - fast
     - +2.9892 -> +2.9892
     - +0.0779 -> +0.0779
     - +3.1255 -> +3.1255
     - +0.3661 -> +0.3661
   * - 0.1.3
     - shift
     - slow
     - +3.3784 -> +3.3671
     - +0.2299 -> +0.2298
     - +19.1591 -> +19.1570
     - +4.6416 -> +4.6417
   * - 0.1.4
     - func
     - slow
     - +0.6713 -> +0.6713
     - +0.1229 -> +0.1239
     - +1.3528 -> +1.3528
     - +1.4405 -> +1.4405
   * - 0.1.4
     - func
     - fast
     - +2.9738 -> +2.9738
     - +0.0205 -> +0.0205
     - +3.0976 -> +3.0976
     - +0.3524 -> +0.3524
   * - 0.1.4
     - shift
     - slow
     - +3.3476 -> +3.3362
     - +0.1230 -> +0.1240
     - +19.0755 -> +19.0757
     - +4.5973 -> +4.5974
   * - 0.1.4
     - shift
     - fast
     - +7.3889 -> +7.3850
     - +0.0205 -> +0.0205
     - +24.9169 -> +24.9160
     - +1.6844 -> +1.6844

The typical corner moves by 1.4 ps at most. The forwarded clock's pad input slew stays at 0.1230 ns (slow), and the shift-mode setup bound of the reset pads loses 11.4 ps, as release 1.2's reroute cost it 41 ps (section Shift-mode setup of release 1.2 below).

Sign-off against release 1.2
----------------------------

.. list-table:: Run 16 (release 1.2) and run 17 (release 1.3), 0.1.3; 0.1.4
   :header-rows: 1
   :widths: 30 28 28 14

   * - figure
     - run 16
     - run 17
     - from
   * - setup, func, slow
     - +1.070 ns; +0.672 ns
     - +1.070 ns; +0.672 ns
     - sign-off slack
   * - shift: reset pad bound with recovery
     - +3.378 ns; +3.348 ns
     - +3.367 ns; +3.336 ns
     - sign-off slack
   * - hold, fast, both modes
     - +0.078 ns; +0.020 ns
     - +0.078 ns; +0.020 ns (+0.0203)
     - sign-off slack
   * - recovery (slow), removal (fast), func
     - +1.736, +0.107 ns; +1.606, +0.059 ns
     - +1.724, +0.107 ns; +1.598, +0.058 ns
     - path groups
   * - video outputs: output setup (slow), output hold (fast)
     - +1.387, +0.365 ns; +1.343, +0.351 ns
     - +1.387, +0.365 ns; +1.343, +0.351 ns
     - sign-off slack
   * - keyer latency
     - 4 pixel clocks
     - 4 pixel clocks, asserted by the bench on every line it checks, on the RTL and both netlists
     - bench
   * - clock latency, skew, clock-pin slew at typical
     - 2.83 ns, 0.423 ns, 57 ps; 2.83 ns, 0.424 ns, 59 ps
     - 2.83 ns, 0.423 ns, 59 ps; 2.83 ns, 0.423 ns, 61 ps
     - sign-off clocks
   * - worst clock-path slew, limit 0.232 ns
     - 0.2116 ns (``pix_clk`` pad); 0.2156 ns (``host_clk`` pad)
     - 0.2116 ns (``pix_clk`` pad); 0.2156 ns (``host_clk`` pad)
     - own script
   * - pixel clock insertion, slow / typical / fast
     - 2.341 / 1.453 / 0.956 ns; 2.383 / 1.487 / 0.992 ns
     - 2.342 / 1.453 / 0.957 ns; 2.384 / 1.487 / 0.992 ns
     - own script
   * - power, busy line; cold-cache line
     - 52.6; 52.9 mW; 46.4; 46.7 mW
     - 52.6; 52.9 mW; 46.4; 46.8 mW
     - sign-off power
   * - static drop, busy; cold-cache line, at sign-off power
     - 0.212; 0.214%; 0.219; 0.222%
     - 0.212; 0.214%; 0.219; 0.222%
     - sign-off ir
   * - worst current density at 1.25 times, busy; cold-cache line
     - 58.5; 59.1%; 69.0; 69.7% (VDD Metal1, before the script's change)
     - 30.6; 30.9%; 36.3; 36.8% (VSS TopMetal1)
     - own script
   * - utilization without and with the spares
     - 51.2%, 52.1%
     - 51.2%, 52.1%
     - own script
   * - scan chains
     - 16 of 171 to 1,135 registers
     - 16 of 171 to 1,137 registers, 1,201 shift cycles checked
     - own script
   * - coverage, lines and branches
     - 99.7%, 99.3% (nine runs)
     - 99.74% (1,535 of 1,539), 99.47% (566 of 569), twelve runs
     - sign-off coverage
   * - mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor 107)
     - sign-off mutants
   * - bench time, all runs
     - 29.0; 26.6 s
     - 32.1; 30.1 s
     - sign-off bench
   * - spare reach
     - every register within 150.1 um of a group
     - 125 groups whole, every register within 318.6 um of one; every used group keeps a buffer and a flop
     - ECO stage

Under the kit's revision the worst VDD segment of the cold-cache line is now a rail segment at (569.0, 2079.0), 25.4% (0.1.4), and the segment at (503.7, 2101.7) that read 69.7% reads 25.1% (0.1.3). The worst segment of both lines is on VSS TopMetal1 at (2691.0, 2680.7), near a supply pad, which the earlier script ranked below its Metal1 figures.

Correlation of the ECO stage with sign-off
------------------------------------------

``make eco-correlation`` (``build/flow/eco_metal/correlation.rst``) sets the stage's one-corner sessions against both sign-off runs: hold within 0.2 ps and setup within 6.6 ps at every mode and corner under both revisions, against bounds of 5 and 20 ps. The largest setup difference is the typical corner's output setup, +6.6 ps (0.1.4) and +4.6 ps (0.1.3), as in release 1.2.

Frozen
------

Both runs read ``PASS frozen 11 of 11``: base layers, pins, pin order, outline, placement and clock tree with 0 changes, the layers TopVia1, TopMetal1, TopVia2 and TopMetal2 with 0 changes, and the three listed exceptions (``spare_16_flop0``, ``spare_85_flop0``, ``spare_94_flop0``) each matching a change. ``layers`` names the layers that must keep their wires, vias and fill, so the routing layers that the ECO changed, Metal1 to Metal5 and Via1 to Via4, are left out of it and named in the reason.

The kit's extra DRC rules
-------------------------

A release run of over 10,000 cells leaves the kit's extra rules out. ``make drc-extra`` (``signoff/drc_extra.toml``, the chip's configuration with ``[decks] extra_rules = true`` and every time-out stretched six times) ran the drc check alone on release 1.3's GDS (sha256 7ec4587f..., the same as the run's) in the project's checkout, and on release 1.2's GDS of run 16 in a clone of its commit::

    release 1.3:  PASS  drc  3 of 3 items passed, 5217 s
    release 1.2:  PASS  drc  3 of 3 items passed, 5330 s
    note: not counted: 1071 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)

.. list-table:: Rules and markers of the extra-rule run on release 1.3's GDS
   :header-rows: 1

   * - deck
     - rules
     - markers
   * - front end, back end, wells
     - 591
     - 0, and the 1,071 ``Pad.fR`` markers inside the pads' black boxes that sign-off does not count
   * - density
     - 7
     - 0
   * - extra0 (wells, active, poly, implants, contacts and the other front-end extra rules)
     - 179
     - 0
   * - extra1 to extra4 (latch-up: ``LU.a``, ``LU.d``, ``LU.d1``, ``LU.c``, ``LU.c1``)
     - 5
     - 0
   * - extra5 (metal and via enclosure, area and fill rules of Metal1 to TopMetal2)
     - 88
     - 0

Each of the 272 extra rules reads 0 markers on both GDS files. The longest deck, extra0, ran on one core for 84 minutes.

Electromigration on the cold-cache line
---------------------------------------

Release 1.2's cold-cache line read 69.7% (0.1.4) and 69.0% (0.1.3) of the current limit at its worst Metal1 supply segment, up from 57.9% in release 1.1, against the 70% target. The segment was traced in the drop solver's current files of run 16 and in the two releases' DEFs and the cells' LEF pins.

- It is a link of the VDD mesh from node B at (503.710, 2101.680), on the 0.44 um rail (y 2101.46 to 2101.90), to node A at (503.510, 2100.940), 0.52 um below the rail's lower edge: 0.20 um across and 0.74 um up, 44.61 uA at the line's power and 55.76 uA at 1.25 times.
- Node A lies on no shape of the DEF. It lies in the VDD finger (x 503.45 to 503.71, y 2099.98 to 2101.90) of the flop ``u_core.u_blitter.u_settings.g_layer[0].g_entry[30].entry_active[12]`` and on the edge where that finger meets the VDD finger of ``spare_24_mux2`` (x 503.31 to 503.51), which release 1.2 placed where fillers stood. The solver cuts the merged metal into strips at the edges of both fingers, and node A is the middle of the shared edge. Release 1.1's mesh has no such node: the same current ran along the rail.
- The current is the rail's own. The solver joins all of an instance's pin shapes to one node, so the flop's pins carry the rail's current past 15 um of rail and give it back through node A.
- The link lies inside the flop's finger, which joins the rail, so the narrowest metal that the current crosses is the 0.44 um rail. The own script read only the DEF's supply wiring and the pins of pads and SRAMs, found no shape at node A, and judged the link at Metal1's minimum width (0.16 um).

The script now reads every instance's supply pins (commit 77da243). The link then reads 5.8% and the rail segment beside it, with the same current, 25.4%. The planted case ``tests/cases/em_finger_fault``, a copy of the spot with 100 uA along the mux's 0.2 um finger, still fails at 125.1%, and the existing case at 208.4%. On run 16's data the worst segments become:

.. list-table:: Worst supply segment at 1.25 times the power, own script, run 16's currents (0.1.4; 0.1.3)
   :header-rows: 1

   * - line, net
     - before
     - after
   * - release 1.1, cold, VDD Metal1
     - 57.9; 57.2%
     - 26.5; 26.2%
   * - release 1.2, cold, VDD Metal1
     - 69.7; 69.0%
     - 25.4; 25.1%
   * - release 1.2, busy, VDD Metal1
     - 59.1; 58.5%
     - 23.4; 23.2%
   * - release 1.2, cold, VSS
     - 57.5; 57.0% (Metal1)
     - 36.7; 36.3% (TopMetal1)
   * - release 1.2, busy, VSS
     - 58.3; 57.8% (Metal1)
     - 30.9; 30.5% (TopMetal1)

The solver builds a supply's mesh from that supply's special wiring and vias, its connections and the pin shapes of the placed instances. Signal wires never enter it, so a metal-only change adds no node. A scratch comparison of those inputs (not committed) read release 1.2's and release 1.3's DEFs as the same, and release 1.1's and 1.2's as different (3,063 placements only in 1.1 and 3,027 only in 1.2).

Shift-mode setup of release 1.2
-------------------------------

Sign-off's worst shift-mode path, the reset pads' 20 ns bound from ``rst_n`` to ``u_core.u_channel_a.out_data[10]``'s reset pin (``set_max_delay 20 -ignore_clock_latency``), lost 41.1 ps from release 1.1 to release 1.2 (3.4195 to 3.3784 ns under 0.1.3, 3.3887 to 3.3476 ns under 0.1.4). The path was timed again in sta from sign-off's netlist, Liberty, SPEF and SDC of runs 15 and 16, to within 0.1 ps of sign-off, and compared stage by stage.

Of its 27 nets only ``net10309`` has a new route. In release 1.1 its last 41.76 um ran on Metal1 at y 1336.02. Release 1.2 placed ``spare_73_flop0`` and ``spare_73_flop1`` in the row below, whose Metal1 shapes cross that track, so the ECO's reroute took it over Metal2, Metal3 and Metal4 (130.08 to 137.64 um, 8 to 14 cuts, 228 to 343 ohm). The detour runs beside a clock leaf net and over two flops' data pins, which adds 7.75 fF of coupling (19.20 to 26.69 fF).

.. list-table:: Stages that changed, 0.1.3 (0.1.4 within 0.1 ps)
   :header-rows: 1

   * - driver
     - load, fF
     - cell delay, ps
     - change, ps
   * - ``rebuffer10309`` (buf_2), on ``net10309``
     - 21.70 -> 29.19
     - 242.0 -> 260.0, wire 3.1 -> 5.8
     - +20.7
   * - ``rebuffer11271`` (buf_2), input slew 89 -> 112 ps
     - 39.66 -> 39.67
     - 225.2 -> 236.7
     - +11.5
   * - ``rebuffer10331``, ``rebuffer10855`` and ``rebuffer11383``, whose nets gained 0.5 to 0.7 fF of coupling to new spare tie nets (``spare_54_low_c``, ``spare_64_low_c``, ``spare_64_high``)
     - +0.5 to +0.7 each
     -
     - +5.4
   * - ``rebuffer10891``, ``rebuffer10344`` and ``rebuffer10347`` (slew and 0.1 fF)
     -
     -
     - +2.5
   * - seven stages before ``rebuffer10731``, and the recovery time
     -
     -
     - +0.7

So 32 ps of the 41 come from the one detour around the spare flops, and most of the rest from coupling to the spares' tie nets. Release 1.3's reroute takes another 11.4 ps from this bound under both revisions (ECO stage figures), which leaves +3.336 ns (0.1.4).

Open
----

- The count of lines owed their group 0 holds at 3 (DR-14). Three or more short gaps of ``vid_de`` within about 100 ns start four lines before a first group can return, and the lines after them may show groups of the line before them until the next field start. The specification states the bound, and ``dr11`` reaches the branch but leaves those lines unjudged.
- A group holds one NAND2 and one NOR2, so the patch spreads over 8 groups and its longest connection runs 515 um, against the 150 um that the groups' grid aims at. It costs the handover path 0.31 ns and leaves 1.40 ns of setup on the patch's paths. 125 groups stay whole, and the farthest register is 318.6 um from one.
- Hold at the fast corner is +0.0203 ns under revision 0.1.4, the repair margin and no more, as in releases 1.1 and 1.2.
- Control mutant 107 survives (19 of 20), as before.
- The reset pads' shift-mode bound has lost 41 ps in release 1.2 and 11.4 ps in release 1.3 to reroutes around spare cells, and keeps +3.336 ns (0.1.4).
- The ECO's one-corner sessions read output setup at the typical corner 6.6 ps (0.1.4) and 4.6 ps (0.1.3) above sign-off, inside the 20 ps allowed, as in release 1.2.
- The own drop and electromigration script still judges 2,523 VDD and 2,353 VSS segments at the narrowest width or one cut, mostly vias between Metal1 and Metal2 and at the top layers. On release 1.2's currents the worst of them read 23.0%, and none was traced.
- 52,728 synthesized cells stand against the plan's 31,000. The Liberty views leave out ``-through`` and ``-to`` exceptions, and the SPEF views keep sign-off's ``*DATE`` line. The stages up to release 1.1 still time with revision 0.1.3.
