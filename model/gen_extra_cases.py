#!/usr/bin/env python3

import argparse
import filecmp
import pathlib
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import psd_model as m

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "extra"
FIRST_LINE = "// made by model/gen_extra_cases.py, remake with: python3 model/gen_extra_cases.py"

# LIMITS SETTINGS
GAIN = 1
ALPHA = 0x8000                  # 0.5
FLAT_WINDOW = 65535
LOUD_FACTOR = 32767
FULL_SPECTRUM = 2**30
UNIT = 32767                    # 1.0 in the inverse response
NOISE = 8000
POSITIVE_BUTTERFLIES = (60, 64)     # stage 0 butterflies with a at +full scale and b at -full scale
NEGATIVE_BUTTERFLIES = (70, 200)    # and the other way round

# Random phases never line up enough to clip an inverse butterfly, so twiddle 0, which every first
# inverse stage uses, gets a full-scale sine as well. The hardware takes the table as loaded.
TWIDDLE_ZERO = (32767, 32767)


def clamp_bin(k):
    """Bins whose drive matrix is pulled below zero; every other bin is driven at full scale."""
    return k % 8 == 3


class SampleSource:
    def __init__(self, seed):
        self.state = seed

    def next(self):
        self.state = m.xorshift32(self.state)
        return self.state

    def sample(self, amplitude):
        return self.next() % (2 * amplitude + 1) - amplitude


# SATURATION RECORD

class Clips:
    """Stands in for the model's range monitor and keeps the side of every clip."""

    def __init__(self):
        self.low = {}
        self.high = {}

    def note(self, name, value, low, high):
        # The lower limit keeps the drive diagonal (0) apart from D21 (-2^31).
        if value < low:
            key = (name, low)
            self.low[key] = self.low.get(key, 0) + 1
        elif value > high:
            self.high[name] = self.high.get(name, 0) + 1


# LIMITS CASE

def limits_tables():
    bins = range(m.BINS)
    clamp = [clamp_bin(k) for k in bins]

    twiddles = m.twiddle_values()
    twiddles[0] = TWIDDLE_ZERO
    coef = m.coef_table(window=[FLAT_WINDOW] * 256, twiddles=twiddles)
    spectrum0 = m.pair_table([FULL_SPECTRUM if c else 0 for c in clamp], [FULL_SPECTRUM if c else 0 for c in clamp])
    spectrum1 = [0] * m.TABLE_WORDS
    reference = [0] * m.TABLE_WORDS

    level = [0 if c else LOUD_FACTOR for c in clamp]
    factor = m.factor_table(level, level, [(0, 0)] * m.BINS)

    diagonal = [(UNIT, 0) if c else (0, 0) for c in clamp]
    zero = [(0, 0)] * m.BINS
    inverse0, inverse1 = m.inverse_tables(diagonal, zero, zero, diagonal)

    return {
        m.TABLE_COEF: coef,
        m.TABLE_SPECTRUM0: spectrum0,
        m.TABLE_SPECTRUM1: spectrum1,
        m.TABLE_REFERENCE: reference,
        m.TABLE_FACTOR: factor,
        m.TABLE_INVERSE0: inverse0,
        m.TABLE_INVERSE1: inverse1,
    }


def limits_pairs():
    source = SampleSource(0x4C49_4D49)
    pairs = [m.pack(source.sample(NOISE), source.sample(NOISE)) for _ in range(m.FRAME)]
    for j in POSITIVE_BUTTERFLIES:
        pairs[j] = m.pack(32767, 32767)
        pairs[j + 256] = m.ESCAPE
    for j in NEGATIVE_BUTTERFLIES:
        pairs[j] = m.ESCAPE
        pairs[j + 256] = m.pack(32767, 32767)
    return pairs


def limits_case():
    engine = m.Engine()
    setup = []
    for table, words in limits_tables().items():
        setup += m.load(table, 0, words)
    setup += m.set_gain(GAIN, ALPHA) + m.start()
    engine.feed_all(setup)

    clips = Clips()
    m.ranges = clips
    pairs = m.sample_words(limits_pairs())
    engine.feed_all(pairs)
    m.ranges = None

    # Every saturation arm that the workload leaves unused must be reached, on both sides.
    for name in ("forward", "inverse"):
        assert clips.high.get(name, 0) > 0, f"no {name} butterfly clips high"
        assert clips.low.get((name, -32768), 0) > 0, f"no {name} butterfly clips low"
    assert clips.low.get(("drive", 0), 0) > 0, "no drive matrix diagonal falls below zero"
    assert engine.loop_count == 1 and not engine.overrun and not engine.aborted

    end = (m.readback(m.TABLE_SPECTRUM0, 0, 512) + m.readback(m.TABLE_SPECTRUM1, 0, 512)
           + m.readback(m.TABLE_FACTOR, 0, 512) + m.readback(m.TABLE_TRANSFORM, 0, 512)
           + m.readback(m.TABLE_OUTPUT, 256, 256) + m.status())
    engine.feed_all(end)
    summary = {"forward high": clips.high["forward"], "forward low": clips.low[("forward", -32768)],
               "inverse high": clips.high["inverse"], "inverse low": clips.low[("inverse", -32768)],
               "drive below zero": clips.low[("drive", 0)]}
    return {"in": setup, "pairs": pairs, "end": end, "responses": engine.responses, "loops": 1}, summary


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
        "pairs": case["pairs"],
        "end": case["end"],
        "rsp": [word for word, _ in responses],
        "rspmask": [mask for _, mask in responses],
    }
    counts = [len(sections["in"]), len(sections["pairs"]), len(sections["end"]), len(responses), 0,
              case["loops"], 0]
    labels = ["in words", "pairs words", "end words", "response words", "drive words", "loops",
              "slot period in cycles"]
    write_words(folder / f"{name}_info.hex", counts, [f"{label} ({value})" for label, value in zip(labels, counts)])
    for section, words in sections.items():
        write_words(folder / f"{name}_{section}.hex", words)


def generate(folder, verbose=False):
    folder.mkdir(parents=True, exist_ok=True)
    case, summary = limits_case()
    write_case(folder, "limits", case)
    if verbose:
        for label, count in summary.items():
            print(f"limits: {label}: {count}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare tests/cases/extra with a fresh run")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    args = parser.parse_args()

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
        print("EXTRA CASES STALE" if stale or extra else "EXTRA CASES UP TO DATE")
        return 1 if stale or extra else 0

    generate(args.out, verbose=True)
    print(f"cases written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
