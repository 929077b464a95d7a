# Release 1.2: register-file clock gates in the slice

.PHONY: lp-sources lp-designs check-lp-designs

# Layout of the new slice
# LP_LAYOUT=eco lays the gates into release 1.0's routed slice
# (flow/fpk_slice_lp/eco.mk), which keeps release 1.0's port paths and
# therefore its boundary arcs. LP_LAYOUT=resynthesis lays the patched
# netlist out again from its floorplan. Both leave their final database,
# DEF, GDS and views at the same paths, so every later rule reads either.
LP_LAYOUT ?= eco
ifeq ($(filter $(LP_LAYOUT),eco resynthesis),)
$(error LP_LAYOUT is eco or resynthesis, not $(LP_LAYOUT))
endif

# Patched sources
# Release 1.2 starts from release 1.1's patched copy of rtl/, tb/ and model/,
# and applies the patches of lp/ to a copy of it, in the order of their
# names. The bench, the model and release 1.1's patches stay as they are.
LP := $(BUILD)/fpk_slice_lp
LP_SRC := $(LP)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))

$(LP)/sources.sums: $(ECO)/sources.sums $(LP_PATCHES) FORCE
	$(sums)

$(LP_SRC)/applied.txt: $(LP)/sources.sums $(ECO_SRC)/applied.txt
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
		echo "applying $$patch"; \
		patch --batch --quiet -p1 -d $(LP_SRC) < $$patch || exit 1; \
	done
	! find $(LP_SRC) -name '*.rej' -o -name '*.orig' | grep .
	cat $(ECO_SRC)/applied.txt > $@
	printf '%s\n' $(LP_PATCHES) >> $@

lp-sources: $(LP_SRC)/applied.txt

# The new slice's sources in the order of release 1.0's slice, and the rest
# of release 1.1's top, for the layout and the top
LP_SLICE_SOURCES = $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(SLICE_SOURCES))
LP_TOP_SOURCES = $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(TOP_SOURCES))

# Design files for sign-off
# Both are written from release 1.0's slice and release 1.1's top by
# scripts/lp_designs.py and committed. The check fails when one of them no
# longer follows its sources.
lp-designs:
	$(PYTHON) scripts/lp_designs.py

check-lp-designs:
	$(PYTHON) scripts/lp_designs.py --check

# Gate names
# The slice's ECO (flow/fpk_slice_lp/eco.mk) finds its gates in the patched
# netlist by name, a read and a write gate of LP_ECO_GATE_MASTER for each of
# the four banks, and stops unless it finds all eight. This check holds the
# netlist to the same names without a layout, so that a patch or constraint
# that renames or loses a gate fails where the ECO does not run.
# tests/test_lp_gates.py sees it fail on a renamed, missing, doubled or
# stray gate and on a gate of another master.
.PHONY: check-lp-gates

LP_ECO_BANKS := 4

check-lp-gates: $(LP)/synth/fpk_slice.v scripts/check_lp_gates.py
	$(PYTHON) scripts/check_lp_gates.py $< --master $(LP_ECO_GATE_MASTER) --banks $(LP_ECO_BANKS)

# Bench runs in the simulator
# Every run of the new slice's design file runs on the patched sources of
# release 1.2 and on those of release 1.1, with the bench's transfer trace
# and the port trace bound into the top. The simulator checks the RTL's
# assertions, the gated clock checks among them. A run passes when the
# bench ends it with BENCH PASS.
.PHONY: lp-bench lp-bench-eco lp-traces trace-compare-lp trace-compare-cases

LP_BENCH := $(LP)/bench
LP_SIM_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv rtl/macros/fakeregfile_64x64.v
LP_PERIOD_NS := 1.176

# One word for each run, with @ for the spaces between its plusargs
LP_RUN_PLUSARGS := $(shell $(PYTHON) -c "import json; \
	print(' '.join(arg.replace(' ', '@') for arg in json.load(open('designs/fpk_slice_lp.json'))['bench']['plusargs']))")
