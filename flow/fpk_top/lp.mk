# Release 1.2: release 1.1's routed top, unchanged, with the new slice

.PHONY: final-lp-top check-lp-top-def check-lp-top-def-case timing-route-lp-top flat-timing-lp views-lp \
	own-checks-lp xprop-lp check-floorplan-lp check-withdrawn-lp

# The new slice is built by its own rules into TOP_LP_SLICE, and
# TOP_LP_SLICE_MAKE is a make that knows its sources and settings. Both can
# be pointed at release 1.0's slice to try these rules.
TOP_LP := $(BUILD)/fpk_top_lp
TOP_LP_RESULTS := $(TOP_LP)/results/asap7/fpk_top/base
TOP_LP_SLICE ?= $(BUILD)/fpk_slice_lp
TOP_LP_SLICE_MAKE ?= $(LP_MAKE)
TOP_LP_CONFIG := signoff/fpk_top_lp.toml

# The release 1.0 rules of the top run with the top's folders pointed at
# release 1.2's and the slice's views at the new slice's. The copy of
# release 1.1's final database is never made again by those rules, which
# would build it from a floorplan. Sub-makes do not inherit -o, so the own
# checks' sub-make gets it in its own command line, with the new slice's
# saved stages that its make keeps: without them, a check that reads the
# ECO slice's routed timing would lay the slice out again from a floorplan.
TOP_LP_KEEP = -o $(TOP_LP_RESULTS)/6_final.odb $(addprefix -o ,$(LP_KEEP.$(LP_FROM)))
TOP_LP_MAKE = $(TOP_LP_SLICE_MAKE) TOP=$(TOP_LP) TOP_RESULTS=$(TOP_LP_RESULTS) SLICE_VIEWS=$(TOP_LP_SLICE)/views \
	TOP_SIGNOFF_CONFIG=$(TOP_LP_CONFIG) $(TOP_LP_KEEP) \
	OWN_MAKE='$(MAKE) --no-print-directory -f Makefile -f scripts/own_checks.mk $(TOP_LP_KEEP)'

# The top's layout
# Its database and netlist are copies of release 1.1's final ones, its DEF
# is written again from that database, and its GDS is release 1.1's with
# the new slice's layout in place of release 1.0's. In the sub-makes the
# same paths belong to the release 1.0 rules, which must not run there, so
# these rules are left out of them.
ifneq ($(TOP_RESULTS),$(TOP_LP_RESULTS))

$(TOP_LP_RESULTS)/6_final.odb $(TOP_LP_RESULTS)/6_final.v &: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.sdc $(@D)/

