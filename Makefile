# Serifos-SAIC implementation

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include flow/config.mk

FLOW_DIR := build/flow
LOG_DIR := $(FLOW_DIR)/logs
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LANES ?=

SYNTH_NETLIST := $(FLOW_DIR)/synth/$(DESIGN).v
FLOORPLAN_ODB := $(FLOW_DIR)/floorplan/$(DESIGN).odb
MACROS_ODB := $(FLOW_DIR)/macros/$(DESIGN).odb
GRID_ODB := $(FLOW_DIR)/grid/$(DESIGN).odb
PLACE_ODB := $(FLOW_DIR)/place/$(DESIGN).odb

export DESIGN THREADS TECH_LEF CELL_LEF SLOW_LIB MACRO_LEFS MACRO_SLOW_LIBS PLATFORM_DIR
export TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
export SDC_FUNC := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: ci all synth floorplan place check-floorplan check-slices image ir early clean FORCE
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
  ABC=$(ABC_DRIVER_CELL),$(ABC_LOAD_IN_FF),$(ABC_CLOCK_PERIOD_PS)

$(FLOW_DIR)/synth/inputs.sha256: FORCE
	$(call hash_inputs,$(RTL_FILES) flow/synth.tcl,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(FLOW_DIR)/synth/inputs.sha256
	@mkdir -p $(LOG_DIR)
	@echo "synthesis: $(words $(RTL_FILES)) files, log in $(LOG_DIR)/synth.log"
	RTL_FILES="$(RTL_FILES)" LANES="$(LANES)" SYNTH_DIR=$(@D) SYNTH_UNITS="$(SYNTH_UNITS)" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) \
	  ABC_LOAD_IN_FF=$(ABC_LOAD_IN_FF) ABC_CLOCK_PERIOD_PS=$(ABC_CLOCK_PERIOD_PS) \
	  TIEHI_CELL_AND_PORT="$(TIEHI_CELL_AND_PORT)" TIELO_CELL_AND_PORT="$(TIELO_CELL_AND_PORT)" \
	  MIN_BUF_CELL_AND_PORTS="$(MIN_BUF_CELL_AND_PORTS)" \
	  yosys -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl
	@cat $(@D)/cells_by_unit.txt | grep -A12 "design hierarchy" | head -14

synth: $(SYNTH_NETLIST)

# Floorplan: outline, scan flops, macros and pins, slices and power grid
FLOORPLAN_SETTINGS := DIE=$(DIE_AREA) CORE=$(CORE_AREA) TIE=$(TIE_SEPARATION)
MACRO_SETTINGS := HALO=$(MACRO_HALO) PINS=$(PIN_LAYER_HORIZONTAL),$(PIN_LAYER_VERTICAL)

$(FLOW_DIR)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call hash_inputs,$(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl $(SDC_FUNC),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_ODB): $(FLOW_DIR)/floorplan/inputs.sha256
	@mkdir -p $(LOG_DIR)
	DIE_AREA="$(DIE_AREA)" CORE_AREA="$(CORE_AREA)" TIE_SEPARATION=$(TIE_SEPARATION) \
	  SYNTH_NETLIST=$(SYNTH_NETLIST) OUTPUT=$@ \
	  $(OPENROAD) -log $(LOG_DIR)/floorplan.log flow/floorplan.tcl > $(LOG_DIR)/floorplan.out 2>&1
	@grep -E "^(floorplan|saved)" $(LOG_DIR)/floorplan.log

$(FLOW_DIR)/macros/inputs.sha256: $(FLOORPLAN_ODB) FORCE
	$(call hash_inputs,$(FLOORPLAN_ODB) flow/setup.tcl flow/macros.tcl flow/pins.tcl $(SDC_FUNC),$(MACRO_SETTINGS))

