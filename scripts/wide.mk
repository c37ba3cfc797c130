# WIDE-TAG DERIVATIVE CHECKS
# Own checks of the derivative's function. They read rtl/ and the derivative's design files in this tree and build
# nothing of its layout.
WIDE_DIR := $(CHECKS_DIR)/wide
WIDE_CASES := $(CHECK_CASES)/wide
WIDE_DESIGN := designs/plaster_rdt_wide.json

.PHONY: wide-checks wide-checks-selftest wide-rtl-check wide-rtl-selftest wide-tags wide-tags-run wide-tags-selftest \
    wide-idle-edge-selftest wide-read-late-selftest wide-mutant-103 wide-mutant-103-selftest

wide-checks: wide-rtl-check wide-tags wide-mutant-103
wide-checks-selftest: wide-rtl-selftest wide-tags-selftest wide-idle-edge-selftest wide-read-late-selftest \
    wide-mutant-103-selftest

# Shell function of the self-tests: expect STATUS WANTED_STATUS TEXT PATTERN OUTPUT
define wide_expect
expect() { if [ $$1 = $$2 ] && grep -q -- "$$4" <<< "$$5"; then passed=$$((passed + 1)); echo "ok   $$3"; \
    else failed=$$((failed + 1)); echo "FAIL $$3 (exit $$1)"; echo "$$5" | grep FAIL | head -5; fi; }
endef

# $(call wide_rtl_copy,name,patch): a copy of rtl/ under the checks folder with one patch from tests/cases/wide/
define wide_rtl_copy
rm -rf $(WIDE_DIR)/$(1) && mkdir -p $(WIDE_DIR)/$(1) && cp -r rtl $(WIDE_DIR)/$(1)/
patch -s -p1 -d $(WIDE_DIR)/$(1) < $(WIDE_CASES)/$(2).patch
endef

# $(call wide_design_copy,folder): the top's design JSON of the derivative with its RTL read from FOLDER/rtl
define wide_design_copy
python3 -c 'import json, sys; d = json.load(open("$(WIDE_DESIGN)")); \
    d["files"] = [sys.argv[1] + "/" + n if n.startswith("rtl/") else n for n in d["files"]]; \
    json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(1)
endef

# $(call wide_file_list,design JSON,file list): the RTL, the cell and macro models and the bench, as sign-off reads them
define wide_file_list
python3 -c 'import glob, json, sys; d = json.load(open(sys.argv[1])); \
    names = [n for p in d["files"] + ["tb/models/*.sv"] + d["bench"]["files"] for n in sorted(glob.glob(p))]; \
    print("\n".join(dict.fromkeys(names)))' $(1) > $(2)
endef

# GENERATED PIPELINE
wide-rtl-check:
	python3 scripts/wide_rtl.py --check

# The check must fail on a 2.0 source whose tag SRAM instance is renamed, so that a block to replace is missing, and
# on a copy of the generated pipeline with the tag store's read address edited by hand. Every call has --check,
# which never writes.
WIDE_RTL_EDITED := $(WIDE_DIR)/rtl_selftest/rdt_slice_pipeline.sv

wide-rtl-selftest:
	@mkdir -p $(dir $(WIDE_RTL_EDITED))
	@passed=0; failed=0; $(wide_expect); \
	output=$$(python3 scripts/wide_rtl.py --check 2>&1); \
	expect $$? 0 "committed pipeline passes" "^PASS wide_rtl" "$$output"; \
	cp rtl/wide/rdt_slice_pipeline.sv $(WIDE_RTL_EDITED); \
	output=$$(python3 scripts/wide_rtl.py --check --target $(WIDE_RTL_EDITED) 2>&1); \
	expect $$? 0 "unedited copy passes" "^PASS wide_rtl" "$$output"; \
	output=$$(python3 scripts/wide_rtl.py --check --source $(WIDE_CASES)/tag_renamed_pipeline.sv 2>&1); \
	expect $$? 1 "source with the tag SRAM instance renamed fails" \
	    "^FAIL wide_rtl: a block to replace occurs 0 times in the source" "$$output"; \
	sed -i '/u_tag_store (/,/);/ s/\.read_address (r_set)/.read_address (head_set)/' $(WIDE_RTL_EDITED); \
	if cmp -s rtl/wide/rdt_slice_pipeline.sv $(WIDE_RTL_EDITED); then \
	    failed=$$((failed + 1)); echo "FAIL the hand edit did not change the copy"; \
	else \
	    output=$$(python3 scripts/wide_rtl.py --check --target $(WIDE_RTL_EDITED) 2>&1); \
	    expect $$? 1 "hand-edited pipeline fails" "^FAIL wide_rtl: .* is not what the script writes" "$$output"; \
	fi; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# TAG STORE
