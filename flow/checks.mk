# Checks across the levels: flat timing, clock arrival, latencies on the netlists,
# SLVT share and utilization. Each check has a -fails twin that must see a bad input fail.

.PHONY: flat-estimate flat-sessions flat-timing flat-timing-fails check-targets check-targets-fails latency-netlist latency-netlist-fails \
  checks checks-fails final-check-fails flat-timing-unclocked-fails

CHECKS_BUILD := $(BUILD)/checks

# inputs: the routed tile, and the engine at its last stage
FLAT_ENGINE_DIR ?= $(ENGINE_DIR)
FLAT_ENGINE_STAGE ?= $(ENGINE_CHECK_STAGE)
FLAT_TILE_STAGE ?= $(or $(TILE_LAST_STAGE),5_route)
FLAT_TILE_NETLIST ?= $(TILE_DIR)/$(FLAT_TILE_STAGE).v
FLAT_TILE_SPEF ?= $(firstword $(wildcard $(TILE_DIR)/$(FLAT_TILE_STAGE).spef) $(TILE_DIR)/$(FLAT_TILE_STAGE).check.spef)
FLAT_TILE_DEF ?= $(TILE_DIR)/$(FLAT_TILE_STAGE).def
FLAT_ENGINE_NETLIST ?= $(FLAT_ENGINE_DIR)/$(FLAT_ENGINE_STAGE).v
FLAT_DIR := $(CHECKS_BUILD)/flat/$(FLAT_ENGINE_STAGE)
FLAT_THREADS ?= 2
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

# Before routing the engine's wires are estimated from its placement, one SPEF per
# corner, and its clocks stay ideal until the tree is built.
FLAT_ENGINE_ROUTED := $(filter 5_route 6_eco,$(FLAT_ENGINE_STAGE))
ifneq ($(FLAT_ENGINE_ROUTED),)
FLAT_ENGINE_SPEF_slow ?= $(firstword $(wildcard $(FLAT_ENGINE_DIR)/$(FLAT_ENGINE_STAGE).slow.spef) $(FLAT_ENGINE_DIR)/$(FLAT_ENGINE_STAGE).check.spef)
FLAT_ENGINE_SPEF_fast ?= $(firstword $(wildcard $(FLAT_ENGINE_DIR)/$(FLAT_ENGINE_STAGE).fast.spef) $(FLAT_ENGINE_DIR)/$(FLAT_ENGINE_STAGE).check.spef)
FLAT_PARASITICS_NOTE := extracted from the routed engine
else
FLAT_ENGINE_SPEF_slow ?= $(FLAT_DIR)/engine_estimate_slow.spef
FLAT_ENGINE_SPEF_fast ?= $(FLAT_DIR)/engine_estimate_fast.spef
FLAT_PARASITICS_NOTE := estimated from the placement of $(FLAT_ENGINE_STAGE), not extracted
endif
FLAT_PROPAGATED := $(if $(filter 3_place,$(FLAT_ENGINE_STAGE)),0,1)

# The flow's outputs are inputs here, never targets, so that no check starts a
# layout stage: a missing input fails the check.
# $(1) files
need_files = @for file in $(1); do test -s $$file || { echo "FAIL  missing input $$file"; exit 1; }; done

# $(1) log, $(2) variables of the session
run_flat = env $(2) $(PNR_RUN) flow/flat_timing.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }
flat-estimate flat-sessions: THREADS = $(FLAT_THREADS)

FLAT_ESTIMATE_DB := $(FLAT_ENGINE_DIR)/$(FLAT_ENGINE_STAGE).odb
flat-estimate:
	@mkdir -p $(FLAT_DIR)
ifeq ($(FLAT_ENGINE_ROUTED),)
	$(call need_files,$(FLAT_ESTIMATE_DB) $(ENGINE_TILE_LEF))
	@if [ ! -s $(FLAT_ENGINE_SPEF_slow) ] || [ $(FLAT_ESTIMATE_DB) -nt $(FLAT_ENGINE_SPEF_slow) ]; then \
	  echo "estimating the engine's wires from $(FLAT_ESTIMATE_DB)"; \
	  $(call run_flat,$(FLAT_DIR)/estimate.log,FLAT_STEP=estimate ENGINE_DB=$(FLAT_ESTIMATE_DB) \
	    BLOCK_LEFS=$(ENGINE_TILE_LEF) FLAT_SPEF_OUT=$(FLAT_DIR)/engine_estimate.spef); fi
