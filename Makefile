# Sinuvel-AM build. Tool command lines are in tools/tools.mk, kit views in flow/common/kit.mk.

include tools/tools.mk
include flow/sims.mk
include flow/common/kit.mk

.PHONY: all synth-tile floorplan-tile place-tile cts-tile route-tile eco-tile gds-tile views-tile early-tile tile cases clean-tile
.DEFAULT_GOAL := all

all: tile engine

FORCE:

# tile sources
TILE_RTL := rtl/am_pkg.sv rtl/clock_gate.sv rtl/sram_256x128.sv rtl/regfile_64x64.sv \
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
# The thread count is part of every stage's stamp, so that a run on another count
# never mixes its stages with those of this one.
TILE_STAMP_WORDS = $(TILE_STAGE_ENV) THREADS=$(THREADS)
TILE_LAST_STAGE := 6_eco
TILE_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/tile/settings.tcl $(TILE_SDC) $(TILE_SHIFT_SDC) \
  $(STAGE_HOOKS) flow/common/kit.mk tools/tools.mk

$(TILE_DIR)/floorplan.inputs: $(TILE_NETLIST) FORCE
	$(call content_stamp,$(TILE_NETLIST) $(TILE_COMMON) flow/tile/floorplan.tcl flow/tile/pdn.tcl,$(TILE_STAMP_WORDS))
$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/floorplan.inputs
	$(call run_stage,flow/tile/floorplan.tcl,$(TILE_DIR)/logs/2_floorplan.log,$(TILE_STAGE_ENV))
$(TILE_DIR)/am_tile.abstract.lef: $(TILE_DIR)/2_floorplan.odb ;
# The tile's LEF: the abstract, with each M6 supply strap given as pieces (see the script)
$(TILE_DIR)/am_tile.lef: $(TILE_DIR)/am_tile.abstract.lef flow/tile/supply_pieces.py
	python3 flow/tile/supply_pieces.py $< $@
floorplan-tile: $(TILE_DIR)/2_floorplan.odb

$(TILE_DIR)/place.inputs: $(TILE_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(TILE_DIR)/2_floorplan.odb $(TILE_COMMON) flow/tile/place.tcl,$(TILE_STAMP_WORDS))
$(TILE_DIR)/3_place.odb: $(TILE_DIR)/place.inputs
	$(call run_stage,flow/tile/place.tcl,$(TILE_DIR)/logs/3_place.log,$(TILE_STAGE_ENV))
place-tile: $(TILE_DIR)/3_place.odb

$(TILE_DIR)/cts.inputs: $(TILE_DIR)/3_place.odb FORCE
	$(call content_stamp,$(TILE_DIR)/3_place.odb $(TILE_COMMON) flow/common/clock.tcl flow/tile/cts.tcl,$(TILE_STAMP_WORDS))
$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/cts.inputs
	$(call run_stage,flow/tile/cts.tcl,$(TILE_DIR)/logs/4_cts.log,$(TILE_STAGE_ENV))
cts-tile: $(TILE_DIR)/4_cts.odb

$(TILE_DIR)/route.inputs: $(TILE_DIR)/4_cts.odb FORCE
	$(call content_stamp,$(TILE_DIR)/4_cts.odb $(TILE_COMMON) flow/tile/route.tcl,$(TILE_STAMP_WORDS))
$(TILE_DIR)/5_route.odb: $(TILE_DIR)/route.inputs
	$(call run_stage,flow/tile/route.tcl,$(TILE_DIR)/logs/5_route.log,$(TILE_STAGE_ENV))
route-tile: $(TILE_DIR)/5_route.odb

$(TILE_DIR)/eco.inputs: $(TILE_DIR)/5_route.odb FORCE
	$(call content_stamp,$(TILE_DIR)/5_route.odb $(TILE_COMMON) flow/tile/eco.tcl,$(TILE_STAMP_WORDS))
$(TILE_DIR)/6_eco.odb: $(TILE_DIR)/eco.inputs
	$(call run_stage,flow/tile/eco.tcl,$(TILE_DIR)/logs/6_eco.log,$(TILE_STAGE_ENV))
eco-tile: $(TILE_DIR)/6_eco.odb

# stream out: the routed DEF with the cells' drawn layouts (the memories have none)
KIT_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
$(TILE_DIR)/am_tile.gds: $(TILE_DIR)/$(TILE_LAST_STAGE).odb flow/common/gds.py
	python3 flow/common/gds.py --def $(TILE_DIR)/$(TILE_LAST_STAGE).def --top am_tile \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS),--gds $(gds)) --output $@
gds-tile: $(TILE_DIR)/am_tile.gds

# early sign-off of the placed tile: constraints in every mode and corner, and taps
early-tile: $(TILE_DIR)/3_place.odb
	signoff run signoff/am_tile.toml --early $(TILE_DIR)/3_place.def

