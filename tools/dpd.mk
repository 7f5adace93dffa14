# Sources of dpd: a copy of the RTL, reference model, testbench and unit
# testbenches with release 2.1's change (eco/wro.patch), which the flow, the
# own checks and sign-off read

DPD_DIR = $(BUILD)/dpd
DPD_SOURCES = $(DPD_DIR)/src
DPD_PATCH = eco/wro.patch
SOURCE_PARTS = rtl model tb sim tests design.json

.PHONY: dpd-source dpd-bench dpd-unit

# design.json of the copy names its files by relative paths from the project's
# root, as the sign-off command reads them. An absolute path would lead the
# command's copy of the project for a fault back to this build's sources.
$(DPD_DIR)/source.key: FORCE
	$(call content_key,tools/dpd.mk $(DPD_PATCH) $(shell find $(SOURCE_PARTS) -type f | sort),true)

$(DPD_DIR)/source.done: $(DPD_DIR)/source.key
	rm -rf $(DPD_SOURCES) && mkdir -p $(DPD_SOURCES)
	cp -r $(SOURCE_PARTS) $(DPD_SOURCES)/
	patch -d $(DPD_SOURCES) -p1 --no-backup-if-mismatch < $(DPD_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); root = sys.argv[2]; \
	  d["files"] = [root + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	  d["model"] = root + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(DPD_SOURCES)/design.json $(DPD_SOURCES) $(DPD_DIR)/design.json
	touch $@

dpd-source: $(DPD_DIR)/source.done

# Testbench and unit testbenches of the copy
dpd-bench: dpd-source
	$(MAKE) --no-print-directory -C $(DPD_SOURCES) -f tb/bench.mk bench BUILD=$(abspath $(DPD_DIR))/bench \
	  BENCH_JOBS=$(THREADS)

dpd-unit: dpd-source
	$(MAKE) --no-print-directory -C $(DPD_SOURCES) -f tb/bench.mk unit BUILD=$(abspath $(DPD_DIR))/bench \
	  BENCH_JOBS=$(THREADS)
