#!/usr/bin/env bash
# The credit check, and its cases. Each copy is built in Verilator, as the sign-off runs the
# bench, with the completion credit checks of tb/checks/credit_checks.sv bound into the design.
# The copy without a patch must pass every run of the bench; on each patch, a fault in a copy of
# the RTL or the testbench, the throughput run (the collide run for the back-invalidate hold) must
# fail for the reason given: a slice short of a completion credit fails the slice's or the top
# FIFO's credit check, and a completion FIFO that breaks an order kept for the I/O cache fails the
# FIFO's head or hold check. Run from the top folder.
set -u
out=${1:-build/throughput_cases}
threads=${THREADS:-4}
cells=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
failed=0

# copies are built side by side, one compile job each, since most of a build runs on one thread
copy_source() {
    local name=$1 copy=$out/$1
    rm -rf "$copy" && mkdir -p "$copy" && cp -r rtl tb "$copy"/ || return 1
    if [ "$name" != unchanged ] && ! patch -s -p1 -d "$copy" < "tests/cases/throughput/$name.patch"; then
        echo "$name: patch does not apply" >&2
        return 1
    fi
    { sed "s|^|$copy/|" tb/sf_tb.f; echo "$copy/tb/checks/credit_checks.sv"; } > "$copy/sf_tb.f"
}

build_copy() {
    local copy=$out/$1
    verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module sf_tb \
        -f "$copy/sf_tb.f" $(for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
        SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do echo "-v $cells/asap7sc7p5t_$group.v"; done) \
        -Mdir "$copy/obj" -o sf_tb > "$copy/build.log" 2>&1
}

cases=unchanged
for patch in tests/cases/throughput/*.patch; do
    cases="$cases $(basename "$patch" .patch)"
done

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
    case $name in
        fence_dropped) run="+test=collide +period_ns=1.052" ;;
        *) run="+test=throughput +period_ns=1.176" ;;
    esac
    "$copy/obj/sf_tb" $run > "$copy/run.log" 2>&1
    log=$copy/run.log
    case $name in
        unchanged)
            if grep -q '^BENCH PASS$' "$log" && ! grep -qE 'BENCH FAIL|%Error' "$log"; then
                echo "unchanged: throughput run passed with the credit checks"
                grep '^throughput: [0-9]' "$log"
            else
                echo "unchanged: throughput run did not pass"
                failed=1
            fi
            # every other run of the bench, with the credit checks, from its list in design.json
            python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' |
            while read -r args; do
                case "$args" in "+test=throughput"*) continue ;; esac
                runlog=$copy/run_$(echo "$args" | tr -c 'A-Za-z0-9\n' '_').log
                "$copy/obj/sf_tb" $args > "$runlog" 2>&1
                if grep -q '^BENCH PASS$' "$runlog" && ! grep -qE 'BENCH FAIL|%Error' "$runlog"; then
                    echo "unchanged: $args passed with the credit checks"
                else
                    echo "unchanged: $args did not pass ($runlog)"
                    exit 1
                fi
            done || failed=1
            continue ;;
        credits_not_withheld) cause="root ports did not stall" ;;
        credit_lost_when_full) cause="completion FIFO credit" ;;
        fence_dropped) cause="completion FIFO holds back-invalidates" ;;
        held_before_fill) cause="completion FIFO head" ;;
        *) cause="slice completion credit" ;;
    esac
    if grep -q 'BENCH PASS' "$log"; then
        echo "$name: run passed, should have failed"
        failed=1
    elif ! grep -q "$cause" "$log"; then
        echo "$name: run failed without naming the cause ($cause)"
        failed=1
    else
        echo "$name: run failed as it should"
        grep -E "^ERROR|$cause" "$log" | head -n 3
    fi
done

exit $failed
