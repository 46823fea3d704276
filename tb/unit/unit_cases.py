import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from cambric import combiner, covariance, factor, fft, formats, passes, scenarios, top  # noqa: E402

FACTOR_LATENCY = 151
SYMBOL_CYCLES = passes.SYMBOL_CYCLES
PASS_START = passes.PASS_OFFSET - 6     # frame events of a pass, LEAD + 1 cycles before its first pair strobe


# PASS RECORD LAYOUT
def pack_info(first, last, grid_pair, symbol, frame, pilot, pilot_index, store_bank, est_bank,
              table_bank, cov_write, out_valid, band, edge_zero=0):
    fields = ((first, 1), (last, 1), (grid_pair, 9), (symbol, 8), (frame, 8), (pilot, 1),
              (pilot_index, 1), (store_bank, 1), (est_bank, 1), (table_bank, 1), (cov_write, 1),
              (out_valid, 1), (band, 1), (edge_zero, 1))
    word = 0
    for value, bits in fields:
        word = (word << bits) | (int(value) & ((1 << bits) - 1))
    return word


def hex_line(value, bits):
    return "%0*x" % ((bits + 3) // 4, value)


# FACTOR ENGINE CASES
def strong_covariance(passes_wanted):
    """Covariance words that the receiver factors on each pass of the strong scenario."""
    scenario = scenarios.make("strong", 768, frames=2)
    capture = scenarios.generate(scenario)
    cfg = scenario.config(capture)
    receiver = top.Receiver(cfg)
    words = []
    factorize = receiver.factorize

    def grab(cov):
        words.append(cov.copy())
        return factorize(cov)

    receiver.factorize = grab
    receiver.run(capture.adc, capture.first_sample, 2)
    return [words[k] for k in passes_wanted], cfg.loading, cfg.pivot_floor


def random_words(rng, n):
    """Positive semidefinite words from random residual outer products, all scales."""
    e = rng.integers(-32768, 32768, size=(n, 4, 2))
    e >>= rng.integers(0, 16, size=(n, 1, 1))
    R = np.zeros((n, 16), dtype=np.int64)
    for mu in rng.integers(0, 5, size=6):
        R = covariance.update(R, e + rng.integers(-3, 4, size=e.shape), int(mu), True)
    return R


def raw_words(rng, n):
    """Arbitrary words, not positive semidefinite in general."""
    R = np.zeros((n, 16), dtype=np.int64)
    R[:, :4] = rng.integers(0, 1 << 24, size=(n, 4)) >> rng.integers(0, 24, size=(n, 1))
    R[:, 4:] = rng.integers(-(1 << 24), 1 << 24, size=(n, 12)) >> rng.integers(0, 24, size=(n, 1))
    return R


def corner_words():
    top_diag = (1 << 24) - 1
    rows = [np.zeros(16, dtype=np.int64)]
    for d in (1, 2, 3, 4, 255, 256, 1 << 16, (1 << 23) - 1, 1 << 23, top_diag):
        row = np.zeros(16, dtype=np.int64)
        row[:4] = d
        rows.append(row)
    row = np.zeros(16, dtype=np.int64)
    row[:4] = top_diag
    row[4:] = (1 << 24) - 1
    rows.append(row)
    row = row.copy()
    row[4:] = -(1 << 24)
    rows.append(row)
    # rank one, so pivots 1 to 3 collapse onto the floor
    for scale in (1, 64, 4096):
        e = np.array([[[1000, -200], [900, 300], [-800, 500], [700, -700]]]) * scale // 64
        rows.append(covariance.update(np.zeros((1, 16), dtype=np.int64), e, 0, True)[0])
    # one large diagonal term against tiny ones
    row = np.zeros(16, dtype=np.int64)
    row[:4] = (top_diag, 1, 0, 7)
    rows.append(row)
    row = np.zeros(16, dtype=np.int64)
    row[:4] = (0, 0, 0, top_diag)
    row[4:] = ((1 << 24) - 1, -(1 << 24)) * 6
    rows.append(row)
    R = np.array(rows, dtype=np.int64)
    if len(R) % 2:
        R = np.vstack([R, R[-1:]])
    return R


def factor_cases(out_dir, seed=5):
    rng = np.random.default_rng(seed)
    strong, strong_loading, strong_floor = strong_covariance((2, 3, 4, 6))
    top_loading = (1 << 24) - 1
    # each pass: words, loading, floor, reset after this many pairs (None for no reset)
    plan = [
        (strong[0], strong_loading, strong_floor, None),
        (strong[1], strong_loading, strong_floor, None),
        (raw_words(rng, 96), 0, 0, None),
        (strong[2], strong_loading, strong_floor, 200),
        (strong[3], strong_loading, strong_floor, None),
        (random_words(rng, 128), 3, 4, None),
        (random_words(rng, 128), 1000, 1 << 12, None),
        (corner_words(), 0, 0, None),
        (corner_words(), top_loading, (1 << 18) - 1, None),
        (corner_words(), 1, 3, None),
        (raw_words(rng, 64), top_loading, 77, None),
        (random_words(rng, 64), 12345, 200000, None),
    ]
    stim, expect = [], []
    below_total = 0
    gap_choices = (6, 9, 40, 157, 300)
    for index, (R, loading, floor, cut) in enumerate(plan):
        F, below = factor.factor(R, loading, floor)
        pairs = len(R) // 2
        cov = covariance.pack(R)
        fac = factor.pack(F)
        count = pairs if cut is None else cut
        for p in range(count):
            # records of a pass that is reset in flight are still fed, but not expected
            info = pack_info(p == 0, p == pairs - 1, p, index, index * 3, 0, 0, index & 1, 0, 0,
                             1, 1, 0)
            if p == 0:
                gap = 200 if index == 0 else 400 if plan[index - 1][3] is not None else \
                    int(rng.choice(gap_choices))
            else:
                gap = 5
            flags = (2 if cut is not None else 0) | (1 if (cut is not None and p == count - 1) else 0)
            word = (flags << 32) | (gap << 16)
            stim.append(hex_line(word, 40) + hex_line(loading, 24) + hex_line(floor, 20)
                        + hex_line(info, 36) + hex_line(cov[2 * p + 1], 396) + hex_line(cov[2 * p], 396))
            low = int(below[2 * p]) | (int(below[2 * p + 1]) << 1)
            expect.append(hex_line((low << 564) | (fac[2 * p + 1] << 282) | fac[2 * p], 566))
            if cut is None:
                below_total += int(below[2 * p]) + int(below[2 * p + 1])
    (out_dir / "factor_stim.hex").write_text("\n".join(stim) + "\n")
    (out_dir / "factor_expect.hex").write_text("\n".join(expect) + "\n")
    return {"records": len(stim), "below": below_total}


# TIMELINE AND PASS CASES
class Stimulus:
    """Input changes of the pass bench, one full input state per changed cycle."""

    def __init__(self):
        self.changes = {}
        self.state = dict(rst=0, strobe=0, bad=0, band=0, frame_len=8, swap_write=0, swap_frame=0)

    def set(self, cycle, **values):
        state = dict(self.changes[max(c for c in self.changes if c <= cycle)]) if self.changes else dict(self.state)
        state.update(values)
        self.changes[cycle] = state
        for later in sorted(c for c in self.changes if c > cycle):
            for key, value in values.items():
                self.changes[later][key] = value

    def pulse(self, cycle, length=1, **values):
        before = dict(self.value(cycle + length, *values))
        self.set(cycle, **values)
        self.set(cycle + length, **before)

    def value(self, cycle, *keys):
        cycles = [c for c in self.changes if c <= cycle]
        state = self.changes[max(cycles)] if cycles else self.state
        return {key: state[key] for key in keys}

    def lines(self):
        out = []
        for cycle in sorted(self.changes):
            s = self.changes[cycle]
            word = cycle
            for key, bits in (("rst", 1), ("strobe", 1), ("bad", 1), ("band", 1), ("frame_len", 8),
                              ("swap_write", 1), ("swap_frame", 8)):
                word = (word << bits) | s[key]
            out.append(hex_line(word, 53))
        return out


def timeline_symbols(strobes, stim, end):
    """Symbol starts, symbol ends and frame starts of the timeline restarted by `strobes`
    (strobe_sync rising cycles)."""
    starts, ends, frames = [], [], []
    restarts = sorted(s + 2 * passes.CAPTURE_DELAY for s in strobes)
    frame_start = restarts[0]
    frame = 0
    pending = restarts[1:]
    while frame_start < end:
        frames.append((frame_start, frame))
        length = passes.frame_length(stim.value(frame_start - 1, "frame_len")["frame_len"])
        natural = frame_start + SYMBOL_CYCLES * length
        cut = pending[0] if pending and pending[0] <= natural else None
        stop = natural if cut is None else cut
        for symbol in range(length):
            start = frame_start + SYMBOL_CYCLES * symbol
            if start >= stop:
                break
            starts.append(start)
            if start + 2 * (passes.SYMBOL_SAMPLES - 1) < stop:
                ends.append((start + 2 * (passes.SYMBOL_SAMPLES - 1), frame, symbol, start))
        if cut is not None:
            pending.pop(0)
            in_symbol0 = (cut - 1 - frame_start) // SYMBOL_CYCLES == 0
            frame = frame if (cut != natural and in_symbol0) else frame + 1
        else:
            frame += 1
        frame_start = stop
    return starts, ends, frames


class BandPassController(passes.PassController):
    """The model's pass controller with the due flag of each pass and the TABLE_SWAP writes
    decided in the cycle where the bench puts them."""

    def request_swap(self, frame, due=False):
        """TABLE_SWAP write, ignored when `due`: the request was due at the start of the write's cycle
        and no swap took it in that cycle."""
        if due:
            return False
        self.swap_frame = frame & 0xFF
        self.due = False
        return True

    def step(self, frame, symbol, band, ok, due_at_end=False):
        self.due_before_start = due_at_end
        return super().step(frame, symbol, band, ok, after_start=False)


def pass_cases(out_dir):
    stim = Stimulus()
    stim.set(0, rst=1)
    stim.set(10, rst=0)
    frame_cycles = 8 * SYMBOL_CYCLES
    first = 100

    # natural strobes, one a cycle late, one restart in mid-frame
    strobes = [first + n * frame_cycles for n in range(4)]
    strobes.append(first + 4 * frame_cycles + 1)
    restart = first + 5 * frame_cycles + 1 + 4 * SYMBOL_CYCLES + 777
    strobes.append(restart)

    # band 1 from frame 2, frame length 12 from the frame after the restart
    stim.set(first + frame_cycles + 5000, band=1)
    stim.set(restart - 3000, frame_len=12)
    stim.set(restart + 40000, band=0)
    stim.set(restart + 60000, frame_len=9)

    # swap requests naming later frames
    swaps = [(first + 700, 2), (restart + 3000, 8)]

    # Frames 9 to 13 have 8 symbols from the restart on. A band of 816 bins written in frame 9
    # waits for frame 11, which a swap request names. A strobe in symbol 1 of frame 11 starts
    # frame 12 before the swap, which the due request then takes at its symbol 2, and both of
    # its pilot passes send zero edge words again. A band written in frame 13 with no request
    # pending is taken at the next frame start.
    frame9 = restart + 3 * 12 * SYMBOL_CYCLES
    swaps.append((frame9 + SYMBOL_CYCLES + 300, 11))
    stim.set(frame9 + 3 * SYMBOL_CYCLES, band=1)
    frame11 = frame9 + 2 * frame_cycles
    strobes.append(frame11 + SYMBOL_CYCLES + 400 - 2 * passes.CAPTURE_DELAY)
    frame13 = frame11 + SYMBOL_CYCLES + 400 + frame_cycles
    stim.set(frame13 + 5 * SYMBOL_CYCLES, band=0)

    for s in strobes:
        stim.pulse(s, length=20, strobe=1)

    end = frame13 + frame_cycles + 3 * SYMBOL_CYCLES
    starts, ends, frames = timeline_symbols(strobes, stim, end)

    # The request for frame 2 is due from that frame start, so a write naming frame 5 before its
    # symbol 2 pass is ignored, while a write naming frame 4 in the cycle of that pass start is
    # taken after the swap. A request for frame 7, written in frame 5, is replaced in frame 6 by
    # the one for frame 8 because it is not yet due.
    swap2 = [cycle for cycle, frame, symbol, _ in ends if frame == 2 and symbol == 2][0] + PASS_START
    frame5 = [cycle for cycle, frame in frames if frame == 5][0]
    swaps += [(swap2 - 300, 5), (swap2, 4), (frame5 + 2000, 7)]
    swaps.sort()                        # a change carries on to the later ones, so in cycle order
    for cycle, frame in swaps:
        stim.pulse(cycle, swap_write=1, swap_frame=frame)
        stim.set(cycle + 1, swap_frame=0)

    # antenna loss across a frame boundary, then faults on the clean-window edges
    bad_spans = [(first + 3 * frame_cycles + 5 * SYMBOL_CYCLES + 999,
                  first + 4 * frame_cycles + 3 * SYMBOL_CYCLES + 40)]
    edge = [s for s in starts if s > restart + 30000][0]
    bad_spans += [(edge - 1, edge - 1), (edge + 3 * SYMBOL_CYCLES, edge + 3 * SYMBOL_CYCLES)]
    later = [s for s in starts if s > restart + 100000][0]
    bad_spans += [(later + 2 * SYMBOL_CYCLES - 1, later + 2 * SYMBOL_CYCLES - 1)]
    for a, b in bad_spans:
        stim.set(a, bad=1)
        stim.set(b + 1, bad=0)

    def clean(index):
        lo = starts[index]
        hi = starts[index + 2] - 1 if index + 2 < len(starts) else lo + 2 * SYMBOL_CYCLES - 1
        return not any(a <= hi and b >= lo for a, b in bad_spans)

    # Events in cycle order. Within a cycle every event sees the state before the cycle's edge:
    # frame starts and pass starts first, then symbol ends, then TABLE_SWAP writes.
    events = [(cycle, 0, "frame", frame) for cycle, frame in frames]
    events += [(cycle + PASS_START, 1, "pass", (cycle, frame, symbol, start))
               for cycle, frame, symbol, start in ends]
    events += [(cycle, 2, "end", cycle) for cycle, _, _, _ in ends]
    events += [(cycle, 3, "swap", frame) for cycle, frame in swaps]
    events.sort(key=lambda e: (e[0], e[1]))
    frame_cycles_seen = {cycle for cycle, _ in frames}
    assert not any(e[2] == "pass" and e[0] in frame_cycles_seen for e in events), \
        "a pass starts in the cycle of a frame start"

    ctrl = BandPassController()
    frame_band = {}
    due_at_end = {}
    records = []
    finish = 0
    event_cycle = None
    for cycle, _, kind, value in events:
        if cycle != event_cycle:
            event_cycle, due_before, swapped = cycle, ctrl.due, False
        if kind == "frame":
            frame_band[cycle] = ctrl.frame_start(value, stim.value(cycle, "band")["band"])
        elif kind == "end":
            due_at_end[value] = ctrl.due
        elif kind == "swap":
            ctrl.request_swap(value, due=due_before and not swapped)
        else:
            end_cycle, frame, symbol, start = value
            band = frame_band[max(c for c in frame_band if c <= start)]
            strobe = end_cycle + passes.PASS_OFFSET
            if strobe + passes.PAIR_CYCLES * passes.pairs_of_band(band) >= end:
                break
            finish = strobe + passes.PAIR_CYCLES * passes.pairs_of_band(band)
            bank = ctrl.table_bank
            info = ctrl.step(frame, symbol, band, clean(starts.index(start)), due_at_end[end_cycle])
            swapped = swapped or ctrl.table_bank != bank
            word = pack_info(1, info.pairs == 1, 0 if band else 12, info.symbol, info.frame, info.pilot,
                             info.pilot_index, info.store_bank, info.est_bank, info.table_bank,
                             info.cov_write, info.out_valid, info.band, info.edge_zero)
            records.append(hex_line(strobe, 32) + hex_line(info.pairs, 12) + hex_line(word, 36))
    (out_dir / "pass_stim.hex").write_text("\n".join(stim.lines()) + "\n")
    (out_dir / "pass_expect.hex").write_text("\n".join(records) + "\n")
    # the bench stops before the next pass could start
    return {"changes": len(stim.changes), "passes": len(records), "cycles": finish + 10}



# COMBINER CASES
COMBINER_GAPS = (5, 6, 7, 11, 26)
RESET_AT_LATENCY = 252                  # the bench reads 251 to 253 as LATENCY - 1 to LATENCY + 1


def pack_vectors(x):
    """antvec_t words of int64[..., 4, 2], antenna 0 lowest, real part above imaginary."""
    x = np.asarray(x, dtype=np.int64)
    flat = x.reshape(-1, 4, 2)
    words = []
    for vector in flat:
        word = 0
        for antenna in range(4):
            re, im = (int(v) & 0xFFFF for v in vector[antenna])
            word |= ((re << 16) | im) << (32 * antenna)
        words.append(word)
    return words


def two_squares(total, top):
    """(a, b) with a^2 + b^2 = total and both at most top, or None."""
    a = min(math.isqrt(total), top)
    while a >= 0 and 2 * a * a >= total:
        b = math.isqrt(total - a * a)
        if b * b == total - a * a and b <= top:
            return a, b
        a -= 1
    return None


def squares(total, count, top):
    """count integers at most top whose squares add up to total, or None."""
    if total > count * top * top:
        return None
    if count == 2:
        pair = two_squares(total, top)
        return None if pair is None else list(pair)
    if count == 3:
        # Legendre: 4^a (8b + 7) is never a sum of three squares
        reduced = total
        while reduced and reduced % 4 == 0:
            reduced //= 4
        if reduced % 8 == 7:
            return None
    first = min(math.isqrt(total), top)
    for a in range(first, max(first - 200, -1), -1):
        rest = squares(total - a * a, count - 1, top)
        if rest is not None:
            return [a] + rest
    return None


def beta_vector(target, rng):
    """h and a factor word under which the whitened energy of h is exactly target (2^-18 units).

    Antennas 0 and 1 are whitened 1:1 and antennas 2 and 3 by 4, so
    beta = |h_0|^2 + |h_1|^2 + 16 (|h_2|^2 + |h_3|^2), and four squares reach every integer.
    Above 6.5 * 10^10 every antenna is whitened by 4 and target must be a multiple of 16.
    """
    top = 32767
    if target > 65 * 10 ** 9:
        assert target % 16 == 0
        parts = squares(target // 16, 8, top)
        F = np.array([1024] * 4 + [0] * 12 + [7], dtype=np.int64)
    else:
        start = max(target - (1 << 22), 0) // 16
        tries = list(range(start, max(start - 50, -1), -1)) + list(range(start + 1, min(start + 50, target // 16) + 1))
        for coarse in tries:
            fine = squares(target - 16 * coarse, 4, top)
            rest = squares(coarse, 4, top)
            if fine is not None and rest is not None:
                break
        else:
            raise ValueError("no whitened vector of energy %d" % target)
        parts = fine + rest
        # t = 7: pivot 256 whitens by 1 and pivot 1024 by 4, both exact
        F = np.array([256, 256, 1024, 1024] + [0] * 12 + [7], dtype=np.int64)
    h = (np.array(parts, dtype=np.int64) * rng.choice([-1, 1], 8)).reshape(4, 2)
    assert (combiner.whiten(h[None], F[None]) ** 2).sum() == target
    return h, F


def random_factor(rng, n):
    F = np.zeros((n, 17), dtype=np.int64)
    F[:, :4] = rng.integers(0, 1 << 18, (n, 4)) >> rng.integers(0, 18, (n, 4))
    F[:, 4:16] = rng.integers(-(1 << 16), 1 << 16, (n, 12)) >> rng.integers(0, 17, (n, 1))
    F[:, 16] = rng.integers(3, 17, n)
    return F


def random_vectors(rng, shape):
    return rng.integers(-32768, 32768, shape + (4, 2)) >> rng.integers(0, 16, shape + (1, 1))


def scenario_passes(name, bins, passes_wanted):
    """(y, F, h, modulation) of the given passes of a model scenario."""
    scenario = scenarios.make(name, bins, frames=2)
    capture = scenarios.generate(scenario)
    receiver = top.Receiver(scenario.config(capture))
    grabbed = []
    combine = receiver.combine

    def grab(y, fac, h, modulation):
        grabbed.append((y.copy(), fac.copy(), h.copy(), modulation.copy()))
        return combine(y, fac, h, modulation)

    receiver.combine = grab
    receiver.run(capture.adc, capture.first_sample, 2)
    return [grabbed[k] for k in passes_wanted]


class CombinerPlan:
    """Bins, pass records and strobe timing of the combiner bench, pair by pair."""

    def __init__(self, layers, rng):
        self.layers = layers
        self.rng = rng
        self.y, self.F, self.h, self.mod = [], [], [], []
        self.info, self.gap, self.reset = [], [], []

    def add(self, y, F, h, modulation, gaps, info=None, out_valid=None):
        """Bins in pass order: y [2n, 4, 2], F [2n, 17], h [layers, 2n, 4, 2], modulation [layers, 2n]."""
        n = len(y) // 2
        gaps = np.broadcast_to(np.asarray(gaps), (n,))
        frame, symbol = (int(v) for v in self.rng.integers(0, 256, 2))
        for p in range(n):
            if info is None:
                bits = self.rng.integers(0, 2, 8)
                valid = bits[6] if out_valid is None else out_valid
                word = pack_info(p == 0, p == n - 1, p, symbol, frame, *bits[:6], valid, bits[7])
            else:
                word = info(p, n)
            self.info.append(word)
            self.gap.append(int(gaps[p]))
            self.reset.append((0, 0))
        self.y.append(np.asarray(y, dtype=np.int64))
        self.F.append(np.asarray(F, dtype=np.int64))
        self.h.append(np.asarray(h, dtype=np.int64))
        self.mod.append(np.asarray(modulation, dtype=np.int64))

    def reset_after(self, cycles, length):
        """Reset `cycles` after the strobe of the last pair added, held for `length` cycles."""
        self.reset[-1] = (cycles, length)

    def write(self, out_dir):
        y = np.concatenate(self.y)
        F = np.concatenate(self.F)
        h = np.concatenate(self.h, axis=1)
        modulation = np.concatenate(self.mod, axis=1)
        words, e = combiner.combine(y, F, h, modulation, self.layers)
        valid = np.repeat([(word >> 2) & 1 for word in self.info], 2)
        words = np.where(valid[None] == 1, words, 0)

        ys = pack_vectors(y)
        es = pack_vectors(e)
        hs = np.array(pack_vectors(h), dtype=object).reshape(self.layers, -1)
        fs = formats.pack_factor(F)
        stim, expect = [], []
        for p in range(len(self.info)):
            word_h = word_mod = word_out = 0
            for b in range(2):
                for layer in range(self.layers):
                    slot = b * self.layers + layer
                    word_h |= int(hs[layer, 2 * p + b]) << (128 * slot)
                    word_mod |= (int(modulation[layer, 2 * p + b]) & 7) << (3 * slot)
                    word_out |= int(words[layer, 2 * p + b]) << (32 * slot)
            word_y = ys[2 * p] | (ys[2 * p + 1] << 128)
            word_f = fs[2 * p] | (fs[2 * p + 1] << formats.FACTOR_BITS)
            word_e = es[2 * p] | (es[2 * p + 1] << 128)
            control = (self.gap[p] << 16) | (self.reset[p][0] << 8) | self.reset[p][1]
            line = 0
            for value, bits in ((control, 32), (self.info[p], 36), (word_y, 256),
                                (word_f, 2 * formats.FACTOR_BITS), (word_h, 256 * self.layers),
                                (word_mod, 6 * self.layers)):
                line = (line << bits) | value
            stim.append(hex_line(line, 32 + 36 + 256 + 2 * formats.FACTOR_BITS + 262 * self.layers))
            expect.append(hex_line((word_out << 256) | word_e, 64 * self.layers + 256))
        name = "combiner_%dl" % self.layers
        (out_dir / (name + "_stim.hex")).write_text("\n".join(stim) + "\n")
        (out_dir / (name + "_expect.hex")).write_text("\n".join(expect) + "\n")
        return {"records": len(stim), "resets": sum(1 for r in self.reset if r[0])}


def combiner_cases(out_dir, layers, seed=9):
    rng = np.random.default_rng(seed + layers)
    plan = CombinerPlan(layers, rng)
    L = layers

    def bins(n, F=None, y=None, h=None, modulation=None):
        F = random_factor(rng, n) if F is None else F
        y = random_vectors(rng, (n,)) if y is None else y
        h = random_vectors(rng, (L, n)) if h is None else h
        modulation = rng.integers(0, 8, (L, n)) if modulation is None else modulation
        return y, F, h, modulation

    # scenario passes, whole bands at the pass rate
    if layers == 1:
        first, second = ("strong", 768, 12), ("mixed", 816, 13)
    else:
        first, second = ("two_layer", 768, 12), ("two_layer", 816, 13)
    band_passes = []
    for name, band, index in (first, second):
        y, F, h, modulation = scenario_passes(name, band, [index])[0]
        band_passes.append((y, F, h, modulation, int(band == 816), index))

    def scenario_info(band, symbol, out_valid=1):
        return lambda p, n: pack_info(p == 0, p == n - 1, p, symbol, 1, 0, 0, symbol & 1, 1, 0, 1,
                                      out_valid, band)

    y, F, h, modulation, band, symbol = band_passes[0]
    plan.add(y, F, h, modulation, [200] + [5] * (len(y) // 2 - 1), info=scenario_info(band, symbol))

    # whole input ranges at the pass rate, then at irregular spacings
    plan.add(*bins(600), [900] + [5] * 299)
    gaps = rng.choice(COMBINER_GAPS, 240)
    gaps[rng.choice(240, 12, replace=False)] = rng.choice([161, 170, 400, 1500], 12)
    plan.add(*bins(480), gaps)

    # every SINR threshold and the value below it, back to back through the search
    targets = []
    for tau in combiner.SINR_THRESHOLDS:
        targets += [int(tau) - 1, int(tau), int(tau), int(tau) - 1]
    # 8 * 131068^2 is near the largest energy that a whitened vector can have
    targets += [0, 1, (1 << 36) + 4096, 8 * 131068 ** 2]
    made = [beta_vector(t, rng) for t in targets]
    vectors = np.array([v for v, _ in made])
    F = np.array([f for _, f in made])
    n = len(targets) * L
    h = np.zeros((L, n, 4, 2), dtype=np.int64)
    for layer in range(L):
        # the other layer is zero, so rho = 0 and the SINR is beta itself
        h[layer, layer * len(targets):(layer + 1) * len(targets)] = vectors
    plan.add(*bins(n, F=np.tile(F, (L, 1)), h=h), [333] + [5] * (n // 2 - 1), out_valid=1)

    # D a power of two, so r = 2^17: beta = 2^k, and beta_2 + 2^18 = 2^k at two layers
    if L == 1:
        made = [beta_vector(1 << k, rng) for k in range(37)] + [beta_vector(3 << 34, rng)]
        h = np.array([v for v, _ in made])[None]
        F = np.array([f for _, f in made])
        n = len(made)
        y = random_vectors(rng, (n,))
    else:
        n = 4 * 19
        h = np.zeros((2, n, 4, 2), dtype=np.int64)
        F = np.zeros((n, 17), dtype=np.int64)
        for k in range(18, 37):
            # layer 2 with beta_2 = 2^k - 2^18 against a random layer 1, so rho is not zero
            for slot, scale in ((2 * (k - 18), 0), (2 * (k - 18) + 1, 6)):
                h[1, slot], F[slot] = beta_vector((1 << k) - (1 << 18), rng)
                h[0, slot] = random_vectors(rng, ()) >> scale
            # layer 1 alone, so SINR_1 = beta_1 = 2^k into the final division
            h[0, 38 + 2 * (k - 18)], F[38 + 2 * (k - 18)] = beta_vector(1 << k, rng)
            h[0, 39 + 2 * (k - 18)], F[39 + 2 * (k - 18)] = beta_vector(1 << (k - 18), rng)
        y = random_vectors(rng, (n,)) >> 2
    plan.add(*bins(n, F=F, y=y, h=h, modulation=rng.integers(1, 5, (L, n))),
             rng.choice(COMBINER_GAPS, n // 2), out_valid=1)
    plan.reset_after(45, 20)

    # saturating inputs
    n = 96
    extremes = np.array([-32768, -32767, 32767, 0, 1, -1])
    F = random_factor(rng, n)
    F[:, :4] = rng.choice([0, 1, 1023, 1024, (1 << 17) - 1, 1 << 17, (1 << 18) - 1], (n, 4))
    F[:, 4:16] = rng.choice([-(1 << 16), (1 << 16) - 1, 0, -1], (n, 12))
    F[: n // 2, 16] = 3
    y = rng.choice(extremes, (n, 4, 2))
    h = rng.choice(extremes, (L, n, 4, 2))
    plan.add(*bins(n, F=F, y=y, h=h, modulation=rng.integers(1, 5, (L, n))), [7] + [5] * (n // 2 - 1))

    # residual saturation: symbols decided far from y, with identity factors
    n = 32
    F = np.tile(np.array([1024] * 4 + [0] * 12 + [16]), (n, 1))
    y = rng.choice([-32768, 32767], (n, 4, 2))
    h = rng.choice([-32768, 32767], (L, n, 4, 2))
    plan.add(*bins(n, F=F, y=y, h=h, modulation=np.full((L, n), 4)), 5)
    plan.reset_after(37, 3)

    # every pivot exponent 10 to 17 and below 2^10, every shift t, all-zero factor words
    n = 9 * 14 * 2
    classes = np.repeat(np.arange(9), 28)
    low = np.where(classes == 8, 0, 1 << (10 + np.minimum(classes, 7)))
    high = np.where(classes == 8, 1 << 10, 2 << (10 + np.minimum(classes, 7)))
    F = random_factor(rng, n)
    for i in range(4):
        order = rng.permutation(n)
        F[:, i] = rng.integers(low[order], high[order])
    F[:, 16] = np.tile(np.arange(3, 17), 18)
    F[rng.choice(n, 12, replace=False)] = 0
    F[rng.choice(n, 6, replace=False), :4] = 0
    y = random_vectors(rng, (n,))
    plan.add(*bins(n, F=F, y=y), [1] + [5] * (n // 2 - 1))
    plan.reset_after(3, 1)

    # every modulation code on every layer, with out_valid clear on some records
    codes = np.array(np.meshgrid(*[np.arange(8)] * L, indexing="ij")).reshape(L, -1)
    codes = np.concatenate([codes, codes[:, ::-1]], axis=1)
    n = codes.shape[1]
    plan.add(*bins(n, modulation=codes), rng.choice(COMBINER_GAPS, n // 2))
    plan.reset_after(RESET_AT_LATENCY, 2)
    plan.add(*bins(80), [2000] + [5] * 39, out_valid=0)
    plan.reset_after(120, 20)

    y, F, h, modulation, band, symbol = band_passes[1]
    plan.add(y, F, h, modulation, [1] + [5] * (len(y) // 2 - 1), info=scenario_info(band, symbol))
    plan.reset_after(RESET_AT_LATENCY - 1, 1)
    plan.add(*bins(64), [26] + [5] * 31, out_valid=0)
    plan.reset_after(RESET_AT_LATENCY + 1, 1)
    plan.add(*bins(8), [1] + [5] * 3)
    return plan.write(out_dir)


# FFT CASES
FFT_LATENCY = 49
FFT_WINDOW = 2 * fft.POINTS                     # words, antenna 0 then antenna 1 of each sample
FFT_PREFIX = SYMBOL_CYCLES - FFT_WINDOW         # idle cycles of the front end between windows
FFT_GAPS = (0, 3, 7, FFT_PREFIX)
FFT_SCALES = (fft.DEFAULT_SCALE, 0x000, 0x3FF, 0x3F8, 0x155, 0x2B6)
FFT_KINDS = ("gauss12", "gauss14", "uniform", "tone", "full")
FFT_MODES = ("continuous", "gaps", "idle")
FFT_SHORT_COUNTS = (2, 64, 128, 512, 768, 1000, 1024, 1026, 1536, 1984, 2046)  # words fed of a short window
FFT_SHORT_GAPS = (1, 2, 7, 256, 300)           # idle cycles after a short window
# first short window, idle cycles, second short window, idle cycles
FFT_DOUBLE_SHORT = ((64, 1, 64, 1), (2, 2, 1000, 7), (1000, 1, 512, 2), (512, 7, 2, 256), (1536, 2, 128, 300),
                    (128, 300, 1026, 1), (1984, 1, 2, 1), (1984, 2, 64, 7))
FFT_MISSING_LATE = (1, 2, 64, 128, 192, 256)  # cycles from a missing window's word 0 to the next window's
# windows of a run (0 for a missing one), idle cycles between windows, idle cycles inside windows
FFT_MISSING_RUNS = (((1, 0, 1, 1), FFT_PREFIX, False),
                    ((1, 0, 1, 1), 3, False),
                    ((1, 1, 0, 1, 1, 0, 1, 1), FFT_PREFIX, False),
                    ((1, 1, 0, 1, 0, 1, 1), FFT_PREFIX, False),
                    ((1, 1, 0, 1, 1, 0, 1, 1), 7, False),
                    ((1, 0, 1, 0, 1, 1), 1, False),
                    ((1, 1, 1, 0, 1, 1), FFT_PREFIX, True),
                    ((1, 1, 0, 1, 1, 1, 0, 1, 1), FFT_PREFIX, False),
                    ((1, 1, 0, 1, 1), FFT_PREFIX, True))


def fft_inputs(kind, rng, windows):
    """Samples int64[windows, 2, 1024, 2] of one input kind, antenna on the second axis."""
    shape = (windows, 2, fft.POINTS, 2)
    if kind.startswith("gauss"):
        sigma = 1 << int(kind[5:])
        return np.clip(np.rint(rng.normal(0, sigma, shape)), -32768, 32767).astype(np.int64)
    if kind == "uniform":
        return rng.integers(-32768, 32768, shape)
    n = np.arange(fft.POINTS)
    if kind == "tone":
        # whole bins in the first half of the windows, anywhere in between after that
        frequency = rng.uniform(0, fft.POINTS, shape[:2])
        frequency[: windows // 2] = np.floor(frequency[: windows // 2])
        angle = 2 * np.pi * frequency[..., None] * n / fft.POINTS + rng.uniform(0, 2 * np.pi, shape[:2] + (1,))
        return np.rint(32767 * np.stack([np.cos(angle), np.sin(angle)], axis=-1)).astype(np.int64)

    # every part at +32767 or -32768: random, constant, square waves and blocks
    positive = rng.integers(0, 2, shape).astype(bool)
    for w in range(windows):
        for antenna in range(2):
            pattern = (2 * w + antenna) % 4
            if pattern == 1:
                positive[w, antenna] = rng.integers(0, 2, 2).astype(bool)
            elif pattern == 2:
                angle = 2 * np.pi * rng.integers(0, fft.POINTS) * n / fft.POINTS + rng.uniform(0, 2 * np.pi)
                positive[w, antenna] = np.stack([np.cos(angle), -np.sin(angle)], axis=-1) >= 0
            elif pattern == 3:
                block = 1 << int(rng.integers(0, 10))
                signs = rng.integers(0, 2, (fft.POINTS // block, 2)).astype(bool)
                positive[w, antenna] = np.repeat(signs, block, axis=0)
    return np.where(positive, 32767, -32768).astype(np.int64)


def fft_idle(mode, rng, windows):
    """Idle cycles ahead of every word of a run, those of the first word counted from the reset."""
    idle = np.zeros((windows, FFT_WINDOW), dtype=np.int64)
    if mode == "idle":
        for w in range(windows):
            rate = rng.uniform(0.05, 0.2)
            idle[w] = rng.geometric(1 - rate, FFT_WINDOW) - 1
        idle[1:, 0] = rng.choice(FFT_GAPS, windows - 1)
    elif mode == "gaps":
        idle[1:, 0] = np.resize(rng.permutation(FFT_GAPS), windows - 1)
    else:
        idle[1:, 0] = FFT_PREFIX
    idle[0, 0] = rng.choice([0, 0, 1, 5, 300])
    return idle.ravel()


def fft_emit(cases, x, scale, lengths, idle, symbol, reset, cut=0, by_symbol=False, late=None):
    """Append one run: model bins of every window, the words fed and the count of words checked.
    A window of length 0 is missing, and `late` gives the cycles from its word 0 to the next window's."""
    for window in fft.fft1024(x, scale).reshape(-1, fft.POINTS, 2):
        cases["expect"] += [hex_line(((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF), 32) for re, im in window]
    late = [0] * len(lengths) if late is None else late
    cases["windows"] += [hex_line((int(delay) << 12) | length, 24) for length, delay in zip(lengths, late)]

    # words in stream order, symbol taken only with in_first
    fed = np.concatenate([w * FFT_WINDOW + np.arange(length) for w, length in enumerate(lengths)])
    samples = x.transpose(0, 2, 1, 3).reshape(-1, 2)[fed]
    position = fed % FFT_WINDOW
    window = fed // FFT_WINDOW
    word = (idle << 42) | ((position == 0).astype(np.int64) << 41) | ((position & 1) << 40) | (symbol << 32)
    word |= ((samples[:, 0] & 0xFFFF) << 16) | (samples[:, 1] & 0xFFFF)
    cases["stim"] += [hex_line(int(w), 54) for w in word]

    # output words checked
    # At a cut the reset is driven in the cycle after the last word, and words due in that cycle still count.
    # The rest of a short window would have released the last words of the window before it.
    whole = np.asarray(lengths) == FFT_WINDOW
    released = (position >= FFT_WINDOW - 2) | ((window > 0) & whole[np.maximum(window - 1, 0)])
    if cut:
        cycle = np.cumsum(idle + 1) - 1
        released &= (np.arange(len(fed)) < cut) & (cycle + FFT_LATENCY <= cycle[cut - 1] + 1)
    checked = int(released.sum()) + sum(FFT_WINDOW - 2 - length for length in lengths if length < FFT_WINDOW)
    cases["checked"] += 0 if by_symbol else checked
    cases["runs"].append(hex_line((reset << 88) | (cut << 64) | (len(fed) << 40) | (len(lengths) << 24)
                                  | (int(by_symbol) << 16) | scale, 96))


def fft_short_runs(cases, rng):
    """Short windows after every listed count of words, each followed by every listed gap."""
    counts = sorted(set(FFT_SHORT_COUNTS) | set(range(64, FFT_WINDOW - 63, 64)))
    for r, count in enumerate(counts):
        gaps = np.roll(FFT_SHORT_GAPS, r)
        lengths = [FFT_WINDOW, count, FFT_WINDOW] * len(gaps) + [FFT_WINDOW]
        starts = np.cumsum([0] + lengths[:-1])
        idle = np.zeros(sum(lengths), dtype=np.int64)
        idle[starts] = rng.choice(FFT_GAPS, len(lengths))
        idle[0] = rng.choice([0, 1, 5])
        idle[starts[2::3]] = gaps

        scale, kind = FFT_SCALES[r % len(FFT_SCALES)], FFT_KINDS[r % len(FFT_KINDS)]
        x = fft_inputs(kind, rng, len(lengths))
        symbol = rng.integers(0, 256, len(idle))
        fft_emit(cases, x, scale, lengths, idle, symbol, int(rng.choice([1, 4])))

    # Two short windows in a row, the second one ending before the words of the window ahead of
    # the first could all have left. Words are checked only by the window their symbol names.
    for r, (first, first_gap, second, second_gap) in enumerate(FFT_DOUBLE_SHORT):
        assert first_gap + second < FFT_WINDOW - 2 - first + FFT_LATENCY
        lengths = [FFT_WINDOW, FFT_WINDOW, first, second, FFT_WINDOW, FFT_WINDOW]
        starts = np.cumsum([0] + lengths[:-1])
        idle = np.zeros(sum(lengths), dtype=np.int64)
        idle[starts[1:]] = (rng.choice(FFT_GAPS), 0, first_gap, second_gap, rng.choice(FFT_GAPS))

        x = fft_inputs(FFT_KINDS[r % len(FFT_KINDS)], rng, len(lengths))
        symbol = rng.integers(0, 256, len(idle))
        symbol[starts] = rng.permutation(256)[: len(lengths)]
        fft_emit(cases, x, FFT_SCALES[r % len(FFT_SCALES)], lengths, idle, symbol, int(rng.choice([1, 4])),
                 by_symbol=True)


def fft_missing_runs(cases, rng):
    """Windows that never start, each after a whole window, with the next window late by every listed
    count of cycles and by random counts up to 600."""
    late_choices = list(FFT_MISSING_LATE) + list(rng.integers(3, 601, 8))
    for r, (present, lead, inside) in enumerate(FFT_MISSING_RUNS):
        lengths = [FFT_WINDOW * p for p in present]
        late = [0] * len(lengths)
        idle = []
        for w, length in enumerate(lengths):
            if not length:
                assert w > 0 and lengths[w - 1] and lengths[w + 1]
                late[w] = int(late_choices.pop(0))
                continue
            words = rng.geometric(1 - rng.uniform(0.05, 0.2), length) - 1 if inside else np.zeros(length, np.int64)
            # The stop takes the last idle cycle of the usual gap, and the next window comes later still
            words[0] = rng.choice([0, 1, 5]) if w == 0 else lead + late[w - 1]
            idle.append(words)
        idle = np.concatenate(idle)
        starts = np.arange(sum(present)) * FFT_WINDOW

        x = fft_inputs(FFT_KINDS[r % len(FFT_KINDS)], rng, len(lengths))
        symbol = rng.integers(0, 256, len(idle))
        symbol[starts] = rng.permutation(256)[: len(starts)]
        fft_emit(cases, x, FFT_SCALES[r % len(FFT_SCALES)], lengths, idle, symbol, int(rng.choice([1, 4])),
                 late=late)
    assert not late_choices


def fft_cases(out_dir, seed=3, windows=5):
    rng = np.random.default_rng(seed)
    # scale, input, timing, windows fed, words fed before a reset in mid-traffic (0 for none)
    plan = [(scale, kind, FFT_MODES[(i + j) % 3], windows, 0)
            for i, scale in enumerate(FFT_SCALES) for j, kind in enumerate(FFT_KINDS)]
    plan.insert(4, (fft.DEFAULT_SCALE, "gauss14", "idle", 3, FFT_WINDOW + int(rng.integers(FFT_WINDOW))))
    plan.insert(20, (0x3F8, "full", "continuous", 3, 2 * FFT_WINDOW - 1))

    cases = {"runs": [], "stim": [], "expect": [], "windows": [], "checked": 0}
    for scale, kind, mode, count, cut in plan:
        x = fft_inputs(kind, rng, count)
        idle = fft_idle(mode, rng, count)
        symbol = rng.integers(0, 256, count * FFT_WINDOW)
        fft_emit(cases, x, scale, [FFT_WINDOW] * count, idle, symbol, int(rng.choice([1, 4])), cut)
    fft_short_runs(cases, np.random.default_rng(seed + 1))
    fft_missing_runs(cases, np.random.default_rng(seed + 2))

    for name in ("runs", "stim", "expect", "windows"):
        (out_dir / ("fft_%s.hex" % name)).write_text("\n".join(cases[name]) + "\n")
    return {"runs": len(cases["runs"]), "words": len(cases["stim"]), "windows": len(cases["windows"]),
            "checked": cases["checked"]}


# HISTORY ARM CASES
HISTORY_THRESHOLDS = (40, 100, 150)


def history_cases(out_dir):
    """Arms of frozen buffers at each tick phase, with the arm's own trigger enable set or clear."""
    arms = []

    def add(loss, loud, antenna, phase, loss_cycle, level_enable, loss_enable, threshold, anchor, post):
        word = (loss << 60) | (loud << 56) | (antenna << 52) | (phase << 48) | ((loss_cycle + 4) << 44)
        word |= (level_enable << 41) | (loss_enable << 40) | (threshold << 28) | (anchor << 16) | post
        arms.append(hex_line(word, 64))

    # threshold trigger of every antenna or of one, which reaches the others through trigger_in
    masks = (0xF, 0x1, 0x2, 0x4, 0x8)
    for level_enable, posts in ((0, (0, 9, 31, 63)), (1, (8, 21, 47, 63))):
        for m, loud in enumerate(masks):
            for phase in range(4):
                add(0, loud, 0, phase, 0, level_enable, (m + phase // 2) % 2, HISTORY_THRESHOLDS[(m + phase) % 3],
                    500, posts[(m + phase) % 4])

    # The arm lands just after the samples wrap to 0, so the first samples written stay under the
    # threshold and a later one triggers.
    for m, loud in enumerate(masks):
        add(0, loud, 0, m % 4, 0, 1, 1, HISTORY_THRESHOLDS[m % 3], 0, (8, 33, 63)[m % 3])

    # antenna loss from the cycle before the request to the third cycle after it
    for loss_enable, posts in ((0, (0, 9, 31, 63)), (1, (8, 21, 47, 63))):
        for antenna in range(4):
            for loss_cycle in range(-1, 4):
                add(1, 0, antenna, (antenna + loss_cycle) % 4, loss_cycle, 0, loss_enable, 4095, 500,
                    posts[(antenna + loss_cycle + 1) % 4])

    (out_dir / "history_arms.hex").write_text("\n".join(arms) + "\n")
    return {"arms": len(arms)}


if __name__ == "__main__":
    target = Path(sys.argv[1])
    target.mkdir(parents=True, exist_ok=True)
    print(factor_cases(target))
    print(pass_cases(target))
    for layers in (1, 2):
        print(combiner_cases(target, layers))
    print(fft_cases(target))
    print(history_cases(target))
