# simulator runs of the project's own checks (scripts/sim_checks.mk)
SIM_CHECK_HOOK := tools/sim_check.sh
SIM_CHECK_TIMEOUT ?= 1200
SIM_CHECK_THREADS ?= $(THREADS)
export SIM_EXE SIM_CHECK_TIMEOUT SIM_CHECK_THREADS
