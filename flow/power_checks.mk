# checks of the power variant against release 1.3
.PHONY: compare-floorplan compare-floorplan-bad power-estimate

POWER_CHECKS_DIR ?= build/power_checks

# macro places, rows, power grid and die area against release 1.3's final layout
FLOORPLAN_REFERENCE ?= $(FLOW_DIR)/results/sky130hd/upland_rx/lenbound/6_final.def
FLOORPLAN_CANDIDATE ?= build/power/flow/results/sky130hd/upland_rx/base/2_floorplan.def

compare-floorplan:
	python3 flow/compare_floorplan.py --reference $(FLOORPLAN_REFERENCE) --candidate $(FLOORPLAN_CANDIDATE)

# the comparison must fail on the reference with one sram moved by a site, and on that sram alone
MOVED_MACRO ?= u_store0.u_sram

compare-floorplan-bad:
	mkdir -p $(POWER_CHECKS_DIR)
	python3 tests/floorplan/move_macro.py --input $(FLOORPLAN_REFERENCE) --output $(POWER_CHECKS_DIR)/moved.def \
	  --instance $(MOVED_MACRO)
	python3 flow/compare_floorplan.py --reference $(FLOORPLAN_REFERENCE) --candidate $(POWER_CHECKS_DIR)/moved.def \
	  > $(POWER_CHECKS_DIR)/moved.txt; status=$$?; rm -f $(POWER_CHECKS_DIR)/moved.def; cat $(POWER_CHECKS_DIR)/moved.txt; \
	  test $$status -eq 1 && grep -q '^srams: $(MOVED_MACRO) at ' $(POWER_CHECKS_DIR)/moved.txt \
	  && grep -q '^FAIL 1 of [0-9]* items differ .*: srams$$' $(POWER_CHECKS_DIR)/moved.txt \
	  || { echo "FAIL the comparison did not find $(MOVED_MACRO) moved, and that alone"; exit 1; }
	@echo "PASS the comparison fails on $(MOVED_MACRO) moved by one site"

# power of a placed or routed DEF under release 1.3's workload activity, on estimated wires
# make power-estimate DEF=... OUT=..., with POWER_SIGNOFF set to a sign-off run folder of the same layout for
# a comparison with its figures
POWER_ACTIVITY ?= build/signoff/upland_rx_lenbound/activity/activity.tcl
POWER_PARASITICS ?= placement
# ideal for a placement before its clock tree
POWER_CLOCKS ?= propagated
POWER_SIGNOFF ?=
POWER_THREADS ?= 4
POWER_LEFS = $(TECH_LEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(MACRO_LEFS)
POWER_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(MACRO_LIBS)

power-estimate: $(MACRO_LEFS) $(MACRO_LIBS)
	$(if $(DEF),,$(error power-estimate needs DEF=, the layout to estimate))
	$(if $(OUT),,$(error power-estimate needs OUT=, a folder for the reports))
	mkdir -p $(OUT)
	python3 flow/power_estimate.py gates $(addprefix --liberty ,$(POWER_LIBS)) --output $(OUT)/gate_pins.tsv
	POWER_DEF=$(DEF) POWER_OUT=$(OUT) POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" POWER_SDC=constraints/func.sdc \
	POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_GATES=$(OUT)/gate_pins.tsv POWER_PARASITICS=$(POWER_PARASITICS) POWER_CLOCKS=$(POWER_CLOCKS) \
	  openroad -threads $(POWER_THREADS) -exit flow/power_estimate.tcl > $(OUT)/power_estimate.log 2>&1 \
	  && grep -q '^POWER ESTIMATE WRITTEN' $(OUT)/power_estimate.log || { tail -20 $(OUT)/power_estimate.log; exit 1; }
	python3 flow/power_estimate.py summary --out $(OUT) --def $(DEF) --macro-limits signoff/upland_rx.limits.toml \
	  $(if $(POWER_SIGNOFF),--signoff $(POWER_SIGNOFF)/report.json --signoff-instances $(POWER_SIGNOFF)/power/instances.tsv)
