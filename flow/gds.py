# GDS merge of the routed layout
#
# Run as: klayout -zz -r flow/gds.py -rd design=FINAL.def -rd out=FINAL.gds -rd platform=ASAP7_PLATFORM
# The routed DEF is read with the kit's LEF, every cell is then filled with its drawn layout from the kit's
# GDS, and cells that have no layout keep their LEF pins, on the pin datatype, as black boxes.

import fnmatch
import glob
import os
import sys

import pya

platform = os.path.abspath(platform)
lef_folder = os.path.join(platform, "lef")
empty_allowed = ["fakeregfile_*"]

# Read the technology's layer map for LEF and DEF
technology = pya.Technology.create_technology("whinchat_asap7")
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
lef_files = [os.path.join(lef_folder, name) for name in [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeregfile_128x64.lef",
]]
config.lef_files = lef_files
options.lefdef_config = config

# Read the routed design
print(f"reading {design}")
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"top cell {top.name}, {layout.cells()} cells")

# Replace each cell's LEF view by its drawn layout
filled = set()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or source.name in filled:
            continue
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)
    print(f"read {os.path.basename(path)}")

# Fail on any placed cell without a layout, unless it is a black box
# The DEF reader makes cells of its own for the vias, which need no layout from the kit.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
missing = []
for cell in top.each_child_cell():
    name = layout.cell(cell).name
    if name in filled or name not in macros:
        continue
    if any(fnmatch.fnmatch(name, pattern) for pattern in empty_allowed):
        print(f"black box {name}, pins from its LEF")
        continue
    missing.append(name)
if missing:
    print(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

layout.write(out)
print(f"wrote {out} with {len(filled)} drawn cells")
