Run 16: release 1.3 signed off from a clean clone
=================================================

A clean clone of commit a44ec85, with the locked specification beside it,
ran ``make signoff`` with an empty build folder and an empty ``HOME``. The
run rebuilt all four levels from synthesis: ``dcr`` (release 1.1),
``dcr_eco1`` (release 1.2), ``dcr_spare`` (release 1.3's base layers) and
``dcr_meco1`` (release 1.3), each level's checks running beside the next
level's build and one sign-off run at a time. It took 111 min 54 s.

::

   SIGNOFF PASS dcr: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dcr_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dcr_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dcr_meco1: 31 passed; not applicable: rebuilt, levels, faults
   37 passed, 0 failed, of 37 steps

The lock check and the record check pass at every level. The frozen checks
pass at the three ECO levels (6, 5 and 7 items), and so do the goals:
``dcr_spare`` 2,190 cells added, 0 moved and removed, 292 nets rerouted
(at most 337); ``dcr_meco1`` 0 cells added, removed, moved and resized, 17
nets rerouted (at most 19), base layers, met5 and via4 unchanged. The own
steps all pass: scan shift through 16 chains at every level, rate switch
and four-state reset on each level's RTL, the counter simulation at the
three ECO levels, the answer-held assertion's planted fault, the spare
check and its planted faults, the clock report with insertion and every
skew limit, and the floorplan check on each routed DEF.

The routed DEFs of all four levels are byte for byte those of the build in
the tree (runs 11, 12, 14 and 15), so the figures of those runs stand.

An earlier attempt at this run, with three steps and up to three sign-off
runs side by side, had three processes killed out of memory (47 GB), and
the routing check of ``dcr_eco1`` failed on it. ``make signoff`` now runs
one level's sign-off at a time and two steps side by side.

``make handoff`` in the tree built release 1.3's delivery under
``build/handoff-1.3``: its Liberty lies within 0.026 ns of the block's flat
timing at every corner and mode (9 models), and the clock report of the
delivered block has 0 failures. Its planted-fault check
(``make handoff-check-faults``) was not run for release 1.3.
