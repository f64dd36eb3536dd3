SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
THREADS ?= 4

include tools/tools.mk
-include model/Makefile.inc
-include flow/filter_slice.mk
-include flow/snoop_filter.mk

.PHONY: help
help:
	@echo "targets: kit synth-slice synth-top model test signoff handoff"
