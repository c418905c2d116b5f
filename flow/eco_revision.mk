# ECO revision karnali_eco on the base's final layout

# The base's build folder, with its 8_final.odb, 8_final.spef and 1_synth.v. The base's own
# flow builds it unless it names a finished build elsewhere.
ECO_BASE ?= build/flow
ECO_FLOW = build/eco/flow
ECO_BASE_FILES = $(ECO_BASE)/8_final.odb $(ECO_BASE)/8_final.spef $(ECO_BASE)/1_synth.v
ECO_CHECK = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) CHECK_BUILD=build/eco/checks

.PHONY: eco-revision eco-checks check-scan-eco signoff-eco

eco-revision: synth-eco $(if $(filter build/flow,$(ECO_BASE)),final)
	python3 flow/stage.py $(ECO_FLOW) 8_final --after 1_synth --inputs flow/eco_revision.sh flow/eco_revision.tcl \
		flow/eco_revision_route.tcl flow/route_retry.tcl flow/route_attempts.sh flow/eco_patch.py flow/final_swaps.tcl \
		flow/vt_swap.tcl flow/final.tcl flow/gds.sh $(FLOW_TCL) \
		constraints/karnali_func.sdc $(ECO_BASE_FILES) -- \
		env ECO_BASE=$(abspath $(ECO_BASE)) flow/eco_revision.sh $(ECO_FLOW) $(FLOW_OPENROAD)

# The project's own checks on the revision's final layout
check-scan-eco:
	$(ECO_CHECK) check-scan

eco-checks:
	status=0; for check in check-clock-tree check-vt check-utilization check-scan; do \
		$(ECO_CHECK) $$check || status=1; \
	done; exit $$status

signoff-eco: eco-revision
	signoff run signoff/karnali_eco.toml --out $(BUILD)/signoff/eco $(SIGNOFF_ARGS) -D base=$(ECO_BASE)
