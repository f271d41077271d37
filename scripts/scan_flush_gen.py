#!/usr/bin/env python3
"""Scan flush wrapper generator."""
import argparse
import os
import re
import sys

SHIFT_PERIOD_PS = 40000
FILL_MARGIN_CYCLES = 16
HEADER = re.compile(r"# chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) lockups (\d+)\s*$")
ELEMENT = re.compile(r"(\d+) (\d+) (\S+) (flop|lockup)\s*$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
SCAN_PORTS = ("test_clk", "test_mode", "scan_en", "scan_in", "scan_out")
RESET_PORT = re.compile(r"(^|_)rst_n$")


class ChainError(Exception):
    pass


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            header = HEADER.match(line)
            if header:
                chain, port_in, port_out, flops, lockups = (int(value) for value in header.groups())
                if chain in chains:
                    raise ChainError(f"{path}:{number}: chain {chain} appears twice")
                current = {"chain": chain, "in": port_in, "out": port_out, "flops": flops, "lockups": lockups,
                           "elements": []}
                chains[chain] = current
                continue
            if line.startswith("#"):
                continue
            element = ELEMENT.match(line)
            if not element:
                raise ChainError(f"{path}:{number}: cannot read line: {line.rstrip()}")
            chain, position = int(element.group(1)), int(element.group(2))
            if current is None or chain != current["chain"]:
                raise ChainError(f"{path}:{number}: element of chain {chain} outside its header")
            if position != len(current["elements"]):
                raise ChainError(f"{path}:{number}: position {position}, expected {len(current['elements'])}")
            current["elements"].append((element.group(3), element.group(4)))

    if not chains:
        raise ChainError(f"{path}: no chain header")
    for chain in chains.values():
        flops = sum(1 for _, kind in chain["elements"] if kind == "flop")
        lockups = len(chain["elements"]) - flops
        if flops != chain["flops"] or lockups != chain["lockups"]:
            raise ChainError(f"{path}: chain {chain['chain']} lists {flops} flops and {lockups} lockups, "
                             f"its header {chain['flops']} and {chain['lockups']}")
        if flops == 0:
            raise ChainError(f"{path}: chain {chain['chain']} has no flop")
    return [chains[key] for key in sorted(chains)]


def read_ports(path, top):
    # Read only the port declarations of the top module, which come before its body
    ports = {}
    order = None
    header = ""
    with open(path) as handle:
        for line in handle:
            if order is None:
                if header or re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                    header += line
                    if ";" in header:
                        names = header[header.index("(") + 1:header.index(")")] if "(" in header else ""
                        order = [name.strip() for name in names.split(",") if name.strip()]
                        if not order:
                            raise ChainError(f"{path}: module {top} has no ports")
                continue
            declaration = DECLARATION.match(line)
            if declaration:
                direction, width, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    ports[name.strip()] = (direction, int(msb) if width else None, int(lsb) if width else None)
            if re.match(r"\s*endmodule\b", line) or (order and all(name in ports for name in order)):
                break
    if order is None:
        raise ChainError(f"{path}: no module {top}")
    missing = [name for name in order if name not in ports]
    if missing:
        raise ChainError(f"{path}: no declaration for ports {', '.join(missing)}")
    return [(name,) + ports[name] for name in order]


def port_width(port):
    _, _, msb, lsb = port
    return 1 if msb is None else abs(msb - lsb) + 1


def vector_range(port):
    _, _, msb, lsb = port
    return "" if msb is None else f"[{msb}:{lsb}] "


def write_wrapper(path, chains, ports, top, sources):
    by_name = {port[0]: port for port in ports}
    for name in SCAN_PORTS:
        if name not in by_name:
            raise ChainError(f"top {top} has no port {name}")
    for name, key in (("scan_in", "in"), ("scan_out", "out")):
        _, _, msb, lsb = by_name[name]
        if msb is None:
            raise ChainError(f"{name} of {top} is not a vector")
        for chain in chains:
            if not min(msb, lsb) <= chain[key] <= max(msb, lsb):
                raise ChainError(f"chain {chain['chain']} uses {name}[{chain[key]}], outside [{msb}:{lsb}]")
    if len({chain["in"] for chain in chains}) != len(chains) or len({chain["out"] for chain in chains}) != len(chains):
        raise ChainError("two chains share a scan port bit")

    count = len(chains)
    flops = ", ".join(str(chain["flops"]) for chain in chains)
    longest = max(chain["flops"] for chain in chains)
    lines = [
        f"// Generated by scripts/scan_flush_gen.py from {sources[0]} and {sources[1]}",
        "",
        "package scan_flush_chains;",
        f"  localparam int CHAIN_COUNT = {count};",
        f"  localparam int CHAIN_FLOPS [CHAIN_COUNT] = '{{{flops}}};",
        f"  localparam int CHAIN_NUMBER [CHAIN_COUNT] = '{{{', '.join(str(chain['chain']) for chain in chains)}}};",
        f"  localparam int FILL_CYCLES = {longest + FILL_MARGIN_CYCLES};",
        f"  localparam int SHIFT_PERIOD_PS = {SHIFT_PERIOD_PS};",
        "endpackage",
        "",
        "module scan_flush_dut (",
        "  input  logic test_clk,",
        "  input  logic test_mode,",
        "  input  logic scan_en,",
        "  input  logic reset_n,",
        f"  input  logic [{count - 1}:0] chain_in,",
        f"  output wire  [{count - 1}:0] chain_out",
        ");",
        "",
        f"  logic {vector_range(by_name['scan_in'])}scan_in;",
        f"  wire  {vector_range(by_name['scan_out'])}scan_out;",
        "",
        "  always_comb begin",
        "    scan_in = '0;",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"    scan_in[{chain['in']}] = chain_in[{index}];")
    lines += ["  end", ""]
    for index, chain in enumerate(chains):
        lines.append(f"  assign chain_out[{index}] = scan_out[{chain['out']}];")

    # Hold the resets inactive and every other input low
    connections = []
    for name, direction, msb, lsb in ports:
        if name in ("test_clk", "test_mode", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input" and RESET_PORT.search(name):
            connections.append(f".{name}({{{port_width((name, direction, msb, lsb))}{{reset_n}}}})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines += ["", f"  {top} top ("]
    lines += [f"    {connection}{',' if index < len(connections) - 1 else ''}"
              for index, connection in enumerate(connections)]
    lines += ["  );", "", "endmodule", ""]

    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def plain_name(name):
    return name.replace("\\", "").strip()


def break_chain(netlist, chains, chain_number, path):
    chain = next((chain for chain in chains if chain["chain"] == chain_number), None)
    if chain is None:
        raise ChainError(f"no chain {chain_number} to break")
    flops = [name for name, kind in chain["elements"] if kind == "flop"]
    victim = flops[len(flops) // 2]
    with open(netlist) as handle:
        text = handle.read()

    # Find the instance by its name without escapes, then tie its scan data low
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(plain_name(victim)) + r"\s*\(", re.MULTILINE)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise ChainError(f"{netlist}: found instance {victim} {len(found)} times")
    start = found[0].start()
    end = text.index(");", start)
    statement, count = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        raise ChainError(f"{netlist}: instance {victim} has {count} SCD connections")
    with open(path, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    return victim


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the wrapper and window files")
    parser.add_argument("--break-chain", type=int, help="also write a copy of the netlist with this chain cut")
    args = parser.parse_args()

    try:
        print(f"scan_flush_gen: reading {args.chains}", flush=True)
        chains = read_chains(args.chains)
        print(f"scan_flush_gen: reading the ports of {args.top} in {args.netlist}", flush=True)
        ports = read_ports(args.netlist, args.top)
        os.makedirs(args.out, exist_ok=True)
        write_wrapper(os.path.join(args.out, "scan_flush_dut.sv"), chains, ports, args.top,
                      (args.netlist, args.chains))
        longest = max(chain["flops"] for chain in chains)
        with open(os.path.join(args.out, "window.mk"), "w") as handle:
            handle.write("# Generated by scripts/scan_flush_gen.py\n")
            handle.write(f"SCAN_WINDOW_FROM_PS := {(longest + FILL_MARGIN_CYCLES) * SHIFT_PERIOD_PS}\n")
            handle.write(f"SCAN_PERIOD_PS := {SHIFT_PERIOD_PS}\n")
        for chain in chains:
            print(f"scan_flush_gen: chain {chain['chain']:2d} scan_in[{chain['in']}] scan_out[{chain['out']}] "
                  f"flops {chain['flops']} lockups {chain['lockups']}", flush=True)
        if args.break_chain is not None:
            broken = os.path.join(args.out, "netlist_broken.v")
            victim = break_chain(args.netlist, chains, args.break_chain, broken)
            print(f"scan_flush_gen: {broken} has SCD of {victim} (chain {args.break_chain}) tied low", flush=True)
    except (ChainError, OSError) as error:
        print(f"scan_flush_gen: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
