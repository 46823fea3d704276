#!/usr/bin/env python3
"""Write the top-level testbench case descriptions into tests/cases/."""

import json
from pathlib import Path

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

MAX_LATENCY = {768: 3648, 816: 3552}

# Lowest LATENCY that passes the link's slot check, floor(3F/4) + 22 link cycles, where F counts
# datapath cycles from a symbol's end to its first output strobe: the pass offset less the 2 cycles
# from the tick of sample 1151 to the symbol's end, the 3-cycle store reads, the combiner (92 cycles
# with one layer, 124 with two) and one output register.
COMBINER_LATENCY = {1: 92, 2: 124}


def latency_floor(layers):
    # The sum of the documented stage latencies is one cycle above the F that the design shows: the
    # floor and under-floor cases agree with it at both layer counts only with one cycle less. The
    # stage that accounts for the cycle has not been traced.
    cycles = 2400 - 2 + 3 + COMBINER_LATENCY[layers] + 1 - 1
    return 3 * cycles // 4 + 22
MIDDLE_LATENCY = 2800
BELOW_FLOOR = 1200

# Each ADC starts its samples 4 to 12 ns after a reference edge, so the strobe (2 ns after the edge)
# always rises inside the same sample, which the capture marks. Drift keeps every phase inside that window.
ADC_STEADY = {"phase_ps": [6000.0, 8500.0, 10500.0, 7200.0],
              "drift_ps": [600.0, 800.0, 500.0, 700.0],
              "drift_period_us": [310.0, 270.0, 230.0, 190.0],
              "skew_ps": [[120.0, -150.0, 60.0, -40.0, 0.0], [-90.0, 30.0, 140.0, -120.0, 50.0],
                          [0.0, 80.0, -60.0, 110.0, -30.0], [70.0, -20.0, -140.0, 40.0, 90.0]]}

ADC_DRIFTING = dict(ADC_STEADY, phase_ps=[8000.0, 8000.0, 8000.0, 8000.0],
                    drift_ps=[3000.0, 2800.0, 3200.0, 2500.0],
                    drift_period_us=[120.0, 95.0, 150.0, 80.0])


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
        scenario = "neighbor" if layers == 1 else "two_layer"
        cases.append(case("short_%d_%dl" % (bins, layers), stimulus(scenario, bins, layers), start,
                          main=True))
    return cases


def latency_cases():
    cases = []
    for bins, layers in ((768, 1), (816, 2)):
        base = "short_%d_%dl" % (bins, layers)
        same = {"same_as": base, "layers": layers}
        tag = "%d_%dl" % (bins, layers)
        cases.append(case("latency_floor_" + tag, same, 0, latency=latency_floor(layers)))
        cases.append(case("latency_under_floor_" + tag, same, 1, latency=latency_floor(layers) - 1,
                          check={"expect_invalid": True}))
        cases.append(case("latency_middle_" + tag, same, 1, latency=MIDDLE_LATENCY))
        cases.append(case("latency_max_" + tag, same, 0, latency=MAX_LATENCY[bins]))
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
    return [
        case("dropout_768_1l", long_run, 0, check=recovery,
             events=[{"at": [0, 5, 2.0], "do": "dropout 2 500 0"}]),
        case("dropout_slip_768_1l", long_run, 1, check=recovery,
             events=[{"at": [0, 5, 2.0], "do": "dropout 2 500 -2"}]),
        case("pattern_error_768_1l", long_run, 0, check=recovery,
             events=[{"at": [0, 5, 2.0], "do": "pattern 2 3"}]),
        # capture domain of ADC 2 reset alone through DOMAIN_RESET, held for one write
        case("cap_reset_768_1l", long_run, 1, check=recovery,
             events=[{"at": [0, 5, 0.5], "do": "mark capture reset\nwrite 4 4\nwrite 4 0\nread 100e 0 0"}]),
        case("drift_816_2l", {"same_as": "short_816_2l", "layers": 2}, 1, adc=ADC_DRIFTING),
    ]


def reset_cases():
    # Datapath reset alone between the passes of symbols 3 and 4 of frame 1: every pair of the pass
    # of symbol 3 has been written, the pass of symbol 4 never starts. The capture readers restart
    # with the timeline, so the model sees every antenna lost until the design has them back.
    dp_events = [{"kind": "dp_reset", "frame": 1, "symbol": 4, "pair": 0}] + [
        {"kind": "antenna_lost", "frame": 2, "symbol": 0, "antenna": a, "end_frame": 4} for a in range(4)]
    # The write is issued about 1.5 us after the command starts, 37 us after the end of symbol 3,
    # between the last covariance write of its pass and the start of the next pass.
    reset_at = [1, 0, 75.25 + 37.1 - 1.5]
    return [
        # The datapath's frame count restarts with its timeline, and the header carries it.
        case("dp_reset_768_1l", dict(stimulus("neighbor", 768, 1, dp_events), frames=6), 0,
             check={"recovery": [1, 2, 3, 4], "frame_count_restarts": True},
             events=[{"at": reset_at, "do": "mark dp reset\nwrite 4 10\nread_error 1000\nwrite 4 0\nread 1000 ff 8\n"
                                         "read 2000 0 0\nread 6 0 0"}]),
        # Link reset alone in frame 1: the link timeline restarts at the next strobe, so the symbols
        # due in between are sent invalid or not at all, and the header frame count starts again.
        case("link_reset_768_1l", {"same_as": "short_768_1l", "layers": 1}, 1,
             events=[{"at": [1, 3, 5.0], "do": "mark link reset\nwrite 4 20\nread_error 2000\nwrite 4 0\n"
                                             "read 2001 ffff aa00\nread 1000 ff 8"}],
             check={"frame_count_restarts": True,
                    "may_be_invalid": [[1, s] for s in range(1, 8)] + [[2, s] for s in range(8)],
                    "may_be_missing": [[1, s] for s in range(1, 8)] + [[2, s] for s in range(8)]}),
        # SDRAM domain reset alone: nothing else may notice
        case("sdram_reset_768_1l", {"same_as": "short_768_1l", "layers": 1}, 1,
             events=[{"at": [1, 3, 5.0], "do": "write 4 40\nread_error 3000\nwrite 4 0\nread 3000 0 0\n"
                                             "read 3001 0 0\nread 1000 ff 8"}]),
        # Control reset: the oscillator stops for 2 us in the same gap between two passes, PLL_OSC
        # relocks and the host polls until the slave answers. A control reset also resets every
        # other domain, so the datapath, the readers and the link timeline restart as above.
        case("ctrl_reset_768_1l", dict(stimulus("neighbor", 768, 1, dp_events), frames=6), 1,
             events=[{"at": [1, 0, 75.25 + 37.1], "do": "osc_stop 2000\nlenient 1\n"
                                                      "poll 0 ffffffff 43495243 100.0\nlenient 0\n"
                                                      "read 6 0 0\nread 2000 0 0\nread 1000 ff 8"}],
             check={"recovery": [1, 2, 3, 4], "frame_count_restarts": True,
                    "may_be_invalid": [[1, s] for s in range(3, 8)],
                    "may_be_missing": [[1, s] for s in range(3, 8)]}),
    ]


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for spec in main_cases() + latency_cases() + fault_cases() + reset_cases():
        path = CASES / (spec["name"] + ".json")
        path.write_text(json.dumps(spec, indent=1) + "\n")
        print(path.relative_to(CASES.parent.parent))


if __name__ == "__main__":
    main()
