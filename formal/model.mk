# Murphi models of miss handling and the sub-bank pipeline

FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_DIR ?= build/work_formal
MODEL_TIME ?= 300
MODELS := slc_messages slc_pipeline

.PHONY: model model-tools

model: $(MODELS:%=$(MODEL_DIR)/%)
	@for name in $(MODELS); do \
	  echo "== $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s); \
	  grep -E 'No error found|error\(s\) found|states, .* rules fired' $(MODEL_DIR)/$$name.log; \
	  echo "   wall time $$((end - start)) s, log $(MODEL_DIR)/$$name.log"; \
	  if [ $$status -eq 124 ]; then echo "$$name: over $(MODEL_TIME) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then sed -n '/error trace for the error/,+3p' $(MODEL_DIR)/$$name.log; exit 1; fi; \
	done

model-tools:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_DIR)/%.c: $(FORMAL_DIR)/%.m | model-tools
	mkdir -p $(MODEL_DIR)
	rumur --quiet --output $@ $<

# -mcx16 for the verifier's lock-free seen set
$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
