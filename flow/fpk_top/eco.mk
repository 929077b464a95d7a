# Release 1.1: the functional ECO on the routed top of release 1.0

.PHONY: eco-sources synth-eco

# Patched sources
# rtl/, tb/ and model/ stay as release 1.0 has them. The patches of eco/ are
# applied to a copy of the three folders, in the order of their names.
ECO := $(BUILD)/fpk_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv tb/models/*.sv model/*.py))

$(ECO)/sources.sums: $(ECO_BASE_FILES) $(ECO_PATCHES) FORCE
	$(sums)

$(ECO_SRC)/applied.txt: $(ECO)/sources.sums
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch --batch --quiet -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	printf '%s\n' $(ECO_PATCHES) > $@

eco-sources: $(ECO_SRC)/applied.txt

# The patched top's sources, in the order of the release 1.0 top
ECO_TOP_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_SOURCES))
ECO_NETLIST := $(ECO)/patched/fpk_top.v

$(ECO)/patched.sums: $(ECO_SRC)/applied.txt constraints/fpk_top.func.sdc tools/synth.tcl tools/tools.mk \
		$(SLICE_VIEWS)/fpk_slice_slow.lib $(SLICE_VIEWS)/fpk_slice.lef $(KIT_MK) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(filter-out FORCE,$^) $(ECO_TOP_SOURCES) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_NETLIST): $(ECO)/patched.sums
	$(call synthesize,fpk_top,$(abspath $(ECO_TOP_SOURCES)),constraints/fpk_top.func.sdc,$(abspath $(ECO)/patched),$(SLOW_CELL_LIBS),$(abspath $(SLICE_VIEWS)/fpk_slice_slow.lib),$(CELL_LEFS) $(abspath $(SLICE_VIEWS)/fpk_slice.lef))

synth-eco: $(ECO_NETLIST)

# Cones of the changed registers
# The registers whose next state the patch changes, by name. Every other
# register keeps its logic, and its D net stands at the edge of the cones.
ECO_REGISTERS := u_kill_merge.credits[*] u_regs.credit_excess u_regs.axi_rdata[0] u_regs.axi_rdata[1] u_regs.axi_rdata[8]
# The patched RTL keeps release 1.0's next count and read data as nets of
# their own, which are the D inputs of those registers in the start layout.
ECO_BASE_NETS := u_kill_merge.base_credits[*]=u_kill_merge.credits[*] u_regs.base_read_data[*]=u_regs.axi_rdata[*]
ECO_MAX_CELLS := 100
ECO_PATCH := $(ECO)/patch

$(ECO_PATCH)/patch.sums: $(ECO_NETLIST) flow/lib/eco_cone.py $(SLICE_VIEWS)/fpk_slice.lef FORCE
	$(sums)

$(ECO_PATCH)/patch.tcl: $(ECO_PATCH)/patch.sums
	$(PYTHON) flow/lib/eco_cone.py --netlist $(ECO_NETLIST) \
		--lef $(foreach vt,$(CELL_VTS),$(KIT_CELL_LEF.$(vt))) $(SLICE_VIEWS)/fpk_slice.lef \
		--registers $(ECO_REGISTERS) --base-nets $(ECO_BASE_NETS) --max-cells $(ECO_MAX_CELLS) \
		--out $(ECO_PATCH)/patch.json --tcl $@ > $(ECO_PATCH)/cones.txt
	head -1 $(ECO_PATCH)/cones.txt

# The ECO on the routed release 1.0 top
# Each step saves its database, and a step is redone when the content of
# its inputs changes. The start is a copy of release 1.0's final database,
# with its final DEF kept beside it for the sign-off's [frozen] check.
ECO_STEPS := $(ECO)/steps
ECO_RESULTS := $(ECO)/results/asap7/fpk_top/base
ECO_FLOW_TCL := flow/lib/eco.tcl flow/lib/scan.tcl $(sort $(wildcard flow/fpk_top/eco/*.tcl))
ECO_LEFS = $(KIT_TECH_LEF) $(foreach vt,$(CELL_VTS),$(KIT_CELL_LEF.$(vt))) $(abspath $(SLICE_VIEWS)/fpk_slice.lef)
ECO_FILL_CELLS := FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
# Two scan chains hold 2,013 flip-flops and the other fourteen 2,014.
ECO_SCAN_CHAINS := 0 4
ECO_SETUP_MARGIN := 25
ECO_HOLD_MARGIN := 15
eco_routing = MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4
eco_script = $(call layout-script,flow/fpk_top/eco/$(1).tcl,$(ECO_STEPS)/$(1)$(3).log,FLOW_LIB_DIR=$(abspath flow/lib) ECO_OUT_DIR=$(abspath $(ECO_STEPS)) $(2))

$(ECO)/start/fpk_top.def $(ECO)/start/6_final.odb &: $(TOP)/final/fpk_top.def $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(ECO)/start
	cp $(TOP)/final/fpk_top.def $(ECO)/start/fpk_top.def
	cp $(TOP_RESULTS)/6_final.odb $(ECO)/start/6_final.odb

$(ECO_STEPS)/steps.sums: $(ECO)/start/6_final.odb $(ECO_PATCH)/patch.tcl $(ECO_FLOW_TCL) flow/lib/eco_splice.py \
		constraints/fpk_top.func.sdc $(SLICE_VIEW_FILES) tools/tools.mk $(KIT_MK) flow/fpk_top/eco.mk FORCE
	$(sums)

# 1 netlist, 2 placement and hold, 3 route of the touched nets, 4 splice,
# 5 sizes on extracted wires, 6 route of the nets of resized cells, 7 fill
$(ECO_STEPS)/7_fill.odb: $(ECO_STEPS)/steps.sums
	@rm -rf $(ECO_STEPS)/*.odb $(ECO_STEPS)/*.def $(ECO_STEPS)/*.txt
	@mkdir -p $(ECO_STEPS)
	$(call eco_script,netlist,ECO_START_DB=$(abspath $(ECO)/start/6_final.odb) ECO_PATCH_TCL=$(abspath $(ECO_PATCH)/patch.tcl) \
		ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_OUT_DB=$(abspath $(ECO_STEPS)/1_netlist.odb))
	cp $(ECO_STEPS)/nets_touched.txt $(ECO_STEPS)/nets_routed.txt
	$(call eco_script,place,ECO_IN_DB=$(abspath $(ECO_STEPS)/1_netlist.odb) ECO_SCAN_CHAINS='$(ECO_SCAN_CHAINS)' \
		ECO_NEW_REGISTERS=$(abspath $(ECO_STEPS)/new_registers.txt) ECO_NETS=$(abspath $(ECO_STEPS)/nets_routed.txt) \
		ECO_SLOW_LIBS='$(call top_corner_libs,slow)' ECO_FAST_LIBS='$(call top_corner_libs,fast)' \
		ECO_SDC=$(abspath constraints/fpk_top.func.sdc) ECO_RC=$(KIT_PLATFORM_DIR)/setRC.tcl \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_OUT_DB=$(abspath $(ECO_STEPS)/2_place.odb) ECO_OUT_DEF=$(abspath $(ECO_STEPS)/2_place.def))
	$(call eco_script,route,ECO_LEFS='$(ECO_LEFS)' ECO_IN_DEF=$(abspath $(ECO_STEPS)/2_place.def) \
		ECO_NETS=$(abspath $(ECO_STEPS)/nets_routed.txt) ECO_OUT_DEF=$(abspath $(ECO_STEPS)/3_route.def) $(eco_routing),_3)
	cp $(ECO_STEPS)/route_drc.rpt $(ECO_STEPS)/route_drc_3.rpt
	$(PYTHON) flow/lib/eco_splice.py --placed $(ECO_STEPS)/2_place.def --routed $(ECO_STEPS)/3_route.def \
		--nets $(ECO_STEPS)/nets_routed.txt --drc $(ECO_STEPS)/route_drc_3.rpt --out $(ECO_STEPS)/4_splice.def
	$(call eco_script,final,ECO_LEFS='$(ECO_LEFS)' ECO_IN_DEF=$(abspath $(ECO_STEPS)/4_splice.def) ECO_FILL=0 \
		ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_OUT_DB=$(abspath $(ECO_STEPS)/4_splice.odb),_4)
	cat $(ECO_STEPS)/cells_added.txt $(ECO_STEPS)/new_registers.txt $(ECO_STEPS)/hold_buffers.txt > $(ECO_STEPS)/new_cells.txt
	$(call eco_script,size,ECO_IN_DB=$(abspath $(ECO_STEPS)/4_splice.odb) ECO_SLOW_LIBS='$(call top_corner_libs,slow)' \
		ECO_RULES=$(KIT_PLATFORM_DIR)/rcx_patterns.rules ECO_SDC=$(abspath constraints/fpk_top.func.sdc) \
		ECO_CELLS=$(abspath $(ECO_STEPS)/new_cells.txt) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		ECO_NETS_OUT=$(abspath $(ECO_STEPS)/nets_resized.txt) \
		ECO_OUT_DB=$(abspath $(ECO_STEPS)/5_size.odb) ECO_OUT_DEF=$(abspath $(ECO_STEPS)/5_size.def))
	$(call eco_script,route,ECO_LEFS='$(ECO_LEFS)' ECO_IN_DEF=$(abspath $(ECO_STEPS)/5_size.def) \
		ECO_NETS=$(abspath $(ECO_STEPS)/nets_resized.txt) ECO_OUT_DEF=$(abspath $(ECO_STEPS)/6_route.def) $(eco_routing),_6)
	cp $(ECO_STEPS)/route_drc.rpt $(ECO_STEPS)/route_drc_6.rpt
	$(PYTHON) flow/lib/eco_splice.py --placed $(ECO_STEPS)/5_size.def --routed $(ECO_STEPS)/6_route.def \
		--nets $(ECO_STEPS)/nets_resized.txt --drc $(ECO_STEPS)/route_drc_6.rpt --out $(ECO_STEPS)/6_splice.def
	$(call eco_script,final,ECO_LEFS='$(ECO_LEFS)' ECO_IN_DEF=$(abspath $(ECO_STEPS)/6_splice.def) ECO_FILL=1 \
		ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_OUT_DB=$(abspath $@),_7)

# The release 1.0 rules finish the ECO's database into its DEF, netlist and
# merged GDS, with the top's own folders pointed at the ECO.
# The finished ECO's database is never made again by those rules, which
# would build it from a floorplan. Sub-makes do not inherit -o, so the own
# checks' sub-make gets it in its own command line.
ECO_KEEP := -o $(ECO_RESULTS)/5_route.odb
ECO_MAKE = $(MAKE) --no-print-directory TOP=$(ECO) TOP_RESULTS=$(ECO_RESULTS) $(ECO_KEEP) \
	OWN_MAKE='$(MAKE) --no-print-directory -f Makefile -f scripts/own_checks.mk $(ECO_KEEP)'

.PHONY: eco-top final-eco timing-route-eco flat-timing-eco views-eco own-checks-eco check-floorplan-eco \
	check-withdrawn-eco

# The finished ECO stands where the flow's finish step reads a routed
# database, and is copied there only when it changed.
final-eco: $(ECO_STEPS)/7_fill.odb
	@mkdir -p $(ECO_RESULTS)
	cmp -s $< $(ECO_RESULTS)/5_route.odb || cp $< $(ECO_RESULTS)/5_route.odb
	cmp -s $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc || cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_MAKE) final-top

eco-top: final-eco

timing-route-eco: final-eco
	$(ECO_MAKE) timing-route-top

flat-timing-eco: final-eco
	$(ECO_MAKE) flat-timing

# Hand-off views of the shipped top. Its abstract must hold release 1.0's
# pins, outline and obstructions, because the ECO changes nothing that the
# parent's floorplan sees. The layout read back from DEF writes the supply
# pins first, so the two are compared pin by pin, and the hand-off keeps
# release 1.0's file.
views-eco: final-eco views-top
	$(ECO_MAKE) views
	$(PYTHON) scripts/same_abstract.py $(ECO)/views/fpk_top.lef $(TOP)/views/fpk_top.lef
	cp $(TOP)/views/fpk_top.lef $(VIEWS)/fpk_top.lef

# Own checks of the shipped top
# The four-state check runs the patched RTL, the floorplan check reads the
# ECO's final DEF, and the withdrawn shape is sought in release 1.0's
# stages, the ECO's netlists and DEFs and the hand-off views.
ECO_XPROP_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(call design_files,fpk_top)) \
	rtl/macros/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_R.sv tests/xprop_tb.sv
ECO_OWN_CHECKS := scan-shift-slice scan-shift-top slvt-share xprop-eco clock-report check-floorplan-eco check-withdrawn-eco
ECO_XPROP := $(BUILD)/own/xprop_eco

# The four-state check on the patched RTL, and first on a copy of it whose
# write channel register is left out of reset, where it must fail
.PHONY: xprop-eco
xprop-eco: eco-sources
	@rm -rf $(ECO_XPROP)
	@mkdir -p $(ECO_XPROP)/case
	patch -s -o $$(realpath $(ECO_XPROP)/case)/fpk_regs.sv $(ECO_SRC)/rtl/fpk_regs.sv tests/cases/xprop/unreset_register.patch
	@printf '%s\n' $(patsubst $(ECO_SRC)/rtl/fpk_regs.sv,$(ECO_XPROP)/case/fpk_regs.sv,$(ECO_XPROP_SOURCES)) > $(ECO_XPROP)/case/xprop.f
	! $(OWN_MAKE) xprop-run XPROP_RUN_LIST=$(ECO_XPROP)/case/xprop.f XPROP_RUN_LOG=$(ECO_XPROP)/case/xprop.log \
		> $(ECO_XPROP)/case/make.log 2>&1
	grep 'XPROP FAIL' $(ECO_XPROP)/case/xprop.log
	@printf '%s\n' $(ECO_XPROP_SOURCES) > $(ECO_XPROP)/xprop.f
	@$(OWN_MAKE) xprop-run XPROP_RUN_LIST=$(ECO_XPROP)/xprop.f XPROP_RUN_LOG=$(ECO_XPROP)/xprop.log

check-floorplan-eco: check-floorplan-cases $(KIT_MK) $(BUILD)/fpk_slice/check/fpk_slice.def
	$(PYTHON) scripts/check_floorplan.py fpk_slice --def $(BUILD)/fpk_slice/check/fpk_slice.def \
		--lef $(CHECK_LEFS.fpk_slice)
	$(PYTHON) scripts/check_floorplan.py fpk_top --def $(ECO)/final/fpk_top.def --lef $(CHECK_LEFS.fpk_top)

# Release 1.0's top netlists of its views are written here too, because the
# check expects every view of both levels and make views-eco writes only
# the ECO's.
check-withdrawn-eco:
	$(MAKE) --no-print-directory TOP=$(BUILD)/fpk_top TOP_RESULTS=$(BUILD)/fpk_top/results/asap7/fpk_top/base \
		$(call level_netlists,$(BUILD)/fpk_top/views,fpk_top)
	$(MAKE) --no-print-directory check-withdrawn WITHDRAWN_SCOPE=release TOP=$(BUILD)/fpk_top \
		TOP_RESULTS=$(BUILD)/fpk_top/results/asap7/fpk_top/base
	$(PYTHON) scripts/check_withdrawn.py $(ECO_NETLIST) $(ECO)/start/fpk_top.def $(ECO)/final/fpk_top.def \
		$(ECO_RESULTS)/6_final.v $(ECO_STEPS)/2_place.def $(ECO_STEPS)/5_size.def \
		$(wildcard $(ECO)/views/netlists/*.v)

own-checks-eco: eco-sources
	$(ECO_MAKE) own-checks OWN_CHECK_TARGETS='$(ECO_OWN_CHECKS)'
