SIGNOFF_CONFIG := signoff/huron_bge.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include tests/xcheck/xcheck.mk
include tests/resets/reset_start.mk
include tests/busy/busy.mk
include flow/scan.mk
include flow/backend.mk
include flow/power.mk
include flow/handoff.mk
include flow/metal.mk

.PHONY: ci function pytest model early picture picture-final

# FUNCTION
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

pytest:
	python3 -m pytest -q tests

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C murphi model

# EARLY SIGN-OFF ON THE PLACED DATABASE
early: $(RESULTS)/5_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/5_global_place.odb --out $(SIGNOFF_OUT)/early

# LAYOUT PICTURE
picture: $(RESULTS)/7_repair.odb
	echo "read_db $(RESULTS)/7_repair.odb; write_def $(RESULTS)/7_repair.def" | openroad -exit -no_init > $(FLOW_BUILD)/logs/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_png.py $(RESULTS)/7_repair.def $(FLOW_BUILD)/reports/placed.png >> $(FLOW_BUILD)/logs/picture.log 2>&1

# README picture from the routed DEF
FINAL_DEF ?= build/backend/results/10_final.def
FINAL_PNG ?= build/layout.png

picture-final:
	@mkdir -p $(dir $(FINAL_PNG))
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HIGHLIGHT="spare_*" LAYOUT_HIGHLIGHT_LABEL="spare cells" \
		$(PYTHON_EXE) scripts/layout_png.py $(FINAL_DEF) $(FINAL_PNG)

# CI
# Two groups run side by side, each in its own order: the function checks
# (signoff on 8 jobs, then the project's own tests and proofs) and the flow
# through global placement (4 threads) with its checks. Neither group reads
# what the other writes. Each group's output is printed when it ends.
CI_FUNCTION := function pytest xcheck xcheck-fails reset-start reset-start-fails busy-proof busy-proof-fails
CI_FLOW := place check-select-copies-fails spare-check spare-check-fails check-floorplan \
	check-floorplan-fails early

.PHONY: ci-function ci-flow

ci:
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-function ci-flow

ci-function:
	$(MAKE) --no-print-directory -j1 $(CI_FUNCTION)

ci-flow:
	$(MAKE) --no-print-directory -j1 $(CI_FLOW)
