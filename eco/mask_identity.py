#!/usr/bin/env python3
"""Mask ECO trigger-word identity"""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

TIME_LIMIT_S = 300
SEEN = re.compile(r"^\[[0-9.]+ ns\]   seen ")
CASE = re.compile(r"^\[[0-9.]+ ns\] vectors: case (\S+)$")


def plusargs(command_file):
    # The run's own plusargs, with each case file by its name alone
    words = {}
    cases = []
    for word in shlex.split(command_file.read_text()):
        if not word.startswith("+"):
            continue
        if word.startswith("+cases="):
            cases = [os.path.basename(path) for path in word[len("+cases="):].split(":")]
        else:
            words[word] = True
    return tuple(sorted(words)), cases


def run_words(command, log, stop_cases=None):
    with open(log, "w") as stream:
        subprocess.run(["bash", "-c", command + " +dump"], stdout=stream, stderr=subprocess.STDOUT,
                       timeout=TIME_LIMIT_S)
    lines = log.read_text(errors="replace").splitlines()
    # The sign-off build appends its own probe lines after the bench's verdict
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    passed = verdicts == ["BENCH PASS"]
    words = []
    for line in lines:
        case = CASE.match(line)
        if stop_cases is not None and case and os.path.basename(case.group(1)) not in stop_cases:
            break
        if SEEN.match(line):
            words.append(line)
    return passed, words


def main():
    parser = argparse.ArgumentParser(description="compare the trigger words of the frozen and patched benches")
    parser.add_argument("--frozen", required=True, help="sign-off folder of the frozen bench")
    parser.add_argument("--patched", required=True, help="sign-off folder of the patched bench")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    frozen_runs = sorted((pathlib.Path(args.frozen) / "bench").glob("run.*.log.cmd"))
    patched_runs = sorted((pathlib.Path(args.patched) / "bench").glob("run.*.log.cmd"))
    if not frozen_runs:
        sys.exit(f"mask_identity: no runs in {args.frozen}/bench")

    # Pair each frozen run with the patched run of the same plusargs, whose case list may go on
    patched_keys = {path: plusargs(path) for path in patched_runs}
    failures = 0
    total = 0
    for frozen_command in frozen_runs:
        name = frozen_command.name[len("run."):-len(".log.cmd")]
        words, cases = plusargs(frozen_command)
        pair = [path for path, (other_words, other_cases) in patched_keys.items()
                if other_words == words and other_cases[:len(cases)] == cases]
        if len(pair) != 1:
            print(f"  {name}: FAIL, {len(pair)} patched runs match it")
            failures += 1
            continue
        patched_command = pair[0]
        extra = patched_keys[patched_command][1][len(cases):]

        # Rerun both with +dump, which prints every word seen at the pins
        frozen_passed, frozen_words = run_words(frozen_command.read_text().strip(), work / f"frozen.{name}.log")
        patched_passed, patched_words = run_words(patched_command.read_text().strip(),
                                                  work / f"patched.{name}.log", set(cases) if extra else None)
        if not (frozen_passed and patched_passed):
            print(f"  {name}: FAIL, BENCH PASS missing (frozen {frozen_passed}, patched {patched_passed})")
            failures += 1
            continue
        if frozen_words != patched_words:
            index = next((i for i, (a, b) in enumerate(zip(frozen_words, patched_words)) if a != b),
                         min(len(frozen_words), len(patched_words)))
            print(f"  {name}: FAIL, {len(frozen_words)} frozen and {len(patched_words)} patched words, "
                  f"first difference at word {index}")
            for side, side_words in (("frozen", frozen_words), ("patched", patched_words)):
                print(f"    {side:8s}{side_words[index] if index < len(side_words) else 'no word'}")
            failures += 1
            continue
        after = f", compared before {' '.join(extra)}" if extra else ""
        print(f"  {name}: {len(frozen_words)} words identical, times included{after}")
        total += len(frozen_words)

    if failures or total == 0:
        print(f"MASK IDENTITY FAIL: {failures} of {len(frozen_runs)} runs differ or failed, {total} words compared")
        return 1
    print(f"MASK IDENTITY PASS: {len(frozen_runs)} runs, {total} words identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
