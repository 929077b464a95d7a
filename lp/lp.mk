# Release 1.2: register-file clock gates in the slice

.PHONY: lp-sources lp-designs check-lp-designs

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
