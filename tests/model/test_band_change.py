import numpy as np
import pytest

from cambric import factor, float_twin, formats, link, passes, scenarios, top

FRAME_LEN = 8
EDGE = np.r_[0:24, 792:816]
COMMON = np.arange(24, 792)


class StateReceiver(top.Receiver):
    """Receiver that keeps the pass record, the slicing codes and a copy of every store after each pass."""

    def __init__(self, cfg):
        super().__init__(cfg)
        self.records = []
        self.modulations = []

    def combine(self, y, fac, h, modulation):
        self.modulations.append(np.array(modulation))
        return super().combine(y, fac, h, modulation)

    def run_pass(self, *args, **kwargs):
        before = (self.cov.copy(), self.fac.copy(), self.est.copy())
        result = super().run_pass(*args, **kwargs)
        self.records.append((result[0], before, (self.cov.copy(), self.fac.copy(), self.est.copy())))
        return result


def table(bins, modulation):
    return scenarios.block_table(bins, [[1, 2, 3, 4]], {1: modulation, 2: modulation, 3: modulation,
                                                        4: modulation})


def scenario_with(first_bins, tables, swaps, band_writes, frames, events=()):
    scenario = scenarios.make("neighbor", first_bins, frame_len=FRAME_LEN, frames=frames, quiet_frames=0)
    scenario.tables = tables
    scenario.table_swaps = swaps
    scenario.band_writes = band_writes
    scenario.events = list(events)
    scenario.sources = scenarios.terminal_sources(np.random.default_rng(5), tables, 1, 28.0)
    scenario.sources.append(scenarios.Source("interferer", 18.0, delay=10, grid=(0, 816)))
    return scenario


def run(scenario, cls=StateReceiver):
    capture = scenarios.generate(scenario)
    receiver = cls(scenario.config(capture))
    out = receiver.run(capture.adc, capture.first_sample, scenario.frames)
    return receiver, out


def record_of(receiver, frame, symbol):
    for info, before, after in receiver.records:
        if (info.frame, info.symbol) == (frame, symbol):
            return info, before, after
    raise KeyError((frame, symbol))


def by_index(out):
    return {o.index: o for o in out}


# CHANGES
@pytest.fixture(scope="module")
def widened():
    scenario = scenario_with(768, [table(768, 1), table(816, 1)], [(0, 0), (2, 1)], [(0, 5, 816)], 4)
    return run(scenario)


def test_common_bins_are_the_same_fft_bins():
    assert np.array_equal(formats.fft_bins(816)[COMMON], formats.fft_bins(768))
    assert np.array_equal(passes.grid_bin(np.arange(768), 0), COMMON)
    assert np.array_equal(passes.grid_bin(np.arange(816), 1), np.arange(816))


def test_768_to_816_bands_and_edge_zero(widened):
    receiver, out = widened
    symbols = by_index(out)
    for (frame, symbol), o in symbols.items():
        assert o.band == (frame >= 2)
        assert o.words.shape == (1, o.bins)
    # the last two passes of frame 1 start after frame 2 took the band and keep their own
    assert record_of(receiver, 1, 6)[0].band == 0 and record_of(receiver, 1, 7)[0].band == 0
    flags = {(info.frame, info.symbol): info.edge_zero for info, _, _ in receiver.records}
    assert [key for key, flag in flags.items() if flag] == [(2, 0), (2, 1)]
    for symbol in (0, 1):
        o = symbols[(2, symbol)]
        assert o.valid and np.all(o.words[0, EDGE] == 0)
        assert np.count_nonzero(o.words[0, COMMON]) == 768
    assert np.count_nonzero(symbols[(2, 2)].words[0, EDGE]) == 48
    # the first table went in at frame 0, so the second swap returns to bank 0
    assert [record_of(receiver, 2, s)[0].table_bank for s in range(4)] == [1, 1, 0, 0]
    assert [record_of(receiver, 2, s)[0].first_grid_pair for s in range(2)] == [0, 0]
    assert record_of(receiver, 1, 7)[0].first_grid_pair == 12


