#!/usr/bin/env python3
"""Symbol, word and bit rates and word times of the full-length cases, measured from their testbench logs."""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))

import linkcheck  # noqa: E402

CASES = ["rates_frame252_768_1l", "rates_frame252_816_1l", "rates_frame252_768_2l", "rates_frame252_816_2l"]

# STATED FIGURES
REFERENCE_HZ = 30.72e6
SAMPLE_HZ = 61.44e6
SYMBOL_SAMPLES = 1024 + 128
SYMBOL_RATE = SAMPLE_HZ / SYMBOL_SAMPLES            # 53,333.3 per second, stated as 53,333
WORD_BITS = 12 + 12 + 8                             # I, Q and SINR of one bin
LANE_RATE = 368.64e6
SYMBOL_PS = 1e12 / SYMBOL_RATE
PILOTS = 2
FULL_FRAME = 252

# TOLERANCES
# One link cycle gained or lost over a 252-symbol frame moves a rate by 2.3 ppm, and the 1 ps time
# stamps of the log move it by less than 0.001 ppm, so 1 ppm separates the two.
RATE_PPM = 1.0
# The PLL model restarts its VCO on every reference edge and runs up to 23 ticks from there, each
# a delay of 1 ps precision in that model, so a simulator that rounds them can put a link edge up to
# 12 ps off its ideal time. The log stamps add 0.5 ps. Any change in the design's own timing moves
# a word by an edge-clock cycle (5,425 ps) or more.
TIME_PS = 20.0


class MeasureError(Exception):
    pass


LINE_FIELDS = {"L": 5, "S": 5, "P": 6, "W": 4, "R": 5}


