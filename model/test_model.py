"""Hand-computed cases for the reference model."""

from collections import Counter

import pytest

import okenite_model as m


def square(x0, y0, x1, y1, clockwise=True):
    corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1), (x0, y0)]
    if not clockwise:
        corners.reverse()
    words = [m.outline_word(0, m.point(*corners[0], move=True))]
    for a, b in zip(corners, corners[1:]):
        middle = m.point((a[0] + b[0]) // 2, (a[1] + b[1]) // 2)
        words.append(m.outline_word(middle, m.point(*b)))
    return tuple(words)


def store_with(glyphs):
    """Outline store with each glyph's words from address 64 on, glyph i as code i."""
    store = [0] * 512
    address = 64
    for code, (words, ink_min, ink_max) in glyphs.items():
        store[code] = m.descriptor(address, len(words), ink_min, ink_max)
        for i, word in enumerate(words):
            store[address + i] = word
        address += len(words)
    return store


# rendering

def test_square_covers_whole_pixels():
    # size 32: font unit 1024 is pixel 8 and 3072 is pixel 24
    tile = m.render_tile(square(1024, 1024, 3072, 3072), 32, 0, 0, 0)
    for row in range(32):
        expected = [255 if 8 <= row < 24 and 8 <= c < 24 else 0 for c in range(32)]
        assert list(tile[row]) == expected


def test_winding_direction_does_not_matter():
    a = m.render_tile(square(1024, 1024, 3072, 3072), 32, 0, 0, 0)
    b = m.render_tile(square(1024, 1024, 3072, 3072, clockwise=False), 32, 0, 0, 0)
    assert a == b


def test_half_covered_pixel_column():
    # size 64 maps font units straight to 1/64 pixel; x = 544 is pixel 8 and a half
    row = m.render_row(square(544, 0, 1024, 4095), 64, 0, 0, 0, 5)
    assert row[7] == 0
    assert row[8] == 128
    assert row[9:16] == [255] * 7
    assert row[16] == 0


def test_half_covered_pixel_row():
    # top edge at y = 64 * 3 + 32 crosses two of the row's four sample lines
    row = m.render_row(square(0, 224, 1024, 4095), 64, 0, 0, 0, 3)
    assert row[:16] == [128] * 16
    assert row[16] == 0


def test_phase_shifts_a_quarter_pixel():
    # phase 2 moves the edge by 32/64 pixel
    row = m.render_row(square(512, 0, 1024, 4095), 64, 2, 0, 0, 5)
    assert row[8] == 128
    assert row[16] == 128
    assert row[9:16] == [255] * 7


def test_crossing_left_of_tile_carries_into_column_zero():
    # tile column 1 of a square from pixel 16 to pixel 40 at size 64
    row = m.render_row(square(1024, 0, 2560, 4095), 64, 0, 0, 1, 0)
    assert row[:8] == [255] * 8
    assert row[8:] == [0] * 24


def test_tile_row_offset():
    tile = m.render_tile(square(0, 2048, 4095, 4095), 64, 0, 1, 0)
    assert all(c == 255 for c in tile[0])
    tile = m.render_tile(square(0, 2048 + 32, 4095, 4095), 64, 0, 1, 0)
    assert tile[0][0] == 128


def test_flatten_endpoints_and_straight_line():
    q = m.flatten((0, 0), (320, 640), (640, 1280))
    assert q[0] == (0, 0)
    assert q[8] == (640, 1280)
    assert q[4] == (320, 640)


def test_same_winding_overlap_clamps():
    words = square(1024, 1024, 3072, 3072) + square(2048, 1024, 4000, 3072)
    row = m.render_row(words, 32, 0, 0, 0, 10)
    assert row[16:24] == [255] * 8


def test_opposite_winding_makes_a_hole():
    words = square(512, 512, 3584, 3584) + square(1536, 1536, 2560, 2560, clockwise=False)
    row = m.render_row(words, 32, 0, 0, 0, 16)
    assert row[4:12] == [255] * 8
    assert row[12:20] == [0] * 8
    assert row[20:28] == [255] * 8


def test_render_cycles_of_a_square():
    # Size 32 puts the square's edges at rows 8 and 24. Every row reads 5 words and
    # writes 4; rows 8 to 23 flatten both vertical edges (8 cycles each) and cross
    # them 8 times; row 8 also flattens the top edge, and row 24 the bottom edge and
    # the ends of both vertical edges, with no crossing.
    words = square(1024, 1024, 3072, 3072)
    assert m.render_cycles(words, 32, 0, 0, 0) == 32 * 9 + 16 * (16 + 8) + 8 + 24


def test_bank_layout():
    assert m.bank_address(0, 0, 0) == (0, 0)
    assert m.bank_address(13, 31, 3) == (5, (1 << 7) | (31 << 2) | 3)
    assert m.bank_address(31, 0, 1) == (7, 3 << 7 | 1)


def test_cache_set():
    # the glyph cache document's example: key 0x052053 goes to set 1
    assert m.key_bits((5, 32, 1, 2, 3)) == 0x052053
    assert m.cache_set((5, 32, 1, 2, 3)) == 1
    assert m.key_bits((63, 255, 3, 7, 7)) == (1 << 22) - 1
    assert m.cache_set((0, 0, 0, 0, 5)) == 5
    assert m.cache_set((0, 0, 0, 2, 5)) == 7
    assert m.cache_set((32, 0, 0, 0, 0)) == 1
    assert m.cache_set((1, 48, 1, 0, 0)) == 0b010 ^ 0b011 ^ 0b001


def test_cache_set_16():
    # the glyph cache document's example falls in set 1 at 16 sets too: 3 ^ 5 ^ 0 ^ 2 ^ 5 ^ 0
    assert m.cache_set((5, 32, 1, 2, 3), 16) == 1
    assert m.cache_set((63, 255, 3, 7, 7), 16) == 0xF ^ 0x3 ^ 0xF ^ 0xF ^ 0xF ^ 0xF
    assert m.cache_set((0, 0, 0, 0, 5), 16) == 5
    assert m.cache_set((0, 0, 0, 1, 5), 16) == 13
    assert m.cache_set((0, 0, 0, 2, 0), 16) == 1
    assert m.cache_set((0, 0, 1, 0, 0), 16) == 4
    assert m.cache_set((0, 0x12, 0, 0, 0), 16) == 3
    assert m.cache_set((16, 0, 0, 0, 0), 16) == 1
    assert m.cache_set((9, 0, 0, 0, 0), 16) == 9


@pytest.mark.parametrize("size, phase, trow, tcol", [(32, 1, 2, 3), (6, 0, 0, 0), (48, 3, 1, 1), (255, 2, 7, 7)])
def test_four_codes_a_set_at_16(size, phase, trow, tcol):
    # for one size, phase and tile position every set takes exactly four of the 64 codes,
    # those whose low four bits XOR their top two give the same value
    by_set = {}
    for code in range(64):
        by_set.setdefault(m.cache_set((code, size, phase, trow, tcol), 16), []).append(code)
    assert sorted(by_set) == list(range(16))
    assert all(len(codes) == 4 for codes in by_set.values())
    for codes in by_set.values():
        assert len({(code & 15) ^ (code >> 4) for code in codes}) == 1


def test_cache_sizes():
    assert (m.slot_bits(8), m.slot_bits(16)) == (5, 6)
    with pytest.raises(ValueError):
        m.cache_set((1, 2, 3, 4, 5), 4)


def test_bank_layout_16():
    # the slot's upper three bits sit above the 7-bit word, so the address takes 10 bits
    assert m.bank_address(63, 31, 3, 16) == (7, 1023)
    assert m.bank_address(32, 0, 0, 16) == (0, 4 << 7)
    assert m.bank_address(45, 2, 1, 16) == (5, (5 << 7) | (2 << 2) | 1)
    with pytest.raises(ValueError):
        m.bank_address(32, 0, 0, 8)
    with pytest.raises(ValueError):
        m.bank_address(64, 0, 0, 16)


# compositing

@pytest.mark.parametrize("a, b, product", [
    (0, 0, 0), (0, 255, 0), (255, 0, 0), (255, 255, 255), (255, 128, 128),
    (128, 128, 64), (1, 1, 0), (1, 255, 1), (254, 255, 254), (127, 2, 1),
])
def test_mul255(a, b, product):
    assert m.mul255(a, b) == product


def test_mul255_is_exact_rounding():
    for a in range(256):
        for b in range(256):
            assert m.mul255(a, b) == (2 * a * b + 255) // 510


def ink_layer(code_x_q, size=32, alpha=255, fill=1, y_top=0):
    layer = m.Layer(y_top=y_top, size=size, alpha=alpha, fill=fill, enable=True, count=len(code_x_q))
    for j, (code, x_q) in enumerate(code_x_q):
        layer.codes[j], layer.x_q[j] = code, x_q
    return layer


def test_glyph_ink_range_clips_tile():
    store = store_with({1: (square(0, 0, 4095, 4095), 1024, 3072)})
    settings = m.Settings()
    settings.layers[0] = ink_layer([(1, 4 * 100)])
    keys, fills = m.compose_line(settings, store, 5)
    # ink from (1024 * 32) >> 12 = 8 to ((3072 * 32) >> 12) + 1 = 25
    assert keys[107] == 0 and keys[108] == 255
    assert keys[125] == 255 and keys[126] == 0
    assert fills[108] == 1 and fills[107] == 0


def test_kerned_pair_saturates():
    half = square(0, 0, 2048 + 32, 4095)
    store = store_with({1: (half, 0, 2080), 2: (square(2048 + 32, 0, 4095, 4095), 2048, 4095)})
    settings = m.Settings()
    # glyph 1 ends half-way through pixel 16, glyph 2 starts there when both sit at x = 0
    settings.layers[0] = ink_layer([(1, 0), (2, 0)], size=32)
    keys, _ = m.compose_line(settings, store, 3)
    assert keys[16] == 255
    settings.layers[0] = ink_layer([(1, 0), (1, 0)], size=32)
    keys, _ = m.compose_line(settings, store, 3)
    assert keys[16] == 128 and keys[0] == 255


def test_overlap_sums_partial_coverage():
    a = square(0, 0, 1024 + 32, 4095)
    store = store_with({1: (a, 0, 1056)})
    settings = m.Settings()
    settings.layers[0] = ink_layer([(1, 0), (1, 4 * 8)], size=64)
    coverage = m.layer_coverage(settings.layers[0], store, 0)
    # each glyph covers half of its last pixel
    assert coverage[16] == 255
    assert coverage[24] == 128
    assert coverage[25] == 0


def test_two_layers_composite_and_fill_index():
    store = store_with({1: (square(0, 0, 4095, 4095), 0, 4095)})
    settings = m.Settings()
    settings.layers[0] = ink_layer([(1, 0)], alpha=128, fill=3)
    settings.layers[1] = ink_layer([(1, 0)], alpha=128, fill=7)
    keys, fills = m.compose_line(settings, store, 0)
    assert keys[0] == 128 + m.mul255(128, 127) == 192
    assert fills[0] == 7
    settings.layers[1].alpha = 0
    keys, fills = m.compose_line(settings, store, 0)
    assert keys[0] == 128 and fills[0] == 3


def test_entry_with_no_words_looks_up_nothing():
    store = store_with({1: (square(0, 0, 4095, 4095), 0, 4095)})
    store[2] = m.descriptor(0, 0, 0, 4095)
    layer = ink_layer([(2, 0), (1, 128), (2, 256)])
    assert [key[0] for _, key, _, _ in m.layer_tiles(layer, store, 0)] == [1, 1]


def test_missing_tile_reads_transparent():
    store = store_with({1: (square(0, 0, 4095, 4095), 0, 4095)})
    settings = m.Settings()
    settings.layers[0] = ink_layer([(1, 0)], size=64)
    keys, _ = m.compose_line(settings, store, 0, valid=lambda key: key[4] != 1)
    assert keys[31] == 255 and keys[32] == 0 and keys[63] == 0 and keys[64] == 0


def test_layer_rows():
    layer = ink_layer([(1, 0)], size=20, y_top=10)
    assert m.layer_row(layer, 9) is None
    assert m.layer_row(layer, 10) == 0
    assert m.layer_row(layer, 29) == 19
    assert m.layer_row(layer, 30) is None


# output stage

def test_fill_422():
    palette = [m.BLACK] * 16
    palette[1] = (100, 200, 300)
    palette[2] = (400, 500, 600)
    fill = m.fill_pins([1, 2, 2, 1], palette)
    assert fill == [(100 << 10) | 200, (400 << 10) | 300, (400 << 10) | 500, (100 << 10) | 600]


def test_key_pins_and_output_enable():
    assert m.key_pins(255) == 1023
    assert m.key_pins(128) == 0x202
    assert m.key_pins(0x40) == 0x101
    settings = m.Settings()
    assert m.output_keys([255, 3], settings) == [0, 0]


def test_latency():
    assert m.output_edge(100, 0) == 104
    assert m.output_edge(100, 1919) == 2023


def test_field_start_cuts_the_line():
    keys, fills = m.cut_line([9] * 8, [3] * 8, 4)
    assert keys == [9, 9, 9, 9, 0, 0, 0, 0]
    assert fills == [3, 3, 3, 3, 0, 0, 0, 0]
    palette = list(m.Settings().palette)
    palette[3] = (100, 200, 300)
    assert m.fill_pins(fills, palette)[4:] == [m.BLANK_FILL] * 4


def test_outline_wraps_into_descriptors():
    store = [0] * 512
    store[0] = m.outline_word(m.point(1000, 0), m.point(300, 1200))
    store[5] = m.descriptor(510, 3, 300, 3800)
    store[510] = m.outline_word(0, m.point(300, 3900, move=True))
    store[511] = m.outline_word(m.point(2000, 3900), m.point(3800, 3900))
    assert m.glyph_words(store, 5) == (store[510], store[511], store[0])


# packets

def test_packet_encoding():
    assert m.layer_packet(2, 100, 48, 200, 5, True, 32) == [0x3004, 2, 100, 48 | 200 << 8, 5 | 1 << 4 | 32 << 8]
    assert m.outline_packet(64, [0x1122334455667788]) == [0x1005, 64, 0x7788, 0x5566, 0x3344, 0x1122]
    assert m.string_packet(1, 30, [(3, 7679), (4, 0)]) == [0x4005, 1 | 30 << 8, 3, 7679, 4, 0]
    assert m.commit_packet() == [0x6000]


@pytest.mark.parametrize("words", [
    [0x0000],
    [0xB001, 0],
    [0x1004, 64, 0, 0, 0],
    [0x1005, 63, 0, 0, 0, 0],
    [0x1009, 511, 0, 0, 0, 0, 0, 0, 0, 0],
    [0x2004, 1, 0, 0, 0],
    m.layer_packet(0, 0, 32, 255, 1, True, 33),
    [0x3003, 0, 0, 0],
    [0x4005, 31 << 8, 1, 0, 2, 0],
    [0x4002, 0, 1],
    [0x5007, 15, 0, 0, 0, 0, 0, 0],
    [0x6001, 0],
    [0x7002, 0, 0],
    [0x8000],
])
def test_bad_packets_change_nothing(words):
    chip = m.Chip()
    before = chip.shadow.copy(), list(chip.store), chip.commit_pending, chip.flushes
    assert chip.packet(words) is False
    assert chip.status & 1
    assert (chip.shadow, chip.store, chip.commit_pending, chip.flushes) == before


def test_commit_applies_at_field_start():
    chip = m.Chip()
    chip.packet(m.palette_packet(3, [(1, 2, 3)]))
    chip.packet(m.commit_packet())
    assert chip.active.palette[3] == m.BLACK
    chip.field_start()
    assert chip.active.palette[3] == (1, 2, 3)


def test_wrong_model_is_caught(monkeypatch):
    """The table of hand-computed products rejects a truncating multiply."""
    monkeypatch.setattr(m, "mul255", lambda a, b: (a * b) >> 8)
    with pytest.raises(AssertionError):
        test_mul255(255, 255, 255)
    with pytest.raises(AssertionError):
        test_two_layers_composite_and_fill_index()


# case generator

def test_picker_keeps_the_bound_at_16():
    import gen_cases as g
    items = [(name, 48, phase, (0, 1)) for name in ("box", "wide", "wedge", "arch") for phase in range(4)]
    codes = g.pick_codes(items, sets=16)
    counts = [0] * 16
    for code, (name, size, phase, rows) in zip(codes, items):
        for key in g.tile_keys(code, name, size, phase, rows):
            counts[m.cache_set(key, 16)] += 1
    assert sum(counts) == 64 and max(counts) == 4


def test_case_meant_to_cross_must_cross(monkeypatch):
    import gen_cases as g
    # numbered in string order at one phase, a short caption keeps within the bound
    monkeypatch.setattr(g, "STRING_TEXT", ["ABCD", "EFGH"])
    with pytest.raises(g.PlanError, match="meant to cross"):
        g.string(g.CORE_NS, 16).write("/dev/null/never")


def test_caption_fits_64_tiles_only():
    import gen_cases as g
    plan = g.caption(g.CORE_NS, 16)
    plan.end()
    plan.expected()
    assert not plan.crossed and not g.overflowing_sets(plan)
    assert any(plan.full_sets(keys) == 16 for keys in plan.exact_keys)
    plan = g.caption(g.CORE_NS, 8)
    plan.end()
    plan.expected()
    assert plan.crossed and g.failures_at_least(plan) == 255


def test_caption_must_fill_every_way(monkeypatch):
    import gen_cases as g
    # one block of codes gives every set two keys, which leaves two ways of each unjudged
    monkeypatch.setattr(g, "CAPTION_BLOCKS", (16,))
    with pytest.raises(g.PlanError, match="meant to fill every way"):
        g.caption(g.CORE_NS, 16).write("/dev/null/never")


# prefetch at the field wrap, the content bound and the composition rate

def wrap_picture(sets=8, count=None, late=False):
    """Layer 0 of cache_wrap's wrap picture, its first count glyphs, and with late the
    glyph of layer 1 that enters on the last line of a field of WRAP_LINES lines."""
    import gen_cases as g
    chip = m.Chip()
    words, ink_min, ink_max = g.FONT["post"]
    glyphs = g.WRAP_GLYPHS[sets][:count]
    for i, word in enumerate(words):
        chip.store[64 + i] = word
    for code, _ in glyphs + [g.WRAP_LATE]:
        chip.store[code] = m.descriptor(64, len(words), ink_min, ink_max)
    layer = chip.active.layers[0]
    layer.y_top, layer.size, layer.alpha, layer.fill, layer.enable, layer.count = 0, 96, 255, 4, True, len(glyphs)
    for j, (code, phase) in enumerate(glyphs):
        layer.codes[j], layer.x_q[j] = code, 4 * (40 + 200 * j) + phase
    if late:
        layer = chip.active.layers[1]
        layer.y_top, layer.size, layer.alpha, layer.fill, layer.enable, layer.count = \
            2 * (g.WRAP_LINES - 1), 32, 200, 3, True, 1
        layer.codes[0], layer.x_q[0] = g.WRAP_LATE
    return chip


def test_prefetch_holds_until_the_last_tile_row():
    import gen_cases as g
    plan = g.Plan("wrap", [1, 34, 34])
    settings = wrap_picture().active
    every = list(range(4))

    def ahead(n):
        return [(frame, list(layers)) for frame, layers in plan.ahead(settings, 2, n, 34)]

    # eight lines ahead within the field, frame line 2n + 16
    assert ahead(25) == [(66, every)]
    # from line 26 the last line (frame 66) until line n - 1 is in tile row 2 too
    assert ahead(26) == ahead(32) == [(66, [0])]
    # then tile row 0 of the next field, whose lines 0 to 7 have field bit 1
    assert ahead(33) == ahead(35) == [(1, [0])]
    # the first field after a reset takes line n + 8 with the other field bit
    assert list(plan.ahead(settings, 1, 30, 0)) == [(76, range(4))]


def test_no_prefetch_of_the_row_the_line_shows():
    import gen_cases as g
    plan = g.Plan("short", [1, 2, 2])
    settings = wrap_picture().active
    settings.layers[0].size = 8
    # line 0 holds on the last line, then the current line lies in tile row 0 itself
    assert plan.ahead(settings, 2, 0, 2) == [(2, [0])]
    assert plan.ahead(settings, 2, 1, 2) == []


def test_each_layer_turns_on_its_own():
    import gen_cases as g
    lines = g.WRAP_LINES
    plan = g.Plan("wrap", [1, lines, lines])
    settings = wrap_picture(late=True).active
    last = 2 * (lines - 1)

    def ahead(n):
        return [(frame, list(layers)) for frame, layers in plan.ahead(settings, 2, n, lines)]

    # layer 1 enters on the last line, so it holds there until line 39, while layer 0
    # holds only until line 32 lies in tile row 2
    assert ahead(lines - 9) == [(last, [0, 1, 2, 3])]
    assert ahead(32) == [(last, [0]), (last, [1])]
    assert ahead(33) == ahead(lines - 1) == [(1, [0]), (last, [1])]
    # layer 1 covers none of the next field's lines 0 to 7
    assert ahead(lines) == [(1, [0])]


def test_three_tile_rows_in_a_set_keep_the_bound():
    import gen_cases as g
    for sets in (8, 16):
        plan = g.Plan("wrap", [1, g.WRAP_LINES, g.WRAP_LINES], sets=sets)
        chip = wrap_picture(sets, late=True)
        assert max(plan.check_bound(chip, 2, g.WRAP_LINES)) == 4

        # four sets take two keys of every tile row, six over the field
        keys = {key for layer in chip.active.layers for frame in range(96)
                for _, key, _, _ in m.layer_tiles(layer, chip.store, frame)}
        assert sorted(Counter(m.cache_set(key, sets) for key in keys).values())[-5:] == [1, 6, 6, 6, 6]


def test_last_row_and_next_field_count_as_adjacent():
    import gen_cases as g
    plan = g.Plan("wrap", [1, 34, 34])
    chip = wrap_picture(count=6)
    # Entry 4 moves to a code whose tile row 0 falls into set 0 like that of entries 1 and
    # 2. Set 0 then takes three keys of row 0, one of row 1 and two of row 2, and only the
    # last row with lines 0 to 7 of the next field holds five.
    layer = chip.active.layers[0]
    chip.store[3] = chip.store[7]
    layer.codes[3], layer.x_q[3] = 3, 4 * 640
    assert [m.cache_set((3, 96, 0, row, 0)) for row in range(3)] == [0, 1, 2]
    with pytest.raises(g.PlanError, match="over two adjacent tile rows"):
        plan.check_bound(chip, 2, 34)


def test_prefetch_into_a_protected_way_is_caught(monkeypatch):
    import gen_cases as g

    def eight_ahead(self, settings, f, n, previous):
        # the rule of release 2.0: line n + 8 - N of the next field from line N - 8 on
        ahead = n + 8
        if previous and ahead < previous:
            return [(m.frame_line(ahead, f & 1), range(4))]
        return [(m.frame_line(ahead - previous, 1 - (f & 1)), range(4))]

    monkeypatch.setattr(g.Plan, "ahead", eight_ahead)
    with pytest.raises(g.PlanError, match="looked up on this line or the one before"):
        g.cache_wrap(g.CORE_NS, 8).write("/dev/null/never")


def test_lane_passes():
    import gen_cases as g
    words, ink_min, ink_max = g.FONT["full"]
    store = [0] * 512
    store[33] = m.descriptor(64, len(words), ink_min, ink_max)
    layer = m.Layer(0, 48, 255, 1, True, 32, [33] * 32, [4 * (1 + 25 * j) for j in range(32)])
    # glyph j ends two pixels before glyph j + 2 starts, in one group when j is 0 or 3 mod 4
    assert g.lane_passes(layer, store, 0) == 15
    layer.x_q = [4 * (1 + 60 * j) for j in range(32)]
    assert g.lane_passes(layer, store, 0) == 0
    settings = m.Settings([layer, m.Layer(), m.Layer(), m.Layer()])
    assert g.composition_cycles(settings, store, 0) == (480, 520)


def test_rate_reads_carry_their_bounds():
    import gen_cases as g
    plan = g.cache_wrap(g.CORE_NS, 8)
    plan.end()
    plan.expected()
    assert plan.rate_range(9, 2) == 480 | (520 << 16)
    assert plan.rate_range(10, 6) == 1920 | ((1920 + 60 + 96) << 16)
    assert plan.rate_range(13, 2) == 1920 | (2016 << 16)


def test_narrow_glyphs_take_no_extra_pass():
    import gen_cases as g
    words, ink_min, ink_max = g.FONT["narrow"]
    store = [0] * 512
    store[g.NARROW_CODE] = m.descriptor(64, len(words), ink_min, ink_max)
    assert m.ink_range(m.unpack_descriptor(store[g.NARROW_CODE]), 32) == (5, 8)
    layers = [m.Layer(0, 32, 200, index + 1, True, 32, [g.NARROW_CODE] * 32,
                      [4 * (37 + 160 * index + 4 * j) for j in range(32)]) for index in range(4)]
    # each glyph straddles two groups and starts in the group where the one before it ends
    assert all(g.lane_passes(layer, store, 0) == 0 for layer in layers)
    assert g.composition_cycles(m.Settings(layers), store, 0) == (1920, 2016)


@pytest.mark.parametrize("sets", [8, 16])
def test_entries_with_ink_past_the_screen_are_skipped(sets):
    import gen_cases as g
    plan = g.cache_wrap(g.CORE_NS, sets)
    plan.end()
    plan.expected()
    for f in (16, 17):
        starts = [begin + g.LINE_CLOCKS * slot for slot, begin, _ in plan.lines(f)]
        assert len(starts) == 8
        assert {b - a for a, b in zip(starts, starts[1:])} == {m.ACTIVE_PIXELS + g.TIGHT_BLANKING}
    _, ink_min, ink_max = g.FONT["sliver"]
    assert m.ink_range({"ink_min": ink_min, "ink_max": ink_max}, 64) == (62, 63)

    # from field 16 on only the box's tile is looked up, and neither line costs an extra pass
    box = (g.OFFSCREEN_CODES[0], 64, 0, 0, 0)
    assert {key for start, keys, ahead, _, _ in plan.lookups if start >= plan.field_time(16)
            for key in keys + ahead} == {box}
    assert plan.rate_range(16, 2) == 1920 | (2016 << 16)
    assert plan.rate_range(17, 2) == 1920 | (2016 << 16)
