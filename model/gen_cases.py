#!/usr/bin/env python3
"""Writes the testbench's scripts and expected lines into tests/cases/."""

import argparse
import math
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import okenite_model as m  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

PIX_NS = 13.468
HOST_NS = 25.0
# core_clk of the 120 MHz grade, which the cases without a grade suffix are written for
CORE_NS = 8.333
LINE_CLOCKS = 2200
# rising pix_clk edge at which the chip samples the generator's first position
TICK0_NS = 2.1 + 6.734 + 13.468
# The chip has 16 accumulator columns, so a render is taken at twice the
# specification's time for 32 columns with a quarter in hand, plus every bank write
# waiting its full 4 cycles.
RENDER_SLACK = 2.5
BANK_WAITS = 128 * 5
MINIMUM_RESET_NS = {"core": 200.0, "host": 200.0, "pixel": 108.0}

LATENCY_NS = 4 * PIX_NS
RST = 1
HOST_RST = 2
PIX_RST = 4

OP_SEND = 0x01
OP_AT = 0x02
OP_DRAIN = 0x03
OP_DELAY = 0x04
OP_RESET = 0x05
OP_IRQ = 0x06
OP_READ = 0x07
OP_MARK = 0x08
OP_QUIET = 0x09
OP_HELD = 0x0A
OP_VIDEO = 0x0B
OP_SHORT = 0x0C
OP_LIMIT = 0x0D
OP_FLOWING = 0x0E
OP_FIELD = 0x0F
OP_ASSERT = 0x10
OP_RELEASE = 0x11
OP_TEST = 0x12
OP_END = 0xFF

EXACT, RELAXED, BLANK, KEY0 = 0, 1, 2, 3
FIGURES = ["cold_line_start_ns", "cold_line_end_ns", "busy_line_start_ns", "busy_line_end_ns",
           "blit_cycles", "failed_allocations", "one_layer_cycles", "overlap_cycles", "narrow_cycles",
           "blank_cycles", "offscreen_cycles", "skipped_cycles"]
READ_PRINT, READ_EQUAL, READ_AT_LEAST, READ_AT_MOST, READ_PRINT_RANGE, READ_RANGE = 0, 1, 2, 3, 4, 5


class PlanError(Exception):
    pass


def tiles_suffix(name, sets):
    """Name suffix of a case written for a cache other than 32 tiles (workload64, dr1_64)."""
    if sets == 8:
        return ""
    tiles = str(sets * m.WAYS)
    return f"_{tiles}" if name[-1].isdigit() else tiles


# font

def ellipse(cx, cy, rx, ry, clockwise=True):
    """Closed contour of eight quadratic arcs."""
    stretch = 1 / math.cos(math.pi / 8)
    angles = [k * math.pi / 4 for k in range(9)]
    if not clockwise:
        angles.reverse()
    start = (round(cx + rx * math.cos(angles[0])), round(cy + ry * math.sin(angles[0])))
    segments = []
    for a, b in zip(angles, angles[1:]):
        middle = (a + b) / 2
        segments.append((round(cx + stretch * rx * math.cos(middle)), round(cy + stretch * ry * math.sin(middle)),
                         round(cx + rx * math.cos(b)), round(cy + ry * math.sin(b))))
    return [start] + segments


def polygon(*corners):
    return [corners[0]] + [c for c in corners[1:]]


def rectangle(x0, y0, x1, y1, clockwise=True):
    corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if not clockwise:
        corners.reverse()
    return polygon(*corners)


