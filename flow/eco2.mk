# ECO 2: done held across a lost up flag, made in metal only on the spare top
#
# make eco2-patch        the released RTL with eco/eco1.patch and eco/eco2.patch applied, in build/eco2
# make eco2-synth        the patched top's synthesis with the released settings, the reference
#                        netlist for equivalence

ECO2_PATCH := eco/eco2.patch
ECO2_SRC := build/eco2
eco2_LEVEL := $(top_LEVEL)_eco2
eco2_BUILD := build/$(eco2_LEVEL)
eco2_RTL := $(patsubst $(ECO_SRC)/%,$(ECO2_SRC)/%,$(eco_RTL))

# Patched copy
$(ECO2_SRC)/patch.stamp: FORCE
	$(call stamp,$(ECO_PATCH) $(ECO2_PATCH) $(sort $(wildcard rtl/*.sv)),patch)

$(ECO2_SRC)/applied: $(ECO2_SRC)/patch.stamp
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb
	cp -r rtl $(ECO2_SRC)/rtl
	patch -p1 -s -d $(ECO2_SRC) < $(ECO_PATCH)
	patch -p1 -s -d $(ECO2_SRC) < $(ECO2_PATCH)
	touch $@

# Synthesis
# The released settings, as ECO 1 ran them.
$(eco2_BUILD)/synth.stamp: $(ECO2_SRC)/applied $(top_MACRO_LIBS) FORCE
	$(call stamp,$(eco2_RTL) $(top_SDC_FUNC) $(SYNTH_SCRIPT) $(top_MACRO_LIBS) $(GRADE_SETTINGS),$(SYNTH) $(SYNTH_EFFORT) $(SYNTH_VERSION) async)

$(eco2_BUILD)/synth.v: $(eco2_BUILD)/synth.stamp
	@mkdir -p $(dir $@)
	SYNTH_ASYNC_CLEAR=1 SYNTH_TOP=$(top_DESIGN) SYNTH_OUT=$(eco2_BUILD)/synth SYNTH_NETLIST=$@ SYNTH_RTL="$(eco2_RTL)" \
	SYNTH_SDC=$(top_SDC_FUNC) SYNTH_MACRO_LIBS="$(top_MACRO_LIBS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(call run_synth,$(eco2_BUILD)/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(eco2_BUILD)/synth/results.rpt

eco2-patch: $(ECO2_SRC)/applied
eco2-synth: $(eco2_BUILD)/synth.v
.PHONY: eco2-patch eco2-synth

# Metal-only patch on the spare top
#
# make eco2-worst        nets of the spare top's worst paths, which the patch leaves alone
# make eco2-cut          the changed cones, cut at nets that the layout has
# make eco2-map          the cut cones synthesised onto the spare masters
# make eco2-bind         the mapped cones bound to free spare cells, as pin edits
# make eco2-edit         the edits and the incremental routing on the spare top's database
# make eco2-final        extraction and the final reports
eco2_START := build/$(top_LEVEL)_spare
eco2_TILE_VIEWS := build/$(tile_LEVEL)_spare/views
eco2_TILE_GDS := build/$(tile_LEVEL)_spare/final.gds
eco2_PREFIX := eco2_
eco2_WORST_PATHS := 20
eco2_SPARE_MASTERS := INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R \
  OR2x2_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
# The delay flops share the ungated leaf that clocks the register domain's up-flag synchroniser.
eco2_CLOCK_LIKE := u_regfile.u_cfg_up_sync.q$$_DFF_P_
eco2_LIBERTY := $(PLATFORM_DIR)/lib/NLDM
eco2_LAYOUT_INPUTS = $(top_LAYOUT_INPUTS) $(eco_SETTINGS) $(eco_SDC)
eco2_ENV = $(top_ENV) RESULTS=$(eco2_BUILD) SETTINGS=$(eco_SETTINGS) TILE_VIEWS=$(eco2_TILE_VIEWS) \
  ECO_START=$(eco2_START) ECO_PREFIX=$(eco2_PREFIX) ECO_PATCH_TCL=$(eco2_BUILD)/patch.tcl \
  ECO_WORST_NETS=$(eco2_BUILD)/reports/worst_nets.rpt
eco2_SPARE_PATCH = python3 flow/eco2/spare_patch.py

# Worst paths of the start
$(eco2_BUILD)/worst.stamp: $(eco2_START)/final.odb FORCE
	$(call stamp,$(eco2_START)/final.def $(eco2_START)/final.spef flow/eco2/worst_nets.tcl $(eco2_LAYOUT_INPUTS),$(top_LAYOUT_TEXT) $(eco2_WORST_PATHS))

$(eco2_BUILD)/reports/worst_nets.rpt: $(eco2_BUILD)/worst.stamp
	@mkdir -p $(dir $@)
	$(eco2_ENV) WORST_PATHS=$(eco2_WORST_PATHS) WORST_NETS=$@ $(call run_pnr,flow/eco2/worst_nets.tcl,$(eco2_BUILD)/worst_nets.log) \
	  || { tail -20 $(eco2_BUILD)/worst_nets.log; exit 1; }
	@tail -1 $(eco2_BUILD)/worst_nets.log

# Cut
$(eco2_BUILD)/cut/cut.json: $(eco2_BUILD)/synth.v $(eco_BUILD)/synth.v $(eco2_START)/final.odb $(eco2_BUILD)/reports/worst_nets.rpt \
    flow/eco2/spare_patch.py flow/eco_cones.py
	$(eco2_SPARE_PATCH) cut --start $(eco_BUILD)/synth.v --new $(eco2_BUILD)/synth.v --layout $(eco2_START)/final.v \
	  --def $(eco2_START)/final.def --liberty $(eco2_LIBERTY) --worst-nets $(eco2_BUILD)/reports/worst_nets.rpt \
	  --module eco2_cone --output $(eco2_BUILD)/cut
	cp $(eco2_BUILD)/cut/cut.rpt $(eco2_BUILD)/reports/cut.rpt

# Synthesis onto the spare masters
$(eco2_BUILD)/cut/mapped.v: $(eco2_BUILD)/cut/cut.json $(SPARE_SYNTH_SCRIPT)
	$(call run_spare_synth,eco2_cone,$(eco2_BUILD)/cut/cone.sv,$@,$(eco2_SPARE_MASTERS),$(eco2_BUILD)/cut/mapped.log) \
	  || { tail -5 $(eco2_BUILD)/cut/mapped.log; exit 1; }
	@grep -c '_ASAP7_75t_' $@ | sed 's/^/spare cells in the mapped cones: /'

# Binding to free spares
$(eco2_BUILD)/patch.tcl: $(eco2_BUILD)/cut/mapped.v flow/eco2/spare_patch.py
	$(eco2_SPARE_PATCH) bind --cut $(eco2_BUILD)/cut/cut.json --mapped $< --start $(eco_BUILD)/synth.v \
	  --new $(eco2_BUILD)/synth.v --layout $(eco2_START)/final.v --def $(eco2_START)/final.def --liberty $(eco2_LIBERTY) \
	  --clock-like '$(eco2_CLOCK_LIKE)' --prefix $(eco2_PREFIX) --output $@ --report $(eco2_BUILD)/reports/bind.rpt

# Edit and incremental routing on the start's final database
$(eco2_BUILD)/edit.stamp: $(eco2_BUILD)/patch.tcl $(eco2_START)/final.odb FORCE
	$(call stamp,$(eco2_BUILD)/patch.tcl $(eco2_BUILD)/reports/worst_nets.rpt $(eco2_START)/final.def flow/eco2/edit.tcl \
	  $(eco2_LAYOUT_INPUTS),$(top_LAYOUT_TEXT))

$(eco2_BUILD)/eco_route.odb: $(eco2_BUILD)/edit.stamp
	$(eco2_ENV) $(call run_pnr,flow/eco2/edit.tcl,$(eco2_BUILD)/edit.log) || { tail -20 $(eco2_BUILD)/edit.log; exit 1; }
	@grep '^ECO:' $(eco2_BUILD)/edit.log

# Extraction and final timing
$(eco2_BUILD)/finish.stamp: $(eco2_BUILD)/eco_route.odb FORCE
	$(call stamp,$< flow/eco2/finish.tcl $(eco2_LAYOUT_INPUTS),$(top_LAYOUT_TEXT))

$(eco2_BUILD)/final.odb: $(eco2_BUILD)/finish.stamp $(top_BUILD)/bumps_VDD.vsrc $(top_BUILD)/bumps_VSS.vsrc
	cp $(top_BUILD)/bumps_VDD.vsrc $(top_BUILD)/bumps_VSS.vsrc $(eco2_BUILD)/
	$(eco2_ENV) $(call run_pnr,flow/eco2/finish.tcl,$(eco2_BUILD)/finish.log) || { tail -20 $(eco2_BUILD)/finish.log; exit 1; }
	@cat $(eco2_BUILD)/reports/final.rpt

# Views, one session a corner
$(eco2_BUILD)/views.stamp: $(eco2_BUILD)/final.odb FORCE
	$(call stamp,$< $(eco2_BUILD)/final.spef flow/views.tcl $(eco2_LAYOUT_INPUTS) $(eco2_TILE_VIEWS)/icd_tile_ss.lib,$(top_LAYOUT_TEXT))

$(eco2_BUILD)/views/$(top_DESIGN)_ss.lib: $(eco2_BUILD)/views.stamp
	$(foreach corner,SS TT FF,$(eco2_ENV) VIEW_CORNER=$(corner) $(call run_pnr,flow/views.tcl,$(eco2_BUILD)/views_$(corner).log) && ) true

# GDS and picture
$(eco2_BUILD)/gds.stamp: $(eco2_BUILD)/final.odb $(eco2_TILE_GDS) FORCE
	$(call stamp,$(eco2_BUILD)/final.def flow/gds.py $(eco2_TILE_GDS) $(eco2_TILE_VIEWS)/icd_tile.lef,$(top_VTS))

$(eco2_BUILD)/final.gds: $(eco2_BUILD)/gds.stamp
	$(KLAYOUT_PYTHON) flow/gds.py --def $(eco2_BUILD)/final.def --top $(top_DESIGN) --output $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(top_VTS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	  --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(abspath $(eco2_TILE_VIEWS)/icd_tile.lef) --cells $(abspath $(eco2_TILE_GDS))

$(eco2_BUILD)/picture.stamp: $(eco2_BUILD)/final.odb FORCE
	$(call stamp,$(eco2_BUILD)/final.def flow/top/picture.tcl $(eco2_TILE_VIEWS)/icd_tile.lef,$(top_VTS))

$(eco2_BUILD)/final.png: $(eco2_BUILD)/picture.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_VTS="$(top_VTS)" PICTURE_LEFS="$(eco2_TILE_VIEWS)/icd_tile.lef" \
	  PICTURE_DEF=$(eco2_BUILD)/final.def PICTURE_FILE=$@ $(call run_picture,flow/top/picture.tcl,$(eco2_BUILD)/picture.log)

# Stand-alone constraints, one session a mode
$(eco2_BUILD)/sdc/$(top_DESIGN)_func.sdc: $(eco2_BUILD)/final.odb flow/constraints_out.tcl $(eco_SDC)
	$(foreach mode,$(top_MODES),$(eco2_ENV) SDC_MODE=$(mode) SDC_OUTPUT=$(eco2_BUILD)/sdc/$(top_DESIGN)_$(mode).sdc \
	  $(call run_pnr,flow/constraints_out.tcl,$(eco2_BUILD)/sdc_$(mode).log) && ) true

# Hand-off views
$(eco2_BUILD)/handoff.stamp: $(eco2_BUILD)/final.gds $(eco2_BUILD)/views/$(top_DESIGN)_ss.lib
	rm -rf $(eco2_BUILD)/handoff && mkdir -p $(eco2_BUILD)/handoff
	cp $(eco2_BUILD)/final.gds $(eco2_BUILD)/handoff/$(top_DESIGN).gds
	cp $(eco2_BUILD)/views/$(top_DESIGN).lef \
	  $(eco2_BUILD)/views/$(top_DESIGN)_ss.lib $(eco2_BUILD)/views/$(top_DESIGN)_tt.lib \
	  $(eco2_BUILD)/views/$(top_DESIGN)_ff.lib $(eco_SDC) $(eco2_BUILD)/handoff/
	cp $(eco2_BUILD)/final.v $(eco2_BUILD)/handoff/$(top_DESIGN).v
	cp $(eco2_BUILD)/final.spef $(eco2_BUILD)/handoff/$(top_DESIGN).spef
	touch $@

# Nets and layers that the change touched, against the spare top's layout
# The router may shift a neighbour's via to reach a spare's pin. No net of the worst clk_core
# paths may change; other worst-path nets that moved are listed.
$(eco2_BUILD)/reports/changed_layers.rpt: $(eco2_BUILD)/final.odb $(eco2_BUILD)/reports/worst_nets.rpt flow/eco2/changed_layers.py
	python3 flow/eco2/changed_layers.py --start $(eco2_START)/final.def --final $(eco2_BUILD)/final.def \
	  --worst $(eco2_BUILD)/reports/worst_nets.rpt --strict-group clk_core --output $@

eco2-worst: $(eco2_BUILD)/reports/worst_nets.rpt
eco2-cut: $(eco2_BUILD)/cut/cut.json
eco2-map: $(eco2_BUILD)/cut/mapped.v
eco2-bind: $(eco2_BUILD)/patch.tcl
eco2-edit: $(eco2_BUILD)/eco_route.odb
eco2-final: $(eco2_BUILD)/final.odb
eco2-layers: $(eco2_BUILD)/reports/changed_layers.rpt
eco2-views: $(eco2_BUILD)/views/$(top_DESIGN)_ss.lib
eco2-gds: $(eco2_BUILD)/final.gds
eco2-picture: $(eco2_BUILD)/final.png
eco2-sdc: $(eco2_BUILD)/sdc/$(top_DESIGN)_func.sdc
eco2-handoff: $(eco2_BUILD)/handoff.stamp
eco2-clean:
	rm -rf $(eco2_BUILD)
.PHONY: $(addprefix eco2-,worst cut map bind edit final layers views gds picture sdc handoff clean)

# The power-up testbench of ECO 2 in four states
# It counts the core's performs of every access. On release 1.3 (the ECO 1 patched RTL and
# the ECO 1 level's netlists) the cases with unsampled rst_cfg_n pulses in traffic must
# fail, since an access can be performed twice there. On the ECO 2 patched RTL and the ECO 2
# level's netlists every case must pass.
ECO2_POWERUP_BENCH := $(ECO2_SRC)/tb/icd_top_powerup_tb.sv
ECO2_POWERUP_CASES := $(POWERUP_CASES) cfg_pulse_sweep@1 cfg_pulse_sweep@2 core_pulse_sweep@1 core_pulse_sweep@2 \
  busy_edge_write@1 busy_edge_write@2
ECO2_RELEASED_FAILING := short_pulse cfg_pulse_sweep@1 cfg_pulse_sweep@2 busy_edge_write@1 busy_edge_write@2
ECO2_POWERUP_OUT := build/checks_$(eco2_LEVEL)/powerup
eco2_powerup_run = python3 checks/powerup_bench.py --bench $(ECO2_POWERUP_BENCH) --period-ns $(CLK_CORE_PERIOD_NS) \
  --work $(ECO2_POWERUP_OUT)/$(1) --label "$(2)" $(3)
eco2_powerup_cases = $(foreach case,$(ECO2_POWERUP_CASES),--case $(case):$(if $(filter $(case),$(1)),fail,pass))
eco2_netlists = --models $(CHECK_MODELS) --design $(1) --design $(2)

eco2-fault: $(ECO2_SRC)/applied $(ECO_SRC)/applied
	@status=0; \
	$(call eco2_powerup_run,released_rtl,release 1.3 RTL,--design-json designs/$(eco_LEVEL).json \
	  $(call eco2_powerup_cases,$(ECO2_RELEASED_FAILING))) || status=1; \
	$(call eco2_powerup_run,released_synth,release 1.3 synthesized netlist,$(call eco2_netlists,$(eco_BUILD)/synth.v,$(tile_BUILD)/final.v) \
	  $(call eco2_powerup_cases,$(ECO2_RELEASED_FAILING))) || status=1; \
	$(call eco2_powerup_run,released_final,release 1.3 final netlist,$(call eco2_netlists,$(eco_BUILD)/final.v,$(tile_BUILD)/final.v) \
	  $(call eco2_powerup_cases,$(ECO2_RELEASED_FAILING))) || status=1; \
	exit $$status

eco2-powerup: $(ECO2_SRC)/applied $(eco2_BUILD)/synth.v $(eco2_BUILD)/final.odb
	@status=0; \
	$(call eco2_powerup_run,patched_rtl,ECO 2 patched RTL,--design-json designs/$(eco2_LEVEL).json $(call eco2_powerup_cases,)) \
	  || status=1; \
	$(call eco2_powerup_run,eco2_synth,ECO 2 synthesized netlist,$(call eco2_netlists,$(eco2_BUILD)/synth.v,$(spare_tile_BUILD)/final.v) \
	  $(call eco2_powerup_cases,)) || status=1; \
	$(call eco2_powerup_run,eco2_final,ECO 2 final netlist,$(call eco2_netlists,$(eco2_BUILD)/final.v,$(spare_tile_BUILD)/final.v) \
	  $(call eco2_powerup_cases,)) || status=1; \
	exit $$status

.PHONY: eco2-fault eco2-powerup

# Mutants of ECO 2's lines
# Each mutant in checks/eco2/mutants.toml must fail the power-up testbench or the register
# file's done testbench on the patched RTL, and the patched RTL must pass both.
ECO2_MUTANTS := checks/eco2/mutants.toml
ECO2_MUTANTS_OUT := build/checks_$(eco2_LEVEL)/mutants
ECO2_DONE_BENCH := checks/eco2/done_hold_tb.sv
ECO2_DONE_RTL := icd_pkg.sv icd_sync.sv icd_sync_clear.sv icd_top_regfile.sv
ECO2_DONE_CASES := random@1 random@2 random@3 random@4
eco2_comma := ,
eco2_list = $(subst $(eval) ,$(eco2_comma),$(strip $(1)))

eco2-mutants: $(ECO2_SRC)/applied checks/eco2_mutants.py $(ECO2_MUTANTS) $(ECO2_DONE_BENCH)
	rm -rf $(ECO2_MUTANTS_OUT)
	python3 checks/eco2_mutants.py --source $(ECO2_SRC)/rtl --order designs/$(eco2_LEVEL).json --patch $(ECO2_PATCH) \
	  $(foreach file,$(ECO2_MUTANTS),--mutants $(file)) \
	  --bench "power-up:$(ECO2_POWERUP_BENCH):icd_top_powerup_tb:$(call eco2_list,$(ECO2_POWERUP_CASES))" \
	  --bench "done:$(ECO2_DONE_BENCH):icd_top_regfile_done_tb:$(call eco2_list,$(ECO2_DONE_CASES))" \
	  --unit icd_top_regfile_done_tb:$(call eco2_list,$(ECO2_DONE_RTL)) \
	  --period-ns $(CLK_CORE_PERIOD_NS) --work $(ECO2_MUTANTS_OUT)

.PHONY: eco2-mutants

# The bound on the delay that an unsampled pulse can cause (interface, "Unsampled reset
# pulses in release 1.4"): the four pulse cases at six seeds on the patched RTL and the
# final netlist, and the largest delay of each case and set of pins over all of them
ECO2_BOUND_SEEDS := 1 2 3 4 5 6
ECO2_BOUND_CASES := short_pulse $(foreach seed,3 4 5 6,short_pulse@$(seed)) \
  $(foreach case,cfg_pulse_sweep core_pulse_sweep busy_edge_write,$(foreach seed,$(ECO2_BOUND_SEEDS),$(case)@$(seed)))
ECO2_BOUND_OUT := build/checks_$(eco2_LEVEL)/bound

eco2-bound: $(ECO2_SRC)/applied $(eco2_BUILD)/final.odb checks/pulse_delays.py
	rm -rf $(ECO2_BOUND_OUT)
	@status=0; \
	python3 checks/powerup_bench.py --bench $(ECO2_POWERUP_BENCH) --period-ns $(CLK_CORE_PERIOD_NS) \
	  --work $(ECO2_BOUND_OUT)/rtl --label "ECO 2 patched RTL" --design-json designs/$(eco2_LEVEL).json \
	  $(foreach case,$(ECO2_BOUND_CASES),--case $(case):pass) || status=1; \
	python3 checks/powerup_bench.py --bench $(ECO2_POWERUP_BENCH) --period-ns $(CLK_CORE_PERIOD_NS) \
	  --work $(ECO2_BOUND_OUT)/final --label "ECO 2 final netlist" \
	  $(call eco2_netlists,$(eco2_BUILD)/final.v,$(spare_tile_BUILD)/final.v) \
	  $(foreach case,$(ECO2_BOUND_CASES),--case $(case):pass) || status=1; \
	python3 checks/pulse_delays.py --run rtl=$(ECO2_BOUND_OUT)/rtl --run final=$(ECO2_BOUND_OUT)/final \
	  --output $(ECO2_BOUND_OUT)/delays.rpt || status=1; \
	exit $$status

.PHONY: eco2-bound

# The project's own checks on the ECO 2 level
# The spare top's checks on the patched layout, with the spare tile below it. The chains
# shift with both resets high, as at ECO 1. The power-up orders run on the synthesized and
# the final netlists, and the ECO 2 testbench on the patched RTL and both netlists.
ECO2_CHECKS_OUT := build/checks_$(eco2_LEVEL)
eco2_TILE := build/$(tile_LEVEL)_spare
ECO2_CHECK_VARS = CHECK_TOP_LEVEL=$(eco2_LEVEL) CHECKS_OUT=$(ECO2_CHECKS_OUT) CHECK_TILE=$(eco2_TILE) \
  CHECK_TILE_SIGNOFF=$(CHECK_SIGNOFF)/$(notdir $(eco2_TILE)) CHECK_SCAN_TOP_HOLDS="--hold rst_core_n=1 --hold rst_cfg_n=1"

# The abstract must be the spare top's.
eco2-lef: $(eco2_BUILD)/views/$(top_DESIGN)_ss.lib
	cmp $(eco2_START)/views/$(top_DESIGN).lef $(eco2_BUILD)/views/$(top_DESIGN).lef
	@echo "$(eco2_BUILD)/views/$(top_DESIGN).lef equals $(eco2_START)/views/$(top_DESIGN).lef"

eco2-floorplan: $(eco2_BUILD)/views/$(top_DESIGN)_ss.lib
	python3 checks/floorplan.py --level icd_top --def $(eco2_BUILD)/final.def --settings flow/icd_top.tcl \
	  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(eco2_TILE_VIEWS)/icd_tile.lef --abstract $(eco2_BUILD)/views/$(top_DESIGN).lef --spares \
	  --spares-used $(eco2_BUILD)/reports/bind.rpt

eco2-own-checks: $(eco2_BUILD)/sdc/$(top_DESIGN)_func.sdc
	$(MAKE) --no-print-directory eco2-floorplan eco2-lef eco2-layers
	$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) check-vt-top check-scan-top check-flat check-leakage \
	  check-ir check-correlation check-handoff-sdc check-lef
	$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) check-reset-orders RESET_ORDERS_TOP=$(eco2_BUILD)/synth.v \
	  RESET_ORDERS_TILE=$(tile_BUILD)/synth.v RESET_ORDERS_OUT=$(ECO2_CHECKS_OUT)/reset_orders_synth
	$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) check-reset-orders RESET_ORDERS_TOP=$(eco2_BUILD)/final.v \
	  RESET_ORDERS_TILE=$(eco2_TILE)/final.v RESET_ORDERS_OUT=$(ECO2_CHECKS_OUT)/reset_orders_final
	$(MAKE) --no-print-directory eco2-powerup

# Sign-off of the ECO 2 level, after the spare top's
signoff-eco2: eco2-handoff eco2-picture
	signoff run signoff/$(eco2_LEVEL).toml

.PHONY: eco2-lef eco2-floorplan eco2-own-checks signoff-eco2

# The README's picture of the macro that ships: the ECO 2 top's picture at a third
eco2-readme-picture: $(eco2_BUILD)/final.png flow/picture_small.py
	$(KLAYOUT_PYTHON) flow/picture_small.py --input $< --output doc/images/$(eco2_LEVEL)_small.png

.PHONY: eco2-readme-picture

# Committed pictures of release 1.4's levels at both grades, at a third of the layout
# pictures' size (build both grades first)
RELEASE_14_PICTURES := icd_tile_spare icd_tile_g1000_spare icd_top_spare icd_top_g1000_spare icd_top_eco2 \
  icd_top_g1000_eco2

release-14-pictures: flow/picture_small.py
	$(foreach level,$(RELEASE_14_PICTURES),$(KLAYOUT_PYTHON) flow/picture_small.py --input build/$(level)/final.png \
	  --output doc/images/$(level)_small.png && ) true

.PHONY: release-14-pictures
