# The project's own checks of the placed design

CHECK_DEF ?= $(FLOW_DIR)/5_place.def
OPENROAD ?= openroad -exit -no_init

.PHONY: check-floorplan check-floorplan-negative

check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) scripts/check_floorplan.tcl \
	  | tee $(FLOW_DIR)/reports/check_floorplan.rpt | grep -E "^(PASS|FAIL)|FLOORPLAN"
	grep -q "^FLOORPLAN CHECK PASS" $(FLOW_DIR)/reports/check_floorplan.rpt

# A placed DEF with one SRAM turned by 90 degrees must fail the check
check-floorplan-negative: $(CHECK_DEF)
	sed -f tests/cases/floorplan_rotated_sram.sed $(CHECK_DEF) > $(FLOW_DIR)/rotated_sram.def
	! cmp -s $(CHECK_DEF) $(FLOW_DIR)/rotated_sram.def
	! CHECK_DEF=$(FLOW_DIR)/rotated_sram.def PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/reports/check_floorplan_negative.rpt 2>&1
	grep -q "^FAIL  sram_orientation" $(FLOW_DIR)/reports/check_floorplan_negative.rpt
	@echo "check-floorplan-negative: the turned SRAM was refused"

CHECK_SDC ?= constraints/tuff_fps_func.sdc

.PHONY: check-flow check-flow-negative

check-flow: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(CHECK_SDC) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) scripts/check_flow.tcl \
	  > $(FLOW_DIR)/reports/check_flow.rpt 2>&1; grep -E "^(PASS|FAIL|      )|FLOW CHECK" $(FLOW_DIR)/reports/check_flow.rpt
	grep -q "^FLOW CHECK PASS" $(FLOW_DIR)/reports/check_flow.rpt

# An SDC with an exception that names no pin must fail the check
check-flow-negative: $(CHECK_DEF)
	! CHECK_DEF=$(CHECK_DEF) CHECK_SDC=tests/cases/unmatched_constraint.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) scripts/check_flow.tcl > $(FLOW_DIR)/reports/check_flow_negative.rpt 2>&1
	grep -q "^FAIL  constraints .* 1 names that match nothing" $(FLOW_DIR)/reports/check_flow_negative.rpt
	@echo "check-flow-negative: the unmatched constraint was refused"