# Timing views for the engine, one session a corner, from the stage named here. Each
# also writes the tree's insertion delay at its corner to reports/clock_insertion_CORNER.txt.
TILE_VIEW_STAGE ?= $(TILE_LAST_STAGE)
TILE_CORNERS := slow typical fast
$(TILE_DIR)/views.inputs: $(TILE_DIR)/$(TILE_VIEW_STAGE).odb FORCE
	$(call content_stamp,$(TILE_DIR)/$(TILE_VIEW_STAGE).odb $(TILE_COMMON) flow/common/clock.tcl flow/tile/views.tcl,$(TILE_STAMP_WORDS) $(TILE_VIEW_STAGE))
$(TILE_DIR)/am_tile_%.lib: $(TILE_DIR)/views.inputs
	$(call run_stage,flow/tile/views.tcl,$(TILE_DIR)/logs/views_$*.log,$(TILE_STAGE_ENV) VIEW_CORNER=$* VIEW_STAGE=$(TILE_VIEW_STAGE))
views-tile: $(TILE_DIR)/am_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/am_tile_$(corner).lib)

tile: gds-tile views-tile

clean-tile:
	rm -rf $(TILE_DIR) $(SYNTH_BUILD)/am_tile $(TILE_NETLIST)

# test inputs of the reference model
cases:
	python3 model/gen_cases.py

# final check of each level's last stage: extracted slack, constraints, placement,
# supplies, routing and router violations, against signoff/pending
final-check-tile: $(TILE_DIR)/$(TILE_LAST_STAGE).odb flow/common/final_check.tcl
	$(call run_stage,flow/common/final_check.tcl,$(TILE_DIR)/logs/final_check.log,$(TILE_STAGE_ENV) CHECK_STAGE=$(TILE_LAST_STAGE))
	python3 flow/check_flow.py --design am_tile --log $(TILE_DIR)/logs/final_check.log \
	  --drc $(TILE_DIR)/reports/$(TILE_LAST_STAGE)_drc.rpt

# continuous integration: the README's test command
#
# The parts run side by side, each at its own thread count, so that together they stay
# within the machine's 15 cores: the layout lane at 8, the engine's bench groups at 4,
# the tile's at 2 and the model tests at 1. Later parts take the cores that the
# finished ones leave (early sign-off at 1, the cross-level checks at 2 each).
SIGNOFF_CI := $(BUILD)/signoff/ci
CI_LOGS := $(BUILD)/ci
CI_PARTS_JOBS := 8
CI_FLOW_THREADS := 8
CI_BENCH_GROUPS := lock,design,bench,mutants,coverage
CI_BENCH_TILE_CORES ?= 2
CI_BENCH_ENGINE_CORES ?= 4
CI_EARLY_CORES ?= 1
CI_CHECK_THREADS ?= 2
CI_FLOW_FLAGS = -j1 THREADS=$(CI_FLOW_THREADS)
CI_CHECK_FLAGS = -j1 FLAT_THREADS=$(CI_CHECK_THREADS) SIM_THREADS=$(CI_CHECK_THREADS) EQUIV_THREADS=$(CI_CHECK_THREADS)

# $(1) part, $(2) its commands. The output goes to the part's log, which is printed
# when the part ends, so that parts running together don't mix their lines.
define ci_part
	@echo "start $(1)"
	@mkdir -p $(CI_LOGS); start=$$(date +%s); { $(2); } > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
	  cat $(CI_LOGS)/$(1).log; seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ]; then echo "PASS  $(1) in $$seconds s"; \
	  else echo "FAIL  $(1) after $$seconds s (exit $$status, log $(CI_LOGS)/$(1).log)"; exit 1; fi
endef

# Every lane's make is given its own job count, so make warns that it resets the job
# server there; that is intended, because the thread counts above assume one recipe at
# a time in each lane.
ci:
	$(MAKE) -j $(CI_PARTS_JOBS) --keep-going --output-sync=line --no-print-directory ci-model ci-config-faults ci-bench ci-tile \
	  ci-engine ci-checks

ci-model:
	$(call ci_part,model,python3 -m pytest -q model && $(MAKE) --no-print-directory survivor-cases)

# directed configuration and reset bench on the RTL, and on the RTL before its mends
ci-config-faults:
	$(call ci_part,config-faults,$(MAKE) --no-print-directory SIM_THREADS=$(CI_CHECK_THREADS) config-faults config-faults-fails)

# bench, mutant and coverage groups of both levels
ci-bench: ci-bench-tile ci-bench-engine
ci-bench-tile:
	$(call ci_part,bench-tile,signoff run signoff/am_tile.toml --only $(CI_BENCH_GROUPS) \
	  -j $(CI_BENCH_TILE_CORES) --out $(SIGNOFF_CI)/am_tile)
