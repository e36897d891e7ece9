okenite-cg interface
====================

This document specifies what is seen at the chip's pins: the host port and its packets, the status and interrupt, and the video port. Together with the specification it is enough to verify the chip from its pins. Where two requests can meet on one address or resource, the outcome is given in the section Ordering.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - pin
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 120 MHz (releases 1.0 to 1.3) or 135 MHz (release 2.0)
   * - ``rst_n``
     - in
     - async
     - core reset, active low; also clears the host and pixel domains
   * - ``scan_en``
     - in
     -
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     -
     - forces clock gates on and bypasses the reset synchronizers; 0 in functional mode
   * - ``irq``
     - out
     - ``host_clk``
     - interrupt level, see Status and interrupt
   * - ``host_clk``
     - in
     -
     - host clock, 40 MHz
   * - ``host_rst_n``
     - in
     - async
     - host reset, active low
   * - ``host_data[15:0]``
     - in
     - ``host_clk``
     - packet word; scan inputs in shift mode
   * - ``host_valid``
     - in
     - ``host_clk``
     - ``host_data`` holds a word
   * - ``host_ready``
     - out
     - ``host_clk``
     - the chip takes a word at this edge
   * - ``pix_clk``
     - in
     -
     - pixel clock, 74.25 MHz
   * - ``pix_rst_n``
     - in
     - async
     - pixel reset, active low
   * - ``vid_de``
     - in
     - ``pix_clk``
     - active video reference
   * - ``vid_fld``
     - in
     - ``pix_clk``
     - field reference
   * - ``vid_clk_out``
     - out
     -
     - forwarded pixel clock
   * - ``vid_key[9:0]``
     - out
     - ``vid_clk_out``
     - key
   * - ``vid_fill[19:0]``
     - out
     - ``vid_clk_out``
     - 4:2:2 fill, luma in [19:10], chroma in [9:0]; scan outputs on [15:0] in shift mode

The three clocks are mutually asynchronous. Every input, the three clock inputs included, must switch within 0.5 ns from 20% to 80% of its swing. In functional mode ``scan_en`` and ``test_mode`` must be 0.

Host port
---------

A word is transferred at every rising edge of ``host_clk`` at which ``host_valid`` and ``host_ready`` are both high. ``host_ready`` is a registered output, so the host sees it before the edge and may hold ``host_valid`` high across any number of edges. ``host_data`` and ``host_valid`` are valid 12 ns after a ``host_clk`` edge and held 2 ns after the next one. ``host_ready`` and ``irq`` are valid 11 ns before the next edge.

``host_ready`` is low while the host domain is in reset and while the packet buffer is full, which it becomes once 8 words wait behind a ``COMMIT`` that has not yet been applied. The words that a reset loses are given in section Resets.

Packets
-------

Every packet begins with a header word. The header holds the packet type in bits [15:12] and the number of payload words that follow in bits [11:0]. A multi-word value is sent least significant word first. Bits that a field table does not name are reserved, must be 0 and are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 60

   * - type
     - name
     - payload words
     - effect
   * - 1
     - ``OUTLINE``
     - 1 + 4N, N ≥ 1
     - writes N outline words from address A
   * - 2
     - ``DESCRIPTOR``
     - 5
     - writes the descriptor of glyph code X, then invalidates every cached tile of X
   * - 3
     - ``LAYER``
     - 4
     - writes one layer's shadow registers
   * - 4
     - ``STRING``
     - 1 + 2N, N ≥ 1
     - writes N shadow string entries of one layer from entry E
   * - 5
     - ``PALETTE``
     - 1 + 3N, N ≥ 1
     - writes N shadow palette entries from entry P
   * - 6
     - ``COMMIT``
     - 0
     - shadow settings take effect at the next field start
   * - 7
     - ``FLUSH``
     - 0
     - invalidates every cached tile
   * - 8
     - ``CONTROL``
     - 1
     - writes the shadow control register
   * - 9
     - ``IRQ_SELECT``
     - 1
     - selects what drives ``irq``
   * - 10
     - ``STATUS_CLEAR``
     - 1
     - clears status bits and the counter

