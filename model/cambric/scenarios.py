from dataclasses import dataclass, field

import numpy as np

from . import covariance, fft, formats, passes, pilot
from .top import AllocationTable, ReceiverConfig, empty_table

SAMPLE_RATE = 61.44e6
FFT_SIZE = 1024
PREFIX = 128
SYMBOL = 1152
BLOCK = 48                              # bins per allocation block
COVERS = ((1, 1), (1, -1))              # pilot covers of layer 1 and layer 2


@dataclass
class Source:
    kind: str                           # "terminal" or "interferer"
    power_db: float                     # pilot-level power per bin and antenna above the noise
    terminal: int = 0
    layer: int = 0
    delay: int = 0                      # arrival in samples, negative is early
    spread: int = 12                    # channel taps
    modulation: int = 2                 # interferer constellation, code 1..4
    schedule: tuple = ()                # interferer (symbols, on) spans repeated, empty is always on
    grid: tuple = ()                    # interferer (first, stop) bins of the 816-bin grid, empty is the band


@dataclass
class Scenario:
    name: str
    title: str
    bins: int
    layers: int = 1
    frame_len: int = 8
    frames: int = 4
    seed: int = 1
    sources: list = field(default_factory=list)
    tables: list = field(default_factory=list)
    table_swaps: list = field(default_factory=list)
    band_writes: list = field(default_factory=list)     # (frame, symbol, bins)
    frame_lens: tuple = ()                              # symbols from each frame's strobe to the next
    natural_starts: tuple = ()                          # frames of frame_lens that start without a strobe
    frame_len_writes: list = field(default_factory=list)  # (frame, symbol, value)
    settings: dict = field(default_factory=dict)
    antenna_delay: tuple = (0, 0, 0, 0)
    carrier_step: int = 0               # carrier offset, 2^32 is one turn per sample
    backoff_db: float = 12.0            # ADC rms below full scale
    loading_db: float = 0.0             # diagonal loading against the noise per bin
    settle_frames: int = 1
    events: list = field(default_factory=list)

    def config(self, capture=None):
        """Receiver settings. With the capture, the loading is set from its noise level, as
        the host would set it from a measured noise floor."""
        cfg = ReceiverConfig(layers=self.layers, bins=self.bins, frame_len=self.frame_len,
                             tables=self.tables, table_swaps=self.table_swaps, band_writes=list(self.band_writes),
                             frame_lens=tuple(self.frame_lens), natural_starts=tuple(self.natural_starts),
                             frame_len_writes=list(self.frame_len_writes),
                             events=list(self.events), **self.settings)
        if capture is not None and "loading" not in self.settings:
            noise = capture.noise_adc * 64 * FFT_SIZE * fft.scale_gain(cfg.fft_scale) ** 2
            loading = noise * 10.0 ** (self.loading_db / 10.0) / 2.0 ** covariance.SCALE_SHIFT
            cfg.loading = int(min(max(round(loading), 1), (1 << 24) - 1))
        return cfg


@dataclass
class Capture:
    adc: np.ndarray                     # int64[4, samples, 2] from first_sample on
    first_sample: int
    x: np.ndarray                       # complex[frames, longest frame, layers, bins], data symbols sent
    modulation: np.ndarray              # int64[frames, longest frame, layers, bins], 0 where nothing was sent
                                        # (pass index k of the symbol's own band, 816 wide with band writes)
    noise_adc: float                    # noise power per ADC sample, LSB squared, quantization included


# CONSTELLATIONS
def levels(code):
    """Odd integer levels per axis and q of modulation code 1..4."""
    q = int(code)
    return np.arange(-(2 ** q) + 1, 2 ** q, 2), q


def random_symbols(rng, code, count):
    values, q = levels(code)
    d = rng.choice(values, size=(count, 2))
    return (d[:, 0] + 1j * d[:, 1]) / 2.0 ** q


def table_index(scenario, frame):
    index = 0
    for swap_frame, table in sorted(scenario.table_swaps):
        if frame >= swap_frame:
            index = table
    return index


