# Hand-off views of one revision, from its final layout

FLOW_BUILD ?= build/flow
VIEWS_LEVEL ?= karnali
VIEWS_FINAL ?= $(FLOW_BUILD)/8_final
VIEWS_ODB ?= $(VIEWS_FINAL).odb
VIEWS_SPEF ?= $(VIEWS_FINAL).spef
VIEWS_GDS ?= $(VIEWS_FINAL).gds
VIEWS_DIR = build/views/$(VIEWS_LEVEL)
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
VIEWS_ENV = FLOW_BUILD=$(FLOW_BUILD) VIEWS_LEVEL=$(VIEWS_LEVEL) VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB)

# The flow's own final stage comes first, unless another layout is named.
VIEWS_FINAL_STAGE = $(if $(filter $(FINAL_ODB),$(VIEWS_ODB)),final)

# Each view's log, run time and peak memory go under logs/.
views_run = mkdir -p $(VIEWS_DIR)/logs && set -o pipefail && \
	/usr/bin/time -v -o $(VIEWS_DIR)/logs/$(1).time $(2) 2>&1 | tee $(VIEWS_DIR)/logs/$(1).log

.PHONY: views views-gds views-lef views-liberty views-netlist views-spef views-sdc

views: views-gds views-lef views-liberty views-netlist views-spef views-sdc

views-gds: $(VIEWS_FINAL_STAGE)
	$(call views_run,gds,flow/views_gds.sh $(VIEWS_GDS) $(VIEWS_DIR)/$(VIEWS_LEVEL).gds)

views-lef: $(VIEWS_FINAL_STAGE)
	$(call views_run,lef,env $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views_lef.tcl)

views-netlist: $(VIEWS_FINAL_STAGE)
	$(call views_run,netlist,env $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views_netlist.tcl)

# The kit has one set of extraction rules, so one SPEF serves every corner.
views-spef: $(VIEWS_FINAL_STAGE)
	$(call views_run,spef,flow/views_spef.sh $(VIEWS_SPEF) $(VIEWS_DIR)/$(VIEWS_LEVEL).spef)

# The timing models and the SDC read the SPEF view. Each corner and each mode has a session of its own.
views-liberty: views-spef
	for corner in slow typical fast; do \
		$(call views_run,liberty_$$corner,env $(VIEWS_ENV) VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) flow/views_liberty.tcl) || exit 1; \
	done

views-sdc: views-spef
	for mode in func shift; do \
		$(call views_run,sdc_$$mode,env $(VIEWS_ENV) VIEWS_MODE=$$mode $(VIEWS_OPENROAD) flow/views_sdc.tcl) || exit 1; \
	done
