#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FORMAL = os.path.join(ROOT, "formal")
TOOLS = ("sby", "yosys", "yosys-smtbmc", "yices-smt2")
CAPTURE = os.path.join("rtl", "adc_capture.sv")
WRITER = os.path.join("rtl", "snapshot_writer.sv")

# PROOFS AND THEIR PLANTED FAULTS
# Each job names its sby file, the sby task (None for a file without tasks) and its fault.
# equiv: the one-hot machine against the enumerated one. Its fault inverts the load state's own
# wait, so the state is left after its first cycle.
# recover: from any state, a legal state from the fourth cycle on. Its fault removes the
# recovery, so a state with several flags is kept.
# writer1, writer2: the snapshot writer against its predecessor at one and two layers. Their
# fault drops the first-pair test from the queue words' start, so the words of a pair that is
# not a symbol's first are loaded while the writer waits.
WRITER_LINE = ("  assign queue_load = !out_valid_n && (!layer_running_n || "
               "(!layer_waiting_n && !first_n));\n")
WRITER_FAULT = "  assign queue_load = !out_valid_n && (!layer_running_n || !layer_waiting_n);\n"
JOBS = {
    "equiv": ("adc_capture_equiv", None, CAPTURE,
              "      in_load        <= (in_load && !timer_at_load) || (in_centre && best_empty)\n",
              "      in_load        <= (in_load && timer_at_load) || (in_centre && best_empty)\n"),
    "recover": ("adc_capture_recover", None, CAPTURE,
                "    end else if (illegal) begin\n",
                "    end else if (1'b0) begin\n"),
    "writer1": ("snapshot_writer_equiv", "one", WRITER, WRITER_LINE, WRITER_FAULT),
    "writer2": ("snapshot_writer_equiv", "two", WRITER, WRITER_LINE, WRITER_FAULT),
}
JOB, TASK, MUTANT_FILE, MUTANT_LINE, MUTANT_TEXT = JOBS["equiv"]


def fail(message, seconds=0.0):
    print(f"FAIL {message} ({seconds:.0f} s)")
    sys.exit(1)


def plant_mutant(out):
    source = os.path.join(ROOT, MUTANT_FILE)
    with open(source) as f:
        lines = f.readlines()
    matches = [i for i, line in enumerate(lines) if line == MUTANT_LINE]
    if len(matches) != 1:
        fail(f"the mutant line is found {len(matches)} times in {MUTANT_FILE}, expected once:\n"
             f"  {MUTANT_LINE.strip()}")
    lines[matches[0]] = MUTANT_TEXT

    copy = os.path.join(out, "mutant", os.path.basename(MUTANT_FILE))
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as f:
        f.writelines(lines)
    print(f"mutant: {MUTANT_FILE} line {matches[0] + 1}: {MUTANT_TEXT.strip()}")
    return copy


def write_sby(sby, path, replacement=None):
    # Every file is given by its absolute path, and the unit under test by the copy if there is one
    section, found = None, False
    with open(sby) as f:
        lines = f.readlines()
    with open(path, "w") as f:
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("["):
                section = stripped
            elif section == "[files]" and stripped and not stripped.startswith("#"):
                source = os.path.normpath(os.path.join(FORMAL, stripped.split()[-1]))
                if replacement and source == os.path.join(ROOT, MUTANT_FILE):
                    source, found = replacement, True
                line = f"{os.path.basename(source)} {source}\n"
            f.write(line)
    if replacement and not found:
        fail(f"{MUTANT_FILE} is not among the files of {os.path.basename(sby)}")
    return path


