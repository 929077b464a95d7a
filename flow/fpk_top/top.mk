# Top level, fpk_top, with the eight slices as hardened blocks

.PHONY: views-slice synth-top floorplan-top place-top timing-top

# Slice views
# Until the slice is routed, the top is built on views written from the
# slice's latest saved layout. Each corner's model is written in a session
# of its own, because with several corners loaded every model gets the slow
# clock to output. The slice's constraints go in without set_driving_cell,
# since a model counts such a driver into its arcs and the top has drivers
# of its own.
SLICE_VIEWS ?= $(SLICE)/views
SLICE_VIEW_DB ?= $(lastword $(wildcard $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/3_place.odb \
	$(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/6_final.odb))
SLICE_VIEW_CORNERS := slow typical fast
export TOP_SLICE_VIEWS = $(abspath $(SLICE_VIEWS))

# A view written after the clock tree carries the tree's delays
SLICE_VIEW_PROPAGATED = $(if $(filter 4_cts.odb 6_final.odb,$(notdir $(SLICE_VIEW_DB))),1,0)

# The slice's layout is taken as it stands. It is summed here but is no
# prerequisite, so that this file never starts a slice run of its own.
$(SLICE_VIEWS)/views.sums: constraints/fpk_slice.func.sdc flow/lib/abstract.tcl $(KIT_MK) FORCE
	@test -n "$(SLICE_VIEW_DB)" || { echo "no saved slice layout in $(SLICE_RESULTS) to write views from"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(SLICE_VIEW_DB) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The slice's layout is copied first, so that a slice run that starts
# meanwhile cannot change it under the views.
$(SLICE_VIEWS)/source.odb $(SLICE_VIEWS)/views.sdc &: $(SLICE_VIEWS)/views.sums
	cp $(SLICE_VIEW_DB) $(SLICE_VIEWS)/source.odb
	@echo "$(SLICE_VIEW_DB) $$(sha256sum < $(SLICE_VIEWS)/source.odb | cut -c1-16)" > $(SLICE_VIEWS)/source.txt
	grep -v '^set_driving_cell' constraints/fpk_slice.func.sdc > $(SLICE_VIEWS)/views.sdc
	! grep -q 'set_driving_cell' $(SLICE_VIEWS)/views.sdc

$(SLICE_VIEWS)/fpk_slice_slow.lib $(SLICE_VIEWS)/fpk_slice.lef &: $(SLICE_VIEWS)/source.odb $(SLICE_VIEWS)/views.sdc
	$(call layout-script,flow/lib/abstract.tcl,$(SLICE_VIEWS)/slow.log,\
		ABSTRACT_DB=$(abspath $<) ABSTRACT_SDC=$(abspath $(SLICE_VIEWS)/views.sdc) ABSTRACT_CORNER=slow \
		ABSTRACT_LIBS='$(foreach vt,$(CELL_VTS),$(KIT_CELL_LIBS.$(vt).slow)) $(KIT_MACRO_LIB.$(OWNER_MACRO))' \
		ABSTRACT_RC=$(KIT_PLATFORM_DIR)/setRC.tcl ABSTRACT_PROPAGATED=$(SLICE_VIEW_PROPAGATED) \
		ABSTRACT_LIB=$(abspath $(SLICE_VIEWS)/fpk_slice_slow.lib) ABSTRACT_LEF=$(abspath $(SLICE_VIEWS)/fpk_slice.lef))

$(SLICE_VIEWS)/fpk_slice_typical.lib $(SLICE_VIEWS)/fpk_slice_fast.lib: $(SLICE_VIEWS)/fpk_slice_%.lib: \
		$(SLICE_VIEWS)/source.odb $(SLICE_VIEWS)/views.sdc
	$(call layout-script,flow/lib/abstract.tcl,$(SLICE_VIEWS)/$*.log,\
		ABSTRACT_DB=$(abspath $<) ABSTRACT_SDC=$(abspath $(SLICE_VIEWS)/views.sdc) ABSTRACT_CORNER=$* \
		ABSTRACT_LIBS='$(foreach vt,$(CELL_VTS),$(KIT_CELL_LIBS.$(vt).$*)) $(KIT_MACRO_LIB.$(OWNER_MACRO))' \
		ABSTRACT_RC=$(KIT_PLATFORM_DIR)/setRC.tcl ABSTRACT_PROPAGATED=$(SLICE_VIEW_PROPAGATED) \
		ABSTRACT_LIB=$(abspath $@))

SLICE_VIEW_FILES = $(SLICE_VIEWS)/fpk_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/fpk_slice_$(corner).lib)

views-slice: $(SLICE_VIEW_FILES)

# Top sources: every file of rtl/ but the slice itself, which synthesis
# takes as a cell from its slow view
TOP := $(BUILD)/fpk_top
TOP_CONFIG := flow/fpk_top/config.mk
TOP_NETLIST := $(TOP)/synth/fpk_top.v
TOP_RESULTS := $(TOP)/results/asap7/fpk_top/base
TOP_SOURCES = rtl/fpk_pkg.sv $(filter-out rtl/fpk_pkg.sv rtl/fpk_slice.sv,$(sort $(wildcard rtl/*.sv)))
TOP_FLOW_FILES = $(sort $(wildcard flow/lib/*.tcl flow/fpk_top/*.tcl)) flow/fpk_top/north_pins.txt flow/fpk_top/outline.py

$(TOP)/synth.sums: $(TOP_SOURCES) constraints/fpk_top.func.sdc tools/synth.tcl tools/tools.mk \
		$(SLICE_VIEWS)/fpk_slice_slow.lib $(SLICE_VIEWS)/fpk_slice.lef $(KIT_MK) flow/fpk_top/top.mk FORCE
	$(sums)

$(TOP_NETLIST): $(TOP)/synth.sums
	$(call synthesize,fpk_top,$(abspath $(TOP_SOURCES)),constraints/fpk_top.func.sdc,$(abspath $(TOP)/synth),$(SLOW_CELL_LIBS),$(abspath $(SLICE_VIEWS)/fpk_slice_slow.lib),$(CELL_LEFS) $(abspath $(SLICE_VIEWS)/fpk_slice.lef))

synth-top: $(TOP_NETLIST)

# Layout through placement
$(TOP)/floorplan.sums: $(TOP_NETLIST) constraints/fpk_top.func.sdc $(TOP_CONFIG) $(TOP_FLOW_FILES) \
		$(SLICE_VIEW_FILES) tools/tools.mk $(KIT_MK) FORCE
	$(sums)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/floorplan.sums
	@rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/2_*
	$(call layout,$(TOP_CONFIG),$(TOP),$(TOP_NETLIST),do-yosys-canonicalize do-yosys do-1_synth do-floorplan,$(TOP)/floorplan.log)

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP)/place.sums: $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) $(TOP_FLOW_FILES) tools/tools.mk FORCE
	$(sums)

$(TOP_RESULTS)/3_place.odb: $(TOP)/place.sums
	@rm -f $(TOP_RESULTS)/3_*
	$(call layout,$(TOP_CONFIG),$(TOP),$(TOP_NETLIST),do-place,$(TOP)/place.log)

place-top: $(TOP_RESULTS)/3_place.odb

# Timing at placement, slow corner, on the slice's slow view
$(TOP)/timing.sums: $(TOP_RESULTS)/3_place.odb constraints/fpk_top.func.sdc flow/lib/report.tcl \
		$(SLICE_VIEWS)/fpk_slice_slow.lib FORCE
	$(sums)

$(TOP)/place/timing.rpt: $(TOP)/timing.sums
	@mkdir -p $(@D)
	$(call layout-script,flow/lib/report.tcl,$(@D)/report.log,\
		REPORT_DB=$(abspath $(TOP_RESULTS)/3_place.odb) REPORT_SDC=$(abspath constraints/fpk_top.func.sdc) \
		REPORT_LIBS='$(SLOW_CELL_LIBS) $(abspath $(SLICE_VIEWS)/fpk_slice_slow.lib)' \
		REPORT_RC=$(KIT_PLATFORM_DIR)/setRC.tcl REPORT_OUT=$(abspath $(@D)) REPORT_DEF=$(abspath $(@D)/placed.def))
	@cat $@

timing-top: $(TOP)/place/timing.rpt
