# Murphi models, checked with rumur

MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
RUMUR ?= rumur

MODEL_NAMES := protocol pipeline
MODEL_VERIFIERS := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))

.PHONY: model

model: $(MODEL_VERIFIERS)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  sed -n '/^Status:/,$$p' $(MODEL_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name failed (exit $$status), see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(@D)
	@command -v $(RUMUR) > /dev/null || apt-get install -y rumur
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

# -march=native is avoided because gcc 12 miscompiles under it on some hosts.
$(MODEL_VERIFIERS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
