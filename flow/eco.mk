# RELEASE 1.2 SOURCES
# The RTL, reference model and testbench of release 1.1 stay as they are, so that make rebuilds its databases. The
# release 1.2 change is a set of patches, applied in this order to a copy under build/eco/src.
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_BASE_FILES = $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv)

$(ECO_SRC)/inputs.sha: $(call stamp,$(ECO_SRC)/inputs.sha,$(ECO_PATCHES) $(ECO_BASE_FILES),$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	cp $< $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

# RELEASE 1.2 SLICE
# The functional ECO starts from release 1.1's final slice database, as this checkout rebuilds it, and changes
# wires and vias only.
ECO_SLICE_DIR := build/rdt_slice_eco
ECO_SLICE_RTL = $(addprefix $(ECO_SRC)/,$(SLICE_RTL))
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

$(sort $(ECO_SLICE_RTL) $(ECO_TOP_RTL)): $(ECO_SRC)/applied ;

$(ECO_SLICE_DIR)/synth/inputs.sha: $(call stamp,$(ECO_SLICE_DIR)/synth/inputs.sha,\
    $(ECO_SLICE_RTL) constraints/rdt_slice.func.sdc constraints/rdt_slice.drivers.sdc tools/synth.tcl,$(DONT_USE_CELLS))

# The patched RTL synthesized as it stands, for the proof that the ECO netlist implements it
$(ECO_SLICE_DIR)/synth/rdt_slice.v: $(ECO_SLICE_DIR)/synth/inputs.sha $(ECO_SRC)/applied
	$(call synthesize,rdt_slice,$(ECO_SLICE_DIR)/synth,$(ECO_SLICE_RTL),constraints/rdt_slice.func.sdc,,)

$(ECO_SLICE_DIR)/final/inputs.sha: $(call stamp,$(ECO_SLICE_DIR)/final/inputs.sha,\
    $(SLICE_TIMED_SCRIPTS) flow/slice/dup_release.tcl,$(DONT_USE_CELLS))

$(ECO_SLICE_DIR)/final/rdt_slice.odb: $(ECO_SLICE_DIR)/final/inputs.sha $(SLICE_DIR)/final/rdt_slice.odb
	$(call slice_stage,dup_release,INPUT_DB=$(SLICE_DIR)/final/rdt_slice.odb SPEF_FILE=$(SLICE_DIR)/final/rdt_slice.spef \
	    SDC_FILE=$(SLICE_SDC),eco)
	cat $(@D)/timing.txt

$(ECO_SLICE_DIR)/final/rdt_slice.def $(ECO_SLICE_DIR)/final/rdt_slice.v $(ECO_SLICE_DIR)/final/rdt_slice.spef: \
    $(ECO_SLICE_DIR)/final/rdt_slice.odb ;

$(ECO_SLICE_DIR)/final/rdt_slice.gds: $(ECO_SLICE_DIR)/final/rdt_slice.def flow/slice/gds.py
	GDS_DEF=$< GDS_FILE=$@ $(PYTHON_EXE) flow/slice/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

$(ECO_SLICE_DIR)/views/inputs.sha: $(call stamp,$(ECO_SLICE_DIR)/views/inputs.sha,\
    $(SLICE_TIMED_SCRIPTS) flow/slice/views.tcl,$(DONT_USE_CELLS))

$(ECO_SLICE_DIR)/views/rdt_slice_%.lib: $(ECO_SLICE_DIR)/views/inputs.sha $(ECO_SLICE_DIR)/final/rdt_slice.odb
	$(call slice_stage,views,INPUT_DB=$(ECO_SLICE_DIR)/final/rdt_slice.odb \
	    SPEF_FILE=$(ECO_SLICE_DIR)/final/rdt_slice.spef SDC_FILE=$(SLICE_SDC) VIEW_CORNER=$*,views_$*)

$(ECO_SLICE_DIR)/views/rdt_slice.lef: $(ECO_SLICE_DIR)/views/rdt_slice_SS.lib ;
$(ECO_SLICE_DIR)/views/rdt_slice_%.insertion: $(ECO_SLICE_DIR)/views/rdt_slice_%.lib ;

.PHONY: eco-slice eco-slice-views eco-top eco-synth

eco-synth: $(ECO_SLICE_DIR)/synth/rdt_slice.v
eco-slice: $(ECO_SLICE_DIR)/final/rdt_slice.gds
eco-slice-views: $(foreach corner,$(SLICE_CORNERS),$(ECO_SLICE_DIR)/views/rdt_slice_$(corner).lib)

# RELEASE 1.2 TOP
# The top's layout is release 1.1's. Only its GDS is merged again, with the ECO slice.
ECO_TOP_DIR := build/plaster_rdt_eco
ECO_SLICE_VIEW_SS := $(ECO_SLICE_DIR)/views/rdt_slice_SS.lib

$(ECO_TOP_DIR)/synth/inputs.sha: $(call stamp,$(ECO_TOP_DIR)/synth/inputs.sha,\
    $(ECO_TOP_RTL) constraints/plaster_rdt.func.sdc constraints/plaster_rdt.drivers.sdc tools/synth.tcl \
    $(wildcard $(ECO_SLICE_VIEW_SS)),$(DONT_USE_CELLS))

$(ECO_TOP_DIR)/synth/plaster_rdt.v: $(ECO_TOP_DIR)/synth/inputs.sha $(ECO_SRC)/applied $(ECO_SLICE_VIEW_SS)
	$(call synthesize,plaster_rdt,$(ECO_TOP_DIR)/synth,$(ECO_TOP_RTL),constraints/plaster_rdt.func.sdc,rdt_slice,$(ECO_SLICE_VIEW_SS))

# Sign-off's frozen check compares the top's layout with release 1.1's final DEF, so the ECO level has its own copy.
$(ECO_TOP_DIR)/final/plaster_rdt.def: $(TOP_DIR)/final/plaster_rdt.def
	mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_DIR)/final/plaster_rdt.gds: $(TOP_DIR)/final/plaster_rdt.def $(ECO_SLICE_DIR)/final/rdt_slice.gds \
    $(ECO_SLICE_DIR)/views/rdt_slice.lef flow/top/gds.py
	mkdir -p $(@D)
	DEF_FILE=$< SLICE_GDS=$(ECO_SLICE_DIR)/final/rdt_slice.gds SLICE_LEF=$(ECO_SLICE_DIR)/views/rdt_slice.lef GDS_FILE=$@ \
	    $(PYTHON_EXE) flow/top/gds.py

