# Karnali-XP build, test and sign-off
SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build
THREADS ?= 8

.PHONY: all test ci sim units bench-signoff early check signoff help

all: place

include flow/flow.mk

# Testbench on the RTL
sim:
	tb/run.sh

# Unit benches
units:
	set -e; for bench in tests/unit/*/run.sh; do echo "== $$bench"; bash $$bench; done

# Sign-off checks that need only the sources
bench-signoff:
	signoff run signoff/karnali.toml --only lock,design,bench --out $(BUILD)/signoff/ci-function

# Constraints and taps on the placed database
early: place
	signoff run signoff/karnali.toml --early $(PLACED_ODB) --out $(BUILD)/signoff/early

early-global: global-place
	signoff run signoff/karnali.toml --early $(GLOBAL_ODB) --out $(BUILD)/signoff/ci-early

# Everything that CI runs
test ci: bench-signoff global-place check-floorplan-global early-global

help:
	@echo "make ci       bench, mutants, flow through placement, floorplan check, early sign-off"
	@echo "make sim      testbench runs on the RTL"
	@echo "make units    unit benches"
	@echo "make place    synthesis, floorplan, grid, scan replacement, placement"
