# release 1.4: the patched copy, its synthesis and the equivalence proofs against release 1.3's RTL
POWER_DIR = build/power
POWER_SRC = $(POWER_DIR)/src
POWER_SYNTH_DIR = $(POWER_DIR)/synth
POWER_NETLIST = $(POWER_SYNTH_DIR)/$(DESIGN_TOP).v
POWER_RTL := $(addprefix $(POWER_SRC)/,$(RTL_FILES))
# immediate, since the patched synthesis below gives its prerequisites the copy's RTL_FILES
POWER_SOURCES := $(LENBOUND_SOURCES) eco/power/apply.sh eco/power/series $(addprefix eco/power/,$(shell cat eco/power/series))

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
POWER_EQUIV_UNITS = corr_engine0:corr_engine:ENGINE=0:N_UNITS=32 corr_engine1:corr_engine:ENGINE=1:N_UNITS=32 \
                    pkt_store:pkt_store regfile:regfile:N_UNITS=32 hist_ram:hist_ram store_ram:store_ram
POWER_EQUIV_WALL_S ?= 1800
POWER_EQUIV_TOP_WALL_S ?= 3600
POWER_EQUIV_ARGS = $(SLOW_LIB) "$(MACRO_LIBS)" $(EQUIV_THREADS)

# the channel unit reaches release 1.4 in the steps of eco/power/steps, each a copy of release 1.3 with the
# first steps applied; the first two are proved by equivalence, each step's RTL also against its own synthesis
# so that the proofs chain, and the halves and difference steps together by k-induction (tests/equiv), since
# the equivalence search finds no relation between their registers
POWER_STEPS_DIR = $(POWER_DIR)/steps
POWER_STEP_SRC = $(POWER_STEPS_DIR)/$(1)/src/design.json
POWER_CHAIN = chan_unit_step1:$(LENBOUND_SRC)/design.json:$(call POWER_STEP_SRC,1) \
              chan_unit_synth1:$(call POWER_STEP_SRC,1):$(call POWER_STEP_SRC,1) \
              chan_unit_step2:$(call POWER_STEP_SRC,1):$(call POWER_STEP_SRC,2) \
              chan_unit_synth2:$(call POWER_STEP_SRC,2):$(call POWER_STEP_SRC,2)

.PHONY: power-steps power-equiv-open

power-steps: $(LENBOUND_SRC)/design.json
	for count in 1 2 3; do eco/power/steps/apply.sh $(POWER_STEPS_DIR)/$$count/src $$count; done

# the top with every channel unit a black box in both designs, which the chain above covers
power-equiv: $(LENBOUND_SRC)/design.json $(POWER_SRC)/design.json $(MACRO_LIBS) power-steps
	@failed=""; \
	for proof in $(POWER_EQUIV_UNITS); do \
	  set -- $$(echo $$proof | tr ':' ' '); name=$$1; unit=$$2; shift 2; \
	  tools/power_equiv.sh $$unit $(LENBOUND_SRC)/design.json $(POWER_SRC)/design.json - $(POWER_EQUIV_DIR)/$$name \
	    $(POWER_EQUIV_ARGS) $(POWER_EQUIV_WALL_S) "$$@" || failed="$$failed $$name"; \
	done; \
	for proof in $(POWER_CHAIN); do \
	  set -- $$(echo $$proof | tr ':' ' '); \
	  tools/power_equiv.sh chan_unit $$2 $$3 - $(POWER_EQUIV_DIR)/$$1 $(POWER_EQUIV_ARGS) $(POWER_EQUIV_WALL_S) \
	    || failed="$$failed $$1"; \
	done; \
	tests/equiv/chan_unit.sh $(POWER_STEPS_DIR)/2/src $(POWER_SRC) $(POWER_EQUIV_DIR)/chan_unit_induction \
	  || failed="$$failed chan_unit_induction"; \
	POWER_EQUIV_BOXES=chan_unit tools/power_equiv.sh $(DESIGN_TOP) $(LENBOUND_SRC)/design.json $(POWER_SRC)/design.json - \
	  $(POWER_EQUIV_DIR)/$(DESIGN_TOP) $(POWER_EQUIV_ARGS) $(POWER_EQUIV_TOP_WALL_S) || failed="$$failed $(DESIGN_TOP)"; \
	if [ -n "$$failed" ]; then echo "power-equiv: FAIL for$$failed"; exit 1; fi; \
	echo "power-equiv: PASS for every proof"

