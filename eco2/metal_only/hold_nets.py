# Scratch DEF with every unchanged net held as special wiring

import argparse
import sys
import time

from def_nets import DefError, DefFile, Net, Technology, flow_lefs, net_shapes, read_names


# Write a held net's shapes as special wiring
# Special paths end exactly at their points, so every end gets the extension that regular wiring implies.
def special_entry(net, shapes):
    lines = [net.header(leave_out=("NONDEFAULTRULE",))]
    statements = []
    rects = []
    for shape in shapes:
        if shape[0] == "path":
            _, layer, width, start, end, mask = shape
            half = width // 2
            first = f"( {start[0]} {start[1]} {half if start[2] is None else start[2]} )"
            second = f"( {end[0]} {end[1]} {half if end[2] is None else end[2]} )"
            statements.append(f"{layer} {width} {first} {'MASK ' + mask + ' ' if mask else ''}{second}")
        elif shape[0] == "via":
            _, name, x, y, mask, layer = shape
            statements.append(f"{layer} 0 ( {x} {y} ) {'MASK ' + mask + ' ' if mask else ''}{name}")
        else:
            _, layer, x1, y1, x2, y2, mask = shape
            rects.append(f"+ ROUTED + RECT {layer} {'+ MASK ' + mask + ' ' if mask else ''}"
                         f"( {min(x1, x2)} {min(y1, y2)} ) ( {max(x1, x2)} {max(y1, y2)} )")
    for index, statement in enumerate(statements):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + statement)
    lines += ["      " + rect for rect in rects]
    lines[-1] += " ;"
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited_def")
    parser.add_argument("changed_nets")
    parser.add_argument("scratch_def")
    parser.add_argument("--release", help="release DEF; changed nets that only gained pins keep their wiring")
    parser.add_argument("--extended", help="file that lists the changed nets that start from their wiring")
    arguments = parser.parse_args()
    start = time.time()

    # Read the edited design and the list
    design = DefFile(arguments.edited_def)
    changed = read_names(arguments.changed_nets)
    tech_lef, _ = flow_lefs()
    technology = Technology(tech_lef, def_vias=design.vias())
    ndr_widths = design.ndr_widths()
    print(f"read {arguments.edited_def}: {len(design.lines)} lines, {len(changed)} changed nets")

    # Find the changed nets that only gained pins
    # Such a net starts from its wiring, so that the router can keep it and its neighbours see the wires they had.
    extended = set()
    if arguments.release:
        release = dict(DefFile(arguments.release).entries("NETS"))
        edited = dict(design.entries("NETS"))
        for name in changed:
            if name in release and name in edited:
                before = set(Net(release[name]).connections)
                after = set(Net(edited[name]).connections)
                if before < after and Net(edited[name]).statements:
                    extended.add(name)
        print(f"{len(extended)} changed nets only gained pins and start from their wiring: {' '.join(sorted(extended))}")
    if arguments.extended:
        with open(arguments.extended, "w") as out:
            out.write("".join(f"{name}\n" for name in sorted(extended)))

    # Sort the nets into held and changed
    wanted = set(changed)
    held = []
    plain = []
    found = set()
    shape_count = 0
    for name, text in design.entries("NETS"):
        net = Net(text)
        if name in wanted:
            found.add(name)
            plain.append(text if name in extended else net.header() + " ;")
            continue
        shapes = net_shapes(net, technology, ndr_widths)
        shape_count += len(shapes)
        held.append(special_entry(net, shapes) if shapes else net.header() + " ;")
    missing = [name for name in changed if name not in found]
    if missing:
        raise DefError(f"changed nets not in the DEF: {' '.join(missing[:10])}")

    # Write the scratch DEF
    # Nets without wiring go to SPECIALNETS too, so that the router leaves them alone.
    special_start, special_end = design.sections.get("SPECIALNETS", (None, None))
    nets_start, nets_end = design.sections["NETS"]
    if special_start is not None and special_end + 1 != nets_start:
        raise DefError("SPECIALNETS does not stand right before NETS")
    existing_special = design.section_lines("SPECIALNETS")
    special_count = len(design.entries("SPECIALNETS")) + len(held)
    with open(arguments.scratch_def, "w") as out:
        stop = special_start if special_start is not None else nets_start
        out.write("\n".join(design.lines[:stop]) + "\n")
        out.write(f"SPECIALNETS {special_count} ;\n")
        if existing_special:
            out.write("\n".join(existing_special) + "\n")
        out.write("\n".join(held) + "\n")
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(plain)} ;\n")
        out.write("\n".join(plain) + "\n")
        out.write("END NETS\n")
        out.write("\n".join(design.lines[nets_end + 1:]))
        if design.lines[-1] != "":
            out.write("\n")
    print(f"held {len(held)} nets with {shape_count} shapes as special wiring, "
          f"{len(plain)} nets left to route")
    print(f"wrote {arguments.scratch_def} after {time.time() - start:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except (DefError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"hold_nets: {error}")
        sys.exit(1)
