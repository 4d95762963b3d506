#!/usr/bin/env python3
# ============================================================================
# settings_sweep.py : spreading codes and loop gains in the model
# ============================================================================

import argparse
import multiprocessing
import os
import sys
import time
import traceback
import zlib

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import bbrx_model
import gen_cases
from bbrx_model import Config
from channel import CARRIER, CHIP_RATE, Channel
from frame_tx import frame_bits, frame_symbol_bits

SF_SEL = {4: 0, 8: 1, 16: 2}
THRESHOLD = {4: 128, 8: 240, 16: 480}

# Both ends of the supported thresholds, and the noise on the samples ahead
# of and in a frame, per component
THRESHOLD_RANGE = {4: (128, 144), 8: (200, 240), 16: (400, 480)}
SIGMAS = (0.0, 2.0, 5.0)
PREAMBLE = 560
PPM_LIMIT = 20.0
TAP_HIGH = 12

# smp_cs rises up to 400 cycles ahead of a frame, more than two search
# periods at SF 16, so that the preamble starts anywhere in a search
LEAD_SPAN = 400

# Second paths of the multipath runs: delay in chips and the largest gain
SECOND_DELAYS = (1.0, 1.5, 2.0, 3.0)
SECOND_GAIN = 0.42

# Supported settings as the interface specification gives them
SIDE_LOBE_LIMIT = 4
T_KP_MIN = 1
T_KI_SLACK = 1

# Codes of the gain runs (bits above SF are ignored), and SF 16 codes with
# side lobes of 8 and 12 that are known to lose frames
GAIN_CODE = {4: 0x0008, 8: 0x0008, 16: 0x1308}
LOSSY_CODES = [0x48B3, 0xE59A, 0x0FE8, 0xC8CA, 0x1E61, 0xF5B5, 0xEBE9, 0x5745, 0x3DC4, 0x253D]
CFO_LIMIT = PPM_LIMIT * 1e-6 * CARRIER / CHIP_RATE


class SweepError(Exception):
    pass


# ----------------------------------------------------------------------------
# Code properties
# ----------------------------------------------------------------------------

def chips(code, sf):
    return [1 - 2 * ((code >> i) & 1) for i in range(sf)]


def side_lobes(code, sf):
    c = chips(code, sf)
    return [sum(c[i] * c[(i + s) % sf] for i in range(sf)) for s in range(1, sf)]


def code_supported(code, sf):
    return all(abs(r) < sf and abs(r) <= SIDE_LOBE_LIMIT for r in side_lobes(code, sf))


def code_class(code, sf):
    """Least member of the code's class under cyclic shift and inversion."""
    mask = (1 << sf) - 1
    members = []
    for inverted in (code, code ^ mask):
        for r in range(sf):
            members.append(((inverted >> r) | (inverted << (sf - r))) & mask)
    return min(members)


# ----------------------------------------------------------------------------
# One run of the model
# ----------------------------------------------------------------------------

def run_model(case, fingers):
    """Frames of a case, the lowest and highest tap that any finger held, and the
    least distance of a finger's tap from its end of the line."""
    stream = case.build(case.cursor)
    i_samples, q_samples = stream.quantize()
    valid = stream.valid.tolist()
    cs = stream.cs.tolist()

    rx = bbrx_model.Receiver(fingers)
    for cycle, words in case.packets:
        rx.add_cfg(cycle, words)
    low, high, margin = TAP_HIGH, 0, TAP_HIGH
    off_line = None
    for t in range(case.total):
        word = list(zip(i_samples[t].tolist(), q_samples[t].tolist()))
        try:
            rx.step(valid[t], cs[t], word)
        except RuntimeError as error:
            # The model stops on a tap outside the line
            if "out of range" not in str(error):
                raise
            off_line = str(error)
            break
        for f, finger in enumerate(rx.fingers):
            tap = finger["tap"]
            low = min(low, tap)
            high = max(high, tap)
            margin = min(margin, tap, TAP_HIGH - (f == 0) - tap)

    for frame in rx.frames:
        frame["bits"] = bbrx_model.viterbi_decode(frame["softs"]) if frame["softs"] else []
        frame["status"] = None
        if frame["softs"]:
            frame["status"] = bbrx_model.out_stage(frame, frame["bits"], frame["capture"])[-1][2]
    return rx, low, high, margin, off_line


