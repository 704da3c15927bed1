# The project's own checks beside sign-off: scan shift, reset, flat timing, leakage and IR sum

include tools/checks_tools.mk

# These targets never become the default goal of the including Makefile.
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_OUT := build/checks$(GRADE_SUFFIX)
CHECKS_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
CHECK_MODELS = $(CHECKS_PLATFORM)/verilog/stdcell
CHECK_LIBRARIES = $(CHECKS_PLATFORM)/lib/NLDM
CHECK_TILE := build/$(tile_LEVEL)
CHECK_TOP_LEVEL := $(top_LEVEL)
CHECK_TOP := build/$(CHECK_TOP_LEVEL)
CHECK_SIGNOFF := build/signoff
CHECK_TILE_SIGNOFF := $(CHECK_SIGNOFF)/$(tile_LEVEL)
CHECK_TOP_SIGNOFF := $(CHECK_SIGNOFF)/$(CHECK_TOP_LEVEL)

# Scan shift
# CHECK_SCAN_TOP_HOLDS holds inputs at the tester's values while the chains shift (a
# level whose flops have an asynchronous clear holds both resets high).
# Chains are stitched after the first global placement, so the final netlist is taken once
# it exists and the global-placement one before that.
stitched_netlist = $(firstword $(wildcard $(1)/final.v) $(1)/global_place.v)

# Spare flops that no fix uses stay off the chains, tied low, and are counted apart.
CHECK_SCAN_SPARES := --spare-flops 'spare_g*_flop'

check-scan-tile:
	python3 checks/scan_shift.py --netlist $(call stitched_netlist,$(CHECK_TILE)) --top icd_tile \
	  --models $(CHECK_MODELS) --work $(CHECKS_OUT)/scan_tile --clock clk_core $(CHECK_SCAN_SPARES)

check-scan-top:
	python3 checks/scan_shift.py --netlist $(call stitched_netlist,$(CHECK_TOP)) --netlist $(call stitched_netlist,$(CHECK_TILE)) --top icd_top \
	  --models $(CHECK_MODELS) --work $(CHECKS_OUT)/scan_top --clock clk_core --clock clk_cfg $(CHECK_SCAN_TOP_HOLDS) \
	  $(CHECK_SCAN_SPARES)

# Reset from all-X
# The tile's reset is held for four cycles and registered at the pin. At the top, rst_cfg_n
# is held for the two clk_cfg cycles that the interface asks after power-up, and rst_core_n
# for eight clk_core cycles, so that it is still low when rst_cfg_n has been sampled at two
# clk_cfg edges, as the interface asks too. With rst_core_n held for two cycles, the grade
# 1000 netlist left reset before the register domain's request flop was reset and took its
# unknown power-up value as a request. Each output is watched from the edge at which its
# domain leaves reset, which is the eighth clk_core edge after rst_core_n is sampled high
# and the second clk_cfg edge after rst_cfg_n is.
check-reset-tile:
	python3 checks/reset_unknown.py --netlist $(CHECK_TILE)/synth.v --top icd_tile \
	  --models $(CHECK_MODELS) --work $(CHECKS_OUT)/reset_tile \
	  --clock clk_core:$(CLK_CORE_PERIOD_NS) --reset ctl_rst:1:clk_core:4:1 --watch llr_valid:clk_core:ctl_rst

check-reset-top:
	python3 checks/reset_unknown.py --netlist $(CHECK_TOP)/synth.v --netlist $(CHECK_TILE)/synth.v --top icd_top \
	  --models $(CHECK_MODELS) --work $(CHECKS_OUT)/reset_top \
	  --clock clk_core:$(CLK_CORE_PERIOD_NS) --clock clk_cfg:4.0 \
	  --reset rst_core_n:0:clk_core:8:8 --reset rst_cfg_n:0:clk_cfg:2:2 \
	  --watch sr_ready:clk_core:rst_core_n --watch llr_valid:clk_core:rst_core_n --watch cfg_ack:clk_cfg:rst_cfg_n \
	  --hold llr_ready=1

# Power-up orders of the two resets
# Each order is a run of its own on the given top and tile netlists. The released levels
# are known to fail core_first and late_core_clock, since they rely on the rule that
# rst_core_n outlasts the register domain's entry into reset. Point the netlists at another
# level to check it, for example RESET_ORDERS_TOP=build/icd_top_eco1/synth.v.
# A read of PARAM is held from power-up, so an access starts in the first clk_cfg cycle after
# the register domain leaves reset. With an idle port, a register domain that takes the core's
# unknown done flag keeps cfg_ack at 0, and a late core clock shows nothing.
RESET_ORDERS := interface core_first cfg_first late_core_clock
RESET_ORDERS_TOP = $(CHECK_TOP)/synth.v
RESET_ORDERS_TILE = $(CHECK_TILE)/synth.v
RESET_ORDERS_OUT = $(CHECKS_OUT)/reset_orders
RESET_ORDERS_ACCESS := --hold cfg_req=1 --hold cfg_we=0 --hold cfg_addr=12

