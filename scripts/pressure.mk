# COALESCING RESERVE
# Other sources hold the coalescing table of one slice at the most that the idle reserve allows, and a train of one
# more source at one header a cycle must see no stall at its releases, on every slice with DUP_RELEASE clear and set.
# The bench reads the table size and the reserve from the RTL hierarchy, so it runs on RTL only.
PRESSURE_BENCH := tests/pressure/pressure_tb.sv
PRESSURE_DIR := build/checks/pressure
PRESSURE_NAME ?= rtl
PRESSURE_RTL ?= $(TOP_RTL)
PRESSURE_FILES = $(PRESSURE_RTL) $(wildcard tb/models/*.sv) model/rdt_ref_pkg.sv $(PRESSURE_BENCH)
PRESSURE_CASES := 8

.PHONY: sim-pressure sim-pressure-selftest

sim-pressure: SIM_LIMIT_S = 120

sim-pressure:
	$(call need_files,$(PRESSURE_FILES))
	mkdir -p $(dir $(PRESSURE_DIR)/$(PRESSURE_NAME))
	printf '%s\n' $(PRESSURE_FILES) > $(PRESSURE_DIR)/$(PRESSURE_NAME).f
	$(call simulate_files,$(PRESSURE_DIR)/$(PRESSURE_NAME).f,pressure_tb,$(PRESSURE_DIR)/$(PRESSURE_NAME).log,)
	@log=$(PRESSURE_DIR)/$(PRESSURE_NAME).log; failed=0; \
	grep -E '^(case u_slice|FIGURE pressure)' $$log; \
	grep -E '^(ERROR|%Error|Error)' $$log | head -3 | sed 's/^/FAIL /' | grep . && failed=1; \
	[ "$$(cat $$log.status)" = 0 ] || { echo "FAIL the simulator ended with exit $$(cat $$log.status)"; failed=1; }; \
	[ "$$(grep -c '^case u_slice' $$log)" = $(PRESSURE_CASES) ] || { echo "FAIL fewer than $(PRESSURE_CASES) cases ran"; failed=1; }; \
	[ "$$(grep -v '^$$' $$log | tail -1)" = "PRESSURE PASS" ] || { echo "FAIL the last line is not PRESSURE PASS"; failed=1; }; \
	[ $$failed = 0 ] && echo "PASS pressure" || { echo "FAIL pressure (see $$log)"; exit 1; }

# The reserve one entry short (reserve_short.patch on a copy of the RTL) lets one more source hold an entry, and the
# train must then stall at its releases.
PRESSURE_SHORT := $(PRESSURE_DIR)/reserve_short

sim-pressure-selftest:
	rm -rf $(PRESSURE_SHORT) && mkdir -p $(PRESSURE_SHORT) && cp -r rtl $(PRESSURE_SHORT)/
	patch -s -p1 -d $(PRESSURE_SHORT) < tests/cases/pressure/reserve_short.patch
	@passed=0; failed=0; \
	expect() { if [ $$1 = $$2 ] && grep -q "$$4" <<< "$$5"; then passed=$$((passed + 1)); echo "ok   $$3"; \
	    else failed=$$((failed + 1)); echo "FAIL $$3"; echo "$$5" | grep FAIL; fi; }; \
	output=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-pressure 2>&1); \
	expect $$? 0 "reserve of the RTL passes" "^PASS pressure" "$$output"; \
	grep "^FIGURE" <<< "$$output"; \
	output=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-pressure PRESSURE_NAME=reserve_short/run \
	    PRESSURE_RTL="$(patsubst rtl/%,$(PRESSURE_SHORT)/rtl/%,$(TOP_RTL))" 2>&1); \
	expect $$? 2 "reserve one entry short fails" \
	    "^FAIL ERROR cycle [0-9]*: u_slice[0-3] with DUP_RELEASE [01]: the train's 64 verdicts took [0-9]* cycles, [1-9][0-9]* stall cycles" \
	    "$$output"; \
	grep -m1 "^FAIL ERROR" <<< "$$output"; \
	grep "^FIGURE" <<< "$$output"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
