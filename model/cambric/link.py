"""Output link: PRBS lanes, frame-lane coding, and per-lane encoder and decoder."""

import numpy as np

from . import passes

SYMBOL_LINK_CYCLES = 1728
STROBE_TO_ZERO = 24
HANDOVER_PERIODS = 2                # strobe's reference edge to the edge at which its copies change
LAST_WORD_END = 5157               # link symbol end to the end of bin N - 1, at most
LATENCY_MAX = {bins: LAST_WORD_END - 2 * bins for bins in (768, 816)}
LATENCY_MIN = 4
COUNT_STEP = 15                     # datapath cycles from a pass's first output strobe to its count step
COUNT_LEAD = 9                      # link cycles from the count's first synchronizer flop to the pins
PRBS_KEY = 0x2545F491
SOURCE_DATA, SOURCE_CONSTANT, SOURCE_PRBS, SOURCE_ZERO = 0, 1, 2, 3

# header flag bits
VALID_1, PILOT_1, VALID_2, PILOT_2, BAND_816 = 1 << 15, 1 << 14, 1 << 13, 1 << 12, 1 << 11


def lane_seed(seed, lane):
    state = (seed ^ (PRBS_KEY * (lane + 1))) & 0x7FFFFFFF
    return state if state else 0x7FFFFFFF


def prbs_lane(seed, lane, nbits):
    """First nbits of lane's PRBS-31 after seeding, in transmit order, as uint8 0/1."""
    state = lane_seed(seed, lane)
    out = np.empty(nbits, dtype=np.uint8)
    # 31 bits of history give every later bit as a XOR of two earlier ones
    history = [(state >> (30 - i)) & 1 for i in range(31)]
    bits = np.zeros(31 + nbits, dtype=np.uint8)
    bits[:31] = history
    for n in range(nbits):
        bits[31 + n] = bits[n] ^ bits[n + 3]
    out[:] = bits[31:]
    return out


def latency_active(register, bins):
    return int(min(max(register, LATENCY_MIN), LATENCY_MAX[bins]))


def latency_floor(layers):
    """Lowest LATENCY whose symbols pass the slot check, with one link cycle of margin.

    The count step comes (F + COUNT_STEP) datapath cycles after the datapath's symbol end, which
    is half a link cycle ahead of the link's symbol end at the pins. Three datapath cycles are
    four link cycles, so the step is counted in quarter link cycles.
    """
    quarters = 3 * (passes.first_output_cycles(layers) + COUNT_STEP) - 2
    return quarters // 4 + COUNT_LEAD + 2


def timeline_starts(strobes, stop, spacing=None):
    """Frame starts of the link timeline before symbol `stop`, from strobes at whole symbols.

    Every strobe starts a frame. Without one the timeline starts a frame after as many symbols as
    lay between the last two strobes, and until it has seen two it counts on without a frame start.
    spacing gives the symbols from the strobe before strobes[0] to it, None when there was none.
    """
    starts = []
    for number, strobe in enumerate(strobes):
        if number:
            spacing = strobe - strobes[number - 1]
        # A strobe within symbol 0 moves the frame and keeps its number, which whole symbols cannot
        # show. One at the end of a whole symbol 0 starts the next frame.
        if starts and strobe - starts[-1] < 1:
            raise ValueError("strobe at symbol %d within symbol 0 of the frame before" % strobe)
        following = strobes[number + 1] if number + 1 < len(strobes) else stop
        starts.append(strobe)
        if spacing:
            starts.extend(range(strobe + spacing, following, spacing))
    return [start for start in starts if start < stop]


def timeline_numbers(starts, stop):
    """(frame count, symbol in frame) on the link timeline of symbols starts[0] to stop - 1, the
    count from 0 at starts[0]."""
    numbers = []
    count = 0
    for index in range(starts[0], stop):
        if count + 1 < len(starts) and starts[count + 1] == index:
            count += 1
        numbers.append((count, index - starts[count]))
    return numbers


def band_floor(layers):
    """Lowest LATENCY at which a symbol below the floor is released with the band of its own pass.

    The datapath's latest band changes one datapath cycle after the first output strobe of a pass,
    14 cycles ahead of the count step, and reaches the release decision through as many flops as
    the count, so the latency floor's arithmetic holds with a step of 1 and the same margin.
    """
    quarters = 3 * (passes.first_output_cycles(layers) + 1) - 2
    return quarters // 4 + COUNT_LEAD + 2


def release_band(written, absolute, latency, layers):
    """Band of a symbol released below the latency floor, when its slot check has failed.

    written lists (absolute symbol, band) of the passes whose first pair reached the output, in
    order; the link takes the band of the latest one seen at the release, 768 bins (band 0) before
    the first. A pass of symbol a is seen when L + 1728 (absolute - a) is at least band_floor; one
    cycle below that the routing decides, which the model cannot, so it raises.
    """
    floor = band_floor(layers)
    band = 0
    for index, pass_band in written:
        if index > absolute:
            break
        reach = max(latency, LATENCY_MIN) + SYMBOL_LINK_CYCLES * (absolute - index)
        if floor - 2 <= reach < floor:
            raise ValueError("band of symbol %d at LATENCY %d depends on routing" % (absolute, latency))
        if reach >= floor:
            band = pass_band
    return band


