#!/usr/bin/env python3
"""Build the top-level testbench, generate its cases from the model and run them."""

import argparse
import concurrent.futures
import dataclasses
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "model"))

import linkcheck  # noqa: E402
from cambric import link  # noqa: E402

BUILD = ROOT / "build" / "tb"
STARTED = time.time()
CASES = ROOT / "tests" / "cases"
SAMPLE_US = 1.0 / 61.44

# The capture readers start at the second frame start after a reset and a symbol is clean only with
# every antenna ok from its first sample, so the first clean pilots are those of the third frame.
# Stimulus frame 0 is therefore the third strobe, and the frames before it carry zeros.
PREROLL_FRAMES = 2


# SOURCES
def packages_first(paths):
    """Packages ahead of the modules that import them, cambric_pkg first."""
    def rank(path):
        text = Path(path).read_text()
        if Path(path).name == "cambric_pkg.sv":
            return 0
        return 1 if re.search(r"^\s*package\s", text, re.M) else 2
    return sorted(paths, key=lambda path: (rank(path), str(path)))


RTL = ROOT / "rtl"


def rtl_sources():
    return packages_first(RTL.glob("*.sv")) + sorted((ROOT / "sim" / "ecp5").glob("*.sv"))


def tb_sources():
    return [ROOT / "tb" / "tb_adc.sv", ROOT / "tb" / "tb_top.sv"]


def compile_verilator(layers, sources, folder, jobs, netlist=False):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1fs", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tb_top", "-GLAYERS=%d" % layers, "-I%s" % (ROOT / "tb"),
               "--Mdir", str(folder), "-o", "sim", "-j", str(jobs), "-CFLAGS", "-O1"]
    testbench = tb_sources()
    if netlist:
        command += ["-DTB_NETLIST"]
    else:
        # SDRAM model behind the pins, as a two-state copy that Verilator can build
        import run_coverage
        testbench = [run_coverage.sdram_model_two_state(folder)] + testbench
        command += ["-DTB_SDRAM_MODEL"]
    command += [str(path) for path in sources] + [str(path) for path in testbench]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return folder / "sim" if result.returncode == 0 else None


# CASES
def load_specs(names, folder):
    """Case descriptions; a case in parts gives one run per part, named case.1, case.2 and so on."""
    specs = []
    for path in sorted(folder.glob("*.json")):
        spec = json.loads(path.read_text())
        spec.setdefault("name", path.stem)
        if names and spec["name"] not in names:
            continue
        if "sweep" in spec:
            for number, steps in enumerate(spec["sweep"]["parts"], 1):
                specs.append(dict(spec, name="%s.%d" % (spec["name"], number), steps=steps, part_of=spec["name"]))
        else:
            specs.append(spec)
    missing = set(names or []) - {spec.get("part_of", spec["name"]) for spec in specs}
    for name in sorted(missing):
        specs.append({"name": name, "missing": True})
    return specs


def generate_stimulus(spec, folder):
    """Case folder from the model: case.json, adc.hex, expected.txt."""
    from cambric import passes, scenarios, stimulus, top
    # a folder that took another case's stimulus holds links, which must not be written through
    for name in ("case.json", "adc.hex", "expected.txt"):
        if (folder / name).is_symlink():
            (folder / name).unlink()
    setup = spec["stimulus"]
    scenario = scenarios.make(setup["scenario"], setup["bins"], frame_len=setup.get("frame_len", 8),
                              frames=setup.get("frames", 3), quiet_frames=setup.get("quiet_frames", 0))
    scenario.events = [top.Event(**event) for event in setup.get("events", [])]
    if "band_tables" in setup:
        # the scenario's allocation at each band, with every interferer across the 816-bin grid
        scenario.tables = [scenarios.make(setup["scenario"], bins, frame_len=scenario.frame_len, frames=1,
                                          quiet_frames=0).tables[0] for bins in setup["band_tables"]]
        scenario.sources = [source if source.kind == "terminal" or source.grid
                            else dataclasses.replace(source, grid=(0, passes.GRID_BINS))
                            for source in scenario.sources]
    if "table_swaps" in setup:
        scenario.table_swaps = [tuple(swap) for swap in setup["table_swaps"]]
    scenario.band_writes = [tuple(write) for write in setup.get("band_writes", [])]
    scenario.frame_lens = tuple(setup.get("frame_lens", ()))
    scenario.natural_starts = tuple(setup.get("natural_starts", ()))
    scenario.frame_len_writes = [tuple(write) for write in setup.get("frame_len_writes", [])]
    for name, value in setup.get("settings", {}).items():
        scenario.settings[name] = tuple(value) if isinstance(value, list) else value
    case = stimulus.write_case(str(folder), spec["name"], scenario)
    if case["layers"] != setup["layers"]:
        raise ValueError("scenario has %d layers, case asks for %d" % (case["layers"], setup["layers"]))


