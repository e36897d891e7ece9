Run 18: release 2.0, the 135 MHz speed grade
============================================

Release 2.0 runs ``core_clk`` at 7.407 ns on release 1.3's die and pads. Release 2.0 is commit 8e4b3b9, signed off by ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of it (section Release run). This record follows the grade from the bench at the new period through the cost on release 1.3's layout, the first placement and the layouts that led to the released one, to the sign-off runs. Unless a table says otherwise, figures are at the slow corner in functional mode under the kit's cell Liberty (revision 0.1.4), with scan flops, clock gates, 5% OCV and the grade's 0.223 ns of setup uncertainty in.

The bench at 7.407 ns
---------------------

The twelve runs of the 120 MHz grade ran at 7.407 ns on the RTL of commit 8ed0f36 through the grade's own design file (``signoff run signoff/okenite135.toml --only design,bench``), and every command line carried ``+period_ns=7.407``. Eleven passed. ``dr12`` failed::

    fail run/test=dr12: BENCH FAIL field 2 line 1 pixel 11 : key 1c5 fill eae00, expected key 000 fill 10200 (at 207638.3 ns)

Its line ends are timed in core cycles for 8.333 ns: at that period line 0's line end reaches the core 4 cycles after line 0 is handed over. At 7.407 ns line 0 is handed over 127 cycles before its line end, its group 0 goes out normally, and line 1 is handed over with 48 groups written. Line 1 then shows those 48 groups and key 0 with black fill after them, which is what the specification asks for at that corner, while the case expects key 0 throughout. The case, not the chip, is at fault. A trace of ``underrun``, ``dr11`` and ``dr13`` at both periods showed each still reaching the corner it was written for.

``model/gen_cases.py --core-ns`` now writes a case for any core period, and regenerates the 24 locked files byte for byte at the default. ``dr12_135`` cuts line 0 to 541 and 444 pixels, so that its line ends keep dr12's 993 and 816 core cycles, and adds a field 6 whose line 0 of 538 pixels ends in the very cycle of line 0's last group write. That field failed on the RTL (``BENCH FAIL irq 0 with select 3, expected 1``): the blitter sent line 1 out empty but did not set status bit 2. The blitter now also takes a line 0 not yet handed over (commit ba80fb5). ``dr12_135`` takes dr12's place among the grade's twelve runs, and ``dr12`` runs at 8.333 ns beside them as an extra bench, which sign-off counts for coverage and mutants but not at a release.

.. list-table:: The twelve runs at 7.407 ns, CPU seconds of the simulator
   :header-rows: 1

   * - run
     - first run (8ed0f36)
     - after the changes
   * - workload
     - pass, 6.40
     - pass, 6.90
   * - resets
     - pass, 3.31
     - pass, 2.36
   * - packets
     - pass, 2.51
     - pass, 2.26
   * - commit
     - pass, 2.55
     - pass, 2.63
   * - cache_bound
     - pass, 2.64
     - pass, 3.01
   * - dr1
     - pass, 2.35
     - pass, 2.63
   * - reload
     - pass, 2.54
     - pass, 2.60
   * - render
     - pass, 4.46
     - pass, 3.64
   * - underrun
     - pass, 2.12
     - pass, 1.89
   * - dr11
     - pass, 2.71
     - pass, 2.86
   * - dr12 / dr12_135
     - dr12 fails at field 2 line 1 pixel 11
     - dr12_135 passes, 3.27
   * - dr13
     - pass, 1.62
     - pass, 1.54

``render`` has tiles missing on 8 lines of its first field at 8.333 ns and 7 at 7.407 ns, counted from the reset that empties the cache (the run has no flush), and ``workload`` on 7 and 6 lines after its flush, from a probe on the cache's lookups of the composed lines.

Release 1.3's layout at 7.407 ns
--------------------------------

Before any rebuild, release 1.3's routed layout (``eco_metal.def`` of run 17 with sign-off's parasitics of that DEF) was timed with the grade's constraints by the path group report and ``flow/grade_cost.tcl``. Only the core registers miss, and of those only the flattener and two others. Setup of every core-to-core path drops by 0.899 ns, the period's 0.926 ns less 0.027 ns of uncertainty.

.. list-table:: Release 1.3 at 8.333 and 7.407 ns
   :header-rows: 1

   * - paths
     - 8.333 ns
     - 7.407 ns
     - failing at 7.407 ns
   * - core registers
     - +0.671
     - -0.228 (TNS -1.052)
     - 12: 10 flattener registers, ``u_blitter.ink_low[7]``, ``u_glyph_cache.push_tag[3]``
   * - tag lookup
     - +0.915
     - +0.016
     - 0
   * - into the flattener
     - +0.671
     - -0.228
     - 10
   * - SRAM reads, each of the eleven
     - +1.199 to +1.368
     - +0.300 to +0.469
     - 0
   * - every other group
     - 
     - at least +0.016
     - 0

First placement on release 1.3's floorplan
------------------------------------------

