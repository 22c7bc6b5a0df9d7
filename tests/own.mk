# Scan shift and four-state simulations

SCAN_PART_NETLIST ?= build/xpt_partition/final.v
SCAN_TOP_NETLIST  ?= build/muhabura_xpt/final.v

.PHONY: scan-shift-part scan-shift-top four-state own-tests

# Shift a pattern through every chain of the scan-stitched netlists
scan-shift-part:
	scripts/scan_shift.sh xpt_partition $(SCAN_PART_NETLIST)

scan-shift-top:
	scripts/scan_shift.sh muhabura_xpt $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)

# Check that no control output of the RTL is unknown after reset
four-state:
	scripts/four_state.sh

# Show that both simulations fail on broken inputs
own-tests:
	tests/scan_shift.sh
	tests/four_state.sh
