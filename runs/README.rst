Runs
====

Each row is a run of the flow from a committed state. Slack is at the slow
corner (ss_100C_1v60), hold at the fast corner (ff_n40C_1v95); area is the
standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS full / half (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - ``r01_first_synthesis``
     - synthesis
     - estimate +0.10 / not run
     - not run
     - not run
     - not run
     - not run
     - 369,279
   * - ``r02_first_placement``
     - global route
     - +0.587 / +1.635 (ideal clocks)
     - 0 / 0
     - not run
     - 0
     - not run
     - 432,019
   * - ``r04_first_route``
     - routed, ECO, GDS
     - +0.663 sign-off (full); +0.607 / +0.607 flow
     - 0 / 0
     - +0.093 sign-off
     - 0
     - router 0; KLayout DRC not run
     - 507,550
   * - ``r05_full_signoff``
     - GDS, whole sign-off
     - +0.785 / +1.188 sign-off
     - 0 / 0
     - +0.126 sign-off
     - 0
     - router 0; KLayout 4 (npc.2)
     - 511,818
   * - ``r06_rtl_freeze``
     - GDS, whole sign-off, recorded
     - +0.936 / +1.054 sign-off
     - 0 / 0
     - +0.111 sign-off
     - 0
     - router 0; KLayout 0
     - 520,607
   * - ``r08_clock_insertion``
     - clock tree, eleven attempts on one placement
     - not judged; insertion 2.95 to 5.57 ns against 3.80 / 3.95 ns stock (estimates)
     - not judged
     - not judged
     - not run
     - not run
     - not judged
   * - ``r09_release``
     - GDS, whole sign-off, recorded, hand-off
     - +1.081 / +1.296 sign-off
     - 0 / 0
     - +0.116 sign-off
     - 0
     - router 0; KLayout 0
     - 524,270

   * - ``r10_clock_insertion``
     - clock tree to routed, on several placements and two RTL versions
     - +0.312 to +1.031 flow (full); insertion 3.149 to 3.981 ns routed against 3.711 / 3.700 ns
     - 0 / 0
     - +0.073 to +0.098 flow
     - 0 to 16 at global route
     - router 0 where routed
     - 502,476 to 520,540 where signed off
   * - ``r11_release``
     - GDS, whole sign-off, recorded, hand-off
     - +0.856 / +1.962 sign-off
     - 0 / 0
     - +0.051 sign-off
     - 7 at global route (target 10)
     - router 0; KLayout 0
     - 502,476
   * - ``r12_eco1``
     - ECO on run 11's routed block, GDS, whole sign-off of ``dcr_eco1``, recorded
     - +0.856 / +1.959 sign-off
     - 0 / 0
     - +0.051 sign-off
     - not run (incremental route of 1,309 nets)
     - router 0; KLayout 0
     - 507,644
   * - ``r13_release``
     - clean-clone ``make signoff`` of both levels, hand-off of release 1.2
     - as run 12 (the same DEFs)
     - 0 / 0
     - +0.051 sign-off
     - as run 12
     - router 0; KLayout 0
     - 507,644
   * - ``r14_spare``
     - spare cells on run 12's routed block, GDS, whole sign-off of
       ``dcr_spare``, recorded
     - +0.856 / +1.958 sign-off
     - 0 / 0
     - +0.051 sign-off
     - not run (incremental route of 292 tie nets)
     - router 0; KLayout 0
     - 524,268 (16,623 of spares)
   * - ``r15_meco1``
     - metal-only change on run 14's block, GDS, whole sign-off of
       ``dcr_meco1``, recorded
     - +0.856 / +1.527 sign-off
     - 0 / 0
     - +0.051 sign-off
     - not run (incremental route of 16 nets)
     - router 0; KLayout 0
     - 524,268
   * - ``r16_release``
     - clean-clone ``make signoff`` of all four levels, hand-off of release
       1.3
     - as runs 11 to 15 (the same DEFs)
     - 0 / 0
     - +0.051 sign-off
     - as runs 14 and 15
     - router 0; KLayout 0
     - 524,268
   * - ``r17_power_plan``
     - power of release 1.3 (power check on run 15's block), port duties,
       prediction and tree trial on run 14's placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - 524,268
   * - ``r18_low_power``
     - revision 0x04 from synthesis to GDS with spares, whole sign-off of
       ``dcr_lp`` and ``dcr_lp_half``, recorded
     - +0.965 / +1.018 sign-off
     - 0 / 0
     - +0.035 sign-off
     - within target at global route
     - router 0; KLayout 0
     - 527,657 (16,623 of spares)
   * - ``r19_release``
     - clean-clone ``make signoff`` of all six configurations, release 2.0
     - as runs 11 to 15 and 18 (the same DEFs)
     - 0 / 0
     - +0.035 sign-off (``dcr_lp``)
     - as runs 14, 15 and 18
     - router 0; KLayout 0
     - 527,657 (``dcr_lp``)

   * - ``r20_compact_floorplan``
     - compact outline at 60 %: region table, fifteen placement trials to
       global route, one routed trial
     - -0.049 / +0.686 at global route; +0.422 / +0.721 routed (flow)
     - 0 / 0 routed
     - +0.126 routed (flow)
     - 77 at global route (limit 150 at this level)
     - router 0
     - 495,848 (routed trial)
   * - ``r21_compact``
     - first whole sign-off of ``dcr_compact``, FAIL on shift hold, slew
       and record; repairs in the ECO stage; SIGNOFF PASS at
       ``dcr_compact`` and ``dcr_compact_half`` on the repaired layout
     - +0.583 / +0.914 sign-off
     - 0 / 0
     - -0.015 first sign-off; +0.062 repaired (shift, ff)
     - as run 20
     - router 0; KLayout 0
     - 508,259 first; 509,824 repaired
   * - ``r22_release``
     - clean-clone ``make signoff`` of all eight configurations, release
       3.0, then the hand-off in the same clone
     - as runs 11 to 15, 18 and 21 (the same DEFs)
     - 0 / 0
     - +0.062 sign-off (``dcr_compact``)
     - as runs 14, 15, 18 and 20
     - router 0; KLayout 0
     - 509,824 (``dcr_compact``)
   * - ``r23_rev05``
     - revision 0x05 laid out again in release 3.0's outline (release
       3.1); SIGNOFF PASS at ``dcr_compact`` and ``dcr_compact_half`` in
       the tree
     - -0.402 / +0.603 at global route; +0.931 / +1.006 sign-off
     - 0 / 0
     - +0.091 sign-off (full, ff)
     - 62 at global route (limit 150 at this level)
     - router 0; KLayout 0
     - 516,694
   * - ``r24_release``
     - clean-clone ``make signoff`` of release 3.1 (``dcr_compact``,
       ``dcr_compact_half``), then the hand-off in the same clone
     - as run 23 (the same DEF)
     - 0 / 0
     - +0.091 sign-off (full, ff)
     - as run 23
     - router 0; KLayout 0
     - 516,694
   * - ``r25_rev06``
     - revision 0x06 laid out again in release 3.0's outline (release
       3.2); SIGNOFF PASS at ``dcr_compact`` and ``dcr_compact_half`` in
       the tree
     - -0.039 / +0.934 at global route; +1.075 / +1.075 sign-off
     - 0 / 0
     - +0.045 sign-off (shift, ff); +0.126 in full and half
     - 141 at global route, 161 at the route stage (allowance 250)
     - router 0; KLayout 0
     - 529,420
   * - ``r26_release``
     - clean-clone ``make signoff`` of release 3.2 (``dcr_compact``,
       ``dcr_compact_half``), then the hand-off in the same clone
     - as run 25 (the same DEF)
     - 0 / 0
     - +0.045 sign-off (shift, ff)
     - as run 25
     - router 0; KLayout 0
     - 529,420

