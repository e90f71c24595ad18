# formal proofs of the sign-off mutation check's survivors

FORMAL := $(BUILD)/formal
FORMAL_MUTANTS := $(abspath $(FORMAL)/mutants)
FORMAL_SBY := sby -f -j 1

# mutant and the RTL file that its script edits
FORMAL_MUTATIONS := \
  regfile_ar_offered:rtl/dmc_regfile.v \
  regfile_ar_valid:rtl/dmc_regfile.v \
  read_buffer_mutant:rtl/dmc_read_buffer.v \
  sram_256x64_read_enable:rtl/dmc_sram_256x64.v \
  sram_256x64_no_read:rtl/dmc_sram_256x64.v \
  arbiter_last_rank_wide:rtl/dmc_arbiter.v \
  arbiter_last_column:rtl/dmc_arbiter.v \
  arbiter_long_rc:rtl/dmc_arbiter.v \
  arbiter_long_rcd:rtl/dmc_arbiter.v \
  axi_front_ninth_read:rtl/dmc_axi_front.v

# job, task and expected result
FORMAL_RUNS := \
  read_buffer_read_enable:read_enable:PASS \
  read_buffer_read_enable:no_read:FAIL \
  read_buffer_read_enable:read_enable_request_changes:FAIL \
  arbiter_survivors:last_rank_wide:PASS \
  arbiter_survivors:last_column:FAIL \
  arbiter_survivors:last_rank_wide_direct_with_traffic:FAIL \
  arbiter_survivors:long_rc:PASS \
  arbiter_survivors:long_rcd:FAIL \
  arbiter_survivors:long_rc_shared_banks:FAIL \
  regfile_ar_offered:ar_offered:PASS \
  regfile_ar_offered:ar_valid:FAIL \
  regfile_ar_offered:ar_offered_split_resets:FAIL \
  axi_front_read_hold:read_hold:PASS \
  axi_front_read_hold:ninth_read:FAIL \
  axi_front_read_hold:read_hold_split_resets:FAIL

.PHONY: formal-mutants formal-survivors

# Each script renames the module and changes exactly one line. A script that
# no longer matches the RTL would give a copy equal to the original, which
# proves nothing, so anything other than two changed lines stops the target.
formal-mutants:
	@mkdir -p $(FORMAL_MUTANTS)
	@for entry in $(FORMAL_MUTATIONS); do \
	  name=$${entry%%:*}; source=$${entry#*:}; \
	  sed -f tests/formal/$$name.sed $$source > $(FORMAL_MUTANTS)/$$name.v || exit 1; \
	  changed=$$(diff $$source $(FORMAL_MUTANTS)/$$name.v | grep -c '^>'); \
	  if [ "$$changed" != 2 ]; then echo "$$name: $$changed lines of $$source changed, 2 expected"; exit 1; fi; \
	done

formal-survivors: formal-mutants
	@passed=0; failed=0; \
	for run in $(FORMAL_RUNS); do \
	  job=$${run%%:*}; rest=$${run#*:}; task=$${rest%%:*}; expected=$${rest#*:}; \
	  work=$(abspath $(FORMAL))/$${job}_$$task; \
	  rm -f $$work/status; \
	  (cd tests/formal && FORMAL_MUTANTS=$(FORMAL_MUTANTS) $(FORMAL_SBY) -d $$work $$job.sby $$task) > $$work.log 2>&1; \
	  result=ERROR; seconds=; \
	  if [ -f $$work/status ]; then read result code seconds < $$work/status; fi; \
	  echo "$$job $$task: $$result, $$expected expected ($${seconds:-?} s)"; \
	  if [ "$$result" = "$$expected" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "formal-survivors: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
