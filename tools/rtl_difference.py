# Word-level difference of two RTL references

import re
import subprocess
import sys
from pathlib import Path

CELL = re.compile(r"^  \\\$dff\s+#\((?P<parameters>.*?)\)\s+(?P<name>\S+)\s+\((?P<pins>.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(CLK|D|Q)\((.*?)\)(?=,\s*\.|\s*$)", re.S)
DECLARATION = re.compile(r"^  (?:wire|input|output)(?: signed)? (?:\[(\d+):(\d+)\] )?(\\\S+ |[A-Za-z_][\w$]*);", re.M)
Q_BIT = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)\])?$")
BOX_CELLS = ["ICG*", "fakeregfile*", "AO22*", "INVx*"]


def widths(text):
    found = {}
    for msb, lsb, name in DECLARATION.findall(text):
        found[name.strip()] = (int(msb), int(lsb)) if msb else None
    return found


def escaped(name):
    return "\\" + name + " "


def cut(text):
    """Replace each flip-flop by an input for its output and outputs for its data and clock, one of each a bit."""
    declared = widths(text)
    ports = {}
    lines = []
    count = 0
    for match in CELL.finditer(text):
        pins = dict((pin, value.strip()) for pin, value in PIN.findall(match.group("pins")))
        if set(pins) != {"CLK", "D", "Q"}:
            raise SystemExit(f"cut: flip-flop {match.group('name')} has pins {sorted(pins)}")
        width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", match.group("parameters")).group(1))
        polarity = re.search(r"\.CLK_POLARITY\(1'h([01])\)", match.group("parameters")).group(1)
        output = Q_BIT.match(pins["Q"])
        if not output:
            raise SystemExit(f"cut: the output of {match.group('name')} is not one named wire: {pins['Q']}")
        wire, index = output.group(1).strip(), output.group(2)
        wire_name = wire[1:] if wire.startswith("\\") else wire

        # List the bits that this flip-flop drives
        if index is not None:
            bits = [(f"{wire_name}[{index}]", f"{wire} [{index}]")]
        elif declared.get(wire) is None:
            bits = [(wire_name, wire)]
        else:
            msb, lsb = declared[wire]
            if msb < lsb or msb - lsb + 1 != width:
                raise SystemExit(f"cut: {wire_name} is declared [{msb}:{lsb}] for a flip-flop of {width} bits")
            bits = [(f"{wire_name}[{lsb + k}]", f"{wire} [{lsb + k}]") for k in range(width)]
        if len(bits) != width:
            raise SystemExit(f"cut: {wire_name} has {len(bits)} bits for a flip-flop of {width} bits")

        # Drive the bits from inputs and send data and clock to outputs
        count += 1
        data = f"\\cut_data_{count} "
        lines.append(f"  wire [{width - 1}:0] {data};\n  assign {data} = {pins['D']} ;\n")
        clock = pins["CLK"] if polarity == "1" else f"~{pins['CLK']}"
        for k, (bit, reference) in enumerate(bits):
            if bit in ports:
                raise SystemExit(f"cut: {bit} is driven by two flip-flops")
            ports[bit] = True
            lines.append(
                f"  assign {reference} = {escaped(bit + '.q')};\n"
                f"  assign {escaped(bit + '.d')} = {data}[{k}];\n"
                f"  assign {escaped(bit + '.clock')} = {clock} ;\n")
    remaining = CELL.sub("", text)
    if "\\$dff" in remaining or re.search(r"\\\$(a|s|)dff|\\\$dlatch|\\\$aldff", remaining):
        raise SystemExit("cut: a register of a kind other than $dff is left")
    return remaining, list(ports), "".join(lines), count


def add_ports(text, bits, body, tied):
    declarations = []
    for bit in bits:
        declarations.append(f"  input {escaped(bit + '.q')};\n  output {escaped(bit + '.d')};\n  output {escaped(bit + '.clock')};\n")
    for bit in tied:
        declarations.append(
            f"  input {escaped(bit + '.q')};\n  output {escaped(bit + '.d')};\n  output {escaped(bit + '.clock')};\n"
            f"  assign {escaped(bit + '.d')} = 1'b0;\n  assign {escaped(bit + '.clock')} = 1'b0;\n")
    names = [escaped(bit + suffix) for bit in list(bits) + list(tied) for suffix in (".q", ".d", ".clock")]
    header = re.compile(r"^(module \S+\s*\()(.*?)(\);)", re.S | re.M)
    if len(header.findall(text)) != 1:
        raise SystemExit("cut: the reference does not hold exactly one module")
    text = header.sub(lambda m: m.group(1) + m.group(2) + ", " + ", ".join(names) + m.group(3), text, count=1)
    return text.replace("\nendmodule", "\n" + "".join(declarations) + body + "endmodule", 1)


def main(golden_path, candidate_path, libraries, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    golden, golden_bits, golden_body, golden_cells = cut(Path(golden_path).read_text())
    candidate, candidate_bits, candidate_body, candidate_cells = cut(Path(candidate_path).read_text())
    print(f"cut: {golden_cells} flip-flops, {len(golden_bits)} bits in {golden_path}")
    print(f"cut: {candidate_cells} flip-flops, {len(candidate_bits)} bits in {candidate_path}")

    # Give each side the register bits that only the other holds, data and clock tied low
    golden_only = [bit for bit in golden_bits if bit not in set(candidate_bits)]
    candidate_only = [bit for bit in candidate_bits if bit not in set(golden_bits)]
    for bit in candidate_only:
        print(f"cut: {bit} is only in the candidate, tied low in the golden")
    for bit in golden_only:
        print(f"cut: {bit} is only in the golden, tied low in the candidate")
    (folder / "golden.v").write_text(add_ports(golden, golden_bits, golden_body, candidate_only))
    (folder / "candidate.v").write_text(add_ports(candidate, candidate_bits, candidate_body, golden_only))

    # Compare every output bit with the boxes opened into ports
    boxes = " ".join(f"{side}/t:{cell}" for side in ("gold", "gate") for cell in BOX_CELLS)
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [
        "read_verilog -icells golden.v", "rename whinchat_sopt gold",
        "read_verilog -icells candidate.v", "rename whinchat_sopt gate",
        f"expose -evert {boxes}",
        "rename -hide gold/w:* gold/x:* %d", "rename -hide gate/w:* gate/x:* %d",
        "rename -hide gold/c:* gate/c:*",
        "equiv_make gold gate equiv", "hierarchy -top equiv",
        "setattr -set keep 1 t:$equiv", "opt_clean", "opt_merge", "opt_clean",
        "equiv_simple -short -nogroup -seq 0",
        "tee -q -o equiv_status.txt equiv_status", "tee -q -o equiv_cells.txt dump t:$equiv",
    ]
    (folder / "difference.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "yosys.log", "difference.ys"], cwd=folder)
    print(f"cut: yosys exit {result.returncode}")
    return result.returncode


if __name__ == "__main__":
    if len(sys.argv) < 5:
        print("usage: rtl_difference.py GOLDEN_REF.v CANDIDATE_REF.v FOLDER LIBERTY..")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[4:], sys.argv[3]))
