# METAL-ONLY ECO (RELEASE 1.3)
# Revision 0x03 made on the spare level's routed database by reconnecting
# spare cells. Its patches in eco/meco1/ stack on revision 0x02's in a copy
# under build/meco1/src.
MECO := $(BUILD)/meco1
MECO_SRC := $(MECO)/src
MECO_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/meco1/*.patch))
MECO_DESIGN := $(MECO_SRC)/design.json

.PHONY: meco1-src meco1-plan meco1 meco1-gds meco1-views meco1-image meco1-clock-report meco1-check-floorplan \
  meco1-scan meco1-rate-switch meco1-reset-x meco1-counters meco1-counters-faults meco1-spare-check \
  meco1-signoff-run meco1-build ci-meco1

$(MECO_SRC)/inputs.sha: FORCE $(ECO_COPIED) $(MECO_PATCHES)
	$(inputs_hash)

$(MECO_DESIGN): $(MECO_SRC)/inputs.sha
	$(call patched_copy,$(MECO_SRC),$(MECO_PATCHES),meco1)

meco1-src: $(MECO_DESIGN)

MECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(MECO_DESIGN)'))['files']))")

# PLAN
# The patch is computed against the spare level's routed netlist, not
# against revision 0x02's synthesis, whose gate names match nothing there.
$(MECO)/plan.sha: FORCE $(MECO_SYNTH_NETLIST) $(SPARE)/dcr.odb scripts/meco_plan.py scripts/eco_diff.py
	$(inputs_hash)

$(MECO)/patch.tcl: $(MECO)/plan.sha
	python3 scripts/meco_plan.py --layout $(SPARE)/final/dcr.v --def $(SPARE)/final/dcr.def --new $(MECO_SYNTH_NETLIST) \
	  --liberty $(ECO_LIBERTY) --scope u_regs. --tcl $@.part --plan $(MECO)/plan.txt > $(MECO)/plan.log 2>&1 \
	  || { tail -n 20 $(MECO)/plan.log; exit 1; }
	mv $@.part $@

# Wire, slew and slack of each touched net on placement parasitics, before
# the stage routes them.
$(MECO)/predict.txt: $(MECO)/patch.tcl scripts/meco_predict.tcl flow/meco_edits.tcl flow/settings_meco1.tcl
	$(STAGE_ENV) FLOW_DIR=flow MECO_PATCH=$(MECO)/patch.tcl PREDICT_OUT=$@.part \
	  PREDICT_PINS="$$(sed -n 's/^meco_rewire {\(u_[^}]*\)} \([A-Z]*\) .*/\1\/\2/p' $(MECO)/patch.tcl | tr '\n' ' ')" \
	  $(PNR) scripts/meco_predict.tcl < /dev/null > $(MECO)/predict.log 2>&1 \
	  && grep -q '^meco_predict: written' $(MECO)/predict.log || { tail -n 20 $(MECO)/predict.log; exit 1; }
	mv $@.part $@

meco1-plan: $(MECO)/predict.txt
	@sed -n '2,20p' $(MECO)/plan.txt
	@cat $(MECO)/predict.txt

# STAGE
$(MECO)/inputs.sha: FORCE $(SPARE)/dcr.odb $(MECO)/patch.tcl flow/meco1.tcl flow/settings_meco1.tcl flow/meco_edits.tcl \
  $(ROUTE_COMMON) $(SDC_INPUTS) $(LAYOUT_LIBS) $(CELL_LIB_FAST)
	$(inputs_hash)

$(MECO)/dcr.odb: export MECO_PATCH = $(MECO)/patch.tcl
$(MECO)/dcr.odb: $(MECO)/inputs.sha
	$(call run_stage,meco1)