ci-bench-engine:
	$(call ci_part,bench-engine,signoff run signoff/am_engine.toml --only $(CI_BENCH_GROUPS) \
	  -j $(CI_BENCH_ENGINE_CORES) --out $(SIGNOFF_CI)/am_engine)

# tile layout and views, then its early sign-off beside the engine's flow
ci-tile: ci-tile-flow ci-tile-early
ci-tile-flow:
	$(call ci_part,tile-flow,$(MAKE) $(CI_FLOW_FLAGS) route-tile views-tile gds-tile && $(MAKE) $(CI_FLOW_FLAGS) final-check-tile)
ci-tile-early: ci-tile-flow
	$(call ci_part,tile-early,signoff run signoff/am_tile.toml --early $(TILE_DIR)/3_place.def \
	  -j $(CI_EARLY_CORES) --out $(SIGNOFF_CI)/am_tile.early)

# engine layout on the tile's views, then its early sign-off beside the cross-level checks
ci-engine: ci-engine-flow ci-engine-early
ci-engine-flow: ci-tile-flow
	$(call ci_part,engine-flow,$(MAKE) $(CI_FLOW_FLAGS) engine && $(MAKE) $(CI_FLOW_FLAGS) final-check-engine && \
	  $(MAKE) $(CI_FLOW_FLAGS) check-floorplan check-floorplan-fails check-flow-fails)
ci-engine-early: ci-engine-flow
	$(call ci_part,engine-early,signoff run signoff/am_engine.toml --early $(ENGINE_DIR)/3_place.def \
	  -j $(CI_EARLY_CORES) --out $(SIGNOFF_CI)/am_engine.early)

# checks across the levels on the final layouts, and each level's equivalence
ci-checks: ci-flat ci-equiv-tile ci-equiv-engine
ci-flat: ci-engine-flow
	$(call ci_part,flat,$(MAKE) $(CI_CHECK_FLAGS) checks && $(MAKE) $(CI_CHECK_FLAGS) checks-fails)
ci-equiv-tile: ci-engine-flow
	$(call ci_part,equiv-tile,$(MAKE) $(CI_CHECK_FLAGS) equiv-tile && $(MAKE) $(CI_CHECK_FLAGS) equiv-tile-fails)
ci-equiv-engine: ci-engine-flow
	$(call ci_part,equiv-engine,$(MAKE) $(CI_CHECK_FLAGS) equiv-engine && $(MAKE) $(CI_CHECK_FLAGS) equiv-engine-fails)

# the flow check must see a bad report fail
# The kept bad report predates the memory clock figure, which a copy gets as clean, so
# that the check fails on the planted faults and not on a missing line.
check-flow-fails:
	@mkdir -p $(BUILD)/checks
	@{ cat tests/cases/flow_check_bad.log; echo "CHECK ungated_memory_clocks 0"; } > $(BUILD)/checks/flow_check_bad.log
	@if python3 flow/check_flow.py --design am_tile --log $(BUILD)/checks/flow_check_bad.log \
	  --drc tests/cases/flow_check_bad.drc --pending /dev/null > $(BUILD)/checks/flow_check_bad.out; then \
	  cat $(BUILD)/checks/flow_check_bad.out; echo "check_flow.py passed a bad report"; exit 1; fi
	@if grep -q 'did not finish' $(BUILD)/checks/flow_check_bad.out; then \
	  cat $(BUILD)/checks/flow_check_bad.out; echo "check_flow.py stopped short of the planted faults"; exit 1; fi
	@grep FAIL $(BUILD)/checks/flow_check_bad.out
	@echo "check_flow.py failed the bad report as it should"

include flow/engine.mk

# The engine is checked at its last stage.
ENGINE_CHECK_STAGE ?= $(ENGINE_LAST_STAGE)
ENGINE_CHECK_ENV = DESIGN=am_engine RESULTS=$(ENGINE_DIR) NETLIST=$(ENGINE_NETLIST) SDC_FUNC=$(ENGINE_SDC) \
  SDC_SHIFT=$(ENGINE_SHIFT_SDC) SETTINGS=flow/engine/settings.tcl BLOCK_LEFS=$(ENGINE_TILE_LEF) \
  BLOCK_SLOW_LIBS="$(ENGINE_TILE_SLOW_LIBS)" BLOCK_FAST_LIBS="$(ENGINE_TILE_FAST_LIBS)" CHECK_STAGE=$(ENGINE_CHECK_STAGE) \
  CHECK_ROUTED=$(if $(filter 3_place,$(ENGINE_CHECK_STAGE)),0,1)
