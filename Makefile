# Serifos-SAIC implementation

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include flow/config.mk

FLOW_DIR ?= build/flow
LOG_DIR := $(FLOW_DIR)/logs
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LANES ?=

SYNTH_NETLIST := $(FLOW_DIR)/synth/$(DESIGN).v
FLOORPLAN_ODB := $(FLOW_DIR)/floorplan/$(DESIGN).odb
MACROS_ODB := $(FLOW_DIR)/macros/$(DESIGN).odb
GRID_ODB := $(FLOW_DIR)/grid/$(DESIGN).odb
PLACE_ODB := $(FLOW_DIR)/place/$(DESIGN).odb
SPARES_ODB := $(FLOW_DIR)/spares/$(DESIGN).odb
SCAN_ODB := $(FLOW_DIR)/scan/$(DESIGN).odb
CTS_ODB := $(FLOW_DIR)/cts/$(DESIGN).odb
ROUTE_ODB := $(FLOW_DIR)/route/$(DESIGN).odb
FINAL_ODB := $(FLOW_DIR)/final/$(DESIGN).odb
FINAL_GDS := $(FLOW_DIR)/final/$(DESIGN).gds

export DESIGN THREADS TECH_LEF CELL_LEF SLOW_LIB MACRO_LEFS MACRO_SLOW_LIBS PLATFORM_DIR
export FAST_LIB MACRO_FAST_LIBS TYP_LIB MACRO_TYP_LIBS
export TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
export SDC_FUNC := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: clock-paths power-report ci signoff views check-views check-views-sdc balance eco all synth floorplan place spares check-floorplan check-slices image ir early clean FORCE
all: place

# Rewrite a stage's hash file only when the content of its inputs changes, so that make
# reruns a stage for a changed input and never for a touched one.
define hash_inputs
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(@D)) changed"; fi
endef

# Synthesis
SYNTH_SETTINGS := LANES=$(LANES) UNITS=$(SYNTH_UNITS) DONT_USE=$(DONT_USE_CELLS) \
  ABC=$(ABC_DRIVER_CELL),$(ABC_LOAD_IN_FF),$(ABC_CLOCK_PERIOD_PS) DELAY=$(SYNTH_DELAY_MODULES),$(ABC_DELAY_MODULE_PS)

$(FLOW_DIR)/synth/inputs.sha256: FORCE
	$(call hash_inputs,$(RTL_FILES) flow/synth.tcl,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(FLOW_DIR)/synth/inputs.sha256
	@mkdir -p $(LOG_DIR)
	@echo "synthesis: $(words $(RTL_FILES)) files, log in $(LOG_DIR)/synth.log"
	RTL_FILES="$(RTL_FILES)" LANES="$(LANES)" SYNTH_DIR=$(@D) SYNTH_UNITS="$(SYNTH_UNITS)" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) \
	  ABC_LOAD_IN_FF=$(ABC_LOAD_IN_FF) ABC_CLOCK_PERIOD_PS=$(ABC_CLOCK_PERIOD_PS) \
	  SYNTH_DELAY_MODULES="$(SYNTH_DELAY_MODULES)" ABC_DELAY_MODULE_PS=$(ABC_DELAY_MODULE_PS) \
	  TIEHI_CELL_AND_PORT="$(TIEHI_CELL_AND_PORT)" TIELO_CELL_AND_PORT="$(TIELO_CELL_AND_PORT)" \
	  MIN_BUF_CELL_AND_PORTS="$(MIN_BUF_CELL_AND_PORTS)" \
	  yosys -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl
	@cat $(@D)/cells_by_unit.txt | grep -A12 "design hierarchy" | head -14

synth: $(SYNTH_NETLIST)

# Floorplan: outline, scan flops, macros and pins, slices and power grid
FLOORPLAN_SETTINGS := DIE=$(DIE_AREA) CORE=$(CORE_AREA) TIE=$(TIE_SEPARATION)
MACRO_SETTINGS := HALO=$(MACRO_HALO) PINS=$(PIN_LAYER_HORIZONTAL),$(PIN_LAYER_VERTICAL)

