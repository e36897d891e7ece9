Run 25: releases 2.3 and 3.3, skipped string entries
=====================================================

A blank string entry between narrow glyphs stalled the walker, over the blit bound of the specification (section Walkers and rate). The walker was mended in two commits of the RTL (fd59326 and d8bd813), the bench gained a test that fails on the RTL of releases 2.2 and 3.2 (commit 3528dce) and a better test for a mutant that the first sign-off checks left alive (commit 17baa30), and both shipped levels were laid out again: release 2.3, the 135 MHz grade, and release 3.3, the 64-tile derivative. The derivative's first layout failed sign-off's electrical check on one SRAM input, and the post-route stage now mends such a pin (commit 814c60f). Figures are at the slow corner in functional mode under revision 0.1.4 unless stated.

Skipped entries
---------------

The walker of releases 2.2 and 3.2 read one string entry ahead of the glyph in hand. When the entry read ahead was skipped (a descriptor with no words, or no ink on screen), it moved into the glyph stage at the push of the glyph before it and showed itself empty a cycle later. Only then was the entry after it read, and that entry waited a whole descriptor round trip, about five cycles, for its ink. A blank and a glyph took about eight cycles, where four layers give a layer a pass every four. Four layers of 16 narrow glyphs (ink on pixels 5 to 8 at size 32, at x = 37 + 160l + 4j) with a blank entry before each but the first composed in 2,164 cycles against 2,016.

The first mend (commit fd59326) keeps a queue of four entries after the glyph in hand. The queue reads them from the string while the glyph waits for its ink or for a lane, asks for their descriptors one after another and keeps each ink in its slot as it arrives, in the order of the asks. A queue of two entries was tried first: it brought the line to 1,988 cycles, but two blanks between glyphs took 2,032 and blanks after the glyphs 2,064, so four were kept.

Directed probes then showed a second limit. Every entry still cost a descriptor read, the four walkers share one a cycle, and a layer whose lanes run dry waits until its walker has read every entry of its string, because the string may still hold a glyph for the group. One glyph and 31 blank entries on each of four layers therefore took 2,064 cycles with the queue and without it. The second mend (commit d8bd813) keeps one bit for each glyph code in the blitter, set when the host writes a descriptor with no words and cleared by any other write to that descriptor word. A walker passes over an entry whose code has that bit, or whose ``x_q`` is 7680 or more, as it reads the entry, in the glyph stage or in the queue, without a descriptor read or a queue slot.

Composition times read through interrupt selects 16 to 27 on cached lines, four layers, in directed runs of the bench at both cache sizes (the same figure at 7.407 ns with 8 sets and 8.333 ns with 16 sets)::

    case                                                   9889b81   fd59326   d8bd813
    16 narrow glyphs a layer, a blank before each but one   2,164     1,948     1,945
    the same with two blanks before each but one            2,112     1,970     1,946
    the same with an entry at x 1930 in place of a blank    2,164     1,948     1,945
    16 blank entries after 16 glyphs                        2,156     2,008     1,944
    16 blank entries before 16 glyphs                       2,023     2,007     1,960
    one glyph and 31 blank entries                          2,064     2,064     1,968
    one glyph and 31 entries at x 1930                      2,064     2,064     1,968
    32 narrow glyphs a layer, side by side                  1,984     1,944     1,944
    glyphs straddling two tiles (size 64), side by side     2,000     1,996     1,996
    two layers at x = 37 + 4j, two at 677 + 4j              1,968     1,958     1,958
    four layers at one x (eight bank words a group)         2,045     2,048     2,048
    one glyph and 31 entries at x 1916, ink past the edge   2,064     2,064     2,064

The last two lines are over 2,016. Four layers at one x need eight bank words a group, which lies beyond the bound's condition. Entries left of x 1920 whose ink lies past the screen still need their descriptors, so a string that holds 31 of them on each of four layers is bound by the one descriptor read a cycle. That line lies within the condition and is listed.

