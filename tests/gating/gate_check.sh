#!/bin/bash
# Runs bench runs with window fill's gate check bound in:
# gate_check.sh DESIGN_JSON CHECK_DIR TEST...
set -u -o pipefail
design=$1
check_dir=$2
shift 2
python=${PYTHON:-python3}
if [ -z "${SIMULATE:-}" ]; then
    echo "FAIL SIMULATE names no simulator"
    exit 1
fi
mkdir -p "$check_dir"

$python -c "
import json
design = json.load(open('$design'))
print('\n'.join(design['files'] + ['tb/models/asap7_cells.sv', 'tb/models/fakeram_256x128.sv',
      'tb/models/fakeram7_64x256.sv'] + design['bench']['files'] + ['tests/gating/window_fill_gate.sv']))
" > "$check_dir/gate_files.f" || exit 1

failed=0
for test in "$@"; do
    log=$check_dir/gate_$test.log
    $SIMULATE "$check_dir/gate_files.f" armc_tb "" +test=$test +period_ns=0.709 > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL\|gated clock rose" "$log"; then
        grep -m3 "gated clock rose\|BENCH FAIL\|rror" "$log"
        echo "FAIL gate check in run $test (log $log)"
        failed=1
    else
        echo "ok gate check in run $test"
    fi
done
[ $failed -eq 0 ] && echo "PASS window fill's clock is gated off while its queue and template are idle"
exit $failed
