FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ORFS_WORK := $(FLOW_BUILD)/orfs
RESULTS := $(FLOW_BUILD)/results
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/huron_bge/base
RTL_FILES := $(or $(VERILOG_FILES),$(wildcard $(FLOW_ROOT)/rtl/*.sv))

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command
# line. DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"

STAGE_ENV = PROJECT_DIR=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR)
OPENROAD_RUN = /usr/bin/time -f 'elapsed %e s, peak memory %M kB' \
	openroad -exit -no_init -threads $(FLOW_THREADS)

define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(STAGE_ENV) $(OPENROAD_RUN) $(FLOW_ROOT)/flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -n 30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
	@tail -n 1 $(FLOW_BUILD)/logs/$(1).log
endef

OPEN_TCL := $(FLOW_ROOT)/flow/open.tcl
TIMED_TCL := $(OPEN_TCL) $(FLOW_ROOT)/constraints/func.sdc

.PHONY: synth check-select-copies-fails floorplan place repair check-floorplan check-floorplan-fails spare-check spare-check-fails clean-flow
.DELETE_ON_ERROR:

# SYNTHESIS
# The aligner keeps 16 copies of its one-hot rotate selects for each of two
# stages (8 bits a copy in the rotate stage, 4 where the staged beat loads),
# the scratchpad port 39 copies of its read pointer (32 pairs of byte lanes
# and 7 groups of 4 address bits) and the request port 8. The copies of a
# register always hold one value, and synthesis merges such flops unless they
# carry keep, so the netlist is checked for all of them.
SELECT_COPIES := u_aligner.staged_shift_copy
SELECT_COPY_FLOPS := 128
SOURCE_COPIES := u_aligner.source_shift_copy
SOURCE_COPY_FLOPS := 64
POINTER_COPIES := u_spad_port.read_ptr_copy
POINTER_COPY_FLOPS := 39
HEADER_COPIES := u_req_port.read_ptr_copy
HEADER_COPY_FLOPS := 8

synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(RTL_FILES) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/synth_names.tcl $(FLOW_ROOT)/constraints/func.sdc
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(RESULTS)
	rm -f $(ORFS_RESULTS)/1_*
	/usr/bin/time -f 'elapsed %e s, peak memory %M kB' $(ORFS_MAKE) synth > $(FLOW_BUILD)/logs/synth.log 2>&1 \
		|| { tail -n 30 $(FLOW_BUILD)/logs/synth.log; exit 1; }
	@tail -n 1 $(FLOW_BUILD)/logs/synth.log
	cp $(ORFS_WORK)/reports/asap7/huron_bge/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/count_flops.py $(RESULTS)/1_synth.v $(SELECT_COPIES) $(SELECT_COPY_FLOPS)
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/count_flops.py $(RESULTS)/1_synth.v $(SOURCE_COPIES) $(SOURCE_COPY_FLOPS)
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/count_flops.py $(RESULTS)/1_synth.v $(POINTER_COPIES) $(POINTER_COPY_FLOPS)
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/count_flops.py $(RESULTS)/1_synth.v $(HEADER_COPIES) $(HEADER_COPY_FLOPS)
	cp $(ORFS_RESULTS)/1_synth.odb $@

# The check must fail on a copy of the netlist with one select flop taken out.
check-select-copies-fails: $(RESULTS)/1_synth.odb
	sed '/$(SELECT_COPIES)\[17\]\$$/,/;/d' $(RESULTS)/1_synth.v > $(RESULTS)/broken_copies.v
	if $(PYTHON_EXE) $(FLOW_ROOT)/scripts/count_flops.py $(RESULTS)/broken_copies.v \
		$(SELECT_COPIES) $(SELECT_COPY_FLOPS) > $(FLOW_BUILD)/logs/broken_copies.log; then \
		echo "select copy check passed a netlist with a flop missing"; exit 1; fi
	cat $(FLOW_BUILD)/logs/broken_copies.log

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOW_ROOT)/flow/floorplan.tcl $(FLOW_ROOT)/flow/pins.csv $(OPEN_TCL)
	$(call run_stage,floorplan)

$(RESULTS)/3_pdn.odb: $(RESULTS)/2_floorplan.odb $(FLOW_ROOT)/flow/pdn.tcl $(OPEN_TCL)
	$(call run_stage,pdn)

$(RESULTS)/4_scan.odb: $(RESULTS)/3_pdn.odb $(FLOW_ROOT)/flow/scan_swap.tcl $(OPEN_TCL)
	$(call run_stage,scan_swap)

# PLACEMENT
place: $(RESULTS)/5_global_place.odb

$(RESULTS)/5_global_place.odb: $(RESULTS)/4_scan.odb $(FLOW_ROOT)/flow/place.tcl $(FLOW_ROOT)/flow/spares.tcl $(TIMED_TCL)
	$(call run_stage,place)

$(RESULTS)/6_detail_place.odb: $(RESULTS)/5_global_place.odb $(FLOW_ROOT)/flow/detail_place.tcl $(OPEN_TCL)
	$(call run_stage,detail_place)

repair: $(RESULTS)/7_repair.odb

$(RESULTS)/7_repair.odb: $(RESULTS)/6_detail_place.odb $(FLOW_ROOT)/flow/repair.tcl $(TIMED_TCL)
	$(call run_stage,repair)

# FLOORPLAN CHECK
CHECK_DB ?= $(RESULTS)/6_detail_place.odb

check-floorplan: $(RESULTS)/6_detail_place.odb $(FLOW_ROOT)/flow/pins.csv
	CHECK_DB=$(CHECK_DB) openroad -exit -no_init -threads 1 $(FLOW_ROOT)/scripts/check_floorplan.tcl

# The check must fail on a copy with flit_rsp_valid moved to the east edge,
# and name flit_rsp_data[0], moved one track along its own edge.
check-floorplan-fails: $(RESULTS)/6_detail_place.odb
	CHECK_DB=$< BROKEN_DB=$(RESULTS)/broken_pin.odb \
		openroad -exit -no_init -threads 1 $(FLOW_ROOT)/scripts/misplace_pin.tcl > $(FLOW_BUILD)/logs/broken_pin.log 2>&1
	if CHECK_DB=$(RESULTS)/broken_pin.odb openroad -exit -no_init -threads 1 \
		$(FLOW_ROOT)/scripts/check_floorplan.tcl >> $(FLOW_BUILD)/logs/broken_pin.log 2>&1; then \
		echo "floorplan check passed a pin on the wrong edge"; exit 1; fi
	grep FAIL $(FLOW_BUILD)/logs/broken_pin.log
	grep -q 'flit_rsp_data\[0\] differs from the pin table' $(FLOW_BUILD)/logs/broken_pin.log || \
		{ echo "floorplan check passed a pin off its place in the pin table"; exit 1; }

# SPARE CELLS
# SPARE_USED_TABLE, when given, lists the spares that a metal ECO has taken with
# the nets that they drive.
SPARE_DB ?= $(RESULTS)/6_detail_place.odb
SPARE_OUT ?= $(FLOW_BUILD)
SPARE_RUN = openroad -exit -no_init -threads 1 $(FLOW_ROOT)/scripts/spare_check.tcl

spare-check: $(SPARE_DB)
	SPARE_DB=$(SPARE_DB) SPARE_USED_TABLE=$(SPARE_USED_TABLE) $(SPARE_RUN)

# The check must fail on a copy with one cluster taken out, one spare input
# left open and two spare flops with their clocks open and tied, and must
# report each.
spare-check-fails: $(SPARE_DB)
	@mkdir -p $(SPARE_OUT)/logs $(SPARE_OUT)/results
	SPARE_DB=$(SPARE_DB) SPARE_BROKEN=$(SPARE_OUT)/results/broken_spares.odb \
		openroad -exit -no_init -threads 1 $(FLOW_ROOT)/scripts/break_spares.tcl > $(SPARE_OUT)/logs/broken_spares.log 2>&1
	if SPARE_DB=$(SPARE_OUT)/results/broken_spares.odb $(SPARE_RUN) >> $(SPARE_OUT)/logs/broken_spares.log 2>&1; then \
		echo "spare check passed a database with a cluster taken out, an input open and two clocks broken"; exit 1; fi
	grep '^FAIL' $(SPARE_OUT)/logs/broken_spares.log
	grep -q '^FAIL count' $(SPARE_OUT)/logs/broken_spares.log
	grep -q '^FAIL ties: spare_00_nand0/A is not tied' $(SPARE_OUT)/logs/broken_spares.log
	grep -q '^FAIL clocks: spare_01_dff is clocked from' $(SPARE_OUT)/logs/broken_spares.log
	grep -q '^FAIL clocks: spare_01_dffr is clocked from' $(SPARE_OUT)/logs/broken_spares.log

clean-flow:
	rm -rf $(FLOW_BUILD)
