#!/usr/bin/env python3
"""Floorplan check of ifb."""
import argparse
import re
import sys

# Targets of the Yellowtail-IFB specification, section Floorplan
DIE_UM = (3030.0, 2020.0)
CORE_MARGIN_UM = 20.0
CHANNEL_UM = 80.0  # the planned channel height, where the flow gives no other
BACK_GAP_UM = 10.0
ISLAND_EAST_UM = 130.0
MANUFACTURING_GRID_UM = 0.005
ROUTING_LAYERS = "Metal1-Metal5"
SITE = "CoreSite"
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
FILL_PATTERN = re.compile(r"sg13g2_(fill|decap)_")
PIN_TABLE_HEADER = "pin,edge,layer,position_um"
EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}
PIN_TOLERANCE_UM = 0.01
MIN_PIN_SPACING_TRACKS = 2

# Row, orientation and macros west to east, from north
MACRO_ROWS = [
    ("N1", "N", ["ff0", "ff1", "ff2"]),
    ("N2", "FS", ["ff3", "ff4", "ff5"]),
    ("N3", "N", ["gain0", "gain1", "gain2"]),
    ("S3", "FS", ["gain3", "gain4", "gain5"]),
    ("S2", "N", ["gain6", "gain7", "cons2"]),
    ("S1", "FS", ["ff6", "ff7", "cons3"]),
]
ISLAND = {"cons0": "FS", "cons1": "N"}
PIN_SIDES = [
    ("bpm_*", "west"),
    ("kick_*", "east"),
    ("cfg_*", "north"),
    ("clk", "north"),
    ("rst_n", "north"),
    ("tm_*", "north"),
    ("test_*", "south"),
    ("scan_*", "south"),
    ("bist_*", "south"),
]


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(("PASS " if condition else "FAIL ") + text, flush=True)
        if not condition:
            self.failures += 1
        return condition


def read_lef_sizes(paths):
    sizes, classes, sites = {}, {}, {}
    for path in paths:
        macro = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == site:
                    site = None
                elif words[0] == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0] == "CLASS" and macro:
                    classes[macro] = words[1].rstrip(";")
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, classes, sites


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    return sections


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    rows = [(int(x), int(y), int(x) + int(count) * int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) ", text, re.M)]
    sections = def_sections(text)

    components = []
    for statement in sections["COMPONENTS"].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        entry = {"name": words[1], "master": words[2], "placed": None, "halo": None}
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            entry["status"] = placed.group(1)
            entry["placed"] = (int(placed.group(2)), int(placed.group(3)))
            entry["orient"] = placed.group(4)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        if halo:
            entry["halo"] = tuple(int(v) for v in halo.groups())
        components.append(entry)

    pins = []
    for statement in sections["PINS"].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = re.search(r"\+ USE (\S+)", statement)
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(.*?)\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S):
            layer = port.group(1)
            lx, ly, ux, uy = (int(port.group(i)) for i in range(2, 6))
            px, py = int(port.group(7)), int(port.group(8))
            orient = port.group(9)
            box = transform_box((lx, ly, ux, uy), orient, px, py)
            pins.append({"name": words[1], "layer": layer, "box": box, "use": use.group(1) if use else "SIGNAL"})
    return units, die, rows, components, pins, text


def read_pin_table(path):
    rows = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if header is None:
                header = line
                if header != PIN_TABLE_HEADER:
                    raise ValueError(f"{path}:{number}: header '{header}', expected '{PIN_TABLE_HEADER}'")
                continue
            fields = line.split(",")
            if len(fields) != 4 or fields[1] not in EDGE_LAYERS:
                raise ValueError(f"{path}:{number}: cannot read the row '{line}'")
            name, edge, layer, position = fields
            if name in rows:
                raise ValueError(f"{path}:{number}: second row for {name}")
            rows[name] = (edge, layer, float(position))
    if header is None:
        raise ValueError(f"{path}: no header")
    return rows


def read_tracks(text):
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks[(layer, axis)] = (int(start), int(count), int(step))
    return tracks


def signal_port_names(text):
    names = []
    for statement in def_sections(text)["PINS"].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = re.search(r"\+ USE (\S+)", statement)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            names.append(words[1])
    return names


