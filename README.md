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

The block is **not signed off**. No whole sign-off run has been made yet;
the figures below come from the runs named, listed in `runs/README.rst`.

| target (the specification's) | measured | run |
| --- | --- | --- |
| refresh within 6,600 DSP cycles after the window closes | 5,942 at most over the bench runs (5,602 in the workload) | bench, `signoff --only bench` |
| 10 kHz at full rate at any channel offset | sustained at offsets 0, 2,000, 4,000 and 7,990 words | bench runs `offset*` |
| setup at ss_100C_1v60 with 5% OCV, all modes | +0.663 ns worst | `runs/r04_first_route.rst` |
| hold at ff_n40C_1v95 | +0.093 ns worst | `runs/r04_first_route.rst` |
| SMPCLK and DSPCLK insertion within 3.5 ns | 3.60 and 3.79 ns at the slow corner (missed); 1.98 ns typical, 1.28 ns fast | `runs/r04_first_route.rst` |
| skew within 0.6 ns per domain and at crossings, both rate modes | 0.32, 0.37 and 0.43 ns at the slow corner | `runs/r04_first_route.rst` |
| starting utilization 44%, 1.2:1, long side west | 43.98%, core 2,199 x 2,641 um | `runs/r02_first_placement.rst` |
| signals on met1 to met4 | met, sign-off routing check passes | `runs/r04_first_route.rst` |
| static IR drop within 3% per rail | not run | |
| 200 rate switches in 40,000 cycles, no phase under 6.25 ns, no lost word | 200 switches by cycle 33,396, no phase or period error, 8 windows checked word by word | `make rate-switch` |

## What is closed and what is open

Closed: the full-size RTL with every unit and all eight macros, the reference
model and its cases, the self-checking testbench (twelve runs, coverage
98% of lines and 97% of branches as measured on the bench alone, mutants
26 of 30 and 18 of 20 caught), the rate-switch, four-state reset and scan
shift simulations, constraints for the three modes, and the flow from
synthesis to a routed block, GDS and hand-off views under `build/views`.

Open, each listed in `signoff/pending`:

- sign-off antenna check: 34 port nets on the routed block;
- sign-off electrical check: the SRAMs' 0.04 ns pin slew limit is not yet
  listed, `scan_en` needs its own buffer tree to the clock gates, and 74
  ports need port buffers;
- clock insertion at the slow corner, 0.1 to 0.3 ns over 3.5 ns.

Not run yet: the whole sign-off (`make signoff` is not written), gate-level
simulation, equivalence of the routed netlist, power, IR drop, DRC and LVS.
RTL freeze has not been declared. The equivalence check in CI takes any
value of the netlist where the RTL leaves a case with no default (an x in the
reference), which is weaker than a full proof.

## Layout of the repository

| folder | content |
| --- | --- |
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), verification (`verification.rst`), integration notes and the design review |
| `rtl/` | the RTL, one module per file; SRAMs, clock gates, clock selects and synchronizers behind wrappers |
| `model/` | the bit-exact reference model, the case generator and its self-checks |
| `tb/`, `tests/` | the self-checking testbench, SRAM and cell models for simulation, test cases, the rate-switch, reset and scan shift simulations, planted faults |
| `constraints/` | the SDC for the modes `full`, `half` and `shift` |
| `flow/` | the layout flow, one Tcl script and one settings file per stage |
| `scripts/` | the floorplan check, the clock report and the layout picture |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `tools/` | everything that names a tool: the make include, the synthesis script, the equivalence job and the tool versions (`tools/README.rst`) |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. Synthesis, layout, simulation and equivalence
use the tools named in `tools/README.rst`; OpenROAD, KLayout, Verilator and
Python 3 with NumPy do the rest. The kit is sky130A in `$PDK_ROOT`.

## Running

    make ci          # the CI test command: model, cases, function sign-off, own simulations, flow to global route, equivalence, early sign-off
    make grt         # synthesis to global route, each stage from the last one that changed
    make eco gds views   # clock tree, routing, ECO, GDS and hand-off views

`build/` holds every result and is never committed.
