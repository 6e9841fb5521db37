# the power variant's synthesis: gatesyn prices switching and leakage beside area, and infers no clock gates,
# since the RTL places its own
SYNTH_POWER_WEIGHT ?= 1

define synthesize_variant
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SLOW_LIB=$(SLOW_LIB) SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_POWER_WEIGHT=$(SYNTH_POWER_WEIGHT) \
	$(GATESYN) tools/synth_$(SYNTH_VARIANT).tcl $(DESIGN_TOP) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
endef
