"""Decoding and checking of the testbench log: link symbols, word times, lane sources, host accesses."""

import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from cambric import link as link_model  # noqa: E402

REF_PERIOD = 1.0e6 / 30.72          # ps
LINK_BIT = 1.0e6 / 368.64
LINK_PERIOD = 4.0 * LINK_BIT
SYMBOL_LINK = 1728
DP_PERIOD = REF_PERIOD / 4.0
ZERO_DELAY = 24                     # link cycles from the strobe's sampling edge to position 0
SAMPLING_EDGE = LINK_PERIOD / 2.0   # first link edge after a reference edge
LAST_TAKEN = 3 * DP_PERIOD          # latest strobe delay taken at the next reference edge
DEFAULT_DELAY = 2000
MAX_LATENCY = link_model.LATENCY_MAX


@dataclass
class LinkCycle:
    time: int
    frame: int
    lanes: int                      # lane i in bits [4i+3:4i]
    clock: int


@dataclass
class Symbol:
    start: int                      # index of its first link cycle
    time_first: int
    time_last: int
    header: int
    slots: int
    words: list                     # [layer][bin]
    errors: list = field(default_factory=list)
    cut: bool = False               # still being sent when the log ends
    stopped: bool = False           # the link clock stopped in the middle of it

    @property
    def frame(self):
        return self.header >> 24

    @property
    def symbol(self):
        return (self.header >> 16) & 0xFF

    def flags(self, layer):
        bits = (self.header >> (14 - 2 * layer)) & 3
        return ((bits >> 1) & 1) | ((bits & 1) << 1)        # bit 0 valid, bit 1 pilot

    @property
    def band(self):
        return (self.header >> 11) & 1


@dataclass
class Log:
    strobes: dict = field(default_factory=dict)          # index -> time of its ref_clk edge
    delays: dict = field(default_factory=dict)           # index -> strobe delay after that edge, ps
    strobe_first: int = 0
    strobe_period: int = 0
    preroll: int = 0                                    # strobes ahead of stimulus frame 0
    cycles: list = field(default_factory=list)
    writes: list = field(default_factory=list)          # (time, address, data)
    reads: list = field(default_factory=list)           # (time, address, data, error)
    events: list = field(default_factory=list)
    failures: list = field(default_factory=list)
    finished: bool = False
    snapshot: list = field(default_factory=list)        # words read back from the snapshot ring


def hex_value(text):
    """An integer, or None when the simulator printed unknown bits."""
    try:
        return int(text, 16)
    except ValueError:
        return None


def read_log(path):
    log = Log()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "L":
                log.cycles.append(LinkCycle(int(fields[1]), int(fields[2], 16), int(fields[3], 16),
                                            int(fields[4], 16)))
            elif kind == "S":
                log.strobes[int(fields[1]) - log.preroll] = int(fields[2])
                if len(fields) > 3:
                    log.delays[int(fields[1]) - log.preroll] = int(fields[3])
            elif kind == "P":
                log.strobe_first, log.strobe_period = int(fields[1]), int(fields[2])
                log.preroll = int(fields[4])
            elif kind == "W":
                log.writes.append((int(fields[1]), int(fields[2], 16), hex_value(fields[3])))
            elif kind == "R":
                log.reads.append((int(fields[1]), int(fields[2], 16), hex_value(fields[3]), hex_value(fields[4])))
            elif kind == "E":
                log.events.append((int(fields[1]), " ".join(fields[2:])))
                if fields[2] == "finish":
                    log.finished = True
            elif kind == "F":
                log.failures.append(" ".join(fields[2:]))
            elif kind == "D":
                if int(fields[1]) != len(log.snapshot):
                    log.failures.append("snapshot word %s logged out of order" % fields[1])
                log.snapshot.append(hex_value(fields[2]))
    return log


def nibble(cycle, lane):
    return (cycle.lanes >> (4 * lane)) & 0xF


def contiguous(cycles, i, j):
    """True if link cycles i..j follow each other with no gap."""
    return abs(cycles[j].time - cycles[i].time - (j - i) * LINK_PERIOD) < 0.25 * LINK_PERIOD


def decode_symbols(cycles):
    """Symbols found on the frame lane: a 1111 nibble after an idle word slot starts one."""
    symbols = []
    errors = []
    idle = 0
    i = 0
    while i < len(cycles):
        if i > 0 and not contiguous(cycles, i - 1, i):
            idle = 0
        if cycles[i].frame == 0:
            idle += 1
            i += 1
            continue
        if cycles[i].frame != 0xF or idle < 2:
            idle = 0
            i += 1
            continue
        start = i
        header = 0
        words = [[], []]
        slot = 0
        bad = []
        cut = False
        stopped = False
        while True:
            if i + 1 >= len(cycles):
                cut = True
                break
            if not contiguous(cycles, start, i + 1):
                stopped = True
                break
            first, second = cycles[i], cycles[i + 1]
            if first.frame != 0xF:
                if first.frame != 0 or second.frame != 0:
                    bad.append("frame lane %x%x after word slot %d" % (first.frame, second.frame, slot))
                break
            if slot < 8:
                header = (header << 4) | second.frame
            elif second.frame != 0:
                bad.append("frame lane nibble %x in word slot %d" % (second.frame, slot))
            for layer in (0, 1):
                word = 0
                for lane in range(4):
                    word = (word << 8) | (nibble(first, 4 * layer + lane) << 4) | nibble(second, 4 * layer + lane)
                words[layer].append(word)
            slot += 1
            i += 2
        time_last = cycles[start + 2 * (slot - 1)].time if slot else cycles[start].time
        symbol = Symbol(start, cycles[start].time, time_last, header, slot, words, bad, cut, stopped)
        if slot >= 8:
            check = ((header >> 24) ^ (header >> 16) ^ (header >> 8)) & 0xFF
            if check != header & 0xFF:
                bad.append("header %08x check byte wrong" % header)
            if header & 0x700:
                bad.append("header %08x reserved bits set" % header)
        symbols.append(symbol)
        errors.extend("symbol at %d ps: %s" % (symbol.time_first, text) for text in bad)
        idle = 0
    return symbols, errors