def link_stimulus(spec, folder, source):
    for name in ("case.json", "adc.hex", "expected.txt"):
        target = folder / name
        if target.exists() or target.is_symlink():
            target.unlink()
        if not (source / name).exists():
            raise FileNotFoundError("%s has no %s" % (source, name))
        target.symlink_to((source / name).resolve())


def case_latency(spec, case):
    value = spec.get("latency", case.get("latency", 2400))
    # "floor", "max" or either with an offset ("floor-1"), resolved from the model
    if isinstance(value, str):
        found = re.fullmatch(r"(floor|max)([+-]\d+)?", value)
        if not found:
            raise ValueError("latency %r is neither a number nor floor or max" % value)
        # with a band change, the maximum is that of the widest clamp among the bands of the run
        bands = {case["bins"]} | {bins for _, _, bins in case.get("band_writes", [])}
        base = link.latency_floor(case["layers"]) if found.group(1) == "floor" else \
            max(link.LATENCY_MAX[bins] for bins in bands)
        value = base + int(found.group(2) or 0)
    return value


def register_write(address, data, preroll):
    """A write command. Frame numbers in registers count strobes, so they move by the preroll."""
    if address == 0x100A:
        data = (data + preroll) & 0xFF
    return "write %x %x" % (address, data)


# Field masks of the settings that a readback compares
SETTING_MASKS = {0x1000: 0xFF, 0x1001: 0x1, 0x1002: 0x7F7F, 0x1003: 0xFFFFFFFF, 0x1004: 0xFFFFFFFF,
                 0x1005: 0x3FF, 0x1006: 0xF, 0x1007: 0xFFFFFF, 0x1008: 0x3FFFF, 0x100D: 0xFFF,
                 0x2000: 0xFFF, 0x2001: 0xFFFF, 0x2002: 0xFFFFFFFF, 0x2003: 0x7FFFFFFF}


def readback(writes):
    """Reads that compare every setting written so far with its last written value."""
    last = {}
    for address, data in writes:
        if address in SETTING_MASKS:
            last[address] = data
    return "\n".join("read %x %x %x" % (address, SETTING_MASKS[address], last[address] & SETTING_MASKS[address])
                     for address in sorted(last))


def hex_lines(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.strip())


def write_commands(spec, case, folder):
    adc = spec.get("adc", {})
    phases = adc.get("phase_ps", [4000.0, 6500.0, 8500.0, 5200.0])
    drift = adc.get("drift_ps", [0.0, 0.0, 0.0, 0.0])
    period = adc.get("drift_period_us", [310.0, 270.0, 230.0, 190.0])
    skews = adc.get("skew_ps", [[120.0, -150.0, 60.0, -40.0, 0.0]] * 4)
    first = case["first_sample"]
    lead = -first * SAMPLE_US + 5.0
    lines = []
    for a in range(4):
        lines.append("adc %d %.1f %.1f %.1f 0.0 %s" % (a, phases[a], drift[a], period[a],
                                                      " ".join("%.1f" % s for s in skews[a])))
    lines.append("load %s %d %d" % (folder / "adc.hex", hex_lines(folder / "adc.hex"), first))
    lines.append("wait_us %.1f" % spec.get("boot_us", 30.0))
    if "ready_polls" in spec:
        for address, mask, value, timeout in spec["ready_polls"]:
            lines.append("poll %x %x %x %.1f" % (address, mask, value, timeout))
    else:
        lines.append("poll 2 60 60 100.0")          # STATUS: PLL_REF locked, link phase found
    preroll = spec.get("preroll_frames", PREROLL_FRAMES)
    written = []
    for address, data in case.get("registers", []) + spec.get("link_settings", []):
        if address != 0x2000:
            lines.append(register_write(address, data, preroll))
            written.append((address, data))
    lines.append("write 2000 %x" % case["latency"])
    written.append((0x2000, case["latency"]))
    alignment = []
    if spec.get("wait_alignment", True):
        # HIST_STATUS of each antenna through the HIST_CTRL select, settings at their power-up values
        for a in range(4):
            alignment.append("write 100c %x" % (0x02000008 | (a << 4)))
            alignment.append("poll_any 100e ff000000 800.0")
        alignment.append("write 100c 2000008")
    lines += alignment
    for command in spec.get("strobe_setup", []):
        lines.append(command)
    frames = case["frames"]
    strobes = spec.get("strobes", frames + spec.get("tail_frames", 1))
    if "steps" in spec:
        lines += sweep_commands(spec, case, lead, strobes, preroll, alignment)
        (folder / "commands.txt").write_text("\n".join(lines) + "\n")
        return
    lines.append("frames %.2f %d %d %d" % (lead, case["frame_len"], strobes, preroll))
    if case.get("frame_lens"):
        lines.append("frame_symbols %d %s" % (len(case["frame_lens"]), " ".join(str(n) for n in case["frame_lens"])))
    lines += ["strobe_skip %d" % frame for frame in case.get("natural_starts", [])]
    actions = [(tuple(event["at"]), event["do"]) for event in spec.get("events", [])]
    for event in case.get("events", []):
        if event["kind"] == "write":
            actions.append(host_writes(spec, case, event, preroll))
    for (frame, symbol, offset), action in sorted(actions):
        lines.append("at %d %d %.3f" % (frame, symbol, offset))
        lines.append(action.replace("readback", readback(written)) if "readback" in action.split("\n") else action)
    lines.append("at %d %d 0.0" % (frames + spec.get("tail_frames", 1) - 1, spec.get("tail_symbols", 4)))
    lines.append("finish")
    (folder / "commands.txt").write_text("\n".join(lines) + "\n")


