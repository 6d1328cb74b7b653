#!/usr/bin/env python3

import argparse
import filecmp
import math
import pathlib
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import psd_model as m

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
FIRST_LINE = "// made by model/gen_cases.py, remake with: python3 model/gen_cases.py"

# WORKLOAD SETTINGS
LOOPS = 6
PAIR_COUNT = 512 + 256 * (LOOPS - 1)
SLOT_CYCLES = 96
GAIN = 12000
ALPHA = 16384                   # 0.25
DRIVE_SCALE = 0x1400            # 20.0
CLIPPING_SCALE = 0x8000         # 128.0, from the last slot on
NOISE_RMS = 3500
TONE_AMPLITUDE = 4096
TONE_BIN = 20
BAND = (8, 48)                  # bins of the controlled band, upper bound excluded
MARKER_PAIRS = (0, 2)
MASK64 = 2**64 - 1


# PSEUDO-RANDOM SOURCE

class SplitMix64:
    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E37_79B9_7F4A_7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58_476D_1CE4_E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D0_49BB_1331_11EB) & MASK64
        return z ^ (z >> 31)

    def gaussian(self):
        # Sum of four 16-bit uniforms, zero mean, standard deviation about 37,800.
        z = self.next()
        return sum((z >> (16 * i)) & 0xFFFF for i in range(4)) - 2 * 65536

    def word(self):
        # Payload words never take the escape value, whose meaning inside a packet is not specified.
        value = self.next() & m.MASK32
        return value if value != m.ESCAPE else 0


# INPUT PROCESS

def bandpass_taps(low_bin, high_bin, length=65):
    low = low_bin / m.FRAME
    high = high_bin / m.FRAME
    middle = (length - 1) / 2
    taps = []
    for n in range(length):
        t = n - middle
        if t == 0:
            ideal = 2 * (high - low)
        else:
            ideal = (math.sin(2 * math.pi * high * t) - math.sin(2 * math.pi * low * t)) / (math.pi * t)
        hamming = 0.54 - 0.46 * math.cos(2 * math.pi * n / (length - 1))
        taps.append(round(16384 * ideal * hamming))
    return taps


def filtered(noise, taps):
    length = len(taps)
    return [sum(taps[i] * noise[n - i] for i in range(length)) for n in range(length, len(noise))]


def to_level(values, rms):
    power = sum(v * v for v in values) / len(values)
    gain = round(rms / math.sqrt(power) * 2**24)
    return [(v * gain + 2**23) >> 24 for v in values]


def input_pairs(count):
    source = SplitMix64(0x5053_445F_454E_4731)
    taps = bandpass_taps(*BAND)
    settle = len(taps) + 8
    noise0 = [source.gaussian() for _ in range(count + settle)]
    noise1 = [source.gaussian() for _ in range(count + settle)]
    band0 = filtered(noise0, taps)
    band1 = filtered(noise1, taps)

    # Channel 1 sees channel 0's process five samples later, plus its own part.
    coupled = [3 * band0[n - 5] + 4 * band1[n] for n in range(5, len(band1))]
    ch0 = to_level(band0[5:5 + count], NOISE_RMS)
    ch1 = to_level(coupled[:count], NOISE_RMS)

    pairs = []
    for n in range(count):
        tone = TONE_AMPLITUDE * math.sin(2 * math.pi * TONE_BIN * n / m.FRAME)
        x0 = m.sat16(ch0[n] + round(tone))
        x1 = m.sat16(ch1[n] + round(0.5 * tone))
        pairs.append(m.pack(x0, x1))
    for n in MARKER_PAIRS:
        pairs[n] = m.ESCAPE
    return pairs


# WORKLOAD TABLES

def in_band(k):
    """Smooth 0..1 weight of bin k inside the controlled band."""
    low, high = BAND
    edge = 4
    if k < low - edge or k >= high + edge:
        return 0.0
    rise = min(1.0, (k - (low - edge)) / (2 * edge))
    fall = min(1.0, ((high + edge) - k) / (2 * edge))
    return min(rise, fall)


def polar(magnitude, angle):
    return (round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle)))


