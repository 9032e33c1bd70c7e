# Frame close: the metal-only change on the base routed database

FRAME_CLOSE_PATCH := eco/frame_close.patch
FRAME_CLOSE_SOURCE := build/frame_close/source
FRAME_CLOSE_CONFIG := signoff/ullswater_pae_frame_close.toml
FRAME_CLOSE_VARIANT := frame_close
FRAME_CLOSE_RESULTS := $(FLOW_WORK)/results/sky130hd/ullswater_pae/$(FRAME_CLOSE_VARIANT)
FRAME_CLOSE_REPORTS := $(FLOW_WORK)/reports/sky130hd/ullswater_pae/$(FRAME_CLOSE_VARIANT)
FRAME_CLOSE_MAKE := $(FLOW_MAKE) FLOW_VARIANT=$(FRAME_CLOSE_VARIANT)
FRAME_CLOSE_INPUTS := $(FRAME_CLOSE_PATCH) design.json $(wildcard rtl/*.sv) $(wildcard model/*.py) tb/ullswater_pae_tb.sv

.PHONY: frame-close-source frame-close-bench frame-close-synth frame-close frame-close-signoff

# Patched copy of the RTL, model, bench and cases
# The bench reads its cases from the copy, and the copy's design.json names the copy's files. Cases are
# generated again from the patched model, because the change alters the expected vectors of existing cases too.
$(FRAME_CLOSE_SOURCE)/design.json: $(FRAME_CLOSE_INPUTS)
	rm -rf $(FRAME_CLOSE_SOURCE)
	mkdir -p $(FRAME_CLOSE_SOURCE)/tests/cases
	cp -r rtl model tb design.json $(FRAME_CLOSE_SOURCE)/
	patch -d $(FRAME_CLOSE_SOURCE) -p1 --no-backup-if-mismatch < $(FRAME_CLOSE_PATCH)
	sed -i 's#"tests/cases/"#"$(FRAME_CLOSE_SOURCE)/tests/cases/"#' $(FRAME_CLOSE_SOURCE)/tb/ullswater_pae_tb.sv
	grep -q '"$(FRAME_CLOSE_SOURCE)/tests/cases/"' $(FRAME_CLOSE_SOURCE)/tb/ullswater_pae_tb.sv
	sed -e 's#"rtl/#"$(FRAME_CLOSE_SOURCE)/rtl/#' -e 's#"tb/#"$(FRAME_CLOSE_SOURCE)/tb/#' \
	    -e 's#"model/#"$(FRAME_CLOSE_SOURCE)/model/#' -e 's#"tests/cases"#"$(FRAME_CLOSE_SOURCE)/tests/cases"#' \
	    $(FRAME_CLOSE_SOURCE)/design.json > $(FRAME_CLOSE_SOURCE)/design.json.new
	mv $(FRAME_CLOSE_SOURCE)/design.json.new $(FRAME_CLOSE_SOURCE)/design.json
	python3 $(FRAME_CLOSE_SOURCE)/model/gen_cases.py

frame-close-source: $(FRAME_CLOSE_SOURCE)/design.json

# Function of the patched RTL
frame-close-bench: frame-close-source
	signoff run $(FRAME_CLOSE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/frame_close_bench

# Netlist of the patched RTL, by the base's synthesis settings, for the equivalence proof
$(FRAME_CLOSE_RESULTS)/1_2_yosys.v: $(FRAME_CLOSE_SOURCE)/design.json | sram-views
	$(FRAME_CLOSE_MAKE) VERILOG_FILES="$$(ls $(abspath $(FRAME_CLOSE_SOURCE))/rtl/*.sv | sort | tr '\n' ' ')" \
	    $(FRAME_CLOSE_RESULTS)/1_2_yosys.v
	test -f $@

frame-close-synth: $(FRAME_CLOSE_RESULTS)/1_2_yosys.v

# The change on the final database of the ECO rounds
# An attempt whose route needs met5 names the spare at fault, and the next attempt passes it over.
$(FRAME_CLOSE_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/scripts/frame_close.tcl \
		$(FLOW_ROOT)/flow/scripts/eco_routing.tcl
	mkdir -p $(FRAME_CLOSE_RESULTS) $(FRAME_CLOSE_REPORTS)
	rm -f $(FRAME_CLOSE_RESULTS)/6_0_frame_close.odb $(FRAME_CLOSE_REPORTS)/6_0_frame_close.attempt*.rpt
	skip=; \
	for attempt in 1 2 3 4; do \
	    rm -f $(FRAME_CLOSE_RESULTS)/frame_close/skip.txt; \
	    PAE_ECO_INPUT=$< PAE_ECO_OUTPUT=$(FRAME_CLOSE_RESULTS)/6_0_frame_close.odb PAE_FRAME_CLOSE_SKIP="$$skip" \
	        PAE_ECO_WORK=$(FRAME_CLOSE_RESULTS)/frame_close PAE_ECO_REPORT=$(FRAME_CLOSE_REPORTS)/6_0_frame_close.rpt \
	        $(FRAME_CLOSE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/frame_close.tcl RUN_LOG_NAME_STEM=6_0_frame_close \
	        && break; \
	    cp $(FRAME_CLOSE_REPORTS)/6_0_frame_close.rpt $(FRAME_CLOSE_REPORTS)/6_0_frame_close.attempt$$attempt.rpt; \
	    test -s $(FRAME_CLOSE_RESULTS)/frame_close/skip.txt || exit 1; \
	    skip=$$(cat $(FRAME_CLOSE_RESULTS)/frame_close/skip.txt); \
	done; \
	test -f $(FRAME_CLOSE_RESULTS)/6_0_frame_close.odb
	cp $(FRAME_CLOSE_RESULTS)/6_0_frame_close.odb $@
	cp $(ECO_RESULTS)/6_1_fill.sdc $(FRAME_CLOSE_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(FRAME_CLOSE_RESULTS)/6_final.sdc

# Final report, netlist, SPEF and GDS by the flow's own steps
$(FRAME_CLOSE_RESULTS)/6_final.odb: $(FRAME_CLOSE_RESULTS)/6_1_fill.odb
	$(FRAME_CLOSE_MAKE) do-6_report

$(FRAME_CLOSE_RESULTS)/6_final.gds: $(FRAME_CLOSE_RESULTS)/6_final.odb
	$(FRAME_CLOSE_MAKE) do-gds

frame-close: $(FRAME_CLOSE_RESULTS)/6_final.gds $(FRAME_CLOSE_RESULTS)/1_2_yosys.v

# Sign-off of the change, then the project's checks on its database
frame-close-signoff: frame-close
	status=0; \
	signoff run $(FRAME_CLOSE_CONFIG) --out $(SIGNOFF_OUT)/ullswater_pae_frame_close -j 6 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k checks CHECK_ODB=$(FRAME_CLOSE_RESULTS)/6_final.odb \
	    CHECK_SIGNOFF=ullswater_pae_frame_close || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_PLACED=$(FRAME_CLOSE_RESULTS)/6_final.odb || status=1; \
	echo "make frame-close-signoff: exit status $$status"; \
	exit $$status
