BACKEND_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
BACKEND_BUILD ?= $(BACKEND_ROOT)/build/backend
BACKEND_RESULTS := $(BACKEND_BUILD)/results
BACKEND_LOGS := $(BACKEND_BUILD)/logs
BACKEND_REPORTS := $(BACKEND_BUILD)/reports

# The placed database of the front-end stages. It is copied once, so that a
# rerun of those stages does not change the input under a running stage.
# make backend-input takes a fresh copy.
PLACED_DB ?= $(BACKEND_ROOT)/build/flow/results/7_repair.odb

# Routing runs on twelve threads, every other stage on four, each pinned.
# Detailed routing then peaks at about 30 GB.
STAGE_THREADS ?= 4
STAGE_CPUS ?= 11-14
ROUTE_THREADS ?= 12
ROUTE_CPUS ?= 3-14

BACKEND_ENV = PROJECT_DIR=$(BACKEND_ROOT) FLOW_BUILD=$(BACKEND_BUILD) FLOW_HOME=$(FLOW_HOME) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
TIMED = /usr/bin/time -f 'elapsed %e s, peak memory %M kB'

# stage script, threads, cpus
define backend_stage
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS)
	$(BACKEND_ENV) $(TIMED) taskset -c $(3) openroad -exit -no_init -threads $(2) \
		$(BACKEND_ROOT)/flow/$(1).tcl > $(BACKEND_LOGS)/$(1).log 2>&1 \
		|| { tail -n 30 $(BACKEND_LOGS)/$(1).log; exit 1; }
	@tail -n 1 $(BACKEND_LOGS)/$(1).log
endef

OPEN_TCL := $(BACKEND_ROOT)/flow/open.tcl
ECO_TCL := $(addprefix $(BACKEND_ROOT)/flow/,eco_shift.tcl eco_common.tcl eco_route.tcl)
FUNC_SDC := $(BACKEND_ROOT)/constraints/func.sdc

.PHONY: backend-input scan cts shift-repair route eco gds clock-report clock-report-fails
.DELETE_ON_ERROR:

# INPUT
$(BACKEND_RESULTS)/7_repair.odb: | $(PLACED_DB)
	@mkdir -p $(BACKEND_RESULTS)
	cp $(PLACED_DB) $@

backend-input:
	@mkdir -p $(BACKEND_RESULTS)
	cp $(PLACED_DB) $(BACKEND_RESULTS)/7_repair.odb

# SCAN CHAINS
scan: $(BACKEND_RESULTS)/7_scan.odb

$(BACKEND_RESULTS)/7_scan.odb: $(BACKEND_RESULTS)/7_repair.odb $(BACKEND_ROOT)/flow/scan_stitch.tcl $(OPEN_TCL) $(FUNC_SDC)
	$(call backend_stage,scan_stitch,$(STAGE_THREADS),$(STAGE_CPUS))

# CLOCK TREE
cts: $(BACKEND_RESULTS)/8_cts.odb

$(BACKEND_RESULTS)/8_cts.odb: $(BACKEND_RESULTS)/7_scan.odb $(BACKEND_ROOT)/flow/cts.tcl $(OPEN_TCL) $(FUNC_SDC)
	$(call backend_stage,cts,$(STAGE_THREADS),$(STAGE_CPUS))

# SHIFT-MODE HOLD
shift-repair: $(BACKEND_RESULTS)/8_shift.odb

$(BACKEND_RESULTS)/8_shift.odb: $(BACKEND_RESULTS)/8_cts.odb $(BACKEND_ROOT)/flow/shift_repair.tcl $(OPEN_TCL) \
		$(BACKEND_ROOT)/constraints/shift.sdc
	$(call backend_stage,shift_repair,$(STAGE_THREADS),$(STAGE_CPUS))

# ROUTING
route: $(BACKEND_RESULTS)/9_route.odb

