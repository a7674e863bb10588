# Sequential equivalence of every RTL module that differs from release 1.0 with its 1.0
# version, each with its own submodules, clock gates read as enables and scan_en held
# at 0. The registers are paired one to one, so every register is proved with its
# own enable, from any state. Only exit 0 proves a module.

.PHONY: gating-equiv gating-equiv-fails gating-equiv-list gating-sources

GATING_BASE ?= 3fd62ab
GATING_DIR = $(abspath $(shell readlink -f $(BUILD)))/checks/gating
GATING_WALL_S ?= 600
GATING_THREADS ?= 3
GATING_HELPER := python3 tools/gating_equivalence.py
GATING_MODULES = $(shell $(GATING_HELPER) modules $(GATING_BASE))
GATING_HELD := scan_en=0

# The RTL instantiates no library cell but the clock gate.
GATING_LIBS := $(foreach lib,$(SLOW_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib)))

# The memories are read through their simulation models on both sides. At their pins
# they cannot match, since the new wrappers clock the macro only in a cycle with an
# access, and only the model says that an idle edge changes nothing.
GATING_MODELS := $(foreach macro,$(MACRO_NAMES),tb/models/$(macro).sv)

# The engine's tiles are compared at their pins, as the tile has a proof of its own.
GATING_BOXES_am_engine ?= am_tile

# The tile's queue entries are packed now, so they pair by behaviour rather than by
# name, and the proof took 12 minutes on three threads.
GATING_WALL_S_am_tile ?= 1800
GATING_WALL_S_am_engine ?= 2400

# Both sides are lowered to gate cells in the same way, with every x of the RTL read as 0.
GATING_LOWER := yosys -q

