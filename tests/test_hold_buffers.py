#!/usr/bin/env python3
"""Hold buffer count on a small layout, and on layouts it must refuse."""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                   "sg13g2_stdcell.lef")

CELLS = {
    "u_clkrst.u_clk_mux.u_cell": "sg13g2_mux2_2",
    "u_clkrst.u_cfg_clk_mux.u_cell": "sg13g2_mux2_2",
    "clock_inverter": "sg13g2_inv_1",
    "leaf_a": "sg13g2_buf_8",
    "leaf_b": "sg13g2_buf_8",
    "u_core.first_q$_DFF_P_": "sg13g2_sdfrbpq_1",
    "u_core.second_q$_DFF_P_": "sg13g2_sdfrbpq_1",
    "u_core.input_q$_DFF_P_": "sg13g2_sdfrbpq_1",
    "u_mem.address_q$_DFF_N_": "sg13g2_sdfrbpq_1",
    "u_cfg.held_q$_DFF_P_": "sg13g2_sdfrbpq_1",
    "logic_gate": "sg13g2_nand2_1",
    "hold1": "sg13g2_buf_1",
    "hold2": "sg13g2_dlygate4sd1_1",
    "hold3": "sg13g2_buf_1",
    "hold4": "sg13g2_buf_1",
    "hold5": "sg13g2_buf_1",
    "hold6": "sg13g2_buf_1",
    "hold7": "sg13g2_buf_1",
}
NETS = {
    "clk_root": [("u_clkrst.u_clk_mux.u_cell", "X"), ("leaf_a", "A"), ("leaf_b", "A"), ("clock_inverter", "A")],
    "clk_leaf_a": [("leaf_a", "X"), ("u_core.first_q$_DFF_P_", "CLK"), ("u_core.input_q$_DFF_P_", "CLK")],
    "clk_leaf_b": [("leaf_b", "X"), ("u_core.second_q$_DFF_P_", "CLK")],
    "clk_fall": [("clock_inverter", "Y"), ("u_mem.address_q$_DFF_N_", "CLK")],
    "cfg_root": [("u_clkrst.u_cfg_clk_mux.u_cell", "X"), ("u_cfg.held_q$_DFF_P_", "CLK")],
    # Scan link across two leaves, through a hold buffer and a delay cell in series
    "first_q": [("u_core.first_q$_DFF_P_", "Q"), ("hold1", "A"), ("logic_gate", "A")],
    "hold1_net": [("hold1", "X"), ("hold2", "A")],
    "hold2_net": [("hold2", "X"), ("u_core.second_q$_DFF_P_", "SCD")],
    # Port into a register
    "data_in": [("PIN", "data_in"), ("hold3", "A")],
    "hold3_net": [("hold3", "X"), ("u_core.input_q$_DFF_P_", "D")],
    # Register into a falling-edge register
    "second_q": [("u_core.second_q$_DFF_P_", "Q"), ("hold4", "A")],
    "hold4_net": [("hold4", "X"), ("u_mem.address_q$_DFF_N_", "D")],
    # Logic into the register port
    "logic_out": [("logic_gate", "Y"), ("hold5", "A")],
    "hold5_net": [("hold5", "X"), ("u_cfg.held_q$_DFF_P_", "D")],
    # Register straight into a register
    "input_q": [("u_core.input_q$_DFF_P_", "Q"), ("hold6", "A")],
    "hold6_net": [("hold6", "X"), ("u_core.first_q$_DFF_P_", "D")],
    # The scan enable port into the scan enables of two flops
    "scan_en": [("PIN", "scan_en"), ("hold7", "A")],
    "hold7_net": [("hold7", "X"), ("u_core.first_q$_DFF_P_", "SCE"), ("u_core.second_q$_DFF_P_", "SCE")],
}
PORTS = [("data_in", "INPUT"), ("scan_en", "INPUT")]
EXPECTED = {"scan shift": "2", "scan enable": "1", "ports": "1", "falling-edge SRAM inputs": "1", "register port": "1",
            "register to register, no logic": "1"}


def make_def(cells, nets, ports):
    text = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "DESIGN hold_small ;",
            "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;", f"COMPONENTS {len(cells)} ;"]
    text += [f"    - {name} {master} + PLACED ( 10000 10000 ) N ;" for name, master in cells.items()]
    text += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    text += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;" for name, direction in ports]
    text += ["END PINS", f"NETS {len(nets)} ;"]
    text += [f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;"
             for net, pins in nets.items()]
    text += ["END NETS", "END DESIGN"]
    return "\n".join(text) + "\n"


