# DEF and LEF reading for the changed-net routing of ECO 2

import os
import re

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


# Split a DEF into its lines and find the sections
class DefFile:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.units = 1000
        self.sections = {}
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                self.units = int(words[3])
            if words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") \
                    and len(words) == 3 and words[2] == ";":
                self.sections.setdefault(words[0], [index, None])
            if words[0] == "END" and len(words) == 2 and words[1] in self.sections:
                self.sections[words[1]][1] = index
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections or self.sections[name][1] is None:
                raise DefError(f"{path}: no complete {name} section")

    def section_lines(self, name):
        if name not in self.sections:
            return []
        start, end = self.sections[name]
        return self.lines[start + 1:end]

    def entries(self, name):
        return split_entries(self.section_lines(name))

    def vias(self):
        return parse_def_vias(self.section_lines("VIAS"))

    def ndr_widths(self):
        rules = {}
        rule = None
        for line in self.section_lines("NONDEFAULTRULES"):
            words = line.split()
            if len(words) >= 2 and words[0] == "-":
                rule = words[1]
                rules[rule] = {}
            elif rule and "LAYER" in words and "WIDTH" in words:
                layer = words[words.index("LAYER") + 1]
                rules[rule][layer] = int(words[words.index("WIDTH") + 1])
        return rules


# Group section lines into entries that begin with "- name"
def split_entries(lines):
    entries = []
    current = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            if current is not None:
                raise DefError(f"entry {current[0]} does not end before {stripped[:60]}")
            current = [stripped.split()[1], [line]]
        elif current is not None:
            current[1].append(line)
        elif stripped:
            raise DefError(f"text outside an entry: {stripped[:60]}")
        if current is not None and stripped.endswith(";"):
            entries.append((current[0], "\n".join(current[1])))
            current = None
    if current is not None:
        raise DefError(f"entry {current[0]} has no end")
    return entries


