# ============================================================================
# long_random.mk - long random solver run and its mutant
# ============================================================================

# None of these targets is part of make test. Each run simulates about 3.7
# million cycles, after the model has taken about a minute to write the case.

.PHONY: long-random long-random-r14 long-random-mutant

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The design's "files" list is simulated, after its RTL target has made them.
LONG_RANDOM_DESIGN  ?= r15/penkridge_cfr_15.json
LONG_RANDOM_RTL     ?= r15-rtl
LONG_RANDOM_WINDOWS ?= 8192
LONG_RANDOM_SEED    ?= 15
LONG_RANDOM_SECONDS ?= 1800

LONG_RANDOM_BUILD    = build/long-random
LONG_RANDOM_NAME     = $(basename $(notdir $(LONG_RANDOM_DESIGN)))
LONG_RANDOM_CASE     = $(LONG_RANDOM_BUILD)/case-$(LONG_RANDOM_WINDOWS)-$(LONG_RANDOM_SEED)
LONG_RANDOM_MUTANT   = $(LONG_RANDOM_BUILD)/mutant
LONG_RANDOM_PATCH    = r15/product_bit_mutant.patch
LONG_RANDOM_R15_RTL  = build/r15/rtl

long_random_files    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

# ----------------------------------------------------------------------------
# Stimulus and expected beats
# ----------------------------------------------------------------------------

# Release 1.5 has release 1.4's function, so one case serves both.
$(LONG_RANDOM_CASE)/long_random.exp: scripts/long_random.py model/cfr_model.py model/gen_cases.py
	mkdir -p $(@D)
	$(PYTHON) scripts/long_random.py --release 1.4 --windows $(LONG_RANDOM_WINDOWS) \
	    --seed $(LONG_RANDOM_SEED) --out $(@D) > $(@D)/generate.log 2>&1 \
	    || { tail -n 20 $(@D)/generate.log; rm -f $@; exit 1; }
	cat $(@D)/generate.log

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# $(call long_random_build,NAME,FILES): the testbench on FILES, built in
# $(LONG_RANDOM_BUILD)/NAME/obj
long_random_build = mkdir -p $(LONG_RANDOM_BUILD)/$(1) && start=$$(date +%s) && \
                    verilator --binary --timing -Wno-fatal -j 4 --top-module long_random_tb \
                        -Mdir $(LONG_RANDOM_BUILD)/$(1)/obj -o long_random_tb \
                        macros/*.v $(2) tb/long_random_tb.sv > $(LONG_RANDOM_BUILD)/$(1)/build.log 2>&1 \
                    || { tail -n 30 $(LONG_RANDOM_BUILD)/$(1)/build.log; exit 1; }; \
                    echo "$(1): build $$(( $$(date +%s) - start )) s" | tee $(LONG_RANDOM_BUILD)/$(1)/time.txt

# $(call long_random_run,NAME): one run of that build on the case, its log in
# NAME/sim.log and its exit status in $$status
long_random_run = start=$$(date +%s); \
                  timeout $(LONG_RANDOM_SECONDS) $(LONG_RANDOM_BUILD)/$(1)/obj/long_random_tb \
                      +stim=$(LONG_RANDOM_CASE)/long_random.stim +exp=$(LONG_RANDOM_CASE)/long_random.exp \
                      +period_ns=1.1626 > $(LONG_RANDOM_BUILD)/$(1)/sim.log 2>&1; \
                  status=$$?; \
                  echo "$(1): run $$(( $$(date +%s) - start )) s, exit status $$status" \
                      | tee -a $(LONG_RANDOM_BUILD)/$(1)/time.txt; \
                  grep -E '^(RUN|MISMATCH|SUMMARY|BENCH)' $(LONG_RANDOM_BUILD)/$(1)/sim.log | head -n 30

# ----------------------------------------------------------------------------
# Long run
# ----------------------------------------------------------------------------

# $(call long_random_passed,NAME): exit status 0 with the pass line last,
# ahead of the simulator's own trailer
long_random_passed = [ $$status -eq 0 ] \
                     && [ "$$(grep -v '^- ' $(LONG_RANDOM_BUILD)/$(1)/sim.log | tail -n 1)" = "BENCH PASS" ]

long-random: $(LONG_RANDOM_RTL) $(LONG_RANDOM_CASE)/long_random.exp
	$(call long_random_build,$(LONG_RANDOM_NAME),$(call long_random_files,$(LONG_RANDOM_DESIGN)))
	$(call long_random_run,$(LONG_RANDOM_NAME)); $(call long_random_passed,$(LONG_RANDOM_NAME))

# The same case on release 1.4's RTL
long-random-r14: r14-rtl $(LONG_RANDOM_CASE)/long_random.exp
	$(call long_random_build,penkridge_cfr_14,$(call long_random_files,r14/penkridge_cfr_14.json))
	$(call long_random_run,penkridge_cfr_14); $(call long_random_passed,penkridge_cfr_14)

# ----------------------------------------------------------------------------
# Mutant
# ----------------------------------------------------------------------------

# Release 1.5's RTL with bit 1 of the solver's half product product_qq_low
# held at 0. The generator repeats the re-fit with that bit held and logs the
# windows whose beats it changes. The target passes only if the run fails on
# a beat, in as many windows as the log names and first in the same one.
LONG_RANDOM_MUTANT_FILES = $(patsubst $(LONG_RANDOM_R15_RTL)/%,$(LONG_RANDOM_MUTANT)/rtl/%, \
                               $(call long_random_files,r15/penkridge_cfr_15.json))

$(LONG_RANDOM_MUTANT)/rtl/.patched: $(R15_BUILD)/rtl/.patched $(LONG_RANDOM_PATCH)
	rm -rf $(LONG_RANDOM_MUTANT)/rtl
	mkdir -p $(LONG_RANDOM_MUTANT)
	cp -r $(LONG_RANDOM_R15_RTL) $(LONG_RANDOM_MUTANT)/rtl
	cd $(LONG_RANDOM_MUTANT) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(LONG_RANDOM_PATCH)
	touch $@

long-random-mutant: $(LONG_RANDOM_MUTANT)/rtl/.patched $(LONG_RANDOM_CASE)/long_random.exp
	$(call long_random_build,mutant,$(LONG_RANDOM_MUTANT_FILES))
	$(call long_random_run,mutant); \
	observed=$$(sed -n 's/^SUMMARY.* failed windows \([0-9]*\) first \(-\{0,1\}[0-9]*\)$$/\1 \2/p' \
	    $(LONG_RANDOM_MUTANT)/sim.log); \
	expected=$$(sed -n 's/^long random: stuck product bit changes \([0-9]*\) windows, first \(-\{0,1\}[0-9]*\)$$/\1 \2/p' \
	    $(LONG_RANDOM_CASE)/generate.log); \
	echo "long-random-mutant: failed windows, first failed: run '$$observed', model '$$expected'"; \
	[ $$status -ne 0 ] && grep -q '^BENCH FAIL' $(LONG_RANDOM_MUTANT)/sim.log \
	    && grep -m 1 '^MISMATCH' $(LONG_RANDOM_MUTANT)/sim.log | grep -qE '^MISMATCH window [0-9]+ (sample|status word) ' \
	    && [ -n "$$expected" ] && [ "$$observed" = "$$expected" ] \
	    && echo "long-random-mutant: killed in window $${observed#* }"
