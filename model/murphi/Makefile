# ============================================================================
# Makefile : builds and runs the two protocol models
# ============================================================================

MODELS  := merge accumulate
THREADS ?= 4
OUT     ?= ../../build/murphi

RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: all checker $(MODELS)
.SECONDARY:

all: $(MODELS)

checker:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install the rumur package"; exit 1; }

$(OUT):
	mkdir -p $@

# ============================================================================
# Verifier sources and binaries
# ============================================================================

$(OUT)/%.c: %.m | checker $(OUT)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ============================================================================
# Runs
# ============================================================================

# The verifier exits nonzero on any error; its summary is shown either way.
$(MODELS): %: $(OUT)/%
	@echo "model $*"
	@$(OUT)/$* > $(OUT)/$*.log 2>&1; status=$$?; \
	  grep -E "error\(s\) found|No error found|states, .* rules fired" $(OUT)/$*.log; \
	  exit $$status