# Read a net entry into connections, options and wiring statements
class Net:
    def __init__(self, text):
        tokens = text.replace(";", " ; ").split()
        if tokens[0] != "-" or tokens[-1] != ";":
            raise DefError(f"not a net entry: {text[:60]}")
        self.name = tokens[1]
        self.connections = []
        self.options = []
        self.status = None
        self.statements = []
        position = 2
        while tokens[position] == "(":
            end = tokens.index(")", position)
            self.connections.append(tuple(tokens[position + 1:end]))
            position = end + 1
        while tokens[position] != ";":
            if tokens[position] != "+":
                raise DefError(f"net {self.name}: unexpected {tokens[position]}")
            end = position + 1
            while tokens[end] not in ("+", ";"):
                end += 1
            words = tokens[position + 1:end]
            if words[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if self.statements:
                    raise DefError(f"net {self.name}: two wiring sections")
                self.status = words[0]
                statement = []
                for word in words[1:]:
                    if word == "NEW":
                        self.statements.append(statement)
                        statement = []
                    else:
                        statement.append(word)
                self.statements.append(statement)
            else:
                self.options.append(words)
            position = end
        self.rule = None
        for words in self.options:
            if words[0] == "NONDEFAULTRULE":
                self.rule = words[1]
            if words[0] in ("SHIELDNET", "VPIN", "SUBNET"):
                raise DefError(f"net {self.name}: {words[0]} is not handled")

    def header(self, leave_out=()):
        parts = [f"    - {self.name}"]
        parts += [f"( {' '.join(connection)} )" for connection in self.connections]
        parts += [f"+ {' '.join(words)}" for words in self.options if words[0] not in leave_out]
        return " ".join(parts)


# Read the routing layers, their widths and the vias of a LEF
class Technology:
    def __init__(self, tech_lef, cell_lefs=(), def_vias=None):
        self.widths = {}
        self.order = []
        self.via_layers = {}
        self.via_shapes = {}
        self.macros = {}
        self.read_tech(tech_lef)
        for path in cell_lefs:
            self.read_cells(path)
        for name, (layers, shapes) in (def_vias or {}).items():
            self.via_layers[name] = layers
            self.via_shapes[name] = shapes

    def read_tech(self, path):
        layer = None
        layer_type = None
        via = None
        via_layer = None
        for line in open(path):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
                layer_type = None
                continue
            if layer and words[0] == "TYPE":
                layer_type = words[1]
                if layer_type == "ROUTING" and layer not in self.order:
                    self.order.append(layer)
                continue
            if layer and layer_type == "ROUTING" and words[0] == "WIDTH" and len(words) == 3 \
                    and words[2] == ";" and layer not in self.widths:
                self.widths[layer] = round(float(words[1]) * 1000)
                continue
            if layer and words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
                continue
            if words[0] == "VIA" and len(words) >= 2 and layer is None:
                via = words[1]
                self.via_layers[via] = []
                self.via_shapes[via] = []
                continue
            if via:
                if words[0] == "LAYER":
                    via_layer = words[1]
                    self.via_layers[via].append(via_layer)
                elif words[0] == "RECT":
                    box = [round(float(value) * 1000) for value in words[1:5]]
                    self.via_shapes[via].append((via_layer, *box))
                elif words[0] == "END" and len(words) == 2 and words[1] == via:
                    via = None
        for name in list(self.via_layers):
            self.via_layers[name] = [name for name in self.via_layers[name] if name in self.widths]

    def read_cells(self, path):
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0, 0), "pins": {}}
                self.macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], [])
            elif words[0] == "OBS":
                pin = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                box = [round(float(value) * 1000) for value in words[1:5]]
                pin.append((layer, *box))
            elif pin is not None and words[0] == "POLYGON":
                values = [round(float(value) * 1000) for value in words[1:] if value != ";"]
                xs, ys = values[0::2], values[1::2]
                pin.append((layer, min(xs), min(ys), max(xs), max(ys)))

    def other_layer(self, via, layer):
        layers = self.via_layers.get(via)
        if not layers or len(layers) != 2:
            raise DefError(f"via {via} is not known with two metal layers")
        if layer == layers[0]:
            return layers[1]
        if layer == layers[1]:
            return layers[0]
        raise DefError(f"via {via} does not touch {layer}")

    def rank(self, layer):
        return self.order.index(layer)


# Read the VIAS section into metal layers and metal shapes
def parse_def_vias(lines):
    vias = {}
    for name, text in split_entries(lines):
        tokens = text.replace(";", " ").replace("(", " ").replace(")", " ").split()
        layers = []
        shapes = []
        if "VIARULE" in tokens:
            position = tokens.index("LAYERS")
            bottom, cut, top = tokens[position + 1:position + 4]
            cut_width, cut_height = [int(value) for value in tokens[tokens.index("CUTSIZE") + 1:][:2]]
            space_x, space_y = [int(value) for value in tokens[tokens.index("CUTSPACING") + 1:][:2]]
            enclosure = [int(value) for value in tokens[tokens.index("ENCLOSURE") + 1:][:4]]
            rows, columns = 1, 1
            if "ROWCOL" in tokens:
                rows, columns = [int(value) for value in tokens[tokens.index("ROWCOL") + 1:][:2]]
            if "ORIGIN" in tokens or "OFFSET" in tokens or "PATTERN" in tokens:
                raise DefError(f"via {name}: ORIGIN, OFFSET and PATTERN are not handled")
            half_x = (columns * cut_width + (columns - 1) * space_x) / 2
            half_y = (rows * cut_height + (rows - 1) * space_y) / 2
            layers = [bottom, top]
            shapes.append((bottom, -half_x - enclosure[0], -half_y - enclosure[1],
                           half_x + enclosure[0], half_y + enclosure[1]))
            shapes.append((top, -half_x - enclosure[2], -half_y - enclosure[3],
                           half_x + enclosure[2], half_y + enclosure[3]))
        else:
            position = 0
            while position < len(tokens):
                if tokens[position] == "RECT":
                    layer = tokens[position + 1]
                    box = [int(value) for value in tokens[position + 2:position + 6]]
                    shapes.append((layer, *box))
                    if layer not in layers and not re.match(r"^V\d+$", layer):
                        layers.append(layer)
                    position += 6
                elif tokens[position] == "POLYGON":
                    raise DefError(f"via {name}: POLYGON is not handled")
                else:
                    position += 1
        vias[name] = (layers, shapes)
    return vias


