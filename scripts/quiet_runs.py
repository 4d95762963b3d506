#!/usr/bin/env python3
# ============================================================================
# quiet_runs.py : frames after a burst and a quiet or noisy line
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


def config(sf):
    if sf == 4:
        return gen_cases.sf4_config(threshold=THRESHOLD[4])
    if sf == 8:
        return gen_cases.sf8_config(threshold=THRESHOLD[8])
    return None


def random_channel(rng):
    return Channel(cfo_hz=float(rng.uniform(-8e-5, 8e-5)) * CHIP_RATE, phase=float(rng.uniform(0, 2 * np.pi)),
                   ppm=float(rng.uniform(-15, 15)))


def one_run(job):
    """A burst that brings no frame, a line of noise only, then a frame; the
    result is whether that frame comes out with its length and crc_ok."""
    sf, index, sigma_range, quiet_symbols, quiet_cycles, seed = job
    rng = np.random.default_rng(seed)
    case = gen_cases.Case("quiet_%d_%d" % (sf, index), seed, "")
    case.sigma = float(rng.uniform(*sigma_range))
    case.idle_valid = True
    case.amplitude = float(rng.uniform(14, 20))
    cfg = config(sf)
    if cfg is not None:
        case.packet(10, cfg)
    case.gap(int(rng.integers(100, 400)))

    # Burst: a preamble alone, or a frame whose SFD has three errors
    if index % 2 == 0:
        bits = [0] * 560
    else:
        payload = rng.integers(0, 256, int(rng.integers(32, 80))).tolist()
        bits = frame_symbol_bits(payload, 560)
        for position in rng.choice(16, 3, replace=False):
            bits[560 + position] ^= 1
    case.transmit(bits, sf, random_channel(rng), [], lead=0, trail=0, frac=float(rng.uniform(0, 8)),
                  amplitude=float(rng.uniform(14, 20)))

    symbols = int(rng.integers(*quiet_symbols))
    case.gap(quiet_cycles if quiet_cycles else symbols * sf // 4)
    length = int(rng.integers(32, 64))
    case.frame(length, sf, random_channel(rng), preamble=560, lead=0, frac=float(rng.uniform(0, 8)))
    case.gap(600)
    case.windows = [(0, case.cursor)]
    try:
        frames = case.receive()
    except RuntimeError as error:
        return sf, index, case.sigma, False, "model stop: %s" % error
    last = case.frames[-1]["start"]
    received = [f for f in frames if f["end"] == "normal" and f["cycles"] and f["cycles"][0] > last]
    ok = any(f["status"] & 0xFFFF == length and (f["status"] >> 16) & 1 for f in received)
    words = ["%08x" % f["status"] for f in frames]
    return sf, index, case.sigma, ok, " ".join(words)


def main():
    parser = argparse.ArgumentParser(description="Frames after a burst without a frame and a quiet line")
    parser.add_argument("--runs", type=int, default=20)
    parser.add_argument("--sigma", type=float, nargs=2, default=(0.3, 1.0))
    parser.add_argument("--symbols", type=int, nargs=2, default=(1100, 1500))
    parser.add_argument("--cycles", type=int, default=0, help="a quiet line of this many cycles")
    parser.add_argument("--seed", type=int, default=60)
    parser.add_argument("-j", type=int, default=8)
    args = parser.parse_args()
    jobs = [(sf, index, tuple(args.sigma), tuple(args.symbols), args.cycles, args.seed * 100000 + sf * 1000 + index)
            for sf in (4, 8, 16) for index in range(args.runs)]
    with multiprocessing.Pool(args.j) as pool:
        results = pool.map(one_run, jobs)
    lost = 0
    for sf, index, sigma, ok, words in results:
        print("SF %2d run %2d sigma %.2f %s %s" % (sf, index, sigma, "ok  " if ok else "LOST", words))
        lost += 0 if ok else 1
    for sf in (4, 8, 16):
        count = sum(1 for r in results if r[0] == sf and not r[3])
        print("SF %d: %d of %d frames lost" % (sf, count, args.runs))
    print("%d of %d frames lost" % (lost, len(results)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
