# Branch clock gates: each bench beside a copy of the design with every branch enable forced to 1

BRANCH_DIR = $(TB_DIR)/branches
BRANCH_FILES = tests/branch_watch.sv tests/branch_top.sv
BRANCH_VERILATOR = $(subst --top-module $(TB_TOP),--top-module branch_top,$(TB_VERILATOR))

# runs in which every branch must close at least once
BRANCH_IDLE_RUNS = test=idle

# One line per run: its time, the bench's verdict, the checker's, the pin comparison's, and the edges
# suppressed on group 0 to 3, the crossbar and the south branch, of all edges judged. A run passes when all
# three pass. $(1) is the build folder, with the run arguments in $(1)/runs, and failed runs add to $$failed.
define branch_runs
	: > $(1)/summary.txt; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    start=$$(date +%s.%N); \
	    timeout 120 $(1)/obj/branch_top $$args +period_ns=$(TB_PERIOD_NS) > "$(1)/$$name.log" 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    bench=$$(grep -m1 '^BENCH \(PASS\|FAIL\)' "$(1)/$$name.log" | cut -d' ' -f2); \
	    branch=$$(grep -m1 '^BRANCH \(PASS\|FAIL\)' "$(1)/$$name.log" | cut -d' ' -f2); \
	    pins=$$(grep -m1 '^PINS \(PASS\|FAIL\)' "$(1)/$$name.log" | cut -d' ' -f2); \
	    counts=$$(awk '/^BRANCH [a-z0-9]+ +[0-9]+ of [0-9]+ edges/ { printf "%s ", $$3; judged = $$5 } \
	      END { if (judged != "") printf "of %s", judged }' "$(1)/$$name.log"); \
	    line=$$(printf '%-20s %6.2f s  bench %-4s  branch %-4s  pins %-4s  %s' "$$name" "$$seconds" \
	      "$${bench:-none}" "$${branch:-none}" "$${pins:-none}" "$${counts:-no counts}"); \
	    echo "$$line" | tee -a $(1)/summary.txt; \
	    [ "$$bench" = PASS ] && [ "$$branch" = PASS ] && [ "$$pins" = PASS ] \
	      || { grep -m5 '^ERROR' "$(1)/$$name.log"; failed=$$((failed + 1)); }; \
	    if echo " $(BRANCH_IDLE_RUNS) " | grep -q " $$name "; then \
	      echo "$$counts" | awk '{ for (i = 1; i <= 6; i++) if ($$i + 0 == 0) exit 1 }' \
	        || { echo "$$name: a branch never closed in an idle run"; failed=$$((failed + 1)); }; \
	    fi; \
	  done < $(1)/runs;
endef

.PHONY: bench-branches bench-branch-fault bench-branch-threshold-fault

# locked bench, every run of the design description
$(BRANCH_DIR)/dte_tb/obj/branch_top: design.json $(TB_RTL) $(TB_BENCH) $(TB_MACROS) $(BRANCH_FILES)
	mkdir -p $(BRANCH_DIR)/dte_tb
	$(BRANCH_VERILATOR) -DBRANCH_BENCH=$(TB_TOP) -Mdir $(BRANCH_DIR)/dte_tb/obj -o branch_top $(TB_MACROS) $(TB_RTL) \
	  $(TB_BENCH) $(BRANCH_FILES) > $(BRANCH_DIR)/dte_tb/build.log 2>&1 \
	  || { grep -A4 '%Error' $(BRANCH_DIR)/dte_tb/build.log | head -40; exit 1; }

# bench of the branch gates, every run of WAKE_RUNS (tb/wake.mk)
$(BRANCH_DIR)/wake_tb/obj/branch_top: design.json $(TB_RTL) $(WAKE_BENCH) $(TB_MACROS) $(BRANCH_FILES)
	@test -n "$(WAKE_TOP)" -a -n "$(WAKE_BENCH)" || { echo "no wake_tb: tb/wake.mk names no bench"; exit 1; }
	mkdir -p $(BRANCH_DIR)/wake_tb
	$(BRANCH_VERILATOR) -DBRANCH_BENCH=$(WAKE_TOP) -Mdir $(BRANCH_DIR)/wake_tb/obj -o branch_top $(TB_MACROS) $(TB_RTL) \
	  $(WAKE_BENCH) $(BRANCH_FILES) > $(BRANCH_DIR)/wake_tb/build.log 2>&1 \
	  || { grep -A4 '%Error' $(BRANCH_DIR)/wake_tb/build.log | head -40; exit 1; }

bench-branches: $(BRANCH_DIR)/dte_tb/obj/branch_top $(BRANCH_DIR)/wake_tb/obj/branch_top
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(BRANCH_DIR)/dte_tb/runs
	@test -n "$(WAKE_RUNS)" || { echo "no wake_tb: tb/wake.mk lists no runs"; exit 1; }
	@for run in $(WAKE_RUNS); do echo "+test=$$run"; done > $(BRANCH_DIR)/wake_tb/runs
	@failed=0; \
	  $(call branch_runs,$(BRANCH_DIR)/dte_tb) \
	  $(call branch_runs,$(BRANCH_DIR)/wake_tb) \
	  echo "bench-branches: $$failed failed"; \
	  [ $$failed -eq 0 ]

