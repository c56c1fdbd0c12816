# HAND-OFF
# The delivery for the chip is assembled under build/handoff-RELEASE from the
# routed block, and none of it is committed. Each step empties its own folder
# first.

# RELEASE
# The package is release 3.2's, the compact derivative with its spare cells,
# unless RELEASE=2.0, 1.3, 1.2 or 1.1 asks for an earlier one. Release 3.0's
# is built at commit 547d20b and release 3.1's at commit fd6dc3a.
RELEASE ?= 3.2
HANDOFF_CHAINS := $(BUILD)/place/scan_chains.txt
ifeq ($(RELEASE),3.2)
HANDOFF_LEVEL := dcr_compact
HANDOFF_FINAL := $(COMPACT)/spare/final
HANDOFF_DB := $(COMPACT)/spare/dcr.odb
HANDOFF_VIEW_DIR := $(COMPACT)/spare/views
HANDOFF_GDS := $(COMPACT)/spare/final/dcr.gds
HANDOFF_GDS_STEP := make compact-layout
HANDOFF_VIEWS_STEP := make compact-layout
HANDOFF_CHAINS := $(COMPACT)/place/scan_chains.txt
else ifeq ($(RELEASE),2.0)
HANDOFF_LEVEL := dcr_lp
HANDOFF_FINAL := $(LP_FINAL)
HANDOFF_DB := $(LP)/spare/dcr.odb
HANDOFF_VIEW_DIR := $(LP)/spare/views
HANDOFF_GDS := $(LP_FINAL)/dcr.gds
HANDOFF_GDS_STEP := make lp-layout
HANDOFF_VIEWS_STEP := make lp-layout
HANDOFF_CHAINS := $(LP)/place/scan_chains.txt
else ifeq ($(RELEASE),1.3)
HANDOFF_LEVEL := dcr_meco1
HANDOFF_FINAL := $(MECO)/final
HANDOFF_DB := $(MECO)/dcr.odb
HANDOFF_VIEW_DIR := $(MECO)/views
HANDOFF_GDS := $(MECO_GDS)
HANDOFF_GDS_STEP := make meco1-gds
HANDOFF_VIEWS_STEP := make meco1-views
else ifeq ($(RELEASE),1.2)
HANDOFF_LEVEL := dcr_eco1
HANDOFF_FINAL := $(ECO)/final
HANDOFF_DB := $(ECO)/dcr.odb
HANDOFF_VIEW_DIR := $(ECO)/views
HANDOFF_GDS := $(ECO_GDS)
HANDOFF_GDS_STEP := make eco1-gds
HANDOFF_VIEWS_STEP := make eco1-views
else ifeq ($(RELEASE),1.1)
HANDOFF_LEVEL := dcr
HANDOFF_FINAL := $(BUILD)/final
HANDOFF_DB := $(BUILD)/eco/dcr.odb
HANDOFF_VIEW_DIR := $(VIEWS)
HANDOFF_GDS := $(GDS)
HANDOFF_GDS_STEP := make gds
HANDOFF_VIEWS_STEP := make views
else
$(error RELEASE is 3.2, 2.0, 1.3, 1.2 or 1.1, not $(RELEASE))
endif
HANDOFF := $(BUILD)/handoff-$(RELEASE)
HANDOFF_MODES := full half shift
HANDOFF_SDC_MODES := $(HANDOFF_MODES) capture
HANDOFF_CHECKS := slack,power,ir
HANDOFF_SIGNOFF := $(HANDOFF)/signoff

.PHONY: handoff handoff-views handoff-reports handoff-power handoff-clock handoff-scan handoff-liberty handoff-check-faults

# VIEWS
# Every view but the GDS comes from flow/views.tcl: the netlists with the
# abstract, SPEF and both models in each corner's session, and the SDC in the
# slow corner's.
VIEW_NETLISTS := $(HANDOFF_VIEW_DIR)/dcr.v $(HANDOFF_VIEW_DIR)/dcr.pwr.v
VIEW_SDC := $(HANDOFF_SDC_MODES:%=$(HANDOFF_VIEW_DIR)/dcr_%.sdc)

