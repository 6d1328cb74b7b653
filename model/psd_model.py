import math

# LINK FORMAT
ESCAPE = 0x8000_8000
HEADER_PATTERN = 0b101101
MAX_COUNT = 512

OP_LITERAL = 0
OP_LOAD = 1
OP_READBACK = 2
OP_SET_GAIN = 3
OP_SET_SCALE = 4
OP_START = 5
OP_ABORT = 6
OP_STATUS = 7

# TABLE IDS
TABLE_RING = 0
TABLE_TRANSFORM = 1
TABLE_COEF = 2
TABLE_SPECTRUM0 = 3
TABLE_SPECTRUM1 = 4
TABLE_REFERENCE = 5
TABLE_FACTOR = 6
TABLE_INVERSE0 = 7
TABLE_INVERSE1 = 8
TABLE_OUTPUT = 9
TABLE_COUNT = 10
TABLE_WORDS = 512

# SIZES AND RESET VALUES
FRAME = 512
HOP = 256
BINS = 256
SCALE_RESET = 0x0100
XORSHIFT_SEED = 0x2545_F491
MASK32 = 0xFFFF_FFFF

STATUS_MASK = (0xFFFF_00FF, 0x0000_0000)

# Reciprocal square root seeds for i = 16..63, half to even as Python round() does.
SEED = tuple(round(2**14 / math.sqrt((i + 0.5) / 64)) for i in range(16, 64))


class ModelError(Exception):
    pass


# RANGE MONITOR

class Ranges:
    """Largest magnitude seen and saturation count per named quantity."""

    def __init__(self):
        self.peak = {}
        self.clipped = {}

    def note(self, name, value, low, high):
        self.peak[name] = max(self.peak.get(name, 0), abs(value))
        if value < low or value > high:
            self.clipped[name] = self.clipped.get(name, 0) + 1


ranges = None


def watch(name, value, low=-32768, high=32767):
    if ranges is not None:
        ranges.note(name, value, low, high)
    return value


# FIXED-POINT HELPERS

def sat16(x):
    return max(-32768, min(32767, x))


def sat32(x):
    return max(-2**31, min(2**31 - 1, x))


def rnd(x, shift):
    return (x + (1 << (shift - 1))) >> shift


def signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def signed32(x):
    x &= MASK32
    return x - 2**32 if x & 0x8000_0000 else x


def pack(low, high):
    return (low & 0xFFFF) | ((high & 0xFFFF) << 16)


def unpack_signed(word):
    return signed16(word), signed16(word >> 16)


def unpack_unsigned(word):
    return word & 0xFFFF, (word >> 16) & 0xFFFF


BITREV9 = tuple(int(format(i, "09b")[::-1], 2) for i in range(512))


def bitrev9(i):
    return BITREV9[i]


def xorshift32(r):
    r ^= (r << 13) & MASK32
    r ^= r >> 17
    r ^= (r << 5) & MASK32
    return r


# RECIPROCAL SQUARE ROOT

def rsqrt(x):
    if not 0 < x < 2**32:
        raise ModelError(f"rsqrt operand {x} out of range")
    e = 0
    while (x << e) < 2**30:
        e += 2
    m = x << e
    v16 = m >> 16
    y = SEED[(m >> 26) - 16]
    for _ in range(2):
        y2 = (y * y) >> 14
        vy2 = (v16 * y2) >> 16
        t = 3 * 2**14 - vy2
        if t <= 0:
            raise ModelError(f"rsqrt Newton term not positive for {x}")
        y = (y * t) >> 15
    return min(y, 32768), e


