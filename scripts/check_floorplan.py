#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
UNCOUNTED = ("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")

# outline bands: utilization of the placeable core, and the long side over the short one
UTILIZATION = (0.55, 0.57)
ASPECT = (1.43, 1.57)

# spare modules: cells in all, and the farthest that a register may stand from a module's site, which the
# strips along the core edges set (Sweetflag-DPB implementation plan, Spare cells)
SPARE_CELLS = (900, 1100)
SPARE_REACH = 450.0

# regions of the plan's spare table, as instance name patterns
SPARE_REGIONS = {
    "receiver": r"gen_lane\[\d\]\.u_link_lane\.|u_deskew\.|u_link_reset\.",
    "parser": r"u_parser\.",
    "packer": r"u_packer\.",
    "engines": r"gen_engine\[\d\]\.|u_engine_regs\.|u_queue\.",
    "write steering": r"u_steer\.|u_line_buffer\.",
    "transmitter": r"u_read_sched\.|u_lane_map\.|u_training\.|gen_\w+\[\d\]\.u_vbo_lane\.|u_lvds_map\.|u_clock_steer\.|u_pix_reset\.",
    "registers": r"u_ahb_regs\.|u_perf_monitor\.",
}

# pins by edge, as name patterns
PIN_SIDES = {
    "west": [r"dp_symbols\[", r"link_clk$", r"link_rst_n$"],
    "east": [r"tx_lane_words\[", r"pll_freq_word\[", r"vbo_", r"pix_clk$", r"pix_rst_n$"],
    "north": [r"ahb_", r"hclk$", r"hresetn$", r"irq$"],
    "south": [r"scan_", r"test_mode$"],
}


class Checks:
    def __init__(self, pending=()):
        self.failures = []
        self.listed = []
        self.passed = 0
        self.pending = set(pending)

    def expect(self, condition, message, key=None):
        if condition:
            self.passed += 1
        elif key in self.pending:
            self.listed.append((key, message))
        else:
            self.failures.append(message)
        return condition


def read_pending(path):
    """Keys of signoff/pending; a miss of this check under one of them is listed, not failed."""
    if not os.path.isfile(path):
        return []
    keys = []
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.append(words[0])
    return keys


def read_settings(path):
    text = open(path).read()
    settings = {"path": path}
    for name, value in re.findall(r"^set (\w+) +(\S+)\s*$", text, re.M):
        settings[name] = value
    chains = re.search(r"set scan_chain_clocks \{([^}]*)\}", open(os.path.join(os.path.dirname(path), "scan_chains.tcl")).read())
    words = chains.group(1).split()
    settings["scan_chain_clocks"] = [(words[i], int(words[i + 1])) for i in range(0, len(words), 2)]
    return settings