# $(1) module, $(2) folder, $(3) candidate RTL folder: one shell command, whose status
# is the checker's (124 when the wall guard stops it), or 5 when a step before it failed
gating_run = { rm -rf $(2) && mkdir -p $(2)/in && folder=$$(cd -P $(2) && pwd) && \
  cp $(GATING_LIBS) $$folder/in/ && \
  for side in golden candidate; do \
    if [ $$side = golden ]; then sources=$(GATING_DIR)/golden/rtl; else sources=$(3); fi; \
    $(SYNTH) ref --top $(1) $(foreach lib,$(GATING_LIBS),--lib $(lib)) \
      $(foreach box,$(GATING_BOXES_$(1)),--blackbox $(box)) --findings $$folder/$$side.findings \
      -o $$folder/$$side.v $$sources/*.sv $(GATING_MODELS) > $$folder/$$side.ref.log 2>&1 \
      || { cat $$folder/$$side.ref.log; exit 5; }; \
  done && \
  { cmp -s $$folder/golden.v.boxes $$folder/candidate.v.boxes || { echo "the two sides have other boxes"; exit 5; }; } && \
  cp $$folder/golden.v.boxes $$folder/in/boxes && \
  $(GATING_HELPER) job --template tools/eqcheck_gating_job.yaml --job $$folder/job.yaml --top $(1) \
    --golden $$folder/golden.v --candidate $$folder/candidate.v --held $(GATING_HELD) \
    --libs $(foreach lib,$(GATING_LIBS),in/$(notdir $(lib))) --threads $(GATING_THREADS) --wall $(or $(GATING_WALL_S_$(1)),$(GATING_WALL_S)) && \
  for side in golden candidate; do \
    $(GATING_LOWER) -p "read_liberty -lib $$folder/in/*.lib; read_verilog $$folder/in/boxes; \
      read_verilog -icells $$folder/$$side.v; hierarchy -top $(1); proc; memory_map; techmap; setundef -zero; \
      opt_clean; write_verilog -noattr -noexpr $$folder/in/$$side.v" > $$folder/$$side.lower.log 2>&1 \
      || { cat $$folder/$$side.lower.log; exit 5; }; \
  done && \
  cd $$folder; } || exit 5; { timeout $$(( $(or $(GATING_WALL_S_$(1)),$(GATING_WALL_S)) + 600 )) $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
    grep -h 'Verdict:' run.log | tail -1; exit $$status; }

# $(1) module, $(2) folder, $(3) candidate RTL folder: runs the proof and writes its
# line to $(2).result
gating_record = rm -f $(2).result; start=$$(date +%s); ( $(call gating_run,$(1),$(2),$(3)) ); status=$$?; \
  case $$status in 0) verdict=proved;; 1) verdict="not equivalent";; 2|124) verdict=undecided;; \
    *) verdict="not run";; esac; \
  printf '%-18s %4s  %-15s %6s s\n' $(1) $$status "$$verdict" $$(( $$(date +%s) - start )) | tee $(2).result; \
  exit $$status

gating-sources:
	@rm -rf $(GATING_DIR)/golden $(GATING_DIR)/candidate && mkdir -p $(GATING_DIR)/golden $(GATING_DIR)/candidate/rtl
	git archive $(GATING_BASE) rtl | tar -x -C $(GATING_DIR)/golden
	cp rtl/*.sv $(GATING_DIR)/candidate/rtl/

gating-proof-%: gating-sources
	@( $(call gating_record,$*,$(GATING_DIR)/$*,$(GATING_DIR)/candidate/rtl) ) || true

gating-equiv-%: gating-proof-%
	@grep -q ' 0  proved ' $(GATING_DIR)/$*.result

gating-equiv-list:
	@echo "changed: $(GATING_MODULES)"
	@echo "new: $(shell $(GATING_HELPER) modules $(GATING_BASE) --kind new)"
	@echo "removed: $(shell $(GATING_HELPER) modules $(GATING_BASE) --kind removed)"

# The proofs run one at a time at GATING_THREADS each, or side by side under make -j.
gating-equiv:
	@modules="$(GATING_MODULES)"; \
	  if [ -z "$$modules" ]; then echo "no module differs from $(GATING_BASE)"; exit 0; fi; \
	  $(MAKE) --no-print-directory $$(for module in $$modules; do echo gating-proof-$$module; done); \
	  echo "== modules changed since $(GATING_BASE)"; \
	  printf '%-18s %4s  %-15s %8s\n' module exit verdict time; \
	  for module in $$modules; do cat $(GATING_DIR)/$$module.result 2>/dev/null || echo "$$module: no result"; done; \
	  new="$(shell $(GATING_HELPER) modules $(GATING_BASE) --kind new)"; \
	  test -z "$$new" || echo "new, with no 1.0 version (proved only inside the modules that use them): $$new"; \
	  undecided=; failed=; \
	  for module in $$modules; do \
	    grep -q ' 0  proved ' $(GATING_DIR)/$$module.result 2>/dev/null || failed="$$failed $$module"; \
	    grep -q ' undecided ' $(GATING_DIR)/$$module.result 2>/dev/null && undecided="$$undecided $$module"; \
	  done; \
	  test -z "$$undecided" || echo "undecided:$$undecided"; \
	  test -z "$$failed" || { echo "not proved:$$failed"; exit 1; }; \
	  echo "all $$(echo $$modules | wc -w) modules proved"

# A copy of one changed module with the enable of its first clock gate inverted must
# come out not equivalent. GATING_FAILS_OR_ONE=1 ORs the enable with 1 instead, which
# only shows on a register gate: a memory model ignores an edge without an access.
GATING_FAILS_MODULE ?= sram_256x64
GATING_FAILS_OR_ONE ?=
gating-equiv-fails: gating-sources
	@rm -rf $(GATING_DIR)/altered && cp -r $(GATING_DIR)/candidate $(GATING_DIR)/altered
	@$(GATING_HELPER) alter-gate $(GATING_DIR)/altered/rtl $(GATING_FAILS_MODULE) $(if $(GATING_FAILS_OR_ONE),--or-one)
	@( $(call gating_record,$(GATING_FAILS_MODULE),$(GATING_DIR)/fails,$(GATING_DIR)/altered/rtl) ); status=$$?; \
	  if [ $$status -eq 0 ]; then echo "the gating check passed $(GATING_FAILS_MODULE) with an altered gate enable"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "the altered gate enable ended without a difference found (exit $$status)"; exit 1; fi
	@echo "the gating check found the altered gate enable as it should"