def strobe_delay(log, frame):
    """Delay of strobe `frame` after its reference edge, that of the last strobe sent for later ones."""
    if frame in log.delays:
        return log.delays[frame]
    earlier = [index for index in log.delays if index < frame]
    return log.delays[max(earlier)] if earlier else DEFAULT_DELAY


def handover(log, frame):
    """Reference edge R' at which the copies of strobe `frame` change, one period later when the
    strobe comes after the last datapath edge of its reference period."""
    periods = link_model.HANDOVER_PERIODS + (0 if strobe_delay(log, frame) < LAST_TAKEN else 1)
    return log.strobes[frame] + periods * REF_PERIOD


def position_zero(log, frame):
    """Time at the pins of frame position 0 of the link timeline for strobe `frame`."""
    return handover(log, frame) + SAMPLING_EDGE + ZERO_DELAY * LINK_PERIOD


def follow_link_timeline(log):
    """Number log.strobes by the frame starts of the link timeline instead of the strobes.

    Between two strobes the link starts a frame after as many symbols as lay between the two
    strobes before (link section, Link timeline and release), so such starts are added where they
    fall, with the delay of the strobe before them. The strobe of stimulus frame 0 keeps index 0.
    The link rounds the spacing of strobes away from whole symbols, so their frame starts are
    numbered at the nearest symbol, and the starts that follow keep the strobe's own time. A strobe
    that comes less than a symbol after the frame start before it, which moves that frame, cannot
    be told from one that starts the next frame in whole symbols, so it is refused.
    """
    symbol_time = SYMBOL_LINK * LINK_PERIOD
    indices = sorted(log.strobes)
    origin = log.strobes[indices[0]]
    positions = [round((log.strobes[index] - origin) / symbol_time) for index in indices]
    starts = link_model.timeline_starts(positions, positions[-1] + 1)
    first = starts.index(positions[indices.index(0)])
    strobes = {}
    delays = {}
    delay = strobe_delay(log, indices[0])
    base, time, taken = 0, origin, handover(log, indices[0])
    previous = None
    for number, start in enumerate(starts):
        if start in positions:
            index = indices[positions.index(start)]
            if previous is not None and handover(log, index) - previous < symbol_time - LINK_PERIOD:
                raise ValueError("strobe %d within symbol 0 of the link frame before" % index)
            delay = strobe_delay(log, index)
            base, time, taken = start, log.strobes[index], handover(log, index)
        strobes[number - first] = int(round(time + (start - base) * symbol_time))
        delays[number - first] = delay
        previous = taken + (start - base) * symbol_time
    log.strobes = strobes
    log.delays = delays


def frame_symbols(log, frame, default):
    """Symbols from the frame start of strobe `frame` to the next, default after the last one."""
    if frame + 1 not in log.strobes or frame not in log.strobes:
        return default
    return round((log.strobes[frame + 1] - log.strobes[frame]) / (SYMBOL_LINK * LINK_PERIOD))


def place(log, symbol, register=None):
    """(strobe index, latency, fraction) of a received symbol from its first word time.

    The symbol is taken at the latest strobe that gives it a latency below 4,096 link cycles. After
    a frame of one or two symbols it can fit more than one, so with the LATENCY written before the
    run it is taken where its latency comes nearest to the active one.
    """
    found = []
    for frame in sorted(log.strobes):
        cycles = (symbol.time_first - position_zero(log, frame)) / LINK_PERIOD - SYMBOL_LINK * (symbol.symbol + 1)
        if -0.5 <= cycles < 4096:
            latency = round(cycles)
            found.append((frame, latency, cycles - latency))
    if not found or register is None:
        return found[-1] if found else None
    bins = 816 if symbol.band else 768
    return min(reversed(found), key=lambda item: abs(item[1] - active_latency(log, item[0], register, bins)))


# PRBS
def prbs_seed(seed, lane):
    value = (seed ^ ((0x2545F491 * (lane + 1)) & 0xFFFFFFFF)) & 0x7FFFFFFF
    return value or 0x7FFFFFFF


def prbs_bits(seed, lane, count):
    state = prbs_seed(seed, lane)
    bits = []
    for _ in range(count):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits.append(bit)
    return bits


def lane_bits(cycles, first, count, lane):
    bits = []
    for cycle in cycles[first:first + count]:
        value = nibble(cycle, lane)
        bits.extend((value >> shift) & 1 for shift in (3, 2, 1, 0))
    return bits


def check_prbs(log, seed, lanes, frame_cycles):
    """Compare lanes with the seeded sequence from every frame's position 0; returns (frames, errors)."""
    errors = []
    checked = 0
    times = [cycle.time for cycle in log.cycles]
    for frame in sorted(log.strobes):
        zero = position_zero(log, frame)
        first = min(range(len(times)), key=lambda i: abs(times[i] - zero)) if times else 0
        if not times or abs(times[first] - zero) > 0.25 * LINK_PERIOD:
            continue
        count = frame_cycles
        if frame + 1 in log.strobes:
            # The link starts a frame of its own after whole symbols, also ahead of a strobe that
            # comes later by part of a symbol, so only the whole symbols are checked.
            whole = round((position_zero(log, frame + 1) - zero) / LINK_PERIOD) // SYMBOL_LINK
            count = min(count, whole * SYMBOL_LINK)
        count = min(count, len(times) - first)
        while count > 0 and not contiguous(log.cycles, first, first + count - 1):
            count //= 2
        if count < 64:
            continue
        checked += 1
        for lane in lanes:
            expect = prbs_bits(seed, lane, 4 * count)
            got = lane_bits(log.cycles, first, count, lane)
            if got != expect:
                wrong = next(i for i in range(len(got)) if got[i] != expect[i])
                errors.append("frame %d lane %d: PRBS bit %d of %d wrong" % (frame, lane, wrong, len(got)))
    return checked, errors


