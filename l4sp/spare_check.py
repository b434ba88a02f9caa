#!/usr/bin/env python3
# Spare cell check

import argparse
import collections
import math
import os
import re
import sys

import numpy as np

LOGIC = {
    "nand2_a": "NAND2xp5", "nand2_b": "NAND2xp5", "nor2_a": "NOR2xp33", "nor2_b": "NOR2xp33",
    "inv_a": "INVx2", "inv_b": "INVx2", "and2": "AND2x2", "or2": "OR2x2", "aoi22": "AOI22xp5",
    "oai22": "OAI22xp5", "xor2": "XOR2xp5", "xnor2": "XNOR2xp5", "buf": "BUFx4", "hold": "HB1xp67",
    "flop_a": "SDFHx1", "flop_b": "SDFHx1",
}
TIES = {"tie_a": "TIELOx1", "tie_b": "TIELOx1", "tie_c": "TIELOx1", "tie_d": "TIELOx1"}
TABLE = {suffix: master + "_ASAP7_75t_L" for suffix, master in {**LOGIC, **TIES}.items()}
FLOPS = ("flop_a", "flop_b")
SPARE = re.compile(r"^(spare_g\d{3})_(\w+)$")
GROUP = re.compile(r"^spare_g\d{3}$")
HELD = ("FIRM", "LOCKED")
TIE_LOADS = 9
REACH_UM = 15.0
WINDOW_UM = 20.0
FAULTS_SHOWN = 12

# Dump records with their fields
RECORDS = {
    "block": (int, int, int, int, int),
    "row": (int, int, int, int),
    "macro": (str, int, int, int, int),
    "cell": (str, str, int, int, int, int, str, str),
    "pin": (str, str, str, str),
    "area": (int, int),
    "net": (str, int),
    "conn": (str, str, str, str, str),
    "end": (int,),
}


class Report:
    def __init__(self, listing):
        self.faults = 0
        self.listing = listing

    def step(self, name, faults, summary):
        if self.listing:
            self.listing.writelines(f"FAIL {name}: {text}\n" for text in faults)
        for text in faults[:FAULTS_SHOWN]:
            print(f"FAIL {name}: {text}")
        if len(faults) > FAULTS_SHOWN:
            print(f"FAIL {name}: {len(faults) - FAULTS_SHOWN} more")
        if not faults:
            print(f"pass {name}: {summary}")
        self.faults += len(faults)
        sys.stdout.flush()

    def finish(self):
        if self.listing:
            self.listing.close()
        if self.faults:
            print(f"Spare check: FAIL ({self.faults})")
            sys.exit(1)
        print("Spare check: PASS")
        sys.exit(0)

    def stop(self, name, faults):
        self.step(name, faults, "")
        self.finish()


def read_lines(path, problems):
    if not os.path.isfile(path):
        problems.append(f"missing {path}")
        return []
    with open(path) as file:
        lines = [(number, line.split()) for number, line in enumerate(file, 1)]
    return [(number, fields) for number, fields in lines if fields and not fields[0].startswith("#")]


def read_dump(path, problems):
    dump = collections.defaultdict(list)
    lines = read_lines(path, problems)
    if not lines and not problems:
        problems.append(f"{path} is empty")
    for position, (number, fields) in enumerate(lines):
        kinds = RECORDS.get(fields[0])
        try:
            if kinds is None or len(fields) != len(kinds) + 1:
                raise ValueError
            values = tuple(kind(value) for kind, value in zip(kinds, fields[1:]))
        except ValueError:
            problems.append(f"{path}:{number}: unparsed line: {' '.join(fields)[:120]}")
            continue
        if fields[0] == "end" and (position != len(lines) - 1 or values[0] != position):
            problems.append(f"{path}:{number}: end record does not close the dump")
        dump[fields[0]].append(values)
    if lines and "end" not in dump:
        problems.append(f"{path} has no end record, so it was cut short")
    for kind in ("block", "row", "area"):
        if lines and not dump[kind]:
            problems.append(f"{path} has no {kind} record")
    return dump


