Run 28: releases 2.5 and 3.4, skipped entries and the registered descriptor writes
==================================================================================

Commits 0471c56 (bench), 3b78b80 (RTL), 5df96c5 (routing stage) and da94bc5 (release numbers). Both levels are laid out again from synthesis with the settings of releases 2.4 and 3.3.

Cause
-----

A lane with no record set ``pass_ready`` from ``records_done``, so a layer whose lanes were dry passed no group until its walker had read the whole string. An entry with no words or an ``x_q`` past the screen is passed over as it is read, but an entry whose ink lies past the screen only shows that in its descriptor, and the four walkers share one descriptor read a cycle. One narrow glyph and 31 such entries at x 1858 + 2k on each of four layers composed in 2,065 cycles against 2,016, and the same strings with 31 blank entries in 1,969.

On release 2.4 the host link reset's assertion edge missed 7.407 ns by 0.366 ns. Its path ran through ``u_core.u_parser.outline_wr_valid``, a register that the link reset clears, whose net fed the enables of the blitter's 64 bits for codes with no words and had been rebuffered into a slow chain.

Change
------

The walker drives ``records_clear`` to its lanes: true once its string is read, or while the group lies left of ``glyph_x0``, the origin of the entry being read or of the last one read. Strings rise in ``x_q`` (interface, section Layers, strings and palette), so no record can still start there. A dry lane is ready for such a group, and a closing glyph holds its group for one more pass only when the next glyph can start in it. The blitter takes the host's descriptor writes into three registers (``descriptor_write``, ``descriptor_code``, ``descriptor_blank``) and sets the code bits from them a cycle later.

``cache_wrap`` and ``cache_wrap64`` time the two strings of the cause in fields of eight lines with 64 pixel clocks of blanking (``offscreen_cycles``, ``skipped_cycles``). Figures read by the bench at 8 sets and 8.333 ns; 7.407 ns and 16 sets read the same:

.. list-table::
   :header-rows: 1

   * - line
     - commit 76d30a8
     - commit 3b78b80
     - bound
   * - one layer, 32 glyphs 58 pixels wide
     - 506
     - 506
     - 480 to 520
   * - four layers of overlapping pairs
     - 2,036
     - 2,036
     - 1,920 to 2,076
   * - four layers of narrow glyphs side by side
     - 1,944
     - 1,929
     - 1,920 to 2,016
   * - the same with blank entries between them
     - 1,945
     - 1,929
     - 1,920 to 2,016
   * - a narrow glyph and 31 entries with ink past the screen
     - **2,065**
     - 1,929
     - 1,920 to 2,016
   * - a narrow glyph and 31 blank entries
     - 1,969
     - 1,929
     - 1,920 to 2,016
   * - the workload's four full-width layers (``bench_blit_cycles``)
     - 1,946
     - 1,946
     - 2,016

On commit 76d30a8's RTL the run ends ``BENCH FAIL offscreen_cycles reads 2065, expected 1920 to 2016``. A probe outside the bench, four layers of 32 narrow glyphs whose ink straddles two tiles at a pitch of four pixels (code 17, ink pixels 30 to 33 at size 64), read 1,996 cycles on commit 76d30a8 and 1,981 on 3b78b80. Every line of the bench is exact on both levels.

Tie loads
---------

The derivative's first layout of the new RTL failed the final stage's tie check on two loads, 84.2 um and 81.5 um from their ties. The first was a register's reset on a tie that placement had named ``spare_161_flop0_10160``, which the routing stage's far-load pass left out by its name. The second was an SRAM mask pin whose new tie detailed placement moved 23 um away among the bank's 64 tied pins. Repeating the pass with legalization between did not converge (177, 63, 39, 22 and 18 loads in five passes). The pass now leaves out only the spare groups' own ties, and after legalization a load still beyond 60 um moves to the nearest tie of its kind below the fanout limit within 75 um. The derivative retied 178 loads and moved 65, and its farthest load is 63.0 um. The grade retied 21 and moved none, farthest 59.9 um.

Layouts
-------

* Release 2.5 (grade): ``build/flow135/final.def`` sha256 55683930..., ``final.gds`` 180d7dbd.... Synthesis: 60,882 cells, 18,722 registers.
* Release 3.4 (derivative): ``build/flow64/final.def`` dce4bc03..., ``final.gds`` 5386184f.... Synthesis: 66,227 cells, 19,767 registers.

