BENCH_DESIGN := designs/plaster_rdt.json
DUP_RELEASE_DIR := $(CHECKS_DIR)/dup_release
DUP_RELEASE_CASES := tests/cases/dup_release

.PHONY: bench bench-verilator dup-release-workload dup-release-case dup-release-cases-selftest dup-release-judge-selftest

bench: sim bench-verilator dup-release-workload

# $(call bench_file_list,RTL folder,output): the top's bench files as sign-off orders them, with the RTL read from
# the given folder
define bench_file_list
mkdir -p $(dir $(2))
python3 -c 'import glob, json, sys; d = json.load(open("$(BENCH_DESIGN)")); \
    names = [n for p in d["files"] + ["tb/models/*.sv"] + d["bench"]["files"] for n in sorted(glob.glob(p))]; \
    print("\n".join(dict.fromkeys(sys.argv[1] + n[3:] if n.startswith("rtl/") else n for n in names)))' \
    $(1) > $(2)
endef

BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))'
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(BENCH_DESIGN)"))["bench"]["files"])')

# VERILATOR
# The twelve runs of the bench, built as sign-off builds them. Sign-off repeats them for gates and mutants, so
# together they must stay within 40 seconds. The C++ is compiled at -O1 as sign-off compiles it. The bench's test
# selection becomes one file of about 50 MB, so a build takes about 20 minutes.
BENCH_VERILATOR := $(CHECKS_DIR)/verilator
BENCH_LIMIT_S := 40
VERILATOR_THREADS ?= 4

VERILATOR_OPTIONS := --binary --timing -Wno-fatal --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000

VERILATOR_MAKEFLAGS := OPT_FAST=-O1 OPT_GLOBAL=-O1