def read_spares(path, problems):
    spares = {}
    for number, fields in read_lines(path, problems):
        try:
            group, name, master, x, y, orient = fields
            if name in spares:
                raise ValueError
            spares[name] = (group, master, float(x), float(y), orient)
        except ValueError:
            problems.append(f"{path}:{number}: unparsed line: {' '.join(fields)[:120]}")
    if not spares and not problems:
        problems.append(f"{path} lists no spare")
    return spares


def read_groups(path, problems):
    groups = {}
    for number, fields in read_lines(path, problems):
        try:
            group, x, y, kind = fields
            if kind not in ("lattice", "extra") or group in groups:
                raise ValueError
            groups[group] = (float(x), float(y), kind)
        except ValueError:
            problems.append(f"{path}:{number}: unparsed line: {' '.join(fields)[:120]}")
    if not groups and not problems:
        problems.append(f"{path} lists no group")
    return groups


def count_kinds(cells):
    suffixes = [match.group(2) for match in map(SPARE.match, cells) if match]
    return sum(suffix in LOGIC for suffix in suffixes), sum(suffix in TIES for suffix in suffixes)


def check_counts(report, cells, spares, groups):
    faults = []
    found = collections.defaultdict(dict)
    for name, cell in cells.items():
        match = SPARE.match(name)
        if not match or match.group(2) not in TABLE:
            faults.append(f"{name} ({cell['master']}) is not a spare of the table")
            continue
        found[match.group(1)][match.group(2)] = cell["master"]
    listed = collections.defaultdict(dict)
    for name, (group, master, *_) in spares.items():
        match = SPARE.match(name)
        if not match or match.group(1) != group or match.group(2) not in TABLE:
            faults.append(f"spares.txt lists {name} in {group}, which the table does not name")
            continue
        listed[group][match.group(2)] = master

    # Compare the masters of each group with the table
    expected = collections.Counter(TABLE.values())
    complete = []
    for group in sorted(set(found) | set(listed) | set(groups)):
        if group not in found:
            faults.append(f"{group} is listed but has no cell in the layout")
            continue
        if group not in listed:
            faults.append(f"{group} is in the layout but not in spares.txt")
        if group not in groups:
            faults.append(f"{group} is in the layout but not in spares_groups.txt")
        have = collections.Counter(found[group].values())
        if have != expected:
            short = sorted((expected - have).elements())
            extra = sorted((have - expected).elements())
            logic = sum(1 for suffix in found[group] if suffix in LOGIC)
            ties = sum(1 for suffix in found[group] if suffix in TIES)
            faults.append(f"{group} has {logic} of 16 logic cells and {ties} of 4 ties, lacking "
                          f"{' '.join(short) or 'none'}, beyond the table {' '.join(extra) or 'none'}")
        if all(found[group].get(suffix) == master for suffix, master in TABLE.items()):
            complete.append(group)
        if set(listed[group].items()) != set(TABLE.items()) and group in listed:
            faults.append(f"spares.txt lists {group} otherwise than the table")
    logic, ties = count_kinds(cells)
    report.step("counts", faults, f"{len(found)} groups, {len(complete)} complete, {logic} logic cells, {ties} ties")
    return complete


def check_listed(report, cells, spares, dbu):
    missing, resized, moved = [], [], []
    for name, (group, master, x, y, orient) in sorted(spares.items()):
        cell = cells.get(name)
        if cell is None:
            missing.append(f"{name} ({master}) is listed but not in the layout")
            continue
        if cell["master"] != master:
            resized.append(f"{name} is {cell['master']}, listed as {master}")
        placed_x, placed_y = cell["box"][0] / dbu, cell["box"][1] / dbu
        if abs(placed_x - x) > 0.5 / dbu or abs(placed_y - y) > 0.5 / dbu or cell["orient"] != orient:
            moved.append(f"{name} is at ({placed_x:.3f}, {placed_y:.3f}) {cell['orient']}, "
                         f"listed at ({x:.3f}, {y:.3f}) {orient}")
        if cell["status"] not in HELD:
            moved.append(f"{name} is {cell['status']}, not FIRM or LOCKED")
    unlisted = sorted(set(cells) - set(spares))
    missing += [f"{name} is in the layout but not in spares.txt" for name in unlisted]
    present = len(spares) - sum(1 for name in spares if name not in cells)
    report.step("missing", missing, f"{present} of {len(spares)} listed spares in the layout")
    report.step("resized", resized, "every spare has its listed master")
    report.step("moved", moved, "every spare at its listed place and orientation, FIRM or LOCKED")


