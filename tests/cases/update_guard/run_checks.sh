#!/usr/bin/env bash
# The update guard check. Each copy is built in Verilator, as the sign-off runs the bench, with
# the checks of tb/checks/guard_checks.sv bound into every slice's update guard. The copy without
# a patch must pass every run of the bench with them. Each faulty copy must fail its run on them
# for the reason given: the sign-off's surviving mutant snap_any stuck at 0 (tests/cases/mutants),
# which counts the age while any entry is done, younger ones too, and hold_at_once (this folder),
# which holds at every done mark, must fail the workload run, in which the unchanged guard never
# holds, on a hold set too early; hold_kept_while_done (checks/), which starts hold as it should
# but keeps it while any entry is done, must fail misspath on a hold kept too long. Run from the
# repository's top folder.
set -u
out=${1:-build/guard_check}
threads=${THREADS:-3}
cells=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
failed=0

declare -A patches=(
    [snap_any_stuck0]=tests/cases/mutants/snap_any_stuck0.patch
    [hold_at_once]=tests/cases/update_guard/hold_at_once.patch
    [hold_kept_while_done]=tests/cases/update_guard/checks/hold_kept_while_done.patch
)
declare -A runs=(
    [snap_any_stuck0]=workload
    [hold_at_once]=workload
    [hold_kept_while_done]=misspath
)
declare -A causes=(
    [snap_any_stuck0]="update guard: hold set while the longest done miss entry has waited"
    [hold_at_once]="update guard: hold set while the longest done miss entry has waited"
    [hold_kept_while_done]="update guard: hold kept after every entry done at its start has closed"
)

copy_source() {
    local name=$1 copy=$out/$1
    rm -rf "$copy" && mkdir -p "$copy" && cp -r rtl tb "$copy"/ || return 1
    if [ "$name" != unchanged ] && ! patch -s -p1 -d "$copy" < "${patches[$name]}"; then
        echo "$name: patch does not apply" >&2
        return 1
    fi
    { sed "s|^|$copy/|" tb/sf_tb.f; echo "$copy/tb/checks/guard_checks.sv"; } > "$copy/sf_tb.f"
}

build_copy() {
    local copy=$out/$1
    verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module sf_tb \
        -f "$copy/sf_tb.f" $(for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
        SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do echo "-v $cells/asap7sc7p5t_$group.v"; done) \
        -Mdir "$copy/obj" -o sf_tb > "$copy/build.log" 2>&1
}

passed() {
    grep -q '^BENCH PASS$' "$1" && ! grep -qE 'BENCH FAIL|%Error' "$1"
}

cases="unchanged snap_any_stuck0 hold_at_once hold_kept_while_done"
mkdir -p "$out"
running=0
for name in $cases; do
    copy_source "$name" || { failed=1; continue; }
    build_copy "$name" &
    running=$((running + 1))
    if [ "$running" -ge "$threads" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

for name in $cases; do
    copy=$out/$name
    if [ ! -x "$copy/obj/sf_tb" ]; then
        echo "$name: testbench did not build ($copy/build.log)"
        failed=1
        continue
    fi
    if [ "$name" = unchanged ]; then
        # every run of the bench, from its list in design.json
        python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' |
        while read -r args; do
            runlog=$copy/run_$(echo "$args" | tr -c 'A-Za-z0-9\n' '_').log
            "$copy/obj/sf_tb" $args > "$runlog" 2>&1
            if passed "$runlog"; then
                echo "unchanged: $args passed with the update guard checks"
            else
                echo "unchanged: $args did not pass ($runlog)"
                exit 1
            fi
        done || failed=1
        continue
    fi
    run=${runs[$name]}
    log=$copy/$run.log
    "$copy/obj/sf_tb" +test=$run +period_ns=1.176 > "$log" 2>&1
    if grep -q '^BENCH PASS$' "$log" && ! grep -q '%Error' "$log"; then
        echo "$name: $run passed, should have failed"
        failed=1
    elif ! grep -q "${causes[$name]}" "$log"; then
        echo "$name: $run failed without naming the cause (${causes[$name]})"
        failed=1
    else
        echo "$name: $run failed as it should"
        grep -m 2 "update guard:" "$log"
    fi
done

exit $failed
