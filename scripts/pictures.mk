# Floorplan pictures of both levels for the documents

.PHONY: pictures

PICTURE = $(PYTHON) scripts/floorplan_picture.py

# Slice: macros, rows, M5 straps and pins
doc/images/fpk_slice.png: $(SLICE)/final/fpk_slice.def scripts/floorplan_picture.py
	$(PICTURE) $< $(addprefix --lef ,$(MACRO_LEFS)) \
		--straps M5 --strap-alpha 0.5 --width 500 --font 1 --png $@

# Top: slices with their macros from the slice's own DEF, rows of the top's
# strip and column, the M8 and M9 grid and pins. The grid is drawn fainter
# than the slice's straps, because its lines are only a few pixels apart.
doc/images/fpk_top.png: $(TOP)/final/fpk_top.def $(SLICE)/final/fpk_slice.def $(SLICE_VIEWS)/fpk_slice.lef \
		scripts/floorplan_picture.py
	$(PICTURE) $< --lef $(SLICE_VIEWS)/fpk_slice.lef $(addprefix --lef ,$(MACRO_LEFS)) \
		--partition-def $(SLICE)/final/fpk_slice.def \
		--straps M8,M9 --strap-alpha 0.3 --width 1200 --font 2 --png $@

pictures: doc/images/fpk_slice.png doc/images/fpk_top.png

# The shipped top of release 1.1, with the cells of its ECO marked
doc/images/fpk_top_eco.png: $(ECO)/final/fpk_top.def $(SLICE)/final/fpk_slice.def $(SLICE_VIEWS)/fpk_slice.lef \
		scripts/floorplan_picture.py
	$(PICTURE) $< --lef $(SLICE_VIEWS)/fpk_slice.lef $(addprefix --lef ,$(MACRO_LEFS)) \
		--partition-def $(SLICE)/final/fpk_slice.def \
		--straps M8,M9 --strap-alpha 0.3 --width 1200 --font 2 \
		--mark eco_ "gates of the release 1.1 ECO" --mark u_regs.credit_excess "CREDIT_EXCESS flip-flop" --png $@

pictures-eco: doc/images/fpk_top_eco.png

.PHONY: pictures-eco

# The release 1.2 slice, an ECO on release 1.0's routed slice, with its
# eight register-file clock gates, their pin buffers and the delay buffers
# marked
LP_PICTURE_GATES := $(foreach bank,0 1 2 3,$(foreach kind,read write,u_claim.g_bank[$(bank)].u_ram.u_$(kind)_gate))

doc/images/fpk_slice_lp.png: $(LP)/final/fpk_slice.def scripts/floorplan_picture.py
	$(PICTURE) $< $(addprefix --lef ,$(MACRO_LEFS)) \
		--straps M5 --strap-alpha 0.5 --width 500 --font 1 \
		$(foreach gate,$(LP_PICTURE_GATES),--mark '$(gate)' "register-file clock gates") \
		--mark clkbuf_gate_delay_ "delay buffers ahead of the gates" \
		--mark clkbuf_gate_ "clock buffers at the register-file pins" --png $@

pictures-lp: doc/images/fpk_slice_lp.png

.PHONY: pictures-lp
