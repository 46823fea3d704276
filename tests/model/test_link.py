import math

import numpy as np
import pytest

from cambric import link, passes


# PRBS
def prbs_bits(seed, lane, count):
    """Fibonacci PRBS-31: output r[30] ^ r[27], shift it in at the bottom."""
    state = (seed ^ ((0x2545F491 * (lane + 1)) & 0x7FFFFFFF)) & 0x7FFFFFFF
    if state == 0:
        state = 0x7FFFFFFF
    out = []
    for _ in range(count):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        out.append(bit)
        state = ((state << 1) | bit) & 0x7FFFFFFF
    return out


@pytest.mark.parametrize("seed", [1, 0, 0x7FFFFFFF, 0x1234_5678, 0x2545F491 & 0x7FFFFFFF])
def test_prbs_lanes(seed):
    for lane in range(8):
        assert list(link.prbs_lane(seed, lane, 300)) == prbs_bits(seed, lane, 300)


def test_prbs_zero_state_replaced():
    # lane 0 with seed K_0 would start from zero
    seed = 0x2545F491 & 0x7FFFFFFF
    bits = link.prbs_lane(seed, 0, 64)
    assert list(bits) == prbs_bits(0x7FFFFFFF ^ seed, 0, 64)
    assert bits.any()


def test_prbs_recurrence_and_balance():
    bits = link.prbs_lane(1, 3, 20000).astype(int)
    # x^31 + x^28 + 1: every bit is the XOR of the bits 31 and 28 places earlier
    assert np.array_equal(bits[31:], bits[:-31] ^ bits[3:-28])
    assert abs(bits.mean() - 0.5) < 0.02


def test_prbs_lanes_differ():
    lanes = [tuple(link.prbs_lane(1, lane, 64)) for lane in range(8)]
    assert len(set(lanes)) == 8


# HEADER
def test_header_fields():
    header = link.make_header(0x12, 0x05, [True], [False], 816)
    # flags byte: layer 1 valid (bit 15) and band (bit 11)
    assert header == (0x12 << 24) | (0x05 << 16) | (0x88 << 8) | (0x12 ^ 0x05 ^ 0x88)
    header = link.make_header(0x1FF, 1, [True, False], [True, True], 768)
    assert header == (0xFF << 24) | (0x01 << 16) | (0xD0 << 8) | (0xFF ^ 0x01 ^ 0xD0)
    fields = link.parse_header(header)
    assert fields["frame"] == 0xFF and fields["symbol"] == 1 and fields["bins"] == 768
    assert fields["valid"] == [True, False] and fields["pilot"] == [True, True]
    assert fields["check_ok"]
    assert not link.parse_header(header ^ 0x100)["check_ok"]
    assert not link.parse_header(header ^ 0x1)["check_ok"]


# FRAME LANE CODING
def short_symbol(layers, bins):
    rng = np.random.default_rng(layers + bins)
    return rng.integers(0, 1 << 32, (layers, bins), dtype=np.int64)


@pytest.mark.parametrize("layers,bins", [(1, 12), (2, 12), (2, 8)])
def test_encode_short_symbol(layers, bins):
    words = short_symbol(layers, bins)
    header = 0x9ABC_DEF1
    lanes, frame = link.encode_symbol(words, header)
    assert lanes.shape == (2 * bins + 2, 8) and frame.shape == (2 * bins + 2,)
    for k in range(bins):
        first, second = 2 * k, 2 * k + 1
        nibble = (header >> (28 - 4 * k)) & 0xF if k < 8 else 0
        assert (frame[first], frame[second]) == (0xF, nibble)
        for layer in range(2):
            for lane in range(4):
                w = int(words[layer, k]) if layer < layers else 0
                assert lanes[first, 4 * layer + lane] == (w >> (28 - 8 * lane)) & 0xF
                assert lanes[second, 4 * layer + lane] == (w >> (24 - 8 * lane)) & 0xF
    # trailing idle word slot
    assert frame[2 * bins] == 0 and frame[2 * bins + 1] == 0
    assert np.all(lanes[2 * bins:] == 0)


