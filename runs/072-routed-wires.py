"""Routed wire by layer and extracted capacitance of named nets: 072-routed-wires.py DEF SPEF NET..."""

import sys


def def_statements(path):
    in_nets = False
    words = []
    with open(path) as text:
        for line in text:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return
            words += line.replace("(", " ( ").replace(")", " ) ").split()
            if words and words[-1] == ";":
                yield words
                words = []


def routed_wire(words):
    lengths = {}
    xs, ys = [], []
    layer = None
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            previous = None
            index += 2
            if index < len(words) and words[index] == "TAPER":
                index += 1
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word == "(" and layer is not None:
            close = words.index(")", index)
            point = words[index + 1:close]
            x = previous[0] if point[0] == "*" else int(point[0])
            y = previous[1] if point[1] == "*" else int(point[1])
            if previous is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            xs.append(x)
            ys.append(y)
            index = close + 1
            continue
        index += 1
    span = (max(xs) - min(xs) + max(ys) - min(ys)) if xs else 0
    return lengths, span, "NONDEFAULTRULE" in words


def spef_capacitance(path, wanted):
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and fields[0][1:].isdigit() and len(fields) == 2:
                names[fields[0]] = fields[1].replace("\\", "")
                continue
            section = None
            if fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = name if name in wanted else None
                if net:
                    totals[net] = {"total": float(fields[2]), "ground": 0.0, "coupling": 0.0}
                part = None
            elif net and fields[0] in ("*CAP", "*RES", "*END", "*CONN"):
                part = fields[0]
                if part == "*END":
                    net = None
            elif net and part == "*CAP":
                key = "ground" if len(fields) == 3 else "coupling"
                totals[net][key] += float(fields[-1])
    return totals


def main():
    def_path, spef_path, *nets = sys.argv[1:]
    wanted = set(nets)
    units = 1000.0
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break
    wires = {}
    for words in def_statements(def_path):
        name = words[1].replace("\\", "")
        if name in wanted:
            wires[name] = routed_wire(words)
    capacitance = spef_capacitance(spef_path, wanted)
    print("net\twire_um\tby_layer_um\tmanhattan_um\trule\ttotal_pf\tcoupling_pf\tff_per_um")
    for name in nets:
        if name not in wires or name not in capacitance:
            sys.exit(f"routed wires: no net {name} in the DEF or the SPEF")
        lengths, span, rule = wires[name]
        length = sum(lengths.values()) / units
        layers = " ".join(f"{layer}:{value / units:.0f}" for layer, value in sorted(lengths.items()))
        cap = capacitance[name]
        print(f"{name}\t{length:.0f}\t{layers}\t{span / units:.0f}\t{'yes' if rule else 'no'}\t"
              f"{cap['total']:.4f}\t{cap['coupling']:.4f}\t{1000 * cap['total'] / length:.3f}")


if __name__ == "__main__":
    main()
