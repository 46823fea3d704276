#!/usr/bin/env python3
"""Write the domain-reset and diagnostic cases of the top-level testbench into tests/cases/."""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "model"))

from make_cases import (ADC_STEADY, BANDS, LANE_DEFAULT, RESET_GAP_US, case, link_reset_check, scenario_of,  # noqa: E402
                        stimulus)

CASES = ROOT / "tests" / "cases"

SYMBOL_US = 18.75
CAPTURE_DELAY_US = 0.326            # datapath timeline behind the strobe edge, two reference periods included
PASS_END_US = 35.16                 # last pair strobe of a pass after its symbol's end (4,320 cycles)
NEXT_PASS_US = SYMBOL_US + 19.53    # first pair strobe of the next pass
WRITE_US = 1.5                      # from the start of a QSPI write to its access
READ_US = 0.7                       # from the start of a QSPI read to its access

# Between the last factor output of one pass (about 220 cycles after its last pair) and the first
# of the next, so that PIVOT_COUNT sees whole passes
COUNT_GAP_US = 38.5


def symbol_end(symbol):
    """Time of a symbol's end on the datapath timeline, from its frame's strobe edge."""
    return (symbol + 1) * SYMBOL_US + CAPTURE_DELAY_US


def lost_all(frame, end_frame):
    return [{"kind": "antenna_lost", "frame": frame, "symbol": 0, "antenna": a, "end_frame": end_frame}
            for a in range(4)]


# DOMAIN RESETS
# Pairs of the cut pass that reached the output slots, chunks in the covariance store and pairs in
# the factor store at the reset edge of reset_dp_pass, as the testbench reported them for this design
PASS_CUT = {(768, 1): {"output": 169, "cov": 672, "factor": 138},
            (816, 2): {"output": 162, "cov": 644, "factor": 131}}


def reset_cases(bins, layers):
    cases = []
    tag = "%d_%dl" % (bins, layers)
    short = {"same_as": "short_" + tag, "layers": layers}

    # Datapath reset in the middle of the pass of symbol 4 of frame 1. The pairs that reached each
    # store are asserted by the testbench at the reset edge, and the model cuts its pass at the
    # same pairs, so the outputs after the recovery check the retained covariance and factor words.
    # The write is aimed at pair 190 of the pass. The pairs that the testbench reported at the
    # reset edge of this design are kept in PASS_CUT, and the assertion fails if the design moves them.
    reset_at = symbol_end(4) + 19.53 + 5 * 190 / 122.88 - WRITE_US
    cut = PASS_CUT[(bins, layers)]
    events = [{"kind": "dp_reset", "frame": 1, "symbol": 4, "pair": cut["output"], "cov_chunks": cut["cov"],
               "factor_pairs": cut["factor"]}] + lost_all(2, 4)
    cases.append(case(
        "reset_dp_pass_" + tag, dict(stimulus(scenario_of(layers), bins, layers, events), frames=6), 1,
        check={"recovery": [1, 2, 3, 4], "frame_count_restarts": True},
        events=[{"at": [1, 0, reset_at - 12.0], "do": "mark odd accesses to the datapath\nmake_odd 1 100f"},
                {"at": [1, 0, reset_at], "do": "mark dp reset in a pass\nexpect_pairs %d %d %d\nwrite 4 10\n"
                                                "read_error 1000\nwrite 4 0\nread 1000 ff 8\nread 2000 fff 960\n"
                                                "write 1010 0\nread 1010 ffff 0\nread 6 0 0"
                                                % (cut["output"], cut["cov"], cut["factor"])}]))

    # Link reset alone after an odd number of link accesses, as link_reset_768_1l otherwise
    cases.append(case(
        "reset_link_odd_" + tag, short, 0,
        events=[{"at": [1, 2, 0.0], "do": "mark odd accesses to the link\nmake_odd 2 2005"},
                {"at": [1, 3, 5.0], "do": "mark link reset\nwrite 4 20\nread_error 2000\nwrite 4 0\n"
                                        "read 2001 ffff %x\nwrite 2002 0\nread 2002 ffffffff 0\nread 1000 ff 8"
                                        % LANE_DEFAULT[layers]}],
        check=link_reset_check(bins)))

    # SDRAM reset alone after an odd number of SDRAM accesses: nothing else may notice, and the
    # settings are kept
    cases.append(case(
        "reset_sdram_odd_" + tag, short, 1,
        events=[{"at": [1, 2, 0.0], "do": "mark odd accesses to the SDRAM domain\nwrite 3002 155\n"
                                        "make_odd 3 3002"},
                {"at": [1, 3, 5.0], "do": "mark sdram reset\nwrite 4 40\nread_error 3000\nwrite 4 0\n"
                                        "read 3000 3fff0000 20000000\nread 3002 7fffff 0\nwrite 3002 2aa\n"
                                        "read 3002 7fffff 2aa\nread 1000 ff 8"}]))

    # Control reset after an odd number of accesses on every crossing, in the gap between two
    # passes as in ctrl_reset_768_1l. The first QSPI read starts in the first control cycle after
    # the reset ends.
    events = [{"kind": "dp_reset", "frame": 1, "symbol": 4, "pair": 0}] + lost_all(2, 4)
    cases.append(case(
        "reset_ctrl_odd_" + tag, dict(stimulus(scenario_of(layers), bins, layers, events), frames=6), 0,
        events=[{"at": [1, 0, 60.0], "do": "mark odd accesses on every crossing\nmake_odd 1 100f\nmake_odd 2 2005\n"
                                         "make_odd 3 3001"},
                {"at": [1, 0, symbol_end(3) + RESET_GAP_US[(bins, layers)]],
                 "do": "osc_stop 2000\nlenient 1\nread_at_release 0 43495243\n"
                       "lenient 0\nread 6 0 0\nread 2000 fff 960\nread 1000 ff 8\n"
                       "read 3000 3fff0000 20000000"}],
        check={"recovery": [1, 2, 3, 4], "frame_count_restarts": True,
               "may_be_invalid": [[1, s] for s in range(3, 8)],
               "may_be_missing": [[1, s] for s in range(3, 8)]}))
    return cases


