"""Base layers of a metal-only revision"""

import argparse
import itertools
import os
import re
import sys
import time
import xml.etree.ElementTree as tree
from collections import defaultdict
from pathlib import Path

import klayout.db as db

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LAYER_PROPERTIES = PDK_ROOT / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"

# Layers that a metal-only revision may redraw, with every datatype
REVISABLE = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4")

TILE_UM = 250.0
REPORTED = 5


class CheckError(Exception):
    pass


# Name every layer/datatype from the kit's layer properties
def layer_names():
    root = tree.parse(LAYER_PROPERTIES).getroot()
    names = {}
    for properties in root.iter("properties"):
        name = (properties.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)", (properties.findtext("source") or "").strip())
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise CheckError(f"{LAYER_PROPERTIES} names no layers")
    return names


def revisable_layers(names):
    numbers = {}
    for (layer, _), name in names.items():
        group = name.split(".")[0]
        if group in REVISABLE:
            numbers.setdefault(group, set()).add(layer)
    for group in REVISABLE:
        if len(numbers.get(group, ())) != 1:
            raise CheckError(f"{LAYER_PROPERTIES} gives {len(numbers.get(group, ()))} layer numbers for {group}")
    return {group: numbers[group].pop() for group in REVISABLE}


def group_of(key, names):
    name = names.get(key)
    if name:
        return name.split(".")[0]
    for (layer, _), other in names.items():
        if layer == key[0]:
            return other.split(".")[0]
    return f"layer {key[0]}"


def load_gds(path, top_name):
    if not path.is_file():
        raise CheckError(f"no GDS {path}")
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    return layout, top, layers


