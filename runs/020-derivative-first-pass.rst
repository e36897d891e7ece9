Run 20: the 64-tile derivative's first pass
===========================================

Release 3.0 is a derivative with 64 cache tiles in 16 sets, behind eight 1024x64 coverage banks, at 120 MHz on a die of its own (specification, section Derivative with a 64-tile cache). This run takes it from the RTL freeze (commit a2880ce) through synthesis, a floorplan chosen from two costed arrangements, every layout stage to GDS (``make derivative``, flow of commit d21e092), and sign-off at the release bars under both cell revisions. It is a first pass: it is not signed off, and its failures are recorded here for the closure that follows. Figures are at the slow corner in functional mode under revision 0.1.4 unless stated, with scan flops, clock gates, 5% OCV and 0.25 ns of setup uncertainty in.

Model and bench
---------------

The reference model and the case generator take the cache size. Of the twelve runs, only ``cache_bound`` and ``dr1`` expect other lines at 16 sets, since both rest on five codes of one set at one size and phase. The derivative's twelve runs in ``design64.json`` are ``workload64``, ``resets``, ``packets``, ``commit``, ``cache_bound64``, ``dr1_64``, ``reload``, ``render``, ``caption64``, ``string64``, ``dr11`` and ``dr12``. ``caption64`` and ``string64`` take the places of ``underrun`` and ``dr13``, which test only the output stage, whose corners ``packets`` and ``dr12`` also reach. Review finding DR-21 asked for three cases:

.. list-table:: The cache cases of review finding DR-21
   :header-rows: 1

   * - case
     - 64-tile RTL
     - 32-tile RTL
   * - ``cache_bound64``: four keys of one set protected on a line and a fifth key of that set, on four layers in four sets
     - passes, status bit 1 and the counter as expected
     - fails (``irq 0 with select 2, expected 1``)
   * - ``caption64``: 64 keys within the bound, four in every set, judged exactly once rendered
     - passes, ``irq`` low throughout
     - fails (``irq raised while no status bit is expected``)
   * - ``caption64_on32``: the same caption at 8 sets, eight keys in every set
     - fails (``irq 0 with select 2, expected 1``)
     - passes on both 32-tile levels (extra bench), status bit 1 and the counter at 255
   * - ``string64``: two headlines numbered in string order
     - passes, 16 failed allocations (bounds 4 to 120)
     - not run

A case meant to cross the bound that does not makes the generator stop, and so does a ``caption64`` that leaves some set with fewer than four keys on an exact line. The first ``caption64`` held 34 keys with at most four a set, and under it control mutant 95 survived: a write-back lost from set 15 way 1 (``rtl/glyph_cache.sv``, line 180, in the logic of ``base_key``). A lost key misses on the next line and takes a way that is still free, so the glyph is only late, until a set holds four keys in use. Captions with two and three keys in every set let the mutant pass as well; with four in every set ``caption64`` catches it (``BENCH FAIL irq raised while no status bit is expected``).

.. list-table:: The derivative's bench, coverage and mutants
   :header-rows: 1

   * - check
     - result
   * - bench, twelve runs on the RTL
     - 17 of 17, 34.4 s of simulation in the run under 0.1.4 and 43.2 s in the one under 0.1.3, which shared the machine with a layout rebuild and the own scripts (the bar is 40 s)
   * - gatesim, synthesized and final netlists
     - 24 of 24
   * - coverage
     - 99.74% of lines, 99.48% of branches
   * - mutants
     - 30 of 30, and 20 of 20 in control logic
   * - glyph cache unit testbench (``make unit``)
     - 13 of 13 at 8 sets and at 16 sets

The workload keeps 30 keys, at most two a set: by the model's count the 64 keys of a flush take about 44 lines to render, more than a field of 17 lines.

Earlier releases
----------------

Review finding DR-22: releases 1.0 to 2.0 must keep their own text. A fresh clone of commit a4dfe51 rebuilt every release layout with ``make -j2 layout`` and ``make build/flow/eco_metal.gds`` in 37 minutes, and every file has run 18's checksum: synthesis 50aff09f, ``final.def`` 92552b99, ``final.v`` b015ef6b, ``eco_library.def`` 3e0f64f5, ``eco_library.v`` 4f087e2a, release 1.2's synthesis 7800dd00, ``eco_function.def`` eea2250f, ``eco_function.v`` a8d89a78, release 1.3's synthesis 48cc1ba9, ``eco_metal.def`` 47962db2, ``eco_metal.v`` 76d413ac, ``eco_metal.gds`` 7ec4587f, and release 2.0's synthesis 5f1f6a9f, ``final.def`` 01291662, ``final.v`` e0d8ee4e and ``final.gds`` 75cdfc44.