eco-top: $(ECO_TOP_DIR)/final/plaster_rdt.gds $(ECO_TOP_DIR)/final/plaster_rdt.def $(ECO_TOP_DIR)/synth/plaster_rdt.v

# EQUIVALENCE
.PHONY: equiv-eco-slice

equiv-eco-slice: $(ECO_SLICE_DIR)/final/rdt_slice.v $(ECO_SLICE_DIR)/synth/rdt_slice.v
	$(call prove_equal,rdt_slice,$(ECO_SLICE_RTL),$<,$(ECO_SLICE_DIR)/synth/stages,$(ECO_SLICE_DIR)/equiv/final,scan_out)

# RELEASE 1.2 HAND-OFF
# The same views as release 1.1's, into build/handoff/release_1_2: the ECO slice whole, and the top with its 1.1
# layout, its GDS merged with the ECO slice, and timing views written against the ECO slice's views.
ECO_HANDOFF := $(HANDOFF_DIR)/release_1_2
ECO_TOP_VIEWS_DIR := $(ECO_TOP_DIR)/views
ECO_SLICE_VIEW_FILES := $(ECO_SLICE_DIR)/views/rdt_slice.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(ECO_SLICE_DIR)/views/rdt_slice_$(corner).lib)

$(ECO_TOP_VIEWS_DIR)/plaster_rdt_%.lib: $(TOP_VIEWS_DIR)/inputs.sha $(TOP_DIR)/final/plaster_rdt.odb $(ECO_SLICE_VIEW_FILES)
	mkdir -p $(@D)
	INPUT_DB=$(TOP_DIR)/final/plaster_rdt.odb SPEF_FILE=$(TOP_DIR)/final/plaster_rdt.spef SDC_FILE=$(TOP_SDC) \
	SLICE_VIEWS=$(ECO_SLICE_DIR)/views VIEW_CORNER=$* RESULTS_DIR=$(@D) \
	    $(PNR) -log $(@D)/views_$*.log flow/top/views.tcl > /dev/null || { tail -20 $(@D)/views_$*.log; exit 1; }

$(ECO_TOP_VIEWS_DIR)/plaster_rdt.lef: $(ECO_TOP_VIEWS_DIR)/plaster_rdt_SS.lib ;

ECO_TOP_VIEW_FILES := $(ECO_TOP_VIEWS_DIR)/plaster_rdt.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP_VIEWS_DIR)/plaster_rdt_$(corner).lib)

