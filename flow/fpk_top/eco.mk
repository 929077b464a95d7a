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
ECO_NETLIST := $(ECO)/synth/fpk_top.v

$(ECO)/synth.sums: $(ECO_SRC)/applied.txt constraints/fpk_top.func.sdc tools/synth.tcl tools/tools.mk \
		$(SLICE_VIEWS)/fpk_slice_slow.lib $(SLICE_VIEWS)/fpk_slice.lef $(KIT_MK) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(filter-out FORCE,$^) $(ECO_TOP_SOURCES) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_NETLIST): $(ECO)/synth.sums
	$(call synthesize,fpk_top,$(abspath $(ECO_TOP_SOURCES)),constraints/fpk_top.func.sdc,$(abspath $(ECO)/synth),$(SLOW_CELL_LIBS),$(abspath $(SLICE_VIEWS)/fpk_slice_slow.lib),$(CELL_LEFS) $(abspath $(SLICE_VIEWS)/fpk_slice.lef))

synth-eco: $(ECO_NETLIST)
