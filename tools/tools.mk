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

# Four-state simulation whose outcome is kept instead of judged, for runs
# that may fail on purpose. The exit status goes to the log's .status file,
# 0 for a clean run and 1 for an $$error or a failed assertion.
#   $(1) file list, $(2) top module, $(3) seed, $(4) log, $(5) plusargs
define simulate-outcome
	@echo "simulation of $(2), seed $(3), log in $(4)"
	@$(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) $(5) > $(4) 2>&1; echo $$? > $(4).status
endef

# Equivalence with the RTL
# The time-out stands behind the checker's own budget, so that a run that
# hangs fails as well.
EQUIV_THREADS := 6
EQUIV_BUDGET_S := 480
EQUIV_TIMEOUT_S := 600

# A netlist of a saved layout for the equivalence check, without the tap
# cells and without the output ports named, which must exist.
#   $(1) database, $(2) netlist, $(3) output ports left out
define write-equiv-netlist
	@echo "netlist of $(1) without $(3), in $(2)"
	@mkdir -p $(dir $(2))
	@printf '%s\n' \
		'read_db $(abspath $(1))' \
		'set block [ord::get_db_block]' \
		'foreach port {$(3)} {' \
		'    set removed 0' \
		'    foreach bterm [$$block getBTerms] {' \
		'        if {[regsub {\[[0-9]+\]$$} [$$bterm getName] {}] eq $$port} {' \
		'            odb::dbBTerm_destroy $$bterm' \
		'            incr removed' \
		'        }' \
		'    }' \
		'    if {$$removed == 0} {' \
		'        error "no port $$port in the layout"' \
		'    }' \
		'}' \
		'set taps {}' \
		'foreach inst [$$block getInsts] {' \
		'    if {[[$$inst getMaster] getType] eq "CORE_WELLTAP"} {' \
		'        lappend taps [[$$inst getMaster] getName]' \
		'    }' \
		'}' \
		'write_verilog -remove_cells [lsort -unique $$taps] $(abspath $(2))' \
		> $(basename $(2)).tcl
	@$(LAYOUT_EXE) -exit -no_init -threads $(EQUIV_THREADS) $(abspath $(basename $(2)).tcl) \
		> $(basename $(2)).log 2>&1 || { tail -20 $(basename $(2)).log; exit 1; }
endef

# Equivalence of a netlist with its RTL. The reference is written from the
# sources each time. The checker wants its inputs one folder below a real
# (not linked) working folder, and only its exit code 0 is a pass, after
# which verdict.txt is written.
#
# Where the reference holds an unknown value (an index past the end of an
# array, say), the netlist may give any value there. The slice needs this,
# because its intake queue of 12 entries is read at pointers 12 to 15 in
# the RTL. They never occur after reset, but without the freedom the
# checker has to prove that, and it gave no answer in 14 minutes.
#
# The stages that synthesis kept guide the search, also for a placed
# netlist, which synthesis never saw. Without them the placed slice gave no
# answer in 13 minutes, and with them it passes in under half a minute.
#   $(1) top module, $(2) sources, $(3) netlist, $(4) stages folder,
#   $(5) Liberty, $(6) working folder, $(7) output ports that the netlist
#   lacks, $(8) inputs held at 0
define prove-equal
	@echo "equivalence of $(3) with the RTL, in $(6)"
	@rm -rf $(6)
	@mkdir -p $(6)/in
	@$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) $(foreach port,$(7),--remove-port $(port)) \
		-o $(6)/in/ref.v --findings $(6)/in/findings.txt $(2) > $(6)/ref.log 2>&1 || { tail -20 $(6)/ref.log; exit 1; }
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
	   $(if $(strip $(8)),echo "constants: {$(subst @, ,$(subst $(space),$(comma) ,$(strip $(foreach input,$(8),$(input):@0))))}";) \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET_S)"; } > $(6)/job.yaml
	@cd $$(realpath $(6)) && start=$$(date +%s) \
		&& { timeout $(EQUIV_TIMEOUT_S) $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1 \
		     || { tail -5 equiv.log; echo "equivalence failed after $$(($$(date +%s) - start)) s"; exit 1; }; } \
		&& grep -h "Verdict" equiv.log > verdict.txt \
		&& echo "equivalence proved in $$(($$(date +%s) - start)) s" >> verdict.txt
	@cat $(6)/verdict.txt
endef
comma := ,

# ---- Four-state simulation of the project's own checks ----
# One run of the simulator on a file list, with a fixed seed and thread
# count. It fails when the simulator stops on $error, a failed assertion or
# a file it cannot read, and when it runs past the time-out.
#   $(1) file list, $(2) top module, $(3) log
FOUR_STATE_THREADS := 4
FOUR_STATE_TIMEOUT_S := 900

define four-state
	@echo "four-state simulation of $(2), log in $(3)"
	@mkdir -p $(dir $(3))
	@timeout $(FOUR_STATE_TIMEOUT_S) $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads $(FOUR_STATE_THREADS) \
		> $(3) 2>&1 \
		|| { grep -v ': warning: ' $(3) | tail -20; exit 1; }
endef
# ---- end of the four-state block ----
