# Equivalence of the placed netlist with the RTL, in functional mode

EQ_PLACED_DIR ?= build/eq_placed
EQ_PLACED_NETLIST ?= $(FLOW_DIR)/5_place.v
EQ_PLACED_WALL ?= 1800
EQ_PLACED_EDIT ?=

$(FLOW_DIR)/5_place.v: $(FLOW_DIR)/5_place.odb

# Placement may pick any threshold voltage that the flow reads.
PLACED_VT = RVT LVT SLVT
PLACED_CELL_LIBS = $(foreach vt,$(PLACED_VT),$(foreach family,SEQ INVBUF SIMPLE AO OA,\
                     $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
EQ_PLACED_LIBERTY = [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(PLACED_CELL_LIBS) $(MACRO_LIBS),'$(lib)')))]

.PHONY: equivalence-placed equivalence-placed-negative
equivalence-placed: $(EQ_PLACED_DIR)/equivalent

# The scan outputs are taken off the reference and off a copy of the
# netlist, where the port becomes a wire. The job holds scan_en and
# test_mode at 0, so only the functional mode is compared.
$(EQ_PLACED_DIR)/equivalent: $(EQ_PLACED_NETLIST) $(RTL_FILES) $(SYNTH_NETLIST) \
                             tools/tuff_fps_placed.eq.yaml tools/equivalence_placed.mk
	@test -n "$(strip $(PLACED_CELL_LIBS))" || { echo "no slow-corner Liberty under $(LIB_DIR)"; exit 1; }
	rm -rf $(EQ_PLACED_DIR)
	mkdir -p $(EQ_PLACED_DIR)/in
	perl -0pe 's/^(module tuff_fps\s*\(.*?\);)/(my $$h = $$1) =~ s{,\s*scan_out\b}{}; $$h/se;' \
	  -e 's/^\s*output\s*\[15:0\]\s*scan_out;/ wire [15:0] scan_out;/m' \
	  $(EQ_PLACED_NETLIST) > $(EQ_PLACED_DIR)/in/tuff_fps.v
	grep -q '^ wire \[15:0\] scan_out;' $(EQ_PLACED_DIR)/in/tuff_fps.v
	$(if $(EQ_PLACED_EDIT),sed -i.orig -f $(EQ_PLACED_EDIT) $(EQ_PLACED_DIR)/in/tuff_fps.v \
	  && ! cmp -s $(EQ_PLACED_DIR)/in/tuff_fps.v.orig $(EQ_PLACED_DIR)/in/tuff_fps.v \
	  && rm $(EQ_PLACED_DIR)/in/tuff_fps.v.orig)
	! sed -n '1,/;/p' $(EQ_PLACED_DIR)/in/tuff_fps.v | grep -q scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_PLACED_DIR)/in/
	$(GATESYN) ref --top tuff_fps -G EB_DEPTH=$(EB_DEPTH) $(addprefix --lib ,$(PLACED_CELL_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out --findings $(EQ_PLACED_DIR)/in/findings.txt -o $(EQ_PLACED_DIR)/in/ref.v $(RTL_SOURCES)
	sed "s|@LIBERTY@|$(EQ_PLACED_LIBERTY)|; s|@THREADS@|$(THREADS)|; s|@WALL@|$(EQ_PLACED_WALL)|" \
	  tools/tuff_fps_placed.eq.yaml > $(EQ_PLACED_DIR)/job.yaml
	cd $$(realpath $(EQ_PLACED_DIR)) && start=$$(date +%s) && status=0 \
	  && { $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log || status=$$?; } \
	  && echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee -a eqcheck.log \
	  && test $$status -eq 0
	touch $@

# One AND turned into an OR in the netlist copy must be found unequal (exit 1)
equivalence-placed-negative: $(EQ_PLACED_NETLIST)
	! $(MAKE) --no-print-directory EQ_PLACED_DIR=$(EQ_PLACED_DIR)_negative \
	  EQ_PLACED_EDIT=tests/cases/placed_gate_swap.sed $(EQ_PLACED_DIR)_negative/equivalent
	grep -q '^eqcheck exit 1 ' $(EQ_PLACED_DIR)_negative/eqcheck.log
	@echo "equivalence-placed-negative: the changed gate was found"