def build_case(name, seed, sf, cfg, frames, amplitude, sigma):
    """frames: (length, ppm, cfo in cycles per chip, phase, sample offset or
    None, second path or None) per frame. The first path has the chip
    amplitude, and a second path is (delay in chips, gain relative to it)."""
    case = gen_cases.Case(name, seed, name)
    case.amplitude = amplitude
    case.sigma = sigma
    case.packet(10, cfg)
    case.gap(300)
    sent = []
    for length, ppm, cfo, phase, frac, second in frames:
        payload = case.rng.integers(0, 256, length).tolist()
        bits = frame_symbol_bits(payload, PREAMBLE)
        taps = ((0.0, 1.0),) if second is None else ((0.0, 1.0), second)
        channel = Channel(taps=taps, cfo_hz=cfo * CHIP_RATE, phase=phase, ppm=ppm)
        # The first path keeps the chip amplitude
        channel.taps = [(float(d), complex(g)) for d, g in taps]
        first = case.cursor
        lead = int(case.rng.integers(2, 2 + LEAD_SPAN))
        last = case.transmit(bits, sf, channel, [], code=cfg.code, lead=lead, frac=frac)
        case.gap(300)
        sent.append((length, frame_bits(payload)[:48 + 8 * length], first, last))
    return case, sent


def check_frames(rx, sent):
    """Frames received whole; a frame counts when one status word falls in its
    own window and reports its length with the CRC matched."""
    good = 0
    statuses = []
    for length, bits, first, last in sent:
        own = [f for f in rx.frames if f["status"] is not None and first <= f["start"] <= last]
        statuses.append(own[0]["status"] if len(own) == 1 else None)
        if len(own) != 1 or own[0]["status"] != (length | 1 << 16):
            continue
        if own[0]["bits"][:len(bits)] != bits:
            raise SweepError("CRC matched on wrong bits")
        good += 1
    return good, statuses


def run_one(job):
    """job: (sweep, index, sf, cfg fields, frames, amplitude, sigma, claimed)."""
    sweep, index, sf, fields, frames, amplitude, sigma, claimed = job
    seed = zlib.crc32(("%s %d" % (sweep, index)).encode())
    result = {"sweep": sweep, "index": index, "sf": sf, "fields": fields, "claimed": claimed,
              "frames": len(frames), "good": 0, "off_line": None, "error": None,
              "low": None, "high": None, "margin": None, "statuses": [], "searches": 0, "found": 0}
    try:
        cfg = Config(sf_sel=SF_SEL[sf], **fields)
        case, sent = build_case("%s_%d" % (sweep, index), seed, sf, cfg, frames, amplitude, sigma)
        rx, low, high, margin, off_line = run_model(case, bbrx_model.NUM_FINGERS)
        result["low"], result["high"], result["margin"], result["off_line"] = low, high, margin, off_line
        result["searches"], result["found"] = rx.stats["search_done"], rx.stats["found"]
        if off_line is None:
            result["good"], result["statuses"] = check_frames(rx, sent)
    except Exception:
        result["error"] = traceback.format_exc(limit=3)
    return result


# ----------------------------------------------------------------------------
# Sweeps
# ----------------------------------------------------------------------------

def code_frames(rng, half=False, multipath=False):
    """Frames of 32 to 48 bytes: no offset at phase 0 and at a random phase,
    then drift at both ends and at random, the carrier locked to the chip rate.
    The sub-chip timing is random, or within 0.1 chip of half a chip, and a
    second path is added on request."""
    frames = []
    for ppm, phase in ((0.0, 0.0), (0.0, None), (PPM_LIMIT, None), (-PPM_LIMIT, None), (None, None), (None, 0.0)):
        if ppm is None:
            ppm = float(rng.uniform(-PPM_LIMIT, PPM_LIMIT))
        if phase is None:
            phase = float(rng.uniform(0, 2 * np.pi))
        # The on-time samples are the even ones, so a frame that starts at an
        # odd sample offset is sampled half a chip from each peak
        frac = None
        if half:
            frac = 1.0 + float(rng.uniform(-0.2, 0.2)) + 2 * int(rng.integers(4))
        second = None
        if multipath:
            gain = float(rng.uniform(0.2, SECOND_GAIN)) * np.exp(1j * rng.uniform(0, 2 * np.pi))
            second = (float(rng.choice(SECOND_DELAYS)), complex(gain))
        frames.append((int(rng.integers(32, 49)), ppm, ppm * 1e-6 * CARRIER / CHIP_RATE, phase, frac, second))
    return frames