def host_writes(spec, case, event, preroll):
    """(at, commands) of the model's register writes in one symbol.

    With host_procedure, the frame count is read ahead of every TABLE_SWAP, which must name a frame
    at least two frame starts later (interface, Band change). With band_at_frame_start, a lone
    BAND write in symbol 0 of a frame is made in the cycle of that frame's start instead.
    """
    frame, symbol = event["frame"], event["symbol"]
    writes = event["writes"]
    if spec.get("band_at_frame_start") and symbol == 0 and [address for address, _ in writes] == [0x1001]:
        return ((frame - 1, case["frame_len"] - 1, 5.0), "write_at_frame_start %d 1001 %x" % (frame, writes[0][1]))
    lines = []
    for address, data in writes:
        if address == 0x100A and spec.get("host_procedure"):
            lines.append("frame_margin %x 2" % ((data + preroll) & 0xFF))
        lines.append(register_write(address, data, preroll))
    return (frame, symbol, 0.0), "\n".join(lines)


def sweep_delay(step):
    """Strobe delay of a sweep step in ns: 1.00 ns plus a quarter datapath cycle per step."""
    return 1.0 + step * 1000.0 / 122.88 / 4.0


def sweep_commands(spec, case, lead, strobes, preroll, alignment):
    """Steps of a strobe sweep, each after a reference stop: strobes of the case's frames, with
    INVALID_COUNT cleared after the thaw and read back once the last symbol has left. The stop
    comes in the tail frame after its first pilot pass and before its second."""
    sweep = spec["sweep"]
    frames = case["frames"]
    lines = []
    for number, step in enumerate(spec["steps"]):
        if number:
            lines += ["mark step %d" % step, "ref_stop %.1f" % sweep["stop_us"], "poll 2 10 10 18.75",
                      "strobe_delay %.4f" % sweep_delay(step)]
            if step % 2:
                lines.append("clkdivf_skip")
            lines.append("recover 2 370 360 1000")
            lines += alignment
        else:
            lines.append("strobe_delay %.4f" % sweep_delay(step))
        lines.append("frames %.2f %d %d %d" % (lead, case["frame_len"], strobes, preroll))
        lines += ["at 0 3 0.5", "write 2004 0", "at %d 2 2.0" % frames, "read 2004 ffffffff 0",
                  "at %d %d %.1f" % (frames, sweep["stop"][0], sweep["stop"][1])]
    lines += ["at %d %d 0.0" % (frames, spec.get("tail_symbols", 4)), "finish"]
    return lines


