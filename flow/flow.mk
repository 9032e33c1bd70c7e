# Stages through OpenROAD-flow-scripts

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
FLOW_VIEWS := $(foreach sram,$(FLOW_SRAMS),$(FLOW_WORK)/views/$(sram).lib $(FLOW_WORK)/views/$(sram).lef)
FLOW_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK)

.PHONY: synth floorplan place place-report cts route final gds sram-views

# SRAM views
# The Liberty's 0.04 ns input transition limit stops repair at the slow corner, so the run-time copy drops it and the SDC bounds those pins.
$(FLOW_WORK)/views/%.lib: $(FLOW_SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# The LEF gives no antenna gate area, so routing would never protect the SRAM inputs. The copy gives each input 0.06 um2.
$(FLOW_WORK)/views/%.lef: $(FLOW_SRAM_KIT)/lef/%.lef
	mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

sram-views: $(FLOW_VIEWS)

# Stages
synth: sram-views
	$(FLOW_MAKE) synth

floorplan: synth
	$(FLOW_MAKE) floorplan

place: floorplan
	$(FLOW_MAKE) place

cts: place
	$(FLOW_MAKE) cts

route: cts
	$(FLOW_MAKE) route

# Final report, netlist and GDS, where signoff/ullswater_pae.toml reads them
final: route
	$(FLOW_MAKE) finish

gds: final

# Placed timing at both corners
place-report: place
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_place_report
