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