def read_lef(paths):
    """Sizes, pin directions and pin boxes of each master, in microns."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "boxes": defaultdict(list)}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                x1, y1, x2, y2 = map(float, words[1:5])
                masters[name]["boxes"][pin].append((layer, x1, y1, x2, y2))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / units for v in die.groups())
    design["rows"] = [(int(x) / units, int(y) / units) for x, y in re.findall(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)]

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        elif re.search(r"- \S+ \S+", entry):
            name, master = re.search(r"- (\S+) (\S+)", entry).groups()
            components[name.replace("\\", "")] = (master, None, None, None)
    design["components"] = components

    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins[match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "special": "+ SPECIAL" in entry,
        }
    design["pins"] = pins

    nets = {}
    for entry in section("NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        routed = re.findall(r"(?:ROUTED|NEW) (\w+)", entry)
        if routed:
            design.setdefault("routed_layers", set()).update(routed)
    design["nets"] = nets

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", section("SPECIALNETS")))
    design["regions"] = {name: tuple(int(v) / units for v in box) for name, *box in
                         re.findall(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("REGIONS"))}
    design["groups"] = {}
    for entry in section("GROUPS").split(";"):
        words = entry.split()
        if len(words) > 2 and words[0] == "-":
            members = [word.replace("\\", "") for word in words[2:] if word != "+"]
            if "REGION" in members:
                members = members[:members.index("REGION")]
            design["groups"][words[1]] = members
    return design


ORIENT = {
    # DEF orientation: (x, y) in the master's frame of width w and height h -> offset in the placed box
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def placed_box(master, x, y, orient):
    w, h = master["size"]
    if orient in ("W", "E", "FW", "FE"):
        w, h = h, w
    return (x, y, x + w, y + h)


def pin_side(master, pin, orient):
    """Edge of the placed macro that a pin lies on."""
    w, h = master["size"]
    layer, x1, y1, x2, y2 = master["boxes"][pin][0]
    px, py = ORIENT[orient]((x1 + x2) / 2, (y1 + y2) / 2, w, h)
    if orient in ("W", "E", "FW", "FE"):
        w, h = h, w
    distances = {"west": px, "east": w - px, "south": py, "north": h - py}
    return min(distances, key=distances.get)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def check_settings(checks, settings):
    checks.expect(abs(float(settings["target_utilization"]) - 0.56) < 1e-6, "settings: target utilization is not 56%")
    checks.expect(float(settings["macro_halo"]) >= 10.0, "settings: macro halo below 10 um")
    checks.expect(25.0 <= float(settings["routing_strip"]) <= 40.0, "settings: routing strip not about 30 um")
    checks.expect(float(settings["minimum_channel"]) >= 40.0, "settings: channels may fall below 40 um")
    checks.expect(ASPECT[0] <= float(settings["aspect_ratio"]) <= ASPECT[1], "settings: aspect ratio not about 1.5",
                  "outline_aspect")
    checks.expect(settings["signal_layers"] == "met1-met4", "settings: signals not on met1 to met4")
    checks.expect(settings["pin_layer_horizontal"] == "met3" and settings["pin_layer_vertical"] == "met2",
                  "settings: pins not on met2 and met3")
    checks.expect(sum(count for _, count in settings["scan_chain_clocks"]) == 32, "settings: not 32 scan chains")


def die_area_goal(path):
    limits = tomllib.load(open(path, "rb"))
    goals = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1:
        sys.exit(f"check_floorplan: no single die_area_um2 goal in {path}")
    return float(goals[0])


def check_floorplan(checks, design, masters, settings, area_goal):
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    width, height = die_x2 - die_x1, die_y2 - die_y1
    aspect = max(width, height) / min(width, height)
    print(f"outline: die {width:.2f} x {height:.2f} um, {aspect:.3f}:1, {width * height:.0f} um2")
    checks.expect(ASPECT[0] <= aspect <= ASPECT[1], f"outline: aspect {aspect:.2f}, not within {ASPECT[0]} to {ASPECT[1]}",
                  "outline_aspect")
    checks.expect(width * height <= area_goal, f"outline: die {width * height:.0f} um2 over the goal of {area_goal:.0f}",
                  "outline_die_area")
    rows = design["rows"]
    halo = float(settings["macro_halo"])

    macros = {name: c for name, c in design["components"].items() if c[0] == SRAM}
    checks.expect(len(macros) == 12, f"macros: {len(macros)} SRAMs, not 12")
    sram = masters[SRAM]
    boxes = {}
    for name, (_, x, y, orient) in sorted(macros.items()):
        box = placed_box(sram, x, y, orient)
        boxes[name] = box
        bank = int(re.search(r"u_line_buffer\D*(\d+)", name).group(1))
        row, column = divmod(bank, 6)
        checks.expect(box[2] - box[0] < box[3] - box[1], f"macros: {name} is not turned, long edges do not face east and west")
        spine_side = "north" if row == 0 else "south"
        checks.expect(pin_side(sram, "clk0", orient) == spine_side, f"macros: {name} port 0 short edge faces away from the spine")
        write_side = "west" if column % 2 == 0 else "east"
        checks.expect(pin_side(sram, "din0[0]", orient) == write_side, f"macros: {name} din0 faces {pin_side(sram, 'din0[0]', orient)}, not {write_side}")
        checks.expect(pin_side(sram, "dout1[0]", orient) != write_side, f"macros: {name} dout1 on the write side")
        checks.expect(box[0] >= die_x1 and box[2] <= die_x2 and box[1] >= die_y1 and box[3] <= die_y2, f"macros: {name} outside the die")

    # columns west to east by bank, rows south and north
    by_bank = {int(re.search(r"u_line_buffer\D*(\d+)", n).group(1)): b for n, b in boxes.items()}
    for bank in range(12):
        if bank % 6 and bank in by_bank and bank - 1 in by_bank:
            channel = by_bank[bank][0] - by_bank[bank - 1][2]
            checks.expect(40.0 <= channel <= 80.0, f"macros: channel of {channel:.1f} um west of bank {bank}")
    south = [b for bank, b in by_bank.items() if bank < 6]
    north = [b for bank, b in by_bank.items() if bank >= 6]
    if south and north:
        # the core edge stands a margin inside the die, and the strip runs from there to the macro row
        margin = float(settings["core_margin"])
        checks.expect(20.0 <= min(b[1] for b in south) - (die_y1 + margin) <= 45.0,
                      f"strips: south strip {min(b[1] for b in south) - die_y1 - margin:.1f} um, not about 30")
        checks.expect(20.0 <= (die_y2 - margin) - max(b[3] for b in north) <= 45.0,
                      f"strips: north strip {die_y2 - margin - max(b[3] for b in north):.1f} um, not about 30")
        spine = min(b[1] for b in north) - max(b[3] for b in south)
        checks.expect(350.0 <= spine <= 700.0, f"spine: {spine:.0f} um tall")
        for grid_box in south + north:
            offset = (grid_box[3] - float(settings["macro_grid_offset"])) / float(settings["macro_grid"])
            checks.expect(abs(offset - round(offset)) < 1e-3, f"macros: top edge {grid_box[3]:.2f} off the router grid")

    # keep-outs: no cell in a halo or a strip, no cell over a macro
    intruders = []
    area = 0.0
    for name, (master_name, x, y, orient) in design["components"].items():
        if master_name == SRAM:
            continue
        master = masters.get(master_name)
        if master is None:
            checks.expect(False, f"cells: {name} has an unknown master {master_name}")
            continue
        if x is None:
            checks.expect(False, f"cells: {name} is not placed")
            continue
        box = placed_box(master, x, y, orient)
        if not master_name.startswith(UNCOUNTED):
            area += (box[2] - box[0]) * (box[3] - box[1])
        for macro_box in boxes.values():
            grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlap(box, grown) > 1e-6:
                intruders.append(name)
        if south and (box[1] < min(b[1] for b in south) - 1e-6 or box[3] > max(b[3] for b in north) + 1e-6):
            intruders.append(name)
    checks.expect(not intruders, f"keep-outs: {len(intruders)} cells in halos or strips, first {intruders[:3]}")

    # utilization over the placeable core: core less macros, halos and strips
    if south and north:
        core_x1 = min(x for x, _ in rows)
        core_x2 = die_x2 - (core_x1 - die_x1)
        band = (core_x2 - core_x1) * (max(b[3] for b in north) - min(b[1] for b in south))
        blocked = sum((b[2] - b[0] + 2 * halo) * (b[3] - b[1] + halo) for b in boxes.values())
        placeable = band - blocked
        utilization = area / placeable
        print(f"utilization: {area:.0f} um2 of cells over {placeable:.0f} um2 placeable, {100 * utilization:.1f}%")
        checks.expect(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                      f"utilization: {100 * utilization:.1f}% over the placeable core, not within 55 to 57%",
                      "outline_utilization")
        check_packer_region(checks, design, masters, utilization)


def check_packer_region(checks, design, masters, utilization):
    """The packer's fence holds its cells and keeps a fifth of its room for the ECO."""
    if not checks.expect("packer" in design["regions"] and "packer" in design["groups"], "packer: no fenced region"):
        return
    x1, y1, x2, y2 = design["regions"]["packer"]
    outside = []
    area = 0.0
    for name, (master_name, x, y, orient) in design["components"].items():
        if x is None or master_name == SRAM:
            continue
        box = placed_box(masters[master_name], x, y, orient)
        # The legalizer may leave a cell a site over the fence's edge, so its centre decides.
        center_x, center_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if name.startswith("u_packer.") and not (x1 <= center_x <= x2 and y1 <= center_y <= y2):
            outside.append(name)
        area += overlap(box, (x1, y1, x2, y2))
    density = area / ((x2 - x1) * (y2 - y1))
    print(f"packer: region {x2 - x1:.0f} x {y2 - y1:.0f} um, {100 * density:.1f}% full")
    checks.expect(not outside, f"packer: {len(outside)} cells outside the region, first {outside[:3]}")
    checks.expect(density <= 0.8 * utilization, f"packer: region {100 * density:.1f}% full, less than a fifth spare")


