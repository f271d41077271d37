#!/usr/bin/env python3
"""Hold buffers of a layout."""
import argparse
import re
import sys
from collections import Counter, defaultdict

from check_scan_chains import BUFFER, DELAY, INVERTER, SCAN_FLOP, Clocks, Netlist, read_lef_directions

HOLD_BUFFER = re.compile(r"hold\d+$")
MACRO = re.compile(r"RM_IHPSG13_")
REGISTER = re.compile(r"sg13g2_(sdfrbp|dfrbp|dllrq)")
CFG_CLOCK_ROOT = "u_clkrst.u_cfg_clk_mux.u_cell"
CLASSES = ["scan shift", "scan enable", "falling-edge SRAM inputs", "SRAM read registers", "register port", "ports",
           "register to register, no logic", "other"]
LOGIC_LIMIT = 2000
EXAMPLES = 3
GROUPS = 4


def hold_names(def_path):
    names = set()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and (HOLD_BUFFER.match(words[1]) or DELAY.match(words[2])):
                    names.add(words[1])
    if not inside:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    return names


class Layout:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clocks = Clocks(netlist)

    def master(self, inst):
        return "" if inst == "PIN" else self.netlist.masters[inst]

    def is_repeater(self, inst):
        master = self.master(inst)
        return bool(BUFFER.match(master) or DELAY.match(master) or INVERTER.match(master))

    def loads(self, net):
        return [key for key in self.netlist.net_pins.get(net, []) if self.netlist.direction(*key) != "OUTPUT"]

    # Sinks past the buffers and inverters that follow a pin
    def sinks(self, inst):
        found = []
        queue = [self.netlist.net_of(inst, "X")]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load in self.loads(net):
                if load[0] != "PIN" and self.is_repeater(load[0]):
                    output = "Y" if INVERTER.match(self.master(load[0])) else "X"
                    queue.append(self.netlist.net_of(load[0], output))
                else:
                    found.append(load)
        return found

    # Pin that drives a net, before the buffers and inverters in front of it
    def source(self, net):
        for _ in range(256):
            driver = self.netlist.driver(net)
            if driver is None or driver[0] == "PIN" or not self.is_repeater(driver[0]):
                return driver
            net = self.netlist.net_of(driver[0], "A")
        return None

    # Register, macro and port pins that a pin of logic reaches
    def endpoints(self, sink):
        found = []
        queue = [sink]
        seen = set()
        while queue and len(seen) < LOGIC_LIMIT:
            inst, pin = queue.pop()
            if (inst, pin) in seen:
                continue
            seen.add((inst, pin))
            master = self.master(inst)
            if inst == "PIN" or REGISTER.match(master) or MACRO.match(master):
                found.append((inst, pin))
                continue
            for output, direction in self.netlist.directions[master].items():
                if direction == "OUTPUT" and (inst, output) in self.netlist.pin_net:
                    queue.extend(self.loads(self.netlist.pin_net[(inst, output)]))
        return found, not queue

    def clock(self, inst):
        net = self.netlist.net_of(inst, "GATE_N" if self.master(inst).startswith("sg13g2_dllrq") else "CLK")
        return self.clocks.root(net) if net else (None, False)

    # Cells between a register's clock pin and the test clock mux
    def clock_depth(self, inst):
        net = self.netlist.net_of(inst, "GATE_N" if self.master(inst).startswith("sg13g2_dllrq") else "CLK")
        depth = 0
        while net is not None and depth < 64:
            driver = self.netlist.driver(net)
            if driver is None or driver[0] == "PIN" or "clk_mux" in driver[0]:
                return depth
            depth += 1
            master = self.master(driver[0])
            net = self.netlist.net_of(driver[0], "CLK" if master.startswith("sg13g2_slgcp") else "A")
        return depth

    def is_cfg_side(self, inst):
        return self.clock(inst)[0] == CFG_CLOCK_ROOT

    # Class of the path into one register, macro or port pin
    def path_class(self, source, end):
        inst, pin = end
        if inst != "PIN" and SCAN_FLOP.match(self.master(inst)) and pin == "SCD":
            return "scan shift"
        if inst == "PIN":
            return "ports"
        if REGISTER.match(self.master(inst)):
            if self.clock(inst)[1]:
                return "falling-edge SRAM inputs"
            if source and source[0] != "PIN" and MACRO.match(self.master(source[0])):
                return "SRAM read registers"
            if self.is_cfg_side(inst):
                return "register port"
        if source and source[0] != "PIN" and REGISTER.match(self.master(source[0])) and self.is_cfg_side(source[0]):
            return "register port"
        if source and source[0] == "PIN":
            return "register port" if self.is_cfg_side(inst) else "ports"
        if source and REGISTER.match(self.master(source[0])) and REGISTER.match(self.master(inst)):
            return "register to register, no logic"
        return "other"

    def classify(self, name):
        source = self.source(self.netlist.net_of(name, "A"))
        # A buffer in the scan enable tree serves every scan flop below it
        if source is not None and source[0] == "PIN" and source[1] == "scan_en":
            return "scan enable", source, [source], False
        ends = []
        through_logic = False
        for sink in self.sinks(name):
            master = self.master(sink[0])
            if sink[0] == "PIN" or REGISTER.match(master) or MACRO.match(master):
                ends.append(sink)
            else:
                through_logic = True
                reached, complete = self.endpoints(sink)
                if not complete:
                    raise ValueError(f"{name} reaches more than {LOGIC_LIMIT} pins through logic")
                ends.extend(reached)
        if not ends:
            raise ValueError(f"{name} reaches no register, macro or port")
        classes = {self.path_class(source, end) for end in ends}
        chosen = min(classes, key=CLASSES.index)
        return chosen, source, ends, through_logic


