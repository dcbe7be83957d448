# Disconnects the capture flop of read bit 17 of bank 2 in a copy of the
# slice netlist for scripts/bank_report, so that the bit reaches no flop.
/capture_word\[2\]\[17\]\$_DFF[A-Z_]* *(/,/;/s/\.D([^)]*)/.D()/
