from dataclasses import dataclass, field

import numpy as np

from . import combiner, covariance, factor, fft, formats, frontend, link, passes, pilot

SYMBOL = 1152
LINK_SYMBOL = 1728
GRID = passes.GRID_BINS


@dataclass
class AllocationTable:
    bin_map: np.ndarray                 # int64[bins, 2], terminal of layer 1 and 2, 0 unallocated
    terminal_mod: np.ndarray            # int64[256], 0 QPSK .. 3 256-QAM

    def modulation(self, layers, bins=None):
        """Modulation codes int64[layers, bins] of pass index k, 0 unallocated, 1 QPSK .. 4 256-QAM."""
        bin_map = self.bin_map[:bins]
        codes = np.where(bin_map == 0, 0, self.terminal_mod[bin_map] + 1)
        return codes[:, :layers].T.copy()

    def load(self, table):
        """The host's writes of `table` into this bank: its rows of the bin map and the entries of
        the terminals it uses. Rows and terminals it does not write keep their contents."""
        rows = len(table.bin_map)
        self.bin_map[:rows] = table.bin_map
        used = np.unique(table.bin_map)
        used = used[used != 0]
        self.terminal_mod[used] = table.terminal_mod[used]


def empty_table(bins):
    return AllocationTable(np.zeros((bins, 2), dtype=np.int64), np.zeros(256, dtype=np.int64))


def strobe_positions(starts, events):
    """ADC sample of timeline position 0 of each frame start in `starts` (whole symbols from frame
    0), moved by the strobe restarts among the events.

    A restart at sample n of symbol s of frame f starts frame f + 1 there. With s = 0 it moves
    frame f instead, which keeps its number. The frames after a restart follow it at their own
    lengths. The terminals keep the natural frame starts, so a restart may move a frame by less
    than half a symbol, and whole-symbol moves are given as frame lengths.
    """
    restarts = {}
    for event in events:
        if event.kind != "strobe_restart":
            continue
        frame = event.frame + (1 if event.symbol else 0)
        if frame == 0 or not (event.symbol or event.samples) or not 0 <= event.samples < SYMBOL:
            raise ValueError("strobe restart at %d.%d, sample %d, is not away from the start of a frame after frame 0"
                             % (event.frame, event.symbol, event.samples))
        if frame in restarts:
            raise ValueError("two strobe restarts start frame %d" % frame)
        restarts[frame] = event
    positions = [0]
    for frame in range(1, len(starts)):
        position = positions[-1] + (starts[frame] - starts[frame - 1]) * SYMBOL
        event = restarts.get(frame)
        if event is not None and event.symbol:
            position = positions[-1] + event.symbol * SYMBOL + event.samples
        elif event is not None:
            position += event.samples
        if 2 * abs(position - starts[frame] * SYMBOL) >= SYMBOL:
            raise ValueError("strobe restarts move frame %d by %d samples, half a symbol or more"
                             % (frame, position - starts[frame] * SYMBOL))
        positions.append(position)
    return positions


@dataclass
class Event:
    kind: str                           # dp_reset, antenna_lost, reference_lost, strobe_restart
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
    samples: int = 0                    # antenna_slip: ADC samples the frame marks moved by,
                                        # strobe_restart: samples into the symbol

    FIELDS = {"dp_reset": ("pair", "cov_chunks", "factor_pairs", "estimate_pairs"),
              "antenna_lost": ("antenna", "end_frame"), "antenna_slip": ("antenna", "samples"),
              "reference_lost": ("end_frame",), "strobe_restart": ("samples",), "write": ("writes",)}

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
    band_writes: list = field(default_factory=list)   # (frame, symbol, bins), BAND written during that symbol
    frame_lens: tuple = ()                            # symbols from each frame's strobe to the next
    natural_starts: tuple = ()                        # frames of frame_lens that start without a strobe
    frame_len_writes: list = field(default_factory=list)  # (frame, symbol, value), FRAME_LEN written then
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
    words: np.ndarray                   # int64[layers, N], zero when invalid
    symbols: np.ndarray                 # complex[layers, bins]
    sinr: np.ndarray                    # SINR code (fixed point) or linear (twin)
    below_floor: int = 0
    band: int = 0                       # 1 for 816 bins

    @property
    def bins(self):
        return passes.bins_of_band(self.band)