def check_pins(checks, design, settings):
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    margin = float(settings["core_margin"])
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side = next((s for s, patterns in PIN_SIDES.items() if any(re.match(p, name) for p in patterns)), None)
        if not checks.expect(side is not None, f"pins: {name} belongs to no edge"):
            continue
        if not checks.expect(pin["at"] is not None, f"pins: {name} is not placed"):
            continue
        x, y = pin["at"]
        found = min({"west": x - die_x1, "east": die_x2 - x, "south": y - die_y1, "north": die_y2 - y}.items(), key=lambda kv: kv[1])[0]
        checks.expect(found == side, f"pins: {name} on the {found} edge, not the {side}")
        checks.expect(pin["layer"] in ("met2", "met3"), f"pins: {name} on {pin['layer']}")
        if name in ("link_clk", "link_rst_n"):
            checks.expect(y - die_y1 < margin + float(settings["routing_strip"]) + 10.0, f"pins: {name} not at the southwest corner")
    # AHB over at least five channels, about 20 nets each
    ahb = [p["at"][0] for n, p in design["pins"].items() if p["at"] and re.match(r"ahb_|hclk$|hresetn$|irq$", n)]
    clusters = []
    for x in sorted(ahb):
        if clusters and x - clusters[-1][-1] < 60.0:
            clusters[-1].append(x)
        else:
            clusters.append([x])
    checks.expect(len(clusters) >= 5, f"pins: AHB in {len(clusters)} channels, not five or more")
    checks.expect(all(len(c) <= 25 for c in clusters), f"pins: AHB channel with {max(len(c) for c in clusters)} nets")