$(TOP_LP)/final/fpk_top.def: $(TOP_LP_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	@printf '%s\n' 'read_db $$::env(LP_DB)' 'write_def $$::env(LP_DEF)' > $(@D)/write_def.tcl
	$(call layout-script,$(@D)/write_def.tcl,$(@D)/write_def.log,LP_DB=$(abspath $<) LP_DEF=$(abspath $@))

# The slice's copy beside the top is made by the release 1.0 rule, which
# takes it only while the slice's database is the one that its views were
# written from.
$(TOP_LP)/final/fpk_top.gds: $(ECO)/final/fpk_top.gds $(TOP_LP)/slice/fpk_slice.gds scripts/merge_block_gds.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/merge_block_gds.py --parent $< --block $(TOP_LP)/slice/fpk_slice.gds --cell fpk_slice --out $@

endif

# The top's DEF must be release 1.1's byte for byte, but for the comment
# line that the flow's final step writes first.
#   $(1) release 1.1's DEF, $(2) release 1.2's
same-top-def = head -n 1 $(1) | grep -q '^\#' && tail -n +2 $(1) | cmp - $(2)

check-lp-top-def: $(TOP_LP)/final/fpk_top.def
	cmp $(TOP_LP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb
	$(call same-top-def,$(ECO)/final/fpk_top.def,$<)
	@echo "the top's DEF is release 1.1's"

# The comparison must fail on a copy of the DEF with one placement changed
TOP_LP_DEF_CASE := $(TOP_LP)/check/moved_cell.def

check-lp-top-def-case: $(TOP_LP)/final/fpk_top.def
	@mkdir -p $(dir $(TOP_LP_DEF_CASE))
	sed '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( \1 1/' $< > $(TOP_LP_DEF_CASE)
	! cmp -s $< $(TOP_LP_DEF_CASE)
	! { $(call same-top-def,$(ECO)/final/fpk_top.def,$(TOP_LP_DEF_CASE)); } > $(TOP_LP_DEF_CASE:.def=.log) 2>&1
	grep differ $(TOP_LP_DEF_CASE:.def=.log)

# The bump sites in the configuration must still be those of the top's DEF
final-lp-top: final-eco
	$(TOP_LP_MAKE) slice-gds-top
	$(MAKE) --no-print-directory $(TOP_LP)/final/fpk_top.gds $(TOP_LP)/final/fpk_top.def
	$(MAKE) --no-print-directory check-lp-top-def-case check-lp-top-def
	$(TOP_LP_MAKE) power-sources-top

# Timing on the slice views and flat
timing-route-lp-top: final-lp-top
	$(TOP_LP_MAKE) timing-route-top

flat-timing-lp: final-lp-top
	$(TOP_LP_MAKE) flat-timing

# Hand-off views of release 1.2. Neither abstract may change, because the
# parent's floorplan stands on them: each is compared with release 1.0's
# pin by pin, and the hand-off keeps release 1.0's files.
views-lp: final-lp-top views-slice views-top
	$(TOP_LP_MAKE) views
	$(PYTHON) scripts/same_abstract.py $(TOP_LP_SLICE)/views/fpk_slice.lef $(SLICE_VIEWS)/fpk_slice.lef
	$(PYTHON) scripts/same_abstract.py $(TOP_LP)/views/fpk_top.lef $(TOP_VIEWS)/fpk_top.lef
	cp $(SLICE_VIEWS)/fpk_slice.lef $(TOP_VIEWS)/fpk_top.lef $(VIEWS)/

# Own checks of release 1.2
# They run in the release 1.2 sub-make, on the new slice and the top's
# copy of release 1.1.
TOP_LP_OWN_CHECKS := scan-shift-slice scan-shift-top slvt-share xprop-lp clock-report check-floorplan-lp \
	check-withdrawn-lp

own-checks-lp: final-lp-top
	$(TOP_LP_MAKE) own-checks OWN_CHECK_TARGETS='$(TOP_LP_OWN_CHECKS)'

# The four-state check on release 1.2's RTL, and first on a copy of it whose
# write channel register is left out of reset, where it must fail
TOP_LP_XPROP := $(BUILD)/own/xprop_lp
TOP_LP_XPROP_SOURCES = $(call design_files,fpk_top_lp) rtl/macros/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_R.sv \
	tests/xprop_tb.sv
TOP_LP_REGS = $(filter %/fpk_regs.sv,$(call design_files,fpk_top_lp))

xprop-lp:
	$(call require,four-state check of release 1.2,$(TOP_LP_XPROP_SOURCES))
	@rm -rf $(TOP_LP_XPROP)
	@mkdir -p $(TOP_LP_XPROP)/case
	patch -s -o $$(realpath $(TOP_LP_XPROP)/case)/fpk_regs.sv $(TOP_LP_REGS) tests/cases/xprop/unreset_register.patch
	@printf '%s\n' $(patsubst $(TOP_LP_REGS),$(TOP_LP_XPROP)/case/fpk_regs.sv,$(TOP_LP_XPROP_SOURCES)) \
		> $(TOP_LP_XPROP)/case/xprop.f
	! $(OWN_MAKE) xprop-run XPROP_RUN_LIST=$(TOP_LP_XPROP)/case/xprop.f XPROP_RUN_LOG=$(TOP_LP_XPROP)/case/xprop.log \
		> $(TOP_LP_XPROP)/case/make.log 2>&1
	grep 'XPROP FAIL' $(TOP_LP_XPROP)/case/xprop.log
	@printf '%s\n' $(TOP_LP_XPROP_SOURCES) > $(TOP_LP_XPROP)/xprop.f
	@$(OWN_MAKE) xprop-run XPROP_RUN_LIST=$(TOP_LP_XPROP)/xprop.f XPROP_RUN_LOG=$(TOP_LP_XPROP)/xprop.log

# Floorplan and scan targets on the final DEF of each level
check-floorplan-lp: check-floorplan-cases $(KIT_MK)
	$(call require,floorplan check of release 1.2,$(SLICE)/final/fpk_slice.def $(TOP)/final/fpk_top.def)
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py fpk_slice --def $(SLICE)/final/fpk_slice.def --lef $(CHECK_LEFS.fpk_slice) \
		|| status=1; \
	$(PYTHON) scripts/check_floorplan.py fpk_top --def $(TOP)/final/fpk_top.def --lef $(CHECK_LEFS.fpk_top) \
		|| status=1; \
	exit $$status

# Withdrawn shape in every netlist, DEF and view of release 1.2: the new
# slice's stages, final layout and views, the top's netlists, layout and
# views, and the hand-off folder. The slice's stages are written to a folder
# of their own, apart from release 1.0's. The ECO slice has no floorplan,
# placement or tree stage of its own (they are release 1.0's, which
# check-withdrawn reads): its routed stage and the DEF of each ECO step
# stand in for them.
TOP_LP_WITHDRAWN := $(TOP_LP)/withdrawn
TOP_LP_WITHDRAWN_STAGE_NAMES.eco := 5_route
TOP_LP_WITHDRAWN_STAGE_NAMES.resynthesis := $(WITHDRAWN_STAGES)
TOP_LP_WITHDRAWN_STAGES := $(foreach stage,$(TOP_LP_WITHDRAWN_STAGE_NAMES.$(LP_LAYOUT)),$(TOP_LP_WITHDRAWN)/fpk_slice/$(stage).v)
TOP_LP_WITHDRAWN_ECO_STEPS.eco = $(wildcard $(LP)/eco/steps/*.def)
# The flow's copy of the synthesized netlist, which only a slice laid out
# from its floorplan has; the ECO slice's synthesized netlist is read from
# its synthesis folder
TOP_LP_WITHDRAWN_FLOW_SYNTH.resynthesis = $(SLICE_RESULTS)/1_2_yosys.v

$(TOP_LP_WITHDRAWN)/fpk_slice/%.v $(TOP_LP_WITHDRAWN)/fpk_slice/%.def: $(SLICE_RESULTS)/%.odb
	@mkdir -p $(@D)
	$(call layout-script,flow/lib/abstract.tcl,$(@D)/$*.log,$(withdrawn_stage_settings))

TOP_LP_WITHDRAWN_FILES = $(SLICE)/synth/fpk_slice.v $(wildcard $(SLICE)/synth/stages/*.v) $(TOP_LP_WITHDRAWN_FLOW_SYNTH.$(LP_LAYOUT)) \
	$(TOP_LP_WITHDRAWN_STAGES) $(TOP_LP_WITHDRAWN_STAGES:.v=.def) $(wildcard $(SLICE)/place/*.v $(SLICE)/place/*.def) \
	$(TOP_LP_WITHDRAWN_ECO_STEPS.$(LP_LAYOUT)) \
	$(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.def $(SLICE)/final/fpk_slice.def $(SLICE)/final/fpk_slice.gds \
	$(wildcard $(SLICE_VIEWS)/*.lef $(SLICE_VIEWS)/*.lib $(SLICE_VIEWS)/*.spef $(SLICE_VIEWS)/*.v $(SLICE_VIEWS)/netlists/*.v) \
	$(ECO_NETLIST) $(TOP_RESULTS)/6_final.v $(TOP)/final/fpk_top.def $(TOP)/final/fpk_top.gds \
	$(wildcard $(TOP)/views/*.lef $(TOP)/views/*.lib $(TOP)/views/*.spef $(TOP)/views/netlists/*.v) \
	$(wildcard $(VIEWS)/*.gds $(VIEWS)/*.lef $(VIEWS)/*.lib $(VIEWS)/*.spef $(VIEWS)/*.v $(VIEWS)/*.sdc)

check-withdrawn-lp: check-withdrawn-case check-withdrawn-rtl $(TOP_LP_WITHDRAWN_STAGES)
	$(call require,withdrawn-shape check of release 1.2,$(SLICE_VIEWS)/fpk_slice.lef $(TOP)/views/fpk_top.lef \
		$(VIEWS)/fpk_top.gds)
	$(PYTHON) scripts/check_withdrawn.py $(TOP_LP_WITHDRAWN_FILES)
