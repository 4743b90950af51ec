ROOT ?= $(abspath .)
BUILD ?= $(ROOT)/build

MODEL_SOURCE_DIR := $(ROOT)/model/murphi
MODEL_BUILD_DIR := $(BUILD)/model
MODEL_NAMES := relabel dedup
MODEL_THREADS := 8

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread

MODEL_PROGRAMS := $(addprefix $(MODEL_BUILD_DIR)/,$(MODEL_NAMES))

.PHONY: model
.SECONDARY: $(addsuffix .c,$(MODEL_PROGRAMS))

# Each run is repeated on every call, and a verifier that reports an error exits non-zero.
model: $(MODEL_PROGRAMS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  if $(MODEL_BUILD_DIR)/$$name > $(MODEL_BUILD_DIR)/$$name.log 2>&1; then \
	    grep -A2 "State Space Explored" $(MODEL_BUILD_DIR)/$$name.log | tail -1; \
	  else \
	    tail -60 $(MODEL_BUILD_DIR)/$$name.log; \
	    echo "model $$name FAILED, see $(MODEL_BUILD_DIR)/$$name.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(MODEL_BUILD_DIR)/%.c: $(MODEL_SOURCE_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD_DIR)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_PROGRAMS): $(MODEL_BUILD_DIR)/%: $(MODEL_BUILD_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<
