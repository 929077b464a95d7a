# Command lines of the team's tools. The Makefile calls only the variables
# below, so that another tool set needs only this file and its neighbours.
#
#   synthesis      gatesyn, with tools/synth.tcl
#   layout         laypnr, under the OpenROAD flow scripts' Makefile
#   simulation     poppy
#   equivalence    eqcheck, against a reference that gatesyn writes

SYNTH_EXE := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck

# Cells barred from synthesis: the platform's congestion list, flip-flops
# without a scan twin (DFFHQx4, DFFLQx4, DFFASRHQNx1), latches and the scan
# flip-flops themselves, which the layout swaps in.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* SDF*

# gatesyn's message for a module that nobody defines
SYNTH_UNDEFINED_MODULE := SV-001
# gatesyn's warning for an SDC line that it could not run
SYNTH_SDC_FAILED := SDC-002

# Synthesis of one level.
#   $(1) top module, $(2) sources, $(3) SDC, $(4) output folder,
#   $(5) standard-cell Liberty, $(6) macro Liberty, $(7) LEF
define synthesize
	@echo "synthesis of $(1) in $(4)"
	@mkdir -p $(4)
	@SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(abspath $(3))' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_OUT='$(4)' SYNTH_CELL_LIBS='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_LEFS='$(7)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) SYNTH_RESET=rst_n \
	SYNTH_SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	$(SYNTH_EXE) --run-record $(4)/run.json $(abspath tools/synth.tcl) > $(4)/synth.log 2>&1 \
		|| { tail -20 $(4)/synth.log; exit 1; }
	@! grep -n '$(SYNTH_SDC_FAILED)' $(4)/synth.log
	@grep -h 'synth.tcl:' $(4)/synth.log
endef

# Synthesis that must stop because the sources name the withdrawn shape.
#   $(1) top module, $(2) sources, $(3) output folder, $(4) standard-cell
#   Liberty, $(5) macro Liberty, $(6) withdrawn shapes
define synthesis-refuses
	@echo "synthesis of $(2), which must stop at $(6)"
	@rm -rf $(3)
	@mkdir -p $(3)
	@if $(SYNTH_EXE) --top $(1) $(foreach lib,$(4) $(5),--lib $(lib)) -o $(3)/netlist.v $(2) \
		> $(3)/synth.log 2>&1; then \
		echo "synthesis accepted $(2), which names $(6)"; exit 1; fi
	@grep "$(SYNTH_UNDEFINED_MODULE)" $(3)/synth.log | grep -E "'($(subst $(space),|,$(strip $(6))))'"
	@test ! -e $(3)/netlist.v
endef
space := $(subst ,, )

# The OpenROAD flow scripts, run on laypnr.
#   $(1) flow configuration, $(2) work folder, $(3) netlist, $(4) targets,
#   $(5) log
define layout
	@echo "layout $(4), log in $(5)"
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
		OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
		SYNTH_NETLIST_FILES=$(abspath $(3)) KIT_MK=$(abspath $(KIT_MK)) \
		$(4) > $(5) 2>&1 || { grep -E "Error|ERROR" $(5) | tail -5; tail -5 $(5); exit 1; }
endef

# One laypnr script on a saved database.
#   $(1) script, $(2) log, $(3) environment of the script
define layout-script
	@echo "layout script $(1), log in $(2)"
	@env $(3) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) $(abspath $(1)) > $(2) 2>&1 \
		|| { tail -20 $(2); exit 1; }
endef

# Four-state simulation, compiled and run at once. It fails on $$error and
# on a failed assertion.
#   $(1) file list, $(2) top module, $(3) seed, $(4) log, $(5) plusargs
define simulate
	@echo "simulation of $(2), seed $(3), log in $(4)"
	@$(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) $(5) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# Equivalence of a synthesized netlist with its RTL, guided by the stages
# that synthesis kept. The checker wants its inputs one folder below a
# real (not linked) working folder. Where the reference holds an unknown
# value (an index past the end of an array, say), the netlist may give any
# value there.
#   $(1) top module, $(2) sources, $(3) netlist, $(4) stages folder,
#   $(5) Liberty, $(6) working folder
define prove-equal
	@echo "equivalence of $(3) with the RTL, in $(6)"
	@rm -rf $(6)
	@mkdir -p $(6)/in
	@$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) -o $(6)/in/ref.v \
		--findings $(6)/in/findings.txt $(2) > $(6)/ref.log 2>&1 || { tail -20 $(6)/ref.log; exit 1; }
	@cp $(3) $(6)/in/net.v
	@cp -r $(4) $(6)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(5),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   if grep -qE '^(x|undriven|full_case|parallel_case) ' $(6)/in/findings.txt; \
	   then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "reset: {rst_n: 0}"; \
	   echo "reset_cycles: 4"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 900"; } > $(6)/job.yaml
	@cd $$(realpath $(6)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1 || { tail -5 equiv.log; exit 1; }
	@grep -h "Verdict" $(6)/equiv.log
endef
comma := ,
