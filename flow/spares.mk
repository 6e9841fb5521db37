# spare cells for metal-only changes, an ECO on release 1.1's final layout
SPARES_DIR = build/spares
SPARES_PLAN = $(SPARES_DIR)/plan.tcl
SPARES_RESULTS = $(FLOW_DIR)/results/sky130hd/upland_rx/spares
SPARES_REPORTS = $(FLOW_DIR)/reports/sky130hd/upland_rx/spares

# a cluster's gates with their counts, its flip-flops, and the bounds that the stage holds
SPARES_MIX = nand2_2 6 nor2_2 4 inv_2 4 a21oi_2 3 o21ai_2 2 mux2_2 1 xor2_2 1 buf_2 1
SPARES_FLOPS = 2
SPARES_TIE_FANOUT = 24
SPARES_BRIDGE_REACH = 150
SPARES_FREE_AREA = 2.0077
SPARES_PLAN_ARGS =
SPARES_RUN_SCRIPT = $(CURDIR)/flow/spares.tcl
# the layout that takes the spares, release 1.1's unless a variant names its own
SPARES_SOURCE ?= evenrun
SPARES_SOURCE_DB ?= $(EVENRUN_FINAL_DB)

.PHONY: spares-plan spares spares-final spares-picture check-floorplan-spares check-floorplan-bad-li1 spares-fit

$(SPARES_PLAN): $(SPARES_SOURCE_DB) flow/spares_plan.py
	mkdir -p $(@D)
	python3 flow/spares_plan.py --def $(dir $(SPARES_SOURCE_DB))6_final.def $(SPARES_PLAN_ARGS) --tcl $@.new \
	  --summary $(SPARES_DIR)/plan.json > $(SPARES_DIR)/plan.log 2>&1 || { tail -20 $(SPARES_DIR)/plan.log; exit 1; }
	mv $@.new $@

spares-plan: $(SPARES_PLAN)

# the stage, as the flow variant spares: clusters in filler runs of release 1.1's final database, ties, clock
# leaves, resets and scan, routing of the nets that they add or join, a repair round, stubs, fill and GDS
SPARES_DB = $(SPARES_RESULTS)/5_route.odb
SPARES_FINAL_DB = $(SPARES_RESULTS)/6_final.odb
SPARES_INPUTS = $(SPARES_SOURCE_DB) $(SPARES_PLAN) $(MACRO_LIBS) $(EXTRACT_LEFS) flow/spares.tcl flow/spares_stubs.tcl \
                flow/extract.tcl flow/config.mk flow/layer_rc.tcl tools/tools.mk \
                $(ECO_RC_RULES).max.calibre $(ECO_RC_RULES).min.calibre

$(STAMP_DIR)/spares.key: FORCE $(SPARES_PLAN)
	$(call write_key,$(SPARES_INPUTS),$(FLOW_THREADS) $(SPARES_MIX) $(SPARES_FLOPS) $(SPARES_TIE_FANOUT) \
	  $(SPARES_BRIDGE_REACH) $(SPARES_FREE_AREA))

$(SPARES_DB): $(STAMP_DIR)/spares.key
	rm -rf $(SPARES_RESULTS) $(SPARES_REPORTS)
	mkdir -p $(SPARES_RESULTS)
	SPARES_SOURCE=$(SPARES_SOURCE) SPARES_PLAN=$(CURDIR)/$(SPARES_PLAN) SPARES_MIX="$(SPARES_MIX)" SPARES_FLOPS=$(SPARES_FLOPS) \
	  SPARES_TIE_FANOUT=$(SPARES_TIE_FANOUT) SPARES_BRIDGE_REACH=$(SPARES_BRIDGE_REACH) \
	  SPARES_FREE_AREA=$(SPARES_FREE_AREA) SPARES_STUB_SCRIPT=$(CURDIR)/flow/spares_stubs.tcl \
	  SPARES_SLOW_RC_RULES=$(ECO_RC_RULES).max.calibre SPARES_FAST_RC_RULES=$(ECO_RC_RULES).min.calibre \
	  SPARES_EXTRACT_SCRIPT=$(CURDIR)/flow/extract.tcl \
	  $(ORFS) FLOW_VARIANT=spares run RUN_SCRIPT=$(SPARES_RUN_SCRIPT) RUN_LOG_NAME_STEM=5_spares \
	  > $(FLOW_DIR)/spares.log 2>&1 || { tail -20 $(FLOW_DIR)/spares.log; rm -f $@; exit 1; }

