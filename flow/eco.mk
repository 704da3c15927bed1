# ECO 1: the register domain's reset at power-up, as a functional change on the routed top
#
# make eco-patch         the released RTL with eco/eco1.patch applied, in build/eco1
# make eco-synth         the patched top's synthesis, with the released settings
# make eco-final         the ECO on the start level's final database

ECO_PATCH := eco/eco1.patch
ECO_SRC := build/eco1
eco_LEVEL := $(top_LEVEL)_eco1
eco_BUILD := build/$(eco_LEVEL)
eco_START := $(top_BUILD)
eco_RTL := $(ECO_SRC)/rtl/icd_pkg.sv $(ECO_SRC)/rtl/icd_sync.sv $(ECO_SRC)/rtl/icd_sync_clear.sv \
  $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/icd_top*.sv)))

# Patched copy
$(ECO_SRC)/patch.stamp: FORCE
	$(call stamp,$(ECO_PATCH) $(sort $(wildcard rtl/*.sv)),patch)

$(ECO_SRC)/applied: $(ECO_SRC)/patch.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl $(ECO_SRC)/rtl
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# Synthesis
# The released settings, with the kit's flop with an asynchronous clear let in for the up
# flags.
$(eco_BUILD)/synth.stamp: $(ECO_SRC)/applied $(top_MACRO_LIBS) FORCE
	$(call stamp,$(eco_RTL) $(top_SDC_FUNC) $(SYNTH_SCRIPT) $(top_MACRO_LIBS) $(GRADE_SETTINGS),$(SYNTH) $(SYNTH_EFFORT) $(SYNTH_VERSION) async)

$(eco_BUILD)/synth.v: $(eco_BUILD)/synth.stamp
	@mkdir -p $(dir $@)
	SYNTH_ASYNC_CLEAR=1 SYNTH_TOP=$(top_DESIGN) SYNTH_OUT=$(eco_BUILD)/synth SYNTH_NETLIST=$@ SYNTH_RTL="$(eco_RTL)" \
	SYNTH_SDC=$(top_SDC_FUNC) SYNTH_MACRO_LIBS="$(top_MACRO_LIBS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(call run_synth,$(eco_BUILD)/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(eco_BUILD)/synth/results.rpt

# Functional patch
# The sequential elements whose next state changed, with their cones from the new netlist
eco_SETTINGS := flow/eco/settings.tcl
eco_SDC := constraints/eco1/icd_top_func.sdc constraints/eco1/icd_top_shift.sdc
eco_PREFIX := eco1_
eco_LAYOUT_INPUTS = $(top_LAYOUT_INPUTS) $(eco_SETTINGS) $(eco_SDC)
eco_ENV = $(top_ENV) RESULTS=$(eco_BUILD) SETTINGS=$(eco_SETTINGS) ECO_START=$(eco_START) ECO_PREFIX=$(eco_PREFIX) \
  ECO_PATCH_TCL=$(eco_BUILD)/patch.tcl

$(eco_BUILD)/patch.json: $(eco_BUILD)/synth.v $(top_BUILD)/synth.v flow/eco_cones.py
	@mkdir -p $(eco_BUILD)/reports
	python3 flow/eco_cones.py --start $(top_BUILD)/synth.v --new $(eco_BUILD)/synth.v --liberty $(PLATFORM_DIR)/lib/NLDM \
	  --prefix $(eco_PREFIX) --output $@ --report $(eco_BUILD)/reports/cones.rpt

$(eco_BUILD)/patch.tcl: $(eco_BUILD)/patch.json flow/eco/patch_tcl.py
	python3 flow/eco/patch_tcl.py $< --output $@

# Edit, placement and routing on the start's final database
$(eco_BUILD)/edit.stamp: $(eco_BUILD)/patch.tcl $(eco_START)/final.odb $(top_MACRO_VIEWS) FORCE
	$(call stamp,$(eco_BUILD)/patch.tcl $(eco_START)/final.def flow/eco/edit.tcl $(eco_LAYOUT_INPUTS),$(top_LAYOUT_TEXT))

$(eco_BUILD)/eco_route.odb: $(eco_BUILD)/edit.stamp
	$(eco_ENV) $(call run_pnr,flow/eco/edit.tcl,$(eco_BUILD)/edit.log) || { tail -20 $(eco_BUILD)/edit.log; exit 1; }
	@grep '^ECO:' $(eco_BUILD)/edit.log

# Fill, extraction and final timing
ECO_LAST := eco_route

$(eco_BUILD)/finish.stamp: $(eco_BUILD)/$(ECO_LAST).odb FORCE
	$(call stamp,$< flow/eco/finish.tcl $(eco_LAYOUT_INPUTS),$(top_LAYOUT_TEXT))

$(eco_BUILD)/final.odb: $(eco_BUILD)/finish.stamp $(top_BUILD)/bumps_VDD.vsrc $(top_BUILD)/bumps_VSS.vsrc
	cp $(top_BUILD)/bumps_VDD.vsrc $(top_BUILD)/bumps_VSS.vsrc $(eco_BUILD)/
	$(eco_ENV) ECO_LAST=$(ECO_LAST) $(call run_pnr,flow/eco/finish.tcl,$(eco_BUILD)/finish.log) \
	  || { tail -20 $(eco_BUILD)/finish.log; exit 1; }
	@cat $(eco_BUILD)/reports/final.rpt

# Views, one session a corner
$(eco_BUILD)/views.stamp: $(eco_BUILD)/final.odb FORCE
	$(call stamp,$< $(eco_BUILD)/final.spef flow/views.tcl $(eco_LAYOUT_INPUTS),$(top_LAYOUT_TEXT))

$(eco_BUILD)/views/$(top_DESIGN)_ss.lib: $(eco_BUILD)/views.stamp
	$(foreach corner,SS TT FF,$(eco_ENV) VIEW_CORNER=$(corner) $(call run_pnr,flow/views.tcl,$(eco_BUILD)/views_$(corner).log) && ) true

# GDS and picture
$(eco_BUILD)/gds.stamp: $(eco_BUILD)/final.odb $(TILE_GDS) FORCE
	$(call stamp,$(eco_BUILD)/final.def flow/gds.py $(TILE_GDS) $(TILE_VIEWS)/icd_tile.lef,$(top_VTS))

$(eco_BUILD)/final.gds: $(eco_BUILD)/gds.stamp
	$(KLAYOUT_PYTHON) flow/gds.py --def $(eco_BUILD)/final.def --top $(top_DESIGN) --output $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(top_VTS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	  --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(abspath $(TILE_VIEWS)/icd_tile.lef) --cells $(abspath $(TILE_GDS))

$(eco_BUILD)/picture.stamp: $(eco_BUILD)/final.odb FORCE
	$(call stamp,$(eco_BUILD)/final.def flow/top/picture.tcl $(TILE_VIEWS)/icd_tile.lef,$(top_VTS))

$(eco_BUILD)/final.png: $(eco_BUILD)/picture.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_VTS="$(top_VTS)" PICTURE_LEFS="$(TILE_VIEWS)/icd_tile.lef" \
	  PICTURE_DEF=$(eco_BUILD)/final.def PICTURE_FILE=$@ $(call run_picture,flow/top/picture.tcl,$(eco_BUILD)/picture.log)

eco-patch: $(ECO_SRC)/applied
eco-synth: $(eco_BUILD)/synth.v
eco-cones: $(eco_BUILD)/patch.tcl
eco-edit: $(eco_BUILD)/eco_route.odb
eco-finish: $(eco_BUILD)/final.odb
eco-views: $(eco_BUILD)/views/$(top_DESIGN)_ss.lib
eco-gds: $(eco_BUILD)/final.gds
eco-picture: $(eco_BUILD)/final.png
eco-clean:
	rm -rf $(eco_BUILD)
.PHONY: $(addprefix eco-,patch synth cones edit finish views gds picture clean)

# The [frozen] table of the ECO level, from the edit stage's change record. The committed
# copy must equal the one that the build writes.
ECO_FROZEN := signoff/$(eco_LEVEL).frozen.toml

$(eco_BUILD)/frozen.toml: $(eco_BUILD)/eco_route.odb flow/eco/frozen_toml.py
	python3 flow/eco/frozen_toml.py --change $(eco_BUILD)/reports/eco_change.rpt --start $(eco_START)/final.def \
	  --prefix $(eco_PREFIX) --output $@

eco-frozen: $(eco_BUILD)/frozen.toml
	cp $< $(ECO_FROZEN)

check-eco-frozen: $(eco_BUILD)/frozen.toml
	diff $< $(ECO_FROZEN) && echo "$(ECO_FROZEN) matches the build"

.PHONY: eco-frozen check-eco-frozen

# Stand-alone constraints of the ECO level, one session a mode
$(eco_BUILD)/sdc/$(top_DESIGN)_func.sdc: $(eco_BUILD)/final.odb flow/constraints_out.tcl $(eco_SDC)
	$(foreach mode,$(top_MODES),$(eco_ENV) SDC_MODE=$(mode) SDC_OUTPUT=$(eco_BUILD)/sdc/$(top_DESIGN)_$(mode).sdc \
	  $(call run_pnr,flow/constraints_out.tcl,$(eco_BUILD)/sdc_$(mode).log) && ) true

# Hand-off views of the ECO level
$(eco_BUILD)/handoff.stamp: $(eco_BUILD)/final.gds $(eco_BUILD)/views/$(top_DESIGN)_ss.lib
	rm -rf $(eco_BUILD)/handoff && mkdir -p $(eco_BUILD)/handoff
	cp $(eco_BUILD)/final.gds $(eco_BUILD)/handoff/$(top_DESIGN).gds
	cp $(eco_BUILD)/views/$(top_DESIGN).lef \
	  $(eco_BUILD)/views/$(top_DESIGN)_ss.lib $(eco_BUILD)/views/$(top_DESIGN)_tt.lib \
	  $(eco_BUILD)/views/$(top_DESIGN)_ff.lib $(eco_SDC) $(eco_BUILD)/handoff/
	cp $(eco_BUILD)/final.v $(eco_BUILD)/handoff/$(top_DESIGN).v
	cp $(eco_BUILD)/final.spef $(eco_BUILD)/handoff/$(top_DESIGN).spef
	touch $@

# The project's own checks on the ECO level
# The same checks as the start's, on the ECO's layout and sign-off reports. The chains
# shift with both resets high, as the tester holds them, since the up flags clear
# asynchronously. The power-up orders run on the synthesized and the final netlists.
ECO_CHECKS_OUT := build/checks_$(eco_LEVEL)
ECO_CHECK_VARS = CHECK_TOP_LEVEL=$(eco_LEVEL) CHECKS_OUT=$(ECO_CHECKS_OUT) \
  CHECK_SCAN_TOP_HOLDS="--hold rst_core_n=1 --hold rst_cfg_n=1"

eco-own-checks: $(eco_BUILD)/sdc/$(top_DESIGN)_func.sdc
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) check-floorplan-top check-vt-top check-scan-top check-flat check-leakage \
	  check-ir check-correlation check-lef check-eco-frozen
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) check-reset-orders RESET_ORDERS_TOP=$(eco_BUILD)/synth.v \
	  RESET_ORDERS_OUT=$(ECO_CHECKS_OUT)/reset_orders_synth
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) check-reset-orders RESET_ORDERS_TOP=$(eco_BUILD)/final.v \
	  RESET_ORDERS_TILE=$(tile_BUILD)/final.v RESET_ORDERS_OUT=$(ECO_CHECKS_OUT)/reset_orders_final

eco-check-handoff-sdc: $(eco_BUILD)/sdc/$(top_DESIGN)_func.sdc
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) check-handoff-sdc

eco-sdc: $(eco_BUILD)/sdc/$(top_DESIGN)_func.sdc
eco-handoff: $(eco_BUILD)/handoff.stamp
.PHONY: eco-own-checks eco-check-handoff-sdc eco-sdc eco-handoff

# The power-up testbench in four states
# On the released top's netlists the orders that the release's rule forbids (the core
# domain released first, and a late core clock) must fail. The released RTL shows only
# the late core clock, because the simulator takes an unknown condition of an RTL if as
# false, so the undefined request writes nothing there. The register domain released
# first is the release's own order, but the release acknowledges an access held from
# power-up five clk_cfg edges after the core leaves reset, where the testbench holds the
# ECO's up flag to eleven at the earliest, so that case fails on the release too. Every
# other case must pass there. On the patched RTL and the ECO level's netlists every case
# must pass.
POWERUP_BENCH := $(ECO_SRC)/tb/icd_top_powerup_tb.sv
POWERUP_CASES := order_core_first order_cfg_first late_core_clock short_pulse cfg_reset_alone core_reset_alone
POWERUP_RTL_FAILING := order_cfg_first late_core_clock
POWERUP_NETLIST_FAILING := order_core_first order_cfg_first late_core_clock
POWERUP_OUT := build/checks_$(eco_LEVEL)/powerup
powerup_run = python3 checks/powerup_bench.py --bench $(POWERUP_BENCH) --period-ns $(CLK_CORE_PERIOD_NS) \
  --work $(POWERUP_OUT)/$(1) --label "$(2)" $(3)
powerup_netlists = --models $(CHECK_MODELS) --design $(1) --design $(tile_BUILD)/final.v
powerup_cases = $(foreach case,$(POWERUP_CASES),--case $(case):$(if $(filter $(case),$(1)),fail,pass))

eco-fault: $(ECO_SRC)/applied
	@status=0; \
	$(call powerup_run,released_rtl,released RTL,--design-json $(if $(GRADE_SETTINGS),designs/icd_top_g1000.json,design.json) \
	  $(call powerup_cases,$(POWERUP_RTL_FAILING))) || status=1; \
	$(call powerup_run,released_synth,released synthesized netlist,$(call powerup_netlists,$(top_BUILD)/synth.v) \
	  $(call powerup_cases,$(POWERUP_NETLIST_FAILING))) || status=1; \
	$(call powerup_run,released_final,released final netlist,$(call powerup_netlists,$(top_BUILD)/final.v) \
	  $(call powerup_cases,$(POWERUP_NETLIST_FAILING))) || status=1; \
	exit $$status

eco-powerup: $(ECO_SRC)/applied $(eco_BUILD)/final.odb
	@status=0; \
	$(call powerup_run,patched_rtl,patched RTL,--design-json designs/$(eco_LEVEL).json $(call powerup_cases,)) || status=1; \
	$(call powerup_run,eco_synth,ECO synthesized netlist,$(call powerup_netlists,$(eco_BUILD)/synth.v) \
	  $(call powerup_cases,)) || status=1; \
	$(call powerup_run,eco_final,ECO final netlist,$(call powerup_netlists,$(eco_BUILD)/final.v) \
	  $(call powerup_cases,)) || status=1; \
	exit $$status

.PHONY: eco-fault eco-powerup