def test_768_to_816_store_contents(widened):
    receiver, _ = widened
    _, before, after = record_of(receiver, 2, 0)
    cov, fac, est = before

    # edge grid bins were never written at 768 bins
    assert not np.any(cov[EDGE]) and not np.any(fac[EDGE]) and not np.any(est[:, :, EDGE])
    assert np.any(cov[COMMON]) and np.any(fac[COMMON])

    # pilot 0 factors every grid bin's own word, the common bins from the words that 768-bin passes left
    expected, _ = factor.factor(cov, receiver.cfg.loading, receiver.cfg.pivot_floor)
    assert np.array_equal(after[1], expected)
    assert np.array_equal(after[0], cov)

    # pilot 1 writes estimates taken at 816 bins into the bank that symbol 2 then reads
    info, _, after = record_of(receiver, 2, 1)
    assert np.all(np.any(after[2][1 - info.est_bank][:, EDGE] != 0, axis=(-1, -2)))
    info, before, after = record_of(receiver, 2, 2)
    assert info.cov_write and not info.edge_zero
    assert np.any(after[0][EDGE] != before[0][EDGE], axis=1).all()


@pytest.fixture(scope="module")
def narrowed():
    scenario = scenario_with(816, [table(816, 1), table(768, 1)], [(0, 0), (2, 1)], [(0, 5, 768)], 4)
    return run(scenario)


def test_816_to_768_keeps_edge_state(narrowed):
    receiver, out = narrowed
    assert [o.band for o in out] == [1] * 16 + [0] * 16
    # only the frozen pilots after power-up, whose last pass and estimate banks count as 768 bins
    assert [(i.frame, i.symbol) for i, _, _ in receiver.records if i.edge_zero] == [(0, 0), (0, 1)]
    assert not out[0].valid and not out[1].valid
    _, _, kept = record_of(receiver, 1, 7)
    assert np.any(kept[0][EDGE]) and np.any(kept[1][EDGE])
    for info, before, after in receiver.records:
        if info.band == 0:
            for store in range(3):
                assert np.array_equal(after[store][..., EDGE, :] if store < 2 else after[store][:, :, EDGE],
                                      kept[store][..., EDGE, :] if store < 2 else kept[store][:, :, EDGE])
    assert all(o.valid for o in out[2:])


def test_768_816_768_816():
    tables = [table(768, 1), table(816, 1), table(768, 2), table(816, 0)]
    scenario = scenario_with(768, tables, [(0, 0), (2, 1), (4, 2), (6, 3)],
                             [(0, 6, 816), (2, 6, 768), (4, 6, 816)], 8)
    receiver, out = run(scenario)
    bands = [o.band for o in out]
    assert bands == [0] * 16 + [1] * 16 + [0] * 16 + [1] * 16
    flags = [(info.frame, info.symbol) for info, _, _ in receiver.records if info.edge_zero]
    assert flags == [(2, 0), (2, 1), (6, 0), (6, 1)]

    # the edge bins hold the words of the last 816-bin pass through the 768-bin frames
    _, _, left = record_of(receiver, 3, 7)
    _, before, _ = record_of(receiver, 6, 0)
    for store in (0, 1):
        assert np.array_equal(before[store][EDGE], left[store][EDGE])
    assert np.array_equal(before[2][:, :, EDGE], left[2][:, :, EDGE])
    assert np.any(left[0][EDGE])

    # zero words exactly in the edge bins of the two pilots after each widening
    symbols = by_index(out)
    for frame in (2, 6):
        for symbol in range(FRAME_LEN):
            words = symbols[(frame, symbol)].words[0]
            assert words.shape == (816,)
            assert np.count_nonzero(words[EDGE]) == (0 if symbol < 2 else 48)
            assert np.count_nonzero(words[COMMON]) == 768
    assert [record_of(receiver, f, 2)[0].table_bank for f in (1, 2, 3, 4, 5, 6)] == [1, 0, 0, 1, 1, 0]