A second ``make grade derivative`` after the Makefile's edit remade synthesis and gave both ``final.def`` and ``final.gds`` again with the same checksums.

Post-route stage, cell Liberty 0.1.4, from ``build/flow135/eco/figures.rst`` and ``build/flow64/eco/figures.rst`` (before and after the stage):

.. list-table::
   :header-rows: 1

   * - level
     - func setup, slow
     - hold, fast (both modes)
     - shift setup, slow
     - tree pin slew, slow
   * - 2.5
     - +0.1342 -> +0.1342
     - −0.0127 -> +0.0306
     - +2.0222 -> +2.0215
     - 0.2305, no net to split
   * - 3.4
     - +0.1274 -> +0.1274
     - −0.0075 -> +0.0224
     - +2.7781 -> +2.7781
     - 0.2235

The derivative's worst setup paths end in the scan converter's flattener (``end_y[15]``) and the glyph cache's ``push_tag``, not in the blitter.

Sign-off
--------

Release 2.5, whole run under 0.1.4 (``signoff/okenite135_main.toml``)::

    SIGNOFF FAIL okenite135-kit (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels
    fail excepted_endpoints: 20868, recorded as 20844 (within 0.02)
    fail wire_length_um: 6.3566e+06, recorded as 6.181e+06 (within 1.24e+05)

The recorded figures were release 2.4's. ``--only routing,exceptions,record --record`` wrote the four figures of those checks to ``runs/signoff.csv``. Setup +0.136 ns, hold +0.0305 ns, power 62.5 mW (busy line) and 54.8 mW (cold-cache line), DRC 0 markers in 4,785 s, LVS clean in 3,785 s. Own scripts 8 of 9, utilization 57.9% the miss. Link reset assertion: host +0.464 ns (release 2.4: −0.366 ns), pixel +2.153 ns. The post-route stage lies within 8.6 ps of setup and 0.7 ps of hold of sign-off under 0.1.4.

Release 3.4: the whole run was started beside release 2.5's and stopped after eight minutes, because the machine runs one whole sign-off at a time. ``--only parasitics,slack,clocks,electrical,corners`` passed 5 of 5 (setup +0.128 ns, hold +0.0225 ns), and ``--only rtl`` passed every register (654 s); release 3.3's 165 differing glyph cache registers do not appear on this layout, and their cause was not found. On those parasitics the post-route stage lies within 2.0 ps of setup and 0.5 ps of hold, and the host link reset's assertion edge reads +0.424 ns. Utilization 58.7%. Not run on release 3.4: the whole sign-off, power, drop, electromigration, DRC, LVS, the other own scripts, and anything under 0.1.3. CI (``.ci/run``, empty home, clean clone of da94bc5): 12 of 12 steps passed in 29 minutes.

Release 3.3's RTL check
-----------------------

The check alone was run on copies of release 3.3's stage layouts, on the RTL of commit 76d30a8. The clock tree stage run again from ``placed.def`` gave the same ``cts.def`` (3f1ab930...). The layout written after tree building and hold repair passes, and the layout after ``repair_timing -setup -setup_margin 0.2`` fails, on the same 165 registers. That repair swaps the inputs of 249 cells (``RSZ-0043``). Putting back the pin order of all 211 swapped instances that remain in ``cts.def`` passes, and a bisection leaves one cell, ``_092773_``, a 4-input AND in the glyph cache's allocation logic, whose inputs were rotated (A, B, C, D from net11782, _046184_, _046612_, net16488 to net16488, net11782, _046184_, _046612_). The same rotation planted into the passing layout fails on the same 165 registers. The swap leaves the function unchanged, and the failing registers include ``g_set[3].current`` and ``g_set[3].previous``, which the cell does not feed. The check's verdict therefore depends on the pin order of one commutative cell. The clock tree stage run again with ``-skip_pin_swap`` on that repair passes the check, with the stage's core setup slack 0.464 ns against 0.519 ns. Release 3.4's layout swaps pins too and passes, so the flow is unchanged here. Routing, the post-route stage and the final stage were not run on the layout without pin swaps.
