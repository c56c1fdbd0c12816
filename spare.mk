# SPARE CELLS (RELEASE 1.3 BASE LAYERS)
# Revision 0x02 as released in 1.2, with clusters of spare gates placed in
# the free sites of its routed block. This database's base layers go to
# tape-out, and later fixes reconnect the spares in metal only.
SPARE := $(BUILD)/spare

# The routed block that takes the spares, release 1.2's unless a later base
# names its own.
SPARE_FROM_ODB ?= $(ECO)/dcr.odb
SPARE_FROM_DEF ?= $(ECO)/final/dcr.def
SPARE_START ?=
export SPARE_START


.PHONY: spare-rate-switch spare-reset-x spare-counters spare spare-gds spare-views spare-image spare-clock-report spare-check-floorplan spare-scan spare-check \
  spare-check-faults spare-signoff-run spare-build

# Cluster targets and wire-free sites, from release 1.2's routed DEF.
$(SPARE)/places.sha: FORCE $(SPARE_FROM_ODB) scripts/spare_place.py scripts/spare_check.py flow/settings_spare.tcl flow/settings.tcl
	$(inputs_hash)

$(SPARE)/places.txt: $(SPARE)/places.sha
	python3 scripts/spare_place.py --settings flow/settings_spare.tcl --lef $(KIT_LIBS)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  --padded $$(sed -n 's/^set padded_masters {\(.*\)}/\1/p' flow/settings.tcl) \
	  --macro-lef $(foreach macro,$(SRAM_MACROS),$(KIT_LIBS)/sky130_sram_macros/lef/$(macro).lef) --def $(SPARE_FROM_DEF) \
	  --out $@.part
	mv $@.part $@

$(SPARE)/inputs.sha: FORCE $(SPARE_FROM_ODB) $(SPARE)/places.txt flow/spare.tcl flow/settings_spare.tcl \
  $(ROUTE_COMMON) $(SDC_INPUTS) $(LAYOUT_LIBS) $(CELL_LIB_FAST)
	$(inputs_hash)

$(SPARE)/dcr.odb: export SPARE_PLACES = $(SPARE)/places.txt
$(SPARE)/dcr.odb: $(SPARE)/inputs.sha
	$(call run_stage,spare)

spare: $(SPARE)/dcr.odb
	@cat $(SPARE)/timing.rpt
	@sed -n '1,9p' $(SPARE)/spare.rpt
	@grep -q '^router_violations 0$$' $(SPARE)/spare.rpt && grep -q '^antenna_violations 0$$' $(SPARE)/spare.rpt \
	  && grep -q '^openroad_antenna_pins 0$$' $(SPARE)/spare.rpt \
	  || { echo "spare: violations left, see $(SPARE)/drc.rpt and antenna.rpt" >&2; exit 1; }
	@! grep -q 'missed$$' $(SPARE)/timing.rpt || { echo "spare: timing missed, see $(SPARE)/paths_*.rpt" >&2; exit 1; }

SPARE_GDS := $(SPARE)/final/dcr.gds

$(SPARE_GDS): $(SPARE)/dcr.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=dcr -rd def_file=$(SPARE)/final/dcr.def -rd lyt=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd out_file=$@.part > $(SPARE)/final/gds.log 2>&1 \
	  || { tail -n 20 $(SPARE)/final/gds.log; exit 1; }
	mv $@.part $@
	@tail -n 1 $(SPARE)/final/gds.log

spare-gds: $(SPARE_GDS)

# VIEWS
SPARE_VIEWS := $(SPARE)/views
SPARE_VIEW_ENV = $(STAGE_ENV) VIEW_FINAL=$(SPARE)/final VIEW_DIR=$(SPARE_VIEWS)

$(SPARE_VIEWS)/dcr.lef: $(SPARE)/dcr.odb flow/views.tcl $(TREE_COMMON) flow/settings_route.tcl $(SDC_INPUTS)
	@mkdir -p $(SPARE_VIEWS)
	$(SPARE_VIEW_ENV) VIEW_PART=abstract $(PNR) flow/views.tcl < /dev/null > $(SPARE_VIEWS)/abstract.log 2>&1 \
	  && test -f $@.done || { tail -n 20 $(SPARE_VIEWS)/abstract.log; exit 1; }
	@rm -f $@.done

$(SPARE_VIEWS)/dcr_%.lib: $(SPARE)/dcr.odb flow/views.tcl $(TREE_COMMON) flow/settings_route.tcl $(SDC_INPUTS)
	@mkdir -p $(SPARE_VIEWS)
	$(SPARE_VIEW_ENV) VIEW_PART=$* $(PNR) flow/views.tcl < /dev/null > $(SPARE_VIEWS)/$*.log 2>&1 \
	  && test -f $@.done || { tail -n 20 $(SPARE_VIEWS)/$*.log; exit 1; }
	@rm -f $@.done