def run_case(spec, binary, folder, timeout, plusargs, check_only=False):
    case = json.loads((folder / "case.json").read_text())
    case["latency"] = case_latency(spec, case)
    start = time.time()
    if not check_only:
        write_commands(spec, case, folder)
        command = [str(binary), "+case=%s" % folder] + plusargs + ["+%s" % arg for arg in spec.get("plusargs", [])]
        try:
            with open(folder / "sim.log", "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            return ["simulation timed out after %d s" % timeout], []
        if code != 0:
            return ["simulator exited with %d" % code], []
    elapsed = time.time() - start
    if not (folder / "tb.log").exists():
        return ["no testbench log"], []
    if "steps" in spec:
        errors, notes = check_sweep(spec, case, folder)
        return errors, notes + ["%.0f s" % elapsed]
    log = linkcheck.read_log(folder / "tb.log")
    options = spec.get("check", {})
    extend_strobes(log)
    if options.get("link_timeline"):
        linkcheck.follow_link_timeline(log)
    if "recovery" in options:
        try:
            folder, note = derive_recovery(spec, case, log, folder, options["recovery"])
        except RecoveryError as error:
            return [str(error)], []
    if "slip_search" in options:
        try:
            folder, note = find_slip(spec, case, log, folder, options)
        except RecoveryError as error:
            return [str(error)], []
        options = dict(options, recovery_note=note)
    if (folder / "case.json").exists():
        case = dict(json.loads((folder / "case.json").read_text()), latency=case["latency"])
    restarts = [event["end_frame"] for event in case.get("events", []) if event.get("kind") == "reference_lost"]
    counts = {}
    expected, order = linkcheck.read_expected(folder / "expected.txt", restarts, counts)
    if options.get("link_timeline"):
        options = dict(options, expected_counts=counts)
    if "last_symbol" in options:
        # the run ends inside a long frame, so the model's later symbols are never sent
        last = tuple(options["last_symbol"])
        order = [key for key in order if key <= last]
        expected = {key: expected[key] for key in order}
    errors, notes = linkcheck.check_case(log, case, expected, order, options)
    if "snapshot" in options:
        snap_errors, snap_notes = linkcheck.check_snapshot(log, expected, **options["snapshot"])
        errors += snap_errors
        notes += snap_notes
    if options.get("timeline_starts"):
        errors += linkcheck.check_timeline_starts(log)[0]
    for kind in options.get("release_in_strobe", []):
        found = [high for _, name, high in linkcheck.releases_in_strobe(log) if name == kind]
        if not found or not found[-1]:
            errors.append("%s not released while its strobe copy was high" % kind)
    if "recovery" in options:
        notes.append(note)
    if "recovery_note" in options:
        notes.append(options["recovery_note"])
    notes.append("%.0f s" % elapsed)
    return errors, notes


def extend_strobes(log):
    """Both timelines run on after the last strobe, so later frames are placed where their strobes
    would have been, as far apart as the last two strobes."""
    if log.strobes and log.cycles:
        index = max(log.strobes) + 1
        period = log.strobe_period
        if index - 2 in log.strobes:
            period = round((log.strobes[index - 1] - log.strobes[index - 2]) / linkcheck.REF_PERIOD)
        while True:
            edge = round(log.strobes[index - 1] / linkcheck.REF_PERIOD) + period
            if edge * linkcheck.REF_PERIOD > log.cycles[-1].time:
                break
            log.strobes[index] = int(round(edge * linkcheck.REF_PERIOD))
            index += 1


def sweep_expected(spec, folder):
    """Expected output of every step of a sweep from one receiver run step after step.

    The covariances and factors are kept through the reference stops, so each step starts from
    the state that the one before left, with the pass controller reset as the datapath reset
    leaves it. A step whose strobe is handed on a reference period later sees its frame marks
    two samples later on every antenna.
    """
    from cambric import scenarios, stimulus, top
    base = spec["stimulus"].get("same_as")
    setup = spec["stimulus"] if base is None else next(
        s for s in load_specs([base], CASES) if not s.get("missing"))["stimulus"]
    scenario = scenarios.make(setup["scenario"], setup["bins"], frame_len=setup.get("frame_len", 8),
                              frames=setup.get("frames", 3), quiet_frames=setup.get("quiet_frames", 0))
    capture = scenarios.generate(scenario, first_sample=-4 * top.SYMBOL, post_samples=4 * top.SYMBOL)
    receiver = top.Receiver(scenario.config(capture))
    results = []
    for step in spec["steps"]:
        late = sweep_delay(step) * 1e3 >= linkcheck.LAST_TAKEN
        receiver.cfg.events = [top.Event("antenna_slip", frame=0, antenna=a, samples=2) for a in range(4)] if late else []
        receiver.passes.reset()
        outputs = receiver.run(capture.adc, capture.first_sample, scenario.frames)
        path = folder / ("expected_step%d.txt" % step)
        path.write_text("\n".join(stimulus.expected_lines(outputs, setup["layers"])) + "\n")
        results.append(linkcheck.read_expected(path))
    return results


def check_sweep(spec, case, folder):
    """Every step checked as a case of its own against the model, word times, frame marks and
    timeline starts compared with the first step of the run."""
    full = linkcheck.read_log(folder / "tb.log")
    errors = ["testbench: " + text for text in full.failures]
    if not full.finished:
        errors.append("simulation ended before the command script finished")
    steps = linkcheck.read_steps(folder / "tb.log")
    if len(steps) != len(spec["steps"]):
        return errors + ["%d steps in the log, expected %d" % (len(steps), len(spec["steps"]))], []
    expected = sweep_expected(spec, folder)
    if expected[0][0] != linkcheck.read_expected(folder / "expected.txt")[0]:
        errors.append("model: the first step differs from the case's own expected output")
    notes = []
    reference = None
    for (table, order), step, log in zip(expected, spec["steps"], steps):
        log.finished = full.finished
        log.failures = []
        extend_strobes(log)
        where = "step %d (%.2f ns)" % (step, sweep_delay(step))
        step_errors, _ = linkcheck.check_case(log, case, table, order, spec.get("check", {}))
        symbols, _ = linkcheck.decode_symbols(log.cycles)
        # the tail frame's symbols are cut by the next stop, or not, so only the case's symbols count
        times = {key: time for key, time in linkcheck.first_word_times(log, symbols).items() if key in table}
        marks = linkcheck.mark_offsets(log)
        late = sweep_delay(step) * 1e3 >= linkcheck.LAST_TAKEN
        if reference is None:
            starts, link_offset = linkcheck.check_timeline_starts(log)
            step_errors += starts
            reference = (times, marks, link_offset)
        else:
            step_errors += linkcheck.check_timeline_starts(log, reference[2])[0]
            move = 3 * linkcheck.LINK_PERIOD if late else 0.0
            moved = [key for key in reference[0] if key in times and abs(times[key] - reference[0][key] - move) > 5]
            if moved:
                key = moved[0]
                step_errors.append("%d first-word times differ from the first step, symbol %d.%d by %.3f ns"
                                   % (len(moved), key[0], key[1], (times[key] - reference[0][key]) / 1e3))
            if set(times) != set(reference[0]):
                step_errors.append("symbols sent differ from the first step")
            shift = 2 if late else 0
            want = {a: [value + shift for value in values] for a, values in reference[1].items()}
            if marks != want:
                step_errors.append("frame marks %s, expected %s" % (marks, want))
        if not marks:
            step_errors.append("no frame mark logged")
        errors += ["%s: %s" % (where, text) for text in step_errors]
        notes.append("%d: %d symbols" % (step, len(times)))
    return errors, ["steps " + ", ".join(notes)]


class RecoveryError(Exception):
    pass


def find_slip(spec, case, log, folder, options):
    """Expected output for the frame at which an ADC's frame mark moved by one sample.

    An ADC off frequency moves its sample boundaries through the strobe, and from some frame on the
    capture marks the next sample. That frame depends on where the capture sees the strobe, so every
    frame is tried, and the case passes only if one single slip gives every word and flag.
    """
    search = options["slip_search"]
    tried = []
    for frame in range(case["frames"]):
        derived = dict(spec, stimulus=dict(spec["stimulus"]))
        derived["stimulus"]["events"] = list(spec["stimulus"].get("events", [])) + [
            {"kind": "antenna_slip", "frame": frame, "symbol": 0, "antenna": search["antenna"],
             "samples": search["samples"]}]
        target = folder / ("slip%d" % frame)
        target.mkdir(exist_ok=True)
        generate_stimulus(derived, target)
        expected, order = linkcheck.read_expected(target / "expected.txt")
        errors, _ = linkcheck.check_case(log, case, expected, order, options)
        if not errors:
            return target, "ADC %d marks one sample later from frame %d" % (search["antenna"], frame)
        tried.append("frame %d: %d errors" % (frame, len(errors)))
    raise RecoveryError("no single slip frame matches (%s)" % ", ".join(tried))


RECOVERY_LIMIT_US = 1000.0


def derive_recovery(spec, case, log, folder, index):
    """Expected output for the frame in which the design recovered from a fault.

    The model needs the first frame after the fault whose pilots are clean. That depends on the
    design's realignment time, so it is taken from the first valid data symbol that the design
    sent after the fault, checked against the 1 ms recovery limit, and the model is run again.
    """
    indices = index if isinstance(index, list) else [index]
    options = spec.get("check", {})
    event = dict(spec["stimulus"]["events"][options.get("restart", indices[0])])
    found = linkcheck.first_valid_after(log, case["frame_len"], event["frame"], event["symbol"])
    if found is None:
        raise RecoveryError("no valid symbol after the fault at %d.%d before the run ended"
                            % (event["frame"], event["symbol"]))
    frame, symbol = found
    if symbol != 2:
        raise RecoveryError("first valid symbol after the fault is %d.%d, not a frame's first data symbol"
                            % found)
    fault_times = [time for time, text in log.events
                   if text.split()[0] in ("dropout", "pattern", "osc_stop", "mark", "ref_stop")]
    back = log.strobes[frame] - (fault_times[0] if fault_times else 0)
    note = "antenna back for frame %d, %.0f us after the fault" % (frame, back / 1e6)
    if "frames_after_alignment" in options:
        # valid again at the first frame whose pilots were captured after realignment
        note = realignment(log, frame, options["frames_after_alignment"])
    elif back > RECOVERY_LIMIT_US * 1e6:
        raise RecoveryError("antenna back %.0f us after the fault, limit %.0f us" % (back / 1e6, RECOVERY_LIMIT_US))
    derived = dict(spec, stimulus=dict(spec["stimulus"]))
    derived["stimulus"]["events"] = [dict(item) for item in spec["stimulus"]["events"]]
    for position in indices:
        derived["stimulus"]["events"][position]["end_frame"] = frame
    if "restart" in options:
        # the timelines restart at the first strobe after the link and datapath leave reset
        restart = linkcheck.first_frame_after_gap(log)
        if restart is None:
            raise RecoveryError("no link symbol after the reference returned")
        derived["stimulus"]["events"][options["restart"]]["end_frame"] = restart
        for position in indices:
            derived["stimulus"]["events"][position]["frame"] = restart
    target = folder / "derived"
    target.mkdir(exist_ok=True)
    generate_stimulus(derived, target)
    if (target / "adc.hex").read_bytes() != (folder / "adc.hex").read_bytes():
        raise RecoveryError("model run for the recovery frame gave different ADC samples")
    return target, note


def realignment(log, frame, frames_after):
    """Check that `frame` is the first whose pilots were captured after the realignment."""
    found = [text.split() for time, text in log.events if text.startswith("recovered")]
    if not found:
        raise RecoveryError("no alignment recovery in the log")
    returned, done, miss = int(found[-1][2]), [t for t, text in log.events if text.startswith("recovered")][-1], \
        int(found[-1][3])
    alignment = (done - returned) / 1e6
    if alignment > RECOVERY_LIMIT_US:
        raise RecoveryError("alignment %.0f us after the clock's return, limit %.0f us" % (alignment, RECOVERY_LIMIT_US))
    # the frame frames_after before the valid one is the first to start after the alignment
    later = [index for index in sorted(log.strobes) if log.strobes[index] > miss - 4e6]
    if not later:
        raise RecoveryError("no strobe after the alignment")
    if frame - frames_after != later[0] and not (frame - frames_after == later[0] + 1
                                                    and log.strobes[later[0]] < done):
        raise RecoveryError("valid again at frame %d, expected %d frames after frame %d, the first after the alignment"
                            % (frame, frames_after, later[0]))
    return "aligned %.1f us after the clock's return, valid from frame %d (%.0f us)" % (
        alignment, frame, (log.strobes[frame] - returned) / 1e6)


# NETLISTS
def yosys(script, log):
    with open(log, "w") as handle:
        return subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT).returncode == 0