Payload fields:

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - packet
     - word
     - fields
   * - ``OUTLINE``
     - 0
     - [8:0] start address A, 64 ≤ A and A + N ≤ 512
   * - ``OUTLINE``
     - 1 to 4N
     - outline words, four host words each
   * - ``DESCRIPTOR``
     - 0
     - [5:0] glyph code X
   * - ``DESCRIPTOR``
     - 1 to 4
     - descriptor word
   * - ``LAYER``
     - 0
     - [1:0] layer L
   * - ``LAYER``
     - 1
     - [10:0] top frame line ``y_top``
   * - ``LAYER``
     - 2
     - [7:0] ``size``, [15:8] ``alpha``
   * - ``LAYER``
     - 3
     - [3:0] ``fill`` index, [4] ``enable``, [13:8] entry ``count`` (0 to 32)
   * - ``STRING``
     - 0
     - [1:0] layer L, [12:8] first entry E, E + N ≤ 32
   * - ``STRING``
     - 1, 3, ...
     - [5:0] glyph ``code``
   * - ``STRING``
     - 2, 4, ...
     - [12:0] ``x_q``, the glyph origin in quarter pixels (0 to 7679)
   * - ``PALETTE``
     - 0
     - [3:0] first entry P, P + N ≤ 16
   * - ``PALETTE``
     - 1, 4, ...
     - [9:0] Y
   * - ``PALETTE``
     - 2, 5, ...
     - [9:0] Cb
   * - ``PALETTE``
     - 3, 6, ...
     - [9:0] Cr
   * - ``CONTROL``
     - 0
     - [0] output enable
   * - ``IRQ_SELECT``
     - 0
     - [4:0] interrupt source, see Status and interrupt
   * - ``STATUS_CLEAR``
     - 0
     - [3:0] status bits to clear, [4] clear the failed-allocation counter

A packet is bad if its type is not in the table, if its length does not fit its type, or if a range check fails. The range checks are those on word 0 of ``OUTLINE``, ``STRING`` and ``PALETTE`` and the ``LAYER`` count (at most 32). Other field limits, such as ``x_q`` up to 7679, are not checked. The parser takes a bad packet's header and exactly the number of payload words that the header states, changes nothing, and then reads the next word as a header. It sets status bit 0 at the word that shows the packet bad: the header for its type or length, word 0 of ``OUTLINE``, ``STRING`` or ``PALETTE``, or word 3 of ``LAYER`` for its count. The range checks of ``OUTLINE``, ``STRING`` and ``PALETTE`` depend on word 0, which arrives before any data, so a bad packet never writes part of its payload.

Outline words and descriptors
-----------------------------

The outline store holds 512 words of 64 bits. Words 0 to 63 are the descriptors of glyph codes 0 to 63, and words 64 to 511 hold outline points. An outline word is one quadratic segment. It holds two 32-bit points, the control point in bits [63:32] and the end point in bits [31:0]. The start point is the end point of the word before.

.. list-table:: Point, 32 bits
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [11:0]
     - x in font units, 0 to 4095, increasing to the right
   * - [27:16]
     - y in font units, 0 to 4095, increasing downwards
   * - [28]
     - move, in the end point only: this word starts a new contour at its end point, and its control point is ignored

A glyph's box spans font units 0 to 4095 in both axes. Contours must be closed by the host (the last end point equals the contour's move point), and their winding follows the nonzero rule. A straight edge is a segment whose control point lies on the line, for example at its middle.

.. list-table:: Descriptor, 64 bits
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [8:0]
     - ``first``, address of the glyph's first outline word
   * - [17:9]
     - ``words``, number of outline words (0 draws nothing)
   * - [29:18]
     - ``ink_min``, leftmost ink in font units
   * - [41:30]
     - ``ink_max``, rightmost ink in font units

The outline words of a glyph are read from ``first`` upwards, modulo 512. The host must write a code's outline words before its descriptor. Then a reloaded glyph never shows old tiles.

Layers, strings and palette
---------------------------

There are four layers, composited from layer 0 at the bottom to layer 3 on top. A layer draws one row of text: the entries 0 to ``count`` − 1 of its string, each a glyph at horizontal position ``x_q``/4 pixels. The text is ``size`` pixels high and its top is frame line ``y_top``. ``size`` also sets the scale: font unit u lies at u · ``size``/4096 pixels. ``alpha`` scales the layer's coverage, and ``fill`` names the palette entry of its colour. A disabled layer draws nothing.

