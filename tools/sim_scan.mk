# Scan shift through every chain of the placed or routed netlist

SCAN_NETLIST ?= $(FLOW_DIR)/5_place.v
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.rpt
SCAN_DIR ?= build/sim_scan
SCAN_SEED ?= 1
SCAN_SOURCES = $(sort $(wildcard tb/models/*.sv)) $(SCAN_NETLIST) tests/scan_shift_tb.sv
scan_sim = $(POPPY) sim -f $(GATE_MODELS) $(sort $(wildcard tb/models/*.sv)) $(1) tests/scan_shift_tb.sv \
             --top scan_shift_tb -nospecify --timescale 1ns/1ps --threads $(THREADS) \
             --build-threads $(THREADS) --seed $(SCAN_SEED) +chain_report=$(SCAN_REPORT)

.PHONY: sim-scan sim-scan-negative

sim-scan: $(GATE_MODELS) $(SCAN_SOURCES) $(SCAN_REPORT)
	mkdir -p $(SCAN_DIR)
	start=$$(date +%s.%N); status=0; \
	$(call scan_sim,$(SCAN_NETLIST)) > $(SCAN_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^(chain|scan shift|SCAN SHIFT)|[Ee]rror' $(SCAN_DIR)/run.log | head -40; \
	printf 'sim-scan: exit %s after %.1f s\n' $$status "$$(echo "$$(date +%s.%N) - $$start" | bc)"; \
	test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/run.log

# Chain 8 expected one register longer, then one shorter, than it is, and
# a copy of the netlist with two scan inputs crossed: all three runs must fail
sim-scan-negative: $(GATE_MODELS) $(SCAN_SOURCES) $(SCAN_REPORT)
	mkdir -p $(SCAN_DIR)
	for delta in 1 -1; do \
	  ! $(call scan_sim,$(SCAN_NETLIST)) +length_change=8:$$delta > $(SCAN_DIR)/negative_$$delta.log 2>&1 || exit 1; \
	  grep -E '^chain  8|^scan shift|^SCAN SHIFT' $(SCAN_DIR)/negative_$$delta.log; \
	  grep -q '^SCAN SHIFT FAIL' $(SCAN_DIR)/negative_$$delta.log || exit 1; \
	done
	sed -f tests/cases/scan_inputs_crossed.sed $(SCAN_NETLIST) > $(SCAN_DIR)/crossed.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/crossed.v
	! $(call scan_sim,$(SCAN_DIR)/crossed.v) > $(SCAN_DIR)/negative_crossed.log 2>&1
	grep -E '^chain 1[23]|^scan shift|^SCAN SHIFT' $(SCAN_DIR)/negative_crossed.log
	grep -q '^SCAN SHIFT FAIL' $(SCAN_DIR)/negative_crossed.log
	rm $(SCAN_DIR)/crossed.v
	@echo "sim-scan-negative: both lengths one off and the crossed inputs were refused"
