#!/usr/bin/env python3
"""Bench figures from their own runs"""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each target figure and the run that must print it. The sign-off command
# takes a figure from the workload run where that run prints it, else from
# the first run that does, so the latency figure must not come from the
# workload run, whose ports are in phase.
OWN_RUN = {"latency_cycles": "latency", "throughput_pct": "workload"}


class CheckError(Exception):
    pass


def run_names(path):
    design = json.loads(Path(path).read_text())
    names = {}
    for entry in design["bench"]["plusargs"]:
        words = [word.lstrip("+") for word in entry.split()]
        name = ",".join(words)
        for word in words:
            match = re.fullmatch(r"test=(\w+)", word)
            if match:
                names[match.group(1)] = name
    return names


def figures(log):
    found = {}
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("FIGURE"):
            match = re.fullmatch(r"FIGURE +(\w+) +([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)\s*", line)
            if not match:
                raise CheckError(f"{log}: cannot read '{line.strip()}'")
            found[match.group(1)] = float(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description="The latency and throughput figures come from their own runs")
    parser.add_argument("--logs", default=str(ROOT / "build" / "signoff" / "blesbok_tcs" / "bench"),
                        help="folder of the sign-off command's bench logs")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design.json that names the runs")
    arguments = parser.parse_args()
    folder = Path(arguments.logs)

    names = run_names(arguments.design)
    print(f"Reading the bench logs in {folder}")
    problems = []
    printed = {}
    for test in sorted(set(OWN_RUN.values())):
        if test not in names:
            raise CheckError(f"{arguments.design} has no run +test={test}")
        log = folder / f"run.{names[test]}.log"
        if not log.is_file():
            raise CheckError(f"no log {log}")
        printed[test] = figures(log)
        shown = ", ".join(f"{name} {value:g}" for name, value in printed[test].items()) or "no figure"
        print(f"  run {names[test]}: {shown}")
    for figure, test in OWN_RUN.items():
        if figure not in printed[test]:
            problems.append(f"the {test} run printed no {figure}")
    if "latency_cycles" in printed["workload"]:
        problems.append("the workload run prints latency_cycles, which the sign-off command would judge instead")

    summary = ", ".join(f"{figure} {printed[test][figure]:g} from the {test} run"
                        for figure, test in OWN_RUN.items() if figure in printed[test])
    if problems:
        print(f"FAIL bench_targets: {'; '.join(problems)}")
        return 1
    print(f"PASS bench_targets: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL bench_targets: {error}")
        sys.exit(1)
