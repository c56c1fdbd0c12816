Run 11: release 1.1
===================

The release run is ``make signoff`` in a clean clone of commit b2b13c6, with
an empty build folder and an empty environment apart from ``PATH``, followed
by ``make handoff`` and ``make handoff-check-faults`` on the in-tree build of
the same commit. Before it, the sign-off command ran on the in-tree build with
``--record``, which wrote ``runs/signoff.csv``.

Changes since run 09
--------------------

- Placement holds the correction unit's cells beside the average banks, and
  the tree builder aims at 0.20 ns slew (``runs/r10_clock_insertion.rst``).
- The rate gates take the ``smpclk`` pin, SCANCLK reaches DSPCLK through an
  AND with the shift select, and both rate gates close in shift. The change
  was reviewed (``doc/design_review.rst``).
- The reset simulation holds ``scanclk`` high and checks every block clock,
  and the scan shift simulation runs ``smpclk`` through load and unload.
- The global-route target before the tree is 10 edges, as at the route
  stage.

Verdicts
--------

.. code-block:: text

   $ make signoff                    (clean clone of b2b13c6, empty build folder)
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
   PASS full SMPCLK insertion: 3.314 ns at u_capture.lane[1].cap_word[3]$_DFFE_PP_/CLK (limit 3.50)
   PASS full DSPCLK insertion: 3.349 ns at u_seq.seq_count[14]$_DFFE_PP0P_/CLK (limit 3.50)
   PASS half DSPCLK insertion: 3.329 ns at u_seq.seq_count[14]$_DFFE_PP0P_/CLK (limit 3.50)
   (and every skew and crossing line, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95)
   == check-floorplan
   PASS utilization: 43.92 % of the core (target 44.0 +- 1.5 %)
   8 passed, 0 failed
   real    33m42.477s

   $ make handoff                    (in-tree build of b2b13c6)
   PASS half ss_100C_1v60 against dcr_ss_100C_1v60.lib: 902 port timings, worst difference +0.0260 ns
        at late scan_out[5] smpclk rise rise, 0 over 0.050 ns, 0 missing arcs, 0 arcs without flat path
   (8 more PASS lines, every mode and corner, worst differences 0.0016 to 0.0115 ns)
   manifest: 445 files, commit b2b13c68bd86

   $ make handoff-check-faults
   PASS arc_shifted: FAIL full ss_100C_1v60 against arc_shifted.lib: ... +0.1991 ns at setup dig_valid ..., 2 over 0.050 ns
   PASS arc_dropped: FAIL full ss_100C_1v60 against arc_dropped.lib: ... 2 missing arcs
   PASS swapped_chains: FAIL chain 3 differs from the list at position 5

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 11
   * - setup slack, full / half / shift at ss_100C_1v60 (ns)
     - +1.081 / +1.296 / +14.272
     - +0.856 / +1.962 / +14.449
   * - hold slack at ff_n40C_1v95, worst mode (ns)
     - +0.116
     - +0.051 (shift; +0.106 in full and half)
   * - capture setup at ss / hold at ff, the flow's (ns)
     - +0.939 / +0.121
     - +0.739 / +0.115
   * - SMPCLK / DSPCLK insertion at ss_100C_1v60 (ns)
     - 3.711 / 3.700
     - 3.314 / 3.349
   * - skew per domain / at crossings, slow corner (ns)
     - 0.29 / 0.28
     - 0.16 / 0.14
   * - clock-pin slew at tt_025C_1v80, worst (ns)
     - not read
     - 0.118
   * - power on the workload (mW)
     - 100.35
     - 99.08
   * - IR drop VDD / VSS
     - 0.230 % / 0.235 %
     - 0.226 % / 0.231 %
   * - routed cell area (um2)
     - 524,270
     - 502,476
   * - compare points left to random cycles
     - 693 of 18,437
     - 713 of 18,437
   * - mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20

The clean clone's figures equal those of the in-tree run that wrote the
record, and its lock check was not applicable, since no master copy of the
locked limits lies beside the clone. The in-tree run compared the limits
with the master copy and passed. The hand-off's manifest notes that the
work tree then held uncommitted documents, which no built file depends on.

