# four-state reset check and scan shift simulation

.PHONY: xcheck scan-shift

XCHECK_NETLIST ?= $(BUILD)/$(TOP)/final/final.v
XCHECK_PATCH ?=

xcheck:
	scripts/xcheck/xcheck.sh rtl $(XCHECK_PATCH)
	@if [ -n "$(XCHECK_PATCH)" ]; then exit 0; fi; \
	scripts/xcheck/xcheck.sh netlist $(XCHECK_NETLIST)

SCAN_DESIGN ?= $(BUILD)/$(TOP)/final/final.odb
SCAN_CHAINS ?= $(CHAIN_VIEW)

scan-shift: $(SCAN_DESIGN) $(SCAN_CHAINS)
	scripts/scan_shift/scan_shift.sh $(SCAN_DESIGN) $(SCAN_CHAINS)
