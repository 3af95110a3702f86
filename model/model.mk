# Protocol models, run by make model outside CI

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODELS := rudp_messages rudp_pipeline
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(MODEL_DIR)/%.c: model/%.m model/model.mk
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only on exit 0 with the verifier's own no-error line, so a time-out or crash fails.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%
	timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	tail -n 8 $(MODEL_DIR)/$*.log; \
	if [ $$status -eq 124 ]; then echo "$*: time limit of $(MODEL_TIME_LIMIT) s reached"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: failed (exit $$status), see $(MODEL_DIR)/$*.log"; exit 1; fi; \
	grep -q "No error found" $(MODEL_DIR)/$*.log || { echo "$*: no pass line"; exit 1; }
