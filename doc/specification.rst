okenite-cg specification
========================

okenite-cg keys anti-aliased text over 1080i video. The host loads glyph outlines, strings and settings as packets over a 16-bit port. The scan converter renders each glyph tile that a line needs into a coverage cache, the blitter composites up to four text layers into a line buffer one line ahead of the video, and the output stage turns each line into 10-bit key and 20-bit 4:2:2 fill, at a fixed latency from the keyer's reference and with a forwarded pixel clock. The chip is one flat design on IHP SG13G2, with 11 SRAMs and a ring of 84 pads.

What the pins show is in the interface document. This document describes how the chip produces it, unit by unit, with the rules that the reference model (``model/``) follows bit for bit.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - module
     - domain
     - function
   * - ``host_port``
     - host
     - input registers, write side of the host FIFO, registered ``host_ready``, ``irq`` output register
   * - ``packet_parser``
     - core
     - packet framing and checks, outline and shadow writes, commit, status, interrupt select
   * - ``outline_store``
     - core
     - one 512x64 SRAM of descriptors and outline words, with a write port and two read ports
   * - ``scan_converter``
     - core
     - renders one 32x32 tile of 8-bit coverage per request
   * - ``glyph_cache``
     - core
     - 32 tags in flip-flops, 8 sets of 4 ways, one-cycle lookup, LRU, render queue
   * - ``coverage_bank`` (8)
     - core
     - one 512x64 SRAM holding four tiles, with its render/blit arbiter
   * - ``blitter``
     - core
     - layer registers and string tables, tile walkers, compositor, line writer
   * - ``line_buffer`` (2)
     - core
     - one 512x64 SRAM, ping-pong between blitter and output stage
   * - ``output_stage``
     - core, pixel
     - line reader, palette, pixel FIFO, reference capture, events, 4:2:2 output registers

Wrappers stand between the units and the kit: ``sram_512x64`` for every SRAM, ``clock_gate`` for every clock gate, ``synchronizer`` and ``reset_sync`` for crossings and resets, ``async_fifo`` for both FIFOs and ``video_pad_mux`` before every video pad.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - frequency
     - period
     - domain
   * - ``core_clk``
     - 120 MHz
     - 8.333 ns
     - parser, outline store, scan converter, cache, banks, blitter, line buffers, palette, write side of the pixel FIFO
   * - ``pix_clk``
     - 74.25 MHz
     - 13.468 ns
     - reference capture, events, read side of the pixel FIFO, output registers
   * - ``host_clk``
     - 40 MHz
     - 25 ns
     - input registers, write side of the host FIFO, ``host_ready`` and ``irq`` registers

Five reset nets come from the three pads. Each domain's own reset is asserted asynchronously and released through a ``reset_sync``. The two crossings are cleared at both ends by the AND of the two pads concerned, so that neither end sees the other's pointers jump. On the core side of a crossing that reset is asserted synchronously too, because it clears only part of a running domain. If it were asserted straight from a pad, the parser's outputs to the outline store and the shadow registers, or the line reader's outputs, could change inside a setup window of registers that must keep their contents.

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 38

   * - net
     - from
     - assertion
     - clears
   * - ``core_rst_n``
     - ``rst_n``
     - asynchronous
     - all core logic not listed below
   * - ``host_domain_rst_n``
     - ``host_rst_n`` and ``rst_n``
     - asynchronous
     - the host domain, write side of the host FIFO
   * - ``host_link_rst_n``
     - ``host_rst_n`` and ``rst_n``
     - synchronous to ``core_clk``
     - read side of the host FIFO, parser framing
   * - ``pix_domain_rst_n``
     - ``pix_rst_n`` and ``rst_n``
     - asynchronous
     - the pixel domain, read side of the pixel FIFO
   * - ``pix_link_rst_n``
     - ``pix_rst_n`` and ``rst_n``
     - synchronous to ``core_clk``
     - write side of the pixel FIFO, line reader, event receivers

The FIFO pointers pass three synchronizer stages and the link resets two, so a pointer that jumps in a reset is never seen before the reset itself. The minimum reset length of 8 cycles of the slower clock covers the two synchronizer stages at each end, the pointer synchronizers and the line reader's three-cycle read pipeline, with margin. In scan shift ``test_mode`` bypasses every reset synchronizer, so the pads act directly.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - from, to
     - content
     - scheme
   * - host, core
     - 16-bit packet words
     - ``async_fifo``, 8 entries, Gray pointers through three-flop synchronizers, storage in flip-flops
   * - core, pixel
     - resolved pixel groups with line flags
     - ``async_fifo``, 8 entries
   * - pixel, core
     - line end, field start with field bit, pixel underrun
     - one toggle synchronizer for each event; the field bit changes one pixel clock before its toggle, passes its own two-flop synchronizer and holds until the next field start
   * - core, host
     - interrupt level
     - two-flop synchronizer, then the ``irq`` register
   * - pads, each domain
     - resets
     - ``reset_sync``

Host port and parser
--------------------

``host_port`` registers ``host_data`` and ``host_valid`` at every ``host_clk`` edge together with the accepted flag (``host_valid`` and the current ``host_ready``), and writes an accepted word into the host FIFO one edge later. ``host_ready`` is registered and is high only when the FIFO has room for every word that may still arrive before the host sees it fall, that is, at least three free entries.

The parser reads one FIFO word per core cycle. It takes a header, checks the type and length (interface, section Packets), then takes the payload. It reads no word while an outline store write waits for ``wr_ready``. Four payload words of an ``OUTLINE`` or ``DESCRIPTOR`` packet form one 64-bit write to the outline store. After the write of a descriptor for code X has been accepted, the parser pulses the invalidation of code X to the glyph cache. Shadow writes go to the blitter (``LAYER``, ``STRING``) or to the output stage (``PALETTE``, ``CONTROL``). There is one write for each ``LAYER`` packet, ``STRING`` entry, ``PALETTE`` entry and ``CONTROL`` packet, and it carries the item's payload words in order, word k in bits [16k+15:16k] of a 48-bit value.

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - target
     - code
     - index
     - data
   * - layer
     - 0
     - [1:0] layer
     - ``y_top``, then {``alpha``, ``size``}, then {``count``, ``enable``, ``fill``}
   * - string
     - 1
     - [6:5] layer, [4:0] entry
     - ``code``, then ``x_q``
   * - palette
     - 2
     - [3:0] entry
     - Y, then Cb, then Cr
   * - control
     - 3
     - 0
     - the control word

After a ``COMMIT`` the parser holds a pending flag and reads no further word. The flag is cleared by ``commit_apply``, a one-cycle pulse that the parser asserts in the same cycle as the field start event, or in any cycle while ``pix_link_rst_n`` is low. The blitter and the output stage copy their shadow registers to the active ones at that edge.

The parser also keeps the status bits, the failed-allocation counter and the interrupt select, and drives the interrupt level (interface, section Status and interrupt). A host reset does not clear a pending commit, which is applied at the next field start, or at once while the pixel domain is in reset.

Rendering
---------

A render request names a key (code, size, phase, tile row ``trow``, tile column ``tcol``) and a cache slot. The scan converter reads the descriptor, then renders the 32 pixel rows of the tile, and writes each row as four 64-bit words. The rules below are exact, and the model follows them.

Coordinates are in 1/64 pixel and signed. A point (x, y) in font units maps into the tile as

.. code-block:: text

   X = ((x * size) >> 6) + 16 * phase - 2048 * tcol
   Y = ((y * size) >> 6)              - 2048 * trow

For each pixel row r (0 to 31) the 32 accumulators are cleared, the current point is set to (0, 0) in tile coordinates, and then every outline word of the glyph is read in order. A glyph whose first word has no move flag therefore starts at that point. A word with the move flag sets the current point to its end point. Any other word is a quadratic from the current point P0 through the control point P1 to the end point P2, and P2 becomes the current point. The quadratic is flattened into eight line segments Q(k) to Q(k+1), for k from 0 to 7, with

.. code-block:: text

   Q(k) = ((8-k)^2 * P0 + 2*k*(8-k) * P1 + k^2 * P2 + 32) >> 6      (each coordinate, arithmetic shift)

A word whose three points all lie above the row (Y < 64r) or all lie at or below its bottom (Y ≥ 64r + 64) adds nothing and may be skipped without flattening.