# The tag store alone with the macro's bench model: the table clear and write-backs of every way, reads checked at
# the port and at the macro's pins and array (way k in bits 64k+63 to 64k), read data held while idle, one macro
# clock edge for each access and none while idle, and the gate open in every cycle under scan_en. One run for each
# seed. WIDE_TAGS_ROOT names the folder that holds the rtl/ to test, with a trailing slash.
WIDE_TAGS_BENCH := tests/wide/rdt_slice_tags_tb.sv
WIDE_TAGS_ROOT ?=
WIDE_TAGS_NAME ?= rtl
WIDE_TAGS_SEEDS ?= 1 2 3
WIDE_TAGS_SEED ?= 1
WIDE_TAGS_FILES = $(addprefix $(WIDE_TAGS_ROOT),rtl/rdt_pkg.sv rtl/rdt_clock_gate.sv rtl/wide/rdt_sram_256x256.sv \
    rtl/wide/rdt_slice_tags.sv) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x256.sv $(WIDE_TAGS_BENCH)
WIDE_TAGS_LOG = $(WIDE_DIR)/tags/$(WIDE_TAGS_NAME)/seed_$(WIDE_TAGS_SEED).log

wide-tags:
	@failed=0; \
	for seed in $(WIDE_TAGS_SEEDS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) wide-tags-run WIDE_TAGS_SEED=$$seed || failed=1; \
	done; \
	[ $$failed -eq 0 ]

wide-tags-run: SIM_LIMIT_S = 120

wide-tags-run:
	$(call need_files,$(WIDE_TAGS_FILES))
	@mkdir -p $(dir $(WIDE_TAGS_LOG))
	@printf '%s\n' $(WIDE_TAGS_FILES) > $(dir $(WIDE_TAGS_LOG))files.f
	$(call simulate_files,$(dir $(WIDE_TAGS_LOG))files.f,rdt_slice_tags_tb,$(WIDE_TAGS_LOG),+seed=$(WIDE_TAGS_SEED))
	@log=$(WIDE_TAGS_LOG); status=$$(cat $$log.status); \
	grep '^TAGS writes' $$log; \
	grep -m5 '^ERROR' $$log | sed 's/^/FAIL /'; \
	if [ "$$status" = 0 ] && [ "$$(grep -v '^$$' $$log | tail -1)" = "TAGS PASS" ] && ! grep -q '^ERROR' $$log; then \
	    echo "PASS tags $(WIDE_TAGS_NAME) seed $(WIDE_TAGS_SEED)"; \
	else \
	    echo "FAIL tags $(WIDE_TAGS_NAME) seed $(WIDE_TAGS_SEED) (exit $$status, see $$log)"; exit 1; \
	fi

# Each bad copy must fail: ways stored in reverse order, which reads back correctly at the port
# (ways_reversed.patch), a write port left at the 64 bits of the 256x64 wrapper (narrow_write.patch), and a chip
# enable tied high, which opens the gate in idle cycles (idle_edge.patch). The last must fail both the bench's edge
# count and the wrapper's own idle check.
WIDE_IDLE_ASSERTION := accessed !== 1

wide-tags-selftest:
	$(call wide_rtl_copy,tags_ways_reversed,ways_reversed)
	$(call wide_rtl_copy,tags_narrow_write,narrow_write)
	$(call wide_rtl_copy,tags_idle_edge,idle_edge)
	@passed=0; failed=0; $(wide_expect); \
	tags() { $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) wide-tags WIDE_TAGS_SEEDS=1 "$$@" 2>&1; }; \
	output=$$(tags); \
	expect $$? 0 "tag store of rtl/wide passes" "^PASS tags rtl seed 1" "$$output"; \
	grep '^TAGS writes' <<< "$$output"; \
	output=$$(tags WIDE_TAGS_ROOT=$(WIDE_DIR)/tags_ways_reversed/ WIDE_TAGS_NAME=ways_reversed); \
	expect $$? 2 "ways in reverse order fail at the macro word" \
	    "^FAIL ERROR: .*table clear of set 0: macro bits 63:0 hold 0600000000000000, way 0 was written 0000000000000000" \
	    "$$output"; \
	output=$$(tags WIDE_TAGS_ROOT=$(WIDE_DIR)/tags_narrow_write/ WIDE_TAGS_NAME=narrow_write); \
	expect $$? 2 "64-bit write port fails the write of every way" \
	    "^FAIL ERROR: .*table clear of set 0: macro bits 127:64 hold 0000000000000000, way 1 was written 0200000000000000" \
	    "$$output"; \
	output=$$(tags WIDE_TAGS_ROOT=$(WIDE_DIR)/tags_idle_edge/ WIDE_TAGS_NAME=idle_edge); \
	expect $$? 2 "chip enable tied high fails the edge count" \
	    "^FAIL ERROR: .*macro clock edges for [0-9]* cycles with an access or scan_en" "$$output"; \
	line=$$(grep -n '$(WIDE_IDLE_ASSERTION)' $(WIDE_DIR)/tags_idle_edge/rtl/wide/rdt_sram_256x256.sv | head -1 | cut -d: -f1); \
	if [ -n "$$line" ] && grep -q "rdt_sram_256x256.sv:$$line: .*assertion failed" $(WIDE_DIR)/tags/idle_edge/seed_1.log; then \
	    passed=$$((passed + 1)); echo "ok   chip enable tied high fires the wrapper's idle check"; \
	else \
	    failed=$$((failed + 1)); echo "FAIL chip enable tied high: the idle check at line '$$line' did not fire"; \
	fi; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# WHOLE DESIGN, BAD COPIES