The placed block of run 11 is pictured in ``placed.png`` and, coloured by
unit, in ``units.png``; ``units_r09.png`` shows the placement of release 1.0
by unit. The routed block of run 11 is in ``routed.png`` and its clock tree
in ``clock.png``. ``eco1.png`` shows the cells that the ECO of run 12 added
and the registers whose logic it replaced. ``r03_mutants`` and
``r07_mutants`` record the function sign-off's mutant runs. ``spare.png``
shows the spare clusters of run 14 on the routed block, and ``meco1.png``
the six spares that run 15 uses, with their nets. ``lp_units.png`` shows
run 18's placement by unit, ``lp_routed.png`` its routed block before the
spares, and ``lp_spare.png`` its spare clusters with the register file's
registers in one group.
``compact_units.png`` and ``compact_congestion.png`` show run 20's chosen
placement by unit and its global-route overflow, and
``compact_trial_units_open.png`` and ``compact_trial_congestion_open.png``
its first trial with the engine bands open.
``compact_routed.png``, ``compact_clock.png`` and ``compact_spare.png``
show run 21's signed-off block: routed, its clock tree, and its spare
clusters with the register file's registers.
``release31_routed.png``, ``release31_clock.png`` and ``release31_spare.png``
show run 23's block of release 3.1: routed, its clock tree, and its spare
clusters with the register file's registers.
``release32_routed.png``, ``release32_units.png``, ``release32_clock.png``
and ``release32_spare.png`` show run 25's block of release 3.2: routed,
its placement by unit with the 150 um register file band, its clock tree,
and its spare clusters.
