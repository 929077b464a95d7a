# The project's own sign-off checks, beside the sign-off command

ifndef OWN_CHECKS_MK
OWN_CHECKS_MK := 1

OWN := $(BUILD)/own

# Sub-makes read this file too, also before the Makefile includes it
OWN_MAKE = $(MAKE) --no-print-directory -f Makefile -f scripts/own_checks.mk

# An input that a check reads must exist, or the check fails
#   $(1) check, $(2) files
define require
	@for file in $(2); do \
		test -s $$file || { echo "FAIL $(1): $$file is missing"; exit 1; }; \
	done
endef

.PHONY: own-checks scan-shift-slice scan-shift-top scan-shift-cases scan-shift-case scan-shift-slice-broken \
	slvt-share slvt-share-cases xprop xprop-case xprop-run

# Scan shift
# Cell models come from the Liberty of every flavor, so that a cell swapped
# to any threshold voltage has one.
SCAN_LIBS = $(foreach vt,RVT LVT SLVT,$(KIT_CELL_LIBS.$(vt).slow))
SCAN_MACRO_MODELS := rtl/macros/fakeregfile_64x64.v
SCAN_SLICE_NETLIST = $(SLICE_RESULTS)/6_final.v
SCAN_TOP_NETLISTS = $(TOP_RESULTS)/6_final.v $(SLICE_VIEWS)/fpk_slice.v

# Trace, shift and compare one netlist.
#   $(1) top module, $(2) netlists, the level's first, $(3) Liberty,
#   $(4) macro models, $(5) output folder
define scan-shift
	$(call require,scan shift of $(1),$(2) $(3) $(4))
	@rm -rf $(5)
	$(PYTHON) scripts/scan_shift.py prepare --top $(1) --netlist $(2) --liberty $(3) --model $(4) --out $(5)
	$(call four-state,$(5)/files.f,scan_shift_tb,$(5)/simulation.log)
	$(PYTHON) scripts/scan_shift.py check --out $(5) --log $(5)/simulation.log
endef

# The check on hand-written netlists, good and broken
scan-shift-cases:
	$(PYTHON) -m pytest -q tests/test_scan_shift.py

# One netlist that the tests name
scan-shift-case:
	$(call scan-shift,$(SCAN_CASE_TOP),$(SCAN_CASE_NETLISTS),$(SCAN_CASE_LIBS),$(SCAN_CASE_MODELS),$(SCAN_CASE_OUT))

# Two copies of the routed slice, each with one fault, must fail: one scan
# input cut from its chain, which the trace finds, and one flip-flop held out
# of shift by its enable, which only the simulation finds.
SCAN_BROKEN := $(OWN)/scan/broken

scan-shift-slice-broken: $(KIT_MK)
	$(call require,scan shift of a broken slice,$(SCAN_SLICE_NETLIST))
	@mkdir -p $(SCAN_BROKEN)
	sed '0,/\.SI(/s/\.SI([^)]*)/.SI(rst_n)/' $(SCAN_SLICE_NETLIST) > $(SCAN_BROKEN)/cut_link.v
	sed '0,/\.SE(/s/\.SE([^)]*)/.SE(rst_n)/' $(SCAN_SLICE_NETLIST) > $(SCAN_BROKEN)/held_enable.v
	! cmp -s $(SCAN_SLICE_NETLIST) $(SCAN_BROKEN)/cut_link.v
	! cmp -s $(SCAN_SLICE_NETLIST) $(SCAN_BROKEN)/held_enable.v
	! $(OWN_MAKE) scan-shift-case SCAN_CASE_TOP=fpk_slice SCAN_CASE_NETLISTS=$(SCAN_BROKEN)/cut_link.v \
		SCAN_CASE_LIBS='$(SCAN_LIBS)' SCAN_CASE_MODELS=$(SCAN_MACRO_MODELS) SCAN_CASE_OUT=$(SCAN_BROKEN)/cut_link \
		> $(SCAN_BROKEN)/cut_link.log 2>&1
	grep 'FAIL scan trace' $(SCAN_BROKEN)/cut_link.log
	! $(OWN_MAKE) scan-shift-case SCAN_CASE_TOP=fpk_slice SCAN_CASE_NETLISTS=$(SCAN_BROKEN)/held_enable.v \
		SCAN_CASE_LIBS='$(SCAN_LIBS)' SCAN_CASE_MODELS=$(SCAN_MACRO_MODELS) SCAN_CASE_OUT=$(SCAN_BROKEN)/held_enable \
		> $(SCAN_BROKEN)/held_enable.log 2>&1
	grep 'SCAN SHIFT FAIL' $(SCAN_BROKEN)/held_enable/simulation.log

