#!/usr/bin/env python3
"""Floorplan check against a good placement and one with a macro flipped."""
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def run_check(def_file):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    ]
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--def", def_file,
               "--halo", "5", "--routing-layers", "Metal1-Metal5"]
    for lef in lefs:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_placed_case_passes():
    code, output = run_check(os.path.join(CASES, "ifb_placed.def"))
    assert code == 0, output


def test_flipped_case_fails():
    code, output = run_check(os.path.join(CASES, "ifb_flipped.def"))
    assert code == 1, output
    assert "FAIL gain1 in row N3 is FS, expected N" in output


def main():
    failures = 0

    print("test: the placed case passes", flush=True)
    code, output = run_check(os.path.join(CASES, "ifb_placed.def"))
    if code != 0:
        print(output)
        print("FAIL the placed case was refused")
        failures += 1
    else:
        print("PASS the placed case passes")

    print("test: the case with G1 flipped fails on G1's orientation", flush=True)
    code, output = run_check(os.path.join(CASES, "ifb_flipped.def"))
    if code == 1 and "FAIL gain1 in row N3 is FS, expected N" in output:
        print("PASS the flipped case fails on gain1")
    else:
        print(output)
        print(f"FAIL the flipped case gave exit code {code} without the expected failure")
        failures += 1

    print(f"{failures} test failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
