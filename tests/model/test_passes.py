import numpy as np
import pytest

from cambric import passes, top

FRAME_LEN = 8
SYMBOL = 1152


# PASS RECORD
def records(frames=3, ok=None, swaps=()):
    return passes.pass_sequence(frames, FRAME_LEN, band=0, ok=ok, swaps=swaps)


def test_record_fields_on_clean_timeline():
    for index, info in enumerate(records()):
        symbol = index % FRAME_LEN
        assert info.frame == index // FRAME_LEN and info.symbol == symbol
        assert info.pilot == (symbol < 2)
        assert info.pilot_index == (1 if symbol == 1 else 0)
        assert info.store_bank == symbol & 1
        assert info.pairs == 384
        # frozen from power-up until the first data pass after two clean pilots
        assert info.out_valid == (index >= 2)
        assert info.cov_write == (symbol >= 2)


def test_band_sets_pairs():
    assert passes.pass_sequence(1, FRAME_LEN, band=1)[3].pairs == 408


def test_estimate_bank_flips_at_first_data_pass():
    banks = [(info.est_bank, info.est_write_bank) for info in records()]
    for frame in range(3):
        base = frame * FRAME_LEN
        used = frame & 1
        # pilots combine with the old bank and write the other one
        assert banks[base] == (used, 1 - used) and banks[base + 1] == (used, 1 - used)
        for symbol in range(2, FRAME_LEN):
            assert banks[base + symbol][0] == 1 - used
            assert banks[base + symbol][1] == -1


def test_flip_needs_a_pilot_one_pass():
    ctrl = passes.PassController()
    ctrl.step(0, 0, 0, True)
    assert ctrl.step(0, 2, 0, True).est_bank == 0
    ctrl.step(1, 1, 0, True)
    assert ctrl.step(1, 2, 0, True).est_bank == 1
    assert ctrl.step(1, 3, 0, True).est_bank == 1


# FREEZE
def test_unclean_pilot_freezes_until_next_frame():
    ok = np.ones(3 * FRAME_LEN, dtype=bool)
    ok[FRAME_LEN + 1] = False
    valid = [info.out_valid for info in records(ok=ok)]
    writes = [info.cov_write for info in records(ok=ok)]
    assert valid[:FRAME_LEN] == [False, False] + [True] * 6
    assert not any(valid[FRAME_LEN + 1:2 * FRAME_LEN + 2])
    assert valid[FRAME_LEN] is True
    assert all(valid[2 * FRAME_LEN + 2:])
    assert not any(writes[FRAME_LEN:2 * FRAME_LEN + 2])
    assert all(writes[2 * FRAME_LEN + 2:])


def test_unclean_data_symbol_freezes_until_two_clean_pilots():
    ok = np.ones(3 * FRAME_LEN, dtype=bool)
    ok[FRAME_LEN + 5] = False
    valid = [info.out_valid for info in records(ok=ok)]
    assert all(valid[2:FRAME_LEN + 5])
    assert not any(valid[FRAME_LEN + 5:2 * FRAME_LEN + 2])
    assert all(valid[2 * FRAME_LEN + 2:])


def test_pilots_of_different_frames_do_not_thaw():
    ctrl = passes.PassController()
    ctrl.step(4, 0, 0, True)
    ctrl.step(5, 1, 0, True)
    assert not ctrl.step(5, 2, 0, True).out_valid
    ctrl.step(6, 0, 0, True)
    ctrl.step(6, 1, 0, True)
    assert ctrl.step(6, 2, 0, True).out_valid


def test_data_pass_disarms():
    # a thaw needs the data pass to follow the armed pilot pair directly
    ctrl = passes.PassController()
    ctrl.step(0, 0, 0, True)
    ctrl.step(0, 1, 0, True)
    assert not ctrl.step(0, 2, 0, False).out_valid
    assert not ctrl.step(0, 3, 0, True).out_valid


# TABLE SWAP
def test_table_swaps_at_first_data_pass_of_named_frame():
    infos = records(swaps=[(3, 2)])
    banks = [info.table_bank for info in infos]
    assert banks[:2 * FRAME_LEN + 2] == [0] * (2 * FRAME_LEN + 2)
    assert banks[2 * FRAME_LEN + 2:] == [1] * (FRAME_LEN - 2)


