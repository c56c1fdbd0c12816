# Wincanton-DCR

Wincanton-DCR is the digital back end of a dual-comb absolute distance meter,
built as one flat block (`dcr`) in sky130 with the kit's high-density cells and
eight SRAM macros. It captures a 2,048-sample window of the measurement and
reference interferograms around each centerburst at 80 MHz, transforms both in
two radix-2 FFT engines, corrects and coherently averages 256 comb lines,
fits line phase against frequency and returns one 64-bit-beat distance record
per refresh, at 10 kHz in full-rate mode and 5 kHz in half-rate mode.

![routed block](runs/routed.png)

## Targets and results

The block is **not signed off**. `make signoff`, run from a clean clone,
rebuilt the block and the sign-off command gave `SIGNOFF PASS` (31 checks,
every mode and corner), and the project's scan shift, rate-switch, four-state
reset and floorplan scripts passed. The project's clock report still misses
the slow-corner insertion limit, so that run ended 7 passed, 1 failed. The
RTL is frozen (`runs/r06_rtl_freeze.rst`).
Figures come from the runs named, listed in `runs/README.rst`.

| target (the specification's) | measured | run |
| --- | --- | --- |
| refresh within 6,600 DSP cycles after the window closes | 5,942 at most over the bench runs (5,602 in the workload) | `runs/r06_rtl_freeze.rst`, bench |
| 10 kHz at full rate at any channel offset | sustained at offsets 0, 2,000, 4,000 and 7,990 words | bench runs `offset*` |
| setup at ss_100C_1v60 with 5% OCV, all modes | +0.936 ns full, +1.054 ns half, +14.3 ns shift | `runs/r06_rtl_freeze.rst` |
| hold at every corner | +0.111 ns worst (ff_n40C_1v95) | `runs/r06_rtl_freeze.rst` |
| SMPCLK and DSPCLK insertion within 3.5 ns | 3.72 and 3.70 ns at the slow corner (missed); 1.99 / 2.00 ns typical, 1.32 / 1.32 ns fast | `make clock-report`, `runs/r06_rtl_freeze.rst` |
| skew within 0.6 ns per domain and at crossings, both rate modes | 0.20, 0.28 and 0.26 ns at the slow corner | `make clock-report`, `runs/r06_rtl_freeze.rst` |
| starting utilization 44%, 1.2:1, long side west | 43.98%, core 2,199 x 2,641 um; 45.9% routed | `runs/r06_rtl_freeze.rst` |
| signals on met1 to met4, power on met4 and met5 | met; routing, DRC and LVS pass | `runs/r06_rtl_freeze.rst` |
| static IR drop within 3% per rail | 0.23% (4.2 mV) fed at the strap ends, estimate | `runs/r06_rtl_freeze.rst` |
| 200 rate switches in 40,000 cycles, no phase under 6.25 ns, no lost word | 200 switches by cycle 33,396, no phase or period error, 8 windows checked word by word | `make rate-switch` |

## What is closed and what is open

Closed: the full-size RTL with every unit and all eight macros, the reference
model and its cases, the self-checking testbench (twelve runs, coverage 99.7%
of lines and 99.6% of branches, mutants 26 of 30 and 18 of 20), gate-level
simulation of the synthesized and the routed netlist, the rate-switch,
four-state reset and scan shift simulations, constraints for the three modes,
and the flow from synthesis to GDS and the hand-off views under
`build/views`. Equivalence, crossings, timing in every mode and corner,
electrical limits, antennas, power, IR drop, DRC and LVS pass in sign-off.

Open, each listed in `signoff/pending`:

- clock insertion at the slow corner, about 0.2 ns over 3.5 ns. The SRAMs'
  far clock pins need nine to ten tree stages; `runs/r05_full_signoff.rst`
  gives the attempts.

Known weaknesses: DRC and LVS take the SRAMs as black boxes, and their timing
and power rest on the kit's typical views, so those figures are estimates.
Four of 30 mutants survive (a wake synchronizer, a redundant sequencer
wait, a twiddle capture enable and one product bit), and two of 20 in control
logic (a gearbox lane's completion condition, and an engine flag left without
reset). The equivalence check in CI
takes any value of the netlist where the RTL leaves a case with no default.
The router's own antenna check is backed by OpenROAD's (see `tools/README.rst`).

## Layout of the repository

| folder | content |
| --- | --- |
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), verification (`verification.rst`), integration notes and the design review |
| `rtl/` | the RTL, one module per file; SRAMs, clock gates, clock selects and synchronizers behind wrappers |
| `model/` | the bit-exact reference model, the case generator and its self-checks |
| `tb/`, `tests/` | the self-checking testbench, SRAM and cell models for simulation, test cases, the rate-switch, reset and scan shift simulations, planted faults |
| `constraints/` | the SDC for the modes `full`, `half` and `shift` |
| `flow/` | the layout flow, one Tcl script and one settings file per stage |
| `scripts/` | the floorplan check, the clock report, the IR feed points and the layout pictures |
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

The block is one flat level, so the sign-off's timing of the block is its flat
timing and no separate flat run exists.

`build/` holds every result and is never committed.