def run_count(def_text, earlier_text=None):
    with tempfile.TemporaryDirectory() as folder:
        def_file = os.path.join(folder, "6_final.def")
        with open(def_file, "w") as handle:
            handle.write(def_text)
        command = [sys.executable, os.path.join(ROOT, "scripts", "hold_buffers.py"), def_file, "--lef", LEF]
        if earlier_text is not None:
            earlier = os.path.join(folder, "4_cts.def")
            with open(earlier, "w") as handle:
                handle.write(earlier_text)
            command += ["--stage", f"4_cts={earlier}"]
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


# Rows of the table by class: a count for each stage, the total and those through logic
def table(output):
    rows = {}
    for line in output.splitlines():
        cells = re.split(r"\s{2,}", line.strip())
        if len(cells) >= 4 and all(cell.isdigit() for cell in cells[1:]):
            rows[cells[0]] = cells[1:]
    return rows


def counts_match(output):
    rows = table(output)
    return all(rows.get(entry, [None] * 3)[-2] == total for entry, total in EXPECTED.items()) and \
        rows.get("total", [None] * 3)[-2] == "7"


def cases():
    good = make_def(CELLS, NETS, PORTS)
    earlier = make_def({name: master for name, master in CELLS.items() if name != "hold6"},
                       {net: pins for net, pins in NETS.items() if "hold6" not in net}, PORTS)
    unlisted = dict(CELLS)
    unlisted["odd_cell"] = "sg13g2_no_such_cell"
    dangling = {net: pins for net, pins in NETS.items() if net != "hold5_net"}
    unbuffered = {name.replace("hold", "repeater"): master.replace("dlygate4sd1", "buf") for name, master in CELLS.items()}
    unbuffered_nets = {net: [(inst.replace("hold", "repeater"), pin) for inst, pin in pins] for net, pins in NETS.items()}
    return [
        ("the small layout is counted by class", (good, None), 0, counts_match),
        ("the delay cell is counted by type with its area", (good, None), 0,
         lambda output: re.search(r"^sg13g2_dlygate4sd1_1 +1 +0 +0 +0 +0 +0 +0 +0 +1 +14\.5$", output, re.M)
         and re.search(r"^sg13g2_buf_1 +1 +1 +1 +0 +1 +1 +1 +0 +6 +43\.5$", output, re.M)),
        ("a delay cell under another name counts as a hold cell",
         (make_def({name.replace("hold2", "link7"): master for name, master in CELLS.items()},
                   {net: [(inst.replace("hold2", "link7"), pin) for inst, pin in pins] for net, pins in NETS.items()},
                   PORTS), None), 0, counts_match),
        ("the buffers are split by the stage that added them", (good, earlier), 0,
         lambda output: table(output).get("register to register, no logic", [None] * 4)[:2] == ["0", "1"]),
        ("a layout cut off before its nets is refused", (good[:good.index("NETS")], None), 1,
         lambda output: "FAIL cannot count the hold buffers" in output),
        ("a cell that no LEF describes is refused", (make_def(unlisted, NETS, PORTS), None), 1,
         lambda output: "no LEF gives the pins of sg13g2_no_such_cell" in output),
        ("a hold buffer that reaches nothing is refused", (make_def(CELLS, dangling, PORTS), None), 1,
         lambda output: "hold5 reaches no register" in output),
        ("a layout without hold buffers is refused", (make_def(unbuffered, unbuffered_nets, PORTS), None), 1,
         lambda output: "no cell is named like a hold buffer (hold<number>) or is a delay cell" in output),
    ]


def test_cases():
    for title, (def_text, earlier), code, check in cases():
        result, output = run_count(def_text, earlier)
        assert result == code and check(output), f"{title}\n{output}"


def main():
    failures = 0
    for title, (def_text, earlier), code, check in cases():
        print(f"test: {title}", flush=True)
        result, output = run_count(def_text, earlier)
        if result == code and check(output):
            print(f"PASS {title}")
        else:
            print(output)
            print(f"FAIL {title}: exit code {result}, expected {code}")
            failures += 1
    print(f"{failures} test failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
