# Murphi models of the spill/fill link and the request pipeline

MODEL_SOURCES := model/spill_fill_link.m model/request_pipeline.m
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

MODEL_RESULTS := $(patsubst model/%.m,$(MODEL_BUILD)/%.result,$(MODEL_SOURCES))

.PHONY: model
model: $(MODEL_RESULTS)

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# A run past the time limit fails like an error trace does.
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@if timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; then :; else \
	  status=$$?; tail -n 60 $(MODEL_BUILD)/$*.log; \
	  if [ $$status -eq 124 ]; then echo "model $*: ran past $(MODEL_SECONDS) s"; \
	  else echo "model $*: failed (exit $$status), trace in $(MODEL_BUILD)/$*.log"; fi; \
	  exit 1; fi
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "model $*: no verdict in $(MODEL_BUILD)/$*.log"; exit 1; }
	@grep "states, " $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*/$*: /' | tee $@
