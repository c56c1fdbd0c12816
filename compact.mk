# COMPACT DERIVATIVE (RELEASE 3.0)
# Release 2.0's synthesized netlist in the derivative's outline. The same
# stages run in build/compact with the settings of flow/settings_compact.tcl,
# which include release 2.0's. Pin order is release 2.0's, the pin positions
# and the outline are new.
COMPACT ?= build/compact
COMPACT_VARIANT ?= compact
COMPACT_EXTRA := flow/settings_lp.tcl $(if $(filter-out compact,$(COMPACT_VARIANT)),flow/settings_compact.tcl)

COMPACT_FLOW = $(MAKE) --no-print-directory BUILD=$(COMPACT) NETLIST=$(LP_SYNTH_NETLIST) FLOW_VARIANT=$(COMPACT_VARIANT) \
  FLOW_EXTRA="$(COMPACT_EXTRA)" SPARE_FROM_ODB=$(COMPACT)/eco/dcr.odb SPARE_FROM_DEF=$(COMPACT)/final/dcr.def \
  SPARE_START=eco


compact-grt: $(LP_DESIGN)
	$(MAKE) --no-print-directory lp-synth
	$(COMPACT_FLOW) grt

compact-layout: $(LP_DESIGN)
	$(MAKE) --no-print-directory lp-synth
	$(COMPACT_FLOW) grt
	$(COMPACT_FLOW) -k route eco spare spare-gds spare-views

compact-image:
	$(COMPACT_FLOW) image spare-image

# The trial's picture of the placed units.
compact-units-image:
	$(COMPACT_FLOW) $(COMPACT)/place/units.png

# OWN SCRIPTS
# The layout's own checks run on the compact block. The simulations of the
# RTL are release 2.0's, run again into the level's own folder.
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
	if $(MAKE) --no-print-directory BUILD=$(COMPACT) NETLIST=$(LP_SYNTH_NETLIST) FLOW_VARIANT=lp \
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

compact-rate-switch: $(LP_DESIGN)
	$(MAKE) --no-print-directory rate-switch RTL_LIST="$(LP_RTL)" OWN_DIR=$(COMPACT)/own \
	  RATE_SWITCH_TB=$(LP_SRC)/tests/rate_switch/rate_switch_tb.sv

compact-reset-x: $(LP_DESIGN)
	$(MAKE) --no-print-directory reset-x RTL_LIST="$(LP_RTL)" OWN_DIR=$(COMPACT)/own \
	  RESET_X_TB=$(LP_SRC)/tests/reset_x/reset_x_tb.sv

compact-counters: $(LP_DESIGN)
	@mkdir -p $(COMPACT)/own
	$(call counters_sim,$(LP_SRC)/rtl/dcr_regs.v $(LP_SRC)/rtl/dcr_sync2.v,$(LP_SRC)/tests/counters/counters_tb.sv,$(COMPACT)/own)

compact-port-clocks: $(LP_DESIGN)
	$(call port_clocks_sim,$(LP_RTL),$(LP_SRC)/tb/dcr_tb.sv,workload,$(COMPACT)/own)
	$(call port_clocks_sim,$(LP_RTL),$(LP_SRC)/tb/dcr_tb.sv,half,$(COMPACT)/own)
	$(call port_clocks_sim,$(LP_RTL),$(LP_SRC)/tb/dcr_tb.sv,regs,$(COMPACT)/own)

# SIGN-OFF
COMPACT_SIGNOFF_DIR := $(BUILD)/signoff/dcr_compact
COMPACT_HALF_SIGNOFF_DIR := $(BUILD)/signoff/dcr_compact_half

compact-build: compact-layout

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
# The half-mode aim on the compact block: release 3.0's settings with the
# ECO stage's sizing of the worst SMPCLK path (flow/settings_compact_sizing.tcl),
# built into its own folder and timed by the sign-off's slack, electrical and
# power checks on that folder's final block. Release 3.0 does not use it.
COMPACT_SIZING := $(BUILD)/compact_sizing

compact-sizing-trial:
	$(MAKE) --no-print-directory compact-layout COMPACT=$(COMPACT_SIZING) COMPACT_VARIANT=compact_sizing
	signoff run signoff/dcr_compact.toml --only slack,electrical,power -j $(SIGNOFF_JOBS) \
	  -D final=$(COMPACT_SIZING)/spare/final -D base=$(COMPACT_SIZING)/final --out $(BUILD)/signoff/compact_sizing
.PHONY: compact-sizing-trial

# RELEASED LAYOUTS
# Once release 2.0 is built, the routed DEFs of releases 1.1 to 2.0 must be
# those of their release runs.
SIGNOFF_LEVELS += released
SIGNOFF_STEPS_released := released-defs
SIGNOFF_AFTER_released := lp

SIGNOFF_LEVELS += compact
SIGNOFF_STEPS_compact := compact-build compact-signoff-run compact-sources compact-spare-check compact-spare-check-faults \
  compact-scan compact-rate-switch compact-reset-x compact-counters compact-port-clocks compact-clock-report \
  compact-check-floorplan compact-check-floorplan-target
SIGNOFF_AFTER_compact := $(if $(RELEASE_ONLY),,lp_half)

SIGNOFF_LEVELS += compact_half
SIGNOFF_STEPS_compact_half := compact-image compact-half-signoff-run compact-power-compare compact-power-compare-faults
SIGNOFF_AFTER_compact_half := compact
SIGNOFF_AFTER_RUN_compact_half := compact-power-compare compact-power-compare-faults

.PHONY: compact-grt compact-layout compact-image compact-units-image compact-scan compact-spare-check \
  compact-spare-check-faults compact-clock-report compact-clock-breakdown compact-check-floorplan \
  compact-check-floorplan-target compact-floorplan-check-lp compact-power-sources compact-sources compact-rate-switch \
  compact-reset-x compact-counters compact-port-clocks compact-build compact-signoff-run compact-half-signoff-run \
  compact-power-compare compact-power-compare-faults

# While working, the newest release's two configurations alone. Only make
# signoff signs the block off.
signoff-release:
	$(MAKE) --no-print-directory signoff RELEASE_ONLY=1
.PHONY: signoff-release

# CONTINUOUS INTEGRATION
# The derivative's flow to global placement with the floorplan check at its
# own target and against 44 %, the equivalence of its placed netlist and its
# early sign-off.
ci-compact-flow: $(LP_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory lp-synth || exit 1; \
	$(COMPACT_FLOW) ci-flow || status=1; \
	$(MAKE) --no-print-directory compact-check-floorplan-target || status=1; \
	exit $$status

ci-compact-equiv: $(LP_DESIGN)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(COMPACT)/place/dcr.v EQUIV_RTL="$(LP_RTL)" EQUIV_SYNTH=$(LP_SYNTH_DIR) \
	  EQUIV_GOLDEN_X=dont_care EQUIV_DIR=$(CI_DIR)/compact_equiv

ci-compact-early:
	signoff run signoff/dcr_compact.toml --early $(COMPACT)/place/dcr.def --out $(CI_DIR)/compact_early

CI_STEPS += ci-compact-flow ci-compact-equiv ci-compact-early
.PHONY: ci-compact-flow ci-compact-equiv ci-compact-early
