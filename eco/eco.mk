# ECO revision karnali_eco, built from a patched copy of the frozen sources

ECO_BUILD = build/eco
ECO_SOURCES = $(ECO_BUILD)/src

.PHONY: eco-sources sim-eco units-eco four-state-eco trace-compare-eco synth-eco registers-eco

eco-sources:
	sh eco/sources.sh

sim-eco: eco-sources
	sh $(ECO_SOURCES)/tb/run.sh

units-eco: eco-sources
	status=0; for bench in $(ECO_SOURCES)/tests/unit/*/run.sh; do echo "== $$bench"; bash $$bench || status=1; done; exit $$status

four-state-eco: eco-sources
	sh $(ECO_SOURCES)/checks/four_state.sh

trace-compare-eco: eco-sources
	sh $(ECO_SOURCES)/checks/compare_trace.sh

synth-eco: eco-sources
	$(MAKE) --no-print-directory -f flow/flow.mk synth FLOW_BUILD=$(ECO_BUILD)/flow KARNALI_RTL=$(ECO_SOURCES)/rtl

# Registers whose next state the revision changes, against the base's synthesis (make synth)
ECO_BASE_NETLIST ?= build/flow/1_synth.v

registers-eco: synth-eco
	python3 eco/registers.py $(ECO_BASE_NETLIST) $(ECO_BUILD)/flow/1_synth.v $(ECO_BUILD)/registers
