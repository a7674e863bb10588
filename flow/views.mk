# Hand-off views of both levels from their final databases

.PHONY: views views-fails views-sdc-check views-sdc-check-fails

VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_HOOKS := tools/view_hooks.tcl
VIEW_COMMON := flow/common/setup.tcl flow/common/kit.mk $(VIEW_HOOKS) $(STAGE_HOOKS)

# Both sessions read the same netlist and parasitics, and the SDC is written to a
# millionth of a ps. They agreed within 0.001 ps, and a port delay or exception that
# is lost or resolved to another reference moves slack by picoseconds.
VIEW_SLACK_TOLERANCE_PS := 0.1

am_tile_FLOW := $(TILE_DIR)
am_tile_STAGE := $(TILE_LAST_STAGE)
am_tile_SETTINGS := flow/tile/settings.tcl
am_tile_SDC_FUNC := $(TILE_SDC)
am_tile_SDC_SHIFT := $(TILE_SHIFT_SDC)
am_tile_BLOCKS :=

am_engine_FLOW := $(ENGINE_DIR)
am_engine_STAGE := $(ENGINE_LAST_STAGE)
am_engine_SETTINGS := flow/engine/settings.tcl
am_engine_SDC_FUNC := $(ENGINE_SDC)
am_engine_SDC_SHIFT := $(ENGINE_SHIFT_SDC)
am_engine_BLOCKS := am_tile

VIEW_LEVELS := am_tile am_engine

# hardened blocks of a level, by their own hand-off views
block_files = $(foreach block,$($(1)_BLOCKS),$(VIEWS_DIR)/$(block)/$(block)$(2))
block_view_env = $(if $($(1)_BLOCKS),BLOCK_LEFS="$(call block_files,$(1),.lef)" \
  BLOCK_SLOW_LIBS="$(call block_files,$(1),_slow.lib)" BLOCK_TYPICAL_LIBS="$(call block_files,$(1),_typical.lib)" \
  BLOCK_FAST_LIBS="$(call block_files,$(1),_fast.lib)")
block_views = $(foreach suffix,.lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib),$(call block_files,$(1),$(suffix)))
view_files = $(addprefix $(VIEWS_DIR)/$(1)/,$(1).gds $(1).lef $(1).v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib \
  $(1).$(corner).spef) $(foreach mode,$(VIEW_MODES),$(1).$(mode).sdc))

define level_views
$(1)_VIEWS := $(VIEWS_DIR)/$(1)
$(1)_WORK := $(VIEWS_DIR)/$(1)/work
$(1)_DATABASE := $$($(1)_FLOW)/$$($(1)_STAGE)
$(1)_VIEW_ENV = DESIGN=$(1) RESULTS=$$($(1)_FLOW) SETTINGS=$$($(1)_SETTINGS) SDC_FUNC=$$($(1)_SDC_FUNC) \
  SDC_SHIFT=$$($(1)_SDC_SHIFT) VIEWS=$$($(1)_VIEWS) VIEW_WORK=$$($(1)_WORK) VIEW_STAGE=$$($(1)_STAGE) \
  VIEW_HOOKS=$(VIEW_HOOKS) $$(call block_view_env,$(1))

# The final database is named by its content only, never as a target, so that no
# layout stage runs again for the views, whatever the thread count. Each rule below
# also depends on its own script.
$$($(1)_WORK)/database.inputs: FORCE
	@test -s $$($(1)_DATABASE).odb -a -s $$($(1)_DATABASE).def || \
	  { echo "no final database $$($(1)_DATABASE).odb/.def: build the level first"; exit 1; }
	$$(call content_stamp,$$($(1)_DATABASE).odb $$($(1)_DATABASE).def $$($(1)_SETTINGS) $$($(1)_SDC_FUNC) \
	  $$($(1)_SDC_SHIFT) $(VIEW_COMMON),$$($(1)_VIEW_ENV))

$$($(1)_VIEWS)/$(1).v $(foreach corner,$(VIEW_CORNERS),$$($(1)_VIEWS)/$(1).$(corner).spef) $$($(1)_WORK)/$(1).abstract.lef &: \
  $$($(1)_WORK)/database.inputs $$(call block_views,$(1)) flow/common/views_design.tcl
	$$(call run_stage,flow/common/views_design.tcl,$$($(1)_VIEWS)/logs/design.log,$$($(1)_VIEW_ENV))

$$($(1)_VIEWS)/$(1)_%.lib: $$($(1)_VIEWS)/$(1).%.spef $$($(1)_WORK)/database.inputs $$(call block_views,$(1)) \
  flow/common/views_liberty.tcl
	$$(call run_stage,flow/common/views_liberty.tcl,$$($(1)_VIEWS)/logs/liberty_$$*.log,$$($(1)_VIEW_ENV) VIEW_CORNER=$$*)