$(MACROS_ODB): $(FLOW_DIR)/macros/inputs.sha256
	MACRO_HALO=$(MACRO_HALO) PIN_LAYER_HORIZONTAL=$(PIN_LAYER_HORIZONTAL) \
	  PIN_LAYER_VERTICAL=$(PIN_LAYER_VERTICAL) INPUT=$(FLOORPLAN_ODB) OUTPUT=$@ \
	  $(OPENROAD) -log $(LOG_DIR)/macros.log flow/macros.tcl > $(LOG_DIR)/macros.out 2>&1
	@grep -E "^(macro|pins|saved)" $(LOG_DIR)/macros.log

$(FLOW_DIR)/grid/inputs.sha256: $(MACROS_ODB) FORCE
	$(call hash_inputs,$(MACROS_ODB) flow/setup.tcl flow/grid.tcl flow/slices.tcl $(SDC_FUNC),HALO=$(MACRO_HALO))

$(GRID_ODB): $(FLOW_DIR)/grid/inputs.sha256
	MACRO_HALO=$(MACRO_HALO) INPUT=$(MACROS_ODB) OUTPUT=$@ \
	  $(OPENROAD) -log $(LOG_DIR)/grid.log flow/grid.tcl > $(LOG_DIR)/grid.out 2>&1
	@grep -E "^(slice|grid|saved)" $(LOG_DIR)/grid.log

floorplan: $(GRID_ODB)

# Timing-driven global and detailed placement
PLACE_SETTINGS := DENSITY=$(PLACE_DENSITY) LAYERS=$(SIGNAL_LAYERS)

$(FLOW_DIR)/place/inputs.sha256: $(GRID_ODB) FORCE
	$(call hash_inputs,$(GRID_ODB) flow/setup.tcl flow/place.tcl $(SDC_FUNC),$(PLACE_SETTINGS))

$(PLACE_ODB): $(FLOW_DIR)/place/inputs.sha256
	PLACE_DENSITY=$(PLACE_DENSITY) SIGNAL_LAYERS=$(SIGNAL_LAYERS) INPUT=$(GRID_ODB) OUTPUT=$@ \
	  $(OPENROAD) -log $(LOG_DIR)/place.log flow/place.tcl > $(LOG_DIR)/place.out 2>&1
	@grep -E "^(place|saved|worst)" $(LOG_DIR)/place.log

place: $(PLACE_ODB)

# Floorplan and slice checks on the placed design
CHECK_ODB ?= $(PLACE_ODB)

check-floorplan: $(CHECK_ODB)
	MACRO_HALO=$(MACRO_HALO) SIZED_CELL_AREA=$(SIZED_CELL_AREA) \
	  TARGET_UTILIZATION=$(TARGET_UTILIZATION) EAST_REGION_X=$(EAST_REGION_X) \
	  REGION_UTILIZATION_LIMIT=$(REGION_UTILIZATION_LIMIT) SIGNAL_LAYERS=$(SIGNAL_LAYERS) INPUT=$(CHECK_ODB) \
	  $(OPENROAD) scripts/check_floorplan.tcl

check-slices: $(CHECK_ODB)
	MACRO_HALO=$(MACRO_HALO) INPUT=$(CHECK_ODB) $(OPENROAD) flow/slice_check.tcl

# Layout picture of the placed design
image: $(FLOW_DIR)/place/$(DESIGN).png

$(FLOW_DIR)/place/$(DESIGN).png: $(PLACE_ODB) flow/image.tcl flow/image.py
	INPUT=$(PLACE_ODB) OUTPUT=$@ $(OPENROAD) flow/image.tcl > $(LOG_DIR)/image.log 2>&1
	@echo "wrote $@"

# Static IR drop of the placed design, with the chip's straps as feed points
ir: $(PLACE_ODB)
	INPUT=$(PLACE_ODB) REPORT_DIR=$(FLOW_DIR)/place/ir $(OPENROAD) -log $(LOG_DIR)/ir.log flow/ir.tcl

# Constraints and taps on the placed database
early: $(PLACE_ODB)
	signoff run signoff/$(DESIGN).toml --early $(PLACE_ODB)

clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/macros $(FLOW_DIR)/grid \
	  $(FLOW_DIR)/place $(LOG_DIR)

# Checks of every landing: model, bench and mutants, lane counts, flow through placement
ci:
	bash scripts/ci.sh
