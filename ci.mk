# CONTINUOUS INTEGRATION
# make ci runs every step, even after a failure, and ends with a count.
CI_DIR  := $(BUILD)/ci
CI_JOBS ?= 8
# Releases 1.1 to 1.3 are not run again here. Their function checks read
# RTL, benches, cases and patches that the lock holds, and the few files
# beside them that could change their outcome are held to their released
# content by ci-released, so those checks would only repeat. make signoff
# runs them all, with the flows of every level.
CI_STEPS := ci-model ci-cases ci-released

.PHONY: ci ci-model ci-cases ci-released released-digests ci-function ci-equiv ci-early

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "$$step: passed"; \
	  else \
	    failed=$$((failed + 1)); echo "$$step: FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model against floating point and against the true delays.
ci-model:
	python3 model/check_model.py

# The committed cases are the generator's output.
ci-cases:
	@mkdir -p $(CI_DIR)
	python3 model/make_cases.py > $(CI_DIR)/make_cases.log
	git diff --exit-code --stat -- tests/cases

# The released levels' design description, configurations, own benches
# and planted faults, held to the digests committed with them. The list is
# written by make released-digests, and a change of one of these files
# needs make signoff before it lands.
RELEASED_FUNCTION_FILES := design.json signoff/dcr.toml signoff/dcr_eco1.toml signoff/dcr_spare.toml \
  signoff/dcr_meco1.toml tests/rate_switch/rate_switch_tb.sv tests/reset_x/reset_x_tb.sv \
  tests/faults/clkgen_half_at_full.patch tests/faults/gearbox_drops_pairs.patch \
  tests/faults/regs_rsp_rdata_unheld.patch tests/faults/results_valid_unreset.patch

released-digests:
	sha256sum $(RELEASED_FUNCTION_FILES) > signoff/released.sha256

ci-released:
	sha256sum --check --quiet signoff/released.sha256
	@echo "released levels' function inputs unchanged ($$(wc -l < signoff/released.sha256) files)"

# Sign-off of the function: lock, design description, bench, mutants and,
# from RTL freeze on, coverage.
ci-function:
	signoff run signoff/dcr.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_DIR)/function

# The last netlist of the CI flow, the stitched placement, against the RTL.
# Branches that leave a register unassigned put x into the reference, always
# behind a hold path, and the netlist may take any value there.
ci-equiv: $(BUILD)/place/dcr.odb
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/place/dcr.v EQUIV_GOLDEN_X=dont_care \
	  EQUIV_DIR=$(CI_DIR)/equiv

# Constraints and taps on the placed block, in every mode and corner.
ci-early: $(BUILD)/place/dcr.odb
	signoff run signoff/dcr.toml --early $(BUILD)/place/dcr.def --out $(CI_DIR)/early