LP_RUNS := $(foreach index,$(shell seq 1 $(words $(LP_RUN_PLUSARGS))),run$(index))
lp_run_plusargs = $(subst @, ,$(word $(patsubst run%,%,$(1)),$(LP_RUN_PLUSARGS)))

# The simulator's file lists: a release's design, the models, its bench and
# the port trace
lp_sim_files = $(PYTHON) -c "import json, sys; design = json.load(open(sys.argv[1])); \
	print('\n'.join(design['files'] + sys.argv[2:] + design['bench']['files']))" $(1) $(LP_SIM_MODELS) > $(2) && \
	echo tests/fpk_port_trace.sv >> $(2)

$(LP_BENCH)/lp.f: $(LP_SRC)/applied.txt designs/fpk_top_lp.json
	@mkdir -p $(@D)
	$(call lp_sim_files,designs/fpk_top_lp.json,$@)

$(LP_BENCH)/eco.f: $(ECO_SRC)/applied.txt designs/fpk_top_eco.json
	@mkdir -p $(@D)
	$(call lp_sim_files,designs/fpk_top_eco.json,$@)

$(LP_BENCH)/lp/%.log: $(LP_BENCH)/lp.f $(LP_SRC)/applied.txt tests/fpk_port_trace.sv
	@mkdir -p $(@D)
	$(call simulate,$<,fpk_tb,1,$@,$(call lp_run_plusargs,$*) +trace +port_trace +period_ns=$(LP_PERIOD_NS))
	@grep -q '^BENCH PASS$$' $@ && ! grep -q 'BENCH FAIL' $@ || { mv $@ $@.failed; echo "$* failed: $@.failed"; exit 1; }

$(LP_BENCH)/eco/%.log: $(LP_BENCH)/eco.f $(ECO_SRC)/applied.txt tests/fpk_port_trace.sv
	@mkdir -p $(@D)
	$(call simulate,$<,fpk_tb,1,$@,$(call lp_run_plusargs,$*) +trace +port_trace +period_ns=$(LP_PERIOD_NS))
	@grep -q '^BENCH PASS$$' $@ && ! grep -q 'BENCH FAIL' $@ || { mv $@ $@.failed; echo "$* failed: $@.failed"; exit 1; }

lp-bench: $(foreach run,$(LP_RUNS),$(LP_BENCH)/lp/$(run).log)
	@for run in $(LP_RUNS); do echo "$$run $$(sed -n 's/^run \([^:]*\): \([0-9]* cycles\).*/\1, \2/p' $(LP_BENCH)/lp/$$run.log | head -1): BENCH PASS"; done

lp-bench-eco: $(foreach run,$(LP_RUNS),$(LP_BENCH)/eco/$(run).log)

# Cross-release check: the port traces of every run equal release 1.1's
trace-compare-lp: trace-compare-cases lp-bench lp-bench-eco
	$(PYTHON) scripts/trace_compare.py $(LP_BENCH)/eco $(LP_BENCH)/lp

lp-traces: trace-compare-lp

# The comparison must fail on a trace with one changed cycle first
trace-compare-cases:
	$(PYTHON) -m pytest -q tests/test_trace_compare.py

# The sign-off's function checks of the new slice: the locked bench's runs
# on the patched RTL, and their coverage
.PHONY: lp-function

lp-function: lp-sources
	signoff run signoff/fpk_slice_lp.toml -j $(THREADS) --only lock,design,bench,coverage --out $(BUILD)/signoff/lp-function

# Gate mutants
# Each patch of tests/cases/lp_mutants holds one gate shut or open in a copy
# of the patched sources, and every bench run goes through the simulator on
# it. A gate held shut must fail the bench. A gate held open must change no
# port trace and fail only the gated clock assertions.
.PHONY: lp-mutants

