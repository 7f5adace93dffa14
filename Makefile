# Luganville-DPD build
# Tool-specific rules live in tools/; bench and flow settings beside their sources.

export BUILD ?= build

.PHONY: all
all: bench

include tb/bench.mk
include tools/sim.mk
include tools/dpd.mk
include tools/flow.mk
include tools/checks.mk
include tools/t3.mk
