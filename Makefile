SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/lib/kit.mk
include flow/rtu_tile/rules.mk
-include flow/rtu_top/rules.mk

LEVEL_CONFIGS := $(filter-out %.limits.toml,$(wildcard signoff/*.toml))

.PHONY: ci bench signoff handoff clean-tile

# CI
# The benches at every level, the tile through placement with its checks, and
# whatever the top's rules add.
ci: bench $(CI_TARGETS)

bench:
	@for config in $(LEVEL_CONFIGS); do \
	  signoff run $$config --only lock,design,bench || exit 1; \
	done

# OUTSIDE CI
signoff: $(SIGNOFF_TARGETS)

handoff: $(HANDOFF_TARGETS)

clean-tile:
	rm -rf $(TILE_DIR)
