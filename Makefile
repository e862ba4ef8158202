# Builds both levels of the engine. Stage results go to build/LEVEL/.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/common/platform.mk
include flow/ske_tile/rules.mk
-include flow/corvus_ske/rules.mk
-include checks/checks.mk

help:
	@echo "make tile-synth tile-floorplan tile-place tile-abstract tile-picture"
	@echo "make top-synth top-floorplan top-place"

.PHONY: help