Each segment A to B adds at each of four sample lines ys = 64r + 16j + 8 (j = 0 to 3). A horizontal segment (YA = YB) adds nothing. Otherwise let d be +1 if YB > YA and −1 if not, and let (x0, y0) be the endpoint with the smaller Y and (x1, y1) the other. A sample line is crossed when y0 ≤ ys < y1, at

.. code-block:: text

   t  = ys - y0
   h  = y1 - y0
   xc = x0 + sign(x1 - x0) * floor(t * |x1 - x0| / h)

With column c = xc >> 6 and fraction f = xc & 63, the crossing adds to the accumulators:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - column c
     - addition
   * - c < 0
     - 64·d to column 0
   * - 0 ≤ c ≤ 31
     - (64 − f)·d to column c, and f·d to column c + 1 if c < 31
   * - c > 31
     - nothing

Accumulators are 16-bit two's complement and wrap. Once every word has been read, a running sum s over columns 0 to 31 (also 16 bits, wrapping) gives the coverage of each pixel as min(255, ``abs(s)``). Byte i of word w of the row is the coverage of column 8w + i. A full pixel inside a contour reads 256 before the clamp, so 255 means fully covered.

The scan converter has ``ACC_COLUMNS`` accumulator columns, 32 by default and 16 at least. With 16, each row is made in two passes over the outline, and a crossing left of the pass's first column adds its whole contribution to the pass's carry. The result is the same as with 32 columns, and the render time doubles. A bank word is never split between passes, so ``ACC_COLUMNS`` is used rounded down to a multiple of 8.

``ACC_COLUMNS`` is set to the value whose synthesized chip comes nearest the plan's 31,000 cells. No value reaches it, because the string tables, palette and FIFOs in flip-flops outweigh what the columns save, and 16 comes nearest:

.. list-table:: First synthesis of the whole chip, slow corner
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``ACC_COLUMNS``
     - cells
     - registers
     - cell area, um², SRAMs and pads included
   * - 32
     - 54,713
     - 16,554
     - 4,035,775
   * - 24
     - 53,924
     - 16,426
     - 4,022,897
   * - 16
     - 52,769
     - 16,298
     - 4,006,815

The chip is built with 16 columns, so a tile takes two passes a row and about twice the render time of the figures above.

Render time
~~~~~~~~~~~

A row costs one cycle for each outline word, eight cycles for each quadratic that reaches the row, and one cycle for each sample-line crossing, plus the row's four writes. For a glyph of W words, of which at most Q reach any row, a tile takes at most 32 · (W + 8Q + 32Q + 8) cycles with 32 columns, where 32Q bounds the crossings, plus about 50 cycles for the descriptor read and the pipeline. A bank write waits up to 4 more cycles when the blitter reads that bank. A 16-word test glyph (14 quadratics, size 64) renders in 1,816 cycles with 32 columns and 3,586 with 16. For the workload's glyphs (W ≤ 24, Q ≤ 6) that is at most 32 · 272 = 8,704 cycles, about 2.5 lines.

Bank layout
~~~~~~~~~~~

Tile slot s lives in bank s mod 8. Row r, word w of the tile is at bank address {s[4:3], r[4:0], w[1:0]}.

Glyph cache
-----------

The tags, the lookup pipeline, the protocol and the set of a key are described in the glyph cache section of the specification (document "okenite-cg glyph cache"). The content bound that the host must keep is: for each layer and any two adjacent tile rows of that layer, the keys that all layers look up on the frame lines of those two tile rows hold at most four distinct keys of one set. A field's last line and lines 0 to 7 of the next field count as two adjacent tile rows, but a layer prefetches the next field's tile row 0 only once it has reached the tile row of the field's last line (section Walkers and rate), so the tiles of tile row 0 that the cache gave up must render between that turn and the composition of line 0, or they are missing from the field's first lines. Content beyond the bound is still drawn, but a tile can be missing from some lines, and each miss that cannot allocate sets status bit 1 and counts.

A commit that brings new keys can set status bit 1 on line 0 of the field that applies it. The old picture's keys looked up on the last line of the field before still carry the previous-line bit on line 0, so a prefetch there cannot take their ways, and where old and new keys of one set together pass four it finds no way. From line 1 on those ways are free again, and the picture loses no tile by it.

Blitter
-------

The blitter composes one line at a time, into the line buffer that the output stage is not reading. A line is 480 groups of four pixels. For each group it applies each active layer in turn, from layer 0, and writes the group once.

Layer and line
~~~~~~~~~~~~~~

Composing field line n uses frame line F = 2n + field bit. Layer i is active on the line if it is enabled, its count is not 0, and its row ρ = F − ``y_top`` lies in 0 ≤ ρ < ``size``. The tile row is ρ >> 5 and the row within the tile ρ & 31.

For entry j of an active layer, the glyph's origin is X0 = ``x_q`` >> 2 pixels with phase ``x_q`` & 3. From its descriptor, its ink spans the glyph's pixels lo = (``ink_min`` · ``size``) >> 12 to hi = ((``ink_max`` · ``size``) >> 12) + 1, both included. Screen pixel X lies in the glyph if X0 + lo ≤ X ≤ X0 + hi, 0 ≤ X ≤ 1919 and X − X0 < 256. Its coverage is then byte (X − X0) & 31 of row ρ & 31 of the tile with key (code, ``size``, phase, ρ >> 5, (X − X0) >> 5), if that tile was valid in the cache when the blitter looked it up for this line, and 0 if it was not. Outside every glyph the coverage is 0. Where two glyphs of a layer have ink on one pixel, its coverage is the sum of theirs, saturating at 255.

Compositing
~~~~~~~~~~~

With the product of two 8-bit values rounded as

.. code-block:: text

   mul255(a, b) = (t + (t >> 8)) >> 8,  where t = a * b + 128

each pixel's key is built over the active layers from layer 0 upwards:

.. code-block:: text

   a(i) = mul255(coverage(i), alpha(i))
   key  = a(i) + mul255(key, 255 - a(i))          starting from key = 0

The pixel's fill index is the ``fill`` of the highest layer with a(i) > 0, or 0 if there is none. The line buffer word of group g holds the keys of pixels 4g to 4g+3 in bits [7:0], [15:8], [23:16] and [31:24], their fill indices in bits [35:32] to [47:44], and 0 in bits [63:48].

Walkers and rate
~~~~~~~~~~~~~~~~

Each layer has a tile walker that reads the descriptor of each glyph, looks up each tile of the line once, ahead of use, reads each 64-bit word of a tile row once and keeps the previous word. A group that straddles two words or two tiles therefore costs one cycle. A layer with no glyph at a group still costs its cycle. With four active layers a line takes 4 · 480 = 1,920 cycles plus pipeline fill and bank waits. At any x it must take at most 2,016 when every tile is cached, no two glyphs of one layer overlap and no group needs more than four bank words of all layers together.

While a glyph waits for its ink or for a lane, the walker already reads up to four more string entries and asks for their descriptors one after another, so that glyphs narrower than a group, side by side, reach the lanes one a group. An entry whose glyph code has a descriptor with no words, or whose ``x_q`` is 7680 or more (past the screen), is passed over as it is read, without its descriptor. The blitter keeps one bit a code for this, set or cleared in the cycle after each host write to the code's descriptor word, so a code whose descriptor has not been written since reset reads its descriptor. Every other entry costs a descriptor read, and the four walkers share one a cycle. Because the entries of a string rise in ``x_q``, no entry still to be read has ink left of the origin of the entry being read, so a lane with no glyph to draw lets the passes go on up to the group before that origin and waits only there. An entry whose ink lies past the screen's edge costs its descriptor read but holds back no pass, and a glyph's last group is passed again for a following glyph only when that glyph can start in it. A lane also looks up the first tile of the glyph that the walker holds for it while its queue is full. The lanes of all walkers share one bank read a cycle, and a pass over a glyph that straddles two words needs both, which is why the bound counts the bank words of a group.

