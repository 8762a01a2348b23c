ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD ?= $(ECO_ROOT)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_BACKEND := $(ECO_BUILD)/backend
ECO_RESULTS := $(ECO_BACKEND)/results
ECO_LOGS := $(ECO_BACKEND)/logs
ECO_CONFIG := signoff/huron_bge_eco.toml
ECO_SIGNOFF_OUT ?= $(ECO_ROOT)/build/signoff/eco_full

ECO_RTL := $(ECO_SRC)/rtl/huron_bge.sv \
	$(patsubst $(ECO_ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(wildcard $(ECO_ROOT)/rtl/bge_*.sv))
ECO_MACRO_LEFS := $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
ECO_ENV = PROJECT_DIR=$(ECO_ROOT) FLOW_BUILD=$(ECO_BACKEND) FLOW_HOME=$(FLOW_HOME) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ECO_PATCH=$(ECO_BUILD)/patch.json

# script, threads, cpus
define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_BACKEND)/reports
	$(ECO_ENV) $(TIMED) taskset -c $(3) openroad -exit -no_init -threads $(2) \
		$(ECO_ROOT)/eco/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1 \
		|| { tail -n 30 $(ECO_LOGS)/$(1).log; exit 1; }
	@grep '^ECO:' $(ECO_LOGS)/$(1).log || true
	@tail -n 1 $(ECO_LOGS)/$(1).log
endef

.PHONY: eco-source eco-synth eco-layout eco-except eco-function eco-quiesce-release eco-signoff eco-signoff-run eco-own-checks \
	eco-own-scan eco-own-xcheck eco-own-clock eco-own-slvt eco-own-power