.PHONY: handoff-eco

handoff-eco: $(ECO_SLICE_DIR)/final/rdt_slice.gds $(ECO_SLICE_VIEW_FILES) $(ECO_TOP_DIR)/final/plaster_rdt.gds \
    $(ECO_TOP_VIEW_FILES)
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)/rdt_slice $(ECO_HANDOFF)/plaster_rdt
	cp $(ECO_SLICE_DIR)/final/rdt_slice.gds $(ECO_SLICE_DIR)/final/rdt_slice.v $(ECO_SLICE_VIEW_FILES) \
	    $(ECO_HANDOFF)/rdt_slice/
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(ECO_SLICE_DIR)/final/rdt_slice.spef $(ECO_HANDOFF)/rdt_slice/rdt_slice_$$corner.spef || exit 1; \
	done
	$(call mode_sdc,rdt_slice,func,$(ECO_HANDOFF)/rdt_slice/rdt_slice.func.sdc,$(ECO_SLICE_DIR),)
	$(call mode_sdc,rdt_slice,shift,$(ECO_HANDOFF)/rdt_slice/rdt_slice.shift.sdc,$(ECO_SLICE_DIR),)
	cp $(ECO_TOP_DIR)/final/plaster_rdt.gds $(TOP_DIR)/final/plaster_rdt.v $(ECO_TOP_VIEW_FILES) $(ECO_HANDOFF)/plaster_rdt/
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(TOP_DIR)/final/plaster_rdt.spef $(ECO_HANDOFF)/plaster_rdt/plaster_rdt_$$corner.spef || exit 1; \
	done
	$(call mode_sdc,plaster_rdt,func,$(ECO_HANDOFF)/plaster_rdt/plaster_rdt.func.sdc,$(TOP_DIR),$(ECO_SLICE_DIR)/views/rdt_slice_SS.lib)
	$(call mode_sdc,plaster_rdt,shift,$(ECO_HANDOFF)/plaster_rdt/plaster_rdt.shift.sdc,$(TOP_DIR),$(ECO_SLICE_DIR)/views/rdt_slice_SS.lib)
	python3 scripts/handoff_manifest.py --root $(ECO_HANDOFF) --out $(ECO_HANDOFF)/MANIFEST.txt \
	    $(call handoff_sources,rdt_slice,$(ECO_SLICE_DIR),$(ECO_HANDOFF)/rdt_slice) \
	    --copy $(ECO_HANDOFF)/plaster_rdt/plaster_rdt.gds=$(ECO_TOP_DIR)/final/plaster_rdt.gds \
	    --copy $(ECO_HANDOFF)/plaster_rdt/plaster_rdt.v=$(TOP_DIR)/final/plaster_rdt.v \
	    --copy $(ECO_HANDOFF)/plaster_rdt/plaster_rdt.lef=$(ECO_TOP_VIEWS_DIR)/plaster_rdt.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),--copy $(ECO_HANDOFF)/plaster_rdt/plaster_rdt_$(corner).lib=$(ECO_TOP_VIEWS_DIR)/plaster_rdt_$(corner).lib \
	    --copy $(ECO_HANDOFF)/plaster_rdt/plaster_rdt_$(corner).spef=$(TOP_DIR)/final/plaster_rdt.spef) \
	    $(foreach mode,$(HANDOFF_MODES),--made $(ECO_HANDOFF)/plaster_rdt/plaster_rdt.$(mode).sdc=constraints/plaster_rdt.$(mode).sdc)

# `make handoff` writes both releases. Release 1.1's manifest leaves out release_1_2/, which has its own.
HANDOFF_SKIP += $(ECO_HANDOFF)
handoff: handoff-eco

# PICTURE
# The ECO slice: the wires of every net that differs from release 1.1's final DEF, and the spares taken and left.
.PHONY: eco-picture

eco-picture: doc/images/rdt_slice_eco.png

doc/images/rdt_slice_eco.png: $(SLICE_DIR)/final/rdt_slice.def $(ECO_SLICE_DIR)/final/rdt_slice.def flow/slice/eco_picture.py \
    flow/common/drawing.py
	PICTURE_BASE_DEF=$(SLICE_DIR)/final/rdt_slice.def PICTURE_DEF=$(ECO_SLICE_DIR)/final/rdt_slice.def PICTURE_FILE=$@ \
	    IMAGE_WIDTH=800 $(PYTHON_EXE) flow/slice/eco_picture.py
