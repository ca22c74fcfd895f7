# Humenne-FSC build

.DEFAULT_GOAL := help

include flow/core/core.mk
include flow/chip/chip.mk
include ci.mk
include tools/equiv.mk tools/fourstate.mk tools/scan_shift.mk

.PHONY: help

help:
	@echo "make ci              checks that run on every landing"
	@echo "make core-place      core partition through detailed placement"
	@echo "make chip-place      chip with pads and the core placed"