$(FLOW_DIR)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call hash_inputs,$(SYNTH_NETLIST) flow/setup.tcl flow/rc.tcl flow/floorplan.tcl $(SDC_FUNC),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_ODB): $(FLOW_DIR)/floorplan/inputs.sha256
	@mkdir -p $(LOG_DIR)
	DIE_AREA="$(DIE_AREA)" CORE_AREA="$(CORE_AREA)" TIE_SEPARATION=$(TIE_SEPARATION) \
	  SYNTH_NETLIST=$(SYNTH_NETLIST) OUTPUT=$@ \
	  $(OPENROAD) -log $(LOG_DIR)/floorplan.log flow/floorplan.tcl > $(LOG_DIR)/floorplan.out 2>&1
	@grep -E "^(floorplan|saved)" $(LOG_DIR)/floorplan.log

$(FLOW_DIR)/macros/inputs.sha256: $(FLOORPLAN_ODB) FORCE
	$(call hash_inputs,$(FLOORPLAN_ODB) flow/setup.tcl flow/rc.tcl flow/macros.tcl flow/pins.tcl $(SDC_FUNC),$(MACRO_SETTINGS))

$(MACROS_ODB): $(FLOW_DIR)/macros/inputs.sha256
	MACRO_HALO=$(MACRO_HALO) PIN_LAYER_HORIZONTAL=$(PIN_LAYER_HORIZONTAL) \
	  PIN_LAYER_VERTICAL=$(PIN_LAYER_VERTICAL) INPUT=$(FLOORPLAN_ODB) OUTPUT=$@ \
	  $(OPENROAD) -log $(LOG_DIR)/macros.log flow/macros.tcl > $(LOG_DIR)/macros.out 2>&1
	@grep -E "^(macro|pins|saved)" $(LOG_DIR)/macros.log

$(FLOW_DIR)/grid/inputs.sha256: $(MACROS_ODB) FORCE
	$(call hash_inputs,$(MACROS_ODB) flow/setup.tcl flow/rc.tcl flow/grid.tcl flow/slices.tcl $(SDC_FUNC),HALO=$(MACRO_HALO))

$(GRID_ODB): $(FLOW_DIR)/grid/inputs.sha256
	MACRO_HALO=$(MACRO_HALO) INPUT=$(MACROS_ODB) OUTPUT=$@ \
	  $(OPENROAD) -log $(LOG_DIR)/grid.log flow/grid.tcl > $(LOG_DIR)/grid.out 2>&1
	@grep -E "^(slice|grid|saved)" $(LOG_DIR)/grid.log

floorplan: $(GRID_ODB)

# Timing-driven global and detailed placement
PLACE_SETTINGS := DENSITY=$(PLACE_DENSITY) LAYERS=$(SIGNAL_LAYERS)

$(FLOW_DIR)/place/inputs.sha256: $(GRID_ODB) FORCE
	$(call hash_inputs,$(GRID_ODB) flow/setup.tcl flow/rc.tcl flow/place.tcl $(SDC_FUNC),$(PLACE_SETTINGS))

$(PLACE_ODB): $(FLOW_DIR)/place/inputs.sha256
	PLACE_DENSITY=$(PLACE_DENSITY) SIGNAL_LAYERS=$(SIGNAL_LAYERS) INPUT=$(GRID_ODB) OUTPUT=$@ \
	  $(OPENROAD) -log $(LOG_DIR)/place.log flow/place.tcl > $(LOG_DIR)/place.out 2>&1
	@grep -E "^(place|saved|worst)" $(LOG_DIR)/place.log

place: $(PLACE_ODB)

# Spare cell islands, placed for reach after global placement
SPARE_SETTINGS := REACH=$(SPARE_REACH) PITCH=$(SPARE_PITCH) LIMIT=$(SPARE_ISLAND_LIMIT) TIES=$(SPARE_TIE_FANOUT)

$(FLOW_DIR)/spares/inputs.sha256: $(PLACE_ODB) FORCE
	$(call hash_inputs,$(PLACE_ODB) flow/setup.tcl flow/rc.tcl flow/slices.tcl flow/spares.tcl $(SDC_FUNC),$(SPARE_SETTINGS) HALO=$(MACRO_HALO) EAST=$(EAST_REGION_X))