# PATCHED SOURCES
# The release's RTL and bench stay as they are. The ECO's are a copy with
# the patches applied.
eco-source: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(wildcard $(ECO_ROOT)/rtl/*.sv) $(wildcard $(ECO_ROOT)/tb/*.sv) \
		$(ECO_ROOT)/eco/rtl.patch $(ECO_ROOT)/eco/tb.patch
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 < $(ECO_ROOT)/eco/rtl.patch
	patch -s -d $(ECO_SRC) -p1 < $(ECO_ROOT)/eco/tb.patch
	touch $@

# SYNTHESIS
# The patched RTL is synthesized as the release's is. Its netlist is the
# reference of the equivalence check and the source of the copied gates.
# The flow's own rule builds it under build/eco/flow, and this one only
# stamps the result.
eco-synth: $(ECO_BUILD)/synth.done

$(ECO_BUILD)/synth.done: $(ECO_SRC)/patched $(ECO_ROOT)/flow/config.mk $(ECO_ROOT)/flow/synth_names.tcl \
		$(ECO_ROOT)/constraints/func.sdc
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) VERILOG_FILES="$(ECO_RTL)"
	touch $@

# Gates that the released netlist lacks, each target proved by SAT
$(ECO_BUILD)/patch.json: $(ECO_BUILD)/synth.done $(ECO_RESULTS)/10_release.odb $(ECO_ROOT)/eco/cone.py \
		$(ECO_ROOT)/eco/targets.txt
	python3 $(ECO_ROOT)/eco/cone.py --netlist $(ECO_FLOW)/results/1_synth.v --released $(ECO_RESULTS)/10_release.v \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --targets $(ECO_ROOT)/eco/targets.txt \
		--macro-lef $(ECO_MACRO_LEFS) --out $@ > $(ECO_BUILD)/cone.log 2>&1 || { cat $(ECO_BUILD)/cone.log; exit 1; }
	cat $(ECO_BUILD)/cone.log

# LAYOUT
# The start is release 1.0's final database and its extraction.
eco-layout: $(ECO_RESULTS)/10_final.gds

$(ECO_RESULTS)/10_release.odb: $(BACKEND_RESULTS)/10_final.gds
	@mkdir -p $(ECO_RESULTS)
	cp $(BACKEND_RESULTS)/10_final.spef $(ECO_RESULTS)/10_release.spef
	cp $(BACKEND_RESULTS)/10_final.v $(ECO_RESULTS)/10_release.v
	cp $(BACKEND_RESULTS)/10_final.odb $@

$(ECO_RESULTS)/10_eco.odb: $(ECO_RESULTS)/10_release.odb $(ECO_BUILD)/patch.json $(ECO_ROOT)/eco/functional.tcl \
		$(ECO_ROOT)/flow/open.tcl $(ECO_ROOT)/constraints/func.sdc
	$(call eco_stage,functional,$(ROUTE_THREADS),$(ROUTE_CPUS))

# Threshold swaps of the copied cells, chosen on the ECO's own extraction.
$(ECO_RESULTS)/10_eco_swap.odb: $(ECO_RESULTS)/10_eco.odb $(ECO_ROOT)/eco/swap.tcl $(ECO_ROOT)/flow/open.tcl \
		$(ECO_ROOT)/constraints/func.sdc
	$(call eco_stage,swap,$(STAGE_THREADS),$(STAGE_CPUS))

$(ECO_RESULTS)/10_final.gds: $(ECO_RESULTS)/10_eco_swap.odb $(ECO_ROOT)/eco/finish.tcl $(ECO_ROOT)/flow/open.tcl
	$(call eco_stage,finish,$(STAGE_THREADS),$(STAGE_CPUS))

# FROZEN EXCEPTIONS
# Writes the cells that the ECO removed from the release's database into the
# except list of the ECO's sign-off configuration.
eco-except: $(ECO_RESULTS)/10_eco.odb
	python3 $(ECO_ROOT)/eco/except.py $(ECO_BACKEND)/reports/eco_removed.txt $(ECO_ROOT)/$(ECO_CONFIG)

# FUNCTION
# The ECO's lock, design and bench checks, as CI runs them.
eco-function: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 8 --out $(ECO_ROOT)/build/signoff/eco_function

# QUIESCE RUN ON RELEASE 1.0
# The patched bench's quiesce run must fail on the release's own RTL. The
# bench is built as sign-off builds it, with the clock gate cell's model from
# the four-state check.
ECO_RELEASE_RTL := $(addprefix $(ECO_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_ROOT)/design.json"))["files"]))'))
ECO_QUIESCE := $(ECO_BUILD)/quiesce_release

eco-quiesce-release: $(ECO_SRC)/patched
	rm -rf $(ECO_QUIESCE)
	@mkdir -p $(ECO_QUIESCE)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j 4 --Mdir $(ECO_QUIESCE)/obj --top-module huron_bge_tb -o bench \
		-I$(ECO_SRC)/tb $(ECO_ROOT)/sim/*.sv $(ECO_ROOT)/tests/xcheck/ICGx2_ASAP7_75t_L.sv $(ECO_RELEASE_RTL) \
		$(ECO_SRC)/tb/huron_bge_tb.sv > $(ECO_QUIESCE)/build.log 2>&1 || { tail -n 20 $(ECO_QUIESCE)/build.log; exit 1; }
	if $(ECO_QUIESCE)/obj/bench +verilator+seed+1 +test=quiesce +period_ns=0.941176 > $(ECO_QUIESCE)/run.log 2>&1; \
		then :; fi
	@if ! grep -q 'BENCH FAIL' $(ECO_QUIESCE)/run.log || grep -q 'BENCH PASS' $(ECO_QUIESCE)/run.log; then \
		tail -n 5 $(ECO_QUIESCE)/run.log; echo "quiesce run did not fail on release 1.0"; exit 1; fi
	grep -m 1 'quiesce case' $(ECO_QUIESCE)/run.log

# SIGN-OFF
eco-signoff: $(ECO_RESULTS)/10_final.gds
	$(MAKE) --no-print-directory eco-signoff-run; status=$$?; \
	$(MAKE) --no-print-directory -k eco-own-checks || status=1; \
	exit $$status

eco-signoff-run: $(ECO_RESULTS)/10_final.gds
	@mkdir -p $(ECO_LOGS)
	signoff run $(ECO_CONFIG) -j 8 --out $(ECO_SIGNOFF_OUT) 2>&1 | tee $(ECO_LOGS)/signoff.log; \
	tail -n 1 $(ECO_LOGS)/signoff.log | grep -Eq 'SIGNOFF (PASS|OPEN)'

# OWN CHECKS ON THE ECO'S DATABASE
eco-own-checks: eco-own-scan eco-own-xcheck eco-own-clock eco-own-slvt eco-own-power

eco-own-scan: $(ECO_RESULTS)/10_final.gds
	$(MAKE) --no-print-directory SCAN_DB=$(ECO_RESULTS)/10_final.odb SCAN_BUILD=$(ECO_BUILD)/scan scan-sim scan-sim-fails

eco-own-xcheck: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory XCHECK_BUILD=$(ECO_BUILD)/xcheck XCHECK_DESIGN=$(ECO_ROOT)/eco/design.json \
		xcheck xcheck-fails

eco-own-clock: $(ECO_RESULTS)/10_final.gds
	$(MAKE) --no-print-directory CLOCK_DB=$(ECO_RESULTS)/10_final.odb CLOCK_SPEF=$(ECO_RESULTS)/10_final.spef \
		CLOCK_OUT=$(ECO_BACKEND) clock-report clock-report-fails

eco-own-slvt: $(ECO_RESULTS)/10_final.gds
	$(MAKE) --no-print-directory SLVT_DB=$(ECO_RESULTS)/10_final.odb XCHECK_BUILD=$(ECO_BUILD)/xcheck slvt slvt-fails

eco-own-power: $(ECO_RESULTS)/10_final.gds
	$(MAKE) --no-print-directory POWER_DB=$(ECO_RESULTS)/10_final.odb POWER_SPEF=$(ECO_RESULTS)/10_final.spef \
		POWER_BUILD=$(ECO_BUILD)/power POWER_BENCH=$(ECO_SRC)/tb idle-power idle-power-fails
