SLICE_DIR := build/rdt_slice
SLICE_NETLIST := $(SLICE_DIR)/synth/rdt_slice.v
SLICE_SDC := constraints/rdt_slice.func.sdc
SLICE_SCRIPTS := flow/common/kit.tcl flow/common/scan.tcl flow/slice/settings.tcl
PYTHON_EXE ?= python3

.PHONY: slice-floorplan slice-grid slice-place slice-cts slice-route slice-eco slice-final slice-views slice-picture \
    check-floorplan check-floorplan-selftest

$(SLICE_DIR)/%: PNR_THREADS = 6

# $(call slice_stage,stage,environment[,log name]): runs flow/slice/STAGE.tcl into the target's folder
define slice_stage
mkdir -p $(@D)
$(2) RESULTS_DIR=$(@D) $(PNR) -log $(@D)/$(or $(3),$(1)).log flow/slice/$(1).tcl > /dev/null \
    || { tail -20 $(@D)/$(or $(3),$(1)).log; exit 1; }
endef

# Files that a stage writes beside its database get an empty recipe, so that make looks at their time again
# once the stage has run. Without one, their dependents were not rebuilt in the same call.

# FLOORPLAN
$(SLICE_DIR)/floorplan/inputs.sha: $(call stamp,$(SLICE_DIR)/floorplan/inputs.sha,\
    $(SLICE_SCRIPTS) flow/slice/floorplan.tcl,$(DONT_USE_CELLS))

$(SLICE_DIR)/floorplan/rdt_slice.odb: $(SLICE_DIR)/floorplan/inputs.sha $(SLICE_NETLIST)
	$(call slice_stage,floorplan,SYNTH_NETLIST=$(SLICE_NETLIST))

slice-floorplan: $(SLICE_DIR)/floorplan/rdt_slice.odb

# TAPS, GRID AND ABSTRACT
$(SLICE_DIR)/grid/inputs.sha: $(call stamp,$(SLICE_DIR)/grid/inputs.sha,\
    $(SLICE_SCRIPTS) flow/slice/grid.tcl,$(DONT_USE_CELLS))

# The grid's abstract has the final outline and pins, for a top that starts before the slice is routed.
$(SLICE_DIR)/grid/rdt_slice.odb: $(SLICE_DIR)/grid/inputs.sha $(SLICE_DIR)/floorplan/rdt_slice.odb
	$(call slice_stage,grid,INPUT_DB=$(SLICE_DIR)/floorplan/rdt_slice.odb)

$(SLICE_DIR)/grid/rdt_slice.lef: $(SLICE_DIR)/grid/rdt_slice.odb ;

slice-grid: $(SLICE_DIR)/grid/rdt_slice.odb

# PLACEMENT
$(SLICE_DIR)/place/inputs.sha: $(call stamp,$(SLICE_DIR)/place/inputs.sha,\
    $(SLICE_SCRIPTS) flow/common/spares.tcl flow/slice/place.tcl $(SLICE_SDC) constraints/rdt_slice.drivers.sdc,$(DONT_USE_CELLS))

$(SLICE_DIR)/place/rdt_slice.odb: $(SLICE_DIR)/place/inputs.sha $(SLICE_DIR)/grid/rdt_slice.odb
	$(call slice_stage,place,INPUT_DB=$(SLICE_DIR)/grid/rdt_slice.odb SDC_FILE=$(SLICE_SDC))

$(SLICE_DIR)/place/rdt_slice.def $(SLICE_DIR)/place/rdt_slice.v: $(SLICE_DIR)/place/rdt_slice.odb ;

slice-place: $(SLICE_DIR)/place/rdt_slice.odb

# CLOCK TREE
SLICE_TIMED_SCRIPTS := $(SLICE_SCRIPTS) flow/common/timing.tcl $(SLICE_SDC) constraints/rdt_slice.drivers.sdc