endif
	$(call need_files,$(FLAT_ENGINE_SPEF_slow) $(FLAT_ENGINE_SPEF_fast))

# one session per mode and corner, never two corners in one session
flat-sessions: flat-estimate
	$(call need_files,$(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_ENGINE_NETLIST))
	@# A stage writes its SPEF shortly before its netlist; one far older comes from another run.
	@if [ $$(( $$(stat -c %Y $(FLAT_TILE_NETLIST)) - $$(stat -c %Y $(FLAT_TILE_SPEF)) )) -gt 600 ]; then \
	  echo "FAIL  $(FLAT_TILE_SPEF) is older than $(FLAT_TILE_NETLIST) by more than 10 minutes"; exit 1; fi
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  rm -f $(FLAT_DIR)/$${mode}_$${corner}.*; \
	  if [ $$corner = slow ]; then spef=$(FLAT_ENGINE_SPEF_slow); else spef=$(FLAT_ENGINE_SPEF_fast); fi; \
	  echo "flat timing: $$mode $$corner"; \
	  $(call run_flat,$(FLAT_DIR)/$${mode}_$${corner}.log,FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_SDC=constraints/am_engine.$$mode.sdc FLAT_REPORT=$(FLAT_DIR)/$${mode}_$${corner}.rpt \
	    FLAT_ARRIVALS=$(FLAT_DIR)/$${mode}_$${corner}.arrivals FLAT_PROPAGATED=$(FLAT_PROPAGATED) \
	    TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	    ENGINE_SPEF=$$spef FLAT_PARASITICS_NOTE="$(FLAT_PARASITICS_NOTE)"); \
	done; done

# summary per mode and corner, latencies and clock arrival; the report is the hand-off item
flat-timing: flat-sessions
	python3 flow/check_targets.py --flat $(FLAT_DIR) --stage $(FLAT_ENGINE_STAGE) > $(FLAT_DIR)/summary.txt; \
	  status=$$?; cat $(FLAT_DIR)/summary.txt; exit $$status

# A log with a failing setup summary, a broadcast of four cycles, a missing session
# and an unparsed line must fail.
flat-timing-fails:
	@mkdir -p $(CHECKS_BUILD)/bad
	@if python3 flow/check_targets.py --flat tests/cases/targets_bad_flat --stage 5_route --pending /dev/null \
	  > $(CHECKS_BUILD)/bad/flat.log 2>&1; then \
	  cat $(CHECKS_BUILD)/bad/flat.log; echo "check_targets.py passed bad flat timing"; exit 1; fi
	@grep -E '^FAIL' $(CHECKS_BUILD)/bad/flat.log
	@echo "check_targets.py failed the bad flat timing as it should"

# Shift mode with the enable held at the port, as the constraints had it before the
# clock gates: sign-off's timer then passes no edge through a gate, and the flat session
# must fail the gated registers and memories as unclocked.
FLAT_UNCLOCKED_DIR := $(CHECKS_BUILD)/bad/unclocked
flat-timing-unclocked-fails: THREADS = $(FLAT_THREADS)
flat-timing-unclocked-fails: flat-estimate
	$(call need_files,$(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_ENGINE_NETLIST))
	@mkdir -p $(FLAT_UNCLOCKED_DIR)
	@{ cat constraints/am_engine.shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(FLAT_UNCLOCKED_DIR)/shift_port_case.sdc
	@if env FLAT_MODE=shift FLAT_CORNER=slow FLAT_SDC=$(FLAT_UNCLOCKED_DIR)/shift_port_case.sdc \
	  FLAT_REPORT=$(FLAT_UNCLOCKED_DIR)/shift_slow.rpt FLAT_ARRIVALS=$(FLAT_UNCLOCKED_DIR)/shift_slow.arrivals \
	  FLAT_PROPAGATED=$(FLAT_PROPAGATED) TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) \
	  ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) ENGINE_SPEF=$(FLAT_ENGINE_SPEF_slow) FLAT_PARASITICS_NOTE="$(FLAT_PARASITICS_NOTE)" \
	  $(PNR_RUN) flow/flat_timing.tcl > $(FLAT_UNCLOCKED_DIR)/shift_slow.log 2>&1; then \
	  tail -5 $(FLAT_UNCLOCKED_DIR)/shift_slow.log; echo "flat timing passed the enable held at the port"; exit 1; fi
	@grep -E '^clock sinks shift slow' $(FLAT_UNCLOCKED_DIR)/shift_slow.log
	@grep -E '^FAIL shift slow: .* unclocked' $(FLAT_UNCLOCKED_DIR)/shift_slow.log || \
	  { tail -5 $(FLAT_UNCLOCKED_DIR)/shift_slow.log; echo "flat timing failed, but not on unclocked pins"; exit 1; }
	@echo "flat timing failed the enable held at the port as it should"