# LANE SOURCES
LANE_DEFAULT = {1: 0xAA00, 2: 0x0000}   # LANE_SOURCE after power-up
DATA, CONSTANT, SEQUENCE, ZEROS = range(4)
# A register write reaches the link domain between these times around its log line, which is
# written half an SCK period after the last nibble.
WRITE_EARLY = 0.2e6                 # ps
WRITE_LATE = 1.0e6


@dataclass
class LaneSettings:
    source: int
    constant: int

    def lane_source(self, lane):
        return (self.source >> (2 * lane)) & 3


class LaneSchedule:
    """LANE_SOURCE and LANE_CONSTANT in force at every logged link cycle, and PRBS_SEED per frame.

    Each write takes effect at one link cycle for all lanes. That cycle lies within a window
    around the write's log line, and is taken as the one that best splits the window between the
    old and the new setting. A written seed is loaded at the next frame position 0.
    """

    def __init__(self, log, case, expected_data):
        self.log = log
        self.layers = case["layers"]
        self.frame_cycles = case["frame_len"] * SYMBOL_LINK
        self.expected_data = expected_data
        self.times = [cycle.time for cycle in log.cycles]
        self.positions = frame_positions(log, self.frame_cycles)
        self.errors = []
        self.lags = []
        self.switches = [(0, LaneSettings(LANE_DEFAULT[self.layers], 0))]
        self.seeds = [(None, 1)]
        self._nibbles = {}
        settings = self.switches[0][1]
        for time, address, data in sorted(w for w in log.writes if w[1] in (0x2001, 0x2002, 0x2003)):
            if data is None:
                self.errors.append("lane sources: write of %04x at %d ps has unknown data" % (address, time))
                continue
            if address == 0x2003:
                self.seeds.append((time, data & 0x7FFFFFFF))
                if any(self.seed(frame) is None for frame in log.strobes):
                    self.errors.append("lane sources: PRBS_SEED written at %.3f us, too close to a frame start "
                                       "to tell which frame loads it" % (time / 1e6))
                continue
            if address == 0x2001:
                new = LaneSettings(data & 0xFFFF, settings.constant)
            else:
                new = LaneSettings(settings.source, data)
            self.switches.append((self.switch_index(time, settings, new), new))
            settings = new

    def switch_index(self, time, old, new):
        """First link cycle under the new setting."""
        after = self.switches[-1][0]
        first = next((i for i in range(after, len(self.times)) if self.times[i] >= time - WRITE_EARLY), len(self.times))
        last = next((i for i in range(first, len(self.times)) if self.times[i] > time + WRITE_LATE), len(self.times))
        if first == last:
            return first
        # cost of switching at first + k: cycles before under the old setting, the rest under the new
        old_cost = [self.mismatches(i, old) for i in range(first, last)]
        new_cost = [self.mismatches(i, new) for i in range(first, last)]
        costs = [sum(new_cost)]
        for k in range(last - first):
            costs.append(costs[-1] + old_cost[k] - new_cost[k])
        best = first + costs.index(min(costs))
        # a write that changes no nibble in the window has no visible switch
        if max(costs) > min(costs) and best < len(self.times):
            self.lags.append((self.times[best] - time) / 1e6)
        return best

    def settings(self, index):
        current = self.switches[0][1]
        for start, settings in self.switches:
            if start > index:
                break
            current = settings
        return current

    def seed(self, frame):
        """Seed loaded at position 0 of strobe `frame`, None if a write may or may not have made it."""
        zero = position_zero(self.log, frame)
        value = self.seeds[0][1]
        for time, data in self.seeds[1:]:
            if time + WRITE_LATE < zero - 8 * LINK_PERIOD:
                value = data
            elif time - WRITE_EARLY < zero:
                return None
        return value

    def sequence_nibble(self, index, lane):
        where = self.positions[index]
        if where is None:
            return None
        frame, position = where
        seed = self.seed(frame)
        if seed is None:
            return None
        key = (seed, lane)
        if key not in self._nibbles:
            bits = prbs_bits(seed, lane, 4 * self.frame_cycles)
            self._nibbles[key] = [(bits[i] << 3) | (bits[i + 1] << 2) | (bits[i + 2] << 1) | bits[i + 3]
                                  for i in range(0, len(bits), 4)]
        return self._nibbles[key][position]

    def expect(self, index, lane, settings):
        """Nibble that a lane must carry in a link cycle under the given settings, None if unknown."""
        source = settings.lane_source(lane)
        if source == DATA:
            return self.expected_data[index][lane]
        if source == CONSTANT:
            return (settings.constant >> (4 * lane)) & 0xF
        if source == SEQUENCE:
            return self.sequence_nibble(index, lane)
        return 0

    def mismatches(self, index, settings):
        cycle = self.log.cycles[index]
        count = 0
        for lane in range(8):
            want = self.expect(index, lane, settings)
            if want is not None and nibble(cycle, lane) != want:
                count += 1
        return count


