# SYNTHESIS
GATESYN := gatesyn
SYNTH_THREADS ?= 8

# $(call synthesize,top,results folder,RTL files,SDC file,black boxes,block Liberty files)
define synthesize
mkdir -p $(2)
rm -rf $(2)/stages
DESIGN_NAME=$(1) RESULTS_DIR=$(2) VERILOG_FILES="$(3)" SDC_FILE=$(4) SYNTH_BLACKBOXES="$(5)" BLOCK_LIBS="$(6)" \
SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep -E '^Note: \[FLOW-04[0-2]\]' $(2)/synth.log || true
endef

# PLACE AND ROUTE
# The flow runs each stage as $(PNR) SCRIPT, with its settings in the environment.
PNR_THREADS ?= 8
PNR = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# SIMULATION
SIM_THREADS ?= 2
SIM = poppy sim --threads $(SIM_THREADS)

# $(call simulate_bench,design JSON,folder of cell and macro models,log folder)
define simulate_bench
SIM="$(SIM)" tools/sim.sh $(1) $(2) $(3)
endef

# $(call simulate_files,file list,bench top,log,plusargs and options): one run from the project's root, with its exit
# status in LOG.status
SIM_LIMIT_S ?= 1200

define simulate_files
mkdir -p $(dir $(3))
timeout $(SIM_LIMIT_S) $(SIM) -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1; echo $$? > $(3).status
endef

# $(call random_start,seed,module): options that start every register of the module's instances from random values
random_start = --two-state=random:$(1) --two-state-module $(2)

# $(call fixed_start,0 or 1,module): options that start every register of the module's instances at that value
fixed_start = --two-state=$(1) --two-state-module $(2)

# CELL MODELS
# Models of the logic cells without delays, for netlist simulation. Every Vt that synthesis and the flow may use is
# read. The kit's clock gate gets no model from Liberty, so tb/models/ holds one.
CELL_MODEL_LIBS = $(foreach group,SIMPLE AO OA INVBUF SEQ,$(foreach flavor,LVT SLVT,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_TT_nldm_*.lib*)))

# $(call cell_models,output file)
define cell_models
mkdir -p $(dir $(1))
test -n "$(CELL_MODEL_LIBS)" || { echo "no cell Liberty under $(PLATFORM_DIR)"; exit 1; }
$(GATESYN) models $(addprefix --lib ,$(CELL_MODEL_LIBS)) -o $(1) > $(1).log 2>&1 || { tail -5 $(1).log; exit 1; }
endef

# EQUIVALENCE
PROOF_THREADS ?= 8
EQCHECK_THREADS ?= $(PROOF_THREADS)
PROOF_WALL_S ?= 1800
EQCHECK_WALL_S ?= $(PROOF_WALL_S)

# $(call prove_equal,top,RTL files,netlist,stages folder,run folder,scan output port or nothing,black boxes)
define prove_equal
mkdir -p $(dir $(5))
DESIGN_NAME=$(1) VERILOG_FILES="$(2)" NETLIST=$(3) STAGES_DIR=$(4) EQCHECK_DIR=$(5) SCAN_OUTPUTS=$(6) BLACKBOXES="$(7)" \
EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL_S=$(EQCHECK_WALL_S) tools/eqcheck.sh > $(5).log 2>&1 \
    || { tail -5 $(5).log; exit 1; }
grep -E 'Verdict' $(5).log
endef

# $(call prove_netlists_equal,top,reference netlist,candidate netlist,run folder): two netlists of one level, register
# by register, with scan_en held low
define prove_netlists_equal
mkdir -p $(dir $(4))
DESIGN_NAME=$(1) REFERENCE=$(2) CANDIDATE=$(3) EQCHECK_DIR=$(4) EQCHECK_THREADS=$(EQCHECK_THREADS) \
EQCHECK_WALL_S=$(EQCHECK_WALL_S) tools/eqcheck_netlists.sh > $(4).log 2>&1 || { grep -E 'Verdict|^checker|^FAIL' $(4).log; exit 1; }
grep -E 'Verdict|^checker|^PROOF' $(4).log
endef