def primitive_stubs(folder, sources):
    """Blackbox views of the ECP5 primitives that read_slang must see."""
    stubs = folder / "stubs.v"
    subprocess.run([sys.executable, str(ROOT / "tb" / "gate" / "primitive_stubs.py"), str(stubs)]
                   + [str(path) for path in sources], check=True, stdout=subprocess.DEVNULL)
    return stubs


def design_files():
    return packages_first(RTL.glob("*.sv"))


def declared_parameters(text, module):
    """{name: default} of a module's parameters, one declaration or a list of them per line."""
    body = re.search(r"module\s+%s\b(.*?)endmodule" % module, text, re.S)
    if body is None:
        raise SystemExit("no module %s in the cell library or the simulation models" % module)
    lines = [line for line in body.group(1).splitlines() if line.strip().startswith("parameter")]
    return {name: value.strip('"') for line in lines
            for name, value in re.findall(r"(\w+)\s*=\s*(\"[^\"]*\"|[^,;]+)", line)}


def model_parameters():
    """yosys commands that drop the DP16KD parameters which the simulation model does not declare.

    read_slang gives an instance every parameter of the library's blackbox, so the netlists carry
    names that only the vendor model knows. A dropped parameter must hold its library default.
    """
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    library = declared_parameters((Path(share) / "ecp5" / "cells_sim.v").read_text(), "DP16KD")
    model = declared_parameters((ROOT / "sim" / "ecp5" / "dp16kd.sv").read_text(), "DP16KD")
    extra = sorted(set(library) - set(model))
    if not extra:
        return "select -assert-any *"
    checks = "; ".join("select -assert-none t:DP16KD r:%s!=%s %%i" % (name, library[name]) for name in extra)
    return checks + "; setparam %s t:DP16KD" % " ".join("-unset %s" % name for name in extra)