Glyphs of a layer go to two lanes, and each new glyph takes the lane whose last glyph ends first. Two glyphs of one layer that have ink on one group are therefore drawn in one cycle, and a group costs one more cycle only when a third glyph starts in it after one of them ends. A glyph whose descriptor has no words, or whose ink has no pixel on screen, is skipped and none of its tiles is looked up. Each glyph looks up its own tiles once per line, so two glyphs with one key give two lookups. Within one string no entry's ink may start left of the ink of an earlier entry. If that rule is broken, a glyph whose ink lies wholly left of the group being composed is dropped, and the line still finishes.

A lookup with a miss reads as transparent for the rest of the line, and costs no bank read. Walkers also look ahead: in cycles in which no lookup of the current line is due, each walker looks up, as a prefetch, the tiles of the line eight field lines ahead, wherever that line lies in another tile row of its layer. After its last entry of the line, each walker reads its string again for the line ahead, and looks up those tiles whenever no lookup of the current line is requested, until the next line starts. This covers a layer's first tile row, whose lines above it have no glyph. A line n prefetches line n + 8 of its field while that lies below the line count N of the field before. From there on each layer turns to the next field on its own, because a set cannot hold three tile rows of one layer at once. A shown layer prefetches line N − 1 of this field until it is in the same tile row on line n − 1 as on line N − 1 (or above or below the layer on both). From then on its walker prefetches tile row 0 of the layer where the layer covers any of lines 0 to 7 of the next field (frame lines with the other field bit), unless the layer's current line lies in that row. A layer that first shows on the field's last line therefore does not hold back the turn of the other layers. The first field after a reset counts the previous field as 0 lines and takes line n + 8 with the other field bit as its line ahead, so it prefetches up to 16 frame lines beyond its last line. The content bound (section Glyph cache) applies to every frame line that a field shows or prefetches. A prefetch allocates only a way that was looked up neither on the current line nor on the one before.

Lines and fields
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - event
     - blitter action
   * - field start
     - stops any composition, applies a pending commit, takes the field bit, composes line 0, hands it to the output stage, and composes line 1
   * - line end, after line n
     - hands line n + 1 to the output stage and composes line n + 2 into the buffer that showed line n
   * - line end with the next line unfinished
     - hands it over with the number of groups written so far, stops it and sets status bit 2; the groups not written show key 0

Line ends before the first field start after a reset do nothing. After the last line of a field the blitter composes a line that is never shown, until the field start stops it. A field start in the same cycle as a line end wins, and the line end is not counted. A line end that comes while line 0 is still being composed hands line 0 over with the groups written so far and sets status bit 2. Pixel line 0 has then started without it, so the blitter also hands line 1 over in the next cycle, with no group written, and composes line 2. Line 0 starves, line 1 shows key 0 like any group that was not written, and the field is exact from line 2 on. Release 1.2 and earlier hand over only line 0 there, which leaves the blitter one line behind the pixel side, so that every later line of the field starves. At a field start line 0 is composed into the buffer that was not shown last (buffer 1 after a reset). Before a whole field has been counted after a reset, the previous field's line count is 0, and line numbers and line counts stop at 1023.

The composition time that the host reads counts the cycle after the line's start event as 1, up to and including the cycle of the write of group 479.

Output stage
------------

The core side streams a handed-over line: it reads the line buffer's words in order, gives groups beyond the written count key 0 and fill index 0, forces every key to 0 while the output enable is 0, looks each fill index up in the active palette, and forms the 4:2:2 fill (interface, section Video port). Each group enters the pixel FIFO as four 8-bit keys and four 20-bit fills, with a first-group flag and a line-0 flag. A new handover stops the line being streamed and drops every read in flight. Groups at or beyond the written count are not read from the line buffer.

Every handover puts exactly one first group into the FIFO. When a handover cuts a stream whose group 0 has not yet been written into the FIFO (two line ends a few core cycles apart, or line 0 handed over just before the first line end), the line reader writes a stand-in first group for the cut line, with that line's line-0 flag, into the first free entry, before any read of the new stream. The line it stands for has always started by then without its group 0, so the pixel side drops the stand-in as that line's late group 0, and its keys are never shown. One stand-in waits at a time, in ``cut_first`` and ``cut_line0``: a third handover within the same wait for a free entry (three line ends within about 10 core cycles) leaves no stand-in for the second cut.

The pixel side samples ``vid_de`` and ``vid_fld`` into input registers. A falling edge of ``vid_de`` is a line end, and an edge of ``vid_fld`` is a field start, each sent to the core by its own toggle synchronizer. Edge detectors take their previous value from the first sample after a reset, and no event is sent after a pixel reset until a real ``vid_fld`` edge has been seen. While ``vid_de`` is high the pixel side pops a group every four pixels and shifts its pixels out. Between lines it discards groups until the head of the FIFO is the first group of a line, and after a field start until it is the first group of line 0. The remains of a line cut short, or of a line from before a reset, are dropped so, and each line starts with its own group 0. The output registers stand next to their pads, with no logic after them.

The fixed latency is four pixel clocks (interface, section Video port). Pixel k is in the output registers 4 + k edges after the edge that first samples ``vid_de`` high, through the input register, the group register (pop and group select), the pixel register (pixel select), a staging register and the output register.

When a group is due and the FIFO holds no proper group (it is empty, or its head is the first group of another line), that group and the rest of the line show key 0 and black fill, each of them sends an underrun event, and the line's remaining groups are dropped. A line that starts this way (a starved line) was still handed over, so its group 0, or the stand-in for it, reaches the FIFO later. The pixel side counts such lines in ``owed_first``, which holds at 3, and for each of them drops the next first group that reaches the head between lines, clearing the wait for line 0 if that group was line 0's. The line after a starved one then starts with its own group 0. A field start clears the count. Four lines that start within one round trip from a line end to its first group in the FIFO (about 100 ns, three or more short gaps of ``vid_de`` in one line) pass the count, so that one first group too many stays, and the lines after them may show groups of the line before them until the next field start. Release 1.1 and earlier lack the count, so there the line after a starved one shows the starved line's first 32 pixels, and every later line of the field starves. Releases 1.2 and earlier lack the stand-in, so there a handover that cuts a stream before its group 0 leaves the count one too high, and every later line of the field drops its own group 0 and starves. A field start during active video ends the line in progress. The rest of it shows key 0 and black fill and sends no underrun and no line end. After a pixel reset a line counts only if it began after the first ``vid_fld`` edge.

Memories
--------

All eleven SRAMs are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind ``sram_512x64``, with BIST tied off and ``A_DLY`` tied to 1. The read data leaves the SRAM 6.4 to 6.6 ns after its clock at the slow corner, 6.9 ns with the 5% derate, so every SRAM output goes straight into a register in its wrapper. In every unit the SRAM inputs are registered too, so a read requested in cycle c returns data in cycle c + 3.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - instance
     - contents
   * - ``u_outline_store``
     - descriptors (words 0 to 63) and outline words (64 to 511)
   * - ``g_bank[0..7].u_bank``
     - coverage, four tiles each
   * - ``g_line_buffer[0..1].u_line_buffer``
     - ping-pong line buffers, 480 words a line

An SRAM is selected (``A_MEN`` high) only in the cycle that carries an access, so an idle memory draws only leakage. The outline store serves three ports in fixed priority: host writes, then the blitter's descriptor reads, then the scan converter's outline reads. Each coverage bank serves blit reads first. A render write waits in the bank's input register and, after waiting 4 cycles, takes the next cycle, in which the bank tells the blitter not to read it.

Unit ports and timing
---------------------

Every handshake is a valid/ready pair, with a transfer in each cycle in which both are high. The unit ports are those of ``okenite_core``. The timing that crosses unit boundaries is:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - path
     - timing
   * - outline store reads
     - data in cycle c + 3 for a read accepted in cycle c, with ``desc_data_valid`` or ``point_data_valid``
   * - cache lookup
     - result in cycle c + 1 for a lookup in cycle c, one lookup a cycle
   * - coverage bank read
     - ``rd_ready`` is registered; a read issued in cycle c with ``rd_ready`` high returns ``data_valid`` in c + 3, and the channel bus carries it in c + 4
   * - coverage bank write
     - accepted into the input register when ``wr_ready``; written within 5 cycles
   * - line buffer
     - a write and a read never meet in one buffer; read data in c + 3
   * - parser events
     - ``inval_valid``, ``cache_flush``, ``commit_apply``, shadow writes: one-cycle pulses; ``cfg_wr_data`` bits above an item's words are undefined
   * - output stage events
     - ``ev_line_end``, ``ev_field_start`` with ``ev_field_bit``, ``fifo_underrun``: one-cycle pulses in the core domain

