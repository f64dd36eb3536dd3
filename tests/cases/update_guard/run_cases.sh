#!/usr/bin/env bash
# Each patch puts a fault into a copy of the RTL or the testbench, and the misspath run must fail
# on it for the reason given, in Verilator as the sign-off runs the bench. The copy with release
# 1.0's RTL and the present testbench must fail on the design bound too, and the copy without a
# patch must pass. Run from the repository's top folder.
set -u
out=${1:-build/update_guard_cases}
threads=${THREADS:-4}
cells=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
failed=0

# copies are built side by side, one compile job each, since most of a build runs on one thread
copy_source() {
    local name=$1 copy=$out/$1
    rm -rf "$copy" && mkdir -p "$copy" && cp -r tb "$copy"/ || return 1
    if [ "$name" = release_1_0 ]; then
        git archive 2d8e9a4 rtl | tar -x -C "$copy" || return 1
    else
        cp -r rtl "$copy"/ || return 1
    fi
    if [ "$name" != unchanged ] && [ "$name" != release_1_0 ] &&
            ! patch -s -p1 -d "$copy" < "tests/cases/update_guard/$name.patch"; then
        echo "$name: patch does not apply" >&2
        return 1
    fi
    # release 1.0 has no update guard
    while read -r file; do
        if [ -e "$copy/$file" ]; then echo "$copy/$file"; fi
    done < tb/sf_tb.f > "$copy/sf_tb.f"
}

build_copy() {
    local copy=$out/$1
    verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module sf_tb \
        -f "$copy/sf_tb.f" $(for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
        SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do echo "-v $cells/asap7sc7p5t_$group.v"; done) \
        -Mdir "$copy/obj" -o sf_tb > "$copy/build.log" 2>&1
}

cases="unchanged release_1_0"
for patch in tests/cases/update_guard/*.patch; do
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
    "$copy/obj/sf_tb" +test=misspath +period_ns=1.176 > "$copy/run.log" 2>&1
    log=$copy/run.log
    case $name in
        unchanged)
            if grep -q '^BENCH PASS$' "$log" && ! grep -qE 'BENCH FAIL|%Error' "$log"; then
                echo "unchanged: run passed"
                grep -E '^summary: a done miss entry|^FIGURE misses_per_cycle' "$log"
            else
                echo "unchanged: run did not pass"
                failed=1
            fi
            continue ;;
        hold_at_once) cause="no longer drives its case" ;;
        *) cause="over the design bound" ;;
    esac
    if grep -q '^BENCH PASS$' "$log" || ! grep -q '^BENCH FAIL$' "$log"; then
        echo "$name: run passed or ended without a verdict, should have failed"
        failed=1
    elif ! grep -q "$cause" "$log"; then
        echo "$name: run failed without naming the cause ($cause)"
        failed=1
    else
        echo "$name: run failed as it should"
        grep -E '^ERROR|^summary: a done miss entry|^FIGURE misses_per_cycle' "$log" | head -n 4
    fi
done

exit $failed
