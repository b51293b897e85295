# Murphi models and the reference model's tests

MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 300
MODELS := protocol pipeline

.PHONY: model model-rumur model-pytest $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS)) model-pytest

model-rumur:
	@command -v rumur >/dev/null || (apt-get update -q && apt-get install -y -q rumur)

$(MODEL_BUILD)/%.c: model/murphi/%.m | model-rumur
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(NUM_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A run past the time limit fails like an error, because the model must then be cut down.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%
	@echo "model $*: running"
	@timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model $*: over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $<.log; then \
	    grep -v "states explored" $<.log | tail -n 60; echo "model $*: FAILED"; exit 1; fi
	@echo "model $*: $$(grep 'rules fired in' $<.log | tail -n 1 | sed 's/^[[:space:]]*//')"

model-pytest:
	python3 -m pytest -q tests/test_model.py
