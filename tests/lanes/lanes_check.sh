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

# Each run goes with the windows ahead, as the bench starts a stream, and
# with +together, where windows and descriptors start at the same time.
starts=("ahead" "together")
start_plusargs=("" "+together")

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

    for index in "${!starts[@]}"; do
        start=${starts[$index]}
        for test in workload bi16; do
            $SIMULATE "$dir/files.f" armc_tb "" +test=$test ${start_plusargs[$index]} +period_ns=0.709 \
                > "$dir/${test}_$start.log" 2>&1
        done

        workload_log=$dir/workload_$start.log
        bi16_log=$dir/bi16_$start.log
        ran=$(figure "$workload_log" lanes)
        uni=$(figure "$workload_log" uni16_interval)
        uni_measured=$(figure "$workload_log" uni16_latency_max)
        bi=$(figure "$bi16_log" bi16_interval)
        bi_measured=$(figure "$bi16_log" bi16_latency_max)
        echo "lanes $lanes, windows $start: uni 16x16 interval ${uni:-none} (at most $uni_bound)," \
             "latency ${uni_measured:-none} ($uni_latency); bi 16x16 interval ${bi:-none} (at most $bi_bound)," \
             "latency ${bi_measured:-none} ($bi_latency)"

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
            log=$dir/${test}_$start.log
            if ! grep -q '^BENCH PASS' "$log"; then
                first=$(grep -m1 '^ERROR' "$log")
                problems+=("the $test run did not pass${first:+, first $first} (log $log)")
            fi
        done
        for problem in ${problems[@]+"${problems[@]}"}; do
            echo "FAIL lanes $lanes, windows $start: $problem"
            failed=1
        done
    done
done

if [ $failed -ne 0 ]; then
    echo "FAIL lane counts $*"
    exit 1
fi
echo "PASS lane counts $*: whole-candidate intervals and specified latencies, windows ahead and together"
