okenite-cg design review
========================

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it. They worked concrete cases through the plan and recomputed its budgets. A second review of the plan followed, and its cases are listed after the first. Each finding below names the fix that the specification now carries and the bench run, model or layout run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two lookups of one set on adjacent cycles read the same old set state, so both allocate one way, or a way hit one cycle before is evicted. The second key then shows the first key's glyph.
     - serious
     - The next lookup of the same set takes the state from the write-back register. Every slot has an allocation number, and a render marks its slot valid only if the number still matches.
     - lookup pipeline model (counterexample without forwarding); bench run ``dr1``; the glyph cache's unit testbench (``make unit``, in CI), which fails when the forwarding is cut
   * - DR-2
     - With ``vid_clk_out`` at the depth of the output registers and equal pads, falling data changes at the pins before the rising clock edge, about 0.4 ns short of hold.
     - serious
     - ``vid_clk_out`` is taken from a tap of the pixel tree about 2 ns (slow corner) ahead of the output registers. One mux cell type stands before every video pad.
     - sign-off output setup and hold in mode ``func`` at every corner (run 13, the release: video outputs +1.340 ns setup at the slow corner, +0.375 ns hold at the fast one) and the pixel insertion script (run 13: 2.331 ns from the pad at the slow corner)
   * - DR-3
     - A reset of one domain alone does not reach the far end of its crossings. The host keeps sending into a core in reset, the pixel FIFO pops stale entries, and a restarted edge detector shows a false field start.
     - serious
     - Both ends of each crossing take one combined reset. Edge detectors load their first sample, and no event is sent after a pixel reset until a real ``vid_fld`` edge.
     - bench run ``resets``
   * - DR-4
     - A host reset in the middle of a packet, or a header with a wrong length, leaves the parser reading payload as headers.
     - serious
     - The combined host reset clears the framing. Every header's type and length are checked, and a bad packet is consumed and dropped with a status bit and the interrupt.
     - bench run ``packets``
   * - DR-5
     - Line 0 of a field was composed before the field start that applies a commit, so one field is drawn with half of an update.
     - serious
     - The field start stops composition, applies the commit and composes line 0 and line 1 in blanking. After a commit the parser holds further packets until it is applied.
     - bench run ``commit``
   * - DR-6
     - Content beyond the cache leaves tiles missing in every field without any report.
     - serious
     - The content bound is stated. A failed allocation sets a status bit and a counter and raises the interrupt. Walkers prefetch the next tile row.
     - bench run ``cache_bound``
   * - DR-7
     - One lookup and one read per group and layer misses the blit rate at tile boundaries at arbitrary x, and overlapping glyphs of one layer were clipped.
     - serious
     - Walkers look up each tile once ahead of use and keep the previous word. Ink extents come from the descriptor, and overlapping glyphs cost one extra cycle and add with saturation.
     - bench run ``workload``, ``FIGURE blit_cycles`` against 2,016; kerned string checked against the model
   * - DR-8
     - Reloading a glyph code leaves its old tiles on air, and a flush blanks every glyph.
     - moderate
     - A descriptor write for code X invalidates only code X. Points are written before the descriptor.
     - bench run ``reload``
   * - DR-9
     - The IR limit was judged at a power averaged over several lines, below the peak.
     - serious
     - The sign-off power window covers one line alone, named by ``FIGURE`` lines of the workload. The electromigration script scales those currents by 1.25.
     - sign-off power and ir checks on one line (runs 7, 9 and 13); the own ``em`` script on both marked lines (run 13: worst segment 55.5% and 57.1% of the limit at 1.25 times the power)
   * - DR-10
     - The scan converter does not fit the logic slot of row A.
     - serious
     - A logic band about 200 um deep runs along the north core edge above row A.
     - placed density map and the floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 2.1
     - A host or pixel reset that clears only part of the running core is asserted straight from its pad. The parser's or the line reader's outputs then change inside the setup window of registers that must keep their contents, such as the outline store and the shadow registers.
     - serious
     - On the core side of each crossing the combined reset is asserted synchronously to ``core_clk`` as well as released so. ``host_ready`` still falls at once on the host side.
     - bench run ``resets`` (settings and outlines survive); recovery and removal in sign-off (run 13: +1.739 ns recovery at the slow corner, +0.107 ns removal at the fast one)
   * - 2.2
     - The set limit of the content bound ignored prefetch. A prefetch of the next tile row could evict a key of the current line or fail when the set is full, and legal content lost tiles in every field.
     - serious
     - The bound is four keys of one set over any two adjacent tile rows of a layer, counting the keys of every layer on their frame lines (specification, section Glyph cache), with the hash stated. A prefetch evicts only ways that were looked up neither on the current nor on the previous line.
     - lookup pipeline model; bench run ``cache_bound``
   * - 2.3
     - A layer's first tile row was never prefetched, so when the field's content exceeds the cache its top lines are missing in every field.
     - serious
     - Walkers look eight field lines ahead, which covers the lines above a layer, and wrap into the next field using the previous field's line count. The render-time bound is stated.
     - bench run ``cache_bound``
   * - 2.4
     - Old groups stay in the pixel FIFO after a pixel reset or a line cut short, and later lines are shown late by the same offset.
     - serious
     - Each group carries a first-group flag and a line-0 flag. Between lines the pixel side drops groups until the head is the next line's first group, and after a field start or reset until it is line 0's.
     - bench runs ``resets`` and ``workload`` (short line)
   * - 2.5
     - The power window covered an all-miss line, on which the compositor processes only zeros, so it is not the peak.
     - serious
     - The workload also marks a line with four layers of hits while prefetched misses render. Both windows are measured and the higher power is used for the IR and electromigration checks.
     - bench run ``workload`` (both windows); on run 7's layout the busy line drew 52.1 mW and the cold-cache line 45.7 mW, but the core supplies carried more on the cold line (run 8). Sign-off uses the busy line, and ``make signoff`` measures the cold line too, so that the own ``em`` script judges drop and electromigration on both
   * - 2.6
     - The host could not read the status bits or the counter, so it could not tell a dropped packet from a cache overflow.
     - moderate
     - ``IRQ_SELECT`` chooses a status bit, a counter bit or the composition time to drive ``irq``, and ``STATUS_CLEAR`` clears them.
     - bench runs ``packets`` and ``cache_bound``, which read them through ``irq``

