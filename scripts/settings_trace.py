#!/usr/bin/env python3
# ============================================================================
# settings_trace.py : searches of one settings-sweep run, traced
# ============================================================================

import argparse
import multiprocessing
import os
import sys
import tempfile
import zlib

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bbrx_model
import gen_cases
import settings_sweep as ss
from bbrx_model import Config
from channel import CHIP_RATE, Channel
from frame_tx import frame_bits, frame_symbol_bits


def find_job(sweep, index, seed=30):
    args = argparse.Namespace(quick=False, seed=seed, only=None, t_kp_min=ss.T_KP_MIN, t_ki_slack=ss.T_KI_SLACK)
    with multiprocessing.Pool(8) as pool:
        groups = ss.sweeps(args, pool)
    for _, group in groups:
        for job in group:
            if job[0] == sweep and job[1] == index:
                return job
    raise SystemExit("no job %s %s" % (sweep, index))


# Records every hypothesis's energy at each search advance, as the searcher
# forms it; the receiver itself is left unchanged
class RecordingReceiver(bbrx_model.Receiver):
    def line_advance(self, c, cfg, sf, chunks, search_start):
        if self.s_active and self.s_done_at is None and c > self.s_start and self.s_count >= sf // 4 - 1:
            code = [1 - 2 * ((cfg.code >> i) & 1) for i in range(sf)]
            e = []
            for h in range(sf):
                ci = cq = 0
                for i in range(sf):
                    x = self.line_on[sf - 1 - i]
                    s = code[(i + h + 4 * self.k) % sf]
                    ci += s * bbrx_model.level(x[0]); cq += s * bbrx_model.level(x[1])
                e.append(abs(ci) + abs(cq))
            self.adv.append((c, self.s_start, self.s_pass, e))
        return super().line_advance(c, cfg, sf, chunks, search_start)


def build_case(name, seed, sf, cfg, frames, amplitude, sigma, lead_shift):
    # As settings_sweep.build_case, with the same random draws, and a lead
    # shift per frame
    case = gen_cases.Case(name, seed, name)
    case.amplitude = amplitude; case.sigma = sigma
    case.packet(10, cfg); case.gap(300)
    sent = []; info = []
    for n, (length, ppm, cfo, phase, frac, second) in enumerate(frames):
        payload = case.rng.integers(0, 256, length).tolist()
        bits = frame_symbol_bits(payload, ss.PREAMBLE)
        taps = ((0.0, 1.0),) if second is None else ((0.0, 1.0), second)
        channel = Channel(taps=taps, cfo_hz=cfo * CHIP_RATE, phase=phase, ppm=ppm)
        channel.taps = [(float(d), complex(g)) for d, g in taps]
        first = case.cursor
        lead = int(case.rng.integers(2, 2 + ss.LEAD_SPAN)) + lead_shift.get(n, 0)
        last = case.transmit(bits, sf, channel, [], code=cfg.code, lead=lead, frac=frac)
        chips0, start_sample = case.items[-1][:2]
        case.gap(300)
        sent.append((length, frame_bits(payload)[:48 + 8 * length], first, last))
        info.append(dict(n=n, L=length, ppm=ppm, phase=phase, first=first, lead=lead,
                         start_sample=start_sample, frac=start_sample - 8 * (first + lead), last=last))
    return case, sent, info


