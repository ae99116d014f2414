#!/usr/bin/env bash
# usage: tools/activity_sim.sh WORK_FOLDER NETLIST RUN [FROM TO]
# Runs the testbench's RUN (its plusargs, such as "test=mbist") on NETLIST with poppy and
# writes the switching activity of the design to WORK_FOLDER/activity.saif, over the whole
# run or between two times, each the name of a FIGURE line that the run prints or a number of
# ns. Exit 0 only when the run ends with BENCH PASS and the activity covers exactly the window.
set -euo pipefail
cd "$(dirname "$0")/.."

work=$1
netlist=$2
run=$3
from_figure=${4:-}
to_figure=${5:-}
read -r bench_top period_ns bench_files < <(python3 -c '
import json
design = json.load(open("design.json"))
print(design["bench"]["top"], design["clocks"][0]["period_ns"], " ".join(design["bench"]["files"]))')
scope=$bench_top.dut
models=${ACTIVITY_MODELS:-}
plusargs=()
for word in $run; do plusargs+=("+${word#+}"); done
plusargs+=("+period_ns=$period_ns")

fail() {
    echo "activity_sim: $1" >&2
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
rm -rf "$work/run" "$work/window" "$work/activity.saif"
mkdir -p "$work"

# whole run
status=0
tools/netlist_sim.sh "$work/run" "$bench_top" "$netlist" $models $bench_files "${plusargs[@]}" \
    --status "$work/run.status" --status-ended --activity "$work/run.saif" --activity-scope "$scope" \
    > "$work/run.log" 2>&1 || status=$?
[ "$status" -eq 0 ] || fail "the run $run exited with $status, see $work/run.log"
[ "$(tail -1 "$work/run.log")" = "BENCH PASS" ] || fail "the run $run did not end with BENCH PASS, see $work/run.log"
if [ -z "$from_figure" ]; then
    mv "$work/run.saif" "$work/activity.saif"
    echo "activity_sim: $run on $netlist, whole run, $(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$work/activity.saif") ps"
    exit 0
fi

# window between two figures, or two times in ns, in picoseconds, the bench's precision
figure_ps() {
    local value=$1
    [[ $value =~ ^[0-9.]+$ ]] || value=$(sed -n "s/^FIGURE $1 \([0-9.]*\)\$/\1/p" "$work/run.log" | tail -1)
    [ -n "$value" ] || fail "the run $run printed no FIGURE $1"
    python3 -c "print(round($value * 1000))"
}
from_ps=$(figure_ps "$from_figure")
to_ps=$(figure_ps "$to_figure")
[ "$to_ps" -gt "$from_ps" ] || fail "$to_figure is not after $from_figure"

# The run is repeated and stopped at the end of the window, so that the activity leaves out
# what the bench does after it.
status=0
tools/netlist_sim.sh "$work/run" "$bench_top" "$netlist" $models $bench_files "${plusargs[@]}" \
    --status "$work/window.status" --status-ended --activity "$work/activity.saif" --activity-scope "$scope" \
    --activity-from "$from_ps" -timeout "$to_ps" > "$work/window.log" 2>&1 || status=$?
# The status gives the last time step before the stop, which lies less than a clock period
# before the window's end when no event falls on it.
read -r ending stop_ps < <(sed -n 2p "$work/window.status")
period_ps=$(python3 -c "print(round($period_ns * 1000))")
[ "$ending" = timeout ] && [ "$stop_ps" -le "$to_ps" ] && [ $((to_ps - stop_ps)) -lt "$period_ps" ] \
    || fail "the repeated run did not stop at $to_ps ps (exit $status), see $work/window.log"
[ "$(grep "^FIGURE $from_figure " "$work/window.log")" = "$(grep "^FIGURE $from_figure " "$work/run.log")" ] \
    || fail "the repeated run moved $from_figure"
duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$work/activity.saif")
[ "$duration" = "$((stop_ps - from_ps))" ] || fail "the activity lasts ${duration:-no} ps, not the window's $((stop_ps - from_ps))"
grep -qx '(TIMESCALE 1 ps)' "$work/activity.saif" || fail "the activity is not in picoseconds"
echo "activity_sim: $run on $netlist, $from_figure to $to_figure, $from_ps to $stop_ps ps"
