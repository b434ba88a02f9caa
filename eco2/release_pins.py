#!/usr/bin/env python3
# Signal pins of a layout

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="List the signal pins of a DEF, one line each")
    parser.add_argument("def_file", help="the layout whose pins are listed")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"release_pins: no UNITS or PINS section in {arguments.def_file}")
    scale = int(units.group(1))

    # Read each pin, and refuse any form that the list can't carry
    pins = []
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        sys.exit(f"release_pins: {len(entries)} pins read, the section says {section.group(1)}")
    for entry in entries:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", entry)
        if len(shapes) != 1 or len(places) != 1 or places[0][3] != "N":
            sys.exit(f"release_pins: pin {name} is not one shape placed north")
        layer, x0, y0, x1, y1 = shapes[0][0], *map(int, shapes[0][1:])
        x, y = int(places[0][1]), int(places[0][2])
        pins.append((name, layer, x + x0, y + y0, x + x1, y + y1))

    print(f"# Signal pins of {arguments.def_file}, written by eco2/release_pins.py")
    print(f"# pin layer x0 y0 x1 y1, in DEF units of {scale} a micron")
    for pin in pins:
        print("%s %s %d %d %d %d" % pin)
    print(f"release_pins: {len(pins)} signal pins", file=sys.stderr)


if __name__ == "__main__":
    main()