# FIRST ACCESS AFTER A DOMAIN RESET
# Each domain is held in reset twice from DOMAIN_RESET in mid-traffic. The first time a read of a
# known value, the second time a write that is read back afterwards, reaches control in the first
# control cycle after the reset ends. The host cannot clear the bit and reach control again within
# one transaction, so the testbench keeps the reset request asserted past the clearing write
# (hold_reset) and lets it go for first_read and first_write. FAULT[8] and ERROR_COUNT, set by the
# read during the reset, are cleared before and must stay clear.
BIN_MAP_SPARE = 0x1400 + 1000           # a bin map entry that no pass uses
CLEAR_ERRORS = ["write 3 100", "write 5 0"]
NO_ERRORS = ["read 3 100 0", "read 5 ffffffff 0"]


def held_reset(bit, during=None):
    lines = ["write 4 %x" % (1 << bit)] + (["read_error %x" % during] if during else [])
    return lines + ["hold_reset %d" % bit, "write 4 0"]


def first_access_cases(bins, layers):
    cases = []
    tag = "%d_%dl" % (bins, layers)
    short = {"same_as": "short_" + tag, "layers": layers}
    gap = RESET_GAP_US[(bins, layers)]

    # Datapath between the passes of symbols 3 and 4 of frame 1, both holds ending before the
    # strobe of frame 2, as dp_reset_768_1l
    dp_events = [{"kind": "dp_reset", "frame": 1, "symbol": 4, "pair": 0}] + lost_all(2, 4)
    commands = (["mark datapath reset, first access"] + held_reset(4, 0x1000) + CLEAR_ERRORS
                + ["first_read 4 1000 ff 8"] + held_reset(4)
                + ["first_write 4 %x 3c" % BIN_MAP_SPARE, "read %x ffff 3c" % BIN_MAP_SPARE] + NO_ERRORS
                + ["read 2000 fff 960", "read 6 0 0"])
    cases.append(case(
        "first_access_dp_" + tag, dict(stimulus(scenario_of(layers), bins, layers, dp_events), frames=6), 0,
        check={"recovery": [1, 2, 3, 4], "frame_count_restarts": True},
        events=[{"at": [1, 0, 75.25 + gap - WRITE_US], "do": "\n".join(commands)}]))

    # Link in symbol 3 of frame 1, as link_reset_768_1l. LANE_CONSTANT drives no lane.
    commands = (["mark link reset, first access"] + held_reset(5, 0x2000) + CLEAR_ERRORS
                + ["first_read 5 2000 fff 960"] + held_reset(5)
                + ["first_write 5 2002 13579bdf", "read 2002 ffffffff 13579bdf"] + NO_ERRORS
                + ["read 2001 ffff %x" % LANE_DEFAULT[layers], "read 1000 ff 8"])
    cases.append(case("first_access_link_" + tag, short, 1, check=link_reset_check(bins),
                      events=[{"at": [1, 3, 5.0], "do": "\n".join(commands)}]))

    # SDRAM domain: SNAP_CTRL keeps its power-up value, SNAP_ADDR is cleared by the reset
    commands = (["mark sdram reset, first access"] + held_reset(6, 0x3000) + CLEAR_ERRORS
                + ["first_read 6 3000 3fff0000 20000000"] + held_reset(6)
                + ["first_write 6 3002 2aa", "read 3002 7fffff 2aa", "read 3001 80 0"] + NO_ERRORS
                + ["read 1000 ff 8"])
    cases.append(case("first_access_sdram_" + tag, short, 0,
                      events=[{"at": [1, 3, 5.0], "do": "\n".join(commands)}]))

    # Capture domains have no register port of their own. Their state is read through HIST_STATUS
    # of the antenna that HIST_CTRL selects, over the datapath crossing, which stays ready: the
    # reset has cleared the alignment and pattern-error counts and dropped the antenna. The write
    # selects the antenna again with another POST, and the power-up HIST_CTRL is restored last.
    for a in range(4):
        lost = [{"kind": "antenna_lost", "frame": 0, "symbol": 5, "antenna": a, "end_frame": 5}]
        select = 0x02000008 | (a << 4)
        commands = (["mark capture %d reset, first access" % a, "write 100c %x" % select] + held_reset(a)
                    + ["first_read %d 100e ffff0008 0" % a] + held_reset(a)
                    + ["first_write %d 100c %x" % (a, select ^ 0x03000000), "read 100c 3ff003c %x" % (select ^ 0x03000000),
                       "read 100e ffff0008 0", "write 100c 2000008"])
        cases.append(case("first_access_cap%d_%s" % (a, tag),
                          dict(stimulus(scenario_of(layers), bins, layers, lost), frames=7), a % 2,
                          check={"recovery": 0},
                          events=[{"at": [0, 5, 0.5], "do": "\n".join(commands)}]))

    # Control reset twice in the gap after the pass of symbol 2 of frame 1, each oscillator stop
    # followed by about 22 us without the control clock, so that both end before the strobe of
    # frame 2. SCRATCH is kept through a control reset, and the reset clears FAULT and ERROR_COUNT.
    ctrl_events = [{"kind": "dp_reset", "frame": 1, "symbol": 3, "pair": 0}] + lost_all(2, 4)
    commands = ["write 6 5aa5c33c", "osc_stop 2000", "first_read ctrl 6 ffffffff 5aa5c33c",
                "osc_stop 2000", "first_write ctrl 6 a55a3cc3", "read 6 ffffffff a55a3cc3",
                "read 3 71f 0", "read 5 ffffffff 0", "read 2000 fff 960", "read 1000 ff 8"]
    cases.append(case(
        "first_access_ctrl_" + tag, dict(stimulus(scenario_of(layers), bins, layers, ctrl_events), frames=6), 1,
        check={"recovery": [1, 2, 3, 4], "frame_count_restarts": True,
               "may_be_invalid": [[1, s] for s in range(2, 8)],
               "may_be_missing": [[1, s] for s in range(2, 8)]},
        events=[{"at": [1, 0, symbol_end(2) + gap - WRITE_US], "do": "\n".join(commands)}]))
    return cases


