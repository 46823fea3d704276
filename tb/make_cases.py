#!/usr/bin/env python3
"""Write the top-level testbench case descriptions into tests/cases/."""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from cambric import link  # noqa: E402
from cambric import passes  # noqa: E402
from cambric import scenarios  # noqa: E402
from cambric import top  # noqa: E402

CASES = ROOT / "tests" / "cases"

MAX_LATENCY = link.LATENCY_MAX
LANE_DEFAULT = {1: 0xAA00, 2: 0x0000}   # LANE_SOURCE after power-up
BANDS = ((768, 1), (816, 2))            # shipping band and image, the upgrade
MIDDLE_LATENCY = 2800
BELOW_FLOOR = 1200

# Each ADC starts its samples 2 to 10 ns after a reference edge, so the strobe copies, which change
# on the reference edge, always reach the capture inside the same sample, which it marks. Drift keeps
# every phase inside that window.
ADC_STEADY = {"phase_ps": [4000.0, 6500.0, 8500.0, 5200.0],
              "drift_ps": [600.0, 800.0, 500.0, 700.0],
              "drift_period_us": [310.0, 270.0, 230.0, 190.0],
              "skew_ps": [[120.0, -150.0, 60.0, -40.0, 0.0], [-90.0, 30.0, 140.0, -120.0, 50.0],
                          [0.0, 80.0, -60.0, 110.0, -30.0], [70.0, -20.0, -140.0, 40.0, 90.0]]}

ADC_DRIFTING = dict(ADC_STEADY, phase_ps=[6000.0, 6000.0, 6000.0, 6000.0],
                    drift_ps=[3000.0, 2800.0, 3200.0, 2500.0],
                    drift_period_us=[120.0, 95.0, 150.0, 80.0])


def scenario_of(layers):
    return "neighbor" if layers == 1 else "two_layer"


def stimulus(scenario, bins, layers, events=None):
    setup = {"scenario": scenario, "bins": bins, "layers": layers, "frames": 3, "frame_len": 8}
    if events:
        setup["events"] = events
    return setup


def case(name, setup, clkdivf_start, **fields):
    spec = {"name": name, "stimulus": setup, "plusargs": ["clkdivf_start=%d" % clkdivf_start],
            "adc": ADC_STEADY}
    spec.update(fields)
    return spec


def main_cases():
    cases = []
    for bins, layers, start in ((768, 1, 0), (816, 1, 1), (768, 2, 1), (816, 2, 0)):
        cases.append(case("short_%d_%dl" % (bins, layers), stimulus(scenario_of(layers), bins, layers), start,
                          main=True))
    return cases


def latency_cases():
    cases = []
    for bins, layers in ((768, 1), (816, 2)):
        base = "short_%d_%dl" % (bins, layers)
        same = {"same_as": base, "layers": layers}
        tag = "%d_%dl" % (bins, layers)
        cases.append(case("latency_floor_" + tag, same, 0, latency="floor"))
        cases.append(case("latency_under_floor_" + tag, same, 1, latency="floor-1",
                          check={"expect_invalid": True}))
        cases.append(case("latency_middle_" + tag, same, 1, latency=MIDDLE_LATENCY))
        cases.append(case("latency_max_" + tag, same, 0, latency="max"))
        cases.append(case("latency_below_" + tag, same, 1, latency=BELOW_FLOOR,
                          check={"expect_invalid": True}))
    # raised in frame 0 and lowered by less than the skip margin in frame 1: the last symbol of
    # frames 0 and 1 straddles a change and goes out invalid
    cases.append(case("latency_change_768_1l", {"same_as": "short_768_1l", "layers": 1}, 1,
                      latency=2600,
                      events=[{"at": [0, 3, 0.0], "do": "write 2000 %x" % 3000},
                              {"at": [1, 3, 0.0], "do": "write 2000 %x" % 2900}]))
    return cases


def fault_cases():
    # The model is run again with the frame in which the design got the antenna back (see the
    # runner), so end_frame here is only a first guess.
    lost = [{"kind": "antenna_lost", "frame": 0, "symbol": 5, "antenna": 2, "end_frame": 5}]
    long_run = dict(stimulus("neighbor", 768, 1, lost), frames=7)
    recovery = {"recovery": 0}
    cases = [
        case("dropout_768_1l", long_run, 0, check=recovery,
             events=[{"at": [0, 5, 2.0], "do": "dropout 2 500 0"}]),
        case("dropout_slip_768_1l", long_run, 1, check=recovery, main=True,
             events=[{"at": [0, 5, 2.0], "do": "dropout 2 500 -2"}]),
        case("pattern_error_768_1l", long_run, 0, check=recovery, main=True,
             events=[{"at": [0, 5, 2.0], "do": "pattern 2 3"}]),
    ]

    # capture domain of ADC 2 reset alone through DOMAIN_RESET, held for one write
    for bins, layers in BANDS:
        cases.append(case("cap_reset_%d_%dl" % (bins, layers),
                          dict(stimulus(scenario_of(layers), bins, layers, lost), frames=7), 1, check=recovery,
                          events=[{"at": [0, 5, 0.5],
                                   "do": "mark capture reset\nwrite 4 4\nwrite 4 0\nread 100e 0 0"}]))
    cases.append(case("drift_816_2l", {"same_as": "short_816_2l", "layers": 2}, 1, adc=ADC_DRIFTING, main=True))
    return cases