def test_swap_naming_current_frame_acts_at_next_data_pass():
    ctrl = passes.PassController()
    for symbol in range(5):
        ctrl.step(0, symbol, 0, True)
    ctrl.request_swap(0)
    assert ctrl.swap_pending
    assert ctrl.step(0, 5, 0, True).table_bank == 1
    assert not ctrl.swap_pending


def test_reset_keeps_table_state():
    ctrl = passes.PassController()
    ctrl.request_swap(0)
    ctrl.step(0, 0, 0, True)
    ctrl.step(0, 1, 0, True)
    info = ctrl.step(0, 2, 0, True)
    assert info.table_bank == 1 and info.est_bank == 1 and info.out_valid
    ctrl.request_swap(3)
    ctrl.reset()
    info = ctrl.step(1, 2, 0, True)
    assert info.table_bank == 1 and info.est_bank == 0 and not info.out_valid
    assert ctrl.swap_pending


# TIMING
def test_clean_window_spans_two_symbols():
    start = passes.symbol_start_cycle(5)
    ok = passes.symbol_ok(8, [(start - 1, start - 1)])
    assert list(ok) == [True, True, True, False, False, True, True, True]
    ok = passes.symbol_ok(8, [(start, start)])
    assert list(ok) == [True, True, True, True, False, False, True, True]
    assert passes.symbol_start_cycle(1) - passes.symbol_start_cycle(0) == 2304


def test_pass_start_cycle():
    # first pair strobe 2400 cycles after the tick of sample 1151
    assert passes.pass_start_cycle(0) == 2 * 1151 + 2400
    assert passes.pass_start_cycle(3) == 3 * 2304 + 2 * 1151 + 2400


