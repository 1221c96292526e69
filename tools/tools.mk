# Tool commands of the build: gatesyn synthesizes, laypnr places and routes, eqcheck proves

PNR_EXE ?= /usr/local/bin/laypnr
SYNTH_EXE ?= gatesyn
EQCHECK_EXE ?= eqcheck
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

SYNTH_DIR ?= $(BUILD)/$(DESIGN)/synth
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth
synth: $(SYNTH_DIR)/dte.v

$(SYNTH_DIR)/dte.v: design.json $(RTL_FILES) constraints/dte_func.sdc constraints/dte_environment.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(ASAP7_DIR) $(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-046|SDC-00" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/results.rpt

# Equivalence of the placed netlist with the RTL
# eqcheck runs in the real folder behind the build link, with its inputs one folder below. The
# scan outputs leave both sides, and scan_en is held low.
EQ_DIR = $(realpath $(BUILD))/$(DESIGN)/eqcheck
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
EQ_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46,$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
EQ_SCAN_OUTPUTS = --remove-port scan_out
# The placed database by default; EQ_LAYOUT_DB=$(LAYOUT_RESULTS)/6_final.odb proves the routed one.
EQ_LAYOUT_DB ?= $(LAYOUT_RESULTS)/3_place.odb

# The layout's folder is set in flow/flow.mk, which is read after this file.
.PHONY: equivalence
.SECONDEXPANSION:
equivalence: $$(LAYOUT_DIR)/placed.def
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH_EXE) ref --top dte $(addprefix --lib ,$(EQ_LIBS) $(EQ_MACRO_LIBS)) $(EQ_SCAN_OUTPUTS) \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	LAYOUT_DB=$(EQ_LAYOUT_DB) EQ_NETLIST=$(EQ_DIR)/in/net.v $(PNR_EXE) -exit tools/eq_netlist.tcl \
	  > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	cp -r $(realpath $(SYNTH_DIR))/hints $(EQ_DIR)/in/hints
	libs=$$(printf "'%s', " $(EQ_LIBS) $(EQ_MACRO_LIBS)); sed "s|@LIBERTY@|$${libs%, }|" tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  test $$status -eq 0 || { echo "eqcheck exit $$status: only 0 proves the netlist"; exit 1; }