$(BACKEND_RESULTS)/9_route.odb: $(BACKEND_RESULTS)/8_shift.odb $(BACKEND_ROOT)/flow/route.tcl $(OPEN_TCL) $(FUNC_SDC)
	$(call backend_stage,route,$(ROUTE_THREADS),$(ROUTE_CPUS))

# ECO
# Repair on the routed database, with its own detailed route and extraction.
# An ECO route that fails or adds markers is rejected, and the routed
# database goes on. Its detailed route needs the route stage's memory.
eco: $(BACKEND_RESULTS)/9_eco3.odb

$(BACKEND_RESULTS)/9_eco.odb: $(BACKEND_RESULTS)/9_route.odb $(BACKEND_ROOT)/flow/eco.tcl $(ECO_TCL) $(OPEN_TCL) $(FUNC_SDC)
	$(call backend_stage,eco,$(ROUTE_THREADS),$(ROUTE_CPUS))

# The second and third rounds repeat the repair on the previous round's
# extraction.
$(BACKEND_RESULTS)/9_eco2.odb: $(BACKEND_RESULTS)/9_eco.odb $(BACKEND_ROOT)/flow/eco.tcl $(BACKEND_ROOT)/flow/eco2.tcl $(ECO_TCL) $(OPEN_TCL) $(FUNC_SDC)
	$(call backend_stage,eco2,$(ROUTE_THREADS),$(ROUTE_CPUS))

$(BACKEND_RESULTS)/9_eco3.odb: $(BACKEND_RESULTS)/9_eco2.odb $(BACKEND_ROOT)/flow/eco.tcl $(BACKEND_ROOT)/flow/eco3.tcl $(ECO_TCL) $(OPEN_TCL) $(FUNC_SDC)
	$(call backend_stage,eco3,$(ROUTE_THREADS),$(ROUTE_CPUS))

# FINISHING
gds: $(BACKEND_RESULTS)/10_final.gds

$(BACKEND_RESULTS)/10_final.gds: $(BACKEND_RESULTS)/9_eco3.odb $(BACKEND_ROOT)/flow/finish.tcl $(OPEN_TCL)
	$(call backend_stage,finish,$(STAGE_THREADS),$(STAGE_CPUS))

# CLOCK REPORT
# One corner a session. The targets can be tightened on the command line,
# for example INSERTION_MAX=300.
CLOCK_DB ?= $(BACKEND_RESULTS)/10_final.odb
CLOCK_SPEF ?= $(if $(filter %10_final.odb,$(CLOCK_DB)),$(BACKEND_RESULTS)/10_final.spef)
CLOCK_OUT ?= $(BACKEND_BUILD)
CLOCK_REPORT_RUN = $(BACKEND_ENV) CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
	taskset -c $(STAGE_CPUS) openroad -exit -no_init -threads $(STAGE_THREADS) $(BACKEND_ROOT)/scripts/clock_report.tcl

clock-report:
	@mkdir -p $(CLOCK_OUT)/reports $(CLOCK_OUT)/logs
	status=0; \
	for corner in slow fast; do \
		CLOCK_CORNER=$$corner CLOCK_REPORT=$(CLOCK_OUT)/reports/clock_$$corner.rpt $(CLOCK_REPORT_RUN) \
			> $(CLOCK_OUT)/logs/clock_report_$$corner.log 2>&1 || status=1; \
		cat $(CLOCK_OUT)/reports/clock_$$corner.rpt || status=1; \
	done; \
	exit $$status

# The report must fail when a target is missed: here the insertion ceiling is
# set below the tree's.
clock-report-fails:
	@mkdir -p $(CLOCK_OUT)/logs
	if CLOCK_CORNER=slow INSERTION_MAX=300 $(CLOCK_REPORT_RUN) > $(CLOCK_OUT)/logs/clock_report_tight.log 2>&1; then \
		echo "clock report passed a 300 ps ceiling"; exit 1; \
	fi
	grep MISS $(CLOCK_OUT)/logs/clock_report_tight.log

