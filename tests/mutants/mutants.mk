# MUTANT PROOFS
# Survivors of the sign-off mutant draw that are proved not to change the unit
# they sit in. Each mutant is made afresh from the frozen RTL by
# scripts/mutate.py. The formal proofs name their files under build/mutants.
MUTANT_BUILD = build/mutants
MUTANT_LIST ?= tests/mutants/proofs.toml
MUTANT_RUN_ON ?= taskset -c $(CHECK_CORES)
MUTANT_THREADS ?= $(CHECK_THREADS)
MUTANT_FORMAL_TIMEOUT ?= 1200
MUTANT_PROOFS = mutant-slab-valid-reset mutant-stack-walk-order mutant-push-ranks

.PHONY: mutant-proofs $(MUTANT_PROOFS)

mutant-proofs: $(MUTANT_PROOFS)
	@echo "mutant proofs: $(words $(MUTANT_PROOFS)) of $(words $(MUTANT_PROOFS)) proved"

# $(call mutate,name)
mutate = python3 scripts/mutate.py $(1) --list $(MUTANT_LIST) --out $(MUTANT_BUILD)/$(1)/rtl

# A formal proof passes only on its PASS line. A failure, an error, a time-out
# or an unknown result fails the goal.
# $(call formal_proof,name,sby_file)
formal_proof = rm -rf $(MUTANT_BUILD)/$(1)/sby && mkdir -p $(MUTANT_BUILD)/$(1) \
  && start=$$(date +%s) \
  && status=0 && timeout $(MUTANT_FORMAL_TIMEOUT) $(MUTANT_RUN_ON) sby -f $(2) -d $(MUTANT_BUILD)/$(1)/sby \
    > $(MUTANT_BUILD)/$(1)/sby.log 2>&1 || status=$$?; \
  echo "$(1) (formal): $$(grep -h 'DONE (' $(MUTANT_BUILD)/$(1)/sby.log | sed 's/.*DONE/DONE/'), $$(( $$(date +%s) - start )) s"; \
  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(MUTANT_BUILD)/$(1)/sby.log; then \
    grep -h 'failed assertion\|ERROR\|error:' $(MUTANT_BUILD)/$(1)/sby.log $(MUTANT_BUILD)/$(1)/sby/model/design.log 2> /dev/null | head -5; \
    echo "$(1): not proved (exit $$status)"; false; \
  fi

# Tile, control draw 97: the slab's valid pipeline without its reset
mutant-slab-valid-reset:
	@$(call mutate,slab_valid_reset)
	@THREADS=$(MUTANT_THREADS) $(MUTANT_RUN_ON) $(call prove_mutant,slab_valid_reset,slab_feed,rtl/rtu_pkg.sv tests/mutants/slab_feed.sv,$(MUTANT_BUILD)/slab_valid_reset/rtl,tests/mutants/clock.sdc,$(MUTANT_BUILD)/slab_valid_reset/proof,rst_n,16,scan_en)

# Top, draw 23: the walk order of one level taken from position
mutant-stack-walk-order:
	@$(call mutate,stack_walk_order)
	@$(call formal_proof,stack_walk_order,tests/mutants/stack_walk_order.sby)

# The rising ranks of one commit's pushes, which the stack proof assumes
mutant-push-ranks:
	@$(call formal_proof,push_ranks,tests/mutants/push_ranks.sby)
