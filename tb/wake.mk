# Branch clock-gate testbench (tests/wake_tb.sv), built in the simulator as the top-level bench is

WAKE_DIR ?= $(BUILD)/wake
WAKE_THREADS ?= 3
WAKE_TOP = wake_tb
WAKE_BENCH = tb/dte_ref.sv tests/wake_tb.sv
WAKE_RUNS = wake_latency wake_reset wake_close wake_threshold wake_hold wake_credits wake_pair wake_ports

# The options of the top-level bench, with this bench as the top
WAKE_VERILATOR = $(subst --top-module $(TB_TOP),--top-module $(WAKE_TOP),$(subst -j $(TB_THREADS) ,-j $(WAKE_THREADS) ,$(TB_VERILATOR)))

# One run per entry of WAKE_RUNS, from the repository root. A run passes when its last line is BENCH PASS.
# $(1) is the build folder.
define wake_runs
	@failed=0; \
	  for run in $(WAKE_RUNS); do \
	    start=$$(date +%s.%N); \
	    timeout 60 $(1)/obj/$(WAKE_TOP) +test=$$run +period_ns=$(TB_PERIOD_NS) > "$(1)/$$run.log" 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' "$(1)/$$run.log" | tail -1); \
	    printf '%-16s %6.2f s  %s\n' "$$run" "$$seconds" "$$last"; \
	    [ "$$last" = "BENCH PASS" ] || { grep -m5 '^ERROR' "$(1)/$$run.log"; failed=$$((failed + 1)); }; \
	  done; \
	  echo "bench-wake: $$failed failed"; \
	  [ $$failed -eq 0 ]
endef

.PHONY: bench-wake bench-wake-build bench-wake-fault

bench-wake-build: $(WAKE_DIR)/bench/obj/$(WAKE_TOP)

$(WAKE_DIR)/bench/obj/$(WAKE_TOP): design.json $(TB_RTL) $(WAKE_BENCH) $(TB_MACROS) tb/wake.mk
	mkdir -p $(WAKE_DIR)/bench
	$(WAKE_VERILATOR) -Mdir $(WAKE_DIR)/bench/obj -o $(WAKE_TOP) $(TB_MACROS) $(TB_RTL) $(WAKE_BENCH) \
	  > $(WAKE_DIR)/bench/build.log 2>&1 || { grep -A4 '%Error' $(WAKE_DIR)/bench/build.log | head -40; exit 1; }

bench-wake: $(WAKE_DIR)/bench/obj/$(WAKE_TOP)
	$(call wake_runs,$(WAKE_DIR)/bench)

# wake_ports must fail on a copy of the RTL whose crossbar branch loses its wake term for a lookup held in
# an ingress input FIFO or send buffer (tests/cases/wake_crossbar_lookup.sed). A write accepted by an idle
# block then reaches its crossbar slot while that branch is still stopped.
WAKE_FAULT_DIR = $(WAKE_DIR)/crossbar_lookup
WAKE_FAULT_RUN = wake_ports

bench-wake-fault:
	rm -rf $(WAKE_FAULT_DIR)/rtl
	mkdir -p $(WAKE_FAULT_DIR)/rtl
	cp $(TB_RTL) $(WAKE_FAULT_DIR)/rtl/
	sed -i -f tests/cases/wake_crossbar_lookup.sed $(WAKE_FAULT_DIR)/rtl/dte.sv
	grep -q 'assign crossbar_wake = starting' $(WAKE_FAULT_DIR)/rtl/dte.sv
	! grep -q '|| |lookup_held' $(WAKE_FAULT_DIR)/rtl/dte.sv
	$(WAKE_VERILATOR) -Mdir $(WAKE_FAULT_DIR)/obj -o $(WAKE_TOP) $(TB_MACROS) \
	  $(addprefix $(WAKE_FAULT_DIR)/rtl/,$(notdir $(TB_RTL))) $(WAKE_BENCH) \
	  > $(WAKE_FAULT_DIR)/build.log 2>&1 || { grep -A4 '%Error' $(WAKE_FAULT_DIR)/build.log | head -40; exit 1; }
	timeout 60 $(WAKE_FAULT_DIR)/obj/$(WAKE_TOP) +test=$(WAKE_FAULT_RUN) +period_ns=$(TB_PERIOD_NS) \
	  > $(WAKE_FAULT_DIR)/$(WAKE_FAULT_RUN).log 2>&1; \
	  grep -m3 '^ERROR' $(WAKE_FAULT_DIR)/$(WAKE_FAULT_RUN).log; \
	  last=$$(grep -v '^- ' $(WAKE_FAULT_DIR)/$(WAKE_FAULT_RUN).log | tail -1); \
	  echo "crossbar without the lookup term: $$last"; \
	  case "$$last" in "BENCH FAIL"*) ;; *) exit 1 ;; esac
