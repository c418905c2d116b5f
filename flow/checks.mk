# Physical checks on the final layout, and their fault tests

FLOW_BUILD ?= build/flow
CHECK_DB ?= $(FLOW_BUILD)/8_final.odb
# The kit has one set of extraction rules, so every corner reads the same SPEF.
CHECK_SPEF_SLOW ?= $(FLOW_BUILD)/8_final.spef
CHECK_SPEF_FAST ?= $(FLOW_BUILD)/8_final.spef
CHECK_SPEF_TYPICAL ?= $(FLOW_BUILD)/8_final.spef
CHECK_NETLIST ?= $(FLOW_BUILD)/8_final.v
CHECK_BUILD ?= build/checks
CHECK_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

.PHONY: check-clock-tree check-vt check-utilization check-scan

check-clock-tree:
	CHECK_DB=$(CHECK_DB) CHECK_SPEF_SLOW=$(CHECK_SPEF_SLOW) CHECK_SPEF_FAST=$(CHECK_SPEF_FAST) \
		CHECK_SPEF_TYPICAL=$(CHECK_SPEF_TYPICAL) CHECK_WORK=$(CHECK_BUILD)/clock_tree \
		$(CHECK_OPENROAD) checks/clock_tree.tcl

check-vt:
	CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) checks/vt_share.tcl

check-utilization:
	CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) checks/utilization.tcl

# The netlist may also be a database, whose netlist the check writes first
check-scan:
	CHECK_WORK=$(CHECK_BUILD)/scan_shift checks/scan_shift.sh $(CHECK_NETLIST)
