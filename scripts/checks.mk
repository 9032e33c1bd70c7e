# The project's own checks, beside signoff, run from the project root
# CHECK_ODB names a database in place of the flow's newest, CHECK_LISTING a scan chain listing.

CHECK_ODB ?=
CHECK_LISTING ?=
# The sign-off run whose parasitics the checks read, by its folder under build/signoff
CHECK_SIGNOFF ?= ullswater_pae
CHECK_ENV := PAE_CHECK_ODB=$(CHECK_ODB) $(if $(CHECK_LISTING),PAE_CHECK_LISTING=$(CHECK_LISTING)) PAE_CHECK_SIGNOFF=$(CHECK_SIGNOFF)
CHECK_OPENROAD := openroad -exit -no_init

.PHONY: checks scan-sim xcheck gray-report clock-report port-timing risk-report check-faults

checks: scan-sim xcheck gray-report clock-report port-timing risk-report

scan-sim:
	$(CHECK_ENV) scripts/scan_shift_sim

xcheck:
	$(CHECK_ENV) scripts/xcheck

gray-report:
	$(CHECK_ENV) $(CHECK_OPENROAD) scripts/gray_report.tcl

clock-report:
	$(CHECK_ENV) $(CHECK_OPENROAD) scripts/clock_report.tcl

port-timing:
	$(CHECK_ENV) $(CHECK_OPENROAD) scripts/port_timing.tcl

# Figures of the known risks at ss, tt and ff, for the sign-off analysis
risk-report:
	$(CHECK_ENV) $(CHECK_OPENROAD) scripts/risk_report.tcl

# Each check on its deliberate bad input must fail, and with the item that the input breaks. The inputs are judged
# with an empty open-item list, but for two runs of the clock report that show that a row covers only its own item
# and only up to its figure.
# The clock report can show its fault only on a database with a clock tree.
check-faults:
	@mkdir -p build/checks/faults; \
	passed=0; \
	failed=0; \
	fault() { \
	    case=$$1; \
	    expected=$$2; \
	    shift 2; \
	    output=build/checks/faults/$$case.out; \
	    if $(CHECK_ENV) PAE_CHECK_EDIT=tests/cases/$$case.tcl PAE_CHECK_PENDING=$${pending:-tests/cases/clock_pending_none} \
	        "$$@" > $$output 2>&1; then \
	        echo "FAIL  $$case: the check passed, see $$output"; \
	        failed=$$((failed + 1)); \
	    elif grep -q "$$expected" $$output; then \
	        echo "pass  $$case: $$(grep -m 1 "$$expected" $$output)"; \
	        passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  $$case: failed, but not with '$$expected', see $$output"; \
	        failed=$$((failed + 1)); \
	    fi; \
	}; \
	fault scan_chain_skip '^FAIL  chain 3 ' scripts/scan_shift_sim; \
	fault xcheck_sram_on_vec_valid '^FAIL  vec_valid ' scripts/xcheck; \
	fault gray_bit_detour '^FAIL  lane 2 write pointer, ss_100C_1v60 .*spread over' $(CHECK_OPENROAD) scripts/gray_report.tcl; \
	fault clock_late_capture_register '^FAIL  rclk1, capture registers ' $(CHECK_OPENROAD) scripts/clock_report.tcl; \
	fault clock_late_sram_clock '^FAIL  clk_core, flops and SRAM clock pins .* to u_tset.u_sram_low.u_macro/clk0 ' $(CHECK_OPENROAD) scripts/clock_report.tcl; \
	pending=tests/cases/clock_pending_skew; \
	fault clock_late_sram_and_capture '^FAIL  rclk1, capture registers ' $(CHECK_OPENROAD) scripts/clock_report.tcl; \
	grep -q '^OPEN  clk_core, flops and SRAM clock pins' build/checks/faults/clock_late_sram_and_capture.out || \
	    { echo "FAIL  clock_late_sram_and_capture: the listed skew item is not OPEN"; failed=$$((failed + 1)); }; \
	pending=tests/cases/clock_pending_skew_tight; \
	fault clock_late_sram_listed '^FAIL  clk_core, flops and SRAM clock pins .* past the figure listed' $(CHECK_OPENROAD) scripts/clock_report.tcl; \
	pending=; \
	fault port_slow_vector_bit '^FAIL  vector outputs ' $(CHECK_OPENROAD) scripts/port_timing.tcl; \
	fault risk_tset_read_cut '^MISSING  timing-set read: u_tset.u_sram_low.u_macro/dout0.7. reaches no register' env PAE_RISK_CORNERS=ss_100C_1v60 $(CHECK_OPENROAD) scripts/risk_report.tcl; \
	echo "check_faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
