Runs
====

Each row is one run of the flow from a clean build of the named commit. Slacks are at the slow corner (1.08 V, 125 C) in functional mode, with scan flops, clock gates, 5% OCV and the 3% setup uncertainty in. Before the clock tree they use ideal clocks and placement parasitics. From the clock tree on, hold is the worst over functional mode and scan shift at the fast corner (1.32 V, −40 C), and routed figures use extracted wires. Area is the standard-cell area in the core, SRAMs and pads excluded. Runs 14 to 18 give the figures under cell revision 0.1.4, and their records give 0.1.3's. Run 18 is the 135 MHz grade, at 7.407 ns. Run 20 is the 64-tile derivative at 8.333 ns, a first pass, and run 21 its release run. Run 22 lays out both shipped levels again, and run 23 signs off run 22's derivative layout as it stood in the build, with no new flow run. Run 24 lays out both levels again from new RTL, first with trial settings that were taken back. A dash marks a figure that the stage does not give yet.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 10 10 10 10 10 14

   * - run
     - commit
     - stage reached
     - core WNS, ns
     - TNS, ns
     - hold, ns
     - overflow
     - DRC
     - area, mm²
   * - 1
     - 309eb61
     - detailed placement
     - +0.712
     - 0
     - –
     - –
     - –
     - 1.35
   * - 2
     - 3a45318
     - detailed placement
     - +0.705
     - 0
     - –
     - –
     - –
     - 1.46
   * - 3
     - after c7f5867
     - clock trees
     - +1.045
     - 0
     - +0.100
     - –
     - –
     - 1.55
   * - 4
     - after c7f5867
     - global route
     - +0.860
     - 0
     - +0.006
     - 7 (adjusted capacity)
     - –
     - 1.55
   * - 5
     - after c7f5867
     - detailed route
     - +1.202
     - 0
     - +0.038
     - 7 (adjusted capacity)
     - 0
     - 1.57

   * - 6
     - 96e0c34 (layout of run 5)
     - sign-off, FAIL
     - +1.037
     - 0
     - +0.050
     - –
     - 63,741 (fill)
     - 1.57
   * - 7
     - after 5393d2f
     - sign-off, FAIL on stale pending rows only
     - +0.686
     - 0
     - +0.043
     - 9 (adjusted capacity)
     - 0
     - 1.57
   * - 8
     - b9edb12
     - sign-off slack and electrical only (incremental build), 2,240 um core
     - +1.082
     - 0
     - +0.066
     - –
     - –
     - 1.57
   * - 9
     - 3627ed4
     - sign-off, PASS
     - +1.088
     - 0
     - +0.055
     - 3 (adjusted capacity)
     - 0
     - 1.57
   * - 10
     - ee27555 (layout of run 9)
     - sign-off at the release bars, PASS
     - +1.088
     - 0
     - +0.055
     - –
     - 0
     - 1.57
   * - 11
     - 41be08c
     - sign-off at the release bars, FAIL on one hold path (stopped)
     - +1.020
     - 0
     - −0.029
     - –
     - –
     - 1.57
   * - 12
     - f34780e
     - sign-off at the release bars, PASS; own EM script FAIL (79.0%)
     - +1.020
     - 0
     - +0.065
     - –
     - 0
     - 1.58
   * - 13
     - 4f2139b
     - release 1.0: sign-off at the release bars, PASS; own scripts 8 of 8
     - +1.076
     - 0
     - +0.055
     - –
     - 0
     - 1.58
   * - 14
     - d83c6fe, f4c1f5d
     - release 1.0's layout under cell revision 0.1.4: sign-off timing FAIL (hold -0.0095 ns at fast); library ECO
     - +0.679
     - 0
     - +0.020
     - –
     - 0
     - 1.58
   * - 15
     - 059e218
     - release 1.1: sign-off at the release bars under revisions 0.1.3 and 0.1.4; own scripts 8 of 8 under each
     - +0.679
     - 0
     - +0.020
     - –
     - 0
     - 1.58
   * - 16
     - d317150
     - release 1.2: functional ECO with spare groups on release 1.1's layout; sign-off at the release bars under revisions 0.1.3 and 0.1.4; own scripts 8 of 8 under each
     - +0.672
     - 0
     - +0.020
     - –
     - 0
     - 1.61
   * - 17
     - 3941229
     - release 1.3: metal-only ECO on release 1.2's spare cells; sign-off at the release bars under revisions 0.1.3 and 0.1.4; own scripts 8 of 8 under each
     - +0.672
     - 0
     - +0.020
     - –
     - 0
     - 1.61
   * - 18
     - 8e4b3b9
     - release 2.0: the 135 MHz grade, a full rebuild at 7.407 ns on a 2,260 um core; sign-off at the release bars under revisions 0.1.3 and 0.1.4; own scripts 9 of 9 under each
     - +0.093
     - 0
     - +0.031
     - 1 edge, 1 track
     - 0
     - 1.60
   * - 19
     - 2bd715d
     - release 1.3 rebuilt from release 2.0's tree and signed off at the release bars under revisions 0.1.3 and 0.1.4 (each run again alone after a run stopped for memory and a proof left undecided under load); the kit's extra DRC rules on release 2.0's GDS, 0 markers
     - +0.672
     - 0
     - +0.020
     - –
     - 0
     - 1.61
   * - 20
     - d21e092
     - release 3.0, the 64-tile derivative's first pass: synthesis to GDS on a 2,492.8 um core in a 3,232 um die; sign-off at the release bars under both revisions fails electrical (slew on 16 pins of constant nets) and record
     - +0.119
     - 0
     - +0.030
     - 29 edges, 34 tracks
     - 0
     - 1.77
   * - 21
     - 9412241
     - release 3.0, the derivative's release run: tie nets whole through global placement, density boxes at the SRAM pin edges' ends, hold repair before setup; see its record for the verdicts
     - +0.270
     - 0
     - +0.032
     - 1 edge, 1 track
     - 0
     - 1.77

   * - 22
     - 9ac83a0
     - release 2.1, the 135 MHz grade laid out again from rtl/ with the field wrap and lane mends and the 0.5 ns clock edge: SIGNOFF PASS under 0.1.4 (31 checks)
     - +0.209
     - 0
     - +0.031
     - 6 edges, 6 tracks
     - 0
     - 1.80
   * - 22
     - 9ac83a0
     - release 3.1, the derivative laid out again with the same changes: 28 checks pass under 0.1.4, DRC and LVS not run (no GDS yet, then stopped for memory); not signed off
     - +0.183
     - 0
     - +0.030
     - 6 edges, 6 tracks
     - not run
     - 1.94
   * - 23
     - d550699
     - release 3.1 signed off on run 22's layout (final.def 6dea2ea9): SIGNOFF PASS under 0.1.4 and 0.1.3 (30 checks each), the first run stopped by the kernel for memory beside the extra DRC rules; views read back 5 of 5; the own scripts' planted faults found on both levels; the kit's extra DRC rules, run by both levels' sign-off, again in a run of their own on the grade's GDS with 0 markers
     - +0.183
     - 0
     - +0.030
     - 6 edges, 6 tracks
     - 0
     - 1.94

   * - 24
     - 0d978d5
     - both levels laid out with trial settings toward the utilization target (trees at 130 ps, setup repair on failing paths only, the grade's hold margin and SRAM clock lead): grade 53.9%, derivative 56.0%; the grade's own clock slew and link reset scripts failed, so the settings were taken back; the grade's first sign-off run failed DRC and LVS on a GDS rewritten during the run
     - +0.334
     - 0
     - +0.031
     - 5 edges, 5 tracks
     - not run
     - 1.75
   * - 24
     - 9d77158
     - release 2.2, the 135 MHz grade laid out again from the RTL of 0dd74e0 with the settings of release 2.1: SIGNOFF PASS under 0.1.4 (31 checks), own scripts 8 of 9
     - +0.354
     - 0
     - +0.031
     - 5 edges, 5 tracks
     - 0
     - 1.81
   * - 24
     - 9d77158
     - release 3.2, the derivative laid out again with the same RTL and the settings of release 3.1: SIGNOFF PASS under 0.1.4 (30 checks)
     - +0.409
     - 0
     - +0.030
     - 2 edges, 2 tracks
     - 0
     - 1.93
   * - 25
     - 0261902
     - both levels laid out from the RTL of d8bd813 with the settings of releases 2.2 and 3.2: the derivative's electrical check failed on one SRAM input (A_DIN[59] 0.6039 ns against 0.5952 ns), and two whole runs side by side were stopped by the kernel for memory
     - +0.558
     - 0
     - +0.022
     - 1 edge, 2 tracks
     - not run
     - 1.98
   * - 25
     - 814c60f
     - release 2.3, the 135 MHz grade laid out again from the RTL of d8bd813: SIGNOFF PASS under 0.1.4 (31 checks); own scripts 7 of 9 (utilization, clock-path slew) and the host link reset assertion −0.366 ns; not signed off
     - +0.067
     - 0
     - +0.030
     - 2 edges, 2 tracks
     - 0
     - 1.89
   * - 25
     - 814c60f
     - release 3.3, the derivative with a stronger driver on one SRAM input: SIGNOFF FAIL under 0.1.4 (29 checks passed, RTL check failed on 165 glyph cache registers that equivalence proves equal); own scripts 8 of 9; not signed off
     - +0.558
     - 0
     - +0.022
     - 1 edge, 2 tracks
     - 0
     - 1.98
   * - 27
     - dc7b3ad
     - release 2.4, the 135 MHz grade with its one long clock net split by the post-route stage: SIGNOFF PASS under 0.1.4 (32 checks), every clock-path pin within 0.232 ns (worst 0.2178 ns, own); own scripts 8 of 9 (utilization) and the host link reset assertion −0.366 ns; not signed off
     - +0.067
     - 0
     - +0.030
     - 2 edges, 2 tracks
     - 0
     - 1.89

Records: ``001-first-placement.rst``, ``002-whole-chip-placement.rst``, ``003-clock-tree.rst``, ``004-global-route.rst``, ``005-shift-mode-repair.rst``, ``006-first-signoff.rst``, ``007-second-signoff.rst``, ``008-outline-and-power-window.rst``, ``009-signoff-pass.rst``, ``010-release-bars-on-run-9.rst``, ``011-release-attempts.rst``, ``013-release-1.0.rst`` (with ``013-path-groups.rst``), ``014-library-baseline-and-eco.rst``, ``015-release-1.1.rst`` (with ``015-path-groups-kit.rst`` and ``015-path-groups-platform.rst``), ``016-release-1.2.rst`` (with ``016-path-groups-kit.rst`` and ``016-path-groups-platform.rst``), ``017-release-1.3.rst`` (with ``017-path-groups-kit.rst`` and ``017-path-groups-platform.rst``), ``018-release-2.0.rst`` (with ``018-path-groups-kit.rst`` and ``018-path-groups-platform.rst``), ``019-release-2.0-open-runs.rst``, ``020-derivative-first-pass.rst`` (with ``020-path-groups-kit.rst`` and ``020-path-groups-platform.rst``), ``021-release-3.0.rst`` (with ``021-path-groups-kit.rst`` and ``021-path-groups-platform.rst``), ``022-releases-2.1-3.1.rst`` (with ``022-path-groups-kit.rst``, ``022-path-groups-platform.rst`` and ``022-path-groups-64-kit.rst``), ``023-release-3.1-signoff.rst`` (with ``023-path-groups-64-platform.rst``), ``024-releases-2.2-3.2.rst`` (with ``024-path-groups-kit.rst`` and ``024-path-groups-64-kit.rst``), ``025-releases-2.3-3.3.rst`` (with ``025-path-groups-kit.rst`` and ``025-path-groups-64-kit.rst``), ``026-rtl-check-stages.rst``, ``027-release-2.4-clock-split.rst``, ``028-releases-2.5-3.4.rst``.
