# Own sign-off scripts for the targets that signoff does not measure: make own-checks
#
# Every step runs even when another fails; each keeps its log in build/own-checks/ and the summary
# ends with a line 'N passed, N failed'. own-checks-bad shows each script failing on a bad input.

OWN_OUT := $(BUILD)/own-checks
OWN_THREADS := 2
OWN_LANE_DB ?= $(BUILD)/fbc_lane/6_final.odb
OWN_TOP_DB ?= $(BUILD)/fbc_top/6_final.odb
OWN_SIGNOFF := signoff run -j $(OWN_THREADS)
OWN_OPENROAD := env THREADS=$(OWN_THREADS) openroad -no_init -no_splash -threads $(OWN_THREADS) -exit

OWN_STEPS := four-state scan-shift vt-share-lane vt-share-top power-ratio-lane power-ratio-top \
  ir-drop-lane ir-drop-top flat-timing lane-pin-slew
OWN_BAD_STEPS := four-state scan-shift vt-share power-ratio ir-drop ir-drop-agree ir-drop-ram flat-timing \
  flat-timing-spef flat-timing-reference lane-pin-slew

# $(call own_step,NAME,COMMANDS) runs the commands in a shell of their own and records the outcome.
define own_step
@mkdir -p $(OWN_OUT)
@start=$$(date +%s); \
if ( set -e; $(2) ) > $(OWN_OUT)/$(1).log 2>&1 </dev/null; then \
  echo pass > $(OWN_OUT)/$(1).status; echo "PASS  $(1) ($$(( $$(date +%s) - start )) s)"; \
else \
  echo fail > $(OWN_OUT)/$(1).status; echo "FAIL  $(1) ($$(( $$(date +%s) - start )) s), log in $(OWN_OUT)/$(1).log"; \
fi; \
grep -E '^(PASS|FAIL)  ' $(OWN_OUT)/$(1).log | sed 's/^/    /' || true
endef

