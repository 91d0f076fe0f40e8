# Murphi models of the aligner and selector (make model)

MODEL_DIR := build/model
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

.PHONY: model model-release model-pipeline model-negative

model: model-release model-pipeline model-negative

$(MODEL_DIR):
	mkdir -p $@

# Each verifier must end with "No error found" inside the time limit
$(MODEL_DIR)/%.c: model/%.m | $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $<

model-release model-pipeline: model-%: $(MODEL_DIR)/%
	timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || { tail -30 $<.log; exit 1; }
	grep -q "No error found" $<.log
	grep -E "states, .* rules fired" $<.log

# The pipeline with a wrong look-ahead rule must fail, or the model proves nothing
$(MODEL_DIR)/pipeline_wrong_lookahead.m: model/pipeline.m | $(MODEL_DIR)
	sed -e 's/  if advance then return has4\[l\]; else return has2\[l\]; endif;/  return has2[l];/' \
	    -e '/^liveness/,$$d' $< > $@
	grep -q "^  return has2\[l\];" $@

model-negative: $(MODEL_DIR)/pipeline_wrong_lookahead
	! timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1
	grep -q "advance beyond the written blocks" $<.log
	@echo "model-negative: the wrong look-ahead rule was caught"