# The final check must fail a tree that hangs the memories' clock pins on the free clock,
# as release 1.0 did before the memories had gates. FINAL_CHECK_BAD_DB names such an
# engine database (with the tile views it was built on), which is checked from a copy.
FINAL_CHECK_BAD_DIR := $(CHECKS_BUILD)/bad/final_check
FINAL_CHECK_BAD_LOG := $(FINAL_CHECK_BAD_DIR)/logs/final_check.log
final-check-fails:
	@test -n "$(FINAL_CHECK_BAD_DB)" || { echo "FINAL_CHECK_BAD_DB must name an engine database without memory clock gates"; exit 1; }
	$(call need_files,$(FINAL_CHECK_BAD_DB))
	@rm -rf $(FINAL_CHECK_BAD_DIR)
	@mkdir -p $(FINAL_CHECK_BAD_DIR)/reports
	cp $(FINAL_CHECK_BAD_DB) $(FINAL_CHECK_BAD_DIR)/$(ENGINE_CHECK_STAGE).odb
	$(call run_stage,flow/common/final_check.tcl,$(FINAL_CHECK_BAD_LOG),$(ENGINE_CHECK_ENV) RESULTS=$(FINAL_CHECK_BAD_DIR))
	@grep -E '^memory clock pin' $(FINAL_CHECK_BAD_LOG)
	@if python3 flow/check_flow.py --design am_engine --log $(FINAL_CHECK_BAD_LOG) --drc /dev/null \
	  > $(FINAL_CHECK_BAD_DIR)/check_flow.log 2>&1; then \
	  cat $(FINAL_CHECK_BAD_DIR)/check_flow.log; echo "check_flow.py passed memories behind no clock gate"; exit 1; fi
	@grep -E '^FAIL flow_am_engine_memory_clocks' $(FINAL_CHECK_BAD_DIR)/check_flow.log || \
	  { cat $(FINAL_CHECK_BAD_DIR)/check_flow.log; echo "check_flow.py failed, but not on the memory clocks"; exit 1; }
	@echo "the final check failed the ungated memory clocks as it should"

# SLVT share of both levels' final netlists, the routed tile's utilization and the
# macro counts of the specification
TARGETS_ENGINE_NETLIST ?= $(FLAT_ENGINE_NETLIST)
check-targets:
	python3 flow/check_targets.py --tile-netlist $(FLAT_TILE_NETLIST) --engine-netlist $(TARGETS_ENGINE_NETLIST) \
	  --tile-def $(FLAT_TILE_DEF)

check-targets-fails:
	@mkdir -p $(CHECKS_BUILD)/bad
	@if python3 flow/check_targets.py --tile-netlist tests/cases/targets_bad_tile.v \
	  --tile-def tests/cases/targets_bad_tile.def --pending /dev/null > $(CHECKS_BUILD)/bad/targets.log 2>&1; then \
	  cat $(CHECKS_BUILD)/bad/targets.log; echo "check_targets.py passed a bad netlist"; exit 1; fi
	@grep -E '^FAIL' $(CHECKS_BUILD)/bad/targets.log
	@echo "check_targets.py failed the bad netlist as it should"

checks: flat-timing check-targets latency-netlist
checks-fails: flat-timing-fails flat-timing-unclocked-fails check-targets-fails latency-netlist-fails

# Broadcast and road return latency in a simulation of both levels' netlists. The
# fitter's input queue keeps an occupied flag per entry in newer netlists, which a
# generated first source file tells the bench.
LATENCY_DIR := $(CHECKS_BUILD)/latency
LATENCY_ENGINE_NETLIST ?= $(FLAT_ENGINE_NETLIST)
LATENCY_NAMES := $(LATENCY_DIR)/netlist_names.sv
# $(1) log, $(2) bench parameters
latency_run = $(call sim_netlist,latency_netlist_tb,$(2),,$(LATENCY_NAMES) $(MACRO_MODELS) $(FLAT_TILE_NETLIST) \
  $(LATENCY_ENGINE_NETLIST) tb/latency_netlist_tb.sv,$(CELL_LIBRARIES)) > $(1) 2>&1
