#!/usr/bin/env python3
# ============================================================================
# code_check.py : searcher sums of a spreading code without noise
# ============================================================================

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from channel import PULSE_SPAN, raised_cosine

SIDE_LOBE_LIMIT = 4
PASS_ADVANCES = 32
THRESHOLD = {4: 128, 8: 240, 16: 480}

# Grid of the sub-chip timing, the carrier phase and the chip amplitude
TIMING_STEPS = 64
PHASE_STEPS = 128
AMPLITUDES = (14.0, 16.0, 18.0, 20.0)


# ----------------------------------------------------------------------------
# Code properties
# ----------------------------------------------------------------------------

def chips(code, sf):
    return np.array([1 - 2 * ((code >> i) & 1) for i in range(sf)], dtype=np.int64)


def side_lobe(code, sf):
    c = chips(code, sf)
    return max(abs(int(np.dot(c, np.roll(c, -s)))) for s in range(1, sf))


def classes(sf):
    """Least member and size of every class under cyclic shift and inversion."""
    mask = (1 << sf) - 1
    seen = set()
    least = []
    for code in range(1 << sf):
        if code in seen:
            continue
        members = set()
        for inverted in (code, code ^ mask):
            for r in range(sf):
                members.add(((inverted >> r) | (inverted << (sf - r))) & mask)
        seen |= members
        least.append((code, len(members)))
    return least


# ----------------------------------------------------------------------------
# Steady sums of the preamble
# ----------------------------------------------------------------------------

def energies(codes, sf, timing, phase, amplitude):
    """Energy per line advance of every code phase s, for the preamble sampled
    timing chips after each chip's peak, derotated and hard-limited.

    codes is N x SF chips; the result is N x SF, and s = 0 is the sampled
    phase. Chip k of the line is the sum over m of c[k - m] j^-m p(m + timing)
    at the given carrier phase, rounded and saturated as the sample bus is.
    """
    line = np.zeros(codes.shape, dtype=np.complex128)
    for m in range(-PULSE_SPAN, PULSE_SPAN + 1):
        weight = float(raised_cosine(m + timing))
        if weight != 0.0:
            line += np.roll(codes, m, axis=1) * (1j ** (-m)) * weight
    line *= amplitude * np.exp(1j * phase)
    sign_i = np.where(np.clip(np.round(line.real), -32, 31) < 0, -1, 1)
    sign_q = np.where(np.clip(np.round(line.imag), -32, 31) < 0, -1, 1)
    out = np.zeros(codes.shape, dtype=np.int64)
    for s in range(sf):
        shifted = np.roll(codes, -s, axis=1)
        out[:, s] = np.abs((shifted * sign_i).sum(1)) + np.abs((shifted * sign_q).sum(1))
    return out


def grid():
    for amplitude in AMPLITUDES:
        for t in range(TIMING_STEPS):
            timing = -0.5 + (t + 0.5) / TIMING_STEPS
            for p in range(PHASE_STEPS):
                yield timing, 2 * np.pi * p / PHASE_STEPS, amplitude


def near_mask(sf):
    near = np.zeros(sf, dtype=bool)
    near[[0, 1, sf - 1]] = True
    return near


def survey(code_list, sf):
    """Per code over the grid: the least best near-phase energy, the largest
    far-phase energy and the least margin between the two in one condition."""
    codes = np.array([chips(c, sf) for c in code_list])
    near = near_mask(sf)
    floor = np.full(len(code_list), 1 << 20)
    far = np.zeros(len(code_list), dtype=np.int64)
    margin = np.full(len(code_list), 1 << 20)
    for timing, phase, amplitude in grid():
        e = energies(codes, sf, timing, phase, amplitude)
        best_near = e[:, near].max(1)
        best_far = e[:, ~near].max(1)
        floor = np.minimum(floor, best_near)
        far = np.maximum(far, best_far)
        margin = np.minimum(margin, best_near - best_far)
    return floor, far, margin


def worst_conditions(code, sf, threshold):
    """Grid points at which a far phase ties or beats the near phases, or, at
    SF 16, reaches the threshold over a pass."""
    codes = chips(code, sf)[None, :]
    near = near_mask(sf)
    points = []
    for timing, phase, amplitude in grid():
        e = energies(codes, sf, timing, phase, amplitude)[0]
        best_far = e[~near].max()
        if best_far >= e[near].max() or (sf == 16 and PASS_ADVANCES * best_far >= threshold):
            points.append((timing, phase, amplitude))
    return points


def verdict(sf, lobe, floor, far, margin, threshold):
    reasons = []
    if lobe >= sf or lobe > SIDE_LOBE_LIMIT:
        reasons.append("side lobe %d" % lobe)
    if margin <= 0:
        reasons.append("a far phase ties or beats the near phases")
    if sf == 16 and PASS_ADVANCES * far >= threshold:
        reasons.append("far phases reach %d in a pass" % (PASS_ADVANCES * far))
    if PASS_ADVANCES * floor < threshold:
        reasons.append("near phases fall to %d in a pass" % (PASS_ADVANCES * floor))
    return reasons


# ----------------------------------------------------------------------------
# Comparison with the model
# ----------------------------------------------------------------------------

