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
FLOW_HOLD_MARGIN ?= 8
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
$(FLOW_DIR)/7_1_eco.odb: flow/eco.tcl flow/corners.tcl $(FLOW_DIR)/7_route.spef $(FLOW_SDC) $(FLOW_SHIFT_SDC)
$(FLOW_DIR)/8_finish.odb: flow/finish.tcl flow/corners.tcl $(FLOW_DIR)/7_1_eco.odb

# The routed wires are extracted from the stage's DEF by OpenROAD's own
# extractor with the cut resistances, as sign-off extracts them.
EXTRACTOR ?= openroad -exit -no_init

$(FLOW_DIR)/%.spef: flow/extract.tcl $(FLOW_DIR)/%.odb
	EXTRACT_DEF=$(FLOW_DIR)/$*.def EXTRACT_SPEF=$@ $(EXTRACTOR) flow/extract.tcl \
	  > $(FLOW_DIR)/logs/$*_extract.log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$*_extract.log; exit 1; }

$(FLOW_DIR)/final.def: $(FLOW_DIR)/8_finish.odb

# The GDS is streamed from the final DEF with the cells' own layouts.
$(FLOW_DIR)/final.gds: flow/gds.py $(FLOW_DIR)/8_finish.odb
	$(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/final.def $@ > $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/gds.log; exit 1; }

.PHONY: cts route eco finish gds
cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/7_1_eco.odb $(FLOW_DIR)/7_1_eco.spef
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
