#!/bin/bash
set -u
record=$1
shift
mkdir -p "$(dirname "$record")" || exit 1
used() { free -m | awk '/^Mem:/ { print $3 }'; }
start_used=$(used)
peak=$start_used
sampler() {
    while sleep 5; do used; done
}
sampler > "$record.samples" &
sampler_pid=$!
/usr/bin/time -f "%e %M" -o "$record.rusage" "$@"
status=$?
kill "$sampler_pid" 2>/dev/null
wait "$sampler_pid" 2>/dev/null
for value in $(cat "$record.samples"); do
    [ "$value" -gt "$peak" ] && peak=$value
done
if read -r seconds largest < <(tail -n 1 "$record.rusage" 2>/dev/null) && [ -n "${largest:-}" ]; then
    printf '%s s, largest process %d MB, machine peak %d MB above the %d MB in use at the start\n' \
        "$seconds" $((largest / 1024)) $((peak - start_used)) "$start_used" > "$record"
else
    echo "no time record: /usr/bin/time did not run" > "$record"
    status=1
fi
rm -f "$record.samples" "$record.rusage"
exit $status
