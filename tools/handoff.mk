# Timing session on the block's Liberty model, run by scripts/check_model.py

include tools/tools.mk
THREADS ?= 4

.PHONY: model-session
model-session:
	@test -f "$(MODEL_SCRIPT)" || { echo "model-session: script '$(MODEL_SCRIPT)' is missing"; exit 1; }
	$(PNR_RUN) $(MODEL_SCRIPT) > $(MODEL_LOG) 2>&1
