# Lane partition (fbc_lane): RTL to placement, and its views for the top

LANE := $(BUILD)/fbc_lane
LANE_RTL ?= $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv))
LANE_SDC ?= constraints/fbc_lane.func.sdc
LANE_PERIOD_PS := 943
LANE_CHAINS := 20
LANE_CHAIN_LIMIT := 400

# M5 strap pattern, shared by the grid and the pin script
export LANE_M5_STRAP_WIDTH := 0.12
export LANE_M5_STRAP_SPACING := 0.072
export LANE_M5_STRAP_PITCH := 4.32
export LANE_M5_STRAP_OFFSET := 2.124
LANE_STRAPS := $(LANE_M5_STRAP_WIDTH) $(LANE_M5_STRAP_SPACING) $(LANE_M5_STRAP_PITCH) $(LANE_M5_STRAP_OFFSET)

# Hold margin of every repair after the tree: flat timing at the top reads
# hold inside a lane 4 to 6 ps worse than the lane alone.
LANE_HOLD_MARGIN_PS := 5

LANE_ENV := DESIGN=fbc_lane BUILD_DIR=$(LANE) HOLD_MARGIN=$(LANE_HOLD_MARGIN_PS)
LANE_TIMING_FILES := $(SS_LIBS) $(FF_LIBS) $(LANE_SDC)

.PHONY: lane-synth lane-floorplan lane-pins lane-pdn lane-scan lane-global-place lane-scan-chains lane-place \
  lane-congestion lane-cts lane-global-route lane-detail-route lane-eco lane-final lane-gds lane-views lane-clean
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pins: $(LANE)/3_pins.odb
lane-pdn: $(LANE)/4_pdn.odb
lane-scan: $(LANE)/5_1_scan.odb
lane-global-place: $(LANE)/5_2_global_place.odb
lane-scan-chains: $(LANE)/5_3_scan_chains.odb
lane-place: $(LANE)/5_4_place.odb
lane-congestion: $(LANE)/5_5_congestion.odb
lane-cts: $(LANE)/6_3_repair.odb
lane-global-route: $(LANE)/6_4_global_route.odb
lane-detail-route: $(LANE)/6_5_detail_route.odb
lane-eco: $(LANE)/6_7_eco.odb
lane-final: $(LANE)/6_final.odb
lane-gds: $(LANE)/6_final.gds
lane-views: $(LANE)/views/fbc_lane.lef $(LANE)/views/fbc_lane_slow.lib $(LANE)/views/fbc_lane_fast.lib \
  $(LANE)/views/fbc_lane_typical.lib $(LANE)/views/fbc_lane.v $(LANE)/views/fbc_lane.spef

# 1 synthesis
$(eval $(call content_stamp,$(LANE)/stamps/1_synth,$(LANE_RTL) flow/synth/synth.tcl flow/synth/abc_delay.script \
  flow/synth/gate_reset.v flow/common/dont_use.txt $(SS_LIBS),period $(LANE_PERIOD_PS)))
$(LANE)/1_synth.v: $(LANE)/stamps/1_synth
	$(call run_stage,$(LANE)/logs/1_synth.log,env $(LANE_ENV) CLOCK_PERIOD_PS=$(LANE_PERIOD_PS) \
	  RTL_FILES="$(LANE_RTL)" $(YOSYS) -c flow/synth/synth.tcl)

# 2 floorplan
$(eval $(call content_stamp,$(LANE)/stamps/2_floorplan,$(LANE)/1_synth.v flow/fbc_lane/floorplan.py \
  $(COMMON_TCL) $(PLATFORM_FILES),))
$(LANE)/2_floorplan.odb: $(LANE)/stamps/2_floorplan
	$(call run_stage,$(LANE)/logs/2_floorplan.log,env $(LANE_ENV) $(OPENROAD_PYTHON) flow/fbc_lane/floorplan.py)

# 3 pins
$(eval $(call content_stamp,$(LANE)/stamps/3_pins,$(LANE)/2_floorplan.odb flow/fbc_lane/pins.py \
  $(COMMON_TCL) $(PLATFORM_FILES),straps $(LANE_STRAPS)))
$(LANE)/3_pins.odb: $(LANE)/stamps/3_pins
	$(call run_stage,$(LANE)/logs/3_pins.log,env $(LANE_ENV) $(OPENROAD_PYTHON) flow/fbc_lane/pins.py)

# 4 power grid
$(eval $(call content_stamp,$(LANE)/stamps/4_pdn,$(LANE)/3_pins.odb flow/fbc_lane/pdn.tcl \
  $(COMMON_TCL) $(PLATFORM_FILES),straps $(LANE_STRAPS)))