def drivers(design, masters):
    """The instance and pin, or port, that drives each net."""
    found = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("net") == net:
                    found.setdefault(net, ("PIN", pin))
                continue
            master = masters.get(design["components"].get(inst, ("",))[0])
            if master and master["pins"].get(pin) == "OUTPUT":
                found[net] = (inst, pin)
    return found


def check_scan(checks, design, masters, settings):
    components = design["components"]
    net_of = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
    pin_net = {name: p["net"] for name, p in design["pins"].items()}
    driver_of = drivers(design, masters)
    loads = defaultdict(list)
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst != "PIN":
                loads[net].append((inst, pin))

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver_of.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            through = "CLK" if (source[0], "CLK") in net_of else "A"
            net = net_of.get((source[0], through))
        return None

    # Buffers and inverters, which repair puts anywhere, are the cells with one input A and one output: X for a
    # buffer, Y for an inverter.
    repeaters = {}
    for name, c in components.items():
        pins = masters.get(c[0], {}).get("pins", {})
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        if inputs == ["A"] and outputs in (["X"], ["Y"]):
            repeaters[name] = outputs[0]

    scan_flops = {name for name, c in components.items() if "SCD" in masters.get(c[0], {}).get("pins", {})}
    checks.expect(len(scan_flops) > 0, "scan: no scan flops")
    flops = {name for name, c in components.items()
             if re.search(r"__e?df", c[0]) and name not in scan_flops}
    checks.expect(not flops, f"scan: {len(flops)} flops left without scan, first {sorted(flops)[:3]}")

    # scan enable reaches every SCE through buffers and pairs of inverters
    enable_nets = {pin_net["scan_en"]: 0}
    frontier = [pin_net["scan_en"]]
    while frontier:
        net = frontier.pop()
        for inst, pin in loads[net]:
            if inst in repeaters:
                out = net_of.get((inst, repeaters[inst]))
                if out and out not in enable_nets:
                    enable_nets[out] = enable_nets[net] ^ (repeaters[inst] == "Y")
                    frontier.append(out)
    loose = [f for f in scan_flops if enable_nets.get(net_of.get((f, "SCE"))) != 0]
    checks.expect(not loose, f"scan: {len(loose)} SCE pins off the scan_en tree, first {sorted(loose)[:3]}")
    widest = max((len(loads[n]) for n in enable_nets), default=0)
    checks.expect(len(enable_nets) > 1 and widest <= 64, f"scan: scan_en has no buffer tree (a net of {widest} loads)")

    # chains from scan_in[i] to scan_out[i]
    stitched = set()
    lengths = []
    first_stage = re.compile(settings["first_stage_pattern"].replace(".", r"\.").replace("*", ".*").replace("\\[", r"\[").replace("\\]", r"\]"))
    expected = []
    for clock, count in settings["scan_chain_clocks"]:
        expected += [clock] * count
    def next_in_chain(net, end_net):
        """The SCD pins fed by a net through repeaters, and whether the chain's end is reached."""
        found, ends, frontier, seen = [], False, [net], {net}
        while frontier:
            current = frontier.pop()
            ends = ends or current == end_net
            for inst, pin in loads[current]:
                if pin == "SCD" and inst in scan_flops:
                    found.append(inst)
                elif inst in repeaters and net_of.get((inst, repeaters[inst])) not in seen | {None}:
                    seen.add(net_of[(inst, repeaters[inst])])
                    frontier.append(net_of[(inst, repeaters[inst])])
        return found, ends

    for chain, clock in enumerate(expected):
        net = pin_net.get(f"scan_in[{chain}]")
        end_net = pin_net.get(f"scan_out[{chain}]")
        members = []
        reached = False
        while net is not None and len(members) <= len(scan_flops):
            following, reached = next_in_chain(net, end_net)
            if reached or not following:
                break
            if len(following) != 1:
                checks.expect(False, f"scan: chain {chain} forks at net {net}")
                break
            members.append(following[0])
            net = net_of.get((following[0], "Q")) or net_of.get((following[0], "Q_N"))
        if not checks.expect(reached and members, f"scan: chain {chain} does not reach scan_out[{chain}]"):
            continue
        clocks = {clock_of(flop) for flop in members}
        checks.expect(clocks == {clock}, f"scan: chain {chain} has clocks {sorted(map(str, clocks))}, not {clock}")
        checks.expect(not first_stage.fullmatch(members[-1]), f"scan: chain {chain} ends on synchroniser stage {members[-1]}")
        stitched.update(members)
        lengths.append(len(members))
    missing = scan_flops - stitched
    checks.expect(not missing, f"scan: {len(missing)} scan flops in no chain, first {sorted(missing)[:3]}")
    if lengths:
        print(f"scan: {len(stitched)} flops in {len(lengths)} chains of {min(lengths)} to {max(lengths)}")