$(VIEW_NETLISTS): $(HANDOFF_VIEW_DIR)/dcr.lef ;
$(HANDOFF_VIEW_DIR)/dcr_shift_%.lib $(HANDOFF_VIEW_DIR)/dcr.%.spef: $(HANDOFF_VIEW_DIR)/dcr_%.lib ;
$(VIEW_SDC): $(HANDOFF_VIEW_DIR)/dcr_ss_100C_1v60.lib ;

HANDOFF_VIEWS := $(HANDOFF_VIEW_DIR)/dcr.gds $(HANDOFF_VIEW_DIR)/dcr.lef $(VIEW_NETLISTS) $(VIEW_SDC) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEW_DIR)/dcr_$(corner).lib $(HANDOFF_VIEW_DIR)/dcr_shift_$(corner).lib $(HANDOFF_VIEW_DIR)/dcr.$(corner).spef)

handoff-views: $(HANDOFF_VIEWS)
	@rm -rf $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	@mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	cp $(HANDOFF_VIEW_DIR)/dcr.gds $(HANDOFF)/gds/
	cp $(HANDOFF_VIEW_DIR)/dcr.lef $(HANDOFF)/lef/
	cp $(VIEW_NETLISTS) $(HANDOFF)/netlist/
	cp $(VIEW_SDC) $(HANDOFF)/sdc/
	cp $(filter %.lib,$(HANDOFF_VIEWS)) $(HANDOFF)/lib/
	cp $(filter %.spef,$(HANDOFF_VIEWS)) $(HANDOFF)/spef/