def test_lane_striping_hand_case():
    words = np.zeros((1, 9), dtype=np.int64)
    words[0, 0] = 0x1234_5678
    lanes, frame = link.encode_symbol(words, 0xA000_000B)
    assert lanes[0, :4].tolist() == [0x1, 0x3, 0x5, 0x7]
    assert lanes[1, :4].tolist() == [0x2, 0x4, 0x6, 0x8]
    assert frame.tolist() == [0xF, 0xA] + [0xF, 0] * 6 + [0xF, 0xB, 0xF, 0, 0, 0]


@pytest.mark.parametrize("bins", [768, 816])
def test_decode_round_trip(bins):
    words = short_symbol(2, bins)
    header = link.make_header(7, 3, [True, True], [False, False], bins)
    lanes, frame = link.encode_symbol(words, header)
    gap = 6
    stream_lanes = np.concatenate([np.zeros((gap, 8), np.uint8), lanes, np.zeros((4, 8), np.uint8)])
    stream_frame = np.concatenate([np.zeros(gap, np.uint8), frame, np.zeros(4, np.uint8)])
    found = link.decode_stream(stream_lanes, stream_frame, 2)
    assert len(found) == 1
    assert found[0]["cycle"] == gap and found[0]["framing"] and found[0]["check_ok"]
    assert np.array_equal(found[0]["words"], words)


# LATENCY AND RELEASE
def test_latency_clamp():
    assert link.latency_active(0, 768) == 4
    assert link.latency_active(2400, 816) == 2400
    assert link.latency_active(4095, 768) == 3621
    assert link.latency_active(4095, 816) == 3525
    assert link.latency_active(3622, 768) == 3621
    assert link.latency_active(3525, 816) == 3525


# Clock periods of the link section, in ns
T_DP = 1e3 / 122.88
T_LINK = 1e3 / 92.16


@pytest.mark.parametrize("layers,first_output,floor", [(1, 2497, 1894), (2, 2530, 1919)])
def test_latency_floor_figures(layers, first_output, floor):
    assert passes.first_output_cycles(layers) == first_output
    assert link.latency_floor(layers) == floor
    assert link.latency_floor(layers) == 3 * (first_output + 1) // 4 + 21


@pytest.mark.parametrize("layers", [1, 2])
def test_latency_floor_from_timing(layers):
    # The count steps 15 datapath cycles after the first output strobe, counted from the datapath
    # symbol end, which lies half a link cycle ahead of the link's symbol end at the pins. The
    # first synchronizer flop must take it 9 link cycles before the first nibble, and the floor
    # keeps one link cycle above the lowest latency that passes with no routing delay.
    first_output = passes.first_output_cycles(layers)
    change = (first_output + 15) * T_DP - T_LINK / 2
    lowest = next(latency for latency in range(1, 4096) if (latency - 9) * T_LINK > change + 1e-6)
    assert link.latency_floor(layers) == lowest + 1

    # at the floor both link edges that may take the count pass, the latest arrival being 10.9 ns
    capture = (link.latency_floor(layers) - 9) * T_LINK
    first_edge = math.ceil((change + 1e-6) / T_LINK) * T_LINK
    assert capture - change >= 13.56 - 0.01
    assert first_edge + T_LINK <= capture + 1e-6
    assert capture - change > 10.9


@pytest.mark.parametrize("bins", [768, 816])
def test_latency_maximum(bins):
    # last word within three symbol periods of the end of the last sample at the ADC pins: the link
    # symbol end is 24 link cycles, 5.43 ns of link phase, 2.2 ns of phase bound and one sample less
    # 2 ns after it
    excess = 24 * T_LINK + T_LINK / 2 + 2.2 + 2 * T_DP - 2.0
    assert abs(excess - 282.32) < 0.01
    budget = 3 * 1728 - excess / T_LINK
    assert link.LATENCY_MAX[bins] == math.floor(budget) - 2 * bins
    last_word = (link.LATENCY_MAX[bins] + 2 * bins) * T_LINK + excess
    assert 56250.0 - 11.0 - 1.0 < last_word <= 56250.0
    assert link.LATENCY_MAX[bins] == {768: 3621, 816: 3525}[bins]


