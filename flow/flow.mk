# Place and route, from the synthesized netlist to detailed placement

# PNR runs one Tcl script and exits, and tools/tools.mk may name another tool.
# The pictures need OpenROAD's GUI, which reads the DEF.
PNR ?= openroad -exit -no_init
LAYOUT_VIEWER ?= openroad -no_init -gui

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/tuff_fps.v
FLOW_SDC ?= constraints/tuff_fps_func.sdc
FLOW_THREADS ?= 4
FLOW_PICTURE ?= runs/place.png
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

export FLOW_DIR FLOW_NETLIST FLOW_SDC FLOW_THREADS FLOW_PICTURE PLATFORM_DIR

FLOW_SHIFT_SDC ?= constraints/tuff_fps_shift.sdc
FLOW_HOLD_MARGIN ?= 10
export FLOW_SHIFT_SDC FLOW_HOLD_MARGIN

FLOW_SCRIPTS := flow/libraries.tcl

# Each stage reads the database of the one before it.
$(FLOW_DIR)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_SCRIPTS) $(FLOW_NETLIST)
$(FLOW_DIR)/2_macro.odb: flow/macro.tcl $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/3_pdn.odb: flow/pdn.tcl $(FLOW_DIR)/2_macro.odb
$(FLOW_DIR)/4_scan.odb: flow/scan.tcl $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/5_place.odb: flow/place.tcl $(FLOW_DIR)/4_scan.odb $(FLOW_SDC)

$(FLOW_DIR)/%.odb:
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@start=$$(date +%s); \
	echo "$(PNR) $<"; \
	$(PNR) $< > $(FLOW_DIR)/logs/$*.log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$*.log; exit 1; }; \
	echo "$* $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/reports/times.txt

$(FLOW_PICTURE): flow/picture.tcl $(FLOW_DIR)/5_place.odb
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) $< > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/picture.log; exit 1; }

.PHONY: floorplan macro pdn scan place flow clean-flow
floorplan: $(FLOW_DIR)/1_floorplan.odb
macro: $(FLOW_DIR)/2_macro.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan: $(FLOW_DIR)/4_scan.odb
place: $(FLOW_DIR)/5_place.odb $(FLOW_PICTURE)
flow: place

clean-flow:
	rm -rf $(FLOW_DIR)

# Clock trees, routing and the final layout
$(FLOW_DIR)/6_cts.odb: flow/cts.tcl flow/corners.tcl $(FLOW_DIR)/5_place.odb $(FLOW_SDC) $(FLOW_SHIFT_SDC)
$(FLOW_DIR)/7_route.odb: flow/route.tcl flow/corners.tcl $(FLOW_DIR)/6_cts.odb $(FLOW_SDC) $(FLOW_SHIFT_SDC)
$(FLOW_DIR)/8_finish.odb: flow/finish.tcl flow/corners.tcl $(FLOW_DIR)/7_route.odb

$(FLOW_DIR)/final.def: $(FLOW_DIR)/8_finish.odb

# The GDS is streamed from the final DEF with the cells' own layouts.
$(FLOW_DIR)/final.gds: flow/gds.py $(FLOW_DIR)/8_finish.odb
	$(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/final.def $@ > $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/gds.log; exit 1; }

.PHONY: cts route finish gds
cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/7_route.odb
finish: $(FLOW_DIR)/8_finish.odb
gds: $(FLOW_DIR)/final.gds
flow: gds

# Picture of the routed layout, with its wires
ROUTE_PICTURE ?= runs/route.png

$(ROUTE_PICTURE): flow/picture.tcl $(FLOW_DIR)/8_finish.odb
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$@ FLOW_PICTURE_DEF=$(FLOW_DIR)/final.def FLOW_PICTURE_NETS=1 \
	  $(LAYOUT_VIEWER) $< > $(FLOW_DIR)/logs/route_picture.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/route_picture.log; exit 1; }

.PHONY: route-picture
route-picture: $(ROUTE_PICTURE)
flow: route-picture

# Hand-off views for the top level: GDS, abstract, timing models, netlist,
# parasitics, the constraints of each mode and the Gray-bus report
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS := $(HANDOFF_DIR)/tuff_fps.gds $(HANDOFF_DIR)/tuff_fps.v $(HANDOFF_DIR)/tuff_fps.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tuff_fps_$(corner).lib)
export HANDOFF_DIR

$(HANDOFF_DIR)/tuff_fps.lef: flow/handoff.tcl flow/corners.tcl $(FLOW_DIR)/8_finish.odb $(FLOW_SDC) $(FLOW_SHIFT_SDC)
	@mkdir -p $(HANDOFF_DIR)
	$(PNR) $< > $(HANDOFF_DIR)/handoff.log 2>&1 || { tail -30 $(HANDOFF_DIR)/handoff.log; exit 1; }

