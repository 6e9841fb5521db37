# the revision that cedes a strip along the north edge, a late change on the base's final layout
# a trial of the revision's floorplan can run beside it under a variant of its own
STRIP_VARIANT ?= strip
STRIP_DIR = $(FLOW_DIR)/$(STRIP_VARIANT)
STRIP_RESULTS = $(FLOW_DIR)/results/sky130hd/upland_rx/$(STRIP_VARIANT)
STRIP_LOGS = $(FLOW_DIR)/logs/sky130hd/upland_rx/$(STRIP_VARIANT)
STRIP_REPORTS = $(FLOW_DIR)/reports/sky130hd/upland_rx/$(STRIP_VARIANT)
STRIP_ECO_RESULTS = $(FLOW_DIR)/results/sky130hd/upland_rx/$(STRIP_VARIANT)_eco
STRIP_ECO_REPORTS = $(FLOW_DIR)/reports/sky130hd/upland_rx/$(STRIP_VARIANT)_eco
STRIP_UTILIZATION = 57
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# repairs of the revision size and buffer only
STRIP_ORFS = $(ORFS) FLOW_VARIANT=$(STRIP_VARIANT) FLOORPLAN_DIR=$(CURDIR)/$(STRIP_PLAN_DIR) SKIP_PIN_SWAP=1 SKIP_GATE_CLONING=1 POST_GLOBAL_PLACE_TCL= \
             PRE_CTS_TCL=$(CURDIR)/flow/strip_logic.tcl PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/strip_logic.tcl$(if $(STRIP_PLACE_HOOK), PRE_DETAIL_PLACE_TCL=$(CURDIR)/$(STRIP_PLACE_HOOK))

# The placement stages drop SKIP_PIN_SWAP, so their setup repair rebuilds logic where the placed revision misses
# setup (release 1.4's by 2.3 ns, where it rebuilt 1,451 cones). STRIP_PLACE_KEEP_LOGIC runs that repair after
# the revision's own rule.
STRIP_PLACE_KEEP_LOGIC ?=
STRIP_PLACE_HOOK = $(if $(STRIP_PLACE_KEEP_LOGIC),$(STRIP_DIR)/place_repair.tcl)

$(STRIP_DIR)/place_repair.tcl: flow/strip_logic.tcl flow/place_repair.tcl
	mkdir -p $(@D)
	cat $^ > $@

.PHONY: strip-outline strip-floorplan strip-place strip-cts strip-grt strip-route strip-eco strip-final

# a script run on the revision's floorplan before placement, for a base that needs one (the spares base), and
# the files that it reads besides itself, for the stage's key
STRIP_FLOORPLAN_AFTER ?=
STRIP_FLOORPLAN_READS ?=

# the plan of a metal-only change on the base, whose spares the revision places as logic (release 1.3)
STRIP_CHANGE_PLAN ?=

# the base's layout that the revision starts from: its final repaired layout, or for a trial of a floorplan
# before the base is closed, an earlier stage of it (STRIP_SOURCE=base/4_cts)
STRIP_SOURCE ?= eco/6_final
STRIP_SOURCE_DB = $(FLOW_DIR)/results/sky130hd/upland_rx/$(STRIP_SOURCE).odb
STRIP_SOURCE_DEF = $(FLOW_DIR)/results/sky130hd/upland_rx/$(STRIP_SOURCE).def

# outline: whole rows off the north edge, for the utilization asked of the revision
STRIP_OUTLINE = $(STRIP_DIR)/outline.tcl

# the floorplan whose taps size the strip, the base's own unless it kept an earlier base's outline and pins,
# and the cell area of the synthesis that sized the base's outline (FLOORPLAN_CELL_AREA), so that a base
# laid out anew in the same outline cedes the same rows
STRIP_OUTLINE_FLOORPLAN ?= $(RESULTS)/2_floorplan.def
STRIP_CELL_AREA ?= $(FLOORPLAN_CELL_AREA)

