# ============================================================================
# long_status.mk - long run past window 32,768 and its mutant
# ============================================================================

# Included by the Makefile after r14/r14.mk. Neither target is part of
# make test, because each run simulates about 14.7 million cycles.

.PHONY: long-status long-status-mutant

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The design's "files" list is simulated, after its RTL target has made them.
LONG_STATUS_DESIGN  ?= r14/penkridge_cfr_14.json
LONG_STATUS_RTL     ?= r14-rtl
LONG_STATUS_RELEASE ?= 1.4
LONG_STATUS_SECONDS ?= 3600

LONG_STATUS_BUILD    = build/long-status
LONG_STATUS_NAME     = $(basename $(notdir $(LONG_STATUS_DESIGN)))
LONG_STATUS_MUTANT   = $(LONG_STATUS_BUILD)/mutant
LONG_STATUS_PATCH    = r15/status_select_mutant.patch
LONG_STATUS_R14_RTL  = build/r14/rtl

long_status_files    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

# ----------------------------------------------------------------------------
# Stimulus and expected beats
# ----------------------------------------------------------------------------

# The model runs over the whole stimulus, in about two minutes.
$(LONG_STATUS_BUILD)/case-%/long_status.exp: scripts/long_status.py model/cfr_model.py model/gen_cases.py
	mkdir -p $(@D)
	$(PYTHON) scripts/long_status.py --release $* --out $(@D) > $(@D)/generate.log 2>&1 \
	    || { tail -n 20 $(@D)/generate.log; exit 1; }
	cat $(@D)/generate.log

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# $(call long_status_build,NAME,FILES): the testbench on FILES, built in
# $(LONG_STATUS_BUILD)/NAME/obj
long_status_build = mkdir -p $(LONG_STATUS_BUILD)/$(1) && start=$$(date +%s) && \
                    verilator --binary --timing -Wno-fatal -j 4 --top-module long_status_tb \
                        -Mdir $(LONG_STATUS_BUILD)/$(1)/obj -o long_status_tb \
                        macros/*.v $(2) tb/long_status_tb.sv > $(LONG_STATUS_BUILD)/$(1)/build.log 2>&1 \
                    || { tail -n 30 $(LONG_STATUS_BUILD)/$(1)/build.log; exit 1; }; \
                    echo "$(1): build $$(( $$(date +%s) - start )) s" | tee $(LONG_STATUS_BUILD)/$(1)/time.txt

# $(call long_status_run,NAME,CASE): one run of that build on the case in
# folder CASE, its log in NAME/sim.log and its exit status in $$status
long_status_run = start=$$(date +%s); \
                  timeout $(LONG_STATUS_SECONDS) $(LONG_STATUS_BUILD)/$(1)/obj/long_status_tb \
                      +stim=$(2)/long_status.stim +exp=$(2)/long_status.exp +period_ns=1.1626 \
                      > $(LONG_STATUS_BUILD)/$(1)/sim.log 2>&1; \
                  status=$$?; \
                  echo "$(1): run $$(( $$(date +%s) - start )) s, exit status $$status" \
                      | tee -a $(LONG_STATUS_BUILD)/$(1)/time.txt; \
                  grep -E '^(MISMATCH|CHECKED window 3276[6-9]|CHECKED window 32770|SUMMARY|BENCH)' \
                      $(LONG_STATUS_BUILD)/$(1)/sim.log

# ----------------------------------------------------------------------------
# Long run
# ----------------------------------------------------------------------------

# Passes on exit status 0 with the pass line last, ahead of the simulator's
# own trailer
long-status: $(LONG_STATUS_RTL) $(LONG_STATUS_BUILD)/case-$(LONG_STATUS_RELEASE)/long_status.exp
	$(call long_status_build,$(LONG_STATUS_NAME),$(call long_status_files,$(LONG_STATUS_DESIGN)))
	$(call long_status_run,$(LONG_STATUS_NAME),$(LONG_STATUS_BUILD)/case-$(LONG_STATUS_RELEASE)); \
	[ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(LONG_STATUS_BUILD)/$(LONG_STATUS_NAME)/sim.log | tail -n 1)" = "BENCH PASS" ]

# ----------------------------------------------------------------------------
# Mutant
# ----------------------------------------------------------------------------

# Release 1.4's RTL with the egress status select held at 0, so that status
# words pass the symmetric rule. The target passes only if the run fails and
# its first mismatch is status word 0 of window 32,768.
LONG_STATUS_MUTANT_FILES = $(patsubst $(LONG_STATUS_R14_RTL)/%,$(LONG_STATUS_MUTANT)/rtl/%, \
                               $(call long_status_files,r14/penkridge_cfr_14.json))

$(LONG_STATUS_MUTANT)/rtl/.patched: $(R14_BUILD)/rtl/.patched $(LONG_STATUS_PATCH)
	rm -rf $(LONG_STATUS_MUTANT)/rtl
	mkdir -p $(LONG_STATUS_MUTANT)
	cp -r $(LONG_STATUS_R14_RTL) $(LONG_STATUS_MUTANT)/rtl
	cd $(LONG_STATUS_MUTANT) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(LONG_STATUS_PATCH)
	touch $@

long-status-mutant: $(LONG_STATUS_MUTANT)/rtl/.patched $(LONG_STATUS_BUILD)/case-1.4/long_status.exp
	$(call long_status_build,mutant,$(LONG_STATUS_MUTANT_FILES))
	$(call long_status_run,mutant,$(LONG_STATUS_BUILD)/case-1.4); \
	[ $$status -ne 0 ] && grep -q '^BENCH FAIL' $(LONG_STATUS_MUTANT)/sim.log \
	    && grep -m 1 '^MISMATCH' $(LONG_STATUS_MUTANT)/sim.log | grep -q '^MISMATCH window 32768 status word 0 ' \
	    && echo "long-status-mutant: killed at status word 0 of window 32768"