# Collect the texts of one layer, placed on the top cell
def texts(top, index):
    found = set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def compare_gds(base_path, revised_path, top_name, threads):
    names = layer_names()
    revisable = revisable_layers(names)
    skipped_numbers = set(revisable.values())
    print("Left out: " + ", ".join(f"{group} {number}/*" for group, number in revisable.items())
          + f" (from {LAYER_PROPERTIES.name})")

    started = time.time()
    print(f"Reading {base_path}", flush=True)
    base, base_top, base_layers = load_gds(base_path, top_name)
    print(f"Reading {revised_path}", flush=True)
    revised, revised_top, revised_layers = load_gds(revised_path, top_name)
    if abs(base.dbu - revised.dbu) > 1e-12:
        raise CheckError(f"database units differ: {base.dbu} and {revised.dbu}")
    print(f"  read in {time.time() - started:.1f} s", flush=True)

    failures = []
    keys = sorted(set(base_layers) | set(revised_layers))
    compared = [key for key in keys if key[0] not in skipped_numbers]
    if not compared:
        raise CheckError("no layer left to compare")
    for key in compared:
        if key not in base_layers or key not in revised_layers:
            where = revised_path.name if key in revised_layers else base_path.name
            failures.append(f"layer {key[0]}/{key[1]} has shapes only in {where}")

    # XOR every compared layer in one tiled pass
    started = time.time()
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    results = {}
    for number, key in enumerate(compared):
        for side, layers, top in (("a", base_layers, base_top), ("b", revised_layers, revised_top)):
            if key in layers:
                processor.input(f"{side}{number}", top.begin_shapes_rec(layers[key]))
            else:
                processor.input(f"{side}{number}", db.Region())
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("XOR of the base layers")
    print(f"  XOR of {len(compared)} layers in {time.time() - started:.1f} s", flush=True)

    # Report by layer group
    groups = defaultdict(list)
    for key in compared:
        groups[group_of(key, names)].append(key)
    dbu = base.dbu
    for group, members in sorted(groups.items(), key=lambda item: item[1][0]):
        differences = 0
        for key in members:
            region = results[key]
            count = region.count()
            base_texts = texts(base_top, base_layers[key]) if key in base_layers else set()
            revised_texts = texts(revised_top, revised_layers[key]) if key in revised_layers else set()
            text_changes = len(base_texts ^ revised_texts)
            differences += count + text_changes
            if count:
                failures.append(f"{group} {key[0]}/{key[1]}: {count} XOR polygon(s)")
                for polygon in itertools.islice(region.each(), REPORTED):
                    box = polygon.bbox()
                    failures.append(f"  ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
                                    f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
            if text_changes:
                string, x, y = sorted(base_texts ^ revised_texts)[0]
                failures.append(f"{group} {key[0]}/{key[1]}: {text_changes} text(s) differ, first "
                                f"'{string}' at ({x * dbu:.3f}, {y * dbu:.3f}) um")
        datatypes = " ".join(f"{key[0]}/{key[1]}" for key in members)
        verdict = "same" if differences == 0 else f"{differences} difference(s)"
        print(f"  {group:<12} {datatypes:<32} {verdict}")
    return failures


# Statements of one DEF section, whitespace collapsed, with the count its header gives
def def_section(path, section):
    if not path.is_file():
        raise CheckError(f"no DEF {path}")
    header = re.compile(rf"^\s*{section}\s+(\d+)\s*;\s*$")
    lines = []
    declared = None
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not inside:
                match = header.match(line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if re.match(rf"^\s*END\s+{section}\s*$", line):
                inside = False
                break
            text = " ".join(line.split())
            if text:
                lines.append((number, text))
    if declared is None:
        raise CheckError(f"{path} has no {section} section")
    if inside:
        raise CheckError(f"{path} has no END {section}")
    statements = [" ".join(part.split()) for part in " ".join(text for _, text in lines).split(";") if part.strip()]
    if len(statements) != declared:
        raise CheckError(f"{path} declares {declared} {section} and holds {len(statements)}")
    for statement in statements:
        if not statement.startswith("- "):
            raise CheckError(f"{path}: {section} statement not understood: {statement[:80]}")
    return lines, statements


def via_definitions(path):
    _, statements = def_section(path, "VIAS")
    return {statement.split()[1]: statement for statement in statements}


# Compare the generated vias that the power grid names, since SPECIALNETS
# gives only their names and the router may redefine them
def compare_grid_vias(base_path, revised_path, statements):
    base = via_definitions(base_path)
    revised = via_definitions(revised_path)
    named = {word for statement in statements for word in statement.split()} & (set(base) | set(revised))
    changed = sorted(name for name in named if base.get(name) != revised.get(name))
    print(f"  VIAS         {len(named)} used by the power grid")
    if not changed:
        return []
    failures = [f"VIAS differ: {len(changed)} of those used by the power grid"]
    for name in changed[:REPORTED]:
        failures.append(f"  base:    {base.get(name, 'undefined')[:150]}")
        failures.append(f"  revised: {revised.get(name, 'undefined')[:150]}")
    return failures


def compare_special_nets(base_path, revised_path):
    base_lines, base_statements = def_section(base_path, "SPECIALNETS")
    revised_lines, revised_statements = def_section(revised_path, "SPECIALNETS")
    print(f"  SPECIALNETS  {len(base_statements)} nets, {len(base_lines)} lines in the base, "
          f"{len(revised_statements)} nets, {len(revised_lines)} lines revised")
    failures = compare_grid_vias(base_path, revised_path, base_statements + revised_statements)
    base_texts = [text for _, text in base_lines]
    revised_texts = [text for _, text in revised_lines]
    if base_texts == revised_texts:
        return failures
    first = next((index for index, (old, new) in enumerate(zip(base_texts, revised_texts)) if old != new),
                 min(len(base_texts), len(revised_texts)))
    failures.append(f"SPECIALNETS differ from line {first + 1} of the section "
                    f"({len(base_lines)} and {len(revised_lines)} lines)")
    for number, old in base_lines[first:first + REPORTED]:
        failures.append(f"  base {number}: {old[:150]}")
    for number, new in revised_lines[first:first + REPORTED]:
        failures.append(f"  revised {number}: {new[:150]}")
    return failures


def components(path):
    _, statements = def_section(path, "COMPONENTS")
    placed = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3:
            raise CheckError(f"{path}: component not understood: {statement[:80]}")
        if words[1] in placed:
            raise CheckError(f"{path}: component {words[1]} appears twice")
        placed[words[1]] = statement
    return placed


def compare_components(base_path, revised_path):
    base = components(base_path)
    revised = components(revised_path)
    print(f"  COMPONENTS   {len(base)} in the base, {len(revised)} revised")
    removed = sorted(set(base) - set(revised))
    added = sorted(set(revised) - set(base))
    changed = sorted(name for name in set(base) & set(revised) if base[name] != revised[name])
    if not (removed or added or changed):
        return []
    failures = [f"COMPONENTS differ: {len(removed)} removed, {len(added)} added, {len(changed)} changed"]
    for name in removed[:REPORTED]:
        failures.append(f"  removed: {base[name][:150]}")
    for name in added[:REPORTED]:
        failures.append(f"  added:   {revised[name][:150]}")
    for name in changed[:REPORTED]:
        failures.append(f"  base:    {base[name][:150]}")
        failures.append(f"  revised: {revised[name][:150]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Base layers, power grid and instances of a metal-only revision")
    parser.add_argument("--base", required=True, type=Path, help="GDS of the released base layout")
    parser.add_argument("--revised", required=True, type=Path, help="GDS of the revision")
    parser.add_argument("--base-def", required=True, type=Path, help="DEF of the released base layout")
    parser.add_argument("--revised-def", required=True, type=Path, help="DEF of the revision")
    parser.add_argument("--top", default="blesbok_tcs", help="top cell")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5), metavar="1..4")
    arguments = parser.parse_args()

    started = time.time()
    failures = []
    for path in (arguments.base, arguments.revised, arguments.base_def, arguments.revised_def):
        if not path.is_file():
            raise CheckError(f"no file {path}")

    print("GDS layers outside Metal1..Metal5 and Via1..Via4", flush=True)
    failures += compare_gds(arguments.base, arguments.revised, arguments.top, arguments.threads)

    print("DEF sections", flush=True)
    failures += compare_special_nets(arguments.base_def, arguments.revised_def)
    failures += compare_components(arguments.base_def, arguments.revised_def)

    for failure in failures:
        print(failure)
    elapsed = time.time() - started
    if failures:
        differing = sum(1 for failure in failures if not failure.startswith("  "))
        print(f"FAIL base_layers: {differing} layer(s) or section(s) differ from the base, {elapsed:.0f} s")
        return 1
    print(f"PASS base_layers: base layers, SPECIALNETS with their vias and COMPONENTS unchanged, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, RuntimeError, tree.ParseError) as error:
        print(f"FAIL base_layers: {error}")
        sys.exit(1)
