from dataclasses import dataclass

import numpy as np

# TIMELINE AND PASS TIMING (datapath cycles)
SYMBOL_SAMPLES = 1152
SYMBOL_CYCLES = 2304
CAPTURE_DELAY = 16
STROBE_TO_START = 2 * CAPTURE_DELAY    # strobe_sync first high to the tick of position 0
PASS_OFFSET = 2400                     # tick of sample 1151 to the first pair strobe
PAIR_CYCLES = 5
PILOT_SYMBOLS = 2
GRID_BINS = 816
EDGE_BINS = 24                         # 816-bin grid bins below and above the 768-bin band
STORE_READ = 3                         # pair strobe to the store outputs at the combiner
COMBINER_LATENCY = {1: 95, 2: 128}     # combiner in_valid to out_valid, by layer count
OUTPUT_REGISTER = 1                    # zeroing of invalid words


def first_output_cycles(layers):
    """Datapath cycles from a symbol's end (two cycles after the tick of sample 1151) to the
    datapath's first output strobe of its pass."""
    return PASS_OFFSET - 2 + STORE_READ + COMBINER_LATENCY[layers] + OUTPUT_REGISTER


def bins_of_band(band):
    return 816 if band else 768


def pairs_of_band(band):
    return bins_of_band(band) // 2


def used_bin(k, band):
    """FFT bin f(k) of pass index k."""
    k = np.asarray(k, dtype=np.int64)
    half = bins_of_band(band) // 2
    return np.where(k < half, k - half + 1024, k - half + 1)


def grid_bin(k, band):
    """Bin of the 816-bin grid that holds the state of pass index k."""
    return np.asarray(k, dtype=np.int64) + (0 if band else EDGE_BINS)


def frame_length(register):
    """Symbols per frame for a FRAME_LEN register value: low two bits ignored, at least 8."""
    return max(register & 0xFC, 8)


# FRAMES OF THEIR OWN LENGTHS
def frame_size(frame, frame_len, lengths=()):
    """Symbols from the strobe of `frame` to the next: lengths[frame] from frame 0 on, the last
    length after them, and frame_len before frame 0 or without lengths."""
    if frame < 0 or not lengths:
        return frame_len
    return lengths[min(frame, len(lengths) - 1)]


def frame_starts(frames, frame_len, lengths=()):
    """First symbol of frames 0 to `frames`, counted from the start of frame 0."""
    starts = [0]
    for frame in range(frames):
        starts.append(starts[-1] + frame_size(frame, frame_len, lengths))
    return starts


def locate(absolute, frame_len, lengths=()):
    """(frame, symbol) of a symbol counted from the start of frame 0."""
    if absolute < 0 or not lengths:
        return divmod(absolute, frame_len)
    frame = 0
    while absolute >= frame_size(frame, frame_len, lengths):
        absolute -= frame_size(frame, frame_len, lengths)
        frame += 1
    return frame, absolute


def strobe_restarts(frame_len, lengths, writes=(), natural_starts=()):
    """Frames that their next strobe cuts short, which SLIP_COUNT counts.

    Every frame takes FRAME_LEN at its start, frame_len before the first of the (frame, symbol,
    value) writes made during earlier frames. A frame is started by a strobe, or by the timeline
    itself for the frames in natural_starts, whose frame before must then have the length that
    FRAME_LEN gives. A frame longer than FRAME_LEN would be ended by the timeline itself, which is
    not described here.
    """
    restarts = 0
    for frame, length in enumerate(lengths):
        register = frame_len
        for write_frame, _, value in sorted(writes):
            if write_frame < frame:
                register = value
        natural = frame_length(register)
        if length > natural:
            raise ValueError("frame %d has %d symbols, FRAME_LEN allows %d" % (frame, length, natural))
        if frame + 1 in natural_starts and length != natural:
            raise ValueError("frame %d starts without a strobe after %d symbols, FRAME_LEN gives %d"
                             % (frame + 1, length, natural))
        restarts += length < natural
    return restarts


def symbol_start_cycle(index):
    """Tick of sample 0 of the symbol with running index `index` on an undisturbed timeline,
    counted from the tick of position 0 of the first frame."""
    return SYMBOL_CYCLES * index


def symbol_end_cycle(index):
    return SYMBOL_CYCLES * index + 2 * (SYMBOL_SAMPLES - 1)


def pass_start_cycle(index):
    """First pair strobe of the pass of symbol `index`."""
    return symbol_end_cycle(index) + PASS_OFFSET


def strobe_cycle(index, pair):
    return pass_start_cycle(index) + PAIR_CYCLES * pair


def symbol_ok(nsymbols, bad_spans):
    """Clean flag of each symbol of an undisturbed timeline.

    A symbol is clean when no bad cycle (an antenna not ok, or the fault input) falls from the
    tick of its sample 0 up to, but not including, the tick of sample 0 two symbols later.
    bad_spans holds (first, last) cycles, inclusive, on the same count as symbol_start_cycle.
    """
    ok = np.ones(nsymbols, dtype=bool)
    start = symbol_start_cycle(np.arange(nsymbols))
    stop = symbol_start_cycle(np.arange(nsymbols) + 2) - 1
    for first, last in bad_spans:
        ok &= ~((first <= stop) & (last >= start))
    return ok


