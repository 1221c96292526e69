# Angrboda-DTE build
# Each area keeps its own rules in a fragment; the tool-specific commands live in tools/tools.mk.

BUILD ?= build
DESIGN ?= dte

.PHONY: all help
all: help

help:
	@echo "targets: model bench synth floorplan place route final handoff signoff checks ci"

# Checks of every landing, in order: specification checks on the sources and
# the bench, the flow through global placement with its equivalence proof,
# the early sign-off on the placed layout, and the floorplan check.
.PHONY: ci ci-function
ci:
	scripts/ci.sh

ci-function:
	signoff run signoff/dte.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

# The whole sign-off: the layout to GDS and the hand-off views, the sign-off command, then the project's
# own checks on that layout with the parasitics that the command extracted. The checks run even when
# the command fails, and the target then fails at the end.
# With BUILD set to another folder than build/, the command reads the layout from there and writes its
# reports beside it.
SIGNOFF_DIR = $(BUILD)/signoff/dte
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	$(MAKE) final handoff
	signoff run signoff/dte.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff.log 2>&1; echo $$? > $(BUILD)/signoff.status
	tail -3 $(BUILD)/signoff.log
	$(MAKE) -k checks check-clock-tree check-floorplan bench-gates SPEF=$(SIGNOFF_DIR)/parasitics/TT.spef \
	  CLOCK_SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef
	test "$$(cat $(BUILD)/signoff.status)" = 0

-include tools/tools.mk
-include model/model.mk
-include model/cycle.mk
-include tools/checks.mk
-include tb/tb.mk
-include tb/wake.mk
-include flow/flow.mk
-include scripts/reports.mk
-include tb/branch.mk