# Turn a net's regular wiring into paths, vias and patches
# A path's ends are extended by half its width unless the DEF gives an extension, as regular wiring reads.
def net_shapes(net, technology, ndr_widths):
    shapes = []
    for statement in net.statements:
        if not statement:
            continue
        layer = statement[0]
        if layer not in technology.widths:
            raise DefError(f"net {net.name}: unknown layer {layer}")
        position = 1
        taper = False
        if position < len(statement) and statement[position] == "TAPER":
            taper = True
            position += 1
        elif position < len(statement) and statement[position] == "TAPERRULE":
            raise DefError(f"net {net.name}: TAPERRULE is not handled")
        if position < len(statement) and statement[position] == "STYLE":
            raise DefError(f"net {net.name}: STYLE is not handled")

        def width_of(name):
            if net.rule and not taper:
                return ndr_widths.get(net.rule, {}).get(name, technology.widths[name])
            return technology.widths[name]

        previous = None
        mask = None
        while position < len(statement):
            word = statement[position]
            if word == "(":
                end = statement.index(")", position)
                values = statement[position + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                point = (x, y, extension)
                if previous is not None and (x, y) != previous[:2]:
                    width = width_of(layer)
                    shapes.append(("path", layer, width, previous, point, mask))
                previous = point
                mask = None
                position = end + 1
            elif word == "MASK":
                mask = statement[position + 1]
                position += 2
            elif word == "RECT":
                box = [int(value) for value in statement[position + 2:position + 6]]
                x, y = previous[:2]
                shapes.append(("rect", layer, x + box[0], y + box[1], x + box[2], y + box[3], mask))
                mask = None
                position += 7
            elif word == "VIRTUAL":
                x, y = statement[position + 2], statement[position + 3]
                previous = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y), None)
                position += 5
            else:
                orient = None
                if position + 1 < len(statement) and statement[position + 1] in ORIENTS:
                    orient = statement[position + 1]
                if orient not in (None, "N"):
                    raise DefError(f"net {net.name}: rotated via {word} is not handled")
                shapes.append(("via", word, previous[0], previous[1], mask, layer))
                layer = technology.other_layer(word, layer)
                mask = None
                position += 2 if orient else 1
    return shapes


# Give a path's rectangle with its end extensions
def path_box(shape):
    _, layer, width, start, end, _ = shape
    half = width // 2
    (x1, y1, e1), (x2, y2, e2) = start, end
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if x1 == x2:
        low, high = (y1 - e1, y2 + e2) if y2 > y1 else (y2 - e2, y1 + e1)
        return (layer, x1 - half, low, x1 + half, high)
    if y1 == y2:
        low, high = (x1 - e1, x2 + e2) if x2 > x1 else (x2 - e2, x1 + e1)
        return (layer, low, y1 - half, high, y1 + half)
    raise DefError(f"diagonal path on {layer} is not handled")


# Sum a net's wire length in microns, its vias and its layers
def net_figures(shapes, technology):
    length = 0
    vias = 0
    layers = set()
    for shape in shapes:
        if shape[0] == "path":
            start, end = shape[3], shape[4]
            length += abs(start[0] - end[0]) + abs(start[1] - end[1])
            layers.add(shape[1])
        elif shape[0] == "rect":
            layers.add(shape[1])
        else:
            vias += 1
            layers.update(technology.via_layers.get(shape[1], []))
    return length / 1000.0, vias, sorted(layers, key=technology.rank)


