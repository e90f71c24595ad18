# hand-off views, each timing model in an OpenROAD session of its own
# VIEWS_DB and VIEWS_DIR point the stage at another layout and folder.
VIEWS_DB ?= $(BACKEND)/final/final.odb
VIEWS_DIR ?= $(BACKEND)/views
VIEWS_THREADS ?= 4
VIEW_MODES := func shift capture
TEST_MODES := shift capture
TEST_CORNERS := slow fast

# a func model is named by its corner alone, a test-mode model by mode and corner
view_model = $(VIEWS_DIR)/$(TOP)_$(if $(filter func,$(1)),,$(1)_)$(2).lib
FUNC_MODELS := $(foreach corner,$(CORNERS),$(call view_model,func,$(corner)))
TEST_MODELS := $(foreach mode,$(TEST_MODES),$(foreach corner,$(TEST_CORNERS),$(call view_model,$(mode),$(corner))))
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_FILES := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v $(VIEW_SDC) $(FUNC_MODELS) $(TEST_MODELS)
VIEWS_INPUTS := $(VIEWS_DB) flow/views.tcl $(KIT_SETUP) $(FLOW_SDC) $(SRAM_LIBS)
VIEWS_ENV := VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS)

.PHONY: views check-views check-abstract-lef check-view-sdc check-liberty-view

$(VIEWS_DIR)/inputs.md5: $(VIEWS_INPUTS) FORCE
	$(content_stamp)

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/inputs.md5
	$(call openroad_stage,flow/views.tcl,$(@D)/abstract.log,$(VIEWS_ENV) VIEW=abstract)

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v: $(VIEWS_DIR)/$(TOP).lef ;

# The func model of each corner extracts that corner's parasitics, which the
# test-mode models read and the slow corner's constraints are resolved on.
$(FUNC_MODELS): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/inputs.md5
	$(call openroad_stage,flow/views.tcl,$(@D)/func_$*.log,$(VIEWS_ENV) VIEW=model MODE=func CORNER=$*)

$(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(corner).spef): $(VIEWS_DIR)/%.spef: $(VIEWS_DIR)/$(TOP)_%.lib ;

$(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEWS_DIR)/$(TOP)_%.lib
	$(call openroad_stage,flow/views.tcl,$(@D)/shift_$*.log,$(VIEWS_ENV) VIEW=model MODE=shift CORNER=$*)

$(VIEWS_DIR)/$(TOP)_capture_%.lib: $(VIEWS_DIR)/$(TOP)_%.lib
	$(call openroad_stage,flow/views.tcl,$(@D)/capture_$*.log,$(VIEWS_ENV) VIEW=model MODE=capture CORNER=$*)

$(VIEW_SDC): $(VIEWS_DIR)/$(TOP)_%.sdc: $(call view_model,func,slow)
	$(call openroad_stage,flow/views.tcl,$(@D)/sdc_$*.log,$(VIEWS_ENV) VIEW=sdc MODE=$*)

views: $(VIEW_FILES)

# checks of the views against the layout that they were written from
# ABSTRACT_LEF, VIEW_SDC_DIR and LIBERTY_VIEW point a check at other files.
ABSTRACT_LEF ?= $(VIEWS_DIR)/$(TOP).lef
VIEW_SDC_DIR ?= $(VIEWS_DIR)
LIBERTY_VIEW_TOLERANCE ?= 0.020
LIBERTY_CHECKS := $(foreach corner,$(CORNERS),func-$(corner)) \
  $(foreach mode,$(TEST_MODES),$(foreach corner,$(TEST_CORNERS),$(mode)-$(corner)))

check-abstract-lef: $(VIEWS_DB) $(ABSTRACT_LEF)
	@mkdir -p $(CHECK_REPORTS)
	set -o pipefail; CHECK_DB=$(VIEWS_DB) CHECK_LEF=$(ABSTRACT_LEF) \
	  $(OPENROAD) scripts/check_abstract_lef.tcl 2>&1 | tee $(CHECK_REPORTS)/abstract_lef.rpt

# each mode keeps its case analysis, and shift its four group clocks
check-view-sdc: $(foreach mode,$(VIEW_MODES),$(VIEW_SDC_DIR)/$(TOP)_$(mode).sdc)
	@mkdir -p $(CHECK_REPORTS)
	python3 scripts/check_view_sdc.py --report $(CHECK_REPORTS)/view_sdc.rpt \
	  $(VIEW_SDC_DIR)/$(TOP)_func.sdc:test_mode=0,scan_en=0:clk,reg_clk \
	  $(VIEW_SDC_DIR)/$(TOP)_shift.sdc:test_mode=1,scan_en=1:test_clk,shift_clk0,shift_clk1,shift_clk2,shift_clk3 \
	  $(VIEW_SDC_DIR)/$(TOP)_capture.sdc:test_mode=1,scan_en=0:test_clk

check-liberty-view: $(addprefix check-liberty-view-,$(LIBERTY_CHECKS))

# one session for each mode and corner, named as MODE-CORNER
check-liberty-view-%: LIBERTY_MODE = $(word 1,$(subst -, ,$*))
check-liberty-view-%: LIBERTY_CORNER = $(word 2,$(subst -, ,$*))
check-liberty-view-%: $(VIEWS_DB) $(FUNC_MODELS) $(TEST_MODELS)
	@mkdir -p $(CHECK_REPORTS)
	set -o pipefail; CHECK_DB=$(VIEWS_DB) CHECK_MODE=$(LIBERTY_MODE) CHECK_CORNER=$(LIBERTY_CORNER) \
	  CHECK_SPEF=$(VIEWS_DIR)/$(LIBERTY_CORNER).spef CHECK_TOLERANCE=$(LIBERTY_VIEW_TOLERANCE) \
	  CHECK_LIBERTY=$(or $(LIBERTY_VIEW),$(call view_model,$(LIBERTY_MODE),$(LIBERTY_CORNER))) \
	  CHECK_THREADS=$(VIEWS_THREADS) $(OPENROAD) scripts/check_liberty_view.tcl 2>&1 | tee $(CHECK_REPORTS)/liberty_view_$*.rpt

check-views: check-abstract-lef check-view-sdc check-liberty-view

# The small views are committed under views/ and sign-off's rebuilt check
# holds them equal to those just built. GDS, netlist and SPEF stay in build/.
COMMITTED_VIEWS := views
VIEW_COPIES := $(VIEWS_DIR)/$(TOP).lef $(VIEW_SDC) $(FUNC_MODELS) $(TEST_MODELS) $(CHAIN_VIEW)

.PHONY: views-copy

views-copy: $(VIEW_COPIES) ir-maps
	mkdir -p $(COMMITTED_VIEWS)/ir
	cp $(VIEW_COPIES) $(COMMITTED_VIEWS)/
	cp $(IR_VIEWS)/*.png $(IR_VIEWS)/*.csv $(COMMITTED_VIEWS)/ir/