$(SPARES_ODB): $(FLOW_DIR)/spares/inputs.sha256
	SPARE_REACH=$(SPARE_REACH) SPARE_PITCH=$(SPARE_PITCH) SPARE_ISLAND_LIMIT=$(SPARE_ISLAND_LIMIT) \
	  SPARE_TIE_FANOUT=$(SPARE_TIE_FANOUT) MACRO_HALO=$(MACRO_HALO) EAST_REGION_X=$(EAST_REGION_X) INPUT=$(PLACE_ODB) OUTPUT=$@ \
	  $(OPENROAD) -log $(LOG_DIR)/spares.log flow/spares.tcl > $(LOG_DIR)/spares.out 2>&1 || { tail -5 $(LOG_DIR)/spares.out; exit 1; }
	@grep -E "^(spares|saved)" $(LOG_DIR)/spares.log

spares: $(SPARES_ODB)

# Scan chains stitched by location
$(FLOW_DIR)/scan/inputs.sha256: $(SPARES_ODB) FORCE
	$(call hash_inputs,$(SPARES_ODB) flow/setup.tcl flow/rc.tcl flow/scan.tcl $(SDC_FUNC),)

$(SCAN_ODB): $(FLOW_DIR)/scan/inputs.sha256
	INPUT=$(SPARES_ODB) OUTPUT=$@ \
	  $(OPENROAD) -log $(LOG_DIR)/scan.log flow/scan.tcl > $(LOG_DIR)/scan.out 2>&1
	@grep -E "^(scan|saved|worst)" $(LOG_DIR)/scan.log

scan: $(SCAN_ODB)

# Clock tree, then setup and hold repair at both corners
CTS_SETTINGS := CLUSTER=$(CTS_CLUSTER_SIZE),$(CTS_CLUSTER_DIAMETER) DISTANCE=$(CTS_BUFFER_DISTANCE) \
  BUFFERS=$(CTS_BUFFERS),$(CTS_ROOT_BUFFER),$(CTS_LEAF_BUFFER) SIZES=$(CTS_SIZES),$(CTS_LOAD_PER_DRIVE),$(CTS_TRUNK_LOAD_PER_DRIVE) DELAY=$(CTS_DELAY_BUFFER),$(CTS_DELAY_STEP) \
  MACRO=$(CTS_MACRO_LEAD),$(CTS_MACRO_BUFFER) GATE=$(CTS_GATE_BUFFER) SINK=$(CTS_SINK_BUFFER) REPAIR=$(CTS_REPAIR_TNS),$(CTS_REPAIR_PASSES),$(HOLD_MARGIN) \
  UNGATED=$(CTS_UNGATED_GROUP) ENTRY=$(CTS_ENTRY_BUFFER) GOAL=$(CTS_INSERTION_GOAL) LEAF=$(CTS_LEAF_WINDOW) SPARE=$(CTS_SPARE_LEAF_REACH) \
  ROUTING=$(SIGNAL_LAYERS),$(CLOCK_LAYERS),$(TRACK_PITCHES),$(ROUTE_ADJUSTMENTS)

$(FLOW_DIR)/cts/inputs.sha256: $(SCAN_ODB) FORCE
	$(call hash_inputs,$(SCAN_ODB) flow/setup.tcl flow/rc.tcl flow/corners.tcl flow/clock_balance.tcl flow/cts.tcl $(SDC_FUNC),$(CTS_SETTINGS))

$(CTS_ODB): $(FLOW_DIR)/cts/inputs.sha256
	CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) \
	  CTS_BUFFER_DISTANCE=$(CTS_BUFFER_DISTANCE) CTS_MACRO_LEAD=$(CTS_MACRO_LEAD) \
	  CTS_BUFFERS="$(CTS_BUFFERS)" CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_LEAF_BUFFER=$(CTS_LEAF_BUFFER) \
	  CTS_SIZES="$(CTS_SIZES)" CTS_LOAD_PER_DRIVE=$(CTS_LOAD_PER_DRIVE) CTS_TRUNK_LOAD_PER_DRIVE=$(CTS_TRUNK_LOAD_PER_DRIVE) \
	  CTS_DELAY_BUFFER=$(CTS_DELAY_BUFFER) CTS_DELAY_STEP=$(CTS_DELAY_STEP) \
	  CTS_MACRO_BUFFER=$(CTS_MACRO_BUFFER) CTS_GATE_BUFFER=$(CTS_GATE_BUFFER) \
	  CTS_SINK_BUFFER=$(CTS_SINK_BUFFER) CTS_REPAIR_TNS=$(CTS_REPAIR_TNS) \
	  CTS_UNGATED_GROUP=$(CTS_UNGATED_GROUP) CTS_ENTRY_BUFFER=$(CTS_ENTRY_BUFFER) CTS_INSERTION_GOAL=$(CTS_INSERTION_GOAL) \
	  CTS_LEAF_WINDOW=$(CTS_LEAF_WINDOW) CTS_SPARE_LEAF_REACH=$(CTS_SPARE_LEAF_REACH) SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
	  TRACK_PITCHES="$(TRACK_PITCHES)" ROUTE_ADJUSTMENTS="$(ROUTE_ADJUSTMENTS)" \
	  CTS_REPAIR_PASSES=$(CTS_REPAIR_PASSES) HOLD_MARGIN=$(HOLD_MARGIN) INPUT=$(SCAN_ODB) OUTPUT=$@ \
	  $(OPENROAD) -log $(LOG_DIR)/cts.log flow/cts.tcl > $(LOG_DIR)/cts.out 2>&1
	@grep -E "^(cts|saved)" $(LOG_DIR)/cts.log