$(SPARE_VIEWS)/dcr.gds: $(SPARE_GDS)
	@mkdir -p $(SPARE_VIEWS)
	cp $< $@

spare-views: $(SPARE_VIEWS)/dcr.lef $(VIEW_CORNERS:%=$(SPARE_VIEWS)/dcr_%.lib) $(SPARE_VIEWS)/dcr.gds
	@ls $(SPARE_VIEWS)

# PICTURE
$(SPARE)/final/spare.png: $(SPARE)/dcr.odb scripts/spare_image.tcl
	IMAGE_DEF=$(SPARE)/final/dcr.def IMAGE_PNG=$@ PDK_ROOT=$(PDK_ROOT) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/spare_image.tcl > $(SPARE)/final/spare_image.log 2>&1 \
	  || { tail -n 20 $(SPARE)/final/spare_image.log; exit 1; }
	@grep '^spare_image' $(SPARE)/final/spare_image.log

spare-image: $(SPARE)/final/spare.png

# SPARE CHECK
# Distance from each logic cell to its nearest cluster, spare area and the
# mix of every cluster, against the plan in flow/settings_spare.tcl.
SPARE_CHECK = python3 scripts/spare_check.py --settings flow/settings_spare.tcl --lef $(KIT_LIBS)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

spare-check: $(SPARE)/dcr.odb
	$(SPARE_CHECK) --def $(SPARE)/final/dcr.def --report $(SPARE)/spare_check.rpt

# The check must fail on the block with one cluster taken out, with one
# spare's input taken off its tie, and with a spare flop in a cluster.
spare-check-faults: $(SPARE)/dcr.odb
	@mkdir -p $(SPARE)/faults
	@python3 scripts/spare_check_faults.py --def $(SPARE)/final/dcr.def --out $(SPARE)/faults --check "$(SPARE_CHECK)"

# OWN SCRIPTS
spare-clock-report: $(SPARE)/dcr.odb
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(SPARE)/final/dcr.def CLOCK_DIR=$(SPARE)/clock

spare-check-floorplan: $(SPARE)/dcr.odb
	@mkdir -p $(SPARE)/check
	@status=0; log=$(SPARE)/check/final.log; \
	$(STAGE_ENV) CHECK_STAGE=place CHECK_DEF=$(SPARE)/final/dcr.def \
	  $(PNR) scripts/check_floorplan.tcl < /dev/null > $$log 2>&1 && grep -q '^0 failed$$' $$log || status=1; \
	echo "check of the block with spare cells:"; \
	grep -E '^(PASS|FAIL|NOT CHECKED|INFO|[0-9]+ failed)' $$log || tail -n 20 $$log; \
	exit $$status

spare-scan: $(SPARE)/dcr.odb
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(SPARE)/final/dcr.v \
	  SCAN_CHAINS=$(BUILD)/place/scan_chains.txt SCAN_DIR=$(SPARE)/scan

# The function is revision 0x02's, run again on the same patched copy.
spare-rate-switch: $(ECO_DESIGN)
	$(MAKE) --no-print-directory rate-switch RTL_LIST="$(ECO_RTL)" OWN_DIR=$(SPARE)/own \
	  RATE_SWITCH_TB=$(ECO_SRC)/tests/rate_switch/rate_switch_tb.sv

spare-reset-x: $(ECO_DESIGN)
	$(MAKE) --no-print-directory reset-x RTL_LIST="$(ECO_RTL)" OWN_DIR=$(SPARE)/own \
	  RESET_X_TB=$(ECO_SRC)/tests/reset_x/reset_x_tb.sv

spare-counters: $(ECO_DESIGN)
	@mkdir -p $(SPARE)/own
	$(call counters_sim,$(ECO_SRC)/rtl/dcr_regs.v $(ECO_SRC)/rtl/dcr_sync2.v,$(ECO_SRC)/tests/counters/counters_tb.sv,$(SPARE)/own)

# SIGN-OFF
SPARE_SIGNOFF_DIR := $(BUILD)/signoff/dcr_spare
SPARE_SIGNOFF_STEPS := spare-build spare-signoff-run spare-check spare-check-faults spare-scan spare-rate-switch \
  spare-reset-x spare-counters spare-clock-report spare-check-floorplan

spare-build:
	$(MAKE) --no-print-directory -k spare spare-gds spare-views

spare-signoff-run:
	signoff run signoff/dcr_spare.toml -j $(SIGNOFF_JOBS) --out $(SPARE_SIGNOFF_DIR)

SIGNOFF_LEVELS += spare
SIGNOFF_STEPS_spare := $(SPARE_SIGNOFF_STEPS)
SIGNOFF_AFTER_spare := eco1
