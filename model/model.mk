# model targets

MODEL_BUILD := $(BUILD)/model
MODEL_TCL := tclsh model/dmc_model.tcl
MURPHI_MODELS := requests arbiter
MURPHI_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MURPHI_MODELS))
MURPHI_SECONDS := 300

.PHONY: model model-tables model-check

model-tables:
	$(MODEL_TCL) bounds > tests/cases/latency_bound.hex

# every stream in tests/cases must have its expected output
model-check:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_TCL) bounds > $(MODEL_BUILD)/latency_bound.hex
	diff -u tests/cases/latency_bound.hex $(MODEL_BUILD)/latency_bound.hex
	@set -eo pipefail; \
	streams=$$(ls tests/cases/*.stream); \
	for stream in $$streams; do \
	  name=$$(basename $$stream .stream); \
	  $(MODEL_TCL) stream $$stream > $(MODEL_BUILD)/$$name.out; \
	  diff -u tests/cases/$$name.expected $(MODEL_BUILD)/$$name.out; \
	  echo "model-check: $$name matches"; \
	done

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --pack-state off --output $@ $<

$(MURPHI_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# The arbiter model checks the head wait and refresh hold that the reference
# model derives for its own timings, so the two constants must match it.
model: $(MURPHI_VERIFIERS)
	@set -eo pipefail; \
	command=$$(sed -n 's/^ *-- \(tclsh model\/dmc_model.tcl wait .*\)$$/\1/p' model/murphi/arbiter.m); \
	test -n "$$command" || { echo "model: arbiter.m names no wait command"; exit 1; }; \
	figures=$$($$command); \
	for pair in head_wait_cycles:HEAD_WAIT_BOUND refresh_hold_cycles:REFRESH_HOLD_BOUND; do \
	  value=$$(echo "$$figures" | awk -v name=$${pair%%:*} '$$2 == name {print $$3}'); \
	  grep -q "^  $${pair##*:}: $$value;" model/murphi/arbiter.m \
	    || { echo "model: $${pair##*:} in arbiter.m is not $$value from '$$command'"; exit 1; }; \
	done
	@set -o pipefail; \
	for verifier in $(MURPHI_VERIFIERS); do \
	  timeout $(MURPHI_SECONDS) $$verifier > $$verifier.log 2>&1; \
	  status=$$?; \
	  tail -3 $$verifier.log; \
	  if [ $$status -eq 124 ]; then echo "model: $$verifier ran past $(MURPHI_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$verifier.log; then \
	    echo "model: $$verifier failed, see $$verifier.log"; exit 1; \
	  fi; \
	done
