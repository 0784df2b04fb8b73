# Murphi models of the ack and retire protocol, run by hand (not in CI)

MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc

MODELS := ack_messages count_pipeline

ack_messages_DEADLOCK := stuck
count_pipeline_DEADLOCK := off

.PHONY: model $(addprefix model-,$(MODELS))
.PRECIOUS: $(MODEL_BUILD)/%.c

model: $(addprefix model-,$(MODELS))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A run passes only on a clean summary; a time-out, crash or missing summary fails.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model $* FAILED (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
	@echo "model $* passed"
