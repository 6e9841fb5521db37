# release 1.3: the patched copy, its synthesis and its scenarios
LENBOUND_DIR = build/lenbound
LENBOUND_SRC = $(LENBOUND_DIR)/src
LENBOUND_SYNTH_DIR = $(LENBOUND_DIR)/synth
LENBOUND_NETLIST = $(LENBOUND_SYNTH_DIR)/$(DESIGN_TOP).v
LENBOUND_RTL := $(addprefix $(LENBOUND_SRC)/,$(RTL_FILES))
# immediate, since the patched synthesis below gives its prerequisites the copy's RTL_FILES
LENBOUND_SOURCES := $(DESIGN_JSON) $(RTL_FILES) $(shell find tb model tests -type f -not -name '*.pyc' | sort) \
                    $(wildcard eco/even_run/*) $(wildcard eco/length_bound/*)

.PHONY: lenbound-src lenbound-synth lenbound-release12-check lenbound-gatesim

$(STAMP_DIR)/lenbound_src.key: FORCE
	$(call write_key,$(LENBOUND_SOURCES),$(LENBOUND_SRC))

$(LENBOUND_SRC)/design.json: $(STAMP_DIR)/lenbound_src.key
	eco/length_bound/apply.sh $(LENBOUND_SRC)

lenbound-src: $(LENBOUND_SRC)/design.json

# synthesis of the changed RTL with the base's settings
LENBOUND_SYNTH_INPUTS := $(LENBOUND_RTL) $(filter-out $(DESIGN_JSON) $(RTL_FILES),$(SYNTH_INPUTS))

$(STAMP_DIR)/lenbound_synth.key: FORCE $(LENBOUND_SRC)/design.json $(MACRO_LIBS)
	$(call write_key,$(LENBOUND_SYNTH_INPUTS),$(DESIGN_TOP) $(SYNTH_THREADS) $(SYNTH_DONT_USE))

$(LENBOUND_NETLIST): SYNTH_DIR = $(LENBOUND_SYNTH_DIR)
$(LENBOUND_NETLIST): RTL_FILES := $(LENBOUND_RTL)
$(LENBOUND_NETLIST): $(STAMP_DIR)/lenbound_synth.key
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(synthesize)

lenbound-synth: $(LENBOUND_NETLIST)

# the changed bench on release 1.2's RTL and netlists, where its misread-length scenario must fail
# release 1.2 added spares alone, so its RTL and synthesized netlist are release 1.1's
LENBOUND_RELEASE12 = $(LENBOUND_DIR)/release12
LENBOUND_RELEASE12_FINAL = $(FLOW_DIR)/results/sky130hd/upland_rx/spares/6_final

# release 1.1's netlist and copy are read as they stand, so that this check never synthesizes them again
lenbound-release12-check: $(LENBOUND_SRC)/design.json
	test -s $(EVENRUN_NETLIST) && test -s $(EVENRUN_SRC)/design.json && test -s $(LENBOUND_RELEASE12_FINAL).def
	eco/length_bound/apply.sh $(LENBOUND_RELEASE12)/src
	rm -rf $(LENBOUND_RELEASE12)/src/rtl
	cp -r $(EVENRUN_SRC)/rtl $(LENBOUND_RELEASE12)/src/rtl
	signoff run signoff/upland_rx_lenbound.toml -j 4 --only bench,gatesim -D design=$(LENBOUND_RELEASE12)/src/design.json \
	  -D synth=$(EVENRUN_NETLIST) -D final=$(LENBOUND_RELEASE12_FINAL) --out $(LENBOUND_RELEASE12)/signoff \
	  > $(LENBOUND_RELEASE12)/signoff.log 2>&1 || true
	python3 eco/length_bound/expect_fail.py $(LENBOUND_RELEASE12)/signoff/report.json

# the changed bench on release 1.3's synthesized and final netlists, once the lenbound variant's layout exists
LENBOUND_GATESIM_FINAL = $(FLOW_DIR)/results/sky130hd/upland_rx/lenbound/6_final

lenbound-gatesim: $(LENBOUND_SRC)/design.json $(LENBOUND_NETLIST)
	test -s $(LENBOUND_GATESIM_FINAL).def || { echo "lenbound-gatesim: no $(LENBOUND_GATESIM_FINAL).def yet"; exit 1; }
	signoff run signoff/upland_rx_lenbound.toml -j 4 --only bench,gatesim -D final=$(LENBOUND_GATESIM_FINAL) \
	  --out $(LENBOUND_DIR)/gatesim