def make_header(frame, symbol, valid, pilot, bins):
    """32-bit header; valid and pilot are per layer (length 1 or 2)."""
    flags = (VALID_1 if valid[0] else 0) | (PILOT_1 if pilot[0] else 0)
    if len(valid) > 1:
        flags |= (VALID_2 if valid[1] else 0) | (PILOT_2 if pilot[1] else 0)
    if bins == 816:
        flags |= BAND_816
    byte = flags >> 8
    return ((frame & 0xFF) << 24) | ((symbol & 0xFF) << 16) | (byte << 8) | ((frame ^ symbol ^ byte) & 0xFF)


def parse_header(header):
    byte = (header >> 8) & 0xFF
    return {
        "frame": header >> 24,
        "symbol": (header >> 16) & 0xFF,
        "valid": [bool(header & VALID_1), bool(header & VALID_2)],
        "pilot": [bool(header & PILOT_1), bool(header & PILOT_2)],
        "bins": 816 if header & BAND_816 else 768,
        "check_ok": (header & 0xFF) == ((header >> 24) ^ ((header >> 16) & 0xFF) ^ byte) & 0xFF
               and (header & 0x700) == 0,
    }


def encode_symbol(words, header):
    """Nibbles of one symbol per link cycle, trailing idle word slot included.

    words: int array [layers, N] of 32-bit output words (already zero for an invalid layer).
    Returns (lanes uint8 [2N + 2, 8], frame uint8 [2N + 2]); lanes of absent layers are zero.
    """
    words = np.asarray(words, dtype=np.int64)
    layers, n = words.shape
    lanes = np.zeros((2 * n + 2, 8), dtype=np.uint8)
    for layer in range(layers):
        for lane in range(4):
            byte = (words[layer] >> (24 - 8 * lane)) & 0xFF
            lanes[0:2 * n:2, 4 * layer + lane] = byte >> 4
            lanes[1:2 * n:2, 4 * layer + lane] = byte & 0xF
    frame = np.zeros(2 * n + 2, dtype=np.uint8)
    frame[0:2 * n:2] = 0xF
    for k in range(8):
        frame[2 * k + 1] = (header >> (28 - 4 * k)) & 0xF
    return lanes, frame


def decode_stream(lanes, frame, layers):
    """Symbols found in per-cycle nibbles (lanes [cycles, 8], frame [cycles]).

    Returns a list of dicts with the cycle index of the first nibble, the parsed header,
    the words [layers, N] and a framing flag that is False when the frame lane broke the coding.
    """
    lanes = np.asarray(lanes, dtype=np.int64)
    frame = np.asarray(frame, dtype=np.int64)
    symbols = []
    cycle = 2
    total = len(frame)
    while cycle < total:
        # a symbol starts with 1111 after an idle word slot
        if not (frame[cycle] == 0xF and frame[cycle - 1] == 0 and frame[cycle - 2] == 0):
            cycle += 1
            continue
        if cycle + 16 > total:
            break
        header = 0
        for k in range(8):
            header = (header << 4) | int(frame[cycle + 2 * k + 1])
        info = parse_header(header)
        n = info["bins"]
        if cycle + 2 * n + 2 > total:
            break
        span = frame[cycle:cycle + 2 * n + 2]
        framing = bool(np.all(span[0:2 * n:2] == 0xF) and np.all(span[17:2 * n:2] == 0)
                       and span[2 * n] == 0 and span[2 * n + 1] == 0)
        words = np.zeros((layers, n), dtype=np.int64)
        for layer in range(layers):
            for lane in range(4):
                high = lanes[cycle:cycle + 2 * n:2, 4 * layer + lane]
                low = lanes[cycle + 1:cycle + 2 * n:2, 4 * layer + lane]
                words[layer] |= ((high << 4) | low) << (24 - 8 * lane)
        symbols.append({"cycle": cycle, "header": header, "words": words, "framing": framing, **info})
        cycle += 2 * n
    return symbols


def release_schedule(ends, latency_by_end, bins):
    """Release positions of symbols, with the skip rule.

    ends: absolute link cycle of each symbol's end, in order; latency_by_end: LATENCY in force
    for each, clamped here by the symbol's own band; bins: N of each symbol, or one N for all.
    Returns a list of (release cycle or None when skipped) in the same order.
    """
    if np.ndim(bins) == 0:
        bins = [bins] * len(ends)
    busy_until = None
    out = []
    for end, register, n in zip(ends, latency_by_end, bins):
        start = end + latency_active(register, n)
        if busy_until is not None and start <= busy_until:
            out.append(None)
            continue
        out.append(start)
        busy_until = start + 2 * n + 1
    return out