Floorplan and clocking
----------------------

Outline
~~~~~~~

The core is a square of 2,240 um and the die a square of 3,000 um. Both follow from the utilization rule of the requirements: the standard cells take at most 52% of the core that the SRAMs, their halos and the pad ring leave.

.. list-table:: Outline from the utilization rule
   :header-rows: 1

   * - quantity
     - value
     - source
   * - standard-cell area of the routed chip
     - 1.566 mm² (72,475 cells)
     - sign-off run 7, at the earlier 2,220 um core; scan flops, clock trees, repair buffers, tie cells and antenna diodes counted, fillers and taps not
   * - free core that the rule asks for
     - 1.566 / 0.52 = 3.012 mm²
     -
   * - SRAMs with 20 um halos on their three pinless sides
     - 11 × 824.48 × 211.34 um; about 1.92 mm² of the core's rows
     - the utilization script's union of keep-outs
   * - least core
     - 1.92 + 3.012 = 4.94 mm², a square of 2,223 um
     -
   * - core chosen
     - 2,240 um (rows 2,240 × 2,237.76 um), 3.095 mm² free
     - 1.4 points of utilization kept for the spread of repair between layouts
   * - die
     - 2,240 + 2 × (60 core ring + 180 pad cells + 140 bond pads and seal ring) = 3,000 um
     - the pads alone need 2,640 um, so the die is core-limited

The first layout on this outline holds 72,673 cells of 1.580 mm², 51.0% of its free core (run 8), and the released layout 73,864 cells of 1.584 mm², 51.2% (run 13). The outline is fixed from RTL freeze on; it grows only if a later layout's cells pass 52%.

Structure
~~~~~~~~~

The SRAMs stand in six rows of two strips with a spine between the columns and the scan converter in a logic band along the north edge. The pads follow the sides of the interface table. ``vid_clk_out`` is taken from a tap of the pixel clock tree about 2 ns (slow corner) ahead of the output registers, so the data never changes at the pins before the clock edge.

Clock slew
~~~~~~~~~~

Sign-off holds the slew at every register clock pin to 150 ps at the typical corner. Both modes carry the same bound for the slow corner as a clock-path limit of 0.232 ns on ``core_clk``, ``pix_clk`` and ``host_clk``, so that the layout and any later integration hold every pin of the trees to it, not only the leaves.

The limit is the slow-corner edge of the tree's buffer at the load where it gives 150 ps at the typical corner. ``sg13g2_buf_4`` (the SRAM taps, and many leaves) gives a rising edge of 150 ps into 135.8 fF when its input edge is 150 ps too (``rise_transition`` of the typical Liberty, interpolated). At the same load the slow Liberty gives 230.7 ps for the same input edge. In a chain of such stages each takes its predecessor's edge, and the edge settles at 231.6 ps, which we round to 0.232 ns. Falling edges are sharper at both corners. The other cells of the clock path land within a picosecond of it or below:

.. list-table:: Slow-corner edge at the load that gives 150 ps at the typical corner
   :header-rows: 1

   * - cell
     - load
     - slow, 150 ps in
     - slow, settled
   * - ``sg13g2_buf_4``
     - 135.8 fF
     - 230.7 ps
     - 231.6 ps
   * - ``sg13g2_buf_8``
     - 275.9 fF
     - 230.6 ps
     - 231.3 ps
   * - ``sg13g2_inv_4``
     - 124.7 fF
     - 212.9 ps
     - 229.1 ps
   * - ``sg13g2_mux2_2`` (forwarded clock)
     - 67.3 fF
     - 231.5 ps
     - 232.2 ps

The kit's core cells measure slew from 20% to 80% of the swing and its pads from 10% to 90%, and the timer holds each pin to the limit in the measure of its own library. The same edge therefore reads 4/3 longer at a pad pin. The forwarded clock's mux drives the core-side pin of its output pad with an edge of 0.173 ns in the core cells' measure, which reads 0.231 ns there, the closest pin to the limit in runs 9 and 13. From release 1.1 on, an ``sg13g2_buf_4`` placed beside the mux drives that pin instead, and the mux drives only the buffer's input. The pin then reads 0.123 ns at the slow corner, and the forwarded clock leaves 11 ps (fast corner) to 43 ps (slow corner) later than before, against data that still leaves through the mux alone. The outer pins of the clock input pads take the board's edge, 0.5 ns from 20% to 80% as at every other input, which reads 0.667 ns there. The constraints hold those pins to the pads' own Liberty limits, as they hold the board pin of ``vid_clk_out``, and not to the clock-path limit.

``vid_clk_out`` has no limit. It is defined on its port, so its only pins lie on the board side of the output pad, whose pad pin drives the 5 pF board load (2.08 ns at the slow corner) and is held to the pad's own tables, as every output pad is. The timer still holds that pad pin and its bond pad to the limit of ``pix_clk`` and reports both over it. These two, the port and the outer pins of the three clock input pads are the only clock pins left out of the limit.

The trees are built from buffers and inverters of drive strength 8 at most. A 16-drive inverter high in the core tree drew 50 uA through its supply pin, and the Metal1 rail beside it carried 79% of the current limit at 1.25 times the peak power, over the 70% target. The tree builder aims the leaves at 83.6 ps at the slow corner, which keeps register clock pins under 70 ps at the typical corner. The aim is well inside the limit on purpose, because a tree aimed at the limit itself came out later and cost setup slack. On the released layout (run 13), with its sign-off parasitics, every clock pin met the limit at each corner in both modes. The worst was the forwarded clock's pad pin above (0.2308 ns), and the worst other pin read 0.212 ns, the pixel clock pad's core-side pin, in both modes.

Cell Liberty
~~~~~~~~~~~~

The kit ships two revisions of its core cell Liberty. The flow platform's copy is revision 0.1.3 of 13 June 2025, and the kit's own (``libs.ref``) is revision 0.1.4 of 4 November 2025. The timing tables of the cells in the netlist are the same in both to within 15 ps at the tables' far corners, and their setup and hold tables are identical. Revision 0.1.4 gives the input pins a range of capacitance, about 10% below and above the earlier value, where 0.1.3 gave one value. The timer takes the upper end on late paths and the lower end on early ones. A clock therefore arrives later at one end of a check than at the other, and on the released layout this costs 0.40 ns of setup at the slow corner and 0.06 to 0.11 ns of hold, so that hold at the fast corner misses by 9.5 ps.

Every stage up to the final one (release 1.0) is built with revision 0.1.3, so that the released layout rebuilds exactly. Release 1.1 adds a timing ECO on that layout, which repairs hold against revision 0.1.4 and is signed off under both. Release 1.2 changes the RTL and is built as a functional ECO on release 1.1's layout, whose new logic is synthesized with revision 0.1.4. A future full build, after a change to the floorplan or a change to the RTL that an ECO cannot carry, reads revision 0.1.4 at every stage from synthesis on, since the chip goes to the foundry signed off against the kit's current library.

The ECO times each corner with the parasitics that sign-off gives it. The kit's extraction rules are nominal, so sign-off takes their capacitance times 1.12 at the slow corner and times 0.88 at the fast one. The ECO's extraction is the same as sign-off's and reads each of its figures within a picosecond of sign-off's on the same layout. Hold is repaired to 20 ps at both corners in both modes. The margin stands against sign-off's own figures and covers the wires of the new cells, which are routed after the repair has timed them from the placement, and the correlation bound of 5 ps between the two.

Functional ECO
~~~~~~~~~~~~~~

Release 1.2 carries the starved-line fix of section Output stage as a change to release 1.1's layout, the way a taped-out chip is fixed. The RTL is synthesized again with the project's script and revision 0.1.4. We simulate release 1.1's netlist and the new one with the same random values on every register, macro and pad output and every input port, with ``scan_en`` held at 0, and compare what reaches each register, clock gate, pad and output port. Thirteen endpoints differ: ``need_line0``, ``in_line``, ``group_ok`` and ``underrun_toggle`` of the pixel side, the enable of its group clock gate, and the four binary and four Gray bits of the pixel FIFO's read pointer. Their new logic is copied from the new netlist gate by gate, down to the first nets that the layout already carries, and the two ``owed_first`` registers are added. Release 1.1's gates that then drive nothing are taken out. The new cells go into free sites next to the cells that they connect, released cells keep their names, masters and places, and the changed nets are routed again. Sign-off proves the result against the new synthesis and the RTL. The ECO's own comparison shows that every other cell of release 1.1 keeps its name, master and nets.

