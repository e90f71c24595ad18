# flow targets

.PHONY: synth floorplan scan pdn place ci-flow FORCE

FLOW_DIR := $(BUILD)/$(TOP)
OUTSTANDING ?= 8
FLOW_OPENROAD := openroad -no_init -no_splash -exit -threads 4
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLOW_RTL := $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_PERIOD := $(shell python3 -c 'import json;print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
FLOW_COMMON := flow/halmahera_dmc/setup.tcl $(sort $(wildcard flow/lib/*))

-include flow/halmahera_dmc/floorplan.mk

# The SRAM views state the output capacitance limit in farads under a pF unit,
# so that every load breaks it. The flow reads copies that give it as 0.064 pF,
# the top of the views' own load tables.
SRAM_LIBS := $(foreach view,$(notdir $(wildcard $(PLATFORM_LIB)/RM_IHPSG13_1P_64x64_c2_bm_bist_*.lib $(PLATFORM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_*.lib)),$(FLOW_DIR)/lib/$(view))

$(FLOW_DIR)/lib/%.lib: $(PLATFORM_LIB)/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# Each stage reruns when the content of its inputs changes: the stamp is
# rewritten only when the md5 sums differ, and the stage depends on the stamp.
define write_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/synth/inputs.md5: $(SRAM_LIBS) FORCE
	$(call write_stamp,$(FLOW_COMMON) $(FLOW_RTL) $(SRAM_LIBS) flow/synth.tcl,OUTSTANDING=$(OUTSTANDING) PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/synth/synth.v: $(FLOW_DIR)/synth/inputs.md5
	OUTSTANDING=$(OUTSTANDING) yosys -q -c flow/synth.tcl -l $(@D)/synth.log > /dev/null
	grep '^cells:' $(@D)/synth.log

$(FLOW_DIR)/floorplan/inputs.md5: $(FLOW_DIR)/synth/synth.v FORCE
	$(call write_stamp,$(FLOW_COMMON) $< $(wildcard flow/halmahera_dmc/floorplan*),$(FLOORPLAN_UTILIZATION) $(FLOORPLAN_ASPECT) $(FLOORPLAN_OUTLINE))

$(FLOW_DIR)/floorplan/floorplan.odb: $(FLOW_DIR)/floorplan/inputs.md5
	set -o pipefail; $(FLOW_OPENROAD) flow/halmahera_dmc/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(FLOW_DIR)/scan/inputs.md5: $(FLOW_DIR)/floorplan/floorplan.odb FORCE
	$(call write_stamp,$(FLOW_COMMON) $< $(FLOW_DIR)/synth/non_scan.txt flow/scan.tcl)

$(FLOW_DIR)/scan/scan.odb: $(FLOW_DIR)/scan/inputs.md5
	set -o pipefail; $(FLOW_OPENROAD) flow/scan.tcl 2>&1 | tee $(@D)/scan.log

$(FLOW_DIR)/pdn/inputs.md5: $(FLOW_DIR)/scan/scan.odb FORCE
	$(call write_stamp,$(FLOW_COMMON) $< $(wildcard flow/halmahera_dmc/pdn*.tcl))

$(FLOW_DIR)/pdn/pdn.odb: $(FLOW_DIR)/pdn/inputs.md5
	set -o pipefail; $(FLOW_OPENROAD) flow/halmahera_dmc/pdn.tcl 2>&1 | tee $(@D)/pdn.log

$(FLOW_DIR)/place/inputs.md5: $(FLOW_DIR)/pdn/pdn.odb FORCE
	$(call write_stamp,$(FLOW_COMMON) $< $(sort $(wildcard constraints/*.sdc)) flow/place.tcl)

$(FLOW_DIR)/place/place.odb: $(FLOW_DIR)/place/inputs.md5
	set -o pipefail; $(FLOW_OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/place.log

synth: $(FLOW_DIR)/synth/synth.v
floorplan: $(FLOW_DIR)/floorplan/floorplan.odb
scan: $(FLOW_DIR)/scan/scan.odb
pdn: $(FLOW_DIR)/pdn/pdn.odb
place: $(FLOW_DIR)/place/place.odb

# The place stage itself stops on an unconstrained endpoint, an illegal macro or
# a floating supply. OpenSTA only warns when a name in a constraint matches
# nothing, so those warnings fail here.
ci-flow: place
	@if grep -H -E '\[WARNING STA-[0-9]+\] .* not found\.' $(FLOW_DIR)/*/*.log; then \
	  echo "ci-flow: a constraint names an object that does not exist"; exit 1; fi
	$(MAKE) early
