# ----------------------------------------------------------------------------
# edp_model.py  Reference model: eDP lane encoder and expected video beats
# ----------------------------------------------------------------------------

import random
from dataclasses import dataclass, field

# ============================================================================
# Symbols and formats
# ============================================================================

BS, BE, SR, SS, SE, FS, FE = 0xBC, 0xFB, 0x1C, 0x5C, 0xFD, 0xFE, 0xF7

RGB, YUV444, YUV422, YUV420 = 0, 1, 2, 3
DEPTH = {0: 6, 1: 8, 2: 10, 3: 12, 4: 16}
MISC0_FORMAT = {RGB: 0b00, YUV444: 0b10, YUV422: 0b01, YUV420: 0b00}


def component_bits(bpc):
    return DEPTH[bpc]


def unit_bits(fmt, bpc):
    return (2 if fmt == YUV422 else 3) * component_bits(bpc)


def supported(fmt, bpc):
    if bpc not in DEPTH:
        return False
    if fmt != RGB and bpc == 0:
        return False
    return not (fmt == YUV420 and bpc > 2)


def place(value, bits):
    """MSB-align one component to 12 bits."""
    if bits >= 12:
        return value >> (bits - 12)
    return value << (12 - bits)


# ============================================================================
# Scrambler
# ============================================================================

class Scrambler:
    """x^16 + x^5 + x^4 + x^3 + 1 in Galois form, eight steps a symbol."""

    def __init__(self):
        self.lfsr = 0xFFFF

    def key(self):
        key = 0
        for i in range(8):
            top = (self.lfsr >> 15) & 1
            key |= top << i
            self.lfsr = ((self.lfsr << 1) & 0xFFFF) ^ (0x0039 if top else 0)
        return key

    def encode(self, is_k, value, reset):
        """Scrambled value of one symbol; an SR resets for the next symbol."""
        key = self.key()
        if reset:
            self.lfsr = 0xFFFF
        return value if is_k else value ^ key


# ============================================================================
# Stream description
# ============================================================================

@dataclass
class Timing:
    fmt: int = RGB
    bpc: int = 1
    lanes: int = 4
    hwidth: int = 64
    vheight: int = 2
    htotal: int = 128
    hstart: int = 32
    hsw: int = 16
    hsp: int = 0
    vtotal: int = 5
    vstart: int = 2
    vsw: int = 1
    vsp: int = 0
    mvid: int = 16384
    nvid: int = 36864
    tu: int = 64
    sr_every: int = 3

    @property
    def p(self):
        return unit_bits(self.fmt, self.bpc)

    @property
    def line_units(self):
        return self.hwidth // 2 if self.fmt == YUV420 else self.hwidth

    def misc0(self):
        return (self.bpc << 5) | (MISC0_FORMAT[self.fmt] << 1) | 1

    def misc1(self):
        return 0x40 if self.fmt == YUV420 else 0x00

    def msa_bytes(self):
        m, n = self.mvid, self.nvid
        return [
            (m >> 16) & 0xFF, (m >> 8) & 0xFF, m & 0xFF,
            self.htotal >> 8, self.htotal & 0xFF,
            self.vtotal >> 8, self.vtotal & 0xFF,
            (self.hsp << 7) | (self.hsw >> 8), self.hsw & 0xFF,
            self.hstart >> 8, self.hstart & 0xFF,
            self.vstart >> 8, self.vstart & 0xFF,
            (self.vsp << 7) | (self.vsw >> 8), self.vsw & 0xFF,
            self.hwidth >> 8, self.hwidth & 0xFF,
            self.vheight >> 8, self.vheight & 0xFF,
            (n >> 16) & 0xFF, (n >> 8) & 0xFF, n & 0xFF,
            self.misc0(), self.misc1(),
        ]


@dataclass
class Frame:
    timing: Timing
    msa_col: int = 0
    lines: list = field(default_factory=list)    # expected beats per line


# ============================================================================
# Expected beats
# ============================================================================

