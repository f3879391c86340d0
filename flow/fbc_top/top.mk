# Top level (fbc_top): eight lanes from their views, the strip and the header SRAM

TOP_FLOW := flow/fbc_top
TOP_BUILD := $(BUILD)/fbc_top
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_LOGS := $(TOP_BUILD)/logs
TOP_THREADS := 8
TOP_HOLD_MARGIN_PS := 10

TOP_OPENROAD := openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_OPENROAD_PYTHON := openroad -python -no_splash -threads $(TOP_THREADS) -exit
# The detailed route and its ECO take 14 threads, all but one of the machine's 15 cores: their
# first rounds scale with the threads (run T15's first two at 8 threads took 44 and 42 minutes,
# 7.6 cores busy), and nothing else of the flow runs beside them. At 12 threads the route's 14
# rounds took 13,080 s (T17) on a machine about 1.5 times faster than T19's. A route repeats
# exactly only at the same thread count.
TOP_DR_THREADS := 14
TOP_DR_OPENROAD := openroad -no_init -no_splash -threads $(TOP_DR_THREADS) -exit

# Lane views
# Every stage reads the lane's views, which the lane flow writes (make lane-views), so a top stage
# builds the lane first. The floorplan stages alone can read an abstract of the planned outline
# instead, with TOP_LANE_VIEWS=$(TOP_PLACEHOLDER), which is how CI builds the top's floorplan
# without the lane; no stage from placement on runs on it.
TOP_PLACEHOLDER := $(TOP_BUILD)/placeholder
TOP_LANE_VIEWS ?= $(LANE)/views
TOP_LANE_LEF := $(TOP_LANE_VIEWS)/fbc_lane.lef
TOP_LANE_LIB_SS := $(TOP_LANE_VIEWS)/fbc_lane_slow.lib
TOP_LANE_LIB_FF := $(TOP_LANE_VIEWS)/fbc_lane_fast.lib
TOP_LANE_LIB_TT := $(TOP_LANE_VIEWS)/fbc_lane_typical.lib
TOP_LANE_GDS ?= $(LANE)/6_final.gds
TOP_LANE_CLOCK ?= $(LANE)/reports/6_final_clock.txt

