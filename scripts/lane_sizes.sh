#!/bin/sh
# ----------------------------------------------------------------
# lane_sizes.sh : size and pace of each lane count
# ----------------------------------------------------------------

# Usage: scripts/lane_sizes.sh OUT_FILE [LANES ...]   (default 2 to 8)
#
# Each count is synthesized and placed (scan flops and chains, setup
# repair) in an outline derived from its own netlist, and its lane run
# gives the symbol cycles and the loop latency.

set -u
cd "$(dirname "$0")/.."

out=$1
shift
lane_counts=${*:-2 3 4 5 6 7 8}
threads=${THREADS:-4}
status=0

printf '%-6s %8s %8s %10s %8s %8s %8s %8s\n' lanes synth placed cell_um2 symbol lane_sym latency setup_ps > "$out"

for lanes in $lane_counts; do
    work=build/lane_sizes/L$lanes
    mkdir -p "$work"

    # Synthesis and placement
    if ! make place LANES="$lanes" OUTLINE=netlist THREADS="$threads" \
            SYNTH="$work/synth" PNR="$work/pnr" > "$work/make.log" 2>&1; then
        echo "lanes $lanes: placement failed, see $work/make.log"
        status=1
        continue
    fi

    # Lane run
    if ! scripts/run_lanes.sh "$lanes" > "$work/lanes.log" 2>&1; then
        echo "lanes $lanes: lane run failed, see $work/lanes.log"
        status=1
    fi

    synth=$(awk '$1 == "total" {print $2}' "$work/synth/cell_counts.txt")
    area=$(sed -n 's/^floorplan: cells \([0-9.]*\) um2.*/\1/p' "$work/pnr/floorplan.log")
    setup=$(awk '/^worst slack max/ {print $4}' "$work/pnr/place.log" | tail -1)
    placed=$(awk '
        /^COMPONENTS/ {inside = 1; next}
        /^END COMPONENTS/ {inside = 0}
        inside && /^ *- / && $3 !~ /^fakeram/ && $3 !~ /^(FILLER|DECAP)/ {count++}
        END {print count + 0}' "$work/pnr/place.def")
    symbol=$(grep -h "^FIGURE symbol_cycles " build/lanes/L$lanes/run.log | awk '{print $3}' | sort -n | tail -1)
    latency=$(grep -h "^FIGURE loop_latency_cycles " build/lanes/L$lanes/run.log | awk '{print $3}' | sort -n | tail -1)
    lane_symbol=""
    [ -n "$symbol" ] && lane_symbol=$((symbol * lanes))

    for figure in "$synth" "$area" "$setup" "$placed" "$symbol" "$latency"; do
        if [ -z "$figure" ]; then
            echo "lanes $lanes: a figure is missing"
            status=1
        fi
    done
    printf '%-6s %8s %8s %10s %8s %8s %8s %8s\n' "$lanes" "${synth:-?}" "${placed:-?}" "${area:-?}" \
        "${symbol:-?}" "${lane_symbol:-?}" "${latency:-?}" "${setup:-?}" >> "$out"
done

cat "$out"
exit $status