def outline(*contours):
    """Outline words and ink range of closed contours. A segment is (x, y) for a
    straight edge or (cx, cy, x, y) for a quadratic arc."""
    words = []
    xs = []
    for start, *segments in contours:
        words.append(m.outline_word(0, m.point(*start, move=True)))
        current = start
        if tuple(segments[-1][-2:]) != tuple(start):
            segments = segments + [start]
        for segment in segments:
            if len(segment) == 2:
                control = ((current[0] + segment[0]) // 2, (current[1] + segment[1]) // 2)
                end = segment
            else:
                control, end = segment[:2], segment[2:]
            words.append(m.outline_word(m.point(*control), m.point(*end)))
            xs += [control[0], end[0]]
            current = end
    return tuple(words), max(0, min(xs)), min(4095, max(xs))


FONT = {
    "box": outline(rectangle(1024, 1024, 3072, 3072)),
    "ring": outline(ellipse(2048, 2048, 1700, 1900), ellipse(2048, 2048, 900, 1100, clockwise=False)),
    "wedge": outline(polygon((2048, 250), (3850, 3850), (250, 3850))),
    "slash": outline(polygon((500, 3900), (1300, 3900), (3600, 200), (2800, 200))),
    "cross": outline(rectangle(300, 1600, 3800, 2500), rectangle(1600, 300, 2500, 3800)),
    "frame": outline(rectangle(300, 300, 3800, 3800), rectangle(1300, 1300, 2800, 2800, clockwise=False)),
    "wide": outline([(0, 1500), (2048, 600, 4095, 1500), (4095, 2600), (2048, 3500, 0, 2600)]),
    "vee": outline(polygon((100, 300), (1000, 300), (2048, 2900), (3096, 300), (3996, 300),
                           (2500, 3800), (1596, 3800))),
    "aye": outline(polygon((1596, 300), (2500, 300), (3996, 3800), (3096, 3800), (2048, 1200),
                           (1000, 3800), (100, 3800))),
    "bowl": outline([(600, 300), (2000, 300), (3900, 300, 3900, 2048), (3900, 3800, 2000, 3800), (600, 3800)],
                    [(1400, 1100), (1400, 3000), (1900, 3000), (3000, 3000, 3000, 2048), (3000, 1100, 1900, 1100)]),
    "dot": outline(ellipse(2048, 3300, 500, 500)),
    "star": outline(polygon(*[(round(2048 + (1900 if k % 2 == 0 else 800) * math.sin(k * math.pi / 5)),
                                round(2048 - (1900 if k % 2 == 0 else 800) * math.cos(k * math.pi / 5)))
                               for k in range(10)]),
                    ellipse(2048, 2048, 500, 500)),
    "bar": outline(rectangle(400, 0, 3700, 4095)),
    "left": outline(rectangle(300, 400, 1900, 3700)),
    "right": outline(rectangle(2200, 400, 3800, 3700)),
    "empty": ((), 0, 4095),
    "arch": outline([(300, 1200), (300, 3900), (3800, 3900), (3800, 1200), (1000, 0, 300, 1200)]),
    "post": outline(rectangle(100, 100, 1200, 4000)),
    "slab": outline(rectangle(0, 0, 3600, 4095)),
    "full": outline(rectangle(0, 0, 4095, 4095)),
    "narrow": outline(rectangle(648, 0, 960, 4095)),
    "dash": outline(rectangle(2800, 780, 3800, 1020)),
    "sliver": outline(rectangle(3968, 0, 4031, 4095)),
}


def tile_keys(code, name, size, phase, trows):
    words, ink_min, ink_max = FONT[name]
    lo, hi = m.ink_range({"ink_min": ink_min, "ink_max": ink_max}, size)
    return [(code, size, phase, trow, tcol) for trow in trows for tcol in range(lo >> 5, (min(hi, 255) >> 5) + 1)]


def pick_codes(items, taken=(), limit=4, sets=8):
    """Distinct codes for (name, size, phase, tile rows) items, so that no set holds more
    than limit of their keys. Returns the codes in the order of the items."""
    counts = [0] * sets
    codes = []

    def place(i):
        if i == len(items):
            return True
        name, size, phase, trows = items[i]
        for code in range(1, 64):
            if code in codes or code in taken:
                continue
            numbers = [m.cache_set(key, sets) for key in tile_keys(code, name, size, phase, trows)]
            if all(counts[s] + numbers.count(s) <= limit for s in set(numbers)):
                for s in numbers:
                    counts[s] += 1
                codes.append(code)
                if place(i + 1):
                    return True
                codes.pop()
                for s in numbers:
                    counts[s] -= 1
        return False

    if not place(0):
        raise PlanError(f"no codes fit {items}")
    return codes


# plans

class Plan:
    """One bench run: its script, and the chip's expected lines, derived from the
    same sequence of packets, resets and video timing."""

    def __init__(self, name, field_lines, core_ns=CORE_NS, sets=8):
        self.core_ns = core_ns
        self.sets = sets
        self.name = name + tiles_suffix(name, sets)
        if core_ns != CORE_NS:
            self.name += f"_{round(1000 / core_ns)}"
        self.field_lines = list(field_lines)
        self.script = []
        self.now = 1.0
        self.host_free = 0.0
        self.events = []
        self.forced = {}
        self.pulses = {}
        self.edges = {}
        self.starved = set()
        self.unwritten = set()
        self.black_unwritten = set()
        self.commit_apply = None
        self.next_address = 64
        self.pixel_reset = []
        self.asserted = None
        self.checked = lambda f, n: True
        self.beyond_bound = False
        self.bound_from = None
        self.crossed = False
        self.fills_cache = False
        self.exact_keys = []
        self.lookups = []
        self.late_reads = []
        self.cut_short = set()
        self.must_be_exact = set()
        self.timed_lines = []
        self.composed = {}
        for f, lines in enumerate(self.field_lines):
            self.emit(OP_VIDEO, (f << 40) | lines)

    # video timing

    def lines_in(self, f):
        return self.field_lines[min(f, len(self.field_lines) - 1)]

    def tick(self, f, slot=0, h=0):
        return sum((self.lines_in(i) + 1) * LINE_CLOCKS for i in range(f)) + slot * LINE_CLOCKS + h

    def time(self, f, slot=0, h=0):
        return TICK0_NS + PIX_NS * self.tick(f, slot, h)

    def field_time(self, f):
        """The vid_fld edge that starts field f, which may lie in the last line of field f - 1."""
        if f in self.edges:
            return self.time(f - 1, *self.edges[f])
        return self.time(f)

    def field_at(self, t):
        f = 0
        while self.field_time(f + 1) <= t:
            f += 1
        return f

    def slot_pulses(self, f, slot):
        """(begin, length) of each high stretch of vid_de in a slot of field f."""
        return self.pulses.get((f, slot), [(0, m.ACTIVE_PIXELS)])

    def lines(self, f):
        """(slot, begin, length) of each line of field f. Every high stretch of vid_de is a
        line, and a pulse that runs to the end of its slot goes on into a pulse at pixel
        clock 0 of the next slot."""
        lines = []
        for slot in range(1, self.lines_in(f) + 1):
            for begin, length in self.slot_pulses(f, slot):
                if not length:
                    continue
                if begin == 0 and lines and sum(lines[-1][1:]) == LINE_CLOCKS * (slot - lines[-1][0]):
                    lines[-1] = (lines[-1][0], lines[-1][1], lines[-1][2] + length)
                else:
                    lines.append((slot, begin, length))
        return lines

    def line_count(self, f):
        return len(self.lines(f))

    def line_length(self, f, n):
        return self.lines(f)[n][2]

    def line_end(self, f, n):
        slot, begin, length = self.lines(f)[n]
        return min(self.time(f, slot, begin + length), self.field_time(f + 1))

    def line_cut(self, f, n):
        """First pixel of line n of field f that a field start during the line blanks, or None."""
        slot, h = self.edges.get(f + 1, (0, 0))
        line_slot, begin, _ = self.lines(f)[n]
        if slot != line_slot:
            return None
        starts = [b for b, _ in self.slot_pulses(f, slot) if b <= h]
        if starts and starts[-1] != begin:
            return None
        return h - begin

    # script words

    def emit(self, op, argument=0):
        self.script.append((argument << 8) | op)

    def at(self, f, slot, h=0, after_ns=0.0):
        t = self.time(f, slot, h)
        if t < self.now:
            raise PlanError(f"{self.name}: field {f} slot {slot} pixel {h} is {self.now - t:.0f} ns late")
        self.emit(OP_AT, (f << 40) | (slot << 24) | h)
        self.now = t
        if after_ns:
            self.delay(after_ns)

    def delay(self, ns):
        self.emit(OP_DELAY, round(ns * 1000))
        self.now += ns

    def send(self, words):
        """Queue one packet and record when the parser will have acted on it."""
        start = max(self.now, self.host_free)
        if self.commit_apply is not None and start < self.commit_apply:
            start = self.commit_apply
        for i, word in enumerate(words):
            self.emit(OP_SEND, (int(i == 0) << 16) | word)
        self.host_free = start + HOST_NS * (len(words) + 1)
        effect = self.host_free + 300.0
        self.events.append((start, effect, "packet", list(words)))
        kind = words[0] >> 12
        if kind == m.COMMIT and (words[0] & 0xFFF) == 0:
            if self.pixel_in_reset(effect):
                self.commit_apply = None
            else:
                f = self.field_at(effect) + 1
                if self.field_time(f) - effect < 1000.0:
                    raise PlanError(f"{self.name}: commit too close to the start of field {f}")
                self.commit_apply = self.field_time(f) + 500.0
        if self.commit_apply is not None and self.commit_apply <= start:
            self.commit_apply = None

    def send_cut(self, words, count):
        """Queue the first words of a packet that a host reset will cut. The parser
        has made the shadow and outline writes that the words already complete."""
        for i, word in enumerate(words[:count]):
            self.emit(OP_SEND, (int(i == 0) << 16) | word)
        start = max(self.now, self.host_free)
        self.host_free = start + HOST_NS * (count + 1)
        kind, payload = words[0] >> 12, words[1:count]
        group = {m.OUTLINE: 4, m.STRING: 2, m.PALETTE: 3}.get(kind)
        if group and len(payload) > group:
            whole = (len(payload) - 1) // group
            done = [m.header(kind, 1 + group * whole)] + payload[:1 + group * whole]
            self.events.append((start, self.host_free + 300.0, "packet", done))

    def drain(self):
        self.emit(OP_DRAIN)
        self.now = max(self.now, self.host_free)

    def check_irq(self, select, expected=None):
        self.blocked_check()
        self.emit(OP_IRQ, select | ((expected or 0) << 8) | (int(expected is not None) << 9))
        self.now = max(self.now, self.host_free) + HOST_NS * 10
        self.host_free = self.now

    def wait_irq(self, expected):
        """irq after the last packet sent, 6 host clocks after its last word."""
        self.emit(OP_IRQ, (expected << 8) | (1 << 9) | (1 << 10))
        self.now = max(self.now, self.host_free) + HOST_NS * 8

    def read(self, base, bits, figure, op=READ_PRINT, value=0):
        """Read a value through the interrupt selects. A callable value is worked out
        from the plan once its expected lines are known."""
        self.blocked_check()
        if callable(value):
            self.late_reads.append((len(self.script), value))
            value = 0
        self.emit(OP_READ, base | (bits << 8) | (op << 13) | (FIGURES.index(figure) << 16) | (value << 24))
        self.now = max(self.now, self.host_free) + HOST_NS * 10 * bits
        self.host_free = self.now

    def read_rate(self, f, n, figure):
        """Composition time of line n of field f, read in the line before it is handed over,
        at least 480 cycles a layer and at most that, plus one for each extra pass of a lane
        and the allowance for pipeline fill. The tiles of the line must all be cached."""
        if not 0 <= n <= self.line_count(f):
            raise PlanError(f"{self.name}: field {f} has no line {n - 1} to read line {n} in")
        slot, begin = (0, 0) if n == 0 else self.lines(f)[n - 1][:2]
        self.at(f, slot + (begin + 1650) // LINE_CLOCKS, (begin + 1650) % LINE_CLOCKS)
        self.timed_lines.append((f, n))
        self.read(16, 12, figure, READ_RANGE, lambda plan: plan.rate_range(f, n))
        self.check_irq(0, 0)

    def rate_range(self, f, n):
        if (f, n) not in self.composed or not self.composed[f, n][2]:
            raise PlanError(f"{self.name}: line {n} of field {f} is timed before all of its tiles are cached")
        low, high = self.composed[f, n][3]
        return low | (high << 16)

    def blocked_check(self):
        if self.commit_apply is not None and max(self.now, self.host_free) < self.commit_apply:
            raise PlanError(f"{self.name}: interrupt read while a commit holds the port")

    def mark(self, figure):
        self.emit(OP_MARK, FIGURES.index(figure))

    def quiet(self, on):
        self.emit(OP_QUIET, int(on))

    def held(self, f):
        """host_ready must stay low from 1 us after now until field f starts."""
        if f in self.edges:
            raise PlanError(f"{self.name}: the bench waits for field {f} by its slots, not by its moved edge")
        self.emit(OP_HELD, f)
        self.now = max(self.now, self.time(f))

    def flowing(self):
        self.emit(OP_FLOWING)
        self.now += 2000.0

    def reset(self, mask, length_ns):
        self.emit(OP_RESET, mask | (round(length_ns * 1000) << 8))
        self.events.append((self.now, self.now + length_ns, "reset", mask))
        if mask & PIX_RST or mask & RST:
            self.pixel_reset.append((self.now, self.now + length_ns))
        if mask & (RST | HOST_RST):
            self.host_free = max(self.host_free, self.now)
        self.now += length_ns

    def assert_reset(self, mask):
        self.emit(OP_ASSERT, mask)
        self.asserted = (self.now, mask)
        if mask & (RST | HOST_RST):
            self.host_free = max(self.host_free, self.now)

    def release_reset(self):
        start, mask = self.asserted
        self.asserted = None
        self.emit(OP_RELEASE, mask)
        self.events.append((start, self.now, "reset", mask))
        if mask & (PIX_RST | RST):
            self.pixel_reset.append((start, self.now))

    def pixel_in_reset(self, t):
        if self.asserted and self.asserted[1] & (PIX_RST | RST) and t >= self.asserted[0]:
            return True
        return any(a <= t <= b for a, b in self.pixel_reset)

    def short_line(self, f, n, length, begin=0):
        """Line n of field f has vid_de high for length pixel clocks from pixel clock begin of its slot."""
        if begin + length > LINE_CLOCKS:
            raise PlanError(f"{self.name}: line {n} of field {f} runs past its slot")
        self.pulses[(f, n + 1)] = [(begin, length)]
        self.emit(OP_SHORT, (f << 40) | ((n + 1) << 24) | (begin << 12) | length)

    def split_line(self, f, n, h, pulses):
        """vid_de of line n of field f falls at pixel clock h, then rises and falls for one
        pixel clock pulses times, and rises again until the line's normal end. Each high
        stretch is a line, so the slot holds pulses + 2 lines and later lines are numbered on."""
        slot = n + 1
        rest = h + 1 + 2 * pulses
        if (f, slot) in self.pulses or self.lines(f)[n][0] != slot or not 0 < h < rest < m.ACTIVE_PIXELS:
            raise PlanError(f"{self.name}: line {n} of field {f} cannot be split at pixel clock {h}")
        self.pulses[(f, slot)] = [(0, h)] + [(h + 1 + 2 * i, 1) for i in range(pulses)] + [(rest, m.ACTIVE_PIXELS - rest)]
        for begin, length in self.pulses[(f, slot)]:
            self.emit(OP_SHORT, (f << 40) | (slot << 24) | (begin << 12) | length)

    def tight_lines(self, f, blanking):
        """The lines of field f follow each other from the start of slot 1 with blanking
        pixel clocks between them. A line that reaches the end of its slot goes on in the
        next, and the slots after the last line stay low."""
        slots = range(1, self.lines_in(f) + 1)
        if any((f, slot) in self.pulses for slot in slots) or not 0 < blanking <= LINE_CLOCKS - m.ACTIVE_PIXELS:
            raise PlanError(f"{self.name}: field {f} cannot take lines with {blanking} pixel clocks of blanking")
        pulses = {slot: [] for slot in slots}
        for n in range(self.lines_in(f)):
            begin = n * (m.ACTIVE_PIXELS + blanking)
            end = begin + m.ACTIVE_PIXELS
            while begin < end:
                h = begin % LINE_CLOCKS
                length = min(end - begin, LINE_CLOCKS - h)
                pulses[1 + begin // LINE_CLOCKS].append((h, length))
                begin += length
        for slot in slots:
            self.pulses[(f, slot)] = pulses[slot] or [(0, 0)]
            for begin, length in self.pulses[(f, slot)]:
                self.emit(OP_SHORT, (f << 40) | (slot << 24) | (begin << 12) | length)

    def field_edge(self, f, n, h):
        """The vid_fld edge that starts field f + 1 comes at pixel clock h of line n of field f."""
        if n != self.lines_in(f) - 1 or (h - self.slot_pulses(f, n + 1)[0][0]) % 4:
            raise PlanError(f"{self.name}: field edge must cut the last line of field {f} at a group")
        self.edges[f + 1] = (n + 1, h)
        self.emit(OP_FIELD, (f << 40) | ((n + 1) << 24) | h)

    def late_field_start(self, f, h):
        """The vid_fld edge that starts field f comes at pixel clock h of the blanking line before line 0."""
        if f in self.edges or not 0 < h < LINE_CLOCKS:
            raise PlanError(f"{self.name}: field {f} already has its edge moved, or pixel clock {h} is outside the line")
        self.edges[f] = (self.lines_in(f - 1) + 1, h)
        self.emit(OP_FIELD, (f << 40) | h)

    def starve(self, f, n):
        """Line n of field f finds no proper group at its start: key 0 and black fill throughout."""
        self.starved.add((f, n))

    def nothing_written(self, f, n):
        """Line n of field f is handed over before its first group is written: key 0 and fill index 0 throughout."""
        self.unwritten.add((f, n))

    def line0_unfinished(self, f):
        """The first line end of field f finds line 0 still being composed. Line 0 is handed
        over with the groups written so far, but pixel line 0 has started without it and
        starves. Line 1 is handed over in the next cycle with no group written and shows
        key 0 and black fill, and the field is the model's from line 2 on."""
        self.starve(f, 0)
        self.nothing_written(f, 1)
        self.black_unwritten.add((f, 1))

    def test_mode(self, on):
        self.emit(OP_TEST, int(on))

    def force(self, fields, mode):
        for f in fields:
            self.forced[f] = mode

    # content

    def load_glyph(self, code, name):
        words, ink_min, ink_max = FONT[name]
        address = self.next_address
        self.next_address += max(1, len(words))
        if words:
            self.send(m.outline_packet(address, list(words)))
        self.send(m.descriptor_packet(code, m.descriptor(address, len(words), ink_min, ink_max)))

    def end(self):
        # neither underrun bit may be set in any run
        self.drain()
        self.quiet(False)
        self.check_irq(3, 0)
        self.check_irq(4, 0)
        self.drain()
        self.emit(OP_END)
        self.end_time = self.now
        self.script.insert(0, (round(self.now * 1.5 + 200_000) << 8) | OP_LIMIT)

    # expected lines

    def expected(self):
        chip = m.Chip()
        ready = {}
        resident = set()
        ghosts = {number: [] for number in range(self.sets)}
        last_use = {}
        queue_free = 0.0
        blank = True
        records = []
        events = sorted(self.events, key=lambda e: e[0] if e[2] == "reset" else e[1])
        position = 0
        resets = [(a, b) for a, b, kind, mask in self.events if kind == "reset" and mask & (RST | PIX_RST)]

        def reset_release_before(t):
            released = [b for a, b in resets if b <= t]
            return max(released) if released else None

        def in_reset(t):
            return any(a <= t <= b for a, b in resets)

        def apply_until(t):
            nonlocal position, chip, ready, queue_free, blank
            while position < len(events) and events[position][0 if events[position][2] == "reset" else 1] <= t:
                start, effect, kind, data = events[position]
                position += 1
                if kind == "reset":
                    if data & RST:
                        chip = m.Chip()
                        ready.clear()
                        resident.clear()
                        for number in ghosts:
                            ghosts[number].clear()
                    if data & (RST | PIX_RST):
                        blank = True
                    continue
                applied = chip.packet(data)
                if not applied:
                    continue
                kind = data[0] >> 12
                if kind == m.COMMIT and in_reset(effect):
                    chip.field_start()
                elif kind == m.FLUSH:
                    invalidate(list(resident))
                    ready.clear()
                    queue_free = effect
                elif kind == m.DESCRIPTOR:
                    code = data[1] & 0x3F
                    invalidate([k for k in resident if k[0] == code])
                    for key in [k for k in ready if k[0] == code]:
                        del ready[key]

        def disturbed(a, b):
            for start, effect, kind, data in self.events:
                if effect < a - 500.0 or start > b + 500.0:
                    continue
                if kind == "reset" and data & RST:
                    return True
                if kind == "packet" and not m.Chip.check(data[0] >> 12, data[1:]):
                    continue
                if kind == "packet" and (data[0] >> 12) in (m.DESCRIPTOR, m.FLUSH):
                    return True
                if kind == "packet" and (data[0] >> 12) == m.OUTLINE and self.touches_in_use(chip, data):
                    return True
            return False

        def line_keys(settings, frame):
            keys = []
            for layer in settings.layers:
                keys += [key for _, key, _, _ in m.layer_tiles(layer, chip.store, frame)]
            return keys

        def request(keys, ahead, t, before):
            """Lookups of one line at time t: misses queue renders, and a miss in a full set
            evicts the way used least recently, when the order of last use tells it. A
            prefetch may not take a way looked up on the line that started at before."""
            nonlocal queue_free
            batch = []
            ties = []
            for key in dict.fromkeys(keys + ahead):
                if key not in ready:
                    if key not in resident:
                        if not evict(key, t, t if key in keys else before, ties):
                            continue
                        resident.add(key)
                        last_use[key] = t
                    words = m.glyph_words(chip.store, key[0])
                    queue_free = max(t, queue_free) + self.core_ns * (RENDER_SLACK * m.render_cycles(words, *key[1:]) + BANK_WAITS + 40)
                    batch.append(key)

            # Ways of equal age are taken in an unknown order, which is only certain when the line takes them all.
            for tied in ties:
                if tied & resident:
                    unknown_way(sorted(tied)[0], t)

            # the queue may take a line's misses in any order
            for key in batch:
                ready[key] = queue_free
            for key in keys + ahead:
                last_use[key] = t

        def evict(key, t, protected_from, ties):
            """The way a new key takes: the least recently used one that is invalid, or
            valid and not looked up since protected_from. Invalidated ways keep their age."""
            number = m.cache_set(key, self.sets)
            same = [k for k in resident if m.cache_set(k, self.sets) == number]
            old = ghosts[number]
            if len(same) + len(old) < 4:
                return True
            ages = [(last_use.get(k, -1.0), k) for k in same if last_use.get(k, -1.0) < protected_from]
            ages += [(age, None) for age in old]
            if not ages and protected_from < t and not self.beyond(self.field_at(t)):
                raise PlanError(f"{self.name}: prefetch of key {key} finds every way of set {number} "
                                f"looked up on this line or the one before at {t:.0f} ns")
            if ages:
                oldest = min(age for age, _ in ages)
                victims = [k for age, k in ages if age == oldest]
                if all(k is None for k in victims):
                    old.remove(oldest)
                    return True
                if None not in victims and all(k in ready and ready[k] <= t for k in victims):
                    victim = sorted(victims)[0]
                    if len(victims) > 1:
                        ties.append(set(victims))
                    resident.discard(victim)
                    ready.pop(victim, None)
                    return True
            return unknown_way(key, t)

        def unknown_way(key, t):
            if not self.beyond(self.field_at(t)):
                raise PlanError(f"{self.name}: key {key} evicts an unknown way at {t:.0f} ns")

            # nothing known any more about this set, and the new key may find no way
            number = m.cache_set(key, self.sets)
            for k in resident:
                if m.cache_set(k, self.sets) == number:
                    ready.pop(k, None)
            return False

        def invalidate(keys):
            for k in keys:
                resident.discard(k)
                ready.pop(k, None)
                ghosts[m.cache_set(k, self.sets)].append(last_use.get(k, -1.0))

        palette = None
        counting, counted, previous = False, 0, 0
        last_start = -1.0
        last_field = self.field_at(self.end_time)
        for f in range(last_field + 1):
            fs = self.field_time(f)
            apply_until(fs)
            release = reset_release_before(fs)
            seen = not in_reset(fs) and (release is None or fs - release > 8 * PIX_NS + 100.0)
            if seen:
                blank = False
                if chip.commit_pending:
                    chip.field_start()

                # the line count of the field before, 0 until a whole field was counted
                previous = counted if counting else 0
                counting, counted = True, 0
                self.check_bound(chip, f, previous)
            else:
                counting = False
            for n in range(self.line_count(f)):
                if self.line_end(f, n) + 1000.0 > self.end_time:
                    break
                start = fs + 200.0 if n < 2 else self.line_end(f, n - 2)
                finish = self.time(f, 1) if n == 0 else self.line_end(f, n - 1)
                apply_until(start)
                shown = self.line_end(f, n) + LATENCY_NS
                if blank and not any(a <= shown and b >= start for a, b in resets):
                    records.append((f, n, BLANK, None, None, None))
                    continue
                if blank or any(a <= shown and b >= start for a, b in resets):
                    continue

                # lookups of the line, then prefetch of the line eight ahead
                frame = m.frame_line(n, f & 1)
                keys = line_keys(chip.active, frame)
                cut = self.line_cut(f, n)
                if cut is None and not any(a <= self.line_end(f, n) and b >= fs for a, b in resets):
                    counted += 1
                prefetch = self.ahead_keys(chip.active, chip.store, f, n, previous)
                request(keys, prefetch, start, last_start)
                last_start = start
                self.composed[f, n] = (start, keys, all(key in ready and ready[key] <= start for key in keys),
                                       composition_cycles(chip.active, chip.store, frame) if (f, n) in self.timed_lines else None)
                uncertain = {key for key in keys if not (key in ready and ready[key] <= start)}
                self.lookups.append((start, keys, prefetch, True, uncertain))
                if disturbed(start, finish) or not self.checked(f, n):
                    continue
                certain = all(key in ready and ready[key] <= start for key in keys)
                high = m.compose_line(chip.active, chip.store, frame)
                mode = EXACT if certain else RELAXED
                low = None
                if not certain:
                    low = m.compose_line(chip.active, chip.store, frame,
                                         valid=lambda key: key in ready and ready[key] <= start)
                mode = self.forced.get(f, mode)
                if (f, n) in self.cut_short:
                    mode, low = RELAXED, None
                if mode == RELAXED and low is None:
                    low = ([0] * m.ACTIVE_PIXELS, [0] * m.ACTIVE_PIXELS)
                if not chip.active.output_enable:
                    high = ([0] * m.ACTIVE_PIXELS, high[1])
                    if mode == RELAXED:
                        mode, low = KEY0, None
                if cut is not None:
                    if chip.active.palette[0] != m.BLACK:
                        raise PlanError(f"{self.name}: line {n} of field {f} is cut, so palette entry 0 must be black")
                    high = m.cut_line(*high, cut)
                    if low is not None:
                        low = m.cut_line(*low, cut)
                if (f, n) in self.black_unwritten and chip.active.palette[0] != m.BLACK:
                    raise PlanError(f"{self.name}: line {n} of field {f} must show black fill, so palette entry 0 must be black")
                if (f, n) in self.unwritten:
                    mode, high, low = EXACT, ([0] * m.ACTIVE_PIXELS, [0] * m.ACTIVE_PIXELS), None
                if (f, n) in self.starved:
                    mode, high, low = BLANK, None, None
                if chip.active.palette != palette:
                    palette = list(chip.active.palette)
                    records.append(("palette", palette))
                if mode == EXACT:
                    self.exact_keys.append(set(keys))
                records.append((f, n, mode, high, low, self.line_length(f, n)))

            # the two lines after the last, composed but never shown
            for n in range(self.line_count(f), self.line_count(f) + 2):
                start = self.line_end(f, n - 2)
                if n - 2 == self.line_count(f) - 1 and self.line_cut(f, n - 2) is not None:
                    continue
                if blank or start + 1000.0 > self.end_time or any(a <= start + 1000.0 and b >= fs for a, b in resets):
                    continue
                apply_until(start)
                keys = line_keys(chip.active, m.frame_line(n, f & 1))
                prefetch = self.ahead_keys(chip.active, chip.store, f, n, previous)
                request(keys, prefetch, start, last_start)
                last_start = start
                self.composed[f, n] = (start, keys, all(key in ready and ready[key] <= start for key in keys),
                                       composition_cycles(chip.active, chip.store, m.frame_line(n, f & 1))
                                       if (f, n) in self.timed_lines else None)
                self.lookups.append((start, keys, prefetch, False, set()))
        return records

    def beyond(self, f):
        """Whether field f may show content beyond the cache bound."""
        return self.beyond_bound and (self.bound_from is None or f < self.bound_from)

    @staticmethod
    def row_state(layer, frame):
        """A frame line against a layer: the layer's tile row there, or above or below the layer."""
        row = frame - layer.y_top
        if row < 0:
            return "above"
        if row >= layer.size:
            return "below"
        return row >> 5

    def ahead(self, settings, f, n, previous):
        """What line n of field f prefetches, with the line count of the field before: a
        list of (frame line, layers). Near the end of the field each layer takes the field's
        last line until it has reached its own state there, and then tile row 0 if it covers
        any of lines 0 to 7 of the next field. A layer that enters late holds back no other."""
        bit = f & 1
        every = range(len(settings.layers))
        if previous == 0:
            return [(m.frame_line(n + 8, 1 - bit), every)]
        if n + 8 < previous:
            return [(m.frame_line(n + 8, bit), every)]
        last = m.frame_line(previous - 1, bit)
        line_before = m.frame_line(n - 1, bit)
        ahead = []
        for i, layer in enumerate(settings.layers):
            if layer.enable and layer.count and self.row_state(layer, line_before) != self.row_state(layer, last):
                ahead.append((last, [i]))
                continue
            covered = [frame for frame in (m.frame_line(k, 1 - bit) for k in range(8))
                       if m.layer_row(layer, frame) is not None]
            current = m.layer_row(layer, m.frame_line(n, bit))
            if covered and (current is None or current >> 5 != 0):
                ahead.append((covered[0], [i]))
        return ahead

    def ahead_keys(self, settings, store, f, n, previous):
        keys = []
        for frame, layers in self.ahead(settings, f, n, previous):
            for i in layers:
                keys += [key for _, key, _, _ in m.layer_tiles(settings.layers[i], store, frame)]
        return keys

    def bound_sequence(self, f, previous):
        """Frame lines that field f shows or prefetches, in the order of the cache bound.
        The first field after a reset prefetches lines of the other field bit, which fall
        between its own. Any other field takes lines 0 to 7 of the next field after its last
        line, as the tile row after the last."""
        bit = f & 1
        count = self.line_count(f) + 2
        if previous == 0:
            own = {m.frame_line(n, bit) for n in range(count)}
            return sorted(own | {m.frame_line(n + 8, 1 - bit) for n in range(count)}), []
        return [m.frame_line(n, bit) for n in range(max(count, previous))], [m.frame_line(n, 1 - bit) for n in range(8)]

    def check_bound(self, chip, f, previous):
        """At most four keys of one set over any two adjacent tile rows of the frame lines
        that field f shows or prefetches, counting all layers. Each layer's tile rows are
        numbered in the order of those lines, and a window of lines is checked wherever every
        layer spans at most two adjacent rows of it."""
        own, after = self.bound_sequence(f, previous)
        layers = [layer for layer in chip.active.layers if layer.enable and layer.count]
        steps = []
        for layer in layers:
            numbers, rank, row = [], -1, None
            for frame in own + after:
                current = m.layer_row(layer, frame)
                if current is not None and current >> 5 != row:
                    rank, row = rank + 1, current >> 5
                numbers.append(rank if current is not None else None)
            steps.append(numbers)
        keys = [{key for layer in layers for _, key, _, _ in m.layer_tiles(layer, chip.store, frame)}
                for frame in own + after]
        worst = [0] * self.sets
        reach = -1
        for first in range(len(keys)):
            last = first
            while last + 1 < len(keys) and all(
                    max(r for r in numbers[first:last + 2] if r is not None) -
                    min(r for r in numbers[first:last + 2] if r is not None) <= 1
                    for numbers in steps if any(r is not None for r in numbers[first:last + 2])):
                last += 1
            if last <= reach:
                continue
            reach = last
            window = set().union(*keys[first:last + 1])
            counts = [0] * self.sets
            for key in window:
                counts[m.cache_set(key, self.sets)] += 1
            if max(counts) > 4 and not self.beyond(f):
                raise PlanError(f"{self.name}: field {f} has {max(counts)} keys in one set over two adjacent "
                                f"tile rows ({sorted(window)})")
            self.crossed |= max(counts) > 4
            worst = max(worst, counts, key=max)
        return worst

    def full_sets(self, keys):
        """Sets that hold four of the keys."""
        counts = Counter(m.cache_set(key, self.sets) for key in keys)
        return sum(count >= 4 for count in counts.values())

    def touches_in_use(self, chip, words):
        address = words[1] & 0x1FF
        count = (len(words) - 2) // 4
        used = set()
        for layer in chip.active.layers + chip.shadow.layers:
            used |= set(layer.codes[:layer.count])
        for code in used:
            desc = m.unpack_descriptor(chip.store[code])
            span = {(desc["first"] + i) % 512 for i in range(desc["words"])}
            if span & set(range(address, address + count)):
                return True
        return False

    # files

    def write(self, folder=CASES):
        self.end()
        records = self.expected()

        # a case meant to cross the bound must really put a fifth key into some set
        if self.beyond_bound and not self.crossed:
            raise PlanError(f"{self.name}: meant to cross the cache bound, but every set keeps within four keys")
        # and one meant to fill the cache must show four keys of every set on an exact line
        if self.fills_cache and not any(self.full_sets(keys) == self.sets for keys in self.exact_keys):
            raise PlanError(f"{self.name}: meant to fill every way, but no exact line looks up four keys of every set")
        # lines that a check is built on must be judged exactly
        exact = {(r[0], r[1]) for r in records if r[0] != "palette" and r[2] == EXACT}
        if self.must_be_exact - exact:
            raise PlanError(f"{self.name}: lines not exact (field, line): {sorted(self.must_be_exact - exact)}")
        # end() put the run's time limit in front of the script
        for index, value in self.late_reads:
            self.script[index + 1] |= value(self) << 32
        header = f"// {self.name}: generated by model/gen_cases.py, do not edit\n"
        with open(os.path.join(folder, f"{self.name}_script.hex"), "w") as out:
            out.write(header)
            for word in self.script:
                out.write(f"{word:x}\n")
        words = []
        images = {}
        self.run_words = 0
        for record in records:
            if record[0] == "palette":
                words.append(0x1000_0000)
                words += [(y << 20) | (cb << 10) | cr for y, cb, cr in record[1]]
                continue
            f, n, mode, high, low, length = record
            begin_record = len(words)
            words += [(0x2 << 28) | (mode << 24) | (f << 12) | n, 0, 0, 0, 0, 0]
            for i, image in enumerate((high, low)):
                if image is None:
                    continue
                runs = run_length(*image)
                if runs not in images:
                    images[runs] = len(words)
                    words += [(count << 12) | (key << 4) | fill for count, key, fill in runs]
                    self.run_words += len(runs)
                words[begin_record + 2 + 2 * i] = len(runs)
                words[begin_record + 3 + 2 * i] = images[runs]
            words[begin_record + 1] = len(words) - begin_record
        words.append(0xF000_0000)
        with open(os.path.join(folder, f"{self.name}_lines.hex"), "w") as out:
            out.write(header)
            for word in words:
                out.write(f"{word:06x}\n" if word < 1 << 24 else f"{word:08x}\n")
        exact = sum(1 for r in records if r[0] != "palette" and r[2] == EXACT)
        relaxed = sum(1 for r in records if r[0] != "palette" and r[2] in (RELAXED, KEY0))
        blank = sum(1 for r in records if r[0] != "palette" and r[2] == BLANK)
        print(f"{self.name}: {len(self.script)} script words, {len(words)} line words, "
              f"{exact} exact, {relaxed} relaxed, {blank} blank lines, {self.end_time / 1e6:.3f} ms")


def run_length(keys, fills):
    runs = []
    for key, fill in zip(keys, fills):
        if runs and runs[-1][1] == key and runs[-1][2] == fill:
            runs[-1][0] += 1
        else:
            runs.append([1, key, fill])
    return tuple(tuple(r) for r in runs)


def lane_passes(layer, store, frame):
    """Cycles above one a group that a layer's lanes take on a line: each new glyph takes
    the lane whose last glyph ends first, and a lane with ink of k glyphs in a group
    passes over it k times."""
    ends = [-1, -1]
    spans = [[], []]
    for j in range(layer.count):
        desc = m.unpack_descriptor(store[layer.codes[j]])
        origin = layer.x_q[j] >> 2
        lo, hi = m.ink_range(desc, layer.size)
        first = max(0, origin + lo)
        last = min(m.ACTIVE_PIXELS - 1, origin + hi, origin + 255)
        if desc["words"] == 0 or first > last:
            continue
        lane = 0 if ends[0] <= ends[1] else 1
        spans[lane].append((first >> 2, last >> 2))
        ends[lane] = last
    extra = 0
    for group in range(m.GROUPS):
        passes = [sum(first <= group <= last for first, last in lane) for lane in spans]
        extra += max(1, *passes) - 1
    return extra


def composition_cycles(settings, store, frame):
    """(fewest, most) core cycles of a line with every tile cached. Each layer costs every
    group a cycle, and at most one more for each extra lane pass, plus the allowance for
    pipeline fill."""
    layers = [layer for layer in settings.layers if m.layer_row(layer, frame) is not None]
    if len(layers) not in RATE_ALLOWANCE:
        raise PlanError(f"no allowance for the composition time of {len(layers)} layers")
    passes = sum(lane_passes(layer, store, frame) for layer in layers)
    return m.GROUPS * len(layers), m.GROUPS * len(layers) + passes + RATE_ALLOWANCE[len(layers)]


# runs

PALETTE = [m.BLACK, (0x3AB, 0x0F4, 0x31C), (0x154, 0x30B, 0x0E3), (0x2C7, 0x238, 0x1A5), (0x0B8, 0x1C7, 0x25A),
           (0x3FF, 0x000, 0x3FF), (0x000, 0x3FF, 0x000), (0x200, 0x100, 0x080)]

# Most runs show two lines a field, frame lines 0 to 3, so their glyphs are a few
# pixels high. The workload and the render run show long fields.
SHORT = 2


def begin(plan, reset_ns=400.0):
    plan.reset(RST | HOST_RST | PIX_RST, reset_ns)
    plan.delay(100.0)
    plan.quiet(True)


def set_layer(plan, index, y_top, size, alpha, fill, entries, enable=True):
    if entries:
        plan.send(m.string_packet(index, 0, entries))
    plan.send(m.layer_packet(index, y_top, size, alpha, fill, enable, len(entries)))


def row_of(codes, x0, pitch, phase, count):
    return [(codes[j % len(codes)], 4 * (x0 + pitch * j) + phase) for j in range(count)]


def two_layer_content(plan, alpha=(255, 128), fill=(1, 2), y_top=(0, 0), shift=0, count=32):
    """Two keys only: a bar at phase 0, size 6, and a ring at phase 2, size 8."""
    set_layer(plan, 0, y_top[0], 6, alpha[0], fill[0], row_of([1], 8 + shift, 56, 0, count))
    set_layer(plan, 1, y_top[1], 8, alpha[1], fill[1], row_of([2], 12 + shift, 56, 2, count))


def start_two_layers(plan, reset_ns=400.0):
    begin(plan, reset_ns)
    load_two_layers(plan)


def load_two_layers(plan):
    plan.load_glyph(1, "bar")
    plan.load_glyph(2, "ring")
    plan.send(m.palette_packet(0, PALETTE[:3]))
    two_layer_content(plan)
    plan.send(m.control_packet(True))
    plan.send(m.commit_packet())


def workload(core_ns=CORE_NS, sets=8):
    plan = Plan("workload", [1, 17, 17, 17], core_ns, sets)
    begin(plan)

    # Four full-width layers at odd x, two glyphs each and 30 keys, at most four in a
    # set at 8 sets and two at 16, so that the 64-tile cache holds keys in every set.
    # Layer 0 is a kerned string: pairs whose ink overlaps. The glyphs are the cheap
    # ones to render, so that a flush is rendered again within about ten lines.
    names = ["wedge", "slash", "box", "bar", "left", "right", "cross", "wide"]
    phases = [1, 3, 1, 3]
    items = [(name, 48, phases[i // 2], (0, 1)) for i, name in enumerate(names)]
    picked = pick_codes(items, limit=32 // sets, sets=sets)
    codes = [tuple(picked[2 * i:2 * i + 2]) for i in range(4)]
    for code, name in zip(picked, names):
        plan.load_glyph(code, name)
    plan.send(m.palette_packet(0, PALETTE[:5]))
    alphas = [255, 200, 160, 230]
    kerned = [(codes[0][j % 2], 4 * (1 + 120 * (j // 2) + 30 * (j % 2)) + phases[0]) for j in range(32)]
    set_layer(plan, 0, 0, 48, alphas[0], 1, kerned)
    for i in range(1, 4):
        set_layer(plan, i, 0, 48, alphas[i], i + 1, row_of(codes[i], 1 + 14 * i, 60, phases[i], 32))
    plan.send(m.control_packet(True))
    plan.send(m.commit_packet())

    # every tile cached: composition time of a four-layer line, and a short line
    plan.short_line(2, 9, 1500)
    plan.at(2, 12, 1150)
    plan.read(16, 12, "blit_cycles", READ_PRINT_RANGE, 1920 | (3556 << 16))

    # cold line: a flush between two compositions, so that line 2 misses every tile
    plan.at(3, 1, 1300)
    plan.send(m.flush_packet())
    plan.at(3, 1, 1920)
    plan.mark("cold_line_start_ns")
    plan.at(3, 2, 1920)
    plan.mark("cold_line_end_ns")

    # busy line: hits on tile row 0 while the prefetched tile row 1 renders
    plan.at(3, 12, 1920)
    plan.mark("busy_line_start_ns")
    plan.at(3, 13, 1920)
    plan.mark("busy_line_end_ns")
    plan.at(4, 0, 500)

    # every other line of the cached field and the line after the short one, a few others
    plan.checked = lambda f, n: n % 2 == 0 or n in (9, 10) if f == 2 else n % 4 == 1
    return plan


# Length of the line before a starved one, in pixels, and the blanking after it in
# pixel clocks. On the RTL, blanking of 5 to 7 clocks leaves groups of the cut line
# at the head of the pixel FIFO when the next line starts, 8 and 9 leave the FIFO
# empty, and from 10 on the line is shown.
STARVED_LENGTH = 1000
STARVED_BLANKING = 6

BAD_PACKETS = [
    # unknown types, with payloads that would be packets if read as headers
    [0x0003, 0x5004, 0x0001, 0x03FF],
    [0xB002, 0x6000, 0x7000],
    [0xC000],
    [0xD001, 0x8000],
    [0xE004, 0x9001, 0x0005, 0xA001, 0x0001],
    [0xF005, 0x1000, 0x2000, 0x3000, 0x4000, 0x5000],
    # lengths that do not fit the type
    [0x1004, 100, 0x1111, 0x2222, 0x3333],
    [0x1000],
    [0x1001, 100],
    [0x1006, 100, 1, 2, 3, 4, 5],
    [0x2004, 1, 0xFFFF, 0xFFFF, 0xFFFF],
    [0x2006, 2, 0, 0, 0, 0, 0],
    [0x3003, 0, 0, 0],
    [0x3005, 1, 0, 0x0101, 0x0113, 0],
    [0x4001, 0],
    [0x4002, 0, 2],
    [0x4004, 1, 2, 100, 1],
    [0x5001, 1],
    [0x5002, 1, 0x3FF],
    [0x5005, 1, 0, 0, 0, 0],
    [0x6001, 0],
    [0x6003, 0x6000, 0x6000, 0x6000],
    [0x7001, 0],
    [0x7002, 0x7000, 0x7000],
    [0x8000],
    [0x8002, 0, 0],
    [0x9000],
    [0x9002, 5, 6],
    [0xA000],
    [0xA002, 1, 1],
    # range checks
    [0x1005, 1, 0, 0, 0, 0],
    [0x1005, 63, 0, 0, 0, 0],
    m.outline_packet(510, [0, 0, 0]),
    m.outline_packet(509, [0, 0, 0, 0]),
    m.string_packet(0, 30, [(2, 0), (2, 400), (2, 800)]),
    m.string_packet(1, 31, [(1, 0), (1, 400)]),
    m.palette_packet(14, [(0, 0, 0)] * 3),
    m.palette_packet(15, [(0, 0, 0)] * 2),
    m.layer_packet(0, 0, 6, 255, 5, True, 33),
    m.layer_packet(1, 0, 8, 255, 6, True, 63),
]


def packets(core_ns=CORE_NS, sets=8):
    plan = Plan("packets", [1] + [SHORT] * 6, core_ns, sets)
    start_two_layers(plan)

    # each bad packet raises status bit 0 on its own, and a good shadow write follows
    plan.at(2, 1, 0)
    plan.quiet(False)
    plan.check_irq(1, 0)
    goods = [m.palette_packet(1, [PALETTE[3]]), m.palette_packet(2, [PALETTE[4]]),
             m.layer_packet(0, 1, 6, 200, 2, True, 32), m.layer_packet(1, 0, 8, 255, 1, True, 30),
             m.string_packet(1, 0, row_of([2], 40, 56, 2, 4)), m.palette_packet(5, [PALETTE[5]])]
    for i, words in enumerate(BAD_PACKETS):
        plan.send(words)
        plan.wait_irq(1)
        if i == 3:
            plan.check_irq(0, 1)
            for select in (7, 28, 31):
                plan.check_irq(select, 0)
            plan.check_irq(1, 1)
        plan.send(m.status_clear_packet(1))
        plan.wait_irq(0)
        plan.send(goods[i % len(goods)])

    # a string packet cut by a host reset keeps the two entries it completed
    plan.drain()
    plan.send_cut(m.string_packet(0, 0, row_of([1], 20, 56, 0, 4)), 7)
    plan.drain()
    plan.delay(500.3)
    plan.reset(HOST_RST, MINIMUM_RESET_NS["host"])
    plan.check_irq(1, 0)
    plan.send(m.control_packet(True))
    plan.check_irq(1, 0)
    plan.check_irq(0, 0)
    plan.quiet(True)

    # the bad commits must not have applied anything at field 3
    plan.at(3, 2, 0)
    plan.send(m.commit_packet())

    # close-set glyphs from pixel 960 on, so that the groups left behind by a cut line carry ink
    plan.at(4, 0, 500)
    set_layer(plan, 0, 0, 6, 255, 1, row_of([1], STARVED_LENGTH - 40, 7, 0, 32))
    set_layer(plan, 1, 0, 8, 128, 2, row_of([2], STARVED_LENGTH - 36, 7, 2, 32))
    plan.send(m.commit_packet())

    # A field start in the middle of the last line of field 4 blanks the rest of
    # it, with no underrun and no line end, so line 0 of field 5 is whole.
    plan.field_edge(4, 1, 960)
    plan.at(5, 0, 200)
    plan.quiet(False)
    plan.check_irq(3, 0)
    plan.check_irq(4, 0)

    # Line 0 of field 5 is cut short and ends 6 pixel clocks before line 1, far
    # below the 64 that the interface asks for. Line 1 then finds no proper group
    # at the head of the pixel FIFO: underruns, status bit 3 and a blank line.
    plan.short_line(5, 0, STARVED_LENGTH, LINE_CLOCKS - STARVED_BLANKING - STARVED_LENGTH)
    plan.starve(5, 1)
    plan.at(6, 0, 200)
    plan.check_irq(4, 1)
    plan.check_irq(0, 1)
    plan.check_irq(3, 0)
    plan.send(m.status_clear_packet(8))
    plan.check_irq(4, 0)
    plan.check_irq(0, 0)
    plan.quiet(True)
    plan.at(6, 1, 2100)
    return plan


def commit(core_ns=CORE_NS, sets=8):
    plan = Plan("commit", [1] + [SHORT] * 7, core_ns, sets)
    start_two_layers(plan)

    # settings B in the shadow registers during field 2, with a disabled third layer
    plan.at(2, 1, 0)
    plan.send(m.palette_packet(1, [PALETTE[4], PALETTE[3]]))
    two_layer_content(plan, alpha=(150, 255), fill=(2, 1), y_top=(1, 0), shift=4)
    set_layer(plan, 2, 0, 6, 255, 3, row_of([1], 400, 40, 0, 8), enable=False)
    plan.drain()
    plan.at(2, 1, 1500)
    plan.quiet(False)
    plan.check_irq(5, 0)

    # commit in the last active line, and writes C right after it
    plan.at(2, 2, 200)
    plan.send(m.commit_packet())
    plan.wait_irq(1)
    plan.send(m.palette_packet(1, [PALETTE[5], PALETTE[6], PALETTE[7]]))
    two_layer_content(plan, alpha=(90, 60), fill=(3, 2), y_top=(0, 1), shift=8)
    plan.send(m.control_packet(False))
    plan.held(3)
    plan.flowing()
    plan.wait_irq(0)
    plan.check_irq(0, 0)
    plan.quiet(True)

    # C, with the output disabled, takes effect at field 5
    plan.at(4, 2, 0)
    plan.send(m.commit_packet())

    # a commit after the field start event waits for the next field
    plan.at(5, 0, 100)
    plan.send(m.control_packet(True))
    plan.send(m.palette_packet(3, [PALETTE[1]]))
    two_layer_content(plan, alpha=(255, 255), fill=(3, 1), y_top=(1, 1), shift=12)
    plan.send(m.commit_packet())

    # while the pixel domain is in reset a commit applies at once
    plan.at(6, 1, 0, after_ns=3.3)
    plan.assert_reset(PIX_RST)
    plan.delay(300.0)
    plan.quiet(False)
    plan.check_irq(6, 1)
    plan.check_irq(5, 0)
    plan.send(m.palette_packet(1, [PALETTE[7]]))
    two_layer_content(plan, alpha=(40, 230), fill=(1, 3), y_top=(0, 0), shift=16)
    plan.send(m.commit_packet())
    plan.wait_irq(0)
    plan.send(m.palette_packet(2, [PALETTE[6]]))
    plan.check_irq(5, 0)
    plan.at(6, 2, 0)
    plan.release_reset()
    plan.delay(500.0)
    plan.check_irq(6, 0)
    plan.check_irq(0, 0)
    plan.quiet(True)
    plan.at(8, 0, 500)
    return plan


def reload(core_ns=CORE_NS, sets=8):
    plan = Plan("reload", [1] + [SHORT] * 5, core_ns, sets)
    begin(plan)
    plan.load_glyph(1, "bar")
    plan.load_glyph(4, "left")
    plan.send(m.palette_packet(0, PALETTE[:3]))
    set_layer(plan, 0, 0, 6, 255, 1, row_of([4], 5, 40, 1, 32))
    set_layer(plan, 1, 1, 5, 200, 2, row_of([1], 21, 40, 3, 32))
    plan.send(m.control_packet(True))
    plan.send(m.commit_packet())

    # points, then the descriptor, of a code that is on screen
    plan.at(2, 1, 600)
    right = FONT["right"]
    address = plan.next_address
    plan.next_address += len(right[0])
    plan.send(m.outline_packet(address, list(right[0])))
    plan.send(m.descriptor_packet(4, m.descriptor(address, len(right[0]), right[1], right[2])))

    # the same code overwritten in place, while the first renders of a new size are in flight
    plan.at(3, 2, 0)
    set_layer(plan, 0, 0, 7, 255, 1, row_of([4], 5, 40, 1, 32))
    plan.send(m.commit_packet())
    plan.at(4, 0, 150)
    left = FONT["left"]
    plan.send(m.outline_packet(address, list(left[0])))
    plan.send(m.descriptor_packet(4, m.descriptor(address, len(left[0]), left[1], left[2])))
    plan.at(6, 0, 500)
    return plan


def sweep_offsets(count, span_ns):
    """Assertion points spread over a transfer, off every clock edge."""
    return [0.37 + span_ns * k / count for k in range(count)]


def resets(core_ns=CORE_NS, sets=8):
    plan = Plan("resets", [1] + [SHORT] * 6, core_ns, sets)
    begin(plan, MINIMUM_RESET_NS["host"])
    spare = 300

    # With test_mode high the reset pads act directly, so a host reset that starts
    # and ends inside the window must still drop the packet in progress and empty
    # the packet buffer: the next word is a header. The forced clock gates load
    # registers with values that the specification leaves open, so a core reset
    # follows before anything else is checked.
    plan.send_cut(m.outline_packet(spare, [0x0F0F0F0F0F0F0F0F] * 4), 7)
    plan.drain()
    plan.delay(100.0)
    plan.test_mode(True)
    plan.delay(50.3)
    plan.reset(HOST_RST, MINIMUM_RESET_NS["host"])
    plan.delay(50.0)
    plan.test_mode(False)
    plan.quiet(False)
    plan.send([0xB000])
    plan.wait_irq(1)
    plan.send(m.status_clear_packet(1))
    plan.wait_irq(0)
    plan.quiet(True)
    plan.reset(RST | HOST_RST | PIX_RST, MINIMUM_RESET_NS["core"])
    load_two_layers(plan)

    # host reset alone, in the middle of a long packet and of active video
    plan.at(2, 1, 500)
    plan.send_cut(m.outline_packet(spare, [0x0123456789ABCDEF] * 40), 161)
    plan.delay(1500.0)
    plan.reset(HOST_RST, MINIMUM_RESET_NS["host"])
    plan.quiet(False)
    plan.check_irq(1, 0)

    # host reset swept over one word's transfer, each followed by a parser check
    for offset in sweep_offsets(31, 80.0):
        plan.send_cut(m.outline_packet(spare, [0x0F0F0F0F0F0F0F0F] * 4), 9)
        plan.drain()
        plan.delay(offset)
        plan.reset(HOST_RST, MINIMUM_RESET_NS["host"])
        plan.check_irq(1, 0)
        plan.send([0xB000])
        plan.wait_irq(1)
        plan.send(m.status_clear_packet(1))
        plan.wait_irq(0)
    plan.check_irq(0, 0)
    plan.quiet(True)

    # every reset together at the minimum length, then the core reset alone swept over a word
    plan.at(3, 2, 100, after_ns=4.1)
    plan.reset(RST | HOST_RST | PIX_RST, MINIMUM_RESET_NS["core"])
    plan.check_irq(0, 0)
    plan.quiet(False)
    for offset in sweep_offsets(12, 80.0):
        plan.send_cut(m.outline_packet(spare, [0x00FF00FF00FF00FF] * 4), 9)
        plan.drain()
        plan.delay(offset)
        plan.reset(RST, MINIMUM_RESET_NS["core"])
        plan.check_irq(1, 0)
        plan.send([0xC000])
        plan.wait_irq(1)
        plan.check_irq(0, 1)
    plan.reset(RST, MINIMUM_RESET_NS["core"])
    plan.check_irq(0, 0)
    plan.quiet(True)
    plan.next_address = 64
    load_two_layers(plan)

    # a pixel reset in vertical blanking blanks the whole field, then the pixel reset
    # swept over a group transfer, eight times a line; the field after is checked
    plan.at(5, 0, 900, after_ns=1.9)
    plan.reset(PIX_RST, MINIMUM_RESET_NS["pixel"])
    offsets = sweep_offsets(16, 60.0)
    for line in range(SHORT):
        for h in range(150, 1920, 225):
            plan.at(5, line + 1, h, after_ns=offsets.pop(0))
            plan.reset(PIX_RST, MINIMUM_RESET_NS["pixel"])
    plan.quiet(False)
    plan.check_irq(6, 0)
    plan.check_irq(0, 0)
    plan.quiet(True)
    plan.at(7, 0, 500)
    return plan


def dr1(core_ns=CORE_NS, sets=8):
    plan = Plan("dr1", [1] + [SHORT] * 5, core_ns, sets)
    begin(plan)
    phase = 1

    # At 16 sets one size, phase and tile position give a set only four codes, so
    # layer 1 draws at size 6 there and its keys differ from layer 0's by size too.
    sizes = (5, 5) if sets == 8 else (5, 6)
    numbers = [0, 3, 5, 6] if sets == 8 else [1, 6, 10, 13]

    def codes_in(number, size):
        return [code for code in range(1, 64) if m.cache_set((code, size, phase, 0, 0), sets) == number]

    # five codes a set, one glyph shape each, in four sets: the kept key at the size of
    # the layer that keeps it, and four new keys at the other layer's size
    shapes = ["left", "right", "slash", "bar", "wedge"]
    address = {}
    for name in shapes:
        address[name] = plan.next_address
        plan.next_address += len(FONT[name][0])
        plan.send(m.outline_packet(address[name], list(FONT[name][0])))
    codes = {}
    used = set()
    for i, number in enumerate(numbers):
        kept_size, new_size = sizes[i % 2], sizes[1 - i % 2]
        kept = next(code for code in codes_in(number, kept_size) if code not in used)
        new = [code for code in codes_in(number, new_size) if code != kept and code not in used][:4]
        if len(new) < 4:
            raise PlanError(f"{plan.name}: set {number} has too few free codes at size {new_size}")
        for k, (code, name) in enumerate(zip([kept] + new, shapes)):
            words, ink_min, ink_max = FONT[name]
            plan.send(m.descriptor_packet(code, m.descriptor(address[name], len(words), ink_min, ink_max)))
            codes[number, k] = code
            used.add(code)
    plan.send(m.palette_packet(0, PALETTE[:3]))
    plan.send(m.control_packet(True))

    # Pairs of one set stand at one x on layers 0 and 1. Layer 0 keeps its key in
    # two sets and layer 1 in the other two, while the other layer takes a new key
    # of the set each field: first a miss beside a miss, then a miss beside a hit,
    # and at field 4 a fifth key, which must evict the way unused longest.
    def content(epoch):
        first, second = [], []
        for i, number in enumerate(numbers):
            for copy in range(4):
                x = 4 * (40 + 450 * i + 60 * copy) + phase
                kept, changed = codes[number, 0], codes[number, epoch + 1]
                pair = (kept, changed) if i % 2 == 0 else (changed, kept)
                first.append((pair[0], x))
                second.append((pair[1], x))
        set_layer(plan, 0, 0, sizes[0], 255, 1, first)
        set_layer(plan, 1, 0, sizes[1], 200, 2, second)
        plan.send(m.commit_packet())

    content(0)
    for epoch in range(1, 4):
        plan.at(epoch, 2, 0)
        content(epoch)
    plan.at(6, 0, 500)
    return plan


def cache_bound(core_ns=CORE_NS, sets=8):
    plan = Plan("cache_bound", [1] + [SHORT] * 7, core_ns, sets)
    bound_checks(plan, sets)
    plan.at(8, 0, 500)
    plan.force([5, 6], RELAXED)
    return plan


def bound_checks(plan, sets):
    """Fields 0 to 7: four keys in each of four sets, then a fifth, and the status cleared
    with every layer off in field 7."""
    begin(plan)
    names = ["box", "left", "right", "slash", "wedge", "bar", "wide", "vee"]
    address = {}
    for name in names:
        address[name] = plan.next_address
        plan.next_address += len(FONT[name][0])
        plan.send(m.outline_packet(address[name], list(FONT[name][0])))
    plan.send(m.palette_packet(0, PALETTE[:5]))
    plan.send(m.control_packet(True))

    # Five keys of one set for each layer, at size 6. At 8 sets they are five codes at
    # phase i on layer i. At 16 sets one phase gives a set only four codes, so the
    # fifth key is another code at phase i + 2.
    numbers = [1, 2, 4, 7] if sets == 8 else [1, 6, 11, 12]
    keys = []
    used = set()
    for i, number in enumerate(numbers):
        phases = [i] * 5 if sets == 8 else [i] * 4 + [(i + 2) % 4]
        row = []
        for phase in phases:
            code = next((c for c in range(1, 64)
                         if c not in used and m.cache_set((c, 6, phase, 0, 0), sets) == number), None)
            if code is None:
                raise PlanError(f"{plan.name}: set {number} has no free code at phase {phase}")
            row.append((code, phase))
            used.add(code)
        keys.append(row)
        for k, (code, _) in enumerate(row):
            name = names[(k + 2 * i) % len(names)]
            words, ink_min, ink_max = FONT[name]
            plan.send(m.descriptor_packet(code, m.descriptor(address[name], len(words), ink_min, ink_max)))

    def layers(pick, count=32, beyond_screen=0):
        for i in range(4):
            entries = []
            for j in range(count):
                code, phase = pick(keys[i], j)
                entries.append((code, 4 * (5 + 60 * j + 15 * i) + phase))
            entries += [(keys[i][4][0], 4 * (1925 + 10 * j) + keys[i][4][1]) for j in range(beyond_screen)]
            set_layer(plan, i, 0, 6, 255 - 40 * i, i + 1, entries)
        plan.send(m.commit_packet())

    # Inside the bound: four keys in each of four sets, every set full. The fifth
    # distinct key of each set stands right of the screen, where no tile of it may be
    # looked up, or it would find no way.
    layers(lambda row, j: row[j % 4], count=30, beyond_screen=2)
    plan.at(4, 2, 0)
    plan.quiet(False)
    plan.check_irq(2, 0)
    plan.read(8, 8, "failed_allocations", READ_EQUAL, 0)
    plan.check_irq(0, 0)

    # Beyond it: each layer looks up its four cached keys first, then a fifth key of
    # the set 28 times. No way is left for it and the render queue is empty, so each
    # of those lookups is a failed allocation, and the counter stops at 255 within
    # three composed lines.
    plan.at(4, 2, 1000)
    plan.beyond_bound = True
    layers(lambda row, j: row[min(j, 4)])
    plan.at(5, 2, 0)
    plan.check_irq(2, 1)
    plan.check_irq(0, 1)
    plan.read(8, 8, "failed_allocations", READ_EQUAL, 255)
    plan.at(6, 1, 0)
    plan.read(8, 8, "failed_allocations", READ_EQUAL, 255)

    # clear with every layer off
    for i in range(4):
        plan.send(m.layer_packet(i, 0, 8, 255, 1, False, 0))
    plan.send(m.commit_packet())
    plan.at(7, 1, 0)
    plan.send(m.status_clear_packet(2, counter=True))
    plan.check_irq(2, 0)
    plan.read(8, 8, "failed_allocations", READ_EQUAL, 0)
    plan.check_irq(0, 0)
    plan.quiet(True)


# The field wrap needs fields long enough to show three tile rows of a glyph at y_top 0,
# so line 32 (frame line 64 or 65) starts tile row 2. Layer 0 turns to the next field on
# line 33, and by the model's count the eight tiles of row 0 that row 2 evicted are
# rendered again before line 0 only in fields of 40 lines or more.
WRAP_LINES = 40

# Codes and phases of the wrap picture, one glyph every 200 pixels from pixel 40. Entries 1
# and 2 put their tile row 0 into set 0, entries 3 and 4 their row 1, and entries 5 and 6
# their row 2. Entries 7 and 8 fill sets 1 to 3 the same way, so each of sets 0 to 3
# (0, 1, 8 and 9 at 16 sets) takes two keys of every tile row.
WRAP_GLYPHS = {8: [(6, 3), (24, 0), (25, 3), (7, 0), (28, 3), (16, 0), (3, 3), (15, 0)],
               16: [(6, 0), (2, 1), (14, 0), (10, 1), (7, 0), (3, 1), (15, 0), (11, 1)]}

# Code and x_q of the one glyph of layer 1, which enters on the wrap field's last line.
# Its key lies in set 6 at 8 sets and in set 12 at 16.
WRAP_LATE = (57, 4 * 960 + 1)

# Cycles for pipeline fill above 480 a layer. For four layers the specification allows 96
# (2,016 against 1,920), bank waits included. One layer has its pipeline fill but few bank
# waits, and is given 40.
RATE_ALLOWANCE = {1: 40, 4: 96}

# Code of the narrow glyph. Its key falls into set 4 (set 2 at 16 sets), which the wrap
# picture leaves empty. Code 32 would fall into a set whose ways hold wrap keys of equal
# age, and the model could not tell which of them it takes.
NARROW_CODE = 17

# Code of the blank string entries. No other picture of cache_wrap describes it at either size.
BLANK_CODE = 40


def cache_wrap(core_ns=CORE_NS, sets=8):
    """cache_bound, then the composition rate of one layer and of four layers of
    overlapping pairs, glyphs three tile rows high across the field wrap beside a layer
    that enters on the last line, the composition rate of narrow glyphs side by side,
    without and with blank entries between them, and that of strings whose entries after
    the first have ink past the screen or no words."""
    plan = Plan("cache_wrap", [1] + [SHORT] * 9 + [WRAP_LINES] * 2 + [SHORT] * 4 + [8] * 2, core_ns, sets)
    bound_checks(plan, sets)
    plan.force([5, 6], RELAXED)
    composition_rate(plan, 7)
    field_wrap(plan, 10)
    narrow_rate(plan, 12)
    blank_rate(plan, 13)
    offscreen_rate(plan, 15)
    return plan


def composition_rate(plan, f):
    """One layer applied at field f + 1 and timed in field f + 2, then four layers of
    overlapping pairs applied at field f + 3 and timed there once cached."""
    # After the fifth keys the model no longer knows which ways hold what, so the cache is
    # flushed and the content is within the bound again.
    plan.at(f, 2, 0)
    plan.send(m.flush_packet())
    plan.bound_from = f + 1
    address = load_outlines(plan, ["slab", "full", "narrow"])
    describe(plan, 30, "slab", address)
    describe(plan, 33, "full", address)
    describe(plan, NARROW_CODE, "narrow", address)

    # one layer of 32 glyphs 58 pixels wide, at a pitch of 60
    set_layer(plan, 0, 0, 64, 255, 1, [(30, 4 * (1 + 60 * j)) for j in range(32)])
    plan.send(m.commit_packet())

    # Four layers of glyphs 49 pixels wide at a pitch of 25, so that every pixel lies under
    # two glyphs of a layer, and where one glyph ends two pixels before the next but one
    # starts, some groups hold three.
    plan.at(f + 1, 1, 0)
    for index in range(4):
        set_layer(plan, index, 0, 48, 255 - 40 * index, index + 1, [(33, 4 * (1 + index + 25 * j)) for j in range(32)])
    plan.read_rate(f + 2, 2, "one_layer_cycles")
    plan.send(m.commit_packet())
    plan.read_rate(f + 3, 6, "overlap_cycles")


def field_wrap(plan, f):
    """Glyphs three tile rows high in fields of WRAP_LINES lines, applied at field f + 1,
    and a layer that enters on the field's last line. Field f + 1 is the first whose line
    count before it is WRAP_LINES. From its line 8 on, every line and those of field f + 2
    must be exact, with no failed allocation."""
    glyphs = WRAP_GLYPHS[plan.sets]
    rows = Counter()
    for code, phase in glyphs:
        for key in tile_keys(code, "post", 96, phase, range(3)):
            rows[m.cache_set(key, plan.sets), key[3]] += 1
    if not any(all(rows[number, row] == 2 for row in range(3)) for number in range(plan.sets)):
        raise PlanError(f"{plan.name}: no set holds two keys of each of the three tile rows")

    address = load_outlines(plan, ["post"])
    for code, _ in glyphs + [WRAP_LATE]:
        describe(plan, code, "post", address)
    set_layer(plan, 0, 0, 96, 255, 4, [(code, 4 * (40 + 200 * i) + phase) for i, (code, phase) in enumerate(glyphs)])

    # Layer 1 prefetches the last line until it gets there, while layer 0 turns to the
    # next field on line 33. Were layer 0 held with it, it would turn only on the two
    # lines after the last, and line 1 of field f + 2 would miss glyphs.
    set_layer(plan, 1, 2 * (WRAP_LINES - 1), 32, 200, 3, [WRAP_LATE])
    for index in range(2, 4):
        plan.send(m.layer_packet(index, 0, 8, 255, 1, False, 0))
    plan.send(m.commit_packet())
    plan.must_be_exact |= {(f + 1, n) for n in range(8, WRAP_LINES)} | {(f + 2, n) for n in range(SHORT)}

    plan.at(f + 2, 2, 0)
    plan.check_irq(2, 0)
    plan.read(8, 8, "failed_allocations", READ_EQUAL, 0)
    plan.check_irq(0, 0)


def narrow_rate(plan, f):
    """Four layers of narrow glyphs side by side, written in field f once its lines are
    composed and applied at field f + 1. blank_rate times them on line 2 there."""
    # Each glyph's ink is pixels 5 to 8 of the glyph at size 32, so it straddles two groups
    # and the next glyph starts in the group where it ends. No two glyphs share a pixel.
    for index in range(4):
        entries = [(NARROW_CODE, 4 * (37 + 160 * index + 4 * j)) for j in range(32)]
        set_layer(plan, index, 0, 32, 200, index + 1, entries)
    plan.send(m.commit_packet())


def blank_rate(plan, f):
    """Line 2 of field f, which shows the narrow glyphs of narrow_rate, is timed. Then the
    first 16 of those glyphs, each but the first after an entry of a code whose descriptor
    has no words, are applied at field f + 1 and timed on line 2 there. The chip must skip
    the blank entries and look up none of their tiles."""
    # The strings take about 7 us of the host port, more than field f has left after the
    # read, so they go into the shadow settings as soon as the commit of the narrow glyphs
    # has been applied.
    for index in range(4):
        entries = []
        for j in range(16):
            x = 37 + 160 * index + 4 * j
            if j:
                entries.append((BLANK_CODE, 4 * x))
            entries.append((NARROW_CODE, 4 * x))
        set_layer(plan, index, 0, 32, 200, index + 1, entries)
    plan.read_rate(f, 2, "narrow_cycles")

    # The descriptor is written after the read, because the model leaves every line
    # composed during a descriptor write unchecked.
    plan.send(m.descriptor_packet(BLANK_CODE, m.descriptor(0, 0, 0, 0)))
    plan.send(m.commit_packet())
    plan.read_rate(f + 1, 2, "blank_cycles")
    plan.at(f + 2, 0, 500)


# The interface's least horizontal blanking, in pixel clocks
TIGHT_BLANKING = 64

# Codes of the box and of the sliver of offscreen_rate. The box's key falls into set 5 (set
# 6 at 16 sets), which no key takes after composition_rate's flush, and the sliver is
# never looked up.
OFFSCREEN_CODES = (32, 37)


def offscreen_strings(index, follower):
    """Layer index of offscreen_rate: the box, then 31 entries of code follower left of x
    1920. The sliver's ink is pixels 62 and 63 of the glyph at size 64, so its entry k + 1
    has ink on pixels 1920 + 2k and 1921 + 2k only."""
    box = OFFSCREEN_CODES[0]
    return [(box, 4 * (37 + 160 * index))] + [(follower, 4 * (1858 + 2 * k)) for k in range(31)]


def offscreen_rate(plan, f):
    """Four layers of one narrow box, each followed by 31 entries whose ink lies past the
    screen, written in field f and applied at field f + 1. Fields f + 1 and f + 2 have eight
    lines with the interface's least blanking. Line 2 of field f + 1 is timed, then the same
    strings with blank entries in place of the slivers are applied at field f + 2 and timed
    on line 2 there. The chip must skip both kinds of entry and look up none of their tiles."""
    box, sliver = OFFSCREEN_CODES
    for field in (f + 1, f + 2):
        plan.tight_lines(field, TIGHT_BLANKING)

    # Line 1 of field f is composed by the end of line 0, so the descriptor writes after
    # it leave every shown line of the field checked.
    plan.at(f, 2, 0)
    address = load_outlines(plan, ["narrow", "sliver"])
    describe(plan, box, "narrow", address)
    describe(plan, sliver, "sliver", address)
    for index in range(4):
        set_layer(plan, index, 0, 64, 200, index + 1, offscreen_strings(index, sliver))
    plan.send(m.commit_packet())
    plan.read_rate(f + 1, 2, "offscreen_cycles")

    # blank_rate has given BLANK_CODE a descriptor with no words
    for index in range(4):
        set_layer(plan, index, 0, 64, 200, index + 1, offscreen_strings(index, BLANK_CODE))
    plan.send(m.commit_packet())
    plan.read_rate(f + 2, 2, "skipped_cycles")

    # line 3 ends at pixel clock 1272 of slot 4
    plan.at(f + 2, 4, 1400)


def load_wrapped(plan, code, name):
    """A glyph whose last outline word is word 0, the descriptor of code 0, read after
    word 511. Code 0 is never drawn, and its descriptor bits that a descriptor leaves
    reserved (control point x above 1023 or y above 0) must stay 0."""
    words, ink_min, ink_max = FONT[name]
    first = 512 - (len(words) - 1)
    if words[-1] >> 42:
        raise PlanError(f"{plan.name}: last word of {name} does not fit a descriptor")
    plan.send(m.outline_packet(first, list(words[:-1])))
    plan.send(m.descriptor_packet(0, words[-1]))
    plan.send(m.descriptor_packet(code, m.descriptor(first, len(words), ink_min, ink_max)))


def render(core_ns=CORE_NS, sets=8):
    plan = Plan("render", [1, 8, 18], core_ns, sets)
    begin(plan)

    # The first field after a reset prefetches as if the field before had no lines, so
    # the large glyphs' second tile rows count too.
    items = [("ring", 255, 2, (0, 1)), ("dot", 100, 1, (0, 1)),
             ("cross", 31, 0, (0,)), ("frame", 31, 1, (0,)), ("slash", 31, 2, (0,)), ("vee", 31, 3, (0,)),
             ("aye", 5, 0, (0,)), ("star", 5, 1, (0,)), ("empty", 5, 2, (0,)), ("wedge", 5, 3, (0,)),
             ("dash", 100, 1, (0, 1)), ("arch", 31, 0, (0,))]
    codes = pick_codes(items, sets=sets)
    for code, (name, _, _, _) in zip(codes[:-1], items[:-1]):
        plan.load_glyph(code, name)
    load_wrapped(plan, codes[-1], "arch")
    plan.send(m.palette_packet(0, PALETTE))
    plan.send(m.palette_packet(9, [(100 + 60 * i, 900 - 70 * i, 64 + 80 * i) for i in range(7)]))
    ring, dot, cross, frame, slash, vee, aye, star, empty, wedge, dash, arch = codes
    set_layer(plan, 0, 0, 255, 255, 9, [(ring, 4 * 0 + 2), (ring, 4 * 1500 + 2)])

    # At pixel 480 the cross on lane 0 ends and the frame behind it on the same lane
    # starts, while the vee on lane 1 spans both: the group takes a second pass.
    set_layer(plan, 1, 1, 31, 230, 11, [(cross, 4 * 120), (frame, 4 * 150 + 1), (slash, 4 * 172 + 2),
                                        (vee, 4 * 195 + 3), (cross, 4 * 451), (vee, 4 * 468 + 3),
                                        (frame, 4 * 479 + 1), (cross, 4 * 700), (vee, 4 * 1301 + 3),
                                        (arch, 4 * 1500)])
    # Dots (ink on pixels 37 to 63) and dashes (68 to 93) come in pairs, so that each
    # entry that the walker reads ahead has one of the other kind two places before and
    # after it. The dash is six rows high because a taller one renders too late for
    # line 6 of field 2 to be exact.
    dots_and_dashes = [(dot, 200), (dot, 260), (dash, 320), (dash, 380), (dot, 440), (dot, 500),
                       (dash, 560), (dash, 620), (dot, 1880)]
    set_layer(plan, 2, 3, 100, 180, 10, [(code, 4 * x + 1) for code, x in dots_and_dashes])
    tiny = [(aye, 0), (star, 1), (empty, 2), (wedge, 3)]
    set_layer(plan, 3, 20, 5, 255, 12, [(tiny[j % 4][0], 4 * (7 * j) + tiny[j % 4][1]) for j in range(31)]
              + [(wedge, 7679)])
    plan.send(m.control_packet(True))
    plan.send(m.commit_packet())

    # Host writes to unused outline words hold up descriptor reads while line 3 is
    # composed, most of all while the four walkers start it.
    plan.at(2, 2, 1850)
    for _ in range(2):
        plan.send(m.outline_packet(300, [0x0123456789ABCDEF] * 112))

    # A line of 100 pixels leaves the blitter too little time for the next one, which
    # is handed over unfinished: status bit 2, and key 0 where no group was written.
    plan.short_line(2, 15, 100)
    plan.cut_short.add((2, 16))
    plan.at(2, 15, 0)
    plan.quiet(False)
    plan.at(2, 17, 0)
    plan.check_irq(3, 1)
    plan.send(m.status_clear_packet(4))
    plan.check_irq(3, 0)
    plan.check_irq(0, 0)
    plan.quiet(True)
    plan.at(3, 0, 500)
    return plan


def underrun(core_ns=CORE_NS, sets=8):
    plan = Plan("underrun", [1, SHORT, 4, SHORT], core_ns, sets)
    start_two_layers(plan)
    set_layer(plan, 0, 0, 6, 255, 1, row_of([1], STARVED_LENGTH - 40, 7, 0, 32))
    set_layer(plan, 1, 0, 8, 128, 2, [(2, 4 * 4 + 2)] + row_of([2], STARVED_LENGTH - 36, 7, 2, 31))
    plan.send(m.commit_packet())

    # The starved line 1 drops the rest of its own groups, so lines 2 and 3, after
    # legal blanking, start with their own group 0 and are shown whole. A glyph at
    # pixel 4 differs between the lines.
    plan.short_line(2, 0, STARVED_LENGTH, LINE_CLOCKS - STARVED_BLANKING - STARVED_LENGTH)
    plan.starve(2, 1)

    # status bit 3 still clear near the end of the cut line
    plan.at(2, 1, 2000)
    plan.check_irq(4, 0)
    plan.check_irq(0, 0)

    # The starved line sets status bit 3 and irq. They are cleared before line 2,
    # so that irq with select 0 shows any underrun of a later line.
    plan.at(2, 2, 0)
    plan.quiet(False)
    plan.at(2, 2, 1924)
    plan.check_irq(4, 1)
    plan.check_irq(0, 1)
    plan.check_irq(3, 0)
    plan.send(m.status_clear_packet(8))
    plan.check_irq(4, 0)
    plan.check_irq(0, 0)
    plan.quiet(True)
    plan.at(2, 3, 0)
    plan.at(4, 0, 500)
    return plan


# The broken-reference runs have ink on frame lines 0 to 15, different on every line.
# A vid_fld edge moved to LATE_EDGE_LEAD pixel clocks before line 0 starves line 0.
# Line 0 of DR12_LENGTH pixels then ends just after the blitter hands it over, before
# its group 0 is pushed. On the RTL at 8.333 ns only lengths of 607 to 610 do that: a
# shorter line 0 ends while it is still composed, and a longer one lets group 0
# through. Line 0 of DR12_SHORT_LENGTH pixels ends about 170 core cycles before its
# composition of 989 cycles would be done.
LATE_EDGE_LEAD = 6
DR12_LENGTH = 609
DR12_SHORT_LENGTH = 500
GLITCH_PIXEL = 100

# The two line ends of dr12 reach the core 993 and 816 core cycles after the field
# start, so at another core period the lengths change to keep those counts. At
# 7.407 ns they are 541 and 444, and on the RTL only 540 to 542 give the stand-in.
DR12_LINE_END_CYCLES = 993
DR12_SHORT_LINE_END_CYCLES = 816

# Line 0 of an extra field 6, by grade in MHz, as (vid_fld lead, length), whose line
# end reaches the core in the very cycle in which line 0's last group is written. A
# pixel clock is 1.82 core cycles at 7.407 ns, and with the lead of 6 no length in
# field 6 meets that cycle (538 ends one cycle before it and 539 one after), so its
# edge comes a pixel clock earlier. dr12 at 8.333 ns keeps its six fields.
DR12_LAST_WRITE = {135: (7, 538)}


def dr12_lengths(core_ns):
    shift = (core_ns - CORE_NS) / PIX_NS
    return (DR12_LENGTH + round(DR12_LINE_END_CYCLES * shift),
            DR12_SHORT_LENGTH + round(DR12_SHORT_LINE_END_CYCLES * shift))


def broken_reference_content(plan):
    begin(plan)
    plan.load_glyph(1, "ring")
    plan.load_glyph(2, "slash")
    plan.send(m.palette_packet(0, PALETTE[:3]))
    set_layer(plan, 0, 0, 16, 255, 1, row_of([1], 8, 28, 0, 32))
    set_layer(plan, 1, 0, 16, 200, 2, row_of([2], 1000, 28, 2, 32))
    plan.send(m.control_packet(True))
    plan.send(m.commit_packet())


def status_clear_before(plan, f, slot, h=1930):
    plan.at(f, slot, h)
    plan.check_irq(4, 0)
    plan.check_irq(3, 0)
    plan.check_irq(0, 0)


def status_after(plan, f, slot, h, unfinished):
    """Underrun and irq set, bit 2 as given, then both cleared so that irq stays low to the end."""
    plan.at(f, slot, h)
    plan.check_irq(4, 1)
    plan.check_irq(3, int(unfinished))
    plan.check_irq(0, 1)
    plan.send(m.status_clear_packet(12))
    plan.check_irq(4, 0)
    plan.check_irq(3, 0)
    plan.check_irq(0, 0)
    plan.quiet(True)


def dr11(core_ns=CORE_NS, sets=8):
    plan = Plan("dr11", [1, SHORT, 4, SHORT, 4, SHORT], core_ns, sets)
    broken_reference_content(plan)

    # A one-clock glitch of vid_de ends line 1 at the cut and makes lines 2 and 3,
    # both starved. Line 2 is handed over a few core cycles before line 3, so its
    # stream is cut before its group 0 reaches the pixel FIFO.
    plan.split_line(2, 1, GLITCH_PIXEL, 1)
    plan.starve(2, 2)
    plan.starve(2, 3)
    status_clear_before(plan, 2, 1)
    plan.quiet(False)
    status_after(plan, 2, 3, 200, unfinished=True)

    # Three one-clock pulses start four starved lines within one round trip to the
    # core, one more than owed_first can count. The lines after the glitch show
    # groups of the line before them until the next field start, so they are not
    # judged, and the status is read and cleared only after that field start.
    plan.split_line(4, 1, GLITCH_PIXEL, 3)
    for n in range(2, 6):
        plan.starve(4, n)
    plan.checked = lambda f, n: f != 4 or n < 6
    status_clear_before(plan, 4, 1)
    plan.quiet(False)
    status_after(plan, 5, 0, 1000, unfinished=True)
    plan.at(6, 0, 500)
    return plan


def dr12(core_ns=CORE_NS, sets=8):
    last_write = DR12_LAST_WRITE.get(round(1000 / core_ns))
    field_lines = [1, SHORT, 4, SHORT, 4, SHORT]
    if last_write:
        field_lines += [4, SHORT]
    plan = Plan("dr12", field_lines, core_ns, sets)
    broken_reference_content(plan)
    length, short_length = dr12_lengths(core_ns)

    # Line 0 starts right after a late field start and starves. It is handed over
    # a few core cycles before it ends, and the line end hands over line 1 before
    # any group of it is written. Both bits are cleared before line 1, which must
    # not starve.
    plan.late_field_start(2, LINE_CLOCKS - LATE_EDGE_LEAD)
    plan.short_line(2, 0, length)
    plan.starve(2, 0)
    plan.nothing_written(2, 1)
    status_clear_before(plan, 2, 0, 1000)
    plan.quiet(False)
    status_after(plan, 2, 1, 1000, unfinished=True)

    # A shorter line 0 ends while it is still being composed
    plan.late_field_start(4, LINE_CLOCKS - LATE_EDGE_LEAD)
    plan.short_line(4, 0, short_length)
    plan.line0_unfinished(4)
    status_clear_before(plan, 4, 0, 1000)
    plan.quiet(False)
    status_after(plan, 4, 1, 1000, unfinished=True)

    # Line 0 ends in the cycle of its last group write. The blitter hands it over
    # whole and then line 1 with nothing written, as for an unfinished line 0, and
    # status bit 2 must be set here too.
    if last_write:
        lead, last_write_length = last_write
        plan.late_field_start(6, LINE_CLOCKS - lead)
        plan.short_line(6, 0, last_write_length)
        plan.line0_unfinished(6)
        status_clear_before(plan, 6, 0, 1000)
        plan.quiet(False)
        status_after(plan, 6, 1, 1000, unfinished=True)

    plan.at(len(field_lines), 0, 500)
    return plan


def dr13(core_ns=CORE_NS, sets=8):
    plan = Plan("dr13", [1, SHORT, 4, SHORT], core_ns, sets)
    broken_reference_content(plan)

    # Only line 0 starves: it is handed over long before it ends, and line 1 is
    # composed in time.
    plan.late_field_start(2, LINE_CLOCKS - LATE_EDGE_LEAD)
    plan.starve(2, 0)
    status_clear_before(plan, 2, 0, 1000)
    plan.quiet(False)
    status_after(plan, 2, 1, 1930, unfinished=False)
    plan.at(4, 0, 500)
    return plan


def load_outlines(plan, names):
    """Each outline once, from the next free address. Returns the address of each."""
    address = {}
    for name in dict.fromkeys(names):
        words = FONT[name][0]
        address[name] = plan.next_address
        plan.next_address += len(words)
        plan.send(m.outline_packet(address[name], list(words)))
    return address


def describe(plan, code, name, address):
    words, ink_min, ink_max = FONT[name]
    plan.send(m.descriptor_packet(code, m.descriptor(address[name], len(words), ink_min, ink_max)))


def overflowing_sets(plan):
    """Sets into which more than four distinct keys of the run's lookups fall."""
    keys = set()
    for _, current, ahead, _, _ in plan.lookups:
        keys |= set(current) | set(ahead)
    counts = Counter(m.cache_set(key, plan.sets) for key in keys)
    return {number for number, count in counts.items() if count > 4}


def failures_at_least(plan):
    """Failed allocations that the shown lines must give once every other tile is
    rendered. A line that looks up k > 4 distinct keys of one set can give a way to
    at most four of them, so at least k - 4 lookups find none. The counter stops at 255."""
    over = overflowing_sets(plan)
    total = 0
    for _, current, _, shown, uncertain in plan.lookups:
        if not shown or any(m.cache_set(key, plan.sets) not in over for key in uncertain):
            continue
        counts = Counter(m.cache_set(key, plan.sets) for key in set(current))
        total += sum(count - 4 for count in counts.values() if count > 4)
    return min(total, 255)


def failures_at_most(plan):
    """Failed allocations that the lines can give: every lookup of a key of an
    overflowing set on every line composed, prefetches included."""
    over = overflowing_sets(plan)
    return sum(sum(m.cache_set(key, plan.sets) in over for key in current + ahead)
               for _, current, ahead, _, _ in plan.lookups)


def show_caption(plan, lines, size, beyond):
    """A caption of one layer a part, all from frame line 0. Within the bound it is
    shown to the end, irq stays low throughout and the counter reads 0. Beyond it the
    caption is taken down two fields before the plan's last, status bit 1 is set and
    the counter lies between the failures that the lines must give and those they can
    give."""
    plan.send(m.palette_packet(0, PALETTE[:5]))
    plan.send(m.control_packet(True))
    for index, entries in enumerate(lines):
        set_layer(plan, index, 0, size, 255 - 55 * index, index + 1, entries)
    if beyond:
        plan.beyond_bound = True
        plan.quiet(False)
    plan.send(m.commit_packet())

    # a caption beyond the bound is taken down before the reads, so that the counter stands still
    last = len(plan.field_lines) - 3
    if beyond:
        plan.at(last, 2, 0)
        for index in range(len(lines)):
            plan.send(m.layer_packet(index, 0, size, 255, 1, False, 0))
        plan.send(m.commit_packet())
    plan.at(last + 1, 1, 0)
    if beyond:
        plan.check_irq(2, 1)
        plan.check_irq(0, 1)
        plan.read(8, 8, "failed_allocations", READ_AT_LEAST, failures_at_least)
        plan.read(8, 8, "failed_allocations", READ_AT_MOST, failures_at_most)
        plan.send(m.status_clear_packet(2, counter=True))
    plan.check_irq(2, 0)
    plan.read(8, 8, "failed_allocations", READ_EQUAL, 0)
    plan.check_irq(0, 0)
    plan.quiet(True)
    plan.at(last + 2, 0, 500)


CAPTION_SHAPES = ["box", "wide", "wedge", "arch", "slash", "left", "right", "bar"]

# Codes 16 to 31 fall into 16 different sets at one size, phase and tile position, and
# so do codes 32 to 47, so each block drawn at one phase puts one key into every set.
CAPTION_BLOCKS = (16, 32)

# The model has all 64 tiles rendered just before field 12, so the caption is exact in
# fields 12 and 13, the last two. That holds only with the seven shapes that render
# fastest at size 8: with the bar as well, the last tile would be ready about 1 us
# after field 12 starts.
CAPTION_FONT = CAPTION_SHAPES[:7]
CAPTION_FIELDS = 14


def caption(core_ns=CORE_NS, sets=16):
    """64 distinct keys on two layers, four in every set at 16 sets, so that once the
    caption is rendered every way of every set holds a tile of an exact line. Fewer keys
    a set would not show a way that loses its key, because the key is allocated again
    on the next line into a way still free. At 8 sets the same caption puts eight keys
    into every set (caption64_on32), and the 32-tile chip leaves glyphs out."""
    plan = Plan("caption" if sets == 16 else "caption64_on32", [1] + [SHORT] * CAPTION_FIELDS, core_ns, sets)
    plan.fills_cache = sets == 16
    begin(plan)
    codes = [code for start in CAPTION_BLOCKS for code in range(start, start + 16)]
    shapes = {code: CAPTION_FONT[i % len(CAPTION_FONT)] for i, code in enumerate(codes)}
    address = load_outlines(plan, CAPTION_FONT)
    for code in codes:
        describe(plan, code, shapes[code], address)

    # block i at phase i on layer 0 and at phase i + 2 on layer 1
    lines = []
    for layer in range(2):
        entries = []
        for j, code in enumerate(codes):
            phase = j // 16 + 2 * layer
            entries.append((code, 4 * (16 + 56 * j + 9 * layer) + phase))
        lines.append(entries)
    show_caption(plan, lines, 8, beyond=sets == 8)
    return plan


STRING_TEXT = ["CITY WIN THE CUP", "NEW BRIDGE OPENS"]


def string(core_ns=CORE_NS, sets=16):
    """Two strings side by side in proportional type at quarter-pixel positions, with
    glyph codes numbered in the order in which the letters first appear, as a host
    would number them. Codes and phases fold so that one set takes a fifth key."""
    plan = Plan("string", [1] + [SHORT] * 8, core_ns, sets)
    begin(plan)
    size = 8
    numbers = {}
    lines = []
    for index, text in enumerate(STRING_TEXT):
        x_q = 4 * (40 + 960 * index)
        entries = []
        for letter in text:
            if letter == " ":
                x_q += 4 * (size // 2)
                continue
            code = numbers.setdefault(letter, len(numbers) + 1)
            _, ink_min, ink_max = FONT[CAPTION_SHAPES[(code - 1) % len(CAPTION_SHAPES)]]
            entries.append((code, x_q))
            x_q += (ink_max - ink_min) * size * 4 // 4096 + 4 * 2
        lines.append(entries)
    address = load_outlines(plan, CAPTION_SHAPES)
    for code in numbers.values():
        describe(plan, code, CAPTION_SHAPES[(code - 1) % len(CAPTION_SHAPES)], address)
    show_caption(plan, lines, size, beyond=True)
    return plan


RUNS = [workload, resets, packets, commit, reload, dr1, cache_bound, render, underrun, dr11, dr12, dr13]

# Runs whose corners are timed in core cycles and lost at 7.407 ns. underrun, dr11 and
# dr13 still reach theirs there.
GRADE_RUNS = [dr12]

# The runs written for each cache size by default. At 16 sets only the runs whose
# script or expected lines change are written again; the others run as they are. The
# 64-tile caption is also judged at 8 sets (caption64_on32), and string64 is meant for
# 16 sets alone.
RUNS_BY_SETS = {8: RUNS + [caption, cache_wrap], 16: [workload, dr1, cache_bound, caption, string, cache_wrap]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", metavar="RUN",
                        help="runs to write (default: every run of the cache size at 8.333 ns, "
                             "otherwise those timed in core cycles)")
    parser.add_argument("--core-ns", type=float, default=CORE_NS,
                        help="core_clk period; any other than 8.333 adds the grade in MHz to each name (dr12_135)")
    parser.add_argument("--sets", type=int, choices=sorted(RUNS_BY_SETS), default=8,
                        help="cache sets: 8 (32 tiles) or 16 (64 tiles, which adds 64 to each name: cache_bound64)")
    parser.add_argument("--out", default=CASES, help="folder for the files (default: tests/cases)")
    args = parser.parse_args()

    by_name = {run.__name__: run for run in RUNS_BY_SETS[args.sets]}
    unknown = [name for name in args.runs if name not in by_name]
    if unknown:
        parser.error(f"no such runs at {args.sets} sets: {' '.join(unknown)}")
    if args.runs:
        runs = [by_name[name] for name in args.runs]
    elif args.core_ns == CORE_NS:
        runs = RUNS_BY_SETS[args.sets]
    else:
        runs = [run for run in GRADE_RUNS if run in RUNS_BY_SETS[args.sets]]

    os.makedirs(args.out, exist_ok=True)
    for run in runs:
        run(args.core_ns, args.sets).write(args.out)


if __name__ == "__main__":
    main()
