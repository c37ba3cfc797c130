TOP_DIR := build/plaster_rdt
TOP_NETLIST := $(TOP_DIR)/synth/plaster_rdt.v
TOP_SDC := constraints/plaster_rdt.func.sdc
TOP_SCRIPTS := flow/common/kit.tcl flow/common/scan.tcl flow/top/settings.tcl
SLICE_ABSTRACT := $(SLICE_DIR)/views/rdt_slice.lef
SLICE_TIMING_VIEW := $(wildcard $(SLICE_DIR)/views/rdt_slice_SS.lib)
SLICE_CORNER_VIEWS := $(wildcard $(SLICE_DIR)/views/rdt_slice_SS.lib $(SLICE_DIR)/views/rdt_slice_FF.lib)
TOP_LATE_SCRIPTS := flow/top/settings.tcl flow/top/corners.tcl flow/common/scan.tcl flow/common/timing.tcl $(TOP_SDC) constraints/plaster_rdt.drivers.sdc

.PHONY: top-floorplan top-grid top-place top-cts top-route top-eco top-final top-picture check-floorplan-top

$(TOP_DIR)/%: PNR_THREADS = 4

# $(call top_stage,stage,environment): runs flow/top/STAGE.tcl into the target's folder
define top_stage
mkdir -p $(@D)
$(2) RESULTS_DIR=$(@D) $(PNR) -log $(@D)/$(1).log flow/top/$(1).tcl > /dev/null \
    || { tail -20 $(@D)/$(1).log; exit 1; }
endef

# FLOORPLAN, SLICES AND PINS
$(TOP_DIR)/floorplan/inputs.sha: $(call stamp,$(TOP_DIR)/floorplan/inputs.sha,\
    $(TOP_SCRIPTS) flow/top/floorplan.tcl,$(DONT_USE_CELLS))

$(TOP_DIR)/floorplan/plaster_rdt.odb: $(TOP_DIR)/floorplan/inputs.sha $(TOP_NETLIST) $(SLICE_ABSTRACT)
	$(call top_stage,floorplan,SYNTH_NETLIST=$(TOP_NETLIST) SLICE_LEF=$(SLICE_ABSTRACT))

top-floorplan: $(TOP_DIR)/floorplan/plaster_rdt.odb

# GRID
$(TOP_DIR)/grid/inputs.sha: $(call stamp,$(TOP_DIR)/grid/inputs.sha,flow/top/settings.tcl flow/top/grid.tcl,)

$(TOP_DIR)/grid/plaster_rdt.odb: $(TOP_DIR)/grid/inputs.sha $(TOP_DIR)/floorplan/plaster_rdt.odb
	$(call top_stage,grid,INPUT_DB=$(TOP_DIR)/floorplan/plaster_rdt.odb)

top-grid: $(TOP_DIR)/grid/plaster_rdt.odb

# PLACEMENT
$(TOP_DIR)/place/inputs.sha: $(call stamp,$(TOP_DIR)/place/inputs.sha,\
    $(TOP_SCRIPTS) flow/common/spares.tcl flow/top/place.tcl $(TOP_SDC) constraints/plaster_rdt.drivers.sdc,$(DONT_USE_CELLS) $(SLICE_TIMING_VIEW))

$(TOP_DIR)/place/plaster_rdt.odb: $(TOP_DIR)/place/inputs.sha $(TOP_DIR)/grid/plaster_rdt.odb $(SLICE_TIMING_VIEW)
	$(call top_stage,place,INPUT_DB=$(TOP_DIR)/grid/plaster_rdt.odb SDC_FILE=$(TOP_SDC) SLICE_LIB=$(SLICE_TIMING_VIEW))
	head -4 $(@D)/place.rpt
	tail -1 $(@D)/place.rpt

# The stage writes its DEF and netlist beside its database. The empty recipes have make
# read their time again once the stage has run.
$(TOP_DIR)/place/plaster_rdt.def: $(TOP_DIR)/place/plaster_rdt.odb ;

top-place: $(TOP_DIR)/place/plaster_rdt.odb

# CLOCK TREE
# Balanced against the slices' insertion delay, so it is built again when their views change.
$(TOP_DIR)/cts/inputs.sha: $(call stamp,$(TOP_DIR)/cts/inputs.sha,\
    $(TOP_LATE_SCRIPTS) flow/top/cts.tcl $(SLICE_CORNER_VIEWS) $(wildcard $(SLICE_DIR)/views/rdt_slice_SS.insertion),\
    $(DONT_USE_CELLS))

$(TOP_DIR)/cts/plaster_rdt.odb: $(TOP_DIR)/cts/inputs.sha $(TOP_DIR)/place/plaster_rdt.odb
	$(call top_stage,cts,INPUT_DB=$(TOP_DIR)/place/plaster_rdt.odb SDC_FILE=$(TOP_SDC) SLICE_VIEWS=$(SLICE_DIR)/views)
	head -4 $(@D)/cts.rpt

