# Tool commands and settings for synthesis and equivalence

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# Place and route takes the flow's OpenROAD scripts as they are
PNR = laypnr -exit -no_init
THREADS ?= 4
EB_DEPTH ?= 12

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Slow-corner cells by threshold voltage, then the SRAM views
SYNTH_VT ?= RVT LVT
CELL_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach family,SEQ INVBUF SIMPLE AO OA,\
              $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib

RTL_FILES = $(sort $(wildcard rtl/*.sv))
RTL_SOURCES = $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/tuff_fps.v

# $(1) is the output folder, $(2) the sources in reading order
define synthesize
	@test -n "$(strip $(CELL_LIBS))" || { echo "no slow-corner Liberty under $(LIB_DIR)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	EB_DEPTH=$(EB_DEPTH) THREADS=$(THREADS) SYNTH_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  CELL_LIBS="$(CELL_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" RTL_SOURCES="$(2)" \
	  $(GATESYN) tools/synth.tcl 2>&1 | tee $(1)/synth.log
endef

$(SYNTH_NETLIST): $(RTL_FILES) constraints/tuff_fps_func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,$(SYNTH_DIR),$(RTL_SOURCES))

# Equivalence of the netlist with the RTL
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the resolved folder with its inputs one level below.
EQ_DIR ?= build/eq
EQ_RESULT = $(EQ_DIR)/equivalent

comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBERTY = [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)')))]

$(EQ_RESULT): $(SYNTH_NETLIST) tools/tuff_fps.eq.yaml
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(SYNTH_NETLIST) $(EQ_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/
	$(GATESYN) ref --top tuff_fps -G EB_DEPTH=$(EB_DEPTH) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_SOURCES)
	sed "s|@LIBERTY@|$(EQ_LIBERTY)|; s|@THREADS@|$(THREADS)|" tools/tuff_fps.eq.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log
	touch $@

# Presence of the team's tools, which no package manager brings
TEAM_TOOLS = $(GATESYN) $(firstword $(PNR)) $(EQCHECK) poppy

.PHONY: tools-check
tools-check:
	@status=0; \
	for tool in $(TEAM_TOOLS); do \
	  if command -v $$tool >/dev/null; then echo "found $$tool"; else echo "missing tool: $$tool"; status=1; fi; \
	done; \
	exit $$status
