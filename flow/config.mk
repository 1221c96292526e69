# Layout settings for dte on ASAP7, by stage of the flow
# DTE_ROOT (the project's root) and DTE_NETLIST (the synthesized netlist) come from flow/flow.mk.

export DESIGN_NAME = dte
export DESIGN_NICKNAME = dte
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(DTE_NETLIST)
export SDC_FILE = $(DTE_ROOT)/constraints/dte_func.sdc

# Libraries: slow corner for setup, fast for hold, macros' typical views in both
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
DTE_MACROS = fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(DTE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(DTE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The outline is frozen with the RTL. It was sized from the trial synthesis of the 12-bank RTL at 52%
# utilization of cells and macros, square, with a 2 um margin; scan flops are swapped in after it.
export DIE_AREA = 0 0 243.857 243.857
export CORE_AREA = 2.052 2.160 241.812 241.650
export POST_FLOORPLAN_TCL = $(DTE_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(DTE_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(DTE_ROOT)/flow/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(DTE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(DTE_ROOT)/flow/pdn.tcl

# Placement
# Regions hold the input FIFO at each end of the band, and the group detector, configuration registers,
# counter, settings copies and window comparators at the centre. The stage of every cell comes from the
# floorplan's netlist.
export PRE_GLOBAL_PLACE_TCL = $(DTE_ROOT)/flow/regions.tcl
export DTE_STAGES = $(WORK_HOME)/stages.tsv
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DTE_ROOT)/flow/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# Routing layers: signals on M2 to M7, M8 and M9 for the supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and the final layout
include $(DTE_ROOT)/flow/closing.mk
