# ============================================================================
# measure.mk - release 1.4 figures for the release 1.5 plan
# ============================================================================

# Included by r15/r15.mk. MEASURE_DESIGN and MEASURE_RTL give another
# release's RTL (release 1.5's for the figures after the change).


include $(PROJECT_ROOT)/tools/units.mk

MEASURE_BUILD     ?= $(PROJECT_ROOT)/build/r15-measure
MEASURE_DESIGN    ?= $(PROJECT_ROOT)/r14/penkridge_cfr_14.json
MEASURE_RTL_FILES  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(MEASURE_DESIGN)"))["files"]))')
MEASURE_RTL       ?= r14-rtl

.PHONY: r15-units r15-schedule

# ----------------------------------------------------------------------------
# Size of each unit
# ----------------------------------------------------------------------------

MEASURE_UNITS      = $(MEASURE_BUILD)/units
MEASURE_THREADS   ?= 8
MEASURE_PIECES     = solver_products solver_scale_products solver_operand_reads
MEASURE_PIECE_SV   = $(PROJECT_ROOT)/r15/units/solver_pieces.sv
MEASURE_PIECE_SDC  = $(PROJECT_ROOT)/r15/units/solver_pieces.sdc

# The block with every module kept, then three regular pieces of the solver
# alone, as a check on the split of its logic by cones
r15-units: $(MEASURE_RTL)
	$(call synthesize_units,$(MEASURE_UNITS),$(MEASURE_RTL_FILES),all,$(MEASURE_THREADS))
	$(MAKE) --no-print-directory -j 1 -C $(PROJECT_ROOT) $(addprefix r15-piece-,$(MEASURE_PIECES))
	$(PYTHON) $(PROJECT_ROOT)/scripts/unit_size.py $(MEASURE_UNITS) \
	    --out $(MEASURE_UNITS)/units.rst --solver-out $(MEASURE_UNITS)/solver.rst \
	    $(foreach piece,$(MEASURE_PIECES),--piece $(MEASURE_UNITS)/$(piece))

r15-piece-%:
	$(call synthesize_units,$(MEASURE_UNITS)/$*,$(MEASURE_PIECE_SV),all,$(MEASURE_THREADS),$*,$(MEASURE_PIECE_SDC))

# ----------------------------------------------------------------------------
# Solver schedule in simulation
# ----------------------------------------------------------------------------

MEASURE_SCHEDULE   = $(MEASURE_BUILD)/schedule

r15-schedule: $(MEASURE_RTL)
	cd $(PROJECT_ROOT) && $(PYTHON) scripts/solver_schedule.py --design $(MEASURE_DESIGN) --out $(MEASURE_SCHEDULE)