$$($(1)_VIEWS)/$(1).%.sdc $$($(1)_WORK)/%.reference.txt: $$($(1)_WORK)/database.inputs $$(call block_views,$(1)) \
  flow/common/views_sdc.tcl flow/common/view_slacks.tcl flow/common/clock.tcl
	$$(call run_stage,flow/common/views_sdc.tcl,$$($(1)_VIEWS)/logs/sdc_$$*.log,$$($(1)_VIEW_ENV) VIEW_MODE=$$*)

$$($(1)_WORK)/%.handoff.txt: $$($(1)_VIEWS)/$(1).%.sdc $$($(1)_VIEWS)/$(1).v $$($(1)_VIEWS)/$(1).slow.spef \
  $$($(1)_VIEWS)/$(1).fast.spef $$(call block_views,$(1)) flow/common/views_check.tcl flow/common/view_slacks.tcl
	$$(call run_stage,flow/common/views_check.tcl,$$($(1)_VIEWS)/logs/check_$$*.log,$$($(1)_VIEW_ENV) VIEW_MODE=$$*)
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))

# LEF: the tile's abstract with its supply straps in pieces, as the engine flow reads
# it, and the engine's abstract as written
$(am_tile_VIEWS)/am_tile.lef: $(am_tile_WORK)/am_tile.abstract.lef flow/tile/supply_pieces.py
	python3 flow/tile/supply_pieces.py $< $@
$(am_engine_VIEWS)/am_engine.lef: $(am_engine_WORK)/am_engine.abstract.lef
	cp $< $@

# GDS, streamed from the final DEF; the engine's takes the tile's hand-off GDS
$(am_tile_VIEWS)/am_tile.gds: $(am_tile_WORK)/database.inputs flow/common/gds.py
	@mkdir -p $(am_tile_VIEWS)/logs
	python3 flow/common/gds.py --def $(am_tile_DATABASE).def --top am_tile \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS),--gds $(gds)) --output $@ > $(am_tile_VIEWS)/logs/gds.log 2>&1 || { tail $(am_tile_VIEWS)/logs/gds.log; exit 1; }
$(am_engine_VIEWS)/am_engine.gds: $(am_engine_WORK)/database.inputs $(am_tile_VIEWS)/am_tile.gds $(am_tile_VIEWS)/am_tile.lef flow/common/gds.py
	@mkdir -p $(am_engine_VIEWS)/logs
	python3 flow/common/gds.py --def $(am_engine_DATABASE).def --top am_engine \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(am_tile_VIEWS)/am_tile.lef),--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS) $(abspath $(am_tile_VIEWS)/am_tile.gds),--gds $(gds)) --output $@ \
	  > $(am_engine_VIEWS)/logs/gds.log 2>&1 || { tail $(am_engine_VIEWS)/logs/gds.log; exit 1; }

views: $(foreach level,$(VIEW_LEVELS),$(call view_files,$(level)))
	$(foreach level,$(VIEW_LEVELS),python3 flow/check_views.py views --design $(level) --dir $($(level)_VIEWS) &&) true

# The check must fail a missing view, an empty one and an SDC that sources a file.
VIEWS_BAD := $(VIEWS_DIR)/bad
views-fails: $(call view_files,am_tile)
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@for case in missing empty sourced; do \
	  mkdir -p $(VIEWS_BAD)/$$case; \
	  for file in $(call view_files,am_tile); do ln -sf $(abspath .)/$$file $(VIEWS_BAD)/$$case/; done; \
	done
	@rm $(VIEWS_BAD)/missing/am_tile.lef
	@rm $(VIEWS_BAD)/empty/am_tile_fast.lib && : > $(VIEWS_BAD)/empty/am_tile_fast.lib
	@rm $(VIEWS_BAD)/sourced/am_tile.func.sdc && \
	  { echo "source /opt/signoff/sdc.tcl"; cat $(am_tile_VIEWS)/am_tile.func.sdc; } > $(VIEWS_BAD)/sourced/am_tile.func.sdc
	@for case in missing empty sourced; do \
	  if python3 flow/check_views.py views --design am_tile --dir $(VIEWS_BAD)/$$case; then \
	    echo "check_views.py passed the $$case case"; exit 1; \
	  else echo "check_views.py failed the $$case case as it should"; fi; \
	done

# Each mode's SDC must time the hand-off netlist with its SPEF in a fresh session to
# the worst slacks of the final database with the constraints of the repository.
views-sdc-check: $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$($(level)_WORK)/$(mode).reference.txt \
  $($(level)_WORK)/$(mode).handoff.txt))
	@status=0; $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),python3 flow/check_views.py slack \
	  --reference $($(level)_WORK)/$(mode).reference.txt --handoff $($(level)_WORK)/$(mode).handoff.txt \
	  --tolerance $(VIEW_SLACK_TOLERANCE_PS) --label "$(level) $(mode)" || status=1;)) exit $$status

views-sdc-check-fails:
	@if python3 flow/check_views.py slack --reference tests/cases/views_slack_reference.txt \
	  --handoff tests/cases/views_slack_bad.txt --tolerance $(VIEW_SLACK_TOLERANCE_PS) --label bad; then \
	  echo "check_views.py passed a slack difference"; exit 1; \
	else echo "check_views.py failed the slack difference as it should"; fi
