#!/usr/bin/env python3
"""Floorplan check against good and broken cases."""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
PINS = os.path.join(ROOT, "flow", "pins.csv")
FLOORPLAN = os.path.join(CASES, "ifb_floorplan.def")


def run_check(def_file, extra=()):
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
    command += list(extra)
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_placed_case_passes():
    code, output = run_check(os.path.join(CASES, "ifb_placed.def"))
    assert code == 0, output


def test_flipped_case_fails():
    code, output = run_check(os.path.join(CASES, "ifb_flipped.def"))
    assert code == 1, output
    assert "FAIL gain1 in row N3 is FS, expected N" in output


def test_narrower_channel_fails():
    code, output = run_check(os.path.join(CASES, "ifb_placed.def"), ["--north-channel", "110"])
    assert code == 1, output
    assert re.search(r"FAIL north channel 80\.\d+ um \(at least 110\)", output), output


def test_c2_on_its_row_fails_back_to_back():
    code, output = run_check(os.path.join(CASES, "ifb_placed.def"), ["--c2-back-to-back"])
    assert code == 1, output
    assert re.search(r"FAIL back-to-back gap cons2/gain5 8\d\.\d+ um", output), output


def pin_pattern(name):
    return re.compile(r"^(\s*- " + re.escape(name) + r" \+ NET [^;]*?\+ LAYER )(\S+)( [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)", re.M)


def pin_place(text, name):
    match = pin_pattern(name).search(text)
    assert match, f"no pin {name} in the case"
    return match


def move_pin(text, name, dx, dy):
    match = pin_place(text, name)
    x, y = int(match.group(4)) + dx, int(match.group(5)) + dy
    return text[:match.start(4)] + f"{x} {y}" + text[match.end(5):]


def swap_pins(text, first, second):
    a, b = pin_place(text, first), pin_place(text, second)
    a_xy, b_xy = (a.group(4), a.group(5)), (b.group(4), b.group(5))
    text = move_pin(text, first, int(b_xy[0]) - int(a_xy[0]), int(b_xy[1]) - int(a_xy[1]))
    return move_pin(text, second, int(a_xy[0]) - int(b_xy[0]), int(a_xy[1]) - int(b_xy[1]))


def set_pin_layer(text, name, layer):
    match = pin_place(text, name)
    return text[:match.start(2)] + layer + text[match.end(2):]


def check_with_pins(folder, text=None, pins=PINS):
    def_file = FLOORPLAN
    if text is not None:
        def_file = os.path.join(folder, "case.def")
        with open(def_file, "w") as handle:
            handle.write(text)
    return run_check(def_file, ["--pins", pins, "--before-placement"])


def read_case():
    with open(FLOORPLAN) as handle:
        return handle.read()


def test_floorplan_case_follows_the_pin_table():
    with tempfile.TemporaryDirectory() as folder:
        code, output = check_with_pins(folder)
    assert code == 0, output


def test_moved_pin_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = check_with_pins(folder, move_pin(read_case(), "bpm_data[7]", 0, 840))
    assert code == 1, output
    assert "FAIL 549 pins at their row's edge and position" in output and "bpm_data[7] at west" in output


def test_swapped_bus_bits_fail():
    with tempfile.TemporaryDirectory() as folder:
        code, output = check_with_pins(folder, swap_pins(read_case(), "kick_data[3]", "kick_data[4]"))
    assert code == 1, output
    assert "(2 not, such as ['kick_data[3] at east" in output


def test_wrong_layer_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = check_with_pins(folder, set_pin_layer(read_case(), "cfg_we", "Metal4"))
    assert code == 1, output
    assert "FAIL 549 pins on their row's layer (1 not, such as ['cfg_we on Metal4, row Metal2'])" in output


def test_missing_row_fails():
    with tempfile.TemporaryDirectory() as folder:
        pins = os.path.join(folder, "pins.csv")
        with open(PINS) as source, open(pins, "w") as target:
            target.writelines(line for line in source if not line.startswith("tm_train_end,"))
        code, output = check_with_pins(folder, pins=pins)
    assert code == 1, output
    assert "FAIL every one of 549 ports has a pin row (1 not, such as ['tm_train_end'])" in output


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

    pin_cases = [
        ("the floorplan case follows the pin table", test_floorplan_case_follows_the_pin_table),
        ("a pin moved by two tracks fails", test_moved_pin_fails),
        ("two swapped bus bits fail", test_swapped_bus_bits_fail),
        ("a pin on the wrong layer fails", test_wrong_layer_fails),
        ("a missing pin row fails", test_missing_row_fails),
        ("a channel narrower than the flow's fails", test_narrower_channel_fails),
        ("C2 on its row's bottom edge fails where it must stand back to back with G5", test_c2_on_its_row_fails_back_to_back),
    ]
    for title, case in pin_cases:
        print(f"test: {title}", flush=True)
        try:
            case()
            print(f"PASS {title}")
        except AssertionError as error:
            print(error)
            print(f"FAIL {title}")
            failures += 1

    print(f"{failures} test failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