# The datapath and control resets land between the last covariance write of the pass of symbol 3
# and the first pair of the pass of symbol 4, 38.28 us after symbol 3 ends. The last write comes
# about 36.0 us after the symbol's end at 768 bins and one layer, and about 37.3 us after it at
# 816 bins and two layers (120 more pair cycles and 33 more of combiner latency), so the upgrade
# aims 0.7 us later. Offsets from the end of symbol 3 to the reset.
RESET_GAP_US = {(768, 1): 37.1, (816, 2): 37.8}


def link_reset_check(bins):
    """Symbols that a link reset 5 us into symbol 3 of frame 1 may lose.

    At 768 bins the reset lands between symbols 1.0 and 1.1. At 816 bins the last word of symbol
    1.0 leaves 62.75 us after the strobe, after the reset, and the link pairs go low during a link
    reset, so that symbol is cut as well.
    """
    lost = [[1, s] for s in range(0 if bins == 816 else 1, 8)] + [[2, s] for s in range(8)]
    return {"frame_count_restarts": True, "may_be_invalid": lost, "may_be_missing": lost}


def reset_cases(bins, layers):
    tag = "%d_%dl" % (bins, layers)
    short = {"same_as": "short_" + tag, "layers": layers}
    gap = RESET_GAP_US[(bins, layers)]

    # Datapath reset alone between the passes of symbols 3 and 4 of frame 1: every pair of the pass
    # of symbol 3 has been written, the pass of symbol 4 never starts. The capture readers restart
    # with the timeline, so the model sees every antenna lost until the design has them back.
    dp_events = [{"kind": "dp_reset", "frame": 1, "symbol": 4, "pair": 0}] + [
        {"kind": "antenna_lost", "frame": 2, "symbol": 0, "antenna": a, "end_frame": 4} for a in range(4)]
    # The write is issued about 1.5 us after the command starts.
    reset_at = [1, 0, 75.25 + gap - 1.5]
    main = {"main": True} if (bins, layers) == (768, 1) else {}
    return [
        # The datapath's frame count restarts with its timeline, and the header carries it.
        case("dp_reset_" + tag, dict(stimulus(scenario_of(layers), bins, layers, dp_events), frames=6), 0, **main,
             check={"recovery": [1, 2, 3, 4], "frame_count_restarts": True},
             events=[{"at": reset_at, "do": "mark dp reset\nwrite 4 10\nread_error 1000\nwrite 4 0\nread 1000 ff 8\n"
                                         "read 2000 0 0\nread 6 0 0"}]),
        # Link reset alone in frame 1: the link timeline restarts at the next strobe, so the symbols
        # due in between are sent invalid or not at all, and the header frame count starts again.
        case("link_reset_" + tag, short, 1,
             events=[{"at": [1, 3, 5.0], "do": "mark link reset\nwrite 4 20\nread_error 2000\nwrite 4 0\n"
                                             "read 2001 ffff %x\nread 1000 ff 8" % LANE_DEFAULT[layers]}],
             check=link_reset_check(bins)),
        # SDRAM domain reset alone: nothing else may notice
        case("sdram_reset_" + tag, short, 1,
             events=[{"at": [1, 3, 5.0], "do": "write 4 40\nread_error 3000\nwrite 4 0\nread 3000 0 0\n"
                                             "read 3001 0 0\nread 1000 ff 8"}]),
        # Control reset: the oscillator stops for 2 us in the same gap between two passes, PLL_OSC
        # relocks and the host polls until the slave answers. A control reset also resets every
        # other domain, so the datapath, the readers and the link timeline restart as above.
        case("ctrl_reset_" + tag, dict(stimulus(scenario_of(layers), bins, layers, dp_events), frames=6), 1,
             events=[{"at": [1, 0, 75.25 + gap], "do": "osc_stop 2000\nlenient 1\n"
                                                     "poll 0 ffffffff 43495243 100.0\nlenient 0\n"
                                                     "read 6 0 0\nread 2000 0 0\nread 1000 ff 8"}],
             check={"recovery": [1, 2, 3, 4], "frame_count_restarts": True,
                    "may_be_invalid": [[1, s] for s in range(3, 8)],
                    "may_be_missing": [[1, s] for s in range(3, 8)]}),
    ]


