# Tools, cell views and stage plumbing shared by every hardened level

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS := 6

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads $(THREADS) -exit
YOSYS := yosys -Q -T
PYTHON_EXE ?= python3

# Pictures of a database for the documents, drawn by Qt off screen
PICTURE := QT_QPA_PLATFORM=offscreen openroad -python -no_splash -exit flow/common/picture.py

export PLATFORM_DIR THREADS

# Liberty by corner, every Vt
# The compressed views are unpacked to run-time copies under build/, the
# sequential ones are read where they lie.
LIB_SOURCE := $(PLATFORM_DIR)/lib/NLDM
LIB_DIR := $(BUILD)/lib
VTS := LVT RVT SLVT

packed_libs = $(foreach vt,$(VTS),$(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
  OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib))
sequential_libs = $(foreach vt,$(VTS),$(LIB_SOURCE)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
corner_libs = $(call packed_libs,$(1)) $(call sequential_libs,$(1))

export SS_LIBS := $(call corner_libs,SS)
export FF_LIBS := $(call corner_libs,FF)
export TT_LIBS := $(call corner_libs,TT)
ALL_LIBS := $(SS_LIBS) $(FF_LIBS) $(TT_LIBS)

$(LIB_DIR)/%.lib: $(LIB_SOURCE)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.partial
	mv $@.partial $@

# Platform files that every physical stage reads
PLATFORM_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl
COMMON_TCL := flow/common/platform.tcl flow/common/dont_use.txt

# Content stamps
# $(call content_stamp,STAMP,FILES,TEXT) writes the digest of the files'
# content and TEXT to STAMP, and touches STAMP only when that digest changes.
# A stage depends on its stamp alone, so it is redone when what it reads
# changes and never for a newer date.
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $$(sort $(2)) | cut -c1-32; echo '$(3)'; } | md5sum | cut -c1-32 > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "inputs changed: $$(@F)"; fi
endef

# Stage runner
# $(call run_stage,LOG,COMMAND) keeps the tool's log, prints its tail on a
# failure and appends the stage's wall time to runtime.txt beside the log.
define run_stage
@mkdir -p $(dir $(1))
@echo "running $(notdir $(basename $(1)))"
@start=$$(date +%s); \
if $(2) > $(1) 2>&1; then \
  echo "$(notdir $(basename $(1))) $$(( $$(date +%s) - start )) s" | tee -a $(dir $(1))runtime.txt; \
else \
  tail -n 40 $(1); echo "failed: $(notdir $(basename $(1))), log in $(1)"; exit 1; \
fi
endef

.PHONY: FORCE
FORCE:
