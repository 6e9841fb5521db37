# release 1.4: the patched copy, its synthesis and the equivalence proofs against release 1.3's RTL
POWER_DIR = build/power
POWER_SRC = $(POWER_DIR)/src
POWER_SYNTH_DIR = $(POWER_DIR)/synth
POWER_NETLIST = $(POWER_SYNTH_DIR)/$(DESIGN_TOP).v
POWER_RTL := $(addprefix $(POWER_SRC)/,$(RTL_FILES))
# immediate, since the patched synthesis below gives its prerequisites the copy's RTL_FILES
POWER_SOURCES := $(LENBOUND_SOURCES) $(filter-out eco/power/estimate_fault.patch,$(wildcard eco/power/*))

.PHONY: power-src power-synth power-equiv power-equiv-bad

$(STAMP_DIR)/power_src.key: FORCE
	$(call write_key,$(POWER_SOURCES),$(POWER_SRC))

$(POWER_SRC)/design.json: $(STAMP_DIR)/power_src.key
	eco/power/apply.sh $(POWER_SRC)

power-src: $(POWER_SRC)/design.json

# synthesis of the changed RTL with the base's settings
POWER_SYNTH_INPUTS := $(POWER_RTL) $(filter-out $(DESIGN_JSON) $(RTL_FILES),$(SYNTH_INPUTS))

$(STAMP_DIR)/power_synth.key: FORCE $(POWER_SRC)/design.json $(MACRO_LIBS)
	$(call write_key,$(POWER_SYNTH_INPUTS),$(DESIGN_TOP) $(SYNTH_THREADS) $(SYNTH_DONT_USE))

$(POWER_NETLIST): SYNTH_DIR = $(POWER_SYNTH_DIR)
$(POWER_NETLIST): RTL_FILES := $(POWER_RTL)
$(POWER_NETLIST): $(STAMP_DIR)/power_synth.key
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(synthesize)

power-synth: $(POWER_NETLIST)

# each changed module against release 1.3's, and the top against release 1.3's top
# a proof passes on exit 0 alone, and one that runs out of its wall budget fails
POWER_EQUIV_DIR = $(POWER_DIR)/equiv
# each proof is a name, the module and the parameters of its instances in the top
POWER_EQUIV_UNITS = chan_unit:chan_unit corr_engine0:corr_engine:ENGINE=0:N_UNITS=32 \
                    corr_engine1:corr_engine:ENGINE=1:N_UNITS=32 pkt_store:pkt_store regfile:regfile:N_UNITS=32 \
                    hist_ram:hist_ram store_ram:store_ram
POWER_EQUIV_WALL_S ?= 1800
POWER_EQUIV_TOP_WALL_S ?= 3600

power-equiv: $(LENBOUND_SRC)/design.json $(POWER_SRC)/design.json $(POWER_NETLIST) $(MACRO_LIBS)
	@failed=""; \
	for proof in $(POWER_EQUIV_UNITS); do \
	  set -- $$(echo $$proof | tr ':' ' '); name=$$1; unit=$$2; shift 2; \
	  tools/power_equiv.sh $$unit $(LENBOUND_SRC)/design.json $(POWER_SRC)/design.json - $(POWER_EQUIV_DIR)/$$name \
	    $(SLOW_LIB) "$(MACRO_LIBS)" $(EQUIV_THREADS) $(POWER_EQUIV_WALL_S) "$$@" || failed="$$failed $$name"; \
	done; \
	tools/power_equiv.sh $(DESIGN_TOP) $(LENBOUND_SRC)/design.json $(POWER_SRC)/design.json $(POWER_NETLIST) \
	  $(POWER_EQUIV_DIR)/$(DESIGN_TOP) $(SLOW_LIB) "$(MACRO_LIBS)" $(EQUIV_THREADS) $(POWER_EQUIV_TOP_WALL_S) || failed="$$failed $(DESIGN_TOP)"; \
	if [ -n "$$failed" ]; then echo "power-equiv: FAIL for$$failed"; exit 1; fi; \
	echo "power-equiv: PASS for every proof"

# the channel unit with estimate loaded on half_done, a cycle early, must be found unequal (exit 1)
POWER_BAD_SRC = $(POWER_DIR)/bad/src

power-equiv-bad: $(LENBOUND_SRC)/design.json $(POWER_SRC)/design.json $(MACRO_LIBS)
	eco/power/apply.sh $(POWER_BAD_SRC)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(POWER_BAD_SRC) < eco/power/estimate_fault.patch
	@status=0; \
	tools/power_equiv.sh chan_unit $(LENBOUND_SRC)/design.json $(POWER_BAD_SRC)/design.json - \
	  $(POWER_EQUIV_DIR)/chan_unit_bad $(SLOW_LIB) "$(MACRO_LIBS)" $(EQUIV_THREADS) $(POWER_EQUIV_WALL_S) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "power-equiv-bad: PASS, the planted difference was found"; \
	else echo "power-equiv-bad: FAIL, exit $$status where 1 was expected"; exit 1; fi