def frame_positions(log, frame_cycles):
    """(strobe index, frame position) of every logged link cycle, None before the first frame."""
    zeros = sorted((position_zero(log, frame), frame) for frame in log.strobes)
    positions = []
    k = -1
    for cycle in log.cycles:
        while k + 1 < len(zeros) and zeros[k + 1][0] <= cycle.time + 0.25 * LINK_PERIOD:
            k += 1
        if k < 0:
            positions.append(None)
            continue
        zero, frame = zeros[k]
        position = round((cycle.time - zero) / LINK_PERIOD)
        if position >= frame_cycles or abs((cycle.time - zero) / LINK_PERIOD - position) > 0.25:
            positions.append(None)
        else:
            positions.append((frame, position))
    return positions


def symbol_data(log, case, symbols, expected):
    """Nibble that each lane carries as data in every logged link cycle, None where unknown.

    Idle word slots carry zeros, a layer sent invalid carries zeros, and a layer whose flags equal
    the model's carries the model's words. Layer 2 of the shipping image is always zero.
    """
    layers = case["layers"]
    data = [[0] * 8 if cycle.frame == 0 else [None] * 8 for cycle in log.cycles]
    for symbol in symbols:
        placed = place(log, symbol)
        key = (placed[0], symbol.symbol) if placed else None
        for layer in range(2):
            words = None
            if layer >= layers or not symbol.flags(layer) & 1:
                words = [0] * symbol.slots
            elif key in expected and layer in expected[key] and expected[key][layer][0] == symbol.flags(layer):
                words = expected[key][layer][1]
            for slot in range(symbol.slots):
                for half in (0, 1):
                    index = symbol.start + 2 * slot + half
                    if index >= len(data):
                        continue
                    for byte in range(4):
                        value = None
                        if words is not None and slot < len(words):
                            value = (words[slot] >> (28 - 8 * byte - 4 * half)) & 0xF
                        data[index][4 * layer + byte] = value
    return data


def data_masks(symbol, schedule, layer):
    """Per word slot, the bits of a layer's word that its lanes carried as data."""
    masks = []
    for slot in range(symbol.slots):
        mask = 0
        for half in (0, 1):
            settings = schedule.settings(symbol.start + 2 * slot + half)
            for byte in range(4):
                if settings.lane_source(4 * layer + byte) == DATA:
                    mask |= 0xF << (28 - 8 * byte - 4 * half)
        masks.append(mask)
    return masks


def check_lane_sources(log, case, schedule, symbols):
    """Every lane not in the data source against its constant, sequence or zeros in every link
    cycle, and data lanes with no symbol word to compare (idle slots, layer 2 of the shipping image)
    against zeros. Returns (errors, notes)."""
    errors = list(schedule.errors)
    wrong = []
    checked = [0, 0, 0, 0]
    unknown = 0
    inside = set()
    for symbol in symbols:
        inside.update(range(symbol.start, symbol.start + 2 * symbol.slots))
    cut = {i for i in range(len(log.cycles) - 1) if not contiguous(log.cycles, i, i + 1)}
    segments = {}
    switch = 0
    for index, cycle in enumerate(log.cycles):
        while switch + 1 < len(schedule.switches) and schedule.switches[switch + 1][0] <= index:
            switch += 1
        if index in cut:
            continue
        settings = schedule.switches[switch][1]
        for lane in range(8):
            source = settings.lane_source(lane)
            if source == DATA and index in inside and (lane < 4 or case["layers"] == 2):
                continue
            want = schedule.expect(index, lane, settings)
            if want is None:
                unknown += 1
                continue
            checked[source] += 1
            if source != DATA:
                segments[switch] = segments.get(switch, 0) + 1
            if nibble(cycle, lane) != want:
                wrong.append("lane %d %s reads %x at %.3f us, expected %x"
                             % (lane, ("data", "constant", "PRBS", "zeros")[source], nibble(cycle, lane),
                                cycle.time / 1e6, want))
    errors.extend("lane sources: " + text for text in wrong[:5])
    if len(wrong) > 5:
        errors.append("lane sources: %d more nibbles wrong" % (len(wrong) - 5))
    for number, (start, settings) in enumerate(schedule.switches):
        if any(settings.lane_source(lane) != DATA for lane in range(8)) and not segments.get(number):
            errors.append("lane sources: LANE_SOURCE %04x from link cycle %d has no link cycle checked"
                          % (settings.source, start))
    notes = ["lane sources: %d changes, switched %.2f to %.2f us after the write, nibbles checked: "
             "%d data, %d constant, %d PRBS, %d zeros, %d unknown"
             % (len(schedule.switches) - 1, min(schedule.lags, default=0.0), max(schedule.lags, default=0.0),
                checked[0], checked[1], checked[2], checked[3], unknown)]
    return errors, notes


# EXPECTED OUTPUT
def read_expected(path, restarts=(), counts=None):
    """{(frame, symbol): {layer: (flags, words)}} and the keys in file order.

    Each symbol has the N words of its own band, so N is taken from the line, and every layer of
    a symbol must have the same N. The file's frame column is a frame count that restarts with the
    timelines, so frames are counted here from the stimulus start instead: a new frame begins where
    the symbol number goes back, and at a frame count of 0 after a restart (the frames in between
    are not sent). A dictionary given as counts receives the frame column of every key.
    """
    table = {}
    order = []
    frame = -1
    last_symbol = None
    pending = sorted(restarts)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            count, symbol, layer, flags = (int(x) for x in fields[:4])
            layer -= 1
            words = [int(x, 16) for x in fields[4:]]
            if len(words) not in MAX_LATENCY:
                raise ValueError("%s line %d: %d words, not a band" % (path, number, len(words)))
            if layer == 0:
                if last_symbol is None or symbol <= last_symbol:
                    frame += 1
                    while pending and pending[0] < frame:
                        pending.pop(0)
                    if pending and count == 0 and frame > 0:
                        frame = pending.pop(0)
                last_symbol = symbol
            key = (frame, symbol)
            if counts is not None:
                counts[key] = count
            if key not in table:
                table[key] = {}
                order.append(key)
            elif any(len(other) != len(words) for _, other in table[key].values()):
                raise ValueError("%s line %d: layer %d has %d words, the other layer %d"
                                 % (path, number, layer + 1, len(words), len(next(iter(table[key].values()))[1])))
            table[key][layer] = (flags, words)
    return table, order


