"""DC current density of the supply grid"""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
SRAM_LEF = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 10.0
VIA_REACH_UM = 10.0
REPORTED = 5


class CheckError(Exception):
    pass


# Read each layer's type and average DC current limit from the technology LEF
def read_limits(path):
    layers = []
    limits = {}
    name = None
    kind = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        match = re.match(r"LAYER\s+(\S+)\s*$", text)
        if match and name is None:
            name, kind = match.group(1), None
            continue
        if name is None:
            continue
        if text == f"END {name}":
            layers.append((name, kind))
            name = None
            continue
        match = re.match(r"TYPE\s+(\S+)\s*;", text)
        if match:
            kind = match.group(1)
        if text.startswith("DCCURRENTDENSITY"):
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$", text)
            if not match:
                raise CheckError(f"{path}:{number}: cannot read '{text}' (only a single average value is read)")
            limits[name] = float(match.group(1))
    if name is not None:
        raise CheckError(f"{path}: layer {name} has no END")
    order = [(layer, kind) for layer, kind in layers if kind in ("ROUTING", "CUT")]
    cut_between = {}
    for index in range(1, len(order) - 1):
        below, cut, above = order[index - 1], order[index], order[index + 1]
        if cut[1] == "CUT" and below[1] == "ROUTING" and above[1] == "ROUTING":
            cut_between[(below[0], above[0])] = cut[0]
    kinds = dict(order)
    return limits, kinds, cut_between