check-reset-orders:
	python3 checks/reset_unknown.py --netlist $(RESET_ORDERS_TOP) --netlist $(RESET_ORDERS_TILE) --top icd_top \
	  --models $(CHECK_MODELS) --work $(RESET_ORDERS_OUT) $(foreach order,$(RESET_ORDERS),--order $(order)) \
	  --clock clk_core:$(CLK_CORE_PERIOD_NS) --clock clk_cfg:4.0 \
	  --reset rst_core_n:0:clk_core:8:8 --reset rst_cfg_n:0:clk_cfg:2:2 \
	  --watch sr_ready:clk_core:rst_core_n --watch llr_valid:clk_core:rst_core_n --watch cfg_ack:clk_cfg:rst_cfg_n \
	  --hold llr_ready=1 $(RESET_ORDERS_ACCESS)

# Timer runs
# show_findings prints a run's findings from its log, and fails when the log has no
# closing count, as after a crash.
show_findings = grep -E '^(pass|FAIL) ' $(1); grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(1) || { tail -5 $(1); false; }

# Flat timing, one session a mode
# The top's written constraints, whose port budgets name the reference register that the
# top alone uses at SS. Read afresh in a flat session, the mode's own constraints would
# take the mean over the tiles' registers too. Judged: clk_core skew across the hierarchy
# at SS, hold at FF, and setup at SS against the top's own sign-off figure.
FLAT_MODES := func shift
FLAT_SKEW_LIMIT_PS := 100
FLAT_AGREEMENT_PS := 15
FLAT_HOLD_FLOOR_PS := 10

check-flat:
	@mkdir -p $(CHECKS_OUT)
	@status=0; for mode in $(FLAT_MODES); do \
	  echo "Flat timing, $$mode mode"; \
	  FLAT_MODE=$$mode FLAT_SDC=$(CHECK_TOP)/sdc/icd_top_$$mode.sdc FLAT_LIBRARIES=$(CHECK_LIBRARIES) \
	  FLAT_TOP_NETLIST=$(CHECK_TOP)/final.v FLAT_TOP_PARASITICS=$(CHECK_TOP_SIGNOFF)/parasitics \
	  FLAT_TILE_NETLIST=$(CHECK_TILE)/final.v FLAT_TILE_PARASITICS=$(CHECK_TILE_SIGNOFF)/parasitics \
	  FLAT_TOP_REPORT=$(CHECK_TOP_SIGNOFF)/report.json FLAT_REPORT=$(CHECKS_OUT)/flat_$$mode.rpt \
	  FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) FLAT_AGREEMENT_PS=$(FLAT_AGREEMENT_PS) FLAT_HOLD_FLOOR_PS=$(FLAT_HOLD_FLOOR_PS) \
	  $(CHECK_TIMER) checks/flat_timing.tcl > $(CHECKS_OUT)/flat_$$mode.log 2>&1 || status=1; \
	  $(call show_findings,$(CHECKS_OUT)/flat_$$mode.log) || status=1; \
	done; exit $$status

# Layout timing against sign-off
# The final stage's own setup at SS and hold at FF must agree with sign-off's within 15 ps.
check-correlation:
	@mkdir -p $(CHECKS_OUT)
	python3 flow/correlation.py --level $(tile_LEVEL) --reports $(CHECK_TILE)/reports --timing $(CHECK_TILE_SIGNOFF)/timing \
	  > $(CHECKS_OUT)/correlation_$(tile_LEVEL).rst
	python3 flow/correlation.py --level $(CHECK_TOP_LEVEL) --reports $(CHECK_TOP)/reports --timing $(CHECK_TOP_SIGNOFF)/timing \
	  > $(CHECKS_OUT)/correlation_$(CHECK_TOP_LEVEL).rst
	@grep -h "worst" $(CHECKS_OUT)/correlation_$(tile_LEVEL).rst $(CHECKS_OUT)/correlation_$(CHECK_TOP_LEVEL).rst

# Hand-off constraints
# The top alone at SS, under each mode's written constraints, must read setup within
# 15 ps of its sign-off run.
HANDOFF_AGREEMENT_PS := 15

check-handoff-sdc:
	@mkdir -p $(CHECKS_OUT)
	@status=0; for mode in $(FLAT_MODES); do \
	  echo "Hand-off constraints, $$mode mode"; \
	  HANDOFF_MODE=$$mode HANDOFF_SDC=$(CHECK_TOP)/sdc/icd_top_$$mode.sdc HANDOFF_LIBRARIES=$(CHECK_LIBRARIES) \
	  HANDOFF_TILE_LIB=$(CHECK_TILE)/views/icd_tile_ss.lib HANDOFF_NETLIST=$(CHECK_TOP)/final.v \
	  HANDOFF_SPEF=$(CHECK_TOP)/final.spef HANDOFF_TOP_REPORT=$(CHECK_TOP_SIGNOFF)/report.json \
	  HANDOFF_AGREEMENT_PS=$(HANDOFF_AGREEMENT_PS) \
	  $(CHECK_TIMER) checks/handoff_sdc.tcl > $(CHECKS_OUT)/handoff_sdc_$$mode.log 2>&1 || status=1; \
	  $(call show_findings,$(CHECKS_OUT)/handoff_sdc_$$mode.log) || status=1; \
	done; exit $$status

