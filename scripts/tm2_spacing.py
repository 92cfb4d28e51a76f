"""TopMetal2 wide-line spacing"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as tree
from pathlib import Path

import klayout.db as db

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LAYER_PROPERTIES = PDK_ROOT / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
SRAM_LEF = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"

# The kit's rule TM2.bR
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
NEAREST_UM = 20.0


class CheckError(Exception):
    pass


# Find the drawing layer of TopMetal2 in the kit's layer properties
def topmetal2_layer():
    root = tree.parse(LAYER_PROPERTIES).getroot()
    for properties in root.iter("properties"):
        if (properties.findtext("name") or "").strip() == "TopMetal2.drawing":
            match = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
            if match:
                return int(match.group(1)), int(match.group(2))
    raise CheckError(f"{LAYER_PROPERTIES} gives no layer for TopMetal2.drawing")


def load(path):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.suffix == ".def":
        # Read a DEF through the platform's layer map, with the LEF views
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
        options.lefdef_config = config
    layout.read(str(path), options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines with a long parallel run")
    parser.add_argument("layout", help="GDS of the chip, or a DEF while there is no GDS")
    arguments = parser.parse_args()
    path = Path(arguments.layout)
    if not path.is_file():
        raise CheckError(f"no layout {path}")

    layer, datatype = topmetal2_layer()
    print(f"TopMetal2 is layer {layer}/{datatype} in {LAYER_PROPERTIES.name}")
    print(f"Reading {path}", flush=True)
    layout, top = load(path)
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise CheckError(f"{path} has no shapes on {layer}/{datatype}")
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    print(f"  {top.name}: {metal.count()} merged TopMetal2 polygons")
    if metal.is_empty():
        raise CheckError(f"{path} has no TopMetal2")

    # Keep the parts of lines wider than the limit: shrinking by half the
    # width and growing back removes everything up to that width
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    print(f"  {wide.count()} polygons wider than {WIDE_UM} um")

    # Measure the space from each wide part to all TopMetal2 where the edges
    # run side by side for more than the run length. Shielding stays off,
    # because every wide part also lies in the first input and would hide
    # its neighbours there.
    run = int(round(RUN_UM / dbu)) + 1
    close = metal.separation_check(wide, int(round(SPACE_UM / dbu)), False, db.Metrics.Projection,
                                   None, run, None, False)
    nearby = metal.separation_check(wide, int(round(NEAREST_UM / dbu)), False, db.Metrics.Projection,
                                    None, run, None, False)
    nearest = min((pair.distance() * dbu for pair in nearby.each()), default=None)
    for pair in list(close.each())[:10]:
        box = pair.bbox()
        print(f"  {pair.distance() * dbu:.3f} um apart over {max(box.width(), box.height()) * dbu:.1f} um "
              f"at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})")
    nearest_text = f"nearest such pair {nearest:.3f} um apart" if nearest is not None \
        else f"no such pair within {NEAREST_UM} um"
    if close.count() > 0:
        print(f"FAIL tm2_spacing: {close.count()} place(s) under {SPACE_UM} um, {nearest_text}")
        return 1
    print(f"PASS tm2_spacing: 0 places under {SPACE_UM} um beside {wide.count()} wide TopMetal2 parts, {nearest_text}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, RuntimeError, tree.ParseError) as error:
        print(f"FAIL tm2_spacing: {error}")
        sys.exit(1)
