# ============================================================================
# bbrx_model.py : BBRX cycle-level reference model
# ============================================================================
"""Usage

  python3 model/bbrx_model.py --case NAME [--trace-dir DIR] [--fingers N]

reads tests/cases/NAME.smp and NAME.cfg, runs the receiver cycle by cycle,
prints a summary of every frame and compares the output words with
NAME.exp when that file exists. Cycle t is the cycle in which sample word t
is on smp_data, counted from 0 at the first line of the case, valid or not.
A line of NAME.cfg gives the cycle that holds the clk_mac edge of a packet's
last beat, and the set is pending from CFG_LATENCY cycles later.
--trace-dir writes one event per line, cycle first:

  fe.trace     row at t+5: on_i[0..3] on_q[0..3] mid_i[0..3] mid_q[0..3] move
  ctl.trace    search_start, loop_clear, rake_stop, cfg_apply, state, drain,
               search_done (h*, Emax, finger taps, offset o, whether the search
               before passed), sfd, sfd_blocked,
               sfd_skipped, len_valid, frame_end, move
  loop.trace   el_err (t+13), pd_err (t+14), and every new value of tint,
               tau_acc, cint, inc and acc in the cycle that holds it
  sym.trace    soft decision at t+13: soft neg ReZ ImZ, then y8_i y8_q h_i h_q
               per finger that is on
  dsym.trace   coded symbols into the decoder: cycle soft first last
  dec.trace    decoded bits: bit first last
  words.trace  output words: tuser tlast data
"""

import argparse
import os
import sys
import zlib

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

NUM_FINGERS = 3
SFD_PATTERN = 0x0F59
LEN_MIN = 32
LEN_MAX = 512
TRACK_LIMIT = 1024
TRACK_RESTART = 16
SFD_LAST = 63
WEAK_LIMIT = 64
FLUSH_BLOCK = 400
DRAIN_WORDS = 6
LOSS_DELAY = 24
PLACE_DELAY = 24
PASS_ADVANCES = 32
CFG_LATENCY = 5
MOVE_BAND = 8192
LEN_LATENCY = 155
BAD_LENGTH_HOLD = 255

IDLE, SEARCH, TRACK, DATA = 0, 1, 2, 3
STATE_NAMES = ("idle", "search", "track", "data")

SIN = [int(np.floor(127.0 * np.sin(2.0 * np.pi * i / 64.0) + 0.5)) for i in range(64)]
COS = [SIN[(i + 16) % 64] for i in range(64)]


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

class Config:
    FIELDS = ("sf_sel", "capture", "code", "t_kp", "t_ki", "c_kp", "c_ki", "soft_shift", "threshold")

    def __init__(self, **fields):
        self.sf_sel = 2
        self.capture = 0
        self.code = 0x1308
        self.t_kp = 3
        self.t_ki = 4
        self.c_kp = 2
        self.c_ki = 4
        self.soft_shift = 8
        self.threshold = 480
        for key, value in fields.items():
            setattr(self, key, value)

    @property
    def sf(self):
        return 4 << self.sf_sel

    def words(self):
        w0 = (self.sf_sel & 3) | ((self.capture & 1) << 2) | ((self.code & 0xFFFF) << 16)
        w1 = ((self.t_kp & 7) | ((self.t_ki & 7) << 4) | ((self.c_kp & 7) << 8)
              | ((self.c_ki & 7) << 12) | ((self.soft_shift & 15) << 16))
        w2 = self.threshold & 0x1FFFF
        return w0, w1, w2

    @classmethod
    def from_words(cls, w0, w1, w2):
        """Decode a packet; None when a field is out of range."""
        cfg = cls(sf_sel=w0 & 3, capture=(w0 >> 2) & 1, code=(w0 >> 16) & 0xFFFF,
                  t_kp=w1 & 7, t_ki=(w1 >> 4) & 7, c_kp=(w1 >> 8) & 7, c_ki=(w1 >> 12) & 7,
                  soft_shift=(w1 >> 16) & 15, threshold=w2 & 0x1FFFF)
        if cfg.sf_sel == 3 or not 6 <= cfg.soft_shift <= 13:
            return None
        return cfg

    def describe(self):
        return " ".join("%s=%s" % (f, hex(getattr(self, f)) if f == "code" else getattr(self, f))
                        for f in self.FIELDS)


# ----------------------------------------------------------------------------
# Viterbi decoder and output stage
# ----------------------------------------------------------------------------

def parity(value):
    return bin(value).count("1") & 1