# HISTORY BUFFERS
HIST_LOSS = 0x8
HIST_LEVEL = 0x4


def hist_ctrl(post, level=False):
    return (post << 16) | HIST_LOSS | (HIST_LEVEL if level else 0)


def hist_cases(bins, layers):
    cases = []
    tag = "%d_%dl" % (bins, layers)

    # Host trigger, then a datapath reset: the frozen capture must read back unchanged after the
    # timeline has run again, and an arm must clear it. Strobes go on until the readback ends,
    # because the link timeline does not wrap at FRAME_LEN without them.
    ctrl = hist_ctrl(512)
    check = "\n".join("hist_check %d 1 %d" % (a, 1024 if a == 0 else 64) for a in range(4))
    cases.append(case(
        "diag_hist_host_" + tag, dict(stimulus(scenario_of(layers), bins, layers), frames=4), 0, tail_frames=20,
        events=[{"at": [0, 0, 0.0], "do": "hist_arm %x" % ctrl},
                {"at": [0, 3, 0.0], "do": "hist_trigger\nhist_wait 100.0\n" +
                 "\n".join("hist_check %d 1 64" % a for a in range(4))},
                {"at": [4, 5, 0.0], "do": "mark dp reset with a frozen capture\nwrite 4 10\nwrite 4 0\n"
                                        "poll 100f 1 1 400.0\nwait_us 40.0\n" + check + "\n"
                                        "hist_arm %x\nwrite 100c %x\nread 100e 77 0" % (ctrl, ctrl)}],
        check={"frame_count_restarts": True}))

    # Threshold trigger on each ADC: a full-scale sample in the cyclic prefix of symbol 5, where no
    # output depends on it, with a different POST for each. The pilots of the one-layer stimulus
    # reach full scale at position 139, so the buffers are armed after the second pilot, and the
    # upgrade cases keep the same times.
    for a, post in enumerate((0, 100, 512, 1023)):
        ctrl = hist_ctrl(post, level=True)
        others = "\n".join("hist_check %d 4 32" % b for b in range(4) if b != a)
        cases.append(case(
            "diag_hist_level_a%d_%s" % (a, tag), {"same_as": "short_" + tag, "layers": layers}, a % 2,
            tail_frames=24,
            events=[{"at": [0, 2, 0.0], "do": "write 100d 7ff\nhist_arm %x\nhist_spike %d 0 5 40" % (ctrl, a)},
                    {"at": [0, 7, 0.0], "do": "hist_wait 100.0\nhist_check %d 2 1024\n%s" % (a, others)}]))
    return cases