def components(unit, bits, count):
    """Components of a unit, first in time first."""
    mask = (1 << bits) - 1
    return [(unit >> (bits * (count - 1 - i))) & mask for i in range(count)]


def pixel(r_cr, g_y, b_cb):
    return (r_cr << 24) | (g_y << 12) | b_cb


def line_pixels(timing, units, upper=None):
    bits = component_bits(timing.bpc)
    out = []
    if timing.fmt == RGB:
        for u in units:
            r, g, b = components(u, bits, 3)
            out.append(pixel(place(r, bits), place(g, bits), place(b, bits)))
    elif timing.fmt == YUV444:
        for u in units:
            cb, y, cr = components(u, bits, 3)
            out.append(pixel(place(cr, bits), place(y, bits), place(cb, bits)))
    elif timing.fmt == YUV422:
        for i, u in enumerate(units):
            even = i & ~1
            cb = components(units[even], bits, 2)[0]
            cr = components(units[even + 1], bits, 2)[0]
            y = components(u, bits, 2)[1]
            out.append(pixel(place(cr, bits), place(y, bits), place(cb, bits)))
    else:
        top, bottom = [], []
        for up, low in zip(upper, units):
            y0u, y1u, cb = components(up, bits, 3)
            y0l, y1l, cr = components(low, bits, 3)
            cr, cb = place(cr, bits), place(cb, bits)
            top += [pixel(cr, place(y0u, bits), cb), pixel(cr, place(y1u, bits), cb)]
            bottom += [pixel(cr, place(y0l, bits), cb), pixel(cr, place(y1l, bits), cb)]
        return top, bottom
    return out


def beats_of(pixels, lower=False):
    beats = []
    for b in range(0, len(pixels), 4):
        group = pixels[b:b + 4]
        data = 0
        for q, value in enumerate(group):
            data |= value << (36 * q)
        beats.append((data, (1 << len(group)) - 1, int(lower)))
    return beats


def expected_line(timing, units, upper):
    """Beats of one line; a 4:2:0 upper line has none."""
    if timing.fmt != YUV420:
        return beats_of(line_pixels(timing, units))
    top, bottom = line_pixels(timing, units, upper)
    joined = []
    for a, b in zip(beats_of(top), beats_of(bottom, True)):
        joined += [a, b]
    return joined


# ============================================================================
# Lane encoder
# ============================================================================