spares: $(SPARES_DB)

$(SPARES_FINAL_DB): $(SPARES_DB) flow/gds_pins.py
	$(ORFS) FLOW_VARIANT=spares do-finish do-gds || { rm -f $@; exit 1; }
	test -s $(SPARES_RESULTS)/6_final.def || { rm -f $@; exit 1; }
	python3 flow/gds_pins.py $(SPARES_RESULTS)/6_final.gds --top $(DESIGN_TOP) || { rm -f $@; exit 1; }

spares-final: $(SPARES_FINAL_DB)

# the spares base with a square round each spare cell
spares-picture: PICTURE_RESOLUTION = 3.5
spares-picture: $(SPARES_FINAL_DB) flow/picture.tcl
	PICTURE_MARK="spare_*" PICTURE_MARK_NAME='^spare_(?:ff_)?((?:engines|capture|registers|front_end|grid)_[0-9]+)_' \
	  PICTURE_MARK_MAP="engines_ E capture_ C registers_ R front_end_ F grid_ G" PICTURE_MARK_SIZE=9 $(call draw_picture,$(SPARES_RESULTS)/6_final.def,$(SPARES_DIR)/spares.png)

# the floorplan rules on the spares base's final layout
check-floorplan-spares: $(SPARES_FINAL_DB)
	python3 flow/check_floorplan.py --settings $(FLOORPLAN_DIR)/floorplan.json --config flow/config.mk \
	  --floorplan $(RESULTS)/2_floorplan.def --placed $(SPARES_RESULTS)/6_final.def --utilization 52 --lef $(TECH_LEF) \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(MACRO_LEFS))

# the wire-layer rule on copies of that layout: li1 wires at a pin pass, li1 between two cells and a stray contact fail
check-floorplan-bad-li1: $(SPARES_FINAL_DB)
	python3 tests/floorplan/bad_li1.py --settings $(FLOORPLAN_DIR)/floorplan.json --config flow/config.mk \
	  --floorplan $(RESULTS)/2_floorplan.def --placed $(SPARES_RESULTS)/6_final.def --utilization 52 \
	  --folder $(SPARES_DIR)/floorplan_bad_li1 --lef $(TECH_LEF) \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(MACRO_LEFS))

# a trial of the first candidate's metal-only change on the spares base; nothing of it is released
SPARES_FIT_CANDIDATE = length_bound
SPARES_FIT_CONE = $(SPARES_DIR)/fit_$(SPARES_FIT_CANDIDATE).tcl

$(SPARES_FIT_CONE): build/candidates/$(SPARES_FIT_CANDIDATE)/spares.json flow/spares_fit.py
	python3 flow/spares_fit.py $< $@

spares-fit: $(SPARES_FINAL_DB) $(SPARES_FIT_CONE) flow/spares_fit.tcl
	rm -rf $(FLOW_DIR)/results/sky130hd/upland_rx/spares_fit
	mkdir -p $(FLOW_DIR)/results/sky130hd/upland_rx/spares_fit
	FIT_CONE=$(CURDIR)/$(SPARES_FIT_CONE) FIT_SLOW_RC_RULES=$(ECO_RC_RULES).max.calibre \
	  FIT_FAST_RC_RULES=$(ECO_RC_RULES).min.calibre FIT_EXTRACT_SCRIPT=$(CURDIR)/flow/extract.tcl \
	  $(ORFS) FLOW_VARIANT=spares_fit run RUN_SCRIPT=$(CURDIR)/flow/spares_fit.tcl RUN_LOG_NAME_STEM=5_fit \
	  > $(SPARES_DIR)/fit.log 2>&1 || { tail -20 $(SPARES_DIR)/fit.log; exit 1; }
	grep -v '^ ' $(FLOW_DIR)/reports/sky130hd/upland_rx/spares_fit/spares_fit.rpt | tail -20
