#!/bin/bash
set -u -o pipefail

stage=${1:?usage: scripts/reset_sim.sh STAGE [NETLIST], STAGE rtl, synth or a layout stage}
check_dir=${CHECK_BUILD:-build/checks}/$stage
models=${CHECK_BUILD:-build/checks}/models/cells.v
python=${PYTHON:-python3}
if [ -z "${SIMULATE:-}" ]; then
    echo "FAIL SIMULATE names no simulator (make reset-sim sets it)"
    exit 1
fi
mkdir -p "$check_dir" "$(dirname "$models")"

# SOURCES
# The RTL takes the testbench's models of the kit cells it instantiates; a
# netlist takes models of every cell, written from Liberty.
sram_models="tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv"
if [ "$stage" = rtl ]; then
    $python -c "import json; print('\n'.join(json.load(open('${DESIGN_JSON:-design.json}'))['files']))" \
        > "$check_dir/reset_files.f" || exit 1
    printf '%s\n' tb/models/asap7_cells.sv $sram_models >> "$check_dir/reset_files.f"
else
    if [ "$stage" = synth ]; then
        netlist=${2:-${SYNTH_NETLIST:-build/flow/synth/fassaite_armc.v}}
    else
        netlist=${2:-$check_dir/fassaite_armc.v}
    fi
    if [ ! -f "$netlist" ]; then
        echo "FAIL no netlist $netlist"
        exit 1
    fi
    if [ ! -f "$models" ] || [ scripts/cell_models.py -nt "$models" ]; then
        $python scripts/cell_models.py "$models" || exit 1
    fi
    printf '%s\n' "$models" $sram_models "$netlist" > "$check_dir/reset_files.f"
fi
echo tb/reset/reset_tb.sv >> "$check_dir/reset_files.f"

# SIMULATION
# Every register starts unknown, so only the two resets can clear the outputs.
$SIMULATE "$check_dir/reset_files.f" reset_tb "" > "$check_dir/reset_sim.log" 2>&1
simulated=$?
grep -E "unknown|during reset|edges|RESET|ERROR|rror:" "$check_dir/reset_sim.log" | head -40

if [ $simulated -ne 0 ] || ! grep -q "^RESET PASS" "$check_dir/reset_sim.log"; then
    echo "FAIL reset simulation of $stage (log $check_dir/reset_sim.log)"
    exit 1
fi
echo "PASS reset simulation of $stage"
