# Tool command lines and shared make variables of the flow

THREADS ?= 8
BUILD := build
FLOW_BUILD := $(BUILD)/flow
SYNTH_BUILD := $(BUILD)/synth
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# place and route: one Tcl stage per call, log beside its outputs
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_splash -no_init -threads $(THREADS)

# simulation and equivalence
SIM := poppy
SIM_RUN = $(SIM) sim
EQUIV := eqcheck

# Content stamps. A stamp is rewritten only when the checksums of its inputs or the
# words given change, so a newer date alone redoes no stage.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# Run a layout stage: $(1) script, $(2) log, $(3) the stage's variables (or exported ones)
define run_stage
	@mkdir -p $(dir $(2))
	env $(3) $(PNR_RUN) -log $(2) $(1) > /dev/null || { tail -30 $(2); exit 1; }
endef

# Run synthesis: $(1) netlist, $(2) log. The settings come from the SYNTH_* variables
# that the calling rule exports.
define run_synth
	@mkdir -p $(dir $(2))
	$(SYNTH_RUN) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# hooks sourced by the layout stages
export STAGE_HOOKS := tools/pnr_hooks.tcl

# ---- simulator calls of the scan shift and reset check benches (flow/sims.mk) ----
SIM_THREADS ?= 2

# $(1) top, $(2) top parameters (NAME=VALUE), $(3) argument files, $(4) sources
sim_bench = $(SIM_RUN) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) \
  $(foreach value,$(2),-G $(value)) $(foreach file,$(3),-f $(file)) $(4)

# as sim_bench on a netlist, $(5) cell libraries, simulated without their timing
sim_netlist = $(call sim_bench,$(1),$(2),$(3),$(4)) -nospecify $(foreach file,$(5),-v $(file))
# ---- end of the scan shift and reset check block ----
