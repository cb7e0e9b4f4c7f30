#!/usr/bin/env python3
"""Logic patch of the second revision: the changed registers' cones, from its netlist onto the routed base."""

import argparse
import re
import sys
import zlib

import numpy

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w\S*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^(){},\s]*)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
SUFFIX = re.compile(r"\$_\w+_$")

# functional mode: the scan mux passes D and resets pass through their synchronizers
HELD_PORTS = {"scan_en": 0, "test_mode": 0}


def clean(name):
    return name.strip().lstrip("\\")


def register_name(instance):
    return SUFFIX.sub("", instance)


def to_python(function):
    function = function.replace("!", "~").replace("+", "|").replace("*", "&")
    # juxtaposition means AND in Liberty
    function = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", function)
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", function)


def read_liberty(path):
    cells = {}
    cell = pin = None
    group = None
    depth = 0
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match:
            cell = {"inputs": [], "outputs": {}, "state": None}
            cells[match.group(1)] = cell
            depth = 0
        match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
        if match and cell is not None:
            pin = match.group(1)
            group = "pin"
        match = re.match(r'(ff|latch|statetable)\s*\(\s*"?(\w+)"?', text)
        if match and cell is not None:
            cell["state"] = {"kind": match.group(1), "name": match.group(2)}
            group = "state"
        match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
        if match and group == "pin" and pin is not None:
            if match.group(1) == "input":
                cell["inputs"].append(pin)
            elif match.group(1) == "output":
                cell["outputs"].setdefault(pin, None)
        match = re.match(r'(function|next_state|clear|preset)\s*:\s*"([^"]*)"', text)
        if match and cell is not None:
            key, value = match.groups()
            if key == "function" and group == "pin" and pin is not None:
                cell["outputs"][pin] = value
            elif group == "state" and cell["state"] is not None:
                cell["state"][key] = value
    for cell in cells.values():
        cell["compiled"] = {pin: eval("lambda v: " + to_python(function)) for pin, function in cell["outputs"].items()
                            if function}
        state = cell["state"]
        if state and state["kind"] == "ff":
            state["compiled"] = {key: eval("lambda v: " + to_python(state[key]))
                                 for key in ("next_state", "clear", "preset") if key in state}
    return cells


