# LOW-POWER BASE (RELEASE 2.0)
# Revision 0x04 is revision 0x03's function with a clock gate on every SRAM
# port. Its patches in eco/lp/ stack on those of 0x02 and 0x03 in a copy
# under build/lp/src, and the block is implemented again from synthesis by
# the same stages, run in build/lp with the settings of flow/settings_lp.tcl.
# Outline, pins and pin order are release 1.3's.
LP := build/lp
LP_SRC := $(LP)/src
LP_PATCHES := $(MECO_PATCHES) $(sort $(wildcard eco/lp/*.patch))
LP_DESIGN := $(LP_SRC)/design.json
LP_FINAL := $(LP)/spare/final

.PHONY: lp-src lp-grt lp-layout lp-image lp-scan lp-spare-check lp-spare-check-faults lp-clock-report \
  lp-check-floorplan lp-rate-switch lp-reset-x lp-counters lp-port-clocks lp-port-clocks-faults lp-sources \
  lp-signoff-run lp-half-signoff-run lp-power-compare lp-power-compare-faults lp-build lp-trial ci-lp ci-lp-flow \
  ci-lp-equiv ci-lp-early port-clocks-fault

$(LP_SRC)/inputs.sha: FORCE $(ECO_COPIED) $(LP_PATCHES)
	$(inputs_hash)

$(LP_DESIGN): $(LP_SRC)/inputs.sha
	$(call patched_copy,$(LP_SRC),$(LP_PATCHES),lp)

lp-src: $(LP_DESIGN)

LP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(LP_DESIGN)'))['files']))")

# STAGES
# The same targets as the block's own, in build/lp. Spare cells go onto the
# routed block of its eco stage.
LP_FLOW = $(MAKE) --no-print-directory BUILD=$(LP) NETLIST=$(LP_SYNTH_NETLIST) FLOW_VARIANT=lp \
  SPARE_FROM_ODB=$(LP)/eco/dcr.odb SPARE_FROM_DEF=$(LP)/final/dcr.def SPARE_START=eco

lp-grt: $(LP_DESIGN)
	$(MAKE) --no-print-directory lp-synth
	$(LP_FLOW) grt

lp-layout: $(LP_DESIGN)
	$(MAKE) --no-print-directory lp-synth
	$(LP_FLOW) grt
	$(LP_FLOW) -k route eco spare spare-gds spare-views

lp-image:
	$(LP_FLOW) image spare-image

# TREE TRIAL
# The sixteen port gates put on release 1.3's tree, each in place of the
# leaf buffer that drives its macro pin, with insertion and skew at ss.
TRIAL_DEF := $(BUILD)/spare/final/dcr.def

lp-trial: scripts/port_gate_trial.tcl
	@test -f $(TRIAL_DEF) || { echo "lp-trial: needs release 1.3's block $(TRIAL_DEF)"; exit 1; }
	@mkdir -p $(LP)/trial
	$(STAGE_ENV) TRIAL_DEF=$(TRIAL_DEF) TRIAL_DIR=$(LP)/trial $(PNR) scripts/port_gate_trial.tcl < /dev/null \
	  > $(LP)/trial/trial.log 2>&1 && grep -q '^trial: written' $(LP)/trial/trial.log \
	  || { tail -n 20 $(LP)/trial/trial.log; exit 1; }
	@grep '^trial' $(LP)/trial/trial.log
	-$(MAKE) --no-print-directory clock-report VIEW_CORNERS=ss_100C_1v60 CLOCK_NEEDS= CLOCK_DEF=$(LP)/trial/baseline.def \
	  CLOCK_DIR=$(LP)/trial/baseline
	-$(MAKE) --no-print-directory clock-report VIEW_CORNERS=ss_100C_1v60 CLOCK_NEEDS= CLOCK_DEF=$(LP)/trial/trial.def \
	  CLOCK_DIR=$(LP)/trial/gated

# OWN SCRIPTS
lp-scan:
	$(LP_FLOW) spare-scan

lp-spare-check:
	$(LP_FLOW) spare-check

lp-spare-check-faults:
	$(LP_FLOW) spare-check-faults

lp-clock-report:
	$(LP_FLOW) spare-clock-report

# Floorplan and placement stages, then the final block with its spares.
lp-check-floorplan:
	@status=0; $(LP_FLOW) check-floorplan || status=1; $(LP_FLOW) spare-check-floorplan || status=1; exit $$status

# The feed points of the IR analysis are those of the committed file, which
# the same grid on the same outline must give.
lp-sources:
	$(LP_FLOW) $(LP)/sources/dcr.sources.toml
	@cmp $(LP)/sources/dcr.sources.toml $(SOURCES_TOML) \
	  || { echo "$(SOURCES_TOML) differs from the straps of the low-power block"; exit 1; }

lp-rate-switch: $(LP_DESIGN)
	$(MAKE) --no-print-directory rate-switch RTL_LIST="$(LP_RTL)" OWN_DIR=$(LP)/own \
	  RATE_SWITCH_TB=$(LP_SRC)/tests/rate_switch/rate_switch_tb.sv

lp-reset-x: $(LP_DESIGN)
	$(MAKE) --no-print-directory reset-x RTL_LIST="$(LP_RTL)" OWN_DIR=$(LP)/own \
	  RESET_X_TB=$(LP_SRC)/tests/reset_x/reset_x_tb.sv

lp-counters: $(LP_DESIGN)
	@mkdir -p $(LP)/own
	$(call counters_sim,$(LP_SRC)/rtl/dcr_regs.v $(LP_SRC)/rtl/dcr_sync2.v,$(LP_SRC)/tests/counters/counters_tb.sv,$(LP)/own)

# PORT CLOCKS
# Every port gets exactly one edge in each cycle in which it is enabled and
# none in the others, on the full-rate workload, on the half-rate run and on
# the register run, whose test-mode part shifts with scan_en high.
lp-port-clocks: $(LP_DESIGN)
	$(call port_clocks_sim,$(LP_RTL),$(LP_SRC)/tb/dcr_tb.sv,workload,$(LP)/own)
	$(call port_clocks_sim,$(LP_RTL),$(LP_SRC)/tb/dcr_tb.sv,half,$(LP)/own)
	$(call port_clocks_sim,$(LP_RTL),$(LP_SRC)/tb/dcr_tb.sv,regs,$(LP)/own)

# The monitor must fail, on the register run, on a wrapper whose port 0 gate
# is held open and on one whose gates ignore scan_en. The bench passes both.
PORT_CLOCK_FAULTS := sram_port_gate_open sram_port_gate_no_test_enable

lp-port-clocks-faults: $(LP_DESIGN)
	@for fault in $(PORT_CLOCK_FAULTS); do \
	  rm -rf $(LP)/fault && mkdir -p $(LP)/fault; \
	  tar -cf - -C $(LP_SRC) rtl | tar -xf - -C $(LP)/fault; \
	  patch -p1 -s -d $(LP)/fault < tests/faults/$$fault.patch || exit 1; \
	  if $(MAKE) --no-print-directory port-clocks-fault > /dev/null 2>&1; then \
	    echo "lp: the port clock monitor passes $$fault"; exit 1; \
	  elif grep -m1 'PORT CLOCKS .* edges in a cycle with enable' $(LP)/fault/port_clocks_regs.log; then \
	    echo "lp: the port clock monitor fails on $$fault"; \
	  else echo "lp: the run fails on $$fault, but not at the port clock monitor"; exit 1; fi; \
	done

port-clocks-fault:
	$(call port_clocks_sim,$(subst $(LP_SRC)/rtl/,$(LP)/fault/rtl/,$(LP_RTL)),$(LP_SRC)/tb/dcr_tb.sv,regs,$(LP)/fault)

# SIGN-OFF
LP_SIGNOFF_DIR := $(BUILD)/signoff/dcr_lp
LP_HALF_SIGNOFF_DIR := $(BUILD)/signoff/dcr_lp_half

lp-build: lp-layout

lp-signoff-run:
	signoff run signoff/dcr_lp.toml -j $(SIGNOFF_JOBS) --out $(LP_SIGNOFF_DIR)

lp-half-signoff-run:
	signoff run signoff/dcr_lp_half.toml -j $(SIGNOFF_JOBS) --out $(LP_HALF_SIGNOFF_DIR)

# Half-rate power, from the same layout, must lie below full-rate power.
POWER_COMPARE = python3 scripts/power_compare.py

lp-power-compare:
	$(POWER_COMPARE) --full $(LP_SIGNOFF_DIR)/report.json --half $(LP_HALF_SIGNOFF_DIR)/report.json

lp-power-compare-faults:
	@mkdir -p $(LP)/power_faults
	python3 scripts/power_compare_faults.py --full $(LP_SIGNOFF_DIR)/report.json --half $(LP_HALF_SIGNOFF_DIR)/report.json \
	  --out $(LP)/power_faults --check "$(POWER_COMPARE)"

SIGNOFF_LEVELS += lp
SIGNOFF_STEPS_lp := lp-build lp-signoff-run lp-sources lp-spare-check lp-spare-check-faults lp-scan lp-rate-switch \
  lp-reset-x lp-counters lp-port-clocks lp-port-clocks-faults lp-clock-report lp-check-floorplan
SIGNOFF_AFTER_lp := meco1

SIGNOFF_LEVELS += lp_half
SIGNOFF_STEPS_lp_half := lp-image lp-half-signoff-run lp-power-compare lp-power-compare-faults
SIGNOFF_AFTER_lp_half := lp
SIGNOFF_AFTER_RUN_lp_half := lp-power-compare lp-power-compare-faults

# CONTINUOUS INTEGRATION
# The newest base's function, its own simulations, its flow to global
# placement with the floorplan check, the equivalence of its placed netlist
# and its early sign-off.
ci-lp:
	@status=0; \
	$(MAKE) --no-print-directory lp-src || exit 1; \
	signoff run signoff/dcr_lp.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	  --out $(CI_DIR)/lp || status=1; \
	$(MAKE) --no-print-directory lp-counters || status=1; \
	exit $$status

ci-lp-flow: $(LP_DESIGN)
	$(MAKE) --no-print-directory lp-synth
	$(LP_FLOW) ci-flow

ci-lp-equiv: $(LP_DESIGN)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LP)/place/dcr.v EQUIV_RTL="$(LP_RTL)" EQUIV_SYNTH=$(LP_SYNTH_DIR) \
	  EQUIV_GOLDEN_X=dont_care EQUIV_DIR=$(CI_DIR)/lp_equiv

ci-lp-early:
	signoff run signoff/dcr_lp.toml --early $(LP)/place/dcr.def --out $(CI_DIR)/lp_early

# Release 2.0's checks in CI have given way to release 3.1's. make signoff
# rebuilds release 2.0's routed block for its pins and checks it against the
# release run's.
