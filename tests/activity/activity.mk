# PEAK ACTIVITY
# The workload run is simulated twice: first to find its peak window, then
# with the trace harness, which dumps the design over that window only.
ACTIVITY_DIR ?= build/activity
HANDOFF_DIR ?= build/handoff
PEAK_ACTIVITY := $(HANDOFF_DIR)/rtu_top_peak.vcd
ACTIVITY_CASE := tests/activity/no_window.log
ACTIVITY_SOURCES = tests/unit/top/models/icg_model.sv tests/unit/top/models/ao22_model.sv \
  $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
  tests/activity/peak_trace.sv
ACTIVITY_RUN := +test=workload +period_ns=1.176

.PHONY: peak-activity

HANDOFF_TARGETS += peak-activity

peak-activity:
	@mkdir -p $(ACTIVITY_DIR) $(HANDOFF_DIR)
	@! python3 tests/activity/peak_window.py $(ACTIVITY_CASE) > $(ACTIVITY_DIR)/no_window.log 2>&1 \
	  || { cat $(ACTIVITY_DIR)/no_window.log; echo "window reader passed a run without window figures"; false; }
	@grep -q "no figure peak_from_ns or peak_to_ns" $(ACTIVITY_DIR)/no_window.log \
	  || { cat $(ACTIVITY_DIR)/no_window.log; echo "window reader failed for another reason"; false; }
	@printf '%s\n' $(ACTIVITY_SOURCES) > $(ACTIVITY_DIR)/sources.f
	$(on_bench_cores) $(call trace_simulate,rtu_peak_trace,$(ACTIVITY_DIR)/sources.f,$(ACTIVITY_DIR)/workload.log,\
	  $(ACTIVITY_RUN)) || { tail -20 $(ACTIVITY_DIR)/workload.log; false; }
	python3 tests/activity/peak_window.py $(ACTIVITY_DIR)/workload.log --plusargs > $(ACTIVITY_DIR)/window.args
	rm -f $(ACTIVITY_DIR)/trace.vcd
	$(on_bench_cores) $(call trace_simulate,rtu_peak_trace,$(ACTIVITY_DIR)/sources.f,$(ACTIVITY_DIR)/trace.log,\
	  $(ACTIVITY_RUN) $$(cat $(ACTIVITY_DIR)/window.args) +trace_file=$(ACTIVITY_DIR)/trace.vcd) \
	  || { tail -20 $(ACTIVITY_DIR)/trace.log; false; }
	python3 tests/activity/peak_window.py $(ACTIVITY_DIR)/trace.log --same-as $(ACTIVITY_DIR)/workload.log \
	  --trace $(ACTIVITY_DIR)/trace.vcd --output $(PEAK_ACTIVITY) --summary $(HANDOFF_DIR)/rtu_top_peak.txt
	rm -f $(ACTIVITY_DIR)/trace.vcd
