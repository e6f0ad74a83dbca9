# ============================================================================
# measure.mk - release 1.5 register and memory duty for release 1.6
# ============================================================================

# The netlists are read from REGISTER_DUTY_NETLISTS, which a signed-off build
# of release 1.5 may stand in for. The RTL is always the one of make r15-rtl.
REGISTER_DUTY_NETLISTS ?= $(R15_BUILD)
REGISTER_DUTY_OUT      ?= $(FLOW_BUILD)/register-duty
REGISTER_DUTY_CASES    ?= r14/workload r14/crowded r14/random
REGISTER_DUTY_THREADS  ?= 4

.PHONY: register-duty

# Load duty of every register on three cases, with its flops in the
# synthesized netlist and its clock in the routed one, then the memory port
# duty of the same RTL
register-duty: r15-rtl
	$(PYTHON) scripts/register_duty.py --design r15/$(R15_NAME).json --build $(FLOW_BUILD) \
	    --synth $(REGISTER_DUTY_NETLISTS)/synth/penkridge_cfr.v \
	    --routed $(REGISTER_DUTY_NETLISTS)/final/penkridge_cfr.v \
	    --cases $(REGISTER_DUTY_CASES) --threads $(REGISTER_DUTY_THREADS) --out $(REGISTER_DUTY_OUT)/registers
	$(PYTHON) scripts/memory_duty.py --design r15/$(R15_NAME).json --build $(FLOW_BUILD) \
	    --cases $(REGISTER_DUTY_CASES) --threads $(REGISTER_DUTY_THREADS) --out $(REGISTER_DUTY_OUT)/memories