cts: $(CTS_ODB)

# Global route, antenna repair, fill and detailed route
ROUTE_SETTINGS := LAYERS=$(SIGNAL_LAYERS),$(CLOCK_LAYERS) TRACKS=$(TRACK_PITCHES) ADJUST=$(ROUTE_ADJUSTMENTS) \
  REPAIR=$(ROUTE_REPAIR_TNS),$(ROUTE_REPAIR_PASSES),$(ROUTE_HOLD_MARGIN) MARGINS=$(ROUTE_SLEW_MARGIN),$(ROUTE_CAP_MARGIN) ANTENNA=$(ANTENNA_CELL),$(PIN_DIODE_REACH) FILL=$(FILL_CELLS)

$(FLOW_DIR)/route/inputs.sha256: $(CTS_ODB) FORCE
	$(call hash_inputs,$(CTS_ODB) flow/setup.tcl flow/rc.tcl flow/corners.tcl flow/diodes.tcl flow/route.tcl $(SDC_FUNC),$(ROUTE_SETTINGS))

$(ROUTE_ODB): $(FLOW_DIR)/route/inputs.sha256
	SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) TRACK_PITCHES="$(TRACK_PITCHES)" \
	  ROUTE_ADJUSTMENTS="$(ROUTE_ADJUSTMENTS)" ROUTE_REPAIR_TNS=$(ROUTE_REPAIR_TNS) \
	  ROUTE_REPAIR_PASSES=$(ROUTE_REPAIR_PASSES) ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) ROUTE_SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) \
	  ROUTE_CAP_MARGIN=$(ROUTE_CAP_MARGIN) ANTENNA_CELL=$(ANTENNA_CELL) PIN_DIODE_REACH=$(PIN_DIODE_REACH) FILL_CELLS="$(FILL_CELLS)" INPUT=$(CTS_ODB) OUTPUT=$@ \
	  $(OPENROAD) -log $(LOG_DIR)/route.log flow/route.tcl > $(LOG_DIR)/route.out 2>&1
	@grep -E "^(global route|antenna repair|saved)|Total wire length =|Number of violations =" $(LOG_DIR)/route.log | tail -10

route: $(ROUTE_ODB)

# Final database, netlist, parasitics and layout
$(FLOW_DIR)/final/inputs.sha256: $(ROUTE_ODB) FORCE
	$(call hash_inputs,$(ROUTE_ODB) flow/setup.tcl flow/rc.tcl flow/corners.tcl flow/final.tcl $(SDC_FUNC),FILL=$(FILL_CELLS))

$(FINAL_ODB): $(FLOW_DIR)/final/inputs.sha256
	FILL_CELLS="$(FILL_CELLS)" INPUT=$(ROUTE_ODB) OUTPUT=$@ \
	  $(OPENROAD) -log $(LOG_DIR)/final.log flow/final.tcl > $(LOG_DIR)/final.out 2>&1
	@grep -E "^(final|saved)" $(LOG_DIR)/final.log