@pytest.mark.parametrize("bins,drop", [(816, 94), (816, 95), (768, 190), (768, 191)])
def test_release_skip_rule(bins, drop):
    # a symbol is skipped when its release falls inside the previous symbol or its idle slot
    ends = [1728 * 5, 1728 * 6]
    releases = link.release_schedule(ends, [2400, 2400 - drop], bins)
    skipped = drop > 1728 - 2 * bins - 2
    assert releases[0] == ends[0] + 2400
    assert releases[1] == (None if skipped else ends[1] + 2400 - drop)


@pytest.mark.parametrize("layers", [1, 2])
def test_release_band_below_floor(layers):
    # The latest band reaches the link 14 datapath cycles ahead of the count step, so the band
    # floor lies 10 or 11 link cycles under the latency floor; below the floor a symbol takes the
    # band of the latest pass seen at its release, 768 bins before the first.
    floor = link.band_floor(layers)
    assert 10 <= link.latency_floor(layers) - floor <= 11
    written = [(0, 1), (1, 1), (2, 0)]
    assert link.release_band([], 0, 1200, layers) == 0
    assert link.release_band(written, 0, 1200, layers) == 0          # own pass not yet seen
    assert link.release_band(written, 1, 1200, layers) == 1          # symbol 0's pass
    assert link.release_band(written, 2, 1200, layers) == 1          # symbol 1's pass, not its own
    assert link.release_band(written, 2, floor, layers) == 0         # its own pass at the band floor
    assert link.release_band(written, 2, floor - 1728 - 3, layers) == 1  # symbol 0's, not 1's
    for latency in (floor - 2, floor - 1, floor - 1728 - 1):
        with pytest.raises(ValueError):
            link.release_band(written, 2, latency, layers)


# LINK TIMELINE
def test_timeline_follows_last_two_strobes():
    # strobes 8 apart, then 16 apart: the frame after the first 16-symbol gap still has 8 symbols
    assert link.timeline_starts([0, 8, 24, 40], 72, spacing=8) == [0, 8, 16, 24, 40, 56]
    numbers = link.timeline_numbers([0, 8, 16, 24, 40, 56], 40)
    assert [symbol for _, symbol in numbers[8:24]] == list(range(8)) * 2
    assert [symbol for _, symbol in numbers[24:40]] == list(range(16))
    assert numbers[24][0] == 3


def test_timeline_after_early_strobe():
    # a strobe two symbols after the one before gives two-symbol frames until the next strobe
    assert link.timeline_starts([0, 8, 10, 18, 26], 34, spacing=8) == [0, 8, 10, 12, 14, 16, 18, 26]


def test_timeline_without_spacing_counts_on():
    assert link.timeline_starts([5], 40) == [5]
    assert link.timeline_numbers([5], 9) == [(0, 0), (0, 1), (0, 2), (0, 3)]


def test_timeline_strobe_within_symbol_zero_raises():
    with pytest.raises(ValueError):
        link.timeline_starts([0, 8, 8], 20, spacing=8)


def test_timeline_strobe_after_one_symbol():
    # a strobe at the end of a whole symbol 0 starts the next frame, here after a natural start
    assert link.timeline_starts([0, 9, 17], 25, spacing=8) == [0, 8, 9, 17]
    numbers = link.timeline_numbers([0, 8, 9, 17], 18)
    assert numbers[7:] == [(0, 7), (1, 0)] + [(2, s) for s in range(8)] + [(3, 0)]


def test_strobe_restarts():
    assert passes.strobe_restarts(8, [8, 2, 8, 8]) == 1
    assert passes.strobe_restarts(8, [8, 1, 8], natural_starts=(1,)) == 1
    with pytest.raises(ValueError):
        passes.strobe_restarts(8, [8, 2, 8], natural_starts=(2,))
    assert passes.strobe_restarts(8, [8, 16, 16], [(0, 4, 16)]) == 0
    with pytest.raises(ValueError):
        passes.strobe_restarts(8, [8, 16])