define latency_names
	@mkdir -p $(LATENCY_DIR)
	@{ echo "// Generated by flow/checks.mk from $(LATENCY_ENGINE_NETLIST)"; \
	  if grep -q -F 'u_fitter.u_input_queue.occupied' $(LATENCY_ENGINE_NETLIST); then echo '`define FITTER_QUEUE_OCCUPIED'; fi; \
	} > $(LATENCY_NAMES)
endef

latency-netlist: $(CELL_LIBRARIES)
	$(call need_files,$(FLAT_TILE_NETLIST) $(LATENCY_ENGINE_NETLIST))
	$(latency_names)
	$(call latency_run,$(LATENCY_DIR)/sim.log); status=$$?; grep -E '^(road_return|broadcast|FAIL|latency check)' $(LATENCY_DIR)/sim.log; \
	  test $$status -eq 0 && grep -q '^latency check: PASS' $(LATENCY_DIR)/sim.log || { tail -5 $(LATENCY_DIR)/sim.log; exit 1; }

# With a limit of two cycles, the broadcast to tiles 4 to 7 must fail.
latency-netlist-fails: $(CELL_LIBRARIES)
	$(call need_files,$(FLAT_TILE_NETLIST) $(LATENCY_ENGINE_NETLIST))
	$(latency_names)
	@if $(call latency_run,$(LATENCY_DIR)/sim_fails.log,BROADCAST_LIMIT=2); then \
	  grep -E '^(road_return|broadcast|FAIL|latency check)' $(LATENCY_DIR)/sim_fails.log; \
	  echo "the latency bench passed a limit of two cycles"; exit 1; fi
	@grep -E '^FAIL' $(LATENCY_DIR)/sim_fails.log
	@grep -q 'to tile 7 in 3 cycles, over the limit' $(LATENCY_DIR)/sim_fails.log || \
	  { tail -5 $(LATENCY_DIR)/sim_fails.log; echo "the bench failed without naming tile 7's broadcast"; exit 1; }
	@echo "the latency bench failed the two-cycle limit as it should"

# Where the top's M4.W.3 markers lie: each on a supply pin of a register file, the black
# box inside the tile (see flow/check_abstract_markers.py). Run after a whole sign-off of
# the engine, on its marker list.
ABSTRACT_VIOLATIONS ?= $(BUILD)/signoff/am_engine/drc/violations.txt
ABSTRACT_ARGS = --engine-def $(ENGINE_DIR)/$(ENGINE_LAST_STAGE).def --tile-def $(TILE_DIR)/$(TILE_LAST_STAGE).def \
  --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef --macro fakeregfile_64x64 --block am_tile --rule M4.W.3
.PHONY: abstract-markers abstract-markers-fails
abstract-markers:
	$(call need_files,$(ABSTRACT_VIOLATIONS) $(ENGINE_DIR)/$(ENGINE_LAST_STAGE).def $(TILE_DIR)/$(TILE_LAST_STAGE).def)
	python3 flow/check_abstract_markers.py --violations $(ABSTRACT_VIOLATIONS) $(ABSTRACT_ARGS)

abstract-markers-fails:
	$(call need_files,$(ENGINE_DIR)/$(ENGINE_LAST_STAGE).def $(TILE_DIR)/$(TILE_LAST_STAGE).def)
	@mkdir -p $(CHECKS_BUILD)/bad
	@if python3 flow/check_abstract_markers.py --violations tests/cases/abstract_markers_bad.txt $(ABSTRACT_ARGS) \
	  > $(CHECKS_BUILD)/bad/abstract_markers.log 2>&1; then \
	  cat $(CHECKS_BUILD)/bad/abstract_markers.log; echo "check_abstract_markers.py passed a marker off the pins"; exit 1; fi
	@grep -E 'off the pins' $(CHECKS_BUILD)/bad/abstract_markers.log
	@echo "check_abstract_markers.py failed the bad marker list as it should"

# Hold buffers of both levels' final databases, by the cell that ends their chain
.PHONY: hold-sinks
hold-sinks:
	@for db in $(TILE_DIR)/$(TILE_LAST_STAGE).odb $(ENGINE_DIR)/$(ENGINE_LAST_STAGE).odb; do \
	  line=$$(DB=$$db $(PNR_RUN) flow/hold_sinks.tcl 2>&1 | grep '^hold buffers') || { echo "no count for $$db"; exit 1; }; \
	  echo "$$db: $$line"; done
