#!/usr/bin/env python3
"""Count the signals whose routes cross a channel between two macros, by the units at their ends.

Reads a routed DEF. The channel is the box between the two named macros (their common x extent, and the gap between
them in y). A signal is a net together with the nets behind the buffers and inverters that repair and hold fixing
put in (cells without a hierarchical name); its ends are the pins of the other cells, the macro pins and the ports.
Each signal that has wire inside the box is listed by the unit of its driver and the units of its loads, and as
'local' when one of its cells or macro pins lies in or beside the box, otherwise 'through'.

Usage: channel_nets.py DEF MACRO_A MACRO_B [--top N] [--tsv FILE]
"""

import argparse
import collections
import re
import sys

PLAIN_CELL = re.compile(r'^sg13g2_(buf|inv|dlygate)')


def unescape(name):
    return name.replace('\\', '')


def unit_of(inst):
    """The unit of a cell from its hierarchical name, or None for a cell that the flow put in."""
    name = unescape(inst)
    if '.' not in name:
        return None
    parts = name.split('.')
    unit = parts[0]
    if unit.startswith('gen_') and len(parts) > 1:
        unit = unit + '.' + parts[1]
    return unit


def parse_def(path):
    units = None
    comps = {}
    nets = []
    macros = {}
    section = None
    current = None
    with open(path) as handle:
        text_iter = iter(handle)
        for line in text_iter:
            stripped = line.strip()
            if stripped.startswith('UNITS DISTANCE MICRONS'):
                units = int(stripped.split()[3])
            if stripped.startswith('COMPONENTS '):
                section = 'comp'
                continue
            if stripped.startswith('END COMPONENTS'):
                section = None
                continue
            if stripped.startswith('NETS '):
                section = 'nets'
                continue
            if stripped.startswith('END NETS'):
                section = None
                continue
            if section == 'comp':
                if stripped.startswith('- '):
                    current = stripped
                else:
                    current += ' ' + stripped
                if current.endswith(';'):
                    fields = current.split()
                    name, master = fields[1], fields[2]
                    match = re.search(r'\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', current)
                    x, y = (int(match.group(1)), int(match.group(2))) if match else (0, 0)
                    comps[name] = (master, x, y)
                    current = None
            elif section == 'nets':
                if stripped.startswith('- '):
                    current = [stripped]
                elif current is not None:
                    current.append(stripped)
                if current is not None and stripped.endswith(';'):
                    nets.append(' '.join(current))
                    current = None
    if units is None:
        sys.exit('channel_nets: no UNITS line in the DEF')
    return units, comps, nets


POINT = re.compile(r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)')


def segments(route_text):
    """Yield (layer, x0, y0, x1, y1) for each wire of a ROUTED block."""
    for part in re.split(r'\bNEW\b|\+ ROUTED', route_text):
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        last = [None, None]
        for match in POINT.finditer(part):
            x = last[0] if match.group(1) == '*' else int(match.group(1))
            y = last[1] if match.group(2) == '*' else int(match.group(2))
            points.append((x, y))
            last = [x, y]
        if len(points) == 1:
            points.append(points[0])
        for a, b in zip(points, points[1:]):
            yield layer, min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])


def unit_name(tag):
    """The unit of a register or macro tag: gen_ff[1].u_ff for 'macro gen_ff[1].u_ff' or 'gen_ff[1].u_ff.rdata'."""
    name = tag.split(' ', 1)[1] if tag.startswith(('macro ', 'port ')) else tag
    if tag.startswith('port '):
        return 'ports'
    parts = name.split('.')
    return '.'.join(parts[:2]) if parts[0].startswith('gen_') else parts[0]


