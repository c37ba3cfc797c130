PATH_CLASSES_DIR := $(CHECKS_DIR)/path_classes
STAGE ?= place

.PHONY: path-classes-slice path-classes-top path-classes-selftest

path-classes-slice path-classes-top path-classes-selftest: PNR_THREADS = 4

# $(call path_classes,level,SDC,result name,extra environment): worst setup slack of each path class of the
# level's database at STAGE, and its table. A stage after placement reads the SPEF that it wrote, if any.
define path_classes
@db=build/$(1)/$(STAGE)/$(1).odb; [ -f $$db ] || { echo "FAIL missing input: $$db"; exit 1; }
mkdir -p $(PATH_CLASSES_DIR)
INPUT_DB=build/$(1)/$(STAGE)/$(1).odb SDC_FILE=$(2) LEVEL=$(1) STAGE=$(STAGE) \
    SPEF_FILE=$(if $(filter place,$(STAGE)),,$(wildcard build/$(1)/$(STAGE)/$(1).spef)) \
    RESULTS=$(PATH_CLASSES_DIR)/$(3).txt $(4) $(PNR) -log $(PATH_CLASSES_DIR)/$(3).log scripts/path_classes.tcl \
    > /dev/null || { grep -E '^(FAIL|Error)' $(PATH_CLASSES_DIR)/$(3).log; exit 1; }
endef

# The slice's constraints, or those of an earlier commit for a table of its layout
PATH_CLASSES_SLICE_SDC ?= constraints/rdt_slice.func.sdc

path-classes-slice:
	$(call path_classes,rdt_slice,$(PATH_CLASSES_SLICE_SDC),rdt_slice_$(STAGE),)
	python3 scripts/path_classes.py $(PATH_CLASSES_DIR)/rdt_slice_$(STAGE).txt --output $(PATH_CLASSES_DIR)/rdt_slice_$(STAGE).rst
	cat $(PATH_CLASSES_DIR)/rdt_slice_$(STAGE).rst

# Without the slice's SS view the slice boundary is not timed, and its class reads untimed.
PATH_CLASSES_SLICE_LIB ?= $(wildcard build/rdt_slice/views/rdt_slice_SS.lib)

path-classes-top:
	$(call path_classes,plaster_rdt,constraints/plaster_rdt.func.sdc,plaster_rdt_$(STAGE),SLICE_LIB=$(PATH_CLASSES_SLICE_LIB))
	python3 scripts/path_classes.py $(PATH_CLASSES_DIR)/plaster_rdt_$(STAGE).txt --output $(PATH_CLASSES_DIR)/plaster_rdt_$(STAGE).rst
	cat $(PATH_CLASSES_DIR)/plaster_rdt_$(STAGE).rst

# The placed slice passes as named, and fails once the merge loop's registers are looked up under other names.
path-classes-selftest:
	@passed=0; failed=0; \
	expect() { if [ $$1 = $$2 ] && grep -q "$$4" <<< "$$5"; then passed=$$((passed + 1)); echo "ok   $$3"; \
	    else failed=$$((failed + 1)); echo "FAIL $$3"; echo "$$5" | tail -5; fi; }; \
	output=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) path-classes-slice STAGE=place 2>&1); \
	expect $$? 0 "placed slice has every class" "^merge_loop " "$$output"; \
	output=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) path-classes-selftest-renamed 2>&1); \
	expect $$? 2 "renamed merge registers fail" "^FAIL group to_merge matches no timed end point" "$$output"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: path-classes-selftest-renamed

path-classes-selftest-renamed: PNR_THREADS = 4
path-classes-selftest-renamed: STAGE = place
path-classes-selftest-renamed:
	$(call path_classes,rdt_slice,constraints/rdt_slice.func.sdc,selftest_renamed_merge,\
	    PATTERN_FILE=$(CHECK_CASES)/path_classes/renamed_merge.tcl)