def frame32_cases():
    # 32-symbol frames put symbols 30 and 31 on the slots of symbols 2 and 3 of the next frame
    # while those are being written, and at the maximum latency they leave in the next frame.
    cases = []
    for bins, layers, start in ((768, 1, 1), (816, 2, 0)):
        setup = dict(stimulus(scenario_of(layers), bins, layers), frame_len=32, frames=2)
        cases.append(case("latency_max_frame32_%d_%dl" % (bins, layers), setup, start,
                          latency="max"))

    # Link reset alone in symbol 20 of frame 0 at the maximum latency. The link timeline restarts
    # at the strobe of frame 1, so the symbols of frame 0 not yet sent are lost, and every symbol
    # of frame 1 must come out valid with its own words, never an older slot taken as new.
    lost = [[0, s] for s in range(16, 32)]
    for bins, layers in BANDS:
        tag = "%d_%dl" % (bins, layers)
        cases.append(case("link_reset_frame32_" + tag, {"same_as": "latency_max_frame32_" + tag, "layers": layers},
                          0, latency="max",
                          events=[{"at": [0, 20, 3.0], "do": "mark link reset\nwrite 4 20\nwrite 4 0\n"
                                                             "read 2001 ffff %x\nread 2000 fff %x"
                                                             % (LANE_DEFAULT[layers], MAX_LATENCY[bins])}],
                          check={"frame_count_restarts": True, "may_be_invalid": lost, "may_be_missing": lost}))

    # LATENCY lowered by 300 link cycles, more than the 190 that 768 bins leave between symbols.
    # Symbol 7 of frame 0 straddles the change and its release falls inside symbol 6, so it is
    # skipped, not sent at all, and counted.
    cases.append(case("latency_drop_768_1l", {"same_as": "short_768_1l", "layers": 1}, 1, latency=3000,
                      events=[{"at": [0, 3, 0.0], "do": "write 2004 0\nwrite 2005 e\nwrite 2000 %x" % 2700},
                              {"at": [1, 4, 0.0], "do": "read 2005 e 2\nread 2004 ffffffff 1"}],
                      check={"must_be_missing": [[0, 7]], "may_be_missing": [[0, 7]]}))
    return cases


def strobe_cases():
    cases = []
    # Strobes stop after the one of frame 0. Both timelines must run on and start frames 1 to 3
    # at their natural frame starts, the link from the spacing of the last two strobes, so every
    # symbol goes out valid at the same times as with strobes.
    cases.append(case("strobe_stop_768_1l", {"same_as": "short_768_1l", "layers": 1}, 0, strobes=1))

    # Strobe delays a quarter datapath cycle apart from 1.00 to 31.52 ns, each step after a
    # reference stop, every second one with CLKDIVF on the other edge, at the one-layer floor.
    # Steps 12 to 15 come after the last datapath edge of the reference period. Two runs of
    # about 7 ms, each with step 0 as the reference of its word times and marks.
    cases.append(case("strobe_sweep_768_1l", {"same_as": "short_768_1l", "layers": 1}, 0, latency="floor",
                      sweep={"parts": [list(range(8)), [0] + list(range(8, 16))], "stop_us": 20.0,
                             "stop": [2, 17.5]}))

    # Strobes of 10.2 ns, one datapath cycle and the margins of the budget, at a new delay for each
    # strobe, read high at one or two datapath edges, ahead of the edge at 24.414 ns in every case
    delays = [1.0, 6.0, 9.0, 14.0, 17.0, 21.0]
    cases.append(case("strobe_width_768_1l", {"same_as": "short_768_1l", "layers": 1}, 1,
                      strobe_setup=["strobe_width 10.2", "strobe_delay %.1f" % delays[0]],
                      events=[{"at": [frame, 4, 0.0], "do": "strobe_delay %.1f" % delay}
                              for frame, delay in zip(range(-2, 4), delays[1:])]
                      + [{"at": [3, 2, 0.0], "do": "read 1010 ffffffff 0"}],
                      check={"timeline_starts": True}))

    # A strobe of 4 us, high while the link and later the datapath leave reset: neither may start
    # its timeline before the next strobe. The link reset covers the strobe of frame 1, the
    # datapath reset the strobe of frame 3, after the pass of symbol 2.5 and before that of
    # symbol 2.6, so the datapath restarts at frame 4 and SLIP_COUNT stays zero.
    dp_events = [{"kind": "dp_reset", "frame": 2, "symbol": 6, "pair": 0}] + [
        {"kind": "antenna_lost", "frame": 4, "symbol": 0, "antenna": a, "end_frame": 6} for a in range(4)]
    lost = [[0, 5], [0, 6], [0, 7]] + [[1, s] for s in range(8)]
    cases.append(case("strobe_reset_768_1l", dict(stimulus("neighbor", 768, 1, dp_events), frames=8), 0,
                      strobe_setup=["strobe_width 4000"],
                      events=[{"at": [0, 7, 17.0], "do": "mark link reset\nwrite 4 20\nwrite 4 0"},
                              {"at": [2, 7, 17.5], "do": "mark dp reset\nwrite 4 10\nwrite 4 0"},
                              {"at": [5, 4, 0.0], "do": "read 1010 ffffffff 0"}],
                      check={"recovery": [1, 2, 3, 4], "frame_count_restarts": True, "timeline_starts": True,
                             "release_in_strobe": ["link_release", "dp_release"],
                             "may_be_invalid": lost, "may_be_missing": lost}))
    return cases


