ECO_DESIGN := designs/plaster_rdt_eco.json
ECO_CHECKS := build/eco/checks
ECO_CASES := tests/cases/eco

.PHONY: eco-bench eco-bench-verilator eco-sim eco-workload eco-case eco-cases-selftest eco-judge-selftest

eco-bench: eco-bench-verilator eco-sim eco-workload

# $(call eco_file_list,RTL folder,output): the patched level's bench files as sign-off orders them, with the RTL
# read from the given folder
define eco_file_list
mkdir -p $(dir $(2))
python3 -c 'import glob, json, sys; d = json.load(open("$(ECO_DESIGN)")); \
    names = [n for p in d["files"] + ["tb/models/*.sv"] + d["bench"]["files"] for n in sorted(glob.glob(p))]; \
    print("\n".join(dict.fromkeys(n.replace("$(ECO_SRC)/rtl/", sys.argv[1] + "/", 1) for n in names)))' \
    $(1) > $(2)
endef

ECO_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))'
ECO_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(ECO_DESIGN)"))["clocks"][0]["period_ns"])')

# VERILATOR
# The twelve runs of the patched bench on the patched RTL, built as sign-off builds them. Sign-off repeats them for
# gates and mutants, so together they must stay within 40 seconds. The C++ is compiled at -O1 as sign-off compiles
# it. The bench's test selection becomes one file of about 50 MB, so a build takes about 20 minutes.
ECO_VERILATOR := $(ECO_CHECKS)/verilator
ECO_BENCH_LIMIT_S := 40
VERILATOR_THREADS ?= 4

VERILATOR_OPTIONS := --binary --timing -Wno-fatal --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000

VERILATOR_MAKEFLAGS := OPT_FAST=-O1 OPT_GLOBAL=-O1

$(ECO_VERILATOR)/inputs.sha: $(call stamp,$(ECO_VERILATOR)/inputs.sha,$(ECO_SRC)/applied,$(VERILATOR_OPTIONS) $(VERILATOR_MAKEFLAGS))

$(ECO_VERILATOR)/obj/sim: $(ECO_VERILATOR)/inputs.sha $(ECO_SRC)/applied
	$(call eco_file_list,$(ECO_SRC)/rtl,$(ECO_VERILATOR)/files.f)
	rm -rf $(ECO_VERILATOR)/obj
	verilator $(VERILATOR_OPTIONS) -j $(VERILATOR_THREADS) -MAKEFLAGS "$(VERILATOR_MAKEFLAGS)" --top-module plaster_rdt_tb \
	    -f $(ECO_VERILATOR)/files.f --Mdir $(ECO_VERILATOR)/obj -o sim > $(ECO_VERILATOR)/build.log 2>&1 \
	    || { tail -20 $(ECO_VERILATOR)/build.log; exit 1; }

eco-bench-verilator: $(ECO_VERILATOR)/obj/sim
	@passed=0; failed=0; total=0; \
	while read -r run; do \
	    name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); log=$(ECO_VERILATOR)/$$name.log; \
	    start=$$(date +%s%N); \
	    timeout 300 $(ECO_VERILATOR)/obj/sim $$run +period_ns=$(ECO_PERIOD) > $$log 2>&1; echo $$? > $$log.status; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + milliseconds)); \
	    if python3 scripts/eco_bench.py run $$log --name "$$name ($$milliseconds ms)"; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	done < <($(ECO_RUNS)); \
	echo "all runs together: $$total ms"; \
	if [ $$total -gt $$(($(ECO_BENCH_LIMIT_S) * 1000)) ]; then echo "FAIL the runs take more than $(ECO_BENCH_LIMIT_S) s"; failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# SIMULATOR
eco-sim: $(ECO_SRC)/applied
	$(call simulate_bench,$(ECO_DESIGN),tb/models,$(ECO_CHECKS)/sim)

# WORKLOAD WITH DUP_RELEASE SET
# The run without the plusarg is release 1.1's workload, printed beside it.
ECO_WORKLOAD := $(ECO_CHECKS)/workload

eco-workload: $(ECO_SRC)/applied
	$(call eco_file_list,$(ECO_SRC)/rtl,$(ECO_WORKLOAD)/files.f)
	$(call simulate_files,$(ECO_WORKLOAD)/files.f,plaster_rdt_tb,$(ECO_WORKLOAD)/clear.log,+test=workload +seed=1 +period_ns=$(ECO_PERIOD))
	$(call simulate_files,$(ECO_WORKLOAD)/files.f,plaster_rdt_tb,$(ECO_WORKLOAD)/set.log,+test=workload +seed=1 +dup_release=1 +period_ns=$(ECO_PERIOD))
	@grep '^FIGURE headers_per_kcycle' $(ECO_WORKLOAD)/clear.log | sed 's/^/DUP_RELEASE clear: /'
	python3 scripts/eco_bench.py run $(ECO_WORKLOAD)/clear.log --name "workload, DUP_RELEASE clear"
	python3 scripts/eco_bench.py workload $(ECO_WORKLOAD)/set.log --name "workload, DUP_RELEASE set"

