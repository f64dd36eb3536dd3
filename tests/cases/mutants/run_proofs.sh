#!/usr/bin/env bash
# Survivors of the sign-off's mutant check that cannot change the ports are answered by proofs on
# a copy of the RTL with the mutant's patch. Each proof must end with exit 0, and each control, a
# copy with a change that does alter behaviour, must not. Run from the repository's top folder.
set -u
out=${1:-build/mutant_proofs}
cases=$(realpath tests/cases/mutants)
failed=0

slice_files="sf_pkg.sv sync_cell.sv reset_sync.sv presence_ram.sv lru_ram.sv slice_array.sv slice_compare.sv
    slice_credit.sv slice_decide.sv slice_first_one.sv slice_lookup_queue.sv slice_onehot_mux.sv slice_out_fifo.sv
    slice_pending_table.sv slice_update.sv slice_update_guard.sv filter_slice.sv"
root_files="sf_pkg.sv top_rr.sv top_credit.sv top_arb.sv top_root_port.sv"

# copy of the RTL with one patch; returns its folder, or an empty name
patched_copy() {
    local name=$1 patchfile=$2 copy=$out/$1
    rm -rf "$copy" && mkdir -p "$copy" && cp -r rtl "$copy"/ || exit 1
    if ! patch -s -p1 -d "$copy" < "$patchfile"; then
        echo "$name: patch does not apply" >&2
        return
    fi
    realpath "$copy"
}

# k-induction over the copy with the proof module on top; returns the prover's exit status
induction() {
    local name=$1 copy=$2 top=$3 define=$4 files=$5 job=$out/$1/proof.sby
    {
        printf '[options]\nmode prove\ndepth 4\n\n[engines]\nsmtbmc yices\n\n[script]\n'
        printf 'read_slang -D %s --allow-use-before-declare --top %s %s proof_stand_ins.sv %s.sv\n' \
            "$define" "$top" "$(echo $files)" "$top"
        printf 'prep -top %s\nflatten\nsetundef -undriven -anyseq\n\n[files]\n' "$top"
        for file in $files; do echo "$copy/rtl/$file"; done
        echo "$cases/proof_stand_ins.sv"
        echo "$cases/$top.sv"
    } > "$job"
    sby -f "$job" > "$out/$name/proof.log" 2>&1
}

check() {
    local name=$1 status=$2 expect=$3
    if [ "$expect" = pass ] && [ "$status" -eq 0 ]; then
        echo "$name: proved"
    elif [ "$expect" = fail ] && [ "$status" -ne 0 ]; then
        echo "$name: not proved (exit $status), as a control must"
    else
        echo "$name: exit $status, expected the proof to $expect"
        failed=1
    fi
}

mkdir -p "$out"

# induction proofs, each with its control
while read -r name patchfile top define files expect; do
    copy=$(patched_copy "$name" "$patchfile")
    if [ -z "$copy" ]; then
        failed=1
        continue
    fi
    induction "$name" "$copy" "$top" "$define" "${!files}"
    check "$name" $? "$expect"
    grep -E 'summary: (engine|successful)|DONE' "$out/$name/proof.log" | sed 's/^SBY [0-9:]* /  /'
done <<EOF
open_b_hit1_stuck0 $cases/open_b_hit1_stuck0.patch slice_proof VICTIM_ENTRY slice_files pass
victim_without_reserve $cases/controls/victim_without_reserve.patch slice_proof VICTIM_ENTRY slice_files fail
b_slot_bit2_inverted $cases/b_slot_bit2_inverted.patch slice_proof DECISION_SLOT slice_files pass
b_slot_bit2_plain $cases/controls/b_slot_bit2_plain.patch slice_proof DECISION_SLOT slice_files fail
unsent_reset_set $cases/unsent_reset_set.patch slice_proof UNSENT_ENTRY slice_files pass
unsent_request_without_open $cases/controls/unsent_request_without_open.patch slice_proof UNSENT_ENTRY slice_files fail
unsent_entry38_stuck1 $cases/controls/unsent_entry38_stuck1.patch slice_proof UNSENT_ENTRY slice_files fail
older_reset_lost $cases/older_reset_lost.patch root_port_proof RECORD root_files pass
older_record_bit_lost $cases/controls/older_record_bit_lost.patch root_port_proof RECORD root_files fail
EOF

# equivalence of the register side with its mutant copy, and its control
for entry in "done_match_reset_inverted $cases/done_match_reset_inverted.patch pass" \
             "done_match_inverted $cases/controls/done_match_inverted.patch fail"; do
    read -r name patchfile expect <<< "$entry"
    copy=$(patched_copy "$name" "$patchfile")
    if [ -z "$copy" ]; then
        failed=1
        continue
    fi
    make -s mutant-equiv MUTANT_TOP=top_reg_side MUTANT_COPY="$copy/rtl" MUTANT_WORK="$out/$name/equiv" \
        MUTANT_FILES="sf_pkg.sv sync_cell.sv top_reg_side.sv" MUTANT_CLOCKS=clk \
        MUTANT_RESET="rst_n=0 port_rst_n=0 bridge_rst_n=0" > "$out/$name/equiv.log" 2>&1
    status=$?
    check "$name" $status "$expect"
    grep -E 'Verdict|exit' "$out/$name/equiv.log" | cut -c1-160 | sed 's/^/  /'
done

exit $failed
