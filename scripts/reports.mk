# Hand-off reports of a layout and its sign-off run, written into reports/
# make reports RUN_NAME=... regenerates every report; each file names its generator, the run and the commit.

LAYOUT ?= $(BUILD)/dte/final
SIGNOFF_RUN ?= $(BUILD)/signoff/dte
RUN_NAME ?=
REPORTS_DIR ?= reports
REPORTS_WORK ?= $(BUILD)/reports
REPORT_THREADS ?= 2
REPORT_JOBS ?= 6
REPORT_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)
REPORT_STAMP = run $(RUN_NAME) (layout $(LAYOUT), sign-off $(SIGNOFF_RUN)), commit $(REPORT_COMMIT)
REPORT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
REPORT_OPENROAD = FLOW_HOME=$(FLOW_HOME) timeout 3600 openroad -no_init -threads $(REPORT_THREADS) -exit

# Registers of the centre's group detector, whose paths form a class of their own in the timing report
REPORT_GROUP_PATTERN ?= *u_group*
# Timing classes that may match no path (for a layout from before the group detector)
REPORT_OPTIONAL_CLASSES ?=
# Further sign-off runs of DRC alone on the same GDS (other seeds), whose windows count as well
REPORT_DRC_RUNS ?=

REPORT_PARTS = reports-pins reports-floorplan reports-timing reports-power reports-latency reports-views \
  reports-pictures reports-notes
REPORT_TIMING_SESSIONS = func_SS func_FF shift_SS shift_FF
REPORT_VIEW_SESSIONS = abstract_slow abstract_typical abstract_fast func_SS func_FF func_TT shift_SS shift_FF shift_TT

.PHONY: reports reports-run reports-cases reports-views-case $(REPORT_PARTS) reports-units \
  $(addprefix reports-timing-,$(REPORT_TIMING_SESSIONS)) $(addprefix reports-views-,$(REPORT_VIEW_SESSIONS))

# Every part runs even when another fails; the target fails at the end.
reports:
	@test -n "$(RUN_NAME)" || { echo "reports: give RUN_NAME, the name of the layout and sign-off run (such as r10-s04)"; exit 1; }
	@test -f $(LAYOUT)/dte.def -a -f $(LAYOUT)/dte.v || { echo "reports: no layout in $(LAYOUT)"; exit 1; }
	@test -f $(SIGNOFF_RUN)/report.json || { echo "reports: no sign-off run in $(SIGNOFF_RUN)"; exit 1; }
	mkdir -p $(REPORTS_DIR) $(REPORTS_WORK)
	start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k -j $(REPORT_JOBS) reports-run > $(REPORTS_WORK)/reports.log 2>&1; status=$$?; \
	  grep -E "^(PINS|FLOORPLAN|TIMING|POWER|LATENCY|VIEWS|PICTURES|INTEGRATION) |^(FAIL|NOTE) " $(REPORTS_WORK)/reports.log; \
	  echo "reports: $$(( $$(date +%s) - start )) s, log $(REPORTS_WORK)/reports.log"; exit $$status

reports-run: $(REPORT_PARTS)

# Pin order, checked against the abstract of the hand-off
reports-pins:
	python3 scripts/report_pins.py $(LAYOUT)/dte.def $(HANDOFF_DIR)/dte.lef $(REPORTS_DIR)/pins.csv \
	  $(REPORTS_DIR)/pins.rst "$(REPORT_STAMP)"

# Unit of every cell, for the power split and the pictures
reports-units:
	python3 scripts/report_units.py $(LAYOUT)/dte.v $(REPORTS_WORK)/units.tsv '$(REPORT_GROUP_PATTERN)'