# CASES ON FAULTY COPIES
# Each directed case of the release runs alone (+case=) on the patched RTL, where it must pass, and on copies that
# it must catch: release 1.1's RTL, and the patched RTL with one of the patches in tests/cases/eco/. cases.txt
# gives each case, the run that holds it and the copies on which it must fail. A case named - is its whole run. A
# failure counts only when the bench itself printed BENCH FAIL, so that a copy that does not build is never taken
# as caught.
ECO_COPIES := release_1.1 $(basename $(notdir $(wildcard $(ECO_CASES)/*.patch)))
ECO_RUN ?= +test=directed +seed=10
ECO_CASE ?= held
ECO_COPY ?= patched
ECO_CASE_LOG = $(ECO_CHECKS)/cases/$(ECO_COPY)/$(or $(ECO_CASE),$(subst $(space),,$(subst +,,$(ECO_RUN)))).log
space := $(subst ,, )

eco_copy_rtl = $(if $(filter patched,$(1)),$(ECO_SRC)/rtl,$(if $(filter release_1.1,$(1)),rtl,$(ECO_CHECKS)/copies/$(1)/rtl))

eco-case:
	$(call eco_file_list,$(call eco_copy_rtl,$(ECO_COPY)),$(ECO_CHECKS)/cases/$(ECO_COPY)/files.f)
	$(call simulate_files,$(ECO_CHECKS)/cases/$(ECO_COPY)/files.f,plaster_rdt_tb,$(ECO_CASE_LOG),\
	    $(ECO_RUN) $(if $(ECO_CASE),+case=$(ECO_CASE)) +period_ns=$(ECO_PERIOD))
	python3 scripts/eco_bench.py run $(ECO_CASE_LOG) --name "$(or $(ECO_CASE),$(ECO_RUN)) on $(ECO_COPY)"

eco-cases-selftest: $(ECO_SRC)/applied
	@for patch in $(wildcard $(ECO_CASES)/*.patch); do \
	    copy=$(ECO_CHECKS)/copies/$$(basename $$patch .patch); rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO_SRC)/rtl $$copy/ \
	    && patch -s -p1 -d $$copy < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	@passed=0; failed=0; \
	while read -r name run catches; do \
	    [ "$$name" = - ] && { name=; log=$$(echo $$run | tr -d ,); } || log=$$name; \
	    for copy in patched $(ECO_COPIES); do \
	        output=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-case ECO_CASE=$$name \
	            ECO_RUN="+$$(echo $$run | sed 's/,/ +/g')" ECO_COPY=$$copy 2>&1); \
	        status=$$?; \
	        if [ $$copy = patched ]; then expected=0; elif grep -qw -- "$$copy" <<< "$$catches"; then expected=2; else expected=; fi; \
	        result=$$([ $$status = 0 ] && echo passes || echo fails); \
	        grep -q '^BENCH FAIL' $(ECO_CHECKS)/cases/$$copy/$$log.log 2>/dev/null || { [ $$status = 0 ] || status=crash; }; \
	        if [ -z "$$expected" ]; then echo "     $${name:-whole run} ($$run) $$result on $$copy"; \
	        elif [ $$status = $$expected ]; then passed=$$((passed + 1)); echo "ok   $${name:-whole run} ($$run) $$result on $$copy"; \
	        else failed=$$((failed + 1)); echo "FAIL $${name:-whole run} ($$run) $$result on $$copy"; grep '^FAIL' <<< "$$output" | head -2; fi; \
	    done; \
	done < $(ECO_CASES)/cases.txt; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# JUDGE CASES
eco-judge-selftest:
	@passed=0; failed=0; \
	expect() { if [ $$1 = $$2 ] && grep -q "$$4" <<< "$$5"; then passed=$$((passed + 1)); echo "ok   $$3"; \
	    else failed=$$((failed + 1)); echo "FAIL $$3"; echo "$$5"; fi; }; \
	judge() { python3 scripts/eco_bench.py $$1 $(ECO_CASES)/$$2.log --status $(ECO_CASES)/exit_0 2>&1; }; \
	output=$$(judge workload workload_pass); expect $$? 0 "workload at 999 and 12 cycles passes" "^PASS" "$$output"; \
	output=$$(judge workload workload_slow); expect $$? 1 "workload at 990 fails" "fewer than 995" "$$output"; \
	output=$$(judge workload workload_late); expect $$? 1 "latency of 16 cycles fails" "more than 15" "$$output"; \
	output=$$(judge workload workload_no_latency); expect $$? 1 "a missing figure fails" "no figure verdict_latency_max" "$$output"; \
	output=$$(judge run run_assertion); expect $$? 1 "a failed assertion fails" "failed assertion" "$$output"; \
	output=$$(judge run run_cut); expect $$? 1 "a run cut short fails" "the last line is" "$$output"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