# Leakage at TT
# The top's report counts its sixteen tiles by the tile's own figure. The whole block
# must stay within 80 uW, and within 180 uW in speed grade 1000.
LEAKAGE_LIMIT_UW := $(if $(filter 1000,$(GRADE)),180,80)
check-leakage:
	@mkdir -p $(CHECKS_OUT)
	@echo "Leakage, icd_tile"
	@LEAKAGE_LEVEL=icd_tile LEAKAGE_NETLISTS=$(CHECK_TILE)/final.v LEAKAGE_LIBRARIES=$(CHECK_LIBRARIES) \
	  LEAKAGE_REPORT=$(CHECKS_OUT)/leakage_icd_tile.rpt \
	  $(CHECK_TIMER) checks/leakage.tcl > $(CHECKS_OUT)/leakage_icd_tile.log 2>&1; status=$$?; \
	  $(call show_findings,$(CHECKS_OUT)/leakage_icd_tile.log) || status=1; exit $$status
	@echo "Leakage, icd_top"
	@LEAKAGE_LEVEL=icd_top LEAKAGE_NETLISTS="$(CHECK_TILE)/final.v $(CHECK_TOP)/final.v" LEAKAGE_LIBRARIES=$(CHECK_LIBRARIES) \
	  LEAKAGE_BLOCK_REPORTS=$(CHECKS_OUT)/leakage_icd_tile.rpt LEAKAGE_REPORT=$(CHECKS_OUT)/leakage_icd_top.rpt \
	  LEAKAGE_LIMIT_UW=$(LEAKAGE_LIMIT_UW) \
	  $(CHECK_TIMER) checks/leakage.tcl > $(CHECKS_OUT)/leakage_icd_top.log 2>&1; status=$$?; \
	  $(call show_findings,$(CHECKS_OUT)/leakage_icd_top.log) || status=1; exit $$status
	@cat $(CHECKS_OUT)/leakage_icd_tile.rpt $(CHECKS_OUT)/leakage_icd_top.rpt

# Static IR drop of both levels
# The specification shares 3 % per rail between the levels, whose drops add.
IR_LIMIT_PCT := 3.0

check-ir:
	python3 checks/ir_sum.py --tile $(CHECK_TILE_SIGNOFF)/report.json --top $(CHECK_TOP_SIGNOFF)/report.json \
	  --limit $(IR_LIMIT_PCT)

# Floorplan, scan and abstract targets of the final layouts
CHECK_CELL_LEFS = $(foreach vt,R L SL,--lef $(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

check-floorplan-tile:
	python3 checks/floorplan.py --level icd_tile --def $(CHECK_TILE)/final.def --settings flow/icd_tile.tcl \
	  $(CHECK_CELL_LEFS) --abstract $(CHECK_TILE)/views/icd_tile.lef

check-floorplan-top:
	python3 checks/floorplan.py --level icd_top --def $(CHECK_TOP)/final.def --settings flow/icd_top.tcl \
	  $(CHECK_CELL_LEFS) --lef $(CHECK_TILE)/views/icd_tile.lef --abstract $(CHECK_TOP)/views/icd_top.lef

# Abstracts against release 1.1's
# Every grade drops into the released slot: each level's abstract keeps the outline, pin
# names, layers, shapes and edge order of release 1.1's, whose record checks/released/
# holds.
check-lef:
	python3 checks/lef_match.py --lef $(CHECK_TILE)/views/icd_tile.lef --reference checks/released/icd_tile_lef.json
	python3 checks/lef_match.py --lef $(CHECK_TOP)/views/icd_top.lef --reference checks/released/icd_top_lef.json

# Vt mix of the placed cells
check-vt-tile:
	python3 checks/vt_mix.py --def $(CHECK_TILE)/final.def

check-vt-top:
	python3 checks/vt_mix.py --def $(CHECK_TOP)/final.def

# All of them, and the tool commands for the tests
own-checks: check-floorplan-tile check-floorplan-top check-vt-tile check-vt-top check-scan-tile check-scan-top \
  check-reset-tile check-reset-top check-flat check-leakage check-ir check-correlation check-lef

check-simulator:
	@echo '$(CHECK_SIMULATOR)'

check-timer:
	@echo '$(CHECK_TIMER)'

.PHONY: check-lef check-correlation check-handoff-sdc check-floorplan-tile check-floorplan-top check-vt-tile check-vt-top check-scan-tile check-scan-top check-reset-tile check-reset-top check-reset-orders check-flat check-leakage check-ir own-checks \
  check-simulator check-timer

.DEFAULT_GOAL := $(checks_default_goal)
