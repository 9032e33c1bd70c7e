# Ullswater-PAE
SHELL := /bin/bash
CONFIG := signoff/ullswater_pae.toml
SIGNOFF_OUT := build/signoff
FLOW_RESULTS := build/flow/results/sky130hd/ullswater_pae/base
# The routed database after the ECO stages (flow/eco.mk), which sign-off and the hand-off read
FINAL_RESULTS := build/flow/results/sky130hd/ullswater_pae/eco

.PHONY: all bench mutants coverage function early signoff ci cases clean

all: place

include flow/recipe.mk
include flow/flow.mk
include flow/eco.mk
include eco/frame_close.mk
# Hand-off views come from the frame close change's database
HANDOFF_ODB ?= $(FRAME_CLOSE_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FRAME_CLOSE_RESULTS)/6_final.gds
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)/ullswater_pae_frame_close
include flow/handoff.mk
-include model/model.mk

# Test inputs, generated from the reference model
cases:
	python3 model/gen_cases.py

# Function, on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# Every check at both levels: the base routed database after its ECO stages, then the frame close
# change on it, each with the project's own checks, then the hand-off views of the change's database. From a clean
# checkout this runs the whole flow first. A failing step does not stop the later ones. SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: eco frame-close
	status=0; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/ullswater_pae -j 6 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k checks CHECK_ODB=$(FINAL_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory frame-close-signoff || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	echo "make signoff: exit status $$status"; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf build/*

-include scripts/checks.mk

# Floorplan and scan targets on the placed database, and the same check on a deliberate bad input
# FLOORPLAN_PLACED names a later database with the same placement, such as the frame close change's
FLOORPLAN_PLACED ?= $(FLOW_RESULTS)/3_place.odb
FLOORPLAN_ENV := PAE_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PAE_PLACED_ODB=$(FLOORPLAN_PLACED) \
	PAE_SCAN_LISTING=$(FLOW_RESULTS)/scan_chains.txt PAE_FLOW_CONFIG=flow/config.mk

.PHONY: check-floorplan check-floorplan-fault
check-floorplan:
	$(FLOORPLAN_ENV) openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-fault:
	! $(FLOORPLAN_ENV) PAE_FLOORPLAN_EDIT=tests/cases/floorplan_turned_macro.tcl openroad -exit -no_init scripts/check_floorplan.tcl > build/check_floorplan_fault.log 2>&1
	grep -q '^FAIL  macro_data_side/g_lane.*1.*u_queue' build/check_floorplan_fault.log
	! $(FLOORPLAN_ENV) PAE_FLOORPLAN_EDIT=tests/cases/floorplan_scan_enable_cut.tcl openroad -exit -no_init scripts/check_floorplan.tcl > build/check_floorplan_fault.log 2>&1
	grep -q '^FAIL  scan_enable: 1 scan flops' build/check_floorplan_fault.log
	! $(FLOORPLAN_ENV) PAE_FLOORPLAN_EDIT=tests/cases/floorplan_sram_register_far.tcl openroad -exit -no_init scripts/check_floorplan.tcl > build/check_floorplan_fault.log 2>&1
	grep -q '^FAIL  sram_capture/u_tset.u_sram_high.*high_read_register.16' build/check_floorplan_fault.log

# Layout picture, committed in runs/: the final database by default, PICTURE_ODB and PICTURE name others
PICTURE_ODB ?= $(FINAL_RESULTS)/6_final.odb
PICTURE ?= runs/routed.png
# 1 marks the spare cells in use
PICTURE_SPARES ?= 0
.PHONY: picture
picture:
	PAE_ODB=$(PICTURE_ODB) PAE_BOXES=build/picture_boxes.txt PAE_MARK_SPARES=$(PICTURE_SPARES) \
	    openroad -exit -no_init scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture_boxes.txt $(PICTURE) 900

# Routing pictures of one flow variant: detailed-route markers and global-route usage by layer
ROUTE_VARIANT ?= base
ROUTE_RUN ?= $(ROUTE_VARIANT)
ROUTE_PICTURES ?= runs
ROUTE_DRC ?= build/flow/reports/sky130hd/ullswater_pae/$(ROUTE_VARIANT)/5_route_drc.rpt
ROUTE_LOG ?= build/flow/logs/sky130hd/ullswater_pae/$(ROUTE_VARIANT)/5_2_route.log
ROUTE_GRID = build/route_pictures/$(ROUTE_VARIANT)_grid.txt
.PHONY: route-pictures route-pictures-fault
route-pictures:
	mkdir -p build/route_pictures $(ROUTE_PICTURES)
	PAE_ODB=build/flow/results/sky130hd/ullswater_pae/$(ROUTE_VARIANT)/5_1_grt.odb PAE_GRID=$(ROUTE_GRID) \
		openroad -exit -no_init -threads 1 scripts/route_grid.tcl > build/route_pictures/$(ROUTE_VARIANT)_grid.log
	$(PYTHON_EXE) scripts/route_markers.py $(ROUTE_DRC) $(ROUTE_GRID) $(ROUTE_PICTURES)/$(ROUTE_RUN)_markers.png \
		--label $(ROUTE_RUN) $(if $(ROUTE_LOG),--log $(ROUTE_LOG))
	$(PYTHON_EXE) scripts/route_usage.py $(ROUTE_GRID) $(ROUTE_PICTURES)/$(ROUTE_RUN)_usage.png --label $(ROUTE_RUN)

# The marker reader on a report line that it can't read
route-pictures-fault:
	mkdir -p build/route_pictures
	! $(PYTHON_EXE) scripts/route_markers.py tests/cases/route_drc_unreadable.rpt /dev/null build/route_pictures/fault.png \
		> build/route_pictures/fault.log 2>&1
	grep -q "route_drc_unreadable.rpt:7: can't read" build/route_pictures/fault.log

# Antenna survey of a routed database: the nets that carry diodes, and whether each breaks a rule without them
SURVEY_ODB ?= $(FINAL_RESULTS)/6_final.odb
SURVEY_GUIDES ?=
SURVEY_NAME ?= final
.PHONY: antenna-survey antenna-survey-fault
antenna-survey:
	mkdir -p build/survey
	PAE_ODB=$(SURVEY_ODB) PAE_GUIDES=$(SURVEY_GUIDES) PAE_SURVEY_DIR=build/survey/$(SURVEY_NAME) \
		openroad -exit -no_init -threads 8 flow/scripts/antenna_survey.tcl > build/survey/$(SURVEY_NAME).log
	python3 scripts/antenna_survey.py build/survey/$(SURVEY_NAME) --label $(SURVEY_NAME)

# The summary on a survey with a line that it can't read
antenna-survey-fault:
	mkdir -p build/survey
	! python3 scripts/antenna_survey.py tests/cases/antenna_survey_unreadable > build/survey/fault.log 2>&1
	grep -q "antennas_without.rpt:6: can't read" build/survey/fault.log

# SRAM derates, generated from the kit's corner Liberty
.PHONY: sram-derate check-sram-derate check-sram-derate-fault
sram-derate:
	scripts/sram_corner_derate

# The committed file must be what the generator writes now.
check-sram-derate:
	@mkdir -p build
	scripts/sram_corner_derate --output build/sram_derate.tcl
	cmp build/sram_derate.tcl constraints/sram_derate.tcl

check-sram-derate-fault:
	@mkdir -p build
	! scripts/sram_corner_derate --typical tests/cases/liberty_without_cells.lib --output build/sram_derate_fault.tcl 2> build/sram_derate_fault.log
	grep -q 'no cell sky130_fd_sc_hd__dfxtp_1' build/sram_derate_fault.log
	test ! -e build/sram_derate_fault.tcl