$(SLICE_DIR)/cts/inputs.sha: $(call stamp,$(SLICE_DIR)/cts/inputs.sha,\
    $(SLICE_TIMED_SCRIPTS) flow/slice/cts.tcl,$(DONT_USE_CELLS))

$(SLICE_DIR)/cts/rdt_slice.odb: $(SLICE_DIR)/cts/inputs.sha $(SLICE_DIR)/place/rdt_slice.odb
	$(call slice_stage,cts,INPUT_DB=$(SLICE_DIR)/place/rdt_slice.odb SDC_FILE=$(SLICE_SDC))
	cat $(@D)/timing.txt

slice-cts: $(SLICE_DIR)/cts/rdt_slice.odb

# ROUTING
$(SLICE_DIR)/route/inputs.sha: $(call stamp,$(SLICE_DIR)/route/inputs.sha,\
    $(SLICE_TIMED_SCRIPTS) flow/slice/route.tcl,$(DONT_USE_CELLS))

$(SLICE_DIR)/route/rdt_slice.odb: $(SLICE_DIR)/route/inputs.sha $(SLICE_DIR)/cts/rdt_slice.odb
	$(call slice_stage,route,INPUT_DB=$(SLICE_DIR)/cts/rdt_slice.odb SDC_FILE=$(SLICE_SDC))
	cat $(@D)/timing.txt

slice-route: $(SLICE_DIR)/route/rdt_slice.odb

# ECO
# Repairs the routed database where extracted setup misses or hold is under the ECO margin, and passes it on
# unchanged where neither is so.
$(SLICE_DIR)/eco/inputs.sha: $(call stamp,$(SLICE_DIR)/eco/inputs.sha,\
    $(SLICE_TIMED_SCRIPTS) flow/slice/eco.tcl,$(DONT_USE_CELLS))

$(SLICE_DIR)/eco/rdt_slice.odb: $(SLICE_DIR)/eco/inputs.sha $(SLICE_DIR)/route/rdt_slice.odb
	$(call slice_stage,eco,INPUT_DB=$(SLICE_DIR)/route/rdt_slice.odb SDC_FILE=$(SLICE_SDC))
	cat $(@D)/timing.txt

slice-eco: $(SLICE_DIR)/eco/rdt_slice.odb

# FILL, NETLIST, PARASITICS AND GDS
$(SLICE_DIR)/final/inputs.sha: $(call stamp,$(SLICE_DIR)/final/inputs.sha,\
    $(SLICE_TIMED_SCRIPTS) flow/slice/final.tcl,$(DONT_USE_CELLS))

$(SLICE_DIR)/final/rdt_slice.odb: $(SLICE_DIR)/final/inputs.sha $(SLICE_DIR)/eco/rdt_slice.odb
	$(call slice_stage,final,INPUT_DB=$(SLICE_DIR)/eco/rdt_slice.odb SDC_FILE=$(SLICE_SDC))
	cat $(@D)/timing.txt

$(SLICE_DIR)/final/rdt_slice.def $(SLICE_DIR)/final/rdt_slice.v $(SLICE_DIR)/final/rdt_slice.spef: \
    $(SLICE_DIR)/final/rdt_slice.odb ;

$(SLICE_DIR)/final/rdt_slice.gds: $(SLICE_DIR)/final/rdt_slice.def flow/slice/gds.py
	GDS_DEF=$< GDS_FILE=$@ $(PYTHON_EXE) flow/slice/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

slice-final: $(SLICE_DIR)/final/rdt_slice.gds

# TIMING VIEWS AND ABSTRACT
# Each corner's Liberty view is written in a session that has only that corner loaded. The SS session also
# writes the routed abstract.
SLICE_CORNERS := SS TT FF

$(SLICE_DIR)/views/inputs.sha: $(call stamp,$(SLICE_DIR)/views/inputs.sha,\
    $(SLICE_TIMED_SCRIPTS) flow/slice/views.tcl,$(DONT_USE_CELLS))