# The checker and the pin comparison must each fail on a copy of the RTL whose wake logic lacks the
# sweep_start term (tests/cases/no_sweep_wake.sed). An epoch close from idle then finds the bank groups
# closed, so sweep_start is lost in the banks while the forced-open copy sweeps.
BRANCH_FAULT_DIR = $(BRANCH_DIR)/no_sweep_wake
BRANCH_FAULT_RUN = +test=counter

bench-branch-fault:
	rm -rf $(BRANCH_FAULT_DIR)/rtl
	mkdir -p $(BRANCH_FAULT_DIR)/rtl
	cp $(TB_RTL) $(BRANCH_FAULT_DIR)/rtl/
	sed -i -f tests/cases/no_sweep_wake.sed $(BRANCH_FAULT_DIR)/rtl/dte.sv
	grep -q 'group_wake\[group\] = group_wake\[group\] || starting;' $(BRANCH_FAULT_DIR)/rtl/dte.sv
	test "$$(sed -n '/assign south_wake = /,/;$$/p' $(BRANCH_FAULT_DIR)/rtl/dte.sv | grep -c sweep)" = 0
	test "$$(diff rtl/dte.sv $(BRANCH_FAULT_DIR)/rtl/dte.sv | grep -c '^[<>]')" = 4
	$(BRANCH_VERILATOR) -DBRANCH_BENCH=$(TB_TOP) -Mdir $(BRANCH_FAULT_DIR)/obj -o branch_top $(TB_MACROS) \
	  $(addprefix $(BRANCH_FAULT_DIR)/rtl/,$(notdir $(TB_RTL))) $(TB_BENCH) $(BRANCH_FILES) \
	  > $(BRANCH_FAULT_DIR)/build.log 2>&1 || { grep -A4 '%Error' $(BRANCH_FAULT_DIR)/build.log | head -40; exit 1; }
	timeout 120 $(BRANCH_FAULT_DIR)/obj/branch_top $(BRANCH_FAULT_RUN) +period_ns=$(TB_PERIOD_NS) \
	  > $(BRANCH_FAULT_DIR)/run.log 2>&1; \
	  log=$(BRANCH_FAULT_DIR)/run.log; \
	  grep -m2 'suppressed edge would change' $$log; \
	  grep -m1 'suppressed edge would enable' $$log; \
	  grep -m2 'ERROR cycle [0-9]*: pin ' $$log; \
	  grep '^\(BENCH\|BRANCH\|PINS\) ' $$log; \
	  faults=$$(awk '/^BRANCH [a-z0-9]+ +[0-9]+ of [0-9]+ edges/ { sum += $$8 + $$13 } END { print sum + 0 }' $$log); \
	  echo "no sweep wake: $$faults suppressed edges that change a register or enable an SRAM"; \
	  test "$$faults" -gt 0 && grep -q '^BRANCH FAIL' $$log && grep -q '^PINS FAIL' $$log

# The checker and the pin comparison must each fail wake_threshold on a copy of the RTL whose south branch
# lacks the threshold_load term (tests/cases/no_threshold_wake.sed). A threshold written at or below the
# count from idle then raises its event while the event unit is stopped.
THRESHOLD_FAULT_DIR = $(BRANCH_DIR)/no_threshold_wake
THRESHOLD_FAULT_RUN = +test=wake_threshold

bench-branch-threshold-fault:
	rm -rf $(THRESHOLD_FAULT_DIR)/rtl
	mkdir -p $(THRESHOLD_FAULT_DIR)/rtl
	cp $(TB_RTL) $(THRESHOLD_FAULT_DIR)/rtl/
	sed -i -f tests/cases/no_threshold_wake.sed $(THRESHOLD_FAULT_DIR)/rtl/dte.sv
	test "$$(sed -n '/assign south_wake = /,/;$$/p' $(THRESHOLD_FAULT_DIR)/rtl/dte.sv | grep -c threshold_load)" = 0
	test "$$(diff rtl/dte.sv $(THRESHOLD_FAULT_DIR)/rtl/dte.sv | grep -c '^[<>]')" = 1
	$(BRANCH_VERILATOR) -DBRANCH_BENCH=$(WAKE_TOP) -Mdir $(THRESHOLD_FAULT_DIR)/obj -o branch_top $(TB_MACROS) \
	  $(addprefix $(THRESHOLD_FAULT_DIR)/rtl/,$(notdir $(TB_RTL))) $(WAKE_BENCH) $(BRANCH_FILES) \
	  > $(THRESHOLD_FAULT_DIR)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(THRESHOLD_FAULT_DIR)/build.log | head -40; exit 1; }
	timeout 120 $(THRESHOLD_FAULT_DIR)/obj/branch_top $(THRESHOLD_FAULT_RUN) +period_ns=$(TB_PERIOD_NS) \
	  > $(THRESHOLD_FAULT_DIR)/run.log 2>&1; \
	  log=$(THRESHOLD_FAULT_DIR)/run.log; \
	  grep -m2 'suppressed edge would change' $$log; \
	  grep -m2 'ERROR cycle [0-9]*: pin ' $$log; \
	  grep '^\(BENCH\|BRANCH\|PINS\) ' $$log; \
	  faults=$$(awk '/^BRANCH [a-z0-9]+ +[0-9]+ of [0-9]+ edges/ { sum += $$8 + $$13 } END { print sum + 0 }' $$log); \
	  echo "no threshold wake: $$faults suppressed edges that change a register or enable an SRAM"; \
	  test "$$faults" -gt 0 && grep -q '^BRANCH FAIL' $$log && grep -q '^PINS FAIL' $$log