def expected_bins(expected, key):
    """N of an expected symbol, None if the symbol is not expected."""
    if key not in expected:
        return None
    return len(next(iter(expected[key].values()))[1])


def latency_register(log, frame, initial):
    """LATENCY in force for the symbols of strobe `frame`: the last write before that frame's start."""
    value = initial
    for time, address, data in log.writes:
        if address == 0x2000 and time < position_zero(log, frame) - 2.0e6:
            value = data & 0xFFF
    return value


def active_latency(log, frame, initial, bins):
    """The latency of a symbol of strobe `frame`, clamped by the symbol's own band."""
    return link_model.latency_active(latency_register(log, frame, initial), bins)


def check_case(log, case, expected, order, options):
    """All link checks of one case; returns (errors, notes)."""
    layers = case["layers"]
    band_changes = bool(case.get("band_writes"))
    frame_len = case["frame_len"]
    latency = case.get("latency", 2400)
    errors = ["testbench: " + text for text in log.failures]
    notes = []
    if not log.finished:
        errors.append("simulation ended before the command script finished")
    if not log.cycles:
        errors.append("no link clock at the pins")
        return errors, notes
    bad_clock = sum(1 for cycle in log.cycles if cycle.clock != 0xC)
    if bad_clock:
        errors.append("link_clk pair not 1100 in %d link cycles" % bad_clock)

    symbols, decode_errors = decode_symbols(log.cycles)
    errors.extend(decode_errors)

    # lanes switched away from data during the run: words compare on their data lanes only
    schedule = None
    if options.get("lane_sources"):
        schedule = LaneSchedule(log, case, symbol_data(log, case, symbols, expected))
    partial = 0

    # match received symbols to strobes and expected lines
    received = {}
    frame_offset = None
    latencies = set()
    worst_fraction = 0.0
    invalid_allowed = {tuple(x) for x in options.get("may_be_invalid", [])}
    written = sorted((k[0] * frame_len + k[1], 1 if expected_bins(expected, k) == 816 else 0) for k in expected)
    missing_allowed = {tuple(x) for x in options.get("may_be_missing", [])}
    for symbol in symbols:
        where = "symbol %d.%d at %.3f us" % (symbol.frame, symbol.symbol, symbol.time_first / 1e6)
        placed = place(log, symbol, latency)
        if placed is None:
            errors.append(where + ": no strobe it can belong to")
            continue
        frame, measured, fraction = placed
        worst_fraction = max(worst_fraction, abs(fraction))
        if abs(fraction) > 0.25:
            errors.append(where + ": first word %.2f link cycles off the link clock grid" % fraction)
        masks = [None] * layers
        if schedule is not None:
            masks = [data_masks(symbol, schedule, layer) for layer in range(layers)]
        for layer in range(layers):
            sent = symbol.words[layer]
            if masks[layer] is not None:
                sent = [word & mask for word, mask in zip(sent, masks[layer])]
            if not symbol.flags(layer) & 1 and any(sent):
                errors.append(where + ": layer %d invalid with nonzero words" % (layer + 1))
        # the header frame count follows the strobes, or the model's counts where given, at a fixed offset
        counts = options.get("expected_counts")
        reference = frame if counts is None else counts.get((frame, symbol.symbol))
        if reference is not None and frame_offset is None:
            frame_offset = (symbol.frame - reference) % 256
        elif reference is not None and (symbol.frame - reference) % 256 != frame_offset \
                and not options.get("frame_count_restarts"):
            errors.append(where + ": header frame count %d for %s %d"
                          % (symbol.frame, "strobe" if counts is None else "model count", reference))
        if symbol.cut:
            if (frame, symbol.symbol) in expected:
                errors.append(where + ": still being sent when the run ended")
            continue
        if symbol.stopped:
            # the decoder board reads a stopped link as invalid, which only some cases allow
            if (frame, symbol.symbol) in expected and (frame, symbol.symbol) not in missing_allowed:
                errors.append(where + ": link stopped after %d word slots" % symbol.slots)
            continue
        if frame < 0:
            # start-up frames ahead of the stimulus: only the invalid-word rule applies
            continue
        # Each symbol has its own band, the model's for an expected symbol. Any other symbol is
        # sized by its header, which must show the case's band unless the band changes.
        key = (frame, symbol.symbol)
        bins = expected_bins(expected, key)
        # Below the floor the symbol fails the slot check and leaves before its own band is known
        # at the link, so it takes the band of the latest pass seen there (link section, Band
        # change), 768 bins before the first pass; the expected symbols are the passes that ran.
        register = latency_register(log, frame, latency)
        if bins is not None and register < link_model.latency_floor(layers):
            band = link_model.release_band(written, frame * frame_len + symbol.symbol, register, layers)
            bins = 816 if band else 768
        if bins is None:
            bins = 816 if symbol.band else 768
            if not band_changes and bins != case["bins"]:
                errors.append(where + ": band bit %d" % symbol.band)
        elif symbol.band != (1 if bins == 816 else 0):
            errors.append(where + ": band bit %d, expected %d bins" % (symbol.band, bins))
        if symbol.slots != bins:
            errors.append(where + ": %d word slots, expected %d" % (symbol.slots, bins))
        if layers == 1 and (symbol.header >> 12) & 3:
            errors.append(where + ": layer 2 flags set in the shipping image")
        if symbol.symbol >= frame_symbols(log, frame, frame_len):
            errors.append(where + ": symbol number beyond the frame")
        if key in received:
            errors.append(where + ": symbol sent twice")
        received[key] = symbol

        # word times, clamped by the symbol's band; the straddle rule compares register values
        want = active_latency(log, frame, latency, bins)
        straddles = (symbol.symbol == frame_symbols(log, frame, frame_len) - 1 and frame + 1 in log.strobes
                     and latency_register(log, frame + 1, latency) != latency_register(log, frame, latency))
        if options.get("expect_invalid") and any(symbol.flags(layer) & 1 for layer in range(layers)):
            errors.append(where + ": valid, expected invalid")
        if straddles:
            if any(symbol.flags(layer) & 1 for layer in range(layers)):
                errors.append(where + ": valid although it straddles a latency change")
        else:
            latencies.add((bins, measured))
            if measured != want:
                errors.append(where + ": first word at latency %d, expected %d at %d bins" % (measured, want, bins))
            last = (symbol.time_last - symbol.time_first) / LINK_PERIOD
            if abs(last - 2 * (bins - 1)) > 0.25:
                errors.append(where + ": last word %.2f link cycles after the first" % last)
            if measured + 2 * bins > link_model.LAST_WORD_END:
                errors.append(where + ": last word beyond three symbol periods of the last sample")

        # content
        if key not in expected:
            continue
        for layer in range(layers):
            flags, words = expected[key][layer]
            got_flags = symbol.flags(layer)
            # a symbol sent early, late or across a latency change has no pass record to follow
            may_drop = (straddles or options.get("expect_invalid") or key in invalid_allowed
                        or (key, layer) in invalid_allowed)
            if may_drop and not got_flags & 1:
                continue
            if got_flags != flags:
                errors.append(where + ": layer %d flags %d, expected %d" % (layer + 1, got_flags, flags))
                continue
            if masks[layer] is None:
                wrong = [k for k in range(min(bins, symbol.slots)) if symbol.words[layer][k] != words[k]]
                if wrong:
                    k = wrong[0]
                    errors.append(where + ": layer %d, %d words differ, first bin %d %08x expected %08x"
                                  % (layer + 1, len(wrong), k, symbol.words[layer][k], words[k]))
                continue
            mask = masks[layer]
            if any(m != 0xFFFFFFFF for m in mask[:bins]):
                partial += 1
            wrong = [k for k in range(min(bins, symbol.slots)) if (symbol.words[layer][k] ^ words[k]) & mask[k]]
            if wrong:
                k = wrong[0]
                errors.append(where + ": layer %d, %d words differ on the data lanes, first bin %d %08x expected "
                              "%08x under mask %08x" % (layer + 1, len(wrong), k, symbol.words[layer][k] & mask[k],
                                                        words[k] & mask[k], mask[k]))

    if options.get("reference_loss"):
        errors.extend(check_reference_loss(log, symbols, options, notes, latency))

    # completeness and order
    for key in options.get("must_be_missing", []):
        if tuple(key) in received:
            errors.append("symbol %d.%d sent, expected to be skipped" % tuple(key))
    missing = [key for key in order if key not in received and key not in missing_allowed]
    for key in missing[:5]:
        errors.append("symbol %d.%d never sent" % key)
    if len(missing) > 5:
        errors.append("%d more symbols never sent" % (len(missing) - 5))
    keys = [key for key in received if key in expected]
    sent_order = sorted(keys, key=lambda key: received[key].time_first)
    if sent_order != sorted(keys):
        errors.append("symbols sent out of order")
    first, final = order[0], order[-1]
    extra = [key for key in received if first <= key <= final and key not in expected]
    for key in extra[:5]:
        errors.append("symbol %d.%d sent but not expected" % key)

    if schedule is not None:
        lane_errors, lane_notes = check_lane_sources(log, case, schedule, symbols)
        errors.extend(lane_errors)
        notes.extend(lane_notes)
        notes.append("%d symbol layers compared on some lanes only" % partial)

    # PRBS lanes of the shipping image
    if schedule is None and layers == 1 and options.get("prbs", True):
        seed = options.get("prbs_seed", case.get("prbs_seed", 1))
        longest = max([frame_len] + [frame_symbols(log, frame, frame_len) for frame in log.strobes])
        frames, prbs_errors = check_prbs(log, seed, options.get("prbs_lanes", range(4, 8)), longest * SYMBOL_LINK)
        errors.extend(prbs_errors)
        if frames == 0:
            errors.append("PRBS lanes: no complete frame to check")
        notes.append("PRBS %d frames" % frames)

    # constant lanes from the first link cycle after both source and constant were written
    written = [time for time, address, _ in log.writes if address in (0x2001, 0x2002)]
    since = max(written) + 1e6 if written else 0
    # a link cycle cut by a reset of the link is not checked
    cut = {i for i in range(len(log.cycles) - 1) if not contiguous(log.cycles, i, i + 1)}
    for lane, value in options.get("constant_lanes", {}).items():
        wrong = sum(1 for i, cycle in enumerate(log.cycles)
                    if cycle.time > since and i not in cut and nibble(cycle, int(lane)) != value)
        if wrong:
            errors.append("lane %s not the constant %x in %d link cycles" % (lane, value, wrong))

    for time, text in log.events:
        if text.startswith("recovered"):
            fields = text.split()
            notes.append("%s back %.1f us after the clock's return" % (fields[1], (time - int(fields[2])) / 1e6))

    if band_changes:
        shown = ", ".join("%d at %d bins" % (value, bins) for bins, value in sorted(latencies))
    else:
        shown = str(sorted(value for _, value in latencies))
    notes.append("%d symbols, latency %s, grid %.2f" % (len(received), shown, worst_fraction))
    return errors, notes


