# Four-state runs of the testbench in Poppy, the same runs as make bench

POPPY ?= poppy
POPPY_DIR = $(BUILD)/poppy

.PHONY: bench-4state

bench-4state:
	$(call bench_runs,$(POPPY) sim --timescale 1ns/1ps --top dpd_tb --threads 1 --cache $(POPPY_DIR)/cache $(BENCH_SOURCES),$(POPPY_DIR))
