#!/usr/bin/env bash
# Each patch puts a fault into a copy of the RTL or the testbench, and the throughput run must
# fail on it for the reason given, in Verilator as the sign-off runs the bench. The copy without
# a patch must pass. Run from the repository's top folder.
set -u
out=${1:-build/throughput_cases}
threads=${THREADS:-4}
cells=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
failed=0

# returns the run's log, or an empty name when the bench did not build
run_copy() {
    local name=$1 copy=$out/$1
    rm -rf "$copy" && mkdir -p "$copy" && cp -r rtl tb "$copy"/ || exit 1
    if [ "$name" != unchanged ] && ! patch -s -p1 -d "$copy" < "tests/cases/throughput/$name.patch"; then
        echo "$name: patch does not apply" >&2
        return
    fi
    sed "s|^|$copy/|" tb/sf_tb.f > "$copy/sf_tb.f"
    if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module sf_tb \
            -f "$copy/sf_tb.f" $(for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
            SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do echo "-v $cells/asap7sc7p5t_$group.v"; done) \
            -Mdir "$copy/obj" -o sf_tb > "$copy/build.log" 2>&1; then
        echo "$name: testbench did not build ($copy/build.log)" >&2
        return
    fi
    "$copy/obj/sf_tb" +test=throughput +period_ns=1.176 > "$copy/run.log" 2>&1
    echo "$copy/run.log"
}

mkdir -p "$out"
log=$(run_copy unchanged)
if [ -n "$log" ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "unchanged: run passed"
    grep '^throughput: [0-9]' "$log"
else
    echo "unchanged: run did not pass"
    failed=1
fi

for patch in tests/cases/throughput/*.patch; do
    name=$(basename "$patch" .patch)
    case $name in
        credits_not_withheld) cause="root ports did not stall" ;;
        *) cause="below 3.35" ;;
    esac
    log=$(run_copy "$name")
    if [ -z "$log" ]; then
        failed=1
    elif grep -q '^BENCH PASS$' "$log" || ! grep -q '^BENCH FAIL$' "$log"; then
        echo "$name: run passed or ended without a verdict, should have failed"
        failed=1
    elif ! grep -q "$cause" "$log"; then
        echo "$name: run failed without naming the cause ($cause)"
        failed=1
    else
        echo "$name: run failed as it should"
        grep -E '^throughput: [0-9]|^ERROR' "$log" | head -n 6
    fi
done

exit $failed
