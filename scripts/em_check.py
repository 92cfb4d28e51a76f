"""DC current density of the supply grid"""

import argparse
import csv
import fnmatch
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
SRAM_LEF = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
DEFAULT_LEFS = [PLATFORM / "lef" / name for name in
                ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] + \
               [SRAM_LEF / f"{name}.lef" for name in
                ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BUCKET_UM = 10.0
# The solver merges nodes that lie within half a node pitch of each other
# (at most 5 um), so the node of a via can stand that far from its cuts
VIA_REACH_UM = 10.0
SAMPLES = (0.25, 0.5, 0.75)
REPORTED = 5


class CheckError(Exception):
    pass


class Box:
    __slots__ = ("left", "bottom", "right", "top")

    def __init__(self, x0, y0, x1, y1):
        self.left, self.right = min(x0, x1), max(x0, x1)
        self.bottom, self.top = min(y0, y1), max(y0, y1)

    def holds(self, x, y):
        return self.left <= x <= self.right and self.bottom <= y <= self.top


# Placement of a cell's shapes by the DEF orientations, for a cell of
# width w and height h placed with its lower left corner at the origin
CELL_ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


# Split LEF or DEF text into words, keeping quoted strings whole
def words_of(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def statement_end(words, index):
    while words[index] != ";":
        index += 1
    return index + 1


def block_end(words, index, name):
    while not (words[index] == "END" and words[index + 1] == name):
        index += 1
    return index + 2


class Technology:
    def __init__(self):
        self.kinds = {}
        self.limits = {}
        self.order = []
        self.vias = {}
        self.macros = {}

    # Name the cut layer between two routing layers, if they are adjacent
    def cut_between(self, first, second):
        order = [name for name in self.order if self.kinds.get(name) in ("ROUTING", "CUT")]
        for index in range(1, len(order) - 1):
            if {order[index - 1], order[index + 1]} == {first, second} and self.kinds[order[index]] == "CUT":
                return order[index]
        return None


# Read layers, fixed vias and cell pins from a LEF file, in database
# units. LEF keywords are read in any case.
def read_lef(path, technology, dbu):
    words = words_of(Path(path).read_text())
    keys = [word.upper() for word in words]

    def number(word):
        return int(round(float(word) * dbu))

    def closes(index, name):
        return keys[index] == "END" and words[index + 1] == name

    index = 0
    while index < len(words):
        key = keys[index]
        if key == "LAYER":
            name = words[index + 1]
            index += 2
            technology.order.append(name)
            while not closes(index, name):
                if keys[index] == "TYPE":
                    technology.kinds[name] = keys[index + 1]
                elif keys[index] == "DCCURRENTDENSITY":
                    values = keys[index + 1:statement_end(words, index) - 1]
                    if len(values) != 2 or values[0] != "AVERAGE":
                        raise CheckError(f"{path}: layer {name}: cannot read DCCURRENTDENSITY {' '.join(values)} "
                                         "(only a single average value is read)")
                    technology.limits[name] = float(values[1])
                index = statement_end(words, index)
            index += 2
        elif key == "VIA":
            name = words[index + 1]
            index += 3 if keys[index + 2] == "DEFAULT" else 2
            shapes = []
            layer = None
            while not closes(index, name):
                if keys[index] == "LAYER":
                    layer = words[index + 1]
                elif keys[index] == "RECT":
                    values = words[index + 1:statement_end(words, index) - 1]
                    if keys[index + 1] == "MASK":
                        values = values[2:]
                    shapes.append((layer, Box(*(number(value) for value in values))))
                elif keys[index] in ("POLYGON", "VIARULE"):
                    shapes = None
                index = statement_end(words, index)
            technology.vias[name] = shapes
            index += 2
        elif key == "MACRO":
            index = read_macro(words, keys, index + 1, technology, number)
        elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = block_end(keys, index + 1, key)
        elif key in ("SITE", "VIARULE", "NONDEFAULTRULE"):
            name = words[index + 1]
            while not closes(index, name):
                index += 1
            index += 2
        elif key == "BEGINEXT":
            index = keys.index("ENDEXT", index) + 1
        elif key == "END" and index + 1 < len(words) and keys[index + 1] == "LIBRARY":
            break
        else:
            index = statement_end(words, index)


def read_macro(words, keys, index, technology, number):
    name = words[index]
    macro = {"size": (0, 0), "origin": (0, 0), "pins": {}}
    technology.macros[name] = macro
    index += 1
    while not (keys[index] == "END" and words[index + 1] == name):
        key = keys[index]
        if key == "SIZE":
            macro["size"] = (number(words[index + 1]), number(words[index + 3]))
            index = statement_end(words, index)
        elif key == "ORIGIN":
            macro["origin"] = (number(words[index + 1]), number(words[index + 2]))
            index = statement_end(words, index)
        elif key == "PIN":
            pin = words[index + 1]
            index += 2
            shapes = []
            while not (keys[index] == "END" and words[index + 1] == pin):
                if keys[index] == "PORT":
                    index += 1
                    layer = None
                    while keys[index] != "END":
                        if keys[index] == "LAYER":
                            layer = words[index + 1]
                        elif keys[index] == "RECT":
                            values = words[index + 1:statement_end(words, index) - 1]
                            if keys[index + 1] == "MASK":
                                values = values[2:]
                            shapes.append((layer, Box(*(number(value) for value in values))))
                        elif keys[index] in ("POLYGON", "VIA"):
                            shapes.append((None, keys[index]))
                        index = statement_end(words, index)
                    index += 1
                else:
                    index = statement_end(words, index)
            macro["pins"][pin] = shapes
            index += 2
        elif key == "OBS":
            index = keys.index("END", index) + 1
        else:
            index = statement_end(words, index)
    return index + 2


def def_section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return words_of(match.group(2))


def def_entries(words):
    entry = []
    for word in words:
        if word == "-" and not entry:
            continue
        if word == ";":
            yield entry
            entry = []
        else:
            entry.append(word)


def point_of(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise CheckError(f"cannot read a point at '{' '.join(words[index:index + 4])}'")
    return int(words[index + 1]), int(words[index + 2])


# Cut and enclosure rectangles of a via that the DEF generates from a rule
def generated_via(name, settings):
    try:
        cut_x, cut_y = (int(value) for value in settings["CUTSIZE"])
        bottom, cut, top = settings["LAYERS"]
        space_x, space_y = (int(value) for value in settings["CUTSPACING"])
        enclosure = [int(value) for value in settings["ENCLOSURE"]]
        rows, columns = (int(value) for value in settings.get("ROWCOL", ("1", "1")))
        origin_x, origin_y = (int(value) for value in settings.get("ORIGIN", ("0", "0")))
        offset = [int(value) for value in settings.get("OFFSET", ("0", "0", "0", "0"))]
    except (KeyError, ValueError):
        raise CheckError(f"cannot read the generated via {name}")
    if "PATTERN" in settings:
        raise CheckError(f"via {name} has a cut PATTERN, which is not read")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    x0, y0 = origin_x - width // 2, origin_y - height // 2
    shapes = []
    for row in range(rows):
        for column in range(columns):
            left = x0 + column * (cut_x + space_x)
            low = y0 + row * (cut_y + space_y)
            shapes.append((cut, Box(left, low, left + cut_x, low + cut_y)))
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        shapes.append((layer, Box(x0 - enclose_x + shift_x, y0 - enclose_y + shift_y,
                                  x0 + width + enclose_x + shift_x, y0 + height + enclose_y + shift_y)))
    return shapes


def read_def_vias(words):
    vias = {}
    for entry in def_entries(words):
        name = entry[0]
        settings = {}
        rectangles = []
        index = 1
        while index < len(entry):
            if entry[index] != "+":
                raise CheckError(f"via {name}: cannot read '{entry[index]}'")
            key = entry[index + 1]
            end = index + 2
            while end < len(entry) and entry[end] != "+":
                end += 1
            values = entry[index + 2:end]
            if key == "RECT":
                layer = values[0]
                x0, y0 = point_of(values, 1)
                x1, y1 = point_of(values, 5)
                rectangles.append((layer, Box(x0, y0, x1, y1)))
            elif key == "POLYGON":
                raise CheckError(f"via {name} has a POLYGON, which is not read")
            else:
                settings[key] = values
            index = end
        vias[name] = rectangles if rectangles else generated_via(name, settings)
    return vias


def read_components(words):
    components = {}
    for entry in def_entries(words):
        name, master = entry[0], entry[1]
        for index, word in enumerate(entry):
            if word in ("PLACED", "FIXED", "COVER") and entry[index - 1] == "+":
                x, y = point_of(entry, index + 1)
                components[name] = (master, x, y, entry[index + 5])
                break
    return components


# Metal of the net's DEF pins, port by port
def read_pins(words, net):
    shapes = []
    for entry in def_entries(words):
        if "NET" not in entry or entry[entry.index("NET") + 1] != net:
            continue
        ports = [[]]
        placements = [None]
        index = 1
        while index < len(entry):
            if entry[index] == "+" and entry[index + 1] == "PORT":
                if ports[-1] or placements[-1]:
                    ports.append([])
                    placements.append(None)
            elif entry[index] == "+" and entry[index + 1] == "LAYER":
                start = index + 3
                while entry[start] != "(":
                    start += 1
                ports[-1].append((entry[index + 2], point_of(entry, start), point_of(entry, start + 4)))
            elif entry[index] == "+" and entry[index + 1] in ("POLYGON", "VIA"):
                raise CheckError(f"pin {entry[0]} has a {entry[index + 1]} shape, which is not read")
            elif entry[index] == "+" and entry[index + 1] in ("PLACED", "FIXED", "COVER"):
                placements[-1] = (point_of(entry, index + 2), entry[index + 6])
            index += 1
        for port, placement in zip(ports, placements):
            if placement is None:
                continue
            (x, y), orientation = placement
            for layer, first, second in port:
                corners = [CELL_ORIENTATIONS[orientation](px, py, 0, 0) for px, py in (first, second)]
                shapes.append((layer, Box(x + corners[0][0], y + corners[0][1],
                                          x + corners[1][0], y + corners[1][1])))
    return shapes


# Wires, vias and members of one special net
def read_special_net(words, net, vias):
    wires = []
    placed_vias = []
    members = []
    for entry in def_entries(words):
        if entry[0] != net:
            continue
        index = 1
        while index < len(entry) and entry[index] == "(":
            members.append((entry[index + 1], entry[index + 2]))
            index += 4
        while index < len(entry):
            if entry[index] == "+" and entry[index + 1] in ("RECT", "POLYGON", "VIA"):
                raise CheckError(f"net {net} has a + {entry[index + 1]} shape, which is not read")
            if not ((entry[index] == "+" and entry[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"))
                    or entry[index] == "NEW"):
                index += 1
                continue
            index += 1 if entry[index] == "NEW" else 2
            if entry[index - 1] == "SHIELD":
                index += 1
            layer, width = entry[index], int(entry[index + 1])
            index += 2
            while entry[index] == "+" and entry[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if entry[index + 1] == "STYLE":
                    raise CheckError(f"net {net} has a wire STYLE, which is not read")
                index += 3
            previous = None
            via_placed = False
            while index < len(entry) and entry[index] not in ("+", "NEW"):
                if entry[index] == "(":
                    if via_placed:
                        raise CheckError(f"a wire of net {net} goes on past a via, which is not read")
                    end = entry.index(")", index)
                    values = entry[index + 1:end]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else 0
                    if previous is not None and width > 0:
                        wires.append((layer, segment_box(previous, (x, y), width, previous[2], extension)))
                    previous = (x, y, extension)
                    index = end + 1
                else:
                    name = entry[index]
                    if name not in vias or vias[name] is None:
                        raise CheckError(f"net {net} uses via {name}, whose shapes are not known")
                    count_x = count_y = 1
                    step_x = step_y = 0
                    index += 1
                    if index < len(entry) and entry[index] == "DO":
                        count_x, count_y = int(entry[index + 1]), int(entry[index + 3])
                        step_x, step_y = int(entry[index + 5]), int(entry[index + 6])
                        index += 7
                    if previous is None:
                        raise CheckError(f"net {net} places via {name} without a point")
                    for i in range(count_x):
                        for j in range(count_y):
                            placed_vias.append((name, previous[0] + i * step_x, previous[1] + j * step_y))
                    via_placed = True
    if not members:
        raise CheckError(f"the DEF has no special net {net}")
    return wires, placed_vias, members


# Special wires end flush with their end points unless an extension is given
def segment_box(start, end, width, start_extension, end_extension):
    half = width // 2
    (x0, y0), (x1, y1) = start[:2], end[:2]
    if x0 != x1 and y0 != y1:
        raise CheckError(f"a special wire runs at a slant from {start[:2]} to {end[:2]}")
    step_x = (x1 > x0) - (x1 < x0)
    step_y = (y1 > y0) - (y1 < y0)
    x0, y0 = x0 - step_x * start_extension, y0 - step_y * start_extension
    x1, y1 = x1 + step_x * end_extension, y1 + step_y * end_extension
    if y0 == y1:
        return Box(x0, y0 - half, x1, y0 + half)
    return Box(x0 - half, y0, x0 + half, y1)


class BoxIndex:
    def __init__(self, step):
        self.step = step
        self.buckets = defaultdict(list)

    def add(self, box, item=None):
        for i in range(box.left // self.step, box.right // self.step + 1):
            for j in range(box.bottom // self.step, box.top // self.step + 1):
                self.buckets[(i, j)].append((box, item))

    def at(self, x, y):
        return [entry for entry in self.buckets.get((x // self.step, y // self.step), ()) if entry[0].holds(x, y)]


# Width of the metal through (x, y) across the given axis: the connected
# run of the net's shapes along the line through the point
def cross_section(index, x, y, across_y):
    low = high = y if across_y else x
    found = False
    grown = True
    while grown:
        grown = False
        for probe in {low, high}:
            for box, _ in index.at(x, probe) if across_y else index.at(probe, y):
                found = True
                start, end = (box.bottom, box.top) if across_y else (box.left, box.right)
                if start < low:
                    low, grown = start, True
                if end > high:
                    high, grown = end, True
    return high - low if found else None


class Net:
    def __init__(self, name, technology, dbu, text, components):
        self.name = name
        self.wires = defaultdict(lambda: BoxIndex(int(BUCKET_UM * dbu)))
        self.arrays = defaultdict(lambda: BoxIndex(int(BUCKET_UM * dbu)))
        self.array_list = []
        self.terminals = set()
        vias = dict(technology.vias)
        vias.update(read_def_vias(def_section(text, "VIAS")))
        wires, placed_vias, members = read_special_net(def_section(text, "SPECIALNETS"), name, vias)
        for layer, box in wires:
            self.wires[layer].add(box)
        for layer, box in read_pins(def_section(text, "PINS"), name):
            self.wires[layer].add(box)

        # Group each placed via's cuts into one array
        for via, x, y in placed_vias:
            cuts = defaultdict(list)
            for layer, box in vias[via]:
                moved = Box(box.left + x, box.bottom + y, box.right + x, box.top + y)
                if technology.kinds.get(layer) == "CUT":
                    cuts[layer].append(moved)
                else:
                    self.wires[layer].add(moved)
            for layer, boxes in cuts.items():
                outline = Box(min(b.left for b in boxes), min(b.bottom for b in boxes),
                              max(b.right for b in boxes), max(b.top for b in boxes))
                array = {"layer": layer, "box": outline, "cuts": len(boxes), "current": 0.0}
                self.arrays[layer].add(outline, array)
                self.array_list.append(array)

        # Add the pin shapes of every cell on the net
        patterns = [(instance, pin) for instance, pin in members if instance != "PIN"]
        for instance, (master, x, y, orientation) in components.items():
            cell = technology.macros.get(master)
            if cell is None:
                raise CheckError(f"no LEF for {master} of {instance}")
            for pattern, pin in patterns:
                if pin not in cell["pins"] or not fnmatch.fnmatchcase(instance, pattern):
                    continue
                shapes = cell["pins"][pin]
                if not shapes:
                    continue
                if any(layer is None for layer, _ in shapes):
                    raise CheckError(f"pin {pin} of {master} has a POLYGON or VIA shape, which is not read")
                self.terminals.add((instance, pin))
                width, height = cell["size"]
                origin_x, origin_y = cell["origin"]
                place = CELL_ORIENTATIONS[orientation]
                for layer, box in shapes:
                    x0, y0 = place(box.left + origin_x, box.bottom + origin_y, width, height)
                    x1, y1 = place(box.right + origin_x, box.top + origin_y, width, height)
                    self.wires[layer].add(Box(x + x0, y + y0, x + x1, y + y1))

    def nearest_array(self, layer, x, y, reach):
        index = self.arrays.get(layer)
        if index is None:
            return None
        best = None
        for i in range(-1, 2):
            for j in range(-1, 2):
                for box, array in index.buckets.get((x // index.step + i, y // index.step + j), ()):
                    dx = max(box.left - x, 0, x - box.right)
                    dy = max(box.bottom - y, 0, y - box.top)
                    distance = max(dx, dy)
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, array)
        return None if best is None else best[1]


# Cell pins of the analysis, one terminal node each. The current file
# leaves out the links from these nodes to the pins' shapes.
def read_terminals(path, components):
    pins = set()
    outside = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if [word.strip() for word in next(rows, [])] != VOLTAGE_HEADER:
            raise CheckError(f"{path}:1: not the header of a voltage file")
        for number, row in enumerate(rows, 2):
            try:
                instance, pin = row[0], row[1]
                for value in row[3:6]:
                    float(value)
                if len(row) != 6:
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: cannot read {','.join(row)}")
            pins.add((instance, pin))
            if instance not in components:
                outside.append(instance)
    return pins, outside


def judge_net(path, technology, dbu, text, components, tallies):
    name = Path(path).name.split(".")[0]
    voltage_path = Path(path).with_name(f"{name}.voltage.csv")
    if not voltage_path.is_file():
        raise CheckError(f"no voltage file {voltage_path} beside {path}")
    print(f"Reading the metal of {name}", flush=True)
    net = Net(name, technology, dbu, text, components)
    terminal_pins, unknown = read_terminals(voltage_path, components)

    # Check that the currents were solved on this layout
    missing = net.terminals - terminal_pins
    extra = terminal_pins - net.terminals
    print(f"  {len(net.terminals)} cell pins on {name} in the layout, {len(terminal_pins)} in {voltage_path.name}")
    if unknown or missing or extra:
        example = sorted(extra)[:1] or sorted(missing)[:1]
        raise CheckError(f"{path} was solved on another layout: {len(extra)} of its cell pins are not on {name} "
                         f"in the DEF, {len(set(unknown))} of them on cells that the DEF lacks, and it lacks "
                         f"{len(missing)} of the DEF's, for example {' '.join(example[0])}")

    # Judge every wire segment, and sum each via array's current
    reach = int(VIA_REACH_UM * dbu)
    print(f"Reading {path}", flush=True)
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if [word.strip() for word in next(rows, [])] != CURRENT_HEADER:
            raise CheckError(f"{path}:1: not the header of a current file")
        for number, row in enumerate(rows, 2):
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (int(round(float(row[i]) * dbu)) for i in (1, 2, 4, 5))
                milliamperes = abs(float(row[6])) * 1e3
                if len(row) != 7:
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: cannot read {','.join(row)}")
            place = f"({row[1]}, {row[2]}) to ({row[4]}, {row[5]})"
            if layer0 == layer1:
                if (x0, y0) == (x1, y1):
                    raise CheckError(f"{path}:{number}: a segment of no length at ({row[1]}, {row[2]})")
                if layer0 not in technology.limits:
                    raise CheckError(f"{path}:{number}: {layer0} has no current limit")

                # Measure the metal across the segment's main direction at three
                # points and take the narrowest
                across_y = abs(x1 - x0) >= abs(y1 - y0)
                widths = [cross_section(net.wires[layer0], int(x0 + share * (x1 - x0)),
                                        int(y0 + share * (y1 - y0)), across_y) for share in SAMPLES]
                if None in widths or 0 in widths:
                    raise CheckError(f"{path}:{number}: no {layer0} of {name} under the segment {place}")
                width_um = min(widths) / dbu
                density = milliamperes / width_um
                judge(tallies, layer0, density / technology.limits[layer0],
                      f"{density:.3g} mA/um on {width_um:g} um of {name} at {place}")
                tallies["segments"] += 1
                continue

            # Give a via row to the nearest array of its cut layer
            cut = technology.cut_between(layer0, layer1)
            if cut is None:
                raise CheckError(f"{path}:{number}: cannot place {place}: {layer0} and {layer1} are not adjacent")
            if cut not in technology.limits:
                raise CheckError(f"{path}:{number}: {cut} has no current limit")
            array = net.nearest_array(cut, (x0 + x1) // 2, (y0 + y1) // 2, reach)
            if array is None:
                raise CheckError(f"{path}:{number}: cannot place the node at ({row[1]}, {row[2]}): "
                                 f"no {cut} array of {name} within {VIA_REACH_UM:g} um")
            array["current"] += milliamperes
            tallies["via rows"] += 1

    # The kit's cut limits hold per cut, so each array's current is split evenly among its cuts
    for array in net.array_list:
        if array["current"] == 0.0:
            continue
        per_cut = array["current"] / array["cuts"]
        center_x = (array["box"].left + array["box"].right) / 2 / dbu
        center_y = (array["box"].bottom + array["box"].top) / 2 / dbu
        judge(tallies, array["layer"], per_cut / technology.limits[array["layer"]],
              f"{per_cut:.3g} mA per cut over {array['cuts']} cut{'s' * (array['cuts'] != 1)} of {name} "
              f"at ({center_x:.2f}, {center_y:.2f})")
        tallies["arrays"] += 1


def judge(tallies, layer, ratio, text):
    worst = tallies["worst"]
    if ratio > worst.get(layer, (0.0, ""))[0]:
        worst[layer] = (ratio, text)
    if ratio > 1.0:
        tallies["over"].append(f"{layer} {100 * ratio:.0f}% of the limit, {text}")


def main():
    parser = argparse.ArgumentParser(description="DC current density of supply wires and vias against the LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the currents were solved on")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the static IR analysis, "
                        "each with its NET.voltage.csv beside it")
    arguments = parser.parse_args()
    lefs = os.environ.get("LEF_FILES", "").split() or [str(path) for path in DEFAULT_LEFS]
    for path in lefs + [arguments.def_file] + arguments.currents:
        if not Path(path).is_file():
            raise CheckError(f"no file {path}")

    print(f"Reading the layout {arguments.def_file}", flush=True)
    text = Path(arguments.def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{arguments.def_file} gives no UNITS")
    dbu = int(units.group(1))
    technology = Technology()
    for path in lefs:
        read_lef(path, technology, dbu)
    if not technology.limits:
        raise CheckError(f"no DCCURRENTDENSITY in {' '.join(lefs)}")
    print("Current limits of the technology LEF")
    for layer, limit in technology.limits.items():
        unit = "mA/um" if technology.kinds.get(layer) == "ROUTING" else "mA per cut"
        print(f"  {layer}: {limit:g} {unit}")
    components = read_components(def_section(text, "COMPONENTS"))

    tallies = {"worst": {}, "over": [], "segments": 0, "via rows": 0, "arrays": 0}
    for path in arguments.currents:
        judge_net(path, technology, dbu, text, components, tallies)

    judged = tallies["segments"] + tallies["arrays"]
    print(f"Worst current against the limit, over {tallies['segments']} segments and {tallies['arrays']} via "
          f"arrays ({tallies['via rows']} via rows)")
    for layer in technology.limits:
        if layer in tallies["worst"]:
            ratio, where = tallies["worst"][layer]
            print(f"  {layer}: {100 * ratio:.1f}% ({where})")
    for line in tallies["over"][:REPORTED]:
        print(f"  over: {line}")
    if judged == 0:
        raise CheckError("the current files hold no segment or via")
    layer, (ratio, _) = max(tallies["worst"].items(), key=lambda item: item[1][0])
    figure = f"worst {100 * ratio:.1f}% of the limit on {layer}"
    if tallies["over"]:
        print(f"FAIL em_check: {len(tallies['over'])} segment(s) or via array(s) over their limit, {figure}")
        return 1
    print(f"PASS em_check: 0 of {judged} segments and via arrays over their limit, {figure}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL em_check: {error}")
        sys.exit(1)
    except (KeyError, IndexError, ValueError) as error:
        print(f"FAIL em_check: cannot read the inputs ({error!r})")
        sys.exit(1)