def first_valid_after(log, frame_len, frame, symbol):
    """(frame, symbol) of the first valid data symbol sent after the given one, or None."""
    symbols, _ = decode_symbols(log.cycles)
    for item in symbols:
        placed = place(log, item)
        if placed is None or item.cut:
            continue
        key = (placed[0], item.symbol)
        if key > (frame, symbol) and item.symbol >= 2 and item.flags(0) & 1:
            return key
    return None


SYMBOL_PERIOD = 18.75e6             # ps


def reference_stop(log):
    """(stop, return) times of the first reference stop, or None."""
    for time, text in log.events:
        fields = text.split()
        if fields[0] == "ref_stop":
            return time, time + float(fields[1]) * 1e6
    return None


def first_frame_after_gap(log):
    """Strobe index of the first link symbol sent after the reference returned."""
    stop = reference_stop(log)
    if stop is None:
        return None
    symbols, _ = decode_symbols(log.cycles)
    for item in symbols:
        placed = place(log, item)
        if item.time_first > stop[1] and placed is not None:
            return placed[0]
    return None


def check_reference_loss(log, symbols, options, notes, latency=2400):
    """Link stopped through the loss, same word times and a link phase search after it."""
    errors = []
    stop = reference_stop(log)
    if stop is None:
        return ["no reference stop in the log"]
    lost, back = stop
    running = [cycle.time for cycle in log.cycles if lost + SYMBOL_PERIOD <= cycle.time <= back]
    if running:
        errors.append("link still running %.2f us after the reference stopped" % ((running[-1] - lost) / 1e6))
    before = [cycle.time for cycle in log.cycles if cycle.time < lost + SYMBOL_PERIOD]
    after = [cycle.time for cycle in log.cycles if cycle.time > back]
    if not options.get("compare_word_times", True):
        notes.append("link stopped %.2f us after the loss" % ((before[-1] - lost) / 1e6 if before else 0.0))
    elif not after:
        errors.append("no link cycle after the reference returned")
    else:
        notes.append("link stopped %.2f us after the loss, back %.1f us after the return"
                     % ((before[-1] - lost) / 1e6 if before else 0.0, (after[0] - back) / 1e6))

    # First-word times of the symbols on either side, as fractions of a link cycle and latencies.
    # A symbol's latency is taken back from its band's clamp to the register value, so that the
    # sides compare when the band differs across the loss.
    sides = ([], [])
    for item in symbols if options.get("compare_word_times", True) else []:
        placed = place(log, item)
        if placed is None or item.cut or item.stopped:
            continue
        frame = placed[0]
        unclamped = placed[1] - active_latency(log, frame, latency, 816 if item.band else 768) \
            + latency_register(log, frame, latency)
        if item.time_first < lost:
            sides[0].append((unclamped, placed[2]))
        elif item.time_first > back:
            sides[1].append((unclamped, placed[2]))
    if not options.get("compare_word_times", True):
        pass
    elif not sides[0] or not sides[1]:
        errors.append("no symbols on both sides of the reference loss to compare word times")
    else:
        fractions = [sum(f for _, f in side) / len(side) for side in sides]
        if abs(fractions[0] - fractions[1]) > 0.05 or {l for l, _ in sides[0]} != {l for l, _ in sides[1]}:
            errors.append("word times moved over the reference loss: latency %s, grid %.2f before, %s, %.2f after"
                          % (sorted({l for l, _ in sides[0]}), fractions[0], sorted({l for l, _ in sides[1]}),
                             fractions[1]))
        notes.append("word times before and after the loss at latency %s" % sorted({l for l, _ in sides[1]}))
    if options.get("phase_step"):
        slips = [time for time, text in log.events if text == "alignwd" and time > lost]
        if not slips:
            errors.append("no link clock phase slip after the reference loss")
        else:
            notes.append("phase slipped %.1f us after the return" % ((slips[0] - back) / 1e6))
    return errors