``make equiv-release-2.0`` proves release 2.0's netlist against ``release/2.0/rtl.f`` and against ``rtl/`` without the define::

    Verdict: EQUIVALENT (exit 0)    release 2.0's netlist against release/2.0/rtl.f
    Verdict: EQUIVALENT (exit 0)    the same netlist, bank SRAM paths under g_sram, against rtl/
    Verdict: NOT-EQUIVALENT (exit 1)    make equiv-release-2.0-fault, host_ready driven inverted

The two texts meet at the netlist because the checker refused word-level RTL as the candidate. A planted flip of one hash bit ended ``INCONCLUSIVE (exit 2)`` after 263 s, which fails the proof but gives no verdict of difference, so the fault case inverts a pad's drive instead.

Synthesis
---------

Review finding DR-24. Synthesis of ``rtl/`` with 16 sets at 8.333 ns under revision 0.1.4 gives 58,296 cells (17,351 registers) and 1.238 mm² of standard cells, against 52,920 cells and 1.147 mm² at 32 tiles. The cache's second half adds 0.091 mm² (about 0.106 mm² once its registers are scan flops), as the plan estimated, but 5,376 cells against its 3,000. The glyph cache alone grows from 7,108 to 12,890 cells. The specification now plans 58,300 cells, under the ceiling of 68,000.

Floorplan
---------

Review findings DR-23 and DR-25. The core of 2,492.8 um and the die of 3,232 um come from the utilization rule (specification, section Derivative with a 64-tile cache, subsection Outline). Both arrangements were placed on that core with 190 um between the bank columns, to detailed placement with spare groups and reset trees, and routed globally:

.. list-table:: Arrangements on one core
   :header-rows: 1

   * - figure
     - A, rows
     - B, upright banks
   * - bank SRAM pin nets, placed length
     - 49.2 mm
     - 57.4 mm
   * - all nets, placed length
     - 5.29 m
     - 5.13 m
   * - global route, edges over the adjusted capacity; length
     - 6 edges, 6 tracks; 7.67 m
     - 9 edges, 9 tracks; 7.39 m
   * - gcells at 90% or more
     - 2,968
     - 2,448
   * - core registers; tag lookup, key to hit; bank read
     - +0.211; +0.471; +0.775 ns
     - +0.143; +0.390; +0.784 ns
   * - Metal4 to Metal5 grid vias on one bank
     - 1,904
     - 36

A was chosen. The scan converter, fenced into row A's east strip and channel A as planned, left placement 1.374 ns short (bank read −0.574 ns), so no unit is fenced. The routing stage's global route on a 190 um spine left 33 gcell edges over, most where the spine meets channel B. On a 230 um spine two builds left 12 and 29, and the layout of this run is the second.

Layout stages
-------------