def pin_edge(box, die):
    x0, y0, x1, y1 = box
    if x0 == die[0]:
        return "west", (y0 + y1) / 2.0
    if x1 == die[2]:
        return "east", (y0 + y1) / 2.0
    if y1 == die[3]:
        return "north", (x0 + x1) / 2.0
    if y0 == die[1]:
        return "south", (x0 + x1) / 2.0
    return None, None


def check_pin_table(check, path, text, die, pins, um):
    rows = read_pin_table(path)
    print(f"reading {path}: {len(rows)} pin rows", flush=True)
    ports = signal_port_names(text)

    # Rows and ports one to one
    without_row = [name for name in ports if name not in rows]
    without_port = sorted(set(rows) - set(ports))
    check.expect(not without_row, f"every one of {len(ports)} ports has a pin row ({len(without_row)} not, such as {without_row[:3]})")
    check.expect(not without_port, f"every pin row has a port ({len(without_port)} not, such as {without_port[:3]})")
    wrong_layer_rows = [name for name, (edge, layer, _) in rows.items() if layer != EDGE_LAYERS[edge]]
    check.expect(not wrong_layer_rows,
                 f"pin rows on Metal3 at west and east, Metal2 at north and south ({len(wrong_layer_rows)} not, such as {wrong_layer_rows[:3]})")

    # Each pin at its row's edge, layer and position
    shapes = {}
    for pin in pins:
        shapes.setdefault(pin["name"], []).append(pin)
    tolerance = PIN_TOLERANCE_UM * um
    moved, wrong_layer, shape_count = [], [], []
    placed = {}
    for name in ports:
        if name not in rows:
            continue
        edge, layer, position = rows[name]
        found = shapes.get(name, [])
        if len(found) != 1:
            shape_count.append(f"{name} has {len(found)} shapes")
            continue
        pin = found[0]
        pin_side, centre = pin_edge(pin["box"], die)
        placed[name] = (pin_side, pin["layer"], centre)
        if pin_side != edge or abs(centre - position * um) > tolerance:
            where = "off the edges" if pin_side is None else f"{pin_side} {centre / um:.3f} um"
            moved.append(f"{name} at {where}, row {edge} {position:.3f} um")
        if pin["layer"] != layer:
            wrong_layer.append(f"{name} on {pin['layer']}, row {layer}")
    check.expect(not shape_count, f"one shape for every pin ({len(shape_count)} not, such as {shape_count[:3]})")
    check.expect(not moved, f"{len(placed)} pins at their row's edge and position within {PIN_TOLERANCE_UM} um "
                 f"({len(moved)} not, such as {moved[:3]})")
    check.expect(not wrong_layer, f"{len(placed)} pins on their row's layer ({len(wrong_layer)} not, such as {wrong_layer[:3]})")

    # Track grid and spacing
    tracks = read_tracks(text)
    off_track, crowded = [], []
    for edge, layer in EDGE_LAYERS.items():
        axis = "Y" if edge in ("west", "east") else "X"
        if not check.expect((layer, axis) in tracks, f"{layer} has {axis} tracks for the {edge} pins"):
            continue
        start, count, step = tracks[(layer, axis)]
        centres = sorted((centre, name) for name, (side, _, centre) in placed.items() if side == edge)
        for centre, name in centres:
            index = (centre - start) / step
            if index != int(index) or not 0 <= index < count:
                off_track.append(f"{name} at {centre / um:.3f} um")
        for (low, low_name), (high, high_name) in zip(centres, centres[1:]):
            if high - low < MIN_PIN_SPACING_TRACKS * step:
                crowded.append(f"{low_name} and {high_name} {(high - low) / um:.3f} um apart")
        if centres:
            spacing = min((high - low for (low, _), (high, _) in zip(centres, centres[1:])), default=0)
            print(f"{edge}: {len(centres)} pins on {layer}, closest {spacing / um:.3f} um apart", flush=True)
    check.expect(not off_track, f"every pin centred on a track of its layer ({len(off_track)} not, such as {off_track[:3]})")
    check.expect(not crowded, f"pins at least {MIN_PIN_SPACING_TRACKS} tracks apart ({len(crowded)} not, such as {crowded[:3]})")


