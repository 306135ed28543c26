# Record kept outside the build and CI: the sources now hold the S3 fix, so
# its patch no longer applies to them, and the Makefile no longer includes
# this file. It runs at commit 87c82fe (make spare_patches there).
#
# Patches on the spare kinds: what the fix of review row S3 and ECO 1 are
# made of when synthesis may use only the kinds of the spare cells. Writes
# eco/s3/cones.tsv, eco/s3/cells.tsv, eco/eco1/spare_cones.tsv and
# eco/eco1/spare_cells.tsv (generated; columns cell, kind, registers fed,
# unit). cones: every cell of the changed registers' cones; cells: the new
# cells alone, with the nets that the released netlist carries reused,
# proved equal to the patched netlist.
#
#   make spare_patches    (about 10 minutes at 3 threads)

SPARE_WORK = build/spare_kinds
SPARE_THREADS ?= 3
SPARE_KINDS_FILE = $(CURDIR)/eco/spare_kinds.txt
spare_rtl_files = $(1)/rtl/icefall_pkg.sv $(filter-out $(1)/rtl/icefall_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv)))
SPARE_ECO = THREADS=$(SPARE_THREADS) BUDGET_S=$(BUDGET_S) CLOCKS="$(CLOCKS)"

.PHONY: spare_patches
spare_patches: eco/s3/cones.tsv eco/s3/cells.tsv eco/eco1/spare_cones.tsv eco/eco1/spare_cells.tsv

# Sources: the RTL as it is, with the S3 fix, and without ECO 1
$(SPARE_WORK)/s3/rtl/return_path.sv: $(RTL_FILES) eco/s3/s3.patch
	rm -rf $(SPARE_WORK)/s3/rtl && mkdir -p $(SPARE_WORK)/s3 && cp -r rtl $(SPARE_WORK)/s3/rtl
	patch -s -p1 -d $(SPARE_WORK)/s3 < eco/s3/s3.patch

$(SPARE_WORK)/pre_eco1/rtl/burst_router.sv: $(RTL_FILES) eco/eco1/eco1.patch
	rm -rf $(SPARE_WORK)/pre_eco1 && mkdir -p $(SPARE_WORK)/pre_eco1 && cp -r rtl model tb $(SPARE_WORK)/pre_eco1/
	patch -s -R -p1 -d $(SPARE_WORK)/pre_eco1 < eco/eco1/eco1.patch

# Synthesis on the spare kinds alone, each in a build folder of its own; the
# netlist is copied out of it, so that no target here is one of the flow's
$(SPARE_WORK)/main.v: $(RTL_FILES) $(SPARE_KINDS_FILE) tools/synth.tcl
	SPARE_KINDS_ONLY=$(SPARE_KINDS_FILE) $(MAKE) synth BUILD=$(SPARE_WORK)/main/icefall_ndp THREADS=$(SPARE_THREADS)
	cp $(SPARE_WORK)/main/icefall_ndp/synth/icefall_ndp.v $@

$(SPARE_WORK)/s3.v: $(SPARE_WORK)/s3/rtl/return_path.sv $(SPARE_KINDS_FILE) tools/synth.tcl
	SPARE_KINDS_ONLY=$(SPARE_KINDS_FILE) $(MAKE) synth BUILD=$(SPARE_WORK)/s3/icefall_ndp THREADS=$(SPARE_THREADS) \
	    RTL_FILES="$(call spare_rtl_files,$(SPARE_WORK)/s3)"
	cp $(SPARE_WORK)/s3/icefall_ndp/synth/icefall_ndp.v $@

$(SPARE_WORK)/pre_eco1.v: $(SPARE_WORK)/pre_eco1/rtl/burst_router.sv $(SPARE_KINDS_FILE) tools/synth.tcl
	SPARE_KINDS_ONLY=$(SPARE_KINDS_FILE) $(MAKE) synth BUILD=$(SPARE_WORK)/pre_eco1/icefall_ndp THREADS=$(SPARE_THREADS) \
	    RTL_FILES="$(call spare_rtl_files,$(SPARE_WORK)/pre_eco1)"
	cp $(SPARE_WORK)/pre_eco1/icefall_ndp/synth/icefall_ndp.v $@

# Changed register inputs, from the released (first) and patched (second)
# netlists; then their cones and the new cells
SPARE_MAIN = $(SPARE_WORK)/main.v

define spare_patch
$(SPARE_WORK)/$(1)/points/points.txt: $(2) $(3)
	$(SPARE_ECO) $(ECO_POINTS) $(SPARE_WORK)/$(1)/points_work $(2) $(3) $(SPARE_WORK)/$(1)/points

$(SPARE_WORK)/$(1)/registers.txt: $(SPARE_WORK)/$(1)/points/points.txt
	sed 's/\$$$$.*//' $$< | sort -u > $$@

$(4): $(SPARE_WORK)/$(1)/registers.txt scripts/spare_cones.py
	python3 scripts/spare_cones.py --netlist $(3) --registers $$< --tsv $$@ --flops $(SPARE_WORK)/$(1)/registers.tsv $(LIB_FILES)

$(5): $(SPARE_WORK)/$(1)/points/points.txt scripts/spare_delta.py
	$(SPARE_ECO) $(SPARE_DELTA) $(SPARE_WORK)/$(1)/delta_work $(2) $(3) $$< $(SPARE_WORK)/$(1)/delta
	cp $(SPARE_WORK)/$(1)/delta/delta.tsv $$@
endef

$(eval $(call spare_patch,s3,$(SPARE_MAIN),$(SPARE_WORK)/s3.v,eco/s3/cones.tsv,eco/s3/cells.tsv))
$(eval $(call spare_patch,eco1,$(SPARE_WORK)/pre_eco1.v,$(SPARE_MAIN),eco/eco1/spare_cones.tsv,eco/eco1/spare_cells.tsv))
