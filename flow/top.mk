# icd_top: synthesis against the tile's views, then the top's own layout stages
#
# make top-gpl           the top through global placement, with the placement gate (any
#                        stage: synth floorplan gpl place cts route swap finish views gds picture
#                        early early-placed ir bumps handoff)
# TILE_VIEWS=DIR         the tile's LEF and Liberty views, if not the tile build's own
# TOP_BUILD=DIR          another build folder, for trials
# TOP_BUMPS=FILE         where top-bumps writes the feed points for sign-off

top_DESIGN := icd_top
top_RTL = rtl/icd_pkg.sv rtl/icd_sync.sv $(sort $(wildcard rtl/icd_top*.sv))
top_MODES := func shift
top_SETTINGS := flow/icd_top.tcl
top_SCRIPTS := $(wildcard flow/top/*.tcl) flow/top/bumps.py
top_SCAN_OUTPUTS := scan_out
top_VTS := $(strip R L $(if $(GRADE_SETTINGS),SL))
top_BUILD := $(or $(TOP_BUILD),build/$(top_LEVEL))
TILE_VIEWS ?= build/$(tile_LEVEL)/views
TILE_GDS ?= build/$(tile_LEVEL)/final.gds
top_MACRO_VIEWS := $(TILE_VIEWS)/icd_tile.lef $(foreach corner,ss tt ff,$(TILE_VIEWS)/icd_tile_$(corner).lib)
top_MACRO_LIBS := $(TILE_VIEWS)/icd_tile_ss.lib
TOP_BUMPS ?= $(top_BUILD)/icd_top_bumps.toml
top_SUPPLY := 0.63

top_SDC := $(foreach mode,$(top_MODES),constraints/$(top_DESIGN)_$(mode).sdc)
top_SDC_FUNC := constraints/$(top_DESIGN)_func.sdc
top_LAYOUT_INPUTS = flow/common.tcl flow/vt_swap.tcl flow/extract.tcl flow/scan.tcl flow/check.tcl flow/views.tcl $(PNR_HOOK) \
  $(top_SETTINGS) $(GRADE_SETTINGS) $(top_SCRIPTS) $(top_SDC) $(top_MACRO_VIEWS)
top_ENV = RESULTS=$(top_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(top_SETTINGS) GRADE_SETTINGS=$(GRADE_SETTINGS) \
  THREADS=$(THREADS) TILE_VIEWS=$(TILE_VIEWS)
top_LAYOUT_TEXT = $(PNR) $(THREADS) $(PNR_VERSION)

# Synthesis
# The tiles stay black boxes, timed by their slow view.
$(top_BUILD)/synth.stamp: $(top_MACRO_LIBS) FORCE
	$(call stamp,$(top_RTL) $(top_SDC_FUNC) $(SYNTH_SCRIPT) $(top_MACRO_LIBS) $(GRADE_SETTINGS),$(SYNTH) $(SYNTH_EFFORT) $(SYNTH_VERSION))

$(top_BUILD)/synth.v: $(top_BUILD)/synth.stamp
	@mkdir -p $(dir $@)
	SYNTH_TOP=$(top_DESIGN) SYNTH_OUT=$(top_BUILD)/synth SYNTH_NETLIST=$@ SYNTH_RTL="$(top_RTL)" \
	SYNTH_SDC=$(top_SDC_FUNC) SYNTH_MACRO_LIBS="$(top_MACRO_LIBS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(call run_synth,$(top_BUILD)/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(top_BUILD)/synth/results.rpt

# Floorplan
$(top_BUILD)/floorplan.stamp: $(top_BUILD)/synth.v $(top_MACRO_VIEWS) FORCE
	$(call stamp,$< $(top_LAYOUT_INPUTS),$(top_LAYOUT_TEXT))

$(top_BUILD)/floorplan.odb: $(top_BUILD)/floorplan.stamp
	$(top_ENV) NETLIST=$(top_BUILD)/synth.v $(call run_pnr,flow/top/floorplan.tcl,$(top_BUILD)/floorplan.log) \
	  || { tail -20 $(top_BUILD)/floorplan.log; exit 1; }
	@cat $(top_BUILD)/reports/floorplan.rpt

# Bump feed points, for the grid analysis and for sign-off
# They follow a content stamp of the floorplan report, the script and the settings, so
# that a fresh checkout's new file dates do not redo the stages that read them.
$(top_BUILD)/bumps.stamp: $(top_BUILD)/floorplan.odb FORCE
	$(call stamp,$(top_BUILD)/reports/floorplan.rpt flow/top/bumps.py $(top_SETTINGS),$(top_SUPPLY))

$(top_BUILD)/bumps_%.vsrc: $(top_BUILD)/bumps.stamp
	python3 flow/top/bumps.py --settings $(top_SETTINGS) --floorplan $(top_BUILD)/reports/floorplan.rpt \
	  --vsrc $* $(if $(filter VDD,$*),$(top_SUPPLY),0) -o $@

# Stages
# $(1) stage script, $(2) stage read, $(3) database written (default: the stage)
define top_stage
$(top_BUILD)/$(1).stamp: $(top_BUILD)/$(2).odb $(top_MACRO_VIEWS) FORCE
	$$(call stamp,$$< $$(top_LAYOUT_INPUTS),$$(top_LAYOUT_TEXT))

$(top_BUILD)/$(or $(3),$(1)).odb: $(top_BUILD)/$(1).stamp
	$$(top_ENV) $$(call run_pnr,flow/top/$(1).tcl,$(top_BUILD)/$(1).log) || { tail -20 $(top_BUILD)/$(1).log; exit 1; }
	@cat $(top_BUILD)/reports/$(or $(3),$(1)).rpt
endef

$(eval $(call top_stage,global_place,floorplan))
$(eval $(call top_stage,place,global_place))
$(eval $(call top_stage,cts,place))
$(eval $(call top_stage,route,cts))
$(eval $(call top_stage,swap,route))
$(eval $(call top_stage,finish,swap,final))
$(top_BUILD)/final.odb: $(top_BUILD)/bumps_VDD.vsrc $(top_BUILD)/bumps_VSS.vsrc

# Placement gate, one mode at a time
$(top_BUILD)/check.stamp: $(top_BUILD)/global_place.odb $(top_MACRO_VIEWS) FORCE
	$(call stamp,$< $(top_LAYOUT_INPUTS),$(top_LAYOUT_TEXT))

$(top_BUILD)/reports/check_%.rpt: $(top_BUILD)/check.stamp
	$(top_ENV) CHECK_MODE=$* CHECK_STAGE=global_place $(call run_pnr,flow/check.tcl,$(top_BUILD)/check_$*.log) \
	  || { tail -20 $(top_BUILD)/check_$*.log; exit 1; }
	@tail -1 $(top_BUILD)/check_$*.log

# Grid analysis on the placed design
$(top_BUILD)/reports/ir.rpt: $(top_BUILD)/place.odb $(top_BUILD)/bumps_VDD.vsrc $(top_BUILD)/bumps_VSS.vsrc flow/top/ir.tcl
	$(top_ENV) IR_STAGE=place $(call run_pnr,flow/top/ir.tcl,$(top_BUILD)/ir.log) || { tail -20 $(top_BUILD)/ir.log; exit 1; }
	@grep ir_drop $@

# Views, one session a corner
$(top_BUILD)/views.stamp: $(top_BUILD)/final.odb $(top_MACRO_VIEWS) FORCE
	$(call stamp,$< $(top_BUILD)/final.spef $(top_LAYOUT_INPUTS),$(top_LAYOUT_TEXT))

$(top_BUILD)/views/$(top_DESIGN)_ss.lib: $(top_BUILD)/views.stamp
	$(foreach corner,SS TT FF,$(top_ENV) VIEW_CORNER=$(corner) $(call run_pnr,flow/views.tcl,$(top_BUILD)/views_$(corner).log) && ) true

# GDS and picture
# The tiles' own GDS is merged in by cell name.
$(top_BUILD)/gds.stamp: $(top_BUILD)/final.odb $(TILE_GDS) FORCE
	$(call stamp,$(top_BUILD)/final.def flow/gds.py $(TILE_GDS) $(TILE_VIEWS)/icd_tile.lef,$(top_VTS))

$(top_BUILD)/final.gds: $(top_BUILD)/gds.stamp
	$(KLAYOUT_PYTHON) flow/gds.py --def $(top_BUILD)/final.def --top $(top_DESIGN) --output $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(top_VTS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	  --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(abspath $(TILE_VIEWS)/icd_tile.lef) --cells $(abspath $(TILE_GDS))

$(top_BUILD)/picture.stamp: $(top_BUILD)/final.odb FORCE
	$(call stamp,$(top_BUILD)/final.def flow/top/picture.tcl $(TILE_VIEWS)/icd_tile.lef,$(top_VTS))

$(top_BUILD)/final.png: $(top_BUILD)/picture.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_VTS="$(top_VTS)" PICTURE_LEFS="$(TILE_VIEWS)/icd_tile.lef" \
	  PICTURE_DEF=$(top_BUILD)/final.def PICTURE_FILE=$@ $(call run_picture,flow/top/picture.tcl,$(top_BUILD)/picture.log)

# Hand-off views
$(top_BUILD)/handoff.stamp: $(top_BUILD)/final.gds $(top_BUILD)/views/$(top_DESIGN)_ss.lib
	rm -rf $(top_BUILD)/handoff && mkdir -p $(top_BUILD)/handoff
	cp $(top_BUILD)/final.gds $(top_BUILD)/handoff/$(top_DESIGN).gds
	cp $(top_BUILD)/views/$(top_DESIGN).lef \
	  $(top_BUILD)/views/$(top_DESIGN)_ss.lib $(top_BUILD)/views/$(top_DESIGN)_tt.lib \
	  $(top_BUILD)/views/$(top_DESIGN)_ff.lib $(top_SDC) $(top_BUILD)/handoff/
	cp $(top_BUILD)/final.v $(top_BUILD)/handoff/$(top_DESIGN).v
	cp $(top_BUILD)/final.spef $(top_BUILD)/handoff/$(top_DESIGN).spef
	touch $@

# Targets
# CI does not place the top, so its early sign-off run reads the synthesized netlist;
# top-early-placed reads the global placement.
top-synth: $(top_BUILD)/synth.v
top-floorplan: $(top_BUILD)/floorplan.odb
top-gpl: $(top_BUILD)/global_place.odb $(foreach mode,$(top_MODES),$(top_BUILD)/reports/check_$(mode).rpt)
top-place: $(top_BUILD)/place.odb
top-cts: $(top_BUILD)/cts.odb
top-route: $(top_BUILD)/route.odb
top-swap: $(top_BUILD)/swap.odb
top-finish: $(top_BUILD)/final.odb
top-views: $(top_BUILD)/views/$(top_DESIGN)_ss.lib
top-gds: $(top_BUILD)/final.gds
top-picture: $(top_BUILD)/final.png
top-handoff: $(top_BUILD)/handoff.stamp
top-ir: $(top_BUILD)/reports/ir.rpt
top-early: $(top_BUILD)/synth.v
	signoff run signoff/$(top_LEVEL).toml --early $(top_BUILD)/synth.v
top-early-placed: $(top_BUILD)/global_place.odb
	signoff run signoff/$(top_LEVEL).toml --early $(top_BUILD)/global_place.def
top-bumps: $(top_BUILD)/floorplan.odb flow/top/bumps.py $(top_SETTINGS)
	python3 flow/top/bumps.py --settings $(top_SETTINGS) --floorplan $(top_BUILD)/reports/floorplan.rpt -o $(TOP_BUMPS)
top-clean:
	rm -rf $(top_BUILD)
.PHONY: $(addprefix top-,synth floorplan gpl place cts route swap finish views gds picture handoff ir early early-placed bumps clean)