# $(call own_summary,STEPS,PREFIX) counts the recorded outcomes.
define own_summary
@passed=0; failed=0; \
for step in $(1); do \
  if [ "$$(cat $(OWN_OUT)/$(2)$$step.status 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); echo "failed: $(2)$$step"; fi; \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

.PHONY: own-checks own-checks-bad $(addprefix own-,$(OWN_STEPS)) $(addprefix own-bad-,$(OWN_BAD_STEPS))

own-checks:
	@rm -f $(OWN_OUT)/*.status
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix own-,$(OWN_STEPS)) || true
	$(call own_summary,$(OWN_STEPS),)

own-four-state:
	$(call own_step,four-state,scripts/four_state_sim.sh)

own-scan-shift:
	$(call own_step,scan-shift,python3 scripts/scan_shift_sim.py --lane-db $(OWN_LANE_DB) --top-db $(OWN_TOP_DB))

own-vt-share-lane:
	$(call own_step,vt-share-lane,openroad -python -no_splash -exit scripts/vt_share.py fbc_lane $(OWN_LANE_DB))

own-vt-share-top:
	$(call own_step,vt-share-top,openroad -python -no_splash -exit scripts/vt_share.py fbc_top $(OWN_TOP_DB))

# The virus figures come from the main sign-off runs, the sustained ones from power runs of their own
# once the final database exists. The old report goes first, so a run that fails leaves none.
own_sustained_power = $(if $(WORKLOAD_sustained),,$(error flow/common/workloads.mk is not included)) \
  rm -f $(BUILD)/signoff-runs/power-sustained-$(1)/report.json; \
  if [ -f $(BUILD)/$(1)/6_final.odb ]; then \
  $(OWN_SIGNOFF) signoff/$(1).toml --only power -D "workload=$(WORKLOAD_sustained)" \
    --out $(BUILD)/signoff-runs/power-sustained-$(1) || true; fi

own-power-ratio-lane:
	$(call own_step,power-ratio-lane,$(call own_sustained_power,fbc_lane); \
	  python3 scripts/power_ratio.py $(BUILD)/signoff/fbc_lane/report.json \
	    $(BUILD)/signoff-runs/power-sustained-fbc_lane/report.json)

# Signoff counts every lane of the top at the lane's virus run in both workloads, so the top's
# ratio puts each lane back at the lane's own run of the same workload.
own-power-ratio-top: own-power-ratio-lane
	$(call own_step,power-ratio-top,$(call own_sustained_power,fbc_top); \
	  python3 scripts/power_ratio_top.py $(BUILD)/signoff/fbc_top $(BUILD)/signoff-runs/power-sustained-fbc_top \
	    $(BUILD)/signoff/fbc_lane $(BUILD)/signoff-runs/power-sustained-fbc_lane)

# The top's run adds the lane's drop to its own, so the lane goes first.
own-ir-drop-lane:
	$(call own_step,ir-drop-lane,env LEVEL=fbc_lane IR_DB=$(OWN_LANE_DB) $(OWN_OPENROAD) scripts/ir_drop.tcl)

own-ir-drop-top: own-ir-drop-lane
	$(call own_step,ir-drop-top,env LEVEL=fbc_top IR_DB=$(OWN_TOP_DB) $(OWN_OPENROAD) scripts/ir_drop.tcl)

# Drop maps of the top and of each lane copy from the two analyses, named after the databases' runs:
# make drop-maps DROP_RUN=T6 DROP_LANE_RUN=L5
.PHONY: drop-maps
drop-maps: own-ir-drop-top
	@test -n "$(DROP_RUN)" -a -n "$(DROP_LANE_RUN)" || \
	  { echo "FAIL  drop-maps: name the databases' runs, DROP_RUN=Tn DROP_LANE_RUN=Ln"; exit 1; }
	python3 scripts/drop_maps.py --lane $(OWN_OUT)/ir/fbc_lane --top $(OWN_OUT)/ir/fbc_top \
	  --run $(DROP_RUN) --lane-run $(DROP_LANE_RUN) --images doc/images/drop --table runs/drop_maps_$(DROP_RUN).rst

own-flat-timing:
	$(call own_step,flat-timing,sta -no_splash -exit scripts/flat_timing.tcl)

# Slew at the lane copies' input pins in each of sign-off's six timing sessions of the top
own-lane-pin-slew:
	$(call own_step,lane-pin-slew,for session in $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)/$(corner))); do \
	  SESSION=$(BUILD)/signoff/fbc_top/timing/$$session openroad -no_init -no_splash -exit scripts/lane_pin_slew.tcl; \
	  done)

# Bad inputs: each script must exit with a failure and say FAIL
OWN_BAD_LANE_DB := $(firstword $(wildcard $(OWN_LANE_DB) $(BUILD)/fbc_lane/5_4_place.odb) $(OWN_LANE_DB))

own-checks-bad:
	@rm -f $(OWN_OUT)/bad-*.status
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix own-bad-,$(OWN_BAD_STEPS)) || true
	$(call own_summary,$(OWN_BAD_STEPS),bad-)

own_expect_fail = $(1) > $(OWN_OUT)/bad-$(2).out 2>&1 && { echo "the bad input passed"; exit 1; }; \
  cat $(OWN_OUT)/bad-$(2).out; grep -q '^FAIL  ' $(OWN_OUT)/bad-$(2).out

own-bad-four-state:
	$(call own_step,bad-four-state,$(call own_expect_fail,scripts/four_state_sim.sh --selftest-bad,four-state))

own-bad-scan-shift:
	$(call own_step,bad-scan-shift,$(call own_expect_fail,python3 scripts/scan_shift_sim.py --selftest-bad,scan-shift))

own-bad-vt-share:
	$(call own_step,bad-vt-share,$(call own_expect_fail,python3 scripts/vt_share.py bad tests/cases/vt_share_bad.v,vt-share))

# The top's script must also fail on a ratio under 1.3, a missing instance table, lane runs of the
# other workload and a missing report.
OWN_BAD_RATIO := tests/cases/power_ratio_top_bad
OWN_BAD_RATIO_TOP := $(OWN_BAD_RATIO)/top_virus $(OWN_BAD_RATIO)/top_sustained

own-bad-power-ratio:
	$(call own_step,bad-power-ratio,$(call own_expect_fail,python3 scripts/power_ratio.py \
	  tests/cases/power_ratio_bad_virus.json tests/cases/power_ratio_bad_sustained.json,power-ratio); \
	  $(call own_expect_fail,python3 scripts/power_ratio_top.py $(OWN_BAD_RATIO_TOP) \
	    $(OWN_BAD_RATIO)/lane_virus $(OWN_BAD_RATIO)/lane_sustained,power-ratio-top-low); \
	  $(call own_expect_fail,python3 scripts/power_ratio_top.py $(OWN_BAD_RATIO)/top_virus_no_table \
	    $(OWN_BAD_RATIO)/top_sustained $(OWN_BAD_RATIO)/lane_virus $(OWN_BAD_RATIO)/lane_sustained,power-ratio-top-table); \
	  $(call own_expect_fail,python3 scripts/power_ratio_top.py $(OWN_BAD_RATIO_TOP) \
	    $(OWN_BAD_RATIO)/lane_sustained $(OWN_BAD_RATIO)/lane_virus,power-ratio-top-swapped); \
	  $(call own_expect_fail,python3 scripts/power_ratio_top.py $(OWN_BAD_RATIO_TOP) \
	    $(OWN_BAD_RATIO)/lane_virus $(OWN_BAD_RATIO)/missing,power-ratio-top-missing))

own-bad-ir-drop:
	$(call own_step,bad-ir-drop,$(call own_expect_fail,env LEVEL=fbc_lane IR_DB=$(OWN_BAD_LANE_DB) \
	  IR_POWER=tests/cases/ir_drop_bad.tsv IR_OUT=$(OWN_OUT)/ir-bad $(OWN_OPENROAD) scripts/ir_drop.tcl,ir-drop))

# The drop check against sign-off's figure on the same database: the lane with every instance at
# twice sign-off's power reads twice its drop, and must fail on agreement.
own-bad-ir-drop-agree:
	$(call own_step,bad-ir-drop-agree,mkdir -p $(OWN_OUT)/ir-bad-agree; \
	  awk -F '\t' 'BEGIN { OFS = "\t" } NR > 1 { $$6 = 2 * $$6 } { print }' \
	    $(BUILD)/signoff/fbc_lane/power/instances.tsv > $(OWN_OUT)/ir-bad-agree/instances.tsv; \
	  $(call own_expect_fail,env LEVEL=fbc_lane IR_DB=$(OWN_LANE_DB) IR_POWER=$(OWN_OUT)/ir-bad-agree/instances.tsv \
	    IR_OUT=$(OWN_OUT)/ir-bad-agree $(OWN_OPENROAD) scripts/ir_drop.tcl,ir-drop-agree); \
	  grep -q '^FAIL  ir_drop fbc_lane V.. agrees with sign-off' $(OWN_OUT)/bad-ir-drop-agree.out)

# The top with limits that count the header SRAM below the requirements' 4 mW must fail.
own-bad-ir-drop-ram:
	$(call own_step,bad-ir-drop-ram,$(call own_expect_fail,env LEVEL=fbc_top IR_DB=$(OWN_TOP_DB) \
	  IR_LIMITS=tests/cases/ir_drop_low_ram.limits.toml IR_OUT=$(OWN_OUT)/ir-bad-ram $(OWN_OPENROAD) \
	  scripts/ir_drop.tcl,ir-drop-ram); grep -q "below the requirements' 4.0 mW" $(OWN_OUT)/bad-ir-drop-ram.out)

# On the lane's own session, which holds no lane copy, the slew script must fail.
own-bad-lane-pin-slew:
	$(call own_step,bad-lane-pin-slew,$(call own_expect_fail,env SESSION=$(BUILD)/signoff/fbc_lane/timing/func/SS \
	  openroad -no_init -no_splash -exit scripts/lane_pin_slew.tcl,lane-pin-slew))

own-bad-flat-timing:
	$(call own_step,bad-flat-timing,$(call own_expect_fail,env FLAT_LANE_OUT=$(OWN_OUT)/no-such-run \
	  sta -no_splash -exit scripts/flat_timing.tcl,flat-timing))

# One lane's parasitics left out: its drivers must be counted as unannotated
own-bad-flat-timing-spef:
	$(call own_step,bad-flat-timing-spef,$(call own_expect_fail,env FLAT_CORNERS=SS FLAT_MODES=func \
	  FLAT_SPEF_LANES="u_lane_0 u_lane_1 u_lane_2 u_lane_3 u_lane_4 u_lane_5 u_lane_6" \
	  sta -no_splash -exit scripts/flat_timing.tcl,flat-timing-spef))

# Constraints that give one clock two reference registers: the session must refuse them
own-bad-flat-timing-reference:
	$(call own_step,bad-flat-timing-reference,$(call own_expect_fail,env FLAT_CORNERS=SS FLAT_MODES=func \
	  FLAT_REFERENCE_SDC=tests/cases/flat_reference_bad.sdc \
	  sta -no_splash -exit scripts/flat_timing.tcl,flat-timing-reference))