$(LANE)/4_pdn.odb: $(LANE)/stamps/4_pdn
	$(call run_stage,$(LANE)/logs/4_pdn.log,env $(LANE_ENV) $(OPENROAD) flow/fbc_lane/pdn.tcl)

# 5 placement: scan flops, global placement, scan chains, repair and legal placement
$(eval $(call content_stamp,$(LANE)/stamps/5_1_scan,$(LANE)/4_pdn.odb flow/common/scan_swap.py \
  $(COMMON_TCL) $(PLATFORM_FILES),))
$(LANE)/5_1_scan.odb: $(LANE)/stamps/5_1_scan
	$(call run_stage,$(LANE)/logs/5_1_scan.log,env $(LANE_ENV) INPUT_DB=$(LANE)/4_pdn.odb OUTPUT_DB=$@ \
	  SCAN_ENABLE=scan_en $(OPENROAD_PYTHON) flow/common/scan_swap.py)

$(eval $(call content_stamp,$(LANE)/stamps/5_2_global_place,$(LANE)/5_1_scan.odb flow/fbc_lane/global_place.tcl \
  $(LANE_TIMING_FILES) $(COMMON_TCL) $(PLATFORM_FILES),))
$(LANE)/5_2_global_place.odb: $(LANE)/stamps/5_2_global_place
	$(call run_stage,$(LANE)/logs/5_2_global_place.log,env $(LANE_ENV) SDC=$(LANE_SDC) \
	  $(OPENROAD) flow/fbc_lane/global_place.tcl)

$(eval $(call content_stamp,$(LANE)/stamps/5_3_scan_chains,$(LANE)/5_2_global_place.odb flow/common/scan_stitch.py \
  $(COMMON_TCL) $(PLATFORM_FILES),chains $(LANE_CHAINS) $(LANE_CHAIN_LIMIT)))
$(LANE)/5_3_scan_chains.odb: $(LANE)/stamps/5_3_scan_chains
	$(call run_stage,$(LANE)/logs/5_3_scan_chains.log,env $(LANE_ENV) INPUT_DB=$(LANE)/5_2_global_place.odb \
	  OUTPUT_DB=$@ SCAN_CHAINS=$(LANE_CHAINS) SCAN_CHAIN_LIMIT=$(LANE_CHAIN_LIMIT) \
	  SCAN_REPORT=$(LANE)/scan_chains.txt $(OPENROAD_PYTHON) flow/common/scan_stitch.py)

$(eval $(call content_stamp,$(LANE)/stamps/5_4_place,$(LANE)/5_3_scan_chains.odb flow/fbc_lane/detail_place.tcl \
  flow/common/timing.tcl $(LANE_TIMING_FILES) $(COMMON_TCL) $(PLATFORM_FILES),))
$(LANE)/5_4_place.odb: $(LANE)/stamps/5_4_place
	$(call run_stage,$(LANE)/logs/5_4_place.log,env $(LANE_ENV) SDC=$(LANE_SDC) \
	  $(OPENROAD) flow/fbc_lane/detail_place.tcl)

# Global route of the placed lane before the tree, for congestion
$(eval $(call content_stamp,$(LANE)/stamps/5_5_congestion,$(LANE)/5_4_place.odb flow/common/global_route.tcl \
  flow/common/timing.tcl $(LANE_TIMING_FILES) $(COMMON_TCL) $(PLATFORM_FILES),top layer M6))
$(LANE)/5_5_congestion.odb: $(LANE)/stamps/5_5_congestion
	$(call run_stage,$(LANE)/logs/5_5_congestion.log,env $(LANE_ENV) SDC=$(LANE_SDC) INPUT_DB=$(LANE)/5_4_place.odb \
	  OUTPUT_DB=$@ TOP_ROUTING_LAYER=M6 $(OPENROAD) flow/common/global_route.tcl)

# 6 clock tree, scan order on the tree, timing repair, routing and the final database
$(eval $(call content_stamp,$(LANE)/stamps/6_1_cts,$(LANE)/5_4_place.odb flow/fbc_lane/cts.tcl \
  flow/common/timing.tcl $(LANE_TIMING_FILES) $(COMMON_TCL) $(PLATFORM_FILES),))
$(LANE)/6_1_cts.odb: $(LANE)/stamps/6_1_cts
	$(call run_stage,$(LANE)/logs/6_1_cts.log,env $(LANE_ENV) SDC=$(LANE_SDC) $(OPENROAD) flow/fbc_lane/cts.tcl)