$(BENCH_VERILATOR)/inputs.sha: $(call stamp,$(BENCH_VERILATOR)/inputs.sha,\
    $(TOP_RTL) $(wildcard tb/models/*.sv) $(BENCH_FILES),$(VERILATOR_OPTIONS) $(VERILATOR_MAKEFLAGS))

$(BENCH_VERILATOR)/obj/sim: $(BENCH_VERILATOR)/inputs.sha
	$(call bench_file_list,rtl,$(BENCH_VERILATOR)/files.f)
	rm -rf $(BENCH_VERILATOR)/obj
	verilator $(VERILATOR_OPTIONS) -j $(VERILATOR_THREADS) -MAKEFLAGS "$(VERILATOR_MAKEFLAGS)" --top-module plaster_rdt_tb \
	    -f $(BENCH_VERILATOR)/files.f --Mdir $(BENCH_VERILATOR)/obj -o sim > $(BENCH_VERILATOR)/build.log 2>&1 \
	    || { tail -20 $(BENCH_VERILATOR)/build.log; exit 1; }

bench-verilator: $(BENCH_VERILATOR)/obj/sim
	@passed=0; failed=0; total=0; \
	while read -r run; do \
	    name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); log=$(BENCH_VERILATOR)/$$name.log; \
	    start=$$(date +%s%N); \
	    timeout 300 $(BENCH_VERILATOR)/obj/sim $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; echo $$? > $$log.status; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + milliseconds)); \
	    if python3 scripts/bench_judge.py run $$log --name "$$name ($$milliseconds ms)"; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	done < <($(BENCH_RUNS)); \
	echo "all runs together: $$total ms"; \
	if [ $$total -gt $$(($(BENCH_LIMIT_S) * 1000)) ]; then echo "FAIL the runs take more than $(BENCH_LIMIT_S) s"; failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# WORKLOAD WITH DUP_RELEASE SET
# The run without the plusarg is the workload of sign-off's bench, printed beside it.
DUP_RELEASE_WORKLOAD := $(DUP_RELEASE_DIR)/workload

dup-release-workload:
	$(call bench_file_list,rtl,$(DUP_RELEASE_WORKLOAD)/files.f)
	$(call simulate_files,$(DUP_RELEASE_WORKLOAD)/files.f,plaster_rdt_tb,$(DUP_RELEASE_WORKLOAD)/clear.log,\
	    +test=workload +seed=1 +period_ns=$(BENCH_PERIOD))
	$(call simulate_files,$(DUP_RELEASE_WORKLOAD)/files.f,plaster_rdt_tb,$(DUP_RELEASE_WORKLOAD)/set.log,\
	    +test=workload +seed=1 +dup_release=1 +period_ns=$(BENCH_PERIOD))
	@grep '^FIGURE headers_per_kcycle' $(DUP_RELEASE_WORKLOAD)/clear.log | sed 's/^/DUP_RELEASE clear: /'
	python3 scripts/bench_judge.py run $(DUP_RELEASE_WORKLOAD)/clear.log --name "workload, DUP_RELEASE clear"
	python3 scripts/bench_judge.py workload $(DUP_RELEASE_WORKLOAD)/set.log --name "workload, DUP_RELEASE set"

# CASES ON FAULTY COPIES
# Each directed case of DUP_RELEASE runs alone (+case=) on the RTL, where it must pass, and on copies of the RTL
# with one of the patches in tests/cases/dup_release/, which it must catch. cases.txt gives each case, the run that
# holds it and the copies on which it must fail. A case named - is its whole run. A failure counts only when the
# bench itself printed BENCH FAIL, so that a copy that does not build is never taken as caught.
DUP_RELEASE_COPIES := $(basename $(notdir $(wildcard $(DUP_RELEASE_CASES)/*.patch)))
DUP_RELEASE_RUN ?= +test=directed +seed=10
DUP_RELEASE_CASE ?= held
DUP_RELEASE_COPY ?= rtl
DUP_RELEASE_CASE_LOG = $(DUP_RELEASE_DIR)/cases/$(DUP_RELEASE_COPY)/$(or $(DUP_RELEASE_CASE),$(subst $(space),,$(subst +,,$(DUP_RELEASE_RUN)))).log
space := $(subst ,, )

dup_release_copy_rtl = $(if $(filter rtl,$(1)),rtl,$(DUP_RELEASE_DIR)/copies/$(1)/rtl)

dup-release-case:
	$(call bench_file_list,$(call dup_release_copy_rtl,$(DUP_RELEASE_COPY)),$(DUP_RELEASE_DIR)/cases/$(DUP_RELEASE_COPY)/files.f)
	$(call simulate_files,$(DUP_RELEASE_DIR)/cases/$(DUP_RELEASE_COPY)/files.f,plaster_rdt_tb,$(DUP_RELEASE_CASE_LOG),\
	    $(DUP_RELEASE_RUN) $(if $(DUP_RELEASE_CASE),+case=$(DUP_RELEASE_CASE)) +period_ns=$(BENCH_PERIOD))
	python3 scripts/bench_judge.py run $(DUP_RELEASE_CASE_LOG) --name "$(or $(DUP_RELEASE_CASE),$(DUP_RELEASE_RUN)) on $(DUP_RELEASE_COPY)"

dup-release-cases-selftest:
	@for patch in $(wildcard $(DUP_RELEASE_CASES)/*.patch); do \
	    copy=$(DUP_RELEASE_DIR)/copies/$$(basename $$patch .patch); rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ \
	    && patch -s -p1 -d $$copy < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	@passed=0; failed=0; \
	while read -r name run catches; do \
	    [ "$$name" = - ] && { name=; log=$$(echo $$run | tr -d ,); } || log=$$name; \
	    for copy in rtl $(DUP_RELEASE_COPIES); do \
	        output=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) dup-release-case DUP_RELEASE_CASE=$$name \
	            DUP_RELEASE_RUN="+$$(echo $$run | sed 's/,/ +/g')" DUP_RELEASE_COPY=$$copy 2>&1); \
	        status=$$?; \
	        if [ $$copy = rtl ]; then expected=0; elif grep -qw -- "$$copy" <<< "$$catches"; then expected=2; else expected=; fi; \
	        result=$$([ $$status = 0 ] && echo passes || echo fails); \
	        grep -q '^BENCH FAIL' $(DUP_RELEASE_DIR)/cases/$$copy/$$log.log 2>/dev/null || { [ $$status = 0 ] || status=crash; }; \
	        if [ -z "$$expected" ]; then echo "     $${name:-whole run} ($$run) $$result on $$copy"; \
	        elif [ $$status = $$expected ]; then passed=$$((passed + 1)); echo "ok   $${name:-whole run} ($$run) $$result on $$copy"; \
	        else failed=$$((failed + 1)); echo "FAIL $${name:-whole run} ($$run) $$result on $$copy"; grep '^FAIL' <<< "$$output" | head -2; fi; \
	    done; \
	done < $(DUP_RELEASE_CASES)/cases.txt; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# JUDGE CASES
dup-release-judge-selftest:
	@passed=0; failed=0; \
	expect() { if [ $$1 = $$2 ] && grep -q "$$4" <<< "$$5"; then passed=$$((passed + 1)); echo "ok   $$3"; \
	    else failed=$$((failed + 1)); echo "FAIL $$3"; echo "$$5"; fi; }; \
	judge() { python3 scripts/bench_judge.py $$1 $(DUP_RELEASE_CASES)/$$2.log --status $(DUP_RELEASE_CASES)/exit_0 2>&1; }; \
	output=$$(judge workload workload_pass); expect $$? 0 "workload at 999 and 12 cycles passes" "^PASS" "$$output"; \
	output=$$(judge workload workload_slow); expect $$? 1 "workload at 990 fails" "fewer than 995" "$$output"; \
	output=$$(judge workload workload_late); expect $$? 1 "latency of 16 cycles fails" "more than 15" "$$output"; \
	output=$$(judge workload workload_no_latency); expect $$? 1 "a missing figure fails" "no figure verdict_latency_max" "$$output"; \
	output=$$(judge run run_assertion); expect $$? 1 "a failed assertion fails" "failed assertion" "$$output"; \
	output=$$(judge run run_cut); expect $$? 1 "a run cut short fails" "the last line is" "$$output"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
