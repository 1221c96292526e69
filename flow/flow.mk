# Layout through global placement, with OpenROAD-flow-scripts and the tool of tools/tools.mk

# OpenROAD-flow-scripts as installed; the flow's scripts and ours read the platform from it.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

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

.PHONY: floorplan place cts grt grt-figures route eco final handoff layout-picture routed-picture power-sources ci-flow ci-checks-case \
  check-floorplan check-floorplan-case signoff-early signoff-layout

$(LAYOUT_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/dte.v constraints/dte_func.sdc constraints/dte_environment.sdc
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_DIR)/dte.v $@
	cp constraints/dte_func.sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc
	rm -f $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_RESULTS)/1_synth.sdc

floorplan: $(LAYOUT_DIR)/floorplan.def

$(LAYOUT_DIR)/floorplan.def: $(LAYOUT_RESULTS)/1_2_yosys.v flow/config.mk flow/plan.tcl flow/scan_swap.tcl \
    flow/pins.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
	$(LAYOUT_MAKE) clean_floorplan clean_place
	$(LAYOUT_MAKE) floorplan
	LAYOUT_DB=$(LAYOUT_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(PNR_EXE) -exit flow/write_def.tcl

place: $(LAYOUT_DIR)/placed.def

# Stage of every cell of the floorplan, for the placement regions
$(LAYOUT_WORK)/stages.tsv: $(LAYOUT_DIR)/floorplan.def scripts/cut_table.py
	python3 scripts/cut_table.py --stages $@ $<

$(LAYOUT_DIR)/placed.def: $(LAYOUT_DIR)/floorplan.def flow/scan_stitch.tcl flow/regions.tcl $(LAYOUT_WORK)/stages.tsv
	$(LAYOUT_MAKE) clean_place
	$(LAYOUT_MAKE) place
	LAYOUT_DB=$(LAYOUT_RESULTS)/3_place.odb LAYOUT_DEF=$@ $(PNR_EXE) -exit flow/write_def.tcl

# Clock tree, with its repair against the built tree
cts: $(LAYOUT_DIR)/cts.def

$(LAYOUT_DIR)/cts.def: $(LAYOUT_DIR)/placed.def flow/closing.mk flow/clock_tree.tcl flow/branch_gates.tcl flow/clock_repair.tcl \
    flow/port_clocks.tcl \
    constraints/dte_func.sdc constraints/dte_environment.sdc
	$(LAYOUT_MAKE) clean_cts clean_route clean_finish
	$(LAYOUT_MAKE) cts
	LAYOUT_DB=$(LAYOUT_RESULTS)/4_cts.odb LAYOUT_DEF=$@ $(PNR_EXE) -exit flow/write_def.tcl

# Global route, with the flow's repair on its wires
grt: $(LAYOUT_DIR)/grt.def

$(LAYOUT_DIR)/grt.def: $(LAYOUT_DIR)/cts.def flow/global_route.tcl
	$(LAYOUT_MAKE) clean_route clean_finish
	$(LAYOUT_MAKE) grt
	LAYOUT_DB=$(LAYOUT_RESULTS)/5_1_grt.odb LAYOUT_DEF=$@ $(PNR_EXE) -exit flow/write_def.tcl

# Figures at global route for trials: wire, added cells, overflow and worst setup by class of path
grt-figures: $(LAYOUT_DIR)/grt.def
	GRT_RESULTS=$(LAYOUT_RESULTS) GRT_LOG=$(LAYOUT_WORK)/logs/asap7/dte/base/5_1_grt.log \
	  $(PNR_EXE) -exit scripts/report_grt.tcl > $(LAYOUT_DIR)/grt_figures.txt; status=$$?; \
	  cat $(LAYOUT_DIR)/grt_figures.txt; exit $$status

# Detailed route and filler cells
route: $(LAYOUT_DIR)/routed.def

$(LAYOUT_DIR)/routed.def: $(LAYOUT_DIR)/grt.def
	$(LAYOUT_MAKE) route
	LAYOUT_DB=$(LAYOUT_RESULTS)/5_route.odb LAYOUT_DEF=$@ $(PNR_EXE) -exit flow/write_def.tcl

# ECO round on the routed database; it reads the route stage's result and writes 5_route.odb
eco: $(LAYOUT_DIR)/eco.def

$(LAYOUT_DIR)/eco.def: $(LAYOUT_DIR)/routed.def flow/extract.tcl flow/eco.tcl flow/port_clocks.tcl
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  EXTRACT_ODB=5_3_fillcell.odb EXTRACT_SPEF=5_4_eco.spef
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	LAYOUT_DB=$(LAYOUT_RESULTS)/5_route.odb LAYOUT_DEF=$@ $(PNR_EXE) -exit flow/write_def.tcl

# Final layout: extraction and reports at both corners, GDS, DEF and netlist
FINAL_DIR = $(BUILD)/$(DESIGN)/final

final: $(FINAL_DIR)/dte.def

$(FINAL_DIR)/dte.def: $(LAYOUT_DIR)/eco.def flow/final_rc.tcl flow/final_corners.tcl
	$(LAYOUT_MAKE) clean_finish
	$(LAYOUT_MAKE) finish
	mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_RESULTS)/6_final.gds $(FINAL_DIR)/dte.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(FINAL_DIR)/dte.v
	cp $(LAYOUT_RESULTS)/6_final.def $@

# Hand-off views: GDS, abstract LEF, Liberty at each corner, netlist, SPEF and the SDC of both modes, as
# the project keeps it and resolved at each corner. The constraints that the views are written from
# stay in HANDOFF_WORK.
HANDOFF_DIR = $(BUILD)/$(DESIGN)/handoff
HANDOFF_WORK = $(LAYOUT_WORK)/handoff

