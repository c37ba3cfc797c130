.PHONY: eco-checks eco-checks-selftest sim-reset-eco sim-reset-eco-run sim-reset-eco-selftest equiv-eco-hold-zero \
    equiv-eco-hold-zero-selftest latency-routed-eco scan-shift-eco

eco-checks: sim-reset-eco equiv-eco-hold-zero latency-routed-eco scan-shift-eco
eco-checks-selftest: sim-reset-eco-selftest equiv-eco-hold-zero-selftest
checks: eco-checks
checks-selftest: eco-checks-selftest

# RELEASE 1.2 NETLISTS
# The top keeps release 1.1's netlist. The slice is the ECO's final netlist.
ECO_SLICE_NETLIST ?= $(ECO_SLICE_DIR)/final/rdt_slice.v
ECO_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)
ECO_NETLIST_CASES := $(CHECK_CASES)/eco
ECO_CASE_DIR := $(CHECKS_DIR)/eco_cases

# $(call eco_case,fault): a copy of the ECO slice netlist with one fault of break_eco.py
define eco_case
mkdir -p $(ECO_CASE_DIR)
python3 $(ECO_NETLIST_CASES)/break_eco.py $(ECO_SLICE_NETLIST) $(ECO_CASE_DIR)/$(1).v --fault $(1) > $(ECO_CASE_DIR)/$(1).txt \
    || { echo "FAIL the $(1) copy was not made"; exit 1; }
endef

