# Equivalence of sign-off's mutant survivors with the unchanged RTL. flow/survivors.py
# writes both sides, each with every core reset stretched to the specified 48 cycles;
# the check starts from such a reset. Both are read as word-level references, with the
# memories and (at the top) the tiles as boxes compared at their pins, except memories
# that a survivor reads through their simulation models.
# The checker refuses paths through a link, so it runs in the build folder's real path.

.PHONY: survivors survivors-fails

SURVIVOR_DIR = $(abspath $(shell readlink -f $(BUILD)))/checks/survivors
SURVIVOR_WALL_S ?= 900
SURVIVOR_THREADS ?= 4
SURVIVOR_RESET_CYCLES := 48
# SURVIVOR_UNSET=coupled powers up the registers without a reset alike on both sides, as
# one chip would with and without the mutant. SURVIVOR_SEARCH_S sets the share of the
# budget that the search for a relation between the two sides may take.
SURVIVOR_UNSET ?=
SURVIVOR_SEARCH_S ?=
# Survivors with a check of their own. Only exit 0 proves one, so the target fails while
# any of them stays undecided or differs.
SURVIVORS_CHECKED := 108 15 5 7
# The references are lowered to gate cells, which the checker takes on both sides, with
# every x of the RTL (the defaults of unique cases) read as 0 on both.
SURVIVOR_LOWER := yosys -q

# $(1) survivor, $(2) folder: one shell command, whose status is the checker's
survivor_run = rm -rf $(2) && mkdir -p $(2)/in && \
  top=$$(python3 flow/survivors.py $(1) --out $(2)/src --list $(2)/mutant.list --golden-list $(2)/golden.list \
    --models $(2)/models.list) && \
  boxed=$$(for lib in $(MACRO_LIBS); do grep -qx $$(basename $$lib .lib) $(2)/models.list || echo $$lib; done) && \
  boxes=$$(for lib in $$boxed; do printf -- '--lib %s ' $$lib; done) && \
  libraries=$$(for lib in $$boxed; do printf "'in/%s', " $$(basename $$lib); done) && \
  if [ $$top = am_engine ]; then boxes="$$boxes --blackbox am_tile"; fi && \
  for lib in $$boxed; do cp $$lib $(2)/in/; done && \
  for side in golden mutant; do \
    $(SYNTH) ref --top $$top $$boxes --findings $(2)/$$side.findings -o $(2)/$$side.v \
      $$(cat $(2)/$$side.list) > $(2)/$$side.ref.log 2>&1 || { cat $(2)/$$side.ref.log; exit 5; }; \
    $(SURVIVOR_LOWER) -p "read_liberty -lib $(2)/in/*.lib; read_verilog -icells $(2)/$$side.v; \
      hierarchy -top $$top; proc; memory_map; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $(2)/in/$$side.v" \
      > $(2)/$$side.lower.log 2>&1 || { cat $(2)/$$side.lower.log; exit 5; }; done && \
  cp $(2)/golden.v.boxes $(2)/in/boxes && \
  { cmp -s $(2)/golden.v.boxes $(2)/mutant.v.boxes || { echo "the two sides have other boxes"; exit 5; }; } && \
  clocks=$$([ $$top = am_engine ] && echo "['clk', 'apb_pclk']" || echo "['clk']") && \
  resets=$$([ $$top = am_engine ] && echo "{rst_n: 0, apb_presetn: 0}" || echo "{rst_n: 0}") && \
  sed -e "s|@TOP@|$$top|g" -e "s|@CLOCKS@|$$clocks|" -e "s|@RESETS@|$$resets|" \
    -e "s|@CYCLES@|$(SURVIVOR_RESET_CYCLES)|" -e "s|@THREADS@|$(SURVIVOR_THREADS)|" \
    -e "s|@WALL@|$(SURVIVOR_WALL_S)|" -e "s|@LIBRARIES@|[$${libraries%, }]|" tools/survivor_job.yaml > $(2)/job.yaml && \
  if [ $$top = am_engine ]; then echo "control_rule: off" >> $(2)/job.yaml; fi && \
  $(if $(SURVIVOR_UNSET),echo "unset_registers: $(SURVIVOR_UNSET)" >> $(2)/job.yaml &&) \
  { cd $(2) && $(if $(SURVIVOR_SEARCH_S),EQCHECK_SEARCH_S=$(SURVIVOR_SEARCH_S)) $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -4 run.log; \
    echo "survivor $(1): equivalence exit $$status (0 equivalent, 1 not, 2 no answer, 3-5 refused or not run)"; exit $$status; }

survivor-%:
	@$(call survivor_run,$*,$(SURVIVOR_DIR)/$*)

survivors: $(foreach survivor,$(SURVIVORS_CHECKED),survivor-$(survivor))

# A mutant that inverts the road parity of one bank must come out not equivalent.
survivors-fails:
	@( $(call survivor_run,visible,$(SURVIVOR_DIR)/visible) ); status=$$?; \
	  if [ $$status -eq 0 ]; then echo "the survivor check passed a mutant that inverts a road's parity"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "the visible mutant ended without a difference found (exit $$status)"; exit 1; fi
	@echo "the survivor check found the visible mutant as it should"
