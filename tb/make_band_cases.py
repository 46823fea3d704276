#!/usr/bin/env python3
"""Write the band-change cases of the top-level testbench into tests/cases/."""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "model"))

from make_cases import case, scenario_of  # noqa: E402

CASES = ROOT / "tests" / "cases"
PREROLL = 2                             # strobes ahead of stimulus frame 0, which TABLE_SWAP counts

# The new band's table goes into the bank not in use from symbol 5 of the frame of the swap before,
# 1.3 ms of QSPI writes with TABLE_SWAP and BAND straight after, which end in frame 9 of 8-symbol
# frames. The frame count then reads 9 at most, so the swap names frame 11.
CHANGE = 11
SECOND_CHANGE = 22
SYMBOL_END_US = 18.75
LATENCY_BETWEEN = 3600                  # between the 816-bin and 768-bin maxima

# The datapath reset lands between the last covariance write of the pass of symbol 1 and the first
# pair of the pass of symbol 2, 38.28 us after symbol 1 ends. The last write comes about 37.0 us
# after the symbol's end at 816 bins and one layer, 37.3 us with two. The write is issued about
# 1.5 us after its command starts.
RESET_GAP_US = {1: 37.65, 2: 37.8}
WRITE_US = 1.5

OTHER = {768: 816, 816: 768}


def band_bit(bins):
    return 1 if bins == 816 else 0


def status(pending, band, waiting):
    """DP_STATUS[7:5] under the mask e0."""
    return "read 100f e0 %x" % ((pending << 5) | (band_bit(band) << 6) | (waiting << 7))


def swap_status(frame, pending, due):
    """TABLE_SWAP [9:0]."""
    return "read 100a 3ff %x" % (((frame + PREROLL) & 0xFF) | (pending << 8) | (due << 9))


def link_status(bins, latency):
    """LINK_STATUS[4] and [27:16] after a symbol at `bins` was released."""
    clamp = min(latency, {768: 3621, 816: 3525}[bins])
    return "read 2005 fff0010 %x" % ((clamp << 16) | (band_bit(bins) << 4))


def setup(layers, bands, changes, frames, events=None, band_writes=None):
    """Stimulus of a run that starts at bands[0] and changes to bands[i] at frame changes[i - 1],
    each with a table swap, whose table is written from symbol 5 of the frame of the swap before."""
    swaps = [[0, 0]] + [[frame, index + 1] for index, frame in enumerate(changes)]
    if band_writes is None:
        starts = [0] + changes[:-1]
        band_writes = [[start, 5, bins] for start, bins in zip(starts, bands[1:])]
    stimulus = {"scenario": scenario_of(layers), "bins": bands[0], "layers": layers, "frames": frames,
                "frame_len": 8, "band_tables": bands, "table_swaps": swaps, "band_writes": band_writes}
    if events:
        stimulus["events"] = events
    return stimulus


def swap_reads(old, new, frame, start=None):
    """Host reads of the procedure: after the writes, in symbol 1 of the named frame and after its swap
    at symbol 2, which must run ahead of a table load that starts in symbol 5."""
    start = frame - CHANGE if start is None else start
    return [{"at": [start, 5, 0.1], "do": "\n".join([status(1, old, 1), swap_status(frame, 1, 0), "read 100b 2 2"])},
            {"at": [frame, 1, 2.0], "do": "\n".join([status(1, new, 0), swap_status(frame, 1, 1), "read 100b 2 2"])},
            {"at": [frame, 4, 5.0], "do": "\n".join([status(0, new, 0), "read 100a 300 0", "read 100b 2 0"])}]


def change_cases():
    cases = []
    for name, bands in (("up", [768, 816]), ("down", [816, 768])):
        for layers, start in ((1, 0), (2, 1)):
            cases.append(case("band_%s_%dl" % (name, layers), setup(layers, bands, [CHANGE], CHANGE + 2),
                              start, host_procedure=True, events=swap_reads(bands[0], bands[1], CHANGE)))
    return cases


def latency_cases():
    # Both directions in one run at LATENCY 3,600, which the 816-bin clamp cuts to 3,525 and the
    # 768-bin one leaves. LINK_STATUS shows the band and clamp of the last symbol released, read
    # in symbol 4 of the frame before each change and of the changed frame, by when symbol 0 of the
    # new band has left.
    cases = []
    for layers, bands, start in ((1, [768, 816, 768], 1), (2, [816, 768, 816], 0)):
        events = swap_reads(bands[0], bands[1], CHANGE) + swap_reads(bands[1], bands[2], SECOND_CHANGE, CHANGE)
        for frame, bins in ((CHANGE - 1, bands[0]), (CHANGE, bands[1]), (SECOND_CHANGE - 1, bands[1]),
                            (SECOND_CHANGE, bands[2])):
            events.append({"at": [frame, 4, 0.0], "do": link_status(bins, LATENCY_BETWEEN)})
        cases.append(case("band_latency_%dl" % layers,
                          setup(layers, bands, [CHANGE, SECOND_CHANGE], SECOND_CHANGE + 2), start,
                          latency=LATENCY_BETWEEN, host_procedure=True, events=events))
    return cases


