# Formal proofs, run from the project root with `make -f formal/formal.mk formal`
# or by including this file. Each depth must PASS, and the negative case must
# FAIL on the one-bit step property, or the target fails.
SBY ?= sby
FORMAL_BUILD := $(abspath build/formal)
FORMAL_GOOD := depth6 depth7 depth8 depth9 depth10 depth11 depth12
FORMAL_NEGATIVE := negative_plain_depth12
FORMAL_NEGATIVE_PROPERTY := eb_gray_props.one_bit_step

.PHONY: formal
formal:
	@mkdir -p $(FORMAL_BUILD)
	@passed=0; failed=0; \
	for task in $(FORMAL_GOOD) $(FORMAL_NEGATIVE); do \
	  work=$(FORMAL_BUILD)/eb_gray_$$task; \
	  rm -rf $$work; \
	  (cd formal && $(SBY) -f -d $$work eb_gray.sby $$task) > $(FORMAL_BUILD)/eb_gray_$$task.log 2>&1; \
	  status=$$(cut -d' ' -f1 $$work/status 2>/dev/null); \
	  case " $(FORMAL_NEGATIVE) " in \
	    *" $$task "*) expected=FAIL ;; \
	    *) expected=PASS ;; \
	  esac; \
	  if [ "$$expected" = FAIL ] && ! grep -q "failed assertion $(FORMAL_NEGATIVE_PROPERTY) " $(FORMAL_BUILD)/eb_gray_$$task.log; then \
	    status="$${status:-NONE} (not on $(FORMAL_NEGATIVE_PROPERTY))"; \
	  fi; \
	  if [ "$$status" = "$$expected" ]; then \
	    echo "ok    eb_gray $$task: $$status as expected"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "MISS  eb_gray $$task: $${status:-no status} where $$expected is expected (log $(FORMAL_BUILD)/eb_gray_$$task.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "formal: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Delay line against sign-off mutant 100 (102 at release 1.0), whose in_ready_history keeps shifting during reset, under
# core resets of legal length (delay_line_mutant.sby). Both copies come from rtl/ through the seds of
# tests/cases at run time. The proof must PASS, and the copy whose write pointer keeps its value
# through reset must FAIL on outputs_agree. The copies take the clock gates' enables onto their
# registers, so the proof stays in one clock.
DELAY_LINE_MUTANT_DIR := $(FORMAL_BUILD)/delay_line_mutant
DELAY_LINE_CUT := tests/cases/delay_line_rams_cut.sed
DELAY_LINE_GATES := tests/cases/delay_line_gates_as_enables.sed
DELAY_LINE_RENAME := -e 's/^module fps_delay_line$$/module fps_delay_line_mutant/'

.PHONY: delay-line-copies mutant-proof-delay-line mutant-proof-delay-line-negative

delay-line-copies:
	@mkdir -p $(DELAY_LINE_MUTANT_DIR)
	sed -f $(DELAY_LINE_CUT) -f $(DELAY_LINE_GATES) rtl/fps_delay_line.sv > $(DELAY_LINE_MUTANT_DIR)/fps_delay_line.sv
	sed -f tests/cases/mutant_in_ready_history_unreset.sed -f $(DELAY_LINE_CUT) -f $(DELAY_LINE_GATES) $(DELAY_LINE_RENAME) \
	  rtl/fps_delay_line.sv > $(DELAY_LINE_MUTANT_DIR)/fps_delay_line_mutant.sv
	sed -f tests/cases/delay_line_wp_unreset.sed -f $(DELAY_LINE_CUT) -f $(DELAY_LINE_GATES) $(DELAY_LINE_RENAME) \
	  rtl/fps_delay_line.sv > $(DELAY_LINE_MUTANT_DIR)/fps_delay_line_wp_unreset.sv
	! cmp -s $(DELAY_LINE_MUTANT_DIR)/fps_delay_line.sv $(DELAY_LINE_MUTANT_DIR)/fps_delay_line_mutant.sv
	! cmp -s $(DELAY_LINE_MUTANT_DIR)/fps_delay_line.sv $(DELAY_LINE_MUTANT_DIR)/fps_delay_line_wp_unreset.sv

mutant-proof-delay-line: delay-line-copies
	work=$(FORMAL_BUILD)/delay_line_mutant_proof; rm -rf $$work; \
	(cd formal && $(SBY) -f -d $$work delay_line_mutant.sby proof) > $$work.log 2>&1; \
	status=$$(cut -d' ' -f1 $$work/status 2>/dev/null); \
	grep -E 'summary: (engine|successful|  failed)' $$work.log; \
	echo "mutant-proof-delay-line: $${status:-no status} (log $$work.log)"; \
	test "$$status" = PASS

mutant-proof-delay-line-negative: delay-line-copies
	work=$(FORMAL_BUILD)/delay_line_mutant_negative; rm -rf $$work; \
	(cd formal && $(SBY) -f -d $$work delay_line_mutant.sby negative) > $$work.log 2>&1; \
	status=$$(cut -d' ' -f1 $$work/status 2>/dev/null); \
	grep -E 'summary:   failed' $$work.log; \
	echo "mutant-proof-delay-line-negative: $${status:-no status} where FAIL is expected (log $$work.log)"; \
	test "$$status" = FAIL && grep -q 'failed assertion delay_line_mutant_miter.outputs_agree ' $$work.log

# Both proofs of surviving mutants, the reset synchronizer's by equivalence (tools/mutant_proofs.mk)
.PHONY: mutant-proofs mutant-proofs-negative
mutant-proofs: mutant-proof-rst-sync mutant-proof-delay-line
mutant-proofs-negative: mutant-proof-rst-sync-negative mutant-proof-delay-line-negative