# PASS RECORD
@dataclass
class PassInfo:
    frame: int
    symbol: int
    band: int
    pairs: int
    pilot: bool
    pilot_index: int
    store_bank: int
    est_bank: int            # estimate bank read for combining
    est_write_bank: int      # bank written by the pilot estimator, -1 on a data pass
    table_bank: int
    cov_write: bool
    out_valid: bool
    first_grid_pair: int = 0  # 12 at 768 bins, 0 at 816
    edge_zero: bool = False   # zero words for grid pairs 0 to 11 and 396 to 407


# PASS CONTROLLER
class PassController:
    """Frame events of the pass sequence: estimate and table banks, freeze and valid flags.

    step() is called once per pass, in pass order, and frame_start() at every frame start of the
    datapath timeline, between the passes as the timeline orders them. A datapath reset discards
    the passes that were pending or running (the caller drops them) and calls reset().
    """

    def __init__(self):
        # host state and retained RAM contents, kept through a reset
        self.table_bank = 0
        self.swap_frame = None
        self.due = False
        self.due_before_start = False
        self.band = 0
        self.last_band = 0
        self.est_band = [0, 0]
        self.reset()

    def reset(self):
        self.frozen = True
        self.est_bank = 0
        self.store_bank = 0
        self.flip_pending = False
        self.pilot0_frame = None
        self.armed = False

    def request_swap(self, frame):
        """TABLE_SWAP write: the banks swap at the first data pass of `frame`.

        The write is ignored while the pending request is due."""
        if self.swap_frame is not None and self.due:
            return False
        self.swap_frame = frame & 0xFF
        self.due = False
        return True

    def frame_start(self, frame, band_register):
        """Band in use for the frame starting now, from BAND as the frame start sees it."""
        frame &= 0xFF
        self.due_before_start = self.due
        if self.swap_frame is None:
            self.band = int(band_register)
        elif self.swap_frame == frame:
            self.band = int(band_register)
            self.due = True
        return self.band

    @property
    def swap_pending(self):
        return self.swap_frame is not None

    def host_bank(self):
        """Bank that host writes and reads of the allocation tables go to."""
        return 1 - self.table_bank

    def step(self, frame, symbol, band, ok, after_start=True):
        """Record of the next pass. after_start is False for a pass whose symbol ended before the
        latest frame start, which is the case for the last two symbols of a frame."""
        frame &= 0xFF
        band = int(band)
        pilot = symbol < PILOT_SYMBOLS
        due_at_end = self.due if after_start else self.due_before_start

        # BANK CHANGES
        # The symbol store alternates banks over whole symbols, across restarts
        store_bank = self.store_bank
        self.store_bank ^= 1
        if not pilot:
            if self.flip_pending:
                self.est_bank ^= 1
                self.flip_pending = False
            if self.swap_frame is not None and (self.swap_frame == frame or (self.due and due_at_end)):
                self.table_bank ^= 1
                self.swap_frame = None
                self.due = False

        # FREEZE
        if not ok:
            self.frozen = True
            self.pilot0_frame = None
            self.armed = False
        elif symbol == 0:
            self.pilot0_frame = frame
            self.armed = False
        elif symbol == 1:
            self.armed = self.pilot0_frame == frame
            self.pilot0_frame = None
        else:
            if self.armed:
                self.frozen = False
            self.armed = False

        if symbol == 1:
            self.flip_pending = True

        # EDGE BINS
        edge_zero = bool(band and (self.last_band == 0 or self.est_band[self.est_bank] == 0))
        self.last_band = band
        if pilot and symbol & 1:
            self.est_band[1 - self.est_bank] = band

        return PassInfo(
            frame=frame,
            symbol=symbol,
            band=band,
            pairs=pairs_of_band(band),
            pilot=pilot,
            pilot_index=symbol & 1 if pilot else 0,
            store_bank=store_bank,
            est_bank=self.est_bank,
            est_write_bank=1 - self.est_bank if pilot else -1,
            table_bank=self.table_bank,
            cov_write=not pilot and not self.frozen,
            out_valid=not self.frozen,
            first_grid_pair=0 if band else EDGE_BINS // 2,
            edge_zero=edge_zero,
        )


# UNDISTURBED SEQUENCE
def pass_sequence(frames, frame_len, band=0, ok=None, swaps=()):
    """PassInfo of every symbol of `frames` frames on a timeline that starts at frame 0.

    ok gives a clean flag per symbol (all clean if None); swaps holds (symbol index, frame)
    pairs, each a TABLE_SWAP write made before the pass of that symbol index.
    """
    nsym = frames * frame_len
    ok = np.ones(nsym, dtype=bool) if ok is None else np.asarray(ok, dtype=bool)
    requests = dict(swaps)
    ctrl = PassController()
    out = []
    for index in range(nsym):
        if index in requests:
            ctrl.request_swap(requests[index])
        out.append(ctrl.step(index // frame_len, index % frame_len, band, bool(ok[index])))
    return out