# LANE SOURCES
LANE_CONSTANT = 0x5A3C96E1
LANE_SEED = 0x2D1B4F63
LANE_CYCLES = 600


def lane_source(rotation):
    """Lane i gets source (i + rotation) mod 4, so four rotations give every lane every source."""
    return sum(((lane + rotation) % 4) << (2 * lane) for lane in range(8))


def lane_cases():
    # The link log stays on through every window, so the link checker compares the data lanes with
    # the model's words and the other lanes with their constant, sequence or zeros, cycle by cycle.
    cases = []
    for bins, layers in BANDS:
        window = ["write 2002 %x" % LANE_CONSTANT]
        for rotation in range(4):
            source = lane_source(rotation)
            window += ["write 2001 %x" % source, "wait_us 1.0",
                       "lanes %x %x 1 %d" % (source, LANE_CONSTANT, LANE_CYCLES)]
        window += ["write 2001 %x" % LANE_DEFAULT[layers]]

        # a written seed is taken at the next frame start, after the last expected symbol
        seeded = ["write 2003 %x" % LANE_SEED, "write 2001 aaaa"]
        cases.append(case(
            "diag_lanes_%d_%dl" % (bins, layers), {"same_as": "short_%d_%dl" % (bins, layers), "layers": layers},
            layers - 1, tail_frames=2,
            events=[{"at": [1, 2, 0.0], "do": "mark lane sources\n" + "\n".join(window)},
                    {"at": [3, 3, 0.0], "do": "\n".join(seeded)},
                    {"at": [4, 0, 1.0], "do": "lanes aaaa 0 %x 2000" % LANE_SEED}],
            check={"lane_sources": True}))
    return cases