Each new register starts at the middle of the cells on its data input and output. It takes the clock, reset and scan enable nets of the nearest released register on the same trees whose three nets each have room for one more load under the Liberty fanout limit of 8, and joins the scan chain right after that register. ``owed_first[0]`` and ``owed_first[1]`` so hang on leaf 18 of the pixel clock tree, beside ``phase[0]`` and ``phase[1]``, 36 and 53 um away, and follow ``phase[0]`` in the pixel chain (chain 1), which grows from 244 to 246 registers. The other chains keep their order, and the trees are not built again. A released net that the new logic reads beyond eight loads gets a buffer for the new loads (one net, ``_005510_``).

Metal-only ECO
~~~~~~~~~~~~~~

Release 1.3 carries the stand-in first group and the second handover of sections Output stage and Lines and fields as a metal-only change to release 1.2's layout, on its spare cells. The changed logic is written once more as a patch on release 1.2's nets (``flow/eco_metal_patch.sv``). Its inputs are released nets, such as the line reader's registers, the net that enables its reads and the blitter's inverted handover, and each output takes over a list of released loads. The patch is synthesized with every cell barred but the types that a spare group holds, which gives 24 cells: 7 NAND2, 5 NOR2, 6 inverters, 2 MUX2, 1 AND-OR and 3 flops. The flops become the groups' scan flops.

Each patch cell that drives released loads stands at those loads. The other cells settle, over 20 rounds, at the middle of the patch cells on their nets and of the nearest pin of each released net that they read, and each cell then takes the nearest free spare of its type. Their inputs leave the groups' tie nets for the patch's nets, and the listed loads move to the patch's outputs. Each spare flop takes the clock, reset and scan enable nets of the nearest released register on the clock and reset trees of a named register (the line reader's ``first_pending`` or the blitter's ``show_valid``) whose three nets have room under the fanout limit of 8, and joins that register's scan chain right after it, never right after a synchronizer stage. No cell is added, removed, moved or resized, fillers included, and the changed nets are routed again on Metal1 to Metal5. Sign-off proves the result against the new synthesis and the RTL, and the ECO's own comparison shows that every other pin of release 1.2 keeps its net.

A group holds one NAND2 and one NOR2, so the patch spreads over 8 groups, and its longest connection between two cells runs about 500 um. The check session times every path through a patch net in both modes at both corners, with sign-off's parasitics, on-chip variation and port settings. The worst such path, from the blitter's handover to a walker register, keeps 1.40 ns of setup at the slow corner, and hold at the fast corner stays at 20 ps in both modes, so no repair was needed.

Spare cells
~~~~~~~~~~~

From release 1.2 on, the core carries spare-cell groups for later metal-only changes. A group holds an ``sg13g2_nand2_1``, an ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, an ``sg13g2_buf_1``, an ``sg13g2_mux2_1``, an ``sg13g2_a21o_1`` (AND-OR) and two ``sg13g2_sdfrbpq_1`` scan flops, the register type of the design, with three ``sg13g2_tielo`` and one ``sg13g2_tiehi`` of its own. Every input is tied, so that no tie drives more than eight pins, the flops' clock, data, scan and scan enable pins low and their resets high. The outputs are left open. The groups stand on a 200 um grid over the standard-cell rows, none over an SRAM or within 30 um of one, plus one beside each register that the grid leaves more than 140 um from a group. All their instances are named ``spare_N_CELL``, so ``spare_*`` finds them, and they carry the do-not-touch mark so that repairs leave them alone.

To use a spare, a metal-only ECO disconnects the input pins it needs from the group's tie net and connects them, and the output, to the logic being changed. A spare flop needs a leaf net of the clock tree of its new domain, its reset from the reset tree, and a place in a scan chain or a listed exception. Base layers do not change.

The checks treat the spares as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - check
     - treatment of the spares
   * - scan
     - on no chain while unused. The own scan shift check leaves unused flops named ``spare_*`` out of its register count, and counts a spare flop that a patch uses and that stands on a chain, as release 1.3's three do.
   * - timing
     - the flops' clock pins are constant, so they are no clock sinks in the timer and no endpoint is timed. The ties are checked like any other net, under eight loads each.
   * - electrical
     - open outputs drive no load, and the tie nets meet the fanout limit of 8.
   * - power
     - counted in leakage and switching at every corner: their inputs never toggle, so they draw only leakage.
   * - LVS and DRC
     - laid out and extracted like every other cell. Sign-off's LVS and DRC (main rules) pass with them, with no entry.
   * - equivalence
     - no register of the RTL or of the synthesized netlist matches them, and their outputs reach nothing. Sign-off's equivalence and RTL checks pass with them in the netlist and need no entry for them.
   * - frozen
     - the spare flops count as new clock pins against release 1.1, and release 1.2's ``[frozen]`` table's ``except`` names ``spare_*`` with that reason. Against release 1.2, release 1.3's table names only the three spare flops that its patch puts on clock leaf nets.
   * - utilization
     - left out of the own utilization check's 52% bound, which sizes the core for the design's logic and its routing. The spares stand in sites that fillers held in release 1.1 and carry only their tie nets. The check prints both figures, 51.2% without the spares and 52.1% with them on the ECO stage's layout.

Speed grade 135 MHz
-------------------

The 135 MHz grade (releases 2.0 and 2.1) runs ``core_clk`` at 135 MHz (7.407 ns) on release 1.3's die, pads and pad order, so it drops into the same package and board. ``pix_clk``, ``host_clk``, scan shift, every port budget, the board load and the keyer's latency stay as above. It is a full rebuild of today's RTL, synthesized, placed, clocked and routed at the new period with the kit's cell Liberty (revision 0.1.4) from synthesis on. Its sign-off level is ``okenite135``, with a design file of its own whose ``core_clk`` is 7.407 ns, so the bench, the netlist simulations, coverage, mutants and the power workload all run at the grade's clock.

Clock and bounds
~~~~~~~~~~~~~~~~

The functional constraints of the grade set the core period to 7.407 ns and its setup uncertainty to 0.223 ns (3% of the period, rounded up), and then read those of the 120 MHz grade, which derive every bound that follows the core period from it. Those bounds are the four max-delays between the clocks. A Gray pointer of a FIFO can step in every core cycle, so the bits of one pointer value must all arrive within one core period of each other, or the far side could see a pointer two steps on. Sign-off does not judge Gray coding, so this bound is the only guard, and it is 7.407 ns in this grade. The own check ``crossing_bound`` reads every max-delay between two clocks back from the timer and fails where one exceeds the core period. The reset pads' and scan inputs' bounds of 20 ns only keep those paths finite and do not follow the core clock.

A 1080i line of 2,200 pixel clocks lasts 29.63 us, 4,000 core cycles at 135 MHz (4,004 at 74.176 MHz) against 3,556 at 120 MHz. The blitter's 12-bit composition counter holds 4,095 and restarts at each line end, so the longer line fits. The blit rate is stated in cycles and does not change. A tile's render cost is fixed in cycles too, so the renderer does 12.5% more per line. After the cache is emptied, the ``render`` run's first field has tiles missing on 7 lines at both 8.333 ns and 7.407 ns, and the ``workload`` run after its flush on 7 and 6 lines.

Link resets
~~~~~~~~~~~

