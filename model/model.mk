# Murphi models of the credit protocol and the bank pipeline (make model)

MODEL_DIR := $(BUILD)/model
MODELS := credits bank
MODEL_THREADS ?= 8
MODEL_TIME_LIMIT ?= 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

# Each verifier must finish within the limit; a model that needs longer is
# cut down, not given more time.
$(addprefix model-,$(MODELS)): model-%: model/%.m
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_DIR)/$*.c $(CURDIR)/$<
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -A2 "State Space Explored" $(MODEL_DIR)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -A3 "error trace for\|not hit" $(MODEL_DIR)/$*.log | head -20; \
	  echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS in $$elapsed s"
