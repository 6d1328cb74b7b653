# Rev D's response link against rev C1's, sequentially from reset with scan off. The same run shows that
# a skid flag which clears while its word is still held fails at the response port, and proves a surviving
# mutant of sign-off's draw (word 3 loading at its write pointer without a push) equal at every output.
.PHONY: revd-link-proof

revd-link-proof: $(REVC1_SRC)/patched $(REVD_SRC)/patched
	tb/formal/revd_response_link.sh $(REVC1_SRC)/rtl/response_link.sv $(REVD_SRC)/rtl/response_link.sv build/formal/revd_response_link