def group_tie(nets, net, group):
    """Return the tie of the group that alone drives the net and the net's other pins, or None."""
    if net == "-" or net not in nets:
        return None, []
    drivers = [pin for pin in nets[net]["pins"] if pin[3] == "OUTPUT"]
    others = [pin for pin in nets[net]["pins"] if pin[3] != "OUTPUT"]
    if len(drivers) != 1:
        return None, others
    inst, pin, master, _ = drivers[0]
    match = SPARE.match(inst)
    if not match or match.group(1) != group or match.group(2) not in TIES or master != TABLE[match.group(2)]:
        return None, others
    return inst, others


def describe(nets, net):
    if net == "-":
        return "no net"
    drivers = [f"{inst}/{pin}" for inst, pin, _, io in nets[net]["pins"] if io == "OUTPUT"]
    ports = nets[net]["ports"]
    return f"net {net} driven by {' '.join(drivers) or 'nothing'}" + (f" with {ports} ports" if ports else "")


def check_ties(report, cells, nets):
    faults = []
    tie_nets = {}
    inputs = 0
    for name, cell in sorted(cells.items()):
        match = SPARE.match(name)
        if not match:
            continue
        for pin, io, net in cell["pins"]:
            if io == "OUTPUT" and match.group(2) in TIES and net != "-":
                tie_nets[net] = match.group(1)
            if io == "OUTPUT":
                continue
            inputs += 1
            tie, _ = group_tie(nets, net, match.group(1))
            if tie is None:
                faults.append(f"{name}/{pin} is on {describe(nets, net)}, not on a tie of {match.group(1)}")

    # Count the loads of each tie net
    loads = []
    for net, group in sorted(tie_nets.items()):
        pins = [pin for pin in nets[net]["pins"] if pin[3] != "OUTPUT"]
        loads.append(len(pins))
        if len(pins) > TIE_LOADS:
            faults.append(f"tie net {net} has {len(pins)} loads, more than {TIE_LOADS}")
        for inst, pin, _, _ in pins:
            match = SPARE.match(inst)
            if not match or match.group(1) != group:
                faults.append(f"tie net {net} of {group} reaches {inst}/{pin}, outside its group")
        if nets[net]["ports"]:
            faults.append(f"tie net {net} of {group} reaches {nets[net]['ports']} ports")
    most = max(loads) if loads else 0
    report.step("ties", faults, f"{inputs} spare inputs on {len(tie_nets)} tie nets of their own group, "
                f"at most {most} loads a net")


def check_outputs(report, cells, nets):
    faults = []
    outputs = 0
    for name, cell in sorted(cells.items()):
        match = SPARE.match(name)
        if not match or match.group(2) not in LOGIC:
            continue
        for pin, io, net in cell["pins"]:
            if io == "INPUT":
                continue
            outputs += 1
            if net == "-":
                continue
            others = [f"{inst}/{other}" for inst, other, _, _ in nets[net]["pins"] if (inst, other) != (name, pin)]
            ports = nets[net]["ports"]
            if others or ports:
                faults.append(f"{name}/{pin} is on net {net} with {' '.join(others[:4])}"
                              + (f" and {ports} ports" if ports else ""))
    report.step("outputs", faults, f"{outputs} logic spare outputs unconnected")


