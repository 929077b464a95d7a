# Murphi models of the ownership, kill and writeback protocol (run outside CI)

# Included ahead of the main targets, so leave the default goal alone.
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_NAMES := fpk_messages fpk_pipeline

.PHONY: model model-wrong-forward model-wrong-tile-mask

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log) model-wrong-forward model-wrong-tile-mask

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier that errors, runs out of time or prints no verdict fails the target.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIME_LIMIT) $< > $@.part
	grep -q "No error found" $@.part
	mv $@.part $@
	tail -n 4 $@

# The wrong variants search on one thread, which is breadth first, so each
# gives its shortest counterexample and the same one in every run.
$(MODEL_BUILD)/fpk_pipeline_wrong_%.c: $(MODEL_BUILD)/fpk_pipeline_wrong_%.m
	rumur --threads 1 --pack-state off --output $@ $<

# The forward of DR-1 that compares stage A with the pending-write register
# must give a counterexample.
$(MODEL_BUILD)/fpk_pipeline_wrong_forward.m: $(MODEL_SOURCE)/fpk_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  WRONG_FORWARD: false;/  WRONG_FORWARD: true;/' $< > $@
	grep -q "^  WRONG_FORWARD: true;" $@

model-wrong-forward: $(MODEL_BUILD)/fpk_pipeline_wrong_forward.bin
	! timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/fpk_pipeline_wrong_forward.log
	grep -q "kill dropped for a victim not yet written back" $(MODEL_BUILD)/fpk_pipeline_wrong_forward.log
	grep "^Rule" $(MODEL_BUILD)/fpk_pipeline_wrong_forward.log

# A checker that masks a lookup with every quad at its location, ignoring the
# tile stamps and the old bits, must give a counterexample once tiles start
# while quads of the buffer are outstanding.
$(MODEL_BUILD)/fpk_pipeline_wrong_tile_mask.m: $(MODEL_SOURCE)/fpk_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  WRONG_TILE_MASK: false;/  WRONG_TILE_MASK: true;/' $< > $@
	grep -q "^  WRONG_TILE_MASK: true;" $@

model-wrong-tile-mask: $(MODEL_BUILD)/fpk_pipeline_wrong_tile_mask.bin
	! timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/fpk_pipeline_wrong_tile_mask.log
	grep -q "verdict differs from the sequential model" $(MODEL_BUILD)/fpk_pipeline_wrong_tile_mask.log
	grep "^Rule" $(MODEL_BUILD)/fpk_pipeline_wrong_tile_mask.log

.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)