def workload_tables():
    bins = range(m.BINS)
    weight = [in_band(k) for k in bins]

    r11 = [round(w * (70 + 15 * math.sin(k / 5))) for k, w in zip(bins, weight)]
    r22 = [round(w * (60 - 12 * math.cos(k / 7))) for k, w in zip(bins, weight)]
    r11[TONE_BIN] = 12
    r22[TONE_BIN] = 4
    r21 = [polar(5 * w, -0.3 * k) for k, w in zip(bins, weight)]
    reference = m.reference_table(r11, r22, r21)

    l11 = [round(768 + 5200 * w) for w in weight]
    l22 = [round(768 + 4600 * w) for w in weight]
    l21 = [polar(1000 * w, 0.1 * k) for k, w in zip(bins, weight)]
    factor = m.factor_table(l11, l22, l21)

    z11 = [polar(23000 - 20 * k, -0.01 * k) for k in bins]
    z22 = [polar(21000 - 15 * k, -0.012 * k) for k in bins]
    z12 = [polar(2500, 0.05 * k + 1.0) for k in bins]
    z21 = [polar(1800, -0.04 * k + 2.0) for k in bins]
    inverse0, inverse1 = m.inverse_tables(z11, z12, z21, z22)

    return {
        m.TABLE_COEF: m.coef_table(),
        m.TABLE_SPECTRUM0: [0] * m.TABLE_WORDS,
        m.TABLE_SPECTRUM1: [0] * m.TABLE_WORDS,
        m.TABLE_REFERENCE: reference,
        m.TABLE_FACTOR: factor,
        m.TABLE_INVERSE0: inverse0,
        m.TABLE_INVERSE1: inverse1,
    }


# CASES

def workload_case(trace=None):
    engine = m.Engine()
    engine.trace = trace
    setup = []
    for table, words in workload_tables().items():
        assert m.ESCAPE not in words, "payload equal to the escape word"
        setup += m.load(table, 0, words)
    setup += m.set_gain(GAIN, ALPHA) + m.set_scale(DRIVE_SCALE) + m.start()
    engine.feed_all(setup)

    pairs = input_pairs(PAIR_COUNT)
    slots = [m.sample_words([pair]) for pair in pairs]
    slots[-1] = m.set_scale(CLIPPING_SCALE) + slots[-1]
    drive = []
    for slot, words in enumerate(slots, start=1):
        engine.feed_all(words)
        value = engine.request()
        if slot < m.FRAME:
            assert value == 0, "drive before the first frame end must be zero"
        else:
            drive.append(value)
    while len(drive) < m.HOP * (LOOPS + 2):
        drive.append(engine.request())

    assert engine.loop_count == LOOPS and not engine.overrun and not engine.aborted
    # The pair played right after the last slot was fetched before the scale changed.
    halves = [word for _, half in engine.halves for word in half]
    changed = PAIR_COUNT - m.FRAME + 1 - m.HOP
    expected = [0] * m.HOP
    expected += [m.scale_pair(word, DRIVE_SCALE) for word in halves[:changed]]
    expected += [m.scale_pair(word, CLIPPING_SCALE) for word in halves[changed:]]
    expected += [0] * m.HOP
    assert drive == expected, "played drive differs from the committed halves"

    end = (m.readback(m.TABLE_SPECTRUM0, 0, 512) + m.readback(m.TABLE_SPECTRUM1, 0, 512)
           + m.readback(m.TABLE_FACTOR, 0, 512) + m.readback(m.TABLE_OUTPUT, 0, 512) + m.status())
    engine.feed_all(end)
    return {"in": setup, "pairs": sum(slots, []), "end": end, "responses": engine.responses,
            "drive": drive, "halves": halves, "loops": LOOPS, "slot_cycles": SLOT_CYCLES}


def tables_case():
    source = SplitMix64(0x7461_626C_6573)
    engine = m.Engine()
    words = []
    starts = [3, 40, 130, 255, 256, 300, 385, 448, 500, 508]
    for table, address in enumerate(starts):
        words += m.load(table, address, [source.word() for _ in range(6)])
    words += m.load(m.TABLE_REFERENCE, 510, [source.word() for _ in range(4)])   # wraps to 0 and 1
    words += m.load(m.TABLE_FACTOR, 130, [])
    words += m.load(m.TABLE_TRANSFORM, 42, [source.word() for _ in range(2)])    # overwrites two words

    for table, address in enumerate(starts):
        words += m.readback(table, address, 6)
    words += m.readback(m.TABLE_REFERENCE, 510, 4)
    words += m.readback(m.TABLE_OUTPUT, 0, 0)
    engine.feed_all(words)
    assert all(mask == m.MASK32 for _, mask in engine.responses), "readback of an unloaded word"
    return {"in": words, "responses": engine.responses}


