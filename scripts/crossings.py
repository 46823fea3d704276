#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import glob
import json
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ESTIMATE FOR PATHS THAT NEXTPNR DOES NOT TIME
# Cell delays are the worst of the Project Trellis timing database for speed
# grade 8. Routing is estimated from the placement, 0.8 ns a hop plus 0.1 ns a
# tile, which lies above every routed hop seen in the critical paths of our runs.
T_CLOCK_TO_Q = 0.40
T_RAM_READ = 0.72          # WCK to F of a LUT RAM
T_LUT = 0.50               # worst LUT, PFUMX or CCU2 arc
T_CARRY = 0.06             # FCI to FCO
HOP_BASE = 0.8
HOP_TILE = 0.1

# CELL MODELS
# Packed cells (routed.json) and the cells that synth_ecp5 writes (cambric.json) are both known.
CLOCK_BUFFERS = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "TRELLIS_ECLKBUF": "ECLKI", "ECLKBRIDGECS": "CLK0"}
CLOCK_SOURCES = {"EHXPLLL": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"), "CLKDIVF": ("CDIVX",),
                 "DCCA": ("CLKO",), "ECLKSYNCB": ("ECLKO",), "TRELLIS_ECLKBUF": ("ECLKO",),
                 "ECLKBRIDGECS": ("ECSOUT",), "OSCG": ("OSC",)}
ASYNC_OUTPUTS = {"EHXPLLL": ("LOCK", "INTLOCK")}
_CCU_LOW = ("A0", "B0", "C0", "D0", "CIN")
COMB_ARCS = {
    "TRELLIS_COMB": {"F": ("A", "B", "C", "D", "FCI"),
                     "OFX": ("A", "B", "C", "D", "M", "F1", "FXA", "FXB"),
                     "FCO": ("A", "B", "C", "D", "FCI")},
    "LUT4": {"Z": ("A", "B", "C", "D")},
    "PFUMX": {"Z": ("ALUT", "BLUT", "C0")},
    "L6MUX21": {"Z": ("D0", "D1", "SD")},
    "CCU2C": {"S0": _CCU_LOW, "S1": _CCU_LOW + ("A1", "B1", "C1", "D1"),
              "COUT": _CCU_LOW + ("A1", "B1", "C1", "D1")},
    "TRELLIS_DPR16X4": {"DO": ("RAD",)},
    "DELAYF": {"Z": ("A",)},
    "DELAYG": {"Z": ("A",)},
}
CARRY_ARCS = {("FCI", "FCO"), ("CIN", "COUT")}
IO_REGISTERS = ("IOLOGIC", "SIOLOGIC", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "OSHX2A",
                "ISHX2A", "IDDR71B", "ODDR71B", "TSHX2DQA")
IO_DELAYS = ("DELAYF", "DELAYG")
ARITHMETIC = ("MULT18X18D", "ALU54B")
EBR_PORT = re.compile(r"^(?:AD|DI|CS)([AB])\d+$|^(?:CE|OCE|WE|RST)([AB])$")
IGNORED = ("$scopeinfo",)

# Kinds that a row of the list may name. Logic needs a row of its own.
KINDS = {"direct", "logic", "ram", "ebr", "reset", "clock", "async", "*"}

# First flops of a synchronizer by source, besides the two-flop chains found in the netlist
SYNCHRONIZER_SOURCES = ("rtl/sync_bit.sv", "rtl/reset_sync.sv")

# The frame strobe is sampled once, by an I/O register on the datapath clock
STROBE_PIN = "frame_strobe"
STROBE_CLOCK = "*u_pll_ref.CLKOP"