def validate(count, skew, seed=1):
    """Energies of the model's searcher over a noiseless preamble against the
    formula, at random codes, timings and phases. skew moves the formula's
    timing, so that the comparison can be seen to fail."""
    import gen_cases
    import settings_trace
    from bbrx_model import Config
    from channel import Channel
    from frame_tx import frame_symbol_bits

    rng = np.random.default_rng(seed)
    mismatches = 0
    for trial in range(count):
        sf = int(rng.choice([4, 8, 16]))
        code = int(rng.integers(0, 1 << sf))
        phase = float(rng.uniform(0, 2 * np.pi))
        frac = float(rng.uniform(0, 8))
        amplitude = float(rng.uniform(14, 20))
        case = gen_cases.Case("check", trial, "check")
        case.amplitude = amplitude
        case.sigma = 0.0
        case.packet(10, Config(sf_sel={4: 0, 8: 1, 16: 2}[sf], code=code, threshold=(1 << 17) - 1))
        case.gap(300)
        case.transmit(frame_symbol_bits([0] * 32, 200), sf, Channel(phase=phase), [], code=code, lead=6, frac=frac)
        stream = case.build(case.cursor)
        samples_i, samples_q = stream.quantize()
        rx = settings_trace.RecordingReceiver(3)
        rx.adv = []
        for cycle, words in case.packets:
            rx.add_cfg(cycle, words)
        start = 306
        for t in range(start + 400):
            rx.step(stream.valid[t], stream.cs[t], list(zip(samples_i[t].tolist(), samples_q[t].tolist())))
        seen = [e for c, _, _, e in rx.adv if c > start + 100][:8]
        if len(seen) < 8:
            raise SystemExit("validate: too few searcher advances in trial %d" % trial)

        # The on-time samples are the even ones
        timing = ((2 * np.ceil((8 * start + frac) / 2) - 8 * start - frac) / 2 + 0.5) % 1.0 - 0.5 + skew
        shapes = []
        for r in range(4):
            e = energies(chips(code, sf)[None, :], sf, timing, phase + r * np.pi / 2, amplitude)[0]
            shapes += [list(np.roll(e, x)) for x in range(sf)]
        if not all(list(e) in shapes for e in seen):
            mismatches += 1
            print("mismatch: SF %d code 0x%04x phase %.3f frac %.3f amplitude %.2f, model %s" %
                  (sf, code, phase, frac, amplitude, seen[0]))
    print("%d of %d noiseless preambles match the model's searcher energies" % (count - mismatches, count))
    return 1 if mismatches else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Searcher sums of spreading codes on a channel without noise")
    parser.add_argument("--validate", type=int, metavar="N", help="compare N random preambles with the model")
    parser.add_argument("--skew", type=float, default=0.0, help="timing error of the formula, chips (validate)")
    parser.add_argument("sf", type=int, nargs="?", choices=(4, 8, 16))
    parser.add_argument("code", nargs="*", type=lambda v: int(v, 0), help="codes to check (default every class)")
    parser.add_argument("--threshold", type=int, help="searcher threshold (default 128, 240, 480 by SF)")
    args = parser.parse_args()
    if args.validate:
        return validate(args.validate, args.skew)
    if args.sf is None:
        parser.error("give SF")
    sf = args.sf
    threshold = args.threshold if args.threshold is not None else THRESHOLD[sf]
    mask = (1 << sf) - 1
    if args.code:
        code_list = [c & mask for c in args.code]
        sizes = [1] * len(code_list)
    else:
        code_list, sizes = (list(v) for v in zip(*classes(sf)))
    sizes = np.array(sizes)

    floor, far, margin = survey(code_list, sf)
    meets = np.zeros(len(code_list), dtype=bool)
    for n, code in enumerate(code_list):
        lobe = side_lobe(code, sf)
        reasons = verdict(sf, lobe, floor[n], far[n], margin[n], threshold)
        meets[n] = not reasons
        if args.code:
            print("SF %d code 0x%04x: side lobe %d, near phases at least %d, far phases at most %d per advance, margin %d: %s"
                  % (sf, code, lobe, floor[n], far[n], margin[n],
                     "meets the rule at threshold %d" % threshold if not reasons else ", ".join(reasons)))

    if not args.code:
        lobes = np.array([side_lobe(c, sf) for c in code_list])
        print("SF %d, threshold %d, classes under cyclic shift and inversion (codes)" % (sf, threshold))
        print("%-10s %14s %14s %14s %14s" % ("side lobe", "classes", "margin > 0", "far < thr", "rule met"))
        for lobe in sorted(set(lobes.tolist())):
            pick = lobes == lobe
            ties = pick & (margin > 0)
            low = pick & ((PASS_ADVANCES * far < threshold) if sf == 16 else True)
            columns = [pick, ties, low, pick & meets]
            print("%-10d" % lobe + "".join(" %6d (%5d)" % (c.sum(), sizes[c].sum()) for c in columns))
        print("%d classes (%d codes) of %d meet the rule" % (meets.sum(), sizes[meets].sum(), len(code_list)))
        return 0
    return 0 if meets.all() else 1


if __name__ == "__main__":
    sys.exit(main())
