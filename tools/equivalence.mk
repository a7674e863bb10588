# Equivalence of the tile's last netlist with its RTL, scan shift held off.
# The checker refuses paths through a link and inputs in its own folder, so it runs
# in the build folder's real path with its inputs one folder below.

.PHONY: equiv-tile equiv-tile-fails

EQUIV_DIR = $(abspath $(shell readlink -f $(BUILD)))/checks/equiv
EQUIV_TILE_NETLIST ?= $(TILE_DIR)/$(or $(TILE_LAST_STAGE),5_route).v
EQUIV_TILE_RTL ?= $(TILE_RTL)
EQUIV_WALL_S ?= 1800
# inner stages of the tile's synthesis, which guide the proof
EQUIV_STAGES ?= $(SYNTH_BUILD)/am_tile/stages
EQUIV_THREADS ?= 2
EQUIV_LIBS := $(SLOW_LIBS)
# the job's library list; compressed views are unpacked into the input folder
equiv_lib_names = [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'in/$(notdir $(lib:.gz=))'))]
comma := ,

# $(1) folder, $(2) netlist, $(3) RTL files: one shell command, whose status is the checker's
equiv_run = rm -rf $(1) && mkdir -p $(1)/in && \
  for lib in $(EQUIV_LIBS); do \
    case $$lib in *.gz) gzip -dc $$lib > $(1)/in/$$(basename $$lib .gz);; *) cp $$lib $(1)/in/;; esac; done && \
  { $(SYNTH) ref --top am_tile $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 5; }; } && \
  awk '/^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$$/ {next} \
    /^ *scan_out,$$/ {next} {sub(/^ output scan_out;$$/, " wire scan_out;"); print}' $(2) > $(1)/in/net.v && \
  { grep -q '^ wire scan_out;$$' $(1)/in/net.v || { echo "no scan_out port found to remove in $(2)"; exit 5; }; } && \
  { test -d $(EQUIV_STAGES) || { echo "no synthesis stages in $(EQUIV_STAGES)"; exit 5; }; } && \
  cp -r $(EQUIV_STAGES) $(1)/in/st && \
  sed -e "s|@LIBS@|$(equiv_lib_names)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
    tools/eqcheck_job.yaml > $(1)/job.yaml && \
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
