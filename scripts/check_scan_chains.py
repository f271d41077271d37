#!/usr/bin/env python3
"""Scan chain check of ifb."""
import argparse
import re
import sys
from collections import Counter

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
LOCKUP = re.compile(r"sg13g2_dllrq_")
BUFFER = re.compile(r"sg13g2_buf_")
# Delay cells, which hold repair may put on a scan link as it does buffers
DELAY = re.compile(r"sg13g2_dlygate")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_")
TIE_HIGH = "sg13g2_tiehi"
FIRST_STAGE = "stage1_q"
# Root of the cfg_clk side's clock: no chain may end behind it, so that scan_out follows the clk side in every mode
CFG_CLOCK_ROOT = "u_clkrst.u_cfg_clk_mux.u_cell"
MAX_FANOUT = 8
LENGTH_TOLERANCE = 0.02
EXAMPLES = 5

HEADER = re.compile(r"# chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) lockups (\d+)$")
ELEMENT = re.compile(r"(\d+) (\d+) (\S+) (flop|lockup)$")
NET_OPTIONS = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|SHAPE|USE|WEIGHT|SOURCE|PROPERTY|ORIGINAL|PATTERN|"
                         r"ESTCAP|NONDEFAULTRULE|SUBNET|VPIN|XTALK|FREQUENCY|FIXEDBUMP)\b")
NET_PIN = re.compile(r"\(\s*([^()\s]+)\s+([^()\s]+)[^()]*\)")


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text, problems=()):
        print(("PASS " if condition else "FAIL ") + text, flush=True)
        for problem in list(problems)[:EXAMPLES]:
            print(f"    {problem}")
        if len(problems) > EXAMPLES:
            print(f"    and {len(problems) - EXAMPLES} more")
        if not condition:
            self.failures += 1
        return condition


def plain(name):
    return name.replace("\\", "")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro and len(words) == 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
    return directions