# Bank placement, links and clock taps, at SS with the sign-off extraction
reports-floorplan:
	rm -f $(REPORTS_WORK)/banks.tsv
	REPORT_WORK=$(REPORTS_WORK) REPORT_RST=$(REPORTS_DIR)/floorplan.rst REPORT_STAMP="$(REPORT_STAMP)" \
	  REPORT_DEF=$(LAYOUT)/dte.def REPORT_SDC=constraints/dte_func.sdc REPORT_SPEF=$(SIGNOFF_RUN)/parasitics/SS.spef \
	  $(REPORT_OPENROAD) scripts/report_floorplan.tcl > $(REPORTS_WORK)/floorplan.log 2>&1 \
	  || { grep -E "Error|ERROR" $(REPORTS_WORK)/floorplan.log | tail -3; echo "FLOORPLAN FAIL"; exit 1; }
	cp $(REPORTS_WORK)/bank_distances.csv $(REPORTS_DIR)/bank_distances.csv
	@echo "FLOORPLAN PASS $$(tail -1 $(REPORTS_WORK)/floorplan.log)"

# One mode and corner in each session, since several corners in one session mix their clock latencies
define report_timing_session
reports-timing-$(1):
	mkdir -p $(REPORTS_WORK)
	rm -f $(REPORTS_WORK)/timing_$(1).tsv $(REPORTS_WORK)/timing_$(1).txt
	REPORT_MODE=$(word 1,$(subst _, ,$(1))) REPORT_CORNER=$(word 2,$(subst _, ,$(1))) \
	  REPORT_OUT=$(REPORTS_WORK)/timing_$(1).part REPORT_GROUP_PATTERN='$(REPORT_GROUP_PATTERN)' \
	  REPORT_NETLIST=$(LAYOUT)/dte.v REPORT_SDC=constraints/dte_$(word 1,$(subst _, ,$(1))).sdc \
	  REPORT_SPEF=$(SIGNOFF_RUN)/parasitics/$(word 2,$(subst _, ,$(1))).spef \
	  $(REPORT_OPENROAD) scripts/report_timing.tcl > $(REPORTS_WORK)/timing_$(1).log 2>&1 \
	  || { grep -E "Error|ERROR" $(REPORTS_WORK)/timing_$(1).log | tail -3; echo "FAIL timing session $(1)"; exit 1; }
	mv $(REPORTS_WORK)/timing_$(1).part.tsv $(REPORTS_WORK)/timing_$(1).tsv
	mv $(REPORTS_WORK)/timing_$(1).part.txt $(REPORTS_WORK)/timing_$(1).txt
endef
$(foreach session,$(REPORT_TIMING_SESSIONS),$(eval $(call report_timing_session,$(session))))

reports-timing: $(addprefix reports-timing-,$(REPORT_TIMING_SESSIONS)) reports-floorplan
	python3 scripts/report_timing.py $(REPORTS_WORK) $(REPORTS_DIR)/timing.rst $(REPORTS_DIR)/timing_paths.txt \
	  "$(REPORT_STAMP)" $(REPORT_OPTIONAL_CLASSES)

# Power at TT on the idle-power check's activity of this netlist, which is recorded again only when
# it is missing or older than the netlist
REPORT_ACTIVITY = $(IDLE_DIR)/activity.list

reports-power: reports-units
	if [ ! -f $(REPORT_ACTIVITY) ] || [ $(REPORT_ACTIVITY) -ot $(LAYOUT)/dte.v ]; then \
	  $(MAKE) --no-print-directory check-idle-power NETLIST=$(LAYOUT)/dte.v SPEF=$(SIGNOFF_RUN)/parasitics/TT.spef \
	    || { echo "POWER FAIL no activity"; exit 1; }; \
	fi
	rm -f $(REPORTS_WORK)/power.tsv
	REPORT_NETLIST=$(LAYOUT)/dte.v REPORT_SDC=constraints/dte_func.sdc REPORT_SPEF=$(SIGNOFF_RUN)/parasitics/TT.spef \
	  REPORT_ACTIVITY="$$(cat $(REPORT_ACTIVITY))" REPORT_SCOPE=$(IDLE_SCOPE) REPORT_UNITS=$(REPORTS_WORK)/units.tsv \
	  REPORT_OUT=$(REPORTS_WORK)/power.tsv $(REPORT_OPENROAD) scripts/report_power.tcl > $(REPORTS_WORK)/power.log 2>&1 \
	  || { grep -E "Error|ERROR" $(REPORTS_WORK)/power.log | tail -3; echo "POWER FAIL no power"; exit 1; }
	$(PYTHON_EXE) scripts/report_power.py $(REPORTS_WORK)/power.tsv $(SIGNOFF_RUN) signoff/dte.toml $(LAYOUT)/dte.def \
	  $(REPORT_LEF_DIR) $(REPORTS_DIR)/power.rst $(REPORTS_DIR)/ir_drop.png "$(REPORT_STAMP)"

