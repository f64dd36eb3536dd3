#!/usr/bin/env bash
# Each case feeds make flat-timing a bad input and passes only if the check fails on it.
# Run from the repository's top folder.
set -u
out=${1:-build/flat_timing_cases}
mkdir -p "$out"
failed=0

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if make --no-print-directory flat-timing FLAT_OUT="$out/$name" FLAT_CORNERS=SS \
            FLAT_MODES=func "$@" > "$out/$name.log" 2>&1; then
        echo "$name: check passed, should have failed"
        failed=1
    elif ! grep -q "$pattern" "$out/$name.log"; then
        echo "$name: check failed without naming the cause ($pattern)"
        failed=1
    else
        echo "$name: check failed as it should"
        grep -A1 "^limits:" "$out/$name.log" | tail -n 1
    fi
}

# core clock period cut from 1176 to 900 ps in a copy of the constraints
sed 's/^set core_period 1176$/set core_period 900/' constraints/snoop_filter.sdc \
    > "$out/snoop_filter.sdc"
grep -q '^set core_period 900$' "$out/snoop_filter.sdc" || { echo "period_cut: no period to cut"; exit 1; }
sed "s|^source constraints/snoop_filter.sdc$|source $out/snoop_filter.sdc|" \
    constraints/snoop_filter.func.sdc > "$out/snoop_filter.func.sdc"
expect_failure period_cut "setup slack -" FLAT_SDC_func="$out/snoop_filter.func.sdc"

# slice parasitics missing
expect_failure missing_spef "missing FLAT_SLICE_SPEF" FLAT_SLICE_SPEF="$out/none/%.spef"

exit $failed
