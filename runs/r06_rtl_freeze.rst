Run 06: whole sign-off on the rebuilt block, and RTL freeze
===========================================================

The block of run 05 was rebuilt with ``and2_0`` padded and every port buffer
kept (``make route eco gds views``, eight threads), and the whole sign-off
ran on it with ``--record`` (``build/signoff/dcr``). It wrote
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  electrical   28 of 28 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
           survivor 19 (all): rtl/dcr_clock_select.v:9: ... stuck at 0 at pin A1 of u_clkgen.u_smp_select.u_cell
   figures: setup_slack_ns=0.93629 hold_slack_ns=0.1111 power_mw=100.39 ir_drop_pct=0.2346
            cell_area_um2=5.2061e+05 die_area_um2=5.9103e+06 wire_length_um=3.2077e+06
   SIGNOFF FAIL dcr (not signed off): 29 passed; failed: mutants

Gate-level simulation. In run 05 the regs run failed on the final netlist
alone. It read registers over APB on scanclk in shift mode, where every scan
flop of the final netlist takes its chain input, so ``res_valid`` and
``pready`` shifted high. The synthesized netlist has no chains and passed.
Cell by cell, with ``scan_en`` low, the two netlists were equal. The bench now
pauses its port checks while it shifts, and resets both domains before it
reads again.

Mutants. That change left the SMPCLK select's scan clock input without a
test, and mutant 19 survived. The bench now feeds ones to every ``scan_in``
for 600 scanclk cycles in shift mode. On a netlist with chains every
``scan_out`` must then read ones; on the RTL, which has none, the block must
answer APB reads of ID and PERIOD on scanclk. With that,
``--only bench,coverage,mutants,gatesim`` (``build/s/tb2``) passed: mutants
26 of 30 and 18 of 20, gatesim 24 of 24, coverage 99.7% of lines and 99.6%
of branches. The same bench with 100 shifts in place of 600, too few for the
longest chain, was run on the final netlist to see the new check fail
(``build/s/flushfault``, a copy of the project outside the repository):

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed
           fail final/test=regs: fails from seed1, seed2, seed3, ones: BENCH FAIL scan_out 0x1a88 after 100 shifts of ones

The project's own scripts on this block:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 1260 shifted bits, 5956 loaded flops and 207 captured values as expected
   RATE SWITCH PASS (200 switches, phase errors 0, period errors 0, word errors 0)
   RESET X PASS (control outputs sampled 3637 times, unknown 0 times)
   floorplan check: 0 failed at the floorplan and at the placement
   FAIL full SMPCLK insertion: 3.723 ns (limit 3.50)        ss_100C_1v60
   FAIL full DSPCLK insertion: 3.697 ns (limit 3.50)        ss_100C_1v60
   PASS full SMPCLK insertion: 1.988 ns, DSPCLK 1.997 ns   tt_025C_1v80
   PASS full SMPCLK insertion: 1.320 ns, DSPCLK 1.321 ns   ff_n40C_1v95
   PASS skew within a domain 0.20 / 0.28 ns and at the crossings 0.26 ns at ss_100C_1v60

Last, ``make signoff`` ran in a clean clone of the committed state, with an
empty build folder and an empty ``HOME``. It rebuilt the block from
synthesis to GDS and the views, found the same figures as
``runs/signoff.csv`` and ended:

.. code-block:: text

   SIGNOFF PASS dcr: 31 passed; not applicable: frozen, rebuilt, levels
   signoff-scan: passed   rate-switch: passed   reset-x: passed   check-floorplan: passed
   FAIL full SMPCLK insertion: 3.723 ns at u_capture.lane[0].peak_env[10]$_DFFE_PP0P_/CLK (limit 3.50)
   FAIL full DSPCLK insertion: 3.697 ns at u_twiddle.u_macro/clk0 (limit 3.50)
   clock-report: FAILED
   7 passed, 1 failed

Slow-corner clock insertion is the one target still missed. Run 05 gives the
attempts and the cause. It stands in ``signoff/pending``.

RTL freeze
----------

The RTL is frozen at this run. From here on an RTL change needs a reason
from a report, a review or a failing test, and CI runs the coverage check
with the function sign-off.

Area and outline at freeze, from the floorplan stage and the sign-off
figures of this run:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells of the scan netlist, as placed at the floorplan
     - 406,587 um2
   * - standard cells after clock tree, repair and routing (no fill or taps)
     - 520,607 um2 in 52,163 placed cells
   * - eight SRAM macros
     - 2,088,656 um2
   * - utilization at the floorplan (cells, taps and macros over the core)
     - 43.98%
   * - utilization of the routed block, as the sign-off counts it
     - 45.9%
   * - core, height over width 1.2, long side on the west edge
     - 2,199.26 x 2,641.12 um (5,808,510 um2)
   * - die, with the 10 um margin
     - 2,219.50 x 2,662.88 um (5,910,262 um2)

``signoff/dcr.toml`` now holds ``die_area_um2`` at 5,910,300 um2 at most as a
goal. Power on the workload is 100.4 mW, of which 72.9 mW are the eight
macros at the specification's 5 mW each plus their Liberty power. That and
the IR drop (4.2 mV, 0.23% of 1.8 V, from the 210 strap ends of each rail)
are estimates, because the SRAM views are typical only.
