#!/bin/bash
set -u -o pipefail
if [ $# -lt 5 ]; then
    echo "usage: run_with_checker.sh DESIGN_JSON CHECK_DIR CHECKER NAME RUN..."
    echo "a RUN is a test name or the plusargs of one run"
    exit 1
fi
design=$1
check_dir=$2
checker=$3
name=$4
shift 4
python=${PYTHON:-python3}
if [ -z "${SIMULATE:-}" ]; then
    echo "FAIL SIMULATE names no simulator"
    exit 1
fi
mkdir -p "$check_dir"

# The checker goes last, after the bench it binds into.
$python -c "
import json
design = json.load(open('$design'))
print('\n'.join(design['files'] + ['tb/models/asap7_cells.sv', 'tb/models/fakeram_256x128.sv',
      'tb/models/fakeram7_64x256.sv'] + design['bench']['files'] + ['$checker']))
" > "$check_dir/files.f" || exit 1

failed=0
for run in "$@"; do
    case $run in
        +*) plusargs=$run ;;
        *) plusargs="+test=$run" ;;
    esac
    tag=$(echo "$plusargs" | sed -e 's/+[a-z_]*=//g' -e 's/ \+/_/g')
    log=$check_dir/$tag.log
    $SIMULATE "$check_dir/files.f" armc_tb "" $plusargs +period_ns=0.709 > "$log" 2>&1
    status=$?

    # The checker's own count, which it prints when the run ends
    faults=$(sed -n "s/^$name: \([0-9]*\) faults.*/\1/p" "$log" | tail -1)
    problems=()
    [ $status -eq 0 ] || problems+=("the simulator exited with $status")
    grep -q '^BENCH PASS' "$log" || problems+=("no BENCH PASS")
    if [ -z "$faults" ]; then
        problems+=("no '$name: N faults' line")
    elif [ "$faults" -gt 0 ]; then
        problems+=("$faults faults")
    fi

    if [ ${#problems[@]} -eq 0 ]; then
        echo "ok $name in run $run"
    else
        grep -m3 "^ERROR [0-9.]* ns: $name:" "$log" || grep -m3 '^ERROR' "$log" || tail -3 "$log"
        reasons=$(printf '%s, ' "${problems[@]}")
        echo "FAIL $name in run $run: ${reasons%, } (log $log)"
        failed=1
    fi
done
[ $failed -eq 0 ] && echo "PASS $name: no faults in $# runs"
exit $failed