def run_sby(sby, workdir, log, timeout):
    # sby runs in its own process group, so that a time-out also ends its solvers
    command = ["sby", "-f", "-j", "2", "-d", workdir, sby] + ([TASK] if TASK else [])
    start = time.monotonic()
    with open(log, "w") as f:
        process = subprocess.Popen(command, cwd=FORMAL, stdout=f, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.monotonic() - start


def read_result(log):
    with open(log) as f:
        text = f.read()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    status, code = (done[-1][0], int(done[-1][1])) if done else (None, None)
    failed, kind = [], None
    for line in text.splitlines():
        trace = re.search(r"summary: counterexample trace \[(\w+)\]", line)
        if trace:
            kind = trace.group(1)
        # An assertion from a macro has no source location, so its cell name is given instead
        assertion = re.search(r"summary: +failed assertion (\S+) at (\S*)(?: +step (\d+))?", line)
        if assertion:
            failed.append((kind or "proof", assertion.group(2) or assertion.group(1), assertion.group(3)))
    return {
        "status": status,
        "code": code,
        "proved": "successful proof by k-induction" in text,
        "trace": re.search(r"counterexample trace \[basecase\]: (\S+)", text),
        "failed": failed,
    }


def main():
    global JOB, TASK, MUTANT_FILE, MUTANT_LINE, MUTANT_TEXT
    ap = argparse.ArgumentParser(description="k-induction proofs of the one-hot alignment state "
                                 "machine of adc_capture: equivalence with the enumerated machine "
                                 "(equiv) and recovery from an illegal state (recover); "
                                 "equivalence of snapshot_writer with its predecessor at one and "
                                 "two layers (writer1, writer2)")
    ap.add_argument("--job", choices=sorted(JOBS), default="equiv")
    ap.add_argument("--build", default=os.path.join(ROOT, "build", "formal"))
    ap.add_argument("--timeout", type=float, default=20.0, help="minutes")
    ap.add_argument("--mutant", action="store_true",
                    help="prove a copy with one wrong transition, and expect a counterexample")
    args = ap.parse_args()
    JOB, TASK, MUTANT_FILE, MUTANT_LINE, MUTANT_TEXT = JOBS[args.job]

    for tool in TOOLS:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    sby = os.path.join(FORMAL, JOB + ".sby")
    with open(sby) as f:
        files = re.search(r"^\[files\]\n(.*?)(?=^\[|\Z)", f.read(), re.M | re.S)
    if not files:
        fail(f"no [files] section in {sby}")
    for line in files.group(1).splitlines():
        if line.strip() and not line.strip().startswith("#"):
            source = os.path.normpath(os.path.join(FORMAL, line.split()[-1]))
            if not os.path.exists(source):
                fail(f"{source} not found")

    # RUN
    out = os.path.abspath(args.build)
    os.makedirs(out, exist_ok=True)
    name = JOB + ("_" + TASK if TASK else "") + ("_mutant" if args.mutant else "")
    mutant = plant_mutant(out) if args.mutant else None
    config = write_sby(sby, os.path.join(out, name + ".sby"), mutant)
    workdir = os.path.join(out, name)
    log = os.path.join(out, name + ".log")
    code, seconds = run_sby(config, workdir, log, args.timeout * 60)
    result = read_result(log)

    # VERDICT
    if code is None:
        fail(f"{name} timed out after {args.timeout:g} min, see {log}", seconds)
    if result["status"] is None:
        fail(f"{name} gave no result that could be read (sby exit {code}), see {log}", seconds)
    for kind, location, step in result["failed"]:
        print(f"  {kind}: failed assertion at {location}" + (f" step {step}" if step else ""))

    if not args.mutant:
        if result["status"] == "PASS" and result["code"] == 0 and code == 0 and result["proved"]:
            print(f"PASS {name}, proved by k-induction ({seconds:.0f} s)")
            return 0
        fail(f"{name} gave {result['status']} (sby exit {code}), see {log}", seconds)

    trace = result["trace"]
    if result["status"] == "FAIL" and trace and os.path.exists(trace.group(1)):
        print(f"  counterexample {trace.group(1)}")
        print(f"PASS {name}, the proof FAILED as expected ({seconds:.0f} s)")
        return 0
    fail(f"{name} gave {result['status']} (sby exit {code}) instead of a counterexample, "
         f"see {log}", seconds)


if __name__ == "__main__":
    sys.exit(main())