def test_twin_follows_the_grid():
    scenario = scenario_with(768, [table(768, 1), table(816, 1)], [(0, 0), (2, 1)], [(0, 5, 816)], 3)
    capture = scenarios.generate(scenario)
    twin = float_twin.FloatReceiver(scenario.config(capture))
    out = twin.run(capture.adc, capture.first_sample, scenario.frames)
    assert [o.band for o in out] == [0] * 16 + [1] * 8
    assert twin.cov.shape == (816, 4, 4)
    for symbol in (0, 1):
        assert np.all(out[16 + symbol].symbols[0, EDGE] == 0) and np.all(out[16 + symbol].sinr[0, EDGE] == 0)
    assert np.all(out[18].sinr[0] > 0)


# SPECIAL CASES
def test_band_write_with_no_swap_pending():
    scenario = scenario_with(768, [table(768, 2)], [(0, 0)], [(0, 3, 816)], 2)
    receiver, out = run(scenario)
    assert [o.band for o in out] == [0] * 8 + [1] * 8
    # the bin map of the old band is read by pass index k, and rows 768 to 815 were never written
    codes = receiver.modulations[FRAME_LEN + 2][0]
    assert np.array_equal(codes[:768], table(768, 2).modulation(1)[0])
    assert not np.any(codes[768:])
    assert all(info.table_bank == 1 for info, _, _ in receiver.records[2:])
    assert [(i.frame, i.symbol) for i, _, _ in receiver.records if i.edge_zero] == [(1, 0), (1, 1)]


def test_band_write_after_the_named_frame_started():
    # BAND reaching the datapath in symbol 0 of frame 2, or in the cycle of its frame start,
    # misses that frame start: the table swaps at 768 bins and the band follows a frame later
    tables = [table(768, 1), table(816, 3)]
    scenario = scenario_with(768, tables, [(0, 0), (2, 1)], [(2, 0, 816)], 4)
    receiver, out = run(scenario)
    assert [o.band for o in out] == [0] * 24 + [1] * 8
    assert [record_of(receiver, 2, s)[0].table_bank for s in range(4)] == [1, 1, 0, 0]
    index = [n for n, (info, _, _) in enumerate(receiver.records) if (info.frame, info.symbol) == (2, 2)][0]
    assert np.array_equal(receiver.modulations[index][0], tables[1].modulation(1)[0, :768])
    assert [(i.frame, i.symbol) for i, _, _ in receiver.records if i.edge_zero] == [(3, 0), (3, 1)]


def test_frame_start_rule_of_the_controller():
    ctrl = passes.PassController()
    ctrl.request_swap(3)
    assert ctrl.frame_start(2, 1) == 0
    assert not ctrl.due
    assert ctrl.frame_start(3, 1) == 1 and ctrl.due
    # the last two passes of frame 2 ended before that frame start
    assert ctrl.step(2, 6, 0, True, after_start=False).table_bank == 0
    assert ctrl.step(2, 7, 0, True, after_start=False).table_bank == 0
    assert ctrl.step(3, 0, 1, True).table_bank == 0
    assert ctrl.step(3, 1, 1, True).table_bank == 0
    assert ctrl.step(3, 2, 1, True).table_bank == 1
    assert not ctrl.swap_pending and not ctrl.due

    # a TABLE_SWAP write in the cycle of a frame start counts from the next one
    ctrl.frame_start(4, 0)
    ctrl.request_swap(6)
    assert ctrl.band == 0
    assert ctrl.frame_start(5, 1) == 0
    assert ctrl.frame_start(6, 1) == 1


def test_reset_keeps_band_and_due_request():
    ctrl = passes.PassController()
    ctrl.request_swap(3)
    ctrl.frame_start(3, 1)
    ctrl.step(3, 0, 1, True)
    ctrl.reset()
    assert ctrl.band == 1 and ctrl.due and ctrl.swap_frame == 3 and ctrl.last_band == 1
    # frames count from 0 again; the due request is taken by the first data pass
    assert ctrl.frame_start(0, 1) == 1
    ctrl.step(0, 0, 1, True)
    ctrl.step(0, 1, 1, True)
    assert ctrl.step(0, 2, 1, True).table_bank == 1


