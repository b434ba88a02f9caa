# ECO 1 equivalence by composition

import argparse
import json
import re
import sys
from pathlib import Path


class Refused(Exception):
    pass


# Name a point the way the strict netlist job names it
# A register point is NAME$_TYPE_:data or NAME$_TYPE_:clock, a port bit is PORT[i], and a pin of an opened
# box is INSTANCE.PIN[i]. The netlist's register list maps a register's base name to its full name.
REGISTER = re.compile(r"^ +(?:DFF|SDF|ICG)\S* (\\\S+|\S+) +\(", re.M)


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


# Read a strict netlist job that names its points (steps 2 and 4b)
def read_points_report(path):
    report = json.loads(Path(path).read_text())
    exit_code = report.get("exit_code")
    if exit_code == 0 and report.get("verdict") == "EQUIVALENT":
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


# Check that every point a strict job names is a point of the netlist
# A register point must name a register of the netlist and one of its pins, a port bit one of its ports, and a
# box pin one of its macros.
PORT = re.compile(r"^ *(?:input|output|inout) +(?:\[(\d+):(\d+)\] +)?(\S+);", re.M)
MACRO = re.compile(r"^ +fakeregfile\S* (\\\S+|\S+) +\(", re.M)


def netlist_points(path, registers):
    text = Path(path).read_text()
    ports = set()
    for msb, lsb, name in PORT.findall(text):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports |= {f"{name}[{bit}]" for bit in range(low, high + 1)}
        else:
            ports.add(name)
    macros = {name.lstrip("\\") for name in MACRO.findall(text)}
    return set(registers.values()), ports, macros


def check_points(points, known, step):
    full_names, ports, macros = known
    for point in points:
        register, _, pin = point.rpartition(":")
        if register in full_names and pin in ("data", "clock"):
            continue
        if point in ports:
            continue
        if any(point.startswith(macro + ".") for macro in macros):
            continue
        raise Refused(f"{step}: the point {point} is no register pin, port or macro pin of the netlist")


# Read a job that must prove every point (steps 1 and 4a)
def read_proof(path, step):
    report = json.loads(Path(path).read_text())
    if report.get("exit_code") != 0 or report.get("verdict") != "EQUIVALENT":
        raise Refused(f"{step}: exit {report.get('exit_code')}, {report.get('why', 'no reason given')}")
    return compare_points(report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the ECO's reference netlist, for its register names")
    parser.add_argument("--release", required=True, help="report of the release RTL against its netlist")
    parser.add_argument("--edit", required=True, help="report of the release netlist against the reference")
    parser.add_argument("--added", required=True, help="list of the registers that the edit added")
    parser.add_argument("--patch", required=True, help="folder of the RTL difference")
    parser.add_argument("--guided-rtl", help="report of the patched RTL against the guided netlist")
    parser.add_argument("--guided", help="report of the guided netlist against the reference netlist")
    parser.add_argument("--guided-netlist", help="the guided netlist, for its register names")
    arguments = parser.parse_args()

    try:
        registers = netlist_registers(arguments.netlist)
        known = netlist_points(arguments.netlist, registers)
        print(f"names: {len(registers)} registers, {len(known[1])} port bits and {len(known[2])} macros "
              f"in {arguments.netlist}")

        # Step 1 must prove every point
        golden, candidate = read_proof(arguments.release, "step 1")
        print(f"step 1: equivalent, {golden} of {golden} RTL compare points ({candidate} in the netlist)")

        # Step 2 names the points that the edit changed, and must leave none undecided
        report, differ, undecided = read_points_report(arguments.edit)
        golden, candidate = compare_points(report)
        check_points(differ | undecided, known, "step 2")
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
        step4 = [arguments.guided_rtl, arguments.guided, arguments.guided_netlist]
        if not any(step4):
            print("compose: steps 1 to 3 agree")
            return 0
        if not all(step4):
            raise Refused("step 4 needs both reports and the guided netlist")

        # Pair the guided netlist's registers with the reference's by name
        guided = netlist_registers(arguments.guided_netlist)
        if set(guided.values()) != set(registers.values()):
            apart = sorted(set(guided.values()) ^ set(registers.values()))
            raise Refused(f"the guided and the reference netlist hold {len(apart)} register names that are not in "
                          f"both, such as {apart[0]}")
        print(f"names: the guided netlist holds the same {len(guided)} registers")

        # Step 4a must prove every point
        golden, candidate = read_proof(arguments.guided_rtl, "step 4a")
        print(f"step 4a: equivalent, {golden} of {golden} RTL compare points ({candidate} in the guided netlist)")

        # Step 4b must find no point that differs and leave no changed point open
        report, differ, undecided = read_points_report(arguments.guided)
        golden, candidate = compare_points(report)
        check_points(differ | undecided, known, "step 4b")
        if golden != candidate:
            raise Refused(f"step 4b: {golden} compare points in the guided netlist, {candidate} in the reference")
        if report.get("exit_code") == 0:
            print(f"step 4b: equivalent, {candidate} of {candidate} compare points, register by register")
        else:
            print(f"step 4b: {candidate} compare points, {len(differ)} differ, {len(undecided)} not decided, all named")
        if differ:
            raise Refused(f"step 4b: {len(differ)} points differ, such as {sorted(differ)[0]}")
        clash = sorted(undecided & changed_netlist)
        if clash:
            raise Refused(f"step 4b: {len(clash)} changed points are not decided, such as {clash[0]}")
        for point in sorted(undecided):
            print(f"  not decided and unchanged: {point}")
        print(f"step 4: all {len(changed_netlist)} changed or added points proved through the guided netlist, and "
              f"{len(undecided)} points not decided, each unchanged by steps 2 and 3 and proved by step 1")
    except (Refused, OSError, ValueError, KeyError) as error:
        print(f"compose: FAIL {error}")
        return 1
    print("compose: PASS, the reference netlist equals the patched RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
