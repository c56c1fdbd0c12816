Run 09: release 1.0
===================

The release run is ``make signoff`` followed by ``make handoff`` and ``make
handoff-check-faults`` in a clean clone of commit f778197, with an empty
build folder. Before it, the sign-off command ran on the in-tree build of
commit 8587c9d with ``--record``, which wrote ``runs/signoff.csv``. Since
8587c9d the commits change only the hand-off's list of SDC files and
documents, so both runs lay out the same block.

Changes since run 06
--------------------

- The flow times and repairs scan capture in a fourth mode, ``capture``
  (``constraints/dcr_capture.sdc``), from the clock tree on.
- The testbench times the first APB access after ``presetn``, pulses a short
  test-mode reset at a window close, and runs a half-rate case at an odd
  period (``runs/r07_mutants.rst``).
- The floorplan holds the core of RTL freeze, and the locked limits hold the
  die area between 5,900,000 and 5,920,000 um2.
- ``make handoff`` builds the delivery for chip integration.

Verdicts
--------

.. code-block:: text

   $ make signoff                    (clean clone of f778197, empty build folder)
   == signoff-run
   SIGNOFF PASS dcr: 30 passed; not applicable: lock, frozen, rebuilt, levels
   PASS  record       16 of 16 items passed, 0 s
   == signoff-scan
   SCAN SHIFT PASS: 16 chains, 1260 shifted bits, 5956 loaded flops and 207 captured values as expected
   == rate-switch
   switches 200 (31 inside a capture window, 138 during an FFT) by SMPCLK cycle 33396
   RATE SWITCH PASS
   == reset-x
   control outputs sampled 3637 times, unknown 0 times
   RESET X PASS
   == clock-report
   FAIL full SMPCLK insertion: 3.711 ns at u_capture.lane[0].peak_env[10]$_DFFE_PP0P_/CLK (limit 3.50)
   FAIL full DSPCLK insertion: 3.700 ns at u_twiddle.u_macro/clk0 (limit 3.50)
   FAIL half SMPCLK insertion: 3.711 ns at u_capture.lane[0].peak_env[10]$_DFFE_PP0P_/CLK (limit 3.50)
   FAIL half DSPCLK insertion: 3.681 ns at u_twiddle.u_macro/clk0 (limit 3.50)
   == check-floorplan
   PASS utilization: 43.98 % of the core (target 44.0 +- 1.5 %)
   7 passed, 1 failed

   $ make handoff
   PASS half ss_100C_1v60 against dcr_ss_100C_1v60.lib: 902 port timings, worst difference +0.0240 ns
        at late scan_out[2] smpclk rise rise, 0 over 0.050 ns, 0 missing arcs, 0 arcs without flat path
   (8 more PASS lines, every mode and corner, worst differences 0.0014 to 0.0143 ns)
   PASS chain 0 to 15: in the listed order, 5956 flops
   make handoff exit 0, MANIFEST.tsv: 445 files, commit f77819713fb6, tree clean

   $ make handoff-check-faults
   PASS arc_shifted: FAIL full ss_100C_1v60 against arc_shifted.lib: ... +0.1998 ns at setup dig_valid ..., 2 over 0.050 ns
   PASS arc_dropped: FAIL full ss_100C_1v60 against arc_dropped.lib: ... 2 missing arcs
   PASS swapped_chains: FAIL chain 3 differs from the list at position 5

   real    38m18.747s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 09
   * - setup slack, full / half / shift at ss_100C_1v60 (ns)
     - +0.936 / +1.054 / +14.305
     - +1.081 / +1.296 / +14.272
   * - hold slack at ff_n40C_1v95 (ns)
     - +0.111
     - +0.116
   * - capture setup at ss / hold at ff, the flow's (ns)
     - not timed
     - +0.939 / +0.121
   * - SMPCLK / DSPCLK insertion at ss_100C_1v60 (ns)
     - 3.723 / 3.697
     - 3.711 / 3.700
   * - power on the workload (mW)
     - 100.39
     - 100.35
   * - IR drop VDD / VSS
     - 0.230 % / 0.235 %
     - 0.230 % / 0.235 %
   * - routed cell area (um2)
     - 520,607
     - 524,270
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 28 of 30 / 20 of 20

Worst paths
-----------

The five worst setup paths of each mode at ss_100C_1v60 and hold paths at
ff_n40C_1v95, from the sign-off's timing reports (slack in ns, clock group in
parentheses). The sign-off reports the same five hold paths in all three
modes.

.. code-block:: text

   full setup
     1.081  u_correct.factor_c[0] -> u_correct.product_cw[32]  (DSPCLK)
     1.111  u_seq.ref_start[1] -> u_seq.d0[31]  (DSPCLK)
     1.163  u_correct.split_p[1] -> u_correct.product_sp[32]  (DSPCLK)
     1.198  u_correct.split_w[1] -> u_correct.product_sw[26]  (DSPCLK)
     1.222  u_correct.factor_c[0] -> u_correct.product_cw[29]  (DSPCLK)
   half setup
     1.296  res_ready -> u_results.offer[33]  (SMPCLK)
     1.302  u_capture.dig_q[0] -> u_capture.lane[0].envelope[12]  (SMPCLK)
     1.343  u_capture.dig_q[42] -> u_capture.lane[1].envelope[12]  (SMPCLK)
     1.387  res_ready -> u_results.offer[136]  (SMPCLK)
     1.388  res_ready -> u_results.offer[35]  (SMPCLK)
   shift setup
    14.272  u_bank_r1.u_macro -> u_fft.corr_zq[9]  (SCANCLK)
    14.284  u_bank_r1.u_macro -> u_fft.corr_zq[12]  (SCANCLK)
    14.290  u_bank_r1.u_macro -> u_fft.corr_zk[9]  (SCANCLK)
    14.301  u_bank_r0.u_macro -> u_fft.corr_zk[13]  (SCANCLK)
    14.309  u_bank_r1.u_macro -> u_fft.corr_zq[13]  (SCANCLK)
   hold, full, half and shift
     0.116  u_seq.ref_peak[30] -> u_seq.ref_start[16]
     0.132  u_fft.u_engine_r.valid_delay[2] -> u_fft.u_engine_r.addr_delay[37]
     0.135  u_seq.window_peak_r[29] -> u_seq.window_peak_r[25]
     0.135  u_fft.u_engine_r.valid_delay[1] -> u_fft.u_engine_r.addr_delay[19]
     0.135  u_seq.window_peak_m[27] -> u_seq.window_start_m[15]

The sign-off command found no master copy of the locked limits beside the
clean clone, so its lock check was not applicable there. The in-tree run of
8587c9d compared the limits with the master copy and passed. Every figure of
the clean clone's run equals that of the in-tree run, and the record check
passed against ``runs/signoff.csv``. No figure differs from the README.

CI (``make ci``) ran in a clean clone of commit 6cbddd2, with an empty home
folder and no kit variable in the environment: 8 passed, 0 failed, in 4
minutes 46 seconds. Before the make include exported the kit's root, the
same run failed at synthesis without that variable (the machine's own
environment sets it).

Open
----

The clock report misses the insertion limit at the slow corner, as in run
06, so the run ends with one failed step and the block is not signed off.
``runs/r08_clock_insertion.rst`` records the attempts, and the row stays in
``signoff/pending``. Every other corner and every skew limit is met.