Entries of one string must be in increasing order of ``x_q``, no entry's ink may start left of the ink of an earlier entry, and at most two glyphs of one layer may have ink on the same pixel. The rendering rules are in the specification, section Rendering.

The palette has 16 entries of 10-bit Y, Cb and Cr. After reset every entry is black (Y 64, Cb and Cr 512), every layer is disabled with all fields 0, every string entry is 0, and the output enable is 0.

Glyph codes of the 64-tile derivative
-------------------------------------

The derivative (release 3.0) has the same pins, packets and registers. Its cache holds 64 tiles in 16 sets of four, twice the 32 tiles in 8 sets of the other releases, and the content bound keeps its form (specification, section Glyph cache). A caption within the bound shows whole once its tiles are rendered, so the derivative shows up to 64 distinct keys where the other releases show up to 32. At the field wrap the chip fetches a layer's first tile row again only once the layer has reached the tile row of the field's last line, so tiles of it that the cache gave up and that have not rendered by the time line 0 is composed are missing from the field's first lines (specification, section Glyph cache).

A tile's key is its glyph code, ``size``, phase (``x_q`` & 3), tile row and tile column, and its set follows from the key as the glyph cache document gives it. For one size, phase and tile position, each set takes exactly four of the 64 codes, those with equal ``code[3:0] XOR code[5:4]``. Codes 0 to 15 therefore fall into 16 different sets, as do codes 16 to 31, 32 to 47 and 48 to 63. A host that places a caption computes the set of every key that the bound counts together, and where a set would hold a fifth key it moves one of that set's glyphs to a code of another set (writing its outline and descriptor there) or moves an entry by a quarter pixel, which changes its phase. For example, at size 32, phase 1, tile row 2 and column 3, codes 5, 20, 39 and 54 share set 1. A fifth glyph needed at that size, phase and tile position beside those four takes a code of another set, such as 4, which falls in set 0.

Codes numbered in string order, as a host would number the letters of a caption by first appearance, stay within the bound only by chance at 33 keys and more. Where a set takes a fifth key on a line whose other four ways are in use on that line, the fifth key cannot allocate. Its tiles stay missing (the glyph reads as transparent) on every such line, each such lookup sets status bit 1 and counts in the failed-allocation counter, and ``irq`` follows the interrupt select as for any status bit. The other glyphs of the line are not disturbed. The same caption on a 32-tile release loses the glyphs of every set that it fills beyond four keys, with the same status.

Commit
------

``LAYER``, ``STRING``, ``PALETTE`` and ``CONTROL`` packets write shadow registers, which the display does not use. A ``COMMIT`` packet makes every shadow register take effect together at the next field start, before line 0 of that field is composed. After a ``COMMIT`` the parser reads no further word until the commit has been applied, and the words that follow wait in the packet buffer (section Host port). While the pixel domain is in reset the commit is applied at once.

Status and interrupt
--------------------

.. list-table:: Status bits
   :header-rows: 1
   :widths: 10 22 68

   * - bit
     - name
     - set by
   * - 0
     - bad packet
     - a packet dropped by the parser
   * - 1
     - failed allocation
     - a cache miss for which no way of the set could be taken
   * - 2
     - blit underrun
     - a line handed to the output stage before the blitter finished it
   * - 3
     - pixel underrun
     - a pixel group due at the output when the pixel FIFO was empty

A ``COMMIT`` that brings new keys can set status bit 1 on line 0 of the field that applies it. The picture loses no tile by it (specification, section Glyph cache).

Status bits stay set until cleared by ``STATUS_CLEAR``. An event in the same cycle as the clear of its bit leaves the bit set, and a failed allocation in the cycle of a counter clear leaves the counter at 1. The failed-allocation counter has 8 bits, counts every miss that finds room in the render queue but no way of its set, and stops at 255. ``IRQ_SELECT`` chooses the value that drives ``irq``:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - select
     - ``irq``
   * - 0
     - OR of status bits 0 to 3 (the value after reset)
   * - 1 to 4
     - status bit select − 1
   * - 5
     - a commit is waiting to be applied
   * - 6
     - the pixel domain is in reset
   * - 8 to 15
     - failed-allocation counter bit select − 8
   * - 16 to 27
     - bit select − 16 of the composition time of the last completed line, in core cycles
   * - others
     - 0

