#!/usr/bin/env python3

import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import psd_model as m

rng = np.random.default_rng(20240611)


def ints(values):
    return [int(v) for v in values]


def random_pairs(count, rms):
    values = np.clip(np.round(rng.normal(0, rms, (count, 2))), -32768, 32767)
    return [m.pack(int(a), int(b)) for a, b in values]


# TRANSFORMS

def error_verdict(errors, reference):
    # The halving adds round half up at every stage, so about 0.25 LSB of bias and 1 LSB rms are normal.
    rms = np.sqrt(np.mean(np.abs(errors) ** 2))
    worst = np.max(np.abs(errors))
    ok = rms <= 1.5 and worst <= 6.0
    return ok, f"error against {reference} {rms:.2f} LSB rms (limit 1.5), {worst:.2f} LSB largest (limit 6)"


def check_forward(broken):
    twiddles = m.twiddle_values()
    if broken:
        twiddles = [(c, -s) for c, s in twiddles]
    coef = m.Coef(m.coef_table(twiddles=twiddles))
    errors = []
    for _ in range(8):
        x = [tuple(ints(v)) for v in np.round(rng.normal(0, 6000, (512, 2)))]
        out = m.forward_dif(x, coef)
        got = np.array([complex(*out[m.bitrev9(k)]) for k in range(512)])
        want = np.fft.fft(np.array([complex(*v) for v in x])) / 512
        errors.append(got - want)
    return error_verdict(np.concatenate(errors), "numpy.fft")


def check_inverse(broken):
    twiddles = m.twiddle_values()
    if broken:
        twiddles = [(c, -s) for c, s in twiddles]
    coef = m.Coef(m.coef_table(twiddles=twiddles))
    errors = []
    for _ in range(8):
        spectrum = np.round(rng.normal(0, 6000, (512, 2)))
        natural = [tuple(ints(v)) for v in spectrum]
        shuffled = [natural[m.bitrev9(i)] for i in range(512)]
        y = m.inverse_dit(shuffled, coef)
        got = np.array([complex(*v) for v in y])
        want = np.fft.ifft(np.array([complex(*v) for v in natural]))
        errors.append(got - want)
    return error_verdict(np.concatenate(errors), "numpy.fft.ifft")


def check_unpack(broken):
    coef = m.Coef(m.coef_table())
    errors = []
    for _ in range(8):
        frame = random_pairs(512, 5000)
        x = m.window_frame(frame, coef)
        buf = m.forward_dif(x, coef)
        if broken:
            buf = [buf[m.bitrev9(i)] for i in range(512)]
        bins = m.unpack_bins(buf)
        ch0 = np.fft.fft([v[0] for v in x])[:256] / 512
        ch1 = np.fft.fft([v[1] for v in x])[:256] / 512
        x0 = np.array([complex(*b[0]) for b in bins])
        x1 = np.array([complex(*b[1]) for b in bins])
        errors += [x0 - ch0, x1 - ch1]
    return error_verdict(np.concatenate(errors), "separate real transforms")


def check_window(broken):
    words = m.coef_table()
    if broken:
        words = [((w & 0xFFFF) << 16) | (w >> 16) for w in words]
    coef = m.Coef(words)
    want = [min(65535, round(65536 * math.sin(math.pi * (n + 0.5) / 512) ** 2)) for n in range(512)]
    got = [coef.window(n) for n in range(512)]
    wrong = sum(a != b for a, b in zip(got, want))
    return wrong == 0, f"{wrong} of 512 window values differ from the formula"


# ARITHMETIC UNITS

def rsqrt_cases():
    cases = [1, 2, 3, 4, 5, 2**30 - 1, 2**30, 2**31, 2**32 - 1]
    cases += [2**k for k in range(32)] + [2**k + 1 for k in range(1, 32)]
    cases += ints(np.exp(rng.uniform(0, math.log(2**32 - 1), 4000)))
    return cases


def check_rsqrt(broken):
    seeds = m.SEED
    if broken:
        seeds = tuple(round(s * 1.25) for s in seeds)
    saved = m.SEED
    m.SEED = seeds
    try:
        worst = 0.0
        for x in rsqrt_cases():
            y, e = m.rsqrt(x)
            ideal = min(32768.0, 2 ** (30 - e / 2) / math.sqrt(x))
            worst = max(worst, abs(y - ideal))
    except m.ModelError as error:
        return False, str(error)
    finally:
        m.SEED = saved
    return worst <= 3.0, f"largest error {worst:.2f} LSB of y against 1/sqrt, limit 3"


def check_sqrt(broken):
    # Error beyond half an LSB of rounding, in LSB of y (y is at least 16384).
    worst = 0.0
    for x in rsqrt_cases():
        if x >= 2**30:
            continue
        got = m.sqrt32(x + (x >> 6 if broken else 0))
        worst = max(worst, (abs(got - math.sqrt(x)) - 0.5) * 16384 / math.sqrt(x))
    return worst <= 3.0, f"sqrt32 below 2^30 off by half an LSB plus {worst:.2f} LSB of y, limit 3"