def strobe_upgrade_cases():
    # The strobe cases of strobe_cases at 816 bins in the two-layer image. The passes end later than
    # at 768 bins with one layer (RESET_GAP_US), so the sweep's reference stop and the datapath reset
    # of strobe_reset come 0.7 and 0.4 us later, still ahead of the next pass.
    cases = []
    short = {"same_as": "short_816_2l", "layers": 2}
    cases.append(case("strobe_stop_816_2l", short, 1, strobes=1))
    cases.append(case("strobe_sweep_816_2l", short, 1, latency="floor",
                      sweep={"parts": [list(range(8)), [0] + list(range(8, 16))], "stop_us": 20.0,
                             "stop": [2, 18.2]}))

    delays = [1.0, 6.0, 9.0, 14.0, 17.0, 21.0]
    cases.append(case("strobe_width_816_2l", short, 0,
                      strobe_setup=["strobe_width 10.2", "strobe_delay %.1f" % delays[0]],
                      events=[{"at": [frame, 4, 0.0], "do": "strobe_delay %.1f" % delay}
                              for frame, delay in zip(range(-2, 4), delays[1:])]
                      + [{"at": [3, 2, 0.0], "do": "read 1010 ffffffff 0"}],
                      check={"timeline_starts": True}))

    dp_events = [{"kind": "dp_reset", "frame": 2, "symbol": 6, "pair": 0}] + [
        {"kind": "antenna_lost", "frame": 4, "symbol": 0, "antenna": a, "end_frame": 6} for a in range(4)]
    lost = [[0, 5], [0, 6], [0, 7]] + [[1, s] for s in range(8)]
    cases.append(case("strobe_reset_816_2l", dict(stimulus("two_layer", 816, 2, dp_events), frames=8), 1,
                      strobe_setup=["strobe_width 4000"],
                      events=[{"at": [0, 7, 17.0], "do": "mark link reset\nwrite 4 20\nwrite 4 0"},
                              {"at": [2, 7, 17.9], "do": "mark dp reset\nwrite 4 10\nwrite 4 0"},
                              {"at": [5, 4, 0.0], "do": "read 1010 ffffffff 0"}],
                      check={"recovery": [1, 2, 3, 4], "frame_count_restarts": True, "timeline_starts": True,
                             "release_in_strobe": ["link_release", "dp_release"],
                             "may_be_invalid": lost, "may_be_missing": lost}))
    return cases


def link_counts(setup):
    """INVALID_COUNT and SLIP_COUNT that the strobes of a case give: symbols whose numbers on the
    link timeline differ from the datapath's, and frames that their next strobe cuts short or
    moves."""
    frame_len = setup["frame_len"]
    lengths = setup.get("frame_lens") or [frame_len] * setup["frames"]
    natural = setup.get("natural_starts", [])
    starts = passes.frame_starts(len(lengths), frame_len, lengths)
    strobes = [start for frame, start in enumerate(starts) if frame not in natural]
    numbers = link.timeline_numbers(link.timeline_starts(strobes, starts[-1], spacing=frame_len), starts[-1])
    invalid = sum(1 for absolute, (_, symbol) in enumerate(numbers)
                  if symbol != passes.locate(absolute, frame_len, lengths)[1])
    moved = sum(1 for event in setup.get("events", []) if event["kind"] == "strobe_restart" and not event["symbol"])
    return invalid, passes.strobe_restarts(frame_len, lengths, setup.get("frame_len_writes", []), natural) + moved


