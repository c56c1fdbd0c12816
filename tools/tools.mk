# TOOL COMMANDS
SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck
THREADS ?= 4

# KIT VIEWS
PDK_ROOT      ?= /opt/pdk
export PDK_ROOT
KIT_LIBS      := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB_SLOW := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_MACROS   := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS     := $(foreach macro,$(SRAM_MACROS),$(KIT_LIBS)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)

RTL_SOURCES ?= $(sort $(wildcard rtl/*.v))
SDC_FILE    ?= constraints/dcr.sdc

# SYNTHESIS
# The netlist is rebuilt when the content of an input changes, not its date.
SYNTH_DIR     := build/synth
SYNTH_NETLIST := build/synth/dcr.v
SYNTH_INPUTS  := tools/synth.tcl $(SDC_FILE) $(RTL_SOURCES)
SYNTH_DIGEST  := $(shell { $(SYNTH) --version; echo $(SYNTH_INPUTS); cat $(SYNTH_INPUTS); } 2>&1 | sha256sum | cut -c1-64)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@echo $(SYNTH_DIGEST) | cmp -s - $@ || echo $(SYNTH_DIGEST) > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(SDC_FILE) DCR_MODE=full \
	  $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

# SYNTHESIS OF THE ECO COPY
# The patched RTL of build/eco1/src, synthesized by the same script. Its
# digest covers the patches, so it is rebuilt when their content changes.
ECO_SYNTH_DIR     := build/eco1/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/dcr.v
ECO_SYNTH_SOURCES := $(addprefix build/eco1/src/,$(RTL_SOURCES))
ECO_SYNTH_DIGEST  := $(shell { $(SYNTH) --version; echo $(SYNTH_INPUTS); cat $(SYNTH_INPUTS) $(sort $(wildcard eco/*.patch)); } 2>&1 | sha256sum | cut -c1-64)

.PHONY: eco1-synth
eco1-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@echo $(ECO_SYNTH_DIGEST) | cmp -s - $@ || echo $(ECO_SYNTH_DIGEST) > $@

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256 | build/eco1/src/design.json
	rm -rf $(ECO_SYNTH_DIR)/stages $@
	SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_SOURCES="$(ECO_SYNTH_SOURCES)" SYNTH_SDC=$(SDC_FILE) DCR_MODE=full \
	  $(SYNTH) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(ECO_SYNTH_DIR)/synth.log

# SYNTHESIS OF THE METAL-ONLY COPY
# Revision 0x03's RTL of build/meco1/src, the reference of the metal-only
# change's equivalence. Its digest covers the RTL patches of both revisions.
MECO_SYNTH_DIR     := build/meco1/synth
MECO_SYNTH_NETLIST := $(MECO_SYNTH_DIR)/dcr.v
MECO_SYNTH_SOURCES := $(addprefix build/meco1/src/,$(RTL_SOURCES))
MECO_SYNTH_DIGEST  := $(shell { $(SYNTH) --version; echo $(SYNTH_INPUTS); cat $(SYNTH_INPUTS) \
  $(sort $(wildcard eco/*_rtl_*.patch)) $(sort $(wildcard eco/meco1/*_rtl_*.patch)); } 2>&1 | sha256sum | cut -c1-64)

.PHONY: meco1-synth
meco1-synth: $(MECO_SYNTH_NETLIST)

$(MECO_SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@echo $(MECO_SYNTH_DIGEST) | cmp -s - $@ || echo $(MECO_SYNTH_DIGEST) > $@

$(MECO_SYNTH_NETLIST): $(MECO_SYNTH_DIR)/inputs.sha256 | build/meco1/src/design.json
	rm -rf $(MECO_SYNTH_DIR)/stages $@
	SYNTH_OUT=$(MECO_SYNTH_DIR) SYNTH_SOURCES="$(MECO_SYNTH_SOURCES)" SYNTH_SDC=$(SDC_FILE) DCR_MODE=full \
	  $(SYNTH) --run-record $(MECO_SYNTH_DIR)/run.json tools/synth.tcl > $(MECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(MECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(MECO_SYNTH_DIR)/synth.log

# SYNTHESIS OF THE LOW-POWER BASE
# Revision 0x04's RTL of build/lp/src, with the SRAM port gates. Its digest
# covers the RTL patches of all three revisions.
LP_SYNTH_DIR     := build/lp/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/dcr.v
LP_SYNTH_SOURCES := $(addprefix build/lp/src/,$(RTL_SOURCES))
LP_SYNTH_DIGEST  := $(shell { $(SYNTH) --version; echo $(SYNTH_INPUTS); cat $(SYNTH_INPUTS) \
  $(sort $(wildcard eco/*_rtl_*.patch)) $(sort $(wildcard eco/meco1/*_rtl_*.patch)) $(sort $(wildcard eco/lp/*_rtl_*.patch)); } 2>&1 | sha256sum | cut -c1-64)

.PHONY: lp-synth
lp-synth: $(LP_SYNTH_NETLIST)

$(LP_SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@echo $(LP_SYNTH_DIGEST) | cmp -s - $@ || echo $(LP_SYNTH_DIGEST) > $@

$(LP_SYNTH_NETLIST): $(LP_SYNTH_DIR)/inputs.sha256 | build/lp/src/design.json
	rm -rf $(LP_SYNTH_DIR)/stages $@
	SYNTH_OUT=$(LP_SYNTH_DIR) SYNTH_SOURCES="$(LP_SYNTH_SOURCES)" SYNTH_SDC=$(SDC_FILE) DCR_MODE=full \
	  $(SYNTH) --run-record $(LP_SYNTH_DIR)/run.json tools/synth.tcl > $(LP_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(LP_SYNTH_DIR)/synth.log

# SYNTHESIS OF REVISION 0x06
# The mended RTL of build/rev06/src, laid out as release 3.2. Its digest
# covers the RTL patches of every revision.
REV06_SYNTH_DIR     := build/rev06/synth
REV06_SYNTH_NETLIST := $(REV06_SYNTH_DIR)/dcr.v
REV06_SYNTH_SOURCES := $(addprefix build/rev06/src/,$(RTL_SOURCES))
REV06_SYNTH_DIGEST  := $(shell { $(SYNTH) --version; echo $(SYNTH_INPUTS); cat $(SYNTH_INPUTS) \
  $(sort $(wildcard eco/*_rtl_*.patch)) $(sort $(wildcard eco/meco1/*_rtl_*.patch)) $(sort $(wildcard eco/lp/*_rtl_*.patch)) \
  $(sort $(wildcard eco/rev05/*_rtl_*.patch)) $(sort $(wildcard eco/rev06/*_rtl_*.patch)); } 2>&1 | sha256sum | cut -c1-64)

.PHONY: rev06-synth
rev06-synth: $(REV06_SYNTH_NETLIST)

$(REV06_SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@echo $(REV06_SYNTH_DIGEST) | cmp -s - $@ || echo $(REV06_SYNTH_DIGEST) > $@

$(REV06_SYNTH_NETLIST): $(REV06_SYNTH_DIR)/inputs.sha256 | build/rev06/src/design.json
	rm -rf $(REV06_SYNTH_DIR)/stages $@
	SYNTH_OUT=$(REV06_SYNTH_DIR) SYNTH_SOURCES="$(REV06_SYNTH_SOURCES)" SYNTH_SDC=$(SDC_FILE) DCR_MODE=full \
	  $(SYNTH) --run-record $(REV06_SYNTH_DIR)/run.json tools/synth.tcl > $(REV06_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(REV06_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(REV06_SYNTH_DIR)/synth.log

# SRAM VIEWS FOR LAYOUT
# The kit's SRAM views limit address and mask slew to 0.04 ns, which no cell
# meets and which stops the repair at the slow corner. The layout reads these
# copies without that limit.
SRAM_LIB_DIR     := $(SYNTH_DIR)/lib
SRAM_LAYOUT_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(macro)_TT_1p8V_25C.lib)

.PHONY: sram-views
sram-views: $(SRAM_LAYOUT_LIBS)

$(SRAM_LIB_DIR)/%.lib: $(KIT_LIBS)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	@test "$$(grep -c 'max_transition *: *0\.04 *;' $<)" -gt 0 \
	  || { echo "$<: no 0.04 ns slew limit to take out"; exit 1; }
	{ echo "/* $(notdir $<) without its 0.04 ns pin slew limits, written by tools/tools.mk */"; \
	  sed '/max_transition *: *0\.04 *;/d' $<; } > $@.part
	mv $@.part $@

# EQUIVALENCE
# The checker refuses inputs reached through a link or lying in its own
# folder, so it runs in the real folder with its inputs one level below.
# The scan outputs leave both designs, and scan_en is held low.
# An x in the reference (a case without a default, say) stops the job unless
# EQUIV_GOLDEN_X is set to dont_care, under which the netlist may take any
# value there.
EQUIV_NETLIST  ?= $(SYNTH_NETLIST)
EQUIV_RTL      ?= $(RTL_SOURCES)
EQUIV_SYNTH    ?= $(SYNTH_DIR)
EQUIV_DIR      ?= build/equiv
EQUIV_BUDGET   ?= 3600
EQUIV_GOLDEN_X ?= free

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(EQUIV_SYNTH)/dcr.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top dcr $(foreach lib,$(CELL_LIB_SLOW) $(SRAM_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@test -f $(EQUIV_DIR)/in/ref.findings
	@! grep -E "^(z|stop) " $(EQUIV_DIR)/in/ref.findings || { echo "the reference cannot be compared"; exit 1; }
	@test "$(EQUIV_GOLDEN_X)" = dont_care || ! grep -E "^(x|undriven|full_case|parallel_case) " $(EQUIV_DIR)/in/ref.findings \
	  || { echo "the reference holds x: read $(EQUIV_DIR)/in/ref.v, then give EQUIV_GOLDEN_X=dont_care"; exit 1; }
	python3 tools/drop_outputs.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(EQUIV_SYNTH)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB_SLOW)|' -e 's|@SRAM_LIB_512@|$(word 1,$(SRAM_LIBS))|' \
	  -e 's|@SRAM_LIB_256@|$(word 2,$(SRAM_LIBS))|' -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	folder="$$(realpath $(EQUIV_DIR))"; cd "$$folder"; status=0; \
	  $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -h "Verdict" run.log || tail -5 run.log; exit $$status

.PHONY: FORCE
FORCE:

# OWN SIMULATIONS
# The rate-switch and reset simulations run the RTL in the four-state
# simulator with functional models of the SRAMs and of the kit cells that the
# RTL instantiates. Each ends with a PASS or FAIL line and the simulator's
# exit status.
SIM_MODELS := tb/models/kit_cells.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
RTL_LIST   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
OWN_DIR    ?= build/own
RATE_SWITCH_TB ?= tests/rate_switch/rate_switch_tb.sv
RESET_X_TB ?= tests/reset_x/reset_x_tb.sv

.PHONY: rate-switch reset-x
rate-switch: $(RATE_SWITCH_TB)
	@mkdir -p $(OWN_DIR)
	$(SIM) sim $(RTL_LIST) $(SIM_MODELS) $< --top rate_switch_tb --seed 1 > $(OWN_DIR)/rate_switch.log 2>&1 \
	  || { grep -v warning $(OWN_DIR)/rate_switch.log | tail -20; exit 1; }
	@grep -v warning $(OWN_DIR)/rate_switch.log | tail -3

reset-x: $(RESET_X_TB)
	@mkdir -p $(OWN_DIR)
	$(SIM) sim $(RTL_LIST) $(SIM_MODELS) $< --top reset_x_tb --seed 1 > $(OWN_DIR)/reset_x.log 2>&1 \
	  || { grep -v warning $(OWN_DIR)/reset_x.log | tail -20; exit 1; }
	@grep -v warning $(OWN_DIR)/reset_x.log | tail -2

# COUNTER SIMULATION
# $(call counters_sim,RTL,BENCH,FOLDER) runs the unit bench of the register
# file's counters on the given RTL, which must end with the PASS line.
define counters_sim
	$(SIM) sim $(1) $(2) --top counters_tb --seed 1 > $(3)/counters.log 2>&1 \
	  || { grep -v warning $(3)/counters.log | tail -20; exit 1; }
	@grep '^COUNTERS PASS' $(3)/counters.log
endef

# PORT CLOCK SIMULATION
# $(call port_clocks_sim,RTL,BENCH,TEST,FOLDER) runs one test of the bench
# with the port clock monitor beside it. Both the bench's and the monitor's
# PASS lines must be printed.
define port_clocks_sim
	@mkdir -p $(4)
	$(SIM) sim $(1) $(SIM_MODELS) $(2) tests/port_clocks/port_clocks_monitor.sv --top dcr_tb --top port_clocks_monitor \
	  +test=$(3) --seed 1 > $(4)/port_clocks_$(3).log 2>&1 \
	  || { grep -v warning $(4)/port_clocks_$(3).log | tail -20; exit 1; }
	@grep '^PORT CLOCKS ' $(4)/port_clocks_$(3).log
	@grep -q '^BENCH PASS' $(4)/port_clocks_$(3).log && grep -q '^PORT CLOCKS PASS' $(4)/port_clocks_$(3).log
endef

# SCAN SHIFT SIMULATION
# $(call scan_shift_sim,NETLIST,CHAIN_LIST,FOLDER) writes the bench data for a
# stitched netlist into FOLDER and runs tests/scan_shift/scan_shift_tb.sv on
# it. The kit's functional cell models carry no power pins, so no flop starts
# from a supply X. The flops and latches take a unit delay and every other
# cell none, so an unbalanced or unbuilt clock tree cannot race the scan data.
# Only a run that prints the PASS line passes.
KIT_CELL_MODELS := $(KIT_LIBS)/sky130_fd_sc_hd/verilog/primitives.v \
  $(KIT_LIBS)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SCAN_SRAM_MODELS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

define scan_shift_sim
	@test -n "$(3)" && test -f "$(1)" && test -f "$(2)" \
	  || { echo "scan-sim: needs the netlist '$(1)' and the chain list '$(2)'" >&2; exit 1; }
	@rm -rf $(3)
	@mkdir -p $(3)
	python3 tests/scan_shift/make_bench.py --netlist $(1) --chains $(2) --out $(3)
	$(SIM) sim +define+FUNCTIONAL +define+UNIT_DELAY=#1 +incdir+$(3) $(KIT_CELL_MODELS) $(SCAN_SRAM_MODELS) \
	  $(1) tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb --seed 1 --threads $(THREADS) \
	  > $(3)/scan_shift.log 2>&1 || { grep -v warning $(3)/scan_shift.log | tail -n 30; exit 1; }
	@grep -E '^(shift|load|capture): ' $(3)/scan_shift.log
	@grep '^SCAN SHIFT PASS' $(3)/scan_shift.log
endef

# RELEASED LAYOUTS
# The routed DEFs of the released levels must be those of their release
# runs. The recorded tool versions are compared too, so that a difference
# names its likely cause. RELEASED_DEF_ONLY limits the check to one DEF.
RELEASED_DEFS := tools/released_defs.sha256
RELEASED_DEF_ONLY ?=

.PHONY: released-defs
released-defs:
	@status=0; \
	for tool in "synthesis:$(SYNTH)" "layout:$(PNR)"; do \
	  step=$${tool%%:*}; now=$$($${tool#*:} --version 2>&1 | head -n 1); \
	  recorded=$$(sed -n "s/^# $$step: //p" $(RELEASED_DEFS)); \
	  if [ -z "$$recorded" ]; then echo "FAIL $$step: no version recorded"; status=1; \
	  elif [ "$$now" = "$$recorded" ]; then echo "PASS $$step: $$now"; \
	  else echo "FAIL $$step: $$now, recorded $$recorded"; status=1; fi; \
	done; \
	count=0; \
	while read -r digest file; do \
	  count=$$((count + 1)); \
	  if [ ! -f "$$file" ]; then echo "FAIL $$file: missing"; status=1; continue; fi; \
	  now=$$(sha256sum "$$file" | cut -c1-64); \
	  if [ "$$now" = "$$digest" ]; then echo "PASS $$file: $$digest"; \
	  else echo "FAIL $$file: $$now, recorded $$digest"; status=1; fi; \
	done < <(grep -v '^#' $(RELEASED_DEFS) | grep -F "$(RELEASED_DEF_ONLY)"); \
	expected=$(if $(RELEASED_DEF_ONLY),1,5); \
	test $$count -eq $$expected || { echo "FAIL: $$count digests found, $$expected expected"; status=1; }; \
	exit $$status