LP_MUTANTS := $(LP)/mutants
LP_MUTANT_NAMES := $(sort $(basename $(notdir $(wildcard tests/cases/lp_mutants/*.patch))))

$(LP_MUTANTS)/%/sim.f: tests/cases/lp_mutants/%.patch $(LP_SRC)/applied.txt $(LP_BENCH)/lp.f
	rm -rf $(@D)
	mkdir -p $(@D)/src
	cp -r $(LP_SRC)/rtl $(@D)/src/
	patch --batch --quiet -p1 -d $(@D)/src < $<
	sed 's#^$(LP_SRC)/rtl/#$(@D)/src/rtl/#' $(LP_BENCH)/lp.f > $@

# A gate assertion fails at nearly every edge of such a run, so the log
# keeps only the first 40 lines that name the owner RAM.
define lp_mutant_runs
$(LP_MUTANTS)/$(1)/%.log: $(LP_MUTANTS)/$(1)/sim.f
	$$(call simulate-outcome,$$<,fpk_tb,1,$$@.full,$$(call lp_run_plusargs,$$*) +trace +port_trace +period_ns=$(LP_PERIOD_NS))
	awk '!/owner_ram/ || ++lines <= 40' $$@.full > $$@
	mv $$@.full.status $$@.status
	rm $$@.full
endef
$(foreach mutant,$(LP_MUTANT_NAMES),$(eval $(call lp_mutant_runs,$(mutant))))

lp-mutants: lp-bench-eco $(foreach mutant,$(LP_MUTANT_NAMES),$(foreach run,$(LP_RUNS),$(LP_MUTANTS)/$(mutant)/$(run).log))
	$(PYTHON) scripts/lp_mutants.py $(LP_MUTANTS) --reference $(LP_BENCH)/eco --design designs/fpk_slice_lp.json \
		--names $(LP_MUTANT_NAMES)

# Gated clocks of one bank in functional and in test mode, with the RTL's
# gate assertions on. The held-open mutant must fail it first.
.PHONY: lp-owner-ram-test

LP_OWNER_RAM_TEST := $(LP)/owner_ram_test
lp_owner_ram_files = printf '%s\n' $(LP_SRC)/rtl/fpk_clock_gate.sv $(LP_SRC)/rtl/fpk_check_enable.sv $(1) \
	$(LP_SIM_MODELS) tests/owner_ram_gates_tb.sv > $(2)

lp-owner-ram-test: $(LP_SRC)/applied.txt $(LP_MUTANTS)/read_gate_open/sim.f
	@mkdir -p $(LP_OWNER_RAM_TEST)
	@$(call lp_owner_ram_files,$(LP_MUTANTS)/read_gate_open/src/rtl/fpk_owner_ram.sv,$(LP_OWNER_RAM_TEST)/mutant.f)
	$(call simulate-outcome,$(LP_OWNER_RAM_TEST)/mutant.f,owner_ram_gates_tb,1,$(LP_OWNER_RAM_TEST)/mutant.log)
	@grep -q owner_ram_read_clock_only_when_enabled $(LP_OWNER_RAM_TEST)/mutant.log \
		|| { echo "the test passed the read gate held open"; exit 1; }
	@! grep -q '^0$$' $(LP_OWNER_RAM_TEST)/mutant.log.status
	@$(call lp_owner_ram_files,$(LP_SRC)/rtl/fpk_owner_ram.sv,$(LP_OWNER_RAM_TEST)/gates.f)
	$(call simulate,$(LP_OWNER_RAM_TEST)/gates.f,owner_ram_gates_tb,1,$(LP_OWNER_RAM_TEST)/gates.log)
	@grep -E '^(functional|test) mode' $(LP_OWNER_RAM_TEST)/gates.log
	@grep '^OWNER RAM GATES PASS$$' $(LP_OWNER_RAM_TEST)/gates.log

# The sign-off's surviving mutant 97 of the slice, proved again on the
# patched claim pipeline, with its control. About a minute on one thread.
.PHONY: lp-mutant-proofs

lp-mutant-proofs: $(LP_SRC)/applied.txt
	$(PYTHON) scripts/mutant_proof.py $(LP)/mutant_proof slice-97 control-claim --rtl $(LP_SRC)/rtl