The bench's ``cache_wrap`` and ``cache_wrap64`` gained field 14, whose line 2 shows the first 16 narrow glyphs of field 13 on each layer, each but the first after an entry of code 40, whose descriptor has no words. It is read as ``blank_cycles`` (1,920 to 2,016). On the RTL of commit 9889b81 both runs fail there and nowhere else::

    BENCH FAIL blank_cycles reads 2164, expected 1920 to 2016 (at 3550868.8 ns)

On the RTL of commit d8bd813 they read 1,945, and the narrow line of field 13 reads 1,944. The reference model looked up a tile for each entry whose descriptor has no words. It now skips such an entry, and a model test shows the difference.

The queue and the code bits add 540 registers: synthesis gives 60,920 cells for the grade (58,681 at release 2.2) and 66,305 for the derivative (64,157).

Mutants
-------

Sign-off's mutant check of commit d8bd813 caught 29 of 30 drawn mutants at both levels. The survivor was ``rtl/blit_walker.sv:151: bit 1 of 'queue_high[held_slot]' inverted`` in walker 2, which makes the glyph stage take the ink end of another queue slot. Every string that layer 2 drew through the queue repeated glyphs with one ink end. ``render`` now shows dots and dashes in pairs on layer 2, and the dashes read ahead vanish with the mutant::

    BENCH FAIL field 2 line 11 pixel 628 : key 000 fill 10200, expected key 11d fill 2833e (at 690021.6 ns)

The mutant checks then caught 30 of 30 and 20 of 20 at both levels.

Layouts
-------

Both levels were laid out from synthesis with the settings of releases 2.2 and 3.2 (``make grade`` and ``make derivative``, eight threads each, side by side). The grade's final DEF has sha256 a65fd0d3 and the derivative's f4498253.

The derivative's first layout (final DEF 1d15dd45) failed sign-off's electrical check on one pin::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.g_line_buffer[0].u_line_buffer.u_sram.u_macro/A_DIN[59] 0.6039 ns (at most 0.5952)

A 1-drive buffer drove that input over 479 um of wire. The post-route stage counts slew violations, but leaves SRAM pins out of the counts because the SRAM's Liberty gives its outputs a capacitance limit that every load breaks, so it never saw the input. The stage now reads the slew violators again after its timing repair and gives the driver of each SRAM input among them the next drive strength of its cell (commit 814c60f). On the derivative it changed that buffer alone (``load_slew16572 sg13g2_buf_1 -> sg13g2_buf_2``). The grade's post-route stage ran again with the change and wrote the same final DEF (a65fd0d3).

Post-route figures, worst over every mode and corner under 0.1.4, and sign-off's::

    figure                              2.2        2.3        3.2        3.3
    setup, func (ns)                    +0.354     +0.067     +0.409     +0.558
    hold (ns)                           +0.0306    +0.0298    +0.0304    +0.0221
    power, busy / cold line (mW)        61.1/53.5  63.5/56.0  58.3/50.4  59.8/51.7
    synthesized / placed cells          58,646 / 84,277   60,885 / 89,053   64,122 / 91,011   66,270 / 93,127
    utilization                         55.6%      58.2%      56.7%      58.3%
    global route edges over             5          2          2          1
    bench, sign-off's check (s)         43.0       44.2       45.2       50.2

The grade's worst setup path ends at ``u_core.u_glyph_cache.push_tag[1]``, a path of the cache's lookup pipeline that the mend does not touch. Its setup slack fell from +0.354 to +0.067 ns with the new placement.

Sign-off
--------

Release 2.3, ``signoff run signoff/okenite135_main.toml -D cells=kit --record`` on ``build/flow135/final.def`` (a65fd0d3), alone once the derivative's run had been stopped::

    PASS  electrical   19 of 19 items passed, 263 s
    PASS  slack        39 of 39 items passed, 271 s
    PASS  lvs          24 of 24 items passed, 1990 s
    PASS  drc          3 of 3 items passed, 2052 s
    SIGNOFF PASS okenite135-kit: 31 passed; not applicable: rebuilt, levels, record

