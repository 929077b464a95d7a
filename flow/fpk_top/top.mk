# Top level, fpk_top, with the eight slices as hardened blocks

.PHONY: views-slice synth-top floorplan-top place-top timing-top

# Slice views
# The top is built on views written from the slice's routed layout, which
# this rule builds first. Each corner's model is written in a session of its
# own, because with several corners loaded every model gets the slow clock
# to output. The slice's constraints go in without set_driving_cell, since a
# model counts such a driver into its arcs and the top has drivers of its
# own. Each session extracts the layout and writes that corner's SPEF.
SLICE_VIEWS ?= $(SLICE)/views
SLICE_VIEW_DB := $(SLICE_RESULTS)/6_final.odb
SLICE_VIEW_CORNERS := slow typical fast
export TOP_SLICE_VIEWS = $(abspath $(SLICE_VIEWS))

$(SLICE_VIEWS)/views.sums: $(SLICE_VIEW_DB) constraints/fpk_slice.func.sdc constraints/fpk_slice.shift.sdc \
		flow/lib/abstract.tcl $(KIT_MK) FORCE
	$(sums)

# The slice's layout is copied first, so that a slice run that starts
# meanwhile cannot change it under the views. The netlist and the
# constraints of both modes go with the views.
$(SLICE_VIEWS)/source.odb $(SLICE_VIEWS)/views.sdc &: $(SLICE_VIEWS)/views.sums
	cp $(SLICE_VIEW_DB) $(SLICE_VIEWS)/source.odb
	@echo "$(SLICE_VIEW_DB) $$(sha256sum < $(SLICE_VIEWS)/source.odb | cut -c1-16)" > $(SLICE_VIEWS)/source.txt
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS)/fpk_slice.v
	cp constraints/fpk_slice.func.sdc constraints/fpk_slice.shift.sdc $(SLICE_VIEWS)/
	grep -v '^set_driving_cell' constraints/fpk_slice.func.sdc > $(SLICE_VIEWS)/views.sdc
	! grep -q 'set_driving_cell' $(SLICE_VIEWS)/views.sdc

view_settings = ABSTRACT_DB=$(abspath $(SLICE_VIEWS)/source.odb) ABSTRACT_SDC=$(abspath $(SLICE_VIEWS)/views.sdc) \
	ABSTRACT_CORNER=$(1) ABSTRACT_LIBS='$(foreach vt,$(CELL_VTS),$(KIT_CELL_LIBS.$(vt).$(1))) $(KIT_MACRO_LIB.$(OWNER_MACRO))' \
	ABSTRACT_RC=$(KIT_PLATFORM_DIR)/setRC.tcl ABSTRACT_PROPAGATED=1 \
	ABSTRACT_RULES=$(KIT_PLATFORM_DIR)/rcx_patterns.rules ABSTRACT_SPEF=$(abspath $(SLICE_VIEWS)/fpk_slice_$(1).spef)

$(SLICE_VIEWS)/fpk_slice_slow.lib $(SLICE_VIEWS)/fpk_slice.lef &: $(SLICE_VIEWS)/source.odb $(SLICE_VIEWS)/views.sdc
	$(call layout-script,flow/lib/abstract.tcl,$(SLICE_VIEWS)/slow.log,\
		$(call view_settings,slow) \
		ABSTRACT_LIB=$(abspath $(SLICE_VIEWS)/fpk_slice_slow.lib) ABSTRACT_LEF=$(abspath $(SLICE_VIEWS)/fpk_slice.lef))

$(SLICE_VIEWS)/fpk_slice_typical.lib $(SLICE_VIEWS)/fpk_slice_fast.lib: $(SLICE_VIEWS)/fpk_slice_%.lib: \
		$(SLICE_VIEWS)/source.odb $(SLICE_VIEWS)/views.sdc
	$(call layout-script,flow/lib/abstract.tcl,$(SLICE_VIEWS)/$*.log,\
		$(call view_settings,$*) ABSTRACT_LIB=$(abspath $@))

