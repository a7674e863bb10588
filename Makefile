# Sinuvel-AM build. Tool command lines are in tools/tools.mk, kit views in flow/common/kit.mk.

include tools/tools.mk
include flow/common/kit.mk

.PHONY: all synth-tile floorplan-tile place-tile cts-tile route-tile gds-tile views-tile early-tile tile cases clean-tile
.DEFAULT_GOAL := all

all: tile engine

FORCE:

# tile sources
TILE_RTL := rtl/am_pkg.sv rtl/sram_256x128.sv rtl/regfile_64x64.sv \
  $(sort $(wildcard rtl/tile_*.sv)) rtl/am_tile.sv
TILE_SDC := constraints/am_tile.func.sdc
TILE_SHIFT_SDC := constraints/am_tile.shift.sdc
TILE_DIR := $(FLOW_BUILD)/am_tile
TILE_NETLIST := $(SYNTH_BUILD)/am_tile.v

# synthesis
$(TILE_DIR)/synth.inputs: FORCE
	$(call content_stamp,$(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/common/kit.mk,$(SLOW_LIBS) $(DONT_USE_CELLS))

$(TILE_NETLIST): export SYNTH_TOP = am_tile
$(TILE_NETLIST): export SYNTH_FILES = $(TILE_RTL)
$(TILE_NETLIST): export SYNTH_SDC = $(TILE_SDC)
$(TILE_NETLIST): export SYNTH_RESETS = rst_n
$(TILE_NETLIST): export SYNTH_NETLIST = $(TILE_NETLIST)
$(TILE_NETLIST): export SYNTH_REPORTS = $(SYNTH_BUILD)/am_tile
$(TILE_NETLIST): export SYNTH_THREADS = $(THREADS)
$(TILE_NETLIST): $(TILE_DIR)/synth.inputs
	$(call run_synth,$(TILE_NETLIST),$(SYNTH_BUILD)/am_tile/synth.log)

synth-tile: $(TILE_NETLIST)

# layout stages of the tile, each from the database of the one before
TILE_STAGE_ENV = DESIGN=am_tile RESULTS=$(TILE_DIR) NETLIST=$(TILE_NETLIST) \
  SDC_FUNC=$(TILE_SDC) SDC_SHIFT=$(TILE_SHIFT_SDC) SETTINGS=flow/tile/settings.tcl
TILE_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/tile/settings.tcl $(TILE_SDC) $(TILE_SHIFT_SDC) \
  $(STAGE_HOOKS)

$(TILE_DIR)/floorplan.inputs: $(TILE_NETLIST) FORCE
	$(call content_stamp,$(TILE_NETLIST) $(TILE_COMMON) flow/tile/floorplan.tcl flow/tile/pdn.tcl,$(TILE_STAGE_ENV))
$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/floorplan.inputs
	$(call run_stage,flow/tile/floorplan.tcl,$(TILE_DIR)/logs/2_floorplan.log,$(TILE_STAGE_ENV))
$(TILE_DIR)/am_tile.lef: $(TILE_DIR)/2_floorplan.odb ;
floorplan-tile: $(TILE_DIR)/2_floorplan.odb

$(TILE_DIR)/place.inputs: $(TILE_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(TILE_DIR)/2_floorplan.odb $(TILE_COMMON) flow/tile/place.tcl,$(TILE_STAGE_ENV))
$(TILE_DIR)/3_place.odb: $(TILE_DIR)/place.inputs
	$(call run_stage,flow/tile/place.tcl,$(TILE_DIR)/logs/3_place.log,$(TILE_STAGE_ENV))
place-tile: $(TILE_DIR)/3_place.odb

$(TILE_DIR)/cts.inputs: $(TILE_DIR)/3_place.odb FORCE
	$(call content_stamp,$(TILE_DIR)/3_place.odb $(TILE_COMMON) flow/common/clock.tcl flow/tile/cts.tcl,$(TILE_STAGE_ENV))
$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/cts.inputs
	$(call run_stage,flow/tile/cts.tcl,$(TILE_DIR)/logs/4_cts.log,$(TILE_STAGE_ENV))
cts-tile: $(TILE_DIR)/4_cts.odb

$(TILE_DIR)/route.inputs: $(TILE_DIR)/4_cts.odb FORCE
	$(call content_stamp,$(TILE_DIR)/4_cts.odb $(TILE_COMMON) flow/tile/route.tcl,$(TILE_STAGE_ENV))
$(TILE_DIR)/5_route.odb: $(TILE_DIR)/route.inputs
	$(call run_stage,flow/tile/route.tcl,$(TILE_DIR)/logs/5_route.log,$(TILE_STAGE_ENV))
route-tile: $(TILE_DIR)/5_route.odb

# stream out: the routed DEF with the cells' drawn layouts (the memories have none)
KIT_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
$(TILE_DIR)/am_tile.gds: $(TILE_DIR)/5_route.odb flow/common/gds.py
	python3 flow/common/gds.py --def $(TILE_DIR)/5_route.def --top am_tile \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS),--gds $(gds)) --output $@
gds-tile: $(TILE_DIR)/am_tile.gds

# early sign-off of the placed tile: constraints in every mode and corner, and taps
early-tile: $(TILE_DIR)/3_place.odb
	signoff run signoff/am_tile.toml --early $(TILE_DIR)/3_place.def

# Timing views for the engine, one session a corner, from the stage named here
TILE_VIEW_STAGE ?= 3_place
TILE_CORNERS := slow typical fast
$(TILE_DIR)/views.inputs: $(TILE_DIR)/$(TILE_VIEW_STAGE).odb FORCE
	$(call content_stamp,$(TILE_DIR)/$(TILE_VIEW_STAGE).odb $(TILE_COMMON) flow/tile/views.tcl,$(TILE_STAGE_ENV) $(TILE_VIEW_STAGE))
$(TILE_DIR)/am_tile_%.lib: $(TILE_DIR)/views.inputs
	$(call run_stage,flow/tile/views.tcl,$(TILE_DIR)/logs/views_$*.log,$(TILE_STAGE_ENV) VIEW_CORNER=$* VIEW_STAGE=$(TILE_VIEW_STAGE))
views-tile: $(TILE_DIR)/am_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/am_tile_$(corner).lib)

tile: gds-tile views-tile

clean-tile:
	rm -rf $(TILE_DIR) $(SYNTH_BUILD)/am_tile $(TILE_NETLIST)

# test inputs of the reference model
cases:
	python3 model/gen_cases.py

include flow/engine.mk
