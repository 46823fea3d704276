"""Routed crossing check and strobe delays on seeds that flow/pnr.sh ended at its limit."""
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def run(script, *args):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *map(str, args)],
                          capture_output=True, text=True)


def seed(root, name, timed_out):
    folder = root / "ship" / name
    folder.mkdir(parents=True)
    (folder / "nextpnr.log").write_text("Info: Routing..\n")
    (folder / "exit_status").write_text("124\n" if timed_out else "0\n")
    if timed_out:
        (folder / "timed_out").write_text("3h\n")
    return folder


def test_timed_out_seed_is_listed_and_counts_neither_way(tmp_path):
    seed(tmp_path, "seed1", timed_out=True)
    crossings = run("crossings.py", tmp_path)
    assert "not routed: ended by the flow after 3h" in crossings.stdout
    assert "\n0 passed," in crossings.stdout
    assert crossings.returncode == 1          # nothing was checked
    delays = run("strobe_delay.py", tmp_path)
    assert "not routed, ended by the flow after 3h" in delays.stdout
    assert "no routed run" in delays.stdout
    assert delays.returncode == 1


def test_seed_without_its_routed_design_fails(tmp_path):
    seed(tmp_path, "seed1", timed_out=True)
    seed(tmp_path, "seed2", timed_out=False)
    crossings = run("crossings.py", tmp_path)
    assert "routed.json is missing" in crossings.stdout
    assert crossings.returncode == 1
    delays = run("strobe_delay.py", tmp_path)
    assert "seed2: no report.json" in delays.stdout
    assert delays.returncode == 1


# LINK CLOCK AT THE PHASE SAMPLE FLOP

def link_phase_row(tmp_path):
    rows = open(os.path.join(ROOT, "flow", "crossings.csv")).read().splitlines()
    row = [r for r in rows if ",rtl/link_phase.sv:*," in r]
    assert len(row) == 1 and row[0].endswith(",offset 2.20")
    path = tmp_path / "crossings.csv"
    path.write_text(rows[0] + "\n" + row[0] + "\n")
    return path


def cell(kind, connections, outputs, **attributes):
    return {"type": kind, "parameters": {}, "attributes": attributes, "connections": connections,
            "port_directions": {port: "output" if port in outputs else "input" for port in connections}}


def routing(*steps):
    return ";".join(f"{wire};{pip};1" for wire, pip in steps)


def sample_design(link_route=True):
    """PLL_REF, ECLKSYNCB and CLKDIVF to the sample flop's M, CLKOP through a DCCA to its CLK."""
    cells = {
        "u_clock_gen.u_pll_ref": cell("EHXPLLL", {"CLKI": [2], "CLKFB": [10], "CLKOP": [10], "CLKOS": [11]},
                                      ("CLKOP", "CLKOS"), NEXTPNR_BEL="X124/Y94/EHXPLL_LR"),
        "u_link_clocking.u_sync": cell("ECLKSYNCB", {"ECLKI": [11], "ECLKO": [12]}, ("ECLKO",),
                                       NEXTPNR_BEL="X126/Y47/ECLKSYNC0_BK3"),
        "u_link_clocking.u_div": cell("CLKDIVF", {"CLKI": [12], "CDIVX": [13]}, ("CDIVX",),
                                      NEXTPNR_BEL="X126/Y46/CLKDIV0"),
        "$gbuf$dp_clk": cell("DCCA", {"CLKI": [10], "CLKO": [14]}, ("CLKO",), NEXTPNR_BEL="X123/Y46/RDCC3"),
        "u_phase.clk_sample_TRELLIS_FF_Q": cell("TRELLIS_FF", {"CLK": [14], "M": [13], "Q": [15]}, ("Q",),
                                                NEXTPNR_BEL="X123/Y48/SLICEA.FF0",
                                                src="rtl/link_phase.sv:31.3-31.40"),
    }
    nets = {
        "dp_clk": (10, routing(("X0/Y0/G_CLKI_RDCC3", ""))),
        "link_edge_clk": (11, routing(("X126/Y47/ECLKI_ECLKSYNC0", ""))),
        "link_eclk": (12, routing(("X126/Y46/CLKI_CLKDIV0", ""))),
        "link_domain_clk": (13, routing(
            ("X124/Y46/JF2", ""),
            ("X124/Y46/H01W0100", "X124/Y46/0_0_JF2->0_0_H01W0100"),
            ("X123/Y47/V02S0101", "X123/Y46/1_0_H01W0100->0_1_V02S0101"),
            ("X123/Y48/V00B0100", "X123/Y48/0_-1_V02S0101->0_0_V00B0100"),
            ("X123/Y48/M0", "X123/Y48/0_0_V00B0100->0_0_M0"),
            ("X123/Y48/M0_SLICE", "X123/Y48/0_0_M0->0_0_M0_SLICE"))),
        "$glbnet$dp_clk": (14, routing(
            ("X124/Y48/H01W0100", ""),
            ("X123/Y48/CLK0_SLICE", "X123/Y48/1_0_H01W0100->0_0_CLK0_SLICE"))),
        "u_phase.clk_sample": (15, ""),
    }
    if not link_route:
        nets["link_domain_clk"] = (13, "")
    netnames = {name: {"bits": [bit], "hide_name": 0, "attributes": {"ROUTING": text} if text else {}}
                for name, (bit, text) in nets.items()}
    return {"modules": {"cambric_top": {"attributes": {"top": "1"}, "settings": {"arch.speed": "8"},
                                        "cells": cells, "netnames": netnames}}}