class Source:
    """Builds columns (one symbol position across the lanes) of a stream."""

    def __init__(self, seed):
        self.rnd = random.Random(seed)
        self.columns = []          # (lanes, k flag, byte per lane)
        self.bs_count = 0
        self.line_acc = 0
        self.tu_acc = 0
        self.frames = []

    def emit(self, lanes, k, values):
        self.columns.append((lanes, k, list(values)))

    def ctrl(self, lanes, code):
        self.emit(lanes, True, [code] * lanes)

    def data(self, lanes, values):
        self.emit(lanes, False, values)

    def dummy(self, lanes):
        self.data(lanes, [self.rnd.randrange(256) for _ in range(lanes)])

    def line_symbols(self, t):
        self.line_acc += t.htotal * t.nvid
        n, self.line_acc = divmod(self.line_acc, t.mvid)
        return n

    def blank_start(self, t, vblank):
        sr = self.bs_count % t.sr_every == 0
        self.bs_count += 1
        self.ctrl(t.lanes, SR if sr else BS)
        for value in (0x10 | vblank, t.mvid & 0xFF, 0x5A):
            self.data(t.lanes, [value] * t.lanes)

    def msa(self, t):
        share = 24 // t.lanes
        self.ctrl(t.lanes, SS)
        self.ctrl(t.lanes, SS)
        msa = t.msa_bytes()
        for i in range(share):
            self.data(t.lanes, [msa[i * t.lanes + l] for l in range(t.lanes)])
        self.ctrl(t.lanes, SE)

    def blank_line(self, t, with_msa, frame):
        symbols = self.line_symbols(t)
        start = len(self.columns)
        self.blank_start(t, 1)
        if with_msa:
            frame.msa_col = len(self.columns)
            self.msa(t)
        while len(self.columns) - start < symbols:
            self.dummy(t.lanes)

    def lane_bytes(self, t, units):
        p = t.p
        lanes = [[] for _ in range(t.lanes)]
        for l in range(t.lanes):
            acc, bits = 0, 0
            for u in units[l::t.lanes]:
                acc = (acc << p) | u
                bits += p
                while bits >= 8:
                    lanes[l].append((acc >> (bits - 8)) & 0xFF)
                    bits -= 8
                    acc &= (1 << bits) - 1
            if bits:
                lanes[l].append(((acc << (8 - bits)) & 0xFF) | self.rnd.randrange(1 << (8 - bits)))
        # short lanes are padded with zero data symbols
        longest = max(len(b) for b in lanes)
        for b in lanes:
            b += [0] * (longest - len(b))
        return lanes

    def active_slots(self, t, count):
        """Transfer units: data first, then FS, fill, FE."""
        slots = []
        den = t.nvid * 8 * t.lanes * (2 if t.fmt == YUV420 else 1)
        left = count
        while left:
            self.tu_acc += t.tu * t.mvid * t.p
            valid, self.tu_acc = divmod(self.tu_acc, den)
            if valid >= t.tu:
                valid = t.tu
            elif t.tu - valid == 1:
                valid = t.tu
                self.tu_acc -= den
            valid = max(valid, 1)
            take = min(valid, left)
            slots += ["d"] * take
            left -= take
            if left and valid < t.tu:
                slots += ["FS"] + ["f"] * (t.tu - valid - 2) + ["FE"]
        # the line may end inside fill
        slots += ["FS"] + ["f"] * self.rnd.randrange(4)
        return slots

    def active_line(self, t, units):
        lanes = self.lane_bytes(t, units)
        slots = self.active_slots(t, len(lanes[0]))
        symbols = self.line_symbols(t)
        start = len(self.columns)
        self.blank_start(t, 0)
        while len(self.columns) - start < symbols - len(slots) - 1:
            self.dummy(t.lanes)
        self.ctrl(t.lanes, BE)
        index = 0
        for s in slots:
            if s == "d":
                self.data(t.lanes, [lanes[l][index] for l in range(t.lanes)])
                index += 1
            elif s == "f":
                self.dummy(t.lanes)
            else:
                self.ctrl(t.lanes, FS if s == "FS" else FE)

    def frame(self, t):
        f = Frame(t)
        for n in range(t.vtotal - t.vheight):
            self.blank_line(t, n == 0, f)
        upper = None
        for n in range(t.vheight):
            mask = (1 << t.p) - 1
            units = [self.rnd.getrandbits(48) & mask for _ in range(t.line_units)]
            if t.fmt == YUV420 and n % 2 == 0:
                f.lines.append([])
                upper = units
            else:
                f.lines.append(expected_line(t, units, upper))
            self.active_line(t, units)
        self.frames.append(f)
        return f

    def trailer(self, t, lines):
        for _ in range(lines):
            self.blank_line(t, False, None)

    def cycles(self):
        """Scrambled symbols and K flags, one entry a link cycle."""
        lanes = [Scrambler() for _ in range(4)]
        columns = self.columns + [(1, False, [0])] * (-len(self.columns) % 4)
        out = []
        for c in range(0, len(columns), 4):
            symbol, ctrl = 0, 0
            for s in range(4):
                active, k, values = columns[c + s]
                reset = k and values[0] == SR
                for l in range(4):
                    flag = k and l < active
                    value = values[l] if l < active else 0
                    symbol |= lanes[l].encode(flag, value, reset) << (32 * l + 8 * s)
                    ctrl |= int(flag) << (4 * l + s)
            out.append((ctrl, symbol))
        return out
