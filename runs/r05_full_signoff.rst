Run 05: the first whole sign-off, and the layout fixes before it
================================================================

Before the whole run we closed the two layout checks that run 04 left open,
judging each change on partial runs (``signoff run --only`` on antenna,
electrical, slack and clocks, folders ``build/s/lay2`` to ``build/s/lay9``).

Electrical. The slew misses all lay on the ``scan_en`` and ``test_mode``
trees. Both inputs are constant under case analysis in the flow's modes, and
the repair and the wire estimates pass over constant nets, so the trees were
built blind, and later repairs shrank them again (an ``inv_1`` left driving
the FFT engine gate's test enable 1.2 mm away, 2.5 ns of slew). The place
stage now lifts both cases for its repair, estimates wires with the
calibrated layer values of the later stages, and keeps the trees' buffers
from then on. Every port got a buffer at its pin, and those buffers are kept
too, since a later repair had removed the one on ``smp_rst_n``.

.. code-block:: text

   before  fail slew/full/ss_100C_1v60: 355 pins over; worst _37786_/A 5.795 ns (at most 0.75)
           fail port_buffers: 74 ports meet logic with no buffer or pad between
   after   PASS  electrical   28 of 29 items passed (the 29th: a pending row with nothing left under it)

Antenna. The router's own check passed every net, while OpenROAD's check in
the sign-off failed 11 to 14, most of them into SRAM pins, up to 17% over the
allowed ratio. Part of the difference is the cell LEF: the kit's gives the
diode cell a gate area, and the platform's, which the sign-off reads, does
not. The route stage now runs OpenROAD's check on the routed DEF with the
platform's LEFs and puts diodes beside each pin that it fails.

.. code-block:: text

   antennas: OpenROAD's check fails 9 pins after 0 rounds of diodes
   antennas: 22 diodes added
   antennas: OpenROAD's check fails 0 pins after 1 rounds of diodes
   PASS  antenna      1 of 1 items passed

Clock tree. The SMPCLK select (``mux2_4``) drove 0.13 pF of wire to the rate
gates, placed 440 um away by their enable logic. With the gates and the OR in
the select's row, DSPCLK leaves the OR 0.88 ns after the pin. Slow-corner
insertion on one routed block fell from 4.30/4.05 ns to 3.36/3.47 ns
(SMPCLK/DSPCLK). Later blocks, with other placements, gave 3.72/3.70 ns. We
tried the tree builder's buffer distance, cluster size and diameter, slew
aim, buffer lists, non-default rules, gate copies, a skew bound and a
two-buffer hand-placed trunk on the same placement; each came out 0.1 to
1.5 ns later than the default. The limit stays missed, listed with its cause
in ``signoff/pending``.

The whole run
-------------

``signoff run signoff/dcr.toml -j 8`` on that block (``build/s/full1``):

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  clocks       21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      23 of 24 items passed
           fail final/test=regs: fails from seed1, seed2, seed3, ones: BENCH FAIL gap before beat 3 of a record with res_ready high
   FAIL  drc          3 of 4 items passed
           fail rule/npc.2: 4 of 'npc.2 : min. npc spacing ...' at (1302.80, 692.50) in dcr ...
   OPEN  electrical   27 of 28 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: smp_rst_n
   ERROR record       runs/signoff.csv has no row for dcr
   figures: setup_slack_ns=0.7845 hold_slack_ns=0.12588 power_mw=100.51 ir_drop_pct=0.2336
            cell_area_um2=5.1182e+05 die_area_um2=5.9103e+06

All four npc.2 markers lay where an ``and2_0`` abuts an ``o21ai_0`` or a
``buf_1`` on its left. ``and2_0`` now keeps a free site on each side, like
``conb_1``, and the next DRC run (``build/s/lay9``) was clean. The port buffer
of ``smp_rst_n`` is the one mentioned above. The gate-level failure is taken
up in run 06.

Not judged here: the sign-off reads the SRAMs as black boxes in DRC and LVS,
and their timing and power rest on the kit's typical views and the
specification's 5 mW, so those figures are estimates.
