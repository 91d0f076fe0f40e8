# Four-state run of the synthesized netlist from power-up

FOUR_STATE_NETLIST ?= $(SYNTH_NETLIST)
FOUR_STATE_DIR ?= build/sim_four_state
FOUR_STATE_SEED ?= 1
FOUR_STATE_PLUSARGS ?=
FOUR_STATE_SOURCES = $(sort $(wildcard tb/models/*.sv)) $(FOUR_STATE_NETLIST) tests/four_state_tb.sv
FOUR_STATE_SIM = $(POPPY) sim -f $(GATE_MODELS) $(FOUR_STATE_SOURCES) --top four_state_tb \
                   -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) \
                   --seed $(FOUR_STATE_SEED) $(FOUR_STATE_PLUSARGS)

.PHONY: sim-four-state sim-four-state-negative

sim-four-state: $(GATE_MODELS) $(FOUR_STATE_SOURCES)
	mkdir -p $(FOUR_STATE_DIR)
	start=$$(date +%s.%N); status=0; \
	$(FOUR_STATE_SIM) > $(FOUR_STATE_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^(four-state|FOUR STATE)|[Ee]rror' $(FOUR_STATE_DIR)/run.log | head -20; \
	printf 'sim-four-state: exit %s after %.1f s\n' $$status "$$(echo "$$(date +%s.%N) - $$start" | bc)"; \
	test $$status -eq 0 && grep -q '^FOUR STATE PASS' $(FOUR_STATE_DIR)/run.log

# core_rst_n is released without ever being asserted, which must leave
# the core's outputs unknown and fail the run
sim-four-state-negative: $(GATE_MODELS) $(FOUR_STATE_SOURCES)
	mkdir -p $(FOUR_STATE_DIR)
	! $(FOUR_STATE_SIM) +skip_core_reset > $(FOUR_STATE_DIR)/negative.log 2>&1
	grep -E '^(four-state|FOUR STATE)|[Ee]rror' $(FOUR_STATE_DIR)/negative.log | head -20
	grep -q '^FOUR STATE FAIL' $(FOUR_STATE_DIR)/negative.log
	@echo "sim-four-state-negative: the run without core reset failed"