def section(text, name):
    match = re.search(rf"^\s*{name} \d+ ;(.*?)^\s*END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"the DEF has no {name} section")
    return match.group(1)


class Netlist:
    def __init__(self, def_path, directions):
        with open(def_path) as handle:
            text = handle.read()
        self.directions = directions
        self.masters = {}
        for statement in section(text, "COMPONENTS").split(";"):
            words = statement.split()
            if len(words) >= 3 and words[0] == "-":
                self.masters[plain(words[1])] = words[2]
        self.ports = {}
        for statement in section(text, "PINS").split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                direction = re.search(r"\+ DIRECTION (\S+)", statement)
                self.ports[plain(words[1])] = direction.group(1) if direction else "INPUT"
        self.pin_net = {}
        self.net_pins = {}
        for statement in section(text, "NETS").split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = plain(words[1])
            connections = NET_OPTIONS.split(statement, 1)[0]
            pins = []
            for inst, pin in NET_PIN.findall(connections[connections.index(words[1]) + len(words[1]):]):
                key = (plain(inst), pin)
                pins.append(key)
                self.pin_net[key] = net
            self.net_pins[net] = pins
        for master in set(self.masters.values()):
            if master not in directions:
                raise ValueError(f"no LEF gives the pins of {master}")

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"
        return self.directions[self.masters[inst]][pin]

    def driver(self, net):
        drivers = [key for key in self.net_pins.get(net, []) if self.direction(*key) == "OUTPUT"]
        if len(drivers) != 1:
            return None
        return drivers[0]

    def loads(self, net):
        return sum(1 for key in self.net_pins.get(net, []) if self.direction(*key) != "OUTPUT")

    def net_of(self, inst, pin):
        return self.pin_net.get((inst, pin))

    # Walk back through buffers, delay cells and pairs of inverters, which timing repair puts in, to the pin that drives
    # a net.
    # An odd number of inverters gives no source.
    def source(self, net):
        nets = []
        inverted = False
        while net is not None:
            nets.append(net)
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                break
            master = self.masters[driver[0]]
            if INVERTER.match(master):
                inverted = not inverted
            elif not (BUFFER.match(master) or DELAY.match(master)):
                break
            net = self.net_of(driver[0], "A")
        else:
            return None, nets
        if inverted:
            return ("inverted", driver), nets
        return driver, nets


class Clocks:
    def __init__(self, netlist):
        self.netlist = netlist
        self.roots = {}

    # Follow a clock back through buffers, inverters and clock gates to the cell it starts from
    def root(self, net):
        if net in self.roots:
            return self.roots[net]
        start, falling = net, False
        for _ in range(64):
            driver = self.netlist.driver(net)
            if driver is None or driver[0] == "PIN":
                break
            inst = driver[0]
            master = self.netlist.masters[inst]
            if BUFFER.match(master):
                net = self.netlist.net_of(inst, "A")
            elif INVERTER.match(master):
                net = self.netlist.net_of(inst, "A")
                falling = not falling
            elif CLOCK_GATE.match(master):
                net = self.netlist.net_of(inst, "CLK")
            else:
                self.roots[start] = (inst, falling)
                return self.roots[start]
        self.roots[start] = (f"net {net}", falling)
        return self.roots[start]


def read_chains(path):
    chains = {}
    unparsed = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#") or "Generated by" not in lines[0]:
        unparsed.append("the first line does not name the generator")
    current = None
    for number, line in enumerate(lines[1:], 2):
        header = HEADER.match(line)
        element = ELEMENT.match(line)
        if header:
            index, scan_in, scan_out, flops, lockups = (int(value) for value in header.groups())
            current = chains.setdefault(index, {"ports": (scan_in, scan_out), "flops": flops, "lockups": lockups,
                                                "elements": [], "headers": 0})
            current["headers"] += 1
        elif element and current is not None and int(element.group(1)) in chains:
            chains[int(element.group(1))]["elements"].append(
                (int(element.group(2)), plain(element.group(3)), element.group(4)))
        else:
            unparsed.append(f"line {number}: {line!r}")
    return chains, unparsed


def data_pin(kind):
    return "SCD" if kind == "flop" else "D"


def check_chain(index, chain, netlist, clocks):
    problems = []
    elements = chain["elements"]
    if chain["headers"] != 1 or chain["ports"] != (index, index):
        problems.append(f"header names scan_in[{chain['ports'][0]}] and scan_out[{chain['ports'][1]}]")
    if [position for position, _, _ in elements] != list(range(len(elements))):
        problems.append("positions do not run from 0 without gaps")
    if not elements:
        return problems + ["no elements"]
    flops = sum(1 for _, _, kind in elements if kind == "flop")
    if (flops, len(elements) - flops) != (chain["flops"], chain["lockups"]):
        problems.append(f"header counts {chain['flops']} flops and {chain['lockups']} lockups, "
                        f"the chain has {flops} and {len(elements) - flops}")
    for _, name, kind in elements:
        master = netlist.masters.get(name)
        pattern = SCAN_FLOP if kind == "flop" else LOCKUP
        if master is None or not pattern.match(master):
            problems.append(f"{name} is a {master}, listed as {kind}")
    if problems:
        return problems

    # Connection from scan_in through every element to scan_out
    expected = ("PIN", f"scan_in[{index}]")
    for position, name, kind in elements:
        driver, _ = netlist.source(netlist.net_of(name, data_pin(kind)))
        if driver != expected:
            problems.append(f"position {position} {name} {data_pin(kind)} is driven by {driver}, expected {expected}")
        expected = (name, "Q")
    port_net = netlist.net_of("PIN", f"scan_out[{index}]")
    driver, _ = netlist.source(port_net)
    if driver != expected:
        problems.append(f"scan_out[{index}] is driven by {driver}, expected {expected}")

    # Lockups at domain changes, and falling-edge flops ahead of rising-edge ones
    if elements[0][2] != "flop" or elements[-1][2] != "flop":
        problems.append("a lockup latch at an end of the chain")
    previous = None
    lockups = []
    for position, name, kind in elements:
        if kind == "lockup":
            lockups.append(name)
            continue
        root, falling = clocks.root(netlist.net_of(name, "CLK"))
        if root.startswith("net "):
            problems.append(f"{name} clock does not reach a cell: {root}")
        if previous:
            last_name, last_root, last_falling = previous
            rise_to_fall = root == last_root and falling and not last_falling
            if root == last_root and not rise_to_fall:
                if lockups:
                    problems.append(f"lockup {lockups[0]} between {last_name} and {name} of one domain and edge order")
            elif len(lockups) != 1:
                what = "falling-edge follows rising-edge" if rise_to_fall else f"domain changes from {last_root} to {root}"
                problems.append(f"{what} at position {position} ({name}) with {len(lockups)} lockup latches")
            else:
                latch = lockups[0]
                if clocks.root(netlist.net_of(latch, "GATE_N")) != (last_root, last_falling):
                    problems.append(f"{latch} GATE_N is not on the clock of {last_name}")
                if last_falling:
                    problems.append(f"{latch} follows falling-edge {last_name}")
                tie, _ = netlist.source(netlist.net_of(latch, "RESET_B"))
                if tie is None or tie[0] == "PIN" or netlist.masters[tie[0]] != TIE_HIGH:
                    problems.append(f"{latch} RESET_B is driven by {tie}, not by a {TIE_HIGH}")
        previous = (name, root, falling)
        lockups = []
    if FIRST_STAGE in elements[-1][1]:
        problems.append(f"the chain ends on the synchronizer stage {elements[-1][1]}")
    if elements[-1][2] == "flop" and clocks.root(netlist.net_of(elements[-1][1], "CLK"))[0] == CFG_CLOCK_ROOT:
        problems.append(f"the chain ends on {elements[-1][1]}, a register of the cfg_clk side")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the scan stage")
    args = parser.parse_args()
    check = Check()

    print(f"reading {args.def_file}", flush=True)
    netlist = Netlist(args.def_file, read_lef_directions(args.lef))
    clocks = Clocks(netlist)
    chains, unparsed = read_chains(args.chains)
    print(f"{len(netlist.masters)} cells, {len(netlist.net_pins)} nets, {len(chains)} chains", flush=True)
    check.expect(not unparsed, f"{args.chains} parses", unparsed)

    # One chain for each scan input
    scan_ports = sorted(int(match.group(1)) for match in
                        (re.fullmatch(r"scan_in\[(\d+)\]", port) for port in netlist.ports) if match)
    check.expect(bool(scan_ports) and sorted(chains) == scan_ports,
                 f"chains {sorted(chains)} match the scan inputs {scan_ports}")

    for index in sorted(chains):
        chain = chains[index]
        problems = check_chain(index, chain, netlist, clocks)
        check.expect(not problems, f"chain {index}: {chain['flops']} flops, {chain['lockups']} lockups, "
                     f"scan_in[{index}] to scan_out[{index}]", problems)
        first = chain["elements"][0][1] if chain["elements"] else ""
        if FIRST_STAGE in first:
            print(f"note: chain {index} starts on the synchronizer stage {first}")

    # Lengths within the tolerance
    lengths = [sum(1 for _, _, kind in chain["elements"] if kind == "flop") for chain in chains.values()]
    if lengths:
        check.expect(max(lengths) - min(lengths) <= LENGTH_TOLERANCE * min(lengths),
                     f"chain lengths {min(lengths)} to {max(lengths)} flops, within {LENGTH_TOLERANCE:.0%}")

    # Every scan flop on exactly one chain
    listed = Counter(name for chain in chains.values() for _, name, kind in chain["elements"] if kind == "flop")
    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    missing = sorted(scan_flops - set(listed))
    repeated = sorted(name for name, count in listed.items() if count > 1)
    check.expect(not missing and not repeated,
                 f"{len(scan_flops)} scan flops, {len(missing)} on no chain, {len(repeated)} on several",
                 [f"on no chain: {name}" for name in missing] + [f"repeated: {name}" for name in repeated])

    # Scan enable through buffers from scan_en, and the fanout of every scan net
    enable_problems = []
    scan_nets = set()
    for name in sorted(scan_flops):
        driver, nets = netlist.source(netlist.net_of(name, "SCE"))
        scan_nets.update(nets)
        if driver != ("PIN", "scan_en"):
            enable_problems.append(f"{name} SCE is driven by {driver}")
    check.expect(not enable_problems, "every scan flop enable comes from scan_en through buffers", enable_problems)
    for chain in chains.values():
        for _, name, kind in chain["elements"]:
            scan_nets.update(netlist.source(netlist.net_of(name, data_pin(kind)))[1])
    fanouts = {net: netlist.loads(net) for net in scan_nets if net is not None}
    worst = max(fanouts.values(), default=0)
    over = sorted(f"{net} drives {count} pins" for net, count in fanouts.items() if count > MAX_FANOUT)
    check.expect(bool(fanouts) and not over,
                 f"{len(fanouts)} scan nets, worst fanout {worst}, limit {MAX_FANOUT}", over)

    print(f"{check.failures} failure(s)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, AttributeError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"FAIL cannot check: {error!r}")
        sys.exit(1)