def spacing_cases():
    # FRAME_LEN goes from 8 to 16 in symbol 4 of frame 0, and the strobes follow from frame 1 on.
    # The link last saw strobes 8 symbols apart, so it starts a frame of its own at symbol 8 of
    # frame 1, whose symbols 8 to 15 fail the slot check. From the strobe of frame 2 on it must keep
    # 16-symbol frames with every symbol valid.
    # An early strobe two whole symbols after the strobe of frame 1 restarts both timelines and
    # counts one slip. The link then starts a frame every two symbols until the next strobe, so
    # symbols 2 to 7 of frame 2 fail the check, and from the strobe of frame 3 on every symbol must
    # go out valid in 8-symbol frames again.
    # A strobe three whole symbols after the strobe of frame 1 restarts both timelines after an odd
    # number of symbols. The FFT then writes symbol 0 of frame 2 while the pass of symbol 2 of
    # frame 1 still reads its bank, which the symbol store's bank must keep apart, and the
    # covariance carries any error into the later frames. The link starts a frame every three
    # symbols until the next strobe, so symbols 3 to 7 of frame 2 fail the check.
    # Both counters are cleared in frame 0 and read once the last symbol of the run has left.
    cases = []
    for bins, layers, start in ((768, 1, 0), (816, 2, 1)):
        tag = "%d_%dl" % (bins, layers)
        change = dict(stimulus(scenario_of(layers), bins, layers), frame_lens=[8, 16, 16],
                      frame_len_writes=[[0, 4, 16]])
        early = dict(stimulus(scenario_of(layers), bins, layers), frames=4, frame_lens=[8, 2, 8, 8])
        odd = dict(stimulus(scenario_of(layers), bins, layers), frames=5, frame_lens=[8, 3, 8, 8, 8])
        for name, setup, edge in (("frame_len_change_", change, start), ("strobe_early_whole_", early, 1 - start),
                                  ("strobe_restart_odd_", odd, start)):
            invalid, slips = link_counts(setup)
            cases.append(case(name + tag, setup, edge, check={"link_timeline": True},
                              events=[{"at": [0, 2, 0.0], "do": "write 2004 0\nwrite 1010 0"},
                                      {"at": [setup["frames"], 3, 0.0],
                                       "do": "read 2004 ffffffff %x\nread 1010 ffff %x" % (invalid, slips)}]))
    return cases


def strobe_late_cases():
    # The strobe of frame 1 at 25.0 ns, inside the 21.2 to 25.2 ns that the interface lets the
    # design take a reference period late, and after the last datapath edge of its period, so the
    # simulation takes it late. The strobe of frame 2 at 2.0 ns is then two samples early, so
    # frame 1 ends after seven whole symbols and cuts the FFT window of symbol 1.7 short while the
    # pass of symbol 1.6 reads the symbol store. Both frame marks find the capture write pointer
    # two words from 0, so every antenna restarts, and the model is run again with the frame in
    # which the design had them back (see the runner).
    timing = [{"kind": "strobe_restart", "frame": 1, "symbol": 0, "samples": 2},
              {"kind": "strobe_restart", "frame": 1, "symbol": 7, "samples": 1150}] + [
        {"kind": "antenna_lost", "frame": 0, "symbol": 7, "antenna": a, "end_frame": 4} for a in range(4)]
    cases = []
    for bins, layers, start in ((768, 1, 1), (816, 2, 0)):
        cases.append(case("strobe_restart_late_%d_%dl" % (bins, layers),
                          dict(stimulus(scenario_of(layers), bins, layers, timing), frames=5), start,
                          events=[{"at": [0, 4, 0.0], "do": "strobe_delay 25.0"},
                                  {"at": [1, 0, 0.0], "do": "mark strobe of frame 1 taken a reference period late"},
                                  {"at": [1, 4, 0.0], "do": "strobe_delay 2.0"},
                                  {"at": [3, 4, 0.0], "do": "read 1010 ffffffff 2"}],
                          check={"recovery": [2, 3, 4, 5]}))
    return cases


