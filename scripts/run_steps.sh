#!/usr/bin/env bash
# ----------------------------------------------------------------
# run_steps.sh : run named make steps and count the results
# ----------------------------------------------------------------
# Usage: run_steps.sh LOG_DIR STEP [STEP ...]   (each STEP is a make target)

log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
failed_steps=()

for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failed_steps+=("$step")
    fi
    printf '%-22s %s  %4d s\n' "$step" "$result" $(( $(date +%s) - start ))
    if [ "$result" = FAIL ]; then
        tail -25 "$log_dir/$step.log" | sed 's/^/    /'
    fi
done

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
