#!/usr/bin/env python3
# Power breakdown of a signed-off layout

import argparse
import collections
import json
import re
import sys

FIXED_MACRO_MW = 2.0
FIXED_ROW = "SRAM macros, fixed 2 mW each"

# Output pins of the kit's cells and the macro, the only pins that drive a net
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK", "rdata_out"}
CLOCK_PORTS = ("core_clk", "ring_clk")

GATE_CELL = re.compile(r"^(.*)\.g_(?:weak|strong)\.u_cell(?:_part\d+)?$")
FLOP_NAME = re.compile(r"^(.*?)(\[\d+\])?\$_\w+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
BUFFER_NAME = re.compile(r"(rebuffer|load_slew|hold)\d+$")

JONES_STAGES = (
    ("table", "table registers", ("c1", "s1", "c2", "s2", "c3", "s3")),
    ("j21", "J2 J1 product registers", ("p", "q", "u", "v", "c3_carry", "s3_carry")),
    ("j3_product", "J3 product registers", ("c3p", "s3v", "c3q", "s3u", "c3u", "s3q", "c3v", "s3p")),
    ("j3_sum", "J3 sum registers", ("a_re", "a_im", "b_re", "b_im", "flush")),
    ("coef_sum", "coefficient sum registers", ("coef_sum",)),
)
CORRELATOR_PARTS = (
    ("u_monitor", "correlator, monitor lane"),
    ("u_converter", "correlator, group converter"),
    ("u_return_stokes", "correlator, return Stokes vector"),
    ("u_monitor_stokes", "correlator, monitor Stokes vector"),
)
UNIT_PREFIXES = (
    ("u_rotator.", "rotator lanes"), ("u_delay_line.", "delay line"), ("u_stokes_correlator.", "correlator"),
    ("u_kalman_tracker.", "tracker"), ("u_jones_convert.", "conversion"), ("u_ring_interface.", "ring interface"),
    ("u_core_reset.", "resets"), ("u_ring_reset.", "resets"),
)


def fail(message):
    print(f"breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"breakdown: {message}", file=sys.stderr)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError as error:
                fail(f"{path}:{number}: unparsed line ({error}): {line.strip()[:80]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-5 * abs(values[3]):
                fail(f"{path}:{number}: parts do not add up to the total of {fields[0]}")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} stands twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


# Flat netlist as {name: (cell, {pin: [nets]})}
def read_netlist(path):
    text = open(path).read()
    start = text.find(");")
    if not text.startswith("module") or start < 0:
        fail(f"{path}: not a flat netlist")
    instances = {}
    for statement in text[start + 2:].split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("wire", "input", "output", "inout", "assign", "endmodule"):
            continue
        found = INSTANCE.match(statement)
        if not found:
            fail(f"{path}: unparsed statement {statement[:80]}")
        cell, name, pins = found.groups()
        connections = {}
        for pin, nets in PIN.findall(pins):
            nets = nets[1:-1].split(",") if nets.startswith("{") else [nets]
            connections[pin] = [net.strip().lstrip("\\").strip() for net in nets]
        instances[name] = (cell, connections)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def is_gate(cell):
    return cell.startswith("ICG")


def is_register(cell):
    return cell.startswith(("SDF", "DFF", "DHL", "DLL", "ICG"))


def is_physical(cell):
    return cell.startswith(("FILLER", "TAPCELL", "DECAP"))


# RTL path of a clock gate cell
# The tree stage copies a gate once for each strip of its registers (_part1 and on), and the copies count
# as the one gate of the RTL.
def gate_path(name):
    found = GATE_CELL.match(name)
    return found.group(1) if found else name


def unit_name(name):
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return "ports and top level"


# Clock buffers and gates, each with the gate or port that feeds it
class ClockNetwork:

    def __init__(self, instances):
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = name
                    else:
                        self.loads[net].append((name, pin))
        self.source = {}
        self.buffers = set()
        self.gates = set()

        # Walk from each port through buffers and gates
        pending = [(port, port) for port in CLOCK_PORTS]
        while pending:
            net, source = pending.pop()
            for name, pin in self.loads[net]:
                cell, pins = instances[name]
                if is_gate(cell) and pin == "CLK":
                    self.gates.add(name)
                    self.source[name] = source
                    pending.append((pins["GCLK"][0], gate_path(name)))
                elif cell.startswith(("BUF", "INV")) and pin == "A" and name not in self.buffers:
                    self.buffers.add(name)
                    self.source[name] = source
                    pending.append((pins["Y"][0], source))

    # Gate or port above a register or macro
    def gate_of(self, name):
        cell, pins = self.instances[name]
        net = (pins.get("CLK") or pins.get("wclk") or [None])[0]
        upstream = self.driver.get(net)
        if upstream is None:
            return net if net in CLOCK_PORTS else None
        if upstream in self.gates:
            return gate_path(upstream)
        return self.source.get(upstream)

    # Gates with the enable tied high
    def tied(self):
        gates = set()
        for name in self.gates:
            tie = self.driver.get(self.instances[name][1]["ENA"][0])
            if tie is not None and self.instances[tie][0].startswith("TIEHI"):
                gates.add(gate_path(name))
        return gates

    # Load pins past a chain of repair and hold buffers
    def buffer_ends(self, name):
        ends = set()
        for pin, nets in self.instances[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                for load, load_pin in self.loads[net]:
                    if BUFFER_NAME.match(load):
                        ends |= self.buffer_ends(load)
                    else:
                        ends.add((load, load_pin))
        return ends

    # Driver of a chain of repair and hold buffers
    def buffer_origin(self, name):
        while BUFFER_NAME.match(name):
            upstream = self.driver.get(self.instances[name][1]["A"][0])
            if upstream is None:
                return "port"
            name = upstream
        return name


# Row of the unit table
def unit_of(name, cell, network):
    if name in network.buffers:
        source = network.source[name]
        if source in CLOCK_PORTS:
            return f"clock tree, {source} pin to the gates"
        return "clock tree below the gates of " + tree_owner(source)
    if is_physical(cell):
        return "taps and fillers"
    if "." not in name:
        if re.match(r"hold\d+$", name):
            return "hold buffers"
        if re.match(r"(rebuffer|load_slew)\d+$", name):
            return "repair buffers"
        if re.match(r"remap\d+$", name):
            return "repair remapped gates"
        if re.match(r"(input|output)\d+$", name):
            return "port buffers"
        return "top-level logic and scan outputs"
    lane = re.match(r"u_rotator\.lanes\[(\d+)\]\.", name)
    if lane:
        return f"rotator lane {lane.group(1)}"
    if name.startswith("u_delay_line."):
        return "SRAM macros, Liberty" if cell.startswith("fakeregfile") else "delay line logic"
    if name.startswith("u_stokes_correlator."):
        for part, row in CORRELATOR_PARTS:
            if name.startswith(f"u_stokes_correlator.{part}."):
                return row
        return "correlator, own logic"
    if name.startswith("u_kalman_tracker."):
        return "tracker, gain recursion (u_gains)" if name.startswith("u_kalman_tracker.u_gains.") else "tracker, own logic"
    if name.startswith("u_jones_convert."):
        copy = re.match(r"u_jones_convert\.broadcast\[(\d+)\]\.", name)
        if copy:
            return f"broadcast copy {copy.group(1)}"
        return jones_row(name, cell)
    if name.startswith("u_ring_interface."):
        return "ring interface"
    if name.startswith(("u_core_reset.", "u_ring_reset.")):
        return "resets"
    return None


def jones_row(name, cell):
    if is_gate(cell):
        return "conversion, clock gates"
    if not is_register(cell):
        return "conversion, logic"
    signal = FLOP_NAME.match(name).group(1).split(".", 1)[1]
    for stage, row, registers in JONES_STAGES:
        if signal in registers:
            return f"conversion, {row}"
    return None


# Unit or conversion stage of a gate
def tree_owner(path):
    lane = re.match(r"u_rotator\.lanes\[(\d+)\]\.", path)
    if lane:
        return f"rotator lane {lane.group(1)}"
    copy = re.match(r"u_jones_convert\.broadcast\[(\d+)\]\.", path)
    if copy:
        return f"broadcast copy {copy.group(1)}"
    if path.startswith("u_jones_convert."):
        return "conversion, " + path.rpartition(".")[2].removesuffix("_gate")
    return unit_name(path)


def group_of(name, cell, network):
    if cell.startswith("fakeregfile"):
        return "SRAM macros, Liberty"
    if name in network.buffers:
        return "clock buffers"
    if name in network.gates:
        return "clock gates"
    if is_register(cell):
        return "registers"
    return "combinational logic"


def add(table, key, values):
    row = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    row[0] += 1
    for index, value in enumerate(values):
        row[index + 1] += value


def read_holds(path):
    gates = {}
    blocks = []
    columns = ["gate", "block", "scope", "registers", "flops", "cycles", "held", "traffic_cycles", "traffic_held"]
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(columns):
                    raise ValueError(f"{len(fields)} fields")
                flops, cycles, held, traffic, traffic_held = (int(field) for field in fields[4:])
            except ValueError as error:
                fail(f"{path}:{number}: unparsed line ({error}): {line.strip()[:80]}")
            if cycles == 0 or traffic == 0 or not 0 <= held <= cycles or not 0 <= traffic_held <= traffic:
                fail(f"{path}:{number}: counts out of range")
            row = {"gate": fields[0], "block": fields[1], "scope": fields[2], "registers": fields[3].split(","),
                   "flops": flops, "share": held / cycles, "traffic_share": traffic_held / traffic}
            if fields[1]:
                blocks.append(row)
            else:
                gates[fields[0]] = row
    if not gates:
        fail(f"{path}: no groups")
    return gates, blocks


# Simple table, first column left aligned
def rst_table(headers, rows):
    cells = [list(headers)] + [list(row) for row in rows]
    widths = [max(len(str(line[column])) for line in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, line in enumerate(cells):
        text = [str(line[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(line[1:], widths[1:])]
        lines.append("  ".join(text).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def power_rows(table, order, total):
    rows = []
    for key in order:
        if key not in table:
            continue
        count, internal, switching, leakage, power = table[key]
        rows.append((key, f"{count:,}" if count else "", mw(internal), mw(switching), mw(leakage), mw(power),
                     f"{100 * power / total:.1f}"))
    return rows


def total_row(table):
    count = sum(row[0] for row in table.values())
    return ("total", f"{count:,}", *(mw(sum(row[index] for row in table.values())) for index in range(1, 5)), "100.0")


POWER_HEADERS = ("Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %")


def print_units(units, total):
    order = [f"rotator lane {lane}" for lane in range(4)]
    order += ["delay line logic", "SRAM macros, Liberty", FIXED_ROW]
    order += ["correlator, own logic"] + [row for _, row in CORRELATOR_PARTS]
    order += ["tracker, own logic", "tracker, gain recursion (u_gains)"]
    order += [f"conversion, {row}" for _, row, _ in JONES_STAGES] + ["conversion, clock gates", "conversion, logic"]
    order += [f"broadcast copy {lane}" for lane in range(4)]
    order += ["ring interface", "resets"]
    order += [f"clock tree, {port} pin to the gates" for port in CLOCK_PORTS]
    order += sorted((key for key in units if key.startswith("clock tree below")), key=owner_order)
    order += ["repair buffers", "repair remapped gates", "hold buffers", "port buffers",
              "top-level logic and scan outputs", "taps and fillers"]
    unplaced = set(units) - set(order)
    if unplaced:
        fail(f"rows without a place in the unit table: {sorted(unplaced)}")
    print(rst_table(("Unit",) + POWER_HEADERS, power_rows(units, order, total) + [total_row(units)]))


def owner_order(key):
    owner = key.removeprefix("clock tree below the gates of ")
    ranks = ["rotator lane", "delay line", "correlator", "tracker"] + \
        [f"conversion, {stage}" for stage, _, _ in JONES_STAGES] + ["broadcast copy", "ring interface", "resets"]
    for rank, prefix in enumerate(ranks):
        if owner.startswith(prefix):
            return (rank, owner)
    return (len(ranks), owner)


def print_groups(groups, total):
    order = ["clock buffers", "clock gates", "registers", "combinational logic", "SRAM macros, Liberty", FIXED_ROW]
    rows = power_rows(groups, order, total)
    clock = [groups["clock buffers"][index] + groups["clock gates"][index] for index in range(5)]
    rows.insert(2, ("clock network", f"{clock[0]:,}", *(mw(value) for value in clock[1:]), f"{100 * clock[4] / total:.1f}"))
    print(rst_table(("Group",) + POWER_HEADERS, rows + [total_row(groups)]))


# Sums behind the estimates
def print_figures(rows, instances, network, total):
    figures = {}
    for name, (cell, values) in rows.items():
        if name in network.buffers:
            place = "pin to the gates" if network.source[name] in CLOCK_PORTS else "below the gates"
            add(figures, f"clock buffers {place}, {cell.split('_')[0]}", values)
        elif cell.endswith("_SL") and name not in network.gates and not is_physical(cell):
            add(figures, f"SLVT cells outside the clock network, {'registers' if is_register(cell) else 'logic'}", values)
        if "." in name and not is_register(cell) and not cell.startswith("fakeregfile"):
            add(figures, "logic inside the units", values)
        if re.match(r"hold\d+$", name):
            pins = {pin if is_register(instances[load][0]) else "logic" for load, pin in network.buffer_ends(name)}
            kind = {frozenset({"SI"}): "scan inputs", frozenset({"D"}): "data inputs"}.get(frozenset(pins), "logic and mixed")
            add(figures, f"hold buffers to {kind}", values)
        elif re.match(r"(rebuffer|load_slew)\d+$", name):
            pins = {pin for load, pin in network.buffer_ends(name) if instances[load][0].startswith("fakeregfile")}
            if pins:
                add(figures, f"repair buffers to SRAM pins, {'write mask' if pins == {'wmask_in'} else 'others'}", values)
            else:
                add(figures, f"repair buffers on nets of the {unit_name(network.buffer_origin(name))}", values)
    order = []
    for prefix in ("clock buffers pin", "clock buffers below", "SLVT", "logic inside", "hold", "repair buffers to",
                   "repair buffers on"):
        order += sorted(key for key in figures if key.startswith(prefix))
    print(rst_table(("Cell kind",) + POWER_HEADERS, power_rows(figures, order, total)))


# Groups behind tied gates
def print_holding(rows, network, holds):
    gates, blocks = holds
    tied = network.tied()
    power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    block_power = collections.defaultdict(lambda: [0, 0.0])
    block_index = {(block["gate"], block["scope"], register): number
                   for number, block in enumerate(blocks) for register in block["registers"]}
    for name, (cell, values) in rows.items():
        if name in network.gates:
            power[gate_path(name)][2] += values[3]
        elif name in network.buffers:
            power[network.source[name]][3] += values[3]
        elif is_register(cell):
            gate = network.gate_of(name)
            power[gate][0] += 1
            power[gate][1] += values[3]
            scope, _, register = FLOP_NAME.match(name).group(1).rpartition(".")
            number = block_index.get((gate, scope, register.split("[")[0]))
            if number is not None:
                block_power[number][0] += 1
                block_power[number][1] += values[3]

    # List the tied gates of eight flops or more, the conversion first in pipeline order
    def order(gate):
        for rank, (stage, _, _) in enumerate(JONES_STAGES):
            if gate == f"u_jones_convert.{stage}_gate":
                return (rank, gate)
        return (len(JONES_STAGES) + (not gate.startswith("u_jones_convert.")), gate)

    table = []
    conversion = [0, 0.0, 0.0, 0.0, 0.0]
    for gate in sorted(tied, key=order):
        flops, registers, gate_mw, tree = power[gate]
        if flops < 8:
            continue
        if gate not in gates:
            fail(f"the hold table has no gate {gate}")
        if gates[gate]["flops"] != flops:
            fail(f"{gate}: {flops} flops behind it in the netlist, {gates[gate]['flops']} in the hold table")
        share = gates[gate]["share"]
        table.append((gate, flops, mw(registers), mw(gate_mw), mw(tree), f"{100 * share:.1f}",
                      f"{100 * gates[gate]['traffic_share']:.1f}", mw(share * (registers + tree))))
        if gate.startswith("u_jones_convert."):
            for index, value in enumerate((flops, registers, gate_mw, tree, share * (registers + tree))):
                conversion[index] += value
        for number, block in enumerate(blocks):
            if block["gate"] != gate or block["flops"] < 8:
                continue
            count, registers = block_power[number]
            if count != block["flops"]:
                fail(f"{gate} {block['block']}: {count} flops in the netlist, {block['flops']} in the hold table")
            table.append((f"{gate}: {block['block']}", count, mw(registers), "", "", f"{100 * block['share']:.1f}",
                          f"{100 * block['traffic_share']:.1f}", mw(block["share"] * registers)))
    table.append(("conversion and broadcast", conversion[0], mw(conversion[1]), mw(conversion[2]), mw(conversion[3]),
                  "", "", mw(conversion[4])))
    print(rst_table(("Gate with its enable tied high", "Flops", "Registers mW", "Gate mW", "Tree below mW",
                     "Held, run %", "Held, traffic %", "Held x (registers + tree) mW"), table))


def main():
    parser = argparse.ArgumentParser(description="Power by unit and by group from sign-off's per-instance power")
    parser.add_argument("instances", help="per-instance power table of sign-off's power check")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
    parser.add_argument("--holds", help="hold shares of the register groups (l4lp/hold_share.py)")
    parser.add_argument("--macros", type=int, default=4, help="SRAM macros that sign-off adds the fixed power for")
    parser.add_argument("--report", help="sign-off's report.json, whose power figures the sums must equal")
    parser.add_argument("--total-mw", type=float, help="sign-off's total in mW, to two decimals")
    args = parser.parse_args()
    if args.report is None and args.total_mw is None:
        fail("give --report or --total-mw, the sum has nothing to be checked against")

    # Read the power table and the netlist
    progress(f"reading {args.instances}")
    rows = read_instances(args.instances)
    progress(f"{len(rows):,} instances; reading {args.netlist}")
    instances = read_netlist(args.netlist)
    missing = sorted(set(rows) - set(instances))
    extra = sorted(set(instances) - set(rows))
    if missing or extra:
        fail(f"table and netlist differ: {len(missing)} only in the table (such as {missing[:3]}), "
             f"{len(extra)} only in the netlist (such as {extra[:3]})")
    network = ClockNetwork(instances)
    progress(f"clock network: {len(network.buffers)} buffers, {len(network.gates)} gates")
    untraced = [name for name, (cell, _) in instances.items() if is_gate(cell) and name not in network.gates]
    if untraced:
        fail(f"{len(untraced)} clock gates are not reached from a clock port, such as {untraced[0]}")

    # Sort every instance into a unit and a group
    units = {}
    groups = {}
    table_total = [0.0, 0.0, 0.0, 0.0]
    for name, (cell, values) in rows.items():
        unit = unit_of(name, cell, network)
        if unit is None:
            fail(f"no unit for {name} ({cell})")
        add(units, unit, values)
        add(groups, group_of(name, cell, network), values)
        for index, value in enumerate(values):
            table_total[index] += value
    if units.get("SRAM macros, Liberty", [0])[0] != args.macros:
        fail(f"expected {args.macros} SRAM macros in the table")
    fixed = FIXED_MACRO_MW * args.macros
    for table in (units, groups):
        table[FIXED_ROW] = [0, 0.0, 0.0, 0.0, fixed]
    total = table_total[3] + fixed

    # Check the sums against each other and against sign-off
    for label, table in (("unit", units), ("group", groups)):
        summed = sum(row[4] for row in table.values())
        if abs(summed - total) > 1e-6:
            fail(f"the {label} table adds up to {summed:.6f} mW, not {total:.6f}")
    if args.total_mw is not None and abs(total - args.total_mw) > 0.005:
        fail(f"total {total:.3f} mW is not sign-off's {args.total_mw:.2f} mW")
    if args.report:
        figures = json.load(open(args.report))["figures"]
        expected = {
            "power_mw": total,
            "clock_power_mw": groups["clock buffers"][4] + groups["clock gates"][4],
            "sequential_power_mw": groups["registers"][4],
            "combinational_power_mw": groups["combinational logic"][4],
            "macro_power_mw": groups["SRAM macros, Liberty"][4] + fixed,
            "leakage_power_mw": table_total[2],
        }
        for key, value in expected.items():
            if key not in figures:
                fail(f"{args.report} has no {key}")
            if abs(figures[key] - value) > 1e-3:
                fail(f"{key}: breakdown {value:.4f} mW against sign-off's {figures[key]:.4f} mW")
        progress("sums equal sign-off's power, clock, sequential, combinational, macro and leakage figures")
    progress(f"total {total:.3f} mW ({table_total[3]:.3f} from the table and {fixed:.1f} fixed)")

    # Print the tables
    print(".. Generated by l4lp/breakdown.py from sign-off's per-instance power and the layout's netlist.")
    print(".. Do not edit: run the script again.")
    print()
    print_units(units, total)
    print()
    print_groups(groups, total)
    print()
    print_figures(rows, instances, network, total)
    if args.holds:
        print()
        print_holding(rows, network, read_holds(args.holds))
    progress("PASS")


if __name__ == "__main__":
    main()
