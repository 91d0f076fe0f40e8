# The kit's cell models for runs of netlists in the simulator

POPPY ?= poppy
GATE_MODEL_DIR ?= build/gate_models
KIT_CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_MODELS = $(filter-out %/dff.v,$(wildcard $(KIT_CELL_MODEL_DIR)/*.v))
GATE_MODELS = $(GATE_MODEL_DIR)/cells.f

# The kit models only the RVT cells. The LVT and SLVT cells have the same
# functions, so renamed copies stand in for them, kept in the build folder.
# dff.v is left out: it models DFFHQNx1 to x3 a second time, without the
# kit's tables.
$(GATE_MODELS): tools/gate_models.mk $(KIT_CELL_MODELS)
	@test -n "$(strip $(KIT_CELL_MODELS))" || { echo "no cell models under $(KIT_CELL_MODEL_DIR)"; exit 1; }
	rm -rf $(GATE_MODEL_DIR)
	mkdir -p $(GATE_MODEL_DIR)
	for vt in L SL; do \
	  for model in $(KIT_CELL_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(GATE_MODEL_DIR)/$$(basename $$model .v)_$$vt.v || exit 1; \
	  done; \
	done
	{ printf '%s\n' $(KIT_CELL_MODELS); ls $(abspath $(GATE_MODEL_DIR))/*_L.v $(abspath $(GATE_MODEL_DIR))/*_SL.v; } > $@.tmp
	mv $@.tmp $@
