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


def frame_length(register):
    """Symbols per frame for a FRAME_LEN register value: low two bits ignored, at least 8."""
    return max(register & 0xFC, 8)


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


# PASS CONTROLLER
class PassController:
    """Frame events of the pass sequence: estimate and table banks, freeze and valid flags.

    step() is called once per pass, in pass order. A datapath reset discards the passes that
    were pending or running (the caller drops them) and calls reset().
    """

    def __init__(self):
        self.table_bank = 0          # host state, kept through a reset
        self.swap_frame = None
        self.reset()

    def reset(self):
        self.frozen = True
        self.est_bank = 0
        self.flip_pending = False
        self.pilot0_frame = None
        self.armed = False

    def request_swap(self, frame):
        """TABLE_SWAP write: the banks swap at the first data pass of `frame`."""
        self.swap_frame = frame & 0xFF

    @property
    def swap_pending(self):
        return self.swap_frame is not None

    def host_bank(self):
        """Bank that host writes and reads of the allocation tables go to."""
        return 1 - self.table_bank

    def step(self, frame, symbol, band, ok):
        frame &= 0xFF
        pilot = symbol < PILOT_SYMBOLS

        # BANK CHANGES
        if not pilot:
            if self.flip_pending:
                self.est_bank ^= 1
                self.flip_pending = False
            if self.swap_frame == frame:
                self.table_bank ^= 1
                self.swap_frame = None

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

        return PassInfo(
            frame=frame,
            symbol=symbol,
            band=int(band),
            pairs=pairs_of_band(band),
            pilot=pilot,
            pilot_index=symbol & 1 if pilot else 0,
            store_bank=symbol & 1,
            est_bank=self.est_bank,
            est_write_bank=1 - self.est_bank if pilot else -1,
            table_bank=self.table_bank,
            cov_write=not pilot and not self.frozen,
            out_valid=not self.frozen,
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
