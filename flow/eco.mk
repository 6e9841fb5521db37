# repair of the routed database, as the flow variant eco
ECO_RESULTS = $(FLOW_DIR)/results/sky130hd/upland_rx/eco
ECO_REPORTS = $(FLOW_DIR)/reports/sky130hd/upland_rx/eco
ECO_DB = $(ECO_RESULTS)/5_route.odb
ECO_FINAL_DB = $(ECO_RESULTS)/6_final.odb
ECO_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ECO_INPUTS = $(ROUTE_DB) $(RESULTS)/5_route.sdc $(MACRO_LIBS) $(EXTRACT_LEFS) flow/eco.tcl flow/extract.tcl flow/config.mk \
             flow/layer_rc.tcl tools/tools.mk $(ECO_RC_RULES).max.calibre $(ECO_RC_RULES).min.calibre $(ECO_VARIANT_INPUTS)
# a variant may repair its layout with a script of its own
ECO_RUN_SCRIPT ?= $(CURDIR)/flow/eco.tcl
ECO_VARIANT_INPUTS ?=

.PHONY: eco eco-final

$(STAMP_DIR)/eco.key: FORCE $(ROUTE_DB)
	$(call write_key,$(ECO_INPUTS),$(FLOW_THREADS))

$(ECO_DB): $(STAMP_DIR)/eco.key
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_* $(ECO_REPORTS)/5_eco* $(ECO_REPORTS)/congestion_eco.rpt
	ECO_SOURCE=base ECO_SLOW_RC_RULES=$(ECO_RC_RULES).max.calibre ECO_FAST_RC_RULES=$(ECO_RC_RULES).min.calibre \
	  ECO_EXTRACT_SCRIPT=$(CURDIR)/flow/extract.tcl $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_RUN_SCRIPT) RUN_LOG_NAME_STEM=5_eco \
	  > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; rm -f $@; exit 1; }

eco: $(ECO_DB)

# final reports, parasitics, DEF and GDS of the repaired layout
$(ECO_FINAL_DB): $(ECO_DB) flow/gds_pins.py
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds || { rm -f $@; exit 1; }
	test -s $(ECO_RESULTS)/6_final.def || { rm -f $@; exit 1; }
	python3 flow/gds_pins.py $(ECO_RESULTS)/6_final.gds --top $(DESIGN_TOP) || { rm -f $@; exit 1; }

eco-final: $(ECO_FINAL_DB)