# LAYER SNAPSHOTS
def check_snapshot(log, expected, layer, bands):
    """Records of a layer snapshot read back from address 0, walked by the band bit of each header.

    Every record must be a header with the fixed fields and the layer, followed by the N words of
    its band. A valid record must equal the expected symbol of the same symbol number, band and
    pilot flag, at one fixed offset between the header's frame count and the stimulus frame. An
    invalid record must be all zeros. The last record may be cut by the end of the read. Every band
    in `bands` must have a whole record checked. Returns (errors, notes).
    """
    errors = []
    words = log.snapshot
    if not words:
        return ["snapshot: no words read back"], []
    if any(word is None for word in words):
        return ["snapshot: unknown bits in the words read back"], []
    offset = None
    whole = {0: 0, 1: 0}
    records = []
    position = 0
    while position < len(words):
        header = words[position]
        where = "snapshot record %d at word %d (header %08x)" % (len(records), position, header)
        if (header >> 8) & 0xFF != 0x5A or header & 0xF or (header >> 4) & 1 != layer:
            errors.append(where + ": not a header of layer %d" % (layer + 1))
            break
        band = (header >> 5) & 1
        bins = 816 if band else 768
        body = words[position + 1:position + 1 + bins]
        cut = len(body) < bins
        records.append((header >> 24, (header >> 16) & 0xFF, band, len(body)))
        if not (header >> 7) & 1:
            if any(body):
                errors.append(where + ": invalid record with nonzero words")
        else:
            symbol, pilot = (header >> 16) & 0xFF, (header >> 6) & 1
            candidates = [key for key in expected if key[1] == symbol and layer in expected[key]
                          and expected[key][layer][0] & 1 and expected_bins(expected, key) == bins
                          and (expected[key][layer][0] >> 1) & 1 == pilot
                          and (offset is None or (key[0] + offset) & 0xFF == header >> 24)]
            match = [key for key in candidates if expected[key][layer][1][:len(body)] == body]
            if not match:
                near = candidates[0] if len(candidates) == 1 else None
                detail = ""
                if near is not None:
                    wrong = [k for k in range(len(body)) if body[k] != expected[near][layer][1][k]]
                    detail = ", %d words differ from symbol %d.%d, first bin %d" % (len(wrong), near[0], near[1],
                                                                                    wrong[0])
                errors.append(where + ": valid record at %d bins matches no expected symbol%s" % (bins, detail))
            else:
                if offset is None:
                    offset = ((header >> 24) - match[0][0]) & 0xFF
                if not cut:
                    whole[band] += 1
        position += 1 + bins
    for band in bands:
        if not whole[band]:
            errors.append("snapshot: no whole valid record at %d bins checked" % (816 if band else 768))
    shown = ", ".join("%d.%d %d bins %d words" % (frame, symbol, 816 if band else 768, count)
                      for frame, symbol, band, count in records)
    return errors, ["snapshot %d words: %s" % (len(words), shown)]