$(eval $(call content_stamp,$(LANE)/stamps/6_2_scan_order,$(LANE)/6_1_cts.odb flow/common/scan_order.py \
  $(COMMON_TCL) $(PLATFORM_FILES),chains $(LANE_CHAINS)))
$(LANE)/6_2_scan_order.odb: $(LANE)/stamps/6_2_scan_order
	$(call run_stage,$(LANE)/logs/6_2_scan_order.log,env $(LANE_ENV) INPUT_DB=$(LANE)/6_1_cts.odb OUTPUT_DB=$@ \
	  SCAN_CHAINS=$(LANE_CHAINS) SCAN_REPORT=$(LANE)/scan_chains.txt $(OPENROAD_PYTHON) flow/common/scan_order.py)

$(eval $(call content_stamp,$(LANE)/stamps/6_3_repair,$(LANE)/6_2_scan_order.odb flow/fbc_lane/repair.tcl \
  flow/common/timing.tcl $(LANE_TIMING_FILES) $(COMMON_TCL) $(PLATFORM_FILES),hold $(LANE_HOLD_MARGIN_PS)))
$(LANE)/6_3_repair.odb: $(LANE)/stamps/6_3_repair
	$(call run_stage,$(LANE)/logs/6_3_repair.log,env $(LANE_ENV) SDC=$(LANE_SDC) $(OPENROAD) flow/fbc_lane/repair.tcl)

$(eval $(call content_stamp,$(LANE)/stamps/6_4_global_route,$(LANE)/6_3_repair.odb flow/common/global_route.tcl \
  flow/common/timing.tcl $(LANE_TIMING_FILES) $(COMMON_TCL) $(PLATFORM_FILES),top layer M6 hold $(LANE_HOLD_MARGIN_PS)))
$(LANE)/6_4_global_route.odb: $(LANE)/stamps/6_4_global_route
	$(call run_stage,$(LANE)/logs/6_4_global_route.log,env $(LANE_ENV) SDC=$(LANE_SDC) CLOCK_TREE_BUILT=1 \
	  INPUT_DB=$(LANE)/6_3_repair.odb OUTPUT_DB=$@ TOP_ROUTING_LAYER=M6 $(OPENROAD) flow/common/global_route.tcl)

# Filler and decap in every free site, of each Vt, since a gap is filled to
# match the implant of the cells beside it
LANE_FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
  $(cell)_ASAP7_75t_$(vt)))
$(eval $(call content_stamp,$(LANE)/stamps/6_5_detail_route,$(LANE)/6_4_global_route.odb \
  flow/common/detail_route.tcl flow/common/timing.tcl $(LANE_TIMING_FILES) $(COMMON_TCL) $(PLATFORM_FILES), \
  top layer M6 fill $(LANE_FILL_CELLS)))
$(LANE)/6_5_detail_route.odb: $(LANE)/stamps/6_5_detail_route
	$(call run_stage,$(LANE)/logs/6_5_detail_route.log,env $(LANE_ENV) SDC=$(LANE_SDC) \
	  INPUT_DB=$(LANE)/6_4_global_route.odb OUTPUT_DB=$@ TOP_ROUTING_LAYER=M6 FILL_CELLS="$(LANE_FILL_CELLS)" \
	  $(OPENROAD) flow/common/detail_route.tcl)

# Hold ECO on the routed database with its extracted parasitics
# Hold is judged at the fast corner alone, as sign-off does. Vt swaps, which
# keep the wires, take it toward 8 ps, so that flat timing at the top, which
# reads hold inside a lane 4 to 6 ps worse, still finds it met. New cells go
# in only where hold still misses outright: with 86 hold buffers, detailed
# routing of the ECO stopped twice on a flop's scan input without an access
# point (DRT-1231), each time on another flop.
LANE_ECO_SWAP_MARGIN_PS := 8
LANE_ECO_HOLD_MARGIN_PS := 0
LANE_ECO_SETUP_ROOM_PS := 350
$(eval $(call content_stamp,$(LANE)/stamps/6_6_extract,$(LANE)/6_5_detail_route.odb flow/common/extract.tcl \
  $(COMMON_TCL) $(PLATFORM_FILES) $(PLATFORM_DIR)/rcx_patterns.rules,))
$(LANE)/6_6_extract.spef: $(LANE)/stamps/6_6_extract
	$(call run_stage,$(LANE)/logs/6_6_extract.log,env $(LANE_ENV) INPUT_DB=$(LANE)/6_5_detail_route.odb SPEF=$@ \
	  $(OPENROAD) flow/common/extract.tcl)

