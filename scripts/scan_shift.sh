#!/bin/bash
set -u -o pipefail

stage=${1:?usage: scripts/scan_shift.sh STAGE [NETLIST]}
check_dir=${CHECK_BUILD:-build/checks}/$stage
netlist=${2:-$check_dir/fassaite_armc.v}
models=${CHECK_BUILD:-build/checks}/models/cells.v
python=${PYTHON:-python3}
if [ -z "${SIMULATE:-}" ]; then
    echo "FAIL SIMULATE names no simulator (make scan-shift sets it)"
    exit 1
fi
if [ ! -f "$netlist" ]; then
    echo "FAIL no netlist $netlist"
    exit 1
fi
mkdir -p "$check_dir" "$(dirname "$models")"

# CELL MODELS
if [ ! -f "$models" ] || [ scripts/cell_models.py -nt "$models" ]; then
    $python scripts/cell_models.py "$models" || exit 1
fi

# CHAINS
$python scripts/scan_chains.py "$netlist" "$check_dir/chains.svh" | tee "$check_dir/scan_chains.log"
traced=$?
if [ $traced -ne 0 ]; then
    echo "FAIL scan chains of $netlist could not be traced, so no shift was simulated"
    exit 1
fi

# SHIFT
printf '%s\n' "$models" tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv "$netlist" \
    tb/scan/scan_shift_tb.sv > "$check_dir/scan_files.f"
$SIMULATE "$check_dir/scan_files.f" scan_shift_tb "$check_dir" \
    > "$check_dir/scan_shift.log" 2>&1
simulated=$?
grep -E "^chain|SCAN|ERROR|rror:" "$check_dir/scan_shift.log"

if [ $simulated -ne 0 ] || ! grep -q "^SCAN PASS" "$check_dir/scan_shift.log"; then
    echo "FAIL scan shift of $netlist (log $check_dir/scan_shift.log)"
    exit 1
fi
echo "PASS scan shift of $netlist"
