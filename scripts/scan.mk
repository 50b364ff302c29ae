# scan shift simulation
# SCAN_STAGE selects the netlist: 6_final is the flow's final one, and an
# earlier stage's is written from its database.
SCAN_STAGE ?= 6_final
SCAN_LEVELS ?= corsica_bank corsica_alloc corsica_pb

.PHONY: scan-shift scan-shift-fails

scan-shift:
	scripts/scan_shift.sh --stage $(SCAN_STAGE) $(SCAN_LEVELS)

# Each case breaks one chain, and the script must fail on it: two in the
# bank's netlist, and the top's lockup latch replaced by a buffer.
scan-shift-fails:
	@mkdir -p build/scan_shift
	! scripts/scan_shift.sh --stage $(SCAN_STAGE) --inject open_si corsica_bank > build/scan_shift/open_si.log
	grep "^SCAN_SHIFT FAIL corsica_bank" build/scan_shift/open_si.log
	grep "^corsica_bank chain [0-9]* (corsica_bank): X on scan_out" build/scan_shift/open_si.log
	! scripts/scan_shift.sh --stage $(SCAN_STAGE) --inject short_chain corsica_bank > build/scan_shift/short_chain.log
	grep "^SCAN_SHIFT FAIL corsica_bank" build/scan_shift/short_chain.log
	grep "^corsica_bank corsica_bank: chains hold" build/scan_shift/short_chain.log
	! scripts/scan_shift.sh --stage $(SCAN_STAGE) --inject no_lockup corsica_pb > build/scan_shift/no_lockup.log
	grep "^SCAN_SHIFT FAIL corsica_pb" build/scan_shift/no_lockup.log
	grep "^corsica_pb chain [0-9]* (corsica_pb): pattern arrives after .* a stage passed a bit through" build/scan_shift/no_lockup.log
