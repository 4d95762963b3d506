#!/usr/bin/env python3
# ============================================================================
# settings_rtl.py : settings-sweep runs on the RTL bench
# ============================================================================

import argparse
import json
import multiprocessing
import os
import subprocess
import sys
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import gen_cases
import settings_sweep as ss
from bbrx_model import Config

# Code runs at every SF without noise (index 0 mod 3) and with it, at half
# a chip and with a second path, a code outside the supported set, and gain
# runs
RUNS = [
    ("code4r0", 0), ("code4r3", 1), ("code4hr1", 3), ("code4mr2", 6),
    ("code8", 0), ("code8", 1), ("code8h", 3), ("code8m", 5),
    ("code16", 0), ("code16", 2), ("code16h", 3), ("code16m", 6), ("code16x", 0),
    ("timing", 0), ("timing", 102), ("timing20", 50), ("carrier", 7), ("carrierw", 136),
    ("random", 11), ("random", 53), ("random", 102), ("random", 149),
]


def job_table(pool):
    jobs = {}
    args = argparse.Namespace(quick=False, seed=30, only=None, t_kp_min=ss.T_KP_MIN, t_ki_slack=ss.T_KI_SLACK)
    for _, group in ss.sweeps(args, pool):
        for job in group:
            jobs[(job[0], job[1])] = job
    return jobs


def write_run(job, folder, corrupt):
    """The run's stream and the model's words as the bench's sf16 case."""
    sweep, index, sf, fields, frames, amplitude, sigma, _ = job
    seed = zlib.crc32(("%s %d" % (sweep, index)).encode())
    cfg = Config(sf_sel=ss.SF_SEL[sf], **fields)
    case, _ = ss.build_case("%s_%d" % (sweep, index), seed, sf, cfg, frames, amplitude, sigma)
    stream = case.build(case.cursor)
    cases = os.path.join(folder, "tests", "cases")
    os.makedirs(cases, exist_ok=True)
    case.name = "sf16"
    words, _ = gen_cases.write_case(case, stream, cases, ss.bbrx_model.NUM_FINGERS)

    # A changed expected word shows that the bench compares every one
    if corrupt:
        path = os.path.join(cases, "sf16.exp")
        lines = open(path).read().splitlines()
        last = max(n for n, line in enumerate(lines) if not line.startswith("#") and line.strip())
        fields_ = lines[last].split()
        fields_[2] = "%08x" % (int(fields_[2], 16) ^ 1)
        lines[last] = " ".join(fields_)
        open(path, "w").write("\n".join(lines) + "\n")
    return len(words), sum(1 for w in words if w[0])


def main():
    parser = argparse.ArgumentParser(description="Settings-sweep runs on the RTL bench")
    parser.add_argument("--bench", default=os.path.join(ROOT, "build", "sim", "bbrx_tb"),
                        help="bench binary of make sim")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "settings_rtl"))
    parser.add_argument("--corrupt", action="store_true", help="change one expected word of each run")
    parser.add_argument("run", nargs="*", help="SWEEP:INDEX (default a fixed list)")
    args = parser.parse_args()
    if not os.access(args.bench, os.X_OK):
        print("settings_rtl: no bench binary %s (make sim builds it)" % args.bench)
        return 1
    runs = [(r.split(":")[0], int(r.split(":")[1], 0)) for r in args.run] or RUNS
    period = json.load(open(os.path.join(ROOT, "design.json")))["clocks"][0]["period_ns"]

    with multiprocessing.Pool(12) as pool:
        table = job_table(pool)
    failed = 0
    for name, index in runs:
        job = table.get((name, index))
        if job is None:
            print("FAIL  %s %d: no such run" % (name, index))
            failed += 1
            continue
        folder = os.path.join(args.out, "%s_%d" % (name, index))
        try:
            words, status = write_run(job, folder, args.corrupt)
        except RuntimeError as error:
            # The model stops on a tap off the line, and writes no words
            print("FAIL  %-12s %-6d model stopped: %s" % (name, index, error))
            failed += 1
            continue
        log = os.path.join(folder, "bench.log")
        with open(log, "w") as handle:
            subprocess.run([args.bench, "+test=sf16", "+period_ns=%s" % period], cwd=folder,
                           stdout=handle, stderr=subprocess.STDOUT, timeout=600)
        text = open(log).read()
        ok = "BENCH PASS" in text and "BENCH FAIL" not in text and "%Error" not in text
        failed += not ok
        print("%s  %-12s %-6d SF %2d code 0x%04x, %d words, %d status words"
              % ("PASS" if ok else "FAIL", name, index, job[2], job[3]["code"], words, status))
    print("%d of %d runs differ from the model or failed on the bench" % (failed, len(runs)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
