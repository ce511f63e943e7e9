# Protocol models: each is compiled to a verifier and must finish clean within five minutes
MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_NAMES := cfu_messages cfu_pipeline cfu_pipeline_one_way

.PHONY: model model-tool

model-tool:
	@command -v rumur > /dev/null || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }

# The same pipeline with a one-way set, so that every fill evicts and the victim rules are exercised
$(MODEL_DIR)/cfu_pipeline_one_way.m: model/cfu_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed 's/^  WAY_COUNT: 2;/  WAY_COUNT: 1;/' $< > $@
	grep -q '^  WAY_COUNT: 1;' $@

$(MODEL_DIR)/%.m: model/%.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m | model-tool
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model passes only when its verifier exits cleanly in time and reports no error
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .verifier,$(MODEL_NAMES)))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name.verifier > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $$log | tail -1 | sed 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired\).*/\1/'); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "MODEL $$name PASS: $$states ($$seconds s)"; \
	  else \
	    echo "MODEL $$name FAIL: exit $$code after $$seconds s, see $$log"; \
	    grep -A3 'error trace for' $$log | head -4; \
	    grep 'not hit' $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