def test_datapath_reset_in_the_changeover_frame():
    tables = [table(768, 1), table(816, 1)]
    reset = top.Event("dp_reset", frame=2, symbol=0, pair=100)
    scenario = scenario_with(768, tables, [(0, 0), (2, 1)], [(0, 5, 816)], 5, events=[reset])
    receiver, out = run(scenario)
    symbols = by_index(out)
    # frame 2 took the band before the reset, frame 3 is frame 0 of the new count
    assert [symbols[(2, s)].band for s in range(FRAME_LEN)] == [1] * FRAME_LEN
    assert all(symbols[(frame, s)].band == 1 for frame in (3, 4) for s in range(FRAME_LEN))
    assert record_of(receiver, 0, 2)[0].table_bank == 1
    infos = [info for info, _, _ in receiver.records]
    after = infos[infos.index(record_of(receiver, 2, 0)[0]) + 1:]
    assert [(i.frame, i.symbol) for i in after[:3]] == [(0, 0), (0, 1), (0, 2)]
    assert [i.table_bank for i in after[:4]] == [1, 1, 0, 0]
    assert not after[2].edge_zero and after[2].out_valid
    assert not receiver.passes.swap_pending
    assert symbols[(3, 2)].valid and np.count_nonzero(symbols[(3, 2)].words[0, EDGE]) == 48
    assert not any(symbols[(2, s)].valid for s in range(1, FRAME_LEN))


# LINK
@pytest.mark.parametrize("order", [(768, 816), (816, 768)])
def test_link_clamp_at_latency_3600(order):
    latency = 3600
    bins = [order[0]] * FRAME_LEN + [order[1]] * FRAME_LEN
    ends = [1728 * (s + 1) for s in range(len(bins))]
    releases = link.release_schedule(ends, [latency] * len(bins), bins)
    clamp = {768: 3600, 816: 3525}
    assert releases == [end + clamp[n] for end, n in zip(ends, bins)]
    gaps = [releases[s + 1] - (releases[s] + 2 * bins[s]) for s in range(len(bins) - 1)]
    change = FRAME_LEN - 1
    assert gaps[change] == (192 - (latency - 3525) if order == (768, 816) else 96 + (latency - 3525))
    assert set(gaps[:change]) == {1728 - 2 * order[0]} and set(gaps[change + 1:]) == {1728 - 2 * order[1]}
    assert all(r - e + 2 * n <= link.LAST_WORD_END for r, e, n in zip(releases, ends, bins))


def test_link_clamp_from_model_outputs(widened):
    _, out = widened
    bins = [o.bins for o in out]
    ends = [1728 * (s + 1) for s in range(len(out))]
    releases = link.release_schedule(ends, [3600] * len(out), bins)
    assert None not in releases
    assert [r - e for r, e in zip(releases, ends)] == [3600] * 16 + [3525] * 16


def test_expected_lines_follow_the_band(widened):
    from cambric import stimulus
    _, out = widened
    lengths = [len(line.split()) - 4 for line in stimulus.expected_lines(out, 1)]
    assert lengths == [768] * 16 + [816] * 16


# SCENARIO
def test_band_change_scenario_short():
    from cambric import band_scenario
    scenario, sinr, spans, fixed = band_scenario.run(frame_len=8, before=3, after=2)
    for frame in range(scenario.settle_frames, scenario.frames):
        for name, value in sinr["fixed"][frame].items():
            assert abs(sinr["twin"][frame][name] - value) <= band_scenario.BAR_DB
    # an edge bin after the change computes exactly as after a fresh start at 816 bins
    for frame in (3, 4):
        assert sinr["fresh"][frame]["edge"] == sinr["fixed"][frame]["edge"]
        assert sinr["fixed"][frame]["common"] > sinr["fresh"][frame]["common"]


def test_table_swap_write_ignored_while_due():
    ctrl = passes.PassController()
    assert ctrl.request_swap(3)
    assert ctrl.frame_start(3, 1) == 1 and ctrl.due
    # a rewrite naming a later frame must not drop the due request
    assert not ctrl.request_swap(9)
    assert ctrl.swap_frame == 3 and ctrl.due
    ctrl.step(3, 0, 1, True)
    ctrl.step(3, 1, 1, True)
    assert ctrl.step(3, 2, 1, True).table_bank == 1
    # once taken, a write sets a new request again
    assert ctrl.request_swap(9) and ctrl.swap_frame == 9 and not ctrl.due
