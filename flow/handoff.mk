# Hand-off views for chip integration, from the final database unless HANDOFF_ODB names another

HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SDCS := constraints/ullswater_pae.func.sdc constraints/ullswater_pae.shift.sdc
HANDOFF_VIEWS := ullswater_pae.lef ullswater_pae.v ullswater_pae.spef ullswater_pae.func.resolved.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),ullswater_pae_$(corner).lib ullswater_pae_$(corner).port_timing.txt)
HANDOFF_COPIES := ullswater_pae.gds $(notdir $(HANDOFF_SDCS))

.PHONY: handoff

# A missing database, GDS, SDC or SRAM view has no rule here, so make stops before any session starts.
# The sessions run one after another, one corner each, and the slow one also writes the abstract and netlist.
handoff: $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SDCS) $(FLOW_VIEWS)
	mkdir -p $(HANDOFF_DIR)/sessions
	cd $(HANDOFF_DIR) && rm -f $(HANDOFF_VIEWS) $(HANDOFF_COPIES) manifest.txt
	for corner in $(HANDOFF_CORNERS); do \
	    start=$$SECONDS; \
	    log=$(HANDOFF_DIR)/sessions/$$corner.log; \
	    PAE_HANDOFF_ODB=$(HANDOFF_ODB) PAE_HANDOFF_CORNER=$$corner PAE_HANDOFF_DIR=$(HANDOFF_DIR) \
	    PAE_HANDOFF_ABSTRACT=$$([ $$corner = ss_100C_1v60 ] && echo 1 || echo 0) \
	        openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/handoff_views.tcl > $$log 2>&1 \
	        || { tail -5 $$log; echo "handoff: session $$corner failed, see $$log"; exit 1; }; \
	    echo "handoff: session $$corner took $$((SECONDS - start)) s"; \
	done

# Copies
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/ullswater_pae.gds
	cp $(HANDOFF_SDCS) $(HANDOFF_DIR)/

# Manifest
	{ \
	    echo "database $(abspath $(HANDOFF_ODB)), md5 $$(md5sum < $(HANDOFF_ODB) | cut -d ' ' -f 1)"; \
	    echo ""; \
	    printf '%-44s %12s  %s\n' file bytes source; \
	    for file in $(HANDOFF_VIEWS) $(HANDOFF_COPIES); do \
	        test -s $(HANDOFF_DIR)/$$file || { echo "handoff: $$file is missing or empty" >&2; exit 1; }; \
	        case $$file in \
	            *.gds) source=$(abspath $(HANDOFF_GDS)) ;; \
	            *.resolved.sdc) source="the SDC below, with the tree of $(abspath $(HANDOFF_ODB))" ;; \
	            *.sdc) source=constraints/$$file ;; \
	            *) source=$(abspath $(HANDOFF_ODB)) ;; \
	        esac; \
	        printf '%-44s %12s  %s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) "$$source"; \
	    done; \
	} > $(HANDOFF_DIR)/manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt
