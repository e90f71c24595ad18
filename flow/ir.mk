# IR drop targets

.PHONY: ir ir-shift ir-func ir-maps

IR_BUILD ?= $(BUILD)/ir
IR_VIEWS ?= $(BUILD)/$(TOP)/views/ir
# final database, which make then builds first (a wildcard is resolved when
# make reads this file, and on a clean checkout it chose the placed one)
IR_DB ?= $(BUILD)/$(TOP)/final/final.odb
IR_SETTINGS ?= scripts/ir/settings.tcl
IR_SCALE := 1.25
IR_LIMIT := 2.0
IR_THREADS ?= 4
IR_OPENROAD := openroad -no_init -no_splash -exit -threads $(IR_THREADS)
IR_COMMON := $(IR_DB) $(IR_SETTINGS) scripts/ir/ir_drop.tcl flow/halmahera_dmc/setup.tcl $(wildcard constraints/*.sdc)

# workload activity from the testbench's write stream
IR_TRACE := $(IR_BUILD)/trace
IR_BENCH_FILES := $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
IR_PERIOD_NS := $(shell python3 -c 'import json;print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

$(IR_TRACE)/sim: scripts/ir/workload_trace.sv $(IR_BENCH_FILES) $(RTL_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --trace-saif --top-module workload_trace -j 4 -Mdir $(@D)/obj -o ../sim \
	  scripts/ir/workload_trace.sv $(IR_BENCH_FILES) $(RTL_FILES) $(KIT_MODELS) > $(@D)/build.log

$(IR_TRACE)/activity.txt: $(IR_TRACE)/sim scripts/ir/saif_activity.py
	rm -f $(@D)/workload.saif $@
	timeout 600 $(IR_TRACE)/sim +test=workload +period_ns=$(IR_PERIOD_NS) +saif=$(@D)/workload.saif > $(@D)/workload.log
	python3 scripts/ir/saif_activity.py $(@D)/workload.saif $(@D)/workload.log $@

# grid analysis, one folder per mode
$(IR_BUILD)/shift/ir.log: $(IR_COMMON) scripts/ir/shift.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	set -o pipefail; IR_DB=$(IR_DB) IR_SETTINGS=$(IR_SETTINGS) IR_MODE=scripts/ir/shift.tcl IR_OUT=$(@D) \
	  $(IR_OPENROAD) scripts/ir/ir_drop.tcl 2>&1 | tee $@.part
	mv $@.part $@

$(IR_BUILD)/func/ir.log: $(IR_COMMON) scripts/ir/func.tcl $(IR_TRACE)/activity.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	set -o pipefail; IR_DB=$(IR_DB) IR_SETTINGS=$(IR_SETTINGS) IR_MODE=scripts/ir/func.tcl IR_OUT=$(@D) \
	  IR_ACTIVITY=$(IR_TRACE)/activity.txt $(IR_OPENROAD) scripts/ir/ir_drop.tcl 2>&1 | tee $@.part
	mv $@.part $@

ir-shift: $(IR_BUILD)/shift/ir.log
	python3 scripts/ir/ir_check.py --scale $(IR_SCALE) --limit $(IR_LIMIT) $(IR_BUILD)/shift

ir-func: $(IR_BUILD)/func/ir.log
	python3 scripts/ir/ir_check.py --scale $(IR_SCALE) --limit $(IR_LIMIT) $(IR_BUILD)/func

ir: $(IR_BUILD)/shift/ir.log $(IR_BUILD)/func/ir.log
	python3 scripts/ir/ir_check.py --scale $(IR_SCALE) --limit $(IR_LIMIT) $(IR_BUILD)/shift $(IR_BUILD)/func

# a picture and a table of tiles for each mode and rail, handed over with the views
ir-maps: $(IR_BUILD)/shift/ir.log $(IR_BUILD)/func/ir.log
	@mkdir -p $(IR_VIEWS)
	for mode in shift func; do \
	  for net in VDD VSS; do \
	    python3 scripts/ir/ir_map.py --scale $(IR_SCALE) --net $$net --data $(IR_VIEWS)/$${mode}_$$net.csv \
	      $(IR_BUILD)/$$mode $(IR_VIEWS)/$${mode}_$$net.png || exit 1; \
	  done; \
	done