def code_jobs(name, sf, codes, claimed, seed, half=False, multipath=False):
    """Six frames per code, at a random chip amplitude of 14 to 20. The codes
    take the noise levels and both ends of the supported thresholds in turn."""
    rng = np.random.default_rng(seed)
    jobs = []
    for n, code in enumerate(codes):
        sigma = SIGMAS[n % len(SIGMAS)]
        threshold = THRESHOLD_RANGE[sf][(n // len(SIGMAS)) % 2]
        fields = {"code": code, "threshold": threshold}
        jobs.append((name, n, sf, fields, code_frames(rng, half, multipath), float(rng.uniform(14.0, 20.0)),
                     sigma, claimed))
    return jobs


def class_members(sf, seed, supported, per_class):
    """Members of every class of codes, drawn at random within the class."""
    rng = np.random.default_rng(seed)
    classes = {}
    for code in range(1 << sf):
        if code_supported(code, sf) == supported:
            classes.setdefault(code_class(code, sf), []).append(code)
    picked = []
    for _, members in sorted(classes.items()):
        picked += [int(c) for c in rng.choice(members, min(per_class, len(members)), replace=False)]
    return picked


def gain_jobs(name, settings, amplitude, supported, seed, reps=1):
    """Each setting at each SF and both ends of the drift, one frame of L = 512,
    the carrier locked to the chip rate."""
    rng = np.random.default_rng(seed)
    jobs = []
    for t_kp, t_ki, c_kp, c_ki in settings:
        for sf in (4, 8, 16):
            for ppm in (PPM_LIMIT, -PPM_LIMIT):
                for _ in range(reps):
                    fields = {"code": GAIN_CODE[sf], "threshold": THRESHOLD[sf],
                              "t_kp": t_kp, "t_ki": t_ki, "c_kp": c_kp, "c_ki": c_ki}
                    frame = (512, ppm, ppm * 1e-6 * CARRIER / CHIP_RATE, float(rng.uniform(0, 2 * np.pi)), None, None)
                    jobs.append((name, len(jobs), sf, fields, [frame], amplitude, gen_cases.SIGMA,
                                 supported(t_kp, t_ki)))
    return jobs


def random_gain_jobs(count, supported, seed):
    """Gains drawn within the supported set, with a random SF, amplitude, drift
    and carrier offset."""
    rng = np.random.default_rng(seed)
    jobs = []
    while len(jobs) < count:
        sf = int(rng.choice([4, 8, 16]))
        t_kp, t_ki, c_kp, c_ki = (int(v) for v in rng.integers(0, 8, 4))
        if not supported(t_kp, t_ki):
            continue
        ppm = float(rng.uniform(-PPM_LIMIT, PPM_LIMIT))
        cfo = float(rng.uniform(-CFO_LIMIT, CFO_LIMIT))
        fields = {"code": GAIN_CODE[sf], "threshold": THRESHOLD[sf],
                  "t_kp": t_kp, "t_ki": t_ki, "c_kp": c_kp, "c_ki": c_ki}
        frame = (512, ppm, cfo, float(rng.uniform(0, 2 * np.pi)), None, None)
        jobs.append(("random", len(jobs), sf, fields, [frame], float(rng.uniform(14.0, 20.0)),
                     gen_cases.SIGMA, True))
    return jobs


def sweeps(args, pool):
    def supported(t_kp, t_ki):
        return t_kp >= args.t_kp_min and t_ki >= t_kp - args.t_ki_slack

    quick = args.quick
    seed = args.seed
    groups = []

    # Codes
    if args.only in (None, "codes"):
        sf4 = [c for c in range(16) if code_supported(c, 4)]
        sf4_out = [c for c in range(16) if not code_supported(c, 4)]
        sf8 = [c for c in range(256)[::8 if quick else 1] if code_supported(c, 8)]
        sf8_out = [c for c in range(256)[::8 if quick else 1] if not code_supported(c, 8)]
        sf16 = class_members(16, seed, True, 1 if quick else 2)[::40 if quick else 1]
        sf16_out = LOSSY_CODES + class_members(16, seed + 1, False, 1)[::40 if quick else 8]

        # SF 4 has few codes, so they run several times
        reps = 1 if quick else 16
        for variant, half, multipath in (("", False, False), ("h", True, False), ("m", False, True)):
            title = {"": "", "h": ", half chip", "m": ", two paths"}[variant]
            sf4_jobs = []
            for n in range(reps):
                sf4_jobs += code_jobs("code4%sr%d" % (variant, n), 4, sf4 * 3, True, seed + 4 + 100 * n, half,
                                      multipath)
            groups.append(("codes SF 4, supported" + title, sf4_jobs))
            groups.append(("codes SF 8, supported" + title,
                           code_jobs("code8" + variant, 8, sf8, True, seed + 8, half, multipath)))
            sf16_codes = sf16 if not variant else sf16[::2]
            groups.append(("codes SF 16, supported" + title,
                           code_jobs("code16" + variant, 16, sf16_codes, True, seed + 16, half, multipath)))
        groups.append(("codes SF 4, others", code_jobs("code4x", 4, sf4_out, False, seed + 5)))
        groups.append(("codes SF 8, others", code_jobs("code8x", 8, sf8_out, False, seed + 9)))
        others = code_jobs("code16x", 16, sf16_out, False, seed + 17)
        for lobe in (8, 12, 16):
            groups.append(("codes SF 16, side lobes %d" % lobe,
                           [job for job in others if max(abs(r) for r in side_lobes(job[3]["code"], 16)) == lobe]))

    # Gains
    if args.only in (None, "gains"):
        t_kps = (0, 1, 4, 7) if quick else range(8)
        t_kis = (0, 2, 5, 7) if quick else range(8)
        timing = [(t_kp, t_ki, 2, 4) for t_kp in t_kps for t_ki in t_kis]
        edge = [(t_kp, max(t_kp - args.t_ki_slack, 0), 2, 4) for t_kp in range(args.t_kp_min, 8)]
        edge += [(args.t_kp_min, t_ki, 2, 4) for t_ki in range(8)]
        c_gains = (0, 3, 7) if quick else range(8)
        carrier = [(args.t_kp_min, 0, c_kp, c_ki) for c_kp in c_gains for c_ki in c_gains]
        weak = [(7, max(7 - args.t_ki_slack, 0), c_kp, c_ki) for c_kp in c_gains for c_ki in c_gains]
        groups.append(("timing gains, supported", gain_jobs("timing", [g for g in timing if supported(*g[:2])],
                                                           14.0, supported, seed + 40)
                       + gain_jobs("timing20", [g for g in timing if supported(*g[:2])], 20.0, supported, seed + 41)))
        groups.append(("timing gains, others", gain_jobs("timingx", [g for g in timing if not supported(*g[:2])],
                                                        14.0, supported, seed + 42)
                       + gain_jobs("timingx20", [g for g in timing if not supported(*g[:2])], 20.0, supported,
                                   seed + 43)))
        if not quick:
            groups.append(("timing gains, edge, repeated", gain_jobs("edge", edge, 14.0, supported, seed + 44, 2)
                           + gain_jobs("edge20", edge, 20.0, supported, seed + 45, 2)))
        groups.append(("carrier gains, strong timing", gain_jobs("carrier", carrier, 20.0, supported, seed + 46)))
        groups.append(("carrier gains, weak timing", gain_jobs("carrierw", weak, 14.0, supported, seed + 47)))
        groups.append(("random gains, supported", random_gain_jobs(12 if quick else 150, supported, seed + 48)))
    return groups


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def describe(result):
    f = result["fields"]
    text = "SF %2d code 0x%04x" % (result["sf"], f["code"])
    if "t_kp" in f:
        text += " gains %d %d %d %d" % (f["t_kp"], f["t_ki"], f["c_kp"], f["c_ki"])
    return text


def outcome(result):
    if result["error"]:
        return "error"
    if result["off_line"]:
        return "off line"
    return "ok" if result["good"] == result["frames"] else "lost %d" % (result["frames"] - result["good"])


def summary(title, results):
    frames = sum(r["frames"] for r in results)
    good = sum(r["good"] for r in results)
    lost = sum(1 for r in results if not r["error"] and not r["off_line"] and r["good"] < r["frames"])
    off = sum(1 for r in results if r["off_line"])
    edge = sum(1 for r in results if not r["off_line"] and r["margin"] == 0)
    taps = [r for r in results if r["low"] is not None and not r["off_line"]]
    low = min((r["low"] for r in taps), default="-")
    high = max((r["high"] for r in taps), default="-")
    print("%-36s %5d %6d %6d %5d %5d %5s %5s %5d" % (title, len(results), frames, good, lost, off, low, high, edge))


def main():
    parser = argparse.ArgumentParser(description="Spreading codes and loop gains in the reference model")
    parser.add_argument("--quick", action="store_true", help="a sample of each sweep")
    parser.add_argument("--jobs", type=int, default=8, help="processes")
    parser.add_argument("--only", choices=["codes", "gains"])
    parser.add_argument("--t-kp-min", type=int, default=T_KP_MIN, help="least supported t_kp")
    parser.add_argument("--t-ki-slack", type=int, default=T_KI_SLACK,
                        help="t_ki down to t_kp minus this is supported")
    parser.add_argument("--seed", type=int, default=30)
    parser.add_argument("--list", help="write every run to this file")
    args = parser.parse_args()

    processes = max(1, min(args.jobs, os.cpu_count() or 1))
    start = time.time()
    with multiprocessing.Pool(processes) as pool:
        groups = sweeps(args, pool)
        jobs = [job for _, group in groups for job in group]
        results = pool.map(run_one, jobs, chunksize=1)
    elapsed = time.time() - start

    print("%-36s %5s %6s %6s %5s %5s %5s %5s %5s" % ("Sweep", "runs", "frames", "good", "lost", "off", "tap", "tap",
                                                     "at"))
    print("%-36s %5s %6s %6s %5s %5s %5s %5s %5s" % ("", "", "", "", "", "line", "low", "high", "end"))
    position = 0
    for title, group in groups:
        summary(title, results[position:position + len(group)])
        position += len(group)
    print("%d runs in %.0f s with %d processes, seed %d" % (len(results), elapsed, processes, args.seed))

    if args.list:
        with open(args.list, "w") as handle:
            for r in results:
                statuses = " ".join("-" if v is None else "%06x" % v for v in r["statuses"])
                handle.write("%-10s %-6s %-34s %-9s taps %s to %s margin %s searches %d status %s\n"
                             % (r["sweep"], r["index"], describe(r), outcome(r), r["low"], r["high"],
                                r["margin"], r["searches"], statuses))

    # Failures
    errors = [r for r in results if r["error"]]
    failed = [r for r in results if r["claimed"] and not r["error"] and outcome(r) != "ok"]

    # A gain run that loses its frame is run again with the default gains on
    # the same stream, to tell an acquisition loss from a loop failure
    for r in failed:
        r["note"] = ""
        if "t_kp" in r["fields"]:
            job = jobs[results.index(r)]
            fields = dict(job[3], t_kp=3, t_ki=4, c_kp=2, c_ki=4)
            again = run_one(job[:3] + (fields,) + job[4:])
            r["note"] = ", default gains %s" % outcome(again)
    outside = [r for r in results if not r["claimed"] and outcome(r) not in ("ok", "error")]
    if outside:
        print("\nRuns not held to the result, %d failed, among them:" % len(outside))
        for r in outside[:12]:
            print("  %-34s %s" % (describe(r), outcome(r)))
    for r in errors:
        print("\nERROR %s\n%s" % (describe(r), r["error"]))
    for r in failed:
        print("FAIL  %-34s %s, taps %s to %s%s" % (describe(r), outcome(r), r["low"], r["high"], r["note"]))
    if errors or failed:
        print("%d runs raised, %d supported runs failed" % (len(errors), len(failed)))
        return 1
    print("every supported run received every frame with every tap on the line")
    return 0


if __name__ == "__main__":
    sys.exit(main())
