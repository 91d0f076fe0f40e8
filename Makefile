# Tuff-FPS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Tool commands and settings first, so that the flow's defaults yield to them
include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include model/model.mk
include formal/formal.mk
include tools/mutant_proofs.mk

# Checks of the netlists after the flow, which need its folders
include tools/equivalence_placed.mk
include tools/gate_models.mk
include tools/sim_four_state.mk
include tools/sim_scan.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/tuff_fps.toml

# Extra options of the whole run, such as --record after a change that
# moves the recorded figures, or --release for the release bars
SIGNOFF_FLAGS ?=

.PHONY: all synth equivalence bench far-release signoff-bench signoff-early signoff bench-negative ci

all: synth place

synth: $(SYNTH_NETLIST)

equivalence: $(EQ_RESULT)

$(FLOW_DIR)/5_place.def: $(FLOW_DIR)/5_place.odb

# Our own run of the testbench, every run with its wall time
bench:
	$(MAKE) -C tb bench

# The sign-off command's function checks on the sources
signoff-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench

# Constraints and taps of the placed design, before routing
signoff-early: $(FLOW_DIR)/5_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.def --out build/signoff_early

# Every check of the sign-off command on the finished layout, then our own
# checks of what it does not measure. Each step runs even if one before it
# failed, and the target fails if any did. The four-state run takes the
# synthesized netlist with every input unknown at power-up, and the final
# netlist with the test pins low from power-up, since its scan flops have
# no asynchronous reset and an unknown scan_en keeps any reset from acting.
SIGNOFF_OWN = clock-report clock-slew gray-report slvt-share check-floorplan sim-four-state sim-scan

signoff: gds eco
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$check CHECK_DEF=$(FLOW_DIR)/final.def SCAN_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	done; \
	$(MAKE) --no-print-directory sim-four-state FOUR_STATE_NETLIST=$(FLOW_DIR)/final.v \
	  FOUR_STATE_DIR=build/sim_four_state_final FOUR_STATE_PLUSARGS=+test_pins_low || status=1; \
	$(MAKE) --no-print-directory tied-inputs TIED_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	md5sum $(FLOW_DIR)/final.def; \
	exit $$status

# The far-apart releases outside the sign-off list
far-release:
	$(MAKE) -C tb far-release

# The bench's own refusals: a missing or foreign core period, a skew search
# run that fails without an alarm, a read latency over its bound, and the
# release_alarm skew under its boundary
bench-negative:
	$(MAKE) -C tb period-negative covered-sweep-negative latency latency-negative release-boundary release-boundary-negative

# What every landing must pass
ci: signoff-bench far-release formal mutant-proofs mutant-proofs-negative synth floorplan-negative place \
    check-flow check-flow-negative check-floorplan check-floorplan-negative equivalence-placed signoff-early \
    bench-negative clock-slew-limit clock-slew-limit-negative tied-inputs tied-inputs-negative
