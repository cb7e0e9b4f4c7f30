#!/usr/bin/env python3
"""Run-time copies of the SRAM views for layout."""
import re
import sys
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"


def liberty(source, target):
    # The 0.04 ns limit on the address and mask pins is met by no cell, and stops repair at the slow corner.
    # The SDC sets the limit that layout works to, and signoff lists these pins.
    text = source.read_text()
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit(f"{source}: no 0.04 ns transition limit found")
    target.write_text(text)


def lef(source, target):
    # The LEF has no antenna figures, so a net into the macro would pass check_antennas and still break the
    # rule in the GDS. Each input pin gets the gate area of a small cell, so the repair protects it.
    lines = []
    pin = None
    for line in source.read_text().splitlines():
        lines.append(line)
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            pin = match.group(1)
        elif pin and re.match(r"\s*DIRECTION INPUT", line):
            lines.append("      ANTENNAGATEAREA 0.06 ;")
            pin = None
    target.write_text("\n".join(lines) + "\n")


def main():
    kit, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    liberty(kit / "lib" / f"{MACRO}_TT_1p8V_25C.lib", out / f"{MACRO}.lib")
    lef(kit / "lef" / f"{MACRO}.lef", out / f"{MACRO}.lef")


if __name__ == "__main__":
    main()
