# Shyok-FPK implementation

THREADS := 8
SLVT_MAX_PCT := 28
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

BUILD := build
KIT := $(BUILD)/kit
KIT_MK := $(KIT)/kit.mk

export FLOW_HOME

include tools/tools.mk
-include model/model.mk

.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all kit synth-slice equiv-slice floorplan-slice place-slice timing-slice \
	check-withdrawn check-withdrawn-case check-withdrawn-rtl check-withdrawn-netlists FORCE

all: timing-slice

# Stage inputs by content
# A stage's .sums file holds the checksum of each input. It is rewritten
# only when a sum changes, so a stage is redone when the content of its
# inputs changes, whatever their dates. Each make writes its own temporary
# file, so that two makes in one build folder do not race on it.
define sums
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(filter-out FORCE,$^) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Technology set-up
$(KIT)/kit.sums: flow/tech_setup.py FORCE
	$(sums)

$(KIT_MK): $(KIT)/kit.sums
	$(PYTHON) flow/tech_setup.py --out $(KIT)

kit: $(KIT_MK)

-include $(KIT_MK)

CELL_VTS := RVT LVT
SLOW_CELL_LIBS = $(foreach vt,$(CELL_VTS),$(KIT_CELL_LIBS.$(vt).slow))
CELL_LEFS = $(KIT_TECH_LEF) $(foreach vt,$(CELL_VTS),$(KIT_CELL_LEF.$(vt)))

# The owner-tag macro's Liberty is read last, after every other macro of the kit
OWNER_MACRO := fakeregfile_64x64
MACRO_LIBS = $(foreach m,$(filter-out $(OWNER_MACRO),$(KIT_MACROS)),$(KIT_MACRO_LIB.$(m))) \
	$(KIT_MACRO_LIB.$(OWNER_MACRO))
MACRO_LEFS = $(foreach m,$(KIT_MACROS),$(KIT_MACRO_LEF.$(m)))

# Sources of a level, as its design file for sign-off lists them
design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

SLICE_SOURCES := $(call design_files,fpk_slice)

