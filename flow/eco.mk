# ECO rounds on a routed database, written as a flow variant of their own

ECO_SOURCE ?= base
ECO_VARIANT ?= eco
# Each round is flow/scripts/eco_NAME.tcl, which reads PAE_ECO_INPUT and writes PAE_ECO_OUTPUT. They run in
# this order on the source's 6_final.odb. Flow 1.1 repairs slew and capacitance before detailed routing, so its
# routed database needs no electrical round. Its first round takes the diodes off every net that keeps the
# antenna rules without them (eco_diodes.tcl); run S10 ran only that round and the root round, and missed the
# port window and shift hold, which the ports and hold rounds closed on copies of its database (trials Q1, H4).
# The ports round comes before the hold round, so that hold is repaired on the moved registers too.
ifeq ($(PAE_FLOW),1.0)
ECO_ROUNDS ?= electrical root
else
ECO_ROUNDS ?= diodes root ports hold
endif
# 1 lets a round that meets DRT-1231 run again with that pin's net rerouted, in place of routing the whole design
# again in the same session, and gives the hold round pin access before its change (trials E1 to E4, H6,
# runs/recovery.rst). Flow 1.0 keeps release 1.0's whole reroute.
ifeq ($(PAE_FLOW),1.0)
ECO_ACCESS_RESTART ?= 0
else
ECO_ACCESS_RESTART ?= 1
endif
# Slew and capacitance margin of the electrical round, in percent
ECO_DRV_MARGIN ?= 20
# Extraction rules by flow corner, for rounds that extract
ECO_RCX_RULES ?= slow $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
	fast $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
# Port register window of the ports round, on its extraction at the slow corner, in ns. OpenRCX read the port
# registers about 0.045 ns earlier than sign-off's extraction on Q1, and the round's own routing (a whole reroute
# in Q1) comes after its measurement, so the upper bound stands 0.1 ns inside the window's 3.4 ns: about 0.055 ns
# for the extraction's difference and 0.045 ns for routing changes.
ECO_PORT_LOW ?= 3.05
ECO_PORT_HIGH ?= 3.30
# Buffer ahead of the clock root in the root round
ECO_ROOT_CELL ?= sky130_fd_sc_hd__clkbuf_1
# Sign-off's SPEF folder, when a run of it is newer than the source database. Empty by default, so that a
# rebuild extracts with OpenRCX the same way every time: sign-off runs only after the ECO stages.
ECO_PARASITICS ?=
ECO_MODES ?= func shift
# Delay cells for hold endpoints that repair_timing leaves, smallest delay first
ECO_DELAY_CELLS ?= sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1
# Passes of detailed routing in each round; empty keeps the flow's DETAILED_ROUTE_END_ITERATION
ECO_DROUTE_END_ITERATION ?=

ECO_SOURCE_RESULTS := $(FLOW_WORK)/results/sky130hd/ullswater_pae/$(ECO_SOURCE)
ECO_RESULTS := $(FLOW_WORK)/results/sky130hd/ullswater_pae/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/sky130hd/ullswater_pae/$(ECO_VARIANT)
ECO_MAKE := $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)
ECO_MODE_FILES := $(foreach mode,$(ECO_MODES),$(mode) $(FLOW_ROOT)/constraints/ullswater_pae.$(mode).sdc)
ECO_STEPS := $(ECO_SOURCE_RESULTS)/6_final.odb $(foreach round,$(ECO_ROUNDS),$(ECO_RESULTS)/6_0_eco_$(round).odb)

.PHONY: eco eco-report eco-hold-selftest

# The base flow is brought up to date first, and the rounds rerun only when its database is newer.
ifeq ($(ECO_SOURCE),base)
$(ECO_SOURCE_RESULTS)/6_final.odb: | final
endif

