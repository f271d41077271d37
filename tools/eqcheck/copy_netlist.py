#!/usr/bin/env python3
"""Netlist copy for the equivalence check."""
import argparse
import re
import sys


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT",
                        help="an output port that becomes an inner wire")
    parser.add_argument("--swap-cell", metavar="FROM=TO[@NET]",
                        help="give the first instance of cell FROM (the first on NET, where given) the cell TO, which "
                             "must have the same pins")
    return parser.parse_args()


def find_top(text, top):
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\(", text, re.MULTILINE)
    if not match:
        raise SystemExit(f"copy_netlist: no module {top}")
    header_end = text.find(");", match.end())
    body_end = text.find("endmodule", header_end)
    if header_end < 0 or body_end < 0:
        raise SystemExit(f"copy_netlist: module {top} is not closed")
    return match.end(), header_end, body_end


def remove_ports(text, top, ports):
    start, header_end, body_end = find_top(text, top)
    names = [name.strip() for name in text[start:header_end].split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"copy_netlist: {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    header = ",\n    ".join(kept)

    # Turn each output declaration into a wire, or drop it where a wire is declared already
    body = text[header_end:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;[ \t]*\n",
                                 re.MULTILINE)
        if not declaration.search(body):
            raise SystemExit(f"copy_netlist: no single declaration 'output {port};' in {top}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.MULTILINE)
        if wire.search(body):
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2)}{port};\n", body, count=1)
        print(f"copy_netlist: output {port} is now an inner wire")
    return text[:start] + header + body + text[body_end:]


def swap_cell(text, swap):
    """FROM=TO or FROM=TO@NET: change the master of the first FROM instance, or of the first that connects to NET."""
    change, _, near = swap.partition("@")
    old, _, new = change.partition("=")
    pattern = re.compile(r"^(\s*)" + re.escape(old) + r"(\s+)(\S+)(\s*\()([^;]*);", re.MULTILINE)
    for match in pattern.finditer(text):
        if near and not re.search(r"[(\s]\\?" + re.escape(near) + r"\s*\)", match.group(5)):
            continue
        print(f"copy_netlist: instance {match.group(3)} changed from {old} to {new}")
        return text[:match.start()] + match.group(1) + new + match.group(2) + match.group(3) + match.group(4) \
            + text[match.start(5):]
    raise SystemExit(f"copy_netlist: no instance of {old} to change" + (f" on net {near}" if near else ""))


def main():
    args = parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    if args.swap_cell:
        text = swap_cell(text, args.swap_cell)
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