top-cts: $(TOP_DIR)/cts/plaster_rdt.odb

# ROUTING
$(TOP_DIR)/route/inputs.sha: $(call stamp,$(TOP_DIR)/route/inputs.sha,\
    $(TOP_LATE_SCRIPTS) flow/top/route.tcl $(SLICE_CORNER_VIEWS),$(DONT_USE_CELLS))

$(TOP_DIR)/route/plaster_rdt.odb: $(TOP_DIR)/route/inputs.sha $(TOP_DIR)/cts/plaster_rdt.odb
	$(call top_stage,route,INPUT_DB=$(TOP_DIR)/cts/plaster_rdt.odb SDC_FILE=$(TOP_SDC) SLICE_VIEWS=$(SLICE_DIR)/views)
	grep -A1 -E '^(GLOBAL|DETAILED|worst)' $(@D)/route.rpt | head -16

top-route: $(TOP_DIR)/route/plaster_rdt.odb

# ECO
# Repairs the routed database where extracted setup misses or hold is under the ECO margin, and passes it on
# unchanged where neither is so.
$(TOP_DIR)/eco/inputs.sha: $(call stamp,$(TOP_DIR)/eco/inputs.sha,\
    $(TOP_LATE_SCRIPTS) flow/top/eco.tcl $(SLICE_CORNER_VIEWS),$(DONT_USE_CELLS))

$(TOP_DIR)/eco/plaster_rdt.odb: $(TOP_DIR)/eco/inputs.sha $(TOP_DIR)/route/plaster_rdt.odb
	$(call top_stage,eco,INPUT_DB=$(TOP_DIR)/route/plaster_rdt.odb SDC_FILE=$(TOP_SDC) SLICE_VIEWS=$(SLICE_DIR)/views)
	cat $(@D)/timing.txt

top-eco: $(TOP_DIR)/eco/plaster_rdt.odb

# FILL, NETLIST AND GDS
$(TOP_DIR)/final/inputs.sha: $(call stamp,$(TOP_DIR)/final/inputs.sha,\
    $(TOP_LATE_SCRIPTS) flow/top/final.tcl $(SLICE_CORNER_VIEWS),$(DONT_USE_CELLS))

$(TOP_DIR)/final/plaster_rdt.odb: $(TOP_DIR)/final/inputs.sha $(TOP_DIR)/eco/plaster_rdt.odb
	$(call top_stage,final,INPUT_DB=$(TOP_DIR)/eco/plaster_rdt.odb SDC_FILE=$(TOP_SDC) SLICE_VIEWS=$(SLICE_DIR)/views)
	head -4 $(@D)/final.rpt

$(TOP_DIR)/final/plaster_rdt.def $(TOP_DIR)/final/plaster_rdt.v: $(TOP_DIR)/final/plaster_rdt.odb ;

$(TOP_DIR)/final/plaster_rdt.gds: $(TOP_DIR)/final/plaster_rdt.def $(SLICE_DIR)/final/rdt_slice.gds $(SLICE_ABSTRACT) flow/top/gds.py
	DEF_FILE=$< SLICE_GDS=$(SLICE_DIR)/final/rdt_slice.gds SLICE_LEF=$(SLICE_ABSTRACT) GDS_FILE=$@ \
	    $(PYTHON_EXE) flow/top/gds.py

top-final: $(TOP_DIR)/final/plaster_rdt.gds

# PICTURE
# Drawn with KLayout from the placed DEF, since the router's database is not readable elsewhere.
doc/images/plaster_rdt_placed.png: $(TOP_DIR)/place/plaster_rdt.def flow/top/picture.py
	mkdir -p $(@D)
	DEF_FILE=$< SLICE_LEF=$(SLICE_ABSTRACT) IMAGE=$@ $(PYTHON_EXE) flow/top/picture.py

doc/images/plaster_rdt_routed.png: $(TOP_DIR)/final/plaster_rdt.def $(SLICE_ABSTRACT) flow/top/routed_picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_FILE=$@ SLICE_LEF=$(SLICE_ABSTRACT) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	    flow/top/routed_picture.tcl > $(TOP_DIR)/final/picture.log 2>&1 || { tail -20 $(TOP_DIR)/final/picture.log; exit 1; }

# The merged GDS, small, for the README
doc/images/plaster_rdt_gds.png: $(TOP_DIR)/final/plaster_rdt.gds flow/top/gds_picture.py flow/common/drawing.py
	mkdir -p $(@D)
	GDS_FILE=$< IMAGE=$@ IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/top/gds_picture.py

top-picture: doc/images/plaster_rdt_placed.png doc/images/plaster_rdt_routed.png doc/images/plaster_rdt_gds.png

# FLOORPLAN CHECK
check-floorplan-top: $(TOP_DIR)/place/plaster_rdt.def
	python3 scripts/check_floorplan.py --level plaster_rdt --settings flow/top/settings.tcl --slice-lef $(SLICE_ABSTRACT) $<