# The bench's latency run on the layout's netlist, in the netlist build of the idle-power check, or the
# log in REPORT_LATENCY_LOG
REPORT_LATENCY_SIM = $(IDLE_DIR)/sim/$(notdir $(abspath $(LAYOUT)))/activity_top
REPORT_LATENCY_LOG ?=

reports-latency: reports-floorplan
ifeq ($(REPORT_LATENCY_LOG),)
	$(MAKE) --no-print-directory $(REPORT_LATENCY_SIM) NETLIST=$(LAYOUT)/dte.v \
	  || { echo "LATENCY FAIL build"; exit 1; }
	timeout 1800 $(REPORT_LATENCY_SIM) +test=latency +period_ns=$(LATENCY_PERIOD_NS) > $(REPORTS_WORK)/latency_netlist.log 2>&1; \
	  echo "exit $$?" >> $(REPORTS_WORK)/latency_netlist.log
endif
	python3 scripts/report_latency.py $(or $(REPORT_LATENCY_LOG),$(REPORTS_WORK)/latency_netlist.log) \
	  $(REPORTS_WORK)/bank_distances.csv $(REPORTS_DIR)/latency.rst "$(REPORT_STAMP)"

# Hand-off views read back: the abstract with each corner's Liberty, and the netlist with each mode's
# resolved constraints at each corner, one session each
define report_view_session
reports-views-$(1):
	mkdir -p $(REPORTS_WORK)
	rm -f $(REPORTS_WORK)/views_$(1).txt
	REPORT_VIEW_KIND=$(word 1,$(subst _, ,$(1))) REPORT_CORNER=$(word 2,$(subst _, ,$(1))) REPORT_VIEWS=$(HANDOFF_DIR) \
	  REPORT_WORK=$(REPORTS_WORK) REPORT_OUT=$(REPORTS_WORK)/views_$(1).part \
	  $(REPORT_OPENROAD) scripts/report_views.tcl > $(REPORTS_WORK)/views_$(1).log 2>&1 \
	  || { grep -E "Error|ERROR" $(REPORTS_WORK)/views_$(1).log | tail -3; echo "FAIL views session $(1)"; exit 1; }
	mv $(REPORTS_WORK)/views_$(1).part $(REPORTS_WORK)/views_$(1).txt
endef
$(foreach session,$(REPORT_VIEW_SESSIONS),$(eval $(call report_view_session,$(session))))

reports-views: $(addprefix reports-views-,$(REPORT_VIEW_SESSIONS))
	python3 scripts/report_views.py $(REPORTS_WORK) $(HANDOFF_DIR) $(SIGNOFF_RUN) $(REPORTS_DIR)/views.rst "$(REPORT_STAMP)"

# Floorplan picture with the units named, and the README's small picture
reports-pictures: reports-units
	$(PYTHON_EXE) scripts/report_picture.py $(LAYOUT)/dte.def $(REPORTS_WORK)/units.tsv $(REPORT_LEF_DIR) \
	  "$(REPORT_STAMP)" $(REPORTS_DIR)/floorplan.png $(REPORTS_DIR)/dte_units.png
	@echo "PICTURES PASS"

# Figures of the integration notes
reports-notes:
	python3 scripts/report_integration.py $(SIGNOFF_RUN) signoff/dte.toml $(LAYOUT)/dte.v $(SCAN_DIR)/scan.rpt \
	  signoff/pending $(REPORTS_DIR)/integration.rst "$(REPORT_STAMP)" $(REPORT_DRC_RUNS)

# The pin and latency reports must fail on their bad cases, the clock branches on a register behind
# another branch's gate, and the views on a Liberty without a pin and on shift constraints that source
# the project's environment.
REPORT_CASES = $(REPORTS_WORK)/cases