$(STRIP_OUTLINE): $(STRIP_SOURCE_DB) $(FLOORPLAN_DB) flow/strip_outline.py flow/check_floorplan.py
	python3 flow/strip_outline.py --plan $(FLOORPLAN_DIR)/floorplan.json --floorplan $(STRIP_OUTLINE_FLOORPLAN) \
	  --final $(STRIP_SOURCE_DEF) --lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(MACRO_LEFS)) \
	  --utilization $(STRIP_UTILIZATION) $(if $(STRIP_CELL_AREA),--cell-area $(STRIP_CELL_AREA)) --output $(STRIP_DIR)

strip-outline: $(STRIP_OUTLINE)

# the revision's utilization from the base's placed layout alone, without the revision's flow, for CI
STRIP_UTILIZATION_DIR = $(FLOW_DIR)/strip_utilization

.PHONY: check-utilization-strip
check-utilization-strip: $(PLACE_DB)
	python3 flow/strip_outline.py --plan $(FLOORPLAN_DIR)/floorplan.json --floorplan $(RESULTS)/2_floorplan.def \
	  --final $(RESULTS)/3_place.def --lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(MACRO_LEFS)) \
	  --utilization $(STRIP_UTILIZATION) $(if $(STRIP_CELL_AREA),--cell-area $(STRIP_CELL_AREA)) --output $(STRIP_UTILIZATION_DIR)
	python3 flow/check_floorplan.py --settings $(STRIP_UTILIZATION_DIR)/plan.json --config flow/config.mk \
	  --floorplan $(RESULTS)/2_floorplan.def --utilization $(STRIP_UTILIZATION) --key flow_strip_utilization \
	  --lef $(CELL_LEF) $(addprefix --lef ,$(MACRO_LEFS))

# macro places, cross-channel caps and bus points of the revision inside its outline
STRIP_PLAN_DIR = $(STRIP_DIR)/floorplan
STRIP_PLAN = $(STRIP_PLAN_DIR)/plan.json

# on release 1.0's floorplan the flow keeps every macro at the base's place, whose global route left the fewest
# edges short of tracks; the places planned from the channel budget left more (runs/strip.rst, Own floorplan)
# on a floorplan without the north band, the north srams move down into the new core
STRIP_PLAN_ARGS ?= $(if $(filter --candidate,$(FLOORPLAN_ARGS)),--lower-north,--keep-macros)

$(STRIP_PLAN): $(STRIP_OUTLINE) flow/strip_floorplan.py flow/floorplan.py flow/pdn.tcl $(MACRO_LEFS)
	rm -rf $(STRIP_PLAN_DIR)
	python3 flow/strip_floorplan.py --plan $(STRIP_DIR)/plan.json --history-lef $(VIEW_DIR)/$(HISTORY_MACRO).lef \
	  --store-lef $(VIEW_DIR)/$(STORE_MACRO).lef --pdn flow/pdn.tcl $(STRIP_PLAN_ARGS) --output $(STRIP_PLAN_DIR) > $(STRIP_DIR)/floorplan.txt \
	  || { cat $(STRIP_DIR)/floorplan.txt; exit 1; }
	cat $(STRIP_DIR)/floorplan.txt

# new outline, rows, pins and grid, with the clock tree and the repair buffers taken out and every cell but
# the taps free, written as the revision's floorplan
STRIP_FLOORPLAN_DB = $(STRIP_RESULTS)/2_floorplan.odb
STRIP_FLOORPLAN_INPUTS = $(STRIP_SOURCE_DB) $(STRIP_OUTLINE) $(RESULTS)/2_floorplan.sdc flow/strip.tcl flow/pdn.tcl \
                         flow/pdn_pins.tcl flow/macros.tcl flow/tapcell.tcl $(STRIP_PLAN) $(STRIP_PLAN_DIR)/macros.tcl \
                         $(STRIP_PLAN_DIR)/blockages.tcl $(STRIP_PLAN_DIR)/grid_blockages.tcl $(STRIP_PLAN_DIR)/bus_points.tcl \
                         flow/config.mk flow/layer_rc.tcl \
                         tools/tools.mk $(STRIP_FLOORPLAN_AFTER) $(STRIP_FLOORPLAN_READS) $(STRIP_CHANGE_PLAN)

