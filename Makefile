# Angrboda-DTE build
# Each area keeps its own rules in a fragment; the tool-specific commands live in tools/tools.mk.

BUILD ?= build
DESIGN ?= dte

.PHONY: all help
all: help

help:
	@echo "targets: model bench synth floorplan place route final signoff ci"

# Checks of every landing, in order: specification checks on the sources and
# the bench, the flow through global placement with its equivalence proof,
# the early sign-off on the placed layout, and the floorplan check.
.PHONY: ci ci-function
ci:
	scripts/ci.sh

ci-function:
	signoff run signoff/dte.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

-include tools/tools.mk
-include model/model.mk
-include model/cycle.mk
-include tools/checks.mk
-include tb/tb.mk
-include flow/flow.mk
