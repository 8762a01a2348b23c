RESET_START_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RESET_START_RUN = RESET_START_BUILD=$(RESET_START_ROOT)/build/reset_start $(RESET_START_ROOT)/tests/resets/run_reset_start.sh

.PHONY: reset-start reset-start-fails

# PORT OUTPUTS FROM A RANDOM START STATE
reset-start:
	$(RESET_START_RUN)

# The wake takes the core reset from the synchronizer's output, one edge late.
# A gated output is then high at the 4th edge after some power-ups, and the
# check must see it.
reset-start-fails:
	$(RESET_START_RUN) --expect-fail
