from dataclasses import dataclass, field

import numpy as np

from . import combiner, covariance, factor, fft, formats, frontend, passes, pilot

SYMBOL = 1152
LINK_SYMBOL = 1728


@dataclass
class AllocationTable:
    bin_map: np.ndarray                 # int64[bins, 2], terminal of layer 1 and 2, 0 unallocated
    terminal_mod: np.ndarray            # int64[256], 0 QPSK .. 3 256-QAM

    def modulation(self, layers):
        """Modulation codes int64[layers, bins], 0 unallocated, 1 QPSK .. 4 256-QAM."""
        codes = np.where(self.bin_map == 0, 0, self.terminal_mod[self.bin_map] + 1)
        return codes[:, :layers].T.copy()


def empty_table(bins):
    return AllocationTable(np.zeros((bins, 2), dtype=np.int64), np.zeros(256, dtype=np.int64))


@dataclass
class Event:
    kind: str                           # dp_reset, antenna_lost, reference_lost
    frame: int                          # frame and symbol where it starts
    symbol: int = 0
    pair: int = 0                       # dp_reset: pairs written to the output slots
    cov_chunks: int = None              # dp_reset: chunks written to the covariance store, 4 per pair,
                                        # default 4 * pair
    factor_pairs: int = None            # dp_reset: pairs written to the other stores, default pair
    estimate_pairs: int = None
    antenna: int = 0                    # antenna_lost, antenna_slip
    end_frame: int = 0                  # antenna_lost, reference_lost: first frame after the return
    writes: list = field(default_factory=list)
    samples: int = 0                    # antenna_slip: ADC samples the frame marks moved by

    FIELDS = {"dp_reset": ("pair", "cov_chunks", "factor_pairs", "estimate_pairs"),
              "antenna_lost": ("antenna", "end_frame"), "antenna_slip": ("antenna", "samples"),
              "reference_lost": ("end_frame",), "write": ("writes",)}

    def as_dict(self):
        record = {"kind": self.kind, "frame": self.frame, "symbol": self.symbol}
        record.update({name: getattr(self, name) for name in self.FIELDS[self.kind]
                       if getattr(self, name) is not None})
        return record

    def stage_pairs(self):
        """How far the cut pass got: pairs in the output slots and the factor and estimate stores,
        chunks in the covariance store."""
        cut = {stage: self.pair if count is None else count for stage, count in
               (("output", self.pair), ("factor", self.factor_pairs), ("estimate", self.estimate_pairs))}
        cut["cov_chunks"] = 4 * self.pair if self.cov_chunks is None else self.cov_chunks
        return cut


@dataclass
class ReceiverConfig:
    layers: int = 1
    bins: int = 768
    frame_len: int = 32
    fft_scale: int = fft.DEFAULT_SCALE
    cov_mu: int = 4                     # datapath power-up values
    loading: int = 0x400
    pivot_floor: int = 0x100
    timing_adv: tuple = (0, 0)
    nco_freq: tuple = (0, 0)
    latency: int = 2400                 # link cycles, first word after the symbol end
    tables: list = field(default_factory=list)
    table_swaps: list = field(default_factory=list)   # (frame, table index)
    events: list = field(default_factory=list)

    @property
    def band(self):
        return 1 if self.bins == 816 else 0


@dataclass
class SymbolOutput:
    index: tuple                        # (frame since the start, symbol)
    frame: int                          # link frame count modulo 256
    symbol: int
    valid: bool
    pilot: bool
    words: np.ndarray                   # int64[layers, bins], zero when invalid
    symbols: np.ndarray                 # complex[layers, bins]
    sinr: np.ndarray                    # SINR code (fixed point) or linear (twin)
    below_floor: int = 0