def elaborated_rtl(folder, layers):
    """The RTL elaborated by yosys into one plain Verilog module, for Icarus.

    Flops with an asynchronous reset get their reset value as power-up value, as on the ECP5.
    Flops with neither a reset nor an initial value stay unknown.
    """
    folder.mkdir(parents=True, exist_ok=True)
    sources = " ".join(str(path) for path in design_files())
    stubs = primitive_stubs(folder, design_files())
    if not yosys("read_slang -v %s %s --top cambric_top -G LAYERS=%d; proc; bwmuxmap; opt_clean; "
                 "%s; write_json %s" % (stubs, sources, layers, model_parameters(), folder / "rtl.json"),
                 folder / "elaborate.log"):
        return None
    subprocess.run([sys.executable, str(ROOT / "tb" / "gate" / "power_up.py"), str(folder / "rtl.json"),
                    str(folder / "rtl_init.json")], check=True, stdout=subprocess.DEVNULL)
    if not yosys("read_json %s; write_verilog -noattr %s" % (folder / "rtl_init.json", folder / "rtl.v"),
                 folder / "write.log"):
        return None
    return folder / "rtl.v"


def gate_netlist(folder, layers):
    folder.mkdir(parents=True, exist_ok=True)
    sources = " ".join(str(path) for path in design_files())
    stubs = primitive_stubs(folder, design_files())
    netlist = folder / "cambric_top_net.v"
    # The flip-flop mapping of flow/synth.tcl: synchronous resets as logic in front of D.
    if not yosys("read_slang -v %s %s --top cambric_top -G LAYERS=%d; synth_ecp5 -top cambric_top -run :map_ffs; "
                 "dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r; "
                 "synth_ecp5 -top cambric_top -run map_ffs:; "
                 "tee -o %s stat; %s; write_verilog -noattr %s"
                 % (stubs, sources, layers, folder / "stat.txt", model_parameters(), netlist),
                 folder / "synth.log"):
        return None
    return netlist