# CHANNELS
def channel_taps(rng, spread):
    profile = np.exp(-np.arange(spread) / max(spread / 3.0, 1.0))
    profile /= profile.sum()
    taps = rng.standard_normal((4, spread)) + 1j * rng.standard_normal((4, spread))
    return taps * np.sqrt(profile / 2.0)


def schedule_on(source, absolute_symbol):
    if not source.schedule:
        return True
    period = sum(length for length, _ in source.schedule)
    position = absolute_symbol % period
    for length, on in source.schedule:
        if position < length:
            return bool(on)
        position -= length
    return True


# SIGNAL
def generate(scenario, first_sample=-4 * SYMBOL, post_samples=4 * SYMBOL):
    """Received ADC samples of every antenna, timeline position 0 of frame 0 at index -first_sample."""
    rng = np.random.default_rng(scenario.seed)
    bins = scenario.bins
    frame_len = scenario.frame_len
    lengths = scenario.frame_lens
    stop = passes.frame_starts(scenario.frames, frame_len, lengths)[-1] * SYMBOL + post_samples
    first_symbol = first_sample // SYMBOL - 1
    last_symbol = -(-stop // SYMBOL) + 1
    symbol_count = last_symbol - first_symbol
    fft_bins = formats.fft_bins(bins)
    width = 816 if scenario.band_writes else bins
    grid_fft_bins = formats.fft_bins(816)

    longest = max(lengths, default=frame_len)
    x = np.zeros((scenario.frames, longest, scenario.layers, width), dtype=np.complex128)
    modulation = np.zeros((scenario.frames, longest, scenario.layers, width), dtype=np.int64)
    margin = SYMBOL
    length = symbol_count * SYMBOL + 2 * margin
    received = np.zeros((4, length), dtype=np.complex128)

    for source in scenario.sources:
        grid = np.zeros((symbol_count, FFT_SIZE), dtype=np.complex128)
        for row in range(symbol_count):
            absolute = first_symbol + row
            frame, symbol = passes.locate(absolute, frame_len, lengths)
            values = np.zeros(bins, dtype=np.complex128)
            if source.kind == "terminal":
                # terminals send in the band of the table in force, by pass index k
                table = scenario.tables[table_index(scenario, frame)]
                used = len(table.bin_map)
                values = np.zeros(used, dtype=np.complex128)
                mask = table.bin_map[:, source.layer] == source.terminal
                if symbol < 2:
                    values[mask] = (1j ** pilot.pilot_sequence(used))[mask] * COVERS[source.layer][symbol]
                else:
                    code = int(table.terminal_mod[source.terminal]) + 1
                    values[mask] = random_symbols(rng, code, int(mask.sum()))
                    if 0 <= frame < scenario.frames:
                        sent = np.flatnonzero(mask)
                        x[frame, symbol, source.layer, sent] = values[mask]
                        modulation[frame, symbol, source.layer, sent] = code
                grid[row, formats.fft_bins(used)] = values
                continue
            elif source.grid:
                low, high = source.grid
                if schedule_on(source, absolute):
                    grid[row, grid_fft_bins[low:high]] = random_symbols(rng, source.modulation, high - low)
                continue
            elif schedule_on(source, absolute):
                values = random_symbols(rng, source.modulation, bins)
            grid[row, fft_bins] = values

        # OFDM symbols with prefix
        time = np.fft.ifft(grid, axis=1) * np.sqrt(FFT_SIZE)
        stream = np.concatenate([time[:, -PREFIX:], time], axis=1).reshape(-1)
        amplitude = 10.0 ** (source.power_db / 20.0)
        taps = channel_taps(rng, source.spread) * amplitude

        # channel per antenna
        for antenna in range(4):
            offset = margin + source.delay + scenario.antenna_delay[antenna]
            path = np.convolve(stream, taps[antenna])[: length - offset]
            received[antenna, offset:offset + len(path)] += path

    # noise, carrier offset, ADC
    received += (rng.standard_normal(received.shape) + 1j * rng.standard_normal(received.shape)) / np.sqrt(2.0)
    start = first_sample - first_symbol * SYMBOL + margin
    received = received[:, start:start + stop - first_sample]
    position = np.arange(first_sample, stop)
    if scenario.carrier_step:
        phase = (position * scenario.carrier_step) % (1 << 32)
        received = received * np.exp(2j * np.pi * phase / 2.0 ** 32)
    rms = np.sqrt(np.mean(np.abs(received) ** 2))
    scale = 2048.0 * 10.0 ** (-scenario.backoff_db / 20.0) / rms
    adc = np.floor(formats.from_complex(received * scale) + 0.5)
    adc = np.clip(adc, -2048, 2047).astype(np.int64)
    return Capture(adc=adc, first_sample=first_sample, x=x, modulation=modulation,
                   noise_adc=scale ** 2 + 1.0 / 6.0)


# ALLOCATION
def block_table(bins, terminals_by_layer, terminal_mod, empty_blocks=()):
    """Blocks of 48 bins given round robin to each layer's terminals."""
    bin_map = np.zeros((bins, 2), dtype=np.int64)
    blocks = -(-bins // BLOCK)
    for layer, terminals in enumerate(terminals_by_layer):
        for block in range(blocks):
            if block in empty_blocks or not terminals:
                continue
            bin_map[block * BLOCK:(block + 1) * BLOCK, layer] = terminals[block % len(terminals)]
    modulation = np.zeros(256, dtype=np.int64)
    for terminal, code in terminal_mod.items():
        modulation[terminal] = code
    return AllocationTable(bin_map=bin_map, terminal_mod=modulation)


def terminals_for(table, layers):
    found = []
    for layer in range(layers):
        for terminal in np.unique(table.bin_map[:, layer]):
            if terminal:
                found.append((int(terminal), layer))
    return found


def terminal_sources(rng, tables, layers, snr_db, spread_db=3.0):
    sources = []
    seen = set()
    for table in tables:
        for terminal, layer in terminals_for(table, layers):
            if (terminal, layer) in seen:
                continue
            seen.add((terminal, layer))
            power = snr_db + rng.uniform(-spread_db, spread_db)
            sources.append(Source("terminal", power, terminal=terminal, layer=layer,
                                  delay=int(rng.integers(0, 8))))
    return sources


def random_schedule(rng, spans, shortest=2, longest=5):
    return tuple((int(rng.integers(shortest, longest + 1)), index % 2) for index in range(spans))


# SCENARIO LIST
NAMES = ("clean", "neighbor", "bursty", "strong", "two_layer", "mixed", "offset", "handover")

TITLES = {
    "clean": "no interferer",
    "neighbor": "one neighbor-sector interferer, always on",
    "bursty": "two interferers with their own on/off schedules",
    "strong": "interferer strong enough to drive pivots under the floor",
    "two_layer": "two co-scheduled layers and an interferer",
    "mixed": "QPSK to 256-QAM with unallocated bins",
    "offset": "carrier and timing offset, corrected by NCO and timing advance",
    "handover": "terminal handover and table swap between frames",
}


def make(name, bins, frame_len=8, frames=4, seed=None, quiet_frames=1):
    """Scenario `name`. Terminals stay silent for the first quiet_frames frames, so that the
    covariances hold the interference before the first decisions are made."""
    if name not in TITLES:
        raise ValueError("unknown scenario %r" % name)
    seed = (NAMES.index(name) + 1) * 1000 + bins if seed is None else seed
    rng = np.random.default_rng(seed + 7)
    scenario = Scenario(name=name, title=TITLES[name], bins=bins, frame_len=frame_len,
                        frames=frames, seed=seed)
    low = {1: 1, 2: 0, 3: 1, 4: 0}      # 16-QAM and QPSK, where decisions must hold under interference
    high = {1: 1, 2: 2, 3: 1, 4: 0}

    if name == "clean":
        scenario.tables = [block_table(bins, [[1, 2, 3, 4]], high)]
        scenario.sources = terminal_sources(rng, scenario.tables, 1, 30.0)

    elif name == "neighbor":
        scenario.tables = [block_table(bins, [[1, 2, 3, 4]], low)]
        scenario.sources = terminal_sources(rng, scenario.tables, 1, 28.0)
        scenario.sources.append(Source("interferer", 18.0, delay=10))

    elif name == "bursty":
        scenario.tables = [block_table(bins, [[1, 2, 3, 4]], low)]
        scenario.sources = terminal_sources(rng, scenario.tables, 1, 28.0)
        scenario.sources.append(Source("interferer", 18.0, delay=6, schedule=random_schedule(rng, 8)))
        scenario.sources.append(Source("interferer", 12.0, delay=20, modulation=1,
                                       schedule=random_schedule(rng, 6, 3, 6)))

    elif name == "strong":
        scenario.tables = [block_table(bins, [[1, 2, 3, 4]], {1: 0, 2: 0, 3: 0, 4: 0})]
        scenario.sources = terminal_sources(rng, scenario.tables, 1, 36.0)
        scenario.sources.append(Source("interferer", 52.0, delay=4))

    elif name == "two_layer":
        scenario.layers = 2
        scenario.tables = [block_table(bins, [[1, 2, 3, 4], [5, 6, 7, 8]],
                                       {t: t % 2 for t in range(1, 9)})]
        scenario.sources = terminal_sources(rng, scenario.tables, 2, 28.0)
        scenario.sources.append(Source("interferer", 12.0, delay=12))

    elif name == "mixed":
        scenario.tables = [block_table(bins, [[1, 2, 3, 4, 5]], {1: 0, 2: 1, 3: 2, 4: 3, 5: 3},
                                       empty_blocks=(3, 9, 10))]
        scenario.sources = terminal_sources(rng, scenario.tables, 1, 38.0, spread_db=1.0)

    elif name == "offset":
        scenario.tables = [block_table(bins, [[1, 2, 3, 4]], low)]
        scenario.sources = terminal_sources(rng, scenario.tables, 1, 28.0)
        scenario.sources.append(Source("interferer", 15.0, delay=8))
        scenario.antenna_delay = (-60, -60, -40, -40)
        scenario.carrier_step = int(round(4500.0 / SAMPLE_RATE * 2.0 ** 32))
        scenario.settings = {"timing_adv": (80, 60),
                             "nco_freq": (scenario.carrier_step, scenario.carrier_step)}

    elif name == "handover":
        scenario.frames = max(frames, quiet_frames + 3)
        before = block_table(bins, [[1, 2, 3, 4]], low)
        after = block_table(bins, [[5, 2, 3, 4, 1]], {**low, 5: 1, 3: 0})
        scenario.tables = [before, after]
        scenario.table_swaps = [(0, 0), (quiet_frames + 1, 1)]
        scenario.sources = terminal_sources(rng, scenario.tables, 1, 28.0)
        scenario.sources.append(Source("interferer", 15.0, delay=8))

    if not scenario.table_swaps:
        scenario.table_swaps = [(0, 0)]
    if quiet_frames:
        scenario.tables = scenario.tables + [empty_table(bins)]
        scenario.table_swaps = [(0, len(scenario.tables) - 1)] + [
            (frame + quiet_frames * (frame == 0), table) for frame, table in scenario.table_swaps]
        scenario.settle_frames = quiet_frames
    return scenario


def all_scenarios(frame_len=8, frames=4, bands=(768, 816)):
    return [make(name, bins, frame_len, frames) for name in NAMES for bins in bands]


# SINR AGAINST THE TRANSMITTED SYMBOLS
def measure_sinr(outputs, capture, scenario):
    """Per layer SINR in dB over valid data symbols of the frames after settling."""
    signal = np.zeros(scenario.layers)
    error = np.zeros(scenario.layers)
    count = np.zeros(scenario.layers, dtype=np.int64)
    for out in outputs:
        if out.index is None or out.index[0] < scenario.settle_frames or out.index[0] >= scenario.frames:
            continue
        frame, symbol = out.index
        if out.pilot or not out.valid:
            continue
        for layer in range(scenario.layers):
            bins = out.symbols.shape[1]
            mask = capture.modulation[frame, symbol, layer, :bins] > 0
            sent = capture.x[frame, symbol, layer, :bins][mask]
            got = out.symbols[layer, mask]
            signal[layer] += np.sum(np.abs(sent) ** 2)
            error[layer] += np.sum(np.abs(got - sent) ** 2)
            count[layer] += int(mask.sum())
    with np.errstate(divide="ignore", invalid="ignore"):
        sinr = 10.0 * np.log10(signal / error)
    return sinr, count