def transform_box(box, orient, x, y):
    lx, ly, ux, uy = box
    corners = [(lx, ly), (ux, uy)]
    rotate = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "E": lambda a, b: (-b, a),
              "W": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
              "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}[orient]
    moved = [rotate(a, b) for a, b in corners]
    xs = [a + x for a, _ in moved]
    ys = [b + y for _, b in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def macro_key(name):
    match = re.search(r"gen_(gain|ff|cons)\D{0,4}(\d+)", name)
    return match.group(1) + match.group(2) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--halo", type=float, required=True, help="macro halo of the flow, um")
    parser.add_argument("--north-channel", type=float, default=CHANNEL_UM, help="height of the north channel, um")
    parser.add_argument("--south-channel", type=float, default=CHANNEL_UM, help="height of the south channel, um")
    parser.add_argument("--c2-back-to-back", action="store_true",
                        help="C2 stands back to back with G5 instead of on row S2's bottom edge")
    parser.add_argument("--routing-layers", required=True, help="the flow's signal layers, as Metal1-Metal5")
    parser.add_argument("--max-utilization", type=float, help="utilization target, percent")
    parser.add_argument("--expect-scan", action="store_true", help="every register must be a scan flop")
    parser.add_argument("--pins", help="pin table (pin,edge,layer,position_um) that every pin must follow")
    parser.add_argument("--before-placement", action="store_true",
                        help="the DEF is from the floorplan stage, so its cells are not placed yet")
    args = parser.parse_args()
    if args.before_placement and args.max_utilization is not None:
        parser.error("--max-utilization needs a placed DEF, not --before-placement")
    check = Check()

    print(f"reading {args.def_file}", flush=True)
    sizes, classes, sites = read_lef_sizes(args.lef)
    units, die, rows, components, pins, text = read_def(args.def_file)
    um = float(units)

    # Die and core
    die_um = ((die[2] - die[0]) / um, (die[3] - die[1]) / um)
    check.expect(abs(die_um[0] - DIE_UM[0]) < 1e-6 and abs(die_um[1] - DIE_UM[1]) < 1e-6,
                 f"die is {die_um[0]:.3f} x {die_um[1]:.3f} um, expected {DIE_UM[0]} x {DIE_UM[1]}")
    core = (die[0] + CORE_MARGIN_UM * um, die[1] + CORE_MARGIN_UM * um,
            die[2] - CORE_MARGIN_UM * um, die[3] - CORE_MARGIN_UM * um)
    if not check.expect(bool(rows), f"{len(rows)} rows in the DEF"):
        return 1
    if not check.expect(SITE in sites, f"site {SITE} in the LEF"):
        return 1
    site_width, row_height = sites[SITE]
    row_x0 = min(row[0] for row in rows)
    row_y0 = min(row[1] for row in rows)
    row_x1 = max(row[2] for row in rows)
    check.expect(core[0] <= row_x0 < core[0] + site_width * um and core[1] <= row_y0 < core[1] + row_height * um,
                 f"rows start at ({row_x0 / um:.3f}, {row_y0 / um:.3f}) um, within a site of the core corner")

    # Macros by master, indexed from their names
    macros = {}
    for entry in components:
        if classes.get(entry["master"]) == "BLOCK":
            key = macro_key(entry["name"])
            if not check.expect(key is not None, f"macro {entry['name']} has an index in its name"):
                continue
            macros[key] = entry
    expected = {name for _, _, names in MACRO_ROWS for name in names} | set(ISLAND)
    check.expect(set(macros) == expected, f"{len(macros)} macros found by master, expected {len(expected)}")
    if set(macros) != expected:
        return 1

    boxes = {}
    for key, entry in macros.items():
        width, height = sizes[entry["master"]]
        x, y = entry["placed"]
        boxes[key] = (x, y, x + int(round(width * um)), y + int(round(height * um)))
        grid = int(round(MANUFACTURING_GRID_UM * um))
        check.expect(x % grid == 0 and y % grid == 0, f"{key} on the manufacturing grid")
        check.expect((x - row_x0) % int(round(site_width * um)) == 0 and (y - row_y0) % int(round(row_height * um)) == 0,
                     f"{key} on the site and row grid")
        check.expect(entry.get("status") in ("FIXED", "FIRM"), f"{key} is fixed ({entry.get('status')})")
        halo = entry["halo"]
        check.expect(halo is not None and min(halo) >= int(round(args.halo * um)),
                     f"{key} has a halo of at least {args.halo} um ({None if halo is None else [h / um for h in halo]})")

    # Rows and orientations
    for row_name, orient, names in MACRO_ROWS:
        for name in names:
            check.expect(macros[name]["orient"] == orient, f"{name} in row {row_name} is {macros[name]['orient']}, expected {orient}")
        west, centre, east = (boxes[name] for name in names)
        check.expect(west[0] == row_x0, f"{names[0]} flush with the core's west edge")
        check.expect(0 <= row_x1 - east[2] < site_width * um, f"{names[2]} flush with the core's east edge")
        middle = (core[0] + core[2]) / 2.0
        check.expect(abs((centre[0] + centre[2]) / 2.0 - middle) <= site_width * um, f"{names[1]} centred between the core's edges")
        if row_name == "S2" and args.c2_back_to_back:
            check.expect(west[1] == centre[1], f"row {row_name} shares one bottom edge west of C2")
        else:
            check.expect(west[1] == centre[1] == east[1], f"row {row_name} shares one bottom edge")

    def bottom(name):
        return boxes[name][1]

    def top(name):
        return boxes[name][3]

    tolerance = row_height * um
    check.expect(0 <= core[3] - top("ff0") < tolerance, "row N1 against the core's north edge")
    check.expect(0 <= bottom("ff6") - core[1] < tolerance, "row S1 against the core's south edge")
    north_channel = (bottom("ff0") - top("ff3")) / um
    south_channel = (bottom("gain6") - top("ff6")) / um
    check.expect(args.north_channel <= north_channel < args.north_channel + row_height,
                 f"north channel {north_channel:.2f} um (at least {args.north_channel:g})")
    check.expect(args.south_channel <= south_channel < args.south_channel + row_height,
                 f"south channel {south_channel:.2f} um (at least {args.south_channel:g})")
    back_to_back = [("ff3", "gain0"), ("gain6", "gain3")]
    if args.c2_back_to_back:
        back_to_back.append(("cons2", "gain5"))
    for upper, lower in back_to_back:
        low, high = (lower, upper) if bottom(lower) < bottom(upper) else (upper, lower)
        gap = (bottom(high) - top(low)) / um
        check.expect(abs(gap - BACK_GAP_UM) < row_height, f"back-to-back gap {low}/{high} {gap:.2f} um")

    # C0 and C1 in the band
    for name, orient in ISLAND.items():
        check.expect(macros[name]["orient"] == orient, f"{name} is {macros[name]['orient']}, expected {orient}")
    band = (top("gain3"), bottom("gain0"))
    c0, c1 = boxes["cons0"], boxes["cons1"]
    check.expect(c1[3] <= c0[1] and abs((c0[1] - c1[3]) / um - BACK_GAP_UM) < row_height,
                 f"C0 above C1, back to back, {(c0[1] - c1[3]) / um:.2f} um apart")
    island_middle = (c1[1] + c0[3]) / 2.0
    check.expect(abs(island_middle - sum(band) / 2.0) <= row_height * um, "C0 and C1 centred in the band")
    check.expect(c0[0] == c1[0] and abs((core[2] - c0[2]) / um - ISLAND_EAST_UM) <= site_width,
                 f"C0 and C1 {(core[2] - c0[2]) / um:.2f} um from the east edge")

    # Overlaps between macros, and cells in halos
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if min(boxes[a][2], boxes[b][2]) > max(boxes[a][0], boxes[b][0])
                and min(boxes[a][3], boxes[b][3]) > max(boxes[a][1], boxes[b][1])]
    check.expect(not overlaps, f"no macros overlap {overlaps[:3]}")
    keep_outs = []
    for key, (x0, y0, x1, y1) in boxes.items():
        halo = macros[key]["halo"] or (0, 0, 0, 0)
        keep_outs.append((key, x0 - halo[0], y0 - halo[1], x1 + halo[2], y1 + halo[3]))
    intruders = []
    cell_area = 0.0
    unplaced = 0
    for entry in components:
        master = entry["master"]
        if classes.get(master) == "BLOCK":
            continue
        if entry["placed"] is None:
            unplaced += 1
            continue
        width, height = sizes[master]
        x, y = entry["placed"]
        x1, y1 = x + width * um, y + height * um
        if not FILL_PATTERN.match(master):
            cell_area += width * height
        for key, kx0, ky0, kx1, ky1 in keep_outs:
            if x < kx1 and x1 > kx0 and y < ky1 and y1 > ky0:
                intruders.append((entry["name"], key))
                break
    if args.before_placement:
        print(f"NOT CHECKED every cell is placed: the DEF is from before placement ({unplaced} cells not placed)")
    else:
        check.expect(unplaced == 0, f"every cell is placed ({unplaced} not)")
        check.expect(not intruders, f"no cell in a macro or its halo ({len(intruders)}, such as {intruders[:2]})")

    # Pins on their sides
    gaps_north = [(boxes["ff0"][2], boxes["ff1"][0]), (boxes["ff1"][2], boxes["ff2"][0])]
    gaps_south = [(boxes["ff6"][2], boxes["ff7"][0]), (boxes["ff7"][2], boxes["cons3"][0])]
    signal_pins = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    check.expect(bool(signal_pins), f"{len(signal_pins)} signal pin shapes in the DEF")
    for pattern, side in PIN_SIDES:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + r"(\[\d+\])?$")
        group = [pin for pin in signal_pins if regex.match(pin["name"])]
        misplaced = []
        for pin in group:
            x0, y0, x1, y1 = pin["box"]
            if side == "west":
                good = x0 == die[0] and band[0] <= y0 and y1 <= band[1]
            elif side == "east":
                good = x1 == die[2] and band[0] <= y0 and y1 <= band[1]
            elif side == "north":
                good = y1 == die[3] and any(a <= x0 and x1 <= b for a, b in gaps_north)
            else:
                good = y0 == die[1] and any(a <= x0 and x1 <= b for a, b in gaps_south)
            if not good or pin["layer"] not in SIGNAL_LAYERS:
                misplaced.append(pin["name"])
        check.expect(group and not misplaced,
                     f"{len(group)} pins {pattern} on the {side} edge ({len(misplaced)} elsewhere, such as {misplaced[:3]})")

    # Pin order of the table
    if args.pins:
        check_pin_table(check, args.pins, text, die, pins, um)

    # Supply taps
    for net in ("VDD", "VSS"):
        taps = [pin for pin in pins if pin["name"] == net]
        on_edges = [pin for pin in taps if pin["layer"] == "TopMetal2"
                    and (pin["box"][1] == die[1] or pin["box"][3] == die[3])
                    and abs((pin["box"][2] - pin["box"][0]) / um - 30.0) < 1e-6]
        check.expect(len(taps) == 6 and len(on_edges) == 6, f"{net} has six 30 um taps on TopMetal2 at the north and south edges ({len(on_edges)} of {len(taps)})")

    # Routing layers of the flow
    check.expect(args.routing_layers == ROUTING_LAYERS, f"signal routing layers {args.routing_layers}, expected {ROUTING_LAYERS}")

    # Utilization
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values()) / um / um
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / um / um
    utilization = 100.0 * cell_area / (core_area - macro_area)
    if args.before_placement:
        print("NOT CHECKED utilization and cells in halos: the DEF is from before placement")
    else:
        print(f"utilization {utilization:.2f}% "
              f"(cells {cell_area:.0f} um2 over core {core_area:.0f} less macros {macro_area:.0f} um2)")
    if args.max_utilization is not None:
        check.expect(utilization <= args.max_utilization,
                     f"utilization {utilization:.2f}% within {args.max_utilization:.0f}%")

    # Scan flops in place of every register
    if args.expect_scan:
        scan = [entry for entry in components if re.match(r"sg13g2_sdfrbp", entry["master"])]
        plain = [entry["name"] for entry in components if re.match(r"sg13g2_dfrbp", entry["master"])]
        check.expect(bool(scan) and not plain,
                     f"{len(scan)} scan flops and {len(plain)} registers without scan, such as {plain[:3]}")

    print(f"{check.failures} failure(s)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, AttributeError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"FAIL cannot check: {error!r}")
        sys.exit(1)