XCHECK_COMMANDS = """wait_us 30.0
poll 2 60 60 100.0
xcheck
read 0 ffffffff 43495243
write 6 5a5a0ff0
read 6 ffffffff 5a5a0ff0
read 2000 fff 960
write 1000 8
read 1000 ff 8
write 3000 0
read 3000 0 0
mark reset of the datapath and link domains alone
write 4 30
wait_us 2.0
write 4 0
read 1000 ff 8
read 2000 fff 960
read 6 ffffffff 5a5a0ff0
wait_us 5.0
finish
"""


def icarus_check(build, timeout):
    """Four-state run: no unknown value on a control output after reset."""
    folder = build / "icarus"
    netlist = elaborated_rtl(folder, 1)
    if netlist is None:
        return ["yosys could not elaborate the RTL, see %s" % folder], []
    binary = folder / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-DTB_NETLIST", "-o", str(binary), "-I", str(ROOT / "tb"), "-s", "tb_top",
               str(netlist)] + [str(path) for path in sorted((ROOT / "sim" / "ecp5").glob("*.sv"))] + \
              [str(ROOT / "tb" / "gate" / "ecp5_cells.sv")] + [str(path) for path in tb_sources()]
    with open(folder / "iverilog.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return ["iverilog failed, see %s" % (folder / "iverilog.log")], []
    case = folder / "case"
    case.mkdir(exist_ok=True)
    (case / "commands.txt").write_text(XCHECK_COMMANDS)
    start = time.time()
    try:
        with open(case / "sim.log", "w") as log:
            code = subprocess.run(["vvp", "-n", str(binary), "+case=%s" % case, "+clkdivf_start=0"],
                                  stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return ["Icarus run timed out after %d s" % timeout], []
    if code != 0 or not (case / "tb.log").exists():
        return ["vvp exited with %d" % code], []
    log = linkcheck.read_log(case / "tb.log")
    errors = ["testbench: " + text for text in log.failures]
    if not log.finished:
        errors.append("command script did not finish")
    if not log.cycles:
        errors.append("no link clock at the pins")
    return errors, ["%.0f us simulated in %.0f s" % (log.events[-1][0] / 1e6 if log.events else 0, time.time() - start)]


GATE_CASE = "short_768_1l"


def gate_smoke(build, spec_dir, timeout, jobs):
    """The first main case on the synth_ecp5 netlist with the project's cell models."""
    folder = build / "gate"
    netlist = gate_netlist(folder, 1)
    if netlist is None:
        return ["synth_ecp5 failed, see %s" % (folder / "synth.log")], []
    sources = [netlist, ROOT / "tb" / "gate" / "ecp5_cells.sv"] + sorted((ROOT / "sim" / "ecp5").glob("*.sv"))
    binary = compile_verilator(1, sources, folder / "obj", jobs, netlist=True)
    if binary is None:
        return ["verilator build of the netlist failed, see %s" % (folder / "obj" / "build.log")], []
    spec = next(s for s in load_specs([GATE_CASE], spec_dir) if not s.get("missing"))
    case = (build / "cases" / GATE_CASE).resolve()
    if not (case / "expected.txt").exists():
        case.mkdir(parents=True, exist_ok=True)
        generate_stimulus(spec, case)
    gate_case = (folder / "case").resolve()
    gate_case.mkdir(exist_ok=True)
    link_stimulus(spec, gate_case, case)
    return run_case(spec, binary, gate_case, timeout, [])


def report(results):
    passed = failed = 0
    for name in sorted(results):
        errors, notes = results[name]
        if errors:
            failed += 1
            more = " (+%d more)" % (len(errors) - 4) if len(errors) > 4 else ""
            print("FAIL %s: %s" % (name, "; ".join(errors[:4]) + more))
        else:
            passed += 1
            print("PASS %s (%s)" % (name, ", ".join(notes)))
    print("%d passed, %d failed in %.0f s" % (passed, failed, time.time() - STARTED))
    return 1 if failed or not passed else 0


def check_only(specs, args):
    results = {}
    for spec in specs:
        folder = (args.build / "cases" / spec["name"]).resolve()
        try:
            results[spec["name"]] = run_case(spec, None, folder, 0, [], check_only=True)
        except Exception as error:
            results[spec["name"]] = (["checker: %s: %s" % (type(error).__name__, error)], [])
    return report(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names, all of tests/cases by default")
    parser.add_argument("--main", action="store_true", help="only the cases marked main")
    parser.add_argument("--icarus", action="store_true", help="also the four-state Icarus run")
    parser.add_argument("--gate", action="store_true", help="also the gate-level smoke run")
    parser.add_argument("--no-cases", action="store_true", help="skip the cases of tests/cases")
    parser.add_argument("--rtl", type=Path, help="design folder instead of rtl/")
    parser.add_argument("--check-only", action="store_true", help="check the logs of the last run again")
    parser.add_argument("--jobs", type=int, default=15)
    parser.add_argument("--timeout", type=int, default=900, help="seconds per simulation")
    parser.add_argument("--sources", nargs="+", type=Path, help="design files instead of rtl/ and sim/ecp5/")
    parser.add_argument("--case-dir", type=Path, help="take case folders from here instead of the model")
    parser.add_argument("--plusarg", action="append", default=[], help="extra simulator plusarg")
    parser.add_argument("--build", type=Path, default=BUILD)
    parser.add_argument("--spec-dir", type=Path, default=CASES, help="case descriptions")
    args = parser.parse_args()
    global RTL
    if args.rtl:
        RTL = args.rtl.resolve()

    specs = [] if args.no_cases else load_specs(args.cases, args.spec_dir)
    if args.main:
        specs = [spec for spec in specs if spec.get("main") or spec.get("missing")]
    results = {}
    for spec in specs:
        if spec.get("missing"):
            results[spec["name"]] = (["no such case in tests/cases"], [])
    specs = [spec for spec in specs if not spec.get("missing")]
    if args.check_only:
        return check_only(specs, args)

    # stimulus and build, in parallel
    sources = args.sources or rtl_sources()
    layer_set = sorted({spec["stimulus"]["layers"] for spec in specs})
    if not specs and not (args.icarus or args.gate):
        print("nothing to run")
        return 1
    folders = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        builds = {layers: pool.submit(compile_verilator, layers, sources, args.build / ("obj_l%d" % layers),
                                      max(1, args.jobs // max(1, len(layer_set))))
                  for layers in layer_set}
        stimuli = {}
        for spec in specs:
            folder = (args.build / "cases" / spec["name"]).resolve()
            folders[spec["name"]] = folder
            folder.mkdir(parents=True, exist_ok=True)
            if args.case_dir:
                link_stimulus(spec, folder, args.case_dir / spec["name"])
            elif "same_as" not in spec["stimulus"]:
                stimuli[spec["name"]] = pool.submit(generate_stimulus, spec, folder)
        for name, future in stimuli.items():
            try:
                future.result()
            except Exception as error:          # the case fails, the others go on
                results[name] = (["stimulus: %s: %s" % (type(error).__name__, error)], [])
        for spec in specs:
            base = spec["stimulus"].get("same_as")
            if base and not args.case_dir:
                try:
                    source = (args.build / "cases" / base).resolve()
                    if base not in folders:
                        source.mkdir(parents=True, exist_ok=True)
                        found = [s for s in load_specs([base], args.spec_dir) + load_specs([base], CASES)
                                 if not s.get("missing")]
                        if not found:
                            raise ValueError("no case %s to take the stimulus from" % base)
                        generate_stimulus(found[0], source)
                    elif base in results:
                        raise RuntimeError("stimulus of %s failed" % base)
                    link_stimulus(spec, folders[spec["name"]], source)
                except Exception as error:
                    results[spec["name"]] = (["stimulus: %s: %s" % (type(error).__name__, error)], [])
        binaries = {}
        for layers, future in builds.items():
            binaries[layers] = future.result()
            if binaries[layers] is None:
                print("verilator build for LAYERS=%d failed, see %s"
                      % (layers, args.build / ("obj_l%d" % layers) / "build.log"))

        runs = {}
        if args.icarus:
            runs["icarus_xcheck"] = pool.submit(icarus_check, args.build.resolve(), args.timeout)
        if args.gate:
            runs["gate_smoke"] = pool.submit(gate_smoke, args.build.resolve(), args.spec_dir, args.timeout, args.jobs)
        for spec in specs:
            name = spec["name"]
            if name in results:
                continue
            binary = binaries[spec["stimulus"]["layers"]]
            if binary is None:
                results[name] = (["verilator build failed"], [])
                continue
            timeout = max(args.timeout, spec.get("timeout", 0))
            runs[name] = pool.submit(run_case, spec, binary, folders[name], timeout, args.plusarg)
        for name, future in runs.items():
            try:
                results[name] = future.result()
            except Exception as error:
                results[name] = (["checker: %s: %s" % (type(error).__name__, error)], [])

    return report(results)


if __name__ == "__main__":
    sys.exit(main())
