# trial of the abstract at a chip's router: a top with the block as a fixed macro, each signal pin
# wired to a pin on the top's die edge, routed by OpenROAD alone
PIN_ACCESS_NAME ?= base
ABSTRACT ?= $(FLOW_DIR)/handoff/base/$(DESIGN_TOP).lef
PIN_ACCESS_DIR ?= $(FLOW_DIR)/pin_access/$(PIN_ACCESS_NAME)
PIN_ACCESS_MARGIN ?= 150
PIN_ACCESS_THREADS ?= 4

# the revision's routed abstract once it exists, before that the one from its layout with the clock tree
STRIP_ROUTED_ABSTRACT = $(FLOW_DIR)/handoff/strip/$(DESIGN_TOP).lef
STRIP_PLACED_ABSTRACT = $(FLOW_DIR)/handoff/strip_placed/$(DESIGN_TOP).lef
ifneq ($(wildcard $(STRIP_ROUTED_ABSTRACT)),)
STRIP_ABSTRACT = $(STRIP_ROUTED_ABSTRACT)
else
STRIP_ABSTRACT = $(STRIP_PLACED_ABSTRACT)
endif

.PHONY: pin-access pin-access-one

# both revisions are tried, whatever the first gives
pin-access:
	status=0; \
	$(MAKE) --no-print-directory pin-access-one ABSTRACT=$(FLOW_DIR)/handoff/base/$(DESIGN_TOP).lef PIN_ACCESS_NAME=base || status=1; \
	$(MAKE) --no-print-directory pin-access-one ABSTRACT=$(STRIP_ABSTRACT) PIN_ACCESS_NAME=strip || status=1; \
	exit $$status

# the verdict is the report's last line, so that a crash or a cut-off run fails
pin-access-one:
	test -s $(ABSTRACT) || { echo "no abstract $(ABSTRACT)"; exit 1; }
	rm -rf $(PIN_ACCESS_DIR)
	mkdir -p $(PIN_ACCESS_DIR)
	PIN_ACCESS_LEFS="$(TECH_LEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef" \
	PIN_ACCESS_ABSTRACT=$(ABSTRACT) PIN_ACCESS_MARGIN=$(PIN_ACCESS_MARGIN) \
	PIN_ACCESS_REPORT=$(PIN_ACCESS_DIR)/pin_access.rpt PIN_ACCESS_DRC=$(PIN_ACCESS_DIR)/drc.rpt \
	  openroad -threads $(PIN_ACCESS_THREADS) -exit flow/pin_access.tcl > $(PIN_ACCESS_DIR)/pin_access.log 2>&1 \
	  || { tail -20 $(PIN_ACCESS_DIR)/pin_access.log; cat $(PIN_ACCESS_DIR)/pin_access.rpt 2>/dev/null; exit 1; }
	cat $(PIN_ACCESS_DIR)/pin_access.rpt
	test "$$(tail -1 $(PIN_ACCESS_DIR)/pin_access.rpt)" = "result: pass"