def check_scan(report, cells, nets):
    faults = []
    flops = 0
    for name, cell in sorted(cells.items()):
        match = SPARE.match(name)
        if not match or match.group(2) not in FLOPS:
            continue
        flops += 1
        pins = {pin: net for pin, _, net in cell["pins"]}
        tie, others = group_tie(nets, pins.get("SI", "-"), match.group(1))
        strangers = [f"{inst}/{pin}" for inst, pin, _, _ in others
                     if not SPARE.match(inst) or SPARE.match(inst).group(1) != match.group(1)]
        if nets.get(pins.get("SI", "-"), {}).get("ports"):
            strangers.append(f"{nets[pins['SI']]['ports']} ports")
        if tie is None or strangers:
            faults.append(f"{name}/SI is on {describe(nets, pins.get('SI', '-'))}"
                          + (f" shared with {' '.join(strangers[:4])}" if strangers else ""))
        chain = pins.get("QN", "-")
        if chain != "-":
            loads = [f"{inst}/{pin}" for inst, pin, _, _ in nets[chain]["pins"] if (inst, pin) != (name, "QN")]
            if loads or nets[chain]["ports"]:
                faults.append(f"{name}/QN drives {' '.join(loads[:4]) or 'ports'} on net {chain}")
    report.step("scan", faults, f"{flops} spare flops off the scan chains")


