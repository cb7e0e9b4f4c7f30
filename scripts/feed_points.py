#!/usr/bin/env python3
"""Supply feed points: the ends of the met5 straps on the west and east edges, as layer, x and y in um."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="met5")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

    points = {}
    for entry in section.split(";\n"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        wires = re.findall(rf"(?:ROUTED|NEW) {args.layer} (\d+) .*?\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry)
        for width, x1, y1, x2, y2 in wires:
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2, width = int(x1), int(y1), int(x2), int(y2), int(width)
            if y1 != y2:
                continue
            inside = width / 2
            for x, edge in ((min(x1, x2), die[0]), (max(x1, x2), die[2])):
                if x == edge:
                    at = x + inside if x == die[0] else x - inside
                    points.setdefault(name.group(1), []).append((at / units, y1 / units))

    for net in sorted(points):
        listed = ", ".join(f'["{args.layer}", {x:.2f}, {y:.2f}]' for x, y in sorted(points[net]))
        print(f"sources.{net} = [{listed}]")


if __name__ == "__main__":
    main()