BRANCH = []
for _n in range(64):
    _b = _n >> 5
    _pair = []
    for _j in range(2):
        _p = ((_n & 31) << 1) | _j
        _r = (_b << 6) | _p
        _pair.append((_p, parity(_r & 0o171), parity(_r & 0o133)))
    BRANCH.append(_pair)


def bm(bit, soft):
    return soft + 8 if bit else 7 - soft


def acs_steps(softs):
    """Decision words of every step, frame start metrics 0 and 256."""
    metrics = [256] * 64
    metrics[0] = 0
    decisions = []
    for step in range(len(softs) // 2):
        a = softs[2 * step]
        b = softs[2 * step + 1]
        new = [0] * 64
        word = 0
        for n in range(64):
            (p0, x00, x01), (p1, x10, x11) = BRANCH[n]
            m0 = (metrics[p0] + bm(x00, a) + bm(x01, b)) & 1023
            m1 = (metrics[p1] + bm(x10, a) + bm(x11, b)) & 1023
            diff = (m1 - m0) & 1023
            if diff >= 512:
                new[n] = m1
                word |= 1 << n
            else:
                new[n] = m0
        metrics = new
        decisions.append(word)
    return decisions


def viterbi_decode(softs):
    """Decoded bits of a frame's own steps, with the pad and bank traceback."""
    steps = len(softs) // 2
    banks = (steps + 63) // 64
    padded = list(softs) + [7] * (2 * (64 * (banks + 1) - steps))
    decisions = acs_steps(padded)
    bits = []
    for bank in range(banks):
        state = 0
        for step in range(64 * (bank + 2) - 1, 64 * bank - 1, -1):
            x = (decisions[step] >> state) & 1
            if step < 64 * (bank + 1):
                bits.append((step, state >> 5))
            state = ((state & 31) << 1) | x
    bits.sort()
    return [b for s, b in bits if s < steps]


def out_stage(frame, bits, capture):
    """Output words (tuser, tlast, data) of one frame."""
    words = []
    length = 0
    for i in range(min(16, len(bits))):
        length |= bits[i] << i
    if len(bits) < 16:
        length = 0
    length_error = len(bits) >= 16 and not LEN_MIN <= length <= LEN_MAX
    status = length
    if capture:
        softs = frame["softs"]
        for w in range(0, len(softs), 8):
            value = 0
            for i, s in enumerate(softs[w:w + 8]):
                value |= (s & 15) << (4 * i)
            words.append((0, 0, value))
    if len(bits) < 16:
        status |= 1 << 20
    elif length_error:
        status |= 1 << 17
    else:
        payload_bits = bits[16:16 + 8 * length]
        if not capture:
            for w in range(0, len(payload_bits), 32):
                value = 0
                for i, b in enumerate(payload_bits[w:w + 32]):
                    value |= b << i
                words.append((0, 0, value))
        if len(bits) < 54 + 8 * length:
            status |= 1 << 20
        else:
            payload = bytes(sum(payload_bits[8 * i + j] << j for j in range(8)) for i in range(length))
            crc = sum(bits[16 + 8 * length + i] << i for i in range(32))
            calc = zlib.crc32(bytes([length & 0xFF, length >> 8]) + payload) & 0xFFFFFFFF
            if crc == calc:
                status |= 1 << 16
    words.append((1, 1, status))
    return words


def decode_length(softs):
    """Length field as the output stage reports it, from the first 256 symbols."""
    decisions = acs_steps(softs[:256])
    state = 0
    bits = {}
    for step in range(127, -1, -1):
        x = (decisions[step] >> state) & 1
        if step < 64:
            bits[step] = state >> 5
        state = ((state & 31) << 1) | x
    return sum(bits[i] << i for i in range(16))


# ----------------------------------------------------------------------------
# Receiver
# ----------------------------------------------------------------------------

class Trace:
    NAMES = ("fe", "ctl", "loop", "sym", "dsym", "dec", "words")

    def __init__(self, directory):
        self.files = {}
        if directory:
            os.makedirs(directory, exist_ok=True)
            for name in self.NAMES:
                self.files[name] = open(os.path.join(directory, name + ".trace"), "w")

    def __bool__(self):
        return bool(self.files)

    def write(self, name, *fields):
        handle = self.files.get(name)
        if handle:
            handle.write(" ".join(str(f) for f in fields) + "\n")

    def close(self):
        for handle in self.files.values():
            handle.close()


def level(x):
    """Searcher level of a 7-bit chip part."""
    return sat((x + 2) >> 2, 4)


def lerp(a, b, mu):
    return a + ((mu * (b - a) + 16) >> 5)


def rotate(i, q, power):
    power &= 3
    if power == 0:
        return i, q
    if power == 1:
        return q, -i
    if power == 2:
        return -i, -q
    return -q, i


class Receiver:
    def __init__(self, fingers=NUM_FINGERS, trace=None):
        self.num_fingers = fingers
        self.trace = trace if trace is not None else Trace(None)
        self.cfg = Config()
        self.pending = None
        self.cfg_events = []

        # front end
        self.in_valid = 0
        self.in_word = [(0, 0)] * 8
        self.tail = [(0, 0), (0, 0)]
        self.tau_acc = 0
        self.move_reg = 0
        self.interp_pipe = [None, None]
        self.derot_pipe = [None, None]
        self.q = 0

        # loops
        self.tint = 0
        self.t_s1 = None
        self.t_s2 = None
        self.cint = 0
        self.inc = 0
        self.acc = 0
        self.c_s1 = None
        self.c_s2 = None

        # delay line
        self.line_on = [(0, 0)] * 16
        self.line_mid = [(0, 0)] * 16
        self.line_adv = 0
        self.move_events = []
        self.k = 0

        # searcher
        self.s_active = False
        self.s_pass = 0
        self.s_count = 0
        self.s_sums = [0] * 16
        self.s_done_at = None
        self.s_start = 0

        # fingers and combiner
        self.fingers = []
        self.f_offset = 0
        self.f_started = False
        self.f_on_from = None
        self.f_sums = []
        self.el_sums = [0, 0, 0, 0]
        self.sym_pipe = []
        self.pd_pipe = []

        # control
        self.state = IDLE
        self.hold = 0
        self.cs_reg = 0
        self.search_start_next = False
        self.passed = False
        self.rake_stop_next = False
        self.drain = False
        self.drain_count = 0
        self.track_count = 0
        self.sfd_reg = 0
        self.sfd_open = False
        self.sfd_block_end = 0
        self.sfd_skip = False
        self.strong_run = 0
        self.flip = False
        self.frame = None
        self.frames = []
        self.cycle = 0

        self.stats = {"search_done": 0, "found": 0, "moves_fwd": 0, "moves_bwd": 0, "sfd": 0,
                      "sfd_blocked": 0, "sfd_skipped": 0}

    # ------------------------------------------------------------------
    # configuration
    # ------------------------------------------------------------------
    def add_cfg(self, cycle, words):
        self.cfg_events.append((cycle + CFG_LATENCY, words))
        self.cfg_events.sort()

    # ------------------------------------------------------------------
    # one clock cycle
    # ------------------------------------------------------------------
    def step(self, valid, cs, word):
        c = self.cycle
        tr = self.trace
        cfg = self.cfg
        self.tau_read = self.tau_acc
        self.acc_read = self.acc
        self.inc_read = self.inc
        self.q_read = self.q
        sf = cfg.sf
        chunks = sf // 4

        while self.cfg_events and self.cfg_events[0][0] <= c:
            _, words = self.cfg_events.pop(0)
            new = Config.from_words(*words)
            if new is not None:
                self.pending = new

        # control pulses registered last cycle
        search_start = self.search_start_next
        rake_stop = self.rake_stop_next
        if search_start:
            tr.write("ctl", c, "search_start")
            tr.write("ctl", c, "loop_clear")
        if rake_stop:
            tr.write("ctl", c, "rake_stop")

        # ------------------------------------------------------------------
        # rake: line advance
        # ------------------------------------------------------------------
        if self.line_adv:
            self.line_advance(c, cfg, sf, chunks, search_start)

        # ------------------------------------------------------------------
        # rake: symbol results and phase detector
        # ------------------------------------------------------------------
        sym = None
        el = None
        pd = None
        if self.pd_pipe and self.pd_pipe[0][0] == c:
            pd = self.pd_pipe.pop(0)[1]
            tr.write("loop", c, "pd_err", pd)
        if self.sym_pipe and self.sym_pipe[0][0] == c:
            _, ys, err, fingers = self.sym_pipe.pop(0)
            sym, el = self.combine(c, ys, err, fingers, cfg)

        # ------------------------------------------------------------------
        # searcher completion
        # ------------------------------------------------------------------
        search_done = None
        if self.s_done_at == c:
            self.s_done_at = None
            if not search_start:
                search_done = self.place(c, sf)

        # drain
        inject = False
        if self.drain and not valid:
            inject = True
            self.drain_count += 1
            if self.drain_count == DRAIN_WORDS:
                self.drain = False
                tr.write("ctl", c + 1, "drain", 0)

        # ------------------------------------------------------------------
        # rx_ctrl
        # ------------------------------------------------------------------
        state = self.state
        cs_seen = self.cs_reg
        next_state = state
        enter_search = False
        passed = False
        if state == IDLE:
            if self.hold:
                self.hold -= 1
            elif cs_seen:
                enter_search = True
        elif state == SEARCH:
            if not cs_seen:
                next_state = IDLE
            elif self.pending is not None:
                enter_search = True
            elif search_done is not None:
                if search_done and self.passed:
                    next_state = TRACK
                    self.track_count = 0
                    self.sfd_reg = 0
                    self.sfd_skip = False
                    self.sfd_open = False
                    self.strong_run = 0
                else:
                    # the first search over the threshold may straddle the
                    # start of the preamble, so the next one places
                    enter_search = True
                    passed = search_done
        elif state == TRACK:
            if not cs_seen:
                next_state = IDLE
            elif self.pending is not None:
                enter_search = True
            elif sym is not None:
                self.track_count += 1
                self.sfd_reg = ((self.sfd_reg << 1) | sym[1]) & 0xFFFF
                strong_window = not sym[2] and self.strong_run == 15
                found = bin(self.sfd_reg ^ SFD_PATTERN).count("1") <= 2
                found_inv = bin(self.sfd_reg ^ SFD_PATTERN ^ 0xFFFF).count("1") <= 2
                # A frame's SFD completes 12 symbols after its last preamble
                # window, so it is taken only after a window of this track and
                # on symbols up to SFD_LAST of the count
                match = self.sfd_open and self.track_count <= SFD_LAST and (found or found_inv)
                sfd = match and c >= self.sfd_block_end and not self.sfd_skip
                if match and not sfd:
                    # The decoder is still flushing the last frame, or this
                    # is the coded data of a frame whose SFD was ignored
                    self.sfd_skip = True
                    if c < self.sfd_block_end:
                        self.stats["sfd_blocked"] += 1
                        tr.write("ctl", c, "sfd_blocked")
                    else:
                        self.stats["sfd_skipped"] += 1
                        tr.write("ctl", c, "sfd_skipped")
                if sfd:
                    next_state = DATA
                    self.flip = found_inv
                    self.stats["sfd"] += 1
                    self.frame = {"start": c + 1, "softs": [], "cycles": [], "flip": self.flip,
                                  "length": None, "len_at": None, "end": None, "sf": sf,
                                  "capture": cfg.capture, "loss_at": None}
                    tr.write("ctl", c, "sfd", "inverted" if found_inv else "normal")
                elif self.track_count >= 16 and self.sfd_reg in (0x0000, 0xFFFF) and strong_window:
                    # preamble in either polarity: the count starts again
                    self.track_count = TRACK_RESTART
                    self.sfd_skip = False
                    self.sfd_open = True
                elif self.track_count == TRACK_LIMIT:
                    enter_search = True
                self.strong_run = 0 if sym[2] else min(self.strong_run + 1, 15)
        elif state == DATA:
            frame = self.frame
            end = None
            if sym is not None:
                soft = sym[0]
                if self.flip:
                    soft = sat(-soft, 4)
                frame["softs"].append(soft)
                frame["cycles"].append(c)
                count = len(frame["softs"])
                if count == 257:
                    frame["len_at"] = c + LEN_LATENCY
                if frame["length"] is not None and count == 108 + 16 * frame["length"]:
                    end = "normal"
            if frame["len_at"] == c and end is None:
                length = decode_length(frame["softs"])
                tr.write("ctl", c, "len_valid", length)
                if LEN_MIN <= length <= LEN_MAX:
                    frame["length"] = length
                    if len(frame["softs"]) >= 108 + 16 * length:
                        end = "normal"
                else:
                    end = "length"
            if end is None and frame["loss_at"] == c:
                end = "loss"
            if not cs_seen and frame["loss_at"] is None:
                frame["loss_at"] = c + LOSS_DELAY
                self.drain = True
                self.drain_count = 0
                tr.write("ctl", c + 1, "drain", 1)
            if end is not None:
                frame["end"] = end
                frame["end_cycle"] = c
                if len(frame["softs"]) % 2:
                    frame["softs"].append(0)
                    frame["cycles"].append(c + 1)
                self.frames.append(frame)
                self.frame = None
                self.sfd_block_end = c + FLUSH_BLOCK
                tr.write("ctl", c, "frame_end", end, len(frame["softs"]))
                if end == "loss":
                    next_state = IDLE
                elif end == "length":
                    # the rest of the frame is on the air, and the receiver
                    # lets it pass in idle before it searches
                    next_state = IDLE
                    self.hold = BAD_LENGTH_HOLD
                else:
                    enter_search = True
        if enter_search:
            next_state = SEARCH
            if self.pending is not None:
                self.cfg = self.pending
                self.pending = None
                tr.write("ctl", c, "cfg_apply", self.cfg.describe())
        self.search_start_next = enter_search
        if next_state != state or enter_search:
            self.passed = passed
        self.rake_stop_next = next_state == IDLE and state != IDLE
        if next_state != state:
            tr.write("ctl", c + 1, "state", STATE_NAMES[next_state])
        loop_enable = state in (TRACK, DATA)

        # ------------------------------------------------------------------
        # fingers off, searcher start
        # ------------------------------------------------------------------
        if search_start or rake_stop:
            self.fingers = []
            self.f_on_from = None
            self.s_done_at = None
            self.s_active = False
        if search_start:
            self.s_active = True
            self.s_pass = 0
            self.s_count = 0
            self.s_sums = [0] * 16
            self.s_start = c
            self.k = 0

        # ------------------------------------------------------------------
        # loop filters
        # ------------------------------------------------------------------
        self.loops(c, cfg, el, pd, loop_enable, search_start)

        # ------------------------------------------------------------------
        # front end
        # ------------------------------------------------------------------
        self.front_end(c, search_start)

        # input register
        if valid or inject:
            self.in_valid = 1
            self.in_word = word if valid else [(0, 0)] * 8
        else:
            self.in_valid = 0
        self.cs_reg = cs
        self.state = next_state
        self.cycle = c + 1

    # ------------------------------------------------------------------
    # line advance: move events, searcher, fingers
    # ------------------------------------------------------------------
    def line_advance(self, c, cfg, sf, chunks, search_start):
        line_on = self.line_on
        code = [1 - 2 * ((cfg.code >> i) & 1) for i in range(sf)]

        if self.fingers:
            for event in self.move_events:
                direction, age, applied = event
                for f, finger in enumerate(self.fingers):
                    if f not in applied and finger["tap"] <= age:
                        finger["tap"] += -1 if direction == 1 else 1
                        applied.add(f)
                        if not 0 <= finger["tap"] <= 12 - (1 if f == 0 else 0):
                            raise RuntimeError("cycle %d: finger %d tap %d out of range" % (c, f, finger["tap"]))

        # A pass first loads the row sums of SF/4 - 1 line advances, then adds
        # the energies of PASS_ADVANCES line advances
        fill = sf // 4 - 1
        if self.s_active and self.s_done_at is None and c > self.s_start:
            levels = [(level(x[0]), level(x[1])) for x in line_on]
            base = 8 * self.s_pass
            for j in range(8):
                h = base + j
                if h >= sf or self.s_count < fill:
                    break
                ci = 0
                cq = 0
                for i in range(sf):
                    x = levels[sf - 1 - i]
                    if code[(i + h + 4 * self.k) % sf] > 0:
                        ci += x[0]
                        cq += x[1]
                    else:
                        ci -= x[0]
                        cq -= x[1]
                self.s_sums[h] += abs(ci) + abs(cq)
            self.s_count += 1
            if self.s_count == fill + PASS_ADVANCES:
                self.s_count = 0
                self.s_pass += 1
                if self.s_pass == (2 if sf == 16 else 1):
                    self.s_done_at = c + PLACE_DELAY
                    self.s_active = False

        if self.fingers and c >= self.f_on_from:
            j = (self.k + self.f_offset) % chunks
            if not self.f_started and j == 0:
                self.f_started = True
                self.f_sums = [[0, 0] for _ in self.fingers]
                self.el_sums = [0, 0, 0, 0]
            if self.f_started:
                line_mid = self.line_mid
                for f, finger in enumerate(self.fingers):
                    d = finger["tap"]
                    acc = self.f_sums[f]
                    for i in range(4):
                        x = line_on[d + 3 - i]
                        if code[4 * j + i] > 0:
                            acc[0] += x[0]
                            acc[1] += x[1]
                        else:
                            acc[0] -= x[0]
                            acc[1] -= x[1]
                    if f == 0:
                        el = self.el_sums
                        for i in range(4):
                            late = line_mid[d + 3 - i]
                            early = line_mid[d + 4 - i]
                            if code[4 * j + i] > 0:
                                el[0] += late[0]
                                el[1] += late[1]
                                el[2] += early[0]
                                el[3] += early[1]
                            else:
                                el[0] -= late[0]
                                el[1] -= late[1]
                                el[2] -= early[0]
                                el[3] -= early[1]
                if j == chunks - 1:
                    shift = {4: 1, 8: 2, 16: 3}[sf]
                    ys = []
                    for f in range(len(self.fingers)):
                        yi, yq = self.f_sums[f]
                        assert -1024 <= yi < 1024 and -1024 <= yq < 1024
                        ys.append((sat((yi + (1 << (shift - 1))) >> shift, 8),
                                   sat((yq + (1 << (shift - 1))) >> shift, 8)))
                    el = self.el_sums
                    e_late = abs(el[0]) + abs(el[1])
                    e_early = abs(el[2]) + abs(el[3])
                    assert e_late < 2048 and e_early < 2048
                    self.sym_pipe.append((c + 4, ys, e_early - e_late, self.fingers))
                    self.f_sums = [[0, 0] for _ in self.fingers]
                    self.el_sums = [0, 0, 0, 0]

        if search_start:
            self.k = 0
        else:
            self.k = (self.k + 1) % chunks

    # ------------------------------------------------------------------
    # placement
    # ------------------------------------------------------------------
    def place(self, c, sf):
        cfg = self.cfg
        sums = self.s_sums[:sf]
        emax = max(sums)
        hstar = sums.index(emax)
        self.stats["search_done"] += 1
        if 2 * emax < 3 * cfg.threshold:
            self.trace.write("ctl", c, "search_done", "found 0", "h*", hstar, "Emax", emax)
            return False
        # A second path arrives after the first, so finger 0 takes the highest
        # tap that reads h* and leaves the taps below it to later paths. At
        # SF 8 and 16 tap 8 would leave finger 0 too little room for the drift.
        d0 = 8 if hstar % 4 == 0 and sf == 4 else 4 + hstar % 4
        candidates = []
        for h in range(sf):
            if h == hstar:
                continue
            tap = d0 - (hstar - h) % sf
            if tap < 4:
                tap += sf
            if 4 * sums[h] >= emax and tap <= 8:
                candidates.append((-sums[h], h, tap))
        candidates.sort()
        taps = [d0] + [tap for _, _, tap in candidates[:self.num_fingers - 1]]
        self.fingers = [{"tap": t, "H": [0, 0]} for t in taps]
        self.f_offset = ((hstar - d0 - 4) // 4) % (sf // 4)
        self.f_started = False
        self.f_on_from = c + 1
        self.stats["found"] += 1
        fields = []
        for f in range(self.num_fingers):
            if f < len(taps):
                fields += ["f%d" % f, taps[f], "on"]
            else:
                fields += ["f%d" % f, 0, "off"]
        self.trace.write("ctl", c, "search_done", "found 1", "h*", hstar, "Emax", emax,
                         *fields, "o", self.f_offset, "passed", int(self.passed))
        return True

    # ------------------------------------------------------------------
    # combiner, channel estimates, early-late error
    # ------------------------------------------------------------------
    def combine(self, c, ys, err, fingers, cfg):
        zi = 0
        zq = 0
        hs = []
        for f, (yi, yq) in enumerate(ys):
            big_h = fingers[f]["H"]
            hi = big_h[0] >> 4
            hq = big_h[1] >> 4
            hs.append((hi, hq))
            zi += hi * yi + hq * yq
            zq += hi * yq - hq * yi
        assert -(1 << 19) <= zi < (1 << 19) and -(1 << 19) <= zq < (1 << 19)
        s = cfg.soft_shift
        soft = sat((zi + (1 << (s - 1))) >> s, 4)
        neg = 1 if zi < 0 else 0
        d = -1 if neg else 1
        for f, (yi, yq) in enumerate(ys):
            big_h = fingers[f]["H"]
            big_h[0] = sat(big_h[0] + d * yi - (big_h[0] >> 4), 12)
            big_h[1] = sat(big_h[1] + d * yq - (big_h[1] >> 4), 12)
        e = (zq + (1 << (s - 1))) >> s
        e = sat(-e if neg else e, 8)
        self.pd_pipe.append((c + 1, e))
        fields = [c, soft, neg, zi, zq]
        for (yi, yq), (hi, hq) in zip(ys, hs):
            fields += [yi, yq, hi, hq]
        self.trace.write("sym", *fields)
        self.trace.write("loop", c, "el_err", err)
        return (soft, neg, -WEAK_LIMIT <= zi < WEAK_LIMIT), err

    # ------------------------------------------------------------------
    # loop filters with their pipeline stages
    # ------------------------------------------------------------------
    def loops(self, c, cfg, el, pd, loop_enable, clear):
        tr = self.trace
        old = (self.tint, self.tau_acc, self.cint, self.inc, self.acc)

        # carrier NCO accumulator
        acc = self.acc
        if self.c_s2 is not None:
            acc = (acc + 4 * self.inc + self.c_s2[1]) & 0xFFFF
        elif self.interp_pipe[1] is not None:
            acc = (acc + 4 * self.inc) & 0xFFFF

        # carrier second and first stage
        inc = self.inc
        c_s2 = None
        if self.c_s1 is not None:
            inc = self.cint >> 4
            c_s2 = (inc, self.c_s1)
        cint = self.cint
        c_s1 = None
        if pd is not None and loop_enable:
            cint = sat(self.cint + ((pd << 4) >> cfg.c_ki), 16)
            c_s1 = wrap((pd << 8) >> cfg.c_kp, 16)

        # timing fraction register
        tau = self.tau_acc
        new_move = 0
        if self.t_s2 is not None:
            value = self.tau_acc - self.t_s2
            if value >= 65536 + MOVE_BAND:
                new_move = 1
                value -= 65536
                self.stats["moves_fwd"] += 1
                tr.write("ctl", c + 1, "move", "forward")
            elif value < -MOVE_BAND:
                new_move = 2
                value += 65536
                self.stats["moves_bwd"] += 1
                tr.write("ctl", c + 1, "move", "backward")
            tau = value

        # the interpolator takes a pending move and q with its next valid word
        self.move_taken = self.move_reg if self.in_valid else 0
        move = 0 if self.in_valid else self.move_reg
        q = self.q
        if new_move == 1:
            q = (q - 1) & 3
            move = 0 if move == 2 else 1
        elif new_move == 2:
            q = (q + 1) & 3
            move = 0 if move == 1 else 2
        t_s2 = None
        if self.t_s1 is not None:
            t_s2 = sat(self.t_s1 + (self.tint >> 4), 16)
        tint = self.tint
        t_s1 = None
        if el is not None and loop_enable:
            tint = sat(self.tint + ((el << 4) >> cfg.t_ki), 16)
            t_s1 = (el << 6) >> cfg.t_kp

        if clear:
            tint = tau = cint = inc = acc = 0
            t_s1 = t_s2 = c_s1 = c_s2 = None
            move = 0
            q = 0

        self.tint, self.tau_acc, self.cint, self.inc, self.acc = tint, tau, cint, inc, acc
        self.t_s1, self.t_s2, self.c_s1, self.c_s2 = t_s1, t_s2, c_s1, c_s2
        self.move_reg = move
        self.q = q
        if tr:
            new = (tint, tau, cint, inc, acc)
            for name, a, b in zip(("tint", "tau_acc", "cint", "inc", "acc"), old, new):
                if a != b:
                    tr.write("loop", c + 1, name, b)

    # ------------------------------------------------------------------
    # interpolator, derotator, delay line write
    # ------------------------------------------------------------------
    def front_end(self, c, clear):
        tr = self.trace

        # delay line write from the row presented this cycle
        row = self.derot_pipe[1]
        self.line_adv = 0
        if row is not None:
            on, mid, move = row
            if tr:
                tr.write("fe", c, *[v[0] for v in on], *[v[1] for v in on],
                         *[v[0] for v in mid], *[v[1] for v in mid], move)
            self.line_on = [on[3], on[2], on[1], on[0]] + self.line_on[:12]
            self.line_mid = [mid[3], mid[2], mid[1], mid[0]] + self.line_mid[:12]
            self.line_adv = 1
            for event in self.move_events:
                event[1] += 4
            self.move_events = [e for e in self.move_events if e[1] < 16]
            if move:
                self.move_events.append([move, 3, set()])

        # derotator first stage
        derot = None
        ip = self.interp_pipe[1]
        if ip is not None:
            ys, zs, move, q = ip
            on = []
            mid = []
            for lane in range(4):
                ui, uq = rotate(ys[lane][0], ys[lane][1], lane + q)
                theta = (self.acc_read + lane * self.inc_read) & 0xFFFF
                idx = theta >> 10
                cc = COS[idx]
                ss = SIN[idx]
                oi = sat((ui * cc + uq * ss + 64) >> 7, 7)
                oq = sat((uq * cc - ui * ss + 64) >> 7, 7)
                on.append((oi, oq))
                mid.append(rotate(zs[lane][0], zs[lane][1], lane + q))
            derot = (on, mid, move)
        self.derot_pipe = [derot, self.derot_pipe[0]]

        # interpolator
        interp = None
        if self.in_valid:
            tau = min(max(self.tau_read, 0), 65535) >> 10
            h = tau >> 5
            mu = tau & 31
            s = self.tail + self.in_word
            ys = []
            zs = []
            for lane in range(4):
                base = 2 * lane + h
                a = s[base]
                b = s[base + 1]
                d = s[base + 2]
                ys.append((lerp(a[0], b[0], mu), lerp(a[1], b[1], mu)))
                zs.append((lerp(b[0], d[0], mu), lerp(b[1], d[1], mu)))
            self.tail = [self.in_word[6], self.in_word[7]]
            interp = (ys, zs, self.move_taken, self.q_read)
        self.interp_pipe = [interp, self.interp_pipe[0]]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_smp(path):
    """Yield (valid, cs, samples) per cycle from a run-length sample file."""
    zero = [(0, 0)] * 8
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            repeat, valid, cs, data = line.split()
            value = int(data, 16)
            samples = zero
            if int(valid):
                samples = []
                for k in range(8):
                    i = (value >> (12 * k)) & 0x3F
                    q = (value >> (12 * k + 6)) & 0x3F
                    samples.append((i - 64 if i & 32 else i, q - 64 if q & 32 else q))
            for _ in range(int(repeat)):
                yield int(valid), int(cs), samples


def read_cfg(path):
    packets = []
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                packets.append((int(fields[0]), tuple(int(w, 16) for w in fields[1:4])))
    return packets


def run(cycles, packets, fingers=NUM_FINGERS, trace_dir=None):
    """Run the receiver over (valid, cs, samples) cycles; return words and frames."""
    trace = Trace(trace_dir)
    rx = Receiver(fingers, trace)
    for cycle, words in packets:
        rx.add_cfg(cycle, words)
    for valid, cs, samples in cycles:
        rx.step(valid, cs, samples)
    words = []
    for index, frame in enumerate(rx.frames):
        softs = frame["softs"]
        # A frame cut before its first coded symbol leaves nothing behind
        if not softs:
            frame["bits"] = []
            frame["status"] = None
            continue
        for i, soft in enumerate(softs):
            trace.write("dsym", frame["cycles"][i], soft, int(i == 0), int(i == len(softs) - 1))
        bits = viterbi_decode(softs)
        frame["bits"] = bits
        for i, bit in enumerate(bits):
            trace.write("dec", bit, int(i == 0), int(i == len(bits) - 1))
        frame_words = out_stage(frame, bits, frame["capture"])
        frame["status"] = frame_words[-1][2]
        for tuser, tlast, value in frame_words:
            trace.write("words", tuser, tlast, "%08x" % value)
        words += frame_words
    trace.close()
    return words, rx


def read_exp(path):
    words = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            tuser, tlast, value = line.split()
            words.append((int(tuser), int(tlast), int(value, 16)))
    return words


def describe_status(status):
    flags = []
    for bit, name in ((16, "crc_ok"), (17, "length_error"), (18, "overflow"), (19, "core_reset"),
                      (20, "carrier_loss")):
        if status >> bit & 1:
            flags.append(name)
    return "length %d %s" % (status & 0xFFFF, " ".join(flags) or "crc_bad")


def main():
    parser = argparse.ArgumentParser(description="BBRX cycle-level reference model")
    parser.add_argument("--case", required=True)
    parser.add_argument("--cases-dir", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                            "..", "tests", "cases"))
    parser.add_argument("--trace-dir")
    parser.add_argument("--fingers", type=int, default=NUM_FINGERS)
    args = parser.parse_args()
    base = os.path.join(args.cases_dir, args.case)
    words, rx = run(read_smp(base + ".smp"), read_cfg(base + ".cfg"), args.fingers, args.trace_dir)
    print("%s: %d cycles, %d searches, %d found, %d SFD, %d SFD in a flush, %d SFD skipped, moves %d forward %d backward"
          % (args.case, rx.cycle, rx.stats["search_done"], rx.stats["found"], rx.stats["sfd"],
             rx.stats["sfd_blocked"], rx.stats["sfd_skipped"], rx.stats["moves_fwd"], rx.stats["moves_bwd"]))
    for index, frame in enumerate(rx.frames):
        print("  frame %d: data from cycle %d, %d symbols, end %s, %s"
              % (index, frame["start"], len(frame["softs"]), frame["end"], describe_status(frame["status"])))
    if os.path.exists(base + ".exp"):
        expected = read_exp(base + ".exp")
        if expected == words:
            print("  %d words match %s.exp" % (len(words), args.case))
        else:
            print("  MISMATCH against %s.exp (%d words, %d expected)" % (args.case, len(words), len(expected)))
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
