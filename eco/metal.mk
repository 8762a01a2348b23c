METAL_SRC := $(METAL_BUILD)/src
METAL_FLOW := $(METAL_BUILD)/flow
METAL_CONFIG := signoff/huron_bge_metal.toml

METAL_RTL := $(METAL_SRC)/rtl/huron_bge.sv \
	$(patsubst $(METAL_ROOT)/rtl/%,$(METAL_SRC)/rtl/%,$(filter-out %/huron_bge.sv,$(wildcard $(METAL_ROOT)/rtl/bge_*.sv)))

.PHONY: metal-source metal-synth metal-function metal-event-lost-release

# PATCHED SOURCES
# Release 2.0's RTL, bench and documents stay as they are. Release 2.1's are a
# copy with the patches applied.
METAL_PATCHES := $(wildcard $(METAL_ROOT)/eco/*.patch)

metal-source: $(METAL_SRC)/patched

$(METAL_SRC)/patched: $(wildcard $(METAL_ROOT)/rtl/*.sv) $(wildcard $(METAL_ROOT)/tb/*.sv) \
		$(METAL_ROOT)/doc/interface.rst $(METAL_PATCHES)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(METAL_ROOT)/rtl $(METAL_ROOT)/tb $(METAL_ROOT)/doc $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -d $(METAL_SRC) -p1 < $$patch || exit 1; done
	touch $@

# SYNTHESIS
# The patched RTL is synthesized as the release's is. Its netlist is the
# reference of the equivalence check and of the gate mapping onto spares.
metal-synth: $(METAL_BUILD)/synth.done

$(METAL_BUILD)/synth.done: $(METAL_SRC)/patched $(METAL_ROOT)/flow/config.mk $(METAL_ROOT)/flow/synth_names.tcl \
		$(METAL_ROOT)/constraints/func.sdc
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(METAL_FLOW) VERILOG_FILES="$(METAL_RTL)"
	touch $@

# FUNCTION
# The ECO's lock, design and bench checks, as CI runs them.
metal-function: $(METAL_SRC)/patched
	signoff run $(METAL_CONFIG) --only lock,design,bench -j 8 --out $(METAL_ROOT)/build/signoff/metal_function

# EVENT_LOST RUN ON RELEASE 2.0
# The patched bench's event_lost run must fail on release 2.0's own RTL. The
# bench is built as sign-off builds it, with the clock gate cell's model from
# the four-state check. The check must itself fail when handed the patched
# RTL, on which the run passes.
METAL_RELEASE_RTL := $(addprefix $(METAL_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_ROOT)/design.json"))["files"]))'))
METAL_EVENT_LOST_RTL ?= $(METAL_RELEASE_RTL)
METAL_EVENT_LOST ?= $(METAL_BUILD)/event_lost_release

.PHONY: metal-event-lost-release-fails

metal-event-lost-release: $(METAL_SRC)/patched
	rm -rf $(METAL_EVENT_LOST)
	@mkdir -p $(METAL_EVENT_LOST)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j 4 --Mdir $(METAL_EVENT_LOST)/obj --top-module huron_bge_tb -o bench \
		-I$(METAL_SRC)/tb $(METAL_ROOT)/sim/*.sv $(METAL_ROOT)/tests/xcheck/ICGx2_ASAP7_75t_L.sv $(METAL_EVENT_LOST_RTL) \
		$(METAL_SRC)/tb/huron_bge_tb.sv > $(METAL_EVENT_LOST)/build.log 2>&1 || { tail -n 20 $(METAL_EVENT_LOST)/build.log; exit 1; }
	if $(METAL_EVENT_LOST)/obj/bench +verilator+seed+1 +test=event_lost +period_ns=0.941176 > $(METAL_EVENT_LOST)/run.log 2>&1; \
		then :; fi
	@if ! grep -q 'BENCH FAIL' $(METAL_EVENT_LOST)/run.log || grep -q 'BENCH PASS' $(METAL_EVENT_LOST)/run.log; then \
		tail -n 5 $(METAL_EVENT_LOST)/run.log; echo "event_lost run did not fail on release 2.0"; exit 1; fi
	grep -m 1 'event_lost case' $(METAL_EVENT_LOST)/run.log

metal-event-lost-release-fails: $(METAL_SRC)/patched
	@mkdir -p $(METAL_BUILD)/logs
	if $(MAKE) --no-print-directory metal-event-lost-release METAL_EVENT_LOST_RTL="$(METAL_RTL)" \
			METAL_EVENT_LOST=$(METAL_BUILD)/event_lost_patched > $(METAL_BUILD)/logs/event_lost_patched.log 2>&1; then \
		tail -n 5 $(METAL_BUILD)/logs/event_lost_patched.log; echo "event_lost check passed the patched RTL"; exit 1; fi
	grep 'event_lost run did not fail' $(METAL_BUILD)/logs/event_lost_patched.log
	grep -q 'BENCH PASS' $(METAL_BUILD)/event_lost_patched/run.log

# LAYOUT
# The start is release 2.0's final database. The spare wiring, the route of
# the changed nets under the held layers and the finish each save a database.
METAL_EDITED := $(METAL_RESULTS)/10_edit.odb
METAL_EDIT_NETS := $(METAL_RESULTS)/edit_nets.txt
METAL_FINAL_DB := $(METAL_RESULTS)/10_final.odb
METAL_STAGE_ENV = PROJECT_DIR=$(METAL_ROOT) FLOW_BUILD=$(METAL_BUILD) FLOW_HOME=$(FLOW_HOME) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 METAL_START=$(METAL_START) METAL_EDITED=$(METAL_EDITED) \
	METAL_CHANGED=$(METAL_EDIT_NETS) METAL_ROUTED=$(METAL_RESULTS)/metal_routed.odb

# script, log name
define metal_stage
	@mkdir -p $(METAL_BUILD)/logs $(METAL_BUILD)/reports $(METAL_RESULTS)
	$(METAL_STAGE_ENV) $(TIMED) taskset -c $(METAL_CPUS) openroad -exit -no_init -threads $(METAL_THREADS) \
		$(METAL_ROOT)/$(1) > $(METAL_BUILD)/logs/$(2).log 2>&1 \
		|| { tail -n 30 $(METAL_BUILD)/logs/$(2).log; exit 1; }
	@grep -h '^ECO:' $(METAL_BUILD)/logs/$(2).log || true
	@tail -n 1 $(METAL_BUILD)/logs/$(2).log
endef

.PHONY: metal-layout metal-gds-diff metal-signoff metal-signoff-run metal-own-checks metal-own-scan metal-own-xcheck \
	metal-own-clock metal-own-slvt metal-own-power metal-own-spares metal-own-cone metal-own-held metal-cone-equiv \
	metal-cone-equiv-fails

metal-layout: $(METAL_RESULTS)/10_final.gds

$(METAL_START): $(BACKEND_RESULTS)/10_final.gds
	$(MAKE) --no-print-directory metal-start METAL_SOURCE=$(BACKEND_RESULTS)/10_final.odb

$(METAL_EDITED): $(METAL_START) $(METAL_ROOT)/eco/metal.tcl $(METAL_ROOT)/flow/open.tcl
	$(call metal_stage,eco/metal.tcl,metal_edit)

$(METAL_RESULTS)/metal_routed.odb: $(METAL_EDITED) $(wildcard $(METAL_ROOT)/flow/metal_*.tcl)
	$(MAKE) --no-print-directory metal-route

$(METAL_RESULTS)/10_final.gds: $(METAL_RESULTS)/metal_routed.odb $(METAL_ROOT)/eco/finish.tcl $(METAL_ROOT)/flow/open.tcl
	$(call metal_stage,eco/finish.tcl,metal_finish)
	$(MAKE) --no-print-directory held-layers HELD_FINAL=$(METAL_FINAL_DB)

# GDS LAYERS
# The masks that release 2.1 cuts again: a per-layer XOR of the two GDS files.
# Only M1 to M4 and V1 to V3 (drawing) may differ, and some layer must. The
# check must fail on a copy of release 2.1's GDS with a 1 um square added on
# M5, and name M5.
METAL_GDS_LAYERS := 19/0,20/0,21/0,25/0,30/0,35/0,40/0
METAL_GDS_DIFF = taskset -c $(METAL_CPUS) $(PYTHON_EXE) $(METAL_ROOT)/scripts/gds_layer_diff.py \
	$(BACKEND_RESULTS)/10_final.gds $(1) $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --may-differ $(METAL_GDS_LAYERS)

.PHONY: metal-gds-diff-fails

metal-gds-diff: $(METAL_RESULTS)/10_final.gds
	@mkdir -p $(METAL_BUILD)/reports
	$(call METAL_GDS_DIFF,$<) > $(METAL_BUILD)/reports/gds_layers.txt; status=$$?; \
	cat $(METAL_BUILD)/reports/gds_layers.txt; exit $$status

metal-gds-diff-fails: $(METAL_RESULTS)/10_final.gds
	@mkdir -p $(METAL_BUILD)/logs $(METAL_BUILD)/broken
	$(PYTHON_EXE) $(METAL_ROOT)/scripts/gds_add_shape.py $< $(METAL_BUILD)/broken/m5_square.gds 50/0 100 60 101 61
	if $(call METAL_GDS_DIFF,$(METAL_BUILD)/broken/m5_square.gds) > $(METAL_BUILD)/logs/gds_layers_fails.log 2>&1; then \
		cat $(METAL_BUILD)/logs/gds_layers_fails.log; echo "layer comparison passed a square added on M5"; exit 1; fi
	grep '^FAIL' $(METAL_BUILD)/logs/gds_layers_fails.log
	grep -q '^FAIL gds layers: 50/0 M5 drawing differs' $(METAL_BUILD)/logs/gds_layers_fails.log
	rm -f $(METAL_BUILD)/broken/m5_square.gds

# SIGN-OFF OF RELEASE 2.1
# Sign-off reads the patched design and bench under build/metal/src and the
# patched synthesis as its equivalence reference, so both are built first.
METAL_SIGNOFF_OUT ?= $(METAL_ROOT)/build/signoff/metal_full
METAL_SIGNOFF_INPUTS := $(METAL_RESULTS)/10_final.gds $(METAL_SRC)/patched $(METAL_BUILD)/synth.done

metal-signoff: $(METAL_SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory metal-signoff-run; status=$$?; \
	$(MAKE) --no-print-directory -k metal-own-checks || status=1; \
	$(MAKE) --no-print-directory -k metal-gds-diff metal-gds-diff-fails || status=1; \
	exit $$status

metal-signoff-run: $(METAL_SIGNOFF_INPUTS)
	@mkdir -p $(METAL_BUILD)/logs
	$(if $(METAL_SIGNOFF_LOG),cat $(METAL_SIGNOFF_LOG),signoff run $(METAL_CONFIG) -j 8 --out $(METAL_SIGNOFF_OUT)) 2>&1 \
		| tee $(METAL_BUILD)/logs/signoff.log; \
	$(call SIGNOFF_VERDICT,$(METAL_BUILD)/logs/signoff.log)

# REGISTER PROOF OF THE ECC BITS
# Sign-off's register proof leaves four next states of the scratchpad port's
# ECC register undecided on release 2.1 (XOR trees of 32 inputs). They are
# proved here by BDD on the final and the synthesized netlists, and the proof
# must fail when one register is paired with its neighbour.
METAL_CONE_REGISTERS := u_spad_port.entry_ecc[0][17] u_spad_port.entry_ecc[0][26] \
	u_spad_port.entry_ecc[1][17] u_spad_port.entry_ecc[1][26]
METAL_CONE_RUN = taskset -c $(METAL_CPUS) python3 $(METAL_ROOT)/scripts/cone_equiv.py $(METAL_RESULTS)/10_final.v \
	$(METAL_FLOW)/results/1_synth.v $(FLOW_HOME)/platforms/asap7/lib/NLDM

metal-cone-equiv: $(METAL_RESULTS)/10_final.gds $(METAL_BUILD)/synth.done
	$(METAL_CONE_RUN) $(METAL_CONE_REGISTERS)

metal-cone-equiv-fails: $(METAL_RESULTS)/10_final.gds $(METAL_BUILD)/synth.done
	@mkdir -p $(METAL_BUILD)/logs
	if $(METAL_CONE_RUN) 'u_spad_port.entry_ecc[0][17]=u_spad_port.entry_ecc[0][16]' \
			> $(METAL_BUILD)/logs/cone_equiv_fails.log 2>&1; then \
		cat $(METAL_BUILD)/logs/cone_equiv_fails.log; echo "cone proof passed two different registers"; exit 1; fi
	grep 'DIFFER' $(METAL_BUILD)/logs/cone_equiv_fails.log

# OWN CHECKS ON RELEASE 2.1'S DATABASE
metal-own-checks: metal-own-scan metal-own-xcheck metal-own-clock metal-own-slvt metal-own-power metal-own-spares \
	metal-own-cone metal-own-held metal-event-lost-release metal-event-lost-release-fails

metal-own-scan: $(METAL_RESULTS)/10_final.gds
	$(MAKE) --no-print-directory SCAN_DB=$(METAL_FINAL_DB) SCAN_BUILD=$(METAL_BUILD)/scan scan-sim scan-sim-fails

metal-own-xcheck: $(METAL_RESULTS)/10_final.gds $(METAL_SRC)/patched
	$(MAKE) --no-print-directory XCHECK_BUILD=$(METAL_BUILD)/xcheck XCHECK_DESIGN=$(METAL_ROOT)/eco/design.json \
		XCHECK_NETLIST=$(METAL_RESULTS)/10_final.v xcheck xcheck-fails

metal-own-clock: $(METAL_RESULTS)/10_final.gds
	$(MAKE) --no-print-directory CLOCK_DB=$(METAL_FINAL_DB) CLOCK_SPEF=$(METAL_RESULTS)/10_final.spef \
		CLOCK_OUT=$(METAL_BUILD) clock-report clock-report-fails

metal-own-slvt: $(METAL_RESULTS)/10_final.gds
	$(MAKE) --no-print-directory SLVT_DB=$(METAL_FINAL_DB) XCHECK_BUILD=$(METAL_BUILD)/xcheck slvt slvt-fails

metal-own-power: $(METAL_RESULTS)/10_final.gds $(METAL_SRC)/patched
	$(MAKE) --no-print-directory POWER_DB=$(METAL_FINAL_DB) POWER_SPEF=$(METAL_RESULTS)/10_final.spef \
		POWER_BUILD=$(METAL_BUILD)/power POWER_BENCH=$(METAL_SRC)/tb idle-power idle-power-fails

metal-own-held: $(METAL_RESULTS)/10_final.gds
	$(MAKE) --no-print-directory held-layers held-layers-fails HELD_FINAL=$(METAL_FINAL_DB)

metal-own-cone: $(METAL_RESULTS)/10_final.gds
	$(MAKE) --no-print-directory metal-cone-equiv metal-cone-equiv-fails

metal-own-spares: $(METAL_RESULTS)/10_final.gds
	$(MAKE) --no-print-directory SPARE_DB=$(METAL_FINAL_DB) SPARE_OUT=$(METAL_BUILD)/spares \
		SPARE_USED_TABLE=$(METAL_ROOT)/doc/spares.csv spare-check spare-check-fails spare-check-used-fails