# PAD SOURCES
# Writes the parent pad feed points for sign-off's drop analysis from the
# power grid.
PADS_TOML := $(BACKEND_ROOT)/signoff/huron_bge.pads.toml

pads: $(BACKEND_ROOT)/build/flow/results/3_pdn.odb
	PROJECT_DIR=$(BACKEND_ROOT) PADS_DB=$< PADS_TOML=$(PADS_TOML) \
		openroad -exit -no_init -threads 1 $(BACKEND_ROOT)/scripts/pad_sources.tcl

# FULL SIGN-OFF
# From a clean checkout this builds every stage to the GDS, runs sign-off in
# both modes at both corners, and then the project's own checks on the final
# database, each followed by its forced failure. The run takes hours and
# stays out of CI.
SIGNOFF_FULL_OUT ?= $(BACKEND_ROOT)/build/signoff/full
FINAL_DB := $(BACKEND_RESULTS)/10_final.odb

.PHONY: signoff signoff-run own-checks own-scan own-xcheck own-clock own-slvt own-power own-spares pads spares-table

signoff: $(BACKEND_RESULTS)/10_final.gds
	$(MAKE) --no-print-directory signoff-run; status=$$?; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# A sign-off step passes only when its log's last line is SIGNOFF PASS or
# SIGNOFF OPEN. FAIL, ERROR, a crash or a cut log fail it, and make signoff
# then ends with a non-zero status after the remaining checks. SIGNOFF_LOG
# hands the step a saved log in place of a run, to show this.
SIGNOFF_VERDICT = tail -n 1 $(1) | grep -Eq '^SIGNOFF (PASS|OPEN) ' || { echo "sign-off verdict: $$(tail -n 1 $(1))"; exit 1; }

signoff-run: $(BACKEND_RESULTS)/10_final.gds
	@mkdir -p $(BACKEND_LOGS)
	$(if $(SIGNOFF_LOG),cat $(SIGNOFF_LOG),signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_FULL_OUT)) 2>&1 \
		| tee $(BACKEND_LOGS)/signoff.log; \
	$(call SIGNOFF_VERDICT,$(BACKEND_LOGS)/signoff.log)

# One target a check, so that make -k runs every check past a failing one.
own-checks: own-scan own-xcheck own-clock own-slvt own-power own-spares

own-scan: $(FINAL_DB)
	$(MAKE) --no-print-directory SCAN_DB=$(FINAL_DB) SCAN_BUILD=$(BACKEND_BUILD)/scan scan-sim scan-sim-fails

own-xcheck: $(FINAL_DB)
	$(MAKE) --no-print-directory XCHECK_NETLIST=$(BACKEND_RESULTS)/10_final.v xcheck xcheck-fails

own-clock: $(FINAL_DB)
	$(MAKE) --no-print-directory clock-report clock-report-fails

own-slvt: $(FINAL_DB)
	$(MAKE) --no-print-directory SLVT_DB=$(FINAL_DB) slvt slvt-fails

own-power: $(FINAL_DB)
	$(MAKE) --no-print-directory POWER_DB=$(FINAL_DB) POWER_SPEF=$(BACKEND_RESULTS)/10_final.spef idle-power idle-power-fails

own-spares: $(FINAL_DB)
	$(MAKE) --no-print-directory SPARE_DB=$(FINAL_DB) SPARE_OUT=$(BACKEND_BUILD)/spares spare-check spare-check-fails

# SPARE TABLE
# doc/spares.csv is written from the final database unless told otherwise.
SPARE_TABLE_DB ?= $(FINAL_DB)

spares-table: $(SPARE_TABLE_DB)
	SPARE_DB=$(SPARE_TABLE_DB) SPARE_TABLE=$(BACKEND_ROOT)/doc/spares.csv \
		openroad -exit -no_init -threads 1 $(BACKEND_ROOT)/scripts/spare_table.tcl
