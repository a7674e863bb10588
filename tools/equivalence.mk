# Equivalence of each level's last netlist with its RTL, scan shift held off. The
# engine's tiles are compared at their pins alone, since the tile has its own check.
# The checker refuses paths through a link and inputs in its own folder, so it runs
# in the build folder's real path with its inputs one folder below.

.PHONY: equiv-tile equiv-tile-fails equiv-engine equiv-engine-fails

EQUIV_DIR = $(abspath $(shell readlink -f $(BUILD)))/checks/equiv
EQUIV_TILE_NETLIST ?= $(TILE_DIR)/$(or $(TILE_LAST_STAGE),5_route).v
EQUIV_TILE_RTL ?= $(TILE_RTL)
EQUIV_WALL_S ?= 1800
# inner stages of each level's synthesis, which guide the proof
EQUIV_STAGES ?= $(SYNTH_BUILD)/am_tile/stages
EQUIV_THREADS ?= 2
EQUIV_LIBS := $(SLOW_LIBS)
# the job's library list; compressed views are unpacked into the input folder
equiv_lib_names = [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'in/$(notdir $(lib:.gz=))'))]
comma := ,

# $(1) folder, $(2) netlist, $(3) RTL files, and for a level other than the tile $(4) top,
# $(5) stages and $(6) job template: one shell command, whose status is the checker's
equiv_top = $(or $(4),am_tile)
equiv_run = rm -rf $(1) && mkdir -p $(1)/in && \
  for lib in $(EQUIV_LIBS); do \
    case $$lib in *.gz) gzip -dc $$lib > $(1)/in/$$(basename $$lib .gz);; *) cp $$lib $(1)/in/;; esac; done && \
  { $(SYNTH) ref --top $(equiv_top) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 5; }; } && \
  awk '/^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$$/ {next} \
    /^ *scan_out,$$/ {next} /^ output (\[[0-9]+:0\] )?scan_out;$$/ {sub(/^ output/, " wire")} {print}' \
    $(2) > $(1)/in/net.v && \
  { grep -Eq '^ wire (\[[0-9]+:0\] )?scan_out;$$' $(1)/in/net.v || { echo "no scan_out port found to remove in $(2)"; exit 5; }; } && \
  { test -d $(or $(5),$(EQUIV_STAGES)) || { echo "no synthesis stages in $(or $(5),$(EQUIV_STAGES))"; exit 5; }; } && \
  cp -r $(or $(5),$(EQUIV_STAGES)) $(1)/in/st && \
  sed -e "s|@LIBS@|$(equiv_lib_names)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
    $(or $(6),tools/eqcheck_job.yaml) > $(1)/job.yaml && \
  { cd $(1) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -15 run.log; \
    echo "equivalence exit $$status (0 equivalent, 1 not, 2 no answer, 3-5 refused or not run)"; exit $$status; }

equiv-tile:
	@test -s $(EQUIV_TILE_NETLIST) || { echo "FAIL  missing input $(EQUIV_TILE_NETLIST)"; exit 1; }
	@# netlist copy: scan_out is no port, and fill, decap and tap cells are dropped
	$(call equiv_run,$(EQUIV_DIR)/tile,$(EQUIV_TILE_NETLIST),$(EQUIV_TILE_RTL))

# A copy of the netlist with its first INVx1 swapped for a buffer must not pass.
EQUIV_BAD_DIR = $(EQUIV_DIR)/bad_tile
equiv-tile-fails:
	@test -s $(EQUIV_TILE_NETLIST) || { echo "FAIL  missing input $(EQUIV_TILE_NETLIST)"; exit 1; }
	@mkdir -p $(EQUIV_DIR)
	awk '!done && /^ INVx1_ASAP7_75t_R / {sub(/INVx1_ASAP7_75t_R/, "BUFx2_ASAP7_75t_R"); done = 1} {print}' \
	  $(EQUIV_TILE_NETLIST) > $(EQUIV_DIR)/bad_tile.v
	@if cmp -s $(EQUIV_TILE_NETLIST) $(EQUIV_DIR)/bad_tile.v; then echo "no inverter found to swap"; exit 1; fi
	@( $(call equiv_run,$(EQUIV_BAD_DIR),$(EQUIV_DIR)/bad_tile.v,$(EQUIV_TILE_RTL)) ); status=$$?; \
	  if [ $$status -eq 0 ]; then echo "the equivalence check passed a netlist with an inverter swapped for a buffer"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "the swapped inverter ended without a difference found (exit $$status)"; exit 1; fi
	@echo "the equivalence check found the swapped inverter as it should"

# engine
EQUIV_ENGINE_NETLIST ?= $(ENGINE_DIR)/$(ENGINE_LAST_STAGE).v
EQUIV_ENGINE_RTL ?= $(ENGINE_RTL)
EQUIV_ENGINE_STAGES ?= $(SYNTH_BUILD)/am_engine/stages

# The tile comes in by its Liberty view on both sides, as in the engine's synthesis. A
# box file for it would clash with that view, and without the view the synthesis
# stages cannot be read.
equiv-engine equiv-engine-fails: EQUIV_LIBS = $(SLOW_LIBS) $(ENGINE_TILE_SLOW_LIBS)

equiv-engine:
	@test -s $(EQUIV_ENGINE_NETLIST) || { echo "FAIL  missing input $(EQUIV_ENGINE_NETLIST)"; exit 1; }
	@test -n "$(ENGINE_TILE_SLOW_LIBS)" || { echo "FAIL  missing the tile's Liberty view in $(TILE_DIR)"; exit 1; }
	$(call equiv_run,$(EQUIV_DIR)/engine,$(EQUIV_ENGINE_NETLIST),$(EQUIV_ENGINE_RTL),am_engine,$(EQUIV_ENGINE_STAGES),tools/eqcheck_engine_job.yaml)

# A copy of the engine netlist with the buffer that drives track_valid swapped for an
# inverter must be found not equivalent. The first INVx1, as in the tile's rule, lies
# deep in the configuration path and shows only after an APB write into the core.
equiv-engine-fails:
	@test -s $(EQUIV_ENGINE_NETLIST) || { echo "FAIL  missing input $(EQUIV_ENGINE_NETLIST)"; exit 1; }
	@test -n "$(ENGINE_TILE_SLOW_LIBS)" || { echo "FAIL  missing the tile's Liberty view in $(TILE_DIR)"; exit 1; }
	@mkdir -p $(EQUIV_DIR)
	awk 'NR > 1 { if (!done && /^    \.Y\(track_valid\)\);$$/ && last ~ /^ (BUF|HB)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) [^ ]+ \(\.A\(/) \
	  { sub(/^ [A-Za-z0-9]+_ASAP7_75t_(R|L|SL) /, " INVx2_ASAP7_75t_R ", last); done = 1 } print last } { last = $$0 } END { print last }' \
	  $(EQUIV_ENGINE_NETLIST) > $(EQUIV_DIR)/bad_engine.v
	@if cmp -s $(EQUIV_ENGINE_NETLIST) $(EQUIV_DIR)/bad_engine.v; then echo "no buffer found to swap on track_valid"; exit 1; fi
	@( $(call equiv_run,$(EQUIV_DIR)/bad_engine,$(EQUIV_DIR)/bad_engine.v,$(EQUIV_ENGINE_RTL),am_engine,$(EQUIV_ENGINE_STAGES),tools/eqcheck_engine_job.yaml) ); \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "the equivalence check passed an engine netlist with an inverted track_valid"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "the inverted track_valid ended without a difference found (exit $$status)"; exit 1; fi
	@echo "the equivalence check found the inverted track_valid as it should"
