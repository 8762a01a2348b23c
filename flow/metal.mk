# METAL-ONLY ECO ROUTE
# The start is the released final layout, copied with its DEF. An edit
# script writes METAL_EDITED (and may list its nets in METAL_EDIT_NETS);
# metal-route routes the nets whose pins changed on M1 to M4 and holds every
# other wire.
METAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
METAL_BUILD ?= $(METAL_ROOT)/build/metal
METAL_RESULTS := $(METAL_BUILD)/results
METAL_SOURCE ?= $(METAL_ROOT)/build/backend/results/10_final.odb
METAL_START ?= $(METAL_BUILD)/start/10_final.odb
METAL_CPUS ?= 9-14
METAL_THREADS ?= 6

METAL_ENV = PROJECT_DIR=$(METAL_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	METAL_START=$(METAL_START) METAL_EDITED=$(METAL_EDITED) METAL_EDIT_NETS=$(METAL_EDIT_NETS) \
	METAL_NETS=$(METAL_RESULTS)/changed_nets.txt METAL_NET_LAYERS=$(METAL_RESULTS)/changed_net_layers.txt \
	METAL_UNROUTED_DEF=$(METAL_RESULTS)/metal_unrouted.def METAL_ROUTED_SCRATCH=$(METAL_RESULTS)/metal_scratch.odb \
	METAL_DRC=$(METAL_BUILD)/reports/metal_route_drc.rpt \
	METAL_FINAL_ODB=$(METAL_RESULTS)/metal_routed.odb METAL_FINAL_DEF=$(METAL_RESULTS)/metal_routed.def \
	METAL_CHECK=$(METAL_BUILD)/reports/metal_check.rpt METAL_AVOID=$(METAL_RESULTS)/metal_avoid.txt

# script, log name
define metal_session
	$(METAL_ENV) /usr/bin/time -f 'elapsed %e s, peak memory %M kB' taskset -c $(METAL_CPUS) \
		openroad -exit -no_init -threads $(METAL_THREADS) $(1) > $(METAL_BUILD)/logs/$(2).log 2>&1 \
		|| { tail -n 30 $(METAL_BUILD)/logs/$(2).log; exit 1; }
	@tail -n 1 $(METAL_BUILD)/logs/$(2).log
endef

.PHONY: metal-start metal-route held-layers held-layers-fails

metal-start:
	@mkdir -p $(dir $(METAL_START))
	cp $(METAL_SOURCE) $(METAL_START)
	cp $(METAL_SOURCE:.odb=.def) $(METAL_START:.odb=.def)

# The rule check of each pass adds its markers to the avoid list, which the
# next pass's route keeps the changed nets out of. Three passes at most.
METAL_PASSES ?= 3

metal-route:
	@mkdir -p $(METAL_RESULTS) $(METAL_BUILD)/logs $(METAL_BUILD)/reports
	$(call metal_session,$(METAL_ROOT)/flow/metal_prepare.tcl,metal_prepare)
	rm -f $(METAL_RESULTS)/metal_avoid.txt
	for pass in $$(seq $(METAL_PASSES)); do \
		$(METAL_ENV) METAL_PASS=$$pass /usr/bin/time -f 'elapsed %e s, peak memory %M kB' taskset -c $(METAL_CPUS) \
			openroad -exit -no_init -threads $(METAL_THREADS) $(METAL_ROOT)/flow/metal_route.tcl \
			> $(METAL_BUILD)/logs/metal_route_$$pass.log 2>&1 || { tail -n 30 $(METAL_BUILD)/logs/metal_route_$$pass.log; exit 1; }; \
		$(METAL_ENV) openroad -exit -no_init -threads 1 $(METAL_ROOT)/flow/metal_splice.tcl \
			> $(METAL_BUILD)/logs/metal_splice_$$pass.log 2>&1 || { tail -n 30 $(METAL_BUILD)/logs/metal_splice_$$pass.log; exit 1; }; \
		if $(METAL_ENV) taskset -c $(METAL_CPUS) openroad -exit -no_init -threads $(METAL_THREADS) \
				$(METAL_ROOT)/flow/metal_check.tcl > $(METAL_BUILD)/logs/metal_check_$$pass.log 2>&1; then \
			grep '^metal check' $(METAL_BUILD)/logs/metal_check_$$pass.log; break; fi; \
		grep '^metal check: [0-9]' $(METAL_BUILD)/logs/metal_check_$$pass.log; \
		if [ $$pass = $(METAL_PASSES) ]; then echo "metal route: rule markers left after $$pass passes"; exit 1; fi; \
	done
	cat $(METAL_RESULTS)/changed_net_layers.txt

# HELD LAYERS CHECK
HELD_FINAL ?= $(METAL_RESULTS)/metal_routed.odb
HELD_RUN = $(METAL_ENV) HELD_START=$(METAL_START) HELD_NETS=$(METAL_RESULTS)/changed_nets.txt \
	taskset -c $(METAL_CPUS) openroad -exit -no_init $(METAL_ROOT)/scripts/held_layers.tcl

held-layers:
	@mkdir -p $(METAL_BUILD)/logs
	HELD_FINAL=$(HELD_FINAL) $(HELD_RUN) > $(METAL_BUILD)/logs/held_layers.log 2>&1; status=$$?; \
	grep -v '^\[INFO' $(METAL_BUILD)/logs/held_layers.log | sed -n '/^cells:/,$$p'; exit $$status

# The check must fail when one M5 segment of a held net in the routed DEF is
# moved by one track (80 nm).
held-layers-fails:
	awk 'BEGIN { moved = 0 } /^NETS / { nets = 1 } \
		nets && !moved && match($$0, /M5 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/) { \
			split(substr($$0, RSTART, RLENGTH), field, " "); \
			sub(/M5 \( [0-9]+ /, "M5 ( " (field[3] + 80) " "); moved = 1 } { print }' \
		$(METAL_RESULTS)/metal_routed.def > $(METAL_RESULTS)/metal_moved_wire.def
	if HELD_FINAL=$(METAL_RESULTS)/metal_moved_wire.def $(HELD_RUN) > $(METAL_BUILD)/logs/held_layers_moved.log 2>&1; then \
		echo "held-layers passed a moved M5 wire"; exit 1; \
	fi
	grep -v '^\[INFO' $(METAL_BUILD)/logs/held_layers_moved.log | sed -n '/^cells:/,$$p'
	grep -q '^  gone from M5 and up' $(METAL_BUILD)/logs/held_layers_moved.log
	grep -q '^held layers: FAIL' $(METAL_BUILD)/logs/held_layers_moved.log