$(SLICE_DIR)/views/rdt_slice_%.lib: $(SLICE_DIR)/views/inputs.sha $(SLICE_DIR)/final/rdt_slice.odb
	$(call slice_stage,views,INPUT_DB=$(SLICE_DIR)/final/rdt_slice.odb SPEF_FILE=$(SLICE_DIR)/final/rdt_slice.spef \
	    SDC_FILE=$(SLICE_SDC) VIEW_CORNER=$*,views_$*)

$(SLICE_DIR)/views/rdt_slice.lef: $(SLICE_DIR)/views/rdt_slice_SS.lib ;
$(SLICE_DIR)/views/rdt_slice_%.insertion: $(SLICE_DIR)/views/rdt_slice_%.lib ;

slice-views: $(foreach corner,$(SLICE_CORNERS),$(SLICE_DIR)/views/rdt_slice_$(corner).lib)

# PICTURES
doc/images/rdt_slice_placed.png: $(SLICE_DIR)/place/rdt_slice.def flow/slice/picture.py flow/common/drawing.py
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_FILE=$@ $(PYTHON_EXE) flow/slice/picture.py

doc/images/rdt_slice_routed.png: $(SLICE_DIR)/final/rdt_slice.def flow/slice/routed_picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	    flow/slice/routed_picture.tcl > $(SLICE_DIR)/final/picture.log 2>&1 || { tail -20 $(SLICE_DIR)/final/picture.log; exit 1; }

slice-picture: doc/images/rdt_slice_placed.png doc/images/rdt_slice_routed.png

# FLOORPLAN CHECK
# The placed slice, or the DEF that FLOORPLAN_DEF names
FLOORPLAN_DEF ?= $(SLICE_DIR)/place/rdt_slice.def

check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py $<

# Every case named CHECK_*.def must fail CHECK and nothing else, and pass.def must pass. Cases of the top level start
# with top_. A case takes settings.tcl (top_settings.tcl at the top), or its own as NAME.tcl. pass.def holds a spare
# flop left with its clock tied, which is not counted, and scan_spare.def a taken one left off the chains.
FLOORPLAN_CASES := tests/cases/floorplan

check-floorplan-selftest:
	@passed=0; failed=0; \
	for case in $(FLOORPLAN_CASES)/*.def; do \
	    name=$$(basename $$case .def); check=$${name%%_*}; \
	    options="--level rdt_slice --settings $(FLOORPLAN_CASES)/settings.tcl"; \
	    if [[ $$name == top_* ]]; then \
	        check=$${name#top_}; check=$${check%%_*}; \
	        options="--level plaster_rdt --settings $(FLOORPLAN_CASES)/top_settings.tcl --slice-lef $(FLOORPLAN_CASES)/top_slice.lef"; \
	    fi; \
	    [[ -f $(FLOORPLAN_CASES)/$$name.tcl ]] && options="$$options --settings $(FLOORPLAN_CASES)/$$name.tcl"; \
	    output=$$(python3 scripts/check_floorplan.py $$options $$case); status=$$?; \
	    if [[ $$name == pass || $$name == top_pass ]]; then \
	        [[ $$status == 0 ]] && result=ok || result="expected a pass"; \
	    elif [[ $$status == 1 ]] && grep -q "^FAIL $$check:" <<< "$$output" \
	        && ! grep "^FAIL" <<< "$$output" | grep -qv "^FAIL $$check:"; then \
	        result=ok; \
	    else \
	        result="expected FAIL $$check"; \
	    fi; \
	    if [[ $$result == ok ]]; then passed=$$((passed + 1)); echo "ok   $$name"; \
	    else failed=$$((failed + 1)); echo "FAIL $$name: $$result"; echo "$$output" | grep -v '^PASS'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [[ $$failed == 0 && $$passed -gt 0 ]]

