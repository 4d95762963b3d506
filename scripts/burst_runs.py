#!/usr/bin/env python3
# ============================================================================
# burst_runs.py : false SFDs from bursts that bring no frame
# ============================================================================

import argparse
import multiprocessing
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
from channel import CHIP_RATE, Channel
from frame_tx import frame_symbol_bits

THRESHOLD = {4: 136, 8: 220, 16: 480}
LINE_SYMBOLS = 1100


def config(sf):
    if sf == 4:
        return gen_cases.sf4_config(threshold=THRESHOLD[4])
    if sf == 8:
        return gen_cases.sf8_config(threshold=THRESHOLD[8])
    return None


def one_run(job):
    """A burst without a frame, then a line of noise alone that outlasts its
    track; the result is every status word that the receiver writes."""
    sf, index, seed = job
    rng = np.random.default_rng(seed)
    case = gen_cases.Case("burst_%d_%d" % (sf, index), seed, "")
    case.sigma = float(rng.uniform(0.0, 5.0))
    case.idle_valid = True
    cfg = config(sf)
    if cfg is not None:
        case.packet(10, cfg)
    case.gap(int(rng.integers(100, 400)))

    # A preamble alone, or a frame whose SFD has three bits wrong
    if index % 2 == 0:
        bits = [0] * 560
    else:
        payload = rng.integers(0, 256, int(rng.integers(32, 65))).tolist()
        bits = frame_symbol_bits(payload, 560)
        for position in rng.choice(16, 3, replace=False):
            bits[560 + position] ^= 1
    channel = Channel(cfo_hz=float(rng.uniform(-8e-5, 8e-5)) * CHIP_RATE, phase=float(rng.uniform(0, 2 * np.pi)),
                      ppm=float(rng.uniform(-15, 15)))
    case.transmit(bits, sf, channel, [], lead=0, trail=0, frac=float(rng.uniform(0, 8)),
                  amplitude=float(rng.uniform(14, 20)))
    case.gap(LINE_SYMBOLS * sf // 4)
    case.windows = [(0, case.cursor)]
    try:
        frames = case.receive()
    except RuntimeError as error:
        return sf, index % 2, case.sigma, None, str(error)
    return sf, index % 2, case.sigma, [frame["status"] for frame in frames if frame["status"] is not None], ""


def main():
    parser = argparse.ArgumentParser(description="False SFDs from bursts without a frame")
    parser.add_argument("--runs", type=int, default=100, help="bursts of each kind at each SF")
    parser.add_argument("--seed", type=int, default=70)
    parser.add_argument("-j", type=int, default=4)
    parser.add_argument("--list", action="store_true", help="print every burst that gives a status word")
    args = parser.parse_args()
    jobs = [(sf, index, args.seed * 10000000 + sf * 100000 + index)
            for sf in (4, 8, 16) for index in range(2 * args.runs)]
    with multiprocessing.Pool(args.j) as pool:
        results = pool.map(one_run, jobs, chunksize=8)

    # A status word is a length error, or a false frame with a length in range
    # The model stops a run when a finger's tap leaves the line
    print("%-3s %-9s %7s %13s %12s %7s" % ("SF", "burst", "bursts", "length error", "false frame", "stops"))
    totals = {}
    for sf in (4, 8, 16):
        for kind, label in ((0, "preamble"), (1, "stream")):
            runs = [r for r in results if r[0] == sf and r[1] == kind]
            done = [r[3] for r in runs if r[3] is not None]
            errors = sum(1 for words in done if any(s >> 17 & 1 for s in words))
            false = sum(1 for words in done if any(not s >> 17 & 1 for s in words))
            counts = (len(runs), errors, false, len(runs) - len(done))
            totals[kind] = [a + b for a, b in zip(totals.get(kind, [0] * 4), counts)]
            print("%-3d %-9s %7d %13d %12d %7d" % (sf, label, *counts))
    for kind, label in ((0, "preamble"), (1, "stream")):
        print("all %-9s %7d %13d %12d %7d" % (label, *totals[kind]))
    if args.list:
        for sf, kind, sigma, words, stop in results:
            if words or stop:
                print("SF %2d %s sigma %.2f %s" % (sf, "stream" if kind else "preamble", sigma,
                                                  stop or " ".join("%08x" % w for w in words)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
