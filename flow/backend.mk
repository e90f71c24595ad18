# back-end stages: clock tree, routing, the ECO round, finishing and hand-off views

BACKEND := $(BUILD)/$(TOP)
OPENROAD := openroad -exit -no_init -no_splash
CORNERS := slow typical fast
KIT_SETUP := flow/halmahera_dmc/setup.tcl flow/lib/openroad.tcl
FLOW_SDC := $(wildcard constraints/*.sdc)

.PHONY: cts route finish views eco eco2 eco-final backend-checks \
  check-clock-skew check-clock-slew check-hold-buffers check-topmetal2 check-keepout \
  check-reset-clear check-clock-offset FORCE

FORCE:

# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp lists their md5 sums and is rewritten only when one of them differs.
define content_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run one OpenROAD script into a log, keeping the tool's exit status
define openroad_stage
	set -o pipefail; $(3) $(OPENROAD) $(1) 2>&1 | tee $(2)
endef

# clock tree
CLOCK_SCRIPTS := flow/halmahera_dmc/clock.tcl flow/clock_balance.tcl flow/macro_strips.tcl
CTS_INPUTS := $(BACKEND)/place/place.odb flow/cts.tcl $(CLOCK_SCRIPTS) $(KIT_SETUP) $(FLOW_SDC)

$(BACKEND)/cts/inputs.md5: $(CTS_INPUTS) FORCE
	$(content_stamp)

$(BACKEND)/cts/cts.odb: $(BACKEND)/cts/inputs.md5
	$(call openroad_stage,flow/cts.tcl,$(@D)/cts.log)

cts: $(BACKEND)/cts/cts.odb

# routing
ROUTE_INPUTS := $(BACKEND)/cts/cts.odb flow/route.tcl flow/corner_rc.tcl $(CLOCK_SCRIPTS) $(KIT_SETUP) $(FLOW_SDC)

$(BACKEND)/route/inputs.md5: $(ROUTE_INPUTS) FORCE
	$(content_stamp)

$(BACKEND)/route/route.odb: $(BACKEND)/route/inputs.md5
	$(call openroad_stage,flow/route.tcl,$(@D)/route.log)

route: $(BACKEND)/route/route.odb

# ECO round on the routed database: timing repair on extracted parasitics
ECO_INPUTS := $(BACKEND)/route/route.odb flow/extract.tcl flow/eco.tcl flow/guides.tcl flow/corner_rc.tcl flow/halmahera_dmc/eco.tcl $(CLOCK_SCRIPTS) $(KIT_SETUP) $(FLOW_SDC)

$(BACKEND)/eco/inputs.md5: $(ECO_INPUTS) FORCE
	$(content_stamp)

$(BACKEND)/eco/eco.odb: $(BACKEND)/eco/inputs.md5
	$(call openroad_stage,flow/extract.tcl,$(@D)/extract.log)
	$(call openroad_stage,flow/eco.tcl,$(@D)/eco.log)

eco: $(BACKEND)/eco/eco.odb

# Second ECO round, on the first round's database and extraction. The first
# round's session writes eco.spef right after eco.odb.
ECO2_INPUTS := $(BACKEND)/eco/eco.odb $(filter-out $(BACKEND)/route/route.odb flow/extract.tcl,$(ECO_INPUTS))

$(BACKEND)/eco2/inputs.md5: $(ECO2_INPUTS) FORCE
	$(content_stamp)

$(BACKEND)/eco2/eco.odb: $(BACKEND)/eco2/inputs.md5
	$(call openroad_stage,flow/eco.tcl,$(@D)/eco.log,ECO_ROUND=2)

eco2: $(BACKEND)/eco2/eco.odb

# Last electrical repair on the second round's routes and extraction, with
# only the nets that it changes routed again. The second round's session
# writes eco.spef right after eco.odb.
ECO_FINAL_INPUTS := $(BACKEND)/eco2/eco.odb flow/eco_final.tcl flow/extract_final.tcl flow/clock_trim.tcl flow/guides.tcl flow/corner_rc.tcl $(CLOCK_SCRIPTS) $(KIT_SETUP) $(FLOW_SDC)

$(BACKEND)/eco_final/inputs.md5: $(ECO_FINAL_INPUTS) FORCE
	$(content_stamp)

$(BACKEND)/eco_final/eco.odb: $(BACKEND)/eco_final/inputs.md5
	$(call openroad_stage,flow/eco_final.tcl,$(@D)/eco.log)

eco-final: $(BACKEND)/eco_final/eco.odb

# final database, DEF, netlist, GDS and picture
FINISH_INPUTS := $(BACKEND)/eco_final/eco.odb flow/finish.tcl scripts/stream_gds.py scripts/layout_picture.py $(KIT_SETUP)

$(BACKEND)/finish/inputs.md5: $(FINISH_INPUTS) FORCE
	$(content_stamp)

$(BACKEND)/final/final.gds: $(BACKEND)/finish/inputs.md5
	$(call openroad_stage,flow/finish.tcl,$(BACKEND)/finish/finish.log)

finish: $(BACKEND)/final/final.gds

# own back-end checks on the final layout
# CHECK_DB (a database or DEF), CHECK_GDS and CHECK_SPEF_DIR point the checks
# at another layout. Parasitics default to the hand-off SPEF for the final
# database only, and to placement estimates for any other.
CHECKS := $(BACKEND)/checks
FINAL := $(BACKEND)/final
CHECK_DB ?= $(FINAL)/final.odb
CHECK_GDS ?= $(FINAL)/final.gds
CHECK_SPEF_DIR ?= $(if $(filter $(FINAL)/final.odb,$(CHECK_DB)),$(BACKEND)/views)
CHECK_SLEW_SDC ?=
CHECK_REPORTS ?= $(CHECKS)
CHECK_SPEF := $(foreach corner,$(CORNERS),$(if $(CHECK_SPEF_DIR),$(CHECK_SPEF_DIR)/$(corner).spef))
CHECK_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECK_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# the finishing and view stages write these beside their targets
$(FINAL)/final.odb: $(FINAL)/final.gds ;

# Only the final layout and its views are built first. Any other layout is
# checked as it stands, so that a check never reruns the stage that wrote it.
check_inputs = $(filter $(FINAL)/% $(BACKEND)/views/%,$(1))

check-clock-skew: $(call check_inputs,$(CHECK_DB) $(CHECK_SPEF))
	@mkdir -p $(CHECK_REPORTS)
	python3 scripts/check_clock_skew.py $(CHECK_DB) $(if $(CHECK_SPEF_DIR),--spef-dir $(CHECK_SPEF_DIR)) \
	  --report $(CHECK_REPORTS)/clock_skew.rpt

check-clock-slew: $(call check_inputs,$(CHECK_DB) $(CHECK_SPEF))
	@mkdir -p $(CHECK_REPORTS)
	python3 scripts/check_clock_slew.py $(CHECK_DB) $(if $(CHECK_SPEF_DIR),--spef-dir $(CHECK_SPEF_DIR)) \
	  $(foreach entry,$(CHECK_SLEW_SDC),--sdc $(entry)) --report $(CHECK_REPORTS)/clock_slew.rpt

check-hold-buffers: $(call check_inputs,$(CHECK_DB))
	@mkdir -p $(CHECK_REPORTS)
	set -o pipefail; CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_hold_buffers.tcl 2>&1 | tee $(CHECK_REPORTS)/hold_buffers.rpt

check-topmetal2: $(call check_inputs,$(CHECK_GDS))
	@mkdir -p $(CHECK_REPORTS)
	python3 scripts/check_topmetal2.py $(CHECK_GDS) --report $(CHECK_REPORTS)/topmetal2.rpt

check-keepout: $(call check_inputs,$(CHECK_GDS))
	@mkdir -p $(CHECK_REPORTS)
	python3 scripts/check_keepout.py $(CHECK_GDS) --lef $(CHECK_TECH_LEF) --map $(CHECK_LAYER_MAP) \
	  --report $(CHECK_REPORTS)/keepout.rpt

# Timing sessions in func, one per corner. CHECK_EXTRA_SDC adds constraints
# after the mode's own, as the failing cases in tests/cases do.
CHECK_FUNC_SDC := constraints/func.sdc
CHECK_EXTRA_SDC ?=
CHECK_TIMING_CORNERS := slow fast

define timing_check
	@mkdir -p $(CHECK_REPORTS)
	@status=0; for corner in $(CHECK_TIMING_CORNERS); do \
	  report=$(CHECK_REPORTS)/$(1)_$$corner.rpt; \
	  CHECK_DB=$(CHECK_DB) CHECK_CORNER=$$corner CHECK_SDC="$(CHECK_FUNC_SDC) $(CHECK_EXTRA_SDC)" \
	    CHECK_SPEF=$(if $(CHECK_SPEF_DIR),$(CHECK_SPEF_DIR)/$$corner.spef) \
	    $(OPENROAD) -threads 4 scripts/check_$(1).tcl > $$report 2>&1; \
	  grep -v '^\[' $$report; \
	  grep -q '^check_$(1): PASS$$' $$report || { echo "check_$(1): $$corner: no PASS line, see $$report"; status=1; }; \
	done; exit $$status
endef

# reset assertion through the clear arcs to the logic that keeps running
check-reset-clear: $(call check_inputs,$(CHECK_DB) $(CHECK_SPEF)) $(SRAM_LIBS)
	$(call timing_check,reset_clear)

# the crossings between clk and reg_clk, and the pin offset they allow
check-clock-offset: $(call check_inputs,$(CHECK_DB) $(CHECK_SPEF)) $(SRAM_LIBS)
	$(call timing_check,clock_offset)

backend-checks: check-clock-skew check-clock-slew check-hold-buffers check-topmetal2 check-keepout \
  check-reset-clear check-clock-offset
