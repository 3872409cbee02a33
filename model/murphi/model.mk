# ============================================================================
# model.mk                        Protocol model check with rumur
# ============================================================================

# Paths are relative to the repository root. Murphi models need the Debian
# package rumur.

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := message pipeline
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300

# The message model drains without loops, so a state with no move is a
# deadlock. The pipeline model clocks every cycle, so a repeated state is.
MODEL_FLAGS_message  := --deadlock-detection stuck
MODEL_FLAGS_pipeline := --deadlock-detection stuttering

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name: running"; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 'State Space Explored' $(MODEL_BUILD)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: FAIL (exit $$status), see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  echo "model $$name: PASS"; \
	done

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	rumur --threads $(MODEL_THREADS) --pack-state off $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