def read_log(path):
    """The log through linkcheck, after a check that every line is one it can parse."""
    if not path.exists():
        raise MeasureError("no log %s" % path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind not in LINE_FIELDS and kind not in ("E", "F"):
                raise MeasureError("%s line %d: unknown line %r" % (path, number, line.strip()[:40]))
            if kind in LINE_FIELDS and len(fields) != LINE_FIELDS[kind]:
                raise MeasureError("%s line %d: %d fields in a %s line" % (path, number, len(fields), kind))
    try:
        log = linkcheck.read_log(path)
    except ValueError as error:
        raise MeasureError("%s: %s" % (path, error))
    if log.failures:
        raise MeasureError("%s: testbench failure: %s" % (path, log.failures[0]))
    if not log.finished:
        raise MeasureError("%s: the command script did not finish" % path)
    return log


def measure(case, log):
    bins, layers, frame_len, latency = case["bins"], case["layers"], case["frame_len"], case["latency"]

    if frame_len != FULL_FRAME:
        raise MeasureError("%d-symbol frames, the rates need %d" % (frame_len, FULL_FRAME))

    symbols, errors = linkcheck.decode_symbols(log.cycles)
    if errors:
        raise MeasureError("link decoding: %s" % errors[0])

    # symbols from frame 0 on
    placed = {}
    for symbol in symbols:
        where = linkcheck.place(log, symbol)
        if where is None or symbol.cut or symbol.stopped or where[0] < 0:
            continue
        key = (where[0], symbol.symbol)
        if key in placed:
            raise MeasureError("symbol %d.%d sent twice" % key)
        placed[key] = symbol
    frame = [placed[key] for key in sorted(placed) if key[0] == 0]
    if (1, 0) not in placed:
        raise MeasureError("no symbol 1.0, so the frame period cannot be measured")
    if not frame or frame[0].symbol != 0:
        raise MeasureError("frame 0 does not start with symbol 0")
    following = placed[(1, 0)]
    # The pilots of frame 0 go out invalid with zero words, because no weights exist before them.
    # They still fill their word slots.
    invalid = [(0, item.symbol) for item in frame
               if item.symbol >= PILOTS and any(not item.flags(layer) & 1 for layer in range(layers))]
    if invalid:
        raise MeasureError("%d data symbols with an invalid layer, first %d.%d" % ((len(invalid),) + invalid[0]))

    valid = [sum(1 for item in frame if item.symbol >= PILOTS and item.flags(layer) & 1) for layer in range(layers)]

    # symbol rate and words over frame 0
    span = (following.time_first - frame[0].time_first) * 1e-12
    symbol_rate = len(frame) / span
    steps = [later.time_first - earlier.time_first for earlier, later in zip(frame, frame[1:] + [following])]
    words = sorted({item.slots for item in frame + [following]})
    bit_rate = sum(item.slots for item in frame) * WORD_BITS / span

    # word times against each symbol's end on the reference grid of its strobe
    first = []
    deviation = []
    last = []
    for (index, number), item in sorted(placed.items()):
        end = log.strobes[index] + (number + 1) * SYMBOL_PS
        first.append(item.time_first - end)
        last.append(item.time_last - end)
        nominal = linkcheck.position_zero(log, index) + (linkcheck.SYMBOL_LINK * (number + 1) + latency) \
            * linkcheck.LINK_PERIOD
        for slot in range(item.slots):
            deviation.append(log.cycles[item.start + 2 * slot].time - nominal - 2 * slot * linkcheck.LINK_PERIOD)
    # The link timeline starts from the strobe's copies, which change HANDOVER_PERIODS reference
    # edges after the strobe's own edge when it arrives before the last datapath edge of its period
    nominal_first = linkcheck.link_model.HANDOVER_PERIODS * linkcheck.REF_PERIOD + linkcheck.SAMPLING_EDGE \
        + (linkcheck.ZERO_DELAY + latency) * linkcheck.LINK_PERIOD

    # lane rate over the longest run of link cycles without a gap
    if not log.cycles:
        raise MeasureError("no link cycles in the log")
    runs = []
    begin = 0
    for i in range(1, len(log.cycles) + 1):
        if i == len(log.cycles) or not linkcheck.contiguous(log.cycles, i - 1, i):
            runs.append((begin, i - 1))
            begin = i
    begin, end = max(runs, key=lambda run: run[1] - run[0])
    if end - begin < linkcheck.SYMBOL_LINK * frame_len:
        raise MeasureError("longest run of link cycles is %d cycles, shorter than a frame" % (end - begin))
    periods = [log.cycles[i + 1].time - log.cycles[i].time for i in range(begin, end)]
    lane_rate = 4 * (end - begin) / ((log.cycles[end].time - log.cycles[begin].time) * 1e-12)

    return {
        "bins": bins, "layers": layers, "symbols": len(frame), "frame_len": frame_len,
        "symbol_rate": symbol_rate, "frame_reference": span * REFERENCE_HZ,
        "step_min": min(steps), "step_max": max(steps),
        "words": words, "valid": valid, "bit_rate": bit_rate, "lane_rate": lane_rate,
        "period_min": min(periods), "period_max": max(periods), "link_cycles": end - begin + 1,
        "first_min": min(first), "first_max": max(first), "first_nominal": nominal_first,
        "last_max": max(last), "deviation": max(abs(value) for value in deviation), "word_count": len(deviation),
    }


def ppm(measured, stated):
    return (measured / stated - 1.0) * 1e6


def rows(figures):
    """(figure, measured, stated, deviation text, pass) for one case."""
    bins = figures["bins"]
    table = []

    off = ppm(figures["symbol_rate"], SYMBOL_RATE)
    table.append(("symbol rate, /s", "%.3f" % figures["symbol_rate"], "%.3f" % SYMBOL_RATE, "%+.4f ppm" % off,
                  abs(off) <= RATE_PPM and figures["symbols"] == figures["frame_len"]))
    stated = figures["frame_len"] * SYMBOL_SAMPLES * REFERENCE_HZ / SAMPLE_HZ
    off = ppm(figures["frame_reference"], stated)
    table.append(("frame period, reference cycles", "%.4f" % figures["frame_reference"], "%.0f" % stated,
                  "%+.4f ppm" % off, abs(off) <= RATE_PPM))
    worst = max(abs(figures["step_min"] - SYMBOL_PS), abs(figures["step_max"] - SYMBOL_PS))
    table.append(("symbol spacing, ps", "%d to %d" % (figures["step_min"], figures["step_max"]), "%.0f" % SYMBOL_PS,
                  "%d ps spread" % (figures["step_max"] - figures["step_min"]), worst <= TIME_PS))
    table.append(("words per symbol and layer", " ".join(str(x) for x in figures["words"]), str(bins), "",
                  figures["words"] == [bins]))
    table.append(("valid data symbols in frame 0", " ".join(str(x) for x in figures["valid"]),
                  str(figures["frame_len"] - PILOTS), "", set(figures["valid"]) == {figures["frame_len"] - PILOTS}))
    stated = bins * WORD_BITS * SYMBOL_RATE
    off = ppm(figures["bit_rate"], stated)
    table.append(("bit rate per layer, Mb/s", "%.4f" % (figures["bit_rate"] / 1e6), "%.4f" % (stated / 1e6),
                  "%+.4f ppm" % off, abs(off) <= RATE_PPM))
    off = ppm(figures["lane_rate"], LANE_RATE)
    table.append(("lane rate, Mb/s", "%.4f" % (figures["lane_rate"] / 1e6), "%.4f" % (LANE_RATE / 1e6),
                  "%+.4f ppm" % off, abs(off) <= RATE_PPM))
    table.append(("link cycle, ps", "%d to %d" % (figures["period_min"], figures["period_max"]),
                  "%.3f" % linkcheck.LINK_PERIOD, "%d cycles" % figures["link_cycles"],
                  figures["period_max"] - figures["period_min"] <= TIME_PS))
    spread = figures["first_max"] - figures["first_min"]
    worst = max(abs(figures["first_max"] - figures["first_nominal"]),
                abs(figures["first_min"] - figures["first_nominal"]))
    table.append(("first word after symbol end, ns",
                  "%.3f to %.3f" % (figures["first_min"] / 1e3, figures["first_max"] / 1e3),
                  "%.3f" % (figures["first_nominal"] / 1e3), "%.1f ps spread" % spread,
                  spread <= TIME_PS and worst <= TIME_PS))
    table.append(("every word against its slot time, ps", "%.1f" % figures["deviation"], "0",
                  "%d words" % figures["word_count"], figures["deviation"] <= TIME_PS))
    limit = 3 * SYMBOL_PS
    table.append(("last word after symbol end, us", "%.3f" % (figures["last_max"] / 1e6), "< %.2f" % (limit / 1e6),
                  "", figures["last_max"] < limit))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=CASES)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "tb", help="build folder of scripts/run_tb.py")
    parser.add_argument("--spec-dir", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()

    failed = 0
    print("%-22s %-38s %-24s %-16s %-18s %s" % ("case", "figure", "measured", "stated", "deviation", "result"))
    for name in args.cases:
        try:
            spec_path = args.spec_dir / (name + ".json")
            if not spec_path.exists():
                raise MeasureError("no case description %s" % spec_path)
            spec = json.loads(spec_path.read_text())
            folder = args.build / "cases" / name
            if not (folder / "case.json").exists():
                raise MeasureError("no case.json in %s" % folder)
            case = json.loads((folder / "case.json").read_text())
            case["latency"] = spec.get("latency", case.get("latency", 2400))
            for field in ("bins", "layers", "frame_len"):
                if case[field] != spec["stimulus"][field]:
                    raise MeasureError("%s %s in %s, %s in the description" % (field, case[field], folder,
                                                                               spec["stimulus"][field]))
            log = read_log(folder / "tb.log")
            table = rows(measure(case, log))
        except Exception as error:          # a log that cannot be measured fails its case
            failed += 1
            print("%-22s FAIL %s: %s" % (name, type(error).__name__, error))
            continue
        for figure, measured, stated, deviation, ok in table:
            failed += not ok
            print("%-22s %-38s %-24s %-16s %-18s %s" % (name, figure, measured, stated, deviation,
                                                         "ok" if ok else "FAIL"))
    print("%d cases, %d failures" % (len(args.cases), failed))
    return 1 if failed or not args.cases else 0


if __name__ == "__main__":
    sys.exit(main())