meco1: $(MECO)/dcr.odb
	@cat $(MECO)/timing.rpt
	@sed -n '1,9p' $(MECO)/meco1.rpt
	@grep -q '^router_violations 0$$' $(MECO)/meco1.rpt && grep -q '^antenna_violations 0$$' $(MECO)/meco1.rpt \
	  && grep -q '^openroad_antenna_pins 0$$' $(MECO)/meco1.rpt && grep -q '^cells_changed 0$$' $(MECO)/meco1.rpt \
	  || { echo "meco1: violations or changed cells, see $(MECO)/drc.rpt, antenna.rpt and meco1.rpt" >&2; exit 1; }
	@! grep -q 'missed$$' $(MECO)/timing.rpt || { echo "meco1: timing missed, see $(MECO)/paths_*.rpt" >&2; exit 1; }

MECO_GDS := $(MECO)/final/dcr.gds

$(MECO_GDS): $(MECO)/dcr.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=dcr -rd def_file=$(MECO)/final/dcr.def -rd lyt=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd out_file=$@.part > $(MECO)/final/gds.log 2>&1 \
	  || { tail -n 20 $(MECO)/final/gds.log; exit 1; }
	mv $@.part $@
	@tail -n 1 $(MECO)/final/gds.log

meco1-gds: $(MECO_GDS)

# VIEWS
MECO_VIEWS := $(MECO)/views
MECO_VIEW_ENV = $(STAGE_ENV) VIEW_FINAL=$(MECO)/final VIEW_DIR=$(MECO_VIEWS)

$(MECO_VIEWS)/dcr.lef: $(MECO)/dcr.odb flow/views.tcl $(TREE_COMMON) flow/settings_route.tcl $(SDC_INPUTS)
	@mkdir -p $(MECO_VIEWS)
	$(MECO_VIEW_ENV) VIEW_PART=abstract $(PNR) flow/views.tcl < /dev/null > $(MECO_VIEWS)/abstract.log 2>&1 \
	  && test -f $@.done || { tail -n 20 $(MECO_VIEWS)/abstract.log; exit 1; }
	@rm -f $@.done

$(MECO_VIEWS)/dcr_%.lib: $(MECO)/dcr.odb flow/views.tcl $(TREE_COMMON) flow/settings_route.tcl $(SDC_INPUTS)
	@mkdir -p $(MECO_VIEWS)
	$(MECO_VIEW_ENV) VIEW_PART=$* $(PNR) flow/views.tcl < /dev/null > $(MECO_VIEWS)/$*.log 2>&1 \
	  && test -f $@.done || { tail -n 20 $(MECO_VIEWS)/$*.log; exit 1; }
	@rm -f $@.done

$(MECO_VIEWS)/dcr.gds: $(MECO_GDS)
	@mkdir -p $(MECO_VIEWS)
	cp $< $@

meco1-views: $(MECO_VIEWS)/dcr.lef $(VIEW_CORNERS:%=$(MECO_VIEWS)/dcr_%.lib) $(MECO_VIEWS)/dcr.gds
	@ls $(MECO_VIEWS)

# PICTURE
$(MECO)/final/meco.png: $(MECO)/dcr.odb scripts/spare_image.tcl
	IMAGE_DEF=$(MECO)/final/dcr.def IMAGE_PNG=$@ IMAGE_AREA=used PDK_ROOT=$(PDK_ROOT) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/spare_image.tcl > $(MECO)/final/meco_image.log 2>&1 \
	  || { tail -n 20 $(MECO)/final/meco_image.log; exit 1; }
	@grep '^spare_image' $(MECO)/final/meco_image.log

meco1-image: $(MECO)/final/meco.png

# OWN SCRIPTS
meco1-spare-check: $(MECO)/dcr.odb
	$(SPARE_CHECK) --def $(MECO)/final/dcr.def --report $(MECO)/spare_check.rpt

meco1-clock-report: $(MECO)/dcr.odb
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(MECO)/final/dcr.def CLOCK_DIR=$(MECO)/clock

meco1-check-floorplan: $(MECO)/dcr.odb
	@mkdir -p $(MECO)/check
	@status=0; log=$(MECO)/check/final.log; \
	$(STAGE_ENV) CHECK_STAGE=place CHECK_DEF=$(MECO)/final/dcr.def \
	  $(PNR) scripts/check_floorplan.tcl < /dev/null > $$log 2>&1 && grep -q '^0 failed$$' $$log || status=1; \
	echo "check of the metal-only ECO block:"; \
	grep -E '^(PASS|FAIL|NOT CHECKED|INFO|[0-9]+ failed)' $$log || tail -n 20 $$log; \
	exit $$status

