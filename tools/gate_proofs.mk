# ============================================================================
# gate_proofs.mk   Proofs of the coarse clock gates
# ============================================================================

GATE_WORK   ?= build/gate_proofs
GATE_OPEN   := tests/formal/hsd_clock_gate_open.v
GATE_FAULT  := tests/faults/decoder_clock_retiring.patch
GATE_CELLS  := u_core_gate.u_cell u_decoder_gate.u_cell u_predictor_gate.u_cell

.PHONY: gate-proofs gate-proofs-selftest

# $(call gate_proof,WORK_DIR,RTL_FILES)
gate_proof = GATE_TOP=$(TOP) GATE_LANES=$(LANES) GATE_LIBS="$(CELL_LIB) $(SRAM_LIBS)" \
    GATE_NAMES="$(GATE_CELLS)" tools/gate_proofs.sh $(1) $(GATE_OPEN) $(2)

gate-proofs:
	$(call gate_proof,$(GATE_WORK)/head,$(RTL_FILES))

# The fault drops the term of the decoder's clock request that covers the
# accumulator write-back, so both the register of that term and the write
# enable of the accumulator memory must be among the differences found
gate-proofs-selftest:
	rm -rf $(GATE_WORK)/fault_src
	mkdir -p $(GATE_WORK)/fault_src
	cp --parents $(RTL_FILES) $(GATE_WORK)/fault_src/
	patch -d $(GATE_WORK)/fault_src -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -s < $(GATE_FAULT)
	if $(call gate_proof,$(GATE_WORK)/fault,$(addprefix $(GATE_WORK)/fault_src/,$(RTL_FILES))) \
	    > $(GATE_WORK)/fault.log 2>&1; then cat $(GATE_WORK)/fault.log; exit 1; fi
	grep -h "Verdict\|^proof:\|^gate_proofs:" $(GATE_WORK)/fault.log
	grep -q "eqcheck exit 1 " $(GATE_WORK)/fault.log
	grep -q "Found difference for PO: u_decoder.retiring_reg:data" $(GATE_WORK)/fault.log
	grep -q "Found difference for PO: u_decoder.u_accumulators.u_macro.B_MEN" $(GATE_WORK)/fault.log
	@echo "gate proofs: the dropped term was found in its register and its memory"