class Receiver:
    """Fixed-point receiver, pass by pass, from timeline-indexed ADC samples to output words."""

    def __init__(self, cfg):
        self.cfg = cfg
        bins = cfg.bins
        self.fft_bins = formats.fft_bins(bins)
        self.sequence = pilot.pilot_sequence(bins)
        self.passes = passes.PassController()
        self.front = [frontend.FrontEnd(unit=u, timing_adv=cfg.timing_adv[u], nco_freq=cfg.nco_freq[u])
                      for u in (0, 1)]
        self.table_banks = [empty_table(bins), empty_table(bins)]
        self.swaps = sorted(cfg.table_swaps)
        self.pending_bank = None
        self.pivot_count = 0
        self.dp_base = 0
        self.init_state()

    # STATE
    def init_state(self):
        bins, layers = self.cfg.bins, self.cfg.layers
        self.cov = np.zeros((bins, 16), dtype=np.int64)
        self.fac = np.zeros((bins, 17), dtype=np.int64)
        self.est = np.zeros((2, layers, bins, 4, 2), dtype=np.int64)
        self.first_pilot = np.zeros((2, bins, 4, 2), dtype=np.int64)

    # ARITHMETIC
    def bins_of(self, adc_symbol, symbol):
        """adc_symbol int64[4, 1152, 2] -> y int64[bins, 4, 2]."""
        td = np.concatenate([self.front[u].symbol(adc_symbol[2 * u:2 * u + 2], symbol) for u in (0, 1)])
        spectrum = fft.fft1024(td, self.cfg.fft_scale)
        return np.transpose(spectrum[:, self.fft_bins], (1, 0, 2))

    def combine(self, y, h, modulation):
        words, e = combiner.combine(y, self.fac, h, modulation, self.cfg.layers)
        _, _, code = formats.unpack_output(words)
        return words, formats.output_symbol(words), code, e

    def estimate(self, y0, y1):
        return pilot.estimate(y0, y1, self.sequence, self.cfg.layers)

    def update(self, cov, e, enable):
        return covariance.update(cov, e, self.cfg.cov_mu, enable)

    def factorize(self, cov):
        return factor.factor(cov, self.cfg.loading, self.cfg.pivot_floor)

    def zero_output(self):
        return np.zeros((self.cfg.layers, self.cfg.bins), dtype=np.int64)

    # TABLES
    def issue_swap(self, info_bank):
        """Load the next table into the inactive bank and request its swap."""
        if self.pending_bank is not None and info_bank != self.pending_bank:
            return
        self.pending_bank = None
        if not self.swaps:
            return
        frame, index = self.swaps.pop(0)
        inactive = 1 - info_bank
        self.table_banks[inactive] = self.cfg.tables[index]
        self.passes.request_swap(frame - self.dp_base)
        self.pending_bank = inactive

    # PASS
    def run_pass(self, y, frame, symbol, clean, pairs=None):
        """One pass. For a pass cut by a reset, pairs gives how far each stage got."""
        info = self.passes.step(frame - self.dp_base, symbol, self.cfg.band, clean)
        index = np.arange(self.cfg.bins)
        limit = {stage: self.cfg.bins if pairs is None else 2 * pairs[stage]
                 for stage in ("output", "factor", "estimate")}
        chunks = 2 * self.cfg.bins if pairs is None else pairs["cov_chunks"]

        h = self.est[info.est_bank]
        modulation = self.table_banks[info.table_bank].modulation(self.cfg.layers)
        words, symbols, sinr, e = self.combine(y, h, modulation)

        # covariance and factor stores
        previous = self.cov
        updated = self.update(previous, e, bool(info.cov_write))
        new_factor, below = self.factorize(previous)
        # The covariance store takes two chunks per bin: diagonal terms 0 and 1 with off-diagonal
        # terms 0 to 2 first, then the rest, so a cut may leave one bin half written.
        keep = index < chunks // 2
        self.cov = np.where(self.expand(keep, updated), updated, previous)
        if chunks % 2 and chunks // 2 < self.cfg.bins:
            half = np.r_[0:2, 4:10]
            self.cov[chunks // 2, half] = updated[chunks // 2, half]
        keep = index < limit["factor"]
        self.fac = np.where(self.expand(keep, new_factor), new_factor, self.fac)
        below_count = int(np.sum(np.asarray(below)[keep]))
        self.pivot_count += below_count

        # estimate store, written into the bank not in use
        if info.pilot:
            keep = index < limit["estimate"]
            bank = 1 - info.est_bank
            if info.pilot_index == 0:
                self.first_pilot[bank] = np.where(self.expand(keep, y), y, self.first_pilot[bank])
            else:
                h_new = self.estimate(self.first_pilot[bank], y)
                self.est[bank] = np.where(self.expand(keep, h_new[0])[None], h_new, self.est[bank])

        # the link sends zeros for the bins of a cut pass that never reached the slot
        self.issue_swap(info.table_bank)
        valid = bool(info.out_valid)
        if not valid:
            words = self.zero_output()
        words = np.where(index < limit["output"], words, 0)
        return info, valid, words, symbols, sinr, below_count

    @staticmethod
    def expand(keep, like):
        return keep.reshape((-1,) + (1,) * (np.ndim(like) - 1))

    # EVENTS
    def plan_events(self, total_symbols):
        """Per absolute symbol: antenna ok mask, samples to zero, held passes, link gaps."""
        frame_len = self.cfg.frame_len
        ok = np.ones((total_symbols + 3, 4), dtype=bool)
        held = np.zeros(total_symbols + 3, dtype=bool)
        silent = np.zeros(total_symbols + 3, dtype=bool)
        resets = {}
        restarts = []
        dp_restarts = []
        for event in self.cfg.events:
            start = event.frame * frame_len + event.symbol
            if event.kind == "antenna_lost":
                stop = event.end_frame * frame_len
                ok[start:stop, event.antenna] = False
            elif event.kind == "dp_reset":
                resets[start] = event.stage_pairs()
                restart = ((start + 2) // frame_len + 1) * frame_len
                held[start + 1:restart] = True
                dp_restarts.append(restart // frame_len)
            elif event.kind == "reference_lost":
                restart = event.end_frame * frame_len
                held[max(start - 2, 0):restart] = True
                last_cycle = self.cfg.latency + 2 * (self.cfg.bins - 1) + 2
                for s in range(max(start - 4, 0), start):
                    if (s + 1) * LINK_SYMBOL + last_cycle > start * LINK_SYMBOL:
                        silent[s] = True
                silent[start:restart] = True
                restarts.append(event.end_frame)
                dp_restarts.append(event.end_frame)
            elif event.kind not in ("write", "antenna_slip"):
                raise ValueError("unknown event %r" % event.kind)
        return ok, held, silent, resets, restarts, dp_restarts

    def sample_shift(self, frame):
        """ADC samples each antenna's timeline is moved by, from frame marks that slipped."""
        shift = np.zeros(4, dtype=np.int64)
        for event in self.cfg.events:
            if event.kind == "antenna_slip" and frame >= event.frame:
                shift[event.antenna] += event.samples
        return shift

    # RUN
    def run(self, adc, first_sample=0, frames=None):
        """adc int64[4, samples, 2], sample 0 is timeline position first_sample of frame 0."""
        frame_len = self.cfg.frame_len
        frame_samples = frame_len * SYMBOL
        available = (adc.shape[1] + first_sample) // frame_samples
        frames = available if frames is None else min(frames, available)
        ok, held, silent, resets, restarts, dp_restarts = self.plan_events(frames * frame_len)
        self.issue_swap(0)
        outputs = []

        # Both timelines count frames from their first strobe after a reset. A datapath reset
        # alone restarts only the datapath count, which the swap requests and passes follow.
        link_base = 0
        for frame in range(frames):
            if frame in restarts:
                link_base = frame
            if frame in dp_restarts:
                self.dp_base = frame
            for symbol in range(frame_len):
                absolute = frame * frame_len + symbol
                start = absolute * SYMBOL - first_sample
                samples = adc[:, start:start + SYMBOL].copy()
                # a frame mark one sample late puts the next ADC sample at every position
                for antenna, shift in enumerate(self.sample_shift(frame)):
                    if shift:
                        samples[antenna] = adc[antenna, start + shift:start + shift + SYMBOL]
                samples[~ok[absolute]] = 0
                # a symbol that passes the slot check carries the datapath's frame count
                out = SymbolOutput(index=(frame, symbol), frame=(frame - link_base) % 256, symbol=symbol,
                                   valid=False, pilot=symbol < 2, words=self.zero_output(),
                                   symbols=np.zeros((self.cfg.layers, self.cfg.bins), dtype=np.complex128),
                                   sinr=np.zeros((self.cfg.layers, self.cfg.bins)))
                if held[absolute]:
                    if absolute in resets:
                        raise ValueError("dp reset inside a held span")
                    self.passes.reset()
                    out.pilot = False           # no pass record, so the slot tag never matches
                    if not silent[absolute]:
                        outputs.append(out)
                    continue
                y = self.bins_of(samples, symbol)
                # clean from the symbol's first sample to the first sample two symbols on
                clean = bool(ok[absolute:absolute + 2].all())
                pairs = resets.get(absolute)
                info, valid, words, symbols, sinr, below = self.run_pass(y, frame, symbol, clean, pairs=pairs)
                if pairs is not None:
                    self.passes.reset()
                out.frame = (frame - self.dp_base) % 256
                # A pass cut before its first pair reached the output slot leaves the slot tag of an
                # older symbol, so the link's slot check fails: invalid, no pilot flag, link frame count.
                if pairs is not None and pairs["output"] == 0:
                    valid = False
                    out.pilot = False
                    out.frame = (frame - link_base) % 256
                out.valid = valid
                out.words = words
                out.symbols = symbols if valid else out.symbols
                out.sinr = sinr if valid else out.sinr
                out.below_floor = below
                if not silent[absolute]:
                    outputs.append(out)
        return outputs
