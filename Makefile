SHELL := /bin/bash
# A check piped into tee or grep must fail its recipe when it fails.
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := ci

# CORES
# The flow, its checks and the benches run side by side in CI, each group on
# cores of its own, taken from the cores that make may run on, so that together
# they never ask for more than the machine has. Synthesis, layout and the early
# sign-off runs take the flow's cores, one job at a time, and the equivalence and
# floorplan checks take the check cores in the same way. The two benches share
# theirs.
CORE_SETS := $(shell python3 scripts/core_sets.py all)
FLOW_CORES ?= $(word 1,$(CORE_SETS))
CHECK_CORES ?= $(word 2,$(CORE_SETS))
CHECK_THREADS ?= 3
BENCH_CORES ?= $(word 3,$(CORE_SETS))
BENCH_THREADS ?= 3
# The whole sign-off runs take the bench cores, one run at a time, so that the
# tile's run goes on beside the top's layout.
SIGNOFF_CORES ?= $(BENCH_CORES)
SIGNOFF_JOBS ?= $(shell python3 scripts/core_sets.py count --cores $(SIGNOFF_CORES))
LOCK_DIR = $(TILE_DIR)/locks
on_flow_cores = flock $(LOCK_DIR)/flow taskset -c $(FLOW_CORES)
on_signoff_cores = flock $(LOCK_DIR)/signoff taskset -c $(SIGNOFF_CORES)
on_check_cores = THREADS=$(CHECK_THREADS) flock $(LOCK_DIR)/check taskset -c $(CHECK_CORES)
on_bench_cores = taskset -c $(BENCH_CORES)
RUN_ON = $(on_flow_cores)

# PYTHON PACKAGES
# The own checks import the packages of requirements.txt. A whole build stops at
# once where one of them is missing, rather than part-way through its run.
ifneq ($(filter signoff handoff pictures,$(MAKECMDGOALS)),)
ifneq ($(shell python3 scripts/check_packages.py requirements.txt >&2; echo $$?),0)
$(error Python packages are missing, see above)
endif
endif

include tools/tools.mk
include flow/lib/kit.mk
include tools/scan.mk
include tools/activity.mk
include flow/rtu_tile/rules.mk
include flow/rtu_tile/route.mk
-include flow/rtu_top/rules.mk
include flow/targets.mk
include flow/handoff.mk
include tests/activity/activity.mk
include flow/timing/timing.mk
include tests/scan/scan.mk
include tests/formal/formal.mk
include tests/mutants/mutants.mk

$(shell mkdir -p $(LOCK_DIR))

LEVEL_CONFIGS := $(filter-out %.limits.toml %.power.toml,$(wildcard signoff/*.toml))
LEVEL_BENCHES := $(patsubst signoff/%.toml,bench-%,$(LEVEL_CONFIGS))

.PHONY: ci bench model-tests unit-tests $(LEVEL_BENCHES) pictures signoff handoff clean-tile

# CI
# The benches at every level, and each level's flow through placement with its
# checks. The jobs run in parallel, within the cores given above.
# Every goal leaves a mark in CI_DIR when it passes, so that one failure does
# not hide the others, and the last line counts them.
# The bench goals, their mutant checks above all, take most of CI's time, so in
# CI they may run on every core that make may use, beside the flow, rather than
# on the bench cores alone.
CI_DIR = build/ci
CI_GOALS = $(LEVEL_BENCHES) $(CI_TARGETS) model-tests unit-tests
CI_BENCH_CORES ?= $(shell python3 scripts/core_sets.py every)
# Each of the two bench goals then runs half as many jobs as there are cores,
# and no fewer than the bench's own three. At three jobs each the benches left
# most of the cores idle and took 41 of CI's 57 minutes (release-1.1 trial).
CI_BENCH_THREADS ?= $(shell n=$$(python3 scripts/core_sets.py count); echo $$(( n / 2 > $(BENCH_THREADS) ? n / 2 : $(BENCH_THREADS) )))

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j 8 BENCH_CORES=$(CI_BENCH_CORES) BENCH_THREADS=$(CI_BENCH_THREADS) $(addprefix ci-mark-,$(CI_GOALS)); \
	passed=0; failed=0; \
	for goal in $(CI_GOALS); do \
	  if [ -e $(CI_DIR)/$$goal.passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$goal"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-mark-%: %
	@touch $(CI_DIR)/$*.passed

bench: $(LEVEL_BENCHES)

# The bench, its mutants since the bench first passed, and its coverage since
# the RTL freeze, at every level.
$(LEVEL_BENCHES): bench-%:
	$(on_bench_cores) signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(BENCH_THREADS) \
	  --out build/signoff/ci-$*

# MODEL AND UNIT TESTS
model-tests:
	$(on_check_cores) python3 -m pytest -q -p no:cacheprovider model scripts

unit-tests:
	$(on_check_cores) python3 tests/unit/slab/run.py
	$(on_check_cores) sh tests/unit/tile/run.sh
	$(on_check_cores) sh tests/unit/top/run.sh

# PICTURES
pictures: $(PICTURE_TARGETS)

# OUTSIDE CI
# Both sign-off runs and every own check run, whichever fails first. As in CI,
# each goal that passes leaves a mark, and the last lines name those that
# failed. The view, channel and hold buffer checks run here as well.
SIGNOFF_MARKS = build/signoff-marks
SIGNOFF_GOALS = $(SIGNOFF_TARGETS) top-channels hold-buffers handoff-check mutant-proofs

signoff:
	@rm -rf $(SIGNOFF_MARKS) && mkdir -p $(SIGNOFF_MARKS)
	@$(MAKE) --no-print-directory -k SIGNOFF_WHOLE=signoff $(addprefix signoff-mark-,$(SIGNOFF_GOALS)); \
	passed=0; failed=0; \
	for goal in $(SIGNOFF_GOALS); do \
	  if [ -e $(SIGNOFF_MARKS)/$$goal.passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$goal"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-mark-%: %
	@touch $(SIGNOFF_MARKS)/$*.passed

handoff: $(HANDOFF_TARGETS)

clean-tile:
	rm -rf $(TILE_DIR)
