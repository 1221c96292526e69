# Murphi models of the credit protocol, the bank pipeline and the same-cycle groups (make model)

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 8
MODEL_TIME_LIMIT ?= 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# A run names its model file, the constants it changes, the deadlock check
# and, for a run that must fail, the start of the message it must fail with.
MODEL_RUNS := credits bank groups groups-three masks \
	groups-any-slot groups-mask-grant groups-early-ready masks-sequence masks-undrained

credits_SOURCE := credits
bank_SOURCE := bank
groups_SOURCE := groups
groups-three_SOURCE := groups
groups-three_CONSTANTS := PORTS=3 SEND_DEPTH=1 CLOSES=false
masks_SOURCE := masks
masks_DEADLOCK := stuttering

groups-any-slot_SOURCE := groups
groups-any-slot_CONSTANTS := PROTOCOL=ANY_SLOT
groups-any-slot_FAILURE := group member after the first newly dirty
groups-mask-grant_SOURCE := groups
groups-mask-grant_CONSTANTS := PROTOCOL=MASK_GRANT
groups-mask-grant_FAILURE := deadlock
groups-early-ready_SOURCE := groups
groups-early-ready_CONSTANTS := PROTOCOL=EARLY_READY
groups-early-ready_FAILURE := invariant "a group in progress holds its members" failed
masks-sequence_SOURCE := masks
masks-sequence_CONSTANTS := PROTOCOL=SEQUENCE_INDEX
masks-sequence_FAILURE := mask table entry overwritten while in use
masks-sequence_DEADLOCK := stuttering
masks-undrained_SOURCE := masks
masks-undrained_CONSTANTS := PROTOCOL=UNDRAINED_CONFIG
masks-undrained_FAILURE := write decoded under another state than it was accepted under
masks-undrained_DEADLOCK := stuttering

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))

# Each verifier must finish within the limit; a model that needs longer is
# cut down, not given more time. A run that must fail passes only on its own
# failure, so a variant that stops failing, or fails for another reason, is
# reported.
$(addprefix model-,$(MODEL_RUNS)): model-%:
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@test -n "$($*_SOURCE)" || { echo "model $*: no model file named"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@cp model/$($*_SOURCE).m $(MODEL_DIR)/$*.m
	@for setting in $($*_CONSTANTS); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $(MODEL_DIR)/$*.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_DIR)/$*.m || { echo "model $*: constant $$name not found"; exit 1; }; \
	done
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(or $($*_DEADLOCK),stuck) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -A2 "State Space Explored" $(MODEL_DIR)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ -n '$($*_FAILURE)' ]; then \
	  if [ $$status -ne 0 ] && grep -A2 "error trace for" $(MODEL_DIR)/$*.log | grep -qF '$($*_FAILURE)'; then \
	    echo 'model $*: fails as it must ($($*_FAILURE)), trace in $(MODEL_DIR)/$*.log'; exit 0; \
	  fi; \
	  grep -A3 "error trace for\|not hit" $(MODEL_DIR)/$*.log | head -20; \
	  echo "model $*: FAIL, the expected counterexample was not found"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -A3 "error trace for\|not hit" $(MODEL_DIR)/$*.log | head -20; \
	  echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS in $$elapsed s"
