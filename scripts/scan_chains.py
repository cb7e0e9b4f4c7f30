#!/usr/bin/env python3
"""Scan chains of the routed netlist, for the shift simulation."""

import argparse
import re
import sys

# A net may be an escaped name or a bit of an escaped bus, such as "\u_packer.u_config_load.stable [17]".
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ (?:\[\d+\])?|[^(){},\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+ (?:\[\d+\])?|\S+?)\s*;", re.M)
REPORT = re.compile(r"scan stitch: chain\s+(\d+)\s+(\S+)\s+(\d+) flops")

BUFFERS = ("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__clkbuf_", "sky130_fd_sc_hd__bufbuf_",
           "sky130_fd_sc_hd__dlygate", "sky130_fd_sc_hd__dlymetal", "sky130_fd_sc_hd__clkdlybuf4s")
INVERTERS = ("sky130_fd_sc_hd__inv_", "sky130_fd_sc_hd__clkinv_", "sky130_fd_sc_hd__bufinv_")


def net_name(text):
    return text.strip()


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells[name.strip()] = (master, pins)
        for pin in ("X", "Y", "Q", "Q_N"):
            if pin in pins:
                drivers[pins[pin]] = (name.strip(), pin)
    assigns = {net_name(port): net_name(net) for port, net in ASSIGN.findall(text)}
    return text, cells, drivers, assigns


def source_of(net, cells, drivers):
    """The flop or scan input behind a net, through buffers and inverters, and whether it inverts."""
    inverted = 0
    while True:
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            return ("in", int(port.group(1))), inverted
        if net not in drivers:
            return None, inverted
        name, pin = drivers[net]
        master, pins = cells[name]
        if "SCD" in pins:
            return name, inverted ^ (pin == "Q_N")
        if master.startswith(BUFFERS):
            net = pins["A"]
        elif master.startswith(INVERTERS):
            net = pins["A"]
            inverted ^= 1
        else:
            return None, inverted


def trace(cells, drivers, assigns):
    chains = {}
    index = 0
    # A scan output is driven by a cell, or joined to a net by an assign
    while f"scan_out[{index}]" in assigns or f"scan_out[{index}]" in drivers:
        length = 0
        parity = 0
        names = []
        source, inverted = source_of(assigns.get(f"scan_out[{index}]", f"scan_out[{index}]"), cells, drivers)
        parity ^= inverted
        while isinstance(source, str):
            if source in names:
                sys.exit(f"scan chains: chain {index} loops at {source}")
            names.append(source)
            length += 1
            source, inverted = source_of(cells[source][1]["SCD"], cells, drivers)
            parity ^= inverted
        if source != ("in", index):
            sys.exit(f"scan chains: chain {index} does not start at scan_in[{index}] ({source})")
        chains[index] = (length, parity, names[::-1])
        index += 1
    return chains


# Two neighbours on a chain take each other's scan input: the first then shifts from itself and the
# chain is one flop shorter.
def swap(text, cells, first, second):
    for name, net in ((first, cells[second][1]["SCD"]), (second, cells[first][1]["SCD"])):
        pattern = re.compile(r"(\s" + re.escape(name) + r"\s*\(.*?\.SCD\()\s*(\\\S+ (?:\[\d+\])?|[^(){},\s]+)\s*\)", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + net + (")" if not net.startswith("\\") else " )"),
                                   text, count=1)
        if count != 1:
            sys.exit(f"scan chains: no scan input found for {name}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report", help="log of the stitch step")
    parser.add_argument("chains", help="expected lengths and inversions, one hex line a chain")
    parser.add_argument("--broken", help="also write a netlist with two scan connections swapped")
    parser.add_argument("--broken-chain", type=int, default=5)
    arguments = parser.parse_args()

    text, cells, drivers, assigns = read_netlist(arguments.netlist)
    chains = trace(cells, drivers, assigns)
    stitched = {int(chain): (clock, int(count)) for chain, clock, count in REPORT.findall(open(arguments.report).read())}

    flops = sum(1 for master, pins in cells.values() if "SCD" in pins)
    on_chains = sum(length for length, _, _ in chains.values())
    failed = False
    print("chain  clock     flops  inverted")
    for index, (length, parity, _) in chains.items():
        clock, count = stitched.get(index, ("?", -1))
        print(f"{index:5d}  {clock:8s} {length:6d}  {'yes' if parity else 'no'}")
        if count != length:
            print(f"scan chains: chain {index} has {length} flops, the stitch placed {count}")
            failed = True
    print(f"{len(chains)} chains, {on_chains} of {flops} scan flops")
    if len(chains) != len(stitched) or on_chains != flops:
        failed = True
    if failed:
        sys.exit("scan chains: the netlist does not match the stitch")

    with open(arguments.chains, "w") as output:
        for index in sorted(chains):
            length, parity, _ = chains[index]
            output.write(f"{parity:01x}{length:04x}\n")

    if arguments.broken:
        names = chains[arguments.broken_chain][2]
        middle = len(names) // 2
        with open(arguments.broken, "w") as output:
            output.write(swap(text, cells, names[middle], names[middle + 1]))
        print(f"broken netlist: {names[middle]} and {names[middle + 1]} swap scan inputs")


if __name__ == "__main__":
    main()
