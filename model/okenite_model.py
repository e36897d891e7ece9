"""Reference model of okenite-cg, bit-exact at the pins."""

from dataclasses import dataclass, field
from functools import lru_cache

ACTIVE_PIXELS = 1920
GROUPS = 480
TILE = 32
LATENCY = 4
BLACK = (64, 512, 512)


# packet types
OUTLINE = 1
DESCRIPTOR = 2
LAYER = 3
STRING = 4
PALETTE = 5
COMMIT = 6
FLUSH = 7
CONTROL = 8
IRQ_SELECT = 9
STATUS_CLEAR = 10


# outline words and descriptors

def point(x, y, move=False):
    return (x & 0xFFF) | ((y & 0xFFF) << 16) | (int(move) << 28)


def outline_word(control, end):
    return (control << 32) | end


def unpack_point(bits):
    return bits & 0xFFF, (bits >> 16) & 0xFFF, bool((bits >> 28) & 1)


def descriptor(first, words, ink_min, ink_max):
    return (first & 0x1FF) | ((words & 0x1FF) << 9) | ((ink_min & 0xFFF) << 18) | ((ink_max & 0xFFF) << 30)


def unpack_descriptor(word):
    return {
        "first": word & 0x1FF,
        "words": (word >> 9) & 0x1FF,
        "ink_min": (word >> 18) & 0xFFF,
        "ink_max": (word >> 30) & 0xFFF,
    }


def glyph_words(store, code):
    desc = unpack_descriptor(store[code])
    return tuple(store[(desc["first"] + i) % 512] for i in range(desc["words"]))


# rendering

def scale(x, y, size, phase, trow, tcol):
    return ((x * size) >> 6) + 16 * phase - 2048 * tcol, ((y * size) >> 6) - 2048 * trow


def flatten(p0, p1, p2):
    points = []
    for k in range(9):
        a, b, c = (8 - k) ** 2, 2 * k * (8 - k), k * k
        points.append(((a * p0[0] + b * p1[0] + c * p2[0] + 32) >> 6,
                       (a * p0[1] + b * p1[1] + c * p2[1] + 32) >> 6))
    return points