def check_factor(broken):
    worst = 0.0
    for _ in range(2000):
        l11 = int(rng.integers(64, 32000))
        l22 = int(rng.integers(64, 32000))
        l21 = ints(rng.integers(-min(l11, 16000), min(l11, 16000), 2))
        d11, d22, d21 = m.corrected_drive(l11, l22, l21, 0, 0, 0, (0, 0))
        if broken:
            d11, d22 = d22, d11
        a11, a22, a21 = m.factor(d11, d22, d21)
        want = np.array([[l11, 0], [complex(*l21), l22]], dtype=complex)
        got = np.array([[a11, 0], [complex(*a21), a22]], dtype=complex)
        rebuilt = got @ got.conj().T
        target = want @ want.conj().T
        worst = max(worst, np.max(np.abs(rebuilt - target)) / np.max(np.abs(target)))
    return worst <= 5e-4, f"largest relative error of L L^H {worst:.2e}, limit 5e-4"


def check_correction(broken):
    worst = 0.0
    for _ in range(2000):
        z = [tuple(ints(v)) for v in rng.integers(-16000, 16000, (4, 2))]
        e11, e22 = ints(rng.integers(-8000, 8000, 2))
        e21 = tuple(ints(rng.integers(-8000, 8000, 2)))
        used = [z[0], z[2], z[1], z[3]] if broken else z
        c11, c22, c21 = m.correction(*used, e11, e22, e21)
        zz = np.array([[complex(*z[0]), complex(*z[1])], [complex(*z[2]), complex(*z[3])]]) / 32768
        ee = np.array([[e11, np.conj(complex(*e21))], [complex(*e21), e22]])
        cc = zz @ ee @ zz.conj().T
        if max(abs(cc[0, 0]), abs(cc[1, 1]), abs(cc[1, 0])) > 32000:
            continue
        worst = max(worst, abs(c11 - cc[0, 0].real), abs(c22 - cc[1, 1].real), abs(complex(*c21) - cc[1, 0]))
    return worst <= 2.0, f"largest error {worst:.2f} LSB of Z E Z^H, limit 2"


def check_scale(broken):
    wrong = 0
    for _ in range(4000):
        x = int(rng.integers(-32768, 32768))
        scale = int(rng.integers(0, 65536))
        word = m.pack(x, -x if x > -32768 else 32767)
        used = ((scale & 0xFF) << 8) | (scale >> 8) if broken else scale
        got = m.unpack_signed(m.scale_pair(word, used))
        want = [max(-32768, min(32767, math.floor(v * scale / 256 + 0.5))) for v in m.unpack_signed(word)]
        wrong += list(got) != want
    return wrong == 0, f"{wrong} of 4000 scaled pairs differ from round-half-up and clamp"


# DRIVE SYNTHESIS