Today's RTL (commit ba80fb5) was synthesized at 7.407 ns with revision 0.1.4 and placed on release 1.3's floorplan, with the grade's spare groups and reset trees, and timed on placement estimates with ideal clocks. Only the SRAM reads (-0.093 ns, before the tree hangs the SRAM clocks 0.5 ns early) and one video output (-0.033 ns, before the pixel tree's delay) miss.

.. list-table:: First placement, ideal clocks, by path group
   :header-rows: 1

   * - group
     - worst slack, ns
   * - core registers, tag lookup
     - +0.157
   * - into the flattener
     - +0.213
   * - tag lookup, key to hit
     - +0.379
   * - SRAM read
     - -0.093 (589 of 664 endpoints)
   * - video outputs
     - -0.033
   * - reset recovery and removal
     - +1.548
   * - pixel and host registers, crossings, ports
     - +2.392 or more

Utilization was 47.5% without the spare groups and 48.7% with them (own script).

Layouts of the grade
--------------------

Each layout below ran every stage from synthesis or the floorplan to the post-route stage. Overflow is the global route's last report, in gcell edges over the adjusted capacity (tracks over in brackets); every one of them had free tracks, and detailed routing ended with no violation.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 12 38

   * - layout
     - utilization
     - hold cells
     - overflow
     - what was learnt
   * - first, 2,240 um core, hold repaired to 0.1 ns at every stage
     - 52.3%
     - 7,666
     - 5 (5)
     - The overflow stood in the east column's west halo at its pin edges, under a TopMetal1 strap pair's via stacks.
   * - half density at the east channels' ends, early hold margin 0.05 ns
     - 52.7%
     - 6,496
     - 9 (11)
     - The blockages moved the crowding and made it worse, and were taken out.
   * - post-route stage on sign-off's parasitics at 0.03 ns, early stages repair only misses; east column 20 um east
     - 52.3%
     - 4,326
     - 6 (6)
     - The post-route stage needed 46 to 67 cells. Utilization stayed over 52%, which sets the core.
   * - core of 2,260 um
     - 50.1% (routed)
     - –
     - 1 (1)
     - The east halo now held a strap pair. The forwarded clock's pad pin read 0.2332 ns, over the clock-path limit, until a buffer was added.
   * - east column 7 um east of the middle
     - 50.5%
     - 3,985
     - 4 (4)
     - Both halos between strap pairs. The overflow sat where the SRAMs' pin edges cut gcells 6.7 um deep.
   * - pin edges moved to gcell boundaries; then the side edges too; then 40 um corner blockages
     - 
     - 
     - 8, 12, 39
     - Each moved the overflow to the SRAM corners or made it worse. None was kept.
   * - released layout: parser read enable takes the host link reset, synchronizers at the middle of their loads
     - 50.3% (51.5% with spares)
     - 4,450
     - 1 (1)
     - One edge beside bank 4's east halo stays one track over.

Link reset assertion
--------------------

``flow/reset_assertion.tcl`` times the link resets' assertion edge with the timer's preset and clear arcs on, at the slow corner on sign-off's parasitics, through the reset tree, the clear pins and each cleared register into every endpoint behind it.

