#!/usr/bin/env python3
"""Net activity to cell pin activity."""
import argparse
import re
import sys

HEADER_KEYS = ("SAIFVERSION", "DIRECTION", "DESIGN", "PROGRAM_NAME", "DIVIDER", "TIMESCALE", "DURATION")
TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.DOTALL)
VECTOR = re.compile(r"^\s*(?:wire|input|output|inout)\s+\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*([^;]+);", re.MULTILINE)
SAIF_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$.\[\]\\]*$")
CONSTANT = re.compile(r"^\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+$|^\d+$")


class ActivityError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def read_saif(path, scope):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())

    # Walk the nesting, keeping the header and the net records of the scope instance
    header = []
    nets = {}
    kinds = []
    path_names = []
    found = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == ")":
            if not kinds:
                raise ActivityError(f"{path}: unbalanced parentheses")
            if kinds.pop() == "INSTANCE":
                path_names.pop()
            index += 1
            continue
        if token != "(":
            raise ActivityError(f"{path}: unexpected {token}")
        keyword = tokens[index + 1]
        if kinds and kinds[-1] == "NET":
            end = index
            depth = 1
            while depth:
                end += 1
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            if "/".join(path_names) == scope:
                states = tokens[index + 2:end]
                record = " ".join(f"({states[at + 1]} {states[at + 2]})" for at in range(0, len(states), 4))
                nets[plain(keyword)] = record
            index = end + 1
        elif keyword in HEADER_KEYS and kinds == ["SAIFILE"]:
            end = tokens.index(")", index)
            header.append("(" + " ".join(tokens[index + 1:end]) + ")")
            index = end + 1
        elif keyword == "INSTANCE":
            kinds.append("INSTANCE")
            path_names.append(tokens[index + 2])
            found = found or "/".join(path_names) == scope
            index += 3
        else:
            kinds.append(keyword)
            index += 2
    if kinds:
        raise ActivityError(f"{path}: file ends inside {kinds[-1]}")
    if not found or not nets:
        raise ActivityError(f"{path}: no nets in instance {scope}")
    return header, nets


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.MULTILINE)
    if not start:
        raise ActivityError(f"{path}: no module {top}")
    end = text.index("endmodule", start.end())
    body = text[text.index(";", start.end()) + 1:end]

    vectors = {}
    for msb, lsb, names in VECTOR.findall(body):
        for name in names.split(","):
            vectors[plain(name)] = (int(msb), int(lsb))

    instances = []
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = []
        for pin, expression in CONNECTION.findall(connections):
            pins.extend(expand(pin, expression.strip(), vectors))
        instances.append((plain(name), pins))
    return instances


def expand(pin, expression, vectors):
    # Return (pin bit, net) pairs, most significant bit first for buses
    if not expression:
        return []
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
        bits = []
        for part in parts:
            bits.extend(net_bits(part, vectors))
        width = len(bits)
        return [(f"{pin}[{width - 1 - offset}]", net) for offset, net in enumerate(bits)]
    bits = net_bits(expression, vectors)
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - offset}]", net) for offset, net in enumerate(bits)]


def net_bits(expression, vectors):
    if CONSTANT.match(expression):
        return [None]
    name = plain(expression)
    if name in vectors and not expression.rstrip().endswith("]"):
        msb, lsb = vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def sta_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True, help="net activity of the netlist's top instance")
    parser.add_argument("--scope", required=True, help="instance path of the netlist's top in the file, with /")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        print(f"saif_pins: reading {args.saif}", flush=True)
        header, nets = read_saif(args.saif, args.scope)
        print(f"saif_pins: {len(nets)} nets; reading {args.netlist}", flush=True)
        instances = read_netlist(args.netlist, args.top)
    except (ActivityError, OSError, ValueError, IndexError) as error:
        print(f"saif_pins: {error}", file=sys.stderr)
        return 1

    # Write the scope's own nets, then one instance a cell with its pins
    pins = 0
    missing = set()
    unnamed = 0
    lines = ["(SAIFILE"] + header
    scope = args.scope.split("/")
    lines += [f"(INSTANCE {name}" for name in scope]
    lines.append("(NET")
    lines += [f"({sta_name(name)} {record})" for name, record in sorted(nets.items()) if SAIF_NAME.match(sta_name(name))]
    lines.append(")")
    for name, connections in instances:
        if not SAIF_NAME.match(sta_name(name)):
            unnamed += 1
            continue
        records = []
        for pin, net in connections:
            if net is None:
                continue
            if net not in nets:
                missing.add(net)
                continue
            records.append(f"({sta_name(pin)} {nets[net]})")
        if records:
            pins += len(records)
            lines.append(f"(INSTANCE {sta_name(name)}")
            lines.append("(NET")
            lines += records
            lines.append(")")
            lines.append(")")
    lines += [")"] * (len(scope) + 1)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"saif_pins: {len(instances)} instances, {pins} pins written to {args.out}", flush=True)
    if unnamed:
        print(f"saif_pins: {unnamed} instances with names outside the file's identifiers left out", flush=True)
    if missing:
        print(f"saif_pins: FAIL, {len(missing)} nets of the netlist have no activity, such as "
              f"{', '.join(sorted(missing)[:5])}", file=sys.stderr)
        return 1
    if pins == 0:
        print("saif_pins: FAIL, no pin written", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
