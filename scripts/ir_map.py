"""Static IR drop map"""

import argparse
import csv
import math
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

NETS = ("VDD", "VSS")
BIN_UM = 25.0
PALETTE = (
    0x440154, 0x482878, 0x3E4A89, 0x31688E, 0x26828E, 0x1F9E89,
    0x35B779, 0x6DCD59, 0xB4DE2C, 0xFDE725,
)
PANEL_GAP_UM = 500.0


def read_drops(path, supply_volts, ground):
    """Read each pin's drop in mV from the sign-off command's voltage file"""
    drops = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = volts if ground else supply_volts - volts
            drops.append((float(row["X location"]), float(row["Y location"]), drop * 1000.0))
    return drops


def read_def_outline(path):
    """Read the die size and the supply pins' positions from a DEF"""
    die = None
    feeds = {net: [] for net in NETS}
    net = None
    in_pins = False
    with open(path) as stream:
        for line in stream:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2:4]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
                if match:
                    net = match.group(2) if match.group(2) in NETS else None
                match = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match and net:
                    feeds[net].append((int(match.group(1)) / dbu, int(match.group(2)) / dbu))
    return die[0] / dbu, die[1] / dbu, feeds


def bin_worst(drops):
    """Keep the worst drop in each square bin"""
    worst = {}
    for x, y, drop in drops:
        key = (int(x // BIN_UM), int(y // BIN_UM))
        if drop > worst.get(key, -1.0):
            worst[key] = drop
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--run", required=True, help="run name for the title")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the drops and the outline
    die_x, die_y, feeds = read_def_outline(args.def_file)
    print(f"die {die_x:.1f} x {die_y:.1f} um, feed pins VDD {len(feeds['VDD'])}, VSS {len(feeds['VSS'])}")
    binned = {}
    peaks = {}
    for net in NETS:
        drops = read_drops(Path(args.ir) / f"{net}.voltage.csv", args.volts, net == "VSS")
        binned[net] = bin_worst(drops)
        peaks[net] = max(drops, key=lambda item: item[2])
        print(f"{net}: {len(drops)} pins, worst {peaks[net][2]:.2f} mV at {peaks[net][0]:.1f}, {peaks[net][1]:.1f} um")

    # Share one colour scale between the nets, in steps of 0.5 mV
    top_mv = math.ceil(max(peak[2] for peak in peaks.values()) * 2.0) / 2.0
    step_mv = top_mv / len(PALETTE)

    # Draw the bins, outlines, feed pins and labels as layout shapes
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir_map")
    levels = [layout.layer(level + 1, 0) for level in range(len(PALETTE))]
    outline = layout.layer(100, 0)
    feed_layer = layout.layer(101, 0)
    peak_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)
    for index, net in enumerate(NETS):
        left = index * (die_x + PANEL_GAP_UM)
        cell.shapes(outline).insert(db.DBox(left, 0, left + die_x, die_y))
        for (column, row), drop in binned[net].items():
            level = min(int(drop / step_mv), len(PALETTE) - 1)
            box = db.DBox(left + column * BIN_UM, row * BIN_UM,
                          left + (column + 1) * BIN_UM, (row + 1) * BIN_UM)
            cell.shapes(levels[level]).insert(box)
        for x, y in feeds[net]:
            cell.shapes(feed_layer).insert(db.DBox(left + x - 35, y - 35, left + x + 35, y + 35))
        x, y, drop = peaks[net]
        cell.shapes(peak_layer).insert(db.DBox(left + x - 30, y - 30, left + x + 30, y + 30))
        label = "drop" if net == "VDD" else "ground rise"
        cell.shapes(text_layer).insert(db.DText(
            f"{net} {label}, worst {drop:.2f} mV ({drop / args.volts / 10.0:.2f}%), "
            f"fed at {len(feeds[net])} pad(s)", db.DTrans(left, die_y + 120)))
    cell.shapes(text_layer).insert(db.DText(
        f"Static IR drop, run {args.run}: worst pin per {BIN_UM:.0f} um bin; "
        "white squares are the supply pins, red the worst pin",
        db.DTrans(0, die_y + 320)))

    # Draw the colour scale beside the second panel
    scale_left = 2 * die_x + PANEL_GAP_UM + 150
    key_um = die_y / (len(PALETTE) + 2)
    for level in range(len(PALETTE)):
        bottom = level * key_um
        cell.shapes(levels[level]).insert(db.DBox(scale_left, bottom, scale_left + 150, bottom + key_um))
        cell.shapes(text_layer).insert(db.DText(
            f"{level * step_mv:.2f}-{(level + 1) * step_mv:.2f} mV",
            db.DTrans(scale_left + 200, bottom + key_um / 2)))

    # Render the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(die_y / 40.0))
    view.set_config("apply-text-trans", "true")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "ir_map"
    view.clear_layers()

    def add_layer(layer_index, fill, frame, dither=0, width=1):
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    for level, colour in enumerate(PALETTE):
        add_layer(levels[level], colour, colour)
    add_layer(outline, 0x000000, 0x000000, dither=1, width=2)
    add_layer(feed_layer, 0xFFFFFF, 0x000000, width=2)
    add_layer(peak_layer, 0xFF0000, 0xFF0000, dither=1, width=3)
    add_layer(text_layer, 0x000000, 0x000000)
    view.max_hier()
    view.zoom_box(db.DBox(-100, -100, scale_left + 1100, die_y + 500))
    view.save_image(args.out, 1800, 900)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
