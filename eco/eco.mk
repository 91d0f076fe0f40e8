# ECO 1: the Freeze command on the routed layout of release 1.1
#
# The released RTL, model and bench stay as they are. Their patched copies
# live under $(ECO_SRC), the patched netlist is synthesized by the same
# script, and the patch found between the two netlists is placed and
# routed on the release's final database.

ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_EDITS = $(ECO_PATCH_DIR)/edits.tcl
ECO_CONE_REPORT = $(ECO_PATCH_DIR)/cone.rpt
ECO_SIGNOFF_CONFIG = signoff/tuff_fps_eco1.toml
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/tuff_fps.v
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_RTL_SOURCES = $(filter %_pkg.sv,$(ECO_RTL_FILES)) $(filter-out %_pkg.sv,$(ECO_RTL_FILES))

# Patched copies
# The copy holds what the patches touch and what the bench builds from, so
# make -C $(ECO_SRC)/tb runs the patched bench as tb/ runs the released one.
ECO_COPIED = $(RTL_FILES) model/fps_ref.sv $(wildcard tb/*.sv tb/models/*.sv) tb/Makefile design.json

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_COPIED) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"model/fps_ref.sv"|"$(ECO_SRC)/model/fps_ref.sv"|' \
	  -e 's|"tb/tuff_fps_tb.sv"|"$(ECO_SRC)/tb/tuff_fps_tb.sv"|' design.json > $(ECO_SRC)/design.json
	test $$(grep -c '"$(ECO_SRC)/' $(ECO_SRC)/design.json) -eq $$(( $(words $(RTL_FILES)) + 3 ))
	touch $@

.PHONY: eco-sources eco-bench
eco-sources: $(ECO_SRC)/applied

# The patched bench, every run with its wall time
eco-bench: $(ECO_SRC)/applied
	$(MAKE) -C $(ECO_SRC)/tb bench

# The patch
# The cone finder reads the synthesis libraries for the cells' functions.
$(ECO_EDITS): scripts/eco_cone.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_PATCH_DIR)
	python3 scripts/eco_cone.py --base $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	  $(addprefix --lib ,$(CELL_LIBS)) --edits $@ --report $(ECO_CONE_REPORT)

# The cone finder must refuse two netlists without a difference
.PHONY: eco-patch eco-patch-negative
eco-patch: $(ECO_EDITS)

eco-patch-negative: scripts/eco_cone.py $(SYNTH_NETLIST)
	@mkdir -p $(ECO_PATCH_DIR)
	! python3 scripts/eco_cone.py --base $(SYNTH_NETLIST) --patched $(SYNTH_NETLIST) \
	  $(addprefix --lib ,$(CELL_LIBS)) --edits $(ECO_PATCH_DIR)/negative.tcl --report $(ECO_PATCH_DIR)/negative.rpt \
	  > $(ECO_PATCH_DIR)/negative.log 2>&1
	grep -q "nothing to patch" $(ECO_PATCH_DIR)/negative.log
	@echo "eco-patch-negative: two equal netlists gave no patch"

# Room for the patch
# Track usage of the release's routed layout in 20 um south and west of
# the notch's inside corner, beside the decision register, and over the
# south half of the block.
ECO_ROOM_REPORT = $(ECO_PATCH_DIR)/room.rpt

$(ECO_ROOM_REPORT): scripts/route_usage.py $(FLOW_DIR)/final.def eco/eco.mk
	@mkdir -p $(ECO_PATCH_DIR)
	location=$$(awk '/^ *- u_selector.decision_q.* PLACED / {for (i = 1; i <= NF; i++) if ($$i == "(") \
	  {printf "%.1f %.1f", $$(i + 1) / 1000, $$(i + 2) / 1000; exit}}' $(FLOW_DIR)/final.def); \
	set -- $$location; test -n "$$2" || { echo "no placed decision register in $(FLOW_DIR)/final.def"; exit 1; }; \
	python3 scripts/route_usage.py $(FLOW_DIR)/final.def --window corner_south=68,157,108.5,177 --window corner_west=68,177,88.5,197 \
	  --window decision_reg=$$(awk -v x=$$1 -v y=$$2 'BEGIN {printf "%.1f,%.1f,%.1f,%.1f", x - 15, y - 15, x + 15, y + 15}') \
	  --window south_half=0,0,177.1,177.1 > $@
	cat $@

.PHONY: eco-room eco-room-negative
eco-room: $(ECO_ROOM_REPORT)

# The placed DEF has no wires, which the usage report must refuse
eco-room-negative: scripts/route_usage.py $(FLOW_DIR)/5_place.def
	@mkdir -p $(ECO_PATCH_DIR)
	! python3 scripts/route_usage.py $(FLOW_DIR)/5_place.def --window corner_south=68,157,108.5,177 \
	  > $(ECO_PATCH_DIR)/room_negative.log 2>&1
	grep -q "no units, tracks or routed segments" $(ECO_PATCH_DIR)/room_negative.log
	@echo "eco-room-negative: the DEF without wires was refused"

# Layout stages
ECO_ENV = FLOW_DIR=$(ECO_FLOW_DIR) ECO_BASE_DIR=$(FLOW_DIR) ECO_BASE_SPEF=$(FLOW_DIR)/7_1_eco.spef ECO_EDITS=$(ECO_EDITS)

define eco_stage
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	@start=$$(date +%s); \
	echo "$(PNR) $(1)"; \
	$(ECO_ENV) $(PNR) $(1) > $(ECO_FLOW_DIR)/logs/$(2).log 2>&1 || { tail -30 $(ECO_FLOW_DIR)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(ECO_FLOW_DIR)/reports/times.txt
endef

define eco_extract
	EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) $(EXTRACTOR) flow/extract.tcl > $(ECO_FLOW_DIR)/logs/$(3).log 2>&1 \
	  || { tail -30 $(ECO_FLOW_DIR)/logs/$(3).log; exit 1; }
endef

$(ECO_FLOW_DIR)/eco1_route.odb: flow/functional_eco.tcl flow/corners.tcl flow/modes.tcl $(ECO_EDITS) $(ECO_ROOM_REPORT) \
                                $(FLOW_DIR)/8_finish.odb $(FLOW_DIR)/7_1_eco.spef $(FLOW_SDC) $(FLOW_SHIFT_SDC)
	$(call eco_stage,flow/functional_eco.tcl,functional_eco)

$(ECO_FLOW_DIR)/eco1_route.spef: flow/extract.tcl $(ECO_FLOW_DIR)/eco1_route.odb
	$(call eco_extract,$(ECO_FLOW_DIR)/eco1_route.def,$@,eco1_route_extract)

$(ECO_FLOW_DIR)/7_1_eco.odb: flow/functional_eco_timing.tcl flow/corners.tcl flow/modes.tcl \
                             $(ECO_FLOW_DIR)/eco1_route.odb $(ECO_FLOW_DIR)/eco1_route.spef
	$(call eco_stage,flow/functional_eco_timing.tcl,functional_eco_timing)

$(ECO_FLOW_DIR)/7_1_eco.def: $(ECO_FLOW_DIR)/7_1_eco.odb

$(ECO_FLOW_DIR)/7_1_eco.spef: flow/extract.tcl $(ECO_FLOW_DIR)/7_1_eco.odb
	$(call eco_extract,$(ECO_FLOW_DIR)/7_1_eco.def,$@,7_1_eco_extract)

# The release's own finish stage: fill, supply connections, final DEF and netlist
$(ECO_FLOW_DIR)/8_finish.odb: flow/finish.tcl flow/corners.tcl $(ECO_FLOW_DIR)/7_1_eco.odb
	$(call eco_stage,flow/finish.tcl,8_finish)

$(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v: $(ECO_FLOW_DIR)/8_finish.odb

$(ECO_FLOW_DIR)/final.gds: flow/gds.py $(ECO_FLOW_DIR)/8_finish.odb
	$(PYTHON_EXE) flow/gds.py $(ECO_FLOW_DIR)/final.def $@ > $(ECO_FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail -30 $(ECO_FLOW_DIR)/logs/gds.log; exit 1; }

# The chains are the release's: the ECO adds and moves no flop.
$(ECO_FLOW_DIR)/reports/scan_chains.rpt: $(FLOW_DIR)/reports/scan_chains.rpt $(ECO_FLOW_DIR)/8_finish.odb
	cp $< $@

# Pictures of the ECO's layout with its cells marked
ECO_PICTURE ?= runs/eco1.png
ECO_PICTURE_CLOSE ?= runs/eco1_close.png
$(ECO_PICTURE) $(ECO_PICTURE_CLOSE) &: flow/eco_picture.tcl $(ECO_FLOW_DIR)/8_finish.odb
	QT_QPA_PLATFORM=offscreen ECO_PICTURE=$(ECO_PICTURE) ECO_PICTURE_CLOSE=$(ECO_PICTURE_CLOSE) \
	  ECO_PICTURE_DEF=$(ECO_FLOW_DIR)/final.def ECO_PICTURE_MARK='eco1_*' \
	  $(LAYOUT_VIEWER) $< > $(ECO_FLOW_DIR)/logs/picture.log 2>&1 || { tail -30 $(ECO_FLOW_DIR)/logs/picture.log; exit 1; }

.PHONY: eco eco-gds eco-picture
eco-gds: $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/7_1_eco.spef $(ECO_FLOW_DIR)/reports/scan_chains.rpt
eco-picture: $(ECO_PICTURE) $(ECO_PICTURE_CLOSE)
eco: eco-gds eco-equivalence

# Own checks of the ECO's layout
# They run in a make of their own on the ECO's folder, which takes its
# databases as built, so that the release's stage rules are never applied
# to that folder.
ECO_BUILT = $(addprefix -o $(ECO_FLOW_DIR)/,7_1_eco.odb 7_1_eco.def 7_1_eco.spef 8_finish.odb final.def final.v final.gds \
  reports/scan_chains.rpt)
ECO_OWN_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) $(ECO_BUILT) \
  -o $(ECO_SYNTH_NETLIST) -o $(FLOW_DIR)/8_finish.odb \
  FOUR_STATE_NETLIST=$(ECO_SYNTH_NETLIST) FOUR_STATE_DIR=$(ECO_DIR)/sim_four_state SCAN_DIR=$(ECO_DIR)/sim_scan

.PHONY: eco-own-checks
eco-own-checks: eco-gds
	status=0; \
	for check in $(SIGNOFF_OWN); do \
	  $(ECO_OWN_MAKE) $$check CHECK_DEF=$(ECO_FLOW_DIR)/final.def SCAN_NETLIST=$(ECO_FLOW_DIR)/final.v || status=1; \
	done; \
	$(ECO_OWN_MAKE) sim-four-state FOUR_STATE_NETLIST=$(ECO_FLOW_DIR)/final.v \
	  FOUR_STATE_DIR=$(ECO_DIR)/sim_four_state_final FOUR_STATE_PLUSARGS=+test_pins_low || status=1; \
	exit $$status

# Hand-off views of the ECO's layout, with their checks and the top trial,
# and the abstract compared with the release's
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff

.PHONY: eco-handoff eco-handoff-compare
eco-handoff: eco-gds
	$(ECO_OWN_MAKE) HANDOFF_DIR=$(ECO_HANDOFF_DIR) TOP_TRIAL_DIR=$(ECO_DIR)/top_trial \
	  GRAY_REPORT=$(ECO_FLOW_DIR)/reports/gray_report.rpt handoff
	$(MAKE) --no-print-directory eco-handoff-compare

eco-handoff-compare: $(HANDOFF_DIR)/tuff_fps.lef
	@for view in tuff_fps.lef; do \
	  if cmp -s $(HANDOFF_DIR)/$$view $(ECO_HANDOFF_DIR)/$$view; then \
	    echo "$$view: the ECO's equals the release's"; \
	  else \
	    echo "$$view: the ECO's differs from the release's in $$(diff $(HANDOFF_DIR)/$$view $(ECO_HANDOFF_DIR)/$$view | grep -c '^[<>]') lines"; \
	  fi; \
	done
