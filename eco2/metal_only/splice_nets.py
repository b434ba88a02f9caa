# Splice of the changed nets' new wiring into the edited DEF, and its check

import argparse
import re
import sys
import time

from def_nets import (DefError, DefFile, Net, Technology, check_connected, flow_lefs, net_figures,
                      net_shapes, read_components, read_names)

HIGHEST_LAYER = "M7"
SCRATCH_RULE = "eco2_spaced"


# Drop the scratch session's spacing rule from a routed net, whose wires keep the layers' own widths
def without_scratch_rule(text):
    net = Net(text)
    if net.rule is None:
        return text
    if net.rule != SCRATCH_RULE:
        raise DefError(f"net {net.name} has the rule {net.rule}, not the scratch session's")
    # The router marks wire that could not keep the rule's spacing as TAPER, which means nothing without the rule.
    kept = re.sub(r"\+\s+NONDEFAULTRULE\s+" + SCRATCH_RULE + r"(?=\s)", "", text)
    kept = re.sub(r"(?<=\s)TAPER\s+", "", kept)
    if Net(kept).rule is not None:
        raise DefError(f"net {net.name}: the rule could not be taken off")
    return kept


# Write the edited DEF with the changed nets' entries from the routed scratch DEF
def splice(arguments):
    edited = DefFile(arguments.edited_def)
    routed = DefFile(arguments.routed_def)
    changed = read_names(arguments.changed_nets)
    wanted = set(changed)
    new_entries = {name: without_scratch_rule(text) for name, text in routed.entries("NETS") if name in wanted}
    missing = [name for name in changed if name not in new_entries]
    if missing:
        raise DefError(f"the routed DEF lacks {' '.join(missing[:10])}")

    # Take over the router's vias that the edited DEF lacks
    edited_vias = {name for name, _ in edited.entries("VIAS")}
    tech_lef, _ = flow_lefs()
    technology = Technology(tech_lef)
    lef_vias = set(technology.via_layers)
    technology = technology_with(technology, routed)
    used = set()
    for text in new_entries.values():
        for shape in net_shapes(Net(text), technology, routed.ndr_widths()):
            if shape[0] == "via":
                used.add(shape[1])
    added_vias = [(name, text) for name, text in routed.entries("VIAS")
                  if name in used and name not in edited_vias and name not in lef_vias]

    # Replace the changed nets' entries
    lines = edited.lines
    nets_start, nets_end = edited.sections["NETS"]
    output = []
    replaced = 0
    position = 0
    for index, line in enumerate(lines):
        if index < position:
            continue
        stripped = line.strip()
        if nets_start < index < nets_end and stripped.startswith("- ") and stripped.split()[1] in wanted:
            end = index
            while not lines[end].rstrip().endswith(";"):
                end += 1
            old = Net("\n".join(lines[index:end + 1]))
            new = Net(new_entries[old.name])
            if sorted(old.connections) != sorted(new.connections):
                raise DefError(f"net {old.name} has other pins in the routed DEF")
            output.append(new_entries[old.name])
            replaced += 1
            position = end + 1
            continue
        if added_vias and "VIAS" in edited.sections and index == edited.sections["VIAS"][0]:
            count = int(line.split()[1]) + len(added_vias)
            output.append(f"VIAS {count} ;")
            continue
        if added_vias and "VIAS" in edited.sections and index == edited.sections["VIAS"][1]:
            output += [text for _, text in added_vias]
        output.append(line)
    if added_vias and "VIAS" not in edited.sections:
        raise DefError("the router's vias need a VIAS section that the edited DEF lacks")
    if replaced != len(changed):
        raise DefError(f"replaced {replaced} of {len(changed)} changed nets")
    with open(arguments.final_def, "w") as out:
        out.write("\n".join(output))
    print(f"spliced {replaced} nets and {len(added_vias)} vias into {arguments.final_def}")


# Give a technology that also knows a DEF's own vias
def technology_with(technology, design):
    for name, (layers, shapes) in design.vias().items():
        technology.via_layers[name] = layers
        technology.via_shapes[name] = shapes
    return technology


# Compare two nets by their wiring, whatever the order of their shapes
def same_net(first, second, technology, ndr_widths):
    if sorted(first.connections) != sorted(second.connections):
        return False
    if sorted(map(tuple, first.options)) != sorted(map(tuple, second.options)):
        return False
    return sorted(map(repr, net_shapes(first, technology, ndr_widths))) == \
        sorted(map(repr, net_shapes(second, technology, ndr_widths)))


