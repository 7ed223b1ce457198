# ----------------------------------------------------------------------
# ports.mk
# SRAM port gates proved against release 1.0
# ----------------------------------------------------------------------

.PHONY: port-proofs port-proofs-negative

PORT_PROOF_DIR       := $(BUILD)/port_proofs
PORT_PROOF_REFERENCE := d2fc233

port-proofs:
	tests/gating/ports/prove_ports.sh $(PORT_PROOF_DIR)/gated $(PORT_PROOF_REFERENCE)

# Each changed copy must be caught by the assertion that it breaks.
port-proofs-negative:
	status=0; \
	tests/gating/ports/prove_ports.sh $(PORT_PROOF_DIR)/write_select_only $(PORT_PROOF_REFERENCE) \
		tests/gating/ports/write_select_only.patch u_write_check.deselected_edge_follows || status=1; \
	tests/gating/ports/prove_ports.sh $(PORT_PROOF_DIR)/read_select_only $(PORT_PROOF_REFERENCE) \
		tests/gating/ports/read_select_only.patch u_read_check.deselected_edge_follows || status=1; \
	tests/gating/ports/prove_ports.sh $(PORT_PROOF_DIR)/read_on_write_clock $(PORT_PROOF_REFERENCE) \
		tests/gating/ports/read_on_write_clock.patch u_check.read_data_equal || status=1; \
	exit $$status
