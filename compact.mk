# COMPACT DERIVATIVE (RELEASE 3.2)
# Revision 0x06 in the derivative's outline. The same stages run in
# build/compact with the settings of flow/settings_compact.tcl, which include
# release 2.0's. Pin order is release 2.0's, the pin positions and the
# outline are release 3.0's.

# REVISION 0x06
# Revision 0x04 with the response held through an SMPCLK reset and the
# record's validity taken over its whole average and its reference's lines
# (0x05), and with averages and reference results kept to one pairing and
# one search (0x06). The patches in eco/rev05/ and eco/rev06/ stack on those
# of 0x02 to 0x04 in a copy under build/rev06/src. Release 3.1, revision
# 0x05 alone, is built at commit fd6dc3a.
REV05_PATCHES := $(LP_PATCHES) $(sort $(wildcard eco/rev05/*.patch))
REV06 := build/rev06
REV06_SRC := $(REV06)/src
REV06_PATCHES := $(REV05_PATCHES) $(sort $(wildcard eco/rev06/*.patch))
REV06_DESIGN := $(REV06_SRC)/design.json

$(REV06_SRC)/inputs.sha: FORCE $(ECO_COPIED) $(REV06_PATCHES)
	$(inputs_hash)

$(REV06_DESIGN): $(REV06_SRC)/inputs.sha
	$(call patched_copy,$(REV06_SRC),$(REV06_PATCHES),rev06)

rev06-src: $(REV06_DESIGN)

REV06_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(REV06_DESIGN)'))['files']))")

# LAYOUT
COMPACT ?= build/compact
COMPACT_VARIANT ?= compact
COMPACT_EXTRA := flow/settings_lp.tcl $(if $(filter-out compact,$(COMPACT_VARIANT)),flow/settings_compact.tcl)

COMPACT_FLOW = $(MAKE) --no-print-directory BUILD=$(COMPACT) NETLIST=$(REV06_SYNTH_NETLIST) FLOW_VARIANT=$(COMPACT_VARIANT) \
  FLOW_EXTRA="$(COMPACT_EXTRA)" SPARE_FROM_ODB=$(COMPACT)/eco/dcr.odb SPARE_FROM_DEF=$(COMPACT)/final/dcr.def \
  SPARE_START=eco


compact-grt: $(REV06_DESIGN)
	$(MAKE) --no-print-directory rev06-synth
	$(COMPACT_FLOW) grt

compact-layout: $(REV06_DESIGN)
	$(MAKE) --no-print-directory rev06-synth
	$(COMPACT_FLOW) grt
	$(COMPACT_FLOW) -k route eco spare spare-gds spare-views

compact-image:
	$(COMPACT_FLOW) image spare-image

# The trial's picture of the placed units.
compact-units-image:
	$(COMPACT_FLOW) $(COMPACT)/place/units.png

# OWN SCRIPTS
# The layout's own checks run on the compact block, and the simulations of
# the RTL on revision 0x06.
compact-scan:
	$(COMPACT_FLOW) spare-scan

compact-spare-check:
	$(COMPACT_FLOW) spare-check

compact-spare-check-faults:
	$(COMPACT_FLOW) spare-check-faults

compact-clock-report:
	$(COMPACT_FLOW) spare-clock-report

compact-clock-breakdown:
	$(COMPACT_FLOW) clock-breakdown CLOCK_DEF=$(COMPACT)/spare/final/dcr.def CLOCK_DIR=$(COMPACT)/spare/clock

# The floorplan and placement stages at the derivative's 60 %, then the
# final block with its spares.
compact-check-floorplan:
	@status=0; $(COMPACT_FLOW) check-floorplan || status=1; $(COMPACT_FLOW) spare-check-floorplan || status=1; exit $$status

# Against release 2.0's target of 44 %, the same check must fail on the
# compact floorplan's utilization.
compact-check-floorplan-target:
	@mkdir -p $(COMPACT)/check
	@log=$(COMPACT)/check/target_44.log; \
	if $(MAKE) --no-print-directory BUILD=$(COMPACT) NETLIST=$(REV06_SYNTH_NETLIST) FLOW_VARIANT=lp \
	  compact-floorplan-check-lp > $$log 2>&1; then \
	  echo "FAIL: the floorplan check passed the compact outline against 44 %"; exit 1; \
	elif grep -q '^FAIL utilization: .*(target 44.0 ' $$log; then \
	  echo "PASS: $$(grep -m1 '^FAIL utilization' $$log)"; \
	else echo "FAIL: the check failed, but not on utilization"; tail -n 5 $$log; exit 1; fi

compact-floorplan-check-lp:
	@mkdir -p $(BUILD)/check
	$(STAGE_ENV) CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/floorplan/dcr.def \
	  $(PNR) scripts/check_floorplan.tcl < /dev/null > $(BUILD)/check/floorplan_lp.log 2>&1 || true
	@grep -E '^(PASS|FAIL|NOT CHECKED|[0-9]+ failed)' $(BUILD)/check/floorplan_lp.log
	@grep -q '^0 failed$$' $(BUILD)/check/floorplan_lp.log

# The feed points of the IR analysis, at the strap ends of the compact
# outline, are committed in their own file.
COMPACT_SOURCES_TOML := signoff/dcr_compact.sources.toml

compact-power-sources:
	$(COMPACT_FLOW) $(COMPACT)/sources/dcr.sources.toml
	cp $(COMPACT)/sources/dcr.sources.toml $(COMPACT_SOURCES_TOML)

compact-sources:
	$(COMPACT_FLOW) $(COMPACT)/sources/dcr.sources.toml
	@cmp $(COMPACT)/sources/dcr.sources.toml $(COMPACT_SOURCES_TOML) \
	  || { echo "$(COMPACT_SOURCES_TOML) differs from the straps of the compact block: run make compact-power-sources"; exit 1; }

compact-rate-switch: $(REV06_DESIGN)
	$(MAKE) --no-print-directory rate-switch RTL_LIST="$(REV06_RTL)" OWN_DIR=$(COMPACT)/own \
	  RATE_SWITCH_TB=$(REV06_SRC)/tests/rate_switch/rate_switch_tb.sv

compact-reset-x: $(REV06_DESIGN)
	$(MAKE) --no-print-directory reset-x RTL_LIST="$(REV06_RTL)" OWN_DIR=$(COMPACT)/own \
	  RESET_X_TB=$(REV06_SRC)/tests/reset_x/reset_x_tb.sv

compact-counters: $(REV06_DESIGN)
	@mkdir -p $(COMPACT)/own
	$(call counters_sim,$(REV06_SRC)/rtl/dcr_regs.v $(REV06_SRC)/rtl/dcr_sync2.v,$(REV06_SRC)/tests/counters/counters_tb.sv,$(COMPACT)/own)

compact-port-clocks: $(REV06_DESIGN)
	$(call port_clocks_sim,$(REV06_RTL),$(REV06_SRC)/tb/dcr_tb.sv,workload,$(COMPACT)/own)
	$(call port_clocks_sim,$(REV06_RTL),$(REV06_SRC)/tb/dcr_tb.sv,half,$(COMPACT)/own)
	$(call port_clocks_sim,$(REV06_RTL),$(REV06_SRC)/tb/dcr_tb.sv,regs,$(COMPACT)/own)

# The monitor must fail on the faults of release 2.0's check, planted in
# revision 0x06's wrappers.
compact-port-clocks-faults: $(REV06_DESIGN)
	@for fault in $(PORT_CLOCK_FAULTS); do \
	  rm -rf $(COMPACT)/fault && mkdir -p $(COMPACT)/fault; \
	  tar -cf - -C $(REV06_SRC) rtl | tar -xf - -C $(COMPACT)/fault; \
	  patch -p1 -s -d $(COMPACT)/fault < tests/faults/$$fault.patch || exit 1; \
	  if $(MAKE) --no-print-directory compact-port-clocks-fault > /dev/null 2>&1; then \
	    echo "compact: the port clock monitor passes $$fault"; exit 1; \
	  elif grep -m1 'PORT CLOCKS .* edges in a cycle with enable' $(COMPACT)/fault/port_clocks_regs.log; then \
	    echo "compact: the port clock monitor fails on $$fault"; \
	  else echo "compact: the run fails on $$fault, but not at the port clock monitor"; exit 1; fi; \
	done

compact-port-clocks-fault:
	$(call port_clocks_sim,$(subst $(REV06_SRC)/rtl/,$(COMPACT)/fault/rtl/,$(REV06_RTL)),$(REV06_SRC)/tb/dcr_tb.sv,regs,$(COMPACT)/fault)

# RELEASE 2.0'S PINS
# The compact levels keep release 2.0's pin order, which their sign-off reads
# from release 2.0's routed block. That block is rebuilt here and held to the
# digest of its release run.
lp-reference: $(LP_DESIGN)
	$(MAKE) --no-print-directory lp-synth
	$(LP_FLOW) grt
	$(LP_FLOW) route eco spare
	$(MAKE) --no-print-directory released-defs RELEASED_DEF_ONLY=$(LP_FINAL)/dcr.def

# SIGN-OFF
COMPACT_SIGNOFF_DIR := $(BUILD)/signoff/dcr_compact
COMPACT_HALF_SIGNOFF_DIR := $(BUILD)/signoff/dcr_compact_half

# Release 2.0's block is built beside the compact one. Both read the SRAM
# views for layout, which are written first.
compact-build:
	$(MAKE) --no-print-directory sram-views
	$(MAKE) --no-print-directory -j 2 compact-layout lp-reference

compact-signoff-run:
	signoff run signoff/dcr_compact.toml -j $(SIGNOFF_JOBS) --out $(COMPACT_SIGNOFF_DIR)

compact-half-signoff-run:
	signoff run signoff/dcr_compact_half.toml -j $(SIGNOFF_JOBS) --out $(COMPACT_HALF_SIGNOFF_DIR)

compact-power-compare:
	$(POWER_COMPARE) --full $(COMPACT_SIGNOFF_DIR)/report.json --half $(COMPACT_HALF_SIGNOFF_DIR)/report.json

compact-power-compare-faults:
	@mkdir -p $(COMPACT)/power_faults
	python3 scripts/power_compare_faults.py --full $(COMPACT_SIGNOFF_DIR)/report.json \
	  --half $(COMPACT_HALF_SIGNOFF_DIR)/report.json --out $(COMPACT)/power_faults --check "$(POWER_COMPARE)"

# TRIAL
# The half-mode aim on the compact block: release 3.2's settings with the
# ECO stage's sizing of the worst SMPCLK path (flow/settings_compact_sizing.tcl),
# built into its own folder and timed by the sign-off's slack, electrical and
# power checks on that folder's final block. Release 3.2 does not use it.
COMPACT_SIZING := $(BUILD)/compact_sizing

compact-sizing-trial:
	$(MAKE) --no-print-directory compact-layout COMPACT=$(COMPACT_SIZING) COMPACT_VARIANT=compact_sizing
	signoff run signoff/dcr_compact.toml --only slack,electrical,power -j $(SIGNOFF_JOBS) \
	  -D final=$(COMPACT_SIZING)/spare/final -D base=$(COMPACT_SIZING)/final --out $(BUILD)/signoff/compact_sizing
.PHONY: compact-sizing-trial

# SIGN-OFF LEVELS
# make signoff builds and signs off release 3.2 alone. Release 3.1 is built
# and signed off at commit fd6dc3a, and releases 1.1 to 3.0, with their
# frozen layouts, at commit 547d20b (README).
SIGNOFF_LEVELS := compact compact_half

SIGNOFF_STEPS_compact := compact-build compact-signoff-run compact-sources compact-spare-check compact-spare-check-faults \
  compact-scan compact-rate-switch compact-reset-x compact-counters compact-port-clocks compact-port-clocks-faults \
  compact-clock-report compact-check-floorplan compact-check-floorplan-target

SIGNOFF_STEPS_compact_half := compact-image compact-half-signoff-run compact-power-compare compact-power-compare-faults
SIGNOFF_AFTER_compact_half := compact
SIGNOFF_AFTER_RUN_compact_half := compact-power-compare compact-power-compare-faults

.PHONY: rev06-src compact-grt compact-layout compact-image compact-units-image compact-scan compact-spare-check \
  compact-spare-check-faults compact-clock-report compact-clock-breakdown compact-check-floorplan \
  compact-check-floorplan-target compact-floorplan-check-lp compact-power-sources compact-sources compact-rate-switch \
  compact-reset-x compact-counters compact-port-clocks compact-port-clocks-faults compact-port-clocks-fault \
  lp-reference compact-build compact-signoff-run compact-half-signoff-run compact-power-compare compact-power-compare-faults

# CONTINUOUS INTEGRATION
# Revision 0x06's function and own simulations, the derivative's flow to
# global placement with the floorplan check at its own target and against
# 44 %, the equivalence of its placed netlist and its early sign-off.
ci-rev06:
	@status=0; \
	$(MAKE) --no-print-directory rev06-src || exit 1; \
	signoff run signoff/dcr_compact.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	  --out $(CI_DIR)/rev06 || status=1; \
	$(MAKE) --no-print-directory compact-counters || status=1; \
	exit $$status

ci-compact-flow: $(REV06_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory rev06-synth || exit 1; \
	$(COMPACT_FLOW) ci-flow || status=1; \
	$(MAKE) --no-print-directory compact-check-floorplan-target || status=1; \
	exit $$status

ci-compact-equiv: $(REV06_DESIGN)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(COMPACT)/place/dcr.v EQUIV_RTL="$(REV06_RTL)" EQUIV_SYNTH=$(REV06_SYNTH_DIR) \
	  EQUIV_GOLDEN_X=dont_care EQUIV_DIR=$(CI_DIR)/compact_equiv

ci-compact-early:
	signoff run signoff/dcr_compact.toml --early $(COMPACT)/place/dcr.def --out $(CI_DIR)/compact_early

CI_STEPS += ci-rev06 compact-rate-switch compact-reset-x compact-port-clocks compact-port-clocks-faults \
  ci-compact-flow ci-compact-equiv ci-compact-early
.PHONY: ci-rev06 ci-compact-flow ci-compact-equiv ci-compact-early