$(STAMP_DIR)/$(STRIP_VARIANT)_floorplan.key: FORCE $(STRIP_SOURCE_DB) $(STRIP_OUTLINE) $(STRIP_PLAN)
	$(call write_key,$(STRIP_FLOORPLAN_INPUTS),$(FLOW_THREADS))

$(STRIP_FLOORPLAN_DB): $(STAMP_DIR)/$(STRIP_VARIANT)_floorplan.key
	rm -rf $(STRIP_RESULTS) $(STRIP_LOGS) $(STRIP_REPORTS)
	STRIP_OUTLINE=$(CURDIR)/$(STRIP_OUTLINE) STRIP_SOURCE=$(STRIP_SOURCE) $(STRIP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/strip.tcl RUN_LOG_NAME_STEM=2_strip \
	  > $(STRIP_DIR)/floorplan.log 2>&1 || { tail -20 $(STRIP_DIR)/floorplan.log; rm -f $@; exit 1; }
	$(if $(STRIP_FLOORPLAN_AFTER),STRIP_CHANGE_PLAN=$(if $(STRIP_CHANGE_PLAN),$(abspath $(STRIP_CHANGE_PLAN))) $(STRIP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(STRIP_FLOORPLAN_AFTER) RUN_LOG_NAME_STEM=2_strip_after \
	  > $(STRIP_DIR)/floorplan_after.log 2>&1 || { tail -20 $(STRIP_DIR)/floorplan_after.log; rm -f $@; exit 1; })
	$(call write_def,$(STRIP_FLOORPLAN_DB),$(STRIP_RESULTS)/2_floorplan.def)

strip-floorplan: $(STRIP_FLOORPLAN_DB)

# the base's placement stages on the revision's outline, but for the stitching of the chains,
# which keep the base's order
STRIP_PLACE_DB = $(STRIP_RESULTS)/3_place.odb

$(STRIP_PLACE_DB): $(STRIP_FLOORPLAN_DB) flow/bus_registers.tcl flow/bus_release.tcl flow/place_repair.tcl $(STRIP_PLACE_HOOK)
	$(STRIP_ORFS) do-place
	$(call write_def,$(STRIP_PLACE_DB),$(STRIP_RESULTS)/3_place.def)

strip-place: $(STRIP_PLACE_DB)

# clock tree and the stages after it, as in the base
STRIP_CTS_DB = $(STRIP_RESULTS)/4_cts.odb

$(STRIP_CTS_DB): $(STRIP_PLACE_DB) flow/cts_post.tcl flow/strip_logic.tcl
	$(STRIP_ORFS) do-cts
	$(call write_def,$(STRIP_CTS_DB),$(STRIP_RESULTS)/4_cts.def)

strip-cts: $(STRIP_CTS_DB)

STRIP_GRT_DB = $(STRIP_RESULTS)/5_1_grt.odb
STRIP_GRT_JUDGED = $(STAMP_DIR)/$(STRIP_VARIANT)_grt.judged

$(STRIP_GRT_DB): $(STRIP_CTS_DB)
	rm -f $(STRIP_REPORTS)/congestion*.rpt
	$(STRIP_ORFS) do-grt

$(STRIP_GRT_JUDGED): $(STRIP_GRT_DB)
	python3 flow/check_flow.py overflow $(STRIP_REPORTS)/congestion_post_recover_power.rpt \
	  --log $(STRIP_LOGS)/5_1_grt.log --short-pattern '$(GRT_SHORT_PATTERN)' --clear-pattern '$(GRT_CLEAR_PATTERN)' \
	  --short-limit $(GRT_SHORT_LIMIT)
	touch $@

strip-grt: $(STRIP_GRT_JUDGED)

STRIP_ROUTE_DB = $(STRIP_RESULTS)/5_route.odb

$(STRIP_ROUTE_DB): $(STRIP_GRT_JUDGED)
	$(STRIP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(STRIP_ROUTE_DB),$(STRIP_RESULTS)/5_route.def)

strip-route: $(STRIP_ROUTE_DB)

# the base's repair stage on the revision's routed layout
STRIP_ECO_DB = $(STRIP_ECO_RESULTS)/5_route.odb
STRIP_ECO_FINAL_DB = $(STRIP_ECO_RESULTS)/6_final.odb

$(STRIP_ECO_DB): $(STRIP_ROUTE_DB) flow/eco.tcl flow/extract.tcl
	rm -f $(STRIP_ECO_RESULTS)/5_* $(STRIP_ECO_RESULTS)/6_* $(STRIP_ECO_REPORTS)/5_eco* $(STRIP_ECO_REPORTS)/congestion_eco.rpt
	ECO_SOURCE=$(STRIP_VARIANT) ECO_SLOW_RC_RULES=$(ECO_RC_RULES).max.calibre ECO_FAST_RC_RULES=$(ECO_RC_RULES).min.calibre \
	  ECO_EXTRACT_SCRIPT=$(CURDIR)/flow/extract.tcl $(ORFS) FLOW_VARIANT=$(STRIP_VARIANT)_eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=5_eco > $(STRIP_DIR)/eco.log 2>&1 || { tail -20 $(STRIP_DIR)/eco.log; rm -f $@; exit 1; }

strip-eco: $(STRIP_ECO_DB)

$(STRIP_ECO_FINAL_DB): $(STRIP_ECO_DB) flow/gds_pins.py
	$(ORFS) FLOW_VARIANT=$(STRIP_VARIANT)_eco do-finish do-gds || { rm -f $@; exit 1; }
	test -s $(STRIP_ECO_RESULTS)/6_final.def || { rm -f $@; exit 1; }
	python3 flow/gds_pins.py $(STRIP_ECO_RESULTS)/6_final.gds --top $(DESIGN_TOP) || { rm -f $@; exit 1; }

strip-final: $(STRIP_ECO_FINAL_DB)

# the revision's checks read its latest layout: the final one once it is routed, else the one with its tree
STRIP_CHECK_DEF = $(if $(wildcard $(STRIP_ECO_FINAL_DB)),$(STRIP_ECO_RESULTS)/6_final.def,$(STRIP_RESULTS)/4_cts.def)

.PHONY: check-floorplan-strip pin-report strip-equiv strip-scan

# the floorplan and scan rules, with the revision's own outline, pins and utilization. The wire-layer rule
# reads a routed DEF's vias and li1 width from the technology LEF. The base's cells in the revision's outline
# miss 57%, so their utilization passes only up to the figure of the pending row flow_strip_utilization, and
# the gate is seen to fail on copies of the pending list.
check-floorplan-strip: $(STRIP_CTS_DB)
	python3 flow/check_floorplan.py --settings $(STRIP_PLAN) --config flow/config.mk \
	  --floorplan $(RESULTS)/2_floorplan.def --placed $(STRIP_CHECK_DEF) --utilization $(STRIP_UTILIZATION) \
	  --key flow_strip_utilization --lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(MACRO_LEFS))
	python3 tests/floorplan/bad_utilization.py --settings $(STRIP_PLAN) --config flow/config.mk \
	  --floorplan $(RESULTS)/2_floorplan.def --utilization $(STRIP_UTILIZATION) --key flow_strip_utilization \
	  --folder $(STRIP_DIR)/utilization_bad --lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(MACRO_LEFS))