handoff: $(HANDOFF_DIR)/dte_typical.lib

$(HANDOFF_DIR)/dte_typical.lib: $(FINAL_DIR)/dte.def flow/handoff.tcl constraints/dte_func.sdc constraints/dte_shift.sdc \
    constraints/dte_environment.sdc
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	rm -f $(HANDOFF_DIR)/*.sdc
	cp $(FINAL_DIR)/dte.gds $(FINAL_DIR)/dte.v $(FINAL_DIR)/dte.def $(HANDOFF_DIR)/
	cp $(LAYOUT_RESULTS)/6_final.spef $(HANDOFF_DIR)/dte.spef
	cp constraints/dte_func.sdc constraints/dte_shift.sdc constraints/dte_environment.sdc $(HANDOFF_DIR)/
	sed '/^set_driving_cell/d' constraints/dte_environment.sdc > $(HANDOFF_WORK)/views_environment.sdc
	sed 's|constraints/dte_environment.sdc|$(HANDOFF_WORK)/views_environment.sdc|' constraints/dte_func.sdc \
	  > $(HANDOFF_WORK)/views.sdc
	for mode in shift func; do \
	  sed 's|constraints/dte_environment.sdc|$(abspath constraints/dte_environment.sdc)|' constraints/dte_$$mode.sdc \
	    > $(HANDOFF_WORK)/resolved_$$mode.sdc; \
	done
	for corner in slow fast typical; do \
	  for mode in shift func; do \
	    $(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$${mode}_$$corner \
	      HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	      HANDOFF_WORK=$(HANDOFF_WORK) || exit 1; \
	  done; \
	done

# Timing, limits and clocks of the final layout by the sign-off command, into SIGNOFF_OUT
SIGNOFF_OUT ?= $(BUILD)/signoff/layout

signoff-layout: $(FINAL_DIR)/dte.def
	signoff run signoff/dte.toml --only slack,electrical,clocks --out $(SIGNOFF_OUT)

# Supply feed points on the M9 straps under the bumps, for the sign-off configuration's [power] table
power-sources: $(FINAL_DIR)/power_sources.toml

$(FINAL_DIR)/power_sources.toml: $(FINAL_DIR)/dte.def flow/power_sources.py
	python3 flow/power_sources.py $< > $@

# Picture of the routed design for the run records, made from the final DEF
routed-picture: runs/dte_routed.png

runs/dte_routed.png: $(FINAL_DIR)/dte.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$(abspath $@) LAYOUT_RESOLUTION=0.6 openroad -exit flow/picture.tcl

# Picture of the placed design, without the supply grid
layout-picture: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$(abspath $@) openroad -exit flow/picture.tcl

# CI: synthesis, floorplan and global placement, then constraints, macros and supplies in both modes
ci-flow: $(LAYOUT_DIR)/placed.def
	for sdc in constraints/dte_func.sdc constraints/dte_shift.sdc; do \
	  LAYOUT_DB=$(LAYOUT_RESULTS)/3_place.odb CHECK_SDC=$$sdc $(PNR_EXE) -exit flow/ci_checks.tcl \
	    > $(LAYOUT_DIR)/ci_checks_$$(basename $$sdc .sdc).log 2>&1 || exit_status=1; \
	  grep -E "^(FAIL|ci_checks)" $(LAYOUT_DIR)/ci_checks_$$(basename $$sdc .sdc).log; \
	done; exit $${exit_status:-0}

# Placed design against the floorplan and scan targets
check-floorplan: $(LAYOUT_DIR)/placed.def
	CHECK_DEF=$< openroad -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(ok|FAIL|check_floorplan)" $(LAYOUT_DIR)/check_floorplan.log; exit $$status

# The check must fail on a floorplan with a rotated bank, and on r11's placement of the band, where the
# mesh input FIFO, both settings copies and the configuration stood away from their places.
check-floorplan-case:
	mkdir -p $(LAYOUT_DIR)
	! CHECK_DEF=tests/cases/rotated_bank.def openroad -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_case.log 2>&1
	grep "FAIL macros: .* is placed R90" $(LAYOUT_DIR)/check_case.log
	! CHECK_DEF=tests/cases/r11_placed_units.def openroad -exit scripts/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/check_case_units.log 2>&1
	grep "FAIL units: 26 of 26 registers of u_ingress_mesh0's input FIFO lie outside the east end of the band" \
	  $(LAYOUT_DIR)/check_case_units.log
	grep "FAIL units: 41 of 41 registers of settings_east's settings copy lie outside the centre of the band" \
	  $(LAYOUT_DIR)/check_case_units.log
	grep "FAIL units: 61 of 72 registers of u_config's configuration lie outside the centre of the band" \
	  $(LAYOUT_DIR)/check_case_units.log

# Constraints and taps of the placed design, by the sign-off command
signoff-early: $(LAYOUT_DIR)/placed.def
	signoff run signoff/dte.toml --early $<

# The constraint checks must fail on a query that matches nothing.
ci-checks-case: $(LAYOUT_DIR)/placed.def
	! LAYOUT_DB=$(LAYOUT_RESULTS)/3_place.odb CHECK_SDC=tests/cases/unmatched_port.sdc $(PNR_EXE) -exit flow/ci_checks.tcl \
	  > $(LAYOUT_DIR)/ci_checks_case.log 2>&1
	grep "FAIL constraints: 'get_ports {dma4_ack_data\[\*\]}' matches nothing" $(LAYOUT_DIR)/ci_checks_case.log
