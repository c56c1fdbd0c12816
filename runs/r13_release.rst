Run 13: release 1.2
===================

The release run is ``make signoff`` in a clean clone of commit a7761ce, with
an empty build folder and an empty environment apart from ``PATH``. It
rebuilt level ``dcr`` from synthesis to GDS as released, ran the sign-off
command and the own scripts on it, then built level ``dcr_eco1`` from that
block (patched copy, its synthesis, the ECO plan, the ECO stage, GDS and
views) and ran the sign-off command and the own scripts on it. It took
50 min 47 s. Both routed DEFs equal those of the in-tree build byte for
byte, so the figures of run 12 stand for this run.

Verdicts
--------

.. code-block:: text

   $ make signoff                    (clean clone of a7761ce, empty build folder)
   == signoff-run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcr: 30 passed; not applicable: lock, frozen, rebuilt, levels
   == signoff-scan
   SCAN SHIFT PASS: 16 chains, 1260 shifted bits, 5956 loaded flops and 207 captured values as expected
   == rate-switch, reset-x
   RATE SWITCH PASS
   RESET X PASS
   == clock-report
   PASS full SMPCLK insertion: 3.314 ns at u_capture.lane[1].cap_word[3]$_DFFE_PP_/CLK (limit 3.50)
   PASS full DSPCLK insertion: 3.349 ns at u_seq.seq_count[14]$_DFFE_PP0P_/CLK (limit 3.50)
   == check-floorplan
   PASS utilization: 43.92 % of the core (target 44.0 +- 1.5 %)
   == eco1-frozen-list
   eco1: 151 removed cells, all excepted in the frozen table
   == eco1-signoff-run
   PASS  frozen       6 of 6 items passed, 220 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcr_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   == eco1-scan
   SCAN SHIFT PASS: 16 chains, 1260 shifted bits, 5956 loaded flops and 207 captured values as expected
   == eco1-rate-switch, eco1-reset-x, eco1-counters
   RATE SWITCH PASS
   RESET X PASS
   COUNTERS PASS
   == eco1-clock-report
   PASS full SMPCLK insertion: 3.318 ns at u_regs.drops[14]$_DFFE_PP0P_/CLK (limit 3.50)
   PASS full DSPCLK insertion: 3.349 ns at u_seq.seq_count[14]$_DFFE_PP0P_/CLK (limit 3.50)
   == eco1-check-floorplan
   0 failed
   17 passed, 0 failed
   real    50m47.289s

The lock check is not applicable in a clone that has no locked copy beside
it; in the tree it passes (``signoff lock``). The ECO level lists no planted
faults of its own, so its ``faults`` check is not applicable. The released
level's three faults still run at level ``dcr``.

Hand-off
--------

``make handoff`` on the in-tree build of the same commit delivered release
1.2 under ``build/handoff-1.2`` (445 files). Its Liberty agrees with the
flat timing of the ECO block within 0.026 ns at every corner and mode, as
release 1.1's did, and ``make handoff-check-faults`` still catches the moved
arc, the dropped arc and the swapped chain.

CI
--

``make ci`` in a clean clone of the same commit, with an empty environment:
9 passed, 0 failed in 11 min 4 s, with the sign-off steps limited to four
jobs while this run used the machine. The new step ``ci-eco1`` runs the ECO
level's lock, design, bench, mutants and coverage checks on the patched
copy (28 of 30 and 20 of 20 mutants caught, the same two survivors as
release 1.1) and the counter simulation.