# TIMELINE STARTS
DP_START = 33 * DP_PERIOD           # R' to the edge that closes the cycle of tl.frame_start


def owning_strobe(log, time):
    """Strobe with the latest hand-over edge at or before `time`, or None."""
    found = [index for index in log.strobes if handover(log, index) <= time]
    return max(found, key=lambda index: handover(log, index)) if found else None


def timeline_offsets(log, kind):
    """(time, strobe, offset from its hand-over edge) of every logged start of one timeline."""
    starts = []
    for time, text in log.events:
        if text == kind:
            index = owning_strobe(log, time)
            if index is not None:
                starts.append((time, index, time - handover(log, index)))
    return starts


def check_timeline_starts(log, link_offset=None):
    """Both timelines start only at a fixed time after a hand-over edge, and after a reset only at
    a strobe handed on after the release. Returns (errors, link offset in ps)."""
    errors = []
    dp = timeline_offsets(log, "dp_start")
    link = timeline_offsets(log, "link_start")
    if not dp or not link:
        return ["no timeline start in the log"], link_offset
    for time, index, offset in dp:
        if abs(offset - DP_START) > 5:
            errors.append("datapath frame start at %.3f us, %.3f ns after the hand-over of strobe %d, expected %.3f"
                          % (time / 1e6, offset / 1e3, index, DP_START / 1e3))
    if link_offset is None:
        offsets = sorted(offset for _, _, offset in link)
        link_offset = offsets[len(offsets) // 2]
    for time, index, offset in link:
        if abs(offset - link_offset) > 5:
            errors.append("link frame start at %.3f us, %.3f ns after the hand-over of strobe %d, expected %.3f"
                          % (time / 1e6, offset / 1e3, index, link_offset / 1e3))
    for release, kind, name in (("dp_release", dp, "datapath"), ("link_release", link, "link")):
        for time, text in log.events:
            if text.split()[0] != release:
                continue
            later = [index for index in log.strobes if handover(log, index) > time]
            starts = [(start, index) for start, index, _ in kind if start > time]
            if not later or not starts:
                continue
            first = min(later, key=lambda index: handover(log, index))
            if starts[0][1] != first:
                errors.append("%s reset released at %.3f us: first start for strobe %d, expected strobe %d, "
                              "the first handed on after the release" % (name, time / 1e6, starts[0][1], first))
    return errors, link_offset


def releases_in_strobe(log):
    """Reset releases of the datapath and link, and whether the domain's strobe copy was high."""
    return [(time, text.split()[0], text.split()[1:] == ["1"]) for time, text in log.events
            if text.split()[0] in ("dp_release", "link_release")]


# STEPS OF ONE RUN
def read_steps(path):
    """One Log per frames command, holding what was logged from it up to the next one."""
    chunks = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("P "):
                chunks.append([])
            if chunks:
                chunks[-1].append(line)
    steps = []
    for number, lines in enumerate(chunks):
        part = Path(path).with_name("%s.step%d" % (Path(path).name, number))
        part.write_text("".join(lines))
        steps.append(read_log(part))
        part.unlink()
    return steps


def first_word_times(log, symbols):
    """{(strobe, symbol): first word time after the strobe's reference edge} of whole symbols."""
    times = {}
    for symbol in symbols:
        placed = place(log, symbol)
        if placed is None or symbol.cut or symbol.stopped or placed[0] < 0:
            continue
        times[(placed[0], symbol.symbol)] = symbol.time_first - log.strobes[placed[0]]
    return times


def mark_offsets(log):
    """{antenna: sorted set of marked ADC sample index less twice the strobe's reference edge}."""
    found = {}
    for time, text in log.events:
        fields = text.split()
        if fields[0] != "frame_mark":
            continue
        index = max((i for i in log.strobes if log.strobes[i] <= time), default=None)
        if index is None:
            continue
        edge = round(log.strobes[index] / REF_PERIOD)
        found.setdefault(int(fields[1]), set()).add(int(fields[2]) - 2 * edge)
    return {antenna: sorted(values) for antenna, values in found.items()}
