# Hand-off views of both levels, and the whole sign-off from committed files

.PHONY: views views-top check-views-case signoff

# Views of the top
# The same recipe as the slice's views: one session for each corner, an SDC
# without set_driving_cell, and the slices as cells from their own views.
TOP_VIEWS := $(TOP)/views
TOP_VIEW_CORNERS := slow typical fast

$(TOP_VIEWS)/views.sums: $(TOP_RESULTS)/6_final.odb constraints/fpk_top.func.sdc constraints/fpk_top.shift.sdc \
		flow/lib/abstract.tcl $(SLICE_VIEW_FILES) FORCE
	$(sums)

$(TOP_VIEWS)/source.odb $(TOP_VIEWS)/views.sdc &: $(TOP_VIEWS)/views.sums
	cp $(TOP_RESULTS)/6_final.odb $(TOP_VIEWS)/source.odb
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

# Netlists with and without supplies, and the pin list, of each level
level_netlists = $(addprefix $(1)/netlists/$(2),.v _pg.v _pins.txt)
netlist_settings = ABSTRACT_DB=$(abspath $(1)/source.odb) ABSTRACT_NETLIST=$(abspath $(1)/netlists/$(2).v) \
	ABSTRACT_PG_NETLIST=$(abspath $(1)/netlists/$(2)_pg.v) ABSTRACT_PINS=$(abspath $(1)/netlists/$(2)_pins.txt)

$(call level_netlists,$(SLICE_VIEWS),fpk_slice) &: $(SLICE_VIEWS)/source.odb
	@mkdir -p $(SLICE_VIEWS)/netlists
	$(call layout-script,flow/lib/abstract.tcl,$(SLICE_VIEWS)/netlists/netlists.log,\
		$(call netlist_settings,$(SLICE_VIEWS),fpk_slice))

$(call level_netlists,$(TOP_VIEWS),fpk_top) &: $(TOP_VIEWS)/source.odb
	@mkdir -p $(TOP_VIEWS)/netlists
	$(call layout-script,flow/lib/abstract.tcl,$(TOP_VIEWS)/netlists/netlists.log,\
		$(call netlist_settings,$(TOP_VIEWS),fpk_top))

# Timing models against the routed layouts
# For each level and corner, one session times the routed database on that
# corner's SPEF and one times the Liberty model in a one-cell netlist, both
# with the views' SDC. check_views.py then compares each port's setup and
# hold time or clock to output. The models are written by the same timer
# from the same database, so they differ from it only where a table is
# interpolated between its slew and load points, at most 1.7 ps on the
# layouts so far. A model of the wrong corner, or one that lost the clock
# tree, is off by tens of ps. 5 ps lies between the two, and below the 8 ps
# of hold uncertainty that a model error would eat into unseen.
VIEWS_TOLERANCE_PS := 5
VIEW_LEVELS := fpk_slice fpk_top

views_routed = CHECK_SIDE=routed CHECK_DESIGN=$(1) CHECK_LIBS='$(2)' CHECK_DB=$(abspath $(3)/source.odb) \
	CHECK_SPEF=$(abspath $(3)/$(1)_$(4).spef) CHECK_SDC=$(abspath $(3)/views.sdc) CHECK_OUT=$(abspath $@)
views_model = CHECK_SIDE=model CHECK_DESIGN=$(1) CHECK_LIBS='$(2)' CHECK_LEFS='$(KIT_TECH_LEF) $(abspath $(3)/$(1).lef)' \
	CHECK_MODEL=$(abspath $(4)) CHECK_SDC=$(abspath $(3)/views.sdc) CHECK_OUT=$(abspath $@)

$(SLICE_VIEWS)/check/%_routed.csv: $(SLICE_VIEWS)/fpk_slice_%.lib scripts/check_views.tcl
	@mkdir -p $(@D)
	$(call layout-script,scripts/check_views.tcl,$(@:.csv=.log),\
		$(call views_routed,fpk_slice,$(call corner_libs,$*),$(SLICE_VIEWS),$*))

