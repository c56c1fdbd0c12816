Run 14: release 1.3's base layers, spare cells on release 1.2's block
=====================================================================

Level ``dcr_spare`` is revision 0x02 as released in 1.2, with clusters of
spare gates in the free sites of its routed block. Its base layers are the
ones that go to tape-out. The plan is in *Wincanton-DCR spare cells*; it and
the goals of ``signoff/dcr_spare.toml`` were committed (5da1515) before the
stage ran in the tree, after two trial runs of the stage that set the cluster
count. Figures below are from the sign-off of this level in the tree
(``signoff run signoff/dcr_spare.toml --record``), unless another source is
named.

Plan and result
---------------

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - measured
   * - clusters
     - 142 on the 180 um grid, 4 sets at the two register groups
     - 146 (``build/spare/spare.rpt``)
   * - spare cells
     - 2,482, 17 to a cluster
     - 2,482 placed; the sign-off's ``cells_added`` counts 2,190, since it
       leaves the 292 diodes out with the physical cells
   * - spare area over logic area
     - 3.27 % (2 to 4)
     - 3.27 %, 16,623 of 507,644 um2 (``make spare-check``)
   * - largest distance from a logic cell to its nearest cluster
     - 127 um (limit 150)
     - 134.2 um, at (914.5, 1815.6) um beside the average banks, cluster
       ``r09c05`` (``make spare-check``)
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 337 (292 tie nets x 1.152)
     - 292, the tie nets alone
   * - cell's distance from its cluster's target
     - within 100 um
     - 81.1 um at most

The largest distance misses the prediction by 7 um and meets the limit. The
prediction took each cluster at its target, while the placed cells lie up
to 81 um from it where the rows are full.

Placement of the spares
-----------------------

In the first build of the level the cells of each cluster were put at its
target and legalized by the detailed placer, with every start cell locked.
Its sign-off failed only the goal of nets rerouted: 465 against 337. The
router had started from 375 violations, 304 of them met1 shorts, where the
new cells' pins lay under existing met1 wires, and had moved 173
neighbouring nets to clear them, 11 clock leaves among them. The
first ECO's ripple of 1.152 therefore did not hold here.

``scripts/spare_place.py`` now places every spare itself, from release
1.2's routed DEF: each cell takes the nearest run of free sites, outside the
macro halos and clear of the flow's padding around tie cells, over whose
signal pins no met1 wire or via pad passes. Inputs and tie outputs need
that now, the other outputs when a metal-only change takes the cell. The
router then started from 5 violations, cleared in one pass, and no wire of
the start block changed. The goals were not changed.

Frozen lines and goals
----------------------

::

   PASS  frozen       5 of 5 items passed
         pins 0 changes, pin_order 0 changes, outline 0 changes,
         placement 0 changes, clock_tree 0 changes
   PASS  goals        7 of 7 items passed
         cells_added 2190 (at most 2482), cells_moved 0 (at most 0),
         cells_removed 0 (at most 0), nets_rerouted 292 (at most 337)
   SIGNOFF PASS dcr_spare: 30 passed; not applicable: rebuilt, levels, faults, record

Timing before and after
-----------------------

Sign-off slack in ns, ``dcr_eco1`` (run 12) against ``dcr_spare``:

.. list-table::
   :header-rows: 1

   * - mode
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
   * - full
     - 0.856 / 0.856
     - 3.274 / 3.275
     - 4.132 / 4.134
     - 0.341 / 0.341
     - 0.181 / 0.181
     - 0.107 / 0.107
   * - half
     - 1.959 / 1.958
     - 3.826 / 3.825
     - 4.424 / 4.424
     - 0.341 / 0.341
     - 0.181 / 0.181
     - 0.107 / 0.107
   * - shift
     - 14.443 / 14.446
     - 16.303 / 16.305
     - 17.067 / 17.066
     - 0.309 / 0.309
     - 0.129 / 0.129
     - 0.051 / 0.051

Power on the workload is 99.13 mW (99.12 before), IR drop 0.231 %, wire
length 3.201 m (3.190 m), utilization 46.0 % (45.7 %).

Clock insertion and skew
------------------------

``make spare-clock-report`` at the slow corner, unchanged from run 12:
SMPCLK insertion 3.318 ns at ``u_regs.drops[14]``, DSPCLK 3.349 ns (full)
and 3.329 ns (half) at ``u_seq.seq_count[14]``, skew 0.090 ns on SMPCLK,
0.155 ns on DSPCLK, and 0.122 / 0.143 ns at the crossings (full / half),
against 3.5 and 0.6 ns. No clock net was rerouted.

Own scripts
-----------

``make spare-check`` passes (mix, no flop, ties, tie spacing, area and
distance), and ``make spare-check-faults`` sees it fail on a cluster taken
out, an input untied, a spare flop and a used spare with a floating input,
and pass a spare diode on a signal net. The scan shift simulation passes
through all 16 chains, and the floorplan check on the routed DEF has 0
failures.

Picture
-------

``runs/spare.png`` (``make spare-image``): the grid's clusters in green, the
sets beside ``u_regs`` in blue and ``u_regs``' registers in red.
