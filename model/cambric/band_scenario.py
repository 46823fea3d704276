import argparse
import sys
import time

import numpy as np

from . import float_twin, scenarios, top

BAR_DB = 0.5
EDGE = np.r_[0:24, 792:816]             # pass index k at 816 bins


def make(frame_len=32, before=6, after=6, seed=51):
    """Terminals at 768 bins, then a change to 816 bins with a table swap at frame `before`.
    One interferer sits inside the common bins and one inside the upper edge bins, both always on."""
    low = {1: 1, 2: 0, 3: 1, 4: 0}
    narrow = scenarios.block_table(768, [[1, 2, 3, 4]], low)
    wide = scenarios.block_table(816, [[1, 2, 3, 4]], low)
    scenario = scenarios.Scenario(name="band_change", title="768 to 816 bins in operation, interferers in "
                                  "common and edge bins", bins=768, frame_len=frame_len,
                                  frames=before + after, seed=seed)
    scenario.tables = [top.empty_table(768), narrow, wide]
    scenario.table_swaps = [(0, 0), (1, 1), (before, 2)]
    scenario.band_writes = [(before - 2, 5, 816)]
    rng = np.random.default_rng(seed)
    scenario.sources = scenarios.terminal_sources(rng, [narrow], 1, 28.0)
    scenario.sources.append(scenarios.Source("interferer", 18.0, delay=10, grid=(300, 420)))
    scenario.sources.append(scenarios.Source("interferer", 18.0, delay=6, grid=(792, 816)))
    scenario.settle_frames = 1
    return scenario


def fresh_config(scenario, capture):
    """The same settings at 816 bins from power-up, with the table of the wide band."""
    cfg = scenario.config(capture)
    cfg.bins = 816
    cfg.band_writes = []
    cfg.tables = [scenario.tables[2]]
    cfg.table_swaps = [(0, 0)]
    return cfg


def group_sinr(outputs, capture, frame_offset=0, span=None):
    """{frame: {"common": dB, "edge": dB}} over valid data symbols, against the symbols sent, or
    keyed (frame, first symbol) over spans of `span` data symbols."""
    sums = {}
    for out in outputs:
        frame, symbol = out.index
        frame += frame_offset
        if out.pilot or not out.valid or frame >= capture.x.shape[0]:
            continue
        bins = out.symbols.shape[1]
        sent = capture.x[frame, symbol, 0, :bins]
        mask = capture.modulation[frame, symbol, 0, :bins] > 0
        key = frame if span is None else (frame, 2 + (symbol - 2) // span * span)
        edge = np.zeros(bins, dtype=bool)
        if bins == 816:
            edge[EDGE] = True
        for name, select in (("common", mask & ~edge), ("edge", mask & edge)):
            if not select.any():
                continue
            signal, error = sums.setdefault(key, {}).get(name, (0.0, 0.0))
            signal += np.sum(np.abs(sent[select]) ** 2)
            error += np.sum(np.abs(out.symbols[0, select] - sent[select]) ** 2)
            sums[key][name] = (signal, error)
    return {frame: {name: 10.0 * np.log10(s / e) for name, (s, e) in groups.items()}
            for frame, groups in sums.items()}


def run(frame_len=32, before=6, after=6):
    scenario = make(frame_len, before, after)
    capture = scenarios.generate(scenario)
    fixed = top.Receiver(scenario.config(capture)).run(capture.adc, capture.first_sample, scenario.frames)
    twin = float_twin.FloatReceiver(scenario.config(capture)).run(capture.adc, capture.first_sample,
                                                                  scenario.frames)
    offset = before * frame_len * top.SYMBOL - capture.first_sample
    fresh = top.Receiver(fresh_config(scenario, capture)).run(capture.adc[:, offset:], 0, after)
    sinr = {"fixed": group_sinr(fixed, capture), "twin": group_sinr(twin, capture),
            "fresh": group_sinr(fresh, capture, before)}
    spans = {"fixed": group_sinr(fixed, capture, span=6), "twin": group_sinr(twin, capture, span=6),
             "fresh": group_sinr(fresh, capture, before, span=6)}
    return scenario, sinr, spans, fixed


def main(argv=None):
    parser = argparse.ArgumentParser(description="Band change in operation: fixed point, twin and a fresh start.")
    parser.add_argument("--frame-len", type=int, default=32)
    parser.add_argument("--before", type=int, default=6, help="frames at 768 bins")
    parser.add_argument("--after", type=int, default=6, help="frames at 816 bins")
    args = parser.parse_args(argv)
    started = time.time()
    scenario, sinr, spans, fixed = run(args.frame_len, args.before, args.after)

    header = "%5s %4s %8s %8s %8s %7s %8s %8s %8s %7s  %s" % (
        "frame", "bins", "common", "twin", "fresh", "loss", "edge", "twin", "fresh", "loss", "result")
    print(header)
    print("-" * len(header))
    failures = 0
    rows = [(frame, sinr, str(frame)) for frame in range(scenario.settle_frames, scenario.frames)]
    rows += [(key, spans, "%d.%d" % key) for key in sorted(spans["fixed"]) if key[0] in (args.before - 1, args.before)]
    for key, table, label in rows:
        frame = key if table is sinr else key[0]
        row = ["%5s %4d" % (label, 816 if frame >= args.before else 768)]
        result = "ok"
        for name in ("common", "edge"):
            got = table["fixed"].get(key, {}).get(name)
            if got is None:
                row.append("%8s %8s %8s %7s" % ("-", "-", "-", "-"))
                continue
            twin = table["twin"][key][name]
            fresh = table["fresh"].get(key, {}).get(name)
            loss = twin - got
            if abs(loss) > BAR_DB:
                result = "MISS"
                failures += 1
            row.append("%8.2f %8.2f %8s %7.2f" % (got, twin, "-" if fresh is None else "%.2f" % fresh, loss))
        print(" ".join(row) + "  " + result)
    zero = sum(1 for out in fixed if out.band and out.pilot and out.valid and not out.words[0, EDGE].any())
    print("-" * len(header))
    print("%d frames of %d symbols, change at frame %d, %d valid pilot symbols with zero edge words, %.1f s, %s"
          % (scenario.frames, args.frame_len, args.before, zero, time.time() - started,
             "all within %.1f dB" % BAR_DB if not failures else "%d missed" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