TOP_RAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
TOP_RAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_LANE_RTL := $(sort $(wildcard rtl/lane/*.sv))
TOP_SDC := constraints/fbc_top.func.sdc
TOP_FILL_CELLS := $(LANE_FILL_CELLS)

TOP_ENV := THREADS=$(TOP_THREADS) TOP_FLOW=$(TOP_FLOW) TOP_BUILD=$(TOP_BUILD) TOP_REPORTS=$(TOP_REPORTS) \
  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  SC_LEF="$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
  MACRO_LEFS="$(TOP_RAM_LEF) $(TOP_LANE_LEF)" MACRO_LIBS="$(TOP_RAM_LIB) $(TOP_LANE_LIB_SS)" \
  LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_FF=$(TOP_LANE_LIB_FF) LANE_LIB_TT=$(TOP_LANE_LIB_TT) \
  RAM_LIB=$(TOP_RAM_LIB) TOP_SDC=$(TOP_SDC) HOLD_MARGIN=$(TOP_HOLD_MARGIN_PS)
TOP_TCL := $(COMMON_TCL) flow/common/timing.tcl $(TOP_FLOW)/libs.tcl $(PLATFORM_FILES)
TOP_TIMING_FILES := $(TOP_SDC) $(TOP_LANE_LIB_SS) $(TOP_RAM_LIB)
TOP_CORNER_FILES := $(TOP_TIMING_FILES) $(TOP_LANE_LIB_FF)

# $(call top_reports,STAGE,DATABASE,PARASITICS) times a stage at SS and at FF, each in a session of
# its own, on a SPEF file, on the global route (groute) or, left empty, on the placement
define top_reports
$(call run_stage,$(TOP_LOGS)/$(1)_report_ss.log,env $(TOP_ENV) REPORT_CORNER=ss REPORT_STAGE=$(1) INPUT_DB=$(2) \
	  $(if $(3),PARASITICS=$(3)) $(TOP_OPENROAD) $(TOP_FLOW)/report.tcl)
$(call run_stage,$(TOP_LOGS)/$(1)_report_ff.log,env $(TOP_ENV) REPORT_CORNER=ff REPORT_STAGE=$(1) INPUT_DB=$(2) \
	  $(if $(3),PARASITICS=$(3)) $(TOP_OPENROAD) $(TOP_FLOW)/report.tcl)
endef

.PHONY: top-synth top-floorplan top-pdn top-place top-congestion top-ir-estimate top-cts top-repair \
  top-global-route top-groute-repair top-detail-route top-route-repair top-extract top-eco top-resize top-supply-vias top-final top-gds top-lane-placeholder top-picture top-congestion-picture top-window-picture

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_3_pins.odb
top-pdn: $(TOP_BUILD)/2_2_pdn.odb
top-place: $(TOP_BUILD)/3_4_scan_chains.odb
top-congestion: $(TOP_REPORTS)/3_5_congestion_channels.rpt
top-ir-estimate: $(TOP_REPORTS)/ir_estimate.rpt
top-cts: $(TOP_BUILD)/4_1_cts.odb
top-repair: $(TOP_BUILD)/4_2_repair.odb
top-global-route: $(TOP_BUILD)/5_1_global_route.odb
top-groute-repair: $(TOP_BUILD)/5_1_repair.odb
top-detail-route: $(TOP_BUILD)/5_2_detail_route.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds
top-lane-placeholder: $(TOP_PLACEHOLDER)/fbc_lane.lef

$(TOP_PLACEHOLDER)/fbc_lane.lef $(TOP_PLACEHOLDER)/fbc_lane_slow.lib &: $(TOP_FLOW)/lane_placeholder.py
	python3 $< $(TOP_PLACEHOLDER)

# The placeholder has no fast or typical view and no placed lane: a stage from placement on
# stops before it starts when TOP_LANE_VIEWS names it.
ifeq ($(TOP_LANE_VIEWS),$(TOP_PLACEHOLDER))
TOP_PLACEHOLDER_STOP := top-placeholder-stop
endif
.PHONY: top-placeholder-stop
top-placeholder-stop:
	@echo "TOP_LANE_VIEWS names the lane's placeholder, which serves the floorplan stages alone;" \
	  "the stages from placement on read the lane's views (make lane-views)"; exit 1

# 1 synthesis
# The lanes and the SRAM stay black boxes, known by their ports alone. The lane's ports come
# from its RTL, without its parameters, which the netlist reader refuses on an instance. The
# SRAM's come from the testbench model.
$(TOP_BUILD)/lane_ports.v: $(TOP_LANE_RTL) rtl/common/fbc_clock_gate.sv rtl/common/fbc_sync.sv
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_slang --top fbc_lane --ignore-assertions $^; blackbox fbc_lane; write_verilog -blackboxes $@"

TOP_SYNTH_RTL := $(TOP_RTL) $(TOP_BUILD)/lane_ports.v tb/models/fakeram7_256x32.sv
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/synth,$(TOP_SYNTH_RTL) flow/synth/synth.tcl \
  flow/synth/abc_delay.script flow/synth/gate_reset.v flow/common/dont_use.txt,$(SS_LIBS)))
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth | $(filter $(LIB_DIR)/%,$(SS_LIBS))
	$(call run_stage,$(TOP_LOGS)/1_synth.log,env DESIGN=fbc_top BUILD_DIR=$(TOP_BUILD) CLOCK_PERIOD_PS=943 \
	  RTL_FILES="$(TOP_SYNTH_RTL)" SYNTH_BLACKBOXES="fbc_lane fakeram7_256x32" $(YOSYS) -c flow/synth/synth.tcl)

# 2 floorplan, power grid with its taps, and pins, which step around the straps
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/2_1_floorplan,$(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.py \
  $(TOP_LANE_LEF) $(TOP_TCL),))
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/stamps/2_1_floorplan
	$(call run_stage,$(TOP_LOGS)/2_1_floorplan.log,env $(TOP_ENV) TOP_NETLIST=$(TOP_BUILD)/1_synth.v \
	  $(TOP_OPENROAD_PYTHON) $(TOP_FLOW)/floorplan.py $@)

$(eval $(call content_stamp,$(TOP_BUILD)/stamps/2_2_pdn,$(TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_TCL),))
$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/stamps/2_2_pdn
	$(call run_stage,$(TOP_LOGS)/2_2_pdn.log,env $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl)

$(eval $(call content_stamp,$(TOP_BUILD)/stamps/2_3_pins,$(TOP_BUILD)/2_2_pdn.odb $(TOP_FLOW)/pins.py $(TOP_TCL),))
$(TOP_BUILD)/2_3_pins.odb: $(TOP_BUILD)/stamps/2_3_pins
	$(call run_stage,$(TOP_LOGS)/2_3_pins.log,$(TOP_OPENROAD_PYTHON) $(TOP_FLOW)/pins.py $(TOP_BUILD)/2_2_pdn.odb $@ \
	  $(TOP_FLOW)/pin_order.txt)

# 3 placement: scan flops, the lane chains' repeaters, placement and repair, the top's chains
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/3_1_scan,$(TOP_BUILD)/2_3_pins.odb flow/common/scan_swap.py $(TOP_TCL),))
$(TOP_BUILD)/3_1_scan.odb: $(TOP_BUILD)/stamps/3_1_scan | $(TOP_PLACEHOLDER_STOP)
	$(call run_stage,$(TOP_LOGS)/3_1_scan.log,env $(TOP_ENV) INPUT_DB=$(TOP_BUILD)/2_3_pins.odb OUTPUT_DB=$@ \
	  SCAN_ENABLE=scan_en $(TOP_OPENROAD_PYTHON) flow/common/scan_swap.py)

$(eval $(call content_stamp,$(TOP_BUILD)/stamps/3_2_repeaters,$(TOP_BUILD)/3_1_scan.odb $(TOP_FLOW)/repeaters.py \
  $(TOP_TCL),))
$(TOP_BUILD)/3_2_repeaters.odb: $(TOP_BUILD)/stamps/3_2_repeaters
	$(call run_stage,$(TOP_LOGS)/3_2_repeaters.log,env $(TOP_ENV) INPUT_DB=$(TOP_BUILD)/3_1_scan.odb OUTPUT_DB=$@ \
	  $(TOP_OPENROAD_PYTHON) $(TOP_FLOW)/repeaters.py)

$(eval $(call content_stamp,$(TOP_BUILD)/stamps/3_3_place,$(TOP_BUILD)/3_2_repeaters.odb $(TOP_FLOW)/place.tcl \
  $(TOP_TIMING_FILES) $(TOP_TCL),))
$(TOP_BUILD)/3_3_place.odb: $(TOP_BUILD)/stamps/3_3_place
	$(call run_stage,$(TOP_LOGS)/3_3_place.log,env $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl)

$(eval $(call content_stamp,$(TOP_BUILD)/stamps/3_4_scan_chains,$(TOP_BUILD)/3_3_place.odb \
  flow/common/scan_stitch.py $(TOP_TCL),))
$(TOP_BUILD)/3_4_scan_chains.odb: $(TOP_BUILD)/stamps/3_4_scan_chains
	$(call run_stage,$(TOP_LOGS)/3_4_scan_chains.log,env $(TOP_ENV) INPUT_DB=$(TOP_BUILD)/3_3_place.odb OUTPUT_DB=$@ \
	  SCAN_CHAINS=12 SCAN_CHAIN_LIMIT=400 SCAN_FIRST_PORT=160 SCAN_LAYOUT=bands SCAN_NOT_LAST=meta_q \
	  SCAN_REPORT=$(TOP_BUILD)/scan_chains.txt $(TOP_OPENROAD_PYTHON) flow/common/scan_stitch.py)

# Congestion probe on the placed top, channel by channel, and the early drop estimate
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/3_5_congestion,$(TOP_BUILD)/3_4_scan_chains.odb \
  $(TOP_FLOW)/groute.tcl $(TOP_FLOW)/channels.py $(TOP_CORNER_FILES) $(TOP_TCL),))
$(TOP_REPORTS)/3_5_congestion_channels.rpt: $(TOP_BUILD)/stamps/3_5_congestion
	$(call run_stage,$(TOP_LOGS)/3_5_congestion.log,env $(TOP_ENV) INPUT_DB=$(TOP_BUILD)/3_4_scan_chains.odb \
	  OUTPUT_DB=$(TOP_BUILD)/3_5_congestion.odb QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -threads $(TOP_THREADS) -exit $(TOP_FLOW)/groute.tcl)
	$(call run_stage,$(TOP_LOGS)/3_5_channels.log,$(TOP_OPENROAD_PYTHON) $(TOP_FLOW)/channels.py \
	  $(TOP_BUILD)/3_5_congestion.odb $(TOP_REPORTS) 3_5_congestion)

$(eval $(call content_stamp,$(TOP_BUILD)/stamps/3_6_ir_estimate,$(TOP_BUILD)/3_3_place.odb \
  $(TOP_FLOW)/ir_estimate.tcl $(TOP_TCL),))
$(TOP_REPORTS)/ir_estimate.rpt: $(TOP_BUILD)/stamps/3_6_ir_estimate
	$(call run_stage,$(TOP_LOGS)/3_6_ir_estimate.log,env $(TOP_ENV) IR_DB=$(TOP_BUILD)/3_3_place.odb \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(TOP_THREADS) -exit $(TOP_FLOW)/ir_estimate.tcl)

# 4 clock trees balanced against the lanes' insertion delay, and timing repair
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/4_1_cts,$(TOP_BUILD)/3_4_scan_chains.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/levels.tcl \
  $(TOP_LANE_CLOCK) $(TOP_CORNER_FILES) $(TOP_TCL),))
$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/stamps/4_1_cts
	$(call run_stage,$(TOP_LOGS)/4_1_cts.log,env $(TOP_ENV) LANE_CLOCK_REPORT=$(TOP_LANE_CLOCK) \
	  $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl)

# The top's chains walked again along the built tree, a leaf group at a time (scan_order.py)
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/4_1_scan_order,$(TOP_BUILD)/4_1_cts.odb $(TOP_FLOW)/scan_order.py \
  $(TOP_TCL),))
$(TOP_BUILD)/4_1_scan_order.odb: $(TOP_BUILD)/stamps/4_1_scan_order
	$(call run_stage,$(TOP_LOGS)/4_1_scan_order.log,env $(TOP_ENV) INPUT_DB=$(TOP_BUILD)/4_1_cts.odb OUTPUT_DB=$@ \
	  SCAN_CHAINS=12 SCAN_FIRST_PORT=160 SCAN_NOT_LAST=meta_q SCAN_REPORT=$(TOP_BUILD)/scan_chains.txt \
	  $(TOP_OPENROAD_PYTHON) $(TOP_FLOW)/scan_order.py)

$(eval $(call content_stamp,$(TOP_BUILD)/stamps/4_2_repair,$(TOP_BUILD)/4_1_scan_order.odb $(TOP_FLOW)/repair.tcl \
  $(TOP_FLOW)/report.tcl $(TOP_CORNER_FILES) $(TOP_TCL),hold $(TOP_HOLD_MARGIN_PS)))
$(TOP_BUILD)/4_2_repair.odb: $(TOP_BUILD)/stamps/4_2_repair
	$(call run_stage,$(TOP_LOGS)/4_2_repair_ss.log,env $(TOP_ENV) REPAIR_CORNER=ss REPAIR_STAGE=4_2 INPUT_DB=$(TOP_BUILD)/4_1_scan_order.odb \
	  OUTPUT_DB=$(TOP_BUILD)/4_2_repair_ss.odb $(TOP_OPENROAD) $(TOP_FLOW)/repair.tcl)
	$(call run_stage,$(TOP_LOGS)/4_2_repair_ff.log,env $(TOP_ENV) REPAIR_CORNER=ff REPAIR_STAGE=4_2 INPUT_DB=$(TOP_BUILD)/4_2_repair_ss.odb \
	  OUTPUT_DB=$@ $(TOP_OPENROAD) $(TOP_FLOW)/repair.tcl)
	$(call top_reports,4_2_repair,$@,)

# 5 routing
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/5_1_global_route,$(TOP_BUILD)/4_2_repair.odb $(TOP_FLOW)/groute.tcl \
  $(TOP_FLOW)/groute_layers.tcl $(TOP_FLOW)/channels.py $(TOP_FLOW)/report.tcl $(TOP_CORNER_FILES) $(TOP_TCL),))
$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/stamps/5_1_global_route
	$(call run_stage,$(TOP_LOGS)/5_1_global_route.log,env $(TOP_ENV) INPUT_DB=$(TOP_BUILD)/4_2_repair.odb OUTPUT_DB=$@ \
	  CLOCK_TREE_BUILT=1 QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(TOP_THREADS) -exit \
	  $(TOP_FLOW)/groute.tcl)
	$(call run_stage,$(TOP_LOGS)/5_1_channels.log,$(TOP_OPENROAD_PYTHON) $(TOP_FLOW)/channels.py $@ $(TOP_REPORTS) \
	  5_1_global_route)
	$(call top_reports,5_1_global_route,$@,groute)

# Repair on the global route's parasitics, with the moved and added cells routed again: levels,
# then SS (slew, setup, hold), and FF hold in func and then in shift mode. Run T11 fitted the
# estimate's wire values to the extraction and met slew at SS with about 800 buffers on the long
# merge-stage nets; the detailed route then read twice T9's violations in the strip after three
# rounds and was stopped. The slew misses left are mended by Vt swaps after routing (5_4_eco).
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/5_1_repair,$(TOP_BUILD)/5_1_global_route.odb $(TOP_FLOW)/repair.tcl \
  $(TOP_FLOW)/groute_layers.tcl $(TOP_FLOW)/levels.tcl $(TOP_LANE_CLOCK) $(TOP_FLOW)/report.tcl $(TOP_CORNER_FILES) \
  constraints/fbc_top.shift.sdc $(TOP_FLOW)/shift_enables.tcl $(TOP_TCL),hold $(TOP_HOLD_MARGIN_PS)))
$(TOP_BUILD)/5_1_repair.odb: $(TOP_BUILD)/stamps/5_1_repair
	$(call run_stage,$(TOP_LOGS)/5_1_repair_levels.log,env $(TOP_ENV) REPAIR_CORNER=ss REPAIR_STAGE=5_1 REPAIR_LEVELS=1 \
	  LANE_CLOCK_REPORT=$(TOP_LANE_CLOCK) INPUT_DB=$(TOP_BUILD)/5_1_global_route.odb \
	  OUTPUT_DB=$(TOP_BUILD)/5_1_repair_levels.odb $(TOP_OPENROAD) $(TOP_FLOW)/repair.tcl)
	$(call run_stage,$(TOP_LOGS)/5_1_repair_ss.log,env $(TOP_ENV) REPAIR_CORNER=ss REPAIR_STAGE=5_1 \
	  INPUT_DB=$(TOP_BUILD)/5_1_repair_levels.odb OUTPUT_DB=$(TOP_BUILD)/5_1_repair_ss.odb $(TOP_OPENROAD) \
	  $(TOP_FLOW)/repair.tcl)
	$(call run_stage,$(TOP_LOGS)/5_1_repair_ff.log,env $(TOP_ENV) REPAIR_CORNER=ff REPAIR_STAGE=5_1 \
	  INPUT_DB=$(TOP_BUILD)/5_1_repair_ss.odb OUTPUT_DB=$(TOP_BUILD)/5_1_repair_ff.odb $(TOP_OPENROAD) $(TOP_FLOW)/repair.tcl)
	$(call run_stage,$(TOP_LOGS)/5_1_repair_ff_shift.log,env $(TOP_ENV) REPAIR_CORNER=ff REPAIR_STAGE=5_1 REPAIR_MODE=shift \
	  INPUT_DB=$(TOP_BUILD)/5_1_repair_ff.odb OUTPUT_DB=$@ $(TOP_OPENROAD) $(TOP_FLOW)/repair.tcl)
	$(call top_reports,5_1_repair,$@,groute)

# TOP_DR_END_ITER stops detailed routing after that many rounds, violations or not. Runs T17 and
# T19 left one violation after 14 rounds (counts 8, 1, 1 in the last three), which stage 5_5 routes
# again; 14 rounds take about 5.3 hours at 14 threads on the project's machine.
TOP_DR_END_ITER ?= 14
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/5_2_detail_route,$(TOP_BUILD)/5_1_repair.odb \
  $(TOP_FLOW)/detail_route.tcl $(TOP_TIMING_FILES) $(TOP_TCL),fill $(TOP_FILL_CELLS) rounds $(TOP_DR_END_ITER) \
  threads $(TOP_DR_THREADS)))
$(TOP_BUILD)/5_2_detail_route.odb $(TOP_REPORTS)/5_2_detail_route_drc.rpt &: $(TOP_BUILD)/stamps/5_2_detail_route
	$(call run_stage,$(TOP_LOGS)/5_2_detail_route.log,env $(TOP_ENV) FILL_CELLS="$(TOP_FILL_CELLS)" \
	  $(if $(TOP_DR_END_ITER),TOP_DR_END_ITER=$(TOP_DR_END_ITER)) $(TOP_DR_OPENROAD) $(TOP_FLOW)/detail_route.tcl)

# 5_2 routing ECO on the markers that the router left: their nets are routed again among the
# wires that stay, up to TOP_ROUTE_REPAIR_ROUNDS times. With 0 the markers pass on to stage 5_5,
# whose router run takes their nets afresh (runs T17 and T19).
TOP_ROUTE_REPAIR_ROUNDS ?= 0
TOP_ROUTE_REPAIR_RETRIES ?= 6
top-route-repair: $(TOP_BUILD)/5_2_route_repair.odb
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/5_2_route_repair,$(TOP_BUILD)/5_2_detail_route.odb \
  $(TOP_REPORTS)/5_2_detail_route_drc.rpt $(TOP_FLOW)/route_repair.tcl $(TOP_FLOW)/eco_common.tcl $(TOP_FLOW)/route_repair.sh $(TOP_TIMING_FILES) \
  $(TOP_TCL), rounds $(TOP_ROUTE_REPAIR_ROUNDS) retries $(TOP_ROUTE_REPAIR_RETRIES) threads $(TOP_DR_THREADS)))
$(TOP_BUILD)/5_2_route_repair.odb $(TOP_REPORTS)/5_2_route_repair_drc.rpt &: $(TOP_BUILD)/stamps/5_2_route_repair
	$(call run_stage,$(TOP_LOGS)/5_2_route_repair.log,env $(TOP_ENV) INPUT_DB=$(TOP_BUILD)/5_2_detail_route.odb \
	  INPUT_DRC=$(TOP_REPORTS)/5_2_detail_route_drc.rpt ROUTE_REPAIR_ROUNDS=$(TOP_ROUTE_REPAIR_ROUNDS) OUTPUT_DB=$@ \
	  $(TOP_FLOW)/route_repair.sh $(TOP_ROUTE_REPAIR_RETRIES) $(TOP_DR_OPENROAD) $(TOP_FLOW)/route_repair.tcl)

# 5_3 parasitics of the routed top and 5_4 its timing ECO by Vt swaps
top-extract: $(TOP_BUILD)/5_3_extract.spef
top-eco: $(TOP_BUILD)/5_4_eco.odb

# 5_3 extraction, with the same rules as the final stage
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/5_3_extract,$(TOP_BUILD)/5_2_route_repair.odb flow/common/extract.tcl \
  $(COMMON_TCL) $(PLATFORM_FILES) $(PLATFORM_DIR)/rcx_patterns.rules,))
$(TOP_BUILD)/5_3_extract.spef: $(TOP_BUILD)/stamps/5_3_extract
	$(call run_stage,$(TOP_LOGS)/5_3_extract.log,env $(TOP_ENV) INPUT_DB=$(TOP_BUILD)/5_2_route_repair.odb SPEF=$@ \
	  $(TOP_OPENROAD) flow/common/extract.tcl)

# 5_4 setup and hold by Vt swaps on the routed wires
# Every session times one corner in one mode, as sign-off does, and hands its cells' worst slack
# to the sessions of the other corner in a TSV file under eco/. Hold goes first, in func and then
# shift mode at FF, guarded by each cell's setup slack at SS. Setup goes last at SS, guarded by
# hold at FF, so that it sees the setup that the hold swaps left. Then slew at SS (eco_slew.tcl):
# the driver of each net over the limit steps to a faster Vt, guarded by hold at FF as timed after
# the setup swaps. Misses deeper than the reach
# are listed and left alone, since they need new cells and another detailed route. Ahead of the
# swaps, the clock drivers of port registers earlier than TOP_ECO_PORT_SKEW_PS before the mean
# arrival at SS step one Vt slower (sign-off allows 47.15 ps).
TOP_ECO := $(TOP_BUILD)/eco
TOP_ECO_SETUP_MARGIN_PS := 5
TOP_ECO_SETUP_REACH_PS := 60
TOP_ECO_HOLD_MARGIN_PS := 5
TOP_ECO_HOLD_REACH_PS := 30
TOP_ECO_HOLD_GUARD_PS := 20
TOP_ECO_SETUP_ROOM_PS := 50
TOP_ECO_SLVT_CAP_PCT := 32
TOP_ECO_PORT_SKEW_PS := 44
# Slew swaps aim 5% under the limit, and keep 8 ps of hold at FF after their estimated cost
TOP_ECO_SLEW_MARGIN_PCT := 5
TOP_ECO_SLEW_HOLD_GUARD_PS := 8
TOP_ECO_SETTINGS := setup $(TOP_ECO_SETUP_MARGIN_PS) $(TOP_ECO_SETUP_REACH_PS) hold $(TOP_ECO_HOLD_MARGIN_PS) \
  $(TOP_ECO_HOLD_REACH_PS) guard $(TOP_ECO_HOLD_GUARD_PS) room $(TOP_ECO_SETUP_ROOM_PS) slvt $(TOP_ECO_SLVT_CAP_PCT) \
  skew $(TOP_ECO_PORT_SKEW_PS) slew $(TOP_ECO_SLEW_MARGIN_PCT) $(TOP_ECO_SLEW_HOLD_GUARD_PS)
TOP_ECO_ENV := $(TOP_ENV) SPEF=$(TOP_BUILD)/5_3_extract.spef FILL_CELLS="$(TOP_FILL_CELLS)" \
  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN_PS) ECO_SETUP_REACH=$(TOP_ECO_SETUP_REACH_PS) \
  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN_PS) ECO_HOLD_REACH=$(TOP_ECO_HOLD_REACH_PS) \
  ECO_HOLD_GUARD=$(TOP_ECO_HOLD_GUARD_PS) ECO_SETUP_ROOM=$(TOP_ECO_SETUP_ROOM_PS) ECO_SLVT_CAP_PCT=$(TOP_ECO_SLVT_CAP_PCT)

# $(call top_eco,CORNER,MODE,DATABASE,NAME) times a database and writes its figures and slacks;
# $(call top_eco,CORNER,MODE,DATABASE,NAME,OUTPUT,GUARD FILES) also swaps and writes OUTPUT
define top_eco
$(call run_stage,$(TOP_LOGS)/5_4_eco_$(4)_$(1)_$(2).log,env $(TOP_ECO_ENV) ECO_CORNER=$(1) ECO_MODE=$(2) \
	  INPUT_DB=$(3) ECO_REPORT=5_4_eco_$(4) ECO_SLACKS=$(TOP_ECO)/$(4)_$(1)_$(2).tsv \
	  $(if $(5),OUTPUT_DB=$(5) ECO_GUARD="$(6)") $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl)
endef

$(eval $(call content_stamp,$(TOP_BUILD)/stamps/5_4_eco,$(TOP_BUILD)/5_2_route_repair.odb \
  $(TOP_BUILD)/5_3_extract.spef $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_skew.tcl $(TOP_FLOW)/eco_slew.tcl $(TOP_FLOW)/eco_common.tcl \
  $(TOP_FLOW)/shift_enables.tcl \
  constraints/fbc_top.func.sdc constraints/fbc_top.shift.sdc $(TOP_CORNER_FILES) $(TOP_TCL), \
  $(TOP_ECO_SETTINGS) fill $(TOP_FILL_CELLS)))
$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/stamps/5_4_eco
	@mkdir -p $(TOP_ECO)
	$(call top_eco,ss,func,$(TOP_BUILD)/5_2_route_repair.odb,before)
	$(call top_eco,ss,shift,$(TOP_BUILD)/5_2_route_repair.odb,before)
	$(call top_eco,ff,func,$(TOP_BUILD)/5_2_route_repair.odb,before)
	$(call top_eco,ff,shift,$(TOP_BUILD)/5_2_route_repair.odb,before)
	$(call run_stage,$(TOP_LOGS)/5_4_eco_skew.log,env $(TOP_ECO_ENV) INPUT_DB=$(TOP_BUILD)/5_2_route_repair.odb \
	  OUTPUT_DB=$(TOP_ECO)/skew.odb ECO_PORT_SKEW=$(TOP_ECO_PORT_SKEW_PS) $(TOP_OPENROAD) $(TOP_FLOW)/eco_skew.tcl)
	$(call top_eco,ff,func,$(TOP_ECO)/skew.odb,hold,$(TOP_ECO)/hold_func.odb,\
	  $(TOP_ECO)/before_ss_func.tsv $(TOP_ECO)/before_ss_shift.tsv)
	$(call top_eco,ss,func,$(TOP_ECO)/hold_func.odb,hold_func)
	$(call top_eco,ff,shift,$(TOP_ECO)/hold_func.odb,hold,$(TOP_ECO)/hold.odb,\
	  $(TOP_ECO)/hold_func_ss_func.tsv $(TOP_ECO)/before_ss_shift.tsv)
	$(call top_eco,ss,func,$(TOP_ECO)/hold.odb,setup,$(TOP_ECO)/setup.odb,$(TOP_ECO)/hold_ff_func.tsv \
	  $(TOP_ECO)/hold_ff_shift.tsv)
	$(call top_eco,ff,func,$(TOP_ECO)/setup.odb,pre_slew)
	$(call top_eco,ff,shift,$(TOP_ECO)/setup.odb,pre_slew)
	$(call run_stage,$(TOP_LOGS)/5_4_eco_slew_ss.log,env $(TOP_ECO_ENV) ECO_CORNER=ss INPUT_DB=$(TOP_ECO)/setup.odb \
	  OUTPUT_DB=$@ ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN_PCT) ECO_SLEW_HOLD_GUARD=$(TOP_ECO_SLEW_HOLD_GUARD_PS) \
	  ECO_GUARD="$(TOP_ECO)/pre_slew_ff_func.tsv $(TOP_ECO)/pre_slew_ff_shift.tsv" $(TOP_OPENROAD) $(TOP_FLOW)/eco_slew.tcl)
	$(call top_eco,ss,func,$@,after)
	$(call top_eco,ss,shift,$@,after)
	$(call top_eco,ff,func,$@,after)
	$(call top_eco,ff,shift,$@,after)
	cat $(TOP_REPORTS)/5_4_eco_skew.txt $(foreach step,before after,$(foreach view,ss_func ss_shift ff_func ff_shift,\
	  $(TOP_REPORTS)/5_4_eco_$(step)_$(view)_summary.txt)) $(TOP_REPORTS)/5_4_eco_hold_ff_func_swaps.txt \
	  $(TOP_REPORTS)/5_4_eco_hold_ff_shift_swaps.txt $(TOP_REPORTS)/5_4_eco_setup_ss_func_swaps.txt \
	  $(TOP_REPORTS)/5_4_eco_slew_ss.txt > $(TOP_REPORTS)/5_4_eco_summary.txt

# 5_5 hold by delay cells and slew by bigger drivers. First each endpoint still short of hold at
# FF after the Vt swaps gets a delay cell in front of it (eco_hold.tcl, func then shift mode).
# Then the drivers of nets still over the slew limit step one size up, or, at their biggest size,
# hand half their loads to a new buffer (eco_resize.tcl). The new and grown cells are legalized
# with every other cell locked and have their nets routed again, guarded by hold at FF as the
# timing ECO's last sessions read it and by setup at SS. With TOP_RESIZE_ROUNDS=0 it passes the
# ECO's database on unchanged. Run T15b used it on T15's route: hold met at every corner, slew
# over the limit at SS fell from 72 to 32 pins.
TOP_RESIZE_ROUNDS ?= 1
# A delay cell must leave this much setup at SS through it
TOP_ECO_HOLD_SETUP_ROOM_PS := 20
# Pins whose nets the stage's router takes afresh from its first try. The router stops with
# DRT-1231 on a pin that the wires left in place give no access point, and each stop costs a new
# try from iteration 0 (route_repair.sh). On the route of runs T17 and T18 it stopped on these two
# pins, one after the other.
TOP_RESIZE_ACCESS_PINS ?= u_header.out_data_q\[0\]_reg/SE u_merge_1.skid_payload_q\[88\]_reg/SI
top-resize: $(TOP_BUILD)/5_5_resize.odb
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/5_5_resize,$(TOP_BUILD)/5_4_eco.odb $(TOP_BUILD)/5_3_extract.spef \
  $(TOP_REPORTS)/5_2_route_repair_drc.rpt $(TOP_FLOW)/eco_common.tcl $(TOP_FLOW)/eco_hold.tcl $(TOP_FLOW)/shift_enables.tcl constraints/fbc_top.func.sdc constraints/fbc_top.shift.sdc \
  $(TOP_FLOW)/eco_resize.tcl $(TOP_FLOW)/route_repair.sh $(TOP_CORNER_FILES) $(TOP_TCL), \
  rounds $(TOP_RESIZE_ROUNDS) slew $(TOP_ECO_SLEW_MARGIN_PCT) $(TOP_ECO_SLEW_HOLD_GUARD_PS) \
  room $(TOP_ECO_HOLD_SETUP_ROOM_PS) fill $(TOP_FILL_CELLS)$(strip \
  )$(if $(filter-out 0,$(TOP_RESIZE_ROUNDS)), threads $(TOP_DR_THREADS) access $(TOP_RESIZE_ACCESS_PINS))))
# The stage hands its router's last markers on to stage 5_6; where its router did not run, those
# of the routing ECO pass on.
$(TOP_BUILD)/5_5_resize.odb $(TOP_REPORTS)/5_5_resize.drc.rpt &: $(TOP_BUILD)/stamps/5_5_resize
ifeq ($(TOP_RESIZE_ROUNDS),0)
	cp $(TOP_BUILD)/5_4_eco.odb $(TOP_BUILD)/5_5_resize.odb
	cp $(TOP_REPORTS)/5_2_route_repair_drc.rpt $(TOP_REPORTS)/5_5_resize.drc.rpt
else
	rm -f $(TOP_REPORTS)/5_5_resize.drc.rpt
	$(call run_stage,$(TOP_LOGS)/5_5_hold_ff_func.log,env $(TOP_ECO_ENV) ECO_MODE=func \
	  ECO_HOLD_SETUP_ROOM=$(TOP_ECO_HOLD_SETUP_ROOM_PS) ECO_GUARD="$(TOP_ECO)/after_ss_func.tsv $(TOP_ECO)/after_ss_shift.tsv" \
	  INPUT_DB=$(TOP_BUILD)/5_4_eco.odb OUTPUT_DB=$(TOP_ECO)/hold_cells_func.odb $(TOP_OPENROAD) $(TOP_FLOW)/eco_hold.tcl)
	$(call run_stage,$(TOP_LOGS)/5_5_hold_ff_shift.log,env $(TOP_ECO_ENV) ECO_MODE=shift \
	  ECO_HOLD_SETUP_ROOM=$(TOP_ECO_HOLD_SETUP_ROOM_PS) ECO_GUARD="$(TOP_ECO)/after_ss_func.tsv $(TOP_ECO)/after_ss_shift.tsv" \
	  INPUT_DB=$(TOP_ECO)/hold_cells_func.odb OUTPUT_DB=$(TOP_ECO)/hold_cells.odb $(TOP_OPENROAD) $(TOP_FLOW)/eco_hold.tcl)
	$(call run_stage,$(TOP_LOGS)/5_5_resize.log,env $(TOP_ECO_ENV) ECO_HOLD_SETUP_ROOM=$(TOP_ECO_HOLD_SETUP_ROOM_PS) \
	  INPUT_DB=$(TOP_ECO)/hold_cells.odb OUTPUT_DB=$@ \
	  ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN_PCT) ECO_SLEW_HOLD_GUARD=$(TOP_ECO_SLEW_HOLD_GUARD_PS) \
	  ECO_GUARD="$(TOP_ECO)/after_ff_func.tsv $(TOP_ECO)/after_ff_shift.tsv" ROUTE_DRC=$(TOP_REPORTS)/5_2_route_repair_drc.rpt \
	  ECO_ACCESS_PINS="$(TOP_RESIZE_ACCESS_PINS)" $(TOP_FLOW)/route_repair.sh $(TOP_ROUTE_REPAIR_RETRIES) $(TOP_DR_OPENROAD) $(TOP_FLOW)/eco_resize.tcl)
	test -f $(TOP_REPORTS)/5_5_resize.drc.rpt || cp $(TOP_REPORTS)/5_2_route_repair_drc.rpt $(TOP_REPORTS)/5_5_resize.drc.rpt
endif

# 5_6 supply via stacks out from under stage 5_5's last router markers: each marker between a
# supply net and one signal net at a stripe's via stack takes that stack (VIA23, VIA34, VIA45 and
# its M3 fill) off its rail; the signal wires stay as routed. A second session reads the written
# database with the router's checker and fails if such a marker is still there or a new one is.
# Run T19's route left its two markers at two stacks of the VDD stripe at x = 268.644 um.
top-supply-vias: $(TOP_BUILD)/5_6_supply_vias.odb
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/5_6_supply_vias,$(TOP_BUILD)/5_5_resize.odb \
  $(TOP_REPORTS)/5_5_resize.drc.rpt $(TOP_FLOW)/supply_vias.tcl $(COMMON_TCL) $(PLATFORM_FILES),))
$(TOP_BUILD)/5_6_supply_vias.odb: $(TOP_BUILD)/stamps/5_6_supply_vias
	$(call run_stage,$(TOP_LOGS)/5_6_supply_vias.log,env $(TOP_ENV) SUPPLY_VIAS_STEP=remove \
	  INPUT_DB=$(TOP_BUILD)/5_5_resize.odb INPUT_DRC=$(TOP_REPORTS)/5_5_resize.drc.rpt OUTPUT_DB=$@.new \
	  $(TOP_OPENROAD) $(TOP_FLOW)/supply_vias.tcl)
	$(call run_stage,$(TOP_LOGS)/5_6_supply_vias_check.log,env $(TOP_ENV) SUPPLY_VIAS_STEP=check \
	  INPUT_DB=$@.new $(TOP_OPENROAD) $(TOP_FLOW)/supply_vias.tcl)
	mv -f $@.new $@

# 6 final database, parasitics and GDS with the lanes' layout, from stage 5_6's database
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/6_final,$(TOP_BUILD)/5_6_supply_vias.odb $(TOP_FLOW)/final.tcl \
  $(TOP_CORNER_FILES) $(TOP_TCL) $(PLATFORM_DIR)/rcx_patterns.rules,))
$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.spef &: $(TOP_BUILD)/stamps/6_final
	$(call run_stage,$(TOP_LOGS)/6_final.log,env $(TOP_ENV) INPUT_DB=$(TOP_BUILD)/5_6_supply_vias.odb \
	  $(TOP_OPENROAD) $(TOP_FLOW)/final.tcl)

$(eval $(call content_stamp,$(TOP_BUILD)/stamps/6_gds,$(TOP_BUILD)/6_final.def flow/common/gds.py $(TOP_LANE_GDS) \
  $(TOP_LANE_LEF) $(PLATFORM_FILES),))
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/stamps/6_gds
	$(call run_stage,$(TOP_LOGS)/6_gds.log,env DESIGN=fbc_top DEF_FILE=$(TOP_BUILD)/6_final.def GDS_FILE=$@ \
	  MACRO_LEF="$(TOP_RAM_LEF) $(TOP_LANE_LEF)" MACRO_GDS=$(TOP_LANE_GDS) ALLOW_EMPTY=fakeram7_256x32 \
	  $(PYTHON_EXE) flow/common/gds.py)

# Pictures for the documents: the final placement, and the congestion that global route left
# TOP_PICTURE_RUN is the run that built the databases, which the pictures' titles name. M8 goes
# to the router with no capacity, so the congestion map reads the signal layers M2 to M7.
TOP_PICTURE_RUN ?= T6
# The pictures read the databases as they are and build nothing: a stage variable left at its
# default (TOP_DR_END_ITER) would otherwise start the route again.
top-picture:
	test -f $(TOP_BUILD)/6_final.odb
	$(PICTURE) placement $(TOP_BUILD)/6_final.odb doc/images/fbc_top_placement.png --run $(TOP_PICTURE_RUN) --width 1400

top-congestion-picture:
	test -f $(TOP_BUILD)/5_1_global_route.odb
	$(PICTURE) congestion $(TOP_BUILD)/5_1_global_route.odb doc/images/fbc_top_congestion.png --run $(TOP_PICTURE_RUN) --width 1400 \
	  --layers "M2 M3 M4 M5 M6 M7"

# M4 and the supply's stripes, rails and via stacks around stage 5_6's removed stacks, before it
# (stage 5_5's database with its router's markers) and after it. The window is run T20's place.
TOP_WINDOW ?= 267.6 4.2 269.7 5.5
top-window-picture:
	test -f $(TOP_BUILD)/5_5_resize.odb && test -f $(TOP_BUILD)/5_6_supply_vias.odb
	QT_QPA_PLATFORM=offscreen openroad -python -no_splash -exit flow/common/window_picture.py \
	  doc/images/fbc_top_supply_vias.png $(TOP_WINDOW) --layers M4 --scale 320 --run $(TOP_PICTURE_RUN) \
	  --panel "stage 5_5, with its router's markers" $(TOP_BUILD)/5_5_resize.odb $(TOP_REPORTS)/5_5_resize.drc.rpt \
	  --panel "stage 5_6: the stacks under the markers removed" $(TOP_BUILD)/5_6_supply_vias.odb

include $(TOP_FLOW)/handoff.mk
