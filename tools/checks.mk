# Project checks beyond the sign-off command: X after reset, SLVT share, acknowledge latency, idle
# power, scan shift and clock tree. Each prints a last line CHECK <name> PASS or CHECK <name> FAIL <figure>.
# Poppy simulates in four states, Verilator runs the bench as sign-off does, openroad reads layouts.

CHECKS_DIR = $(BUILD)/checks
CHECK_THREADS = 4
CHECK_KIT = $(FLOW_HOME)/platforms/asap7
CHECK_PACKAGE = rtl/dte_pkg.sv
CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CHECK_MACROS = $(wildcard macros/*.sv)
CHECK_SDC = constraints/dte_func.sdc

# Final layout when it exists, else the placed one
CHECK_LAYOUT ?= $(firstword $(wildcard $(BUILD)/dte/final/dte.def $(BUILD)/dte/layout/placed.def))

# A layout given as DEF is simulated through a netlist written from it.
check_netlist = $(if $(filter %.def,$(1)),$(CHECKS_DIR)/netlists/$(notdir $(basename $(1))).v,$(1))

define to_netlist
	case "$(1)" in *.def) \
	  mkdir -p $(CHECKS_DIR)/netlists; \
	  CHECK_DEF=$(1) CHECK_NETLIST=$(call check_netlist,$(1)) openroad -no_init -threads $(CHECK_THREADS) \
	    -exit scripts/def_netlist.tcl > $(call check_netlist,$(1)).log 2>&1 \
	    || { tail -5 $(call check_netlist,$(1)).log; exit 1; } ;; \
	esac
endef

# Kit cell models for Poppy, renamed for the L and SL flavours, in the build folder
$(CHECKS_DIR)/cells/kit.f:
	mkdir -p $(@D)
	rm -f $@.part
	for vt in R L SL; do \
	  for group in AO INVBUF OA SIMPLE SEQ; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_$${group}_RVT_TT_*.v \
	      > $(@D)/kit_$${group}_$$vt.v; \
	    echo "-v $(abspath $(@D))/kit_$${group}_$$vt.v" >> $@.part; \
	  done; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CHECK_KIT)/verilog/stdcell/empty.v > $(@D)/physical_$$vt.v; \
	  echo "-v $(abspath $(@D))/physical_$$vt.v" >> $@.part; \
	done
	mv $@.part $@

# The judgement of a run: its log's last CHECK line, or a failure when there is none
define check_verdict
	@line=$$(grep '^CHECK $(1) ' $(2) | tail -1); \
	  if [ -z "$$line" ]; then echo "CHECK $(1) FAIL no_result"; exit 1; fi; \
	  echo "$$line"; case "$$line" in *" PASS"*) ;; *) exit 1 ;; esac
endef

.PHONY: checks check-cases check-xprop check-xprop-case check-slvt check-slvt-case check-latency \
  check-latency-case check-idle-power check-idle-power-case check-scan check-scan-case check-clock-tree check-clock-tree-case

checks: check-xprop check-slvt check-latency check-idle-power check-scan

check-cases: check-xprop-case check-slvt-case check-latency-case check-idle-power-case check-scan-case \
  check-clock-tree-case

# X after reset, on the RTL and, with XPROP_NETLIST, on a netlist
XPROP_DIR = $(CHECKS_DIR)/xprop
XPROP_NETLIST ?=
XPROP_SIM = poppy sim --top xcheck_tb --seed 1 --threads $(CHECK_THREADS)

check-xprop: $(if $(XPROP_NETLIST),$(CHECKS_DIR)/cells/kit.f)
	mkdir -p $(XPROP_DIR)
	echo tests/icg_model.sv $(CHECK_MACROS) $(CHECK_RTL) tests/xcheck_tb.sv | tr ' ' '\n' > $(XPROP_DIR)/rtl.f
	$(XPROP_SIM) -f $(XPROP_DIR)/rtl.f > $(XPROP_DIR)/rtl.log 2>&1; echo $$? > $(XPROP_DIR)/rtl.status
	echo "$(XPROP_DIR)/rtl.log $$(cat $(XPROP_DIR)/rtl.status)" > $(XPROP_DIR)/runs
ifneq ($(XPROP_NETLIST),)
	$(call to_netlist,$(XPROP_NETLIST))
	echo $(CHECK_MACROS) $(call check_netlist,$(XPROP_NETLIST)) tests/xcheck_tb.sv | tr ' ' '\n' > $(XPROP_DIR)/netlist.f
	cat $(CHECKS_DIR)/cells/kit.f >> $(XPROP_DIR)/netlist.f
	$(XPROP_SIM) -nospecify -f $(XPROP_DIR)/netlist.f > $(XPROP_DIR)/netlist.log 2>&1; echo $$? > $(XPROP_DIR)/netlist.status
	echo "$(XPROP_DIR)/netlist.log $$(cat $(XPROP_DIR)/netlist.status)" >> $(XPROP_DIR)/runs
endif
	tclsh scripts/check_xprop.tcl $(XPROP_DIR)/xprop.rpt $$(cat $(XPROP_DIR)/runs)

# The check must fail when reset is released before the first clock edge.
check-xprop-case:
	mkdir -p $(XPROP_DIR)
	echo tests/icg_model.sv $(CHECK_MACROS) $(CHECK_RTL) tests/xcheck_tb.sv | tr ' ' '\n' > $(XPROP_DIR)/case.f
	$(XPROP_SIM) +define+XCHECK_EARLY_RELEASE -f $(XPROP_DIR)/case.f > $(XPROP_DIR)/case.log 2>&1; \
	  ! tclsh scripts/check_xprop.tcl $(XPROP_DIR)/case.rpt $(XPROP_DIR)/case.log $$?
	grep -q "unknown [1-9]" $(XPROP_DIR)/case.rpt

# SLVT share of a netlist or DEF
SLVT_DIR = $(CHECKS_DIR)/slvt
NETLIST ?= $(CHECK_LAYOUT)

check-slvt:
	mkdir -p $(SLVT_DIR)
	test -n "$(NETLIST)" || { echo "CHECK slvt FAIL no_netlist"; exit 1; }
	CHECK_NETLIST=$(NETLIST) CHECK_REPORT=$(SLVT_DIR)/slvt.rpt openroad -no_init -threads $(CHECK_THREADS) \
	  -exit scripts/check_slvt.tcl > $(SLVT_DIR)/slvt.log 2>&1 || true
	$(call check_verdict,slvt,$(SLVT_DIR)/slvt.log)

# The check must fail on a netlist with 40% SLVT cells.
check-slvt-case:
	mkdir -p $(SLVT_DIR)
	CHECK_NETLIST=tests/cases/slvt_over.v CHECK_REPORT=$(SLVT_DIR)/case.rpt openroad -no_init -exit scripts/check_slvt.tcl \
	  > $(SLVT_DIR)/case.log 2>&1 || true
	grep -q '^CHECK slvt FAIL 40.00%' $(SLVT_DIR)/case.log

# Acknowledge latency from the bench's latency run, built as sign-off builds the bench, or from LATENCY_LOG
# The generated code is split and lightly optimized: one file of the whole design took the compiler
# over half an hour.
LATENCY_DIR = $(CHECKS_DIR)/latency
LATENCY_LOG ?=
LATENCY_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

$(LATENCY_DIR)/obj/dte_tb: $(CHECK_RTL) $(CHECK_BENCH) $(CHECK_MACROS) tests/icg_model.sv
	mkdir -p $(LATENCY_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_THREADS) \
	  --output-split 5000 --output-split-cfuncs 500 -CFLAGS -O1 --top-module dte_tb -Mdir $(LATENCY_DIR)/obj -o dte_tb tests/icg_model.sv $(CHECK_MACROS) $(CHECK_RTL) $(CHECK_BENCH) \
	  > $(LATENCY_DIR)/build.log 2>&1 || { tail -20 $(LATENCY_DIR)/build.log; echo "CHECK latency FAIL build"; exit 1; }

check-latency: $(if $(LATENCY_LOG),,$(LATENCY_DIR)/obj/dte_tb)
	mkdir -p $(LATENCY_DIR)
ifeq ($(LATENCY_LOG),)
	timeout 600 $(LATENCY_DIR)/obj/dte_tb +test=latency +period_ns=$(LATENCY_PERIOD_NS) > $(LATENCY_DIR)/latency.log 2>&1; \
	  echo "exit $$?" >> $(LATENCY_DIR)/latency.log
	tclsh scripts/check_latency.tcl $(LATENCY_DIR)/latency.log $(LATENCY_DIR)/latency.rpt
else
	tclsh scripts/check_latency.tcl $(LATENCY_LOG) $(LATENCY_DIR)/latency.rpt
endif

# The check must fail on a log without the figure and on one with 10 cycles.
check-latency-case:
	mkdir -p $(LATENCY_DIR)
	! tclsh scripts/check_latency.tcl tests/cases/latency_missing.log $(LATENCY_DIR)/case_missing.rpt
	! tclsh scripts/check_latency.tcl tests/cases/latency_ten.log $(LATENCY_DIR)/case_ten.rpt
	grep -q "^CHECK latency FAIL 10" $(LATENCY_DIR)/case_ten.rpt

# Idle standard-cell power against full load: the bench's idle and workload runs on the layout's
# netlist, activity recorded as SAIF over each run's window, power at the typical corner with the
# layout's parasitics. NETLIST and SPEF name the layout; by default the final netlist and the typical
# extraction that signoff-layout writes for it.
# The netlist runs under poppy verilate, Poppy's two-state build with Verilator's options, which takes a
# window of this netlist in about a minute. The kit's cell models serve as they are, but for the clock gates,
# which take the project's model under every size and flavour, and the scan flops. The kit's scan flop
# changes its output at once on the clock edge, so a flop at the end of a short clock branch races those
# at the end of longer ones. Here it updates like a register.
IDLE_DIR = $(CHECKS_DIR)/idle
IDLE_NETLIST = $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(BUILD)/dte/final/dte.v)
IDLE_SPEF = $(if $(filter command line environment,$(origin SPEF)),$(SPEF),$(BUILD)/signoff/layout/parasitics/TT.spef)
IDLE_SIM_NETLIST = $(call check_netlist,$(IDLE_NETLIST))
IDLE_SIM_DIR = $(IDLE_DIR)/sim/$(notdir $(patsubst %/,%,$(dir $(abspath $(IDLE_NETLIST)))))
IDLE_SCOPE = activity_top/bench/dut
IDLE_KIT_MODELS = $(addprefix $(CHECK_KIT)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
IDLE_ICGS = $(shell grep -o '^module ICG[A-Za-z0-9]*' $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v | cut -d' ' -f2)
IDLE_SCAN_FLOPS = SDFHx1 SDFHx2 SDFHx3 SDFHx4

$(IDLE_DIR)/cells/cells.v: tests/icg_model.sv
	mkdir -p $(@D)
	{ echo '/* verilator tracing_off */'; \
	  for vt in R L SL; do \
	    for model in $(IDLE_KIT_MODELS); do \
	      awk '/^module (ICG|SDFH)/{skip=1} !skip{print} /^endmodule/{skip=0}' $$model | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g"; \
	    done; \
	    for icg in $(IDLE_ICGS); do \
	      sed "s/\bICGx1_ASAP7_75t_R\b/$${icg}_ASAP7_75t_$$vt/" tests/icg_model.sv; \
	    done; \
	    for flop in $(IDLE_SCAN_FLOPS); do \
	      printf 'module %s_ASAP7_75t_%s (QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n' $$flop $$vt; \
	      printf '  always @(posedge CLK) QN <= !(SE ? SI : D);\nendmodule\n'; \
	    done; \
	  done; } > $@.part
	mv $@.part $@

$(IDLE_SIM_DIR)/activity_top: $(IDLE_SIM_NETLIST) $(IDLE_DIR)/cells/cells.v $(CHECK_PACKAGE) $(CHECK_MACROS) \
  $(CHECK_BENCH) tests/activity_top.sv
	mkdir -p $(@D)
	poppy verilate --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -Wno-ZERODLY -j $(CHECK_THREADS) \
	  --top-module activity_top -Mdir $(@D) -o activity_top $(CHECK_PACKAGE) $(CHECK_MACROS) $(IDLE_SIM_NETLIST) \
	  $(CHECK_BENCH) tests/activity_top.sv -v $(IDLE_DIR)/cells/cells.v > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; echo "CHECK idle_power FAIL build"; exit 1; }

check-idle-power: $(IDLE_DIR)/cells/cells.v $(LATENCY_DIR)/obj/dte_tb
	test -f "$(IDLE_NETLIST)" || { echo "CHECK idle_power FAIL no_netlist $(IDLE_NETLIST)"; exit 1; }
	test -f "$(IDLE_SPEF)" || { echo "CHECK idle_power FAIL no_spef $(IDLE_SPEF)"; exit 1; }
	$(call to_netlist,$(IDLE_NETLIST))
	$(MAKE) --no-print-directory $(IDLE_SIM_DIR)/activity_top
	rm -f $(IDLE_DIR)/idle.* $(IDLE_DIR)/workload.* $(IDLE_DIR)/activity.list $(IDLE_DIR)/idle_power.rpt
	for run in idle workload; do \
	  timeout 600 $(LATENCY_DIR)/obj/dte_tb +test=$$run +period_ns=$(LATENCY_PERIOD_NS) > $(IDLE_DIR)/$${run}_window.log 2>&1; \
	  from=$$(awk "/^FIGURE $${run}_from_ns /{print \$$3}" $(IDLE_DIR)/$${run}_window.log); \
	  to=$$(awk "/^FIGURE $${run}_to_ns /{print \$$3}" $(IDLE_DIR)/$${run}_window.log); \
	  test -n "$$from" -a -n "$$to" || { echo "CHECK idle_power FAIL no_window_$$run"; exit 1; }; \
	  echo "$$from $$to" > $(IDLE_DIR)/$$run.window; \
	done
	for run in idle workload; do \
	  read from to < $(IDLE_DIR)/$$run.window; \
	  timeout 1800 $(IDLE_SIM_DIR)/activity_top +test=$$run +period_ns=$(LATENCY_PERIOD_NS) +dump_from_ns=$$from \
	    +dump_to_ns=$$to +dump_file=$(IDLE_DIR)/$$run.saif > $(IDLE_DIR)/$${run}_netlist.log 2>&1 & \
	done; \
	wait
	for run in idle workload; do \
	  read from to < $(IDLE_DIR)/$$run.window; \
	  grep -q "^FIGURE $${run}_from_ns $$from\$$" $(IDLE_DIR)/$${run}_netlist.log \
	    || { tail -5 $(IDLE_DIR)/$${run}_netlist.log; echo "CHECK idle_power FAIL window_moved_$$run"; exit 1; }; \
	  grep -q "^ACTIVITY dumped .*, 0 bench errors" $(IDLE_DIR)/$${run}_netlist.log && test -s $(IDLE_DIR)/$$run.saif \
	    || { tail -5 $(IDLE_DIR)/$${run}_netlist.log; echo "CHECK idle_power FAIL no_activity_$$run"; exit 1; }; \
	  echo "$$run $(IDLE_DIR)/$$run.saif $$from" >> $(IDLE_DIR)/activity.list; \
	done
	CHECK_NETLIST=$(IDLE_SIM_NETLIST) CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(IDLE_SPEF) CHECK_SCOPE=$(IDLE_SCOPE) \
	  CHECK_ACTIVITY="$$(cat $(IDLE_DIR)/activity.list)" CHECK_REPORT_DIR=$(IDLE_DIR) \
	  timeout 3600 openroad -no_init -threads $(CHECK_THREADS) -exit scripts/power_figure.tcl > $(IDLE_DIR)/power.log 2>&1 \
	  || { tail -5 $(IDLE_DIR)/power.log; echo "CHECK idle_power FAIL no_power"; exit 1; }
	tclsh scripts/check_idle_power.tcl $(IDLE_DIR)/idle.power $(IDLE_DIR)/workload.power $(IDLE_DIR)/idle_power.rpt

# The check must fail on a pair of power reports whose idle power is 20% of full load, and on an idle
# report made with an ideal clock.
check-idle-power-case:
	mkdir -p $(IDLE_DIR)
	! tclsh scripts/check_idle_power.tcl tests/cases/power_idle_high.rpt tests/cases/power_workload.rpt \
	  $(IDLE_DIR)/case.rpt
	grep -q "^CHECK idle_power FAIL 20.0" $(IDLE_DIR)/case.rpt
	! tclsh scripts/check_idle_power.tcl tests/cases/power_idle_ideal.rpt tests/cases/power_workload.rpt \
	  $(IDLE_DIR)/case_ideal.rpt
	grep -q "^FAIL idle: clock core_clk is ideal" $(IDLE_DIR)/case_ideal.rpt

# Scan shift through every chain of a stitched netlist or DEF
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_SIM = poppy sim --top scan_shift_tb --seed 1 --threads $(CHECK_THREADS) -nospecify

define scan_run
mkdir -p $(2) && \
	  { CHECK_NETLIST=$(1) CHECK_CHAINS_SVH=$(2)/scan_chains.svh CHECK_CHAINS_TABLE=$(2)/chains.txt \
	    openroad -no_init -threads $(CHECK_THREADS) -exit scripts/scan_chains.tcl > $(2)/chains.log 2>&1 \
	    || { tail -5 $(2)/chains.log; echo "CHECK scan FAIL no_chains"; false; }; } && \
	  echo tests/scan_shift_tb.sv +incdir+$(2) $(CHECK_MACROS) $(call check_netlist,$(1)) | tr ' ' '\n' > $(2)/sim.f && \
	  cat $(CHECKS_DIR)/cells/kit.f >> $(2)/sim.f && \
	  { $(SCAN_SIM) -f $(2)/sim.f > $(2)/sim.log 2>&1; \
	    tclsh scripts/check_scan.tcl $(2)/chains.txt $(2)/sim.log $$? $(2)/scan.rpt; }
endef

check-scan: $(CHECKS_DIR)/cells/kit.f
	test -n "$(NETLIST)" || { echo "CHECK scan FAIL no_netlist"; exit 1; }
	$(call to_netlist,$(NETLIST))
	$(call scan_run,$(NETLIST),$(SCAN_DIR))

# The check must pass two small chains and fail them with a cut chain or a gate whose test enable is low.
check-scan-case: $(CHECKS_DIR)/cells/kit.f
	$(call scan_run,tests/cases/scan_two_chains.v,$(SCAN_DIR)/case_good)
	! { $(call scan_run,tests/cases/scan_broken_chain.v,$(SCAN_DIR)/case_broken); }
	! { $(call scan_run,tests/cases/scan_gated_clock.v,$(SCAN_DIR)/case_gated); }
	grep -q "ends at nothing after 1 flops" $(SCAN_DIR)/case_broken/scan.rpt
	grep -q "shifted bits differ" $(SCAN_DIR)/case_gated/scan.rpt

# Clock insertion delay and skew by sink kind and by branch on a layout after the clock tree, at the
# slow corner, with CLOCK_CORNER=TT at the typical one, or with FF at the fast one with hold between
# branches. CLOCK_BRANCH_GATES is the number of branch gates that the layout must have (0 for one
# from before them).
CLOCK_DIR = $(CHECKS_DIR)/clock_tree
DEF ?= $(CHECK_LAYOUT)
CLOCK_SPEF ?=
CLOCK_SDC ?= $(CHECK_SDC)
CLOCK_CORNER ?= SS
CLOCK_BRANCH_GATES ?= 6

define clock_run
mkdir -p $(3) && \
	  { CHECK_DEF=$(1) CHECK_SDC=$(2) CHECK_SPEF=$(CLOCK_SPEF) CHECK_REPORT=$(3)/clock_tree.rpt \
	    CHECK_CORNER=$(CLOCK_CORNER) CHECK_BRANCH_GATES=$(or $(4),$(CLOCK_BRANCH_GATES)) \
	    openroad -no_init -threads $(CHECK_THREADS) -exit scripts/check_clock_tree.tcl > $(3)/clock_tree.log 2>&1; \
	    line=$$(grep '^CHECK clock_tree ' $(3)/clock_tree.log | tail -1); \
	    echo "$${line:-CHECK clock_tree FAIL no_result}"; case "$$line" in *" PASS"*) ;; *) false ;; esac; }
endef

check-clock-tree:
	test -n "$(DEF)" || { echo "CHECK clock_tree FAIL no_layout"; exit 1; }
	$(call clock_run,$(DEF),$(CLOCK_SDC),$(CLOCK_DIR))

# The check must fail on a layout whose clock net reaches its sinks without a tree, and on one where
# a bank register hangs on the free-running clock instead of its branch gate.
check-clock-tree-case:
	! { $(call clock_run,tests/cases/clock_no_tree.def,tests/cases/clock_no_tree.sdc,$(CLOCK_DIR)/case,0); }
	grep -q "^CHECK clock_tree FAIL no_tree" $(CLOCK_DIR)/case/clock_tree.log
	! { $(call clock_run,tests/cases/clock_branch_bypassed.def,tests/cases/clock_no_tree.sdc,$(CLOCK_DIR)/case_branch); }
	grep -q "^CHECK clock_tree FAIL branch_mismatch=1" $(CLOCK_DIR)/case_branch/clock_tree.log