# A session for each corner, since with several corners loaded every model
# would get the slow corner's clock-to-output delays
$(HANDOFF_DIR)/tuff_fps_%.lib: flow/timing_model.tcl $(HANDOFF_DIR)/tuff_fps.lef
	HANDOFF_CORNER=$* $(PNR) $< > $(HANDOFF_DIR)/timing_model_$*.log 2>&1 \
	  || { tail -30 $(HANDOFF_DIR)/timing_model_$*.log; exit 1; }

$(HANDOFF_DIR)/tuff_fps.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/tuff_fps.v: $(FLOW_DIR)/8_finish.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/final.v $@

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) gray-report
	cp $(GRAY_REPORT) $(HANDOFF_DIR)/tuff_fps_gray_buses.rpt
	ls -l $(HANDOFF_DIR)

# A netlist grown past the utilization ceiling must stop the floorplan
# before it writes a database
OUTLINE_NEGATIVE_DIR ?= build/floorplan_negative

.PHONY: floorplan-negative
floorplan-negative: flow/floorplan.tcl $(FLOW_SCRIPTS) $(FLOW_NETLIST) tests/cases/outline_grown_netlist.sed
	@rm -rf $(OUTLINE_NEGATIVE_DIR)
	@mkdir -p $(OUTLINE_NEGATIVE_DIR)/reports
	sed -f tests/cases/outline_grown_netlist.sed $(FLOW_NETLIST) > $(OUTLINE_NEGATIVE_DIR)/grown.v
	! cmp -s $(FLOW_NETLIST) $(OUTLINE_NEGATIVE_DIR)/grown.v
	! FLOW_DIR=$(OUTLINE_NEGATIVE_DIR) FLOW_NETLIST=$(OUTLINE_NEGATIVE_DIR)/grown.v $(PNR) $< \
	  > $(OUTLINE_NEGATIVE_DIR)/floorplan.log 2>&1
	grep -E "cell area|utilization|outline" $(OUTLINE_NEGATIVE_DIR)/reports/floorplan.rpt
	grep -q "FLW-0002" $(OUTLINE_NEGATIVE_DIR)/floorplan.log
	test ! -e $(OUTLINE_NEGATIVE_DIR)/1_floorplan.odb
	@echo "floorplan-negative: the grown netlist was refused"

# Trial of the abstract at the top level: the block in a small top with a
# stand-in cell at every signal pin, routed by the detailed router
TOP_TRIAL_DIR ?= build/top_trial
TOP_TRIAL_LEF ?= $(HANDOFF_DIR)/tuff_fps.lef

.PHONY: top-trial top-trial-negative
top-trial: flow/top_trial.tcl $(TOP_TRIAL_LEF)
	@mkdir -p $(TOP_TRIAL_DIR)
	@rm -f $(TOP_TRIAL_DIR)/top_trial.rpt
	TOP_TRIAL_DIR=$(TOP_TRIAL_DIR) TOP_TRIAL_LEF=$(TOP_TRIAL_LEF) $(PNR) $< > $(TOP_TRIAL_DIR)/top_trial.log 2>&1; \
	  status=$$?; \
	  if test -s $(TOP_TRIAL_DIR)/top_trial.rpt; then cat $(TOP_TRIAL_DIR)/top_trial.rpt; else tail -30 $(TOP_TRIAL_DIR)/top_trial.log; fi; \
	  test $$status -eq 0 && grep -q "^TOP TRIAL PASS" $(TOP_TRIAL_DIR)/top_trial.rpt

# A stand-in moved off its wires after routing must count as one open net
top-trial-negative: flow/top_trial.tcl $(TOP_TRIAL_LEF)
	@mkdir -p $(TOP_TRIAL_DIR)_negative
	@rm -f $(TOP_TRIAL_DIR)_negative/top_trial.rpt
	! TOP_TRIAL_BREAK='rx0_data[0]' TOP_TRIAL_DIR=$(TOP_TRIAL_DIR)_negative TOP_TRIAL_LEF=$(TOP_TRIAL_LEF) \
	  $(PNR) $< > $(TOP_TRIAL_DIR)_negative/top_trial.log 2>&1
	sed -n '/^edge/,/^total/p' $(TOP_TRIAL_DIR)_negative/top_trial.rpt
	awk '$$1 == "west" && $$4 == 1 {found = 1} $$1 == "total" && $$4 != 1 {found = 0} END {exit !found}' \
	  $(TOP_TRIAL_DIR)_negative/top_trial.rpt
	@echo "top-trial-negative: the moved stand-in was counted as an open net"