# Check the final DEF against the edited one
def check(arguments):
    edited = DefFile(arguments.edited_def)
    final = DefFile(arguments.final_def)
    changed = read_names(arguments.changed_nets)
    wanted = set(changed)
    tech_lef, cell_lefs = flow_lefs()
    technology = technology_with(Technology(tech_lef, cell_lefs), edited)
    technology = technology_with(technology, final)
    ndr_widths = edited.ndr_widths()
    faults = []

    # Check that the list names every net whose pins the edit changed
    if arguments.release:
        release = dict(DefFile(arguments.release).entries("NETS"))
        edited_nets = dict(edited.entries("NETS"))
        unlisted = []
        for name, text in edited_nets.items():
            if name in wanted or (name in release and text.split() == release[name].split()):
                continue
            if name not in release or sorted(Net(text).connections) != sorted(Net(release[name]).connections):
                unlisted.append(name)
        unlisted += [name for name in release if name not in edited_nets and name not in wanted]
        print(f"nets whose pins changed since {arguments.release}: {len(unlisted)} outside the list")
        if unlisted:
            faults.append(f"the list leaves out nets whose pins changed: {' '.join(sorted(unlisted)[:10])}")

    # Compare the placement, the ports and the supply wiring
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if edited.section_lines(section) != final.section_lines(section):
            before = " ".join(edited.section_lines(section)).split()
            after = " ".join(final.section_lines(section)).split()
            if before != after:
                faults.append(f"{section} differs")

    # Compare every net outside the list
    before = dict(edited.entries("NETS"))
    after = dict(final.entries("NETS"))
    if set(before) != set(after):
        gone = sorted(set(before) - set(after))
        new = sorted(set(after) - set(before))
        faults.append(f"net names differ: {len(gone)} gone ({' '.join(gone[:3])}), {len(new)} new ({' '.join(new[:3])})")
    identical = 0
    equal_shapes = 0
    differing = []
    for name, text in before.items():
        if name in wanted or name not in after:
            continue
        if text.split() == after[name].split():
            identical += 1
        elif same_net(Net(text), Net(after[name]), technology, ndr_widths):
            equal_shapes += 1
        else:
            differing.append(name)
    print(f"nets outside the list: {identical} alike as text, {equal_shapes} alike as shapes, "
          f"{len(differing)} differ")
    if differing:
        faults.append(f"{len(differing)} nets outside the list differ: {' '.join(differing[:10])}")

    # Check each changed net's new wiring
    instances = {connection[0] for name in changed if name in after
                 for connection in Net(after[name]).connections}
    components = read_components(final, instances)
    limit = technology.rank(HIGHEST_LAYER)
    print(f"net {'name':40} {'pins':>5} {'before um':>10} {'vias':>5} {'after um':>10} {'vias':>5}  layers after (before)")
    for name in changed:
        if name not in after:
            faults.append(f"changed net {name} is missing")
            continue
        old = Net(before[name]) if name in before else None
        new = Net(after[name])
        old_figures = net_figures(net_shapes(old, technology, ndr_widths), technology) if old else (0.0, 0, [])
        shapes = net_shapes(new, technology, ndr_widths)
        length, vias, layers = net_figures(shapes, technology)
        print(f"net {name:40} {len(new.connections):5} {old_figures[0]:10.3f} {old_figures[1]:5} "
              f"{length:10.3f} {vias:5}  {' '.join(layers)} ({' '.join(old_figures[2]) or 'none'})")
        if len(new.connections) > 1 and not shapes:
            faults.append(f"changed net {name} is unrouted")
            continue
        above = [layer for layer in layers if technology.rank(layer) > limit]
        if above:
            faults.append(f"changed net {name} uses {' '.join(above)}, above {HIGHEST_LAYER}")
        opens = check_connected(new, shapes, technology, components)
        if opens:
            faults.append(f"changed net {name} is open: {opens}")

    # Report how much of the release's wiring the nets that only gained pins kept
    if arguments.release:
        extended = [name for name in changed if name in release and name in after
                    and set(Net(release[name]).connections) < set(Net(after[name]).connections)]
        kept = 0
        for name in extended:
            old_shapes = set(map(repr, net_shapes(Net(release[name]), technology, ndr_widths)))
            new_shapes = set(map(repr, net_shapes(Net(after[name]), technology, ndr_widths)))
            if old_shapes <= new_shapes:
                kept += 1
            else:
                print(f"extended net {name}: {len(old_shapes - new_shapes)} of {len(old_shapes)} release shapes moved")
        print(f"extended nets: {kept} of {len(extended)} kept their release wiring whole")

    # Check the router's own count
    if arguments.summary:
        summary = dict(line.split(None, 1) for line in open(arguments.summary) if line.strip())
        print(f"router: layers {summary.get('layers', '?').strip()}, "
              f"{summary.get('violations', '?').strip()} violations")
        if summary.get("violations", "").strip() != "0":
            faults.append(f"the router left {summary.get('violations', 'an unknown count of').strip()} violations")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print(f"pass: only the {len(changed)} listed nets changed, each routed and joined on layers up to {HIGHEST_LAYER}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    splice_command = commands.add_parser("splice")
    splice_command.add_argument("edited_def")
    splice_command.add_argument("routed_def")
    splice_command.add_argument("changed_nets")
    splice_command.add_argument("final_def")
    check_command = commands.add_parser("check")
    check_command.add_argument("edited_def")
    check_command.add_argument("final_def")
    check_command.add_argument("changed_nets")
    check_command.add_argument("--summary")
    check_command.add_argument("--release")
    arguments = parser.parse_args()
    start = time.time()
    if arguments.command == "splice":
        splice(arguments)
        status = 0
    else:
        status = check(arguments)
    print(f"{arguments.command} after {time.time() - start:.1f} s")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