final-check-engine: $(ENGINE_DIR)/$(ENGINE_CHECK_STAGE).odb flow/common/final_check.tcl
	$(call run_stage,flow/common/final_check.tcl,$(ENGINE_DIR)/logs/final_check.log,$(ENGINE_CHECK_ENV))
	python3 flow/check_flow.py --design am_engine --log $(ENGINE_DIR)/logs/final_check.log \
	  $(if $(filter 3_place,$(ENGINE_CHECK_STAGE)),--placed-only,--drc $(ENGINE_DIR)/reports/$(ENGINE_CHECK_STAGE)_drc.rpt)

.PHONY: final-check-tile final-check-engine check-flow-fails ci ci-model ci-config-faults ci-bench ci-bench-tile ci-bench-engine ci-tile \
  ci-tile-flow ci-tile-early ci-engine ci-engine-flow ci-engine-early ci-checks ci-flat ci-equiv-tile ci-equiv-engine

include flow/checks.mk
include flow/views.mk
include tools/equivalence.mk
include tools/gating_equivalence.mk
include tools/survivors.mk
include verif/survivor_cases.mk
include verif/config_faults.mk

# Whole sign-off: both levels built to GDS, the sign-off command on each, then the
# project's own checks on the final layouts. Once the build has passed, every part runs
# even after one has failed, and the target fails if any did. Only SIGNOFF PASS counts:
# the command exits 0 on OPEN as well, so its verdict is read from the run's report.json.
# RELEASE=1 makes both runs release runs (signoff run --release), in which nothing may
# stay open, so that a pending row fails the level.
SIGNOFF_CORES ?= 10
RELEASE ?=
SIGNOFF_CHECK_VARS = THREADS=8 FLAT_THREADS=4 SIM_THREADS=4 \
  SIM_TILE_NETLIST=$(TILE_DIR)/$(TILE_LAST_STAGE).v ENGINE_SCAN_STAGE=$(ENGINE_LAST_STAGE)
SIGNOFF_PARTS := final-check-tile final-check-engine check-floorplan checks views views-sdc-check scan-tile scan-engine \
  xcheck-tile xcheck-tile-netlist xcheck-engine xcheck-engine-netlist reset-domains config-faults gate-latches signoff-tile \
  signoff-engine abstract-markers

# $(1) level: prints the verdict of its last whole run, or nothing
signoff_verdict = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
  $(BUILD)/signoff/$(1)/report.json 2>/dev/null

define signoff_level
	signoff run signoff/$(1).toml $(if $(RELEASE),--release) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(1); status=$$?; \
	  verdict=$$($(call signoff_verdict,$(1))); \
	  echo "$(1): sign-off exit $$status, verdict $${verdict:-missing}"; \
	  test $$status -eq 0 && test "$$verdict" = PASS
endef
signoff-tile:
	$(call signoff_level,am_tile)
signoff-engine:
	$(call signoff_level,am_engine)

# The whole runs go one after the other, as each takes most of the machine's memory.
signoff:
	$(MAKE) -j1 THREADS=8 tile && $(MAKE) -j1 THREADS=8 engine
	@failed=; for part in $(SIGNOFF_PARTS); do \
	  echo "== $$part"; \
	  $(MAKE) -j1 --no-print-directory $(SIGNOFF_CHECK_VARS) $$part || failed="$$failed $$part"; \
	done; \
	echo "== summary"; \
	for part in $(SIGNOFF_PARTS); do \
	  case " $$failed " in *" $$part "*) result=FAIL;; *) result=pass;; esac; \
	  printf '%-24s %s\n' $$part $$result; done; \
	for level in am_tile am_engine; do \
	  verdict=$$($(call signoff_verdict,$$level)); echo "$$level sign-off verdict: $${verdict:-missing}"; done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

.PHONY: signoff signoff-tile signoff-engine

# layout pictures committed under runs/ (the README shows the tile's)
PICTURE_RESOLUTION ?= 0.3
PICTURE_RUN := openroad -exit -no_splash
runs/am_tile.png: $(TILE_DIR)/$(TILE_LAST_STAGE).odb flow/common/picture.tcl
	env PICTURE_DEF=$(TILE_DIR)/$(TILE_LAST_STAGE).def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/common/picture.tcl > $(TILE_DIR)/logs/picture.log 2>&1
runs/am_engine.png: $(ENGINE_DIR)/$(ENGINE_CHECK_STAGE).odb flow/common/picture.tcl
	env PICTURE_DEF=$(ENGINE_DIR)/$(ENGINE_CHECK_STAGE).def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=1.0 \
	  BLOCK_LEFS=$(ENGINE_TILE_LEF) QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/common/picture.tcl \
	  > $(ENGINE_DIR)/logs/picture.log 2>&1
pictures: runs/am_tile.png runs/am_engine.png
.PHONY: pictures
