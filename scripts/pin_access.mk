# TAG MACRO PIN ACCESS
# The derivative's tag SRAM carries 523 signal pins 0.144 um apart on one edge. On the routed slice (PIN_ACCESS_STAGE),
# the router must find an access point on every pin, a wire must end on every pin that shares its net, and the
# router's last DRC report must hold no violation within 5 um of the pin edge. Run in the derivative's tree:
# make wide-pin-access.
PIN_ACCESS_STAGE ?= route
PIN_ACCESS_MACRO ?= fakeram7_256x256
PIN_ACCESS_DIR := build/rdt_slice/$(PIN_ACCESS_STAGE)
PIN_ACCESS_CASES := tests/cases/pin_access

.PHONY: pin-access pin-access-selftest

pin-access:
	@for file in $(PIN_ACCESS_DIR)/rdt_slice.odb $(PIN_ACCESS_DIR)/rdt_slice.def $(PIN_ACCESS_DIR)/route_drc.rpt; do \
	    [ -f $$file ] || { echo "FAIL missing input: $$file"; exit 1; }; done
	INPUT_DB=$(PIN_ACCESS_DIR)/rdt_slice.odb SRAM_MACRO=$(PIN_ACCESS_MACRO) $(PNR) -log $(PIN_ACCESS_DIR)/pin_access.log \
	    scripts/pin_access.tcl > /dev/null || { grep -E '^(FAIL|Error)' $(PIN_ACCESS_DIR)/pin_access.log; exit 1; }
	grep -E 'pins have an access point' $(PIN_ACCESS_DIR)/pin_access.log
	python3 scripts/pin_access.py --def $(PIN_ACCESS_DIR)/rdt_slice.def --lef $(PLATFORM_DIR)/lef/$(PIN_ACCESS_MACRO).lef \
	    --macro $(PIN_ACCESS_MACRO) --drc $(PIN_ACCESS_DIR)/route_drc.rpt --edge-margin 5

# A small macro: the routed case passes; an unreached pin, a violation beside the edge and a report line that is
# not understood each fail.
pin-access-selftest:
	@passed=0; failed=0; \
	run() { python3 scripts/pin_access.py --def $(PIN_ACCESS_CASES)/$$1 --lef $(PIN_ACCESS_CASES)/testram.lef \
	    --macro testram --drc $(PIN_ACCESS_CASES)/$$2 2>&1; }; \
	expect() { if [ $$1 = $$2 ] && grep -q "$$4" <<< "$$5"; then passed=$$((passed + 1)); echo "ok   $$3"; \
	    else failed=$$((failed + 1)); echo "FAIL $$3"; echo "$$5"; fi; }; \
	output=$$(run pass.def drc_far.rpt); expect $$? 0 "routed pins pass" "^PASS pin_access" "$$output"; \
	output=$$(run unreached.def drc_far.rpt); expect $$? 1 "unreached pin fails" "^FAIL u_ram d_out" "$$output"; \
	output=$$(run pass.def drc_near.rpt); expect $$? 1 "violation at the edge fails" "^FAIL u_ram violation" "$$output"; \
	output=$$(run pass.def drc_unparsed.rpt); expect $$? 1 "unparsed report fails" "not understood" "$$output"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
