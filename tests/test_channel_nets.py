#!/usr/bin/env python3
"""Tests of scripts/channel_nets.py on small hand-written layouts."""
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "channel_nets.py")

# Two 100 x 20 um memories, one at y 0 and one at y 40, so the channel is y 20 to 40 over x 0 to 100.
# u_a.q drives u_b.d through the channel; u_c.q drives u_d.d below the lower memory; the lower memory's output
# drives u_a.d.
LAYOUT = """VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
- gen_ff\\[0\\].u_ff.gen_macro.u_macro RM_IHPSG13_1P_TEST + FIXED ( 0 0 ) N ;
- gen_ff\\[1\\].u_ff.gen_macro.u_macro RM_IHPSG13_1P_TEST + FIXED ( 0 {upper} ) N ;
- u_a.q_reg$_DFF_P_ sg13g2_dfrbp_1 + PLACED ( 5000 25000 ) N ;
- u_b.q_reg$_DFF_P_ sg13g2_dfrbp_1 + PLACED ( 90000 30000 ) N ;
- u_c.q_reg$_DFF_P_ sg13g2_dfrbp_1 + PLACED ( 5000 -30000 ) N ;
- u_d.q_reg$_DFF_P_ sg13g2_dfrbp_1 + PLACED ( 90000 -30000 ) N ;
END COMPONENTS
NETS 3 ;
- n1 ( u_a.q_reg$_DFF_P_ Q ) ( u_b.q_reg$_DFF_P_ D )
  + ROUTED Metal3 ( 5000 25000 ) ( 90000 * ) ;
- n2 ( u_c.q_reg$_DFF_P_ Q ) ( u_d.q_reg$_DFF_P_ D )
  + ROUTED Metal3 ( 5000 -30000 ) ( 90000 * ) ;
- n3 ( gen_ff\\[0\\].u_ff.gen_macro.u_macro A_DOUT[0] ) ( u_a.q_reg$_DFF_P_ D )
  + ROUTED Metal2 ( 5000 20000 ) ( * 25000 ) ;
END NETS
END DESIGN
"""


def run(upper):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "t.def")
        with open(path, "w") as handle:
            handle.write(LAYOUT.format(upper=upper))
        result = subprocess.run([sys.executable, SCRIPT, path, r"gen_ff\[0\]", r"gen_ff\[1\]",
                                 "--lef-height", "20", "--lef-width", "100"],
                                capture_output=True, text=True, timeout=60)
        return result.returncode, result.stdout + result.stderr


def main():
    failures = 0

    print("test: a net routed through the channel is counted by its units, one outside is not", flush=True)
    code, output = run(40000)
    expected = ["channel x 0.0..100.0 um, y 20.0..40.0 um", "nets with wire in the channel: 2",
                "u_a.q_reg -> u_b.q_reg", "macro gen_ff[0].u_ff -> u_a.q_reg"]
    if code == 0 and all(line in output for line in expected) and "u_c.q_reg" not in output:
        print("PASS the channel's nets are counted")
    else:
        print(output)
        print("FAIL the channel's nets were not counted as expected")
        failures += 1

    print("test: memories that do not face each other across a channel are refused", flush=True)
    code, output = run(10000)
    if code != 0 and "do not face each other" in output:
        print("PASS overlapping memories are refused")
    else:
        print(output)
        print(f"FAIL overlapping memories gave exit code {code}")
        failures += 1

    print(f"{failures} test failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