class Receiver:
    """Fixed-point receiver, pass by pass, from timeline-indexed ADC samples to output words."""

    def __init__(self, cfg):
        self.cfg = cfg
        self.fft_bins = {band: formats.fft_bins(passes.bins_of_band(band)) for band in (0, 1)}
        self.sequence = {band: pilot.pilot_sequence(passes.bins_of_band(band)) for band in (0, 1)}
        self.passes = passes.PassController()
        self.front = [frontend.FrontEnd(unit=u, timing_adv=cfg.timing_adv[u], nco_freq=cfg.nco_freq[u])
                      for u in (0, 1)]
        self.table_banks = [empty_table(GRID), empty_table(GRID)]
        self.swaps = sorted(cfg.table_swaps)
        self.pending_bank = None
        self.pivot_count = 0
        self.dp_base = 0
        self.init_state()

    # STATE
    def init_state(self):
        bins, layers = GRID, self.cfg.layers
        self.cov = np.zeros((bins, 16), dtype=np.int64)
        self.fac = np.zeros((bins, 17), dtype=np.int64)
        self.est = np.zeros((2, layers, bins, 4, 2), dtype=np.int64)
        self.first_pilot = np.zeros((2, bins, 4, 2), dtype=np.int64)

    # ARITHMETIC
    def bins_of(self, adc_symbol, symbol, band):
        """adc_symbol int64[4, 1152, 2] -> y int64[N, 4, 2] of the band."""
        td = np.concatenate([self.front[u].symbol(adc_symbol[2 * u:2 * u + 2], symbol) for u in (0, 1)])
        spectrum = fft.fft1024(td, self.cfg.fft_scale)
        return np.transpose(spectrum[:, self.fft_bins[band]], (1, 0, 2))

    def combine(self, y, fac, h, modulation):
        words, e = combiner.combine(y, fac, h, modulation, self.cfg.layers)
        _, _, code = formats.unpack_output(words)
        return words, formats.output_symbol(words), code, e

    def estimate(self, y0, y1, band):
        return pilot.estimate(y0, y1, self.sequence[band], self.cfg.layers)

    def update(self, cov, e, enable):
        return covariance.update(cov, e, self.cfg.cov_mu, enable)

    def factorize(self, cov):
        return factor.factor(cov, self.cfg.loading, self.cfg.pivot_floor)

    def zero_output(self, band):
        return np.zeros((self.cfg.layers, passes.bins_of_band(band)), dtype=np.int64)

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
        self.table_banks[inactive].load(self.cfg.tables[index])
        self.passes.request_swap(frame - self.dp_base)
        self.pending_bank = inactive

    # PASS
    def run_pass(self, y, frame, symbol, band, clean, pairs=None, after_start=True):
        """One pass at the band of its frame. For a pass cut by a reset, pairs gives how far
        each stage got."""
        info = self.passes.step(frame - self.dp_base, symbol, band, clean, after_start)
        bins = passes.bins_of_band(band)
        index = np.arange(bins)
        grid = passes.grid_bin(index, band)
        limit = {stage: bins if pairs is None else 2 * pairs[stage]
                 for stage in ("output", "factor", "estimate")}
        chunks = 2 * bins if pairs is None else pairs["cov_chunks"]

        h = self.est[info.est_bank][:, grid]
        modulation = self.table_banks[info.table_bank].modulation(self.cfg.layers, bins)
        words, symbols, sinr, e = self.combine(y, self.fac[grid], h, modulation)

        # covariance and factor stores
        previous = self.cov[grid]
        updated = self.update(previous, e, bool(info.cov_write))
        new_factor, below = self.factorize(previous)
        # The covariance store takes two chunks per bin: diagonal terms 0 and 1 with off-diagonal
        # terms 0 to 2 first, then the rest, so a cut may leave one bin half written.
        keep = index < chunks // 2
        written = np.where(self.expand(keep, updated), updated, previous)
        if chunks % 2 and chunks // 2 < bins:
            half = np.r_[0:2, 4:10]
            written[chunks // 2, half] = updated[chunks // 2, half]
        self.cov[grid] = written
        keep = index < limit["factor"]
        self.fac[grid] = np.where(self.expand(keep, new_factor), new_factor, self.fac[grid])
        below_count = int(np.sum(np.asarray(below)[keep]))
        self.pivot_count += below_count

        # estimate store, written into the bank not in use
        if info.pilot:
            keep = index < limit["estimate"]
            bank = 1 - info.est_bank
            if info.pilot_index == 0:
                stored = self.first_pilot[bank, grid]
                self.first_pilot[bank, grid] = np.where(self.expand(keep, y), y, stored)
            else:
                h_new = self.estimate(self.first_pilot[bank, grid], y, band)
                stored = self.est[bank][:, grid]
                self.est[bank][:, grid] = np.where(self.expand(keep, h_new[0])[None], h_new, stored)

        # the link sends zeros for the bins of a cut pass that never reached the slot
        self.issue_swap(info.table_bank)
        valid = bool(info.out_valid)
        if not valid:
            words = self.zero_output(band)
        words = np.where(index < limit["output"], words, 0)
        if info.edge_zero:
            edge = (grid < passes.EDGE_BINS) | (grid >= passes.GRID_BINS - passes.EDGE_BINS)
            words = np.where(edge, 0, words)
            symbols = np.where(edge, 0, symbols)
            sinr = np.where(edge, 0, sinr)
        return info, valid, words, symbols, sinr, below_count

    @staticmethod
    def expand(keep, like):
        return keep.reshape((-1,) + (1,) * (np.ndim(like) - 1))

    # EVENTS
    def plan_events(self, total_symbols):
        """Per absolute symbol: antenna ok mask, samples to zero, held passes, link gaps, and the
        frames whose start the datapath does not see."""
        frame_len = self.cfg.frame_len
        ok = np.ones((total_symbols + 3, 4), dtype=bool)
        held = np.zeros(total_symbols + 3, dtype=bool)
        silent = np.zeros(total_symbols + 3, dtype=bool)
        resets = {}
        restarts = []
        dp_restarts = []
        losses = []
        no_start = set()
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
                losses.append(start)
                silent[start:restart] = True
                no_start.update(f for f in range(event.frame, event.end_frame) if f * frame_len > start)
                restarts.append(event.end_frame)
                dp_restarts.append(event.end_frame)
            elif event.kind not in ("write", "antenna_slip", "strobe_restart"):
                raise ValueError("unknown event %r" % event.kind)
        return ok, held, silent, resets, restarts, dp_restarts, losses, no_start

    def cut_by_loss(self, absolute, band, losses):
        """A symbol whose last word would leave after a reference loss has begun is never sent.
        Its span on the link is set by its own band."""
        last_cycle = link.latency_active(self.cfg.latency, passes.bins_of_band(band)) \
            + 2 * (passes.bins_of_band(band) - 1) + 2
        return any(start - 4 <= absolute < start and (absolute + 1) * LINK_SYMBOL + last_cycle > start * LINK_SYMBOL
                   for start in losses)

    def band_register(self, frame):
        """BAND as the start of `frame` sees it: the last write made in an earlier frame."""
        band = self.cfg.band
        for write_frame, _, bins in sorted(self.cfg.band_writes, key=lambda write: write[:2]):
            if write_frame < frame:
                band = 1 if bins == 816 else 0
        return band

    def apply_frame_start(self, frame, dp_restarts, no_start):
        if frame in no_start:
            return
        base = max([restart for restart in dp_restarts if restart <= frame], default=0)
        self.frame_band[frame] = self.passes.frame_start(frame - base, self.band_register(frame))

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
        lengths = self.cfg.frame_lens
        if lengths and (min(lengths) < 1 or any(event.kind not in ("write", "strobe_restart") for event in self.cfg.events)):
            raise ValueError("frames of their own lengths need at least 1 symbol and no events but writes and strobe restarts")
        natural = set(self.cfg.natural_starts)
        if natural and (not lengths or min(natural) < 1):
            raise ValueError("only a frame after frame 0 of frames of their own lengths can start without a strobe")
        # The pass of the last symbol before a frame of one symbol starts after the frame start that
        # follows it, and the due flag that it records at its symbol end is not kept here.
        short = {frame for frame, length in enumerate(lengths) if length == 1}
        if any(frame in short for frame, _ in self.cfg.table_swaps):
            raise ValueError("a table swap names a frame of one symbol")
        starts = [0]
        while frames is None or len(starts) <= frames:
            following = starts[-1] + passes.frame_size(len(starts) - 1, frame_len, lengths)
            if following * SYMBOL > adc.shape[1] + first_sample:
                break
            starts.append(following)
        frames = len(starts) - 1
        positions = strobe_positions(starts, self.cfg.events)
        if lengths or self.cfg.frame_len_writes:
            passes.strobe_restarts(frame_len, lengths or [frame_len] * frames, self.cfg.frame_len_writes, natural)
        moved = {event.frame for event in self.cfg.events if event.kind == "strobe_restart" and not event.symbol}
        if natural & moved:
            raise ValueError("a frame that starts without a strobe is moved by one")
        ok, held, silent, resets, restarts, dp_restarts, losses, no_start = self.plan_events(starts[frames])

        # Every frame of the run starts at a strobe unless it starts naturally, and the link timeline
        # starts its own frames in between from the spacing of the last two strobes.
        strobes = [start for frame, start in enumerate(starts) if frame not in natural]
        link_starts = link.timeline_starts(strobes, starts[frames], spacing=frame_len)
        link_numbers = link.timeline_numbers(link_starts, starts[frames]) if frames else []
        self.issue_swap(0)
        outputs = []

        # The passes of a frame's last two symbols start after the next frame start, and keep the
        # band of their own frame.
        self.frame_band = {}
        self.written = []                   # (absolute symbol, band) of passes whose first pair was written
        self.latency_floor = link.latency_floor(self.cfg.layers)
        self.apply_frame_start(0, dp_restarts, no_start)
        applied = 1

        # Both timelines count frames from their first strobe after a reset. A datapath reset
        # alone restarts only the datapath count, which the swap requests and passes follow.
        link_base = 0
        for frame in range(frames):
            if frame in restarts:
                link_base = frame
            if frame in dp_restarts:
                self.dp_base = frame
            # A strobe restart that cuts the last symbol short leaves it without a tick of sample
            # 1151, so it gets no pass and the link never releases it.
            length = starts[frame + 1] - starts[frame]
            whole = min(length, (positions[frame + 1] - positions[frame]) // SYMBOL)
            for symbol in range(whole):
                absolute = starts[frame] + symbol
                link_frame, link_symbol = link_numbers[absolute]
                # a pass starts after the tick of sample 0 two symbols on, so frame starts up to there come first
                while applied <= frames and starts[applied] <= absolute + 2:
                    self.apply_frame_start(applied, dp_restarts, no_start)
                    applied += 1
                band = self.frame_band.get(frame, self.passes.band)
                start = positions[frame] + symbol * SYMBOL - first_sample
                samples = adc[:, start:start + SYMBOL].copy()
                # a frame mark one sample late puts the next ADC sample at every position
                for antenna, shift in enumerate(self.sample_shift(frame)):
                    if shift:
                        samples[antenna] = adc[antenna, start + shift:start + shift + SYMBOL]
                samples[~ok[absolute]] = 0
                # a symbol that fails the slot check takes the band of the datapath's latest pass
                last_band = self.passes.last_band
                out = SymbolOutput(index=(frame, symbol), frame=(link_frame - link_base) % 256, symbol=link_symbol,
                                   valid=False, pilot=symbol < 2, words=self.zero_output(last_band),
                                   symbols=self.zero_output(last_band).astype(np.complex128),
                                   sinr=self.zero_output(last_band).astype(float), band=last_band)
                if held[absolute]:
                    if absolute in resets:
                        raise ValueError("dp reset inside a held span")
                    self.passes.reset()
                    out.pilot = False           # no pass record, so the slot tag never matches
                    if not silent[absolute] and not self.cut_by_loss(absolute, out.band, losses):
                        outputs.append(out)
                    continue
                y = self.bins_of(samples, symbol, band)
                # clean from the symbol's first sample to the first sample two symbols on
                clean = bool(ok[absolute:absolute + 2].all())
                pairs = resets.get(absolute)
                info, valid, words, symbols, sinr, below = self.run_pass(
                    y, frame, symbol, band, clean, pairs=pairs, after_start=symbol < length - 2)
                if pairs is not None:
                    self.passes.reset()
                out.frame = (frame - self.dp_base) % 256
                # A pass cut before its first pair reached the output slot leaves the slot tag of an
                # older symbol, so the link's slot check fails: invalid, no pilot flag, link frame count.
                if pairs is not None and pairs["output"] == 0:
                    valid = False
                    out.pilot = False
                    out.frame = (link_frame - link_base) % 256
                else:
                    out.band = band
                    out.words = words
                    out.symbols = symbols if valid else np.zeros_like(words, dtype=np.complex128)
                    out.sinr = sinr if valid else np.zeros_like(words, dtype=float)
                if pairs is None or pairs["output"] > 0:
                    self.written.append((absolute, band))
                # Where the link timeline has parted from the datapath's, the slot holds another
                # symbol number, so the check fails and the header carries the link's numbers.
                if link_symbol != symbol:
                    valid = False
                    out.pilot = False
                    out.frame = (link_frame - link_base) % 256
                    out.words = self.zero_output(band)
                    out.symbols = out.words.astype(np.complex128)
                    out.sinr = out.words.astype(float)
                # Below the latency floor every symbol fails the slot check at its release, which
                # comes before its count and mostly before its band reach the link.
                if self.cfg.latency < self.latency_floor:
                    valid = False
                    out.pilot = False
                    out.frame = (link_frame - link_base) % 256
                    out.band = link.release_band(self.written, absolute, self.cfg.latency, self.cfg.layers)
                    out.words = self.zero_output(out.band)
                    out.symbols = out.words.astype(np.complex128)
                    out.sinr = out.words.astype(float)
                out.valid = valid
                out.below_floor = below
                if not silent[absolute] and not self.cut_by_loss(absolute, out.band, losses):
                    outputs.append(out)
        return outputs