# every pin of the revision against the base's, supply pins included
PIN_REPORT = $(FLOW_DIR)/pins/compare.txt

pin-report: $(STRIP_CTS_DB) $(STRIP_OUTLINE)
	mkdir -p $(dir $(PIN_REPORT))
	python3 flow/compare_pins.py $(STRIP_SOURCE_DEF) $(STRIP_CHECK_DEF) \
	  --strip-height $$(awk '/^set strip_height/ { print $$3 }' $(STRIP_OUTLINE)) --report $(PIN_REPORT)

# the revision's netlist proved equal to the rtl, and its scan chains shifted
$(STRIP_RESULTS)/%.v: $(STRIP_RESULTS)/%.odb flow/write_netlist.tcl
	$(call write_netlist,$<,$@)

STRIP_NETLIST = $(if $(wildcard $(STRIP_ECO_FINAL_DB)),$(STRIP_ECO_RESULTS)/6_final.v,$(STRIP_RESULTS)/4_cts.v)

strip-equiv: $(STRIP_RESULTS)/4_cts.v
	$(call check_equivalence,$(STRIP_NETLIST))

strip-scan: $(STRIP_RESULTS)/4_cts.v
	BUILD_DIR=$(FLOW_DIR)/strip/scan tests/scan/run.sh $(STRIP_NETLIST)

