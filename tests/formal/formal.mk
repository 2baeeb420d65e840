# PROOFS
# Each proof must pass. Its harness is also run with a property that the design
# breaks, which must end in a counterexample, so that a harness whose checker is
# never bound or never reached cannot pass.
FORMAL_DIR ?= build/formal
FORMAL_PROOFS = intake_state

.PHONY: formal

CI_TARGETS += formal

formal:
	@mkdir -p $(FORMAL_DIR)
	@for proof in $(FORMAL_PROOFS); do \
	  $(on_check_cores) sby -f -d $(FORMAL_DIR)/$$proof-proof tests/formal/$$proof.sby proof \
	    > $(FORMAL_DIR)/$$proof-proof.log 2>&1; \
	  if [ $$? -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" $(FORMAL_DIR)/$$proof-proof.log; then \
	    tail -20 $(FORMAL_DIR)/$$proof-proof.log; echo "FAIL $$proof: not proved"; exit 1; \
	  fi; \
	  $(on_check_cores) sby -f -d $(FORMAL_DIR)/$$proof-broken tests/formal/$$proof.sby broken \
	    > $(FORMAL_DIR)/$$proof-broken.log 2>&1; \
	  if ! grep -q "DONE (FAIL, rc=2)" $(FORMAL_DIR)/$$proof-broken.log; then \
	    tail -20 $(FORMAL_DIR)/$$proof-broken.log; echo "FAIL $$proof: the broken property was not refuted"; exit 1; \
	  fi; \
	  echo "PASS $$proof: proved, and the broken property refuted"; \
	done