Findings during design
----------------------

Later work found these faults in the design as it was being built. None changes the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D-1
     - A flushed pending slot could be allocated again while its old render was still queued. After 16 flushes the 4-bit allocation number comes round, the old render's completion matches the new allocation, and the slot shows a tile of the old outline.
     - serious
     - A flushed or invalidated pending slot is cancelled. It matches no lookup and cannot be allocated until its own completion arrives, which makes it invalid.
     - message model (counterexample at 4 bits); the glyph cache's unit testbench (``make unit``)
   * - D-2
     - The scan converter sent its completion when the bank took the tile's last word, but a bank may hold a write for five cycles behind blit reads, so the first hit could read the tile before it landed.
     - serious
     - The completion is sent six cycles after the last word is taken.
     - bench run ``render``
   * - D-3
     - With the FIFO pointers and the link reset both behind two flops, the core side could see a pointer jump one cycle before its own reset, and pop a stale word.
     - moderate
     - The pointers pass three synchronizer stages, one more than the link reset.
     - bench run ``resets``
   * - D-4
     - Synthesis built each reset synchronizer's test bypass with a consensus term, so a raw reset pad reached registers directly in functional mode, and the crossings check found 12,147 unlisted crossings.
     - moderate
     - The bypass is one mux cell behind the ``reset_sync`` wrapper, kept by synthesis.
     - sign-off crossings check

Starved-line change of release 1.2
----------------------------------

