# Hand-off views of both levels, and the whole sign-off from committed files

.PHONY: views views-top signoff

# Views of the top
# The same recipe as the slice's views: one session for each corner, an SDC
# without set_driving_cell, and the slices as cells from their own views.
TOP_VIEWS := $(TOP)/views
TOP_VIEW_CORNERS := slow typical fast

$(TOP_VIEWS)/views.sums: $(TOP_RESULTS)/6_final.odb constraints/fpk_top.func.sdc \
		flow/lib/abstract.tcl $(SLICE_VIEW_FILES) FORCE
	$(sums)

$(TOP_VIEWS)/source.odb $(TOP_VIEWS)/views.sdc &: $(TOP_VIEWS)/views.sums
	cp $(TOP_RESULTS)/6_final.odb $(TOP_VIEWS)/source.odb
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/fpk_top.v
	cp constraints/fpk_top.func.sdc constraints/fpk_top.shift.sdc $(TOP_VIEWS)/
	grep -v '^set_driving_cell' constraints/fpk_top.func.sdc > $(TOP_VIEWS)/views.sdc
	! grep -q 'set_driving_cell' $(TOP_VIEWS)/views.sdc

top_view_settings = ABSTRACT_DB=$(abspath $(TOP_VIEWS)/source.odb) ABSTRACT_SDC=$(abspath $(TOP_VIEWS)/views.sdc) \
	ABSTRACT_CORNER=$(1) ABSTRACT_LIBS='$(call top_corner_libs,$(1))' \
	ABSTRACT_RC=$(KIT_PLATFORM_DIR)/setRC.tcl ABSTRACT_PROPAGATED=1 \
	ABSTRACT_RULES=$(KIT_PLATFORM_DIR)/rcx_patterns.rules ABSTRACT_SPEF=$(abspath $(TOP_VIEWS)/fpk_top_$(1).spef)

$(TOP_VIEWS)/fpk_top_slow.lib $(TOP_VIEWS)/fpk_top.lef &: $(TOP_VIEWS)/source.odb $(TOP_VIEWS)/views.sdc
	$(call layout-script,flow/lib/abstract.tcl,$(TOP_VIEWS)/slow.log,\
		$(call top_view_settings,slow) \
		ABSTRACT_LIB=$(abspath $(TOP_VIEWS)/fpk_top_slow.lib) ABSTRACT_LEF=$(abspath $(TOP_VIEWS)/fpk_top.lef))

$(TOP_VIEWS)/fpk_top_typical.lib $(TOP_VIEWS)/fpk_top_fast.lib: $(TOP_VIEWS)/fpk_top_%.lib: \
		$(TOP_VIEWS)/source.odb $(TOP_VIEWS)/views.sdc
	$(call layout-script,flow/lib/abstract.tcl,$(TOP_VIEWS)/$*.log,\
		$(call top_view_settings,$*) ABSTRACT_LIB=$(abspath $@))

TOP_VIEW_FILES = $(TOP_VIEWS)/fpk_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/fpk_top_$(corner).lib)

views-top: $(TOP_VIEW_FILES)

# Both levels' views in one folder each: GDS, LEF, Liberty and SPEF for each
# corner, netlist and the constraints of both modes
VIEWS := $(BUILD)/views

views: views-slice views-top final-slice final-top
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)/fpk_slice $(VIEWS)/fpk_top
	cp $(SLICE)/final/fpk_slice.gds $(SLICE_VIEWS)/fpk_slice.lef $(SLICE_VIEWS)/fpk_slice.v \
		$(SLICE_VIEWS)/fpk_slice_*.lib $(SLICE_VIEWS)/fpk_slice_*.spef \
		$(SLICE_VIEWS)/fpk_slice.func.sdc $(SLICE_VIEWS)/fpk_slice.shift.sdc $(VIEWS)/fpk_slice/
	cp $(TOP)/final/fpk_top.gds $(TOP_VIEWS)/fpk_top.lef $(TOP_VIEWS)/fpk_top.v \
		$(TOP_VIEWS)/fpk_top_*.lib $(TOP_VIEWS)/fpk_top_*.spef \
		$(TOP_VIEWS)/fpk_top.func.sdc $(TOP_VIEWS)/fpk_top.shift.sdc $(VIEWS)/fpk_top/
	@for level in fpk_slice fpk_top; do \
		for corner in slow typical fast; do \
			test -s $(VIEWS)/$$level/$${level}_$$corner.lib && test -s $(VIEWS)/$$level/$${level}_$$corner.spef \
				|| { echo "views: $$level has no $$corner view"; exit 1; }; \
		done; \
	done
	@ls -l $(VIEWS)/fpk_slice $(VIEWS)/fpk_top

# Whole sign-off
# Both levels from the committed files to GDS, then the sign-off command on
# each level in both modes, flat timing and the project's own checks. Every
# step runs even when an earlier one failed, and the last line counts them.
signoff:
	THREADS=$(THREADS) bash scripts/signoff.sh

# Layout pictures of both levels for the documents, drawn from the final GDS
.PHONY: pictures

doc/images/fpk_slice.png: $(SLICE)/final/fpk_slice.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$(abspath $<) -rd png=$(abspath $@) -rd width=600

doc/images/fpk_top.png: $(TOP)/final/fpk_top.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$(abspath $<) -rd png=$(abspath $@) -rd width=1200

pictures: doc/images/fpk_slice.png doc/images/fpk_top.png