def mulr(v, x):
    y, e = rsqrt(x)
    return rnd(v * y, 30 - e // 2)


def sqrt32(x):
    if x == 0:
        return 0
    y, e = rsqrt(x)
    return min(32767, rnd(x * y, 30 - e // 2))


# TABLE CONTENTS

def window_values(shape="hann"):
    values = []
    for n in range(256):
        angle = math.pi * (n + 0.5) / FRAME
        w = math.sin(angle) ** 2 if shape == "hann" else math.sin(angle)
        # Values next to n = 255 round to 65536, which the 16-bit field cannot hold.
        values.append(min(65535, round(65536 * w)))
    return values


def taper_values():
    return window_values("sine")


def twiddle_values():
    return [(round(32767 * math.cos(2 * math.pi * k / FRAME)),
             round(32767 * math.sin(2 * math.pi * k / FRAME))) for k in range(256)]


def coef_table(window=None, taper=None, twiddles=None):
    window = window_values() if window is None else window
    taper = taper_values() if taper is None else taper
    twiddles = twiddle_values() if twiddles is None else twiddles
    words = [pack(window[2 * m], window[2 * m + 1]) for m in range(128)]
    words += [pack(taper[2 * m], taper[2 * m + 1]) for m in range(128)]
    words += [pack(c, s) for c, s in twiddles]
    return words


def pair_table(first, second):
    """Words k = first[k] and 256 + k = second[k], each a 32-bit word."""
    return [w & MASK32 for w in first] + [w & MASK32 for w in second]


def reference_table(r11, r22, r21):
    return pair_table([pack(a, b) for a, b in zip(r11, r22)],
                      [pack(z[0], z[1]) for z in r21])


def factor_table(l11, l22, l21):
    return reference_table(l11, l22, l21)


def inverse_tables(z11, z12, z21, z22):
    def complex_words(values):
        return [pack(z[0], z[1]) for z in values]
    return (pair_table(complex_words(z11), complex_words(z12)),
            pair_table(complex_words(z21), complex_words(z22)))


# COEFFICIENT ACCESS

class Coef:
    def __init__(self, words):
        if any(w is None for w in words):
            raise ModelError("coef table not fully loaded")
        self.words = words

    def window(self, n):
        m = n if n < 256 else FRAME - 1 - n
        return unpack_unsigned(self.words[m >> 1])[m & 1]

    def taper(self, n):
        return unpack_unsigned(self.words[128 + (n >> 1)])[n & 1]

    def twiddle(self, k):
        return unpack_signed(self.words[256 + k])

    def phase(self, p):
        if p < 256:
            return self.twiddle(p)
        c, s = self.twiddle(p - 256)
        return sat16(-c), sat16(-s)


# FORWARD TRANSFORM

def window_frame(frame, coef):
    x = []
    for n, word in enumerate(frame):
        ch0, ch1 = unpack_signed(word)
        w = coef.window(n)
        x.append((rnd(ch0 * w, 16), rnd(ch1 * w, 16)))
    return x


def forward_dif(x, coef):
    buf = list(x)
    for s in range(9):
        h = 256 >> s
        for g in range(0, FRAME, 2 * h):
            for j in range(h):
                i1 = g + j
                i2 = i1 + h
                c, sn = coef.twiddle(j << s)
                ar, ai = buf[i1]
                br, bi = buf[i2]
                dr = ar - br
                di = ai - bi
                yr = watch("forward", rnd(dr * c + di * sn, 16))
                yi = watch("forward", rnd(di * c - dr * sn, 16))
                buf[i1] = (rnd(ar + br, 1), rnd(ai + bi, 1))
                buf[i2] = (sat16(yr), sat16(yi))
    return buf


# INVERSE TRANSFORM

def inverse_dit(z, coef):
    buf = list(z)
    for s in range(9):
        h = 1 << s
        for g in range(0, FRAME, 2 * h):
            for j in range(h):
                i1 = g + j
                i2 = i1 + h
                c, sn = coef.twiddle(j << (8 - s))
                ar, ai = buf[i1]
                br, bi = buf[i2]
                tr = rnd(br * c - bi * sn, 15)
                ti = rnd(bi * c + br * sn, 15)
                sums = [rnd(ar + tr, 1), rnd(ai + ti, 1), rnd(ar - tr, 1), rnd(ai - ti, 1)]
                for v in sums:
                    watch("inverse", v)
                buf[i1] = (sat16(sums[0]), sat16(sums[1]))
                buf[i2] = (sat16(sums[2]), sat16(sums[3]))
    return buf


# UNPACK

def unpack_bins(buf):
    bins = []
    for k in range(BINS):
        ar, ai = buf[bitrev9(k)]
        br, bi = buf[bitrev9((FRAME - k) % FRAME)]
        x0 = ((ar + br) >> 1, (ai - bi) >> 1)
        x1 = ((ai + bi) >> 1, (br - ar) >> 1)
        bins.append((x0, x1))
    return bins


# SPECTRAL STEPS

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def round15(z, name):
    return tuple(sat16(watch(name, rnd(v, 15))) for v in z)


def average(s, p, alpha):
    return watch("average", sat32(s + (((p - s) * alpha) >> 16)), -2**31, 2**31 - 1)


def periodogram(x0, x1):
    p11 = min(2**31 - 1, x0[0] ** 2 + x0[1] ** 2)
    p22 = min(2**31 - 1, x1[0] ** 2 + x1[1] ** 2)
    re21 = watch("p21", x1[0] * x0[0] + x1[1] * x0[1], -2**31, 2**31 - 1)
    im21 = watch("p21", x1[1] * x0[0] - x1[0] * x0[1], -2**31, 2**31 - 1)
    watch("p11", x0[0] ** 2 + x0[1] ** 2, 0, 2**31 - 1)
    watch("p22", x1[0] ** 2 + x1[1] ** 2, 0, 2**31 - 1)
    return p11, p22, (sat32(re21), sat32(im21))


def error_terms(s11, s22, s21, r11, r22, r21):
    e11 = sat16(watch("error", r11 - (s11 >> 15)))
    e22 = sat16(watch("error", r22 - (s22 >> 15)))
    e21 = (sat16(watch("error", r21[0] - (s21[0] >> 15))),
           sat16(watch("error", r21[1] - (s21[1] >> 15))))
    return e11, e22, e21


def correction(z11, z12, z21, z22, e11, e22, e21):
    e12 = conj(e21)
    t11 = round15(cadd(cmul(z11, (e11, 0)), cmul(z12, e21)), "product")
    t12 = round15(cadd(cmul(z11, e12), cmul(z12, (e22, 0))), "product")
    t21 = round15(cadd(cmul(z21, (e11, 0)), cmul(z22, e21)), "product")
    t22 = round15(cadd(cmul(z21, e12), cmul(z22, (e22, 0))), "product")
    c11 = round15(cadd(cmul(t11, conj(z11)), cmul(t12, conj(z12))), "correction")[0]
    c22 = round15(cadd(cmul(t21, conj(z21)), cmul(t22, conj(z22))), "correction")[0]
    c21 = round15(cadd(cmul(t21, conj(z11)), cmul(t22, conj(z12))), "correction")
    return c11, c22, c21


def corrected_drive(l11, l22, l21, g, c11, c22, c21):
    d11 = l11 * l11
    d21 = (l21[0] * l11, l21[1] * l11)
    d22 = l21[0] ** 2 + l21[1] ** 2 + l22 ** 2
    raw11 = watch("drive", d11 + g * c11, 0, 2**31 - 1)
    raw22 = watch("drive", d22 + g * c22, 0, 2**31 - 1)
    raw21 = (watch("drive", d21[0] + g * c21[0], -2**31, 2**31 - 1),
             watch("drive", d21[1] + g * c21[1], -2**31, 2**31 - 1))
    return max(0, sat32(raw11)), max(0, sat32(raw22)), (sat32(raw21[0]), sat32(raw21[1]))


def factor(d11, d22, d21):
    l11 = sqrt32(d11)
    if d11 == 0:
        l21 = (0, 0)
    else:
        l21 = (sat16(watch("factor", mulr(d21[0], d11))), sat16(watch("factor", mulr(d21[1], d11))))
    q = max(0, watch("remainder", d22 - l21[0] ** 2 - l21[1] ** 2, 0, 2**31 - 1))
    l22 = sqrt32(q)
    return l11, l22, l21


def spectral(buf, tables, g, alpha):
    spectrum0 = tables[TABLE_SPECTRUM0]
    spectrum1 = tables[TABLE_SPECTRUM1]
    reference = tables[TABLE_REFERENCE]
    factor_words = tables[TABLE_FACTOR]
    inverse0 = tables[TABLE_INVERSE0]
    inverse1 = tables[TABLE_INVERSE1]
    for table, name in ((spectrum0, "spectrum0"), (spectrum1, "spectrum1"), (reference, "reference"),
                        (factor_words, "factor"), (inverse0, "inverse0"), (inverse1, "inverse1")):
        if any(w is None for w in table):
            raise ModelError(f"{name} table not fully loaded")

    for k, (x0, x1) in enumerate(unpack_bins(buf)):
        p11, p22, p21 = periodogram(x0, x1)
        s11 = average(signed32(spectrum0[k]), p11, alpha)
        s22 = average(signed32(spectrum0[256 + k]), p22, alpha)
        s21 = (average(signed32(spectrum1[k]), p21[0], alpha),
               average(signed32(spectrum1[256 + k]), p21[1], alpha))
        spectrum0[k] = s11 & MASK32
        spectrum0[256 + k] = s22 & MASK32
        spectrum1[k] = s21[0] & MASK32
        spectrum1[256 + k] = s21[1] & MASK32

        r11, r22 = unpack_unsigned(reference[k])
        r21 = unpack_signed(reference[256 + k])
        e11, e22, e21 = error_terms(s11, s22, s21, r11, r22, r21)

        z11 = unpack_signed(inverse0[k])
        z12 = unpack_signed(inverse0[256 + k])
        z21 = unpack_signed(inverse1[k])
        z22 = unpack_signed(inverse1[256 + k])
        c11, c22, c21 = correction(z11, z12, z21, z22, e11, e22, e21)

        l11, l22 = unpack_unsigned(factor_words[k])
        l21 = unpack_signed(factor_words[256 + k])
        d11, d22, d21 = corrected_drive(l11, l22, l21, g, c11, c22, c21)
        l11, l22, l21 = factor(d11, d22, d21)
        factor_words[k] = pack(l11, l22)
        factor_words[256 + k] = pack(l21[0], l21[1])


# DRIVE SYNTHESIS

def synthesize(factor_words, coef, state):
    """Random-phase drive spectrum in bit-reversed order; returns (buffer, new xorshift state)."""
    buf = [None] * FRAME
    buf[0] = (0, 0)
    buf[bitrev9(256)] = (0, 0)
    for k in range(1, BINS):
        state = xorshift32(state)
        c1, s1 = coef.phase(state >> 23)
        c2, s2 = coef.phase((state >> 14) & 0x1FF)
        l11, l22 = unpack_unsigned(factor_words[k])
        re21, im21 = unpack_signed(factor_words[256 + k])
        y0 = (sat16(watch("synth", rnd(l11 * c1, 15))), sat16(watch("synth", rnd(l11 * s1, 15))))
        y1 = (sat16(watch("synth", rnd(re21 * c1 - im21 * s1 + l22 * c2, 15))),
              sat16(watch("synth", rnd(re21 * s1 + im21 * c1 + l22 * s2, 15))))
        packed = [y0[0] - y1[1], y0[1] + y1[0], y0[0] + y1[1], y1[0] - y0[1]]
        for v in packed:
            watch("packing", v)
        buf[bitrev9(k)] = (sat16(packed[0]), sat16(packed[1]))
        buf[bitrev9(FRAME - k)] = (sat16(packed[2]), sat16(packed[3]))
    return buf, state


# OVERLAP-ADD

def overlap_add(half, y, coef):
    """Tapered head added to the moved tail, and the tapered tail of this block."""
    added = []
    tail = []
    for n in range(256):
        out0, out1 = unpack_signed(half[n])
        head0 = watch("overlap", out0 + rnd(y[n][0] * coef.taper(n), 16))
        head1 = watch("overlap", out1 + rnd(y[n][1] * coef.taper(n), 16))
        added.append(pack(sat16(head0), sat16(head1)))
        taper = coef.taper(255 - n)
        tail.append(pack(rnd(y[256 + n][0] * taper, 16), rnd(y[256 + n][1] * taper, 16)))
    return added, tail


# DRIVE PORT ARITHMETIC

def scale_sample(x, scale):
    return sat16(watch("port", (x * scale + 128) >> 8))


def scale_pair(word, scale):
    ch0, ch1 = unpack_signed(word)
    return pack(scale_sample(ch0, scale), scale_sample(ch1, scale))


# PACKETS

def header(opcode, table=0, address=0, count=0):
    return ((HEADER_PATTERN << 26) | (opcode << 23) | (table << 19) | (address << 10) | count) & MASK32


def literal():
    return [ESCAPE, header(OP_LITERAL)]


def load(table, address, words):
    return [ESCAPE, header(OP_LOAD, table, address, len(words))] + [w & MASK32 for w in words]


def readback(table, address, count):
    return [ESCAPE, header(OP_READBACK, table, address, count)]


def set_gain(gain, alpha):
    return [ESCAPE, header(OP_SET_GAIN), pack(gain, alpha)]


def set_scale(scale):
    return [ESCAPE, header(OP_SET_SCALE), scale & 0xFFFF]


def start():
    return [ESCAPE, header(OP_START)]


def abort():
    return [ESCAPE, header(OP_ABORT)]


def status():
    return [ESCAPE, header(OP_STATUS)]


def sample_words(pairs):
    """Link words for a list of sample pair words; marker-valued pairs go as LITERAL."""
    words = []
    for pair in pairs:
        words += literal() if pair == ESCAPE else [pair]
    return words


# ENGINE

class Engine:
    """Link, framing, loop and drive port at the level of transfers; a loop runs at once at its frame end."""

    def __init__(self):
        self.tables = [[None] * TABLE_WORDS for _ in range(TABLE_COUNT)]
        self.responses = []
        self.halves = []
        self.frames = []
        self.trace = None
        self.reset()

    def reset(self):
        self.wp = 0
        self.running = False
        self.aborted = False
        self.overrun = False
        self.bad_packet = False
        self.tail_written = False
        self.committed = [False, False]
        self.gain = 0
        self.alpha = 0
        self.scale = SCALE_RESET
        self.xorshift = XORSHIFT_SEED
        self.pair_count = 0
        self.loop_count = 0
        self.pending = None
        self.target = 1
        self.port_waiting = True
        self.port_half = 0
        self.port_index = 0
        self.port_zero = True
        self.prefetched = 0
        self.decode = ("data",)

    # LINK DECODE

    def feed_all(self, words):
        for word in words:
            self.feed(word)

    def feed(self, word):
        word &= MASK32
        state = self.decode[0]
        if state == "data":
            if word == ESCAPE:
                self.decode = ("header",)
            else:
                self.sample(word)
        elif state == "header":
            self.decode = ("data",)
            self.header(word)
        else:
            _, opcode, table, address, remaining, head = self.decode
            if opcode == OP_LOAD:
                self.need_idle("LOAD")
                self.tables[table][address] = word
                address = (address + 1) % TABLE_WORDS
                remaining -= 1
                self.decode = ("payload", opcode, table, address, remaining, head) if remaining else ("data",)
            elif opcode == OP_SET_GAIN:
                self.need_idle("SET_GAIN")
                self.gain, self.alpha = unpack_unsigned(word)
                self.decode = ("data",)
            else:
                self.scale = word & 0xFFFF
                self.decode = ("data",)

    def header(self, word):
        opcode = (word >> 23) & 0x7
        table = (word >> 19) & 0xF
        address = (word >> 10) & 0x1FF
        count = word & 0x3FF
        addressed = opcode in (OP_LOAD, OP_READBACK)
        if word >> 26 != HEADER_PATTERN or addressed and (table >= TABLE_COUNT or count > MAX_COUNT):
            self.bad_packet = True
            return

        if opcode == OP_LITERAL:
            self.sample(ESCAPE)
        elif opcode == OP_LOAD:
            if count:
                self.decode = ("payload", opcode, table, address, count, word)
        elif opcode == OP_READBACK:
            self.need_idle("READBACK")
            self.respond(word, MASK32)
            for i in range(count):
                value = self.tables[table][(address + i) % TABLE_WORDS]
                self.respond(0 if value is None else value, 0 if value is None else MASK32)
        elif opcode in (OP_SET_GAIN, OP_SET_SCALE):
            self.decode = ("payload", opcode, table, address, 1, word)
        elif opcode == OP_START:
            self.need_idle("START")
            self.start()
        elif opcode == OP_ABORT:
            self.abort()
        else:
            if self.pending is not None:
                raise ModelError("STATUS during a waiting loop depends on timing")
            self.respond(word, MASK32)
            for value, mask in zip(self.status_words(), STATUS_MASK):
                self.respond(value, mask)

    def respond(self, word, mask):
        self.responses.append((word & MASK32, mask))

    def need_idle(self, name):
        if self.pending is not None:
            raise ModelError(f"{name} while a loop waits for a free half depends on timing")

    def status_words(self):
        bits = [self.running, self.aborted, self.overrun, self.bad_packet, self.pending is not None,
                self.tail_written, self.committed[0], self.committed[1],
                not self.port_waiting and self.port_half == 1]
        word = sum(int(bit) << i for i, bit in enumerate(bits))
        return [word | ((self.loop_count & 0xFFFF) << 16), 0]

    # CONTROL

    def start(self):
        self.running = True
        self.aborted = False
        self.overrun = False
        self.bad_packet = False
        self.tail_written = False
        self.committed = [False, False]
        self.pair_count = 0
        self.xorshift = XORSHIFT_SEED
        self.port_waiting = True

    def abort(self):
        self.aborted = True
        self.pending = None
        self.tail_written = False
        self.committed = [False, False]
        self.port_waiting = True

    # FRAMING

    def sample(self, word):
        self.tables[TABLE_RING][self.wp] = word
        self.wp = (self.wp + 1) % TABLE_WORDS
        if not self.running:
            return
        self.pair_count += 1
        if self.pair_count >= FRAME and (self.pair_count - FRAME) % HOP == 0:
            self.frame_end(self.wp)

    def frame_end(self, base):
        if self.pending is not None:
            self.overrun = True
            self.abort()
            return
        if self.aborted:
            return
        if self.port_waiting:
            self.port_waiting = False
            self.port_half = 0
            self.port_index = 0
            self.target = 1
            self.prefetched = self.fetch()
        ring = self.tables[TABLE_RING]
        frame = [ring[(base + n) % FRAME] for n in range(FRAME)]
        self.frames.append(base)
        self.pending = (frame, self.target)
        self.target ^= 1
        self.try_loop()

    def half_free(self, half):
        in_half = not self.port_waiting and self.port_half == half and self.port_index < 255
        return not self.committed[half] and not in_half

    def try_loop(self):
        if self.pending is None or not self.half_free(self.pending[1]):
            return
        frame, half = self.pending
        self.pending = None
        self.run_loop(frame, half)

    # LOOP

    def run_loop(self, frame, half):
        coef = Coef(self.tables[TABLE_COEF])
        transform = self.tables[TABLE_TRANSFORM]
        output = self.tables[TABLE_OUTPUT]
        base = 256 * half

        for n in range(256):
            output[base + n] = transform[256 + n] if self.tail_written else 0
            if output[base + n] is None:
                raise ModelError("tail move read an unwritten transform word")

        forward = forward_dif(window_frame(frame, coef), coef)
        spectral(forward, self.tables, self.gain, self.alpha)
        synthesis, self.xorshift = synthesize(self.tables[TABLE_FACTOR], coef, self.xorshift)
        y = inverse_dit(synthesis, coef)

        output[base:base + 256], tail = overlap_add(output[base:base + 256], y, coef)
        transform[:256] = [pack(*z) for z in y[:256]]
        transform[256:] = tail

        self.tail_written = True
        self.committed[half] = True
        self.loop_count += 1
        self.halves.append((half, output[base:base + 256]))

        if self.trace is not None:
            self.trace.append({
                "forward": [pack(*z) for z in forward],
                "spectrum0": list(self.tables[TABLE_SPECTRUM0]),
                "spectrum1": list(self.tables[TABLE_SPECTRUM1]),
                "factor": list(self.tables[TABLE_FACTOR]),
                "synthesis": [pack(*z) for z in synthesis],
                "inverse": [pack(*z) for z in y],
                "output": output[base:base + 256],
                "transform": list(transform)})

    # DRIVE PORT

    def fetch(self):
        half, index = self.port_half, self.port_index
        if index == 0:
            self.port_zero = not self.committed[half]
        value = 0
        if not self.port_zero:
            word = self.tables[TABLE_OUTPUT][256 * half + index]
            if word is None:
                raise ModelError("drive port read an unwritten output word")
            value = scale_pair(word, self.scale)
        if index == 255:
            self.committed[half] = False
        return value

    def request(self):
        if not self.running or self.aborted or self.port_waiting:
            return 0
        value = self.prefetched
        self.port_index += 1
        if self.port_index == 256:
            self.port_index = 0
            self.port_half ^= 1
        self.prefetched = self.fetch()
        self.try_loop()
        return value
