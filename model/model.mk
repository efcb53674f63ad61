# ==========================================================================
# model.mk
# Model checking of the link and queue protocols
# ==========================================================================

MODEL_DIR   ?= model/murphi
MODEL_BUILD ?= build/model
MODELS      := link_retry queue_pipeline
RUMUR       ?= rumur
MODEL_CC    ?= cc

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: model model-self-test

# Keep each checker's generated C and binary; only these, since a
# .SECONDARY with no names would make every target of the project
# secondary and defeat the layout stages' content stamps
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%.bin)

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

model-self-test:
	python3 model/swc_model.py --self-test

# --------------------------------------------------------------------------
# Generate, compile and run each checker
# --------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuck --threads 4 $< --output $@

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	/usr/bin/time -f "wall %e s" timeout 300 $< > $@.run 2>&1 || { tail -40 $@.run; exit 1; }
	mv $@.run $@
	grep -E "No error|states,|wall" $@