SLICE_VIEW_FILES = $(SLICE_VIEWS)/fpk_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/fpk_slice_$(corner).lib)

views-slice: $(SLICE_VIEW_FILES)

# Top sources: every file of rtl/ but the slice itself, which synthesis
# takes as a cell from its slow view
TOP := $(BUILD)/fpk_top
TOP_CONFIG := flow/fpk_top/config.mk
TOP_NETLIST := $(TOP)/synth/fpk_top.v
TOP_RESULTS := $(TOP)/results/asap7/fpk_top/base
TOP_SOURCES = rtl/fpk_pkg.sv $(filter-out rtl/fpk_pkg.sv rtl/fpk_slice.sv,$(sort $(wildcard rtl/*.sv)))
TOP_FLOW_FILES = $(FLOW_LAYOUT_LIB) $(sort $(wildcard flow/fpk_top/*.tcl)) flow/fpk_top/north_pins.txt flow/fpk_top/west_pins.txt flow/fpk_top/outline.py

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

.PHONY: slice-gds-top cts-top route-top final-top gds-top timing-route-top flat-timing

# Slice layout for the GDS merge
# The slice's hand-off GDS, the one that its own sign-off reads, is copied
# beside the top, and only while the slice's routed database is still the
# one that the views were written from.
TOP_SLICE_GDS := $(abspath $(TOP)/slice/fpk_slice.gds)
export TOP_SLICE_GDS

$(TOP_SLICE_GDS): $(SLICE_VIEWS)/fpk_slice.lef $(SLICE)/final/fpk_slice.gds
	@mkdir -p $(@D)
	test "$$(sha256sum < $(SLICE_VIEW_DB) | cut -c1-16)" = "$$(cut -d' ' -f2 $(SLICE_VIEWS)/source.txt)" \
		|| { echo "the slice's layout has changed since its views were written"; exit 1; }
	test ! $(SLICE)/final/fpk_slice.gds -ot $(SLICE_VIEW_DB)
	cp $(SLICE)/final/fpk_slice.gds $@
	cp $(SLICE_VIEWS)/source.txt $(@D)/source.txt

slice-gds-top: $(TOP_SLICE_GDS)

# Clock tree, with the slices' clock pins on the top's tree, and repair at
# both corners against the port budgets read again after the tree
$(TOP)/cts.sums: $(TOP_RESULTS)/3_place.odb constraints/fpk_top.func.sdc $(TOP_CONFIG) \
		$(TOP_FLOW_FILES) tools/tools.mk FORCE
	$(sums)

$(TOP_RESULTS)/4_cts.odb: $(TOP)/cts.sums
	@rm -f $(TOP_RESULTS)/4_*
	$(call layout,$(TOP_CONFIG),$(TOP),$(TOP_NETLIST),do-cts,$(TOP)/cts.log)

cts-top: $(TOP_RESULTS)/4_cts.odb

# Global route with repair, detailed route, antenna check and fillers
$(TOP)/route.sums: $(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) $(TOP_FLOW_FILES) tools/tools.mk FORCE
	$(sums)

$(TOP_RESULTS)/5_route.odb: $(TOP)/route.sums
	@rm -f $(TOP_RESULTS)/5_*
	$(call layout,$(TOP_CONFIG),$(TOP),$(TOP_NETLIST),do-route,$(TOP)/route.log)

route-top: $(TOP_RESULTS)/5_route.odb

# Final database, DEF and netlist, then the GDS merged with the slices'
$(TOP)/final.sums: $(TOP_RESULTS)/5_route.odb $(TOP_SLICE_GDS) $(TOP_CONFIG) $(TOP_FLOW_FILES) tools/tools.mk FORCE
	$(sums)

$(TOP_RESULTS)/6_final.odb: $(TOP)/final.sums
	@rm -f $(TOP_RESULTS)/6_*
	$(call layout,$(TOP_CONFIG),$(TOP),$(TOP_NETLIST),do-finish do-gds,$(TOP)/final.log)
	@test -s $(TOP_RESULTS)/6_final.def && test -s $(TOP_RESULTS)/6_final.gds

# As the slice's, the GDS is written again without its time stamps.
$(TOP)/final/fpk_top.gds $(TOP)/final/fpk_top.def &: $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	$(PYTHON) -c "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
		options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; layout.write(sys.argv[2], options)" \
		$(TOP_RESULTS)/6_final.gds $(TOP)/final/fpk_top.gds
	cp $(TOP_RESULTS)/6_final.def $(TOP)/final/fpk_top.def

final-top: $(TOP)/final/fpk_top.gds $(TOP)/final/fpk_top.def
gds-top: final-top

# Timing of the routed top on extracted wires, on the slice views of each
# corner, one session for each mode and corner
TOP_TIMING_RUNS := func_slow func_fast shift_slow shift_fast
top_corner_libs = $(foreach vt,$(CELL_VTS),$(KIT_CELL_LIBS.$(vt).$(1))) $(abspath $(SLICE_VIEWS)/fpk_slice_$(1).lib)

$(TOP)/route/timing.sums: $(TOP_RESULTS)/6_final.odb constraints/fpk_top.func.sdc \
		constraints/fpk_top.shift.sdc flow/lib/routed_timing.tcl $(SLICE_VIEW_FILES) FORCE
	$(sums)

$(foreach run,$(TOP_TIMING_RUNS),$(TOP)/route/$(run)/timing.rpt): $(TOP)/route/%/timing.rpt: $(TOP)/route/timing.sums
	@mkdir -p $(@D)
	$(call layout-script,flow/lib/routed_timing.tcl,$(@D)/timing.log,\
		TIMING_DB=$(abspath $(TOP_RESULTS)/6_final.odb) \
		TIMING_SDC=$(abspath constraints/fpk_top.$(word 1,$(subst _, ,$*)).sdc) \
		TIMING_LIBS='$(call top_corner_libs,$(word 2,$(subst _, ,$*)))' \
		TIMING_RULES=$(KIT_PLATFORM_DIR)/rcx_patterns.rules \
		TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) TIMING_OUT=$(abspath $(@D)))

timing-route-top: $(foreach run,$(TOP_TIMING_RUNS),$(TOP)/route/$(run)/timing.rpt)
	@cat $^

# Flat timing across the hierarchy
# The top's routed netlist with each slice's own routed netlist, the top's
# extracted parasitics from its routed timing and each slice's at its
# instance, in each mode at the slow and fast corners. The result stands
# beside the timing on the slice views.
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
flat_libs = $(foreach vt,$(CELL_VTS),$(KIT_CELL_LIBS.$(vt).$(1))) $(KIT_MACRO_LIB.$(OWNER_MACRO))

$(TOP)/flat/flat.sums: $(TOP_RESULTS)/6_final.odb $(SLICE_VIEWS)/fpk_slice.v $(SLICE_VIEW_FILES) \
		constraints/fpk_top.func.sdc constraints/fpk_top.shift.sdc scripts/flat_timing.tcl FORCE
	$(sums)

$(foreach run,$(FLAT_RUNS),$(TOP)/flat/$(run)/timing.rpt): $(TOP)/flat/%/timing.rpt: $(TOP)/flat/flat.sums \
		$(TOP)/route/%/timing.rpt
	@mkdir -p $(@D)
	$(call layout-script,scripts/flat_timing.tcl,$(@D)/timing.log,\
		FLAT_LIBS='$(call flat_libs,$(word 2,$(subst _, ,$*)))' \
		FLAT_TOP_NETLIST=$(abspath $(TOP_RESULTS)/6_final.v) \
		FLAT_SLICE_NETLIST=$(abspath $(SLICE_VIEWS)/fpk_slice.v) \
		FLAT_TOP_SPEF=$(abspath $(TOP)/route/$*/routed.spef) \
		FLAT_SLICE_SPEF=$(abspath $(SLICE_VIEWS)/fpk_slice_$(word 2,$(subst _, ,$*)).spef) \
		FLAT_SDC=$(abspath constraints/fpk_top.$(word 1,$(subst _, ,$*)).sdc) \
		FLAT_REFERENCES=$(abspath $(TOP)/route/$*/references.txt) \
		FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(abspath $(@D)))

# A negative worst slack in any run fails the target.
flat-timing: $(foreach run,$(FLAT_RUNS),$(TOP)/flat/$(run)/timing.rpt)
	@for run in $(FLAT_RUNS); do \
		echo "$$run: flat against views"; \
		paste $(TOP)/flat/$$run/summary.txt $(TOP)/route/$$run/summary.txt | sed -n '3,6p'; \
	done
	@$(PYTHON) scripts/slack_verdict.py $(foreach run,$(FLAT_RUNS),$(TOP)/flat/$(run)/summary.txt)

# Load of named nets in the flat session and on the slice views, at the
# slow corner in functional mode. The reset input's buffer drives the
# path from rst_n to qin_ready.
.PHONY: trace-nets

TRACE_PINS ?= input138/Y
trace_settings = TRACE_SESSION=$(1) TRACE_PINS='$(TRACE_PINS)' TRACE_CORNER=slow TRACE_OUT=$(abspath $(TOP)/trace) \
	TRACE_SDC=$(abspath constraints/fpk_top.func.sdc) TRACE_TOP_SPEF=$(abspath $(TOP)/route/func_slow/routed.spef)

trace-nets: $(TOP)/flat/func_slow/timing.rpt
	@mkdir -p $(TOP)/trace
	$(call layout-script,scripts/net_trace.tcl,$(TOP)/trace/flat.log,$(call trace_settings,flat) \
		TRACE_LIBS='$(call flat_libs,slow)' TRACE_TOP_NETLIST=$(abspath $(TOP_RESULTS)/6_final.v) \
		TRACE_SLICE_NETLIST=$(abspath $(SLICE_VIEWS)/fpk_slice.v) TRACE_SLICE_SPEF=$(abspath $(SLICE_VIEWS)/fpk_slice_slow.spef) \
		TRACE_REFERENCES=$(abspath $(TOP)/route/func_slow/references.txt))
	$(call layout-script,scripts/net_trace.tcl,$(TOP)/trace/views.log,$(call trace_settings,views) \
		TRACE_LIBS='$(call top_corner_libs,slow)' TRACE_DB=$(abspath $(TOP_RESULTS)/6_final.odb))
	@cat $(TOP)/trace/flat.txt $(TOP)/trace/views.txt

# Bump feed points for sign-off
# The [power] sources in the sign-off configuration are written by
# bumps.py from the final DEF. This rule writes them again and fails when
# the configuration no longer holds the same points.
.PHONY: power-sources-top

TOP_SIGNOFF_CONFIG ?= signoff/fpk_top.toml

power-sources-top: $(TOP)/final/fpk_top.def
	$(PYTHON) flow/fpk_top/bumps.py $< > $(TOP)/final/power_sources.toml
	sed -n '/^sources\./p' $(TOP_SIGNOFF_CONFIG) > $(TOP)/final/power_sources.configured
	sed -n '/^sources\./p' $(TOP)/final/power_sources.toml > $(TOP)/final/power_sources.given
	test -s $(TOP)/final/power_sources.given
	cmp -s $(TOP)/final/power_sources.configured $(TOP)/final/power_sources.given \
		|| { echo "$(TOP_SIGNOFF_CONFIG) has other [power] sources than bumps.py gives for $<"; exit 1; }