def check_spares(checks, design, masters, settings):
    """Every spare module is whole and tied off, and every register is within reach of one."""
    components = design["components"]
    net_of = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
    gates = re.search(r"set spare_gates \{([^}]*)\}", open(settings["path"]).read()).group(1).split()
    mix = {master: int(count) for master, count in zip(gates[0::2], gates[1::2])}
    mix[settings["spare_tie"]] = 1

    modules = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            modules[int(match.group(1))].append((name, master, x, y))
    cells = sum(len(members) for members in modules.values())
    print(f"spares: {len(modules)} modules, {cells} cells")
    if not checks.expect(modules, "spares: no spare modules"):
        return
    checks.expect(SPARE_CELLS[0] <= cells <= SPARE_CELLS[1], f"spares: {cells} cells, not 900 to 1,100")

    # A spare flop is free for repair, which may size it.
    flop_stem = settings["spare_flop"].rsplit("_", 1)[0]
    is_flop = lambda master: master.rsplit("_", 1)[0] == flop_stem
    sites = {}
    flop_clocks = {}
    driver_of = drivers(design, masters)
    for module, members in sorted(modules.items()):
        kinds = defaultdict(int)
        for name, master, x, y in members:
            kinds[master] += 1
        flops = [m for m in members if is_flop(m[1])]
        whole = all(kinds[master] == count for master, count in mix.items()) and len(flops) == 2 \
            and len(members) == sum(mix.values()) + 2
        checks.expect(whole, f"spares: module {module} is not whole ({dict(kinds)})")
        low = net_of.get((f"spare_{module}_tie", "LO"))
        high = net_of.get((f"spare_{module}_tie", "HI"))
        for name, master, x, y in members:
            pins = masters[master]["pins"]
            for pin, direction in pins.items():
                net = net_of.get((name, pin))
                if is_flop(master):
                    expected = {"D": low, "RESET_B": high}.get(pin, net)
                elif master == settings["spare_tie"]:
                    expected = net
                elif direction == "INPUT" and pin != "DIODE":
                    expected = low
                else:
                    expected = None
                checks.expect(net == expected, f"spares: {name}/{pin} on {net}, not {expected}")
        for name, master, x, y in flops:
            net = net_of.get((name, "CLK"))
            for _ in range(64):
                source = driver_of.get(net)
                if source is None or source[0] == "PIN":
                    break
                net = net_of.get((source[0], "CLK" if (source[0], "CLK") in net_of else "A"))
            clock = source[1] if source and source[0] == "PIN" else None
            checks.expect(clock in ("link_clk", "pix_clk", "hclk"), f"spares: {name} has no clock")
            flop_clocks[name] = clock
        placed = [(x, y) for _, _, x, y in members if x is not None]
        sites[module] = (sum(p[0] for p in placed) / len(placed), sum(p[1] for p in placed) / len(placed))

    registers = {name: (x, y) for name, (master, x, y, orient) in components.items()
                 if re.search(r"__s?e?df", master) and not name.startswith("spare_") and x is not None}
    reach = sorted(min(abs(x - sx) + abs(y - sy) for sx, sy in sites.values()) for x, y in registers.values())
    print(f"spares: register to nearest module, median {reach[len(reach) // 2]:.0f} um, "
          f"99% {reach[len(reach) * 99 // 100]:.0f} um, farthest {reach[-1]:.0f} um")
    checks.expect(reach[-1] <= SPARE_REACH, f"spares: a register stands {reach[-1]:.0f} um from the nearest module")

    # spares among each region's registers: modules with at least ten of them within 200 um of the site
    for region, pattern in SPARE_REGIONS.items():
        points = [point for name, point in registers.items() if re.match(pattern, name)]
        if not checks.expect(points, f"spares: no registers in region {region}"):
            continue
        near = [m for m, (x, y) in sites.items()
                if sum(1 for px, py in points if abs(px - x) + abs(py - y) <= 200.0) >= 10]
        clocks = defaultdict(int)
        for module in near:
            for name, master, x, y in modules[module]:
                if name in flop_clocks:
                    clocks[flop_clocks[name]] += 1
        flops = ", ".join(f"{count} {clock}" for clock, count in sorted(clocks.items()))
        gates = sum(count for master, count in mix.items() if master != settings["spare_tie"] and "diode" not in master)
        print(f"spares: {region}, {len(near)} modules, {len(near) * gates} gates, flops {flops or 'none'}")


def check_layers(checks, design):
    routed = design.get("routed_layers", set())
    checks.expect(not (routed - {"met1", "met2", "met3", "met4", "li1"}), f"layers: signal wires on {sorted(routed)}")
    checks.expect("met5" in design["special_layers"], "layers: no met5 in the power grid")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--limits", default="signoff/dpb.limits.toml")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "")
    lefs = arguments.lef or [
        os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"),
        f"build/flow/views/{SRAM}.lef",
    ]
    for path in [arguments.def_file, arguments.settings, arguments.limits] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: missing input {path}")

    settings = read_settings(arguments.settings)
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)

    checks = Checks(read_pending(arguments.pending))
    check_settings(checks, settings)
    check_floorplan(checks, design, masters, settings, die_area_goal(arguments.limits))
    check_pins(checks, design, settings)
    check_layers(checks, design)
    check_scan(checks, design, masters, settings)
    check_spares(checks, design, masters, settings)

    for key, failure in checks.listed:
        print(f"listed in signoff/pending as {key}: {failure}")
    for failure in checks.failures:
        print(f"FAIL {failure}")
    print(f"{checks.passed} passed, {len(checks.listed)} listed, {len(checks.failures)} failed")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
