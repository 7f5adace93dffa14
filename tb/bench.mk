# Testbench runs in Verilator, with the sources and runs that design.json lists

BENCH_DIR = $(BUILD)/bench
BENCH_JOBS ?= 3
BENCH_EXE = $(BENCH_DIR)/obj/Vdpd_tb
TEST ?=

design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
BENCH_SOURCES = $(call design_list,d["files"]) $(wildcard sim/*.v) $(call design_list,d["bench"]["files"])

.PHONY: bench bench-build

bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(BENCH_SOURCES) design.json tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module dpd_tb -Mdir $(BENCH_DIR)/obj -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line of its own (Verilator's closing lines start with "- ") is
# BENCH PASS and nothing else went wrong.
bench: $(BENCH_EXE)
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	{ failed=0; ran=0; \
	  while read -r args; do \
	    case " $$args " in *" +test=$(TEST) "*|*" +test=$(TEST)"*) ;; *) [ -z "$(TEST)" ] || continue ;; esac; \
	    name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	    start=$$(date +%s.%N); \
	    $(BENCH_EXE) $$args > $(BENCH_DIR)/$$name.log 2>&1; status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	    ran=$$((ran + 1)); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	      printf '%-28s pass  %5.1f s\n' "$$name" "$$seconds"; \
	    else \
	      printf '%-28s FAIL  %5.1f s  (%s)\n' "$$name" "$$seconds" "$(BENCH_DIR)/$$name.log"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	  echo "$$((ran - failed)) passed, $$failed failed"; [ $$ran -gt 0 ] && [ $$failed -eq 0 ]; }
