# Karnali-XP build, test and sign-off
SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build
THREADS ?= 8

.PHONY: all test ci sim units bench-signoff early check signoff help four-state trace-record trace-compare coverage test-checks

all: place

include flow/flow.mk
include flow/checks.mk
include flow/views.mk
include eco/eco.mk
include flow/eco_revision.mk

# Testbench on the RTL
sim:
	tb/run.sh

# Unit benches
units:
	status=0; for bench in tests/unit/*/run.sh; do echo "== $$bench"; bash $$bench || status=1; done; exit $$status

# Four-state simulation in Icarus
four-state:
	checks/four_state.sh

# Cycle-exact trace of the workload against tests/trace/workload.trace
trace-record:
	checks/record_trace.sh

trace-compare:
	checks/compare_trace.sh

# Coverage of the RTL by every bench run
coverage:
	signoff run signoff/karnali.toml --only coverage --out $(BUILD)/signoff/coverage

# Fault tests of the checks above
test-checks:
	status=0; for test in tests/checks/*_fault.sh; do echo "== $$test"; bash $$test || status=1; done; exit $$status

# Sign-off checks that need only the sources
bench-signoff:
	signoff run signoff/karnali.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

# Constraints and taps on the placed database
early: place
	signoff run signoff/karnali.toml --early $(PLACED_ODB) --out $(BUILD)/signoff/early

early-global: global-place
	signoff run signoff/karnali.toml --early $(GLOBAL_ODB) --out $(BUILD)/signoff/ci-early

# Whole sign-off of both revisions. The base's layout, then the revision's layout on the base's,
# the hand-off views of each, and the two sign-off runs side by side, with the project's own checks
# of both levels beside them. SIGNOFF_ARGS passes options such as --record, --release or -j to
# both sign-off runs; each run's log is build/signoff/LEVEL.log.
SIGNOFF_ARGS ?=
OWN_CHECKS = four-state trace-compare check-clock-tree check-vt check-utilization check-scan \
	four-state-eco trace-compare-eco eco-checks
signoff: final eco-revision
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views VIEWS_LEVEL=karnali_eco VIEWS_FINAL=$(ECO_FLOW)/8_final
	mkdir -p $(BUILD)/signoff
	status=0; \
	( failed=0; for check in $(OWN_CHECKS); do \
		echo "== own check $$check"; \
		$(MAKE) --no-print-directory $$check || { failed=1; echo "== own check $$check FAILED"; }; \
	done; exit $$failed ) > $(BUILD)/signoff/own-checks.log 2>&1 & own=$$!; \
	signoff run signoff/karnali.toml --out $(BUILD)/signoff/full $(SIGNOFF_ARGS) \
		> $(BUILD)/signoff/karnali.log 2>&1 & base=$$!; \
	signoff run signoff/karnali_eco.toml --out $(BUILD)/signoff/eco $(SIGNOFF_ARGS) -D base=$(ECO_BASE) \
		> $(BUILD)/signoff/karnali_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	wait $$own || status=1; \
	cat $(BUILD)/signoff/own-checks.log $(BUILD)/signoff/karnali.log $(BUILD)/signoff/karnali_eco.log; \
	grep "== own check" $(BUILD)/signoff/own-checks.log; \
	exit $$status

# Everything that CI runs
test ci: bench-signoff global-place check-floorplan-global early-global

help:
	@echo "make ci       bench, coverage, mutants, flow through placement, floorplan check, early sign-off"
	@echo "make sim      testbench runs on the RTL"
	@echo "make units    unit benches"
	@echo "make four-state    four-state simulation of the RTL in Icarus"
	@echo "make trace-record  record the workload's reference trace (committed sources, passing bench)"
	@echo "make trace-compare rerun the workload and compare its trace cycle by cycle"
	@echo "make coverage      coverage sign-off check of all bench runs"
	@echo "make test-checks   plant faults and expect the project's own checks to fail"
	@echo "make place    synthesis, floorplan, grid, scan replacement, placement"
	@echo "make final    clock tree, routing, fill, parasitics and GDS"
	@echo "make signoff  both revisions' layouts and views, their sign-off runs side by side and the project's own checks"
	@echo "make views    hand-off views of a revision from its final layout (VIEWS_LEVEL, VIEWS_FINAL)"
	@echo "make eco-sources       copy the sources to build/eco/src and apply the ECO revision's patches"
	@echo "make sim-eco           testbench runs on the ECO revision"
	@echo "make units-eco         unit benches on the ECO revision"
	@echo "make four-state-eco    four-state simulation of the ECO revision"
	@echo "make trace-compare-eco the workload trace of the ECO revision against the reference"
	@echo "make synth-eco         synthesis of the ECO revision into build/eco/flow"
	@echo "make registers-eco     registers whose next state the ECO revision changes (ECO_BASE_NETLIST, the base's synthesis)"
	@echo "make eco-revision      the revision's layout from the base's final one (ECO_BASE), under build/eco/flow"
	@echo "make eco-checks        the project's own layout checks on the revision (check-scan-eco alone)"
	@echo "make signoff-eco       the sign-off of the revision, signoff/karnali_eco.toml"