The link resets assert on a ``core_clk`` edge (section Clocks and resets). The edge runs from the synchronizer's second stage through the bypass mux and the reset tree to the clear pins, and on through each cleared register into the logic behind it, and all of it must settle within one core period. On the grade's first layouts it did not, in three places. The parser's ``inval_valid`` reaches the glyph cache's tag update through the lookup, and the output stage's field start pulse reaches the blitter's walkers, and on the grade's first routed layout these paths missed 7.407 ns by 0.830 and 0.434 ns with the timer's preset and clear arcs on (release 1.3's layout misses at 8.333 ns too). Both pulses, with ``cache_flush`` and the line end and underrun pulses, now clear on the next clock edge rather than through their clear pins. A pulse under way when the reset asserts then lasts its whole cycle, which is a legal event, and the paths behind it are ordinary one-cycle paths. The parser's read enable also takes the host link reset itself, so that the FIFO's read side, which the reset clears through clear pins, cannot reach the commit and status registers through the empty flag and the read data in that cycle (0.554 ns late without it). The reset tree of each link reset has a budget of 2.0 ns from the bypass mux to its last clear pin at the slow corner, which leaves the logic behind a cleared register about 4.5 ns of the period. ``make reset-assertion`` times the edge with preset and clear arcs on, in functional mode at the slow corner on sign-off's parasitics, and checks the budget. Where the reset enters logic directly, as at the read enable, that input is taken as held low once it arrives no later than the earliest change that a cleared register brings to the gate's other inputs. Two kinds of register may take any value in the reset's first cycle and are left out: the pixel FIFO's words, read only once the write pointer has passed their entry, and the line reader's group data, pushed only with ``group_valid``, which the reset clears.

Reset trees
~~~~~~~~~~~

Each of the five synchronized resets is distributed by a balanced buffer tree, built as a stage of its own between the scan chains and detailed placement. The stage first takes off the buffers that placement put on the reset net and moves the synchronizer and its bypass mux to the middle of the loads. It then splits the loads by position, the wider side first, into clusters of at most eight (the Liberty fanout limit), puts a buffer at the centre of each cluster and makes the buffers the loads of the next level, until eight or fewer remain. An 8-drive buffer beside the bypass mux drives the top. Each buffer is sized by the spread of its loads: a 2-drive buffer for loads within 150 um, a 4-drive one within 400 um, and an 8-drive one beyond. Later repairs may buffer the trees' wires but keep their cells. The core reset's tree has 8,911 loads in four levels of 1,276 buffers. Release 1.x distributed it through a chain of about twenty repair buffers of 6.3 ns.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The die is 3,000 um square with the pads on release 1.3's sites, and sign-off's frozen table keeps the pins and their order against those of release 2.0's final layout, which are release 1.3's (``flow/frozen/okenite135_pins.def``). The utilization rule sets the core at the grade's RTL freeze, with the spare groups left out as above. The first routed layouts on release 1.3's core of 2,240 um held 1.608 to 1.620 mm² of cells, 52.3% of the free core. They carry more hold cells than release 1.0, since revision 0.1.4 bounds input pin capacitance, and a clock tree of buffers where release 1.0's had inverters. The rule asks for 1.620 / 0.52 = 3.115 mm² of free core and, with the SRAMs' 1.917 mm², 5.032 mm² in all, a square of 2,243 um. The core is 2,260 um, 3.190 mm² free, which keeps the 1.4 points of release 1.0 for the spread of repair, and the core ring's margin to the pads shrinks from 60 to 50 um.

The SRAM rows, channels and spine keep their order and orientations. The east column stands 7 um east of the middle. The TopMetal1 straps stand in pairs every 60 um, and their via stacks down to every Metal1 rail take tracks on Metal2 to Metal5. On the first layouts the global route overflowed only in gcells of an SRAM halo that held such a pair, where the SRAMs' data turn out of the channels, and with the column 7 um east both of its halos fall between two pairs, as the west column's already do. The global route of the released layout still ends with one gcell edge one track over, beside the east halo of bank 4, where detailed routing finds the track.

Spare groups
~~~~~~~~~~~~

The groups of this grade are placed with the logic, after global placement and before detailed placement, and each holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, an ``sg13g2_buf_1``, an ``sg13g2_mux2_1``, an ``sg13g2_a21o_1`` and two ``sg13g2_sdfrbpq_1``, with four ``sg13g2_tielo`` and one ``sg13g2_tiehi``. The make-up follows what the ECOs of releases 1.2 and 1.3 used, and release 1.3's patch spread over eight groups for its seven NAND2 and five NOR2. The groups stand on a 180 um grid, none over an SRAM or within 30 um of one, plus one beside each register that the grid leaves more than 125 um from a group, so that every register has a whole group within 150 um after legalization. The placement's tie repair may give some of a group's cells tie cells of their own. ``make spare-reach`` measures the distance from every register to the centre of the nearest whole group on the final layout.

Repairs
~~~~~~~

The stages before routing repair setup with the margins of release 1.0 and hold only where it misses on estimated wires. The post-route stage times the routed layout on the flow's extraction scaled as sign-off scales it (1.12 times the capacitance at the slow corner and 0.88 times at the fast one), with sign-off's on-chip variation and port settings, in both modes at both corners, and repairs setup and hold to 0.03 ns: sign-off's bar, the 20 ps of hold that the grade keeps above it, and 10 ps for the stage's own wires. Every mode and corner is timed before and after it under both cell revisions. As from release 1.1, a 4-drive buffer beside the forwarded clock's mux drives the ``vid_clk_out`` pad.

Derivative with a 64-tile cache (release 3.0)
---------------------------------------------

Release 3.0 is a derivative with twice the glyph cache: 64 tiles in 16 sets of four ways, behind eight ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` coverage banks of eight tiles each. Everything else is release 2.0's design at the mission's 120 MHz, with every budget of the 120 MHz grade, the same 84 pads in the same order on the same sides, and revision 0.1.4 of the cell Liberty from synthesis on. A caption within the content bound (section Glyph cache) shows whole once rendered, so the derivative shows up to 64 distinct keys where the other releases show 32. The interface document (section Glyph codes of the 64-tile derivative) tells a host how to number its glyphs to stay within the bound. The sign-off level is ``okenite64``, with a design file of its own whose ``core_clk`` is 8.333 ns and whose define ``OKENITE_CACHE_SETS`` is 16. A first pass (run 20) failed sign-off, and the release run (run 21) builds the derivative with the changes of section Closure.

Cache and banks
~~~~~~~~~~~~~~~

The RTL in ``rtl/`` is one tree. ``okenite_chip`` reads the define once (8 sets when it is absent) and passes the size down as parameters. At 16 sets the slot is 6 bits and the bank address 10 bits. Tile slot s still lives in bank s mod 8, and row r, word w of the tile is at bank address {s[5:3], r[4:0], w[1:0]}. The set hash folds the key into 4-bit groups (glyph cache document, section on the key), so that for one size, phase and tile position each set takes exactly four of the 64 glyph codes. The tag lookup stays one core cycle, with one more multiplexer level in the set read. Each coverage bank chooses its SRAM by the size, ``sram_1024x64`` at 16 sets, which follows the rules of ``sram_512x64``: registered read data at the pin edge, loaded only after a read, ``A_DLY`` tied high and BIST tied off.

The 1024x64's read data leaves 7.27 to 7.41 ns after its clock at the slow corner, 0.86 ns later than the 512x64's, so the coverage banks' clock pins are taken about 0.8 ns ahead of the mean register leaf instead of 0.5 ns. The outline store and the line buffers keep 0.5 ns. The SRAM inputs have the 512x64's setup and hold tables.

Without the define the tree is the 135 MHz grade's design (release 2.1). Release 2.0's text of every file changed since is kept in ``release/2.0/``, and release 2.0 rebuilds at commit c921f6b, where ``make equiv-release-2.0`` proved its netlist equal both to ``release/2.0/rtl.f`` and to ``rtl/`` at 8 sets.

Cost
~~~~

Synthesis at 8.333 ns under revision 0.1.4 gives these figures, against the plan's estimate of about 3,000 cells and 0.10 mm² for the cache's second half.

.. list-table:: Synthesis at 32 and 64 tiles
   :header-rows: 1

   * - figure
     - 32 tiles
     - 64 tiles
     - difference
   * - cells
     - 52,920
     - 58,296
     - +5,376
   * - registers
     - 16,306
     - 17,351
     - +1,045
   * - standard-cell area
     - 1.147 mm²
     - 1.238 mm²
     - +0.091 mm² (about 0.106 mm² once the new registers are scan flops)
   * - glyph cache alone
     - 7,108 cells, 0.124 mm²
     - 12,890 cells, 0.216 mm²
     - +5,782 cells, +0.091 mm²

The area is as planned, but the cell count is 1.8 times the estimate: the wider set read and the write-back overlay of 64 slots take many small cells. The planned size of the derivative is therefore 58,300 synthesized cells, under the ceiling of 68,000.

Outline
~~~~~~~

The utilization rule sets the core. Release 2.0's routed layout held 1.6016 mm² of cells, spare groups left out, against 1.1466 mm² synthesized, a ratio of 1.397. At that ratio the derivative's cells come to 1.729 mm², which asks for 1.729 / 0.52 = 3.324 mm² of free core. The eight banks and three 512x64 strips with their 20 um halos keep 8 × 824.48 × 356.46 + 3 × 824.48 × 211.34 um = 2.874 mm² from cells, so the core needs 6.198 mm², a square of 2,490 um. On the row grid a core of 2,490.8 um would leave 3.321 mm² (52.05%), so the core is 2,492.8 um (659 rows), 3.335 mm² free. The die keeps release 2.0's distance from core edge to die edge, 369.6 um, and is 3,232 um square (10.45 mm²). At 370.08 um the south-west corner pad's VDD and VSS connections to the core ring ran 4.95 um apart over 50 um of TopMetal2. The first routed layout holds 51.78% of the free core, 52.95% with its spare groups.

The pads keep release 2.0's sides and order and are spaced anew along each side of the larger die, in equal shares as before, 108 um apart on the west and south sides. Every side keeps at least one core VDD and one core VSS pad. Sign-off's frozen table keeps the pin order against release 2.0's layout.

Floorplan
~~~~~~~~~

Release 2.0's stack of rows does not fit, since each bank row is 145 um taller. Two arrangements were placed on the same core, each to detailed placement with spare groups and reset trees, and routed globally. A keeps release 2.0's six rows of two strips with no north band: the outline store's halo meets the core's top row, and the channels take 189 um. B stood the banks upright in two tiers of four, each pair facing a vertical channel, with the outline store at the north-west and the line buffers at the south, all eleven strips and 250 um side bands inside the core.

.. list-table:: The two arrangements at placement, 190 um between the bank columns
   :header-rows: 1

   * - figure
     - A, rows
     - B, upright banks
   * - bank SRAM pin nets, placed length
     - 49.2 mm
     - 57.4 mm
   * - longest bank input net
     - 474 um
     - 298 um
   * - all nets, placed length
     - 5.29 m
     - 5.13 m
   * - global route, gcell edges over the adjusted capacity
     - 6 (6 tracks)
     - 9 (9 tracks)
   * - core registers, setup
     - +0.211 ns
     - +0.143 ns
   * - tag lookup, key to hit
     - +0.471 ns
     - +0.390 ns
   * - bank read, tap 0.8 ns early
     - +0.775 ns
     - +0.784 ns
   * - Metal4 to Metal5 grid vias on one bank
     - 1,904
     - 36

A is kept. Its bank buses are shorter and its lookup keeps more slack. B's shorter total wire does not pay for its grid, since upright banks turn their Metal4 supply pins along the Metal5 straps. The spine is 230 um rather than 190 um: at 190 um the routing stage's global route left 33 gcell edges over, most where the spine meets channel B, and at 230 um two builds left 12 and 29, each with free tracks. The placer puts the scan converter in the east band beside rows B and C and in channel B. Fenced into row A's east strip and channel A as the plan proposed, it pushed the glyph cache and the bank wrappers apart and placement ended 1.374 ns short, so no unit is fenced. The grid keeps its plan, a TopMetal1 and TopMetal2 mesh with Metal5 straps over every SRAM strip.

At the placement of arrangement A, with ideal clocks and the SRAM taps, every path group keeps positive slack at the slow corner with scan flops, clock gates, 5% OCV and 0.25 ns of uncertainty in. The worst are the core registers (+0.211 ns), the tag lookup (+0.225 ns), its key-to-hit path (+0.471 ns) and the bank reads (+0.775 ns). No RTL change came from placement.

Closure
~~~~~~~

The first pass (run 20) ended ``SIGNOFF FAIL`` under both cell revisions with 29 checks passed. The electrical check found 16 pins over their slew limit, and the record check found no row for the derivative, whose figures had not been recorded. The release run (run 21) takes three changes to the layout, each switched on by the derivative's layout settings, and a corrected comparison of the post-route stage with sign-off. None of them touches the RTL, the outline or the rows.

The reset pins of the registers that have no reset, and the data input of the pixel reset synchronizer's first stage, are tied high. Global placement's timing repair buffered that tie net like any other net, into 1,300 1-drive buffers in 31 levels, and sign-off found 16 of its pins at up to 3.243 ns against a limit of 2.507 ns (run 20). The tie nets now stay whole through global placement. Detailed placement gives every tied pin a tie, and its repair shares each tie among neighbours up to about 100 um apart. The clock tree and the repairs still move cells after that, so the routing stage gives a load more than 60 um from its tie a tie of its own. The final stage then runs the tie net check (``make check-ties``), which fails on a buffer or inverter behind a tie and on a load more than 80 um from its tie. Its fault case (``make check-ties-fault``) plants a buffer behind one tie and moves another tie 300 um from its loads, and must report both.

A bank's read and write buses leave along its pin edge and gather at the edge's ends, where the channels meet the spine and the side bands. The first pass's global route crowded there and left 29 gcell edges 34 tracks over their adjusted capacity, most where the spine meets channel B (run 20). Cells are now held to 40% density in a box at each end of every SRAM pin edge, 120 um along the edge and 120 um out past its end, reaching 40 um into the channel and 120 um down the bank's side. The global route then leaves one gcell edge one track over, beside bank 1's east side (run 21).

The clock tree stage now repairs hold before setup. The first pass's worst core register path, from ``u_host_fifo.rd_binary[0]`` to ``u_parser.index[5]`` at +0.119 ns (run 20), carried delay cells at its D pin. Setup repair had put them there for the hold of the ``rst_n`` pad in shift mode, and the hold repair after it then padded the pad's own net, which left the cells on the setup path for nothing.

The first pass's post-route stage read setup at the typical corner 110 ps better than sign-off (run 20). The stage's figure was that of the register paths alone, while sign-off's worst also includes the output ports. Compared like with like on the first pass's layout, the two agree within 3.7 ps. ``make eco-correlation`` now takes the worse of the stage's register and output figures, as sign-off does.

``make signoff RELEASE=3.1`` runs the two cell revisions one after the other, because one of the derivative's sign-off runs holds about 18 GB and in run 20 the kernel stopped one of two that ran side by side. ``make views RELEASE=3.1`` writes the hand-off views to ``build/views64/``. The link reset assertion check, the view read-back and the cost script read both SRAM masters.

.. list-table:: First pass and release run, revision 0.1.4
   :header-rows: 1

   * - figure
     - first pass (run 20)
     - release run (run 21)
   * - sign-off verdict under 0.1.4 and 0.1.3
     - ``SIGNOFF FAIL`` under both, 29 passed, electrical and record failed
     - ``SIGNOFF PASS`` under both, 31 passed
   * - pins over their slew limit
     - 16, worst 3.243 ns against 2.507 ns
     - none
   * - tie net check
     - a buffer behind the reset pins' tie (checked after the run)
     - no miss, 4,366 ties for 14,078 loads, farthest load 76.8 um
   * - global route, gcell edges over the adjusted capacity
     - 29 edges, 34 tracks, all with free tracks
     - 1 edge, 1 track, with free tracks
   * - setup at the slow corner, func / shift
     - +0.119 / +1.816 ns
     - +0.270 / +2.078 ns
   * - hold at the fast corner, func / shift
     - +0.0302 / +0.0295 ns
     - +0.0323 / +0.0323 ns
   * - post-route stage against sign-off, setup
     - within 1.1 ps (func, slow and fast) and 6.0 ps (shift), 110 ps off at typical (func)
     - within 4.6 ps (func, typical, 0.1.3), hold within 0.4 ps
   * - utilization, without and with the spare groups
     - 51.8% and 53.0%
     - 51.9% and 53.1%
   * - farthest register from a whole spare group (at most 150 um)
     - 126.3 um before legalization (flow), not measured after it
     - 150.4 um, 0.4 um over (measured after the release run)
   * - link resets' assertion edge
     - host link −0.866 ns, pixel link +3.127 ns (timed after the run)
     - host link +1.162 ns, tree 0.59 ns after its mux; pixel link +3.019 ns, tree 1.35 ns
   * - hand-off views read back
     - 5 of 5 (written after the run)
     - 5 of 5

Releases 2.1 and 3.1
--------------------

Releases 2.1 (the 135 MHz grade) and 3.1 (the derivative) lay out both shipped levels again from one RTL, ``rtl/`` at 8 and at 16 cache sets, on the dies, pads and pins of releases 2.0 and 3.0. Three changes reach the pins.

In releases 2.1 and 3.1 the walkers prefetch the next field's tile row 0 only once the field's last tile row has been reached (section Walkers and rate). Release 2.0 and 3.0 prefetched the next field's tile row 0 from line N − 8 on, while the field still had its last tile row to show, which had been prefetched before. A set then had to hold three tile rows, and content within the bound lost the last row's first line. For six glyphs three tile rows high in fields of 36 lines, line 32 showed 106 of 159 lit pixels and status bit 1 was set in every field. Both releases now show every line whole with status bit 1 clear, and so do fields of 40 lines and glyphs four tile rows high in fields of 52.

Each blitter lane keeps up to four bank words granted and not yet used, in flight or in a return buffer of four words, where release 2.0's lane asked for a word only once the one before it was used and so waited a whole bank read (about five cycles) for every word. One full-width layer composes in 506 cycles (1,471 before), which is the 480 of section Walkers and rate plus 26 of pipeline fill. Two, three and four layers take 986, 1,466 and 1,946 cycles. Four layers of overlapping glyph pairs at odd x take 2,036 cycles (2,604 before), against the bound of 2,016 plus one for each of the 60 groups where a third glyph starts. The buffers add 202 registers and three clock gates to each of the eight lanes.

The clock inputs are timed with the board's 0.5 ns edge (section Clock slew).

The grade is built from ``rtl/`` (release 2.0 read ``release/2.0/``), and both levels keep the layout settings of release 3.0's closure with three more. The grade keeps its tie nets whole through global placement and checks them in its final stage, as the derivative does. The derivative's density boxes at the ends of the SRAM pin edges reach 40 um down the banks' sides instead of 120 um, because the longer boxes pushed registers away from their spare groups (run 21). The clock tree stage hangs an SRAM's clock tap only on a tree net that drives fewer than eight loads, because on the grade's first new layout the outline store's tap made a leaf buffer drive nine.

The return buffers take cell area that the cores, set by the utilization rule at the earlier RTL freezes, do not have. Synthesis gives 58,024 cells for the grade (52,966 in release 2.0) and 63,342 for the derivative (58,261). The final layouts hold 55.3% and 57.0% of the free core, spare groups left out, against the rule's 52%. The rule would ask for cores of about 2,305 um and 2,557 um. The grade's die is frozen at 3,000 um with release 1.3's pad ring, which leaves its core ring 50 um from the pads, and the derivative's die of 3,232 um is the locked die area goal. Neither core was grown, and both figures are listed as misses.

Releases 2.2 and 3.2
--------------------

Releases 2.2 (the 135 MHz grade) and 3.2 (the derivative) lay out both shipped levels again from the RTL of commit 0dd74e0, with the layout settings of releases 2.1 and 3.1, on the same dies, pads and pins. Two changes reach the pins.

Near a field's end each layer turns its prefetch to the next field on its own (section Walkers and rate). In releases 2.1 and 3.1 every layer waited until each shown layer had reached its state on the field's last line, so a layer that first showed on that line held the others back until about one line period before the field start. The tiles of the next field's tile row 0 that the cache had given up were then still rendering when lines 0 and 1 were composed. For eleven glyphs three tile rows high in fields of 41 lines, with a second layer entering on line 40, glyphs were missing from the first lines of every field.

The walkers read the next string entry ahead and the lanes look up a held glyph's first tile, as section Walkers and rate describes. Four layers of 32 glyphs four pixels wide at a pitch of four pixels compose in 1,984 cycles (2,376 in releases 2.1 and 3.1), one layer in 506 and four layers of overlapping pairs in 2,036, as before. Each walker gains 40 registers and two clock gates.

Both levels keep the layout settings of releases 2.1 and 3.1. Clock trees aimed at 130 ps with buffers of drive 2, 4 and 8, setup repair behind the tree on failing paths only, and on the grade hold repaired only where it misses before the post-route stage and SRAM clocks 1.0 ns ahead of the register leaves took the grade's layout from 55.6% to 53.9% of the free core, but left ten clock-path pins over 0.232 ns (section Clock slew) and the host link reset's tree at 2.558 ns against its 2.0 ns, so they were not kept.


Release 2.1 passes sign-off under revision 0.1.4 (31 checks, run 22) with setup +0.209 ns and hold +0.031 ns. Release 3.1 passes sign-off under revisions 0.1.4 and 0.1.3 (30 checks each, run 23, on run 22's layout) with setup +0.183 ns and hold +0.030 ns. Neither release is signed off, because both miss the utilization target (section Releases 2.1 and 3.1).

Releases 2.3 and 3.3
--------------------

Releases 2.3 (the 135 MHz grade) and 3.3 (the derivative) lay out both shipped levels again from the RTL of commit d8bd813, with the layout settings of releases 2.2 and 3.2, on the same dies, pads and pins. One change reaches the pins. Each walker reads up to four string entries ahead of the glyph in hand, and passes over an entry whose code has a descriptor with no words, or whose ``x_q`` is 7680 or more, without reading its descriptor (section Walkers and rate). Four layers of 16 narrow glyphs with a blank entry before each but the first compose in 1,945 cycles, and four layers of 32 narrow glyphs side by side in 1,944. One layer stays at 506 cycles, four layers of overlapping pairs at 2,036 and the workload's four full-width layers at 1,946. The queue and the code bits add 540 registers, and synthesis gives 60,920 cells for the grade and 66,305 for the derivative.

The post-route stage also gives an SRAM input over its slew limit a stronger driver, because its counts of slew violations leave SRAM pins out.

Sign-off gives release 2.3 SIGNOFF PASS under revision 0.1.4 (run 25) and fails release 3.3 on its RTL check, which reports glyph cache registers whose next states differ from the RTL while the equivalence proof of the placed netlist finds none. Neither is signed off, because of that failure and because the utilization target misses on both, and on the grade the clock-path slew (section Clock slew) and the host link reset's assertion edge miss as well.

Releases 2.5 and 3.4
--------------------

Releases 2.5 (the 135 MHz grade) and 3.4 (the derivative) lay out both shipped levels again from the RTL of commit 3b78b80, with the layout settings of releases 2.4 and 3.3, on the same dies, pads and pins. One change reaches the pins. A lane with no glyph to draw no longer waits for its walker to read the whole string, only up to the origin of the entry being read (section Walkers and rate), so entries whose ink lies past the screen's edge hold back no pass. Four layers of one narrow glyph followed by 31 such entries compose in 1,929 cycles (2,065 before), and with 31 blank entries in their place in 1,929 (1,969). Four layers of narrow glyphs side by side, with and without blank entries between them, now take 1,929 cycles (1,944 and 1,945), one layer stays at 506 and overlapping pairs at 2,036. The blitter's bits for codes with no words load from a register that takes the host's descriptor writes, a cycle after the write, so that they no longer load the parser's write strobe, which the host link reset clears. The two changes add 12 registers.

The routing stage gives a far tie load a tie of its own as before, and after legalization moves a load that is still beyond 60 um to the nearest tie of its kind below the fanout limit, within 75 um.

Release 2.4
-----------

Release 2.4 lays out the 135 MHz grade again from the RTL of release 2.3, with a post-route stage that splits a clock net whose load pins are over their slew limit (section Clock slew): it groups the net's loads and puts an 8-drive buffer midway between the driver and each group farther than 200 um from it. On the grade one net of a gated clock tree is split this way, and every clock-path pin lies within 0.232 ns at the slow corner. Nothing changes at the pins. Sign-off gives release 2.4 SIGNOFF PASS under revision 0.1.4 (run 27); it is not signed off, because the utilization target and the host link reset's assertion edge miss, as on release 2.3.
