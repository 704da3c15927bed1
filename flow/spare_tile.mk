# Spare tile: spare groups in the base layers of the tile's signed-off final database
#
# make spare-tile-insert   the groups placed in place of fill, tied, the flops clocked, and
#                          their nets routed globally (any stage: insert route finish views
#                          gds picture handoff frozen lef floorplan signoff)
# GRADE=1000               the same on the 1.0 GHz tile (icd_tile_g1000_spare)

spare_tile_LEVEL := $(tile_LEVEL)_spare
spare_tile_BUILD := build/$(spare_tile_LEVEL)
spare_tile_START := build/$(tile_LEVEL)
spare_tile_SETTINGS := flow/spare/tile_settings.tcl
spare_tile_SCRIPTS := $(wildcard flow/spare/tile_*.tcl)
spare_tile_SDC := constraints/icd_tile_func.sdc constraints/icd_tile_shift.sdc
spare_tile_LAYOUT_INPUTS = $(LAYOUT_COMMON) flow/icd_tile.tcl $(spare_tile_SETTINGS) $(spare_tile_SDC)
spare_tile_ENV = RESULTS=$(spare_tile_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(spare_tile_SETTINGS) \
  GRADE_SETTINGS=$(GRADE_SETTINGS) THREADS=$(THREADS) SPARE_START=$(spare_tile_START)
spare_tile_LAYOUT_TEXT = $(PNR) $(THREADS) $(PNR_VERSION)

# Insertion and global routes of the new nets
$(spare_tile_BUILD)/insert.stamp: $(spare_tile_START)/final.odb FORCE
	$(call stamp,$(spare_tile_START)/final.def flow/spare/tile_insert.tcl $(spare_tile_LAYOUT_INPUTS),$(spare_tile_LAYOUT_TEXT))

$(spare_tile_BUILD)/spare_insert.odb: $(spare_tile_BUILD)/insert.stamp
	$(spare_tile_ENV) $(call run_pnr,flow/spare/tile_insert.tcl,$(spare_tile_BUILD)/insert.log) \
	  || { tail -20 $(spare_tile_BUILD)/insert.log; exit 1; }
	@grep '^Spare:' $(spare_tile_BUILD)/insert.log

# Detailed routing
$(spare_tile_BUILD)/route.stamp: $(spare_tile_BUILD)/spare_insert.odb FORCE
	$(call stamp,$< flow/spare/tile_route.tcl $(spare_tile_LAYOUT_INPUTS),$(spare_tile_LAYOUT_TEXT))

$(spare_tile_BUILD)/spare_route.odb: $(spare_tile_BUILD)/route.stamp
	$(spare_tile_ENV) $(call run_pnr,flow/spare/tile_route.tcl,$(spare_tile_BUILD)/route.log) \
	  || { tail -20 $(spare_tile_BUILD)/route.log; exit 1; }
	@grep '^Spare route:' $(spare_tile_BUILD)/route.log

# Fill, extraction and final timing
$(spare_tile_BUILD)/finish.stamp: $(spare_tile_BUILD)/spare_route.odb FORCE
	$(call stamp,$< flow/spare/tile_finish.tcl $(spare_tile_LAYOUT_INPUTS),$(spare_tile_LAYOUT_TEXT))

$(spare_tile_BUILD)/final.odb: $(spare_tile_BUILD)/finish.stamp
	$(spare_tile_ENV) $(call run_pnr,flow/spare/tile_finish.tcl,$(spare_tile_BUILD)/finish.log) \
	  || { tail -20 $(spare_tile_BUILD)/finish.log; exit 1; }
	@cat $(spare_tile_BUILD)/reports/final.rpt

# Views, one session a corner
$(spare_tile_BUILD)/views.stamp: $(spare_tile_BUILD)/final.odb FORCE
	$(call stamp,$< $(spare_tile_BUILD)/final.spef flow/views.tcl $(spare_tile_LAYOUT_INPUTS),$(spare_tile_LAYOUT_TEXT))

$(spare_tile_BUILD)/views/icd_tile_ss.lib: $(spare_tile_BUILD)/views.stamp
	$(foreach corner,SS TT FF,$(spare_tile_ENV) VIEW_CORNER=$(corner) \
	  $(call run_pnr,flow/views.tcl,$(spare_tile_BUILD)/views_$(corner).log) && ) true

# The abstract and the other corners' views come from the same runs.
$(spare_tile_BUILD)/views/icd_tile.lef $(spare_tile_BUILD)/views/icd_tile_tt.lib \
  $(spare_tile_BUILD)/views/icd_tile_ff.lib: $(spare_tile_BUILD)/views/icd_tile_ss.lib ;

# GDS and picture
$(spare_tile_BUILD)/gds.stamp: $(spare_tile_BUILD)/final.odb FORCE
	$(call stamp,$(spare_tile_BUILD)/final.def flow/gds.py,$(tile_VTS))

$(spare_tile_BUILD)/final.gds: $(spare_tile_BUILD)/gds.stamp
	$(KLAYOUT_PYTHON) flow/gds.py --def $(spare_tile_BUILD)/final.def --top icd_tile --output $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(tile_VTS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	  --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(spare_tile_BUILD)/picture.stamp: $(spare_tile_BUILD)/final.odb FORCE
	$(call stamp,$(spare_tile_BUILD)/final.def flow/picture.tcl,$(tile_VTS))

$(spare_tile_BUILD)/final.png: $(spare_tile_BUILD)/picture.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_VTS="$(tile_VTS)" PICTURE_DEF=$(spare_tile_BUILD)/final.def PICTURE_FILE=$@ \
	  $(call run_picture,flow/picture.tcl,$(spare_tile_BUILD)/picture.log)

# Hand-off views, under the design's own names
$(spare_tile_BUILD)/handoff.stamp: $(spare_tile_BUILD)/final.gds $(spare_tile_BUILD)/views/icd_tile_ss.lib
	rm -rf $(spare_tile_BUILD)/handoff && mkdir -p $(spare_tile_BUILD)/handoff
	cp $(spare_tile_BUILD)/final.gds $(spare_tile_BUILD)/handoff/icd_tile.gds
	cp $(spare_tile_BUILD)/views/icd_tile.lef $(spare_tile_BUILD)/views/icd_tile_ss.lib \
	  $(spare_tile_BUILD)/views/icd_tile_tt.lib $(spare_tile_BUILD)/views/icd_tile_ff.lib $(spare_tile_SDC) \
	  $(spare_tile_BUILD)/handoff/
	cp $(spare_tile_BUILD)/final.v $(spare_tile_BUILD)/handoff/icd_tile.v
	cp $(spare_tile_BUILD)/final.spef $(spare_tile_BUILD)/handoff/icd_tile.spef
	cp $(spare_tile_BUILD)/reports/spares.rpt $(spare_tile_BUILD)/handoff/
	touch $@

# The [frozen] table, from the insertion's change record. The committed copy must equal
# the one that the build writes.
SPARE_TILE_FROZEN := signoff/$(spare_tile_LEVEL).frozen.toml

$(spare_tile_BUILD)/frozen.toml: $(spare_tile_BUILD)/spare_insert.odb flow/spare/tile_frozen.py
	python3 flow/spare/tile_frozen.py --change $(spare_tile_BUILD)/reports/spare_change.rpt \
	  --start $(spare_tile_START)/final.def --output $@

spare-tile-frozen: $(spare_tile_BUILD)/frozen.toml
	cp $< $(SPARE_TILE_FROZEN)

check-spare-tile-frozen: $(spare_tile_BUILD)/frozen.toml
	diff $< $(SPARE_TILE_FROZEN) && echo "$(SPARE_TILE_FROZEN) matches the build"

# The abstract must be the start's, so that the spare tile takes the start's slot
# unchanged.
spare-tile-lef: $(spare_tile_BUILD)/views/icd_tile_ss.lib
	cmp $(spare_tile_START)/views/icd_tile.lef $(spare_tile_BUILD)/views/icd_tile.lef
	@echo "$(spare_tile_BUILD)/views/icd_tile.lef equals $(spare_tile_START)/views/icd_tile.lef"

# Floorplan and scan targets, with the spare groups and their reach
SPARE_TILE_REACH_UM := 16

spare-tile-floorplan: $(spare_tile_BUILD)/views/icd_tile_ss.lib
	python3 checks/floorplan.py --level icd_tile --def $(spare_tile_BUILD)/final.def --settings flow/icd_tile.tcl \
	  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --abstract $(spare_tile_BUILD)/views/icd_tile.lef --spares --spare-reach $(SPARE_TILE_REACH_UM)

# Sign-off of the spare tile
signoff-spare-tile: spare-tile-handoff spare-tile-picture
	signoff run signoff/$(spare_tile_LEVEL).toml

spare-tile-insert: $(spare_tile_BUILD)/spare_insert.odb
spare-tile-route: $(spare_tile_BUILD)/spare_route.odb
spare-tile-finish: $(spare_tile_BUILD)/final.odb
spare-tile-views: $(spare_tile_BUILD)/views/icd_tile_ss.lib
spare-tile-gds: $(spare_tile_BUILD)/final.gds
spare-tile-picture: $(spare_tile_BUILD)/final.png
spare-tile-handoff: $(spare_tile_BUILD)/handoff.stamp
spare-tile-clean:
	rm -rf $(spare_tile_BUILD)
.PHONY: $(addprefix spare-tile-,insert route finish views gds picture handoff frozen lef floorplan clean) \
  check-spare-tile-frozen signoff-spare-tile

# The project's own checks on the spare tile: floorplan with the spare groups, the
# abstract against the start's, the [frozen] table, the Vt mix and the scan shift, where
# the four spare flops stay off the chains. Flat timing, leakage and IR drop run with
# the spare top above it.
SPARE_TILE_CHECK_VARS = CHECK_TILE=$(spare_tile_BUILD) CHECKS_OUT=build/checks_$(spare_tile_LEVEL)

spare-tile-own-checks: $(spare_tile_BUILD)/views/icd_tile_ss.lib
	$(MAKE) --no-print-directory spare-tile-floorplan spare-tile-lef check-spare-tile-frozen
	$(MAKE) --no-print-directory $(SPARE_TILE_CHECK_VARS) check-vt-tile check-scan-tile

.PHONY: spare-tile-own-checks
