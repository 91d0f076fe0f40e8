# Synthesis and equivalence of the ECO's patched copy, with the release's
# synthesis script and equivalence job

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/applied constraints/tuff_fps_func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_SOURCES))

.PHONY: eco-synth eco-equivalence eco-equivalence-negative
eco-synth: $(ECO_SYNTH_NETLIST)

# The ECO's final netlist against the patched RTL, in a make of its own
# that takes the patched copy as the design and never rebuilds the netlists
ECO_EQ_MAKE = $(MAKE) --no-print-directory -o $(ECO_SYNTH_NETLIST) -o $(ECO_FLOW_DIR)/final.v \
  EQ_PLACED_NETLIST=$(ECO_FLOW_DIR)/final.v

eco-equivalence: $(ECO_FLOW_DIR)/final.v $(ECO_SYNTH_NETLIST)
	$(ECO_EQ_MAKE) EQ_PLACED_DIR=$(ECO_DIR)/eq_final RTL_FILES="$(ECO_RTL_FILES)" \
	  SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) $(ECO_DIR)/eq_final/equivalent

# The same netlist against the released RTL must be unequal (exit 1)
eco-equivalence-negative: $(ECO_FLOW_DIR)/final.v $(SYNTH_NETLIST)
	rm -rf $(ECO_DIR)/eq_released
	! $(ECO_EQ_MAKE) -o $(SYNTH_NETLIST) EQ_PLACED_DIR=$(ECO_DIR)/eq_released $(ECO_DIR)/eq_released/equivalent
	grep -q '^eqcheck exit 1 ' $(ECO_DIR)/eq_released/eqcheck.log
	@echo "eco-equivalence-negative: the ECO's netlist differs from the released RTL"