$(SLICE_VIEWS)/check/%_model.csv: $(SLICE_VIEWS)/fpk_slice_%.lib $(SLICE_VIEWS)/fpk_slice.lef scripts/check_views.tcl
	@mkdir -p $(@D)
	$(call layout-script,scripts/check_views.tcl,$(@:.csv=.log),\
		$(call views_model,fpk_slice,$(KIT_MACRO_LIB.$(OWNER_MACRO)),$(SLICE_VIEWS),$<))

$(TOP_VIEWS)/check/%_routed.csv: $(TOP_VIEWS)/fpk_top_%.lib scripts/check_views.tcl
	@mkdir -p $(@D)
	$(call layout-script,scripts/check_views.tcl,$(@:.csv=.log),\
		$(call views_routed,fpk_top,$(call top_corner_libs,$*),$(TOP_VIEWS),$*))

$(TOP_VIEWS)/check/%_model.csv: $(TOP_VIEWS)/fpk_top_%.lib $(TOP_VIEWS)/fpk_top.lef scripts/check_views.tcl
	@mkdir -p $(@D)
	$(call layout-script,scripts/check_views.tcl,$(@:.csv=.log),\
		$(call views_model,fpk_top,,$(TOP_VIEWS),$<))

level_views_dir = $(if $(filter fpk_slice,$(1)),$(SLICE_VIEWS),$(TOP_VIEWS))
VIEW_CHECK_RUNS = $(foreach level,$(VIEW_LEVELS),$(foreach corner,slow typical fast,\
	--run $(level) $(corner) $(call level_views_dir,$(level))/check/$(corner)_routed.csv \
	$(call level_views_dir,$(level))/check/$(corner)_model.csv))

# The comparison must fail on the slice's fast model set against its routed
# layout at the typical corner.
WRONG_CORNER := $(SLICE_VIEWS)/check/wrong_corner

$(WRONG_CORNER)_model.csv: $(SLICE_VIEWS)/fpk_slice_fast.lib $(SLICE_VIEWS)/fpk_slice.lef scripts/check_views.tcl
	@mkdir -p $(@D)
	$(call layout-script,scripts/check_views.tcl,$(@:.csv=.log),\
		$(call views_model,fpk_slice,$(KIT_MACRO_LIB.$(OWNER_MACRO)),$(SLICE_VIEWS),$<))

check-views-case: $(SLICE_VIEWS)/check/typical_routed.csv $(WRONG_CORNER)_model.csv scripts/check_views.py
	@if $(PYTHON) scripts/check_views.py models --tolerance $(VIEWS_TOLERANCE_PS) \
		--run fpk_slice typical $(SLICE_VIEWS)/check/typical_routed.csv $(WRONG_CORNER)_model.csv \
		--csv $(WRONG_CORNER).csv --text $(WRONG_CORNER).txt > $(WRONG_CORNER).log 2>&1; then \
		echo "the model check passed the fast model at the typical corner"; exit 1; fi
	@grep -c ' ps in the model and ' $(WRONG_CORNER).txt | sed 's/$$/ arcs of the fast model outside the tolerance at the typical corner/'
	@grep 'largest difference' $(WRONG_CORNER).txt

# Both levels' views in one folder, each file named by its level and corner
VIEWS := $(BUILD)/views
VIEW_NETLISTS = $(call level_netlists,$(SLICE_VIEWS),fpk_slice) $(call level_netlists,$(TOP_VIEWS),fpk_top)

define VIEWS_README
Hand-off views of fpk_top and of its hardened partition fpk_slice