meco1-scan: $(MECO)/dcr.odb
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(MECO)/final/dcr.v \
	  SCAN_CHAINS=$(BUILD)/place/scan_chains.txt SCAN_DIR=$(MECO)/scan

meco1-rate-switch: $(MECO_DESIGN)
	$(MAKE) --no-print-directory rate-switch RTL_LIST="$(MECO_RTL)" OWN_DIR=$(MECO)/own \
	  RATE_SWITCH_TB=$(MECO_SRC)/tests/rate_switch/rate_switch_tb.sv

meco1-reset-x: $(MECO_DESIGN)
	$(MAKE) --no-print-directory reset-x RTL_LIST="$(MECO_RTL)" OWN_DIR=$(MECO)/own \
	  RESET_X_TB=$(MECO_SRC)/tests/reset_x/reset_x_tb.sv

meco1-counters: $(MECO_DESIGN)
	@mkdir -p $(MECO)/own
	$(call counters_sim,$(MECO_SRC)/rtl/dcr_regs.v $(MECO_SRC)/rtl/dcr_sync2.v,$(MECO_SRC)/tests/counters/counters_tb.sv,$(MECO)/own)

# The counter simulation must fail on a register file whose rsp_rdata does
# not hold the answer until the clear.
meco1-counters-faults: $(MECO_DESIGN)
	@rm -rf $(MECO)/fault && mkdir -p $(MECO)/fault/rtl
	@cp $(MECO_SRC)/rtl/dcr_regs.v $(MECO_SRC)/rtl/dcr_sync2.v $(MECO)/fault/rtl/
	@patch -p1 -s -d $(MECO)/fault < tests/faults/regs_rsp_rdata_unheld.patch
	@if $(MAKE) --no-print-directory counters-sim-fault > /dev/null 2>&1; then \
	  echo "meco1: the counter simulation passes a register file that drops rsp_rdata"; exit 1; \
	elif grep -m1 'rsp_rdata changed .* between the answer and its clear' $(MECO)/fault/counters.log; then \
	  echo "meco1: the answer-held assertion fails on the planted fault"; \
	else echo "meco1: the counter simulation fails on the planted fault, but not at the answer-held assertion"; exit 1; fi

counters-sim-fault:
	$(call counters_sim,$(MECO)/fault/rtl/dcr_regs.v $(MECO)/fault/rtl/dcr_sync2.v,$(MECO_SRC)/tests/counters/counters_tb.sv,$(MECO)/fault)

# SIGN-OFF
MECO_SIGNOFF_DIR := $(BUILD)/signoff/dcr_meco1
MECO_SIGNOFF_STEPS := meco1-build meco1-signoff-run meco1-spare-check meco1-scan meco1-rate-switch meco1-reset-x \
  meco1-counters meco1-counters-faults meco1-clock-report meco1-check-floorplan

meco1-build:
	$(MAKE) --no-print-directory meco1-src
	$(MAKE) --no-print-directory meco1-synth
	$(MAKE) --no-print-directory -k meco1 meco1-gds meco1-views

meco1-signoff-run:
	signoff run signoff/dcr_meco1.toml -j $(SIGNOFF_JOBS) --out $(MECO_SIGNOFF_DIR)

SIGNOFF_LEVELS += meco1
SIGNOFF_STEPS_meco1 := $(MECO_SIGNOFF_STEPS)
SIGNOFF_AFTER_meco1 := spare

# CONTINUOUS INTEGRATION
ci-meco1:
	@status=0; \
	$(MAKE) --no-print-directory meco1-src || exit 1; \
	signoff run signoff/dcr_meco1.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	  --out $(CI_DIR)/meco1 || status=1; \
	$(MAKE) --no-print-directory meco1-counters || status=1; \
	exit $$status