def add_crossings(acc, a, b, row):
    if a[1] == b[1]:
        return
    d = 1 if b[1] > a[1] else -1
    (x0, y0), (x1, y1) = (a, b) if a[1] < b[1] else (b, a)
    h = y1 - y0
    dx = x1 - x0
    sign = (dx > 0) - (dx < 0)
    for j in range(4):
        ys = 64 * row + 16 * j + 8
        if not y0 <= ys < y1:
            continue
        xc = x0 + sign * ((ys - y0) * abs(dx) // h)
        column, fraction = xc >> 6, xc & 63
        if column < 0:
            acc[0] += 64 * d
        elif column <= 31:
            acc[column] += (64 - fraction) * d
            if column < 31:
                acc[column + 1] += fraction * d


def render_row(words, size, phase, trow, tcol, row):
    acc = [0] * TILE
    current = (0, 0)
    for word in words:
        cx, cy, _ = unpack_point(word >> 32)
        ex, ey, move = unpack_point(word & 0xFFFFFFFF)
        end = scale(ex, ey, size, phase, trow, tcol)
        if move:
            current = end
            continue
        control = scale(cx, cy, size, phase, trow, tcol)
        ys = (current[1], control[1], end[1])
        if max(ys) >= 64 * row and min(ys) < 64 * row + 64:
            q = flatten(current, control, end)
            for k in range(8):
                add_crossings(acc, q[k], q[k + 1], row)
        current = end
    coverage = []
    s = 0
    for column in range(TILE):
        s = (s + acc[column]) & 0xFFFF
        signed = s - 0x10000 if s & 0x8000 else s
        coverage.append(min(255, abs(signed)))
    return coverage


@lru_cache(maxsize=None)
def render_tile(words, size, phase, trow, tcol):
    return tuple(tuple(render_row(words, size, phase, trow, tcol, r)) for r in range(TILE))


def render_cycles(words, size, phase, trow, tcol):
    """Render time of one tile with 32 accumulator columns, by the specification's count."""
    cycles = 0
    for row in range(TILE):
        cycles += len(words) + 4
        current = (0, 0)
        for word in words:
            cx, cy, _ = unpack_point(word >> 32)
            ex, ey, move = unpack_point(word & 0xFFFFFFFF)
            end = scale(ex, ey, size, phase, trow, tcol)
            if not move:
                control = scale(cx, cy, size, phase, trow, tcol)
                ys = (current[1], control[1], end[1])
                if max(ys) >= 64 * row and min(ys) < 64 * row + 64:
                    cycles += 8
                    q = flatten(current, control, end)
                    for k in range(8):
                        low, high = sorted((q[k][1], q[k + 1][1]))
                        cycles += sum(low <= 64 * row + 16 * j + 8 < high for j in range(4))
            current = end
    return cycles


def tile_row_words(tile_row):
    return [sum(tile_row[8 * w + i] << (8 * i) for i in range(8)) for w in range(4)]


def key_bits(key):
    code, size, phase, trow, tcol = key
    return (code << 16) | (size << 8) | (phase << 6) | (trow << 3) | tcol


# cache sizes: 8 sets (32 tiles) and 16 sets (64 tiles), four ways each
CACHE_SETS = (8, 16)
WAYS = 4
BANKS = 8


def cache_set(key, sets=8):
    """Set of a tile key: the XOR of the key's 3-bit groups at 8 sets, or of its 4-bit
    groups at 16, with the key padded to 24 bits."""
    if sets not in CACHE_SETS:
        raise ValueError(f"no cache of {sets} sets")
    width = sets.bit_length() - 1
    bits = key_bits(key)
    result = 0
    for group in range(24 // width):
        result ^= (bits >> (width * group)) & (sets - 1)
    return result


def slot_bits(sets=8):
    return (sets * WAYS).bit_length() - 1


def bank_address(slot, row, word, sets=8):
    """Bank and address of a tile word: the bank is the slot's low three bits, and the
    address is the slot's upper bits above 7 bits of row and word."""
    if not 0 <= slot < sets * WAYS:
        raise ValueError(f"slot {slot} outside a cache of {sets} sets")
    return slot % BANKS, ((slot >> 3) << 7) | (row << 2) | word


def ink_range(desc, size):
    return (desc["ink_min"] * size) >> 12, ((desc["ink_max"] * size) >> 12) + 1


# settings

@dataclass
class Layer:
    y_top: int = 0
    size: int = 0
    alpha: int = 0
    fill: int = 0
    enable: bool = False
    count: int = 0
    codes: list = field(default_factory=lambda: [0] * 32)
    x_q: list = field(default_factory=lambda: [0] * 32)


@dataclass
class Settings:
    layers: list = field(default_factory=lambda: [Layer() for _ in range(4)])
    palette: list = field(default_factory=lambda: [BLACK] * 16)
    output_enable: bool = False

    def copy(self):
        return Settings(
            [Layer(l.y_top, l.size, l.alpha, l.fill, l.enable, l.count, list(l.codes), list(l.x_q))
             for l in self.layers],
            list(self.palette), self.output_enable)


# compositing

def mul255(a, b):
    t = a * b + 128
    return (t + (t >> 8)) >> 8


def layer_row(layer, frame_line):
    row = frame_line - layer.y_top
    if layer.enable and layer.count and 0 <= row < layer.size:
        return row
    return None


def layer_tiles(layer, store, frame_line):
    """Every tile lookup of one layer on a line: (entry, key, first pixel, last pixel)."""
    row = layer_row(layer, frame_line)
    if row is None:
        return []
    lookups = []
    for j in range(layer.count):
        code, x_q = layer.codes[j], layer.x_q[j]
        desc = unpack_descriptor(store[code])
        if desc["words"] == 0:
            continue
        origin, phase = x_q >> 2, x_q & 3
        lo, hi = ink_range(desc, layer.size)
        first = max(0, origin + lo)
        last = min(ACTIVE_PIXELS - 1, origin + hi, origin + 255)
        for tcol in range(8):
            left = max(first, origin + 32 * tcol)
            right = min(last, origin + 32 * tcol + 31)
            if left <= right:
                lookups.append((j, (code, layer.size, phase, row >> 5, tcol), left, right))
    return lookups


def layer_coverage(layer, store, frame_line, valid=lambda key: True):
    coverage = [0] * ACTIVE_PIXELS
    row = layer_row(layer, frame_line)
    if row is None:
        return coverage
    for j, key, left, right in layer_tiles(layer, store, frame_line):
        if not valid(key):
            continue
        origin = layer.x_q[j] >> 2
        tile = render_tile(glyph_words(store, key[0]), *key[1:])
        for x in range(left, right + 1):
            coverage[x] = min(255, coverage[x] + tile[row & 31][(x - origin) & 31])
    return coverage


def compose_line(settings, store, frame_line, valid=lambda key: True):
    """Keys and fill indices of one line, as the blitter writes them."""
    keys = [0] * ACTIVE_PIXELS
    fills = [0] * ACTIVE_PIXELS
    for layer in settings.layers:
        if layer_row(layer, frame_line) is None:
            continue
        coverage = layer_coverage(layer, store, frame_line, valid)
        for x in range(ACTIVE_PIXELS):
            a = mul255(coverage[x], layer.alpha)
            if a:
                keys[x] = a + mul255(keys[x], 255 - a)
                fills[x] = layer.fill
    return keys, fills


def line_buffer_word(keys, fills, group):
    word = 0
    for i in range(4):
        word |= keys[4 * group + i] << (8 * i)
        word |= fills[4 * group + i] << (32 + 4 * i)
    return word


# output stage and video port

def output_keys(keys, settings):
    return keys if settings.output_enable else [0] * len(keys)


def key_pins(key):
    return (key << 2) | (key >> 6)


def fill_pins(fills, palette):
    """4:2:2 fill of a line from its fill indices: (luma << 10) | chroma."""
    out = []
    for x, index in enumerate(fills):
        luma = palette[index][0]
        chroma = palette[index][1] if x % 2 == 0 else palette[fills[x - 1]][2]
        out.append((luma << 10) | chroma)
    return out


def video_line(settings, store, frame_line, valid=lambda key: True):
    keys, fills = compose_line(settings, store, frame_line, valid)
    keys = output_keys(keys, settings)
    return [key_pins(k) for k in keys], fill_pins(fills, settings.palette)


def frame_line(field_line, field_bit):
    return 2 * field_line + field_bit


def cut_line(keys, fills, pixel):
    """A line ended by a field start at the given pixel: key 0 and fill index 0, kept black by the runs, from there on."""
    rest = len(keys) - pixel
    return list(keys[:pixel]) + [0] * rest, list(fills[:pixel]) + [0] * rest


def output_edge(first_de_edge, pixel):
    """Pixel clock edge after which active pixel k is at the pins."""
    return first_de_edge + LATENCY + pixel


BLANK_KEY = 0
BLANK_FILL = (BLACK[0] << 10) | BLACK[1]


# packets

def header(kind, length):
    return (kind << 12) | length


def split64(value):
    return [(value >> (16 * i)) & 0xFFFF for i in range(4)]


def outline_packet(address, words):
    payload = [address]
    for word in words:
        payload += split64(word)
    return [header(OUTLINE, len(payload))] + payload


def descriptor_packet(code, desc):
    return [header(DESCRIPTOR, 5), code] + split64(desc)


def layer_packet(index, y_top, size, alpha, fill, enable, count):
    return [header(LAYER, 4), index, y_top, size | (alpha << 8), fill | (int(enable) << 4) | (count << 8)]


def string_packet(index, first, entries):
    payload = [index | (first << 8)]
    for code, x_q in entries:
        payload += [code, x_q]
    return [header(STRING, len(payload))] + payload


def palette_packet(first, entries):
    payload = [first]
    for luma, cb, cr in entries:
        payload += [luma, cb, cr]
    return [header(PALETTE, len(payload))] + payload


def commit_packet():
    return [header(COMMIT, 0)]


def flush_packet():
    return [header(FLUSH, 0)]


def control_packet(output_enable):
    return [header(CONTROL, 1), int(output_enable)]


def irq_select_packet(select):
    return [header(IRQ_SELECT, 1), select]


def status_clear_packet(bits, counter=False):
    return [header(STATUS_CLEAR, 1), bits | (int(counter) << 4)]


class Chip:
    """Parser and settings at packet level: what the display uses after each commit."""

    def __init__(self):
        self.store = [0] * 512
        self.shadow = Settings()
        self.active = Settings()
        self.status = 0
        self.select = 0
        self.commit_pending = False
        self.flushes = 0
        self.invalidated = set()

    def packet(self, words):
        """Apply one packet, given as its header and payload. Returns False for a bad one."""
        kind, length = words[0] >> 12, words[0] & 0xFFF
        payload = words[1:]
        assert len(payload) == length
        if not self.check(kind, payload):
            self.status |= 1
            return False
        if kind == OUTLINE:
            address = payload[0] & 0x1FF
            for i in range((length - 1) // 4):
                self.store[address + i] = join64(payload[1 + 4 * i:5 + 4 * i])
        elif kind == DESCRIPTOR:
            code = payload[0] & 0x3F
            self.store[code] = join64(payload[1:5])
            self.invalidated.add(code)
        elif kind == LAYER:
            layer = self.shadow.layers[payload[0] & 3]
            layer.y_top = payload[1] & 0x7FF
            layer.size = payload[2] & 0xFF
            layer.alpha = (payload[2] >> 8) & 0xFF
            layer.fill = payload[3] & 0xF
            layer.enable = bool((payload[3] >> 4) & 1)
            layer.count = (payload[3] >> 8) & 0x3F
        elif kind == STRING:
            layer = self.shadow.layers[payload[0] & 3]
            first = (payload[0] >> 8) & 0x1F
            for i in range((length - 1) // 2):
                layer.codes[first + i] = payload[1 + 2 * i] & 0x3F
                layer.x_q[first + i] = payload[2 + 2 * i] & 0x1FFF
        elif kind == PALETTE:
            first = payload[0] & 0xF
            for i in range((length - 1) // 3):
                self.shadow.palette[first + i] = tuple(w & 0x3FF for w in payload[1 + 3 * i:4 + 3 * i])
        elif kind == COMMIT:
            self.commit_pending = True
        elif kind == FLUSH:
            self.flushes += 1
        elif kind == CONTROL:
            self.shadow.output_enable = bool(payload[0] & 1)
        elif kind == IRQ_SELECT:
            self.select = payload[0] & 0x1F
        elif kind == STATUS_CLEAR:
            self.status &= ~payload[0] & 0xF
        return True

    @staticmethod
    def check(kind, payload):
        length = len(payload)
        if kind == OUTLINE:
            if length < 5 or (length - 1) % 4:
                return False
            address = payload[0] & 0x1FF
            return address >= 64 and address + (length - 1) // 4 <= 512
        if kind == DESCRIPTOR:
            return length == 5
        if kind == LAYER:
            return length == 4 and (payload[3] >> 8) & 0x3F <= 32
        if kind == STRING:
            if length < 3 or (length - 1) % 2:
                return False
            return ((payload[0] >> 8) & 0x1F) + (length - 1) // 2 <= 32
        if kind == PALETTE:
            if length < 4 or (length - 1) % 3:
                return False
            return (payload[0] & 0xF) + (length - 1) // 3 <= 16
        if kind in (COMMIT, FLUSH):
            return length == 0
        if kind in (CONTROL, IRQ_SELECT, STATUS_CLEAR):
            return length == 1
        return False

    def field_start(self):
        if self.commit_pending:
            self.active = self.shadow.copy()
            self.commit_pending = False


def join64(words):
    return sum((w & 0xFFFF) << (16 * i) for i, w in enumerate(words))


def packets(stream):
    """Split a word stream into packets by their headers."""
    i = 0
    while i < len(stream):
        length = stream[i] & 0xFFF
        yield stream[i:i + 1 + length]
        i += 1 + length
