# four-state reset check and scan shift simulation

.PHONY: xcheck scan-shift

XCHECK_NETLIST := $(BUILD)/$(TOP)/synth/synth.v
XCHECK_PATCH ?=

xcheck:
	scripts/xcheck/xcheck.sh rtl $(XCHECK_PATCH)
	@if [ -n "$(XCHECK_PATCH)" ]; then exit 0; fi; \
	if [ -f $(XCHECK_NETLIST) ]; then scripts/xcheck/xcheck.sh netlist $(XCHECK_NETLIST); \
	else echo "xcheck: $(XCHECK_NETLIST) not built, so only the RTL was checked"; fi

SCAN_DESIGN ?= $(BUILD)/$(TOP)/place/place.odb
SCAN_CHAINS ?= $(dir $(SCAN_DESIGN))chains.txt

scan-shift: $(SCAN_DESIGN)
	scripts/scan_shift/scan_shift.sh $(SCAN_DESIGN) $(SCAN_CHAINS)