.. list-table:: Stage figures, ``make derivative``
   :header-rows: 1

   * - stage
     - figure
   * - global placement
     - core_clk −1.127 ns (estimated wires, ideal clocks)
   * - spare groups
     - 163 groups (104 on the grid), 2,608 cells, farthest register 124.8 um before legalization
   * - reset trees
     - core reset 9,929 loads in 4 levels of 1,422 buffers, insertion 1.558 to 3.374 ns
   * - detailed placement
     - core_clk −0.024 ns, TNS −1.767 ns
   * - clock trees
     - core_clk latency 4.216 to 4.332 ns (skew 0.116 ns) over 16,934 registers; bank SRAM taps 0.778 to 0.810 ns early, the other SRAMs 0.46 to 0.48 ns; hold at the fast corner +0.008 ns
   * - routing
     - ``GRT-9010`` 29 gcell edges exceed the adjusted capacity by 34 tracks, all with free tracks; 32,920 to 0 router violations; 0 antenna violations; setup +0.378 ns, hold −0.031 ns (flow's extraction)
   * - post-route stage (sign-off's parasitics)
     - 422 cells added, 164 resized, 73 moved, 1,168 nets rerouted; setup +0.1189 ns, hold −0.0514 to +0.0300 ns (0.1.4); setup +0.2666 ns, hold +0.0425 ns (0.1.3)
   * - GDS
     - seal ring and fill, densities within their windows (Metal5 48.6%, windows 33.6 to 57.2%)

The layout rebuilt in the fresh clone of commit 8a03687 with the same checksums: synthesis a1b53ae3, ``final.def`` 30b448fa, ``final.v`` 51759def, ``final.gds`` 5e45309f. Every stage but the GDS takes about four minutes, and the GDS 25.

Sign-off
--------

``signoff run signoff/okenite64.toml -D cells=CELLS --release`` in the project's checkout. The two revisions first ran side by side, and the kernel stopped the one under 0.1.3 for lack of memory after its routing check (anon-rss 18.5 GB; the derivative's run holds about 18 GB). It ran again alone::

    SIGNOFF FAIL okenite64-platform (not signed off): 29 passed; failed: electrical, record; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL okenite64-kit (not signed off): 29 passed; failed: electrical, record; not applicable: rebuilt, levels, faults

Failing checks by class, the same under both revisions:

- electrical, slew: ``fail slew/func/slow_1p08V_125C: 16 pins over; worst u_core.u_pix_reset.stage_1$_DFF_PN0_/D 3.243 ns (at most 2.507), u_core.u_scan_converter.g_entry[0].entry[39]$_DFF_P_/RESET_B 3.137 ns``, and the same in shift mode. All 16 pins are on two constant-high nets, ``net3280`` and ``net3782``: the pixel reset synchronizer's first data input and the reset pins of registers without a reset (scan converter entries, the pixel link synchronizer's stages, the blitter's ink bounds). Placement's repair joined each net's loads behind chains of 1-drive buffers and inverters (``rebuffer3272``, ``rebuffer3280``, ``rebuffer3782``) across hundreds of microns. The 33 output pads over their own 1.2 ns limit face the board and are listed under ``[[timing.macro_pin]]``, as in every release.
- record: ``runs/signoff.csv has no row for okenite64-kit``. The derivative is not released, and its figures are not recorded.

Every other check passed, among them frozen (pin order against release 2.0's layout), slack in both modes at all three corners, clocks, DRC of the main decks (the extra rules are left out at a release of this size), LVS, antenna, routing, equivalence, gatesim, power and drop.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - 0.1.4 (kit)
     - 0.1.3 (platform)
   * - setup, slow corner, func / shift
     - +0.119 / +1.816 ns
     - +0.268 / +1.848 ns
   * - hold, fast corner, func / shift (worst over corners)
     - +0.0302 / +0.0295 ns
     - +0.0424 / +0.0424 ns
   * - clock skew, latency, slew
     - 0.356 ns, 4.27 ns, 57 ps
     - 0.356 ns, 4.27 ns, 56 ps
   * - power, busy line / cold-cache line
     - 55.83 / 49.99 mW
     - 55.51 / 49.64 mW
   * - static drop at sign-off, busy / cold-cache line
     - 0.237% / 0.239%
     - 0.234% / 0.237%
   * - cells
     - 58,261 synthesized (sign-off's count), 83,757 placed
     - the same
   * - die, core
     - 3,232 × 3,232 um; 2,492.64 × 2,491.02 um
     - the same

The path group reports are ``020-path-groups-kit.rst`` and ``020-path-groups-platform.rst``. The worst functional setup paths under 0.1.4: core registers +0.119 ns (``u_host_fifo.rd_binary[0]`` to the parser, of which about 1.6 ns is hold delay cells and a 1-drive buffer of 1.03 ns), tag lookup +0.579 ns, key to hit +1.023 ns, SRAM read +0.638 ns (bank 0), video outputs +1.186 ns, hold +0.030 ns.

Own scripts
-----------

``make power-cold RELEASE=3.0`` and ``make own-checks RELEASE=3.0`` under each revision. Against sign-off, the post-route stage's hold lies within 0.9 ps at every mode and corner under both revisions, and its setup within 1.1 ps in functional mode at the slow and fast corners and within 6.0 ps in shift mode. At the typical corner in functional mode the stage reads setup 109 ps (0.1.3) and 110 ps (0.1.4) better than sign-off (+2.493 against +2.383 ns under 0.1.4), beyond the 20 ps that release 2.0 held. This was not traced.

.. list-table::
   :header-rows: 1

   * - script
     - 0.1.4 (kit)
   * - scan_shift
     - 16 chains of 171 to 1,210 registers shifted 1,274 cycles
   * - xprop
     - none of 21,935 samples unknown, RTL and final netlist
   * - pix_insertion
     - 2.540 / 1.577 / 1.037 ns at slow / typical / fast (at most 3.5 ns)
   * - utilization
     - 51.8% (81,152 cells, 1.727 mm² over 3.335 mm²), 53.0% with 2,605 spare cells
   * - em, busy line
     - drop 0.30% VDD, 0.27% VSS at 1.25 ×; worst segment 30.4% (VSS Metal1)
   * - em, cold-cache line
     - drop 0.30% VDD, 0.29% VSS; worst segment 31.8% (VDD Metal1)
   * - tm2_spacing
     - no place closer than 5 um
   * - clock_slew
     - 0.2167 ns of 0.232 at ``u_pad_pix_clk/p2c``
   * - crossing_bound
     - 8.333 ns, the core period

Under 0.1.3 all nine pass as well, with pixel insertion 2.528 ns at the slow corner, drop at most 0.30% and the worst segment 31.5% (cold-cache line), and clock-path slew 0.2160 ns. ``make checks-faults RELEASE=3.0`` finds all nine planted faults. The scripts now take the SRAM masters from the configuration's ``[[macro]]`` entries, and on releases 2.0 and 1.3 print the same lines as before. X-propagation now simulates the configuration's own design file, so release 2.0's is ``design135.json`` where it was ``design.json``, with the same result.

The picture of the routed derivative is ``doc/routed64.png``.

Not run
-------

The link resets' assertion edge (``make reset-assertion``), the hand-off views and the kit's extra DRC rules were not run on the derivative. The die area is not yet a goal of its limits.