CI (``make ci``) ran in a clean clone of commit a48deef, which lays out the
same block, with an empty home folder and no kit variable in the
environment: 8 passed, 0 failed, in 4 minutes 52 seconds.

Hold in shift is the lowest margin of the release: ``scan_in[0]`` to
``u_fit.rec_number[13]`` at the fast corner. The flow's own figure for that
mode was +0.091 ns, and its repair stops at a 0.1 ns margin on its
estimates.

Worst paths
-----------

The five worst setup paths of each mode at ss_100C_1v60 and hold paths at
ff_n40C_1v95, from the sign-off's timing reports (slack in ns, path group in
parentheses).

.. code-block:: text

   full setup
     0.856  u_correct.u_rotate.iteration[13].stage.z_q[16] -> u_correct.u_rotate.iteration[14].stage.y_q[12]  (DSPCLK)
     0.932  u_fft.corr_zq[16] -> u_correct.split_v[16]  (DSPCLK)
     0.965  u_fft.u_engine_m.u_butterfly.xc_low_3[15] -> u_fft.u_engine_m.u_butterfly.wdata1[15]  (DSPCLK)
     0.966  u_correct.split_p[2] -> u_correct.product_cp[32]  (DSPCLK)
     1.004  u_fft.corr_zq[16] -> u_correct.split_v[15]  (DSPCLK)
   half setup
     1.962  u_capture.dig_q[14] -> u_capture.lane[0].envelope[12]  (SMPCLK)
     2.062  u_regs.cfg_period[0] -> u_capture.lane[1].start[24]  (SMPCLK)
     2.064  u_regs.cfg_period[0] -> u_capture.lane[1].start[26]  (SMPCLK)
     2.089  u_apb.req_addr[5] -> u_regs.rsp_rdata[28]  (path)
     2.186  u_capture.dig_q[42] -> u_capture.lane[1].envelope[12]  (SMPCLK)
   shift setup
    14.449  u_history.u_macro -> u_regs.rsp_rdata[15]  (SCANCLK)
    14.453  u_bank_r0.u_macro -> u_fft.corr_zk[24]  (SCANCLK)
    14.478  u_bank_r0.u_macro -> u_fft.corr_zk[14]  (SCANCLK)
    14.488  u_bank_r0.u_macro -> u_fft.corr_zk[18]  (SCANCLK)
    14.491  u_bank_r1.u_macro -> u_fft.corr_zk[8]  (SCANCLK)
   full hold
     0.106  res_ready -> u_results.beat[0]  (SMPCLK)
     0.107  u_fft.u_engine_r.last_delay[1] -> u_correct.history_word[14]  (DSPCLK)
     0.108  u_fft.u_engine_r.last_delay[4] -> u_correct.phase_previous[14]  (DSPCLK)
     0.109  u_fft.u_engine_r.last_delay[2] -> u_correct.phase_previous[10]  (DSPCLK)
     0.110  u_fft.u_engine_r.last_delay[0] -> u_correct.history_word[13]  (DSPCLK)
   half hold
     0.106  res_ready -> u_results.beat[0]  (SMPCLK)
     0.107  u_fft.u_engine_r.last_delay[1] -> u_correct.history_word[14]  (DSPCLK)
     0.108  u_fft.u_engine_r.last_delay[4] -> u_correct.phase_previous[14]  (DSPCLK)
     0.109  u_fft.u_engine_r.last_delay[2] -> u_correct.phase_previous[10]  (DSPCLK)
     0.110  u_fft.u_engine_r.last_delay[0] -> u_correct.history_word[13]  (DSPCLK)
   shift hold
     0.051  scan_in[0] -> u_fit.rec_number[13]  (SCANCLK)
     0.073  pwdata[14] -> u_apb.req_wdata[14]  (SCANCLK)
     0.089  paddr[7] -> u_apb.req_addr[5]  (SCANCLK)
     0.089  paddr[9] -> u_apb.req_addr[7]  (SCANCLK)
     0.091  scan_in[4] -> u_correct.total_weighted[41]  (SCANCLK)