A reading of release 1.2's starved-line change against the specification and the interface, at limits and errors, found these cases. Each needs a reference that breaks the interface's rules for a moment, as one does when a router switches. The reading gave estimates only, so each case was then run on the bench, on release 1.2's RTL and on release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-11
     - A ``vid_de`` glitch inside line 1 (one pixel clock low, high, low) gives two line ends two pixel clocks apart and two handovers 3 core cycles apart. The second drops the first stream's reads before its group 0 reaches the FIFO, so ``owed_first`` counts a group 0 that never comes, and every later line of the field drops its own group 0 and starves.
     - serious
     - Every handover puts exactly one first group into the FIFO: the line reader writes a stand-in first group, with the cut line's line-0 flag, for a stream cut before its group 0 (release 1.3, specification section Output stage).
     - bench run ``dr11``, field 2. On release 1.2 it fails at field 2 line 4 pixel 9 (key 000 against 27e).
   * - DR-12
     - Line 0 is handed over a few core cycles before the first line end, whose handover cuts its stream before group 0. ``need_line0`` is never cleared and the field is blank (release 1.1 too). The same happens when the first line end comes while line 0 is still being composed: line 0 is then handed over at the line end, and the blitter stays one line behind the pixel side for the field.
     - serious
     - The stand-in of DR-11 carries line 0's flag. A line end that finds line 0 unfinished also hands line 1 over, with no group written, in the next cycle, so the field is right from line 2 (release 1.3, specification section Lines and fields).
     - bench run ``dr12``: line 0 cut to 609 pixels (line end 4 core cycles after line 0's handover), and in field 4 to 500 pixels (line end while line 0 is composed). On release 1.2 it fails with ``irq`` raised before line 1, and the video first differs at field 2 line 2 pixel 9.
   * - DR-13
     - A ``vid_fld`` edge a few pixel clocks before line 0 would leave the blitter one line behind for the field, if line 0 were handed over only at its own line end.
     - moderate
     - No change. Line 0 is composed while it is shown and handed over inside line 0 once it is complete, and its group 0 is dropped for it. Line 1 is composed only after that and is handed over at the end of line 0, so it is whole where lines 0 and 1 together compose within line 0's 25.9 us of active video, about 12.9 us each. With a heavier picture line 1 is handed over unfinished with status bit 2, and the field is right from line 2. The run showed line 0 handed over 609 pixel clocks into the line, after 989 core cycles. The specification states the outcome (interface, section Video port).
     - bench run ``dr13``, which passes on release 1.2 and 1.3: line 0 blank with status bit 3, lines 1 to 3 exact
   * - DR-14
     - ``owed_first`` holds at 3. Four lines that start within one round trip from a line end to its first group (about 100 ns) lose a count, and one first group too many stays in the FIFO.
     - moderate
     - No change. It needs three or more short gaps of ``vid_de`` within one line. The lines after them may show groups of the line before them until the next field start, which clears the count (specification, section Output stage, and interface, section Video port).
     - bench run ``dr11``, field 4: three one-pixel pulses start lines 2 to 5 within 81 ns and reach the branch; lines 6 and 7 are not judged, and the next field is exact

Speed grade of release 2.0
--------------------------

A reading of the plan for the 135 MHz grade against the requirements, the specification, the interface, the integration notes, the constraints and the RTL looked for what breaks or silently changes when the core clock goes from 120 to 135 MHz while every other clock and interface timing stays. It was a reading only, so each finding names the run that then measured it. Runs are those of the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - DR-15
     - Release 1.3 already reads 52.1% utilization with its spare groups counted (51.2% without), and the grade's larger groups and closure add area.
     - serious
     - Utilization is judged as the specification says, spare groups left out, with the figure with them beside it. The first routed layouts on the 2,240 um core read 52.3%, so the utilization rule sets a core of 2,260 um inside the same pad ring (specification, section Speed grade 135 MHz).
     - own utilization script: 47.5% and 48.7% with spares on the first placement on release 1.3's floorplan, 52.3% after repair on that core, 50.3% and 51.5% with spares on the 2,260 um core (run 18)
   * - DR-16
     - With only the 120 MHz design file, the bench, netlist simulations, coverage, mutants and power would run at 8.333 ns, and power, drop and electromigration would rest on 120 MHz switching.
     - serious
     - ``okenite135`` names a design file of its own with ``core_clk`` at 7.407 ns. The twelve runs ran at 7.407 ns before synthesis. ``dr12`` failed there because its line ends are timed in core cycles for 8.333 ns, and the chip showed what the specification asks for at the corner that then happens. Its corners are covered at 7.407 ns by ``dr12_135``, which the case generator writes with the core period as an input, and ``dr12`` runs beside the twelve at 8.333 ns.
     - the twelve runs at 7.407 ns, each command line with ``+period_ns=7.407``: eleven passed and ``dr12`` failed at field 2 line 1 pixel 11 (run 18)
   * - DR-17
     - ``constraints/func.sdc`` bounded the four clock pairs by 8.333 ns, more than one core period of the grade, which lets a Gray pointer show two steps on.
     - moderate
     - The functional constraints derive the bound from the core period, 7.407 ns in the grade.
     - own check ``crossing_bound``: every max-delay between two clocks as the timer holds it, against the core period; it fails on a planted 8.333 ns bound
   * - DR-18
     - The one-cycle tag lookup keeps about 17 ps at 7.407 ns on release 1.3's layout.
     - moderate
     - No change to the lookup. On release 1.3's routed layout at 7.407 ns it keeps +0.016 ns and only the flattener misses (-0.228 ns, 10 of 12 failing endpoints). The grade's own synthesis and layout close both.
     - release 1.3's routed database timed at 7.407 ns under revision 0.1.4: the lookup, the flattener and all eleven SRAM read registers (+0.300 to +0.469 ns), run 18
   * - DR-19
     - The link resets' assertion edge is not timed, and their trees have no delay budget.
     - moderate
     - A budget of 2.0 ns for each link tree. With preset and clear arcs on, the edge missed in three places, and the RTL changed for each: the cache's and the event receivers' pulses clear on a clock edge, and the parser's read enable takes the host link reset (specification, section Speed grade 135 MHz).
     - ``make reset-assertion``: release 1.3's layout misses by 0.390 and 0.481 ns at 8.333 ns; the grade's layout passes (run 18)
   * - DR-20
     - The plan gave the render gain as 27%; renders run in every cycle, so the gain is 4,000 / 3,556, 12.5%.
     - moderate
     - The plan and the specification say 12.5%.
     - ``render`` at 8.333 and 7.407 ns: tiles miss on 7 lines of the first field at both periods after the cache is emptied by the reset (the run has no flush); ``workload`` after its flush on 7 and 6 lines

Derivative with a 64-tile cache (release 3.0)
---------------------------------------------

A reading of the plan for the 64-tile derivative against the requirements, the specification, the glyph cache document, the RTL, the flow and the SRAM macros' LEF and Liberty looked at ordinary operation, limits and mode changes, and the budgets. It was a reading and arithmetic only, so each finding names the test or run that then measured it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - DR-21
     - The 64-tile gain holds only inside the per-set bound. Hashed at random, a caption of 40 distinct keys puts a fifth key in some set on about 90% of lines, and a fifth key finds its set protected, so its glyph never shows. The plan's claim that 64 tiles fit any caption was wrong, and the case generator's code picker kept every set within four keys.
     - serious
     - The capacity is stated as the bound at 16 sets. The hash folds the key into 4-bit groups, so that a host can place a caption within the bound (glyph cache document, interface section Glyph codes of the 64-tile derivative). The generator refuses a case meant to cross the bound that does not.
     - In run 20 ``cache_bound64`` (a fifth key of one set) and ``caption64`` (64 keys, four in every set, exact once rendered) passed on the 64-tile RTL and failed on the 32-tile RTL, ``caption64_on32`` showed status bit 1 and the counter at 255 on both 32-tile levels (extra bench), and ``string64`` (codes in string order) passed with 16 failed allocations. ``caption64`` also caught control mutant 95, which the first 34-key caption let pass. In run 21 the twelve runs passed on the RTL and gatesim 24 of 24 on both netlists, with mutants 30 of 30 and 20 of 20 in control logic.
   * - DR-22
     - The file lists of releases 1.1 to 1.3, both 32-tile design files and release 2.0's synthesis would have read the derivative's text.
     - serious
     - Release 2.0's text of every changed file is kept in ``release/2.0/``, and every earlier list, both design files and release 2.0's synthesis name it. Only ``design64.json`` reads the changed ``rtl/``.
     - In run 20 releases 1.0 to 2.0 rebuilt in a fresh clone with every checksum of run 18, and ``make equiv-release-2.0`` proved release 2.0's netlist equal to ``release/2.0/rtl.f`` and to ``rtl/`` at 8 sets and found a planted pad inversion. In run 21 releases 1.0 to 2.0 rebuilt from commit c5ce606 with every checksum of run 18, and the release run's build of release 2.0 had the same.
   * - DR-23
     - The upright-bank arrangement did not fit the core, and costing it on a larger core would flatter it.
     - serious
     - Both arrangements are costed on one core, and B is counted only with all eleven strips and both side bands inside it.
     - In run 20 both were placed on the 2,492.8 um core (specification, section Derivative with a 64-tile cache). A's bank SRAM pin nets were 49.2 mm long against B's 57.4 mm, its global route left 6 gcell edges over against 9, and its core registers kept +0.211 ns against +0.143 ns, so the rows are kept. Run 21 builds the rows.
   * - DR-24
     - The cache's second half was under-counted.
     - minor
     - The synthesis of the 64-tile RTL sets the size and the outline.
     - In run 20 synthesis at 8.333 ns gave 58,296 cells, +5,376 cells and +0.091 mm² against the plan's 3,000 cells and 0.10 mm², so the specification now plans 58,300 cells. In run 21 synthesis gave the same 58,296 cells (58,261 by sign-off's count), and the layout held 1.770 mm² of standard cells.
   * - DR-25
     - The stack height and channel room were overstated.
     - minor
     - The rows keep no north band, and the channel width is judged on the congestion map. For the release, cells are held to 40% density at both ends of every SRAM pin edge, where the bank buses meet the spine and the side bands.
     - In run 20 the global route on 189 um channels and a 230 um spine left 29 gcell edges 34 tracks over their adjusted capacity, all with free tracks, most where the spine meets channel B, and detailed routing was clean. In run 21, with the density boxes, the global route leaves 1 gcell edge 1 track over, beside bank 1's east side and detailed routing ends with 0 violations.
