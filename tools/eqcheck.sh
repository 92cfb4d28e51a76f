#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -euo pipefail

# Read the run's name, the netlist and the synthesis stages that guide the search
name=${1:-synth}
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(readlink -f "${2:-$root/build/synth/blesbok_tcs.v}")
stages=${3:-$root/build/synth/stages}
design=$(readlink -f "${4:-$root/design.json}")
if [[ -n ${4:-} && ! -f $design ]]; then
    echo "eqcheck: FAIL, no $design"
    exit 1
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Run in the real folder, since eqcheck refuses a path through a link
mkdir -p "${5:-$root/build/eqcheck}"
work=$(readlink -f "${5:-$root/build/eqcheck}")/$name
rm -rf "$work"
mkdir -p "$work/in"
echo "eqcheck: $netlist against the RTL in $work"

# Take the RTL from design.json, whose paths count from the root, else from rtl/ with the package first
cd "$root"
if [[ -f $design ]]; then
    mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
else
    sources=(rtl/tcs_pkg.sv $(ls rtl/*.sv | grep -v '/tcs_pkg\.sv$'))
fi

# Write the reference
echo "eqcheck: reference from ${#sources[@]} sources"
gatesyn ref --top blesbok_tcs \
    --lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    --lib "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
    --lib "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib" \
    --lib "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" \
    --threads 4 -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}" 2> "$work/ref.log" ||
    { echo "eqcheck: FAIL, no reference, see $work/ref.log"; exit 1; }

# Copy the netlist and the synthesis stages that guide the search
cp "$netlist" "$work/in/net.v"
if [[ -d $stages ]]; then
    cp -r "$stages" "$work/in/st"
else
    mkdir "$work/in/st"
fi
sed "s|\$PDK_ROOT|$PDK_ROOT|g" tools/eqcheck.yml > "$work/job.yml"

# Wire the scan enable past its pad in both designs. The pad is compared as a box, so the job's
# constant on the port would not reach the scan flops behind it.
python3 - "$work/in/ref.v" "$work/in/net.v" <<'END'
import re
import sys

for path in sys.argv[1:]:
    text = open(path).read()
    pad = re.search(r"sg13g2_IOPadIn\s+pad_scan_en\s*\((.*?)\);", text, re.S)
    if not pad:
        sys.exit(f"eqcheck: {path} has no pad_scan_en")
    inside = re.search(r"\.p2c\((.*?)\)", pad[1], re.S)[1]
    text = text[:pad.start()] + f"assign {inside} = scan_en;" + text[pad.end():]
    open(path, "w").write(text)
END

# Prove
cd "$work"
status=0
eqcheck --config job.yml > run.log 2>&1 || status=$?
grep -h "Verdict" eqcheck.log run.log | tail -1 || true
if [[ $status -ne 0 ]]; then
    echo "eqcheck: FAIL (exit $status), see $work/eqcheck.log"
    exit 1
fi
echo "eqcheck: PASS"
echo "PASS equivalence: $name netlist equal to the RTL"