# SIGN-OFF REPORTS
# The timing and IR reports are those of the sign-off command, run on the
# final layout for these checks alone. Its folder is kept whole.
$(HANDOFF_SIGNOFF)/report.json: $(HANDOFF_GDS) $(HANDOFF_DB) $(wildcard signoff/*.toml) $(SDC_INPUTS) design.json
	@mkdir -p $(HANDOFF)
	@echo "signoff: $(HANDOFF_CHECKS), log in $(HANDOFF)/signoff.log"
	@signoff run signoff/$(HANDOFF_LEVEL).toml --only $(HANDOFF_CHECKS) -j $(THREADS) --out $(HANDOFF_SIGNOFF) \
	  > $(HANDOFF)/signoff.log 2>&1 || { tail -n 20 $(HANDOFF)/signoff.log; exit 1; }
	@tail -n 1 $(HANDOFF)/signoff.log
	@test -f $@

handoff-reports: $(HANDOFF_SIGNOFF)/report.json scripts/handoff_signoff.py
	python3 scripts/handoff_signoff.py --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF) --checks $(HANDOFF_CHECKS) \
	  --modes "$(HANDOFF_MODES)" --corners "$(VIEW_CORNERS)"

# POWER IN THE MODEL
# The model of the power check's corner carries the workload's power from
# the delivery's own sign-off run: the leakage, and the rest as energy per
# smpclk cycle. The models of the other corners carry timing alone.
HANDOFF_POWER_CORNER := tt_025C_1v80

handoff-power: handoff-views $(HANDOFF_SIGNOFF)/report.json scripts/liberty_power.py
	python3 scripts/liberty_power.py --lib $(HANDOFF_VIEW_DIR)/dcr_$(HANDOFF_POWER_CORNER).lib \
	  --report $(HANDOFF_SIGNOFF)/report.json --clock smpclk --out $(HANDOFF)/lib/dcr_$(HANDOFF_POWER_CORNER).lib

# CLOCK REPORT
# The report is delivered with its verdicts, the slow corner's insertion miss
# among them, so only a corner whose report did not run to its count stops
# the hand-off. Its SPEF copies are left out.
handoff-clock: $(HANDOFF_DB) scripts/clock_report.tcl
	@rm -rf $(HANDOFF)/clock
	@$(MAKE) --no-print-directory clock-report CLOCK_NEEDS=$(HANDOFF_DB) CLOCK_DEF=$(HANDOFF_FINAL)/dcr.def CLOCK_DIR=$(HANDOFF)/clock || true
	@rm -f $(HANDOFF)/clock/*.spef
	@for corner in $(VIEW_CORNERS); do \
	  count=$$(grep -h '^[0-9]* failed$$' $(HANDOFF)/clock/$$corner.log) \
	    || { echo "clock report at $$corner did not finish, see $(HANDOFF)/clock/$$corner.log"; exit 1; }; \
	  echo "clock report at $$corner delivered: $$count"; \
	done

# SCAN CHAINS
# Traced in the delivered netlist and held to the chain list of the place
# stage.
handoff-scan: $(HANDOFF_VIEW_DIR)/dcr.v $(HANDOFF_CHAINS) scripts/scan_chains.tcl
	@rm -rf $(HANDOFF)/scan
	@mkdir -p $(HANDOFF)/scan
	@$(STAGE_ENV) CHAIN_NETLIST=$(HANDOFF_VIEW_DIR)/dcr.v CHAIN_LIST=$(HANDOFF_CHAINS) CHAIN_OUT=$(HANDOFF)/scan \
	  $(PNR) scripts/scan_chains.tcl < /dev/null > $(HANDOFF)/scan/scan_chains.log 2>&1 || true
	@grep -E '^(PASS|FAIL|[0-9]+ failed)' $(HANDOFF)/scan/scan_chains.log || tail -n 20 $(HANDOFF)/scan/scan_chains.log
	@grep -q '^0 failed$$' $(HANDOFF)/scan/scan_chains.log

# LIBERTY CHECK
# Each corner's port timing is taken once from the flat block in every mode
# and once through each model. The full mode's model stands for both rate
# modes, and the shift model for shift.
LIBERTY_DIR := $(HANDOFF)/liberty_check
LIBERTY_ENV = $(STAGE_ENV) LIBERTY_OUT=$(LIBERTY_DIR) LIBERTY_LEF=$(HANDOFF_VIEW_DIR)/dcr.lef LIBERTY_FINAL=$(HANDOFF_FINAL)

$(LIBERTY_DIR)/flat_%.tsv: $(HANDOFF_VIEW_DIR)/dcr.%.spef $(HANDOFF_DB) scripts/liberty_check.tcl $(SDC_INPUTS)
	@mkdir -p $(@D)
	@$(LIBERTY_ENV) LIBERTY_CORNER=$* LIBERTY_SIDE=flat LIBERTY_SPEF=$< \
	  $(PNR) scripts/liberty_check.tcl < /dev/null > $(@D)/flat_$*.log 2>&1 \
	  && test -s $@ || { tail -n 20 $(@D)/flat_$*.log; exit 1; }

# $(call liberty_compare,CORNER,LIBERTY,MODES,LOG)
liberty_compare = $(LIBERTY_ENV) LIBERTY_CORNER=$(1) LIBERTY_SIDE=liberty LIBERTY_LIB=$(2) LIBERTY_MODES="$(3)" \
  LIBERTY_FLAT=$(LIBERTY_DIR)/flat_$(1).tsv $(PNR) scripts/liberty_check.tcl < /dev/null > $(4) 2>&1

handoff-liberty: $(VIEW_CORNERS:%=$(LIBERTY_DIR)/flat_%.tsv) $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEW_DIR)/dcr_$(corner).lib $(HANDOFF_VIEW_DIR)/dcr_shift_$(corner).lib)
	@rm -f $(LIBERTY_DIR)/compare_* $(LIBERTY_DIR)/liberty_*.log $(LIBERTY_DIR)/*_chip.v
	@status=0; for corner in $(VIEW_CORNERS); do \
	  $(call liberty_compare,$$corner,$(HANDOFF_VIEW_DIR)/dcr_$$corner.lib,full half,$(LIBERTY_DIR)/liberty_$$corner.log) || status=1; \
	  $(call liberty_compare,$$corner,$(HANDOFF_VIEW_DIR)/dcr_shift_$$corner.lib,shift,$(LIBERTY_DIR)/liberty_shift_$$corner.log) || status=1; \
	  for log in $(LIBERTY_DIR)/liberty_$$corner.log $(LIBERTY_DIR)/liberty_shift_$$corner.log; do \
	    grep -q '^0 failed$$' $$log || status=1; \
	    grep -E '^(PASS|FAIL)' $$log || tail -n 20 $$log; \
	  done; \
	done; exit $$status

# The check must fail on a copy of the slow model with one setup arc moved
# by 0.2 ns and on one with a hold arc taken out, and the scan check on a
# chain list with two flops swapped.
HANDOFF_FAULTS := $(HANDOFF)/faults
LIBERTY_FAULT_CORNER := ss_100C_1v60
LIBERTY_FAULT_PIN := dig_valid
LIBERTY_FAULT_SHIFT := BEGIN { shift = 0.2 } \
  index($$0, "pin(\"" pin "\")") { inside = 1 } \
  inside && /timing_type : setup_rising/ { arc = 1 } \
  arc && /values\(/ { start = 1 } \
  start { line = $$0; out = ""; \
    while (match(line, /-?[0-9]+\.[0-9]+/)) { \
      out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + shift); \
      line = substr(line, RSTART + RLENGTH) }; \
    $$0 = out line } \
  start && /\);/ { start = 0 } \
  arc && /^      }$$/ { arc = 0; inside = 0 } \
  { print }
LIBERTY_FAULT_DROP := index($$0, "pin(\"" pin "\")") { inside = 1 } \
  inside && /^      timing\(\) \{$$/ { held = $$0; next } \
  held != "" && /related_pin/ { held = held "\n" $$0; next } \
  held != "" && /timing_type : hold_rising/ { skip = 1; held = ""; next } \
  held != "" { print held; held = "" } \
  skip && /^      }$$/ { skip = 0; inside = 0; next } \
  skip { next } \
  { print }
CHAIN_FAULT_SWAP := $$1 == 3 && $$2 == 5 { five = $$0; next } \
  $$1 == 3 && $$2 == 6 { $$2 = 5; print; sub(/\t5\t/, "\t6\t", five); print five; next } \
  { print }

handoff-check-faults: $(LIBERTY_DIR)/flat_$(LIBERTY_FAULT_CORNER).tsv $(HANDOFF_VIEW_DIR)/dcr_$(LIBERTY_FAULT_CORNER).lib $(HANDOFF_VIEW_DIR)/dcr.v \
  $(HANDOFF_CHAINS) scripts/scan_chains.tcl
	@rm -rf $(HANDOFF_FAULTS)
	@mkdir -p $(HANDOFF_FAULTS)
	@status=0; \
	lib=$(HANDOFF_VIEW_DIR)/dcr_$(LIBERTY_FAULT_CORNER).lib; \
	awk -v pin='$(LIBERTY_FAULT_PIN)' '$(LIBERTY_FAULT_SHIFT)' $$lib > $(HANDOFF_FAULTS)/arc_shifted.lib; \
	awk -v pin='$(LIBERTY_FAULT_PIN)' '$(LIBERTY_FAULT_DROP)' $$lib > $(HANDOFF_FAULTS)/arc_dropped.lib; \
	for fault in arc_shifted:over arc_dropped:missing; do \
	  name=$${fault%%:*}; expected=$${fault##*:}; faulty=$(HANDOFF_FAULTS)/$$name.lib; log=$(HANDOFF_FAULTS)/$$name.log; \
	  if cmp -s $$lib $$faulty; then \
	    echo "FAIL $$name: the edit changed nothing"; status=1; continue; \
	  fi; \
	  if $(LIBERTY_ENV) LIBERTY_OUT=$(HANDOFF_FAULTS) LIBERTY_CORNER=$(LIBERTY_FAULT_CORNER) LIBERTY_SIDE=liberty LIBERTY_LIB=$$faulty \
	    LIBERTY_MODES="full half" LIBERTY_FLAT=$(LIBERTY_DIR)/flat_$(LIBERTY_FAULT_CORNER).tsv \
	    $(PNR) scripts/liberty_check.tcl < /dev/null > $$log 2>&1; then \
	    echo "FAIL $$name: the check passed on $$faulty"; status=1; \
	  elif ! grep -qP "^full\t.*\t$(LIBERTY_FAULT_PIN)\t.*\t$$expected$$" $(HANDOFF_FAULTS)/compare_$$name.tsv; then \
	    echo "FAIL $$name: no $$expected arc of $(LIBERTY_FAULT_PIN) reported"; tail -n 5 $$log; status=1; \
	  else \
	    echo "PASS $$name: $$(grep -m1 '^FAIL full' $$log)"; \
	  fi; \
	done; \
	chains=$(HANDOFF_FAULTS)/swapped_chains.txt; log=$(HANDOFF_FAULTS)/swapped_chains.log; \
	awk -F'\t' -v OFS='\t' '$(CHAIN_FAULT_SWAP)' $(HANDOFF_CHAINS) > $$chains; \
	if cmp -s $(HANDOFF_CHAINS) $$chains; then \
	  echo "FAIL swapped_chains: the edit changed nothing"; status=1; \
	elif $(STAGE_ENV) CHAIN_NETLIST=$(HANDOFF_VIEW_DIR)/dcr.v CHAIN_LIST=$$chains CHAIN_OUT=$(HANDOFF_FAULTS)/scan \
	  $(PNR) scripts/scan_chains.tcl < /dev/null > $$log 2>&1; then \
	  echo "FAIL swapped_chains: the scan check passed with two flops of chain 3 swapped"; status=1; \
	elif ! grep -q '^FAIL chain 3 differs from the list at position 5' $$log; then \
	  echo "FAIL swapped_chains: no difference reported at chain 3, position 5"; tail -n 5 $$log; status=1; \
	else \
	  echo "PASS swapped_chains: $$(grep -m1 '^FAIL chain 3' $$log)"; \
	fi; exit $$status

# MANIFEST
# Every file of the delivery with its size, checksum and the step that made
# it, under the commit of the tree and whether that tree had changes.
HANDOFF_MADE_BY := \
  'gds=$(HANDOFF_GDS_STEP) (flow/gds.py), copied from $(HANDOFF_VIEW_DIR) by make handoff-views' \
  'lef=$(HANDOFF_VIEWS_STEP), VIEW_PART=abstract (flow/views.tcl)' \
  'netlist=$(HANDOFF_VIEWS_STEP), VIEW_PART=abstract (flow/views.tcl)' \
  'lib=$(HANDOFF_VIEWS_STEP), VIEW_PART=<corner> (flow/views.tcl); power at $(HANDOFF_POWER_CORNER) by make handoff-power (scripts/liberty_power.py)' \
  'spef=$(HANDOFF_VIEWS_STEP), VIEW_PART=<corner> (flow/views.tcl)' \
  'sdc=$(HANDOFF_VIEWS_STEP), VIEW_PART=ss_100C_1v60 (flow/views.tcl)' \
  'signoff.log=signoff run signoff/$(HANDOFF_LEVEL).toml --only $(HANDOFF_CHECKS) (make handoff)' \
  'signoff=signoff run signoff/$(HANDOFF_LEVEL).toml --only $(HANDOFF_CHECKS) (make handoff)' \
  'timing=make handoff-reports (scripts/handoff_signoff.py) from the sign-off run' \
  'ir=make handoff-reports (scripts/handoff_signoff.py) from the sign-off run' \
  'clock=make clock-report CLOCK_DEF=$(HANDOFF_FINAL)/dcr.def CLOCK_DIR=$(HANDOFF)/clock (scripts/clock_report.tcl)' \
  'scan=make handoff-scan (scripts/scan_chains.tcl)' \
  'liberty_check=make handoff-liberty (scripts/liberty_check.tcl)'

handoff: handoff-views handoff-reports handoff-power handoff-clock handoff-scan handoff-liberty
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --out $(HANDOFF)/MANIFEST.tsv $(HANDOFF_MADE_BY)
	@sed -n 1,2p $(HANDOFF)/MANIFEST.tsv