# RESET
# DUP_RELEASE has no reset pin. Its register takes the reset through its D logic, and reason 0 packets never read
# it, so these runs send duplicate and stale packets before any ACK_CONTROL write (repeat) and write it on an idle
# block before a duplicate (release). The ones run starts every register at 1, so a register that the reset misses
# releases the first duplicate at once. On the netlists the repeat run also starts from the random values of each
# seed of the 1.1 runs.
ECO_RESET_DIR := $(CHECKS_DIR)/reset_eco
ECO_RESET_RTL = $(ECO_TOP_RTL) $(wildcard $(ECO_SRC)/tb/models/*.sv)
ECO_RESET_NETLISTS = $(GATE_MODELS) $(ECO_RESET_DIR)/stubs.v $(ECO_TOP_NETLIST) $(ECO_SLICE_NETLIST)
ECO_REPEAT_REQUIRE := duplicates=4 stale=4 early_acks=0
ECO_RELEASE_REQUIRE := duplicates=4 early_acks=0 released_acks=4

# The kit's flip-flops have only QN, and their models store QN, so a netlist start with every model register at 0
# is every flip-flop of the design at 1.
ECO_RTL_ONES = $(call fixed_start,1,plaster_rdt) +power_up_cycles=0
ECO_NETLIST_ONES = $(call fixed_start,0,plaster_rdt) +power_up_cycles=0

ECO_RESET_NAME ?= rtl_repeat
ECO_RESET_DESIGN ?= $(ECO_RESET_RTL)
ECO_RESET_PLUSARGS ?= +test=repeat
ECO_RESET_REQUIRE ?= $(ECO_REPEAT_REQUIRE)

sim-reset-eco-run:
	$(call need_files,$(ECO_RESET_DESIGN) $(RESET_BENCH))
	mkdir -p $(dir $(ECO_RESET_DIR)/$(ECO_RESET_NAME))
	printf '%s\n' $(ECO_RESET_DESIGN) $(RESET_BENCH) > $(ECO_RESET_DIR)/$(ECO_RESET_NAME).f
	$(call simulate_files,$(ECO_RESET_DIR)/$(ECO_RESET_NAME).f,plaster_rdt_reset_tb,$(ECO_RESET_DIR)/$(ECO_RESET_NAME).log,\
	    $(ECO_RESET_PLUSARGS))
	python3 scripts/sim_verdict.py reset $(ECO_RESET_DIR)/$(ECO_RESET_NAME).log $(addprefix --require ,$(ECO_RESET_REQUIRE))

# $(call eco_reset,name,design,plusargs,requirements): one run, with its output and exit status left in the shell
eco_reset = output=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-reset-eco-run \
        ECO_RESET_NAME=$(1) ECO_RESET_DESIGN="$(2)" ECO_RESET_PLUSARGS="$(3)" ECO_RESET_REQUIRE="$(4)" 2>&1); \
    status=$$?

sim-reset-eco: $(ECO_SRC)/applied $(CELL_MODELS)
	$(call need_files,$(ECO_TOP_NETLIST) $(ECO_SLICE_NETLIST))
	@echo "netlists: $(ECO_TOP_NETLIST) $(ECO_SLICE_NETLIST)"
	python3 scripts/scan_shift.py stubs --netlist $(ECO_TOP_NETLIST) --netlist $(ECO_SLICE_NETLIST) \
	    $(addprefix --models ,$(GATE_MODELS)) --out $(ECO_RESET_DIR)
	@passed=0; failed=0; \
	judge() { if [ $$status -eq 0 ]; then passed=$$((passed + 1)); echo "PASS $$1"; \
	    else failed=$$((failed + 1)); echo "FAIL $$1"; grep "^FAIL" <<< "$$output"; fi; \
	    grep "^control outputs\|^[0-9]* duplicates" <<< "$$output" | sed 's/^/    /'; }; \
	$(call eco_reset,rtl_repeat,$(ECO_RESET_RTL),+test=repeat,$(ECO_REPEAT_REQUIRE)); judge "patched RTL, repeated packets"; \
	$(call eco_reset,rtl_ones,$(ECO_RESET_RTL),+test=repeat $(ECO_RTL_ONES),$(ECO_REPEAT_REQUIRE)); \
	    judge "patched RTL, all ones, repeated packets"; \
	$(call eco_reset,rtl_release,$(ECO_RESET_RTL),+test=release,$(ECO_RELEASE_REQUIRE)); \
	    judge "patched RTL, ACK_CONTROL then a duplicate"; \
	$(call eco_reset,netlist_repeat,$(ECO_RESET_NETLISTS),+test=repeat,$(ECO_REPEAT_REQUIRE)); \
	    judge "ECO netlists, repeated packets"; \
	$(call eco_reset,netlist_ones,$(ECO_RESET_NETLISTS),+test=repeat $(ECO_NETLIST_ONES),$(ECO_REPEAT_REQUIRE)); \
	    judge "ECO netlists, all ones, repeated packets"; \
	$(call eco_reset,netlist_release,$(ECO_RESET_NETLISTS),+test=release,$(ECO_RELEASE_REQUIRE)); \
	    judge "ECO netlists, ACK_CONTROL then a duplicate"; \
	for seed in $(RESET_SEEDS); do \
	    $(call eco_reset,netlist_random_$$seed,$(ECO_RESET_NETLISTS),\
	        +test=repeat $(call random_start,$$seed,plaster_rdt) +power_up_cycles=0,$(ECO_REPEAT_REQUIRE)); \
	    judge "ECO netlists, random start $$seed, repeated packets"; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Copies of the ECO slice netlist that must fail: the register's reset input tied low fails the repeat run from an
# unknown start and the ones run, and the register on the ACK_COUNT gated leaf misses the ACK_CONTROL write.
ECO_RESET_CUT = $(GATE_MODELS) $(ECO_RESET_DIR)/stubs.v $(ECO_TOP_NETLIST) $(ECO_CASE_DIR)/reset_cut.v
ECO_GATED_CLOCK = $(GATE_MODELS) $(ECO_RESET_DIR)/stubs.v $(ECO_TOP_NETLIST) $(ECO_CASE_DIR)/gated_clock.v

sim-reset-eco-selftest: sim-reset-eco
	$(call eco_case,reset_cut)
	$(call eco_case,gated_clock)
	@passed=0; failed=0; \
	expect() { if [ $$status = 2 ] && grep -q "$$2" <<< "$$output"; then passed=$$((passed + 1)); echo "ok   $$1"; \
	    else failed=$$((failed + 1)); echo "FAIL $$1 (exit $$status)"; fi; echo "$$output" | grep "^FAIL" | sed 's/^/    /'; }; \
	$(call eco_reset,reset_cut_repeat,$(ECO_RESET_CUT),+test=repeat,$(ECO_REPEAT_REQUIRE)); \
	expect "reset cut, repeated packets from an unknown start fail" "^FAIL a control output was unknown"; \
	$(call eco_reset,reset_cut_ones,$(ECO_RESET_CUT),+test=repeat $(ECO_NETLIST_ONES),$(ECO_REPEAT_REQUIRE)); \
	expect "reset cut, repeated packets from all ones fail" "^FAIL early_acks is [1-9]"; \
	$(call eco_reset,gated_clock_release,$(ECO_GATED_CLOCK),+test=release,$(ECO_RELEASE_REQUIRE)); \
	expect "register on a gated leaf, ACK_CONTROL then a duplicate fails" "^FAIL released_acks is 0"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# DUP_RELEASE HELD AT 0
# The ECO slice netlist with its release register removed and the register's QN net held at 1, so that DUP_RELEASE
# reads 0, must equal release 1.1's slice netlist register by register with scan_en low. The same spare flip-flop is
# removed from 1.1's netlist, where it is tied and drives nothing. Both lose scan_out, since the ECO stitched the
# register into a chain.
HOLD_ZERO_DIR := $(CHECKS_DIR)/hold_zero
HOLD_ZERO_REFERENCE ?= $(SLICE_FINAL_NETLIST)
HOLD_ZERO_CANDIDATE ?= $(ECO_SLICE_NETLIST)
HOLD_ZERO_NAME ?= eco
HOLD_ZERO_ARGS ?= --hold eco_dup_release_low=1
HOLD_ZERO_RUN = $(HOLD_ZERO_DIR)/$(HOLD_ZERO_NAME)

equiv-eco-hold-zero equiv-eco-hold-zero-selftest: PROOF_THREADS = 4
equiv-eco-hold-zero equiv-eco-hold-zero-selftest: PROOF_WALL_S = 900

equiv-eco-hold-zero:
	$(call need_files,$(HOLD_ZERO_REFERENCE) $(HOLD_ZERO_CANDIDATE))
	mkdir -p $(HOLD_ZERO_RUN)
	python3 scripts/hold_zero.py --reference $(HOLD_ZERO_REFERENCE) --candidate $(HOLD_ZERO_CANDIDATE) --top rdt_slice \
	    --drop-output scan_out $(HOLD_ZERO_ARGS) --out $(HOLD_ZERO_RUN)
	$(call prove_netlists_equal,rdt_slice,$(HOLD_ZERO_RUN)/reference.v,$(HOLD_ZERO_RUN)/candidate.v,$(HOLD_ZERO_RUN)/proof)

# The register left live must fail, and so must a copy with one coalescing entry's gate wired to another entry's
# count flag. A proof given one second ends without an answer, which must fail too.
equiv-eco-hold-zero-selftest: equiv-eco-hold-zero
	$(call eco_case,entry_miswired)
	@passed=1; failed=0; echo "ok   ECO slice with DUP_RELEASE held at 0 is proved equal"; \
	expect() { if [ $$status = 2 ] && grep -q "$$2" <<< "$$output"; then \
	    passed=$$((passed + 1)); echo "ok   $$1"; else failed=$$((failed + 1)); echo "FAIL $$1 (exit $$status)"; fi; \
	    echo "$$output" | grep "^FAIL" | sed 's/^/    /'; }; \
	output=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-eco-hold-zero HOLD_ZERO_NAME=live \
	    HOLD_ZERO_ARGS= 2>&1); status=$$?; \
	expect "register left live fails" "^FAIL the netlists differ"; \
	output=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-eco-hold-zero \
	    HOLD_ZERO_NAME=entry_miswired HOLD_ZERO_CANDIDATE=$(ECO_CASE_DIR)/entry_miswired.v 2>&1); status=$$?; \
	expect "entry gate miswired fails" "^FAIL the netlists differ"; \
	output=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-eco-hold-zero \
	    HOLD_ZERO_NAME=one_second PROOF_WALL_S=1 2>&1); status=$$?; \
	expect "proof without an answer fails" "^FAIL no proof"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# LATENCY
# The latency run of the release 1.2 bench on the top of release 1.1 with the ECO slice. The ECO's layout stage
# writes the routed slice netlist.
ECO_LATENCY_DIR := $(CHECKS_DIR)/latency_eco
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(*json.load(open("designs/plaster_rdt_eco.json"))["bench"]["files"])')

latency-routed-eco: $(ECO_SRC)/applied $(CELL_MODELS)
	$(call need_files,$(ECO_TOP_NETLIST) $(ECO_SLICE_NETLIST) $(ECO_BENCH_FILES))
	@echo "netlists: $(ECO_TOP_NETLIST) $(ECO_SLICE_NETLIST)"
	mkdir -p $(ECO_LATENCY_DIR)
	python3 scripts/scan_shift.py stubs --netlist $(ECO_TOP_NETLIST) --netlist $(ECO_SLICE_NETLIST) \
	    $(addprefix --models ,$(GATE_MODELS)) --out $(ECO_LATENCY_DIR)
	printf '%s\n' $(GATE_MODELS) $(ECO_LATENCY_DIR)/stubs.v $(ECO_TOP_NETLIST) $(ECO_SLICE_NETLIST) $(ECO_BENCH_FILES) \
	    > $(ECO_LATENCY_DIR)/files.f
	$(call simulate_files,$(ECO_LATENCY_DIR)/files.f,plaster_rdt_tb,$(ECO_LATENCY_DIR)/latency.log,$(LATENCY_RUN))
	python3 scripts/sim_verdict.py latency $(ECO_LATENCY_DIR)/latency.log --stage routed

# SCAN SHIFT
# Every chain of the ECO slice alone and of the top with it. The taken spare flop counts as a scan flop, so the
# slice traces 6,628 flops and the block 32,923.
scan-shift-eco:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-slice SCAN_SLICE_NETLIST=$(ECO_SLICE_NETLIST) \
	    SCAN_SLICE_NAME=rdt_slice_eco
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-top SCAN_SLICE_NETLIST=$(ECO_SLICE_NETLIST) \
	    SCAN_TOP_NETLIST=$(ECO_TOP_NETLIST) SCAN_TOP_NAME=plaster_rdt_eco

# FLAT TIMING OF RELEASE 1.2
# The 1.1 top with the ECO slice, each level's netlist and parasitics from its own sign-off run.
ECO_SIGNOFF_SLICE_DIR ?= build/signoff/rdt_slice_eco

.PHONY: flat-timing-eco

flat-timing-eco:
	$(call need_files,$(SIGNOFF_TOP_DIR)/layout/final.v $(ECO_SIGNOFF_SLICE_DIR)/layout/final.v)
	PNR="$(PNR)" python3 scripts/flat_timing.py \
	    --top-netlist $(SIGNOFF_TOP_DIR)/layout/final.v \
	    --top-spef SS=$(call signoff_spef,$(SIGNOFF_TOP_DIR),slow SS) --top-spef FF=$(call signoff_spef,$(SIGNOFF_TOP_DIR),fast FF) \
	    --block-netlist $(ECO_SIGNOFF_SLICE_DIR)/layout/final.v \
	    --block-spef SS=$(call signoff_spef,$(ECO_SIGNOFF_SLICE_DIR),slow SS) \
	    --block-spef FF=$(call signoff_spef,$(ECO_SIGNOFF_SLICE_DIR),fast FF) \
	    --parasitics extracted --clock-tree-built --out $(CHECKS_DIR)/flat_eco

# TIMING VIEWS OF RELEASE 1.2
# The ECO slice's views against the ECO slice's layout, and the release 1.2 top views (written against the ECO
# slice's views) against the 1.1 top's layout with the ECO slice inside, both timed from one driver into one load
# at the slow and fast corner, as model-check does for release 1.1.
ECO_SLICE_VIEWS := $(ECO_SLICE_DIR)/views
ECO_SLICE_SPEF := $(ECO_SLICE_DIR)/final/rdt_slice.spef
ECO_TOP_VIEWS ?= build/handoff/release_1_2/plaster_rdt

.PHONY: model-check-eco port-budgets-eco

model-check-eco port-budgets-eco: PNR_THREADS = 4

model-check-eco:
	$(call need_files,$(ECO_SLICE_NETLIST) $(ECO_SLICE_SPEF) $(ECO_TOP_VIEWS)/plaster_rdt_SS.lib)
	@status=0; \
	$(call model_check,rdt_slice,$(ECO_SLICE_NETLIST),$(ECO_SLICE_SPEF),,$(ECO_SLICE_VIEWS),SS FF,\
	    constraints/rdt_slice.func.sdc,$(MODEL_DIR)/rdt_slice_eco) || status=1; \
	echo; \
	$(call model_check,plaster_rdt,$(ECO_TOP_NETLIST) $(ECO_SLICE_NETLIST),$(TOP_FINAL_SPEF),\
	    $(foreach instance,u_slice0 u_slice1 u_slice2 u_slice3,$(instance)=$(ECO_SLICE_SPEF)),$(ECO_TOP_VIEWS),SS FF,\
	    constraints/plaster_rdt.func.sdc,$(MODEL_DIR)/plaster_rdt_eco) || status=1; \
	exit $$status

# PORT BUDGETS OF RELEASE 1.2
# The slice's partition budgets against flat timing of the 1.1 top with the ECO slice in each copy, written as
# doc/port_budgets_1_2.rst beside release 1.1's doc/port_budgets.rst.
port-budgets-eco:
	PNR="$(PNR)" python3 scripts/port_budgets.py --top-netlist $(ECO_TOP_NETLIST) --block-netlist $(ECO_SLICE_NETLIST) \
	    --top-spef $(TOP_FINAL_SPEF) --block-spef $(ECO_SLICE_SPEF) --out $(CHECKS_DIR)/budgets_eco \
	    --document doc/port_budgets_1_2.rst

# POWER WITH DUP_RELEASE SET
# Sign-off's power check of the ECO slice on the workload with DUP_RELEASE set (signoff/rdt_slice_eco_dup.toml),
# printed beside the slice's power on the workload with it clear, from the whole runs of both releases. The top's
# power counts each slice at its own run's figure, so only the slice is run here.
POWER_DUP_OUT := build/signoff/rdt_slice_eco_dup

.PHONY: power-dup-release

power-dup-release:
	$(call need_files,build/signoff/rdt_slice/report.json build/signoff/rdt_slice_eco/report.json)
	signoff run signoff/rdt_slice_eco_dup.toml -j $(SIGNOFF_JOBS) --only power --out $(POWER_DUP_OUT) | tail -3
	python3 scripts/power_dup_release.py --run "1.1, workload"=build/signoff/rdt_slice/report.json \
	    --run "1.2, DUP_RELEASE clear"=build/signoff/rdt_slice_eco/report.json \
	    --run "1.2, DUP_RELEASE set"=$(POWER_DUP_OUT)/report.json

# BUS PLAN OF RELEASE 1.2
# The bus plan with its measured tables from the 1.1 top's DEF and flat timing with the ECO slice, written as
# doc/bus_plan_1_2.rst beside release 1.1's doc/bus_plan.rst. Run flat-timing-eco first: its table is read here.
.PHONY: bus-layers-eco

bus-layers-eco:
	$(call need_files,$(CHECKS_DIR)/flat_eco/flat_timing.csv)
	sed '1,2c\Bus plan, release 1.2\n=====================\n\nThis is doc/bus_plan.rst with its measured tables written again for release\n1.2 (``make bus-layers-eco``): the top'"'"'s layout is release 1.1'"'"'s, and flat\ntiming has the ECO slice in all four copies.' doc/bus_plan.rst > doc/bus_plan_1_2.rst
	python3 scripts/bus_layers.py --def build/plaster_rdt/final/plaster_rdt.def --slice-lef $(ECO_SLICE_DIR)/views/rdt_slice.lef \
	    --flat $(CHECKS_DIR)/flat_eco/flat_timing.csv --document doc/bus_plan_1_2.rst