class Design:
    def __init__(self, path):
        data = json.load(open(path))
        modules = data.get("modules") or {}
        tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
        if not tops:
            tops = [m for m in modules.values() if m.get("cells")]
        if not tops:
            raise ValueError(f"{path} has no module with cells")
        module = tops[0]
        self.cells = {n: c for n, c in module["cells"].items() if c["type"] not in IGNORED}
        self.packed = any(c["type"] == "TRELLIS_COMB" for c in self.cells.values())
        self.settings = module.get("settings", {})
        self.routing = {}
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            bits = net["bits"]
            if "ROUTING" in net.get("attributes", {}) and bits and isinstance(bits[0], int):
                self.routing[bits[0]] = net["attributes"]["ROUTING"]
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            for i, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if len(bits) > 1:
                    index = offset + (len(bits) - 1 - i if upto else i)
                    full = f"{name}[{index}]"
                else:
                    full = name
                self.names[bit].append((net.get("hide_name", 0), len(full), full))
        for names in self.names.values():
            names.sort()
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))

    def net_name(self, bit):
        names = self.names.get(bit)
        return names[0][2] if names else f"net{bit}"

    def all_names(self, bit):
        return [n[2] for n in self.names.get(bit, [])] or [f"net{bit}"]

    def pin(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def pins(self, cell, direction):
        """Every connected bit of a cell in one direction, as (port, bit)."""
        info = self.cells[cell]
        for port, bits in info["connections"].items():
            if info.get("port_directions", {}).get(port) != direction:
                continue
            for bit in bits:
                if isinstance(bit, int):
                    yield port, bit

    def port_bits(self, cell, port):
        return [b for b in self.cells[cell]["connections"].get(port, []) if isinstance(b, int)]

    def source(self, cell):
        text = self.cells[cell]["attributes"].get("src", "").split("|")[0]
        return re.sub(r"(:\d+)\.\d+(-.*)?$", r"\1", text)

    def location(self, cell):
        match = re.match(r"X(\d+)/Y(\d+)", self.cells[cell]["attributes"].get("NEXTPNR_BEL", ""))
        return (int(match.group(1)), int(match.group(2))) if match else None

    def hop(self, source, sink):
        a, b = self.location(source), self.location(sink)
        if a is None or b is None:
            return HOP_BASE + 20 * HOP_TILE
        return HOP_BASE + HOP_TILE * (abs(a[0] - b[0]) + abs(a[1] - b[1]))


class Clocks:
    """Clock domains named by their root net, through the clock buffers."""

    def __init__(self, design):
        self.design = design
        self.roots = {}
        self.aliases = defaultdict(set)

    def root(self, bit):
        if bit in self.roots:
            return self.roots[bit]
        chain = [bit]
        while True:
            source = self.design.driver.get(chain[-1])
            if source is None:
                break
            cell, port = source
            kind = self.design.cells[cell]["type"]
            if kind not in CLOCK_BUFFERS:
                break
            upstream = self.design.pin(cell, CLOCK_BUFFERS[kind])
            if upstream is None or upstream in chain:
                break
            chain.append(upstream)
        # A clock is named after the PLL or divider output or the pin that makes it
        source = self.design.driver.get(chain[-1])
        name = self.design.net_name(chain[-1])
        if source is not None:
            cell, port = source
            kind = self.design.cells[cell]["type"]
            if kind in CLOCK_SOURCES:
                name = f"{cell}.{port}"
            elif kind == "TRELLIS_IO":
                pad = self.design.pin(cell, "B")
                name = cell.replace("$tr_io", "") if cell.endswith("$tr_io") or pad is None \
                    else self.design.net_name(pad)
        for b in chain:
            self.roots[b] = name
            self.aliases[name].update(self.design.all_names(b))
        self.aliases[name].add(name)
        return name


class Crossings:
    def __init__(self, design):
        self.design = design
        self.clocks = Clocks(design)
        self.memo = {}
        self.ram_clock = {}
        self.delay_clock = {}
        for name, cell in design.cells.items():
            kind = cell["type"]
            if (kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM") \
                    or kind == "TRELLIS_DPR16X4":
                clock = design.pin(name, "WCK")
                if clock is not None:
                    self.ram_clock[name] = self.clocks.root(clock)
        # An input delay works in the clock of the I/O register that it feeds
        for name, cell in design.cells.items():
            if cell["type"] in IO_DELAYS:
                for bit in design.port_bits(name, "Z"):
                    for sink, _ in design.sinks.get(bit, []):
                        clock = self.register_clock(sink)
                        if clock:
                            self.delay_clock[name] = clock

    def register_clock(self, cell):
        """Clock domain of a clocked cell other than a flop or RAM, None if it has no clock."""
        kind = self.design.cells[cell]["type"]
        if kind in IO_REGISTERS:
            ports = ("CLK", "SCLK")
        elif kind in ARITHMETIC:
            ports = ("CLK0", "CLK1", "CLK2", "CLK3")
        else:
            return None
        for port in ports:
            clock = self.design.pin(cell, port)
            if clock is not None:
                return self.clocks.root(clock)
        return None

    def flop_clock(self, cell):
        clock = self.design.pin(cell, "CLK")
        return None if clock is None else self.clocks.root(clock)

    def launches(self, bit):
        """Launching domains behind a net, each with the estimated arrival at its driver."""
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = {}
        found = {}

        def add(domain, kind, delay, luts, cell):
            old = found.get((domain, kind))
            if old is None or delay > old[0]:
                found[(domain, kind)] = (delay, luts, cell)

        def through(cell, port, arcs):
            for upstream_port in arcs.get(port, ()):
                for upstream in self.design.port_bits(cell, upstream_port):
                    step = T_CARRY if (upstream_port, port) in CARRY_ARCS else T_LUT
                    driver = self.design.driver.get(upstream)
                    hop = self.design.hop(driver[0], cell) if driver else 0.0
                    for (domain, launch_kind), (delay, luts, launch) in self.launches(upstream).items():
                        add(domain, launch_kind, delay + hop + step, luts + 1, launch)

        source = self.design.driver.get(bit)
        if source is not None:
            cell, port = source
            info = self.design.cells[cell]
            kind = info["type"]
            mode = info["parameters"].get("MODE")
            if kind == "TRELLIS_FF":
                clock = self.flop_clock(cell)
                if clock:
                    add(clock, "reg", T_CLOCK_TO_Q, 0, cell)
            elif kind == "DP16KD" and port.startswith("DO"):
                clock = self.design.pin(cell, "CLK" + port[2])
                if clock is not None:
                    add(self.clocks.root(clock), "reg", T_CLOCK_TO_Q, 0, cell)
            elif port in CLOCK_SOURCES.get(kind, ()):
                add(self.clocks.root(bit), "clock", 0.0, 0, cell)
            elif port in ASYNC_OUTPUTS.get(kind, ()):
                add(f"{cell}.{port}", "async", 0.0, 0, cell)
            elif kind == "TRELLIS_COMB" or kind == "TRELLIS_DPR16X4":
                if (mode == "DPRAM" or kind == "TRELLIS_DPR16X4") and cell in self.ram_clock:
                    add(self.ram_clock[cell], "ram", T_RAM_READ, 0, cell)
                through(cell, port, COMB_ARCS[kind])
            elif kind in COMB_ARCS:
                if kind in IO_DELAYS and port != "Z" and cell in self.delay_clock:
                    add(self.delay_clock[cell], "reg", T_CLOCK_TO_Q, 0, cell)
                through(cell, port, COMB_ARCS[kind])
            elif kind in IO_REGISTERS or kind in ARITHMETIC:
                clock = self.register_clock(cell)
                if clock is not None:
                    add(clock, "reg", T_CLOCK_TO_Q, 0, cell)
                elif kind in ARITHMETIC:
                    # A multiplier without registers is plain logic
                    for upstream_port, upstream in self.design.pins(cell, "input"):
                        for (domain, launch_kind), (delay, luts, launch) in self.launches(upstream).items():
                            add(domain, launch_kind, delay + T_LUT, luts + 1, launch)
        self.memo[bit] = found
        return found

    def capture_points(self):
        design = self.design
        for name, cell in design.cells.items():
            kind = cell["type"]
            if kind == "TRELLIS_FF":
                clock = self.flop_clock(name)
                asynchronous = cell["parameters"].get("SRMODE") == "ASYNC"
                for port in ("DI", "M", "CE", "LSR"):
                    if design.pin(name, port) is not None and clock:
                        yield name, port, design.pin(name, port), clock, \
                            "reset" if port == "LSR" and asynchronous else None
            elif kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
                if design.pin(name, "WRE") is not None and name in self.ram_clock:
                    yield name, "WRE", design.pin(name, "WRE"), self.ram_clock[name], None
            elif kind == "TRELLIS_DPR16X4":
                if name in self.ram_clock:
                    for port in ("DI", "WAD", "WRE"):
                        for bit in design.port_bits(name, port):
                            yield name, port, bit, self.ram_clock[name], None
            elif kind == "TRELLIS_RAMW":
                clocks = {self.ram_clock[sink] for port in ("WDO0", "WADO0")
                          for sink, _ in design.sinks.get(design.pin(name, port), [])
                          if sink in self.ram_clock}
                for clock in clocks:
                    for port, bit in design.pins(name, "input"):
                        yield name, port, bit, clock, None
            elif kind == "DP16KD":
                for port, bit in design.pins(name, "input"):
                    match = EBR_PORT.match(port)
                    clock = design.pin(name, "CLK" + (match.group(1) or match.group(2))) if match else None
                    if clock is not None:
                        yield name, port, bit, self.clocks.root(clock), None
            elif kind in IO_REGISTERS or kind in ARITHMETIC:
                clock = self.register_clock(name)
                if clock is None:
                    continue
                for port, bit in design.pins(name, "input"):
                    if not port.startswith("CLK") and port not in ("SCLK", "ECLK"):
                        yield name, port, bit, clock, None
            elif kind in IO_DELAYS:
                if name in self.delay_clock:
                    for port, bit in design.pins(name, "input"):
                        if port != "A":
                            yield name, port, bit, self.delay_clock[name], None
            elif kind == "CLKDIVF":
                clock = design.pin(name, "CLKI")
                if clock is not None and design.pin(name, "ALIGNWD") is not None:
                    yield name, "ALIGNWD", design.pin(name, "ALIGNWD"), self.clocks.root(clock), None

    def is_synchronizer(self, cell, port):
        """First flop of a synchronizer: by its source, or a flop whose only load is the D of a
        second flop on the same clock."""
        design = self.design
        if design.cells[cell]["type"] != "TRELLIS_FF" or port not in ("DI", "M"):
            return False
        if any(design.source(cell).startswith(s + ":") for s in SYNCHRONIZER_SOURCES):
            return True
        output = design.pin(cell, "Q")
        loads = design.sinks.get(output, []) if output is not None else []
        return len(loads) == 1 and design.cells[loads[0][0]]["type"] == "TRELLIS_FF" \
            and loads[0][1] in ("DI", "M") and self.flop_clock(loads[0][0]) == self.flop_clock(cell)

    def find(self):
        found = []
        for cell, port, bit, clock, hint in self.capture_points():
            driver = self.design.driver.get(bit)
            hop = self.design.hop(driver[0], cell) if driver else 0.0
            for (domain, launch_kind), (delay, luts, launch) in self.launches(bit).items():
                if domain == clock:
                    continue
                if hint == "reset":
                    kind = "reset"
                elif launch_kind in ("ram", "clock", "async"):
                    kind = launch_kind
                else:
                    kind = "direct" if luts == 0 else "logic"
                found.append({"from": domain, "to": clock, "kind": kind, "cell": cell, "port": port,
                              "launch": launch, "estimate": delay + hop, "delay": None, "source": "est",
                              "synchronizer": kind == "logic" and self.is_synchronizer(cell, port)})

        # Dual-clock block RAM, crossed inside the RAM with no fabric path
        for name, cell in self.design.cells.items():
            if cell["type"] != "DP16KD":
                continue
            a, b = self.design.pin(name, "CLKA"), self.design.pin(name, "CLKB")
            if a is None or b is None:
                continue
            a, b = self.clocks.root(a), self.clocks.root(b)
            if a != b:
                writes_a = any(p.startswith("DIA") for p, _ in self.design.pins(name, "input"))
                source, target = (a, b) if writes_a else (b, a)
                found.append({"from": source, "to": target, "kind": "ebr", "cell": name, "port": "-",
                              "launch": name, "estimate": None, "delay": None, "source": "-",
                              "synchronizer": False})
        return found


def timed_arrivals(report):
    """nextpnr arrival times at each timing endpoint, by launching clock."""
    arrivals = defaultdict(list)
    for net in report.get("detailed_net_timings", []):
        launch = net.get("event", "").split()[-1] if net.get("event") else None
        for endpoint in net.get("endpoints", []):
            capture = endpoint.get("event", "").split()[-1] if endpoint.get("event") else None
            delay = endpoint.get("delay")
            value = max(delay) if isinstance(delay, list) else delay
            arrivals[(endpoint["cell"], endpoint["port"])].append((launch, capture, value))
    return arrivals


def read_rules(path):
    """Rows of the crossing list, and a message for every row that cannot be read."""
    rules, errors = [], []
    columns = ["from", "to", "kind", "destination", "method", "bound_ns"]
    with open(path, newline="") as f:
        reader = csv.reader(f)
        header = next(reader, None)
        if header != columns:
            return [], [f"{path}:1: header must be {','.join(columns)}"]
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns) or any(not field.strip() for field in row):
                errors.append(f"{path}:{number}: expected {len(columns)} non-empty fields, got {row}")
                continue
            entry = dict(zip(columns, (field.strip() for field in row)))
            if entry["kind"] not in KINDS:
                errors.append(f"{path}:{number}: unknown kind '{entry['kind']}'")
                continue
            text = entry["bound_ns"]
            offset = None
            try:
                if text.startswith("offset "):
                    bound, offset = None, float(text.split(None, 1)[1])
                else:
                    bound = None if text == "none" else float(text)
            except ValueError:
                errors.append(f"{path}:{number}: bound '{text}' must be a number, 'offset' and a number, or none")
                continue
            if offset is not None and entry["kind"] != "clock":
                errors.append(f"{path}:{number}: an offset bound needs kind clock, not {entry['kind']}")
                continue
            rules.append({"line": number, "from": entry["from"], "to": entry["to"], "kind": entry["kind"],
                          "destination": entry["destination"], "method": entry["method"], "bound": bound,
                          "offset": offset})
    return rules, errors


def instance(cell):
    """A destination pattern for an unlisted crossing, one per instance with indices folded."""
    if "." in cell:
        cell = cell.rsplit(".", 1)[0] + "."
    else:
        cell = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
    return re.sub(r"\[\d+\]", "*", cell)


def matches(pattern, names):
    return any(fnmatch.fnmatchcase(n, pattern) for n in names)


def kind_allowed(rule, kind):
    # A wildcard row never admits logic in front of the first flop
    return rule["kind"] == kind or (rule["kind"] == "*" and kind != "logic")


def check_design(label, design, rules, used, arrivals=None):
    """Judge every crossing of one design. Without arrivals only the structure is checked."""
    tracer = Crossings(design)
    crossings = tracer.find()
    aliases = tracer.clocks.aliases
    routed = arrivals is not None
    failed = 0

    print(f"== {label} ({'routed: structure and bounds' if routed else 'netlist: structure only, bounds not checked'})")
    clocks = sorted({c["from"] for c in crossings} | {c["to"] for c in crossings})
    if not crossings or len(clocks) < 2:
        print(f"    FAIL no crossing found ({len(clocks)} clock domains traced)")
        return 0, 1
    sources = sum(1 for c in design.cells.values() if c["type"] == "TRELLIS_FF" and c["attributes"].get("src"))
    if not sources:
        print("    FAIL no flop carries a source attribute, so rows by source cannot be matched")
        return 0, 1

    # DELAYS
    # nextpnr's own arrival is used where it times the pair, otherwise the estimate.
    missed = []
    if routed:
        seen = set()
        for c in crossings:
            launch_names = aliases.get(c["from"], {c["from"]})
            for launch, _, value in arrivals.get((c["cell"], c["port"]), []):
                if launch in launch_names and value is not None:
                    c["delay"] = value if c["delay"] is None else max(c["delay"], value)
                    c["source"] = "pnr"
            if c["delay"] is None and c["estimate"] is not None:
                c["delay"] = c["estimate"]
            seen.add((c["cell"], c["port"]))

        # Every cross-clock endpoint that nextpnr reports must have been found by the trace
        for (cell, port), entries in arrivals.items():
            for launch, capture, value in entries:
                if launch and capture and launch != capture and "<" not in launch + capture \
                        and (cell, port) not in seen:
                    if not any(launch in names and capture in names for names in aliases.values()):
                        missed.append((launch, capture, cell, port, value))

    # GROUPS
    groups = {}
    for c in crossings:
        rule = next((r for r in rules
                     if matches(r["from"], aliases.get(c["from"], {c["from"]}))
                     and matches(r["to"], aliases.get(c["to"], {c["to"]}))
                     and kind_allowed(r, c["kind"])
                     and (fnmatch.fnmatchcase(c["cell"], r["destination"])
                          or fnmatch.fnmatchcase(design.source(c["cell"]), r["destination"]))), None)
        if rule:
            key = (c["from"], c["to"], c["kind"], rule["line"])
        else:
            key = (c["from"], c["to"], c["kind"], instance(c["cell"]) + "*")
        groups.setdefault(key, {"rule": rule, "members": []})["members"].append(c)

    passed = 0
    print(f"{'from':20s} {'to':20s} {'kind':6s} {'destination':40s} {'n':>4s} {'worst ns':>9s} "
          f"{'bound':>6s}  result")
    for key in sorted(groups, key=lambda k: (k[0], k[1], k[2], str(k[3]))):
        group = groups[key]
        rule, members = group["rule"], group["members"]
        worst = max((m for m in members if m["delay"] is not None), key=lambda m: m["delay"], default=None)
        figure = f"{worst['delay']:6.2f} {worst['source']}" if worst else "     -"
        synchronized = [m for m in members if m["synchronizer"]]
        details = []
        if rule is None:
            destination, bound, result = key[3], "-", "FAIL no row"
        else:
            used.add(rule["line"])
            destination = rule["destination"]
            bound = "none" if rule["bound"] is None else f"{rule['bound']:.2f}"
            if rule["offset"] is not None:
                bound = f"+-{rule['offset']:.2f}"
            if routed and rule["offset"] is not None:
                result, figure, details = clock_offsets(design, members, rule["offset"])
            elif not routed or rule["bound"] is None:
                result = "ok"
            elif any(m["delay"] is None for m in members):
                result = "FAIL no delay"
            elif worst["delay"] > rule["bound"]:
                result = "FAIL over bound"
            else:
                result = "ok"
        if synchronized:
            result = "FAIL logic before a synchronizer"
            worst = synchronized[0]
        ok = result == "ok"
        passed += ok
        failed += not ok
        print(f"{key[0][-20:]:20s} {key[1][-20:]:20s} {key[2]:6s} {destination[:40]:40s} {len(members):4d} "
              f"{figure:>9s} {bound:>6s}  {result}")
        for line in details:
            print(f"    {line}")
        if not ok and worst and not details:
            print(f"    worst: {worst['launch']} -> {worst['cell']}.{worst['port']} "
                  f"({design.source(worst['cell']) or 'no source'})")
    for launch, capture, cell, port, value in missed:
        failed += 1
        print(f"{launch[-20:]:20s} {capture[-20:]:20s} {'?':6s} {cell[:40]:40s} {1:4d} {value:6.2f} pnr"
              f" {'-':>6s}  FAIL timed by nextpnr, not found by the trace")

    # STROBE INPUT REGISTER
    problems = strobe_register(design, tracer.clocks, routed)
    where = "IOLOGIC" if routed else "I/O flop"
    if problems:
        failed += 1
        print(f"{'pin ' + STROBE_PIN:20s} {STROBE_CLOCK[-20:]:20s} {'io':6s} {where:40s} {'-':>4s} {'-':>9s} "
              f"{'-':>6s}  FAIL strobe register")
        for problem in problems:
            print(f"    {problem}")
    else:
        passed += 1
        print(f"{'pin ' + STROBE_PIN:20s} {STROBE_CLOCK[-20:]:20s} {'io':6s} {where:40s} {1:4d} {'-':>9s} "
              f"{'-':>6s}  ok")
    return passed, failed


def strobe_register(design, clocks, routed):
    """Problems with the frame strobe's input register, an empty list when it is right.

    Routed, the register must be packed into the IOLOGIC of the pin with its input flop in use, and
    in a netlist it must be a flop that carries syn_useioff. Either way it must be clocked by the
    datapath clock and be the only load of the pin's net, and no fabric flop may keep syn_useioff.
    """
    pads = [name for name, cell in design.cells.items() if cell["type"] == "TRELLIS_IO"
            and (name == STROBE_PIN + "$tr_io" or STROBE_PIN in design.all_names(design.pin(name, "B")))]
    if pads:
        net = design.pin(pads[0], "O")
    else:
        net = next((bit for bit, names in design.names.items() if any(n[2] == STROBE_PIN for n in names)), None)
    if net is None:
        return [f"pin {STROBE_PIN} not found"]

    problems = []
    loads = design.sinks.get(net, [])
    if routed:
        registers = [cell for cell, port in loads
                     if design.cells[cell]["type"] in ("IOLOGIC", "SIOLOGIC") and port == "PADDI"]
    else:
        registers = [cell for cell, port in loads
                     if design.cells[cell]["type"] == "TRELLIS_FF" and port == "DI"
                     and "syn_useioff" in design.cells[cell]["attributes"]]
    others = sorted({cell for cell, _ in loads if cell not in registers})
    if len(registers) != 1:
        problems.append(f"{len(registers)} input registers on the pin's net, expected 1")
    if others:
        problems.append(f"{len(others)} other loads on the pin's net ({', '.join(others[:3])})")

    for cell in registers:
        parameters = design.cells[cell]["parameters"]
        if routed and parameters.get("FF.INREGMODE") != "FF":
            problems.append(f"{cell} has FF.INREGMODE {parameters.get('FF.INREGMODE')}, expected FF")
        if routed and design.pin(cell, "INFF") is None:
            problems.append(f"{cell} does not use its input flop")
        clock = design.pin(cell, "CLK")
        root = clocks.root(clock) if clock is not None else None
        if root is None or not matches(STROBE_CLOCK, clocks.aliases.get(root, {root})):
            problems.append(f"{cell} is clocked by {root}, expected {STROBE_CLOCK}")

    if routed:
        left = [name for name, cell in design.cells.items()
                if cell["type"] == "TRELLIS_FF" and "syn_useioff" in cell["attributes"]]
        if left:
            problems.append(f"fabric flop with syn_useioff left: {left[0]}")
    return problems


# LINK CLOCK AT THE PHASE SAMPLE FLOP
# nextpnr 0.11 reports no net from CLKDIVF to the sample flop and no clock insertion, so both
# clocks are walked back to PLL_REF in routed.json and timed from the Project Trellis tables.
TRELLIS_ROOTS = ("/usr/local/share/trellis/database", "/usr/share/trellis/database",
                 "/opt/trellis/share/trellis/database")
CLOCK_INPUTS = dict(CLOCK_BUFFERS, CLKDIVF="CLKI")
PLL_INPUT = "CLKI"
PIP = re.compile(r"^X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(\S+)->(-?\d+)_(-?\d+)_(\S+)$")
LC_INPUT = re.compile(r"(J?[ABCDM]|CLK|LSR|CE)\d")
LC_OUTPUT = re.compile(r"J?[FQ]|CLK\d")
_timing = {}


def timing_database(speed):
    """Cell and interconnect tables of one speed grade, read once."""
    if speed not in _timing:
        roots = [os.environ["TRELLIS_DB"]] if os.environ.get("TRELLIS_DB") else list(TRELLIS_ROOTS)
        folders = [os.path.join(root, "ECP5", "timing", f"speed_{speed}") for root in roots]
        found = [f for f in folders if os.path.isfile(os.path.join(f, "cells.json"))
                 and os.path.isfile(os.path.join(f, "interconnect.json"))]
        if not found:
            raise ValueError(f"no Trellis timing database, looked in {', '.join(folders)}")
        with open(os.path.join(found[0], "cells.json")) as f:
            cells = json.load(f)
        with open(os.path.join(found[0], "interconnect.json")) as f:
            pips = json.load(f)
        _timing[speed] = (cells, pips)
    return _timing[speed]


def span(wire):
    if wire[:1] in ("H", "V") and wire[1:3].isdigit() and len(wire) > 3:
        return f"span{wire[2]}{wire[0].lower()}{wire[3].lower()}"
    return None


def pip_class(source, sink):
    """Class of a fabric pip as named in the Trellis interconnect table, None for other pips.

    source and sink are (column, row, wire). Clock network, PLL and edge clock pips have no class.
    """
    (sx, sy, a), (dx, dy, b) = source, sink
    for wire in (a, b):
        if (wire.startswith(("H06", "V06")) and not wire.endswith("03")) or \
                (wire.startswith(("H02", "V02")) and not wire.endswith("01")):
            return None
    if a.endswith("_SLICE") or a.startswith("MUX") or b.endswith("_SLICE"):
        return "slice_internal"
    if a.endswith("_EBR") or b.endswith("_EBR"):
        return "ebr_internal"

    # Span classes carry the step from source to sink tile, rows first
    rel = ""
    if dy != sy:
        rel += f"{'n' if dy < sy else 's'}{abs(dy - sy)}"
    if dx != sx:
        rel += f"{'w' if dx < sx else 'e'}{abs(dx - sx)}"
    rel = "_" + rel if rel else ""
    if LC_INPUT.match(b):
        if LC_OUTPUT.match(a):
            return f"{a[:-1].lower()}_to_{b[:-1].lower()}"
        if span(a):
            return f"{span(a)}_to_{b[:-1].lower()}{rel}"
        return None
    if span(b):
        if LC_OUTPUT.match(a):
            return f"{a[:-1].lower()}_to_{span(b)}{rel}"
        if span(a):
            return f"{span(a)}_to_{span(b)}{rel}"
        return None
    if a.startswith("LSR") and b.startswith("MUXLSR"):
        return "lsr_to_muxlsr"
    return None


def routed_wires(text):
    """Each bound wire of a ROUTING attribute with the (source, sink) of the pip that drives it."""
    fields = text.split(";")
    if len(fields) % 3:
        raise ValueError("ROUTING attribute is not in wire;pip;strength triples")
    wires = {}
    for wire, pip in zip(fields[0::3], fields[1::3]):
        if not pip:
            wires[wire] = None
            continue
        match = PIP.match(pip)
        if not match:
            raise ValueError(f"pip '{pip}' cannot be read")
        x, y, sdx, sdy, a, ddx, ddy, b = match.groups()
        x, y = int(x), int(y)
        wires[wire] = ((x + int(sdx), y + int(sdy), a), (x + int(ddx), y + int(ddy), b))
    return wires


def pin_wire(design, cell, port, wires):
    """The routed wire of a cell's input pin."""
    bel = design.cells[cell]["attributes"].get("NEXTPNR_BEL", "")
    if "/" not in bel:
        raise ValueError(f"{cell} is not placed")
    tile, site = bel.rsplit("/", 1)
    if design.cells[cell]["type"] == "TRELLIS_FF":
        match = re.match(r"SLICE([A-D])\.FF([01])$", site)
        if not match or port not in ("CLK", "DI", "M"):
            raise ValueError(f"no wire known for {cell}.{port} at {bel}")
        slice_index, ff = "ABCD".index(match.group(1)), int(match.group(2))
        wire = f"{tile}/{port}{slice_index if port == 'CLK' else 2 * slice_index + ff}_SLICE"
        if wire not in wires:
            raise ValueError(f"{wire} of {cell}.{port} is not in the routing of its net")
        return wire
    sources = {f"X{s[0]}/Y{s[1]}/{s[2]}" for s, _ in filter(None, wires.values())}
    leaves = [w for w in wires if w not in sources]
    named = [w for w in leaves if w.endswith(f"{port}_{site.split('_')[0]}")]
    if len(named) == 1:
        return named[0]
    if len(leaves) == 1:
        return leaves[0]
    raise ValueError(f"no single routed wire for {cell}.{port} among {len(leaves)} ends of its net")


def route_part(design, bit, cell, port, pips):
    """Routed delay of one net from its driver to one pin, as (label, (early, late), complete)."""
    net = design.net_name(bit)
    label = f"route {net} to {cell}.{port}"
    if bit not in design.routing:
        raise ValueError(f"net {net} has no routing in routed.json")
    wires = routed_wires(design.routing[bit])
    fanout = defaultdict(int)
    for ends in filter(None, wires.values()):
        fanout[ends[0]] += 1

    # Walk from the pin back to the first wire bound without a pip
    wire, steps, untimed, early, late = pin_wire(design, cell, port, wires), 0, 0, 0.0, 0.0
    while wires.get(wire) is not None:
        source, sink = wires[wire]
        entry = pips.get(pip_class(source, sink) or "")
        if entry is None:
            untimed += 1
        else:
            low = entry["delay"][0] + fanout[source] * entry["fanout"][0]
            high = entry["delay"][2] + fanout[source] * entry["fanout"][2]
            early += min(low, high) / 1000
            late += max(low, high) / 1000
        steps += 1
        wire = f"X{source[0]}/Y{source[1]}/{source[2]}"
        if steps > len(wires):
            raise ValueError(f"routing of {net} loops at {wire}")

    # Global and bank clock wires are bound without the pips that join them to their driver
    timed = f"{steps - untimed} of {steps} pips timed"
    if wire not in wires or sum(1 for ends in wires.values() if ends is None) > 1:
        return f"{label}: {timed}, the route back from {wire} is not recorded pip by pip", (early, late), False
    return f"{label}: {timed}", (early, late), untimed == 0


def cell_part(cells, cell, kind, source, target):
    """A cell's delay from the Trellis cell table, as (label, (early, late), found)."""
    label = f"{kind} {cell} {source} to {target}"
    for name, entries in cells.items():
        if name != kind and not name.startswith(kind + ":"):
            continue
        for entry in entries:
            if entry.get("type") == "IOPath" and entry.get("from_pin") == source and entry.get("to_pin") == target:
                corners = entry["rising"] + entry["falling"]
                return label, (min(corners) / 1000, max(corners) / 1000), True
    return f"{label}: not in the cell table", (0.0, 0.0), False


def clock_path(design, cell, port, database):
    """Parts of one clock's path from the PLL input to a flop pin, and the PLL with its output."""
    cells, pips = database
    parts = []
    bit = design.pin(cell, port)
    while True:
        if bit is None or bit not in design.driver:
            raise ValueError(f"{cell}.{port} has no driver")
        parts.append(route_part(design, bit, cell, port, pips))
        cell, output = design.driver[bit]
        kind = design.cells[cell]["type"]
        if kind == "EHXPLLL":
            parts.append(cell_part(cells, cell, kind, PLL_INPUT, output))
            return parts[::-1], (cell, output)
        if kind not in CLOCK_INPUTS:
            raise ValueError(f"clock traced to {kind} {cell}.{output}, not to a PLL")
        port = CLOCK_INPUTS[kind]
        parts.append(cell_part(cells, cell, kind, port, output))
        bit = design.pin(cell, port)


def judge_offset(link_parts, datapath_parts, bound):
    """Offset of the link clock at the sample flop's D pin from the datapath clock at its clock pin.

    A part is (label, (early, late) in ns, complete). Both clocks leave one VCO with zero phase,
    so the nominal offset is zero, and the early and late sums of the two paths bound it both ways.
    Returns (ok, figure or None, lines).
    """
    lines = []
    for name, parts in (("link", link_parts), ("datapath", datapath_parts)):
        for label, delay, complete in parts:
            figure = f", {delay[0]:.3f} to {delay[1]:.3f} ns" if complete or delay[1] else ""
            lines.append(f"  {name:9s} {label}{figure}{'' if complete else ' (incomplete)'}")
    link = [sum(d[i] for _, d, _ in link_parts) for i in (0, 1)]
    datapath = [sum(d[i] for _, d, _ in datapath_parts) for i in (0, 1)]
    sums = f"link {link[0]:.3f} to {link[1]:.3f} ns, datapath {datapath[0]:.3f} to {datapath[1]:.3f} ns"
    missing = sum(1 for _, _, complete in link_parts + datapath_parts if not complete)
    if missing:
        lines.append(f"  offset not formed, {missing} parts incomplete. Timed parts alone: {sums}")
        return False, None, lines
    low, high = link[0] - datapath[1], link[1] - datapath[0]
    lines.append(f"  offset from nominal {low:+.3f} to {high:+.3f} ns against +-{bound:.2f} ns ({sums})")
    return -bound <= low and high <= bound, max(abs(low), abs(high)), lines


def clock_offsets(design, members, bound):
    """Result, figure and detail lines of an offset row over its sample flops."""
    speed = design.settings.get("arch.speed")
    try:
        if not speed:
            raise ValueError("routed.json names no speed grade (arch.speed)")
        database = timing_database(speed.strip())
    except (ValueError, OSError, json.JSONDecodeError) as error:
        return "FAIL no figure", "     -", [str(error)]

    lines, figures, failed = [], [], False
    for member in sorted(members, key=lambda m: (m["cell"], m["port"])):
        cell, port = member["cell"], member["port"]
        lines.append(f"link clock at {cell}.{port} against the datapath clock at its CLK")
        try:
            link_parts, link_source = clock_path(design, cell, port, database)
            datapath_parts, datapath_source = clock_path(design, cell, "CLK", database)
        except (ValueError, KeyError, IndexError, TypeError) as error:
            lines.append(f"  {error}")
            failed = True
            continue
        if link_source[0] != datapath_source[0]:
            lines.append(f"  the clocks come from {link_source[0]} and {datapath_source[0]}, not one PLL")
            failed = True
            continue
        ok, figure, text = judge_offset(link_parts, datapath_parts, bound)
        lines += text
        failed |= not ok
        if figure is not None:
            figures.append(figure)
    figure = f"{max(figures):6.2f} ofs" if figures else "     -"
    if failed:
        return ("FAIL over bound" if figures and max(figures) > bound else "FAIL no figure"), figure, lines
    return "ok", figure, lines


def check_run(run, rules, used):
    routed_path = os.path.join(run, "routed.json")
    report_path = os.path.join(run, "report.json")
    timed_out = os.path.join(run, "timed_out")
    # A seed that flow/pnr.sh ended at its limit has no routed design and counts neither way; the
    # seed summary reports it as not routed
    if os.path.exists(timed_out) and not os.path.exists(routed_path):
        limit = open(timed_out).read().strip()
        print(f"== {run}\n    not routed: ended by the flow after {limit}, no routed design to check")
        return 0, 0
    for path in (routed_path, report_path):
        if not os.path.exists(path):
            print(f"== {run}\n    FAIL {path} is missing")
            return 0, 1
    report = json.load(open(report_path))
    if "detailed_net_timings" not in report:
        print(f"== {run}\n    FAIL {report_path} has no detailed net timings "
              "(run nextpnr with --detailed-timing-report)")
        return 0, 1
    return check_design(run, Design(routed_path), rules, used, timed_arrivals(report))


def check_netlist(path, rules, used):
    if not os.path.exists(path):
        print(f"== {path}\n    FAIL netlist is missing")
        return 0, 1
    try:
        design = Design(path)
    except (ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"== {path}\n    FAIL cannot read the netlist: {error}")
        return 0, 1
    if design.packed:
        print(f"== {path}\n    FAIL packed netlist without its timing report, give the run folder instead")
        return 0, 1
    return check_design(path, design, rules, used)


def main():
    ap = argparse.ArgumentParser(description="Clock-domain crossings against the committed list: structure "
                                 "of a synthesized netlist, or structure and bounds of routed runs")
    ap.add_argument("designs", nargs="+",
                    help="a synthesized netlist (cambric.json), a folder with routed.json and report.json, "
                         "or a folder of such runs")
    ap.add_argument("--list", default=os.path.join(ROOT, "flow", "crossings.csv"))
    args = ap.parse_args()

    if not os.path.exists(args.list):
        print(f"crossings: {args.list} is missing")
        print("0 passed, 1 failed")
        return 1
    rules, errors = read_rules(args.list)
    for error in errors:
        print(f"FAIL {error}")

    passed, failed = 0, len(errors)
    used = set()
    for target in args.designs:
        if os.path.isfile(target) or target.endswith(".json"):
            p, f = check_netlist(target, rules, used)
            passed += p
            failed += f
            continue
        if os.path.exists(os.path.join(target, "routed.json")) or not os.path.isdir(target):
            runs = [target]
        else:
            # Every run that nextpnr started is checked, so a run without its routed design fails
            runs = sorted({os.path.dirname(p) for marker in ("routed.json", "report.json", "exit_status",
                                                              "nextpnr.log")
                           for p in glob.glob(os.path.join(target, "**", marker), recursive=True)}) or [target]
        for run in runs:
            p, f = check_run(run, rules, used)
            passed += p
            failed += f

    # A row that no design uses is stale or mistyped
    for rule in rules:
        if rule["line"] not in used:
            failed += 1
            print(f"FAIL row at line {rule['line']} ({rule['from']} -> {rule['to']} {rule['kind']}, "
                  f"{rule['destination']}) matched no crossing")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