def strobe_cut_cases():
    # One strobe s whole symbols and n samples after the strobe of frame 1, then strobes 8 symbols
    # apart again. The model takes it as a frame of round(s + n / 1152) symbols whose next strobe
    # moves by less than half a symbol, and the testbench shifts the strobes from frame 2 on by the
    # same samples. A cut at 480 or 736 samples falls in the FFT window of symbol s on a multiple
    # of 32 and keeps every antenna. After 5 symbols, or 5 and 192 samples, the last whole symbol
    # of the frame has the slot of symbol 0. The link starts a frame of its own one frame length
    # after the restart, and the symbols from there to the next strobe fail the slot check.
    cases = []
    for name, bins, layers, edge, whole, samples in (
            ("strobe_cut32_768_1l", 768, 1, 0, 6, 480), ("strobe_cut32_816_2l", 816, 2, 1, 5, 736),
            ("strobe_whole5_768_1l", 768, 1, 0, 5, 0), ("strobe_whole5_816_2l", 816, 2, 1, 5, 0),
            ("strobe_whole5_late_768_1l", 768, 1, 1, 5, 192)):
        length = whole + (2 * samples >= top.SYMBOL)
        setup = dict(stimulus(scenario_of(layers), bins, layers), frame_lens=[8, length, 8])
        events = [{"at": [0, 2, 0.0], "do": "write 2004 0\nwrite 1010 0"}]
        if samples:
            setup["events"] = [{"kind": "strobe_restart", "frame": 1, "symbol": whole, "samples": samples}]
            shift = (whole * top.SYMBOL + samples - length * top.SYMBOL) // 2
            events = [{"at": [0, 0, 0.0], "do": "strobe_shift 2 %d" % shift}] + events + [
                {"at": [2, 1, 0.0], "do": "read 100f f00 f00"}]
        events.append({"at": [3, 3, 0.0], "do": "read 2004 ffffffff %x\nread 1010 ffff 1" % (8 - length)})
        cases.append(case(name, setup, edge, check={"link_timeline": True}, events=events))
    return cases


