# Testbench runs in Verilator, with the sources and runs that design.json lists

BENCH_DIR = $(BUILD)/bench
BENCH_JOBS ?= 3
BENCH_EXE = $(BENCH_DIR)/obj/Vdpd_tb
TEST ?=

design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
BENCH_SOURCES = $(call design_list,d["files"]) $(wildcard sim/*.v) $(call design_list,d["bench"]["files"])

# Every run of design.json (or those of test $(TEST)) with command $(1), logs in $(2). A run passes
# when it exits 0, prints no BENCH FAIL, and its last line of its own is BENCH PASS (the
# simulator's closing lines start with "- ").
define bench_runs
	@mkdir -p $(2)
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	{ failed=0; ran=0; \
	  while read -r args; do \
	    case " $$args " in *" +test=$(TEST) "*) ;; *) [ -z "$(TEST)" ] || continue ;; esac; \
	    name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	    start=$$(date +%s.%N); \
	    $(1) $$args > $(2)/$$name.log 2>&1; status=$$?; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    last=$$(grep -v '^- ' $(2)/$$name.log | grep -v '^$$' | tail -n 1); \
	    ran=$$((ran + 1)); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/$$name.log; then \
	      printf '%-24s pass  %6.1f s\n' "$$name" "$$seconds"; \
	    else \
	      printf '%-24s FAIL  %6.1f s  %s\n' "$$name" "$$seconds" "$(2)/$$name.log"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	  echo "$$((ran - failed)) passed, $$failed failed"; [ $$ran -gt 0 ] && [ $$failed -eq 0 ]; }
endef

.PHONY: bench bench-build

bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(BENCH_SOURCES) design.json tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module dpd_tb -Mdir $(BENCH_DIR)/obj -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_EXE)
	$(call bench_runs,$(BENCH_EXE),$(BENCH_DIR))

# Unit testbenches and the model's self-check, each built on its own in Verilator. A run passes
# when its last line of its own is BENCH PASS.
UNIT_DIR = $(BUILD)/unit
UNIT_TOPS = givens_tb adapter_tb capture_tb registers_tb model_check_tb
UNIT_SOURCES = $(call design_list,d["files"]) $(wildcard sim/*.v) model/dpd_model_pkg.sv

$(UNIT_DIR)/%/run: $(UNIT_SOURCES) tests/unit/%.sv tb/bench.mk
	@mkdir -p $(UNIT_DIR)/$*
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $* -Mdir $(UNIT_DIR)/$*/obj -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
	  $(UNIT_SOURCES) tests/unit/$*.sv > $(UNIT_DIR)/$*/build.log 2>&1 || { tail -40 $(UNIT_DIR)/$*/build.log; exit 1; }
	ln -sf obj/V$* $@

$(UNIT_DIR)/model_check_tb/run: model/dpd_model_pkg.sv tests/model_check_tb.sv tb/bench.mk
	@mkdir -p $(UNIT_DIR)/model_check_tb
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module model_check_tb -Mdir $(UNIT_DIR)/model_check_tb/obj -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
	  -f tests/model_check.f > $(UNIT_DIR)/model_check_tb/build.log 2>&1 || { tail -40 $(UNIT_DIR)/model_check_tb/build.log; exit 1; }
	ln -sf obj/Vmodel_check_tb $@

.PHONY: unit

unit: $(foreach top,$(UNIT_TOPS),$(UNIT_DIR)/$(top)/run)
	@failed=0; \
	for top in $(UNIT_TOPS); do \
	  start=$$(date +%s.%N); \
	  $(UNIT_DIR)/$$top/run > $(UNIT_DIR)/$$top/run.log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $(UNIT_DIR)/$$top/run.log | grep -v '^$$' | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    printf '%-24s pass  %6.1f s\n' "$$top" "$$seconds"; \
	  else \
	    printf '%-24s FAIL  %6.1f s  %s\n' "$$top" "$$seconds" "$(UNIT_DIR)/$$top/run.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