@pytest.mark.parametrize("band,bins", [(0, 768), (1, 816)])
def test_used_bins(band, bins):
    k = np.arange(bins)
    f = passes.used_bin(k, band)
    expected = [1024 - bins // 2 + i if i < bins // 2 else i - bins // 2 + 1 for i in range(bins)]
    assert list(f) == expected
    assert 0 not in f and len(set(f.tolist())) == bins


# RECEIVER LAG RULE
def noise(rng, rms, samples):
    return np.clip(np.round(rng.normal(0, rms, (4, samples, 2))), -2048, 2047).astype(np.int64)


def run(adc, frames, cls=top.Receiver, **settings):
    cfg = top.ReceiverConfig(layers=1, bins=768, frame_len=FRAME_LEN, **settings)
    receiver = cls(cfg)
    return receiver, receiver.run(adc, 0, frames)


def codes(output):
    return output.words[0] & 0xFF


def symbol_span(frame, symbol):
    start = (frame * FRAME_LEN + symbol) * SYMBOL
    return slice(start, start + SYMBOL)


def test_residual_reaches_symbol_n_plus_2():
    rng = np.random.default_rng(1)
    adc = np.zeros((4, FRAME_LEN * SYMBOL, 2), dtype=np.int64)
    adc[:, symbol_span(0, 0)] = noise(rng, 300, SYMBOL)
    adc[:, symbol_span(0, 1)] = noise(rng, 300, SYMBOL)
    # every bin is unallocated, so the residual of symbol 4 is its own strong y
    adc[:, symbol_span(0, 4)] = noise(rng, 1500, SYMBOL)
    _, out = run(adc, 1)
    assert [o.valid for o in out] == [False, False] + [True] * 6
    assert [o.pilot for o in out] == [True, True] + [False] * 6
    assert np.all(out[0].words == 0) and np.all(out[1].words == 0)

    # symbols 2 to 5 use the factor of an empty covariance, symbol 6 the one that holds symbol 4
    for symbol in (3, 4, 5):
        assert np.array_equal(codes(out[symbol]), codes(out[2]))
    # adding e e^H to R can only lower beta, by a rank-one amount
    assert np.mean(codes(out[6]) < codes(out[5])) > 0.8
    assert np.all(codes(out[6]) <= codes(out[5]) + 1)


def test_pilot_passes_leave_covariance():
    rng = np.random.default_rng(2)
    adc = np.zeros((4, 2 * FRAME_LEN * SYMBOL, 2), dtype=np.int64)
    pilots = [noise(rng, 1500, SYMBOL), noise(rng, 1500, SYMBOL)]
    for frame in (0, 1):
        for symbol in (0, 1):
            adc[:, symbol_span(frame, symbol)] = pilots[symbol]
    _, out = run(adc, 2)
    valid = [o for o in out if o.valid]
    assert len(valid) == 2 * FRAME_LEN - 2
    # the strong pilots of frame 1 would change every code after them if they reached R
    for o in valid:
        assert np.array_equal(codes(o), codes(valid[0]))


def test_estimate_bank_switches_at_first_data_pass():
    rng = np.random.default_rng(3)
    first = [noise(rng, 300, SYMBOL), noise(rng, 300, SYMBOL)]
    second = [noise(rng, 300, SYMBOL), noise(rng, 300, SYMBOL)]
    adc = np.zeros((4, 2 * FRAME_LEN * SYMBOL, 2), dtype=np.int64)
    for symbol in (0, 1):
        adc[:, symbol_span(0, symbol)] = first[symbol]
        adc[:, symbol_span(1, symbol)] = second[symbol]
    _, out = run(adc, 2)

    reference = np.zeros((4, FRAME_LEN * SYMBOL, 2), dtype=np.int64)
    for symbol in (0, 1):
        reference[:, symbol_span(0, symbol)] = second[symbol]
    _, alone = run(reference, 1)

    old = codes(out[FRAME_LEN - 1])
    assert np.array_equal(codes(out[FRAME_LEN]), old)
    assert np.array_equal(codes(out[FRAME_LEN + 1]), old)
    assert np.array_equal(codes(out[FRAME_LEN + 2]), codes(alone[2]))
    assert not np.array_equal(codes(out[FRAME_LEN + 2]), old)


class RecordingReceiver(top.Receiver):
    """Receiver that keeps the modulation codes each pass was sliced with."""

    def __init__(self, cfg):
        super().__init__(cfg)
        self.modulations = []

    def combine(self, y, fac, h, modulation):
        self.modulations.append(np.array(modulation))
        return super().combine(y, fac, h, modulation)


def test_table_swap_in_receiver():
    bins = 768
    tables = []
    for terminal, modulation in ((1, 0), (2, 3)):
        bin_map = np.zeros((bins, 2), dtype=np.int64)
        bin_map[:, 0] = terminal
        terminal_mod = np.zeros(256, dtype=np.int64)
        terminal_mod[terminal] = modulation
        tables.append(top.AllocationTable(bin_map, terminal_mod))
    adc = np.zeros((4, 3 * FRAME_LEN * SYMBOL, 2), dtype=np.int64)
    receiver, out = run(adc, 3, cls=RecordingReceiver, tables=tables, table_swaps=[(0, 0), (2, 1)])
    seen = [int(np.unique(m)[0]) for m in receiver.modulations]
    assert all(len(np.unique(m)) == 1 for m in receiver.modulations)
    expected = [0, 0] + [1] * 6 + [1] * 8 + [1, 1] + [4] * 6
    assert seen == expected


def test_pivot_floor_count_per_pass():
    # without loading an all-zero covariance has every pivot below the floor, on every pass
    adc = np.zeros((4, FRAME_LEN * SYMBOL, 2), dtype=np.int64)
    receiver, out = run(adc, 1, loading=0)
    assert [o.below_floor for o in out] == [768] * FRAME_LEN
    assert receiver.pivot_count == 768 * FRAME_LEN
    receiver, out = run(adc, 1)
    assert receiver.pivot_count == 0


def test_link_timeline_after_early_strobe():
    # frames of 8, 2, 8 and 8 symbols: the link starts a frame every two symbols until the strobe
    # of frame 3, so symbols 2 to 7 of frame 2 fail the slot check with the link's numbers
    rng = np.random.default_rng(5)
    adc = noise(rng, 300, 26 * SYMBOL)
    _, out = run(adc, None, frame_lens=(8, 2, 8, 8))
    assert [o.index for o in out] == [(0, s) for s in range(8)] + [(1, 0), (1, 1)] + [
        (2, s) for s in range(8)] + [(3, s) for s in range(8)]
    failing = out[12:18]
    assert [(o.frame, o.symbol) for o in failing] == [(3, 0), (3, 1), (4, 0), (4, 1), (5, 0), (5, 1)]
    assert not any(o.valid or o.pilot or o.words.any() for o in failing)
    assert all(o.valid for o in out[20:]) and [o.frame for o in out[18:]] == [3] * 8


def test_frame_of_one_symbol():
    # no strobe at the natural start of frame 1 and one a whole symbol later: symbol 1.0 is sent
    # as usual and the restart starts frame 2, on the link timeline as well
    rng = np.random.default_rng(7)
    adc = noise(rng, 300, 20 * SYMBOL)
    _, out = run(adc, None, frame_lens=(8, 1, 8), natural_starts=(1,))
    assert [o.index for o in out] == [(0, s) for s in range(8)] + [(1, 0)] + [(2, s) for s in range(8)]
    assert [(o.frame, o.symbol) for o in out] == [o.index for o in out]
    assert all(o.valid for o in out[2:])
    # with a strobe there, the link starts a frame every symbol until the next strobe
    _, strobed = run(adc, None, frame_lens=(8, 1, 8))
    assert all(np.array_equal(a.words, b.words) for a, b in zip(out[:10], strobed[:10]))
    assert not any(o.valid for o in strobed[10:])

    # a restart 192 samples into symbol 1 cuts it, and frame 2 follows the strobe
    cut = [top.Event("strobe_restart", frame=1, symbol=1, samples=192)]
    receiver, out = run(adc, None, cls=SampleReceiver, frame_lens=(8, 1, 8), natural_starts=(1,), events=cut)
    assert [o.index for o in out][8:10] == [(1, 0), (2, 0)]
    assert np.array_equal(receiver.samples[9], adc[:, 9 * SYMBOL + 192:10 * SYMBOL + 192])

    # a natural start must follow a whole frame and cannot be moved, and no swap may name a frame of one symbol
    for settings in ({"frame_lens": (8, 1, 8), "table_swaps": [(1, 0)]},
                     {"frame_lens": (8, 2, 8), "natural_starts": (2,)},
                     {"frame_lens": (8, 8, 8), "natural_starts": (1,),
                      "events": [top.Event("strobe_restart", frame=1, samples=64)]}):
        with pytest.raises(ValueError):
            run(adc, None, **settings)


class SampleReceiver(top.Receiver):
    """Receiver that keeps the ADC samples of every pass."""

    def __init__(self, cfg):
        super().__init__(cfg)
        self.samples = []

    def bins_of(self, adc_symbol, symbol, band):
        self.samples.append(adc_symbol)
        return super().bins_of(adc_symbol, symbol, band)


def test_strobe_taken_late():
    # the strobe of frame 1 two samples late and the next one on time: frame 1 moves by two
    # samples and ends after seven whole symbols, so symbol 1.7 gets no pass and is never sent
    late = [top.Event("strobe_restart", frame=1, samples=2),
            top.Event("strobe_restart", frame=1, symbol=7, samples=1150)]
    assert top.strobe_positions([0, 8, 16, 24], late) == [0, 9218, 18432, 27648]
    assert top.strobe_positions([0, 8, 16], []) == [0, 9216, 18432]
    rng = np.random.default_rng(6)
    adc = noise(rng, 300, 26 * SYMBOL)
    receiver, out = run(adc, 3, cls=SampleReceiver, events=late)
    assert [o.index for o in out] == [(0, s) for s in range(8)] + [(1, s) for s in range(7)] + [
        (2, s) for s in range(8)]
    assert [(o.frame, o.symbol) for o in out] == [o.index for o in out]
    assert all(o.valid for o in out[2:])
    assert np.array_equal(receiver.samples[8], adc[:, 9218:9218 + SYMBOL])
    assert np.array_equal(receiver.samples[15], adc[:, 18432:18432 + SYMBOL])

    # a move by half a symbol or more, a move of frame 0 and two starts of one frame are refused
    for events in ([top.Event("strobe_restart", frame=1, symbol=3)], [top.Event("strobe_restart", frame=0, samples=2)],
                   late + [top.Event("strobe_restart", frame=2, samples=1)]):
        with pytest.raises(ValueError):
            run(adc, 3, events=events)


def test_frame_len_change_needs_strobes_that_follow():
    adc = np.zeros((4, 40 * SYMBOL, 2), dtype=np.int64)
    with pytest.raises(ValueError):
        run(adc, None, frame_lens=(8, 16, 16))
    _, out = run(adc, None, frame_lens=(8, 16, 16), frame_len_writes=[(0, 4, 16)])
    assert [o.symbol for o in out[16:24]] == list(range(8))
    assert [o.index[1] for o in out[16:24]] == list(range(8, 16))
