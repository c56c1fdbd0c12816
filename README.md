# Wincanton-DCR

Wincanton-DCR is the digital back end of a dual-comb absolute distance meter,
built as one flat block (`dcr`) in sky130 with the kit's high-density cells and
eight SRAM macros. It captures a 2,048-sample window of the measurement and
reference interferograms around each centerburst at 80 MHz, transforms both in
two radix-2 FFT engines, corrects and coherently averages 256 comb lines,
fits line phase against frequency and returns one 64-bit-beat distance record
per refresh, at 10 kHz in full-rate mode and 5 kHz in half-rate mode.

![routed block](runs/routed.png)

## Release 1.0

This is release 1.0 of the block. Its figures come from commit f778197,
whose clean clone ran `make signoff` and `make handoff` in 38 minutes
(`runs/r09_release.rst`). Later commits change documents, and make the
make include export the kit's root, which leaves every result unchanged.

The block is **not signed off**. The sign-off command gives `SIGNOFF PASS` at
level `dcr` (30 checks, every mode and corner), and the project's scan shift,
rate-switch, four-state reset and floorplan scripts pass, but the project's
clock report misses the slow-corner insertion limit. Eleven attempts at that miss
are recorded in `runs/r08_clock_insertion.rst`, and it stays listed in
`signoff/pending`. The hand-off package is built from this routed block.

## Targets and results

Figures come from the runs named, listed in `runs/README.rst`.

| target (the specification's) | measured | run |
| --- | --- | --- |
| refresh within 6,600 DSP cycles after the window closes | 5,942 at most over the bench runs (5,602 in the workload) | bench, run 09 |
| 10 kHz at full rate at any channel offset | sustained at offsets 0, 2,000, 4,000 and 7,990 words | bench runs `offset*`, run 09 |
| setup at ss_100C_1v60 with 5% OCV, all modes | +1.081 ns full, +1.296 ns half, +14.272 ns shift | sign-off, run 09 |
| hold at every corner | +0.116 ns worst (ff_n40C_1v95) | sign-off, run 09 |
| scan capture (`test_mode` 1, `scan_en` 0) | setup +0.939 ns (ss_100C_1v60), hold +0.121 ns (ff_n40C_1v95), the flow's own timing | route stage, run 09 |
| SMPCLK and DSPCLK insertion within 3.5 ns | 3.711 and 3.700 ns at the slow corner (missed); 1.98 / 2.00 ns typical, 1.32 / 1.32 ns fast | `make clock-report`, run 09 |
| skew within 0.6 ns per domain and at crossings, both rate modes | at most 0.29 ns per domain and 0.28 ns at the crossings (slow corner) | `make clock-report`, run 09 |
| starting utilization 44%, 1.2:1, long side west | 43.98%, core 2,199.26 x 2,641.12 um held from RTL freeze | floorplan check, run 09 |
| signals on met1 to met4, power on met4 and met5 | met; routing, antennas, DRC and LVS pass | sign-off, run 09 |
| static IR drop within 3% per rail | 0.230% VDD, 0.235% VSS (4.1 and 4.2 mV) fed at the strap ends, estimate | sign-off, run 09 |
| 200 rate switches in 40,000 cycles, no phase under 6.25 ns, no lost word | 200 switches by cycle 33,396, no phase or period error, 8 windows checked word by word | `make rate-switch`, run 09 |

Power on the full-rate workload is 100.35 mW at tt_025C_1v80, 72.9 mW of it
in the SRAMs (typical views, so an estimate). Coverage is 99.7% of lines and
99.6% of branches; mutants 28 of 30 and 20 of 20 are caught.

## What is closed and what is open

Closed: the full-size RTL with every unit and all eight macros, the reference
model and its cases, the self-checking testbench (twelve runs), gate-level
simulation of the synthesized and the routed netlist, the rate-switch,
four-state reset and scan shift simulations, constraints for the three
sign-off modes and the flow's capture mode, the flow from synthesis to GDS,
and the hand-off package (`make handoff`, with its Liberty checked against
the block's own timing). Equivalence, crossings, timing in every mode and
corner, electrical limits, antennas, power, IR drop, DRC and LVS pass in
sign-off.

Open, listed in `signoff/pending`:

- clock insertion at the slow corner, 0.21 ns over 3.5 ns. The root sits at
  the `smpclk` pin on the west edge, and sinks up to 2.3 mm away behind clock
  gates need nine to ten cell stages of about 0.3 ns each.

Known weaknesses: DRC and LVS take the SRAMs as black boxes, and their timing
and power rest on the kit's typical views, so those figures are estimates.
Two mutants survive (the sequencer's wait for the reference pass and the
twiddle capture enable), argued from the RTL in `runs/r07_mutants.rst` and `doc/verification.rst` but
not proved. Scan capture is timed by the flow, not by the sign-off command,
whose locked modes are `full`, `half` and `shift`. The router's own antenna
check is backed by OpenROAD's (see `tools/README.rst`).

## Hand-off

`make handoff` (`handoff.mk`) builds the delivery under `build/handoff` from the routed
block: GDS, abstract LEF, Liberty at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 (and a shift-mode model at each), the netlist with and without
power pins, SPEF at each corner, the SDC of each mode written from the routed
database, the timing and IR reports, the clock report, the scan chain
description and a manifest. `doc/integration.rst` is what chip integration
reads.

## Layout of the repository

| folder | content |
| --- | --- |
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), verification (`verification.rst`), integration notes and the design review |
| `rtl/` | the RTL, one module per file; SRAMs, clock gates, clock selects and synchronizers behind wrappers |
| `model/` | the bit-exact reference model, the case generator and its self-checks |
| `tb/`, `tests/` | the self-checking testbench, SRAM and cell models for simulation, test cases, the rate-switch, reset and scan shift simulations, planted faults |
| `constraints/` | the SDC for the modes `full`, `half` and `shift`, and the flow's `capture` mode |
| `flow/` | the layout flow, one Tcl script and one settings file per stage |
| `scripts/` | the floorplan check, the clock report and breakdown, the IR feed points, the hand-off checks and the layout pictures |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `tools/` | everything that names a tool: the make include, the synthesis script, the equivalence job and the tool versions (`tools/README.rst`) |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. Synthesis, layout, simulation and equivalence
use the tools named in `tools/README.rst`; OpenROAD, KLayout, Verilator and
Python 3 with NumPy do the rest. The kit is sky130A in `$PDK_ROOT`.

## Running

    make ci          # the CI test command: model, cases, function sign-off with coverage, own simulations, flow to global route, equivalence, early sign-off
    make grt         # synthesis to global route, each stage from the last one that changed
    make eco gds views   # clock tree, routing, ECO, GDS and hand-off views
    make signoff     # rebuild to GDS, the whole sign-off and the own scripts; about 45 minutes on 8 threads
    make handoff     # the delivery for chip integration under build/handoff

The block is one flat level, so the sign-off's timing of the block is its flat
timing and no separate flat run exists.

`build/` holds every result and is never committed.
