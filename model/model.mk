MODEL_SOURCES := $(wildcard model/murphi/*.m)
MODEL_NAMES := $(notdir $(basename $(MODEL_SOURCES)))
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

# The window model ends in a state with nothing left to do, so it checks
# progress with its liveness property instead of deadlock detection.
MODEL_DEADLOCK_rdt_window := off
MODEL_DEADLOCK_rdt_pipeline := stuttering

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(or $(MODEL_DEADLOCK_$*),stuttering) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Run every time, since the result is the log and not a file.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%.checker
	@echo "model $*: running, limit $(MODEL_SECONDS) s"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -a -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1; \
	echo "model $*: exit $$status after $$((end - start)) s, log $(MODEL_BUILD)/$*.log"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -a -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -a -m1 -A2 -E 'error trace|violated' $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL"; exit 1; \
	fi; \
	echo "model $*: PASS"
