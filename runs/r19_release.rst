Run 19: release 2.0 signed off from a clean clone
=================================================

A clean clone of commit c655530, with the locked specification beside it,
ran ``make signoff`` with an empty build folder and an empty ``HOME``::

   git clone <repository> main
   cd main
   env -i PATH=$PATH HOME=<empty folder> PDK_ROOT=/opt/pdk \
     PYTHON_EXE=/opt/eda/bin/python3 BUILD_CACHE=<empty folder> make signoff

The run rebuilt all six configurations from synthesis: ``dcr`` (release
1.1), ``dcr_eco1`` (release 1.2), ``dcr_spare`` and ``dcr_meco1`` (release
1.3), and ``dcr_lp`` with ``dcr_lp_half`` (release 2.0, revision 0x04, from
its own synthesis), each level's checks running beside the next level's
build and one sign-off run at a time. It started at 01:17:40 and ended at
04:26:01 UTC, 188 min 21 s. The last layout (release 2.0's, with its
spares) was built 32 minutes in, beside the first sign-off run; the six
sign-off runs, one after another, took 26 to 33 minutes each.
The end of its log::

   SIGNOFF PASS dcr: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dcr_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dcr_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dcr_meco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dcr_lp: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dcr_lp_half: 31 passed; not applicable: rebuilt, levels, faults
   54 passed, 0 failed, of 54 steps

The lock check and the record check pass at every level. At ``dcr_lp``
they are joined by the frozen check against ``dcr_spare``'s routed DEF
(pins, pin order and outline), the goals and the planted late-enable fault
of the port gates, which fails the bench::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       3 of 3 items passed, 617 s
   PASS  power        4 of 4 items passed, 731 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 134 s
   PASS  record       16 of 16 items passed, 0 s

The frozen checks and goals of the older levels pass as in run 16:
``dcr_eco1`` 6 frozen items and 6 goals, ``dcr_spare`` 5 and 7 (2,190
cells added, 292 nets rerouted), ``dcr_meco1`` 7 and 8 (0 cells added,
removed, moved or resized, 17 nets rerouted).

Figures of this run's sign-off reports, at ss_100C_1v60 for setup and the
worst corner for hold:

==============  ===========  ==========================  =========
level           power (mW)   setup full / half / shift   hold (ns)
                             (ns)
==============  ===========  ==========================  =========
``dcr``         99.08        +0.856 / +1.962 / +14.449   +0.051
``dcr_eco1``    99.12        +0.856 / +1.959 / +14.443   +0.051
``dcr_spare``   99.13        +0.856 / +1.958 / +14.446   +0.051
``dcr_meco1``   99.12        +0.856 / +1.527 / +14.376   +0.051
``dcr_lp``      75.67        +0.964 / +1.018 / +13.093   +0.035
``dcr_lp_half`` 61.07        the same layout as ``dcr_lp``
==============  ===========  ==========================  =========

The power comparison of the two release 2.0 configurations and its planted
reports (``make signoff``, level ``lp_half``)::

   full rate (dcr_lp): 75.67 mW
   half rate (dcr_lp_half): 61.07 mW
   PASS half-rate power is 14.60 mW (19.3 %) below full rate, same layout
   caught half_above_full: FAIL half-rate power 75.68 mW is not below full-rate power 75.67 mW
   caught half_equal_full: FAIL half-rate power 75.67 mW is not below full-rate power 75.67 mW
   caught other_layout: FAIL layout: dcr_lp and dcr_lp_half were run on different layouts
   caught no_power_figure: FAIL half: ... gives no power_mw
   all 4 planted faults fail the comparison

The own steps of release 2.0 all pass on the rebuilt layout: the IR feed
points equal the committed ones, the spare check (2,482 cells, 3.25% of the
logic area, largest distance 127.8 um) and its planted faults, scan shift
through all 16 chains, rate switch, four-state reset and the counter
simulation on the 0x04 copy, the port clock simulation on the workload,
half-rate and register runs with its two planted faults, the clock report
with insertion and every skew limit (3.454 / 3.479 ns at ss, as in run 18)
and the floorplan check. The port clock simulation's summary counts every
rising edge at a macro pin from time zero, so its edge counts exceed the
access counts by the edges before reset and, in the register run, by the
cycles shifted with ``scan_en`` high; the per-cycle check, which judges
only cycles after reset, found no error.

The routed DEFs of all six layouts are byte for byte those of the build in
the tree (sha256 of the first 16 hex digits)::

   build/final/dcr.def              4c00b192bd46bccd   (dcr, run 11)
   build/eco1/final/dcr.def         d00602af6260a9d5   (dcr_eco1, run 12)
   build/spare/final/dcr.def        1f9c62ebbfc75c1d   (dcr_spare, run 14)
   build/meco1/final/dcr.def        a5ff68a9e9f45b99   (dcr_meco1, run 15)
   build/lp/final/dcr.def           b2c1d274cd175ca0   (revision 0x04 before spares)
   build/lp/spare/final/dcr.def     cb031448341eabf5   (dcr_lp and dcr_lp_half, run 18)

and every figure of ``dcr_lp``'s report (107 of them) equals that of the
sign-off in the tree, so the figures of run 18 stand.

Not run in this run: ``make handoff`` and ``make handoff-check-faults``,
which are not part of ``make signoff``; they were run in the tree on the
same layout (run 18). The clock insertion miss against release 1.3's
3.349 ns stays open in ``tb/pending`` (``lp_clock_insertion``).
