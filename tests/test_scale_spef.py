#!/usr/bin/env python3
"""Capacitance scaling of a SPEF file, on a small file and a broken one."""
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "scale_spef.py")

SMALL = """*SPEF "IEEE 1481-1998"
*C_UNIT 1 PF
*R_UNIT 1 OHM
*D_NET *3 0.002
*CONN
*P out O
*I *7:X O *D sg13g2_buf_1
*CAP
1 out 0.0005
2 *7:X 0.001
3 *3:6 *9:2 0.0005
*RES
1 *7:X out 30.0
*END
"""


def run(text, scale):
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "in.spef")
        target = os.path.join(folder, "out.spef")
        with open(source, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, SCRIPT, source, target, "--cap-scale", str(scale)],
                                capture_output=True, text=True, timeout=60)
        output = open(target).read() if os.path.exists(target) else ""
    return result.returncode, result.stdout + result.stderr, output


def test_scales_caps_and_keeps_resistance():
    code, log, output = run(SMALL, 1.12)
    assert code == 0, log
    assert "*D_NET *3 0.00224" in output
    assert "1 out 0.00056" in output and "3 *3:6 *9:2 0.00056" in output
    assert "1 *7:X out 30.0" in output


def test_fails_on_an_unparsed_capacitance():
    code, log, _ = run(SMALL.replace("2 *7:X 0.001", "2 *7:X"), 1.12)
    assert code != 0 and "unparsed capacitance" in log


def test_fails_without_nets():
    code, log, _ = run("*SPEF\n", 0.88)
    assert code != 0 and "no *D_NET" in log


if __name__ == "__main__":
    for test in (test_scales_caps_and_keeps_resistance, test_fails_on_an_unparsed_capacitance, test_fails_without_nets):
        print(f"test: {test.__name__}", flush=True)
        test()
    print("0 test failure(s)")
