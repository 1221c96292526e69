# Cycle model of the request path and the address map check

BUILD ?= build
PYTHON ?= python3
MODEL_CYCLE_DIR := $(BUILD)/model-cycle

.PHONY: model-cycle model-address-map

# Each check must pass, and must fail on its bad case in tests/cases.
model-cycle:
	mkdir -p $(MODEL_CYCLE_DIR)
	$(PYTHON) model/cycle_model.py > $(MODEL_CYCLE_DIR)/cycle_model.log || { cat $(MODEL_CYCLE_DIR)/cycle_model.log; exit 1; }
	cat $(MODEL_CYCLE_DIR)/cycle_model.log
	! $(PYTHON) model/cycle_model.py $$(grep -v '^#' tests/cases/cycle_model_old_buffers.args) > $(MODEL_CYCLE_DIR)/old_buffers.log
	grep -q '^cycle model: FAIL' $(MODEL_CYCLE_DIR)/old_buffers.log
	@echo "old buffers fail as expected"

model-address-map:
	mkdir -p $(MODEL_CYCLE_DIR)
	$(PYTHON) model/address_map.py > $(MODEL_CYCLE_DIR)/address_map.log || { cat $(MODEL_CYCLE_DIR)/address_map.log; exit 1; }
	cat $(MODEL_CYCLE_DIR)/address_map.log
	! $(PYTHON) model/address_map.py $$(grep -v '^#' tests/cases/address_map_old_sets.args) > $(MODEL_CYCLE_DIR)/old_sets.log
	grep -q '^address map: FAIL' $(MODEL_CYCLE_DIR)/old_sets.log
	@echo "old set bits fail as expected"
