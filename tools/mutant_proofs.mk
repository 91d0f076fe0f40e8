# Equivalence proofs for surviving sign-off mutants (tools/README.rst, Proofs of mutants)

MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOF_WALL ?= 1800
MUTANT_PROOF = GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" THREADS=$(THREADS) WALL=$(MUTANT_PROOF_WALL) \
               CELL_LIBS="$(CELL_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" tools/mutant_proof.sh

RST_SYNC_PROOF_SOURCES = rtl/fps_rst_sync.sv formal/rst_sync_late_release.sv
DELAY_LINE_PROOF_SOURCES = rtl/fps_pkg.sv rtl/fps_clock_gate.sv rtl/fps_delay_line.sv rtl/dl_ram_256x128.sv rtl/dl_ram_256x32.sv \
                           formal/delay_line_legal_reset.sv

.PHONY: mutant-proof-rst-sync mutant-proof-rst-sync-negative mutant-eqcheck-delay-line

mutant-proof-rst-sync: $(MUTANT_PROOF_DIR)/rst_sync/equivalent

# Mutant 14, the first stage stuck at 1, against the original with the port reset released one
# edge earlier
$(MUTANT_PROOF_DIR)/rst_sync/equivalent: $(RST_SYNC_PROOF_SOURCES) tests/cases/mutant_release_first_stuck.sed \
                                        tools/rst_sync_mutant.eq.yaml tools/mutant_proof.sh
	$(MUTANT_PROOF) $(@D) tools/rst_sync_mutant.eq.yaml fps_rst_sync rst_sync_late_release \
	  rtl/fps_rst_sync.sv tests/cases/mutant_release_first_stuck.sed $(RST_SYNC_PROOF_SOURCES)
	touch $@

# The same mutant without the asynchronous clear must be found unequal (exit 1)
mutant-proof-rst-sync-negative:
	status=0; $(MUTANT_PROOF) $(MUTANT_PROOF_DIR)/rst_sync_negative tools/rst_sync_mutant.eq.yaml \
	  fps_rst_sync rst_sync_late_release rtl/fps_rst_sync.sv \
	  "tests/cases/mutant_release_first_stuck.sed tests/cases/rst_sync_clear_lost.sed" \
	  $(RST_SYNC_PROOF_SOURCES) || status=$$?; \
	test $$status -eq 1
	@echo "mutant-proof-rst-sync-negative: the synchronizer without its asynchronous clear was found unequal"

# Mutant 100 (102 at release 1.0) by equivalence behind a legal core reset. It ends without an answer (exit 2), so the
# proof in formal/ stands in; the target is kept to repeat the attempt.
mutant-eqcheck-delay-line:
	$(MUTANT_PROOF) $(MUTANT_PROOF_DIR)/delay_line tools/delay_line_mutant.eq.yaml delay_line_legal_reset \
	  delay_line_legal_reset rtl/fps_delay_line.sv tests/cases/mutant_in_ready_history_unreset.sed \
	  $(DELAY_LINE_PROOF_SOURCES)
