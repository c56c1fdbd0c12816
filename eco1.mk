# FIRST ECO (RELEASE 1.2)
# The change of revision 0x02 is made on release 1.1's routed database, which
# the stages above keep building as released. The patches in eco/ are applied
# in name order to a copy of the RTL, the bench and the tests under
# build/eco1/src, whose design description names the patched files.
ECO := $(BUILD)/eco1
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json $(sort $(wildcard rtl/*.v tb/*.sv tb/models/*.v tests/*/*.sv tests/*/*.py))
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_LOG := $(ECO)/eco1.log

.PHONY: ci-eco1 eco1-image eco1-views eco1-src eco1-diff eco1 eco1-gds eco1-clock-report eco1-check-floorplan eco1-scan eco1-rate-switch \
  eco1-reset-x eco1-counters eco1-signoff eco1-signoff-run eco1-build eco1-frozen-list

$(ECO_SRC)/inputs.sha: FORCE $(ECO_COPIED) $(ECO_PATCHES)
	$(inputs_hash)

# $(call patched_copy,FOLDER,PATCHES,NAME) copies the RTL, the bench and the
# tests into FOLDER and applies the patches in order. The design description
# of the copy names the patched RTL and bench, and the files that no patch
# touches where they are.
define patched_copy
	@rm -rf $(1)/rtl $(1)/tb $(1)/tests
	@mkdir -p $(1)
	@tar -cf - $(filter-out design.json,$(ECO_COPIED)) | tar -xf - -C $(1)
	@for patch in $(2); do \
	  echo "$(3): applying $$patch"; \
	  patch -p1 -s -d $(1) < $$patch || exit 1; \
	done
	python3 -c 'import json, os, sys; \
	  src = sys.argv[1]; design = json.load(open("design.json")); \
	  local = lambda p: os.path.join(src, p) if os.path.exists(os.path.join(src, p)) else p; \
	  design["files"] = [local(p) for p in design["files"]]; \
	  design["bench"]["files"] = [local(p) for p in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(1) $@.part
	mv $@.part $@
endef

$(ECO_DESIGN): $(ECO_SRC)/inputs.sha
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES),eco1)

eco1-src: $(ECO_DESIGN)

ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")

# ECO PLAN
# The netlist edits come from the patched synthesis against the released
# one, on the routed block's netlist. Only u_regs holds changed logic.
ECO_LIBERTY := $(CELL_LIB_SLOW) $(SRAM_LIBS)

$(ECO)/plan.sha: FORCE $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(BUILD)/eco/dcr.odb scripts/eco_diff.py
	$(inputs_hash)

$(ECO)/patch.tcl: $(ECO)/plan.sha
	python3 scripts/eco_diff.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --layout $(BUILD)/final/dcr.v \
	  --liberty $(ECO_LIBERTY) --scope u_regs. --tcl $@.part --plan $(ECO)/plan.txt
	mv $@.part $@

eco1-diff: $(ECO)/patch.tcl
	@sed -n '2,9p' $(ECO)/plan.txt

# The removed cells of the plan are the start cells that the frozen table of
# signoff/dcr_eco1.toml excepts, and the two lists must agree.
eco1-frozen-list: $(ECO)/patch.tcl
	@sed -n '/^## removed$$/,$$p' $(ECO)/plan.txt | sed '1d' | cut -d' ' -f1 | sort > $(ECO)/removed.txt
	@python3 -c 'import sys, tomllib; \
	  print("\n".join(sorted(tomllib.load(open("signoff/dcr_eco1.toml", "rb"))["frozen"]["except"])))' > $(ECO)/excepted.txt
	@diff $(ECO)/removed.txt $(ECO)/excepted.txt > /dev/null \
	  || { echo "eco1: the frozen table's except list is not the plan's removed cells, see $(ECO)/removed.txt"; exit 1; }
	@echo "eco1: $$(wc -l < $(ECO)/removed.txt) removed cells, all excepted in the frozen table"

# ECO STAGE
$(ECO)/inputs.sha: FORCE $(BUILD)/eco/dcr.odb $(ECO)/patch.tcl flow/eco1.tcl flow/settings_eco1.tcl \
  $(ROUTE_COMMON) flow/settings_cts.tcl $(SDC_INPUTS) $(LAYOUT_LIBS) $(CELL_LIB_FAST)
	$(inputs_hash)

$(ECO)/dcr.odb: export ECO_PATCH = $(ECO)/patch.tcl
$(ECO)/dcr.odb: $(ECO)/inputs.sha
	$(call run_stage,eco1)

eco1: $(ECO)/dcr.odb
	@cat $(ECO)/timing.rpt
	@sed -n '1,6p' $(ECO)/eco1.rpt
	@grep -q '^router_violations 0$$' $(ECO)/eco1.rpt && grep -q '^antenna_violations 0$$' $(ECO)/eco1.rpt \
	  && grep -q '^openroad_antenna_pins 0$$' $(ECO)/eco1.rpt \
	  || { echo "eco1: violations left, see $(ECO)/drc.rpt and antenna.rpt" >&2; exit 1; }
	@! grep -q 'missed$$' $(ECO)/timing.rpt || { echo "eco1: timing missed, see $(ECO)/paths_*.rpt" >&2; exit 1; }

ECO_GDS := $(ECO)/final/dcr.gds

$(ECO_GDS): $(ECO)/dcr.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=dcr -rd def_file=$(ECO)/final/dcr.def -rd lyt=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd out_file=$@.part > $(ECO)/final/gds.log 2>&1 \
	  || { tail -n 20 $(ECO)/final/gds.log; exit 1; }
	mv $@.part $@
	@tail -n 1 $(ECO)/final/gds.log

eco1-gds: $(ECO_GDS)

# VIEWS OF THE ECO BLOCK
# As for the released block, each corner's in a session of its own.
ECO_VIEWS := $(ECO)/views
ECO_VIEW_ENV = $(STAGE_ENV) VIEW_FINAL=$(ECO)/final VIEW_DIR=$(ECO_VIEWS)

$(ECO_VIEWS)/dcr.lef: $(ECO)/dcr.odb flow/views.tcl $(TREE_COMMON) flow/settings_route.tcl $(SDC_INPUTS)
	@mkdir -p $(ECO_VIEWS)
	$(ECO_VIEW_ENV) VIEW_PART=abstract $(PNR) flow/views.tcl < /dev/null > $(ECO_VIEWS)/abstract.log 2>&1 \
	  && test -f $@.done || { tail -n 20 $(ECO_VIEWS)/abstract.log; exit 1; }
	@rm -f $@.done

$(ECO_VIEWS)/dcr_%.lib: $(ECO)/dcr.odb flow/views.tcl $(TREE_COMMON) flow/settings_route.tcl $(SDC_INPUTS)
	@mkdir -p $(ECO_VIEWS)
	$(ECO_VIEW_ENV) VIEW_PART=$* $(PNR) flow/views.tcl < /dev/null > $(ECO_VIEWS)/$*.log 2>&1 \
	  && test -f $@.done || { tail -n 20 $(ECO_VIEWS)/$*.log; exit 1; }
	@rm -f $@.done

$(ECO_VIEWS)/dcr.gds: $(ECO_GDS)
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

eco1-views: $(ECO_VIEWS)/dcr.lef $(VIEW_CORNERS:%=$(ECO_VIEWS)/dcr_%.lib) $(ECO_VIEWS)/dcr.gds
	@ls $(ECO_VIEWS)

# PICTURE
# The added cells and the registers with new logic on the routed block.
$(ECO)/final/eco.png: $(ECO)/dcr.odb scripts/eco_image.tcl
	IMAGE_DEF=$(ECO)/final/dcr.def IMAGE_PNG=$@ ECO_RECORD=$(ECO)/eco1.rpt ECO_PLAN=$(ECO)/plan.txt \
	  PDK_ROOT=$(PDK_ROOT) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/eco_image.tcl > $(ECO)/final/eco_image.log 2>&1 \
	  || { tail -n 20 $(ECO)/final/eco_image.log; exit 1; }
	@grep '^eco_image' $(ECO)/final/eco_image.log

eco1-image: $(ECO)/final/eco.png

# OWN SCRIPTS ON THE ECO BLOCK
eco1-clock-report: $(ECO)/dcr.odb
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO)/final/dcr.def CLOCK_DIR=$(ECO)/clock

eco1-check-floorplan: $(ECO)/dcr.odb
	@mkdir -p $(ECO)/check
	@status=0; log=$(ECO)/check/final.log; \
	$(STAGE_ENV) CHECK_STAGE=place CHECK_DEF=$(ECO)/final/dcr.def \
	  $(PNR) scripts/check_floorplan.tcl < /dev/null > $$log 2>&1 && grep -q '^0 failed$$' $$log || status=1; \
	echo "check of the ECO block:"; \
	grep -E '^(PASS|FAIL|NOT CHECKED|INFO|[0-9]+ failed)' $$log || tail -n 20 $$log; \
	exit $$status

eco1-scan: $(ECO)/dcr.odb
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO)/final/dcr.v \
	  SCAN_CHAINS=$(BUILD)/place/scan_chains.txt SCAN_DIR=$(ECO)/scan

eco1-rate-switch: $(ECO_DESIGN)
	$(MAKE) --no-print-directory rate-switch RTL_LIST="$(ECO_RTL)" OWN_DIR=$(ECO)/own \
	  RATE_SWITCH_TB=$(ECO_SRC)/tests/rate_switch/rate_switch_tb.sv

eco1-reset-x: $(ECO_DESIGN)
	$(MAKE) --no-print-directory reset-x RTL_LIST="$(ECO_RTL)" OWN_DIR=$(ECO)/own \
	  RESET_X_TB=$(ECO_SRC)/tests/reset_x/reset_x_tb.sv

eco1-counters: $(ECO_DESIGN)
	@mkdir -p $(ECO)/own
	$(call counters_sim,$(ECO_SRC)/rtl/dcr_regs.v $(ECO_SRC)/rtl/dcr_sync2.v,$(ECO_SRC)/tests/counters/counters_tb.sv,$(ECO)/own)

# SIGN-OFF OF THE ECO BLOCK
ECO_SIGNOFF_DIR := $(BUILD)/signoff/dcr_eco1
ECO_SIGNOFF_STEPS := eco1-build eco1-frozen-list eco1-signoff-run eco1-scan eco1-rate-switch eco1-reset-x \
  eco1-counters eco1-clock-report eco1-check-floorplan

eco1-build:
	$(MAKE) --no-print-directory eco1-src
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory -k eco1 eco1-gds eco1-views

eco1-signoff-run:
	signoff run signoff/dcr_eco1.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_DIR)

# make signoff runs the ECO level after the released one, from the build
# that the released steps leave.
SIGNOFF_LEVELS += eco1
SIGNOFF_STEPS_eco1 := $(ECO_SIGNOFF_STEPS)
SIGNOFF_AFTER_eco1 := dcr

# CONTINUOUS INTEGRATION
# The function checks of the ECO level and the counter simulation run on the
# patched copy, which needs no layout.
ci-eco1:
	@status=0; \
	$(MAKE) --no-print-directory eco1-src || exit 1; \
	signoff run signoff/dcr_eco1.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	  --out $(CI_DIR)/eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-counters || status=1; \
	exit $$status