def frame_start_cases():
    # BAND written in the cycle of the start of the named frame: it waits for the following frame
    # start, the table swaps at symbol 2 of the named frame at the old band, and DP_STATUS[7] stays
    # set through that frame.
    cases = []
    for layers, bands, start in ((1, [768, 816], 1), (2, [816, 768], 0)):
        old, new = bands
        events = [{"at": [0, 5, 0.1], "do": "\n".join([status(1, old, 0), swap_status(CHANGE, 1, 0)])},
                  {"at": [CHANGE, 1, 2.0], "do": "\n".join([status(1, old, 1), swap_status(CHANGE, 1, 1)])},
                  {"at": [CHANGE, 4, 5.0], "do": "\n".join([status(0, old, 1), "read 100a 300 0", "read 100b 2 0"])},
                  {"at": [CHANGE + 1, 3, 0.0], "do": status(0, new, 0)}]
        cases.append(case("band_frame_start_%dl" % layers,
                          setup(layers, bands, [CHANGE], CHANGE + 3, band_writes=[[CHANGE, 0, new]]), start,
                          host_procedure=True, band_at_frame_start=True, events=events))
    return cases


def reset_cases():
    cases = []
    lost = [{"kind": "antenna_lost", "frame": CHANGE + 1, "symbol": 0, "antenna": a, "end_frame": CHANGE + 3}
            for a in range(4)]

    # Datapath reset between the passes of symbols 1 and 2 of the changed frame, 768 to 816 bins:
    # the band in use stays at 816 bins and the request stays due, and the first data pass after
    # the restart takes it.
    for layers, start in ((1, 0), (2, 1)):
        events = [{"kind": "dp_reset", "frame": CHANGE, "symbol": 2, "pair": 0}] + lost
        reset_at = 2 * SYMBOL_END_US + 0.25 + RESET_GAP_US[layers] - WRITE_US
        host = swap_reads(768, 816, CHANGE)[:2] + [
            {"at": [CHANGE, 0, reset_at], "do": "\n".join(["mark dp reset in the changed frame", "write 4 10",
                                                          "read_error 1000", "write 4 0", status(1, 816, 0),
                                                          swap_status(CHANGE, 1, 1), "read 100b 3 3"])},
            {"at": [CHANGE + 2, 3, 0.0], "do": "\n".join([status(0, 816, 0), "read 100a 300 0", "read 100b 3 0"])}]
        cases.append(case("band_dp_reset_%dl" % layers, setup(layers, [768, 816], [CHANGE], CHANGE + 5, events),
                          start, host_procedure=True, events=host,
                          check={"recovery": [1, 2, 3, 4], "frame_count_restarts": True}))

    # Reference lost for 50 us in symbol 3 of the changed frame, after the pass of symbol 0 and
    # before that of symbol 1, at LATENCY 3,600. LINK_STATUS shows the 768-bin clamp after the link
    # restart until the first symbol is released, then the 816-bin one.
    for layers, start in ((1, 1), (2, 0)):
        events = [{"kind": "reference_lost", "frame": CHANGE, "symbol": 3, "end_frame": CHANGE + 1}] + lost
        loss = "\n".join(["mark reference loss in the changed frame", "ref_stop 50", "poll 2 10 10 18.75",
                          "read 3 10 10", "read_error 1000", "read_error 2000", "clkdivf_skip",
                          "recover 2 370 360 1000", status(1, 816, 0), swap_status(CHANGE, 1, 1)])
        host = swap_reads(768, 816, CHANGE)[:2] + [
            {"at": [CHANGE, 3, 0.2], "do": loss},
            {"at": [CHANGE + 1, 1, 5.0], "do": "read 2005 fff0010 %x" % (LATENCY_BETWEEN << 16)},
            {"at": [CHANGE + 2, 3, 0.0], "do": "\n".join([link_status(816, LATENCY_BETWEEN), status(0, 816, 0),
                                                         "read 100a 300 0"])}]
        cases.append(case("band_ref_loss_%dl" % layers, setup(layers, [768, 816], [CHANGE], CHANGE + 5, events),
                          start, latency=LATENCY_BETWEEN, host_procedure=True, events=host,
                          check={"recovery": [1, 2, 3, 4], "restart": 0, "frames_after_alignment": 2,
                                 "reference_loss": True, "phase_step": True, "frame_count_restarts": True}))
    return cases


def snapshot_cases():
    # Layer capture armed after the pass of symbol 10.6 has started, which ran after the frame start
    # that took 816 bins, and triggered by the host before the pass of symbol 10.7: its record of
    # 769 words is followed by the 817-word records of frame 11. 1,600 words are read back, a whole
    # record of each band and the head of the third.
    cases = []
    for layers, start in ((1, 0), (2, 1)):
        source = 0x40001 | ((layers - 1) << 4)
        events = swap_reads(768, 816, CHANGE) + [
            {"at": [CHANGE, 0, 5.0], "do": "write 3000 %x" % source},
            {"at": [CHANGE, 0, 10.0], "do": "write 3000 %x" % (source + 1)},
            {"at": [CHANGE, 5, 1.0], "do": "snap_wait 200.0\nsnap_read 1600\nsnap_dump"}]
        cases.append(case("band_snap_%dl" % layers, setup(layers, [768, 816], [CHANGE], CHANGE + 2), start,
                          host_procedure=True, tail_frames=22, events=events,
                          check={"snapshot": {"layer": layers - 1, "bands": [0, 1]}}))
    return cases


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for spec in change_cases() + latency_cases() + frame_start_cases() + reset_cases() + snapshot_cases():
        path = CASES / (spec["name"] + ".json")
        path.write_text(json.dumps(spec, indent=1) + "\n")
        print(path.relative_to(ROOT))


if __name__ == "__main__":
    main()