# Check that the wiring joins every pin of a net by metal
def check_connected(net, shapes, technology, components):
    nodes = []
    for shape in shapes:
        if shape[0] == "path":
            nodes.append(("wire", [path_box(shape)]))
        elif shape[0] == "rect":
            nodes.append(("wire", [shape[1:6]]))
        else:
            _, name, x, y = shape[:4]
            boxes = [(layer, x + x1, y + y1, x + x2, y + y2)
                     for layer, x1, y1, x2, y2 in technology.via_shapes.get(name, [])
                     if layer in technology.widths]
            if not boxes:
                raise DefError(f"net {net.name}: no metal shapes known for via {name}")
            nodes.append(("wire", boxes))
    pins = []
    for instance, pin in net.connections:
        if instance == "PIN":
            raise DefError(f"net {net.name}: a port's shapes are not read by this check")
        if instance not in components:
            raise DefError(f"net {net.name}: instance {instance} is not in COMPONENTS")
        master, x, y, orient = components[instance]
        if master not in technology.macros or pin not in technology.macros[master]["pins"]:
            raise DefError(f"net {net.name}: no LEF shapes for {master} {pin}")
        width, height = technology.macros[master]["size"]
        boxes = [(layer, *place_box(box, x, y, orient, width, height))
                 for layer, *box in technology.macros[master]["pins"][pin] if layer in technology.widths]
        pins.append(len(nodes))
        nodes.append((f"{instance}/{pin}", boxes))
    parent = list(range(len(nodes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if find(first) == find(second):
                continue
            if any(a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
                   for a in nodes[first][1] for b in nodes[second][1]):
                parent[find(second)] = find(first)
    groups = {find(index) for index in pins}
    if len(pins) > 1 and len(groups) > 1:
        apart = [nodes[index][0] for index in pins if find(index) != find(pins[0])]
        return f"{len(groups)} parts, apart from {nodes[pins[0]][0]}: {' '.join(apart[:5])}"
    return None


# Place a cell's box by the DEF orientation
def place_box(box, x, y, orient, width, height):
    x1, y1, x2, y2 = box
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        if orient == "N":
            corners.append((px, py))
        elif orient == "S":
            corners.append((width - px, height - py))
        elif orient == "FN":
            corners.append((width - px, py))
        elif orient == "FS":
            corners.append((px, height - py))
        elif orient == "W":
            corners.append((height - py, px))
        elif orient == "E":
            corners.append((py, width - px))
        elif orient == "FW":
            corners.append((py, px))
        elif orient == "FE":
            corners.append((height - py, width - px))
    xs = [corner[0] + x for corner in corners]
    ys = [corner[1] + y for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


# Read the placement of the named instances
def read_components(def_file, names):
    wanted = set(names)
    placed = {}
    for line in def_file.section_lines("COMPONENTS"):
        words = line.split()
        if len(words) < 3 or words[0] != "-" or words[1] not in wanted:
            continue
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                position = words.index(key)
                placed[words[1]] = (words[2], int(words[position + 2]), int(words[position + 3]),
                                    words[position + 5])
    return placed


# Read a list of net names, one a line
def read_names(path):
    names = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            names.append(line)
    if not names:
        raise DefError(f"{path} names no net")
    if len(set(names)) != len(names):
        raise DefError(f"{path} names a net twice")
    return names


# Find the kit's LEFs in the order of the flow's set-up
def flow_lefs(setup="flow/setup.tcl"):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    paths = [os.path.join(platform, name) for name in re.findall(r"^read_lef \$platform/(\S+)", open(setup).read(), re.M)]
    if len(paths) < 2:
        raise DefError(f"{setup} reads no technology and cell LEFs")
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise DefError(f"missing LEF {missing[0]}")
    return paths[0], paths[1:]
