# Release 1.2 slice as an ECO on release 1.0's routed slice

# The gates and their buffers go into a copy of release 1.0's final
# database, so every port path keeps release 1.0's cells and wires, and of
# the tree's nets that lead to port registers only the one that feeds a
# delay buffer and the one that loses bank 1's old buffer are routed again.
# Each step saves its database, and the steps are redone when the content
# of their inputs changes.
LP_ECO := $(LP)/eco
LP_ECO_STEPS := $(LP_ECO)/steps
LP_ECO_FLOW_TCL := flow/lib/eco.tcl flow/lib/clock.tcl flow/lib/floorplan.tcl flow/fpk_slice_lp/gated_clocks.tcl \
	$(sort $(wildcard flow/fpk_slice_lp/eco/*.tcl)) flow/fpk_top/eco/route.tcl flow/fpk_top/eco/final.tcl
LP_ECO_LEFS = $(KIT_TECH_LEF) $(foreach vt,$(CELL_VTS),$(KIT_CELL_LEF.$(vt))) $(KIT_MACRO_LEF.$(OWNER_MACRO))
LP_ECO_FILL_CELLS := FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
lp_eco_routing = MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 MIN_CLK_ROUTING_LAYER=M4
lp_eco_timing = ECO_SLOW_LIBS='$(call corner_libs,slow)' ECO_FAST_LIBS='$(call corner_libs,fast)' \
	ECO_SDC=$(abspath constraints/fpk_slice.func.sdc) ECO_RC=$(KIT_PLATFORM_DIR)/setRC.tcl \
	ECO_RULES=$(KIT_PLATFORM_DIR)/rcx_patterns.rules
lp_eco_script = $(call layout-script,$(1),$(LP_ECO_STEPS)/$(2).log,FLOW_LIB_DIR=$(abspath flow/lib) \
	LP_FLOW_DIR=$(abspath flow/fpk_slice_lp) ECO_OUT_DIR=$(abspath $(LP_ECO_STEPS)) $(3))

# Choice of each pin's clock
# The gate is the patched netlist's. Its own delay at the slow corner is
# about twice that at the fast one, more than the tree's ratio, so a pin
# behind a gate tapped at release 1.0's level comes late only at the slow
# corner. LVT pin and delay buffers, whose delay differs less between the
# corners, bring the slow edge back. The pin buffers reach from BUFx6f,
# near the slow edge of the buffer that drove both pins of bank 0, to
# BUFx16f. A delay buffer stands ahead of the gates where their tap would
# bring the pins' edge too early.
LP_ECO_GATE_MASTER := ICGx1_ASAP7_75t_R
LP_ECO_PIN_BUFFERS := $(foreach vt,R L,$(foreach size,6f 8 10 12f 16f,BUFx$(size)_ASAP7_75t_$(vt)))
LP_ECO_DELAY_BUFFERS := $(foreach vt,R L,$(foreach size,2 4f 8 12f,BUFx$(size)_ASAP7_75t_$(vt)))
LP_ECO_TAP_REACH_UM := 60
LP_ECO_DELAY_REACH_UM := 40
LP_ECO_PORT_TAP_PENALTY_PS := 6
LP_ECO_TAP_MAX_PORT_REGISTERS := 6
LP_ECO_ROOM_UM := 6
# Bank 2 is reached in time only by a tap with port registers below, and
# is taken first. Gates that share another macro's delay buffer routed 8 ps
# (slow) and 6 ps (fast) later again than the estimate, on top of the aim.
LP_ECO_BANK_ORDER := 2 3 1 0
LP_ECO_SHARED_BIAS_PS := 8 6
# Bank 2's old buffer stays on its tap, clknet_leaf_27_clk, as a load with
# its output open. Taken off, it left the net to be routed again, and the
# new route reached the clock gates of in-flight entries 29 and 57 12.5 ps
# later at the fast corner, which cost the slice 7.2 ps of hold
# (runs/fpk_slice_lp.rst, "Hold").
LP_ECO_KEEP_LOAD_BANKS := 2
# The routed pins came 4 to 8 ps (slow) and 3 to 6 ps (fast) later than
# the estimate of the new cells and wires, so the choice aims that much
# below release 1.0's arrival.
LP_ECO_CLOCK_AIM_PS := -6 -5

# The patched synthesis names the gates
$(LP)/synth/fpk_slice.v: lp-sources FORCE
	$(LP_MAKE) synth-slice

$(LP_ECO)/start/6_final.odb $(LP_ECO)/start/5_route.sdc &: $(LP_REFERENCE_RESULTS)/6_final.odb
	@mkdir -p $(LP_ECO)/start
	cp $(LP_REFERENCE_RESULTS)/6_final.odb $(LP_ECO)/start/6_final.odb
	cp $(LP_REFERENCE_RESULTS)/5_route.sdc $(LP_ECO)/start/5_route.sdc

$(LP_ECO_STEPS)/steps.sums: $(LP_ECO)/start/6_final.odb $(LP)/synth/fpk_slice.v $(LP_ECO_FLOW_TCL) flow/lib/eco_splice.py \
		constraints/fpk_slice.func.sdc tools/tools.mk $(KIT_MK) flow/fpk_slice_lp/eco.mk FORCE
	$(sums)

# 1 and 2 gates, taps and placement, 3 route of the touched nets in a
# scratch session, 4 splice, 5 delay and pin buffers sized on extracted
# wires, 6 route and splice of the resized buffers' nets, 7 fill and supply
# pins
$(LP_ECO_STEPS)/7_final.odb: $(LP_ECO_STEPS)/steps.sums
	@rm -f $(LP_ECO_STEPS)/*.odb $(LP_ECO_STEPS)/*.def $(LP_ECO_STEPS)/*.txt $(LP_ECO_STEPS)/*.spef $(LP_ECO_STEPS)/*.rpt
	@mkdir -p $(LP_ECO_STEPS)
	$(call lp_eco_script,flow/fpk_slice_lp/eco/gates.tcl,gates,ECO_START_DB=$(abspath $(LP_ECO)/start/6_final.odb) \
		ECO_NETLIST=$(abspath $(LP)/synth/fpk_slice.v) ECO_GATE_MASTER=$(LP_ECO_GATE_MASTER) $(lp_eco_timing) \
		ECO_FILL_CELLS='$(LP_ECO_FILL_CELLS)' ECO_PIN_BUFFERS='$(LP_ECO_PIN_BUFFERS)' ECO_DELAY_BUFFERS='$(LP_ECO_DELAY_BUFFERS)' \
		ECO_TAP_REACH_UM=$(LP_ECO_TAP_REACH_UM) ECO_DELAY_REACH_UM=$(LP_ECO_DELAY_REACH_UM) \
		ECO_PORT_TAP_PENALTY_PS=$(LP_ECO_PORT_TAP_PENALTY_PS) ECO_TAP_MAX_PORT_REGISTERS=$(LP_ECO_TAP_MAX_PORT_REGISTERS) \
		ECO_ROOM_UM=$(LP_ECO_ROOM_UM) ECO_KEEP_LOAD_BANKS='$(LP_ECO_KEEP_LOAD_BANKS)' ECO_BANK_ORDER='$(LP_ECO_BANK_ORDER)' ECO_SHARED_BIAS_PS='$(LP_ECO_SHARED_BIAS_PS)' ECO_CLOCK_AIM_PS='$(LP_ECO_CLOCK_AIM_PS)' \
		ECO_OUT_DB=$(abspath $(LP_ECO_STEPS)/2_place.odb) ECO_OUT_DEF=$(abspath $(LP_ECO_STEPS)/2_place.def))
	$(call lp_eco_script,flow/fpk_top/eco/route.tcl,route_3,ECO_LEFS='$(LP_ECO_LEFS)' \
		ECO_IN_DEF=$(abspath $(LP_ECO_STEPS)/2_place.def) ECO_NETS=$(abspath $(LP_ECO_STEPS)/nets_touched.txt) \
		ECO_OUT_DEF=$(abspath $(LP_ECO_STEPS)/3_route.def) $(lp_eco_routing))
	mv $(LP_ECO_STEPS)/route_drc.rpt $(LP_ECO_STEPS)/route_drc_3.rpt
	$(PYTHON) flow/lib/eco_splice.py --placed $(LP_ECO_STEPS)/2_place.def --routed $(LP_ECO_STEPS)/3_route.def \
		--nets $(LP_ECO_STEPS)/nets_touched.txt --drc $(LP_ECO_STEPS)/route_drc_3.rpt --out $(LP_ECO_STEPS)/4_splice.def
	$(call lp_eco_script,flow/fpk_top/eco/final.tcl,final_4,ECO_LEFS='$(LP_ECO_LEFS)' \
		ECO_IN_DEF=$(abspath $(LP_ECO_STEPS)/4_splice.def) ECO_FILL=0 ECO_FILL_CELLS='$(LP_ECO_FILL_CELLS)' \
		ECO_OUT_DB=$(abspath $(LP_ECO_STEPS)/4_splice.odb))
	$(call lp_eco_script,flow/fpk_slice_lp/eco/trim.tcl,trim,ECO_IN_DB=$(abspath $(LP_ECO_STEPS)/4_splice.odb) \
		$(lp_eco_timing) ECO_TARGETS=$(abspath $(LP_ECO_STEPS)/targets.txt) \
		ECO_PIN_BUFFERS='$(LP_ECO_PIN_BUFFERS)' ECO_DELAY_BUFFERS='$(LP_ECO_DELAY_BUFFERS)' \
		ECO_NETS_OUT=$(abspath $(LP_ECO_STEPS)/nets_trimmed.txt) \
		ECO_OUT_DB=$(abspath $(LP_ECO_STEPS)/5_trim.odb) ECO_OUT_DEF=$(abspath $(LP_ECO_STEPS)/5_trim.def))
	if test -s $(LP_ECO_STEPS)/nets_trimmed.txt; then \
		$(MAKE) --no-print-directory $(LP_ECO_STEPS)/6_splice.def; \
	else cp $(LP_ECO_STEPS)/5_trim.def $(LP_ECO_STEPS)/6_splice.def; fi
	$(call lp_eco_script,flow/fpk_top/eco/final.tcl,final_7,ECO_LEFS='$(LP_ECO_LEFS)' \
		ECO_IN_DEF=$(abspath $(LP_ECO_STEPS)/6_splice.def) ECO_FILL=1 ECO_FILL_CELLS='$(LP_ECO_FILL_CELLS)' \
		ECO_OUT_DB=$(abspath $@))

# Route of the resized buffers' nets, made only when step 5 resized one
$(LP_ECO_STEPS)/6_splice.def: $(LP_ECO_STEPS)/nets_trimmed.txt
	$(call lp_eco_script,flow/fpk_top/eco/route.tcl,route_6,ECO_LEFS='$(LP_ECO_LEFS)' \
		ECO_IN_DEF=$(abspath $(LP_ECO_STEPS)/5_trim.def) ECO_NETS=$(abspath $<) \
		ECO_OUT_DEF=$(abspath $(LP_ECO_STEPS)/6_route.def) $(lp_eco_routing))
	mv $(LP_ECO_STEPS)/route_drc.rpt $(LP_ECO_STEPS)/route_drc_6.rpt
	$(PYTHON) flow/lib/eco_splice.py --placed $(LP_ECO_STEPS)/5_trim.def --routed $(LP_ECO_STEPS)/6_route.def \
		--nets $< --drc $(LP_ECO_STEPS)/route_drc_6.rpt --out $@

# The release 1.0 slice rules finish the ECO's database into its DEF,
# netlist, GDS and views, from where their route step leaves it. It is
# copied there only when it changed.
.PHONY: lp-eco
lp-eco: $(LP_ECO_STEPS)/7_final.odb $(LP_ECO)/start/5_route.sdc
	@mkdir -p $(LP_RESULTS)
	cmp -s $< $(LP_RESULTS)/5_route.odb || cp $< $(LP_RESULTS)/5_route.odb
	cmp -s $(LP_ECO)/start/5_route.sdc $(LP_RESULTS)/5_route.sdc || cp $(LP_ECO)/start/5_route.sdc $(LP_RESULTS)/5_route.sdc