The host reads a counter by selecting its bits in turn. ``irq`` follows a change by the 6th ``host_clk`` edge after the edge that takes the last word of the packet that causes it, when the parser is not held by earlier packets. For the status bits that the chip sets itself, ``irq`` follows by the ``host_clk`` edge below, counted from a ``pix_clk`` edge:

.. list-table::
   :header-rows: 1
   :widths: 10 66 24

   * - bit
     - counted from the ``pix_clk`` edge that
     - ``irq`` follows by
   * - 1
     - samples the first line end (``vid_de`` low) or field start (a change of ``vid_fld``) after the failed lookup
     - the 7th ``host_clk`` edge
   * - 2
     - first samples ``vid_de`` low at the line end that hands the line over unfinished
     - the 6th ``host_clk`` edge
   * - 3
     - puts on the pins the first pixel of the group that was due, which shows key 0
     - the 4th ``host_clk`` edge

Video port
----------

``vid_de`` is high during the 1920 active pixels of a line. An edge of ``vid_fld``, either way, starts a field, and the new level of ``vid_fld`` is the field bit. The first line with ``vid_de`` high after a field start is active line 0 of the field. Frame line F of field line n is F = 2n + field bit. ``vid_fld`` must change at least one line period before line 0, two edges of ``vid_fld`` must have an active line between them, and horizontal blanking must be at least 64 pixel clocks. Inputs are valid 8.75 ns after a ``pix_clk`` edge at the pins.

The outputs change on rising edges of ``pix_clk`` and leave with the forwarded clock ``vid_clk_out``. They are valid 8.75 ns before the next rising edge of ``vid_clk_out`` and do not change before the current one. The key/fill sample of active pixel k of a line appears at the pins after the rising ``pix_clk`` edge that comes exactly 4 + k edges after the first edge at which ``vid_de`` is sampled high for that line. The latency is the same on every line.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - output
     - value
   * - ``vid_key[9:0]``
     - the pixel's 8-bit key k, as {k, k[7:6]}
   * - ``vid_fill[19:10]``
     - Y of the pixel's palette entry
   * - ``vid_fill[9:0]``
     - Cb of the palette entry at even pixels, and Cr of the entry of the even pixel before it at odd pixels

Outside active pixels, and where the pixel FIFO has no proper group, the outputs show key 0 and black fill (Y 64, chroma 512). A field start during a line ends that line, and the rest of it shows key 0 and black fill. The outputs also show key 0 while the core or the pixel domain is in reset, and from a pixel reset until the first field start that follows it. The fill is black from the release of the pixel domain's reset synchronizer on. A host reset does not disturb the outputs.

A reference that breaks these rules for a moment, as one does when a router switches or a cable is plugged in, disturbs at most the rest of its field. Each high stretch of ``vid_de`` counts as a line, and every line that starts before the chip has its data shows key 0 and black fill, sets status bit 3 and raises ``irq``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - outputs
   * - ``vid_de`` low for one to a few pixel clocks inside line n, then high again, once or twice
     - line n ends at the first gap, and each high stretch after a gap, up to the line's normal end, is a line of its own that shows key 0. The lines of the field are numbered on from there, so the field has more lines than the reference. The line after the last stretch is composed while that stretch is shown, and it shows what was composed of it by the stretch's end, with key 0 and the fill of palette entry 0 after that. Status bit 2 is set where that is not all of it, as for every line handed over unfinished. Every line after it is right. For example, with four full-width layers (1,946 cycles a line) and line 3 high for 1,880 pixel clocks, low for 2 and high for 38, line 4 shows key 0, line 5 shows its first 8 to 10 groups, and line 6 on is right.
   * - three or more such gaps within about 100 ns, the time that a line end takes to bring a first group back to the pixel side
     - as above up to the gaps. The lines after them may show groups of the line before them, with underruns, until the next field start. The next field is right.
   * - line 0 cut short, so that it ends while or just after line 0 is composed
     - line 0 shows key 0. Line 1 shows what was composed of it by the end of line 0, which is nothing when line 0 was still being composed, and status bit 2 is set. The field is right from line 2 on.
   * - a ``vid_fld`` edge a few pixel clocks before line 0, in place of one line period
     - line 0 shows key 0. Line 0 is composed while it is shown, and line 1 is composed after it and handed over at the end of line 0. Where the two compose within line 0's 25.9 us, about 12.9 us each (some 1,550 core cycles at 120 MHz and 1,745 at 135 MHz, as selects 16 to 27 read them), the field is right from line 1 on. Otherwise line 1 shows what was composed of it by the end of line 0, with key 0 and the fill of palette entry 0 after that, status bit 2 is set, and the field is right from line 2 on.


