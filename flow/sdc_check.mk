# timing checks of the sign-off modes kept by the flow SDC

.PHONY: check-sdc-modes

SDC_CHECK_DB ?= $(BUILD)/$(TOP)/place/place.odb
SDC_CHECK_FLOW ?= constraints/flow.sdc
SDC_CHECK_REPORTS ?= $(BUILD)/$(TOP)/checks/sdc_modes
SDC_CHECK_THREADS ?= 2

# The database is checked as it stands, so that the check never reruns the
# stage that wrote it. SRAM_LIBS is set in flow/flow.mk, which must be
# included ahead of this file.
check-sdc-modes: $(SRAM_LIBS)
	@mkdir -p $(SDC_CHECK_REPORTS)
	set -o pipefail; CHECK_DB=$(SDC_CHECK_DB) CHECK_FLOW_SDC=$(SDC_CHECK_FLOW) CHECK_REPORTS=$(SDC_CHECK_REPORTS) \
	  CHECK_THREADS=$(SDC_CHECK_THREADS) openroad -exit -no_init -no_splash -threads $(SDC_CHECK_THREADS) \
	  scripts/check_sdc_modes.tcl 2>&1 | tee $(SDC_CHECK_REPORTS)/check.rpt
