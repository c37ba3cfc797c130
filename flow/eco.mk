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
