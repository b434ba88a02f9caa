# ECO 1 equivalence by composition

import argparse
import json
import re
import sys
from pathlib import Path

from rtl_difference import CELL, PIN, Q_BIT, widths


class Refused(Exception):
    pass


# Name a point the way the strict netlist job names it
# A register point is NAME$_TYPE_:data or NAME$_TYPE_:clock, a port bit is PORT[i], and a pin of an opened
# box is INSTANCE.PIN[i]. The netlist's register list maps a register's base name to its full name.
REGISTER = re.compile(r"^ (?:DFF|SDF|ICG)\S* (\\\S+|\S+) +\(", re.M)


def netlist_registers(path):
    names = {}
    for name in REGISTER.findall(Path(path).read_text()):
        name = name.lstrip("\\")
        base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
        if base in names:
            raise Refused(f"two registers of {path} share the base name {base}")
        names[base] = name
    if not names:
        raise Refused(f"no registers found in {path}")
    return names


def register_point(base, pin, registers):
    if base not in registers:
        raise Refused(f"the RTL register {base} has no register of that name in the netlist")
    return f"{registers[base]}:{pin}"


# Read the strict netlist job (step 2)
def read_points_report(path):
    report = json.loads(Path(path).read_text())
    exit_code = report.get("exit_code")
    if exit_code == 0:
        return report, set(), set()
    reasons = report.get("reasons") or []
    if exit_code != 2 or len(reasons) != 1 or reasons[0].get("code") != "points-left":
        raise Refused(f"{path}: exit {exit_code}, {report.get('why', 'no reason given')}")
    differ, undecided = set(), set()
    objects = reasons[0].get("objects") or []
    if len(objects) != reasons[0].get("objects_count"):
        raise Refused(f"{path}: {reasons[0].get('objects_count')} points counted, {len(objects)} listed")
    for line in objects:
        match = re.fullmatch(r"(differs|open) (\S+)", line)
        if not match:
            raise Refused(f"{path}: can't read the point line '{line}'")
        (differ if match.group(1) == "differs" else undecided).add(match.group(2))
    counted = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", reasons[0].get("detail", ""))
    if not counted or (int(counted.group(1)), int(counted.group(2))) != (len(differ), len(undecided)):
        raise Refused(f"{path}: the counts in '{reasons[0].get('detail')}' don't match the points listed")
    return report, differ, undecided


def compare_points(report):
    counts = [design["compare_points"]["collected"] for design in report.get("designs", [])]
    if len(counts) != 2:
        raise Refused("the report lists no compare points for both designs")
    return counts


# Read the word-level RTL difference (step 3)
# Each output of the cut designs is one $equiv cell; a proven cell has the same A and B.
EQUIV = re.compile(r"cell \$equiv \S+\n\s*connect \\A (.*?)\n\s*connect \\B (.*?)\n\s*connect \\Y (.*?)\n")


def rtl_port_point(name, registers):
    name = name.strip().lstrip("\\")
    match = re.fullmatch(r"(.+)\.(d|clock)", name)
    if match:
        return register_point(match.group(1), "data" if match.group(2) == "d" else "clock", registers)
    match = re.fullmatch(r"([A-Za-z_]\w*)(?: \[(\d+)\])?", name)
    if match:
        return match.group(1) + (f"[{match.group(2)}]" if match.group(2) else "")
    match = re.fullmatch(r"(\S+\.[A-Za-z_]\w*)(?: \[(\d+)\])?", name)
    if match:
        return "box " + match.group(1) + (f"[{match.group(2)}]" if match.group(2) else "")
    raise Refused(f"can't map the RTL point '{name}'")


def read_rtl_difference(folder, registers):
    folder = Path(folder)
    status = (folder / "equiv_status.txt").read_text()
    found = re.search(r"Found (\d+) \$equiv cells", status)
    split = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    if not found or not split:
        raise Refused(f"{folder}/equiv_status.txt holds no count of proven cells")
    cells = EQUIV.findall((folder / "equiv_cells.txt").read_text())
    if len(cells) != int(found.group(1)):
        raise Refused(f"{folder}: {found.group(1)} cells counted, {len(cells)} read")
    differ = {rtl_port_point(y, registers) for a, b, y in cells if a != b}
    unproven = sum(1 for a, b, y in cells if a != b)
    if unproven != int(split.group(2)):
        raise Refused(f"{folder}: {split.group(2)} cells unproven by the count, {unproven} read")
    return len(cells), differ


# Read the RTL job on the reference netlist (step 4)
def read_replace_report(path):
    report = json.loads(Path(path).read_text())
    comparison = report.get("comparison") or {}
    diagnosis = report.get("diagnosis") or {}
    if report.get("exit_code") not in (0, 2):
        raise Refused(f"{path}: exit {report.get('exit_code')}, {report.get('why', 'no reason given')}")
    if comparison.get("differences_found") or diagnosis.get("failing_found"):
        raise Refused(f"{path}: the job found a point that differs")
    if report.get("exit_code") == 0:
        return report, 0
    undecided = re.search(r"(\d+) compare points are not decided", report.get("why", ""))
    if not undecided:
        raise Refused(f"{path}: no answer, and no count of undecided points in '{report.get('why')}'")
    return report, int(undecided.group(1))


