#!/usr/bin/env python3
"""Edge, order, position and layer of every pin of a routed DEF, as reStructuredText tables."""
import argparse
import re
import sys
from collections import defaultdict

# order along each edge
EDGES = {
    "west": "south to north",
    "north": "west to east",
    "east": "south to north",
    "south": "west to east",
}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feed"}
PLACEMENTS = ("PLACED", "FIXED", "COVER")
NUMBER = re.compile(r"-?\d+$")


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.special = False
        self.ports = [[[], None]]


def transform(orient, x, y):
    """A shape point of a pin placed in the given orientation, relative to the placement point."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def parse_point(words, at):
    """( x y ) starting at words[at]; returns the point and the index after it."""
    if at + 3 >= len(words) or words[at] != "(" or words[at + 3] != ")":
        raise ValueError
    if not NUMBER.match(words[at + 1]) or not NUMBER.match(words[at + 2]):
        raise ValueError
    return (int(words[at + 1]), int(words[at + 2])), at + 4


def parse_clause(pin, words, at):
    """One '+ KEYWORD ...' clause of a pin statement; returns the index after it."""
    keyword = words[at]
    port = pin.ports[-1]
    if keyword in ("NET", "USE") and at + 1 < len(words):
        return at + 2
    if keyword == "SPECIAL":
        pin.special = True
        return at + 1
    if keyword == "DIRECTION" and words[at + 1] in DIRECTIONS:
        pin.direction = DIRECTIONS[words[at + 1]]
        return at + 2
    if keyword == "PORT":
        if port[0] or port[1]:
            pin.ports.append([[], None])
        return at + 1
    if keyword == "LAYER":
        layer = words[at + 1]
        at += 2
        while at < len(words) and words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
            if not NUMBER.match(words[at + 1]):
                raise ValueError
            at += 2
        low, at = parse_point(words, at)
        high, at = parse_point(words, at)
        port[0].append((layer, low, high))
        return at
    if keyword in PLACEMENTS:
        point, at = parse_point(words, at + 1)
        if at >= len(words) or words[at] not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            raise ValueError
        port[1] = (point, words[at])
        return at + 1
    raise ValueError


def read_def(path):
    """Die, database units and pins of a DEF; a line of the PINS section that is not understood is an error."""
    errors = []
    pins = []
    die = None
    units = None
    declared = None
    pin = None
    in_pins = False
    ended = False
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [int(word) for word in words if NUMBER.match(word)]
                    if len(points) != 4:
                        errors.append(f"line {number}: only rectangular die areas are read")
                    else:
                        die = points
                elif words[:1] == ["PINS"]:
                    in_pins = True
                    declared = int(words[1])
                continue
            if words == ["END", "PINS"]:
                ended = True
                break
            if not words:
                continue
            at = 0
            try:
                if words[0] == "-":
                    if pin is not None:
                        raise ValueError
                    pin = Pin(words[1], number)
                    at = 2
                elif pin is None:
                    raise ValueError
                while at < len(words):
                    if words[at] == ";":
                        pins.append(pin)
                        pin = None
                        at += 1
                    elif words[at] == "+" and at + 1 < len(words) and pin is not None:
                        at = parse_clause(pin, words, at + 1)
                    else:
                        raise ValueError
            except (ValueError, IndexError):
                errors.append(f"line {number}: cannot read '{line.strip()}'")
    if units is None or die is None:
        errors.append("no UNITS or DIEAREA ahead of the PINS section")
    if declared is None:
        errors.append("no PINS section")
    elif pin is not None:
        errors.append(f"line {pin.line}: pin {pin.name} is not closed by ';'")
    elif not ended:
        errors.append("the PINS section has no END PINS")
    elif not errors and len(pins) != declared:
        errors.append(f"PINS declares {declared} pins and {len(pins)} were read")
    return {"die": die, "units": units, "pins": pins}, errors


def pin_entries(design):
    """(edge, position, pin, direction, layer, width, special) for every pin shape on an edge of the die."""
    west, south, east, north = design["die"]
    units = design["units"]
    entries = set()
    errors = []
    for pin in design["pins"]:
        placed = [port for port in pin.ports if port[0] or port[1]]
        if not placed:
            errors.append(f"line {pin.line}: pin {pin.name} has no shape and no placement")
            continue
        edges = set()
        for shapes, placement in placed:
            if placement is None:
                errors.append(f"line {pin.line}: pin {pin.name} has no placement")
                continue
            if not shapes:
                errors.append(f"line {pin.line}: pin {pin.name} has no shape")
                continue
            (origin_x, origin_y), orient = placement
            for layer, low, high in shapes:
                corners = [transform(orient, *low), transform(orient, *high)]
                xs = [origin_x + point[0] for point in corners]
                ys = [origin_y + point[1] for point in corners]
                box = (min(xs), min(ys), max(xs), max(ys))
                touched = {
                    "west": box[0] <= west, "east": box[2] >= east,
                    "south": box[1] <= south, "north": box[3] >= north,
                }
                if not any(touched.values()):
                    centre = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
                    errors.append(f"pin {pin.name} at ({centre[0]:.3f}, {centre[1]:.3f}) is off every edge")
                    continue
                for edge in (name for name, on in touched.items() if on):
                    if edge in ("west", "east"):
                        position, width = (box[1] + box[3]) / 2, box[3] - box[1]
                    else:
                        position, width = (box[0] + box[2]) / 2, box[2] - box[0]
                    edges.add(edge)
                    entries.add((edge, position / units, pin.name, pin.direction, layer, width / units, pin.special))
        if not pin.special and len(edges) > 1:
            errors.append(f"pin {pin.name} lies on {' and '.join(sorted(edges))}")
    return entries, errors


def simple_table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]

    def line(cells):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    rule = line("=" * width for width in widths)
    return [f".. table:: {caption}", "", rule, line(header), rule, *map(line, rows), rule, ""]


def write_tables(entries):
    signals = defaultdict(list)
    supplies = defaultdict(set)
    for edge, position, name, direction, layer, width, special in entries:
        if special:
            supplies[(name, edge, layer, width)].add(position)
        else:
            signals[edge].append((position, name, direction, layer))

    text = [
        ".. Generated by scripts/pin_order.py from the routed DEF (make pin-order). Edit the script, not this file.",
        "",
    ]
    summary = []
    for edge in EDGES:
        pins = sorted(signals[edge])
        if pins:
            layers = ", ".join(sorted({pin[3] for pin in pins}))
            summary.append((edge, len(pins), layers, f"{pins[0][0]:.3f}", f"{pins[-1][0]:.3f}"))
    text += simple_table("Signal pins by edge", ("edge", "pins", "layers", "first (um)", "last (um)"), summary)

    for edge, order in EDGES.items():
        pins = sorted(signals[edge], key=lambda pin: (pin[0], pin[1]))
        axis = "y" if edge in ("west", "east") else "x"
        rows = [(index, f"``{name}``", direction, f"{position:.3f}", layer)
                for index, (position, name, direction, layer) in enumerate(pins, 1)]
        if rows:
            header = ("order", "pin", "dir", f"{axis} (um)", "layer")
            text += simple_table(f"{edge.capitalize()} edge, {order}", header, rows)

    rows = []
    by_net_and_edge = sorted(supplies.items(), key=lambda item: (item[0][0], list(EDGES).index(item[0][1]), item[0][3]))
    for (name, edge, layer, width), positions in by_net_and_edge:
        centres = ", ".join(f"{position:.2f}" for position in sorted(positions))
        rows.append((f"``{name}``", edge, layer, f"{width:.2f}", len(positions), centres))
    if rows:
        header = ("net", "edge", "layer", "width (um)", "ends", "centres (um)")
        text += simple_table("Supply pins, the strap ends on each edge", header, rows)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", help="reStructuredText file to write")
    parser.add_argument("--same-as", metavar="DEF", help="another revision's DEF, whose pins must match exactly")
    args = parser.parse_args()

    entries = {}
    failures = []
    for path in filter(None, (args.def_file, args.same_as)):
        design, errors = read_def(path)
        if design["die"] and design["units"]:
            entries[path], placing = pin_entries(design)
            errors += placing
        failures += [f"{path}: {error}" for error in errors]

    if not failures and args.same_as:
        only_first = sorted(entries[args.def_file] - entries[args.same_as])
        only_second = sorted(entries[args.same_as] - entries[args.def_file])
        for path, missing in ((args.def_file, only_first), (args.same_as, only_second)):
            for edge, position, name, _, layer, _, _ in missing[:10]:
                failures.append(f"{name} on the {edge} edge at {position:.3f} um on {layer} only in {path}")
        if only_first or only_second:
            failures.append(f"pins differ: {len(only_first)} shapes only in {args.def_file}, "
                            f"{len(only_second)} only in {args.same_as}")

    for failure in failures:
        print(f"pin order: FAIL {failure}")
    if failures:
        return 1

    found = entries[args.def_file]
    signals = len({entry[2] for entry in found if not entry[6]})
    supplies = {entry[2] for entry in found if entry[6]}
    print(f"pin order: PASS {signals} signal pins, {len(supplies)} supply nets"
          + (f", the same in {args.same_as}" if args.same_as else ""))
    if args.out:
        with open(args.out, "w") as out:
            out.write(write_tables(found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