def synthesis_factor():
    k = np.arange(256)
    l11 = np.where((k >= 20) & (k < 60), 8000, 500)
    l22 = np.where((k >= 40) & (k < 100), 6000, 700)
    l21 = np.where((k >= 20) & (k < 60), 2000, 0)
    return m.factor_table(ints(l11), ints(l22), [(int(v), -int(v) // 2) for v in l21])


def check_drive_shape(broken):
    coef = m.Coef(m.coef_table())
    factor = synthesis_factor()
    l11 = np.array([w & 0xFFFF for w in factor[:256]], dtype=float)
    l22 = np.array([w >> 16 for w in factor[:256]], dtype=float)
    l21 = np.array([complex(*m.unpack_signed(w)) for w in factor[256:]])
    used = factor
    if broken:
        used = [((w & 0xFFFF) << 16) | (w >> 16) for w in factor[:256]] + factor[256:]

    state = m.XORSHIFT_SEED
    blocks = 64
    p0 = np.zeros(256)
    p1 = np.zeros(256)
    p10 = np.zeros(256, dtype=complex)
    for _ in range(blocks):
        buf, state = m.synthesize(used, coef, state)
        y = m.inverse_dit(buf, coef)
        f0 = np.fft.fft([v[0] for v in y])[:256]
        f1 = np.fft.fft([v[1] for v in y])[:256]
        p0 += np.abs(f0) ** 2 / blocks
        p1 += np.abs(f1) ** 2 / blocks
        p10 += f1 * np.conj(f0) / blocks

    bins = np.arange(1, 256)
    want0 = l11[bins] ** 2
    want1 = np.abs(l21[bins]) ** 2 + l22[bins] ** 2
    want10 = l21[bins] * l11[bins]
    db0 = np.max(np.abs(10 * np.log10(p0[bins] / want0)))
    db1 = np.mean(np.abs(10 * np.log10(p1[bins] / want1)))
    cross = np.abs(np.mean(p10[20:60]) - np.mean(want10[19:59])) / np.mean(np.abs(want10[19:59]))
    ok = db0 <= 0.5 and db1 <= 1.5 and cross <= 0.1
    return ok, (f"channel 0 within {db0:.2f} dB of L11^2 (limit 0.5), channel 1 mean {db1:.2f} dB "
                f"from |L21|^2 + L22^2 (limit 1.5), cross term {cross:.3f} from L21 L11 (limit 0.1)")


def check_taper(broken):
    taper = m.window_values("hann" if broken else "sine")
    coef = m.Coef(m.coef_table(taper=taper))
    worst = max(abs((coef.taper(n) ** 2 + coef.taper(255 - n) ** 2) / 2**32 - 1) for n in range(256))
    return worst <= 1e-4, f"largest deviation of t[n]^2 + t[n+256]^2 from one {worst:.1e}, limit 1e-4"


def check_boundaries(broken):
    taper = [65535] * 256 if broken else None
    coef = m.Coef(m.coef_table(taper=taper))
    factor = synthesis_factor()
    state = m.XORSHIFT_SEED
    tail = [0] * 256
    stream = []
    for _ in range(48):
        buf, state = m.synthesize(factor, coef, state)
        y = m.inverse_dit(buf, coef)
        half, tail = m.overlap_add(tail, y, coef)
        stream += [m.unpack_signed(w)[0] for w in half]
    steps = np.diff(np.array(stream, dtype=float)) ** 2
    at_boundary = steps[255::256].mean()
    inside = np.delete(steps, np.arange(255, len(steps), 256)).mean()
    ratio = at_boundary / inside
    return ratio <= 2.0, f"mean square step at half boundaries {ratio:.2f} times that inside, limit 2"


# LINK AND FRAMING

def check_link(broken):
    words = [0x0000_0001]
    words += [m.ESCAPE, m.header(m.OP_LOAD, m.TABLE_REFERENCE, 0, 2) ^ (0 if broken else 1 << 27), 0x2, 0x3]
    words += [m.ESCAPE, m.ESCAPE, 0x4]
    words += m.literal()
    words += [m.ESCAPE, m.header(m.OP_LOAD, 11, 0, 1), 0x5]
    words += m.load(m.TABLE_FACTOR, 511, [0x6, 0x7])
    words += m.readback(m.TABLE_FACTOR, 511, 2)
    engine = m.Engine()
    engine.feed_all(words)
    ring = engine.tables[m.TABLE_RING][:6]
    replies = [w for w, _ in engine.responses]
    ok = (ring == [0x1, 0x2, 0x3, 0x4, m.ESCAPE, 0x5] and engine.bad_packet
          and replies == [m.header(m.OP_READBACK, m.TABLE_FACTOR, 511, 2), 0x6, 0x7])
    return ok, f"ring {['%08X' % (w or 0) for w in ring]}, replies {len(replies)}"


def check_framing(broken):
    engine = m.Engine()
    tables = {m.TABLE_COEF: m.coef_table(), m.TABLE_SPECTRUM0: [0] * 512, m.TABLE_SPECTRUM1: [0] * 512,
              m.TABLE_REFERENCE: [0] * 512, m.TABLE_FACTOR: [0x0100_0100] * 256 + [0] * 256,
              m.TABLE_INVERSE0: [0x4000] * 256 + [0] * 256, m.TABLE_INVERSE1: [0] * 256 + [0x4000] * 256}
    for table, words in tables.items():
        engine.feed_all(m.load(table, 0, words))
    lead = 100 + (1 if broken else 0)
    engine.feed_all(random_pairs(lead, 1000))
    engine.feed_all(m.start())
    played = []
    for pair in random_pairs(512 + 256 * 3, 1000):
        engine.feed(pair)
        played.append(engine.request())
    want_bases = [(100 + 512 + 256 * i) % 512 for i in range(4)]
    halves = [h for h, _ in engine.halves]
    ok = (engine.frames == want_bases and halves == [1, 0, 1, 0]
          and not any(played[:767]) and any(played[767:]))
    return ok, f"frame bases {engine.frames}, loop halves {halves}"


CHECKS = [
    ("forward transform", check_forward),
    ("inverse transform", check_inverse),
    ("unpack", check_unpack),
    ("window layout", check_window),
    ("reciprocal square root", check_rsqrt),
    ("square root", check_sqrt),
    ("factor", check_factor),
    ("correction", check_correction),
    ("drive scaling", check_scale),
    ("drive spectrum shape", check_drive_shape),
    ("taper", check_taper),
    ("half boundaries", check_boundaries),
    ("link decode", check_link),
    ("framing and halves", check_framing),
]


def main():
    failures = 0
    for name, check in CHECKS:
        ok, detail = check(False)
        caught, broken_detail = check(True)
        caught = not caught
        verdict = "PASS" if ok and caught else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {name}: {detail}")
        print(f"     broken input {'caught' if caught else 'NOT caught'}: {broken_detail}")
    print("MODEL CHECKS FAIL" if failures else "MODEL CHECKS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
