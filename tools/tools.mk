# Tool commands of the build: gatesyn synthesizes, laypnr places and routes, eqcheck proves

PNR_EXE ?= /usr/local/bin/laypnr
SYNTH_EXE ?= gatesyn
EQCHECK_EXE ?= eqcheck
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

SYNTH_DIR ?= $(BUILD)/$(DESIGN)/synth
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth
synth: $(SYNTH_DIR)/dte.v

$(SYNTH_DIR)/dte.v: $(RTL_FILES) constraints/dte_func.sdc constraints/dte_environment.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(ASAP7_DIR) $(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-046|SDC-00" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/results.rpt
