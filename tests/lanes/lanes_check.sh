#!/bin/bash
set -u -o pipefail
python=${PYTHON:-python3}
rtl=${LANES_RTL:-rtl}
build=${LANES_BUILD:-build/lanes}
if [ -z "${SIMULATE:-}" ]; then
    echo "FAIL SIMULATE names no simulator (make lanes-check sets it)"
    exit 1
fi
if [ $# -eq 0 ]; then
    echo "usage: tests/lanes/lanes_check.sh LANES..."
    exit 1
fi

figure() {
    awk -v name="$2" '$1 == "FIGURE" && $2 == name { value = $3 } END { print value }' "$1"
}

# Errors other than the bi16 run's own bound of 2 * ceil(256 / LANES), which
# whole candidates miss at 3 and 6 lanes by design.
other_errors() {
    grep '^ERROR' "$1" | grep -vc 'bi 16x16 CUs accepted every [0-9]* cycles, more than [0-9]*$'
}

failed=0
for lanes in "$@"; do
    dir=$build/$lanes
    mkdir -p "$dir"
    if ! $python tests/lanes/set_lanes.py "$rtl" "$dir/rtl" "$lanes" > "$dir/copy.log" 2>&1; then
        cat "$dir/copy.log"
        echo "FAIL lanes $lanes: no RTL copy"
        failed=1
        continue
    fi
    $python -c "
import json
design = json.load(open('design.json'))
print('\n'.join(['$dir/' + name for name in design['files']] + ['tb/models/asap7_cells.sv',
      'tb/models/fakeram_256x128.sv', 'tb/models/fakeram7_64x256.sv'] + design['bench']['files']))
" > "$dir/files.f" || exit 1
    for test in workload bi16; do
        $SIMULATE "$dir/files.f" armc_tb "" +test=$test +period_ns=0.709 > "$dir/$test.log" 2>&1
    done

    # SPECIFIED FIGURES
    # Intervals of whole candidates, and the latency (n0 + 1) * P + s + 12
    # with s the largest stagger among lanes of n0 candidates.
    n0=$(( (64 + lanes - 1) / lanes ))
    uni_bound=$(( 4 * n0 ))
    bi_bound=$(( 8 * n0 ))
    full=$(( 64 % lanes == 0 ? lanes : 64 % lanes ))
    stagger=$(( (full - 1) / 2 ))
    uni_latency=$(( (n0 + 1) * 4 + stagger + 12 ))
    bi_latency=$(( (n0 + 1) * 8 + stagger + 12 ))

    ran=$(figure "$dir/workload.log" lanes)
    uni=$(figure "$dir/workload.log" uni16_interval)
    uni_measured=$(figure "$dir/workload.log" uni16_latency_max)
    bi=$(figure "$dir/bi16.log" bi16_interval)
    bi_measured=$(figure "$dir/bi16.log" bi16_latency_max)
    echo "lanes $lanes: uni 16x16 interval ${uni:-none} (at most $uni_bound), latency ${uni_measured:-none} ($uni_latency);" \
         "bi 16x16 interval ${bi:-none} (at most $bi_bound), latency ${bi_measured:-none} ($bi_latency)"

    problems=()
    [ "$ran" = "$lanes" ] || problems+=("the workload ran with LANES ${ran:-unknown}")
    if [ -z "$uni" ] || [ -z "$bi" ] || [ -z "$uni_measured" ] || [ -z "$bi_measured" ]; then
        problems+=("a figure is missing")
    else
        [ "$uni" -le "$uni_bound" ] || problems+=("uni 16x16 interval $uni over 4 * ceil(64 / $lanes) = $uni_bound")
        [ "$bi" -le "$bi_bound" ] || problems+=("bi 16x16 interval $bi over 8 * ceil(64 / $lanes) = $bi_bound")
        [ "$uni_measured" -eq "$uni_latency" ] || problems+=("uni 16x16 latency $uni_measured, specified $uni_latency")
        [ "$bi_measured" -eq "$bi_latency" ] || problems+=("bi 16x16 latency $bi_measured, specified $bi_latency")
    fi
    for test in workload bi16; do
        log=$dir/$test.log
        if ! grep -q '^BENCH \(PASS\|FAIL\)' "$log"; then
            problems+=("the $test run did not finish (log $log)")
        elif [ "$(other_errors "$log")" -ne 0 ]; then
            problems+=("the $test run has $(other_errors "$log") errors (log $log)")
        elif grep -q '^BENCH FAIL' "$log" && [ -n "$bi" ] && [ "$bi" -le "$bi_bound" ]; then
            echo "note lanes $lanes: the bi16 run misses its own bound of twice ceil(256 / $lanes), as the specification expects"
        fi
    done
    for problem in ${problems[@]+"${problems[@]}"}; do
        echo "FAIL lanes $lanes: $problem"
        failed=1
    done
done

if [ $failed -ne 0 ]; then
    echo "FAIL lane counts $*"
    exit 1
fi
echo "PASS lane counts $*: whole-candidate intervals and specified latencies"