class Netlist:
    def __init__(self, path, library, macros):
        text = open(path).read()
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if high == "" else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = direction
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(text):
            if master not in library and master not in macros:
                continue
            pins = {}
            for pin, net in PIN.findall(body):
                if net.startswith("{"):
                    nets = [clean(item) for item in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = bit
                elif net.strip():
                    pins[pin] = clean(net)
            name = clean(name)
            self.cells[name] = (master, pins)
            cell = library.get(master)
            for pin, net in pins.items():
                if cell is None:
                    if pin.startswith("dout"):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
                elif pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {register_name(name): name for name, (master, _) in self.cells.items()
                          if master in library and library[master]["state"] and library[master]["state"]["kind"] == "ff"}


class Simulation:
    """Bit-parallel values of every net over patterns that both netlists share by register and port name."""

    def __init__(self, netlist, library, width, seed, forced=None):
        self.netlist = netlist
        self.forced = forced or {}
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.words = {}

    # Registers of one word take the same kind of value in a pattern: a small count, all ones less one,
    # mostly zeros, mostly ones or random bits. Compares against constants, which uniform bits would
    # almost never meet, then see both outcomes.
    def word_value(self, word, bit):
        key = (word, bit)
        if key in self.words:
            return self.words[key]
        if word not in self.words:
            generator = numpy.random.default_rng(zlib.crc32(f"{self.seed}:{word}".encode()))
            self.words[word] = (generator.random(self.width), generator.integers(0, 8, self.width))
        kinds, small = self.words[word]
        generator = numpy.random.default_rng(zlib.crc32(f"{self.seed}:{word}:{bit}".encode()))
        count = (small >> bit) & 1 if bit < 3 else numpy.zeros(self.width, dtype=numpy.int64)
        draw = generator.random(self.width)
        ones = numpy.select([kinds < 0.2, kinds < 0.25, kinds < 0.45, kinds < 0.55],
                            [count, 1 - count, draw < 0.1, draw < 0.9], draw < 0.5)
        value = int.from_bytes(numpy.packbits(ones.astype(numpy.uint8), bitorder="little").tobytes(), "little")
        self.words[key] = value
        return value

    def source(self, key):
        if key in self.forced:
            return self.mask if self.forced[key] else 0
        match = re.fullmatch(r"(.*)\[(\d+)\]", key)
        if match:
            return self.word_value(match.group(1), int(match.group(2)))
        return self.word_value(key, 0)

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                self.values[current] = value
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            missing = [pins[input] for input in cell["inputs"] if input in pins and pins[input] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input: self.values[pins[input]] if input in pins else 0 for input in cell["inputs"]}
            self.values[current] = cell["compiled"][pin](inputs) & self.mask
            stack.pop()
        return self.values[net]

    def leaf(self, net):
        if net in HELD_PORTS:
            return self.mask if HELD_PORTS[net] else 0
        if self.netlist.ports.get(net) == "input":
            return self.source("port:" + net)
        if net not in self.netlist.driver:
            return 0
        name, pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[name]
        cell = self.library.get(master)
        if cell is None:
            return self.source(f"macro:{name}/{pin}")
        if cell["state"] is not None:
            value = self.source("register:" + register_name(name))
            return (~value & self.mask) if pin.endswith("_N") else value
        if not cell["inputs"]:
            return cell["compiled"][pin]({}) & self.mask
        return None

    def register(self, name):
        """Next state, clear and preset of a register, as functions of this cycle's sources."""
        master, pins = self.netlist.cells[name]
        state = self.library[master]["state"]
        inputs = {input: self.net(pins[input]) if input in pins else 0 for input in self.library[master]["inputs"]}
        inputs[state["name"]] = self.source("register:" + register_name(name))
        return tuple(state["compiled"][key](inputs) & self.mask if key in state["compiled"] else None
                     for key in ("next_state", "clear", "preset"))


def family(master):
    return re.sub(r"_\d+$", "", master)


def read_places(path, names):
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match and match.group(1).replace("\\", "") in names:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="netlist of the routed base")
    parser.add_argument("eco", help="synthesized netlist of the second revision")
    parser.add_argument("patch", help="patch to write, read by the layout stage")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed base, for the places")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--prefix", default="u_packer.split_any_")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--leave-out", action="store_true", help="leave one rewired pin out of the check's model")
    parser.add_argument("--sensitivity", type=int, default=32,
                        help="patterns in which a new register must change a net before it may match a base net")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, library, arguments.macro)
    eco = Netlist(arguments.eco, library, arguments.macro)
    base_simulation = Simulation(base, library, arguments.patterns, 1)
    eco_simulation = Simulation(eco, library, arguments.patterns, 1)
    eco_simulation.words = base_simulation.words
    # Nets are matched by their values on the first seed's patterns, and every match is confirmed on a second
    # seed's, since two different functions can agree on one set of patterns (run 111). A third seed checks the
    # patched base at the end.
    base_confirm = Simulation(base, library, arguments.patterns, 2)
    eco_confirm = Simulation(eco, library, arguments.patterns, 2)
    eco_confirm.words = base_confirm.words

    # registers whose next state, clear or preset differ, and those that the base lacks
    changed, added = set(), []
    for name, instance in sorted(eco.registers.items()):
        if name not in base.registers:
            added.append(name)
        elif (eco_simulation.register(instance) != base_simulation.register(base.registers[name])
              or eco_confirm.register(instance) != base_confirm.register(base.registers[name])):
            changed.add(name)
    # The base's spare flops have no register in the RTL.
    dropped = sorted(name for name in set(base.registers) - set(eco.registers) if not name.startswith("spare_"))
    if dropped:
        sys.exit(f"eco cones: the second revision lacks {len(dropped)} base registers, such as {dropped[0]}")

    # Rare terms, such as a register read at one address, may never show in the patterns, so a register or
    # net that reaches back to a new register is taken as changed whatever its values say.
    level = {net: 0 for net, (name, _) in eco.driver.items() if register_name(name) in added}
    support = {net: {register_name(eco.driver[net][0])} for net in level}
    frontier = list(level)
    while frontier:
        net = frontier.pop(0)
        for name, pin in eco.loads.get(net, []):
            master, pins = eco.cells[name]
            cell = library.get(master)
            if cell is None:
                continue
            if cell["state"] is not None:
                if register_name(name) not in added:
                    changed.add(register_name(name))
                continue
            for output, driven in pins.items():
                if output not in cell["outputs"]:
                    continue
                grown = not support.get(driven, set()) >= support[net]
                support.setdefault(driven, set()).update(support[net])
                if level.get(driven, -1) < level[net] + 1 or grown:
                    level[driven] = max(level.get(driven, 0), level[net] + 1)
                    frontier.append(driven)
    tainted = sorted((net for net in level if level[net] > 0), key=lambda net: (level[net], net))

    # The second revision with the new registers clear behaves as the base, so a changed net's base form
    # is the base net with its values under that condition.
    cleared = Simulation(eco, library, arguments.patterns, 1, {"register:" + name: 0 for name in added})
    cleared.words = base_simulation.words
    cleared_confirm = Simulation(eco, library, arguments.patterns, 2, {"register:" + name: 0 for name in added})
    cleared_confirm.words = base_confirm.words
    cofactors = {}
    for name in added:
        for value in (0, 1):
            for seed, simulation in ((1, base_simulation), (2, base_confirm)):
                cofactors[name, value, seed] = Simulation(eco, library, arguments.patterns, seed,
                                                          {"register:" + name: value})
                cofactors[name, value, seed].words = simulation.words

    # A net that is one or zero in only a few patterns could match an unrelated net that is as rare, so it is
    # neither offered nor matched and its cone is copied instead.
    def active(value):
        ones = bin(value).count("1")
        return min(ones, arguments.patterns - ones) >= arguments.sensitivity

    # every base net by its values; constants, rare nets and clocks are not offered for reuse, and a net that
    # already serves the packer, or a buffered copy of a port, goes before the port itself
    candidates = {}
    for net in list(base.driver) + [port for port, direction in base.ports.items() if direction == "input"]:
        name, _ = base.driver.get(net, ("", ""))
        master = base.cells[name][0] if name else ""
        if "clkbuf" in master or "clkinv" in master or "dlclkp" in master:
            continue
        value = base_simulation.net(net)
        if not active(value):
            continue
        loads = base.loads.get(net, [])
        score = (net.startswith("u_packer.") or name.startswith("u_packer."),
                 sum(load.startswith("u_packer.") for load, _ in loads), net not in base.ports, -len(loads))
        candidates.setdefault(value, []).append((score, net))
    for value in candidates:
        candidates[value].sort(reverse=True)

    # Edits change the base netlist in place. Nets behind a moved load carry new values from then on.
    changed_nets = {}
    new_cells = set()
    operations = []
    mapped = {}
    copies = {}
    counter = [0]

    def connect(name, pin, net):
        base.loads.setdefault(net, []).append((name, pin))

    def forward(nets):
        reached, frontier = set(), list(nets)
        while frontier:
            net = frontier.pop()
            for name, pin in base.loads.get(net, []):
                master, pins = base.cells[name]
                cell = library.get(master)
                if cell is None or cell["state"] is not None:
                    continue
                for output, driven in pins.items():
                    if output in cell["outputs"] and driven not in reached:
                        reached.add(driven)
                        frontier.append(driven)
        return reached

    def refresh(nets):
        for net in nets:
            base_simulation.values.pop(net, None)
        base_confirm.values.clear()
        for net in sorted(nets):
            changed_nets[net] = base_simulation.net(net)

    # a base net for an expression of the second revision, given its values on both seeds
    def offered(value, confirm):
        if not active(value):
            return None
        for _, candidate in candidates.get(value, []):
            if candidate not in changed_nets and base_confirm.net(candidate) == confirm:
                return candidate
        return None

    def map_net(net):
        if net in mapped:
            return mapped[net]
        value = eco_simulation.net(net)
        confirm = eco_confirm.net(net)
        if eco.ports.get(net) == "input":
            mapped[net] = offered(value, confirm) or net
            return mapped[net]
        if net in level:
            if bin(value ^ cleared.net(net)).count("1") >= arguments.sensitivity and active(value):
                for candidate, candidate_value in changed_nets.items():
                    if candidate_value == value and candidate not in new_nets and base_confirm.net(candidate) == confirm:
                        mapped[net] = candidate
                        return candidate
        else:
            candidate = offered(value, confirm)
            if candidate is not None:
                mapped[net] = candidate
                return candidate
        name, pin = eco.driver[net]
        master, pins = eco.cells[name]
        cell = library[master]
        if cell["state"] is not None:
            copy = copies.get(register_name(name)) or register_copy(register_name(name))
        else:
            copy = copies.get(name)
            if copy is None:
                counter[0] += 1
                copy = copies[name] = f"{arguments.prefix}{counter[0]}"
                connections = [(input, map_net(pins[input])) for input in cell["inputs"] if input in pins]
                add_cell("cell", copy, master, connections, cell)
        mapped[net] = f"{copy}/{pin}"
        return mapped[net]

    new_nets = set()

    def add_cell(kind, copy, master, connections, cell):
        pins = dict(connections)
        for output in cell["outputs"]:
            pins[output] = f"{copy}/{output}"
            base.driver[pins[output]] = (copy, output)
            new_nets.add(pins[output])
        base.cells[copy] = (master, pins)
        new_cells.add(copy)
        for pin, net in connections:
            connect(copy, pin, net)
        operations.append((kind, copy, master, connections))

    def register_copy(name):
        register = eco.registers[name]
        master, pins = eco.cells[register]
        copies[name] = register
        base.registers[name] = register
        connections = [(input, map_net(pins[input])) for input in library[master]["inputs"]
                       if input in pins and input != "CLK"]
        add_cell("register", register, master, connections, library[master])
        # A set or reset net has many buffered copies of one value. The layout stage takes the copy that feeds the
        # same pin of the flop nearest the new one.
        for input, net in connections:
            if input in ("RESET_B", "SET_B") and net not in new_nets:
                value = base_simulation.net(net)
                confirm = base_confirm.net(net)
                nets = [candidate for _, candidate in candidates.get(value, []) if candidate not in changed_nets and
                        base_confirm.net(candidate) == confirm and any(pin == input for _, pin in base.loads.get(candidate, []))]
                choices.append((register, input, nets or [net]))
        return register

    choices = []

    def move_loads(old, new):
        moved = [(name, pin) for name, pin in base.loads.get(old, []) if name not in new_cells]
        base.loads[old] = [load for load in base.loads.get(old, []) if load not in moved]
        for name, pin in moved:
            master, pins = base.cells[name]
            pins[pin] = new
            connect(name, pin, new)
        return moved

    def spread(name):
        instance = eco.registers[name]
        return sum(bin(now ^ before).count("1") for now, before in
                   zip(eco_simulation.register(instance), cleared.register(instance)) if now is not None)

    # untainted nets of the second revision's packer by their values, for the other cofactor
    eco_offered = {}
    for net, (name, _) in eco.driver.items():
        if name.startswith("u_packer.") and net not in level and library[eco.cells[name][0]]["state"] is None:
            if active(eco_simulation.net(net)):
                eco_offered.setdefault(eco_simulation.net(net), net)

    def matches(name):
        return (base_simulation.register(base.registers[name]) == eco_simulation.register(eco.registers[name])
                and base_confirm.register(base.registers[name]) == eco_confirm.register(eco.registers[name]))

    for name in added:
        if name not in copies:
            register_copy(name)

    # Each changed net that has a base form takes that net's loads, nearest the new registers first, unless a
    # register outside the changed ones would then differ.
    substitutions = 0
    for net in tainted:
        value = eco_simulation.net(net)
        if bin(value ^ cleared.net(net)).count("1") < arguments.sensitivity:
            continue
        if net in mapped or value in changed_nets.values():
            continue
        original = offered(cleared.net(net), cleared_confirm.net(net))
        if original is None:
            continue
        touched = {name for name, _ in base.loads.get(original, [])}
        snapshot = ({net: list(loads) for net, loads in base.loads.items()},
                    {name: (base.cells[name][0], dict(base.cells[name][1])) for name in touched},
                    dict(changed_nets), list(operations), dict(mapped), dict(copies), set(new_cells), set(new_nets),
                    counter[0])
        # A net that one new register steers is built as a mux of its two cofactors where the base has both.
        control = next(iter(support[net])) if len(support[net]) == 1 else None
        other = None
        if control:
            value_one = cofactors[control, 1, 1].net(net)
            confirm_one = cofactors[control, 1, 2].net(net)
            other = offered(value_one, confirm_one)
            if (other is None and value_one in eco_offered
                    and eco_confirm.net(eco_offered[value_one]) == confirm_one):
                other = map_net(eco_offered[value_one])
        if other is not None:
            counter[0] += 1
            copy = f"{arguments.prefix}{counter[0]}"
            select = map_net(next(driven for driven, (name, _) in eco.driver.items()
                                  if register_name(name) == control and _ == "Q"))
            add_cell("cell", copy, "sky130_fd_sc_hd__mux2_1", [("A0", original), ("A1", other), ("S", select)],
                     library["sky130_fd_sc_hd__mux2_1"])
            new = mapped[net] = f"{copy}/X"
        else:
            new = map_net(net)
        moved = move_loads(original, new)
        reached = forward([new])
        refresh(reached)
        registers = {register_name(name) for net_reached in reached | {new}
                     for name, pin in base.loads.get(net_reached, [])
                     if library.get(base.cells[name][0], {}).get("state")}
        if all(name in changed or name in added or matches(name) for name in registers):
            operations.append(("move", original, moved, new))
            substitutions += 1
            print(f"eco cones: level {level[net]} {net} takes the loads of {original}, {counter[0]} gates so far")
            continue
        print(f"eco cones: level {level[net]} {net} not taken for {original}")
        loads, cells, changed_nets, operations, mapped, copies, new_cells, new_nets, counter[0] = snapshot
        base.loads = loads
        base.cells.update(cells)
        for name in list(base.cells):
            if name.startswith(arguments.prefix) and name not in new_cells:
                del base.cells[name]
        for name in list(base.driver):
            if base.driver[name][0] not in base.cells:
                del base.driver[name]
        base_simulation.values = {key: value for key, value in base_simulation.values.items()
                                  if key not in reached}
        base_confirm.values.clear()
        refresh(set(changed_nets))

    # registers that the moved loads did not mend take their pins from copied cones
    rewired = []
    undo = []
    lost = {operation[1] for operation in operations if operation[0] == "move"}
    # A register that the new registers move in few patterns is not judged by them: its cone is copied.
    for name in sorted(changed):
        if matches(name) and spread(name) >= arguments.sensitivity:
            continue
        print(f"eco cones: {name} takes its cone, {counter[0]} gates so far")
        instance = eco.registers[name]
        master, pins = eco.cells[instance]
        base_instance = base.registers[name]
        base_pins = base.cells[base_instance][1]
        for input in library[master]["inputs"]:
            if input == "CLK" or input not in pins:
                continue
            if input not in base_pins:
                sys.exit(f"eco cones: {base_instance} has no pin {input}")
            if (pins[input] not in level and base_simulation.net(base_pins[input]) == eco_simulation.net(pins[input])
                    and base_confirm.net(base_pins[input]) == eco_confirm.net(pins[input])):
                continue
            target = map_net(pins[input])
            if target != base_pins[input]:
                undo.append((base_instance, input, base_pins[input], target))
                lost.add(base_pins[input])
                base.loads[base_pins[input]].remove((base_instance, input))
                base_pins[input] = target
                connect(base_instance, input, target)
                rewired.append(("rewire", base_instance, input, target))
        base_simulation.values.clear()
        base_confirm.values.clear()
    misses = [name for name in sorted(changed) + added if not matches(name)]

    for name in sorted(changed):
        print(f"eco cones: {name} moved by the new registers in {spread(name)} patterns")

    # Base gates that lost every load are dead. A new gate takes a dead one of the same function where there is
    # one, nearest the base cells that it reads, so that it costs no cell.
    dead = set()

    def live(net):
        return any(name not in dead for name, _ in base.loads.get(net, [])) or base.ports.get(net) == "output"

    stack = list(lost)
    while stack:
        net = stack.pop()
        if live(net) or net not in base.driver:
            continue
        name, _ = base.driver[net]
        master, pins = base.cells[name]
        cell = library.get(master)
        if name in new_cells or name in dead or cell is None or cell["state"] is not None or not cell["inputs"]:
            continue
        if any(live(pins[output]) for output in cell["outputs"] if output in pins):
            continue
        dead.add(name)
        stack.extend(pins[input] for input in cell["inputs"] if input in pins)

    places = read_places(arguments.def_file, dead | {name for name, _ in base.driver.values()
                                                     if name.startswith("u_packer.")})
    spares = {}
    for name in sorted(dead):
        spares.setdefault(family(base.cells[name][0]), []).append(name)
    reused = {}
    for index, operation in enumerate(operations):
        kind, copy, master, connections = operation[:4] if operation[0] != "move" else (None,) * 4
        if kind != "cell" or not spares.get(family(master)):
            continue
        anchors = [places[base.driver[net][0]] for _, net in connections
                   if net in base.driver and base.driver[net][0] in places]
        if anchors:
            x = sum(anchor[0] for anchor in anchors) / len(anchors)
            y = sum(anchor[1] for anchor in anchors) / len(anchors)
            spare = min(spares[family(master)], key=lambda name: abs(places[name][0] - x) + abs(places[name][1] - y))
        else:
            spare = spares[family(master)][0]
        spares[family(master)].remove(spare)
        reused[copy] = spare
        operations[index] = ("reuse", copy, spare, connections)
    removed = len(dead) - len(reused)

    # The check below must catch a patch that misses an edit: --leave-out takes back, in the model only, the rewired
    # pin whose register the new registers move most, and the patch written stays whole.
    if arguments.leave_out and undo:
        instance, input, old, new = max(undo, key=lambda entry: spread(register_name(entry[0])))
        base.loads[new].remove((instance, input))
        base.cells[instance][1][input] = old
        connect(instance, input, old)
        print(f"eco cones: {instance}/{input} left on {old} for the check")

    # The patched base and the second revision again, on patterns of a third seed, register by register
    check_base = Simulation(base, library, arguments.patterns, 3)
    check_eco = Simulation(eco, library, arguments.patterns, 3)
    check_eco.words = check_base.words
    edited = forward([net for net in base.driver if base.driver[net][0] in new_cells] +
                     [net for operation in operations if operation[0] == "move" for net in (operation[3],)])
    judged = sorted(changed | set(added) | {register_name(name) for net in edited for name, _ in base.loads.get(net, [])
                                             if library.get(base.cells[name][0], {}).get("state")})
    differ = [name for name in judged
              if check_base.register(base.registers[name]) != check_eco.register(eco.registers[name])]
    print(f"eco cones: {len(judged) - len(differ)} of {len(judged)} registers behind the patch agree on a third seed")
    if differ:
        sys.exit(f"eco cones: {len(differ)} registers differ on a third seed, such as {differ[0]}")

    def clock_port(register):
        net = eco.cells[register][1]["CLK"]
        while eco.ports.get(net) != "input":
            name, _ = eco.driver[net]
            net = eco.cells[name][1].get("A") or eco.cells[name][1]["CLK"]
        return net

    def where(net):
        return ("new", net) if net in new_nets else ("base", net)

    spares_reused = set(reused.values())
    with open(arguments.patch, "w") as output:
        output.write("# written by flow/eco_cones.py\n")
        for operation in operations:
            if operation[0] == "move":
                _, original, moved, new = operation
                # A dead gate that a new gate reuses takes the new gate's pins alone.
                moved = [(name, pin) for name, pin in moved if name not in spares_reused]
                if not moved:
                    continue
                loads = " ".join(f"{{{{{name}}} {pin}}}" for name, pin in moved)
                output.write(f"move {{{original}}} {' '.join(where(new))} {{{loads}}}\n")
                continue
            kind, name, master, connections = operation
            if kind == "reuse":
                master = f"{{{master}}}"
            pins = " ".join(f"{{{pin} {where(net)[0]} {{{net}}}}}" for pin, net in connections)
            clock = f" {clock_port(name)}" if kind == "register" else ""
            output.write(f"{kind} {{{name}}} {master} {{{pins}}}{clock}\n")
        for register, pin, nets in choices:
            output.write(f"choose {{{register}}} {pin} {{{' '.join(nets)}}}\n")
        for kind, instance, pin, net in rewired:
            output.write(f"{kind} {{{instance}}} {pin} {' '.join(where(net)[:1])} {{{net}}}\n")

    gates = sum(operation[0] == "cell" for operation in operations)
    print(f"eco cones: {len(dead)} base gates dead, {len(reused)} of them reused, {removed} to remove")
    for name in sorted(dead - set(reused.values())):
        print(f"eco cones: removed {name}")
    print(f"eco cones: {len(changed)} changed registers, {len(added)} new")
    for name in sorted(changed):
        print(f"eco cones: changed {name}")
    for name in added:
        print(f"eco cones: new {name}")
    print(f"eco cones: {gates} gates and {len(added)} registers to add, {substitutions} nets take new drivers, "
          f"{len(rewired)} register pins rewired")
    if misses:
        sys.exit(f"eco cones: {len(misses)} registers still differ from the second revision, such as {misses[0]}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