def link_case():
    engine = m.Engine()
    bad_pattern = m.header(m.OP_LOAD, m.TABLE_REFERENCE, 0, 2) ^ (1 << 27)
    words = m.status()
    words += [0x0001_FFFF, 0x7FFF_8001]
    words += m.literal()
    words += [0x1234_5678]
    words += [m.ESCAPE, bad_pattern, 0x0000_0011, 0x0000_0022]
    words += [m.ESCAPE, m.ESCAPE, 0x0000_0033]
    words += [m.ESCAPE, m.header(m.OP_LOAD, 12, 0, 3), 0x0000_0044, m.ESCAPE, m.header(m.OP_LITERAL)]
    words += [m.ESCAPE, m.header(m.OP_READBACK, 10, 0, 4)]
    words += [m.ESCAPE, m.header(m.OP_LOAD, m.TABLE_REFERENCE, 0, 513), 0x0000_0055]
    words += [0x8000_8001, 0x0000_8000, 0x8000_0000, 0xFFFF_FFFF]
    words += m.literal()
    words += m.readback(m.TABLE_RING, 0, 15)
    words += m.status()
    words += m.abort() + m.status()
    words += m.start() + m.status()
    engine.feed_all(words)
    assert engine.wp == 15
    return {"in": words, "responses": engine.responses}


# OUTPUT FILES

def write_words(path, words, comments=None):
    lines = [FIRST_LINE]
    for i, word in enumerate(words):
        note = f" // {comments[i]}" if comments else ""
        lines.append(f"{word & m.MASK32:08X}{note}")
    path.write_text("\n".join(lines) + "\n")


def write_case(folder, name, case):
    responses = case["responses"]
    sections = {
        "in": case["in"],
        "pairs": case.get("pairs", []),
        "end": case.get("end", []),
        "rsp": [word for word, _ in responses],
        "rspmask": [mask for _, mask in responses],
        "drive": case.get("drive", []),
        "halves": case.get("halves", []),
    }
    counts = [len(sections["in"]), len(sections["pairs"]), len(sections["end"]), len(responses),
              len(sections["drive"]), case.get("loops", 0), case.get("slot_cycles", 0)]
    labels = ["in words", "pairs words", "end words", "response words", "drive words", "loops",
              "slot period in cycles"]
    write_words(folder / f"{name}_info.hex", counts, [f"{label} ({value})" for label, value in zip(labels, counts)])
    for section, words in sections.items():
        if words:
            write_words(folder / f"{name}_{section}.hex", words)


def write_trace(folder, trace):
    folder.mkdir(parents=True, exist_ok=True)
    for loop, stages in enumerate(trace, start=1):
        for stage, words in stages.items():
            write_words(folder / f"loop{loop}_{stage}.hex", words)


def generate(folder, trace_folder=None):
    folder.mkdir(parents=True, exist_ok=True)
    trace = [] if trace_folder else None
    write_case(folder, "workload", workload_case(trace))
    write_case(folder, "tables", tables_case())
    write_case(folder, "link", link_case())
    if trace_folder:
        write_trace(trace_folder, trace)


def show_ranges():
    m.ranges = m.Ranges()
    case = workload_case()
    pairs = [m.unpack_signed(w) for w in input_pairs(PAIR_COUNT) if w != m.ESCAPE]
    peak_in = max(max(abs(a), abs(b)) for a, b in pairs)
    peak_drive = max(max(abs(v) for v in m.unpack_signed(w)) for w in case["drive"])
    limit16 = 32767
    print(f"{'quantity':12} {'peak':>12} {'limit':>12} {'headroom dB':>12} {'clipped':>8}")
    rows = [("input", peak_in, limit16, 0), ("drive out", peak_drive, limit16, 0)]
    wide = ("p11", "p22", "p21", "average", "drive", "remainder")
    limits = {name: 2**31 - 1 for name in wide}
    for name, peak in sorted(m.ranges.peak.items()):
        rows.append((name, peak, limits.get(name, limit16), m.ranges.clipped.get(name, 0)))
    for name, peak, limit, clipped in rows:
        headroom = 20 * math.log10(limit / peak) if peak else float("inf")
        print(f"{name:12} {peak:12d} {limit:12d} {headroom:12.1f} {clipped:8d}")
    m.ranges = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare tests/cases with a fresh run")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("--trace", type=pathlib.Path, help="also write per-loop intermediate tables here")
    parser.add_argument("--ranges", action="store_true", help="print peak values of the workload")
    args = parser.parse_args()

    if args.ranges:
        show_ranges()
        return 0

    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            fresh = pathlib.Path(scratch)
            generate(fresh)
            names = sorted(p.name for p in fresh.glob("*.hex"))
            stale = [n for n in names if not (args.out / n).exists() or not filecmp.cmp(fresh / n, args.out / n, shallow=False)]
            extra = sorted(p.name for p in args.out.glob("*.hex") if p.name not in names)
        for name in stale:
            print(f"stale: {name}")
        for name in extra:
            print(f"not generated: {name}")
        print("CASES STALE" if stale or extra else "CASES UP TO DATE")
        return 1 if stale or extra else 0

    generate(args.out, args.trace)
    print(f"cases written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
