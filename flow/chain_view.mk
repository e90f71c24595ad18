# scan chain description, a hand-off view beside the netlist

.PHONY: chain-view

# CHAIN_VIEW_RECORD and CHAIN_VIEW_NETLIST point the view at another layout.
# SCAN_CHAINS takes CHAIN_VIEW for the scan shift simulation.
CHAIN_VIEW ?= $(BUILD)/$(TOP)/views/$(TOP).chains
CHAIN_VIEW_RECORD ?= $(BUILD)/$(TOP)/place/chains.txt
CHAIN_VIEW_NETLIST ?= $(BUILD)/$(TOP)/final/final.v
CHAIN_VIEW_SDC := $(addprefix constraints/,shift_clocks.sdc scan_groups.sdc func.sdc shift.sdc capture.sdc)

# placement writes its chain record, and finishing the netlist, beside their databases
$(BUILD)/$(TOP)/place/chains.txt: $(BUILD)/$(TOP)/place/place.odb ;
$(BUILD)/$(TOP)/final/final.v: $(BUILD)/$(TOP)/final/final.gds ;

$(CHAIN_VIEW): $(CHAIN_VIEW_RECORD) $(CHAIN_VIEW_NETLIST) $(CHAIN_VIEW_SDC) \
  scripts/scan_shift/chain_view.py scripts/scan_shift/chains.py scripts/scan_shift/cell_models.py
	python3 scripts/scan_shift/chain_view.py --chains $(CHAIN_VIEW_RECORD) --netlist $(CHAIN_VIEW_NETLIST) \
	  --constraints constraints --output $@

chain-view: $(CHAIN_VIEW)