scan-shift-slice: scan-shift-cases scan-shift-slice-broken $(KIT_MK)
	$(call scan-shift,fpk_slice,$(SCAN_SLICE_NETLIST),$(SCAN_LIBS),$(SCAN_MACRO_MODELS),$(OWN)/scan/fpk_slice)

# Each slice instance runs on the netlist that the top's views were written from
scan-shift-top: scan-shift-cases $(KIT_MK)
	$(call scan-shift,fpk_top,$(SCAN_TOP_NETLISTS),$(SCAN_LIBS),$(SCAN_MACRO_MODELS),$(OWN)/scan/fpk_top)

# SLVT share of each level's final layout
SLVT_DEFS = fpk_slice=$(SLICE)/final/fpk_slice.def fpk_top=$(TOP)/final/fpk_top.def

slvt-share-cases:
	$(PYTHON) -m pytest -q tests/test_slvt_share.py

slvt-share: slvt-share-cases
	$(PYTHON) scripts/slvt_share.py --limit $(SLVT_MAX_PCT) $(SLVT_DEFS)

# Four-state simulation after reset
XPROP_LIST := $(BUILD)/tb/xprop.f
XPROP_SOURCES = $(call design_files,fpk_top) rtl/macros/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_R.sv \
	tests/xprop_tb.sv

# One run on a file list, which must end with the bench's pass line
xprop-run:
	$(call four-state,$(XPROP_RUN_LIST),fpk_xprop_tb,$(XPROP_RUN_LOG))
	@grep 'XPROP PASS' $(XPROP_RUN_LOG)

# A register of the AXI4-Lite write channel left out of reset must fail
XPROP_CASE := $(OWN)/xprop/case

xprop-case:
	@rm -rf $(XPROP_CASE)
	@mkdir -p $(XPROP_CASE)
	patch -s -o $$(realpath $(XPROP_CASE))/fpk_regs.sv rtl/fpk_regs.sv tests/cases/xprop/unreset_register.patch
	@printf '%s\n' $(patsubst rtl/fpk_regs.sv,$(XPROP_CASE)/fpk_regs.sv,$(XPROP_SOURCES)) > $(XPROP_CASE)/xprop.f
	! $(OWN_MAKE) xprop-run XPROP_RUN_LIST=$(XPROP_CASE)/xprop.f XPROP_RUN_LOG=$(XPROP_CASE)/xprop.log \
		> $(XPROP_CASE)/make.log 2>&1
	grep 'XPROP FAIL' $(XPROP_CASE)/xprop.log

xprop: xprop-case
	@mkdir -p $(dir $(XPROP_LIST))
	@printf '%s\n' $(XPROP_SOURCES) > $(XPROP_LIST)
	@$(OWN_MAKE) xprop-run XPROP_RUN_LIST=$(XPROP_LIST) XPROP_RUN_LOG=$(OWN)/xprop/xprop.log

# All of the project's own checks, each run even when an earlier one failed
OWN_CHECK_TARGETS := scan-shift-slice scan-shift-top slvt-share xprop check-floorplan check-withdrawn

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECK_TARGETS); do \
		echo "=== $$check"; \
		start=$$(date +%s); \
		if $(OWN_MAKE) $$check; then \
			passed=$$((passed + 1)); echo "--- $$check: PASS ($$(($$(date +%s) - start)) s)"; \
		else \
			failed=$$((failed + 1)); echo "--- $$check: FAIL ($$(($$(date +%s) - start)) s)"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

endif