# Name the points that the same job leaves undecided
# The job names RTL points by flip-flop cell and bit (_4077_[10]@1 or _4075_[7]:data). The cell's output wire
# in the patched reference gives the register's name, and so its point in the netlist.
def rtl_register_bits(reference):
    text = Path(reference).read_text()
    declared = widths(text)
    bits = {}
    for match in CELL.finditer(text):
        pins = dict((pin, value.strip()) for pin, value in PIN.findall(match.group("pins")))
        output = Q_BIT.match(pins.get("Q", ""))
        if not output:
            raise Refused(f"{reference}: the output of {match.group('name')} is not one named wire")
        wire, index = output.group(1).strip(), output.group(2)
        name = wire.lstrip("\\")
        if index is not None:
            bits[match.group("name")] = [f"{name}[{index}]"]
        elif declared.get(wire) is None:
            bits[match.group("name")] = [name]
        else:
            msb, lsb = declared[wire]
            bits[match.group("name")] = [f"{name}[{lsb + k}]" for k in range(msb - lsb + 1)]
    return bits


def undecided_points(report, reference, registers):
    cells = rtl_register_bits(reference)
    named = set()
    details = [reason.get("detail", "") for reason in report.get("reasons", []) if "not decided" in reason.get("detail", "")]
    if len(details) != 1:
        raise Refused(f"step 4: {len(details)} reasons name undecided points, not one")
    listed = re.search(r"not decided: (.*)$", details[0])
    items = listed.group(1).split(", ") if listed else []
    items += [entry.get("point", "") for entry in (report.get("diagnosis") or {}).get("open", [])]
    for item in items:
        item = item.strip().rstrip(".")
        match = re.fullmatch(r"(_\d+_)\[(\d+)\](?:@\d+|:data)", item)
        if not match:
            raise Refused(f"step 4: can't read the undecided point '{item}'")
        cell, bit = match.group(1), int(match.group(2))
        if cell not in cells or bit >= len(cells[cell]):
            raise Refused(f"step 4: {cell}[{bit}] is no flip-flop bit of the patched reference")
        named.add(register_point(cells[cell][bit], "data", registers))
    return named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the ECO's reference netlist, for its register names")
    parser.add_argument("--release", required=True, help="report of the release RTL against its netlist")
    parser.add_argument("--edit", required=True, help="report of the release netlist against the reference")
    parser.add_argument("--added", required=True, help="list of the registers that the edit added")
    parser.add_argument("--patch", required=True, help="folder of the RTL difference")
    parser.add_argument("--eco", help="report of the patched RTL against the reference netlist")
    parser.add_argument("--patched-reference", help="the patched RTL's reference, for the names of its flip-flops")
    arguments = parser.parse_args()

    try:
        registers = netlist_registers(arguments.netlist)
        print(f"names: {len(registers)} registers in {arguments.netlist}")

        # Step 1 must prove every point
        report = json.loads(Path(arguments.release).read_text())
        if report.get("exit_code") != 0:
            raise Refused(f"step 1: exit {report.get('exit_code')}, {report.get('why', '')}")
        golden, candidate = compare_points(report)
        print(f"step 1: equivalent, {golden} of {golden} RTL compare points ({candidate} in the netlist)")

        # Step 2 names the points that the edit changed, and must leave none undecided
        report, differ, undecided = read_points_report(arguments.edit)
        golden, candidate = compare_points(report)
        if undecided:
            raise Refused(f"step 2: {len(undecided)} points not decided, such as {sorted(undecided)[0]}")
        if golden != candidate:
            raise Refused(f"step 2: {golden} compare points in the padded release netlist, {candidate} in the reference")
        added = [line.strip() for line in Path(arguments.added).read_text().splitlines() if line.strip()]
        if not added:
            raise Refused(f"{arguments.added} lists no added register")
        new = set()
        for name in added:
            base = re.sub(r"\$_[A-Z0-9_]+_$", "", name.lstrip("\\"))
            new |= {register_point(base, "data", registers), register_point(base, "clock", registers)}
        changed_netlist = differ | new
        print(f"step 2: {candidate} compare points, {len(differ)} differ, none undecided, {len(added)} registers added")

        # Step 3 must name the same points at word level
        cells, changed_rtl = read_rtl_difference(arguments.patch, registers)
        changed_rtl |= new
        print(f"step 3: {cells} outputs compared, {len(changed_rtl)} changed or added points")
        if changed_netlist != changed_rtl:
            only_netlist = sorted(changed_netlist - changed_rtl)
            only_rtl = sorted(changed_rtl - changed_netlist)
            for point in only_netlist:
                print(f"  changed in the netlists only: {point}")
            for point in only_rtl:
                print(f"  changed in the RTL only: {point}")
            raise Refused(f"the edit and the patch change different points ({len(only_netlist)} and {len(only_rtl)} apart)")
        print(f"steps 2 and 3: the same {len(changed_netlist)} points changed or added")
        for point in sorted(changed_netlist):
            print(f"  {point}")
        if arguments.eco is None:
            print("compose: steps 1 to 3 agree")
            return 0

        # Step 4 must prove every changed point and find no point that differs
        report, count = read_replace_report(arguments.eco)
        if count == 0:
            print("step 4: equivalent, every point proved")
        else:
            if arguments.patched_reference is None:
                raise Refused("step 4: points not decided, and no patched reference to name them")
            named = undecided_points(report, arguments.patched_reference, registers)
            print(f"step 4: no point differs, {count} compare points not decided, {len(named)} of them named")
            clash = sorted(named & changed_netlist)
            if clash:
                raise Refused(f"step 4: {len(clash)} changed points are not proved, such as {clash[0]}")
            for point in sorted(named):
                print(f"  undecided and unchanged: {point}")
            if len(named) < count:
                raise Refused(f"step 4: {count} points not decided and only {len(named)} named, so the job does not show "
                              f"that every changed point is proved")
            print(f"step 4: all {len(changed_netlist)} changed or added points proved; the undecided ones are unchanged "
                  f"by steps 2 and 3 and proved by step 1")
    except (Refused, OSError, ValueError, KeyError) as error:
        print(f"compose: FAIL {error}")
        return 1
    print("compose: PASS, the reference netlist equals the patched RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
