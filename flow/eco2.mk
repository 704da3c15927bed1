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