def read_guides(path):
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in '()':
                name = fields[0]
            elif len(fields) == 5:
                yield name, fields[4], int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file')
    parser.add_argument('macro_a')
    parser.add_argument('macro_b')
    parser.add_argument('--top', type=int, default=30)
    parser.add_argument('--guides', help='global routing guides in place of the DEF wires')
    parser.add_argument('--lef-height', type=float, default=191.34, help='macro height in um')
    parser.add_argument('--lef-width', type=float, default=784.48, help='macro width in um')
    args = parser.parse_args()

    dbu, comps, nets = parse_def(args.def_file)
    boxes = []
    for pattern in (args.macro_a, args.macro_b):
        found = [name for name in comps if re.search(pattern, unescape(name)) and 'RM_IHPSG13' in comps[name][0]]
        if len(found) != 1:
            sys.exit(f'channel_nets: {pattern} matches {len(found)} macros')
        _, x, y = comps[found[0]]
        boxes.append((x, y, x + int(args.lef_width * dbu), y + int(args.lef_height * dbu)))
    low, high = sorted(boxes, key=lambda box: box[1])
    x0, x1 = max(low[0], high[0]), min(low[2], high[2])
    y0, y1 = low[3], high[1]
    if y1 <= y0 or x1 <= x0:
        sys.exit('channel_nets: the macros do not face each other across a channel')
    margin = 5 * dbu

    def in_box(x, y, pad=0):
        return x0 - pad <= x <= x1 + pad and y0 - pad <= y <= y1 + pad

    # Net pins and wires
    net_pins = {}
    net_wire = {}
    pin_re = re.compile(r'\( (\S+) (\S+) \)')
    for text in nets:
        name = text.split()[1]
        head, _, routed = text.partition('+ ROUTED')
        pins = [(inst, pin) for inst, pin in pin_re.findall(head) if inst != '*' or True]
        net_pins[name] = pins
        inside = collections.Counter()
        if routed:
            for layer, a, b, c, d in segments('+ ROUTED' + routed):
                # length of the part of the wire inside the box
                cx0, cx1 = max(a, x0), min(c, x1)
                cy0, cy1 = max(b, y0), min(d, y1)
                if cx0 <= cx1 and cy0 <= cy1:
                    inside[layer] += (cx1 - cx0) + (cy1 - cy0)
        net_wire[name] = inside

    if args.guides:
        for name in net_wire:
            net_wire[name] = collections.Counter()
        for name, layer, a, b, c, d in read_guides(args.guides):
            if name not in net_wire:
                continue
            cx0, cx1 = max(a, x0), min(c, x1)
            cy0, cy1 = max(b, y0), min(d, y1)
            if cx0 < cx1 and cy0 < cy1:
                # along the layer's direction
                net_wire[name][layer] += (cx1 - cx0) if layer in ('Metal1', 'Metal3', 'Metal5') else (cy1 - cy0)

    # Follow each net with wire in the box back to the registers, macros and ports that drive it, and forward to
    # those it reaches, through the cells without a hierarchical name (the synthesized logic and the flow's buffers)
    outputs = {'X', 'Y', 'Q', 'Q_N', 'L_HI', 'L_LO', 'GCLK', 'COUT', 'SUM'}
    driver_of = {}
    loads_of = collections.defaultdict(list)
    inst_in = collections.defaultdict(list)
    inst_out = collections.defaultdict(list)
    for name, pins in net_pins.items():
        for inst, pin in pins:
            if inst == 'PIN':
                continue
            base = pin.split('[')[0].replace('\\', '')
            if base in outputs or base.startswith('A_DOUT') or base.startswith('A_BIST_DOUT'):
                driver_of[name] = inst
                inst_out[inst].append(name)
            else:
                loads_of[name].append(inst)
                inst_in[inst].append(name)

    def label(inst):
        name = unescape(inst)
        master = comps.get(inst, ('?', 0, 0))[0]
        if 'RM_IHPSG13' in master:
            return 'macro ' + name.split('.gen_macro')[0]
        if unit_of(inst) is None:
            return None
        register = re.sub(r'\[\d+\]\$.*$|\$.*$', '', name)
        register = re.sub(r'\[\d+\]$', '', register)
        return register

    def ends(net, forward, limit=12):
        found = set()
        seen = {net}
        frontier = [net]
        for _ in range(limit):
            nxt = []
            for current in frontier:
                if forward:
                    insts = loads_of.get(current, [])
                    if any(inst == 'PIN' for inst, _ in net_pins[current]):
                        found.update('port ' + pin.split('[')[0] for inst, pin in net_pins[current] if inst == 'PIN')
                else:
                    insts = [driver_of[current]] if current in driver_of else []
                    if not insts:
                        found.update('port ' + pin.split('[')[0] for inst, pin in net_pins[current] if inst == 'PIN')
                for inst in insts:
                    tag = label(inst)
                    if tag is not None:
                        found.add(tag)
                        continue
                    for other in (inst_out[inst] if forward else inst_in[inst]):
                        if other not in seen:
                            seen.add(other)
                            nxt.append(other)
            frontier = nxt[:400]
            if not frontier:
                break
        return found

    crossing = []
    for name, inside in net_wire.items():
        total = sum(inside.values())
        if total == 0:
            continue
        if name.startswith('clknet') or 'clock' in name:
            crossing.append((('clock tree',), ('',), total, inside))
            continue
        sources = ends(name, False)
        sinks = ends(name, True)
        crossing.append((tuple(sorted(sources)), tuple(sorted(sinks)), total, inside))

    def short(tags):
        tags = list(tags)
        text = ', '.join(tags[:3])
        return text + (f' (+{len(tags) - 3})' if len(tags) > 3 else '')

    by_group = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for sources, sinks, total, inside in crossing:
        entry = by_group[(short(sources), short(sinks))]
        entry[0] += 1
        entry[1] += total / dbu
        entry[2].update({layer: length / dbu for layer, length in inside.items()})

    width = (x1 - x0) / dbu
    print(f'channel x {x0 / dbu:.1f}..{x1 / dbu:.1f} um, y {y0 / dbu:.1f}..{y1 / dbu:.1f} um '
          f'({width:.0f} x {(y1 - y0) / dbu:.0f} um)')
    layers = collections.Counter()
    for count, length, per_layer in by_group.values():
        layers.update(per_layer)
    print(f'nets with wire in the channel: {len(crossing)}')
    print('wire in the channel by layer (um): ' + ', '.join(f'{layer} {length:.0f}' for layer, length in sorted(layers.items())))
    units = collections.defaultdict(lambda: [0, 0.0])
    for sources, sinks, total, inside in crossing:
        if sources == ('clock tree',):
            unit = 'clock tree'
        elif sources:
            unit = sorted({unit_name(tag) for tag in sources})[0]
        else:
            unit = 'none found'
        units[unit][0] += 1
        units[unit][1] += total / dbu
    print(f'{"nets":>6s} {"wire_um":>9s}  unit of the driving register or memory')
    for unit, (count, length) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f'{count:6d} {length:9.0f}  {unit}')
    print()
    print(f'{"nets":>6s} {"wire_um":>9s}  from -> to')
    for (sources, sinks), (count, length, _) in sorted(by_group.items(), key=lambda item: -item[1][1])[:args.top]:
        print(f'{count:6d} {length:9.0f}  {sources} -> {sinks}')


if __name__ == '__main__':
    main()