# STATUS AND COUNTERS
def pivot_counts():
    """Bins factored with the floor per pass, from the model, for the strong-interferer stimulus."""
    from cambric import scenarios, top
    scenario = scenarios.make("strong", 768, frame_len=8, frames=3, quiet_frames=0)
    capture = scenarios.generate(scenario, first_sample=-4 * 1152, post_samples=4 * 1152)
    outputs = top.Receiver(scenario.config(capture)).run(capture.adc, capture.first_sample, scenario.frames)
    return {output.index: output.below_floor for output in outputs}


def count_window(counts, first, last):
    """Clear before the pass of symbol `first` and read after the pass of `last`, (frame, symbol)."""
    clear_at = [first[0], 0, symbol_end(first[1] - 1) + COUNT_GAP_US - WRITE_US]
    read_at = [last[0], 0, symbol_end(last[1]) + COUNT_GAP_US - READ_US]
    keys = [key for key in sorted(counts) if first <= key <= last]
    return clear_at, read_at, sum(counts[key] for key in keys)


def status_cases():
    cases = []
    counts = pivot_counts()
    windows = [((0, 3), (0, 6)), ((1, 2), (2, 1))]
    events = []
    for first, last in windows:
        clear_at, read_at, total = count_window(counts, first, last)
        events.append({"at": clear_at, "do": "write 1009 0"})
        events.append({"at": read_at, "do": "read 1009 ffffffff %x" % total})
    cases.append(case("diag_pivot_768_1l", stimulus("strong", 768, 1), 1, events=events))

    # A rise of 400 and a drop of 300 link cycles, more than the skip margin of 190 at 768 bins:
    # the last symbol of frame 0 straddles the rise and goes out invalid, and the last symbol of
    # frame 1, released at the lower latency while symbol 6 is still being sent, is skipped.
    # INVALID_COUNT counts the two, and LINK_STATUS shows the skip.
    cases.append(case(
        "diag_counts_768_1l", {"same_as": "short_768_1l", "layers": 1}, 0, latency=2600,
        events=[{"at": [0, 2, 0.0], "do": "write 2004 0\nwrite 2005 e\nwrite 3 71f\nwrite 5 0"},
                {"at": [0, 3, 0.0], "do": "write 2000 %x" % 3000},
                {"at": [1, 3, 0.0], "do": "write 2000 %x" % 2700},
                {"at": [2, 7, 0.0], "do": "read 2004 ffffffff 2\nread 2005 6 2\nread 1010 ffff 0\n"
                                        "read 3 71f 0\nread 5 ffffffff 0"}],
        check={"may_be_missing": [[1, 7]]}))

    # Host errors: a write cut short, an unknown command and a read above domain 3 each count once
    # in ERROR_COUNT and set their FAULT bit, and neither the cut write nor the unknown command
    # reaches SCRATCH. FAULT bits clear one at a time.
    cases.append(case(
        "diag_qspi_768_1l", {"same_as": "short_768_1l", "layers": 1}, 1,
        events=[{"at": [0, 2, 0.0], "do": "write 3 71f\nwrite 5 0\nwrite 6 c0ffee\nqspi_cut 9\nread 3 71f 200\n"
                                        "read 5 ffffffff 1\nread 6 ffffffff c0ffee\nqspi_unknown 5a\n"
                                        "read 3 71f 200\nread 5 ffffffff 2\nread 6 ffffffff c0ffee\n"
                                        "read_error 4000\nread 3 71f 700\nread 5 ffffffff 3\n"
                                        "write 3 200\nread 3 71f 500\nwrite 5 1\nread 5 ffffffff 0\n"
                                        "write 3 71f\nread 3 71f 0\nread 1000 ff 8\nread 2000 fff 960"}]))

    # ADC 2 clock stopped for 5 us, longer than the monitor's 1.28 us: its clock-loss flag, the history buffers' loss trigger with the
    # cause on every antenna, and the flags after the clock is back
    lost = [{"kind": "antenna_lost", "frame": 0, "symbol": 5, "antenna": 2, "end_frame": 5}]
    causes = "\n".join("write 100c %x\nread 100e 77 %x" % (hist_ctrl(512) | (a << 4), 0x37 if a == 2 else 0x47)
                       for a in range(4))
    for bins, layers in BANDS:
        cases.append(case(
            "diag_loss_%d_%dl" % (bins, layers), dict(stimulus(scenario_of(layers), bins, layers, lost), frames=7), 1,
            check={"recovery": 0},
            events=[{"at": [0, 0, 0.0], "do": "write 3 71f\nhist_arm %x" % hist_ctrl(512)},
                    {"at": [0, 5, 2.0], "do": "dropout 2 5000 0"},
                    {"at": [0, 6, 0.0], "do": "read 3 71f 4\nread 2 1f 0\n" + causes + "\nwrite 3 4\nread 3 71f 0"}]))
    return cases