def load_layout(def_file):
    layout = db.Layout()
    config = db.LEFDEFReaderConfiguration()
    config.map_file = str(PLATFORM / "sg13g2.map")
    lefs = os.environ.get("LEF_FILES", "").split() or \
        [str(PLATFORM / "lef" / name) for name in
         ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] + \
        [str(SRAM_LEF / f"{name}.lef") for name in
         ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")]
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_routing = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout.read(str(def_file), options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{def_file} gives {len(tops)} top cells")
    return layout, tops[0]


# Map each layer name of the platform's layer map to its drawing layer
def drawing_layers():
    layers = {}
    for line in (PLATFORM / "sg13g2.map").read_text().splitlines():
        words = line.split()
        if len(words) == 4 and not words[0].startswith("#") and ("NET" in words[1].split(",")
                                                               or words[1] == "VIA"):
            layers[words[0]] = (int(words[2]), int(words[3]))
    return layers


def rectangles(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return []
    boxes = []
    for polygon in db.Region(top.begin_shapes_rec(index)).each():
        if polygon.is_box():
            boxes.append(polygon.bbox())
        else:
            boxes.extend(piece.bbox() for piece in polygon.decompose_trapezoids())
    return boxes


class BoxIndex:
    def __init__(self, boxes, dbu):
        self.step = int(BUCKET_UM / dbu)
        self.buckets = defaultdict(list)
        for box in boxes:
            for i in range(box.left // self.step, box.right // self.step + 1):
                for j in range(box.bottom // self.step, box.top // self.step + 1):
                    self.buckets[(i, j)].append(box)

    def containing(self, x, y):
        return [box for box in self.buckets.get((x // self.step, y // self.step), ())
                if box.left <= x <= box.right and box.bottom <= y <= box.top]


# Width of the metal under a segment: the narrowest drawn shape that holds
# all of it, across the segment's direction
def segment_width(index, x0, y0, x1, y1):
    middle = ((x0 + x1) // 2, (y0 + y1) // 2)
    candidates = index.containing(*middle)
    if not candidates:
        return None
    whole = [box for box in candidates
             if box.left <= min(x0, x1) and box.right >= max(x0, x1)
             and box.bottom <= min(y0, y1) and box.top >= max(y0, y1)] or candidates
    if y0 == y1 and x0 != x1:
        return min(box.height() for box in whole)
    if x0 == x1 and y0 != y1:
        return min(box.width() for box in whole)
    return min(min(box.width(), box.height()) for box in whole)


# Group the cuts of one via array: cuts closer than the reach join
def via_arrays(cuts, dbu):
    if not cuts:
        return [], BoxIndex([], dbu), {}
    region = db.Region()
    for box in cuts:
        region.insert(box)
    clusters = region.sized(int(0.75 / dbu)).merged()
    arrays = [{"box": polygon.bbox(), "cuts": 0, "current": 0.0, "rows": 0} for polygon in clusters.each()]
    index = BoxIndex([array["box"] for array in arrays], dbu)
    by_box = {}
    for array in arrays:
        by_box.setdefault((array["box"].left, array["box"].bottom, array["box"].right, array["box"].top), array)
    for box in cuts:
        center = box.center()
        for holder in index.containing(center.x, center.y):
            by_box[(holder.left, holder.bottom, holder.right, holder.top)]["cuts"] += 1
            break
    return arrays, index, by_box


def nearest_array(arrays_found, x, y, reach):
    arrays, index, by_box = arrays_found
    inside = index.containing(x, y)
    if inside:
        box = inside[0]
        return by_box[(box.left, box.bottom, box.right, box.top)]
    best = None
    for i in range(-1, 2):
        for j in range(-1, 2):
            for box in index.buckets.get((x // index.step + i, y // index.step + j), ()):
                dx = max(box.left - x, 0, x - box.right)
                dy = max(box.bottom - y, 0, y - box.top)
                distance = math.hypot(dx, dy)
                if distance <= reach and (best is None or distance < best[0]):
                    best = (distance, box)
    if best is None:
        return None
    box = best[1]
    return by_box[(box.left, box.bottom, box.right, box.top)]


def main():
    parser = argparse.ArgumentParser(description="DC current density of supply wires and vias against the LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the currents were solved on")
    parser.add_argument("--tech-lef", default=str(PLATFORM / "lef" / "sg13g2_tech.lef"))
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the static IR analysis")
    arguments = parser.parse_args()

    print(f"Reading the limits of {arguments.tech_lef}")
    limits, kinds, cut_between = read_limits(arguments.tech_lef)
    for layer, limit in limits.items():
        unit = "mA/um" if kinds.get(layer) == "ROUTING" else "mA per cut"
        print(f"  {layer}: {limit:g} {unit}")
    for path in arguments.currents:
        if not Path(path).is_file():
            raise CheckError(f"no current file {path}")

    print(f"Reading the layout {arguments.def_file}", flush=True)
    if not Path(arguments.def_file).is_file():
        raise CheckError(f"no layout {arguments.def_file}")
    layout, top = load_layout(arguments.def_file)
    dbu = layout.dbu
    layers = drawing_layers()
    wires = {}
    arrays = {}
    for layer, kind in kinds.items():
        if layer not in limits or layer not in layers:
            continue
        boxes = rectangles(layout, top, layers[layer])
        if kind == "ROUTING":
            wires[layer] = BoxIndex(boxes, dbu)
        else:
            arrays[layer] = via_arrays(boxes, dbu)
        print(f"  {layer}: {len(boxes)} shapes")

    # Judge every wire segment, and sum each via array's current
    worst = {}
    over = []
    judged = 0
    reach = int(VIA_REACH_UM / dbu)
    for path in arguments.currents:
        print(f"Reading {path}", flush=True)
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            if [word.strip() for word in next(rows, [])] != HEADER:
                raise CheckError(f"{path}:1: not the header of a current file")
            for number, row in enumerate(rows, 2):
                try:
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1 = (int(round(float(row[i]) / dbu)) for i in (1, 2, 4, 5))
                    amperes = abs(float(row[6]))
                    if len(row) != 7:
                        raise ValueError
                except (ValueError, IndexError):
                    raise CheckError(f"{path}:{number}: cannot read {','.join(row)}")
                milliamperes = amperes * 1e3
                if layer0 == layer1:
                    if layer0 not in wires:
                        raise CheckError(f"{path}:{number}: no limit or shapes for {layer0}")
                    width = segment_width(wires[layer0], x0, y0, x1, y1)
                    if width is None or width == 0:
                        raise CheckError(f"{path}:{number}: no {layer0} shape under the segment "
                                         f"({row[1]}, {row[2]}) to ({row[4]}, {row[5]})")
                    density = milliamperes / (width * dbu)
                    ratio = density / limits[layer0]
                    if ratio > worst.get(layer0, (0.0,))[0]:
                        worst[layer0] = (ratio, f"{density:.3g} mA/um on {width * dbu:g} um at ({row[1]}, {row[2]})")
                    if ratio > 1.0:
                        over.append(f"{layer0} {density:.3g} mA/um on {width * dbu:g} um at ({row[1]}, {row[2]})")
                else:
                    cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
                    if cut is None or cut not in arrays:
                        raise CheckError(f"{path}:{number}: no cut layer with a limit between {layer0} and {layer1}")
                    array = nearest_array(arrays[cut], (x0 + x1) // 2, (y0 + y1) // 2, reach)
                    if array is None or array["cuts"] == 0:
                        raise CheckError(f"{path}:{number}: no {cut} array near ({row[1]}, {row[2]})")
                    array["current"] += milliamperes
                    array["rows"] += 1
                    array["layer"] = cut
                judged += 1
        # Share each array's current evenly among its cuts, then start afresh for the next net
        for cut, (found, _, _) in arrays.items():
            for array in found:
                if array["rows"] == 0:
                    continue
                per_cut = array["current"] / array["cuts"]
                ratio = per_cut / limits[cut]
                center = array["box"].center()
                place = f"({center.x * dbu:.2f}, {center.y * dbu:.2f})"
                if ratio > worst.get(cut, (0.0,))[0]:
                    worst[cut] = (ratio, f"{per_cut:.3g} mA per cut over {array['cuts']} cuts at {place}")
                if ratio > 1.0:
                    over.append(f"{cut} {per_cut:.3g} mA per cut over {array['cuts']} cuts at {place}")
                array["current"] = 0.0
                array["rows"] = 0

    print(f"Worst current against the limit, over {judged} segments and vias")
    for layer in limits:
        if layer in worst:
            print(f"  {layer}: {100 * worst[layer][0]:.1f}% ({worst[layer][1]})")
    for line in over[:REPORTED]:
        print(f"  over: {line}")
    if judged == 0:
        raise CheckError("the current files hold no segment")
    highest = max(worst.items(), key=lambda item: item[1][0])
    figure = f"worst {100 * highest[1][0]:.1f}% of the limit on {highest[0]}"
    if over:
        print(f"FAIL em_check: {len(over)} segment(s) or via array(s) over their limit, {figure}")
        return 1
    print(f"PASS em_check: 0 of {judged} segments and vias over their limit, {figure}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, RuntimeError) as error:
        print(f"FAIL em_check: {error}")
        sys.exit(1)
