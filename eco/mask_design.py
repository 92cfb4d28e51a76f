#!/usr/bin/env python3
"""Mask ECO design description"""

import argparse
import json
import os
import re

COPIED = ("rtl", "tb", "model", "tests")


def main():
    parser = argparse.ArgumentParser(description="point the copied design.json into the patched copy")
    parser.add_argument("--root", required=True, help="project root")
    parser.add_argument("--source", required=True, help="patched copy, holding design.json")
    parser.add_argument("--final", help="folder that the copy is moved to, if not where it is")
    args = parser.parse_args()

    root = os.path.realpath(args.root)
    source = os.path.realpath(args.source)
    final = os.path.realpath(args.final or args.source)
    # Keep paths relative to the root where the copy lies under it
    prefix = os.path.relpath(final, root)
    if prefix.startswith(".."):
        prefix = final

    # Point a path into the copy when it names a copied folder
    def moved(path):
        if path.split("/", 1)[0] in COPIED:
            return f"{prefix}/{path}"
        return path

    path_in_argument = re.compile(r"(?<=[=:])((?:%s)/[^\s:]*)" % "|".join(COPIED))

    def moved_plusargs(entry):
        return path_in_argument.sub(lambda match: moved(match.group(1)), entry)

    design_file = os.path.join(source, "design.json")
    with open(design_file) as handle:
        design = json.load(handle)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [moved_plusargs(entry) for entry in bench["plusargs"]]
    design["model"] = moved(design["model"])

    # Check that every rewritten file exists before signoff reads it
    named = design["files"] + bench["files"] + bench["data"] + [design["model"]]
    missing = [path for path in named if not os.path.exists(os.path.join(source, os.path.relpath(
        os.path.join(root, path), final)))]
    if missing:
        raise SystemExit("mask_design: missing in the copy: " + " ".join(missing))

    with open(design_file, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"mask_design: {design_file} points into {prefix}")


if __name__ == "__main__":
    main()
