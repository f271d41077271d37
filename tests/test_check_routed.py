#!/usr/bin/env python3
"""Routed layout check on clean and broken router counts, slacks and pending rows."""
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_routed.py")

CLEAN_COUNTS = "router_violations 0\nunrouted_nets 0\n"
SLACKS = """MODE func slow setup_wns_ns 0.203 setup_tns_ns 0.000 hold_wns_ns 0.950
MODE func fast setup_wns_ns 3.100 setup_tns_ns 0.000 hold_wns_ns 0.112
MODE func fast no latency report for test_clk: no paths
MODE shift slow setup_wns_ns 12.000 setup_tns_ns 0.000 hold_wns_ns 0.400
MODE shift fast setup_wns_ns 15.000 setup_tns_ns 0.000 hold_wns_ns 0.090
"""
PENDING = "groute-overflow   7 overflowing gcell layers\n"


def run(route=CLEAN_COUNTS, eco=CLEAN_COUNTS, slacks=SLACKS, pending=PENDING):
    with tempfile.TemporaryDirectory() as folder:
        paths = {}
        for name, text in (("route", route), ("eco", eco), ("timing", slacks), ("pending", pending)):
            paths[name] = os.path.join(folder, name + ".txt")
            with open(paths[name], "w") as handle:
                handle.write(text)
        result = subprocess.run([sys.executable, SCRIPT, "--route", paths["route"], "--eco", paths["eco"],
                                 "--timing", paths["timing"], "--modes", "func", "shift", "--pending", paths["pending"]],
                                capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_passes_a_clean_layout():
    code, log = run()
    assert code == 0, log
    assert "routed: PASS (12 items, 0 failed)" in log


def test_fails_on_a_router_violation():
    code, log = run(route="router_violations 3\nunrouted_nets 0\n")
    assert code != 0 and "FAIL route: 3 router violations" in log


def test_fails_on_an_unrouted_net_after_the_eco():
    code, log = run(eco="router_violations 0\nunrouted_nets 1\n")
    assert code != 0 and "FAIL eco: 1 unrouted nets" in log


def test_fails_on_negative_setup_and_hold():
    code, log = run(slacks=SLACKS.replace("setup_wns_ns 0.203", "setup_wns_ns -0.010")
                    .replace("hold_wns_ns 0.090", "hold_wns_ns -0.002"))
    assert code != 0
    assert "FAIL func slow: setup -0.010 ns" in log and "FAIL shift fast: hold -0.002 ns" in log


def test_takes_a_listed_miss_as_pending():
    code, log = run(slacks=SLACKS.replace("hold_wns_ns 0.090", "hold_wns_ns -0.002"),
                    pending=PENDING + "hold-slack   0.002 ns short in shift at the fast corner\n")
    assert code == 0, log
    assert "pending shift fast: hold -0.002 ns" in log


def test_fails_on_a_missing_mode():
    code, log = run(slacks="\n".join(line for line in SLACKS.splitlines() if not line.startswith("MODE shift fast")))
    assert code != 0 and "FAIL shift fast: no slack reported" in log


def test_fails_on_an_unparsed_line():
    code, log = run(slacks=SLACKS + "MODE bist slow setup_wns_ns INF\n")
    assert code != 0 and "unparsed line" in log


def test_fails_on_a_missing_count():
    code, log = run(route="router_violations 0\n")
    assert code != 0 and "no unrouted_nets" in log


if __name__ == "__main__":
    for test in (test_passes_a_clean_layout, test_fails_on_a_router_violation, test_fails_on_an_unrouted_net_after_the_eco,
                 test_fails_on_negative_setup_and_hold, test_takes_a_listed_miss_as_pending, test_fails_on_a_missing_mode,
                 test_fails_on_an_unparsed_line, test_fails_on_a_missing_count):
        print(f"test: {test.__name__}", flush=True)
        test()
    print("all tests pass")
