SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := grt

# RUN SETTINGS
THREADS ?= 4
SCAN ?= 1
BUILD := build
BUILD_CACHE ?= /var/cache/dcr-build
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# build is a link into the machine's cache, where long results outlive the
# work tree; it is made before anything writes into it. A level's own folder
# under it (BUILD=build/lp and others) is an ordinary folder.
ifeq ($(wildcard build),)
$(shell mkdir -p $(BUILD_CACHE) && ln -s $(BUILD_CACHE) build)
endif

# TOOLS
# tools/tools.mk names the tools and gives synth, PNR, SYNTH_NETLIST and the
# layout copies of the SRAM views.
include tools/tools.mk
NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_LIBS := $(CELL_LIB_SLOW) $(SRAM_LAYOUT_LIBS)

# CONSTRAINTS
# Each mode's file sources the shared SDC, so every SDC is an input.
SDC_FULL ?= constraints/dcr_full.sdc
SDC_HALF ?= constraints/dcr_half.sdc
SDC_INPUTS := $(sort $(SDC_FULL) $(SDC_HALF) $(wildcard constraints/*.sdc))

# A later base of the block runs the same stages with FLOW_VARIANT set, and
# the stages then read flow/settings_$(FLOW_VARIANT).tcl as well.
FLOW_VARIANT ?=

STAGE_ENV = BUILD_DIR=$(BUILD) THREADS=$(THREADS) SCAN=$(SCAN) PDK_ROOT=$(PDK_ROOT) \
  NETLIST=$(NETLIST) SDC_FULL=$(SDC_FULL) SDC_HALF=$(SDC_HALF) LAYOUT_LIBS="$(LAYOUT_LIBS)" FLOW_VARIANT=$(FLOW_VARIANT)

# A stage reruns when the content of its inputs changes. Each stage keeps a
# hash of its input files and run settings, which is rewritten only when it
# differs, and the stage's database depends on that file alone.
define inputs_hash
	@mkdir -p $(@D)
	@{ echo "THREADS=$(THREADS) SCAN=$(SCAN)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A script error leaves the router at its prompt, which ends on the empty
# input with status 0. Each stage writes its database last, so a stage counts
# only once that database is there.
define run_stage
	@rm -f $(BUILD)/$(1)/dcr.odb $(BUILD)/$(1)/*.rpt
	@echo "$(1): running, log in $(BUILD)/$(1)/$(1).log"
	@$(STAGE_ENV) $(PNR) flow/$(1).tcl < /dev/null > $(BUILD)/$(1)/$(1).log 2>&1 \
	  && test -f $(BUILD)/$(1)/dcr.odb \
	  || { tail -n 25 $(BUILD)/$(1)/$(1).log; echo "$(1): failed" >&2; exit 1; }
endef

FLOW_EXTRA ?=
FLOW_COMMON := flow/settings.tcl $(if $(FLOW_VARIANT),flow/settings_$(FLOW_VARIANT).tcl) $(FLOW_EXTRA)
SCAN_SCRIPTS := $(wildcard flow/scan_swap.tcl flow/scan_stitch.tcl)

FORCE:
.PHONY: FORCE floorplan pdn place grt cts route eco gds views signoff ci-flow check-floorplan check-floorplan-faults \
  scan-sim image clean help clock-breakdown

# FLOORPLAN
$(BUILD)/floorplan/inputs.sha: FORCE $(NETLIST) flow/floorplan.tcl flow/settings_floorplan.tcl \
  flow/pins.tcl $(FLOW_COMMON) $(SCAN_SCRIPTS)
	$(inputs_hash)

$(BUILD)/floorplan/dcr.odb: $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan)
	@grep -h '^outline\|^utilization\|^dcr_scan_swap' $(BUILD)/floorplan/floorplan.log

floorplan: $(BUILD)/floorplan/dcr.odb

# POWER GRID
$(BUILD)/pdn/inputs.sha: FORCE $(BUILD)/floorplan/dcr.odb flow/pdn.tcl flow/settings_pdn.tcl $(FLOW_COMMON)
	$(inputs_hash)

$(BUILD)/pdn/dcr.odb: $(BUILD)/pdn/inputs.sha
	$(call run_stage,pdn)

pdn: $(BUILD)/pdn/dcr.odb

# PLACEMENT
$(BUILD)/place/inputs.sha: FORCE $(BUILD)/pdn/dcr.odb flow/place.tcl flow/unit_labels.tcl flow/settings_place.tcl flow/settings_floorplan.tcl \
  $(FLOW_COMMON) $(SCAN_SCRIPTS) $(SDC_INPUTS) $(LAYOUT_LIBS)
	$(inputs_hash)

$(BUILD)/place/dcr.odb: $(BUILD)/place/inputs.sha
	$(call run_stage,place)
	@cat $(BUILD)/place/timing.rpt

place: $(BUILD)/place/dcr.odb

# GLOBAL ROUTE
$(BUILD)/grt/inputs.sha: FORCE $(BUILD)/place/dcr.odb flow/grt.tcl flow/settings_grt.tcl \
  $(FLOW_COMMON) $(SDC_INPUTS) $(LAYOUT_LIBS)
	$(inputs_hash)

$(BUILD)/grt/dcr.odb: $(BUILD)/grt/inputs.sha
	$(call run_stage,grt)

# The route is kept for a look at its congestion, and the target is
# judged here.
grt: $(BUILD)/grt/dcr.odb
	@cat $(BUILD)/grt/overflow.rpt $(BUILD)/grt/timing.rpt
	@grep -q '^target [0-9]* met$$' $(BUILD)/grt/overflow.rpt \
	  || { echo "grt: overflow over its target, see $(BUILD)/grt/congestion.rpt" >&2; exit 1; }

# CLOCK TREE
# From the tree on, every stage times the shift mode too, at the slow and the
# fast corner.
SDC_SHIFT ?= constraints/dcr_shift.sdc
SDC_CAPTURE ?= constraints/dcr_capture.sdc
CELL_LIB_FAST := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SDC_SHIFT SDC_CAPTURE
TREE_COMMON := $(FLOW_COMMON) flow/settings_cts.tcl

$(BUILD)/cts/inputs.sha: FORCE $(BUILD)/place/dcr.odb flow/cts.tcl $(TREE_COMMON) \
  $(SDC_INPUTS) $(LAYOUT_LIBS) $(CELL_LIB_FAST)
	$(inputs_hash)

$(BUILD)/cts/dcr.odb: $(BUILD)/cts/inputs.sha
	$(call run_stage,cts)

cts: $(BUILD)/cts/dcr.odb
	@cat $(BUILD)/cts/timing.rpt

# ROUTING
# The stage writes the final database, DEF and netlist, and the SRAM LEFs
# with their antenna gate areas, under build/final.
ROUTE_COMMON := $(TREE_COMMON) flow/settings_grt.tcl flow/settings_route.tcl

$(BUILD)/route/inputs.sha: FORCE $(BUILD)/cts/dcr.odb flow/route.tcl flow/antenna_check.tcl $(ROUTE_COMMON) \
  $(SDC_INPUTS) $(LAYOUT_LIBS) $(CELL_LIB_FAST)
	$(inputs_hash)

$(BUILD)/route/dcr.odb: $(BUILD)/route/inputs.sha
	$(call run_stage,route)

route: $(BUILD)/route/dcr.odb
	@cat $(BUILD)/route/route.rpt $(BUILD)/route/timing.rpt
	@grep -q '^router_violations 0$$' $(BUILD)/route/route.rpt && grep -q '^antenna_violations 0$$' $(BUILD)/route/route.rpt \
	  && grep -q '^openroad_antenna_pins 0$$' $(BUILD)/route/route.rpt \
	  || { echo "route: violations left, see $(BUILD)/route/drc.rpt and antenna.rpt" >&2; exit 1; }

# ECO
# A round of repair on extracted parasitics, run only where the routed design
# misses a target. The stage then rewrites the files under build/final.
$(BUILD)/eco/inputs.sha: FORCE $(BUILD)/route/dcr.odb flow/eco.tcl $(TREE_COMMON) flow/settings_route.tcl \
  $(SDC_INPUTS) $(LAYOUT_LIBS) $(CELL_LIB_FAST)
	$(inputs_hash)

$(BUILD)/eco/dcr.odb: $(BUILD)/eco/inputs.sha
	$(call run_stage,eco)

eco: $(BUILD)/eco/dcr.odb
	@cat $(BUILD)/eco/timing.rpt
	@! grep -q 'missed$$' $(BUILD)/eco/timing.rpt || { echo "eco: timing missed, see $(BUILD)/eco/paths_*.rpt" >&2; exit 1; }

# GDS
# KLayout streams the final DEF with the kit's cell and SRAM layouts.
GDS := $(BUILD)/final/dcr.gds
GDS_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_LEFS := $(KIT_LIBS)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(KIT_LIBS)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(foreach macro,$(SRAM_MACROS),$(KIT_LIBS)/sky130_sram_macros/lef/$(macro).lef)
GDS_CELLS := $(KIT_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(foreach macro,$(SRAM_MACROS),$(KIT_LIBS)/sky130_sram_macros/gds/$(macro).gds)

$(GDS): $(BUILD)/eco/dcr.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=dcr -rd def_file=$(BUILD)/final/dcr.def -rd lyt=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd out_file=$@.part > $(BUILD)/final/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/final/gds.log; exit 1; }
	mv $@.part $@
	@tail -n 1 $(BUILD)/final/gds.log

gds: $(GDS)

# VIEWS
# Each corner's Liberty and SPEF come from a session of its own.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS := $(BUILD)/views

$(VIEWS)/dcr.lef: $(BUILD)/eco/dcr.odb flow/views.tcl $(TREE_COMMON) flow/settings_route.tcl $(SDC_INPUTS)
	@mkdir -p $(VIEWS)
	$(STAGE_ENV) VIEW_PART=abstract $(PNR) flow/views.tcl < /dev/null > $(VIEWS)/abstract.log 2>&1 \
	  && test -f $@.done || { tail -n 20 $(VIEWS)/abstract.log; exit 1; }
	@rm -f $@.done

$(VIEWS)/dcr_%.lib: $(BUILD)/eco/dcr.odb flow/views.tcl $(TREE_COMMON) flow/settings_route.tcl $(SDC_INPUTS)
	@mkdir -p $(VIEWS)
	$(STAGE_ENV) VIEW_PART=$* $(PNR) flow/views.tcl < /dev/null > $(VIEWS)/$*.log 2>&1 \
	  && test -f $@.done || { tail -n 20 $(VIEWS)/$*.log; exit 1; }
	@rm -f $@.done

$(VIEWS)/dcr.gds: $(GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

views: $(VIEWS)/dcr.lef $(VIEW_CORNERS:%=$(VIEWS)/dcr_%.lib) $(VIEWS)/dcr.gds
	@ls $(VIEWS)

# CLOCK REPORT
# Insertion and skew of SMPCLK and DSPCLK at every corner, in both rate
# modes. CLOCK_DEF picks another layout, such as build/cts/dcr.def.
CLOCK_DEF ?= $(BUILD)/final/dcr.def
CLOCK_DIR ?= $(BUILD)/clock
CLOCK_NEEDS ?= $(BUILD)/eco/dcr.odb

clock-report: $(CLOCK_NEEDS)
	@mkdir -p $(CLOCK_DIR)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  log=$(CLOCK_DIR)/$$corner.log; \
	  $(STAGE_ENV) CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_OUT=$(CLOCK_DIR) \
	    $(PNR) scripts/clock_report.tcl < /dev/null > $$log 2>&1 || status=1; \
	  grep -q '^0 failed$$' $$log || status=1; \
	  echo "clock report at $$corner:"; \
	  grep -E '^(PASS|FAIL|NOT CHECKED|INFO|[0-9]+ failed)' $$log || tail -n 20 $$log; \
	done; exit $$status

# Stage by stage from the pin to the latest SMPCLK and DSPCLK sinks at the
# slow corner, with the macro clock pins and the depth behind each clock gate.
clock-breakdown: $(BUILD)/eco/dcr.odb scripts/clock_breakdown.tcl
	@mkdir -p $(CLOCK_DIR)
	$(STAGE_ENV) CLOCK_CORNER=ss_100C_1v60 CLOCK_DEF=$(CLOCK_DEF) BREAKDOWN_OUT=$(CLOCK_DIR)/breakdown.txt \
	  $(PNR) scripts/clock_breakdown.tcl < /dev/null > $(CLOCK_DIR)/breakdown.log 2>&1 \
	  || { tail -n 20 $(CLOCK_DIR)/breakdown.log; exit 1; }
	@grep 'latest sink' $(CLOCK_DIR)/breakdown.txt

# The report must fail with its limits lowered, and on a tree where one
# crossing register of DSPCLK takes its clock straight from the smpclk pin.
CLOCK_FAULT_DEF ?= $(BUILD)/cts/dcr.def
CLOCK_FAULT_SINK ?= u_clkgen.u_dsp_rst.stage2$$_DFF_PP0_
CLOCK_FAULT_EDIT := BEGIN { pin = "( " sink " CLK )" } \
  /^NETS / { nets = 1 } \
  nets && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)); moved = 1 } \
  nets && /^ *- smpclk / { sub(/- smpclk /, "- smpclk " pin " ") } \
  { print }

clock-report-faults: $(BUILD)/cts/dcr.odb
	@mkdir -p $(CLOCK_DIR)/faults
	@status=0; \
	log=$(CLOCK_DIR)/faults/limits.log; \
	if $(STAGE_ENV) CLOCK_CORNER=ss_100C_1v60 CLOCK_DEF=$(CLOCK_FAULT_DEF) CLOCK_OUT=$(CLOCK_DIR)/faults \
	  CLOCK_INSERTION_LIMIT=1.0 CLOCK_SKEW_LIMIT=0.01 $(PNR) scripts/clock_report.tcl < /dev/null > $$log 2>&1; then \
	  echo "FAIL limits: the report passed with limits of 1.0 and 0.01 ns"; status=1; \
	elif ! grep -q '^FAIL .* insertion' $$log || ! grep -q '^FAIL .* skew' $$log; then \
	  echo "FAIL limits: no insertion and skew misses reported"; tail -n 5 $$log; status=1; \
	else \
	  echo "PASS limits: $$(grep -c '^FAIL' $$log) items missed limits of 1.0 and 0.01 ns"; \
	fi; \
	faulty=$(CLOCK_DIR)/faults/moved_sink.def; \
	log=$(CLOCK_DIR)/faults/moved_sink.log; \
	awk -v sink='$(CLOCK_FAULT_SINK)' '$(CLOCK_FAULT_EDIT)' $(CLOCK_FAULT_DEF) > $$faulty; \
	if cmp -s $(CLOCK_FAULT_DEF) $$faulty; then \
	  echo "FAIL moved_sink: the edit changed nothing"; status=1; \
	elif $(STAGE_ENV) CLOCK_CORNER=ss_100C_1v60 CLOCK_DEF=$$faulty CLOCK_OUT=$(CLOCK_DIR)/faults \
	  $(PNR) scripts/clock_report.tcl < /dev/null > $$log 2>&1; then \
	  echo "FAIL moved_sink: the report passed with $(CLOCK_FAULT_SINK) on the smpclk pin"; status=1; \
	elif ! grep -q '^FAIL .* skew' $$log; then \
	  echo "FAIL moved_sink: no skew miss reported"; tail -n 5 $$log; status=1; \
	else \
	  echo "PASS moved_sink: $$(grep -m1 '^FAIL .* skew' $$log)"; \
	fi; exit $$status

# POWER SOURCES
# The feed points of the IR analysis, at the strap ends on the die edge, are
# written from the routed block into signoff/dcr.sources.toml, which is
# committed. make signoff fails when the block's straps no longer match it.
SOURCES_TOML := signoff/dcr.sources.toml

SOURCES_BUILT := $(BUILD)/sources/dcr.sources.toml

$(SOURCES_BUILT): $(BUILD)/eco/dcr.odb scripts/power_sources.tcl flow/settings_pdn.tcl
	@mkdir -p $(@D)
	$(STAGE_ENV) SOURCES_DEF=$(BUILD)/final/dcr.def SOURCES_OUT=$@.part \
	  $(PNR) scripts/power_sources.tcl < /dev/null > $(@D)/sources.log 2>&1 \
	  && test -s $@.part || { tail -n 20 $(@D)/sources.log; exit 1; }
	mv $@.part $@
	@grep '^power sources' $(@D)/sources.log

power-sources: $(SOURCES_BUILT)
	cp $< $(SOURCES_TOML)

# SIGN-OFF
# The block is rebuilt from synthesis to GDS and the hand-off views, then the
# sign-off command runs every check in every mode and corner, and the
# project's own scripts follow. The block is one flat level, so its own
# timing is the flat timing. The ECO levels below add their own steps.
SIGNOFF_DIR  := $(BUILD)/signoff/dcr
SIGNOFF_JOBS ?= 6
SIGNOFF_PARALLEL ?= 2
SIGNOFF_LEVELS := dcr
SIGNOFF_STEPS_dcr := signoff-build signoff-sources signoff-run signoff-scan rate-switch reset-x clock-report \
  check-floorplan
STEP_DIR := $(BUILD)/signoff-steps

.PHONY: power-sources signoff-build signoff-sources signoff-run signoff-scan signoff-steps

# Each level's first step builds it from the level before, and its other
# steps check it, so a level's checks run beside the next level's build.
# The sign-off runs take one level at a time: two side by side with a stage
# ran out of memory on 47 GB.
# Every step runs even after a failure, each into its own log, and the run
# ends with a count. The steps in SIGNOFF_AFTER_RUN_<level> read that
# level's sign-off report and wait for it.
define signoff_step
$(STEP_DIR)/$(1)/$(2).done: $(3)
	@mkdir -p $(STEP_DIR)/$(1)
	@echo "$(1): $(2) started"
	@if $$(MAKE) --no-print-directory $(2) > $(STEP_DIR)/$(1)/$(2).log 2>&1; then \
	  echo passed > $(STEP_DIR)/$(1)/$(2).status; echo "$(1): $(2) passed"; \
	else \
	  echo failed > $(STEP_DIR)/$(1)/$(2).status; echo "$(1): $(2) FAILED, see $(STEP_DIR)/$(1)/$(2).log"; \
	fi
	@touch $$@
endef

level_build = $(STEP_DIR)/$(1)/$(firstword $(SIGNOFF_STEPS_$(1))).done
level_run = $(STEP_DIR)/$(1)/$(filter %signoff-run,$(SIGNOFF_STEPS_$(1))).done

signoff:
	@rm -rf $(STEP_DIR)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) signoff-steps
	@passed=0; failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  for status in $(STEP_DIR)/$$level/*.status; do \
	    step=$$(basename $$status .status); \
	    if grep -q '^passed$$' $$status; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "$$level: $$step FAILED"; fi; \
	  done; \
	  grep -h '^SIGNOFF ' $(STEP_DIR)/$$level/*.log || true; \
	done; \
	expected=$$(echo $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_STEPS_$(level))) | wc -w); \
	echo "$$passed passed, $$failed failed, of $$expected steps"; \
	test $$failed -eq 0 -a $$passed -eq $$expected

signoff-build:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory $(BUILD)/grt/dcr.odb
	$(MAKE) --no-print-directory -k route eco gds views

# The committed feed points must be those of the block just built.
signoff-sources: $(SOURCES_BUILT)
	@cmp $< $(SOURCES_TOML) \
	  || { echo "$(SOURCES_TOML) differs from the straps of the block: run make power-sources"; exit 1; }

signoff-run:
	signoff run signoff/dcr.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)

# The chain list of the place stage names the same flops in the final
# netlist, since later stages resize flops but never rename or restitch them.
signoff-scan:
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(BUILD)/final/dcr.v \
	  SCAN_CHAINS=$(BUILD)/place/scan_chains.txt SCAN_DIR=$(BUILD)/scan/final

# CHECKS
# Both stages are checked before the verdict, and the full logs are kept.
check-floorplan: $(BUILD)/place/dcr.odb
	@mkdir -p $(BUILD)/check
	@status=0; for stage in floorplan place; do \
	  log=$(BUILD)/check/$$stage.log; \
	  $(STAGE_ENV) CHECK_STAGE=$$stage CHECK_DEF=$(BUILD)/$$stage/dcr.def \
	    $(PNR) scripts/check_floorplan.tcl < /dev/null > $$log 2>&1 && grep -q '^0 failed$$' $$log || status=1; \
	  echo "check at the $$stage:"; \
	  grep -E '^(PASS|FAIL|NOT CHECKED|INFO|[0-9]+ failed)' $$log || tail -n 20 $$log; \
	done; exit $$status

# The check must fail on a placed DEF with a pin moved, a macro moved or a
# supply cut.
check-floorplan-faults: $(BUILD)/place/dcr.odb
	@$(STAGE_ENV) PNR="$(PNR)" scripts/check_floorplan_faults.sh $(BUILD)/place/dcr.def $(BUILD)/check/faults

# The floorplan check reads the constraint counts of the global route stage.
# ci-flow reports the route's overflow and does not judge it.
ci-flow:
	@status=0; \
	$(MAKE) --no-print-directory $(BUILD)/grt/dcr.odb || status=1; \
	cat $(BUILD)/grt/overflow.rpt || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-floorplan-faults || status=1; \
	exit $$status

# SCAN SHIFT SIMULATION
# The chains are shifted and captured on the netlist and chain list that the
# place stage writes, and this target does not rebuild them. SCAN_NETLIST and
# SCAN_CHAINS point it at a later netlist.
SCAN_NETLIST ?= $(BUILD)/place/dcr.v
SCAN_CHAINS  ?= $(BUILD)/place/scan_chains.txt
SCAN_DIR     ?= $(BUILD)/scan/sim

scan-sim:
	$(if $(value scan_shift_sim),,$(error scan-sim: tools/tools.mk defines no scan_shift_sim))
	$(call scan_shift_sim,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_DIR))

# PICTURES
$(BUILD)/place/layout.png: $(BUILD)/place/dcr.odb scripts/layout_image.tcl
	IMAGE_DEF=$(BUILD)/place/dcr.def IMAGE_PNG=$@ PDK_ROOT=$(PDK_ROOT) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/layout_image.tcl > $(BUILD)/place/layout_image.log 2>&1

$(BUILD)/place/units.png: $(BUILD)/place/dcr.odb scripts/unit_image.tcl
	IMAGE_DEF=$(BUILD)/place/dcr.def IMAGE_PNG=$@ PDK_ROOT=$(PDK_ROOT) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/unit_image.tcl > $(BUILD)/place/unit_image.log 2>&1

$(BUILD)/final/layout.png: $(BUILD)/eco/dcr.odb scripts/layout_image.tcl
	IMAGE_DEF=$(BUILD)/final/dcr.def IMAGE_PNG=$@ IMAGE_STYLE=routed PDK_ROOT=$(PDK_ROOT) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/layout_image.tcl > $(BUILD)/final/layout_image.log 2>&1

$(BUILD)/final/clock.png: $(BUILD)/eco/dcr.odb scripts/clock_image.tcl
	IMAGE_DEF=$(BUILD)/final/dcr.def IMAGE_PNG=$@ PDK_ROOT=$(PDK_ROOT) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/clock_image.tcl > $(BUILD)/final/clock_image.log 2>&1

image: $(BUILD)/place/layout.png $(BUILD)/place/units.png $(BUILD)/final/layout.png $(BUILD)/final/clock.png

clean:
	rm -rf $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/grt $(BUILD)/check \
	  $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/views $(BUILD)/clock

help:
	@echo "synth floorplan pdn place grt   flow stages, each from the last one that changed"
	@echo "ci-flow                         stages through global route and the floorplan check"
	@echo "scan-sim                        shift and capture through the chains of SCAN_NETLIST"
	@echo "image                           pictures of the placed and the routed block"
	@echo "cts route eco                   clock trees, routing and a repair round on extracted parasitics"
	@echo "gds views                       final GDS, and the hand-off views under $(BUILD)/views"
	@echo "clock-report                    insertion and skew at every corner; clock-report-faults checks the report"
	@echo "clock-breakdown                 stages to the latest SMPCLK and DSPCLK sinks at the slow corner"
	@echo "signoff                         rebuild to GDS, every sign-off check and the own scripts"
	@echo "power-sources                   rewrite the IR feed points from the routed block"
	@echo "handoff                         delivery for the chip under $(BUILD)/handoff; handoff-check-faults checks its checks"
	@echo "THREADS=$(THREADS) SCAN=$(SCAN) NETLIST=$(NETLIST) SDC_FULL=$(SDC_FULL) SDC_HALF=$(SDC_HALF)"
include ci.mk
include eco1.mk
include spare.mk
include meco1.mk
include lp.mk
include compact.mk
include handoff.mk

# The levels in order, each built from the one before it.
$(foreach level,$(SIGNOFF_LEVELS),\
  $(eval $(call signoff_step,$(level),$(firstword $(SIGNOFF_STEPS_$(level))),\
    $(if $(SIGNOFF_AFTER_$(level)),$(call level_build,$(SIGNOFF_AFTER_$(level))))))\
  $(foreach step,$(wordlist 2,99,$(SIGNOFF_STEPS_$(level))),\
    $(eval $(call signoff_step,$(level),$(step),$(call level_build,$(level))\
      $(if $(and $(filter %signoff-run,$(step)),$(SIGNOFF_AFTER_$(level))),\
        $(call level_run,$(SIGNOFF_AFTER_$(level))))\
      $(if $(filter $(step),$(SIGNOFF_AFTER_RUN_$(level))),$(call level_run,$(level)))))))

signoff-steps: $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_STEPS_$(level):%=$(STEP_DIR)/$(level)/%.done))
