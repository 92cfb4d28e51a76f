#!/usr/bin/env python3
# Worst sign-off paths by mode and corner

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"FAIL signoff_paths: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(message, file=sys.stderr)


def configured(config_path):
    """Modes and corners of a sign-off configuration and the files it includes."""
    modes, corners = [], []
    pending = [config_path]
    while pending:
        path = pending.pop()
        try:
            config = tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {path}: {error}")
        modes += [mode["name"] for mode in config.get("mode", [])]
        corners += [corner["name"] for corner in config.get("corner", [])]
        includes = config.get("include", [])
        pending += [Path(name) for name in ([includes] if isinstance(includes, str) else includes)]
    return modes, corners


def point(lines, index, label):
    """Name and description of a Startpoint or Endpoint line, which may wrap."""
    text = lines[index][len(label):].strip()
    name, _, description = text.partition(" ")
    if not description and index + 1 < len(lines) and lines[index + 1].lstrip().startswith("("):
        description = lines[index + 1].strip()
    return name, description


def paths(report):
    """Every path of a timing report, with its slack."""
    lines = report.read_text().splitlines()
    found = []
    for index, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            found.append({"start": point(lines, index, "Startpoint:")[0]})
        elif line.startswith("Endpoint:") and found:
            found[-1]["end"], found[-1]["end_description"] = point(lines, index, "Endpoint:")
        elif line.startswith("Path Group:") and found:
            found[-1]["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:") and found:
            found[-1]["type"] = line.split(":", 1)[1].strip()
        else:
            match = re.match(r"\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)", line)
            if match and found:
                found[-1]["slack"] = float(match.group(1))
    for path in found:
        missing = {"end", "group", "type", "slack"} - path.keys()
        if missing:
            fail(f"{report}: the path from {path['start']} has no {', '.join(sorted(missing))}")
    return found


def check_kind(path):
    description = path["end_description"]
    for word in ("recovery", "removal"):
        if f"{word} check" in description:
            return word
    kind = "setup" if path["type"] == "max" else "hold"
    return f"{kind} at output" if "output port" in description else kind


def main():
    parser = argparse.ArgumentParser(description="Print the worst setup and hold path of each mode and corner of a sign-off run as a reStructuredText table.")
    parser.add_argument("run", type=Path, nargs="?", default=Path("build/signoff/blesbok_tcs"),
                        help="report folder of the sign-off command (default: %(default)s)")
    parser.add_argument("--config", type=Path, default=Path("signoff/blesbok_tcs.toml"),
                        help="sign-off configuration that names the modes and corners (default: %(default)s)")
    arguments = parser.parse_args()

    modes, corners = configured(arguments.config)
    if not modes or not corners:
        fail(f"{arguments.config} names no mode or no corner")
    progress(f"{len(modes)} modes and {len(corners)} corners in {arguments.config}")

    # Read the figures that the sign-off command took from the same reports
    summary = arguments.run / "report.json"
    try:
        figures = json.loads(summary.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {summary}: {error}")

    # Take the worst path of each report and hold it to the run's own figure
    rows = []
    for mode in modes:
        for corner in corners:
            for side in ("setup", "hold"):
                report = arguments.run / "timing" / mode / corner / f"{side}.rpt"
                if not report.is_file():
                    fail(f"no {side} report for mode {mode} at corner {corner} ({report})")
                found = paths(report)
                if not found:
                    fail(f"{report} holds no path")
                worst = min(found, key=lambda path: path["slack"])
                figure = figures.get(f"{side}_slack_{mode}_{corner}_ns")
                if figure is None:
                    fail(f"{summary} has no {side} slack for mode {mode} at corner {corner}")
                if abs(figure - worst["slack"]) > 0.00051:
                    fail(f"{report} gives {worst['slack']:.4f} ns at worst, the run's figure {figure:.4f} ns")
                progress(f"{mode} {corner} {side}: {len(found)} paths, worst {worst['slack']:+.4f} ns")
                rows.append((f"``{mode}``", f"``{corner}``", check_kind(worst), f"{worst['slack']:+.3f}",
                             worst["group"], f"``{worst['start']}``", f"``{worst['end']}``"))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [("Mode", "Corner", "Check", "Slack (ns)", "Path group", "Startpoint", "Endpoint")] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
