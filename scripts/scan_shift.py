#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
CHAINS = 4


class CheckError(Exception):
    pass


# Run a tool into its log, echoing the log's lines where asked
def run(command, log, echo=False):
    print("  $ " + " ".join(str(word) for word in command), flush=True)
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
        for line in process.stdout:
            stream.write(line)
            if echo:
                print("  " + line.rstrip(), flush=True)
        process.wait()
    if process.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {process.returncode}, see {log}:\n" + "\n".join(tail))


# Read the chain list: a 'chain' line, then one line for each flop or lockup latch
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if words[0] == "chain" and len(words) == 5 and words[1].isdigit() and words[4].isdigit():
            current = int(words[1])
            chains[current] = {"input": words[2], "output": words[3], "listed": int(words[4]),
                               "edges": [], "lockups": 0}
        elif words[0] == "flop" and len(words) == 3 and current is not None \
                and words[2].rsplit(":", 1)[-1] in ("rise", "fall"):
            chains[current]["edges"].append(words[2].rsplit(":", 1)[-1])
        elif words[0] == "lockup" and len(words) == 2 and current is not None:
            chains[current]["lockups"] += 1
        else:
            raise CheckError(f"{path}:{number}: cannot read '{text}'")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if chain["input"] != f"dig{index}_data[0]" or chain["output"] != f"trig_data[{index}]":
            raise CheckError(f"chain {index} runs from {chain['input']} to {chain['output']}")
        if len(chain["edges"]) != chain["listed"]:
            raise CheckError(f"chain {index} lists {len(chain['edges'])} flops under a count of {chain['listed']}")
        chain["shifts"] = shift_count(chain["edges"])
    return chains


# A falling-edge flop takes its bit half a cycle after the rising edge and
# passes it on at the next one, so it adds a shift only ahead of another
# falling-edge flop
def shift_count(edges):
    count = 0
    for position, edge in enumerate(edges):
        following = edges[position + 1] if position + 1 < len(edges) else None
        if edge == "rise" or following == "fall":
            count += 1
    return count


# Cell models from Liberty, which leaves out the clock gate
def cell_models(work):
    liberty = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    models = work / "liberty_cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        work / "liberty_cells.log")
    text = models.read_text()
    if "module sg13g2_sdfrbpq_1" not in text or "module sg13g2_dllrq_1" not in text:
        raise CheckError(f"{models} lacks the scan flop or the lockup latch")
    return models


def sources(netlist, work):
    sram = KIT / "sg13g2_sram" / "verilog"
    files = [cell_models(work), ROOT / "tests" / "clock_gate_model.v", KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"]
    files += [sram / f"{name}.v" for name in MACROS]
    files += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    files += [netlist, ROOT / "tests" / "scan_shift_tb.sv"]
    for path in files:
        if not Path(path).is_file():
            raise CheckError(f"missing {path}")
    return files


def simulate_icarus(files, plusargs, work):
    binary = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", binary] + files,
        work / "build.log")
    log = work / "run.log"
    run(["vvp", "-n", binary] + plusargs, log, echo=True)
    return log


def simulate_verilator(files, plusargs, work, threads):
    build = work / "verilator"
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-DFUNCTIONAL",
         "--top-module", "scan_shift_tb", "--x-initial", "unique", "--x-assign", "unique",
         "-j", str(threads), "--Mdir", build, "-o", "scan_shift"] + files, work / "build.log")
    log = work / "run.log"
    run([build / "scan_shift", "+verilator+rand+reset+2", "+verilator+seed+7"] + plusargs, log, echo=True)
    return log


def main():
    parser = argparse.ArgumentParser(description="Flush the four scan chains of a layout's netlist")
    parser.add_argument("--netlist", required=True, help="gate netlist of the layout, scan stitched")
    parser.add_argument("--chains", required=True, help="chain list of the scan stitching")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_shift"))
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    print(f"Reading the chain list {arguments.chains}")
    chains = read_chains(arguments.chains)
    for index in range(CHAINS):
        chain = chains[index]
        print(f"  chain {index}: {chain['input']} to {chain['output']}, {chain['listed']} flops "
              f"({chain['edges'].count('fall')} on the falling edge), {chain['lockups']} lockup latches, "
              f"{chain['shifts']} shifts")

    netlist = Path(arguments.netlist).resolve()
    print(f"Reading the netlist {netlist}")
    text = netlist.read_text()
    lockups_in_netlist = len(re.findall(r"^\s*sg13g2_dllrq_1\s", text, re.MULTILINE))
    lockups_listed = sum(chain["lockups"] for chain in chains.values())
    print(f"  {lockups_in_netlist} lockup latch cells in the netlist, {lockups_listed} listed")
    if lockups_in_netlist != lockups_listed:
        raise CheckError("the chain list and the netlist disagree on the lockup latches")

    print(f"Building and shifting with {arguments.simulator}")
    files = sources(netlist, work)
    plusargs = [f"+shifts{index}={chains[index]['shifts']}" for index in range(CHAINS)]
    if arguments.simulator == "icarus":
        log = simulate_icarus(files, plusargs, work)
    else:
        log = simulate_verilator(files, plusargs, work, arguments.threads)
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]
    results = [re.match(r"Chain (\d+): (\d+) shifts expected, marker after (-?\d+) shifts, (\d+) bits compared, "
                        r"(\d+) mismatches, (\d+) unknown", line) for line in lines if line.startswith("Chain ")]
    if len(verdicts) != 1 or len(results) != CHAINS or not all(results):
        raise CheckError(f"the simulation ended without a verdict for each chain, see {log}")
    flops = "/".join(str(chains[index]["listed"]) for index in range(CHAINS))
    errors = sum(int(result.group(5)) + int(result.group(6)) for result in results)
    measured = "/".join(result.group(3) for result in results)
    expected = "/".join(result.group(2) for result in results)
    if verdicts[0] != "SCAN SHIFT PASS":
        print(f"FAIL scan_shift: {errors} bad or unknown bits, chains shift {measured} against {expected}")
        return 1
    print(f"PASS scan_shift: chains of {flops} flops shift {measured} cycles, 0 bad or unknown bits")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL scan_shift: {error}")
        sys.exit(1)
