# Top-level testbench in Verilator, built and run as the sign-off command does

TB_DIR ?= $(BUILD)/tb2
TB_THREADS ?= 8
TB_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TB_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
TB_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
TB_MACROS = $(wildcard macros/*.sv)

# The generated code is split and built at -O1, since the whole design in one file builds for far too
# long. Clock-gate cells come from the kit's own model, read as a library.
TB_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= -j $(TB_THREADS) --output-split 5000 --output-split-cfuncs 500 -CFLAGS -O1 \
  --top-module $(TB_TOP) -v $(TB_CELLS)

# One run per plusargs entry of the design description, from the repository root. A run passes when its
# last line is BENCH PASS.
define tb_runs
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(1)/runs
	@failed=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    start=$$(date +%s.%N); \
	    timeout 60 $(1)/obj/$(TB_TOP) $$args +period_ns=$(TB_PERIOD_NS) > "$(1)/$$name.log" 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' "$(1)/$$name.log" | tail -1); \
	    printf '%-28s %6.2f s  %s\n' "$$name" "$$seconds" "$$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  done < $(1)/runs; \
	  echo "bench: $$failed failed"; \
	  [ $$failed -eq 0 ]
endef

.PHONY: bench bench-build bench-fault bench-gates bench-gate-fault bench-early-ready-fault bench-log-share

bench-build: $(TB_DIR)/bench/obj/$(TB_TOP)

$(TB_DIR)/bench/obj/$(TB_TOP): design.json $(TB_RTL) $(TB_BENCH) $(TB_MACROS)
	mkdir -p $(TB_DIR)/bench
	$(TB_VERILATOR) -Mdir $(TB_DIR)/bench/obj -o $(TB_TOP) $(TB_MACROS) $(TB_RTL) $(TB_BENCH) \
	  > $(TB_DIR)/bench/build.log 2>&1 || { grep -A4 '%Error' $(TB_DIR)/bench/build.log | head -40; exit 1; }

bench: $(TB_DIR)/bench/obj/$(TB_TOP)
	$(call tb_runs,$(TB_DIR)/bench)

# The bench must fail on a copy of its model that flips the newly-dirty bit of every acknowledge it
# reads.
TB_FAULT_DIR = $(TB_DIR)/fault

bench-fault:
	mkdir -p $(TB_FAULT_DIR)/src
	for file in $(TB_BENCH); do cp $$file $(TB_FAULT_DIR)/src/; done
	sed -i 's/status = data\[3:0\];/status = data[3:0] ^ 4'"'"'b0001;/' $(TB_FAULT_DIR)/src/dte_ref.sv
	grep -q "status = data\[3:0\] ^ 4'b0001;" $(TB_FAULT_DIR)/src/dte_ref.sv
	$(TB_VERILATOR) -Mdir $(TB_FAULT_DIR)/obj -o $(TB_TOP) $(TB_MACROS) $(TB_RTL) \
	  $(addprefix $(TB_FAULT_DIR)/src/,$(notdir $(TB_BENCH))) \
	  > $(TB_FAULT_DIR)/build.log 2>&1 || { grep -A4 '%Error' $(TB_FAULT_DIR)/build.log | head -40; exit 1; }
	timeout 60 $(TB_FAULT_DIR)/obj/$(TB_TOP) +test=workload +period_ns=$(TB_PERIOD_NS) > $(TB_FAULT_DIR)/workload.log 2>&1; \
	  grep -m3 '^ERROR' $(TB_FAULT_DIR)/workload.log; \
	  last=$$(grep -v '^- ' $(TB_FAULT_DIR)/workload.log | tail -1); \
	  echo "broken copy: $$last"; \
	  case "$$last" in "BENCH FAIL"*) ;; *) exit 1 ;; esac

# Clock gates: the bench with a watcher bound to every clock-gate cell of the kit (tests/gate_watch.sv).
# Every run must pass and show no gated clock edge with its enable and scan_en low. The watcher stays out
# of the bench that the sign-off command runs, which may not reach inside the design.
TB_GATES_DIR = $(TB_DIR)/gates

$(TB_GATES_DIR)/obj/$(TB_TOP): design.json $(TB_RTL) $(TB_BENCH) $(TB_MACROS) tests/gate_watch.sv
	mkdir -p $(TB_GATES_DIR)
	$(TB_VERILATOR) -Mdir $(TB_GATES_DIR)/obj -o $(TB_TOP) $(TB_MACROS) $(TB_RTL) $(TB_BENCH) tests/gate_watch.sv \
	  > $(TB_GATES_DIR)/build.log 2>&1 || { grep -A4 '%Error' $(TB_GATES_DIR)/build.log | head -40; exit 1; }

bench-gates: $(TB_GATES_DIR)/obj/$(TB_TOP)
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(TB_GATES_DIR)/runs
	@failed=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    timeout 60 $(TB_GATES_DIR)/obj/$(TB_TOP) $$args +period_ns=$(TB_PERIOD_NS) > "$(TB_GATES_DIR)/$$name.log" 2>&1; \
	    gates=$$(grep '^GATES ' "$(TB_GATES_DIR)/$$name.log"); \
	    printf '%-28s %s\n' "$$name" "$${gates:-GATES missing}"; \
	    grep -q '^BENCH PASS$$' "$(TB_GATES_DIR)/$$name.log" && echo "$$gates" | grep -q ', 0 with enable' \
	      || failed=$$((failed + 1)); \
	  done < $(TB_GATES_DIR)/runs; \
	  echo "bench-gates: $$failed failed"; \
	  [ $$failed -eq 0 ]

# The check must fail on a copy of the RTL whose acknowledge crossbar gates have their test enable inverted
# (tests/cases/ack_gate_test_enable.sed): the slice clocks then run with scan_en low, which changes nothing
# at the pins.
TB_GATE_FAULT_DIR = $(TB_DIR)/gate_fault

bench-gate-fault:
	rm -rf $(TB_GATE_FAULT_DIR)/rtl
	mkdir -p $(TB_GATE_FAULT_DIR)/rtl
	cp $(TB_RTL) $(TB_GATE_FAULT_DIR)/rtl/
	sed -i -f tests/cases/ack_gate_test_enable.sed $(TB_GATE_FAULT_DIR)/rtl/dte_ack_xbar.sv
	grep -q '\.test_enable (~scan_en)' $(TB_GATE_FAULT_DIR)/rtl/dte_ack_xbar.sv
	$(TB_VERILATOR) -Mdir $(TB_GATE_FAULT_DIR)/obj -o $(TB_TOP) $(TB_MACROS) \
	  $(addprefix $(TB_GATE_FAULT_DIR)/rtl/,$(notdir $(TB_RTL))) $(TB_BENCH) tests/gate_watch.sv \
	  > $(TB_GATE_FAULT_DIR)/build.log 2>&1 || { grep -A4 '%Error' $(TB_GATE_FAULT_DIR)/build.log | head -40; exit 1; }
	timeout 60 $(TB_GATE_FAULT_DIR)/obj/$(TB_TOP) +test=idle +period_ns=$(TB_PERIOD_NS) > $(TB_GATE_FAULT_DIR)/idle.log 2>&1; \
	  grep -m1 'gated clock ran' $(TB_GATE_FAULT_DIR)/idle.log; \
	  grep '^GATES ' $(TB_GATE_FAULT_DIR)/idle.log; \
	  grep -q 'u_ack_xbar.*gated clock ran with its enable and scan_en low' $(TB_GATE_FAULT_DIR)/idle.log
	! grep -q '^GATES .*, 0 with enable' $(TB_GATE_FAULT_DIR)/idle.log

# The collide run must fail on a copy of the RTL whose bank arbiters load their readiness register from
# the slots as they stand before the edge's grant (tests/cases/early_ready.sed). Its credit-gap case then
# starts a second group with one slot empty and leaves that member without an acknowledge.
TB_EARLY_READY_DIR = $(TB_DIR)/early_ready

bench-early-ready-fault:
	rm -rf $(TB_EARLY_READY_DIR)/rtl
	mkdir -p $(TB_EARLY_READY_DIR)/rtl
	cp $(TB_RTL) $(TB_EARLY_READY_DIR)/rtl/
	sed -i -f tests/cases/early_ready.sed $(TB_EARLY_READY_DIR)/rtl/dte_req_xbar.sv
	grep -q 'group_ready_next\[port\] = slot_valid\[port\];' $(TB_EARLY_READY_DIR)/rtl/dte_req_xbar.sv
	grep -q '!(slot_valid\[other\] && slot_mask\[other\]\[port\])' $(TB_EARLY_READY_DIR)/rtl/dte_req_xbar.sv
	$(TB_VERILATOR) -Mdir $(TB_EARLY_READY_DIR)/obj -o $(TB_TOP) $(TB_MACROS) \
	  $(addprefix $(TB_EARLY_READY_DIR)/rtl/,$(notdir $(TB_RTL))) $(TB_BENCH) \
	  > $(TB_EARLY_READY_DIR)/build.log 2>&1 || { grep -A4 '%Error' $(TB_EARLY_READY_DIR)/build.log | head -40; exit 1; }
	timeout 60 $(TB_EARLY_READY_DIR)/obj/$(TB_TOP) +test=collide +period_ns=$(TB_PERIOD_NS) > $(TB_EARLY_READY_DIR)/collide.log 2>&1; \
	  grep -m3 '^ERROR' $(TB_EARLY_READY_DIR)/collide.log; \
	  last=$$(grep -v '^- ' $(TB_EARLY_READY_DIR)/collide.log | tail -1); \
	  echo "faulty arbiter: $$last"; \
	  case "$$last" in "BENCH FAIL"*) ;; *) exit 1 ;; esac

# Copy-on-touch writes during a harvest at the log-port shares of LOG_SHARE_CASES, some with hits mixed
# in, in a copy of the bench with tests/log_share_phases.sv added and NUM_BANKS set to LOG_SHARE_BANKS.
# Each case runs once for every seed. Cases of the class within must keep every acknowledge within 9
# cycles, the others are measured.
LOG_SHARE_BANKS ?= 12
LOG_SHARE_SEEDS ?= 200
LOG_SHARE_JOBS ?= 8
LOG_SHARE_CASES ?= tests/cases/log_share_runs.txt
LOG_SHARE_DIR = $(TB_DIR)/log_share_$(LOG_SHARE_BANKS)

bench-log-share:
	rm -rf $(LOG_SHARE_DIR)
	mkdir -p $(LOG_SHARE_DIR)/rtl $(LOG_SHARE_DIR)/src $(LOG_SHARE_DIR)/logs
	cp $(TB_RTL) $(LOG_SHARE_DIR)/rtl/
	sed -i 's/DEFAULT_NUM_BANKS = [0-9]*;/DEFAULT_NUM_BANKS = $(LOG_SHARE_BANKS);/' $(LOG_SHARE_DIR)/rtl/dte_pkg.sv
	grep -q 'DEFAULT_NUM_BANKS = $(LOG_SHARE_BANKS);' $(LOG_SHARE_DIR)/rtl/dte_pkg.sv
	for file in $(TB_BENCH); do cp $$file $(LOG_SHARE_DIR)/src/; done
	awk '/^endmodule/ { while ((getline line < "tests/log_share_phases.sv") > 0) print line } { print }' \
	  tb/dte_tb.sv > $(LOG_SHARE_DIR)/src/dte_tb.sv
	sed -i 's/^      "random": run_random();$$/&\n      "share": run_share();\n      "share_random": run_share_random();/' \
	  $(LOG_SHARE_DIR)/src/dte_tb.sv
	grep -q '"share_random": run_share_random();' $(LOG_SHARE_DIR)/src/dte_tb.sv
	$(TB_VERILATOR) -Mdir $(LOG_SHARE_DIR)/obj -o $(TB_TOP) $(TB_MACROS) \
	  $(addprefix $(LOG_SHARE_DIR)/rtl/,$(notdir $(TB_RTL))) $(addprefix $(LOG_SHARE_DIR)/src/,$(notdir $(TB_BENCH))) \
	  > $(LOG_SHARE_DIR)/build.log 2>&1 || { grep -A4 '%Error' $(LOG_SHARE_DIR)/build.log | head -40; exit 1; }
	grep -v '^#' $(LOG_SHARE_CASES) | awk 'NF { case++; for (seed = 1; seed <= $(LOG_SHARE_SEEDS); seed++) { \
	  $$1 = ""; print case, seed, $$0 } }' > $(LOG_SHARE_DIR)/jobs
	xargs -P $(LOG_SHARE_JOBS) -L 1 sh -c 'seed=$$1; shift; timeout 60 $(LOG_SHARE_DIR)/obj/$(TB_TOP) +seed=$$seed "$$@" \
	  +period_ns=$(TB_PERIOD_NS) > $(LOG_SHARE_DIR)/logs/$$0_$$seed.log 2>&1; true' < $(LOG_SHARE_DIR)/jobs
	python3 scripts/log_share_table.py $(LOG_SHARE_DIR)/logs $(LOG_SHARE_CASES) $(LOG_SHARE_SEEDS) $(LOG_SHARE_BANKS)

# Two groups on one set at the first accepting edge after an arming drain, in a copy of the bench with
# tests/resume_phases.sv added. $(1) is the build folder, $(2) the RTL files.
define resume_bench
	mkdir -p $(1)/src
	for file in $(TB_BENCH); do cp $$file $(1)/src/; done
	awk '/^endmodule/ { while ((getline line < "tests/resume_phases.sv") > 0) print line } { print }' \
	  tb/dte_tb.sv > $(1)/src/dte_tb.sv
	sed -i 's/^      "random": run_random();$$/&\n      "resume": run_resume();/' $(1)/src/dte_tb.sv
	grep -q '"resume": run_resume();' $(1)/src/dte_tb.sv
	$(TB_VERILATOR) -Mdir $(1)/obj -o $(TB_TOP) $(TB_MACROS) $(2) $(addprefix $(1)/src/,$(notdir $(TB_BENCH))) \
	  > $(1)/build.log 2>&1 || { grep -A4 '%Error' $(1)/build.log | head -40; exit 1; }
	timeout 60 $(1)/obj/$(TB_TOP) +test=resume +period_ns=$(TB_PERIOD_NS) > $(1)/resume.log 2>&1; true
	grep '^resume pair\|^ERROR' $(1)/resume.log | head -8
endef

RESUME_DIR = $(TB_DIR)/resume

.PHONY: bench-resume bench-resume-fault

bench-resume:
	rm -rf $(RESUME_DIR)/pass
	$(call resume_bench,$(RESUME_DIR)/pass,$(TB_RTL))
	test "$$(grep -v '^- ' $(RESUME_DIR)/pass/resume.log | tail -1)" = "BENCH PASS"

# The run must fail on a copy of the RTL whose settings copies at the port edges load in every cycle but
# the one after a register write (tests/cases/settings_write_inverted.sed). The copies then hold the
# old arming at the first accepting edge after an arming drain, the writes of that edge join no group,
# and the two lines evict each other.
bench-resume-fault:
	rm -rf $(RESUME_DIR)/fault
	mkdir -p $(RESUME_DIR)/fault/rtl
	cp $(TB_RTL) $(RESUME_DIR)/fault/rtl/
	sed -i -f tests/cases/settings_write_inverted.sed $(RESUME_DIR)/fault/rtl/dte.sv
	grep -q 'end else if (!(settings_write)) begin' $(RESUME_DIR)/fault/rtl/dte.sv
	$(call resume_bench,$(RESUME_DIR)/fault,$(addprefix $(RESUME_DIR)/fault/rtl/,$(notdir $(TB_RTL))))
	last=$$(grep -v '^- ' $(RESUME_DIR)/fault/resume.log | tail -1); \
	  echo "settings copies loaded out of turn: $$last"; \
	  case "$$last" in "BENCH FAIL"*) ;; *) exit 1 ;; esac