Resets
------

Each reset pad is asynchronous and active low. A reset must stay asserted for at least 8 cycles of the slowest clock of the domains that it clears.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - reset
     - clears
     - keeps
   * - ``host_rst_n``
     - host port, packet buffer, the packet in progress (the parser restarts at a header)
     - settings, outlines, cache, display, status bits, failed-allocation counter, interrupt select, a pending commit
   * - ``pix_rst_n``
     - the pixel domain, the pixel FIFO, the line being sent to it, received events
     - settings, outlines, cache, status
   * - ``rst_n``
     - everything but the outline store's words
     - the outline store's words, which are undefined after power-up, so the host writes outlines and descriptors after ``rst_n``

A minimum length of 8 host clocks (200 ns) applies to ``rst_n`` and ``host_rst_n``, and 8 pixel clocks (108 ns) to ``pix_rst_n``. The port that a reset clears takes no word while it is asserted (``host_ready`` is low from the assertion on). After ``pix_rst_n`` the outputs stay at key 0 and no line is shown until a field start.

``host_rst_n`` loses every word that the parser has not read when the reset reaches it. When the parser is not held by earlier packets, these are at most the words taken at the last two ``host_clk`` edges before the assertion, and a word taken at the last one is always lost. Every word waiting behind a pending commit is lost. A packet cut by ``host_rst_n`` is lost and keeps its outline and shadow writes already made. It sets status bit 0 only where the parser had found it bad before the cut (section Packets).

Once ``host_rst_n`` and ``rst_n`` are both released, ``host_ready`` rises by the third ``host_clk`` edge, and the host may offer a word at the first edge at which ``host_ready`` is high. While the host domain is in reset ``irq`` is 0, because its synchronizer and register belong to that domain, though the status bits and the interrupt select behind it are kept. It follows its source again by the fifth ``host_clk`` edge after the release. A release within the setup time of an edge counts from the next edge.

Ordering
--------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests that meet
     - outcome
   * - outline write and a render reading the same glyph's outline
     - the order is free; the render may see old or new words. The descriptor write that must follow drops the render's result.
   * - render write and blit read of one coverage bank in one cycle
     - the blit read goes first; a render write that has waited 4 cycles takes the next cycle, and the blitter waits that cycle
   * - descriptor write or flush, and a render in flight
     - the invalidation goes first; the render's completion is dropped and the tile stays invalid
   * - descriptor write or flush, and a lookup in the same cycle
     - the invalidation goes first; the lookup sees the invalidated state. The invalidation follows the descriptor write by one cycle, so a lookup in that cycle may still hit the old tile for the rest of its line.
   * - render completion and a blit read of the rendered tile
     - the completion is sent six cycles after the bank took the tile's last word, after that word is in the SRAM, so a hit always reads the new tile
   * - commit, and the field start that applies it
     - when the parser is not held by earlier packets, a ``COMMIT`` taken at a ``host_clk`` edge more than two pixel clocks before the ``pix_clk`` edge that first samples the new level of ``vid_fld`` is applied at that field start, and one taken more than one pixel clock after that edge at the next. Within those three pixel clocks either may happen.
   * - a lookup, and the allocation made by the lookup of the cycle before
     - the second lookup sees the first one's allocation, LRU and looked-up bits (specification, section Glyph cache)
   * - two glyphs of one layer with ink on the same group
     - their coverages add, saturating at 255. The group costs one more cycle only where a third glyph of the layer starts in it after one of the two ends.
