#!/usr/bin/env python3
"""Mask ECO trigger-word and register identity"""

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
ACCESS = re.compile(r"^\[([0-9.]+) ns\] spi +(read|write) ([0-9a-f]{2}) data ([0-9a-f]{4}) -> miso ([0-9a-f]{8})$")

# Bit 48 of a cal word is the trigger mask. The frozen bench's spare patterns may set it and the
# patched bench's leave it clear, so a write of the staging word's top 16 bits (MEM_DATA3) while
# MEM_ADDR selects the cal memory may differ in its bit 0 and nowhere else.
REG_MEM_ADDR = 0x04
REG_MEM_DATA3 = 0x08
MEM_CAL = 6
MASK_BIT = 0x0001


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


def run_bench(command, log, stop_cases=None):
    with open(log, "w") as stream:
        subprocess.run(["bash", "-c", command + " +dump +trace_access"], stdout=stream, stderr=subprocess.STDOUT,
                       timeout=TIME_LIMIT_S)
    lines = log.read_text(errors="replace").splitlines()
    # The sign-off build appends its own probe lines after the bench's verdict
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    passed = verdicts == ["BENCH PASS"]
    words = []
    accesses = []
    for line in lines:
        case = CASE.match(line)
        if stop_cases is not None and case and os.path.basename(case.group(1)) not in stop_cases:
            break
        if SEEN.match(line):
            words.append(line)
        access = ACCESS.match(line)
        if access:
            time, kind, address, data, miso = access.groups()
            accesses.append((time, kind, int(address, 16), int(data, 16), miso, line))
    return passed, words, accesses


def answers(accesses):
    # What the chip gives back: the time, kind, address and MISO word of each access
    return [f"[{time} ns] spi {kind} {address:02x} -> miso {miso}" for time, kind, address, _, miso, _ in accesses]


def stimulus_differences(frozen, patched):
    # Write data that differ, each allowed only as the mask bit of a cal word
    allowed = 0
    selected = None
    for before, after in zip(frozen, patched):
        _, kind, address, data, _, line = before
        if kind == "write" and address == REG_MEM_ADDR:
            selected = data >> 8
        if data == after[3]:
            continue
        if kind == "write" and address == REG_MEM_DATA3 and selected == MEM_CAL and data ^ after[3] == MASK_BIT:
            allowed += 1
            continue
        return allowed, [f"    frozen  {line}", f"    patched {after[5]}"]
    return allowed, []


def first_difference(frozen, patched):
    index = next((i for i, (a, b) in enumerate(zip(frozen, patched)) if a != b), min(len(frozen), len(patched)))
    lines = []
    for side, items in (("frozen", frozen), ("patched", patched)):
        lines.append(f"    {side:8s}{items[index] if index < len(items) else 'nothing'}")
    return index, lines


def reads(accesses):
    return sum(1 for access in accesses if access[1] == "read")


def main():
    parser = argparse.ArgumentParser(
        description="compare the trigger words and register accesses of the frozen and patched benches")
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
    total_words = 0
    total_accesses = 0
    total_reads = 0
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

        # Rerun both with +dump and +trace_access, which print every word seen at the pins and every
        # register access with its data and MISO word
        frozen_passed, frozen_words, frozen_accesses = run_bench(frozen_command.read_text().strip(),
                                                                 work / f"frozen.{name}.log")
        patched_passed, patched_words, patched_accesses = run_bench(patched_command.read_text().strip(),
                                                                    work / f"patched.{name}.log",
                                                                    set(cases) if extra else None)
        if not (frozen_passed and patched_passed):
            print(f"  {name}: FAIL, BENCH PASS missing (frozen {frozen_passed}, patched {patched_passed})")
            failures += 1
            continue
        if not (frozen_words or frozen_accesses or patched_words or patched_accesses):
            print(f"  {name}: FAIL, nothing to compare (no trigger word and no register access on either side)")
            failures += 1
            continue
        differs = False
        for kind, frozen_items, patched_items in (("words", frozen_words, patched_words),
                                                  ("answers", answers(frozen_accesses), answers(patched_accesses))):
            if frozen_items != patched_items:
                index, lines = first_difference(frozen_items, patched_items)
                print(f"  {name}: FAIL, {len(frozen_items)} frozen and {len(patched_items)} patched {kind}, "
                      f"first difference at {kind[:-1]} {index}")
                print("\n".join(lines))
                differs = True
        masked_writes, lines = stimulus_differences(frozen_accesses, patched_accesses)
        if lines:
            print(f"  {name}: FAIL, write data differ other than in the mask bit of a cal word")
            print("\n".join(lines))
            differs = True
        if differs:
            failures += 1
            continue
        after = f", compared before {' '.join(extra)}" if extra else ""
        print(f"  {name}: {len(frozen_words)} words and {len(frozen_accesses)} register answers "
              f"({reads(frozen_accesses)} reads) identical, times included, "
              f"{masked_writes} cal writes apart in the mask bit{after}")
        total_words += len(frozen_words)
        total_accesses += len(frozen_accesses)
        total_reads += reads(frozen_accesses)

    compared = f"{total_words} words and {total_accesses} register answers ({total_reads} reads) compared"
    if failures or total_words == 0:
        print(f"MASK IDENTITY FAIL: {failures} of {len(frozen_runs)} runs differ or failed, {compared}")
        return 1
    print(f"MASK IDENTITY PASS: {len(frozen_runs)} runs, {compared}, all identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
