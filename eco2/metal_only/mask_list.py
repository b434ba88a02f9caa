# Changed masks between two GDS files
#
# Run as: klayout -zz -r eco2/mask_list.py -rd before=A.gds -rd after=B.gds

import os
import re
import sys
import time

import pya

# Layers that a metal-only change may alter (drawing purpose only)
METAL_ONLY = {f"M{index} drawing" for index in range(1, 8)} | {f"V{index} drawing" for index in range(1, 7)}


# Read the kit's layer names
# The Virtuoso layer map names most layers, and the LEF/DEF map of the flow's .lyt names the rest.
def layer_names():
    names = {}
    layer_map = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7", "cdslib", "asap7_TechLib_10",
                             "asap7_TechLib.layermap")
    for line in open(layer_map):
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and words[2].isdigit() and words[3].isdigit():
            names.setdefault((int(words[2]), int(words[3])), f"{words[0]} {words[1]}")
    technology = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", open(technology).read()):
        names.setdefault((int(layer), int(datatype)), name)
    return names


# Read one GDS and find its single top cell
def read_gds(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# Collect the flattened texts of a layer
def texts(layout, cell, index):
    found = set()
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = pya.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


# Describe each cell's instances, to find layouts of the same hierarchy
def instance_lists(layout):
    return {cell.name: sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.na} "
                              f"{instance.nb} {instance.a} {instance.b}" for instance in cell.each_inst())
            for cell in layout.each_cell()}


# Describe each cell's shapes on one layer
def shape_lists(layout, index):
    found = {}
    if index is None:
        return found
    for cell in layout.each_cell():
        shapes = []
        for shape in cell.shapes(index).each():
            shapes.append(f"text {shape.text}" if shape.is_text() else str(shape.polygon))
        if shapes:
            found[cell.name] = sorted(shapes)
    return found


def main():
    start = time.time()
    for name in ("before", "after"):
        if name not in globals():
            raise RuntimeError(f"give -rd {name}=FILE.gds")
    names = layer_names()
    layouts = [read_gds(before), read_gds(after)]
    print(f"read {before} and {after} after {time.time() - start:.1f} s")
    faults = []
    if layouts[0][1].name != layouts[1][1].name:
        faults.append(f"top cells differ: {layouts[0][1].name} and {layouts[1][1].name}")
    if layouts[0][0].dbu != layouts[1][0].dbu:
        raise RuntimeError(f"database units differ: {layouts[0][0].dbu} and {layouts[1][0].dbu}")
    dbu = layouts[0][0].dbu

    # Compare each layer over the flattened top cells
    # Where both files hold the same cells, instances and shapes of a layer, the flattened layer is the
    # same, so only the other layers are flattened.
    same_hierarchy = instance_lists(layouts[0][0]) == instance_lists(layouts[1][0])
    print(f"cells and instances {'alike' if same_hierarchy else 'differ'} after {time.time() - start:.1f} s")
    keys = set()
    for layout, _ in layouts:
        keys.update((info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes()))
    print(f"{'layer':>8}  {'name':20} {'changed':8} {'xor um2':>12} {'texts':>6}  allowed")
    changed_count = 0
    for layer, datatype in sorted(keys):
        regions = []
        text_sets = []
        indexes = [layout.find_layer(layer, datatype) for layout, _ in layouts]
        if same_hierarchy and shape_lists(layouts[0][0], indexes[0]) == shape_lists(layouts[1][0], indexes[1]):
            regions = [pya.Region(), pya.Region()]
            text_sets = [set(), set()]
        for layout, top in ([] if regions else layouts):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(pya.Region())
                text_sets.append(set())
            else:
                regions.append(pya.Region(top.begin_shapes_rec(index)))
                text_sets.append(texts(layout, top, index))
        area = (regions[0] ^ regions[1]).area() * dbu * dbu
        text_changes = len(text_sets[0] ^ text_sets[1])
        name = names.get((layer, datatype), "unnamed")
        allowed = name in METAL_ONLY
        changed = area > 0 or text_changes > 0
        changed_count += changed
        print(f"{layer:>5}/{datatype:<3} {name:20} {'yes' if changed else 'no':8} {area:12.6f} {text_changes:6}  "
              f"{'yes' if allowed else 'no'}")
        if changed and not allowed:
            faults.append(f"{layer}/{datatype} ({name}) changed outside M1 to M7 and V1 to V6")
    print(f"{changed_count} of {len(keys)} layers changed, after {time.time() - start:.1f} s")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("pass: only M1 to M7 and V1 to V6 changed")


try:
    main()
except Exception as error:
    print(f"FAIL: {error}")
    sys.exit(2)
