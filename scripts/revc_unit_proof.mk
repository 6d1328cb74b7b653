# Rev C's transform engine and drive synthesizer against rev B's, by two proofs on the open solver, each
# with its planted address fault. Both have a conflict budget, so machine load can't turn them undecided.
.PHONY: revc-unit-proof-common-state revc-unit-proof-invariant

# From any state that both units share, with reset released, every register and output stays equal.
revc-unit-proof-common-state: $(REVB_SRC)/patched $(REVC_SRC)/patched
	tb/formal/revc_unit_proof.sh common $(REVB_SRC)/rtl $(REVC_SRC)/rtl build/formal/revc_unit_common_state

# From power-up through the reset, every output bit that rev B determines is equal in rev C.
revc-unit-proof-invariant: $(REVB_SRC)/patched $(REVC_SRC)/patched
	tb/formal/revc_unit_proof.sh invariant $(REVB_SRC)/rtl $(REVC_SRC)/rtl build/formal/revc_unit_invariant
