# Wincanton-DCR

Wincanton-DCR is the digital back end of a dual-comb absolute distance meter,
built as one flat block (`dcr`) in sky130 with the kit's high-density cells and
eight SRAM macros. It captures a 2,048-sample window of the measurement and
reference interferograms around each centerburst at 80 MHz, transforms both in
two radix-2 FFT engines, corrects and coherently averages 256 comb lines,
fits line phase against frequency and returns one 64-bit-beat distance record
per refresh, at 10 kHz in full-rate mode and 5 kHz in half-rate mode.

![routed block](runs/routed.png)

## Release 1.1

This is release 1.1 of the block, and it is **signed off**. Its figures come
from commit b2b13c6. A clean clone of that commit ran `make signoff`: the
sign-off command gives `SIGNOFF PASS` at level `dcr` (30 checks, every mode
and corner, the record included), and the project's scan shift,
rate-switch, four-state reset, clock and floorplan scripts all pass
(`runs/r11_release.rst`). `signoff/pending` is empty and has been removed.

Release 1.1 closes the one miss of release 1.0 (commit f778197,
`runs/r09_release.rst`), slow-corner clock insertion, which was 3.711 ns on
SMPCLK and 3.700 ns on DSPCLK. Placement now holds the correction unit's
cells beside the average banks, the tree builder aims at a 0.20 ns slew,
and the two rate gates take the `smpclk` pin, so that DSPCLK's root passes
two cells instead of three. That clocking change was reviewed
(`doc/design_review.rst`), and `runs/r10_clock_insertion.rst` records it
with the attempts that did not work. Release 1.0 still builds from its
commit.

## Targets and results

Figures come from run 11, the sign-off of commit b2b13c6, unless another
run is named (`runs/README.rst`).

| target (the specification's) | measured | source |
| --- | --- | --- |
| refresh within 6,600 DSP cycles after the window closes | 5,942 at most over the bench runs (5,602 in the workload) | bench |
| 10 kHz at full rate at any channel offset | sustained at offsets 0, 2,000, 4,000 and 7,990 words | bench runs `offset*` |
| setup at ss_100C_1v60 with 5% OCV, all modes | +0.856 ns full, +1.962 ns half, +14.449 ns shift | sign-off |
| hold at every corner | +0.051 ns worst (shift, ff_n40C_1v95); +0.106 ns in full and half | sign-off |
| scan capture (`test_mode` 1, `scan_en` 0) | setup +0.739 ns (ss_100C_1v60), hold +0.115 ns (ff_n40C_1v95), the flow's own timing | ECO stage |
| SMPCLK and DSPCLK insertion within 3.5 ns | 3.314 and 3.349 ns at the slow corner; 1.79 / 1.81 ns typical, 1.20 / 1.21 ns fast | `make clock-report` |
| skew within 0.6 ns per domain and at crossings, both rate modes | at most 0.16 ns per domain and 0.14 ns at the crossings (slow corner) | `make clock-report` |
| starting utilization 44%, 1.2:1, long side west | 43.92%, core 2,199.26 x 2,641.12 um held from RTL freeze | floorplan check |
| signals on met1 to met4, power on met4 and met5 | met; routing, antennas, DRC and LVS pass | sign-off |
| static IR drop within 3% per rail | 0.226% VDD, 0.231% VSS (4.06 and 4.16 mV) fed at the strap ends, estimate | sign-off |
| 200 rate switches in 40,000 cycles, no phase under 6.25 ns, no lost word | 200 switches by cycle 33,396, no phase or period error, 8 windows checked word by word | `make rate-switch` |

Power on the full-rate workload is 99.08 mW at tt_025C_1v80, 72.9 mW of it
in the SRAMs (typical views, so an estimate). Clock pins see at most
0.118 ns of slew at the typical corner. Coverage is 99.7% of lines and 99.6%
of branches; mutants 28 of 30 and 20 of 20 are caught.

## What is closed and what is open

Closed: the full-size RTL with every unit and all eight macros, the reference
model and its cases, the self-checking testbench (twelve runs), gate-level
simulation of the synthesized and the routed netlist, the rate-switch,
four-state reset and scan shift simulations, constraints for the three
sign-off modes and the flow's capture mode, the flow from synthesis to GDS,
and the hand-off package (`make handoff`, with its Liberty checked against
the block's own timing). Equivalence, crossings, timing in every mode and
corner, clock insertion and skew, electrical limits, antennas, power, IR
drop, DRC and LVS pass. Nothing is open.

Known weaknesses:

- DRC and LVS take the SRAMs as black boxes, and their timing and power
  rest on the kit's typical views, so those figures are estimates.
- Slow-corner insertion has 0.15 ns of margin, and the tree is sensitive to
  the placement. Each change of the RTL gives a new synthesis and tree, which
  moved insertion by 0.1 to 0.15 ns in run 10, so a later change must rerun
  `make clock-report`.
- Global route before the tree leaves 7 edges one track over the adjusted
  capacity by the average banks' pins (0 in release 1.0). Detailed routing
  clears them.
- The sign-off's comparison of the routed netlist with the RTL leaves 713 of
  its 18,437 compare points to 64 random runs of 20,000 cycles (693 in run
  09): products, sums and CORDIC steps of the butterflies, the correction
  unit and the fit, bank parities and one SRAM chip select. Every
  equivalence check holds `scan_en` low, so the scan path rests on the scan
  shift simulation and the shift timing (`doc/verification.rst`, section
  Limits of the equivalence checks).
- Two mutants survive (the sequencer's wait for the reference pass and the
  twiddle capture enable), argued from the RTL in `runs/r07_mutants.rst` and
  `doc/verification.rst` but not proved.
- Scan capture is timed by the flow, not by the sign-off command, whose
  locked modes are `full`, `half` and `shift`. The router's own antenna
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
    make signoff     # rebuild to GDS, the whole sign-off and the own scripts; about 40 minutes
    make handoff     # the delivery for chip integration under build/handoff

The block is one flat level, so the sign-off's timing of the block is its flat
timing and no separate flat run exists.

`build/` holds every result and is never committed.