.. list-table::
   :header-rows: 1

   * - layout
     - host link
     - pixel link
   * - release 1.3, 8.333 ns
     - -0.390 ns
     - -0.481 ns
   * - release 1.3, 7.407 ns
     - -1.289 ns (164 endpoints, the glyph cache behind ``inval_valid``)
     - -1.380 ns (520 endpoints, the pixel FIFO's words and the blitter)
   * - first grade layout, 7.407 ns
     - -0.830 ns into the glyph cache through ``inval_valid``, -0.363 ns into the parser's ``commit_pending`` and ``status``
     - -0.434 ns into the walkers through the field start pulse
   * - after the pulses clear on an edge (da0bf4f)
     - -0.554 ns into ``commit_pending`` through the FIFO read side's cleared pointers
     - passes (+0.146 ns)
   * - released layout (941653b, 178a3e1)
     - +0.088 ns; tree 0.386 to 1.699 ns after the mux
     - +2.034 ns; tree 0.509 to 1.048 ns after the mux

The check fails at a core period of 5 ns (``make reset-assertion-fault``).

Global route
------------

The one edge left over lies beside the east halo of bank 4, at (1404, 1282) um, with a capacity of 14 tracks and 15 used, and the router finds a free track there. Before the released layout the overflow stood where an SRAM's pin edge cuts a gcell deep or where a TopMetal1 strap pair's via stacks sit in an SRAM halo. The east column's 7 um move cleared the halos. Moving each row so that its pin edge met a gcell boundary cleared the pin edges but left 8 edges at the SRAMs' corners, and aligning the side edges as well left 12, so neither was kept.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 8e4b3b9 with an empty build folder took 80 minutes. It rebuilt release 1.3's layout beside the grade's (``make -j2 layout``), ran both cell revisions side by side, and wrote the hand-off views under revision 0.1.4.

Verdicts::

    SIGNOFF PASS okenite135-platform: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS okenite135-kit: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  frozen       2 of 2 items passed (both runs)
    PASS  drc          3 of 3 items passed (both runs; the kit's extra rules not run, a release of over 10,000 cells)
    PASS  lvs          24 of 24 items passed (both runs)
    own scripts, 0.1.3: 9 passed, 0 failed
    own scripts, 0.1.4: 9 passed, 0 failed
    reset_assertion: PASS (0.1.4: worst slack 0.088 ns; 0.1.3: 0.292 ns)
    path_groups: wrote build/reports/kit/path_groups.rst: 18 groups, 24 exceptions, 20,260 excepted endpoints
    path_groups: wrote build/reports/platform/path_groups.rst: 18 groups, 24 exceptions, 20,260 excepted endpoints
    readback: PASS, 5 of 5 read-backs agree (views under revision 0.1.4)

The lock check had nothing to compare in the clone; it passes in the project's checkout.

Two release runs came before. The run of commit f2d648f passed 29 checks under each revision and failed the record check: ``timed_endpoints`` was not in ``runs/signoff.csv``, because the subset of checks that recorded the grade's figures had left out the constrained check. Its own scripts passed 7 of 9 under each revision, and both drop and electromigration runs stopped on a missing folder for their tables, which the check no longer made once another configuration's timer logs had a folder of their own. The same runs passed when ``make views`` ran them after the folder existed. Commit 5e38d09 recorded the figure, commit 8e4b3b9 made the check create the folder, and a run of 7c660fc was stopped in its layout stages for the second fix.

The release's layout files: ``final.def`` sha256 01291662..., ``final.v`` e0d8ee4e..., ``final.gds`` 75cdfc44..., synthesis 5f1f6a9f..., the same in every run of this commit's RTL and flow.

.. list-table:: Release 2.0 at sign-off, revision 0.1.4 and 0.1.3
   :header-rows: 1

   * - figure
     - 0.1.4 (kit)
     - 0.1.3 (platform)
   * - setup, slow corner, func / shift
     - +0.0927 / +1.0795 ns
     - +0.2914 / +1.1639 ns
   * - hold, fast corner, func / shift
     - +0.0305 / +0.0305 ns
     - +0.0575 / +0.0576 ns
   * - clock skew, latency, slew
     - 0.346 ns, 3.27 ns, 57 ps
     - 0.345 ns, 3.27 ns, 55 ps
   * - power, busy line / cold-cache line
     - 57.31 / 51.93 mW
     - 56.97 / 51.57 mW
   * - static drop at sign-off, busy / cold-cache line
     - 0.242% / 0.247%
     - 0.239% / 0.245%
   * - bench time, twelve runs
     - 36.9 s
     - 37.9 s
   * - coverage, mutants, control mutants
     - 99.74% lines, 99.48% branches; 100%; 95%
     - the same
   * - cells
     - 52,966 synthesized, 77,048 placed
     - the same
   * - post-route stage against sign-off
     - within 0.6 ps of hold and 1.5 ps of setup
     - within 0.6 ps of hold and 1.3 ps of setup

The 120 MHz line
----------------

The clone rebuilt releases 1.0 to 1.3 on the way to the frozen table's start, and every layout and netlist has run 17's checksum: synthesis 50aff09f, ``final.def`` 92552b99, ``final.v`` b015ef6b, ``eco_library.def`` 3e0f64f5, ``eco_library.v`` 4f087e2a, release 1.2's synthesis 7800dd00, ``eco_function.def`` eea2250f, ``eco_function.v`` a8d89a78, release 1.3's synthesis 48cc1ba9, ``eco_metal.def`` 47962db2 and ``eco_metal.v`` 76d413ac. The project's checkout rebuilt ``eco_metal.gds`` with run 17's checksum 7ec4587f. A release sign-off of release 1.3 from this tree (``signoff run signoff/okenite.toml -D layout=eco_metal --release`` under revision 0.1.4, in the project's checkout) passed its first 21 checks, lock to equiv, and then stopped with no verdict while three sign-off runs and CI shared the machine. It was not run again in this session.

The post-route stage against sign-off
-------------------------------------

``flow/eco_library_table.py --stage eco correlation`` set the post-route stage's figures (``build/flow135/eco/after``) against both sign-off runs of the first release run, whose layout is the same file::

    0.1.4 (kit)       func   slow    setup  +0.0921  +0.0927  -0.6 ps
    0.1.4 (kit)       func   fast    hold   +0.0305  +0.0305  -0.0 ps
    0.1.4 (kit)       shift  slow    setup  +1.0788  +1.0795  -0.7 ps
    0.1.3 (platform)  func   slow    setup  +0.2907  +0.2914  -0.7 ps
    0.1.3 (platform)  shift  slow    setup  +1.1626  +1.1639  -1.3 ps
    0.1.3 (platform)  func   fast    hold   +0.0576  +0.0575  +0.1 ps

Every mode and corner lies within 0.6 ps of hold and 1.5 ps of setup, against 5 and 20 ps allowed. The post-route stage itself added 71 cells, resized 7 and moved 3, and rerouted 140 nets. The path group reports of both revisions are ``018-path-groups-kit.rst`` and ``018-path-groups-platform.rst``.