def check_reach(report, dump, cells, complete, groups):
    dbu, *core = dump["block"][0]
    pitch = min(top - bottom for _, bottom, _, top in dump["row"])
    columns = math.ceil((core[2] - core[0]) / pitch)
    lines = math.ceil((core[3] - core[1]) / pitch)
    centre_x = core[0] + (np.arange(columns) + 0.5) * pitch
    centre_y = core[1] + (np.arange(lines) + 0.5) * pitch

    # Mark the macros as walls and the rows as the area to cover
    free = np.ones((columns, lines), bool)
    for _, left, bottom, right, top in dump["macro"]:
        free[np.ix_((centre_x > left) & (centre_x < right), (centre_y > bottom) & (centre_y < top))] = False
    rows = np.zeros((columns, lines), bool)
    for left, bottom, right, top in dump["row"]:
        rows[np.ix_((centre_x > left) & (centre_x < right), (centre_y > bottom) & (centre_y < top))] = True

    # Walk out from each logic cell of every complete group and keep the best group of each point
    # Walks start at the cell's centre and leave the ties out, because a change takes only logic cells. Each
    # walk is cut at a window around its group, so a distance beyond the window reads as out of reach.
    steps = math.ceil(WINDOW_UM * dbu / pitch)
    far = np.iinfo(np.int32).max
    best = np.full((columns, lines), far, np.int32)
    owner = np.full((columns, lines), -1, np.int32)
    for index, group in enumerate(complete):
        spots = []
        for suffix in LOGIC:
            left, bottom, right, top = cells[f"{group}_{suffix}"]["box"]
            x = int(((left + right) / 2 - core[0]) // pitch)
            y = int(((bottom + top) / 2 - core[1]) // pitch)
            spots.append((min(max(x, 0), columns - 1), min(max(y, 0), lines - 1)))
        low_x = max(0, min(x for x, _ in spots) - steps)
        high_x = min(columns, max(x for x, _ in spots) + steps + 1)
        low_y = max(0, min(y for _, y in spots) - steps)
        high_y = min(lines, max(y for _, y in spots) + steps + 1)
        window = free[low_x:high_x, low_y:high_y]
        farthest = np.zeros(window.shape, np.int32)
        for x, y in spots:
            farthest = np.maximum(farthest, walk(window, (x - low_x, y - low_y), steps, far))
        region = best[low_x:high_x, low_y:high_y]
        better = farthest < region
        region[better] = farthest[better]
        owner[low_x:high_x, low_y:high_y][better] = index

    # Judge every point of the rows
    faults = []
    reach = np.where(best == far, np.inf, best.astype(float) * pitch / dbu)
    covered = reach[rows]
    if not covered.size:
        report.step("reach", [f"the rows hold no point of the {pitch / dbu:.2f} um grid"], "")
        return
    worst = np.unravel_index(np.argmax(np.where(rows, reach, -1.0)), reach.shape)
    where = f"({centre_x[worst[0]] / dbu:.2f}, {centre_y[worst[1]] / dbu:.2f}) um"
    nearest = complete[owner[worst]] if owner[worst] >= 0 else "no group"
    distance = f"more than {WINDOW_UM:.0f} um" if math.isinf(reach[worst]) else f"{reach[worst]:.2f} um"
    short = int(np.count_nonzero(covered > REACH_UM + 1e-9))
    if short:
        faults.append(f"{short} of {covered.size} row points ({100.0 * short / covered.size:.2f}%) are farther "
                      f"than {REACH_UM:.0f} um of wire from every complete group, worst {where} at {distance}")
    print(f"reach: worst point {where}, {distance} from the farthest logic cell of {nearest}")

    # Sum up the groups and their area
    kinds = collections.Counter(kind for group, (_, _, kind) in groups.items())
    logic, ties = count_kinds(cells)
    spare_area = sum((cell["box"][2] - cell["box"][0]) * (cell["box"][3] - cell["box"][1]) for cell in cells.values())
    cell_area = dump["area"][0][0]
    print(f"reach: {len(groups)} groups ({kinds['lattice']} lattice, {kinds['extra']} extra), "
          f"{len(complete)} complete, {logic} logic cells, {ties} ties")
    print(f"reach: spare area {spare_area / dbu ** 2:.1f} um2, {100.0 * spare_area / max(cell_area, 1):.2f}% "
          f"of the cell area {cell_area / dbu ** 2:.1f} um2")
    report.step("reach", faults, f"every one of {covered.size} row points within {REACH_UM:.0f} um of wire "
                f"from the farthest logic cell of a complete group, grid {pitch / dbu:.2f} um")


def walk(free, start, steps, far):
    """Return the 4-connected step count from start over free nodes, far where not reached within steps."""
    distance = np.full(free.shape, far, np.int32)
    if not free[start]:
        return distance
    front = np.zeros(free.shape, bool)
    front[start] = True
    seen = front.copy()
    distance[start] = 0
    for step in range(1, steps + 1):
        grown = np.zeros(free.shape, bool)
        grown[1:, :] |= front[:-1, :]
        grown[:-1, :] |= front[1:, :]
        grown[:, 1:] |= front[:, :-1]
        grown[:, :-1] |= front[:, 1:]
        grown &= free & ~seen
        if not grown.any():
            break
        distance[grown] = step
        seen |= grown
        front = grown
    return distance


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a final layout against the spare stage's lists.")
    parser.add_argument("--dump", required=True, help="text dump of the layout's spares")
    parser.add_argument("--spares", required=True, help="spares.txt of the spare stage")
    parser.add_argument("--groups", required=True, help="spares_groups.txt of the spare stage")
    parser.add_argument("--faults", type=argparse.FileType("w"), help="file to list every fault in, not only the first")
    arguments = parser.parse_args()
    report = Report(arguments.faults)

    # Read the dump and the lists
    problems = []
    dump = read_dump(arguments.dump, problems)
    spares = read_spares(arguments.spares, problems)
    groups = read_groups(arguments.groups, problems)
    if problems:
        report.stop("inputs", problems)
    dbu = dump["block"][0][0]
    cells = {}
    for name, master, left, bottom, right, top, orient, status in dump["cell"]:
        cells[name] = {"master": master, "box": (left, bottom, right, top), "orient": orient, "status": status,
                       "pins": []}
    for inst, pin, io, net in dump["pin"]:
        if inst not in cells:
            problems.append(f"pin {inst}/{pin} of no dumped cell")
            continue
        cells[inst]["pins"].append((pin, io, net))
    nets = {name: {"ports": ports, "pins": []} for name, ports in dump["net"]}
    for net, inst, pin, master, io in dump["conn"]:
        if net not in nets:
            problems.append(f"pin {inst}/{pin} on undumped net {net}")
            continue
        nets[net]["pins"].append((inst, pin, master, io))
    problems += [f"net {net} of {inst}/{pin} is not dumped" for inst, pin, _, net in dump["pin"]
                 if net != "-" and net not in nets]
    report.step("inputs", problems, f"{len(cells)} spare cells and {len(nets)} nets in the dump, "
                f"{len(spares)} spares and {len(groups)} groups listed")
    if problems:
        report.finish()

    # Run the checks
    complete = check_counts(report, cells, spares, groups)
    check_listed(report, cells, spares, dbu)
    check_ties(report, cells, nets)
    check_outputs(report, cells, nets)
    check_scan(report, cells, nets)
    check_reach(report, dump, cells, complete, groups)
    report.finish()


if __name__ == "__main__":
    main()
