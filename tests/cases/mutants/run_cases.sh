#!/usr/bin/env bash
# Each patch puts a surviving mutant of the sign-off's check into a copy of the RTL, and the runs
# named for it must fail on it for the reason given, in Verilator as the sign-off runs the bench.
# The copy without a patch must pass the same runs. Run from the repository's top folder.
set -u
out=${1:-build/mutant_cases}
threads=${THREADS:-4}
cells=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
cases=tests/cases/mutants
failed=0

declare -A runs=(
    [lru_addr2_stuck1]="collide"
    [forward24_stuck1]="collide"
    [req_slot7_bit22_stuck0]="table"
)
declare -A causes=(
    [lru_addr2_stuck1]="victim back-invalidate for line .*, expected line"
    [forward24_stuck1]="forwarded back-invalidate for line .* matches no outstanding fabric snoop"
    [req_slot7_bit22_stuck0]="without a waiting snooped request"
)

# builds the copy; returns its folder, or an empty name when it did not build
build_copy() {
    local name=$1 copy=$out/$1
    rm -rf "$copy" && mkdir -p "$copy" && cp -r rtl tb "$copy"/ || exit 1
    if [ "$name" != unchanged ] && ! patch -s -p1 -d "$copy" < "$cases/$name.patch"; then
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
    echo "$copy"
}

passed() {
    grep -q '^BENCH PASS$' "$1" && ! grep -q 'BENCH FAIL' "$1"
}

mkdir -p "$out"
copy=$(build_copy unchanged)
if [ -z "$copy" ]; then
    failed=1
else
    for run in collide table; do
        "$copy/obj/sf_tb" +test=$run +period_ns=1.176 > "$copy/$run.log" 2>&1
        if passed "$copy/$run.log"; then
            echo "unchanged: $run passed"
        else
            echo "unchanged: $run did not pass"
            failed=1
        fi
    done
fi

for name in lru_addr2_stuck1 forward24_stuck1 req_slot7_bit22_stuck0; do
    copy=$(build_copy "$name")
    if [ -z "$copy" ]; then
        failed=1
        continue
    fi
    for run in ${runs[$name]}; do
        log=$copy/$run.log
        "$copy/obj/sf_tb" +test=$run +period_ns=1.176 > "$log" 2>&1
        if passed "$log" || ! grep -q '^BENCH FAIL$' "$log"; then
            echo "$name: $run passed or ended without a verdict, should have failed"
            failed=1
        elif ! grep -q "${causes[$name]}" "$log"; then
            echo "$name: $run failed without naming the cause (${causes[$name]})"
            failed=1
        else
            echo "$name: $run failed as it should"
            grep -m 2 '^ERROR' "$log"
        fi
    done
done

exit $failed