$(eval $(call content_stamp,$(LANE)/stamps/6_7_eco,$(LANE)/6_5_detail_route.odb $(LANE)/6_6_extract.spef \
  flow/common/eco.tcl flow/common/timing.tcl $(LANE_TIMING_FILES) $(COMMON_TCL) $(PLATFORM_FILES), \
  top layer M6 swap $(LANE_ECO_SWAP_MARGIN_PS) hold $(LANE_ECO_HOLD_MARGIN_PS) room $(LANE_ECO_SETUP_ROOM_PS) fill $(LANE_FILL_CELLS)))
$(LANE)/6_7_eco.odb: $(LANE)/stamps/6_7_eco
	$(call run_stage,$(LANE)/logs/6_7_eco.log,env $(LANE_ENV) SDC=$(LANE_SDC) INPUT_DB=$(LANE)/6_5_detail_route.odb \
	  SPEF=$(LANE)/6_6_extract.spef ECO_SWAP_MARGIN=$(LANE_ECO_SWAP_MARGIN_PS) ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN_PS) \
	  ECO_SETUP_ROOM=$(LANE_ECO_SETUP_ROOM_PS) OUTPUT_DB=$@ TOP_ROUTING_LAYER=M6 FILL_CELLS="$(LANE_FILL_CELLS)" \
	  $(OPENROAD) flow/common/eco.tcl)

LANE_ROUTED := $(LANE)/6_7_eco.odb
$(eval $(call content_stamp,$(LANE)/stamps/6_final,$(LANE_ROUTED) flow/common/final.tcl flow/common/timing.tcl \
  $(LANE_TIMING_FILES) $(COMMON_TCL) $(PLATFORM_FILES) $(PLATFORM_DIR)/rcx_patterns.rules,))
$(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.spef $(LANE)/reports/6_final_clock.txt &: $(LANE)/stamps/6_final
	$(call run_stage,$(LANE)/logs/6_final.log,env $(LANE_ENV) SDC=$(LANE_SDC) INPUT_DB=$(LANE_ROUTED) \
	  $(OPENROAD) flow/common/final.tcl)

$(eval $(call content_stamp,$(LANE)/stamps/6_gds,$(LANE)/6_final.def flow/common/gds.py $(PLATFORM_FILES),))
$(LANE)/6_final.gds: $(LANE)/stamps/6_gds
	$(call run_stage,$(LANE)/logs/6_gds.log,env $(LANE_ENV) DEF_FILE=$(LANE)/6_final.def GDS_FILE=$@ \
	  $(PYTHON_EXE) flow/common/gds.py)

# 7 views for the top from the final database: abstract, netlist, parasitics,
# and Liberty at SS (slow), FF (fast) and TT (typical)
LANE_VIEW_SOURCE := $(LANE)/6_final.odb
LANE_VIEW_ENV := $(LANE_ENV) SDC=$(LANE_SDC) INPUT_DB=$(LANE_VIEW_SOURCE) SPEF=$(LANE)/6_final.spef \
  VIEW_OPEN_LAYER=M6
$(eval $(call content_stamp,$(LANE)/stamps/7_views,$(LANE_VIEW_SOURCE) $(LANE)/6_final.spef flow/common/views.tcl \
  $(LANE_TIMING_FILES) $(TT_LIBS) $(COMMON_TCL) $(PLATFORM_FILES),open M6))
$(LANE)/views/fbc_lane_%.lib: $(LANE)/stamps/7_views
	$(call run_stage,$(LANE)/logs/7_view_$*.log,env $(LANE_VIEW_ENV) VIEW=$* $(OPENROAD) flow/common/views.tcl)
$(LANE)/views/fbc_lane.lef: $(LANE)/stamps/7_views
	$(call run_stage,$(LANE)/logs/7_view_lef.log,env $(LANE_VIEW_ENV) VIEW=lef $(OPENROAD) flow/common/views.tcl)
$(LANE)/views/fbc_lane.v: $(LANE)/stamps/7_views
	$(call run_stage,$(LANE)/logs/7_view_netlist.log,env $(LANE_VIEW_ENV) VIEW=netlist $(OPENROAD) flow/common/views.tcl)
$(LANE)/views/fbc_lane.spef: $(LANE)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

lane-clean:
	rm -rf $(LANE)

# Placement picture for the documents, from the final database
# LANE_PICTURE_RUN is the run that built the database, which the picture's title names.
LANE_PICTURE_RUN ?= L5
.PHONY: lane-picture
lane-picture: $(LANE)/6_final.odb
	$(PICTURE) placement $< doc/images/fbc_lane_placement.png --run $(LANE_PICTURE_RUN) --width 800