Release 3.3, the same with ``signoff/okenite64_main.toml`` on ``build/flow64/final.def`` (f4498253), alone::

    PASS  electrical   19 of 19 items passed, 138 s
    PASS  slack        39 of 39 items passed, 155 s
    FAIL  rtl          5 of 6 items passed, 1095 s
            fail registers: 165 of 19648 registers' next states differ from the RTL: u_core.u_glyph_cache.alloc_fail, u_core.u_glyph_cache.g_set[3].current[0], ... and 160 more
    SIGNOFF FAIL okenite64-kit (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record

The registers named are the glyph cache's write-back and lookup registers (``write_back_key`` 88 bits, ``push_key`` 22, ``write_back_number`` 16 and others). A run of the ``rtl`` check alone on the same layout gave the same result in 249 s. The equivalence check of CI on the derivative's placed netlist against ``rtl/`` at 16 sets (``make equiv-derivative``) ended ``Verdict: EQUIVALENT``, with registers free rather than paired one to one. The grade's ``rtl`` check passed, and release 3.2's netlist passed the same check in run 24. The cause was not found in this run. A difference that only a one-to-one pairing of registers shows, where the proof with free registers finds none, would point at synthesis having used states that the design never reaches, but that was not shown. The item is a row of ``signoff/pending``.

The kit's extra DRC rules, ``make drc-extra`` on each GDS: the grade 0 markers (5,047 s), the derivative's run stopped twice when memory ran low beside the derivative's whole sign-off, so its extra rules were not checked.

Two whole runs side by side took the machine's 47 GB: the kernel stopped the derivative's run twice (``Out of memory: Killed process ... (python3) ... anon-rss:18350696kB``), once beside the grade's run and the bench checks of the mutant test, and once beside the grade's run after the extra DRC rules beside them had been stopped. The levels then ran one after the other, and the README says so.

Own scripts
-----------

``make own-checks``, ``make reset-assertion`` and ``make eco-correlation`` on the same layouts:

* Release 2.3: 7 of 9. Utilization 58.2% (a listed miss). Clock-path slew misses at eight pins, the inputs of the four leaf buffers of one gated clock net in each mode, worst 0.2863 ns at ``clkbuf_leaf_0__001198_/A``: one 8-drive buffer at x 1,047 um drives them over 1,704 um of wire, from x 555 um to x 1,590 um, and the tree keeps 16-drive buffers out for electromigration. The post-route stage counted these four pins among its slew violations but repairs no clock net.
* Release 2.3's host link reset misses its assertion edge by 0.366 ns at 20 endpoints in the scan converter. The path runs from the synchronizer through its tree to the clear pin of ``u_core.u_parser.outline_wr_valid`` (6.120 ns) and on through a rebuffered chain to ``u_core.u_scan_converter.state[2]`` (10.704 ns against 10.338 ns). That register's net now also loads the blitter's 64 code bits, which the mend of commit d8bd813 added. The derivative keeps +0.297 ns at 8.333 ns.
* Release 3.3: 8 of 9, utilization 58.3% the miss. Clock-path slew 0.2160 ns, pixel insertion 2.230 ns, scan 16 chains of 171 to 1,382 registers, control outputs known in all 21,935 samples.
* The post-route stage against sign-off under 0.1.4: within 0.8 ps of hold and 13.5 ps of setup on the grade, within 0.8 ps of hold and 8.4 ps of setup on the derivative except shift mode at the slow corner, where setup differs by 20.7 ps against the 20 ps allowed on the derivative. The table's rows for revision 0.1.3 compare with sign-off runs of earlier layouts and give no figure.

Neither miss of the grade was attempted in this run: each needs the grade laid out or its post-route stage run again and a whole sign-off after it, which the session's time did not leave. Both are rows of ``signoff/pending`` with their cause and the next step.

Not run
-------

The release run on a clean checkout, the whole sign-off and the own scripts under revision 0.1.3, the hand-off views and the own scripts' planted faults (``make checks-faults``) on the new layouts.