# Stream the layout from the DEF
# KLayout finds the LEF files relative to the DEF's folder, so the technology file is written there.
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FINAL_GDS): $(FINAL_ODB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --reference-dir $(@D) --map-files $(PLATFORM_DIR)/sg13g2.map
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(realpath $(@D))/$(DESIGN).def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1
	@grep -E "ERROR|orphan|matching" $(LOG_DIR)/gds.log
	@echo "wrote $@"

final: $(FINAL_GDS)

# One round-based stage on a routed database: mode, input, slow and fast parasitics, log
define eco_stage
	ECO_MODE=$(1) SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) ROUTE_ADJUSTMENTS="$(ROUTE_ADJUSTMENTS)" \
	  ECO_SLOW_SPEF=$(3) ECO_FAST_SPEF=$(4) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_REPAIR_TNS=$(ECO_REPAIR_TNS) ECO_REPAIR_PASSES=$(ECO_REPAIR_PASSES) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  ECO_DONT_USE="$(ECO_DONT_USE)" ECO_PIN_BUFFER=$(ECO_PIN_BUFFER) ECO_RESIZE_MARGIN=$(ECO_RESIZE_MARGIN) ECO_ROUTED_ROUNDS=$(ECO_ROUTED_ROUNDS) \
	  ECO_ROUTED_MARGIN=$(ECO_ROUTED_MARGIN) ECO_CLOCK_WINDOW=$(ECO_CLOCK_WINDOW) \
	  CTS_DELAY_BUFFER=$(CTS_DELAY_BUFFER) CTS_DELAY_STEP=$(CTS_DELAY_STEP) \
	  ANTENNA_CELL=$(ANTENNA_CELL) PIN_DIODE_REACH=$(PIN_DIODE_REACH) FILL_CELLS="$(FILL_CELLS)" INPUT=$(2) OUTPUT=$@ THREADS=$(ECO_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(ECO_THREADS) -log $(5) flow/eco.tcl > $(basename $(5)).out 2>&1
	@grep -E "^(eco|saved)|Number of violations =" $(5) | tail -30
endef
ECO_SETTINGS := MARGINS=$(ECO_SLEW_MARGIN),$(ECO_CAP_MARGIN),$(ECO_SETUP_MARGIN),$(ECO_HOLD_MARGIN) \
  REPAIR=$(ECO_REPAIR_TNS),$(ECO_REPAIR_PASSES) ANTENNA=$(ANTENNA_CELL),$(ECO_ANTENNA_ROUNDS),$(PIN_DIODE_REACH) FILL=$(FILL_CELLS) \
  DONT_USE=$(ECO_DONT_USE) PIN=$(ECO_PIN_BUFFER) RESIZE=$(ECO_RESIZE_MARGIN) ROUTED=$(ECO_ROUTED_ROUNDS),$(ECO_ROUTED_MARGIN) \
  CLOCK=$(ECO_CLOCK_WINDOW),$(CTS_DELAY_BUFFER),$(CTS_DELAY_STEP)
ECO_SCRIPTS := flow/setup.tcl flow/rc.tcl flow/corners.tcl flow/clock_balance.tcl flow/diodes.tcl flow/eco.tcl flow/eco_extract.tcl $(SDC_FUNC)

# Sign-off's parasitics of the routed database, for the clock balance
PRE_BALANCE_DIR := build/signoff/pre_balance
BALANCE_SLOW_SPEF := $(PRE_BALANCE_DIR)/parasitics/slow_1p08V_125C.spef
BALANCE_FAST_SPEF := $(PRE_BALANCE_DIR)/parasitics/fast_1p32V_m40C.spef

$(PRE_BALANCE_DIR).sha256: $(FINAL_GDS) FORCE
	$(call hash_inputs,$(FINAL_ODB) signoff/$(DESIGN).toml scripts/eco_parasitics.sh,)

$(BALANCE_SLOW_SPEF) $(BALANCE_FAST_SPEF) &: $(PRE_BALANCE_DIR).sha256
	bash scripts/eco_parasitics.sh $(PRE_BALANCE_DIR) $(FINAL_ODB)

# Clock balance on the routed database: chains ahead of the early branches of clk_eq, hold repair, routing
BALANCE_DIR := $(FLOW_DIR)/balance
BALANCE_ODB := $(BALANCE_DIR)/$(DESIGN).odb

$(BALANCE_DIR)/inputs.sha256: $(BALANCE_SLOW_SPEF) $(BALANCE_FAST_SPEF) FORCE
	$(call hash_inputs,$(FINAL_ODB) $(BALANCE_SLOW_SPEF) $(BALANCE_FAST_SPEF) $(ECO_SCRIPTS),$(ECO_SETTINGS))

$(BALANCE_ODB): $(BALANCE_DIR)/inputs.sha256
	$(call eco_stage,balance,$(FINAL_ODB),$(BALANCE_SLOW_SPEF),$(BALANCE_FAST_SPEF),$(BALANCE_DIR)/balance.log)

balance: $(BALANCE_ODB)

# Sign-off's parasitics of the balanced database, for the ECO
PRE_ECO_DIR := build/signoff/pre_eco

$(PRE_ECO_DIR).sha256: $(BALANCE_ODB) FORCE
	$(call hash_inputs,$(BALANCE_ODB) signoff/$(DESIGN).toml scripts/eco_parasitics.sh,)

$(ECO_SLOW_SPEF) $(ECO_FAST_SPEF) &: $(PRE_ECO_DIR).sha256
	bash scripts/eco_parasitics.sh $(PRE_ECO_DIR) $(BALANCE_ODB)

# ECO on the balanced database: repair on sign-off's parasitics, then route the changes
ECO_DIR := $(FLOW_DIR)/eco
ECO_ODB := $(ECO_DIR)/$(DESIGN).odb
ECO_GDS := $(ECO_DIR)/$(DESIGN).gds

$(ECO_DIR)/inputs.sha256: $(ECO_SLOW_SPEF) $(ECO_FAST_SPEF) FORCE
	$(call hash_inputs,$(BALANCE_ODB) $(ECO_SLOW_SPEF) $(ECO_FAST_SPEF) $(ECO_SCRIPTS),$(ECO_SETTINGS))

$(ECO_ODB): $(ECO_DIR)/inputs.sha256
	$(call eco_stage,timing,$(BALANCE_ODB),$(ECO_SLOW_SPEF),$(ECO_FAST_SPEF),$(ECO_DIR)/eco.log)

$(ECO_GDS): $(ECO_ODB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --reference-dir $(@D) --map-files $(PLATFORM_DIR)/sg13g2.map
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(realpath $(@D))/$(DESIGN).def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1
	@grep -E "ERROR|orphan|matching" $(ECO_DIR)/gds.log
	@echo "wrote $@"

eco: $(ECO_GDS)

# Floorplan and slice checks on the placed design
CHECK_ODB ?= $(SPARES_ODB)

check-floorplan: $(CHECK_ODB)
	MACRO_HALO=$(MACRO_HALO) SIZED_CELL_AREA=$(SIZED_CELL_AREA) \
	  TARGET_UTILIZATION=$(TARGET_UTILIZATION) EAST_REGION_X=$(EAST_REGION_X) \
	  REGION_UTILIZATION_LIMIT=$(REGION_UTILIZATION_LIMIT) SIGNAL_LAYERS=$(SIGNAL_LAYERS) INPUT=$(CHECK_ODB) \
	  $(OPENROAD) scripts/check_floorplan.tcl

check-slices: $(CHECK_ODB)
	MACRO_HALO=$(MACRO_HALO) INPUT=$(CHECK_ODB) $(OPENROAD) flow/slice_check.tcl

# Clock interface targets of a finished run: register insertion, port buffers, pin capacitance, the ECO's start
.PHONY: check-clock
check-clock:
	python3 scripts/clock_check.py --flow $(FLOW_DIR) --signoff $(or $(SIGNOFF_RUN_DIR),build/signoff/$(DESIGN))

# Clock path stages from each clock pin to its earliest and latest registers, at the slow corner
# CLOCK_SPEF names an extraction of CLOCK_ODB; without it the flow's placement estimate is used.
CLOCK_ODB ?= $(ECO_ODB)
CLOCK_SPEF ?=

clock-paths:
	INPUT=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) CLOCK_CORNER=SLOW $(OPENROAD) -log $(LOG_DIR)/clock_paths.log flow/clock_paths.tcl > /dev/null
	@grep "^clock_paths" $(LOG_DIR)/clock_paths.log

# Layout picture of the placed design
image: $(FLOW_DIR)/place/$(DESIGN).png

$(FLOW_DIR)/place/$(DESIGN).png: $(PLACE_ODB) flow/image.tcl flow/image.py
	INPUT=$(PLACE_ODB) OUTPUT=$@ $(OPENROAD) flow/image.tcl > $(LOG_DIR)/image.log 2>&1
	@echo "wrote $@"

# Static IR drop of the placed design, with the chip's straps as feed points
ir: $(PLACE_ODB)
	INPUT=$(PLACE_ODB) REPORT_DIR=$(FLOW_DIR)/place/ir $(OPENROAD) -log $(LOG_DIR)/ir.log flow/ir.tcl

# Constraints and taps on the placed database
early: $(SPARES_ODB)
	signoff run signoff/$(DESIGN).toml --early $(SPARES_ODB)

clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/macros $(FLOW_DIR)/grid \
	  $(FLOW_DIR)/place $(FLOW_DIR)/spares $(FLOW_DIR)/scan $(FLOW_DIR)/cts $(FLOW_DIR)/route $(FLOW_DIR)/final $(FLOW_DIR)/balance $(FLOW_DIR)/eco $(LOG_DIR)

# Hand-off views of the routed database after the timing ECO
VIEW_ODB := $(ECO_ODB)
VIEW_GDS := $(ECO_GDS)
VIEW_DIR := $(FLOW_DIR)/views
VIEW_WORK := $(FLOW_DIR)/views_work
VIEWS_RUN ?= unrecorded
VIEWS_RELEASE := 2.4
VIEW_OPENROAD := openroad -no_init -no_splash -exit
VIEW_SESSIONS := $(foreach corner,slow fast,$(VIEW_WORK)/func.$(corner).tcl $(VIEW_WORK)/shift.$(corner).tcl \
  $(VIEW_DIR)/$(DESIGN).$(corner).lib $(VIEW_DIR)/$(DESIGN).shift.$(corner).lib)
export VIEW_DIR VIEW_WORK VIEWS_RUN VIEWS_RELEASE
export VIEW_SDC_func := $(SDC_FUNC)
export VIEW_SDC_shift := $(SDC_SHIFT)

views: $(VIEW_GDS)
	rm -rf $(VIEW_DIR) $(VIEW_WORK)
	@mkdir -p $(LOG_DIR)
	INPUT=$(VIEW_ODB) THREADS=$(VIEW_THREADS) VIEW_CAP_SCALES="slow $(VIEW_SLOW_CAP_SCALE) fast $(VIEW_FAST_CAP_SCALE)" \
	  $(VIEW_OPENROAD) -threads $(VIEW_THREADS) -log $(LOG_DIR)/views_layout.log flow/views_layout.tcl > $(LOG_DIR)/views_layout.out 2>&1 \
	  || { tail -5 $(LOG_DIR)/views_layout.out; exit 1; }
	@grep "^views" $(LOG_DIR)/views_layout.log
	$(MAKE) --no-print-directory -j $(VIEW_THREADS) $(VIEW_SESSIONS)
	$(VIEW_OPENROAD) flow/views_sdc.tcl
	cp $(VIEW_GDS) $(VIEW_DIR)/
	cp flow/slices.tcl flow/slice_place.tcl $(VIEW_DIR)/
	cp $(FLOW_DIR)/spares/spares.txt $(FLOW_DIR)/spares/islands.txt $(VIEW_DIR)/
	cp doc/views.rst $(VIEW_DIR)/README.rst
	bash scripts/views_manifest.sh $(VIEW_ODB)

# One session on one thread for each mode and corner and for each model, VIEW_THREADS at a time
$(VIEW_WORK)/%.tcl:
	@mkdir -p $(@D)
	VIEW_MODE=$(basename $*) VIEW_CORNER=$(subst .,,$(suffix $*)) VIEW_SDC=$(VIEW_SDC_$(basename $*)) \
	  VIEW_LIBS="$(VIEW_LIBS_$(subst .,,$(suffix $*)))" INPUT=$(VIEW_ODB) THREADS=1 \
	  $(VIEW_OPENROAD) -threads 1 -log $(LOG_DIR)/views_$*.log flow/views.tcl > $(LOG_DIR)/views_$*.out 2>&1 \
	  || { tail -5 $(LOG_DIR)/views_$*.out; exit 1; }
	@grep "^views" $(LOG_DIR)/views_$*.log

# The functional models keep the names serifos_saic.slow.lib and .fast.lib, which integrators load
model_mode = $(if $(findstring .,$*),$(basename $*),func)
model_corner = $(lastword $(subst ., ,$*))

$(VIEW_DIR)/$(DESIGN).%.lib:
	VIEW_MODE=$(model_mode) VIEW_CORNER=$(model_corner) VIEW_SDC=$(VIEW_SDC_$(model_mode)) \
	  VIEW_LIBS="$(VIEW_LIBS_$(model_corner))" INPUT=$(VIEW_ODB) THREADS=1 \
	  $(VIEW_OPENROAD) -threads 1 -log $(LOG_DIR)/views_model.$*.log flow/views_model.tcl > $(LOG_DIR)/views_model.$*.out 2>&1 \
	  || { tail -5 $(LOG_DIR)/views_model.$*.out; exit 1; }
	@grep "^views" $(LOG_DIR)/views_model.$*.log

VIEW_LIBS_slow := $(SLOW_LIB) $(MACRO_SLOW_LIBS)
VIEW_LIBS_fast := $(FAST_LIB) $(MACRO_FAST_LIBS)

# Every stage from the sources, then the sign-off command and the project's own scripts
signoff: views
	bash scripts/signoff.sh

# Power breakdown of a stage's database with the workload's activity (POWER_STAGE=cts before routing)
POWER_STAGE ?= cts
power-report:
	bash scripts/power_report.sh $(FLOW_DIR)/$(POWER_STAGE)/$(DESIGN).odb build/power/$(notdir $(FLOW_DIR))_$(POWER_STAGE)

# Checks of every landing: model, bench and mutants, lane counts, flow through placement
ci:
	bash scripts/ci.sh

# The views as an integrator loads them, and the standalone constraints against their source
check-views:
	bash scripts/views_check.sh $(VIEW_DIR)

check-views-sdc:
	VIEW_DIR=$(VIEW_DIR) ECO_ODB=$(VIEW_ODB) bash scripts/views_sdc_check.sh

# Antenna ratios of the streamed layout with the SRAMs' wires and gates, each gate protected only by the
# diffusion that joins it on the layers counted, and the check seen to fail on two small layouts
ANTENNA_GDS ?= $(ECO_GDS)
ANTENNA_THREADS ?= 4

check-antennas:
	python3 scripts/antenna_check.py $(ANTENNA_GDS) $(DESIGN) build/antenna $(ANTENNA_THREADS)

check-antennas-probe:
	bash scripts/antenna_probe.sh build/antenna_probe
.PHONY: check-antennas check-antennas-probe

# Layout of a database with the spare islands marked
SPARES_IMAGE_ODB ?= $(ECO_ODB)

spares-image:
	awk '{print $$1}' $(FLOW_DIR)/spares/spares.txt > $(FLOW_DIR)/spares/marked.txt
	INPUT=$(SPARES_IMAGE_ODB) OUTPUT=$(FLOW_DIR)/spares/layout.png MARKED=$(FLOW_DIR)/spares/marked.txt \
	  $(OPENROAD) flow/image.tcl > $(LOG_DIR)/spares_image.log 2>&1
	@grep "^image" $(LOG_DIR)/spares_image.log
.PHONY: spares-image

# Spare islands against their rules, and the check seen to fail on four damaged copies
SPARE_RECORD := $(FLOW_DIR)/spares/spares.txt
SPARE_CHECK_ODB ?= $(SCAN_ODB)
SPARE_STAGE ?= placed

check-spares:
	INPUT=$(SPARE_CHECK_ODB) SPARE_RECORD=$(SPARE_RECORD) SPARE_STAGE=$(SPARE_STAGE) \
	  $(OPENROAD) scripts/spare_check.tcl

check-spares-probe:
	SPARE_STAGE=$(SPARE_STAGE) SPARE_PROBE_DIR=build/spare_probe/$(SPARE_STAGE) \
	  bash scripts/spare_probe.sh $(SPARE_CHECK_ODB) $(SPARE_RECORD)
.PHONY: check-spares check-spares-probe

# The status clear of 1.3 mapped onto the spares, for a metal-only version of that change
# runs/status-clear-cells.txt is generated by scripts/eco_cells.tcl from the 1.3 database (make status-clear at 56096ac).
spare-map:
	INPUT=$(SPARE_CHECK_ODB) SPARE_RECORD=$(SPARE_RECORD) CELLS=runs/status-clear-cells.txt \
	  $(OPENROAD) scripts/spare_map.tcl
.PHONY: spare-map