def place_rule(sums, sf, fingers=3):
    # Placement rules of the searcher, without the threshold
    emax = max(sums); hstar = sums.index(emax); d0 = 8 if hstar % 4 == 0 and sf == 4 else 4 + hstar % 4; cands = []
    for h in range(sf):
        if h == hstar: continue
        tap = d0 - (hstar - h) % sf
        if tap < 4: tap += sf
        if 4 * sums[h] >= emax and tap <= 8: cands.append((-sums[h], h, tap))
    cands.sort()
    return hstar, emax, [d0] + [t for _, _, t in cands[:fingers - 1]], ((hstar - d0 - 4) // 4) % (sf // 4)


def main():
    p = argparse.ArgumentParser()
    p.add_argument("sweep"); p.add_argument("index", type=lambda v: int(v, 0))
    p.add_argument("--code", type=lambda v: int(v, 0))
    p.add_argument("--threshold", type=int)
    p.add_argument("--lead", action="append", default=[], help="FRAME:SHIFT")
    p.add_argument("--frames", help="comma list of frames to detail (default all)")
    p.add_argument("--adv", action="store_true", help="print per-advance energies")
    p.add_argument("--quiet", action="store_true")
    a = p.parse_args()
    sweep, index, sf, fields, frames, amplitude, sigma, claimed = find_job(a.sweep, a.index)
    seed = zlib.crc32(("%s %d" % (sweep, index)).encode())
    fields = dict(fields)
    if a.code is not None: fields["code"] = a.code
    if a.threshold is not None: fields["threshold"] = a.threshold
    cfg = Config(sf_sel=ss.SF_SEL[sf], **fields)
    shifts = {int(x.split(":")[0]): int(x.split(":")[1]) for x in a.lead}
    case, sent, info = build_case("%s_%d" % (sweep, index), seed, sf, cfg, frames, amplitude, sigma, shifts)
    stream = case.build(case.cursor)
    i_s, q_s = stream.quantize(); valid = stream.valid.tolist(); cs = stream.cs.tolist()
    tmp = tempfile.mkdtemp(prefix="i30tr_")
    rx = RecordingReceiver(bbrx_model.NUM_FINGERS, bbrx_model.Trace(tmp)); rx.adv = []
    for cyc, words in case.packets: rx.add_cfg(cyc, words)
    for t in range(case.total):
        try:
            rx.step(valid[t], cs[t], list(zip(i_s[t].tolist(), q_s[t].tolist())))
        except RuntimeError as error:
            if "out of range" not in str(error):
                raise
            print("off line:", error)
            break
    rx.trace.close()
    for fr in rx.frames:
        fr["bits"] = bbrx_model.viterbi_decode(fr["softs"]) if fr["softs"] else []
        fr["status"] = bbrx_model.out_stage(fr, fr["bits"], fr["capture"])[-1][2] if fr["softs"] else None
    good, statuses = ss.check_frames(rx, sent)
    print("job %s %d sf %d code 0x%04x thr %d seed %d: good %d of %d" % (sweep, index, sf, cfg.code,
          cfg.threshold, seed, good, len(sent)))
    ctl = [l.split() for l in open(os.path.join(tmp, "ctl.trace"))]
    show = None if not a.frames else [int(x) for x in a.frames.split(",")]
    for d, st in zip(info, statuses):
        ok = st == (d["L"] | 1 << 16)
        # cycle of the first preamble chip's peak sample on smp_data
        pre = int(d["start_sample"] // 8)
        d["pre"] = pre
        print("frame %d: %s L %d ppm %+.2f phase %.3f cs rises %d preamble word %d (lead %d, frac %.3f) status %s"
              % (d["n"], "OK  " if ok else "LOST", d["L"], d["ppm"], d["phase"], d["first"], pre, d["lead"],
                 d["frac"], "-" if st is None else bbrx_model.describe_status(st)))
        if a.quiet or (show is not None and d["n"] not in show):
            continue
        for l in ctl:
            cyc = int(l[0])
            if d["first"] <= cyc <= d["last"] + 300 and l[1] in ("search_start", "search_done", "sfd", "len_valid",
                                                               "frame_end", "state", "sfd_skipped", "sfd_blocked"):
                extra = ""
                if l[1] == "search_start":
                    extra = "   (pass 0 from advance %d = preamble word %+d)" % (cyc + 1, cyc + 1 - pre)
                print("    ", " ".join(l), extra)
        # per-search energy analysis
        starts = sorted(set(s for c, s, _, _ in rx.adv if d["first"] <= s <= d["last"]))
        for s in starts:
            adv = [(c, pp, e) for c, s2, pp, e in rx.adv if s2 == s]
            full = [sum(e[h] for _, _, e in adv) for h in range(sf)]
            passw = [sum(e[h] for _, pp, e in adv if pp == h // 8) for h in range(sf)]
            late = adv[-16:]
            lateE = [sum(e[h] for _, _, e in late) for h in range(sf)]
            print("   search from %d: %d advances %d..%d" % (s, len(adv), adv[0][0], adv[-1][0]))
            print("     E_h as searched (own pass):", passw)
            print("     E_h over all advances     :", full)
            print("     E_h over last 16 advances :", lateE, "argmax", int(np.argmax(lateE)))
            print("     rule on searched sums : h* %d Emax %d taps %s o %d" % place_rule(passw, sf))
            print("     rule on last-16 sums  : h* %d Emax %d taps %s o %d" % place_rule(lateE, sf))
            if a.adv:
                for c, pp, e in adv:
                    top = sorted(range(sf), key=lambda h: -e[h])[:4]
                    print("       adv %d (pre%+d) pass %d  e=%s top %s" % (c, c - d["pre"], pp,
                          " ".join("%2d" % v for v in e), top))
    return 0

if __name__ == "__main__":
    sys.exit(main())