Each file is named by its level and, where there is one, its corner
(slow SS 0.63 V 100 C, typical TT, fast FF).

  *.gds              layout; fpk_top holds the eight fpk_slice cells as
                     instances, not flattened
  *.lef              abstract: outline, signal pins, supply pins (slice on M5,
                     top on M8 and M9), obstructions on every routing layer
  *_<corner>.lib     timing model, one per corner
  *.v, *_pg.v        routed netlist without and with supply connections
  *_<corner>.spef    parasitics of the routed layout
  *.func.sdc, *.shift.sdc
                     constraints of the functional and the scan shift mode
  *_pins.txt         every signal pin of the layout by edge, in order, with
                     its layer and position
  fpk_top_<edge>_pins.txt
                     the pin order of an edge that the layout is built from
  tech_setup.py      memory set-up: the run-time copy of the kit without the
                     withdrawn fakeregfile_128x64
  model_check.*      each model against its routed layout at the same corner

The owner-tag macros fakeregfile_64x64 have no layout in the kit. In both
GDS files they are empty cells under the LEF's name, placed as instances
(four in each slice, 32 in fpk_top), and must be filled or black-boxed by
the user of the layout.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics.

The timing models are written from the functional constraints without
set_driving_cell, with the clock tree's delays inside and no source latency.
The register port of fpk_top runs on reg_clk, a gated copy of clk inside the
block, so its arcs refer to clk and the parent times them over the two core
cycles of reg_clk.

The SDC files source the sign-off tool's sdc.tcl for at_mean_arrival.
endef
export VIEWS_README

