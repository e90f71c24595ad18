# floorplan settings, read by the floorplan stage and by the floorplan check
FLOORPLAN_UTILIZATION ?= 0.52
FLOORPLAN_ASPECT ?= 1.2

# Die width and height in um, fixed at RTL freeze from the frozen netlist at
# 52% utilization. Set it empty to size the outline from a new netlist.
FLOORPLAN_OUTLINE ?= 2163.84 1803.06

export FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT FLOORPLAN_OUTLINE

CHECK_LAYOUT ?= $(BUILD)/$(TOP)/place/place.odb
CHECK_CHAINS ?= $(BUILD)/$(TOP)/place/chains.txt

.PHONY: check-floorplan

check-floorplan: $(CHECK_LAYOUT)
	CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_CHAINS=$(CHECK_CHAINS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
