#!/bin/sh
# ----------------------------------------------------------------
# run_lanes.sh : pace and latency runs at 2 to 8 lanes
# ----------------------------------------------------------------

# Usage: scripts/run_lanes.sh [LANES ...]   (default 2 3 4 5 6 7 8)
# CASES (default "lanes queued") names the cases run at each count.
# FILE_LIST (default tb/bench.f) and WORK_DIR (default build/lanes)
# change the sources and the build folder.

set -u
cd "$(dirname "$0")/.."

lane_counts=${*:-2 3 4 5 6 7 8}
cases=${CASES:-lanes queued}
file_list=${FILE_LIST:-tb/bench.f}
work_dir=${WORK_DIR:-build/lanes}
failed=""

for lanes in $lane_counts; do
    work=$work_dir/L$lanes
    rm -rf "$work"
    mkdir -p "$work"

    # Build
    if ! verilator --binary --timing -Wno-fatal -j 2 \
            --top-module lanes_tb -GL="$lanes" -Mdir "$work" \
            -f "$file_list" tb/lanes_tb.sv > "$work/build.log" 2>&1; then
        echo "lanes $lanes: build failed, see $work/build.log"
        failed="$failed $lanes"
        continue
    fi

    # Run each case
    for name in $cases; do
        log=$work/$name.log
        "$work/Vlanes_tb" +test="$name" > "$log" 2>&1
        grep -E '^(FIGURE|lanes [0-9]|loop latency)' "$log" | sed "s/^/  /"
        grep '^%Error' "$log" | head -5 | sed "s/^/  /"
        verdict=$(grep '^BENCH ' "$log")
        echo "lanes $lanes, $name: ${verdict:-no verdict}"
        if [ "$verdict" != "BENCH PASS" ] || grep -q '%Error' "$log"; then
            failed="$failed $lanes/$name"
        fi
    done
done

if [ -n "$failed" ]; then
    echo "lane runs failed:$failed"
    exit 1
fi
echo "lane runs passed: $lane_counts ($cases)"
