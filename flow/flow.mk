# Layout through global placement, with OpenROAD-flow-scripts and the tool of tools/tools.mk

LAYOUT_DIR ?= $(BUILD)/$(DESIGN)/layout
LAYOUT_WORK = $(abspath $(LAYOUT_DIR))/work
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/dte/base
LAYOUT_CORES ?= 8

# The netlist comes from the synthesis target, so the flow's own synthesis steps are held as done.
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk DTE_ROOT=$(CURDIR) DTE_NETLIST=$(abspath $(SYNTH_DIR))/dte.v \
  WORK_HOME=$(LAYOUT_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_CORES) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Cells that repair may not use: the platform's thin cells, flops without a scan twin, and flops,
# scan flops and clock gates outside RVT.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFASRHQN* ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL \
  *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL

.PHONY: floorplan place layout-picture

$(LAYOUT_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/dte.v constraints/dte_func.sdc constraints/dte_environment.sdc
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_DIR)/dte.v $@
	cp constraints/dte_func.sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc

floorplan: $(LAYOUT_DIR)/floorplan.def

$(LAYOUT_DIR)/floorplan.def: $(LAYOUT_RESULTS)/1_2_yosys.v flow/config.mk flow/plan.tcl flow/scan_swap.tcl \
    flow/pins.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
	$(LAYOUT_MAKE) clean_floorplan clean_place
	$(LAYOUT_MAKE) floorplan
	LAYOUT_DB=$(LAYOUT_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(PNR_EXE) -exit flow/write_def.tcl

place: $(LAYOUT_DIR)/placed.def

$(LAYOUT_DIR)/placed.def: $(LAYOUT_DIR)/floorplan.def flow/scan_stitch.tcl
	$(LAYOUT_MAKE) clean_place
	$(LAYOUT_MAKE) place
	LAYOUT_DB=$(LAYOUT_RESULTS)/3_place.odb LAYOUT_DEF=$@ $(PNR_EXE) -exit flow/write_def.tcl
