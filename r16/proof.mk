# ============================================================================
# proof.mk - release 1.6's registers proved against release 1.5
# ============================================================================

.PHONY: proof-r16 proof-r16-selftest

R16_PROOF_BUILD ?= $(R16_BUILD)/proof
R16_PROOF_BANKS ?= $(PROJECT_ROOT)/r16/checks/banks.tsv
R16_PROOF_JOBS  ?= 4

# The pursuit controller's three timer flops exist in release 1.6 alone. They
# drive only gate enables, which the gate checks and enable mutants cover.
R16_PROOF_NEW = u_pursuit_ctrl.select_ahead:enable-of-the-picks-gate \
                u_pursuit_ctrl.stream_enable:enable-of-the-operand-gates \
                u_pursuit_ctrl.tree_enable:enable-of-the-tree-gates

gate_proof = $(PYTHON) scripts/gate_proof.py --banks $(R16_PROOF_BANKS) --jobs $(R16_PROOF_JOBS) \
             $(addprefix --new ,$(R16_PROOF_NEW))

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Every register of release 1.6 against release 1.5, with the checked banks
# as cut points. gate_proof.tsv in the folder is the proof result file that
# gate-proof-r16 takes as R16_PROOFS.
proof-r16: r15-rtl r16-rtl
	$(gate_proof) --out $(R16_PROOF_BUILD)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Two bad inputs. The egress word gate opened by read_1 alone must fail the
# proof of u_egress.word_2. load_done reading stage_index[17] a cycle late,
# in both releases, reads a checked bank outside its reader condition: the
# cut points cannot see it, and the proof with reader conditions must.
R16_PROOF_SELFTEST = $(R16_PROOF_BUILD)-selftest
late_read          = (stage_valid[LAST] \&\& stage_index[LAST-1] == entry_count

proof-r16-selftest: r15-rtl r16-rtl
	rm -rf $(R16_PROOF_SELFTEST)
	mkdir -p $(R16_PROOF_SELFTEST)
	cp -r $(R16_BUILD)/rtl $(R16_PROOF_SELFTEST)/word_gate
	sed -i 's/\.enable    (status_1 | read_1),/.enable    (read_1),/' $(R16_PROOF_SELFTEST)/word_gate/cfr_egress.sv
	! cmp -s $(R16_BUILD)/rtl/cfr_egress.sv $(R16_PROOF_SELFTEST)/word_gate/cfr_egress.sv
	! $(gate_proof) --rtl $(R16_PROOF_SELFTEST)/word_gate --out $(R16_PROOF_SELFTEST)/word_gate/proof \
	    > $(R16_PROOF_SELFTEST)/word_gate.log 2>&1
	grep -E '^u_egress\.word_2 +FAILED ' $(R16_PROOF_SELFTEST)/word_gate/proof/gate_proof.txt
	cp -r $(R15_BUILD)/rtl $(R16_PROOF_SELFTEST)/late_read15
	cp -r $(R16_BUILD)/rtl $(R16_PROOF_SELFTEST)/late_read16
	for release in 15 16; do \
	    sed -i 's/(stage_valid\[LAST-1\] && stage_index\[LAST-1\] == entry_count/$(late_read)/' \
	        $(R16_PROOF_SELFTEST)/late_read$$release/cfr_loader.sv || exit 1; done
	! cmp -s $(R15_BUILD)/rtl/cfr_loader.sv $(R16_PROOF_SELFTEST)/late_read15/cfr_loader.sv
	! cmp -s $(R16_BUILD)/rtl/cfr_loader.sv $(R16_PROOF_SELFTEST)/late_read16/cfr_loader.sv
	$(gate_proof) --reference-rtl $(R16_PROOF_SELFTEST)/late_read15 --rtl $(R16_PROOF_SELFTEST)/late_read16 \
	    --out $(R16_PROOF_SELFTEST)/late_read/proof > $(R16_PROOF_SELFTEST)/late_read.log 2>&1 || true
	grep -E '^u_loader\.load_done +proved equal +differs ' $(R16_PROOF_SELFTEST)/late_read/proof/gate_proof.txt
	@echo "proof-r16-selftest: both bad inputs were found"