# Slice
SLICE := $(BUILD)/fpk_slice
SLICE_CONFIG := flow/fpk_slice/config.mk
SLICE_NETLIST := $(SLICE)/synth/fpk_slice.v
SLICE_RESULTS := $(SLICE)/results/asap7/fpk_slice/base
# The layout library that the slice's hooks source, and the hooks
FLOW_LAYOUT_LIB := flow/lib/floorplan.tcl flow/lib/clock.tcl flow/lib/scan.tcl
SLICE_FLOW_TCL = $(FLOW_LAYOUT_LIB) $(sort $(wildcard flow/fpk_slice/*.tcl))

# The libraries that synthesis reads, as text, so that an edit elsewhere in
# this file does not start the slice again
$(SLICE)/synth.args: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; echo '$(SLOW_CELL_LIBS) $(MACRO_LIBS) $(CELL_LEFS) $(MACRO_LEFS)' > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SLICE)/synth.sums: $(SLICE_SOURCES) constraints/fpk_slice.func.sdc tools/synth.tcl tools/tools.mk \
		$(KIT_MK) $(SLICE)/synth.args FORCE
	$(sums)

$(SLICE_NETLIST): $(SLICE)/synth.sums
	$(call synthesize,fpk_slice,$(abspath $(SLICE_SOURCES)),constraints/fpk_slice.func.sdc,$(abspath $(SLICE)/synth),$(SLOW_CELL_LIBS),$(MACRO_LIBS),$(CELL_LEFS) $(MACRO_LEFS))

synth-slice: $(SLICE_NETLIST)

# The synthesized netlist against the RTL
EQUIV_LIBS = $(SLOW_CELL_LIBS) $(KIT_MACRO_LIB.$(OWNER_MACRO))

$(SLICE)/equiv.sums: $(SLICE_NETLIST) $(SLICE_SOURCES) tools/tools.mk FORCE
	$(sums)

$(SLICE)/equiv/verdict.txt: $(SLICE)/equiv.sums
	$(call prove-equal,fpk_slice,$(abspath $(SLICE_SOURCES)),$(SLICE_NETLIST),$(SLICE)/synth/stages,$(EQUIV_LIBS),$(SLICE)/equiv,,)

equiv-slice: $(SLICE)/equiv/verdict.txt

# The placed netlist, with its scan flip-flops stitched, against the RTL in
# functional mode. The scan outputs are left out on both sides, because the
# RTL ties them to 0 and stitching gives them the last flip-flop of each chain.
# SLICE_PLACED_DB names the database; a slice made as an ECO on a routed
# slice, which has no placement stage of its own, gives its final one.
.PHONY: equiv-slice-placed

SLICE_PLACED_NETLIST := $(SLICE)/place/equiv_netlist.v
SLICE_PLACED_DB ?= $(SLICE_RESULTS)/3_place.odb

$(SLICE)/equiv_placed.sums: $(SLICE_PLACED_DB) $(SLICE_NETLIST) $(SLICE_SOURCES) tools/tools.mk FORCE
	$(sums)

$(SLICE)/equiv_placed/verdict.txt: $(SLICE)/equiv_placed.sums
	$(call write-equiv-netlist,$(SLICE_PLACED_DB),$(SLICE_PLACED_NETLIST),scan_out)
	$(call prove-equal,fpk_slice,$(abspath $(SLICE_SOURCES)),$(SLICE_PLACED_NETLIST),$(SLICE)/synth/stages,$(EQUIV_LIBS),$(SLICE)/equiv_placed,scan_out,scan_en)

equiv-slice-placed: $(SLICE)/equiv_placed/verdict.txt

$(SLICE)/floorplan.sums: $(SLICE_NETLIST) constraints/fpk_slice.func.sdc $(SLICE_CONFIG) \
		$(SLICE_FLOW_TCL) tools/tools.mk $(KIT_MK) FORCE
	$(sums)

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE)/floorplan.sums
	@rm -f $(SLICE_RESULTS)/1_* $(SLICE_RESULTS)/2_*
	$(call layout,$(SLICE_CONFIG),$(SLICE),$(SLICE_NETLIST),do-yosys-canonicalize do-yosys do-1_synth do-floorplan,$(SLICE)/floorplan.log)

floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb

$(SLICE)/place.sums: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_CONFIG) $(SLICE_FLOW_TCL) tools/tools.mk FORCE
	$(sums)

$(SLICE_RESULTS)/3_place.odb: $(SLICE)/place.sums
	@rm -f $(SLICE_RESULTS)/3_*
	$(call layout,$(SLICE_CONFIG),$(SLICE),$(SLICE_NETLIST),do-place,$(SLICE)/place.log)

place-slice: $(SLICE_RESULTS)/3_place.odb

$(SLICE)/timing.sums: $(SLICE_RESULTS)/3_place.odb constraints/fpk_slice.func.sdc flow/lib/report.tcl FORCE
	$(sums)

# Timing at the slow corner and the placed DEF
$(SLICE)/place/timing.rpt: $(SLICE)/timing.sums
	@mkdir -p $(@D)
	$(call layout-script,flow/lib/report.tcl,$(@D)/report.log,\
		REPORT_DB=$(abspath $(SLICE_RESULTS)/3_place.odb) REPORT_SDC=$(abspath constraints/fpk_slice.func.sdc) \
		REPORT_LIBS='$(SLOW_CELL_LIBS) $(KIT_MACRO_LIB.$(OWNER_MACRO))' REPORT_RC=$(KIT_PLATFORM_DIR)/setRC.tcl \
		REPORT_OUT=$(abspath $(@D)) REPORT_DEF=$(abspath $(@D)/placed.def))
	@cat $@

timing-slice: $(SLICE)/place/timing.rpt

.PHONY: cts-slice route-slice final-slice gds-slice timing-route-slice

# Clock tree, with the register files on the register tree, and repair at
# both corners against the port budgets read again after the tree
$(SLICE)/cts.sums: $(SLICE_RESULTS)/3_place.odb constraints/fpk_slice.func.sdc $(SLICE_CONFIG) \
		$(SLICE_FLOW_TCL) tools/tools.mk FORCE
	$(sums)

$(SLICE_RESULTS)/4_cts.odb: $(SLICE)/cts.sums
	@rm -f $(SLICE_RESULTS)/4_*
	$(call layout,$(SLICE_CONFIG),$(SLICE),$(SLICE_NETLIST),do-cts,$(SLICE)/cts.log)

cts-slice: $(SLICE_RESULTS)/4_cts.odb

# Global route with repair, detailed route, antenna check and fillers
$(SLICE)/route.sums: $(SLICE_RESULTS)/4_cts.odb $(SLICE_CONFIG) $(SLICE_FLOW_TCL) tools/tools.mk FORCE
	$(sums)

$(SLICE_RESULTS)/5_route.odb: $(SLICE)/route.sums
	@rm -f $(SLICE_RESULTS)/5_*
	$(call layout,$(SLICE_CONFIG),$(SLICE),$(SLICE_NETLIST),do-route,$(SLICE)/route.log)

route-slice: $(SLICE_RESULTS)/5_route.odb

# Final database, DEF and netlist, then the GDS merged with the cells' layouts
$(SLICE)/final.sums: $(SLICE_RESULTS)/5_route.odb $(SLICE_CONFIG) $(SLICE_FLOW_TCL) tools/tools.mk FORCE
	$(sums)

$(SLICE_RESULTS)/6_final.odb: $(SLICE)/final.sums
	@rm -f $(SLICE_RESULTS)/6_*
	$(call layout,$(SLICE_CONFIG),$(SLICE),$(SLICE_NETLIST),do-finish do-gds,$(SLICE)/final.log)
	@test -s $(SLICE_RESULTS)/6_final.def && test -s $(SLICE_RESULTS)/6_final.gds

# The GDS is written again without its time stamps, so that the same
# layout always gives the same file, which sign-off records at each level.
$(SLICE)/final/fpk_slice.gds $(SLICE)/final/fpk_slice.def &: $(SLICE_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	$(PYTHON) -c "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
		options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; layout.write(sys.argv[2], options)" \
		$(SLICE_RESULTS)/6_final.gds $(SLICE)/final/fpk_slice.gds
	cp $(SLICE_RESULTS)/6_final.def $(SLICE)/final/fpk_slice.def

final-slice: $(SLICE)/final/fpk_slice.gds $(SLICE)/final/fpk_slice.def
gds-slice: final-slice

# Timing of the routed slice on extracted wires, one session for each mode
# and corner
SLICE_TIMING_RUNS := func_slow func_fast shift_slow shift_fast
corner_libs = $(foreach vt,$(CELL_VTS),$(KIT_CELL_LIBS.$(vt).$(1))) $(KIT_MACRO_LIB.$(OWNER_MACRO))

$(SLICE)/route/timing.sums: $(SLICE_RESULTS)/6_final.odb constraints/fpk_slice.func.sdc \
		constraints/fpk_slice.shift.sdc flow/lib/routed_timing.tcl FORCE
	$(sums)

$(foreach run,$(SLICE_TIMING_RUNS),$(SLICE)/route/$(run)/timing.rpt): $(SLICE)/route/%/timing.rpt: $(SLICE)/route/timing.sums
	@mkdir -p $(@D)
	$(call layout-script,flow/lib/routed_timing.tcl,$(@D)/timing.log,\
		TIMING_DB=$(abspath $(SLICE_RESULTS)/6_final.odb) \
		TIMING_SDC=$(abspath constraints/fpk_slice.$(word 1,$(subst _, ,$*)).sdc) \
		TIMING_LIBS='$(call corner_libs,$(word 2,$(subst _, ,$*)))' \
		TIMING_RULES=$(KIT_PLATFORM_DIR)/rcx_patterns.rules \
		TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) TIMING_OUT=$(abspath $(@D)))

timing-route-slice: $(foreach run,$(SLICE_TIMING_RUNS),$(SLICE)/route/$(run)/timing.rpt)
	@cat $^

# Withdrawn memory shape
WITHDRAWN := $(BUILD)/withdrawn

# Synthesis of a source that names the withdrawn shape must stop at that name.
check-withdrawn-rtl: $(KIT_MK)
	$(call synthesis-refuses,withdrawn_shape,tests/cases/withdrawn_shape.sv,$(WITHDRAWN)/rtl,$(SLOW_CELL_LIBS),$(MACRO_LIBS),$(KIT_WITHDRAWN))

# No netlist, DEF or view of the build may name the shape. The netlist and
# DEF after the scan swap, placement, clock tree and routing are written from
# each stage's database. CI builds the slice to its views and the top through
# synthesis. After make views, check-withdrawn-release expects every stage of
# both levels and the hand-off folder.
WITHDRAWN_SCOPE ?= ci
WITHDRAWN_STAGES := 2_floorplan 3_place 4_cts 5_route
WITHDRAWN_EXPECT.ci := fpk_slice=views fpk_top=synthesis
WITHDRAWN_EXPECT.release := fpk_slice=views fpk_top=views release
WITHDRAWN_LEVELS.ci := fpk_slice
WITHDRAWN_LEVELS.release := fpk_slice fpk_top

withdrawn_stage_settings = ABSTRACT_DB=$(abspath $<) ABSTRACT_NETLIST=$(abspath $(@D)/$*.v) ABSTRACT_DEF=$(abspath $(@D)/$*.def)

$(WITHDRAWN)/fpk_slice/%.v $(WITHDRAWN)/fpk_slice/%.def: $(SLICE_RESULTS)/%.odb
	@mkdir -p $(@D)
	$(call layout-script,flow/lib/abstract.tcl,$(@D)/$*.log,$(withdrawn_stage_settings))

# TOP_RESULTS is set later, by the top's include.
$(WITHDRAWN)/fpk_top/%.v $(WITHDRAWN)/fpk_top/%.def: $(BUILD)/fpk_top/results/asap7/fpk_top/base/%.odb
	@mkdir -p $(@D)
	$(call layout-script,flow/lib/abstract.tcl,$(@D)/$*.log,$(withdrawn_stage_settings))

check-withdrawn-netlists: $(foreach level,$(WITHDRAWN_LEVELS.$(WITHDRAWN_SCOPE)),\
		$(foreach stage,$(WITHDRAWN_STAGES),$(WITHDRAWN)/$(level)/$(stage).v))
	$(PYTHON) scripts/check_withdrawn.py --build $(BUILD) --expect $(WITHDRAWN_EXPECT.$(WITHDRAWN_SCOPE)) \
		--list $(WITHDRAWN)/files_read.txt

# The check itself must fail on a netlist and on a DEF that name the shape.
check-withdrawn-case:
	@for case in tests/cases/withdrawn_shape.v tests/cases/withdrawn_shape.def; do \
		if $(PYTHON) scripts/check_withdrawn.py $$case; then \
			echo "check_withdrawn.py passed $$case"; exit 1; fi; \
	done

check-withdrawn: check-withdrawn-case check-withdrawn-rtl check-withdrawn-netlists

.PHONY: check-withdrawn-release
check-withdrawn-release:
	$(MAKE) --no-print-directory check-withdrawn WITHDRAWN_SCOPE=release

FORCE:

# Top level
include flow/fpk_top/top.mk

# Release 1.1, the ECO on the routed top
include flow/fpk_top/eco.mk

# Release 1.2, the register-file clock gates in the slice
include lp/lp.mk

# Floorplan and scan targets
include scripts/checks.mk

# The project's own sign-off scripts
include scripts/own_checks.mk

# Hand-off views and the whole sign-off
include scripts/release.mk

# Release 1.2, release 1.1's top with the new slice
include flow/fpk_top/lp.mk

# Layout pictures of both levels
include scripts/pictures.mk

# Layout of the release 1.2 slice, with gated register-file clocks
include flow/fpk_slice_lp/lp.mk

# Continuous integration, the README's test command
.PHONY: ci
ci:
	THREADS=$(THREADS) bash scripts/ci.sh