views: final-slice views-slice final-top views-top $(VIEW_NETLISTS) $(filter %.csv,$(VIEW_CHECK_RUNS)) \
		check-views-case
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)
	cp $(SLICE)/final/fpk_slice.gds $(TOP)/final/fpk_top.gds $(SLICE_VIEWS)/fpk_slice.lef $(TOP_VIEWS)/fpk_top.lef \
		$(SLICE_VIEWS)/fpk_slice_*.lib $(TOP_VIEWS)/fpk_top_*.lib $(SLICE_VIEWS)/fpk_slice_*.spef $(TOP_VIEWS)/fpk_top_*.spef \
		$(SLICE_VIEWS)/fpk_slice.*.sdc $(TOP_VIEWS)/fpk_top.*.sdc $(VIEW_NETLISTS) $(VIEWS)/
	$(foreach order,$(wildcard flow/fpk_top/*_pins.txt),cp $(order) $(VIEWS)/fpk_top_$(notdir $(order));)
	test -s $(VIEWS)/fpk_top_north_pins.txt
	cp flow/tech_setup.py $(VIEWS)/
	@printf '%s\n' "$$VIEWS_README" > $(VIEWS)/README.txt
	@for level in $(VIEW_LEVELS); do \
		for corner in slow typical fast; do \
			test -s $(VIEWS)/$${level}_$$corner.lib && test -s $(VIEWS)/$${level}_$$corner.spef \
				|| { echo "views: $$level has no $$corner view"; exit 1; }; \
		done; \
	done

	$(PYTHON) scripts/check_views.py lef --lef $(VIEWS)/fpk_slice.lef --pins $(VIEWS)/fpk_slice_pins.txt \
		--supply-layers M5 --obstruct-to M5
	$(PYTHON) scripts/check_views.py lef --lef $(VIEWS)/fpk_top.lef --pins $(VIEWS)/fpk_top_pins.txt \
		--supply-layers M8 M9 --obstruct-to M9
	$(PYTHON) scripts/check_views.py order --pins $(VIEWS)/fpk_top_pins.txt $(VIEWS)/fpk_top_*_pins.txt
	$(PYTHON) scripts/check_views.py gds --gds $(VIEWS)/fpk_slice.gds --top fpk_slice \
		--instances $(OWNER_MACRO)=4 --empty $(OWNER_MACRO)
	$(PYTHON) scripts/check_views.py gds --gds $(VIEWS)/fpk_top.gds --top fpk_top \
		--instances fpk_slice=8 --empty $(OWNER_MACRO)
	$(PYTHON) scripts/check_views.py models --tolerance $(VIEWS_TOLERANCE_PS) $(VIEW_CHECK_RUNS) \
		--csv $(VIEWS)/model_check.csv --text $(VIEWS)/model_check.txt
	@ls -l $(VIEWS)

# Releases 1.0 and 1.1 as built from the tip
# Their layouts are rebuilt from the committed files, and must give the
# files that were signed off.
RELEASE_1_0_TOP_GDS := e0045d56612efe6e21aaa2df7b2ddd790cdf43731ae41c472f2b254ad9a9c200
RELEASE_1_0_TOP_DEF := b0deb6b598c46dda8a1f419e06a6e8e87e4384c85830e982af0bcaeaff9ffa81
RELEASE_1_1_TOP_GDS := 835e68f294e00b2bf57ba7a525523600fda2cfd83b491eb3cb619ec6c280f86a
RELEASE_1_1_TOP_DEF := 37da656e9c801551cd2ce8fce5ba74fa41624e8943d1e3e0dbd1272c03ea4330

# Release 1.2's slice, the ECO of slice-lp-eco-9, and its top with that
# slice merged into release 1.1's GDS. The top's DEF is release 1.1's,
# written again from its final database (check-lp-top-def).
RELEASE_1_2_SLICE_GDS := a0271c68f961aeb86453b3e4b6b98d4877c33d59bb7db120242b1bcade6ec51e
RELEASE_1_2_SLICE_DEF := 917abe93153b169fc4f37723091e47833468d3794229d293373d2928c638f223
RELEASE_1_2_TOP_GDS := 1d8c8bb45ebe44fdde0c8eaaa3384e514b40fb3fca3e26d287708aed9fea3cb5
RELEASE_1_2_TOP_DEF := 72ebe95484a5d4288bbf27b4c3dd18ff723dfc0ed68c17646ee79c76deaf4cdc

.PHONY: check-release-checksums check-release-1.2-checksums slice-lp equiv-lp

check-release-checksums:
	@printf '%s  %s\n' $(RELEASE_1_0_TOP_GDS) $(TOP)/final/fpk_top.gds $(RELEASE_1_0_TOP_DEF) $(TOP)/final/fpk_top.def \
		$(RELEASE_1_1_TOP_GDS) $(ECO)/final/fpk_top.gds $(RELEASE_1_1_TOP_DEF) $(ECO)/final/fpk_top.def | sha256sum -c

check-release-1.2-checksums:
	@printf '%s  %s\n' $(RELEASE_1_2_SLICE_GDS) $(LP)/final/fpk_slice.gds $(RELEASE_1_2_SLICE_DEF) $(LP)/final/fpk_slice.def \
		$(RELEASE_1_2_TOP_GDS) $(TOP_LP)/final/fpk_top.gds $(RELEASE_1_2_TOP_DEF) $(TOP_LP)/final/fpk_top.def | sha256sum -c

# Release 1.2's slice, made as LP_LAYOUT says (an ECO on release 1.0's
# routed slice by default), finished by the release 1.0 rules with its own
# sources and settings
slice-lp: lp-final lp-views

# The ECO slice has no placement stage of its own: its routed netlist, from
# its final database, is proved against the patched RTL in its place.
LP_PLACED_DB.eco = SLICE_PLACED_DB=$(LP_RESULTS)/6_final.odb
LP_PLACED_DB.resynthesis =

equiv-lp: lp-sources
	$(LP_MAKE) $(LP_PLACED_DB.$(LP_LAYOUT)) equiv-slice equiv-slice-placed

# Whole sign-off
# Both levels from the committed files to GDS, then the sign-off command on
# each level in both modes, flat timing and the project's own checks. Every
# step runs even when an earlier one failed, and the last line counts them.
# The sign-off's figures are compared with the committed runs/signoff.csv;
# RECORD=1 renews that file instead, and RELEASE=1 applies the release bars.
# VERSION names the release that is signed off: 1.2, the shipped design
# with the register-file clock gates, or 1.1, the release before it.
RECORD ?= 0
RELEASE ?= 0
VERSION ?= 1.2

signoff:
	THREADS=$(THREADS) RECORD=$(RECORD) RELEASE=$(RELEASE) VERSION=$(VERSION) bash scripts/signoff.sh
