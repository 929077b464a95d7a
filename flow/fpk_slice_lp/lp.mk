# Release 1.2: the slice with a clock gate on each register-file clock pin

# The release 1.0 slice rules build the new slice in a folder of its own,
# through a sub-make with the slice's folder, settings and sources
# overridden. The 1.0 settings and hooks are inputs of every stage too,
# because the new settings include them.
LP := $(BUILD)/fpk_slice_lp
LP_RESULTS := $(LP)/results/asap7/fpk_slice/base
LP_CONFIG := flow/fpk_slice_lp/config.mk
LP_FLOW_TCL = $(FLOW_LAYOUT_LIB) flow/fpk_slice/config.mk $(sort $(wildcard flow/fpk_slice/*.tcl)) \
	$(sort $(wildcard flow/fpk_slice_lp/*.tcl)) flow/fpk_slice_lp/release_1.0_clocks.csv
LP_MAKE = $(MAKE) --no-print-directory SLICE=$(LP) SLICE_CONFIG=$(LP_CONFIG) \
	SLICE_SOURCES='$(LP_SLICE_SOURCES)' SLICE_FLOW_TCL='$(LP_FLOW_TCL)' OWN=$(LP)/own \
	$(addprefix -o ,$(LP_KEEP.$(LP_FROM)))

# Layout of the new slice: LP_LAYOUT, set in lp/lp.mk

# Every stage of the slice rules counts every flow script among its inputs,
# so an edit of the clock step would start again at the floorplan. LP_FROM
# names the stage to start from, and the saved databases before it are kept.
# The ECO starts at the finish, from the route step's database that it
# leaves in place.
LP_FROM ?= floorplan
ifeq ($(LP_LAYOUT),eco)
override LP_FROM := final
endif
LP_KEEP.cts := $(LP_RESULTS)/2_floorplan.odb $(LP_RESULTS)/3_place.odb
LP_KEEP.route := $(LP_KEEP.cts) $(LP_RESULTS)/4_cts.odb
LP_KEEP.final := $(LP_KEEP.route) $(LP_RESULTS)/5_route.odb

# Release 1.0's routed slice, against which the new one is compared
LP_REFERENCE ?= $(BUILD)/fpk_slice
LP_REFERENCE_RESULTS = $(LP_REFERENCE)/results/asap7/fpk_slice/base

.PHONY: lp-synth lp-equiv lp-floorplan lp-place lp-timing lp-cts lp-route lp-final lp-timing-route lp-views \
	lp-scan-shift lp-clock-report lp-abstract lp-clock-table lp-arcs lp-checks

# Stages of the new slice, and the own checks that read one level, each
# the 1.0 rule of the same name
LP_STAGES := synth equiv floorplan place timing cts route final timing-route views scan-shift clock-report

$(addprefix lp-,$(LP_STAGES)): lp-%: lp-sources
	$(LP_MAKE) $*-slice

# The stages that read the routed slice wait for the ECO
LP_LAYOUT_READY.eco := lp-eco
LP_LAYOUT_READY.resynthesis := lp-sources
LP_LAYOUT_READY := $(LP_LAYOUT_READY.$(LP_LAYOUT))
$(addprefix lp-,final timing-route views scan-shift clock-report): $(LP_LAYOUT_READY)

# The rules below read both slices, so the sub-make, in which the slice
# is the new one, leaves them out.
ifneq ($(abspath $(SLICE)),$(abspath $(LP)))

include flow/fpk_slice_lp/eco.mk

# Macro clock pins
# Arrival and transition of each register-file clock pin, the claim loop
# and the hold of the register files' inputs, for each release at the slow
# and fast corners, on the routed layout and the parasitics that its routed
# timing extracted.
LP_CLOCKS := $(LP)/macro_clocks
LP_CLOCK_CORNERS := slow fast
LP_CLOCK_TOLERANCE_PS := 10

macro_clock_settings = MACRO_OUT=$(abspath $@) MACRO_CORNER=$(2) MACRO_MASTER=$(OWNER_MACRO) \
	MACRO_LIBS='$(call corner_libs,$(2))' MACRO_DB=$(abspath $(1)/results/asap7/fpk_slice/base/6_final.odb) \
	MACRO_SPEF=$(abspath $(1)/route/func_$(2)/routed.spef) MACRO_SDC=$(abspath constraints/fpk_slice.func.sdc)

# Release 1.0's clock at each pin as estimated after its tree, which the
# new clock step aims at, is kept with the new slice's settings. The
# estimate reads 1 to 9 ps above the routed arrival on release 1.0's own
# tree, so the step aims at the estimate and not at the routed figure.
LP_CLOCK_TARGETS := flow/fpk_slice_lp/release_1.0_clocks.csv

$(LP_CLOCKS)/estimate_1.0_%.csv: $(LP_REFERENCE_RESULTS)/4_cts.odb scripts/macro_clocks.tcl
	@mkdir -p $(@D)
	$(call layout-script,scripts/macro_clocks.tcl,$(@:.csv=.log),$(call macro_clock_settings,$(LP_REFERENCE),$*) \
		MACRO_DB=$(abspath $<) MACRO_SPEF= MACRO_RC=$(KIT_PLATFORM_DIR)/setRC.tcl)

.PHONY: lp-clock-targets
lp-clock-targets: $(foreach corner,$(LP_CLOCK_CORNERS),$(LP_CLOCKS)/estimate_1.0_$(corner).csv)
	{ echo "# Written by make lp-clock-targets from release 1.0's database after its clock tree"; \
	  head -n 1 $<; grep -h ',clock,' $^; } > $(LP_CLOCK_TARGETS)
	cat $(LP_CLOCK_TARGETS)

$(foreach corner,$(LP_CLOCK_CORNERS),$(LP)/route/func_$(corner)/timing.rpt) &: $(LP_LAYOUT_READY) FORCE
	$(LP_MAKE) timing-route-slice

$(LP_CLOCKS)/release_1.0_%.csv: $(LP_REFERENCE)/route/func_%/timing.rpt scripts/macro_clocks.tcl
	@mkdir -p $(@D)
	$(call layout-script,scripts/macro_clocks.tcl,$(@:.csv=.log),$(call macro_clock_settings,$(LP_REFERENCE),$*))

$(LP_CLOCKS)/release_1.2_%.csv: $(LP)/route/func_%/timing.rpt scripts/macro_clocks.tcl
	@mkdir -p $(@D)
	$(call layout-script,scripts/macro_clocks.tcl,$(@:.csv=.log),$(call macro_clock_settings,$(LP),$*))

LP_CLOCK_FILES = $(foreach release,1.0 1.2,$(foreach corner,$(LP_CLOCK_CORNERS),$(LP_CLOCKS)/release_$(release)_$(corner).csv))

# Listed misses: pin, corner and the shift that the list allows, joined by
# commas, each a row of signoff/pending (macro-clocks-lp). The clock table
# and the 5 ps arc tolerance pull against each other at banks 2 and 3;
# runs/fpk_slice_lp.rst gives the runs. A listed pin that moves further, or
# back within the tolerance, fails the check.
LP_CLOCK_LISTED_MISSES := \
	u_claim.g_bank[2].u_ram.u_macro/rclk,slow,+11.1 \
	u_claim.g_bank[2].u_ram.u_macro/wclk,slow,+10.9 \
	u_claim.g_bank[3].u_ram.u_macro/rclk,fast,+10.4
LP_COMMA := ,

lp-clock-table: $(LP_CLOCK_FILES) scripts/macro_clock_table.py
	@$(PYTHON) scripts/macro_clock_table.py --tolerance $(LP_CLOCK_TOLERANCE_PS) \
		$(foreach miss,$(LP_CLOCK_LISTED_MISSES),--listed-miss $(foreach word,$(subst $(LP_COMMA), ,$(miss)),'$(word)')) \
		--reference $(filter %/release_1.0_slow.csv %/release_1.0_fast.csv,$^) \
		--new $(filter %/release_1.2_slow.csv %/release_1.2_fast.csv,$^) \
		--rst $(LP_CLOCKS)/table.rst > $(LP_CLOCKS)/table.txt; \
		status=$$?; cat $(LP_CLOCKS)/table.txt; exit $$status

# Abstract
# The parent's floorplan sees only the abstract, which must hold release
# 1.0's pins, outline and obstructions.
LP_VIEW_CORNERS := slow typical fast
LP_VIEW_FILES := $(LP)/views/fpk_slice.lef $(foreach corner,$(LP_VIEW_CORNERS),$(LP)/views/fpk_slice_$(corner).lib)

$(LP_VIEW_FILES) &: $(LP_LAYOUT_READY) FORCE
	$(LP_MAKE) views-slice

lp-abstract: $(LP)/views/fpk_slice.lef $(LP_REFERENCE)/views/fpk_slice.lef scripts/same_abstract.py
	$(PYTHON) scripts/same_abstract.py $(filter %.lef,$^)

# Boundary arcs
# The top's paths to and from the slices were closed on release 1.0's
# views, so every setup, hold and clock to output arc of the new views must
# be within 5 ps of release 1.0's at each corner.
LP_ARC_TOLERANCE_PS := 5
LP_ARCS := $(LP)/arcs

lp-arcs: $(LP_VIEW_FILES) $(foreach corner,$(LP_VIEW_CORNERS),$(LP_REFERENCE)/views/fpk_slice_$(corner).lib) \
		scripts/compare_arcs.py
	@mkdir -p $(LP_ARCS)
	@$(PYTHON) scripts/compare_arcs.py --tolerance $(LP_ARC_TOLERANCE_PS) \
		$(foreach corner,$(LP_VIEW_CORNERS),--corner $(corner) $(LP_REFERENCE)/views/fpk_slice_$(corner).lib $(LP)/views/fpk_slice_$(corner).lib) \
		--rst $(LP_ARCS)/table.rst > $(LP_ARCS)/arcs.txt; \
		status=$$?; grep -v '^compare_arcs: [a-z]*: ' $(LP_ARCS)/arcs.txt; \
		echo "every arc outside the tolerance in $(LP_ARCS)/arcs.txt"; exit $$status

# Hold trace
# The new slice's worst hold paths at the fast corner, and the same pairs
# of registers in release 1.0's slice, each with both clock paths expanded
# and the load, wire and length of every clock net on them
# (scripts/hold_trace.tcl). The new slice's run picks the pairs.
LP_HOLD := $(LP)/hold_trace
LP_HOLD_COUNT := 5
hold_trace_settings = TRACE_DB=$(abspath $(1)/results/asap7/fpk_slice/base/6_final.odb) \
	TRACE_LIBS='$(call corner_libs,fast)' TRACE_SDC=$(abspath constraints/fpk_slice.func.sdc) \
	TRACE_RULES=$(KIT_PLATFORM_DIR)/rcx_patterns.rules TRACE_CORNER=fast TRACE_WORST=20 \
	TRACE_COUNT=$(LP_HOLD_COUNT) TRACE_PAIRS=$(abspath $(LP_HOLD)/pairs.txt) TRACE_OUT=$(abspath $@)

$(LP_HOLD)/release_1.2.rpt: $(LP_RESULTS)/6_final.odb scripts/hold_trace.tcl
	@mkdir -p $(@D)
	@rm -f $(LP_HOLD)/pairs.txt
	$(call layout-script,scripts/hold_trace.tcl,$(@:.rpt=.log),$(call hold_trace_settings,$(LP)))

$(LP_HOLD)/release_1.0.rpt: $(LP_REFERENCE_RESULTS)/6_final.odb $(LP_HOLD)/release_1.2.rpt scripts/hold_trace.tcl
	$(call layout-script,scripts/hold_trace.tcl,$(@:.rpt=.log),$(call hold_trace_settings,$(LP_REFERENCE)))

# The five worst hold paths of slice-lp-eco-5, whose ECO routed
# clknet_leaf_27_clk again, on both layouts
LP_HOLD_ECO5_PAIRS := flow/fpk_slice_lp/hold_pairs_eco5.txt

$(LP_HOLD)/eco5_pairs_%.rpt: $(LP_HOLD)/release_%.rpt $(LP_HOLD_ECO5_PAIRS)
	$(call layout-script,scripts/hold_trace.tcl,$(@:.rpt=.log),$(call hold_trace_settings,$(if $(filter 1.0,$*),$(LP_REFERENCE),$(LP))) \
		TRACE_PAIRS=$(abspath $(LP_HOLD_ECO5_PAIRS)))

.PHONY: lp-hold-trace
lp-hold-trace: $(LP_HOLD)/release_1.0.rpt $(LP_HOLD)/release_1.2.rpt $(LP_HOLD)/eco5_pairs_1.0.rpt $(LP_HOLD)/eco5_pairs_1.2.rpt
	@grep -H 'worst hold slack' $(filter %/release_1.0.rpt %/release_1.2.rpt,$^)
	@grep -H -A1 '^Endpoint\|slack (' $(filter %/eco5_pairs_1.2.rpt,$^) | grep 'slack (' | head -5

# Each check runs even when an earlier one failed
LP_CHECKS := lp-abstract lp-clock-table lp-arcs

lp-checks:
	@passed=0; failed=0; \
	for check in $(LP_CHECKS); do \
		echo "=== $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "--- $$check: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

endif