reports-cases:
	mkdir -p $(REPORT_CASES)
	python3 scripts/report_pins.py tests/cases/pins_four.def tests/cases/pins_four.lef $(REPORT_CASES)/pins.csv \
	  $(REPORT_CASES)/pins.rst case
	! python3 scripts/report_pins.py tests/cases/pins_four.def tests/cases/pins_four_moved.lef \
	  $(REPORT_CASES)/pins_moved.csv $(REPORT_CASES)/pins_moved.rst case > $(REPORT_CASES)/pins_moved.log
	grep -q "FAIL pin log_valid is in the layout but not in" $(REPORT_CASES)/pins_moved.log
	grep -q "FAIL pin mesh0_req_valid differs" $(REPORT_CASES)/pins_moved.log
	python3 scripts/report_latency.py tests/cases/latency_table.log tests/cases/latency_distances.csv \
	  $(REPORT_CASES)/latency.rst case
	! python3 scripts/report_latency.py tests/cases/latency_table_bad.log tests/cases/latency_distances.csv \
	  $(REPORT_CASES)/latency_bad.rst case > $(REPORT_CASES)/latency_bad.log
	grep -q "FAIL no line for port mesh2 bank 7" $(REPORT_CASES)/latency_bad.log
	grep -q "FAIL port dma3 bank 11: 8 quiet, 10 with a sweep, over 9" $(REPORT_CASES)/latency_bad.log
	REPORT_NETLIST=tests/cases/branch_gates.v REPORT_OUT=$(REPORT_CASES)/branches.txt \
	  $(REPORT_OPENROAD) scripts/report_branches.tcl > $(REPORT_CASES)/branches.log 2>&1
	grep -q '^group3 *branch_gates *1$$' $(REPORT_CASES)/branches.txt
	grep -q '^group3 *clock_above *1$$' $(REPORT_CASES)/branches.txt
	! REPORT_NETLIST=tests/cases/branch_gate_crossed.v REPORT_OUT=$(REPORT_CASES)/branches_crossed.txt \
	  $(REPORT_OPENROAD) scripts/report_branches.tcl > $(REPORT_CASES)/branches_crossed.log 2>&1
	grep -q 'FAIL u_bank.4..bank.state.0.$$_DFF_P_ is behind the gate of group0' $(REPORT_CASES)/branches_crossed.txt

reports-views-case:
	mkdir -p $(REPORT_CASES)/views
	ln -sf $(abspath $(HANDOFF_DIR))/dte.lef $(abspath $(HANDOFF_DIR))/dte.v $(REPORT_CASES)/views/
	awk -v pin=evt_ready -f tests/cases/views_pin_removed.awk $(HANDOFF_DIR)/dte_slow.lib > $(REPORT_CASES)/views/dte_slow.lib
	REPORT_VIEW_KIND=abstract REPORT_CORNER=slow REPORT_VIEWS=$(REPORT_CASES)/views REPORT_WORK=$(REPORT_CASES) \
	  REPORT_OUT=$(REPORT_CASES)/views_abstract_slow.txt \
	  $(REPORT_OPENROAD) scripts/report_views.tcl > $(REPORT_CASES)/views.log 2>&1
	grep -q "^FAIL pin evt_ready is not in dte_slow.lib" $(REPORT_CASES)/views_abstract_slow.txt
	ln -sf $(abspath $(HANDOFF_DIR))/dte.spef $(REPORT_CASES)/views/
	cp constraints/dte_shift.sdc $(REPORT_CASES)/views/dte_shift_slow.sdc
	REPORT_VIEW_KIND=shift REPORT_CORNER=SS REPORT_VIEWS=$(REPORT_CASES)/views REPORT_WORK=$(REPORT_CASES) \
	  REPORT_OUT=$(REPORT_CASES)/views_shift_SS.txt \
	  $(REPORT_OPENROAD) scripts/report_views.tcl > $(REPORT_CASES)/views_shift.log 2>&1
	grep -q "^FAIL dte_shift_slow.sdc sources constraints/dte_environment.sdc" $(REPORT_CASES)/views_shift_SS.txt
	! grep -q "^FIGURE setup_slack_ps" $(REPORT_CASES)/views_shift_SS.txt
