#!/bin/bash
# four-state run of a check's testbench: sim_check.sh LOG FILELIST TOP
# the cells' timing is off, so a netlist runs from X on their functions alone
log=$1
filelist=$2
top=$3
limit=${SIM_CHECK_TIMEOUT:-1200}
timeout $limit ${SIM_EXE:?} sim -f "$filelist" --top "$top" -nospecify \
	--seed 1 --threads ${SIM_CHECK_THREADS:-4} --error-exit 1 > "$log" 2>&1
status=$?
test $status -eq 124 && echo "simulation timed out after $limit s" >> "$log"
exit $status