# SNAPSHOTS
def snapshot_cases():
    # Strobes go on through the readback, as in the history cases
    # Layer 1 from the pass after the arm, host trigger, four pages after it, so two whole passes
    layer = case(
        "diag_snap_layer_768_1l", {"same_as": "short_768_1l", "layers": 1}, 1, tail_frames=32,
        events=[{"at": [0, 4, 0.0], "do": "write 3000 40001"},
                {"at": [0, 4, 5.0], "do": "write 3000 40002"},
                {"at": [0, 7, 0.0], "do": "snap_wait 200.0\nsnap_read 2048\nsnap_layer 768 0"}])
    # Raw antenna 1 from a symbol start, host trigger, two pages after it, across a symbol start
    raw = case(
        "diag_snap_raw_768_1l", {"same_as": "short_768_1l", "layers": 1}, 0, tail_frames=20,
        events=[{"at": [0, 2, 0.0], "do": "write 3000 20061"},
                {"at": [0, 2, 5.0], "do": "write 3000 20062"},
                {"at": [0, 5, 0.0], "do": "snap_wait 200.0\nsnap_read 1536\nsnap_raw 1"}])
    # Readback during a capture reads zero and sets the read error, STOP aborts the capture, a
    # write clears the error and an unlisted address reads zero
    stop = case(
        "diag_snap_stop_768_1l", {"same_as": "short_768_1l", "layers": 1}, 1,
        events=[{"at": [0, 3, 0.0], "do": "write 3000 20001\nread 3001 1 1"},
                {"at": [0, 5, 0.0], "do": "write 3002 10\nread 3003 ffffffff 0\nread 3002 7fffff 10\n"
                                        "read 3001 41 41\nwrite 3000 20004\npoll 3001 13 12 50.0\nwrite 3001 0\n"
                                        "read 3001 40 0\nread 3006 ffffffff 0\nread 1000 ff 8"}])
    return [layer, raw, stop]


# UPGRADE TWINS
# The counter, QSPI-fault, pivot-count and snapshot cases again at 816 bins in the two-layer image.
# The two-layer scenario keeps every pivot above the power-up floor, so the pivot case raises it to
# 0x4000, which puts up to 584 bins of a pass under it. The factor outputs of a pass end about
# 38.6 us after its symbol's end, 1.3 us later than at 768 bins, and those of the next pass start 40.8 us
# after it, so the count windows are aimed at 39.6 us. The layer snapshot takes layer 2, which
# only the upgrade has.
UPGRADE_PIVOT_FLOOR = 0x4000
UPGRADE_COUNT_GAP_US = 39.6


def upgrade_pivot_counts():
    from cambric import scenarios, top
    scenario = scenarios.make("two_layer", 816, frame_len=8, frames=3, quiet_frames=0)
    scenario.settings["pivot_floor"] = UPGRADE_PIVOT_FLOOR
    capture = scenarios.generate(scenario, first_sample=-4 * 1152, post_samples=4 * 1152)
    outputs = top.Receiver(scenario.config(capture)).run(capture.adc, capture.first_sample, scenario.frames)
    return {output.index: output.below_floor for output in outputs}


