#!/usr/bin/env python3
"""Project check reports"""

import argparse
import pathlib
import re
import sys

# Result lines that each check's report must hold
RESULT_LINES = {
    "scan-shift": [r"PASS scan_shift: "],
    "reset-xcheck": [r"PASS reset_xcheck: "],
    # An OPEN line is printed only for a miss that the pending list names
    "floorplan-final": [r"(PASS|OPEN)  utilization: ", r"PASS  scan_chains: "],
    "spare-check": [r"NOTE  area: ", r"NOTE  utilization: ", r"PASS  mix: ", r"(PASS  distance: |NOTE  distance, )"],
    "tm2-spacing": [r"PASS tm2_spacing: "],
    "em-check": [r"PASS em_check: "],
    "bench-targets": [r"PASS bench_targets: "],
    "clock-report": [rf"PASS clock_report: .* in mode {mode} at the {corner} corner"
                     for mode in ("func", "shift") for corner in ("slow", "fast")],
    "equivalence-final": [r"PASS equivalence: "],
    "base-layers": [r"PASS base_layers: "],
    "register-paths": [rf"PASS register_paths: .* in mode {mode} at the {corner} corner"
                       for mode in ("func", "shift") for corner in ("slow", "fast")],
    "revb-gatesim": [r"PASS  gatesim "],
}
FAILED = re.compile(r"^\s*FAIL\b")


def problems(report, name):
    if name not in RESULT_LINES:
        return [f"no result lines are known for {name}"]
    if not report.is_file():
        return [f"{report} is missing"]
    lines = report.read_text(errors="replace").splitlines()
    found = []
    if not lines or lines[-1] != "exit 0":
        found.append(f"ends {lines[-1]!r}, not 'exit 0'" if lines else "is empty")
    found += [f"holds the failure {line.strip()!r}" for line in lines if FAILED.match(line)]
    for pattern in RESULT_LINES[name]:
        if not any(re.match(pattern, line) for line in lines):
            found.append(f"holds no result line matching {pattern!r}")
    return found


def main():
    parser = argparse.ArgumentParser(description="hold each project check's report to its result lines")
    parser.add_argument("--dir", required=True, help="folder of the reports, one NAME.txt a check")
    parser.add_argument("names", nargs="+", help="checks whose reports must be there")
    args = parser.parse_args()

    folder = pathlib.Path(args.dir)
    failures = 0
    for name in args.names:
        report = folder / f"{name}.txt"
        found = problems(report, name)
        if found:
            failures += 1
            for problem in found:
                print(f"FAIL check_reports: {name}: {problem}")
        else:
            results = sum(1 for line in report.read_text(errors="replace").splitlines()
                          if re.match(r"(PASS|NOTE)\b", line))
            print(f"  {name}: {results} result lines in {report}")
    if failures:
        print(f"FAIL check_reports: {failures} of {len(args.names)} reports in {folder} missing or incomplete")
        return 1
    print(f"PASS check_reports: {len(args.names)} reports in {folder}, each with its result lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
