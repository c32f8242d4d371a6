#!/bin/sh
# ----------------------------------------------------------------
# run_lanes.sh : pace and latency runs at 2 to 8 lanes
# ----------------------------------------------------------------

# Usage: scripts/run_lanes.sh [LANES ...]   (default 2 3 4 5 6 7 8)
# FILE_LIST (default tb/bench.f) and WORK_DIR (default build/lanes)
# change the sources and the build folder.

set -u
cd "$(dirname "$0")/.."

lane_counts=${*:-2 3 4 5 6 7 8}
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

    # Run
    "$work/Vlanes_tb" +test=lanes > "$work/run.log" 2>&1
    grep -E '^(FIGURE|lanes [0-9]|loop latency)' "$work/run.log" | sed "s/^/  /"
    grep '^%Error' "$work/run.log" | head -5 | sed "s/^/  /"
    verdict=$(grep '^BENCH ' "$work/run.log")
    echo "lanes $lanes: ${verdict:-no verdict}"
    if [ "$verdict" != "BENCH PASS" ] || grep -q '%Error' "$work/run.log"; then
        failed="$failed $lanes"
    fi
done

if [ -n "$failed" ]; then
    echo "lane runs failed:$failed"
    exit 1
fi
echo "lane runs passed: $lane_counts"