# proofs by equivalence that do not finish, kept as misses: the channel unit in one proof, its halves and
# difference steps, and the top with the channel units inside
POWER_EQUIV_OPEN_WALL_S ?= 1800
POWER_OPEN = chan_unit:$(LENBOUND_SRC)/design.json:$(POWER_SRC)/design.json \
             chan_unit_step3:$(call POWER_STEP_SRC,2):$(call POWER_STEP_SRC,3) \
             chan_unit_step4:$(call POWER_STEP_SRC,3):$(POWER_SRC)/design.json

power-equiv-open: $(LENBOUND_SRC)/design.json $(POWER_SRC)/design.json $(MACRO_LIBS) power-steps
	@open=""; \
	for proof in $(POWER_OPEN); do \
	  set -- $$(echo $$proof | tr ':' ' '); \
	  tools/power_equiv.sh chan_unit $$2 $$3 - $(POWER_EQUIV_DIR)/$$1 $(POWER_EQUIV_ARGS) $(POWER_EQUIV_OPEN_WALL_S) \
	    || open="$$open $$1"; \
	done; \
	tools/power_equiv.sh $(DESIGN_TOP) $(LENBOUND_SRC)/design.json $(POWER_SRC)/design.json - \
	  $(POWER_EQUIV_DIR)/$(DESIGN_TOP)_whole $(POWER_EQUIV_ARGS) $(POWER_EQUIV_TOP_WALL_S) || open="$$open $(DESIGN_TOP)_whole"; \
	if [ -n "$$open" ]; then echo "power-equiv-open: FAIL for$$open"; exit 1; fi; \
	echo "power-equiv-open: PASS for every proof"

# the channel unit with estimate loaded on half_done, a cycle early, must be found unequal by the proof in one
# piece (exit 1), and from the last step proved by equivalence the k-induction must fail and the search of
# 24 steps find a failed assertion
POWER_BAD_SRC = $(POWER_DIR)/bad/src

power-equiv-bad: $(LENBOUND_SRC)/design.json $(POWER_SRC)/design.json $(MACRO_LIBS) power-steps
	eco/power/apply.sh $(POWER_BAD_SRC)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(POWER_BAD_SRC) < eco/power/estimate_fault.patch
	@failed=""; status=0; \
	tools/power_equiv.sh chan_unit $(LENBOUND_SRC)/design.json $(POWER_BAD_SRC)/design.json - \
	  $(POWER_EQUIV_DIR)/chan_unit_bad $(POWER_EQUIV_ARGS) $(POWER_EQUIV_WALL_S) || status=$$?; \
	[ $$status -eq 1 ] || failed="$$failed chan_unit_bad (exit $$status where 1 was expected)"; \
	tests/equiv/chan_unit.sh $(POWER_STEPS_DIR)/2/src $(POWER_BAD_SRC) $(POWER_EQUIV_DIR)/chan_unit_induction_bad prove bmc; \
	grep -q "^chan_unit prove: DONE (PASS" $(POWER_EQUIV_DIR)/chan_unit_induction_bad/summary.txt \
	  && failed="$$failed chan_unit_induction_bad (the proof passed)"; \
	grep -q "^chan_unit bmc: DONE (FAIL" $(POWER_EQUIV_DIR)/chan_unit_induction_bad/summary.txt \
	  && grep -q "chan_unit_bmc.*failed assertion" $(POWER_EQUIV_DIR)/chan_unit_induction_bad/summary.txt \
	  || failed="$$failed chan_unit_induction_bad (no failed assertion)"; \
	if [ -n "$$failed" ]; then echo "power-equiv-bad: FAIL for$$failed"; exit 1; fi; \
	echo "power-equiv-bad: PASS, every proof path found the planted difference"
