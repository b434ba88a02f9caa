# Unloaded copies of new registers

import re
import sys

INSTANCE = re.compile(r"^ ((?:DFF|SDF|ICG)\S*) (\\\S+|\S+) +\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
DECLARED = re.compile(r"^ (?:wire|input|output) (?:\[\d+:\d+\] )?(\\\S+ |\S+);", re.M)


def registers(text):
    found = {}
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        found[name] = (cell, dict(PIN.findall(pins)))
    return found


def main(golden_path, candidate_path, out_path):
    golden = open(golden_path).read()
    candidate = open(candidate_path).read()
    golden_registers = registers(golden)
    candidate_registers = registers(candidate)
    print(f"registers: {len(golden_registers)} in {golden_path}, {len(candidate_registers)} in {candidate_path}")

    # Refuse registers that only the golden holds
    missing = sorted(set(golden_registers) - set(candidate_registers))
    if missing:
        print(f"pad: {len(missing)} registers of the golden are not in the candidate, such as {missing[0]}")
        return 1

    # Check that each new register's clock is a net of the golden
    declared = {name.strip() for name in DECLARED.findall(golden)}
    lines = []
    new = sorted(set(candidate_registers) - set(golden_registers))
    for name in new:
        cell, pins = candidate_registers[name]
        if set(pins) != {"CLK", "D", "QN"}:
            print(f"pad: {name} is a {cell} with pins {sorted(pins)}, not CLK, D and QN")
            return 1
        clock = pins["CLK"].strip()
        if clock not in declared:
            print(f"pad: the clock {clock} of {name} is not a net of the golden")
            return 1
        lines.append(f" {cell} {name}  (.CLK({pins['CLK']}),\n    .D(1'b0),\n    .QN());\n")
        print(f"pad: {name} ({cell}) on {clock}, data tied low, output open")

    # Add the copies before the end of the only module
    if golden.count("\nendmodule") != 1:
        print(f"pad: {golden_path} does not hold exactly one module")
        return 1
    padded = golden.replace("\nendmodule", "\n" + "".join(lines) + "endmodule", 1)
    with open(out_path, "w") as out:
        out.write(padded)
    with open(out_path + ".added", "w") as out:
        out.write("".join(name.lstrip("\\") + "\n" for name in new))
    print(f"pad: wrote {out_path} with {len(new)} registers added")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: pad_registers.py GOLDEN.v CANDIDATE.v OUT.v")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
