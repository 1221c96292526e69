# Angrboda-DTE build
# Each area keeps its own rules in a fragment; the tool-specific commands live in tools/tools.mk.

BUILD ?= build
DESIGN ?= dte

.PHONY: all help
all: help

help:
	@echo "targets: model bench synth floorplan place route final signoff ci-flow"

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
