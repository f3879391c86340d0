# Continuous integration: make ci
#
# Every step runs even when another fails; each keeps its log in build/ci/ and the summary ends
# with a line 'N passed, N failed'.

CI_OUT := $(BUILD)/ci
CI_JOBS ?= 3
SIGNOFF_JOBS ?=
CI_SIGNOFF := signoff run $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_LANE_PLACED := $(BUILD)/fbc_lane/5_4_place.odb
CI_TOP_NETLIST := $(BUILD)/fbc_top/1_synth.v
CI_TOP_FLOORPLAN := $(BUILD)/fbc_top/2_3_pins.odb
CI_TARGETS := openroad -python -no_splash -exit scripts/check_targets.py

CI_STEPS := lane-function top-function lane-place lane-early lane-targets lane-targets-bad \
  top-synth top-early top-floorplan top-targets model

# $(call ci_step,NAME,COMMANDS) runs the commands in a shell of their own and records the outcome.
define ci_step
@mkdir -p $(CI_OUT)
@start=$$(date +%s); \
if ( set -e; $(2) ) > $(CI_OUT)/$(1).log 2>&1 </dev/null; then \
  echo pass > $(CI_OUT)/$(1).status; echo "PASS  $(1) ($$(( $$(date +%s) - start )) s)"; \
else \
  echo fail > $(CI_OUT)/$(1).status; echo "FAIL  $(1) ($$(( $$(date +%s) - start )) s), log in $(CI_OUT)/$(1).log"; \
  tail -n 25 $(CI_OUT)/$(1).log | sed 's/^/    /'; \
fi
endef

.PHONY: ci ci-steps ci-libs $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_OUT)
	@$(MAKE) --no-print-directory -k -j$(CI_JOBS) ci-steps || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_OUT)/$$step.status 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-steps: $(addprefix ci-,$(CI_STEPS))

# The Liberty copies are unpacked once, before the lane and top stages that share them start.
ci-libs:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory $(filter $(LIB_DIR)/%,$(ALL_LIBS)) > $(CI_OUT)/libs.log 2>&1

# Sign-off on the sources
ci-lane-function:
	$(call ci_step,lane-function,$(CI_SIGNOFF) signoff/fbc_lane.toml --only $(CI_CHECKS) --out $(CI_OUT)/fbc_lane.function)

ci-top-function:
	$(call ci_step,top-function,$(CI_SIGNOFF) signoff/fbc_top.toml --only $(CI_CHECKS) --out $(CI_OUT)/fbc_top.function)

# Lane through global placement, then its constraints, taps and targets on the placed database
ci-lane-place: ci-libs
	$(call ci_step,lane-place,$(MAKE) --no-print-directory lane-place)

ci-lane-early: ci-lane-place
	$(call ci_step,lane-early,$(CI_SIGNOFF) signoff/fbc_lane.toml --early $(CI_LANE_PLACED) --out $(CI_OUT)/fbc_lane.early)

# The pins are held to the order committed with the outline, since the pin scripts rewrite their file.
ci-lane-targets: ci-lane-place
	$(call ci_step,lane-targets,git show HEAD:flow/fbc_lane/pin_order.txt > $(CI_OUT)/fbc_lane.pin_order.txt; \
	  $(CI_TARGETS) fbc_lane $(CI_LANE_PLACED) --pin-order $(CI_OUT)/fbc_lane.pin_order.txt)

# The target checker must catch a broken chain in the same database.
ci-lane-targets-bad: ci-lane-place
	$(call ci_step,lane-targets-bad,$(CI_TARGETS) fbc_lane $(CI_LANE_PLACED) --perturb chain \
	  > $(CI_OUT)/lane-targets-bad.out 2>&1 && { echo "a broken chain passed"; exit 1; }; \
	  cat $(CI_OUT)/lane-targets-bad.out; grep -q '^FAIL  chains' $(CI_OUT)/lane-targets-bad.out)

# Top on its synthesized netlist and its floorplan
ci-top-synth: ci-libs
	$(call ci_step,top-synth,$(MAKE) --no-print-directory top-synth)

ci-top-early: ci-top-synth
	$(call ci_step,top-early,$(CI_SIGNOFF) signoff/fbc_top.toml --early $(CI_TOP_NETLIST) --out $(CI_OUT)/fbc_top.early)

# The floorplan reads the lane's abstract where the lane flow has written it, and the placeholder
# of the planned outline where it has not, as in a clean checkout.
CI_TOP_LANE_VIEWS := $(if $(wildcard $(LANE)/views/fbc_lane.lef),$(LANE)/views,$(TOP_PLACEHOLDER))
ci-top-floorplan: ci-top-synth
	$(call ci_step,top-floorplan,$(MAKE) --no-print-directory top-floorplan TOP_LANE_VIEWS=$(CI_TOP_LANE_VIEWS))

ci-top-targets: ci-top-floorplan
	$(call ci_step,top-targets,git show HEAD:flow/fbc_top/pin_order.txt > $(CI_OUT)/fbc_top.pin_order.txt; \
	  $(CI_TARGETS) fbc_top $(CI_TOP_FLOORPLAN) --pin-order $(CI_OUT)/fbc_top.pin_order.txt)

# Reference model
ci-model:
	$(call ci_step,model,python3 -m pytest -q tests)