def register_group(pin):
    """A register or port name without bit and generate indices, for grouping."""
    if pin is None:
        return "none"
    name = pin[1] if pin[0] == "PIN" else pin[0]
    name = re.sub(r"\$.*$", "", name.replace("\\", ""))
    return ("port " if pin[0] == "PIN" else "") + re.sub(r"\[\d+\]", "[]", name)


def read_lef_areas(paths):
    """Cell areas in um2 from the SIZE lines of LEF macros."""
    areas = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and words == ["END", macro]:
                    macro = None
    return areas


def describe(name, source, ends):
    start = "none" if source is None else "/".join(source)
    return f"{name}: {start} -> " + ", ".join("/".join(end) for end in ends[:3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the layout to classify")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="an earlier layout of the same run, in flow order, to count the buffers each stage added")
    parser.add_argument("--name", help="stage of the layout, for the table (default: its file name)")
    parser.add_argument("--report", help="table file to write")
    parser.add_argument("--allow-none", action="store_true",
                        help="accept a layout without hold buffers, such as one from before the clock tree")
    args = parser.parse_args()

    stages = []
    for entry in args.stage:
        if "=" not in entry:
            raise ValueError(f"--stage {entry} is not NAME=DEF")
        stage, path = entry.split("=", 1)
        print(f"reading the cell names of {path}", flush=True)
        stages.append((stage, hold_names(path)))

    print(f"reading {args.layout}", flush=True)
    netlist = Netlist(args.layout, read_lef_directions(args.lef))
    areas = read_lef_areas(args.lef)
    layout = Layout(netlist)
    # Hold repair adds cells named hold<number>, and may also turn a buffer that was there into a delay cell
    holds = sorted(name for name, master in netlist.masters.items() if HOLD_BUFFER.match(name) or DELAY.match(master))
    print(f"{len(netlist.masters)} cells, {len(holds)} hold buffers", flush=True)
    if not holds and not args.allow_none:
        raise ValueError("no cell is named like a hold buffer (hold<number>) or is a delay cell; give --allow-none for a layout "
                         "without them")

    # Class of the path each buffer serves
    classes = {}
    examples = defaultdict(list)
    logic = Counter()
    groups = defaultdict(Counter)
    for count, name in enumerate(holds, 1):
        chosen, source, ends, through_logic = layout.classify(name)
        classes[name] = chosen
        groups[chosen][(register_group(source), register_group(ends[0]) if ends else "none")] += 1
        logic[chosen] += through_logic
        if len(examples[chosen]) < EXAMPLES:
            examples[chosen].append(describe(name, source, ends))
        if count % 2000 == 0:
            print(f"{count} of {len(holds)} classified", flush=True)

    # Scan links: clock leaf and depth of the launching and capturing cells, for every link and for those with
    # hold buffers
    links = Counter()
    depth_steps = Counter()
    buffered = set()
    for name, chosen in classes.items():
        if chosen == "scan shift":
            buffered.update(sink for sink in layout.sinks(name) if sink[1] == "SCD")
    for inst, master in netlist.masters.items():
        if not SCAN_FLOP.match(master):
            continue
        source = layout.source(netlist.net_of(inst, "SCD"))
        if source is None or source[0] == "PIN":
            continue
        launch_pin = "GATE_N" if netlist.masters[source[0]].startswith("sg13g2_dllrq") else "CLK"
        leaf = "same leaf" if netlist.net_of(source[0], launch_pin) == netlist.net_of(inst, "CLK") else "other leaf"
        has_hold = (inst, "SCD") in buffered
        links[(leaf, has_hold)] += 1
        if has_hold:
            depth_steps[layout.clock_depth(inst) - layout.clock_depth(source[0])] += 1

    # Stage that added each buffer, by name in the earlier layouts
    name_of_layout = args.name or re.sub(r"\.def$", "", args.layout.split("/")[-1])
    stage_names = [stage for stage, _ in stages] + [name_of_layout]
    added = {}
    for name in holds:
        added[name] = next((stage for stage, names in stages if name in names), name_of_layout)
    table = Counter((added[name], classes[name]) for name in holds)

    lines = [f"# Written by scripts/hold_buffers.py from {args.layout}: hold buffers by the stage that added them "
             "and the class of path they serve"]
    header = ["class"] + stage_names + ["total", "through logic"]
    rows = [header]
    for entry in CLASSES:
        counts = [table[(stage, entry)] for stage in stage_names]
        rows.append([entry] + [str(count) for count in counts] + [str(sum(counts)), str(logic[entry])])
    totals = [sum(table[(stage, entry)] for entry in CLASSES) for stage in stage_names]
    rows.append(["total"] + [str(count) for count in totals] + [str(len(holds)), str(sum(logic.values()))])
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append("")
    # Cell types of the hold cells, by class, with their area
    masters = sorted({netlist.masters[name] for name in holds})
    missing = [master for master in masters if master not in areas]
    if missing:
        raise ValueError(f"no LEF size for {', '.join(missing)}")
    type_rows = [["cell type"] + CLASSES + ["total", "area um2"]]
    for master in masters:
        counts = [sum(1 for name in holds if netlist.masters[name] == master and classes[name] == entry)
                  for entry in CLASSES]
        type_rows.append([master] + [str(count) for count in counts] + [str(sum(counts)),
                                                                        f"{sum(counts) * areas[master]:.1f}"])
    total_area = sum(areas[netlist.masters[name]] for name in holds)
    type_rows.append(["total"] + [str(sum(1 for name in holds if classes[name] == entry)) for entry in CLASSES]
                     + [str(len(holds)), f"{total_area:.1f}"])
    type_widths = [max(len(row[column]) for row in type_rows) for column in range(len(type_rows[0]))]
    lines.append("hold cells by cell type and class (columns in the order of the classes above), with their area")
    for row in type_rows:
        lines.append("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, type_widths))).rstrip())
    lines.append("")
    for leaf in ("same leaf", "other leaf"):
        lines.append(f"scan links on the {leaf}: {links[(leaf, False)] + links[(leaf, True)]}, "
                     f"{links[(leaf, True)]} with hold buffers")
    lines.append("clock depth of the capturing flop less the launching cell, on links with hold buffers: " + ", ".join(
        f"{step:+d}: {count}" for step, count in sorted(depth_steps.items())))
    for entry in CLASSES:
        for (start, end), count in groups[entry].most_common(GROUPS):
            lines.append(f"group {entry}: {count} from {start} to {end}")
    for entry in CLASSES:
        for example in examples[entry]:
            lines.append(f"example {entry}: {example}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, AttributeError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"FAIL cannot count the hold buffers: {type(error).__name__}: {str(error)[:300]}")
        sys.exit(1)
