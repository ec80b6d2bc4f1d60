# protocol models, run outside CI

model_sources := model/murphi
model_build := build/model
model_names := relay_credit relay_pipeline
model_seconds := 300
model_targets := $(model_names:%=model-%)

.PHONY: model $(model_targets)

model: $(model_targets)

# the verifier runs on two threads and is stopped after five minutes, which
# counts as a failure like any error that it reports
$(model_targets): model-%: $(model_sources)/%.m
	mkdir -p $(model_build)
	rumur --threads 2 --deadlock-detection stuck --output $(model_build)/$*.c $<
	gcc -O2 -mcx16 -o $(model_build)/$* $(model_build)/$*.c -lpthread
	@status=0; \
	timeout $(model_seconds) $(model_build)/$* > $(model_build)/$*.log 2>&1 || status=$$?; \
	sed -n '/^Status:/,$$p' $(model_build)/$*.log; \
	if [ $$status -eq 124 ]; then echo "$*: stopped after $(model_seconds) s"; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(model_build)/$*.log; then \
	  echo "$*: failed, trace in $(model_build)/$*.log"; \
	  exit 1; \
	fi
