# Power workloads: their vectors, and the switching activity of the benches' runs on them
#
# make vectors writes tests/cases/power_*.hex from the reference model. make activity-virus and
# make activity-sustained run the top's bench on them (activity-lane-* the lane's) and leave a
# SAIF of the dut over the run's steady window in build/activity/.

WORKLOADS := virus sustained
WORKLOAD_virus := test=virus +vectors=tests/cases/power_virus
WORKLOAD_sustained := test=sustained +vectors=tests/cases/power_sustained
WORKLOAD_VECTORS := $(foreach name,$(WORKLOADS),$(foreach kind,meta in ctl out hdr,tests/cases/power_$(name).$(kind).hex))

ACTIVITY_OUT := $(BUILD)/activity
ACTIVITY_THREADS := 2
ACTIVITY_SOURCES := $(wildcard rtl/*/*.sv tb/*/*.sv tb/models/*.sv) scripts/models/icg_model.v

.PHONY: vectors vectors-check $(addprefix activity-,$(WORKLOADS)) $(addprefix activity-lane-,$(WORKLOADS))

vectors:
	python3 model/gen_workloads.py

vectors-check:
	python3 model/gen_workloads.py --check

$(addprefix activity-,$(WORKLOADS)): activity-%: $(ACTIVITY_OUT)/fbc_top.%.saif
$(addprefix activity-lane-,$(WORKLOADS)): activity-lane-%: $(ACTIVITY_OUT)/fbc_lane.%.saif

# The bench under a wrapper that dumps SAIF, with the kit's clock gate and the SRAM as models
$(ACTIVITY_OUT)/%/activity: designs/%.json $(ACTIVITY_SOURCES)
	@mkdir -p $(@D)
	verilator --binary --timing --trace-saif --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -j $(ACTIVITY_THREADS) --Mdir $(@D) --top-module fbc_activity \
	  -DBENCH=$*_tb -o activity tb/models/fakeram7_256x32.sv scripts/models/icg_model.v \
	  $$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['files'] + d['bench']['files']))" $<) \
	  tb/activity/fbc_activity.sv > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# Verilator's SAIF counts from time 0, so the window is the difference of two dumps of the same run
# that stop at its ends. The whole run goes first and must pass its checks.
define activity_rule
$(ACTIVITY_OUT)/$(1).%.saif: $(ACTIVITY_OUT)/$(1)/activity $(WORKLOAD_VECTORS) scripts/saif_window.py
	@plusargs="+$$(WORKLOAD_$$*)"; run="$$< +verilator+seed+1 $$$$plusargs"; base=$(ACTIVITY_OUT)/$(1).$$*; \
	$$$$run +activity=$$$$base.run.saif > $$$$base.log 2>&1; \
	grep -E '^(FIGURE|BENCH)' $$$$base.log; \
	[ "$$$$(grep -E '^BENCH (PASS|FAIL)' $$$$base.log | tail -n 1)" = "BENCH PASS" ] || \
	  { echo "FAIL  $(1) $$$$plusargs, log in $$$$base.log"; exit 1; }; \
	start=$$$$(awk '$$$$1 == "FIGURE" && $$$$2 == "steady_start_ns" {print $$$$3}' $$$$base.log); \
	end=$$$$(awk '$$$$1 == "FIGURE" && $$$$2 == "steady_end_ns" {print $$$$3}' $$$$base.log); \
	[ -n "$$$$start" ] && [ -n "$$$$end" ] || { echo "FAIL  $(1) $$$$plusargs printed no steady window"; exit 1; }; \
	$$$$run +activity=$$$$base.start.saif +activity_end_ns=$$$$start > /dev/null 2>&1; \
	$$$$run +activity=$$$$base.end.saif +activity_end_ns=$$$$end > /dev/null 2>&1; \
	python3 scripts/saif_window.py $$$$base.start.saif $$$$base.end.saif --scope fbc_activity/bench/dut -o $$@ && \
	rm -f $$$$base.run.saif $$$$base.start.saif $$$$base.end.saif
endef

$(eval $(call activity_rule,fbc_top))
$(eval $(call activity_rule,fbc_lane))
