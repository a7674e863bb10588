# am_engine rules: synthesis with the tiles as black boxes, then the layout stages

.PHONY: synth-engine floorplan-engine place-engine cts-engine route-engine eco-engine gds-engine engine early-engine bus-report check-floorplan check-floorplan-fails clean-engine

ENGINE_TOP_FILE ?= rtl/am_engine.sv
ENGINE_RTL := rtl/am_pkg.sv $(filter-out rtl/am_pkg.sv rtl/am_engine.sv rtl/tile_%.sv,$(sort $(wildcard rtl/*.sv))) \
  $(ENGINE_TOP_FILE)
ENGINE_SDC := constraints/am_engine.func.sdc
ENGINE_SHIFT_SDC := constraints/am_engine.shift.sdc
ENGINE_DIR := $(FLOW_BUILD)/am_engine
ENGINE_NETLIST := $(SYNTH_BUILD)/am_engine.v

# The tile's abstract and timing views come from the tile flow.
ENGINE_TILE_LEF ?= $(TILE_DIR)/am_tile.lef
ENGINE_TILE_SLOW_LIBS ?= $(wildcard $(TILE_DIR)/am_tile_slow.lib)
ENGINE_TILE_FAST_LIBS ?= $(wildcard $(TILE_DIR)/am_tile_fast.lib)
ENGINE_TILE_GDS ?= $(TILE_DIR)/am_tile.gds

# synthesis
$(ENGINE_DIR)/synth.inputs: FORCE
	$(call content_stamp,$(ENGINE_RTL) $(ENGINE_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/common/kit.mk $(ENGINE_TILE_SLOW_LIBS) $(ENGINE_TILE_FAST_LIBS),$(SLOW_LIBS) $(DONT_USE_CELLS))

$(ENGINE_NETLIST): export SYNTH_TOP = am_engine
$(ENGINE_NETLIST): export SYNTH_FILES = $(ENGINE_RTL)
$(ENGINE_NETLIST): export SYNTH_SDC = $(ENGINE_SDC)
$(ENGINE_NETLIST): export SYNTH_RESETS = rst_n apb_presetn
$(ENGINE_NETLIST): export SYNTH_NETLIST = $(ENGINE_NETLIST)
$(ENGINE_NETLIST): export SYNTH_REPORTS = $(SYNTH_BUILD)/am_engine
$(ENGINE_NETLIST): export SYNTH_THREADS = $(THREADS)
$(ENGINE_NETLIST): export SYNTH_BLOCKS = am_tile
$(ENGINE_NETLIST): export SYNTH_BLOCK_LIBS = $(ENGINE_TILE_SLOW_LIBS)
$(ENGINE_NETLIST): $(ENGINE_DIR)/synth.inputs
	$(call run_synth,$(ENGINE_NETLIST),$(SYNTH_BUILD)/am_engine/synth.log)

synth-engine: $(ENGINE_NETLIST)

# layout stages, each from the database of the one before
ENGINE_STAGES := $(ENGINE_DIR)/2_floorplan.odb $(ENGINE_DIR)/3_place.odb $(ENGINE_DIR)/4_cts.odb $(ENGINE_DIR)/5_route.odb \
  $(ENGINE_DIR)/6_eco.odb
ENGINE_LAST_STAGE := 6_eco
$(ENGINE_STAGES): export DESIGN = am_engine
$(ENGINE_STAGES): export RESULTS = $(ENGINE_DIR)
$(ENGINE_STAGES): export NETLIST = $(ENGINE_NETLIST)
$(ENGINE_STAGES): export SDC_FUNC = $(ENGINE_SDC)
$(ENGINE_STAGES): export SDC_SHIFT = $(ENGINE_SHIFT_SDC)
$(ENGINE_STAGES): export SETTINGS = flow/engine/settings.tcl
$(ENGINE_STAGES): export BLOCK_LEFS = $(ENGINE_TILE_LEF)
$(ENGINE_STAGES): export BLOCK_SLOW_LIBS = $(ENGINE_TILE_SLOW_LIBS)
$(ENGINE_STAGES): export BLOCK_FAST_LIBS = $(ENGINE_TILE_FAST_LIBS)
ENGINE_STAGE_WORDS = $(ENGINE_NETLIST) $(ENGINE_TILE_LEF) $(ENGINE_TILE_SLOW_LIBS) $(ENGINE_TILE_FAST_LIBS)
ENGINE_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/engine/settings.tcl $(ENGINE_SDC) \
  $(ENGINE_SHIFT_SDC) $(ENGINE_TILE_LEF) $(ENGINE_TILE_SLOW_LIBS) $(ENGINE_TILE_FAST_LIBS) $(STAGE_HOOKS)

$(ENGINE_DIR)/floorplan.inputs: $(ENGINE_NETLIST) FORCE
	$(call content_stamp,$(ENGINE_NETLIST) $(ENGINE_COMMON) flow/engine/floorplan.tcl flow/engine/pdn.tcl,$(ENGINE_STAGE_WORDS))
$(ENGINE_DIR)/2_floorplan.odb: $(ENGINE_DIR)/floorplan.inputs
	$(call run_stage,flow/engine/floorplan.tcl,$(ENGINE_DIR)/logs/2_floorplan.log)
floorplan-engine: $(ENGINE_DIR)/2_floorplan.odb

$(ENGINE_DIR)/place.inputs: $(ENGINE_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(ENGINE_DIR)/2_floorplan.odb $(ENGINE_COMMON) flow/engine/place.tcl,$(ENGINE_STAGE_WORDS))
$(ENGINE_DIR)/3_place.odb: $(ENGINE_DIR)/place.inputs
	$(call run_stage,flow/engine/place.tcl,$(ENGINE_DIR)/logs/3_place.log)
place-engine: $(ENGINE_DIR)/3_place.odb

$(ENGINE_DIR)/cts.inputs: $(ENGINE_DIR)/3_place.odb FORCE
	$(call content_stamp,$(ENGINE_DIR)/3_place.odb $(ENGINE_COMMON) flow/common/clock.tcl flow/engine/clock_levels.tcl \
	  flow/engine/cts.tcl,$(ENGINE_STAGE_WORDS))
$(ENGINE_DIR)/4_cts.odb: $(ENGINE_DIR)/cts.inputs
	$(call run_stage,flow/engine/cts.tcl,$(ENGINE_DIR)/logs/4_cts.log)
cts-engine: $(ENGINE_DIR)/4_cts.odb

$(ENGINE_DIR)/route.inputs: $(ENGINE_DIR)/4_cts.odb FORCE
	$(call content_stamp,$(ENGINE_DIR)/4_cts.odb $(ENGINE_COMMON) flow/engine/route.tcl,$(ENGINE_STAGE_WORDS))
$(ENGINE_DIR)/5_route.odb: $(ENGINE_DIR)/route.inputs
	$(call run_stage,flow/engine/route.tcl,$(ENGINE_DIR)/logs/5_route.log)
route-engine: $(ENGINE_DIR)/5_route.odb

$(ENGINE_DIR)/eco.inputs: $(ENGINE_DIR)/5_route.odb FORCE
	$(call content_stamp,$(ENGINE_DIR)/5_route.odb $(ENGINE_COMMON) flow/engine/eco.tcl,$(ENGINE_STAGE_WORDS))
$(ENGINE_DIR)/6_eco.odb: $(ENGINE_DIR)/eco.inputs
	$(call run_stage,flow/engine/eco.tcl,$(ENGINE_DIR)/logs/6_eco.log)
eco-engine: $(ENGINE_DIR)/6_eco.odb

# Stream out: the last stage's DEF with the cells' and the tiles' drawn layouts. The SRAMs
# have none and stay as their LEF views. Paths are absolute, because the LEF/DEF reader
# takes relative ones from the DEF's folder.
$(ENGINE_DIR)/am_engine.gds: $(ENGINE_DIR)/$(ENGINE_LAST_STAGE).odb $(ENGINE_TILE_GDS) flow/common/gds.py
	python3 flow/common/gds.py --def $(ENGINE_DIR)/$(ENGINE_LAST_STAGE).def --top am_engine \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(ENGINE_TILE_LEF)),--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS) $(abspath $(ENGINE_TILE_GDS)),--gds $(gds)) --output $@
gds-engine: $(ENGINE_DIR)/am_engine.gds

engine: gds-engine

# sign-off's early check of constraints and taps on the placed engine
early-engine: $(ENGINE_DIR)/3_place.odb
	signoff run signoff/am_engine.toml --early $(ENGINE_DIR)/3_place.def

# floorplan and scan targets of both levels; the second rule must see a bad
# floorplan fail
check-floorplan: $(ENGINE_DIR)/3_place.odb
	python3 flow/check_floorplan.py --engine $(ENGINE_DIR)/3_place.def --tile $(TILE_DIR)/3_place.def \
	  --engine-settings flow/engine/settings.tcl --tile-settings flow/tile/settings.tcl --tile-lef $(ENGINE_TILE_LEF)

check-floorplan-fails:
	@mkdir -p $(ENGINE_DIR)
	@if python3 flow/check_floorplan.py --engine tests/cases/floorplan_bad_engine.def \
	  --engine-settings flow/engine/settings.tcl > $(ENGINE_DIR)/check_floorplan_fails.log 2>&1; then \
	  cat $(ENGINE_DIR)/check_floorplan_fails.log; echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
	  cat $(ENGINE_DIR)/check_floorplan_fails.log; echo "check_floorplan.py failed the bad floorplan as it should"; fi

# bus hops, station positions and pins of the finished layout (Bus plan and port budgets)
bus-report: $(ENGINE_DIR)/reports/bus_report.txt

$(ENGINE_DIR)/reports/bus_report.txt: $(ENGINE_DIR)/$(ENGINE_LAST_STAGE).odb flow/bus_report.py
	python3 flow/bus_report.py --def $(ENGINE_DIR)/$(ENGINE_LAST_STAGE).def --tile-lef $(ENGINE_TILE_LEF) > $@.tmp
	mv $@.tmp $@

clean-engine:
	rm -rf $(ENGINE_DIR) $(SYNTH_BUILD)/am_engine $(ENGINE_NETLIST)