def upgrade_twin_cases():
    cases = []
    short = {"same_as": "short_816_2l", "layers": 2}

    counts = upgrade_pivot_counts()
    events = []
    for first, last in [((0, 3), (0, 6)), ((1, 2), (2, 1))]:
        clear_at = [first[0], 0, symbol_end(first[1] - 1) + UPGRADE_COUNT_GAP_US - WRITE_US]
        read_at = [last[0], 0, symbol_end(last[1]) + UPGRADE_COUNT_GAP_US - READ_US]
        total = sum(counts[key] for key in counts if first <= key <= last)
        events.append({"at": clear_at, "do": "write 1009 0"})
        events.append({"at": read_at, "do": "read 1009 ffffffff %x" % total})
    setup = dict(stimulus("two_layer", 816, 2), settings={"pivot_floor": UPGRADE_PIVOT_FLOOR})
    cases.append(case("diag_pivot_816_2l", setup, 0, events=events))

    # 816 bins leave 96 link cycles between symbols, so the drop of 300 skips symbol 1.7 here too
    cases.append(case(
        "diag_counts_816_2l", short, 1, latency=2600,
        events=[{"at": [0, 2, 0.0], "do": "write 2004 0\nwrite 2005 e\nwrite 3 71f\nwrite 5 0"},
                {"at": [0, 3, 0.0], "do": "write 2000 %x" % 3000},
                {"at": [1, 3, 0.0], "do": "write 2000 %x" % 2700},
                {"at": [2, 7, 0.0], "do": "read 2004 ffffffff 2\nread 2005 6 2\nread 1010 ffff 0\n"
                                        "read 3 71f 0\nread 5 ffffffff 0"}],
        check={"may_be_missing": [[1, 7]]}))

    cases.append(case(
        "diag_qspi_816_2l", short, 0,
        events=[{"at": [0, 2, 0.0], "do": "write 3 71f\nwrite 5 0\nwrite 6 c0ffee\nqspi_cut 9\nread 3 71f 200\n"
                                        "read 5 ffffffff 1\nread 6 ffffffff c0ffee\nqspi_unknown 5a\n"
                                        "read 3 71f 200\nread 5 ffffffff 2\nread 6 ffffffff c0ffee\n"
                                        "read_error 4000\nread 3 71f 700\nread 5 ffffffff 3\n"
                                        "write 3 200\nread 3 71f 500\nwrite 5 1\nread 5 ffffffff 0\n"
                                        "write 3 71f\nread 3 71f 0\nread 1000 ff 8\nread 2000 fff 960"}]))

    cases.append(case(
        "diag_snap_layer_816_2l", short, 0, tail_frames=32,
        events=[{"at": [0, 4, 0.0], "do": "write 3000 40011"},
                {"at": [0, 4, 5.0], "do": "write 3000 40012"},
                {"at": [0, 7, 0.0], "do": "snap_wait 200.0\nsnap_read 2048\nsnap_layer 816 1"}]))
    cases.append(case(
        "diag_snap_raw_816_2l", short, 1, tail_frames=20,
        events=[{"at": [0, 2, 0.0], "do": "write 3000 20061"},
                {"at": [0, 2, 5.0], "do": "write 3000 20062"},
                {"at": [0, 5, 0.0], "do": "snap_wait 200.0\nsnap_read 1536\nsnap_raw 1"}]))
    cases.append(case(
        "diag_snap_stop_816_2l", short, 0,
        events=[{"at": [0, 3, 0.0], "do": "write 3000 20001\nread 3001 1 1"},
                {"at": [0, 5, 0.0], "do": "write 3002 10\nread 3003 ffffffff 0\nread 3002 7fffff 10\n"
                                        "read 3001 41 41\nwrite 3000 20004\npoll 3001 13 12 50.0\nwrite 3001 0\n"
                                        "read 3001 40 0\nread 3006 ffffffff 0\nread 1000 ff 8"}]))
    return cases


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    resets = [spec for bins, layers in BANDS for spec in reset_cases(bins, layers) + hist_cases(bins, layers)]
    first = [spec for bins, layers in BANDS for spec in first_access_cases(bins, layers)]
    for spec in resets + first + lane_cases() + status_cases() + snapshot_cases() + upgrade_twin_cases():
        path = CASES / (spec["name"] + ".json")
        path.write_text(json.dumps(spec, indent=1) + "\n")
        print(path.relative_to(ROOT))


if __name__ == "__main__":
    main()
