import argparse
import json
import os

import numpy as np

from . import formats, scenarios
from .top import SYMBOL, Event, Receiver

# REGISTER ADDRESSES (cambric_pkg)
REG_FRAME_LEN = 0x1000
REG_BAND = 0x1001
REG_TIMING_ADV = 0x1002
REG_NCO_FREQ0 = 0x1003
REG_NCO_FREQ1 = 0x1004
REG_FFT_SCALE = 0x1005
REG_COV_MU = 0x1006
REG_LOADING = 0x1007
REG_PIVOT_FLOOR = 0x1008
REG_TABLE_SWAP = 0x100A
REG_BIN_MAP = 0x1400
REG_TERMINAL = 0x1800
REG_LATENCY = 0x2000

FLAG_VALID = 1
FLAG_PILOT = 2


def setting_writes(cfg):
    return [
        [REG_FRAME_LEN, cfg.frame_len],
        [REG_BAND, cfg.band],
        [REG_TIMING_ADV, (cfg.timing_adv[1] << 8) | cfg.timing_adv[0]],
        [REG_NCO_FREQ0, cfg.nco_freq[0] & 0xFFFFFFFF],
        [REG_NCO_FREQ1, cfg.nco_freq[1] & 0xFFFFFFFF],
        [REG_FFT_SCALE, cfg.fft_scale],
        [REG_COV_MU, cfg.cov_mu],
        [REG_LOADING, cfg.loading],
        [REG_PIVOT_FLOOR, cfg.pivot_floor],
        [REG_LATENCY, cfg.latency],
    ]


def table_writes(table, swap_frame):
    """Writes that load a table into the bank not in use and request its swap."""
    writes = []
    for k, (first, second) in enumerate(table.bin_map):
        writes.append([REG_BIN_MAP + k, int(first) | (int(second) << 8)])
    for terminal in sorted(set(int(t) for t in np.unique(table.bin_map)) - {0}):
        writes.append([REG_TERMINAL + terminal, int(table.terminal_mod[terminal])])
    writes.append([REG_TABLE_SWAP, swap_frame & 0xFF])
    return writes


def expected_lines(outputs, layers):
    lines = []
    for out in outputs:
        flags = (FLAG_VALID if out.valid else 0) | (FLAG_PILOT if out.pilot else 0)
        for layer in range(layers):
            words = " ".join("%08x" % int(w) for w in out.words[layer])
            lines.append("%d %d %d %d %s" % (out.frame, out.symbol, layer + 1, flags, words))
    return lines


def write_case(folder, name, scenario, first_sample=-4 * SYMBOL, post_samples=4 * SYMBOL):
    """case.json, adc.hex and expected.txt of one testbench case."""
    os.makedirs(folder, exist_ok=True)
    capture = scenarios.generate(scenario, first_sample=first_sample, post_samples=post_samples)
    cfg = scenario.config(capture)
    outputs = Receiver(cfg).run(capture.adc, capture.first_sample, scenario.frames)

    # The first table goes in before the first strobe. A later one may only be written once the
    # previous swap has happened, at the pass of symbol 2, which runs in timeline symbol 4.
    swaps = sorted(scenario.table_swaps)
    writes = setting_writes(cfg) + table_writes(cfg.tables[swaps[0][1]], swaps[0][0])
    events = [event.as_dict() for event in cfg.events]
    host = {}
    for (previous, _), (frame, table) in zip(swaps, swaps[1:]):
        host.setdefault((previous, 5), []).extend(table_writes(cfg.tables[table], frame))
    # BAND follows the table and its TABLE_SWAP when both fall in one symbol
    for frame, symbol, bins in cfg.band_writes:
        host.setdefault((frame, symbol), []).append([REG_BAND, 1 if bins == 816 else 0])
    for frame, symbol, value in cfg.frame_len_writes:
        host.setdefault((frame, symbol), []).append([REG_FRAME_LEN, value])
    for (frame, symbol), host_writes in sorted(host.items()):
        events.append(Event("write", frame=frame, symbol=symbol, writes=host_writes).as_dict())

    case = {
        "name": name,
        "layers": scenario.layers,
        "bins": scenario.bins,
        "frame_len": scenario.frame_len,
        "frames": scenario.frames,
        "first_sample": first_sample,
        "samples": int(capture.adc.shape[1]),
        "latency": cfg.latency,
        "registers": writes,
        **({"band_writes": [list(write) for write in cfg.band_writes]} if cfg.band_writes else {}),
        **({"frame_lens": list(cfg.frame_lens)} if cfg.frame_lens else {}),
        **({"natural_starts": list(cfg.natural_starts)} if cfg.natural_starts else {}),
        "events": events,
        "scenario": scenario.name,
        "seed": scenario.seed,
    }
    with open(os.path.join(folder, "case.json"), "w") as handle:
        handle.write(case_text(case))

    words = formats.pack_adc(capture.adc)
    with open(os.path.join(folder, "adc.hex"), "w") as handle:
        for n in range(words.shape[1]):
            handle.write("%06x %06x %06x %06x\n" % tuple(int(w) for w in words[:, n]))

    with open(os.path.join(folder, "expected.txt"), "w") as handle:
        handle.write("\n".join(expected_lines(outputs, scenario.layers)) + "\n")
    return case


def case_text(case):
    """JSON with one register write or event per line."""
    lines = []
    for key, value in case.items():
        if key in ("registers", "events") and value:
            items = ",\n  ".join(json.dumps(item) for item in value)
            lines.append('"%s": [\n  %s\n ]' % (key, items))
        else:
            lines.append("%s: %s" % (json.dumps(key), json.dumps(value)))
    return "{\n " + ",\n ".join(lines) + "\n}\n"


# CASE LIST
def standard_cases(frames=3, frame_len=8):
    """Short-frame cases at both bands and both layer counts."""
    cases = []
    for layers, name in ((1, "neighbor"), (2, "two_layer")):
        for bins in (768, 816):
            scenario = scenarios.make(name, bins, frame_len=frame_len, frames=frames, quiet_frames=0)
            cases.append(("short_%d_%dl" % (bins, layers), scenario))
    return cases


def fault_cases(frames=3, frame_len=8):
    """Antenna loss and datapath reset, at 768 bins with one layer."""
    lost = scenarios.make("neighbor", 768, frame_len=frame_len, frames=frames, quiet_frames=0)
    lost.events = [Event("antenna_lost", frame=0, symbol=5, antenna=2, end_frame=1)]
    reset = scenarios.make("neighbor", 768, frame_len=frame_len, frames=frames, quiet_frames=0)
    reset.events = [Event("dp_reset", frame=0, symbol=4, pair=100)]
    return [("antenna_lost_768_1l", lost), ("dp_reset_768_1l", reset)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write testbench cases.")
    parser.add_argument("folder", help="output folder, one subfolder per case")
    parser.add_argument("--faults", action="store_true", help="also write the fault cases")
    parser.add_argument("--only", nargs="*", default=None, help="case names")
    args = parser.parse_args(argv)
    cases = standard_cases() + (fault_cases() if args.faults else [])
    for name, scenario in cases:
        if args.only and name not in args.only:
            continue
        case = write_case(os.path.join(args.folder, name), name, scenario)
        print("%-22s %d samples, %d register writes" % (name, case["samples"], len(case["registers"])))


if __name__ == "__main__":
    main()