def timing_database(root, route_ps):
    """A Trellis-style timing database with every part of sample_design timed."""
    folder = root / "ECP5" / "timing" / "speed_8"
    folder.mkdir(parents=True)

    def arc(source, target, ps):
        return {"type": "IOPath", "from_pin": source, "to_pin": target, "rising": [ps] * 3, "falling": [ps] * 3}

    cells = {"EHXPLLL": [arc("CLKI", "CLKOS", 100), arc("CLKI", "CLKOP", 100)],
             "ECLKSYNCB": [arc("ECLKI", "ECLKO", 200)], "CLKDIVF": [arc("CLKI", "CDIVX", 300)],
             "DCCA": [arc("CLKI", "CLKO", 100)]}
    zero = {"delay": [0, 0, 0], "fanout": [0, 0, 0]}
    pips = {name: zero for name in ("jf_to_span1hw", "span2vs_to_span0vb_s1", "span0vb_to_m", "slice_internal")}
    pips["span1hw_to_span2vs_s1w1"] = {"delay": list(route_ps), "fanout": [0, 0, 0]}
    (folder / "cells.json").write_text(json.dumps(cells))
    (folder / "interconnect.json").write_text(json.dumps(pips))
    return root


def sample_run(tmp_path, design, database=None):
    folder = tmp_path / "ship" / "seed1"
    folder.mkdir(parents=True)
    (folder / "routed.json").write_text(json.dumps(design))
    (folder / "report.json").write_text(json.dumps({"detailed_net_timings": []}))
    env = dict(os.environ)
    if database is not None:
        env["TRELLIS_DB"] = str(database)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "crossings.py"), str(folder),
                             "--list", str(link_phase_row(tmp_path))], capture_output=True, text=True, env=env)
    row = [line for line in result.stdout.splitlines() if " clock  rtl/link_phase.sv:*" in line]
    assert len(row) == 1, result.stdout + result.stderr
    return row[0], result.stdout


def test_link_clock_offset_inside_the_bound_passes(tmp_path):
    # link 0.1 + 0.2 + 0.3 + 0.6 ns against datapath 0.1 + 0.1 ns
    row, out = sample_run(tmp_path, sample_design(), timing_database(tmp_path / "db", (600, 600, 600)))
    assert row.endswith("+-2.20  ok"), out
    assert "offset from nominal +1.000 to +1.000 ns against +-2.20 ns" in out


def test_link_clock_offset_beyond_the_bound_fails(tmp_path):
    row, out = sample_run(tmp_path, sample_design(), timing_database(tmp_path / "db", (2100, 2100, 2100)))
    assert row.endswith("FAIL over bound"), out
    assert "offset from nominal +2.500 to +2.500 ns" in out


def test_link_clock_offset_judged_at_both_corners(tmp_path):
    row, out = sample_run(tmp_path, sample_design(), timing_database(tmp_path / "db", (1500, 2000, 2500)))
    assert row.endswith("FAIL over bound"), out
    assert "offset from nominal +1.900 to +2.900 ns" in out


def test_link_clock_without_its_route_fails(tmp_path):
    row, out = sample_run(tmp_path, sample_design(link_route=False), timing_database(tmp_path / "db", (0, 0, 0)))
    assert row.endswith("FAIL no figure"), out
    assert "net link_domain_clk has no routing in routed.json" in out


def test_link_clock_without_a_timing_database_fails(tmp_path):
    row, out = sample_run(tmp_path, sample_design(), tmp_path / "empty")
    assert row.endswith("FAIL no figure"), out
    assert "no Trellis timing database" in out


def test_link_clock_with_the_installed_database_has_no_figure(tmp_path):
    # The installed database times the fabric route but no clock cell, so the row must fail
    row, out = sample_run(tmp_path, sample_design())
    assert row.endswith("FAIL no figure"), out
    assert "offset not formed" in out or "no Trellis timing database" in out