def restart_case(name, bins, layers, edge, restarts, lengths, latency=None):
    """A case whose strobes follow `lengths`, with no strobe at the natural start of each frame f
    of `restarts` and one s whole symbols and n samples after it for every (f, s, n) there.

    The model takes the restart as the end of frame f after s symbols, or as a move of frame f by
    n samples when s is 0, and the testbench shifts the later strobes by the same samples. Every
    shift by 32 samples keeps the capture marks, so every antenna stays ok.
    """
    setup = dict(stimulus(scenario_of(layers), bins, layers), frames=len(lengths), frame_lens=list(lengths))
    natural = [frame for frame, whole, _ in restarts if whole]
    if natural:
        setup["natural_starts"] = natural
    moves = [{"kind": "strobe_restart", "frame": frame, "symbol": whole, "samples": samples}
             for frame, whole, samples in restarts if samples]
    if moves:
        setup["events"] = moves
    events = [{"at": [0, 2, 0.0], "do": "write 2004 0\nwrite 1010 0"}]
    for frame, whole, samples in restarts:
        if samples:
            shifted = frame + (whole > 0)
            events.append({"at": [shifted - 2, 4, 0.0], "do": "strobe_shift %d %d" % (shifted, samples // 2)})
    last = max(frame for frame, _, _ in restarts) + 1
    events.append({"at": [last, 1, 0.0], "do": "read 100f f00 f00"})
    invalid, slips = link_counts(setup)
    frames = len(lengths)
    events.append({"at": [frames, 3, 0.0], "do": "read 2004 ffffffff %x\nread 1010 ffff %x" % (invalid, slips)})
    fields = {} if latency is None else {"latency": latency}
    return case(name, setup, edge, check={"link_timeline": True}, events=events, **fields)


def restart_cases():
    # No strobe at the natural start of frame 1, and one s whole symbols and 32q samples after it,
    # then strobes 8 symbols apart. A restart of 96 or 128 samples falls in the cyclic prefix of
    # symbol s, whose FFT window never starts, and at s = 0 the strobe comes late and moves frame 1.
    # The last whole symbol before it, 1.(s - 1) or 0.7, must be sent valid with its own words.
    cases = [
        restart_case("strobe_prefix_4_128_768_1l", 768, 1, 0, [(1, 4, 128)], [8, 4, 8]),
        restart_case("strobe_prefix_2_128_816_2l", 816, 2, 1, [(1, 2, 128)], [8, 2, 8]),
        restart_case("strobe_prefix_5_96_816_2l", 816, 2, 0, [(1, 5, 96)], [8, 5, 8]),
        restart_case("strobe_late128_768_1l", 768, 1, 1, [(1, 0, 128)], [8, 8, 8]),
    ]

    # A restart one whole symbol and 192 or 416 samples after the natural start of frame 1 cuts the
    # FFT window of symbol 1.1 by a multiple of 32, and one two whole symbols after it at the highest
    # latency ends frame 1 there. Symbol 1.0 is whole and must be sent valid at its own time.
    cases += [
        restart_case("strobe_one_cut192_768_1l", 768, 1, 1, [(1, 1, 192)], [8, 1, 8]),
        restart_case("strobe_one_cut416_816_2l", 816, 2, 0, [(1, 1, 416)], [8, 1, 8]),
        restart_case("strobe_two_max_768_1l", 768, 1, 0, [(1, 2, 0)], [8, 2, 8], latency=0xFFF),
        restart_case("strobe_two_max_816_2l", 816, 2, 1, [(1, 2, 0)], [8, 2, 8], latency=0xFFF),
    ]

    # A restart exactly one whole symbol after the natural start of frame 1 starts frame 2, which the
    # header must number as such. With a strobe two symbols later the link then starts frames of its
    # own, whose symbols fail the slot check and carry the link's frame count. Four restarts at the
    # highest latency, each followed by 16 symbols, move the turn of the output slots against the
    # symbol number by one each time.
    cases += [
        restart_case("strobe_one_768_1l", 768, 1, 0, [(1, 1, 0)], [8, 1, 8]),
        restart_case("strobe_one_816_2l", 816, 2, 1, [(1, 1, 0)], [8, 1, 8]),
        restart_case("strobe_one_early_768_1l", 768, 1, 1, [(1, 1, 0)], [8, 1, 2, 8]),
        restart_case("strobe_one_turns_768_1l", 768, 1, 1, [(frame, 1, 0) for frame in (1, 4, 7, 10)],
                     [8] + [1, 8, 8] * 4, latency=0xFFF),
    ]
    return cases


def handover_cases():
    # Handover scenario: blocks move to a new terminal and one terminal changes modulation, through
    # a table load into the inactive bank and a TABLE_SWAP naming the frame. Loading 768 or 816 bin
    # map entries over QSPI takes about 1.3 ms, nine 8-symbol frames, so the load starts in symbol 5
    # of frame 0 and the swap names frame 10.
    # After the swap the bank not in use holds the first table again, and the host reads its
    # terminal entries back (modulation in bits 1:0, zero for a terminal never written) and two
    # bin map entries.
    return [case("handover_%d_1l" % bins, dict(stimulus("handover", bins, 1), frames=12,
                                               table_swaps=[[0, 0], [10, 1]]), start,
                 events=[{"at": [9, 4, 0.0], "do": "read 100b 3 3"},
                         {"at": [11, 4, 0.0], "do": "read 100b 3 0\n" + table_reads(bins)}])
            for bins, start in ((768, 0), (816, 1))]


def table_reads(bins):
    before = scenarios.make("handover", bins, 8, 12).tables[0]
    reads = ["read %04x 00000003 %08x" % (0x1800 + t, int(before.terminal_mod[t]) if t else 0)
             for t in range(0, 7)]
    for k in (0, len(before.bin_map) - 1):
        first, second = before.bin_map[k]
        reads.append("read %04x 0000ffff %08x" % (0x1400 + k, int(first) | (int(second) << 8)))
    return "\n".join(reads)


def reference_cases():
    # Reference stopped for 50 us in symbol 2 of frame 2, 0.2 us into the symbol, before the pass
    # of symbol 0 starts. Every host setting is away from its power-up value: frame length, band,
    # timing advance and NCO (offset scenario), FFT scaling, averaging weight, loading, pivot floor,
    # latency, history threshold, lane sources, constant and PRBS seed, the table bank (swapped at
    # frame 0) and a pending swap for frame 200, which never comes in the run.
    # PLL_REF relocks after the 20 us of steady input that the PLL simulation model assumes
    # (SIM_LOCK_NS). The data sheet's lock time is not known, and the interface timing budgets
    # record that an assumed 15 ms cannot meet the 1 ms recovery at all.
    settings = {"fft_scale": 0x0FE, "cov_mu": 3, "pivot_floor": 0x180, "latency": 2800}
    link = [[0x2001, 0xA900], [0x2002, 0x00050000], [0x2003, 0x2468ACE], [0x100D, 0x76C]]
    events = [{"kind": "reference_lost", "frame": 2, "symbol": 2, "end_frame": 3}] + [
        {"kind": "antenna_lost", "frame": 3, "symbol": 0, "antenna": a, "end_frame": 5} for a in range(4)]
    setup = dict(stimulus("offset", 816, 1, events), frames=7, settings=settings)
    loss = ("mark reference loss\nref_stop 50\npoll 2 10 10 18.75\nread 3 10 10\nread_error 1000\n"
            "read_error 2000\nclkdivf_skip\nrecover 2 370 360 1000\nread 100f 2 2\nreadback\n"
            "read 100a 1ff 1c8\nread 100b 3 3")
    return [case("reference_loss_816_1l", setup, 0, link_settings=link,
                 events=[{"at": [1, 5, 0.0], "do": "write 100a c8"}, {"at": [2, 2, 0.2], "do": loss}],
                 check={"recovery": [1, 2, 3, 4], "restart": 0, "frames_after_alignment": 2,
                        "reference_loss": True, "phase_step": True, "frame_count_restarts": True,
                        "prbs_seed": 0x2468ACE, "prbs_lanes": [5, 6, 7], "constant_lanes": {"4": 5}})]


def clock_loss_cases():
    cases = []

    # ADC 2 stops in symbol 30 of a 32-symbol frame and returns 300 us later, in symbol 14 of the
    # next frame. Its alignment must finish within 1 ms of the return, and outputs stay invalid
    # until both pilots of a frame have been captured after it.
    lost = [{"kind": "antenna_lost", "frame": 0, "symbol": 30, "antenna": 2, "end_frame": 3}]
    setup = dict(stimulus("neighbor", 768, 1, lost), frame_len=32, frames=4)
    loss = ("mark ADC 2 clock stopped\ndropout_us 2 300\npoll 2 4 4 18.75\nread 3 4 4\n"
            "write 100c 2000028\nrecover 100e ff000000 1000000 1000\nwrite 100c 2000008")
    cases.append(case("adc_loss_frame32_768_1l", setup, 1,
                      events=[{"at": [0, 30, 2.0], "do": loss}],
                      check={"recovery": [0], "frames_after_alignment": 1}))

    # ADC 0 runs 10 ppm fast from frame 0 on, so its sample boundaries move 1.5 ns per frame
    # against the strobe. They start 5 ns before the reference edge, where the capture still marks
    # the nominal sample, and reach the nominal window one sample later (2 ns after the edge)
    # within the seven frames, so the frame mark must move by one sample on the way. The capture
    # must absorb that as one dropped sample, without a loss of the antenna. Phase wander is off
    # on this ADC, so the mark moves once.
    fast = dict(ADC_STEADY, phase_ps=[-5000.0] + ADC_STEADY["phase_ps"][1:],
                drift_ps=[0.0] + ADC_STEADY["drift_ps"][1:])
    cases.append(case("adc_offset_768_1l", dict(stimulus("neighbor", 768, 1), frames=7), 0, adc=fast,
                      events=[{"at": [0, 0, 0.0], "do": "adc_ppm 0 10.0"},
                              {"at": [6, 4, 0.0], "do": "write 100c 2000008\nread 100e ff08 8"}],
                      check={"slip_search": {"antenna": 0, "samples": 1}}))
    # The longest frame the register accepts, 252 symbols (4.7 ms). Alignment after an ADC clock
    # loss and after a reference loss must not wait for a frame strobe, so both must finish within
    # 1 ms of the clock's return. One frame of strobes goes ahead of the stimulus, so the readers
    # join at frame 0, whose pilot 0 they miss, and every symbol of the run is invalid. The run ends
    # in symbol 60 of frame 0, 4.3 ms before the next strobe.
    joined = [{"kind": "antenna_lost", "frame": 0, "symbol": 0, "antenna": a, "end_frame": 1} for a in range(4)]
    long_frame = dict(stimulus("neighbor", 768, 1, joined), frame_len=252, frames=1)
    cases.append(case("adc_loss_frame252_768_1l", long_frame, 0, preroll_frames=1, tail_frames=0,
                      tail_symbols=60, events=[{"at": [0, 20, 2.0], "do": loss}],
                      check={"last_symbol": [0, 55]}))
    reference = dict(long_frame, events=joined + [{"kind": "reference_lost", "frame": 0, "symbol": 20,
                                                   "end_frame": 1}])
    cases.append(case("reference_loss_frame252_768_1l", reference, 1, preroll_frames=1, tail_frames=0,
                      tail_symbols=30,
                      events=[{"at": [0, 20, 0.2], "do": "mark reference loss\nref_stop 50\npoll 2 10 10 18.75\n"
                                                          "clkdivf_skip\nrecover 2 370 360 1000"}],
                      check={"last_symbol": [0, 30], "reference_loss": True, "compare_word_times": False,
                             "phase_step": True, "frame_count_restarts": True}))
    return cases


def rate_cases():
    # One 252-symbol frame at each band and layer count, with the steady ADC phases, for the rates
    # measured by scripts/measure_rates.py (make rates)
    cases = []
    for bins, layers, start in ((768, 1, 0), (816, 1, 1), (768, 2, 1), (816, 2, 0)):
        setup = dict(stimulus(scenario_of(layers), bins, layers), frames=1, frame_len=252)
        cases.append(case("rates_frame252_%d_%dl" % (bins, layers), setup, start, tail_symbols=8, timeout=3600))
    return cases


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    resets = [spec for bins, layers in BANDS for spec in reset_cases(bins, layers)]
    for spec in (main_cases() + latency_cases() + fault_cases() + resets + frame32_cases() + strobe_cases()
                 + strobe_upgrade_cases() + spacing_cases() + strobe_late_cases() + strobe_cut_cases() + restart_cases()
                 + handover_cases() + reference_cases() + clock_loss_cases() + rate_cases()):
        path = CASES / (spec["name"] + ".json")
        path.write_text(json.dumps(spec, indent=1) + "\n")
        print(path.relative_to(CASES.parent.parent))


if __name__ == "__main__":
    main()