# Rounds: $(1) input database, $(2) round name
# A round that meets DRT-1231 with ECO_ACCESS_RESTART=1 writes the pins to access_pins.txt and stops; it is then
# run once more, with the first run's log, and its report where it wrote one, kept beside the second's
# (eco_routing.tcl, eco_route).
define eco_round_run
PAE_ECO_INPUT=$(1) PAE_ECO_OUTPUT=$(ECO_RESULTS)/6_0_eco_$(2).odb PAE_ECO_WORK=$(ECO_RESULTS)/eco_$(2) \
	PAE_ECO_REPORT=$(ECO_REPORTS)/6_0_eco_$(2).rpt PAE_ECO_PARASITICS=$(ECO_PARASITICS) \
	PAE_ECO_MODES="$(ECO_MODE_FILES)" PAE_ECO_DELAY_CELLS="$(ECO_DELAY_CELLS)" \
	PAE_ECO_DROUTE_END_ITERATION=$(ECO_DROUTE_END_ITERATION) PAE_ECO_ROOT_CELL=$(ECO_ROOT_CELL) \
	PAE_ECO_DRV_MARGIN=$(ECO_DRV_MARGIN) PAE_ECO_RCX_RULES="$(ECO_RCX_RULES)" \
	PAE_ECO_PORT_LOW=$(ECO_PORT_LOW) PAE_ECO_PORT_HIGH=$(ECO_PORT_HIGH) \
	PAE_ECO_SDC=$(ECO_SOURCE_RESULTS)/6_1_fill.sdc PAE_ECO_ACCESS_RESTART=$(ECO_ACCESS_RESTART) \
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_$(2).tcl RUN_LOG_NAME_STEM=6_0_eco_$(2)
endef
define eco_round
$(ECO_RESULTS)/6_0_eco_$(2).odb: $(1) $(FLOW_ROOT)/flow/scripts/eco_$(2).tcl $(FLOW_ROOT)/flow/scripts/eco_routing.tcl \
		$(filter %.sdc,$(ECO_MODE_FILES))
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $$@ $(ECO_RESULTS)/eco_$(2)/access_pins.txt
	$(call eco_round_run,$(1),$(2)) || { test -s $(ECO_RESULTS)/eco_$(2)/access_pins.txt && \
	    cp $(FLOW_WORK)/logs/sky130hd/ullswater_pae/$(ECO_VARIANT)/6_0_eco_$(2).log \
	       $(FLOW_WORK)/logs/sky130hd/ullswater_pae/$(ECO_VARIANT)/6_0_eco_$(2).first.log && \
	    { test ! -f $(ECO_REPORTS)/6_0_eco_$(2).rpt || cp $(ECO_REPORTS)/6_0_eco_$(2).rpt $(ECO_REPORTS)/6_0_eco_$(2).first.rpt; } && \
	    $(call eco_round_run,$(1),$(2)); }
	test -f $$@
endef
$(foreach index,$(shell seq $(words $(ECO_ROUNDS))),$(eval $(call eco_round,$(word $(index),$(ECO_STEPS)),$(word $(index),$(ECO_ROUNDS)))))

# Final report, netlist, SPEF and GDS of the variant, by the flow's own steps
# The rounds only add or resize cells, so every object that the source's flow SDC names is still there.
$(ECO_RESULTS)/6_1_fill.odb: $(lastword $(ECO_STEPS))
	cp $< $@
	cp $(ECO_SOURCE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_SOURCE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_MAKE) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_MAKE) do-gds

eco: $(ECO_RESULTS)/6_final.gds

eco-report: $(ECO_RESULTS)/6_1_fill.odb
	cat $(foreach round,$(ECO_ROUNDS),$(ECO_REPORTS)/6_0_eco_$(round).rpt)

# The hold round's placement check after its antenna rounds, on a routed database (the ECO stage's final one
# unless ECO_SELFTEST_ODB names another), with the scheduler padding of the flow's configuration. The database
# is not built here: a missing one stops the target.
ECO_SELFTEST_ODB ?= $(FLOW_WORK)/results/sky130hd/ullswater_pae/eco/6_final.odb
ECO_SCHEDULER_PADDING := $(shell sed -n 's/^export PAE_SCHEDULER_PADDING *= *//p' $(FLOW_ROOT)/flow/config.mk)
eco-hold-selftest:
	test -f $(ECO_SELFTEST_ODB)
	test -n "$(ECO_SCHEDULER_PADDING)"
	PAE_ECO_INPUT=$(ECO_SELFTEST_ODB) PAE_ECO_WORK=build/checks/eco_hold_selftest \
	    PAE_SCHEDULER_PADDING=$(ECO_SCHEDULER_PADDING) openroad -exit -no_init flow/scripts/eco_hold_placement_selftest.tcl