# The derivative's counterparts of sim-idle-edge-selftest and sim-read-late-selftest: the workload run of the
# derivative's top on a patched copy of rtl/ must fire the design assertion, since sign-off's mutant runs simulate
# without assertions.
# $(call wide_bad_rtl_run,name,file of the assertion under rtl/,text of the assertion,what is said on a pass)
define wide_bad_rtl_run
$(call wide_rtl_copy,$(1),$(1))
$(call wide_design_copy,$(WIDE_DIR)/$(1))
$(call wide_file_list,$(WIDE_DIR)/$(1)/design.json,$(WIDE_DIR)/$(1)/files.f)
$(call simulate_files,$(WIDE_DIR)/$(1)/files.f,plaster_rdt_tb,$(WIDE_DIR)/$(1)/workload.log,+test=workload +seed=1 +period_ns=1.0)
@line=$$(grep -n '$(3)' $(WIDE_DIR)/$(1)/rtl/$(2) | head -1 | cut -d: -f1); \
status=$$(cat $(WIDE_DIR)/$(1)/workload.log.status); \
if [ -n "$$line" ] && [ "$$status" != 0 ] && grep -q "$(2):$$line: .*assertion failed" $(WIDE_DIR)/$(1)/workload.log; \
then echo "ok   $(4) (exit $$status)"; \
else echo "FAIL $(1): the assertion at $(2) line '$$line' did not fire (exit $$status)"; exit 1; fi
endef

wide-idle-edge-selftest:
	$(call wide_bad_rtl_run,idle_edge,wide/rdt_sram_256x256.sv,$(WIDE_IDLE_ASSERTION),tag chip enable tied high fails the idle macro check)

wide-read-late-selftest:
	$(call wide_bad_rtl_run,read_late,wide/rdt_slice_pipeline.sv,assert (read_previous);,read a cycle early fails the read data check)

# SLICE MUTANT 103
# Entry 19's field enable without its reset term, in every slice (coalesce_103.patch). The twelve bench runs of the
# derivative must all pass on that copy, as the mutant is equivalent. The self-test also runs them on a copy where
# the same expression loses entry 15's update term, a mutant that the top's draw holds and catches, and that copy
# must fail a run.
# $(call wide_mutant_runs,name,patch)
define wide_mutant_runs
$(call wide_rtl_copy,$(1),$(2))
$(call wide_design_copy,$(WIDE_DIR)/$(1))
$(call simulate_bench,$(WIDE_DIR)/$(1)/design.json,tb/models,$(WIDE_DIR)/$(1)/runs)
endef

wide-mutant-103:
	$(call wide_mutant_runs,mutant_103,coalesce_103)

wide-mutant-103-selftest:
	@passed=0; failed=0; $(wide_expect); \
	output=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) wide-mutant-103 2>&1); \
	expect $$? 0 "mutant 103 passes all twelve runs" "^12 passed, 0 failed" "$$output"; \
	output=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) wide-mutant-update-15 2>&1); \
	expect $$? 2 "entry 15 without its update term fails a run" "^[0-9]* passed, [1-9][0-9]* failed" "$$output"; \
	grep "passed, .* failed\|^FAIL" <<< "$$output"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: wide-mutant-update-15

wide-mutant-update-15:
	$(call wide_mutant_runs,mutant_update_15,coalesce_update_15)

# FLOORPLAN CHECK OF THE DERIVATIVE
# The SRAM row passes, and a row whose east-most macro is a bitmap fails the sram check and nothing else.
.PHONY: check-floorplan-wide-selftest
wide-checks-selftest: check-floorplan-wide-selftest

check-floorplan-wide-selftest:
	@passed=0; failed=0; $(wide_expect); \
	run() { python3 scripts/check_floorplan.py --level rdt_slice --settings $(CHECK_CASES)/floorplan_wide/settings.tcl \
	    $(CHECK_CASES)/floorplan_wide/$$1.def 2>&1; }; \
	output=$$(run pass); expect $$? 0 "derivative row passes" "^0 failed" "$$output"; \
	output=$$(run sram_order); status=$$?; \
	if grep "^FAIL" <<< "$$output" | grep -qv "^FAIL sram:"; then status=9; fi; \
	expect $$status 1 "tag macro west of the bitmaps fails sram" "^FAIL sram: the east-most SRAM is g_way" "$$output"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
