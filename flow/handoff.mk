# Hand-off views for chip integration, from the final database unless HANDOFF_ODB names another

HANDOFF_ODB ?= $(FINAL_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FINAL_RESULTS)/6_final.gds
# The sign-off run of that database, whose extraction the views use
HANDOFF_SIGNOFF ?= build/signoff/ullswater_pae
HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS ?= $(HANDOFF_DIR)-logs
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SDCS := constraints/ullswater_pae.func.sdc constraints/ullswater_pae.shift.sdc
# Files that the committed SDCs source from beside themselves
HANDOFF_SDC_INCLUDES := $(wildcard constraints/*.tcl)

# Sessions as corner:mode:main, run one after another. The main session also writes the abstract, the netlists and
# the resolved functional constraints; the shift session writes the resolved shift constraints and the scan description.
HANDOFF_SESSIONS := ss_100C_1v60:func:1 ss_100C_1v60:shift:0 tt_025C_1v80:func:0 ff_n40C_1v95:func:0

.PHONY: handoff handoff-sdc-faults

# A missing database, GDS, SDC or SRAM view has no rule here, so make stops before any session starts.
# A failed step stops the target before the manifest is written.
handoff: $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SDCS) $(HANDOFF_SDC_INCLUDES) $(FLOW_VIEWS)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	date +%s > $(HANDOFF_LOGS)/start

# Parasitics
	start=$$SECONDS; \
	PAE_HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) flow/scripts/handoff_parasitics $(HANDOFF_ODB) $(HANDOFF_DIR) $(HANDOFF_LOGS) $(HANDOFF_CORNERS) || exit 1; \
	echo "handoff: parasitics took $$((SECONDS - start)) s"

# Sessions
	for session in $(HANDOFF_SESSIONS); do \
	    IFS=: read -r corner mode main <<< "$$session"; \
	    start=$$SECONDS; \
	    log=$(HANDOFF_LOGS)/$$corner.$$mode.log; \
	    PAE_HANDOFF_ODB=$(HANDOFF_ODB) PAE_HANDOFF_CORNER=$$corner PAE_HANDOFF_MODE=$$mode PAE_HANDOFF_MAIN=$$main \
	    PAE_HANDOFF_DIR=$(HANDOFF_DIR) PAE_HANDOFF_LOGS=$(HANDOFF_LOGS) \
	        timeout 3600 openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/handoff_views.tcl > $$log 2>&1 \
	        || { tail -5 $$log; echo "handoff: session $$corner $$mode failed, see $$log"; exit 1; }; \
	    echo "handoff: session $$corner $$mode took $$((SECONDS - start)) s"; \
	done

# Copies
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/ullswater_pae.gds
	cp $(HANDOFF_SDCS) $(HANDOFF_SDC_INCLUDES) $(HANDOFF_DIR)/

# Resolved constraints in fresh sessions
	start=$$SECONDS; \
	flow/scripts/handoff_sdc_check $(HANDOFF_DIR) $(HANDOFF_LOGS) > $(HANDOFF_DIR)/ullswater_pae.sdc_check.txt; \
	status=$$?; \
	cat $(HANDOFF_DIR)/ullswater_pae.sdc_check.txt; \
	echo "handoff: constraint check took $$((SECONDS - start)) s"; \
	exit $$status

# Liberty against the port timing summaries
	tclsh flow/scripts/handoff_liberty_compare.tcl $(HANDOFF_DIR) $(HANDOFF_CORNERS)

# Manifest
	flow/scripts/handoff_manifest $(HANDOFF_DIR) $(HANDOFF_LOGS) $(HANDOFF_ODB) $(HANDOFF_GDS)
	echo "handoff: $$(( $$(date +%s) - $$(cat $(HANDOFF_LOGS)/start) )) s in all"

# The constraint check on deliberate bad inputs, each read after the resolved functional SDC of HANDOFF_DIR.
# Each must fail, and with the message that its input provokes.
HANDOFF_FAULTS := build/checks/handoff_sdc_faults
handoff-sdc-faults:
	@mkdir -p $(HANDOFF_FAULTS); \
	cp $(HANDOFF_LOGS)/physical_masters.txt $(HANDOFF_FAULTS)/; \
	passed=0; \
	failed=0; \
	for entry in 'unknown_command:invalid command name "at_mean_arrival"' \
	             "unmatched_pin:u_merger.no_such_register/D' not found" \
	             'deleted_clock:There are [0-9]* unconstrained endpoints'; do \
	    case=$${entry%%:*}; \
	    expected=$${entry#*:}; \
	    output=$(HANDOFF_FAULTS)/$$case.out; \
	    if PAE_SDC_CHECK_EXTRA=tests/cases/handoff_sdc_$$case.sdc \
	        flow/scripts/handoff_sdc_check $(HANDOFF_DIR) $(HANDOFF_FAULTS) func > $$output 2>&1; then \
	        echo "FAIL  $$case: the check passed, see $$output"; \
	        failed=$$((failed + 1)); \
	    elif grep -q -- "$$expected" $$output; then \
	        echo "pass  $$case: $$(grep -m 1 -- "$$expected" $$output | sed 's/^ *//')"; \
	        passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  $$case: failed, but not with '$$expected', see $$output"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "handoff_sdc_faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
