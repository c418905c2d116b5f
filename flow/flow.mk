# karnali flow: ORFS synthesis, then our own OpenROAD stages

FLOW_BUILD ?= build/flow
KARNALI_RTL ?= rtl
FLOW_THREADS := 12
FLOW_DONT_USE := $(shell sed -n 's/^set dont_use_cells {\(.*\)}/\1/p' flow/settings.tcl)
FLOW_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/karnali/base
PLACED_ODB = $(FLOW_BUILD)/5_place.odb
FINAL_ODB = $(FLOW_BUILD)/8_final.odb
FLOW_STAGE = python3 flow/stage.py $(FLOW_BUILD)
FLOW_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_TCL = flow/settings.tcl flow/common.tcl
FLOW_MAKE = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(FLOW_BUILD) KARNALI_RTL=$(KARNALI_RTL)

.PHONY: synth floorplan pdn scan place cts grt route eco eco-route eco-swap eco-repair eco-slew final check-floorplan test-flow flow-orfs-synth power-sources layout-picture

# Stages, each redone only when the content of its inputs changes
synth:
	$(FLOW_STAGE) 1_synth --inputs flow/config.mk flow/synth_names.tcl flow/report_units.tcl flow/common.tcl \
		$(sort $(wildcard $(KARNALI_RTL)/*.sv)) -- $(FLOW_MAKE) FLOW_DONT_USE='$(FLOW_DONT_USE)' flow-orfs-synth

floorplan: synth
	$(FLOW_STAGE) 2_floorplan --after 1_synth --inputs flow/floorplan.tcl $(FLOW_TCL) -- \
		$(FLOW_OPENROAD) flow/floorplan.tcl

pdn: floorplan
	$(FLOW_STAGE) 3_pdn --after 2_floorplan --inputs flow/pdn.tcl $(FLOW_TCL) -- \
		$(FLOW_OPENROAD) flow/pdn.tcl

scan: pdn
	$(FLOW_STAGE) 4_scan --after 3_pdn --inputs flow/scan.tcl $(FLOW_TCL) -- \
		$(FLOW_OPENROAD) flow/scan.tcl

place: scan
	$(FLOW_STAGE) 5_place --after 4_scan --inputs flow/place.tcl flow/stitch.tcl $(FLOW_TCL) constraints/karnali_func.sdc -- \
		$(FLOW_OPENROAD) flow/place.tcl

cts: place
	$(FLOW_STAGE) 6_cts --after 5_place --inputs flow/cts.tcl $(FLOW_TCL) constraints/karnali_func.sdc -- \
		$(FLOW_OPENROAD) flow/cts.tcl

grt: cts
	$(FLOW_STAGE) 7_1_grt --after 6_cts --inputs flow/grt.tcl flow/vt_swap.tcl $(FLOW_TCL) constraints/karnali_func.sdc -- \
		$(FLOW_OPENROAD) flow/grt.tcl

route: grt
	$(FLOW_STAGE) 7_2_route --after 7_1_grt --inputs flow/route.tcl $(FLOW_TCL) -- \
		$(FLOW_OPENROAD) flow/route.tcl

eco: route
	$(FLOW_STAGE) 7_3_eco --after 7_2_route --inputs flow/eco.tcl flow/vt_swap.tcl $(FLOW_TCL) constraints/karnali_func.sdc -- \
		$(FLOW_OPENROAD) flow/eco.tcl

eco-route: eco
	$(FLOW_STAGE) 7_4_eco_route --after 7_3_eco --inputs flow/eco_route.tcl flow/route_retry.tcl flow/route_attempts.sh \
		$(FLOW_TCL) constraints/karnali_func.sdc -- \
		flow/route_attempts.sh $(FLOW_BUILD)/7_4_eco_route_access.txt $(FLOW_OPENROAD) flow/eco_route.tcl

eco-swap: eco-route
	$(FLOW_STAGE) 7_5_eco_swap --after 7_4_eco_route --inputs flow/eco_swap.sh flow/eco.tcl flow/vt_swap.tcl flow/drc_route.tcl \
		flow/route_retry.tcl flow/route_attempts.sh \
		$(FLOW_TCL) constraints/karnali_func.sdc -- \
		flow/eco_swap.sh $(FLOW_BUILD) $(FLOW_OPENROAD)

eco-repair: eco-swap
	$(FLOW_STAGE) 7_6_eco_repair --after 7_5_eco_swap --inputs flow/eco_repair.sh flow/eco_route.tcl flow/drc_route.tcl \
		flow/route_retry.tcl flow/route_attempts.sh $(FLOW_TCL) constraints/karnali_func.sdc -- \
		flow/eco_repair.sh $(FLOW_BUILD) $(FLOW_OPENROAD)

eco-slew: eco-repair
	$(FLOW_STAGE) 7_7_eco_slew --after 7_6_eco_repair --inputs flow/eco_slew.tcl flow/route_retry.tcl flow/route_attempts.sh \
		$(FLOW_TCL) constraints/karnali_func.sdc -- \
		flow/route_attempts.sh $(FLOW_BUILD)/7_7_eco_slew_access.txt $(FLOW_OPENROAD) flow/eco_slew.tcl

final: eco-slew
	$(FLOW_STAGE) 8_final --after 7_7_eco_slew --inputs flow/final_swaps.tcl flow/vt_swap.tcl flow/final.tcl \
		flow/report_units.tcl flow/gds.sh $(FLOW_TCL) constraints/karnali_func.sdc -- \
		bash -c '$(FLOW_OPENROAD) flow/final_swaps.tcl && $(FLOW_OPENROAD) flow/final.tcl && \
		UNITS_STAGE=8_final $(FLOW_OPENROAD) flow/report_units.tcl && flow/gds.sh $(FLOW_BUILD)'

# Placed database against the floorplan and scan targets
check-floorplan: place
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) flow/check_floorplan.tcl

# Faults planted in copies, which the flow's checks and check-floorplan must each stop on
test-flow: place
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) tests/flow/flow_checks.tcl
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) tests/flow/moved_macro.tcl

# Synthesis proper. ORFS keeps its own dates, so it starts clean whenever the stamp asks for a run.
# The platform sets DONT_USE_CELLS itself, so only the command line can add to it.
flow-orfs-synth:
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_BUILD))/orfs FLOW_VARIANT=base \
		NUM_CORES=$(FLOW_THREADS) KARNALI_RTL=$(abspath $(KARNALI_RTL)) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
		clean_synth synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_BUILD)/1_synth.odb
	cp $(FLOW_BUILD)/orfs/reports/asap7/karnali/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) flow/report_units.tcl

# Global placement without repair, for CI
GLOBAL_ODB = $(FLOW_BUILD)/5_global.odb

global-place: scan
	$(FLOW_STAGE) 5_global --after 4_scan --inputs flow/global_place.tcl flow/stitch.tcl $(FLOW_TCL) constraints/karnali_func.sdc -- \
		$(FLOW_OPENROAD) flow/global_place.tcl

check-floorplan-global: global-place
	FLOW_BUILD=$(FLOW_BUILD) FLOW_CHECK_DB=$(GLOBAL_ODB) $(FLOW_OPENROAD) flow/check_floorplan.tcl

# Feed points for sign-off's drop analysis, from the power grid. The file is committed, and this
# target writes it again after a change to the grid.
power-sources: pdn
	FLOW_BUILD=$(FLOW_BUILD) POWER_SOURCES=signoff/karnali_power.toml $(FLOW_OPENROAD) flow/power_sources.tcl

# Picture of a layout: macros, cells by unit and pins by edge, with the congested gcells of a
# global router's report where PICTURE_CONGESTION names one
PICTURE_ODB ?= $(FINAL_ODB)
PICTURE_PNG ?= runs/karnali_routed.png

layout-picture:
	openroad -python -no_init -no_splash -exit flow/layout_picture.py $(PICTURE_ODB) $(PICTURE_PNG) $(PICTURE_CONGESTION)