# nets across each channel of the base's routed layout against the tracks it offers, in the base and in the
# revision, with the overflow of the revision's global route in each
.PHONY: channel-budget cut-classes strip-congestion-map

# the base's wires: its detailed routes (BUDGET_FROM=route), or the guides of its global route (BUDGET_FROM=grt)
# for a floorplan judged before the base is routed
BUDGET_FROM ?= route
BUDGET_BASE = $(if $(filter grt,$(BUDGET_FROM)),--def $(RESULTS)/5_1_grt.def --guides $(RESULTS)/route.guide,--def $(RESULTS)/5_route.def)
# on a floorplan without the north band the revision's tracks come from its own layout, where its macros moved
BUDGET_REVISION = $(if $(filter --candidate,$(FLOORPLAN_ARGS)),--revision $(STRIP_PLAN) --revision-layout $(STRIP_RESULTS)/4_cts.def,--revision $(STRIP_DIR)/plan.json)

$(RESULTS)/5_1_grt.def: $(GRT_DB)
	$(call write_def,$(GRT_DB),$@)

channel-budget: $(if $(filter grt,$(BUDGET_FROM)),$(RESULTS)/5_1_grt.def)
	test -s $(STRIP_REPORTS)/congestion.rpt || { echo "no congestion report of the revision's global route"; exit 1; }
	python3 flow/channel_budget.py $(BUDGET_BASE) --floorplan $(FLOORPLAN_DIR)/floorplan.json \
	  $(BUDGET_REVISION) --tech-lef $(TECH_LEF) $(addprefix --macro-lef ,$(MACRO_LEFS)) \
	  --congestion $(STRIP_REPORTS)/congestion.rpt --json $(STRIP_DIR)/channel_budget.json --rst $(STRIP_DIR)/channel_budget.rst

# the nets across each cut by function, the router's failing cut among them, and each cut once the
# configuration bus replaces the static wires
cut-classes: $(if $(filter grt,$(BUDGET_FROM)),$(RESULTS)/5_1_grt.def)
	python3 flow/cut_classes.py $(BUDGET_BASE) $(if $(filter route,$(BUDGET_FROM)),$(if $(wildcard $(RESULTS)/5_route.v),--netlist $(RESULTS)/5_route.v)) \
	  --floorplan $(FLOORPLAN_DIR)/floorplan.json $(BUDGET_REVISION) --config flow/config.mk \
	  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) $(addprefix --macro-lef ,$(MACRO_LEFS)) --grt-log $(STRIP_LOGS)/5_1_grt.log \
	  --revision-def $(STRIP_RESULTS)/4_cts.def --json $(STRIP_DIR)/cut_classes.json --rst $(STRIP_DIR)/cut_classes.rst

# the gcell edges that the revision's last global route left over capacity
STRIP_CONGESTION = $(firstword $(wildcard $(STRIP_REPORTS)/congestion_post_recover_power.rpt $(STRIP_REPORTS)/congestion.rpt))

strip-congestion-map:
	test -n "$(STRIP_CONGESTION)" || { echo "no congestion report in $(STRIP_REPORTS)"; exit 1; }
	python3 flow/congestion_map.py $(STRIP_CONGESTION) --plan $(STRIP_PLAN) --um-per-pixel 8 --output $(STRIP_DIR)/congestion.png

# a floorplan candidate judged before any closure (flow/floorplan_trial.sh), in a build folder of its own:
# make floorplan-trial TRIAL_DIR=build/c1 FLOORPLAN_ARGS="--candidate 1"
TRIAL_DIR ?= $(FLOW_DIR)/trial

.PHONY: floorplan-trial
floorplan-trial:
	flow/floorplan_trial.sh $(TRIAL_DIR) "$(FLOORPLAN_ARGS)"
