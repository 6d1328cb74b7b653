# Rev D's response link against rev C1's, sequentially from reset with scan off. The same run shows that
# a skid flag which clears while its word is still held fails at the response port, and proves a surviving
# mutant of sign-off's draw (word 3 loading at its write pointer without a push) equal at every output.
.PHONY: revd-link-proof

revd-link-proof: $(REVC1_SRC)/patched $(REVD_SRC)/patched
	tb/formal/revd_response_link.sh $(REVC1_SRC)/rtl/response_link.sv $(REVD_SRC)/rtl/response_link.sv build/formal/revd_response_link

# The other surviving mutant of sign-off's draw, the table access's readback select gate on the inverted
# clock, proved equal to rev D's unit at every output, and seen to differ once a readback may start while
# one is active.
.PHONY: revd-readback-select-proof
revd-readback-select-proof: $(REVD_SRC)/patched
	tb/formal/revd_readback_select.sh $(REVD_SRC)/rtl/table_access.sv build/formal/revd_readback_select
