Spare cells
===========

Release 1.3 carries clusters of spare gates in the free sites of release
1.2's routed block, so that a fix found after the base masks are made costs
metal masks only. The database with spares is level ``dcr_spare``; its base
layers are the ones that go to tape-out. The first change made with them is
revision 0x03 (level ``dcr_meco1``).

Mix of a cluster
----------------

The mix is what a change of the register file, the sequencer or a datapath
control would need: inversion, two strengths of NAND and NOR, and-or-invert
and or-and-invert, a multiplexer, an XOR, wide gates for decodes and all-ones
tests, a strong buffer for a long wire, a delay cell for hold, and diodes for
antennas. The settings are in ``flow/settings_spare.tcl``.

=================  =====  ==========  =========================================
Cell               Count  Area (um2)  Use
=================  =====  ==========  =========================================
inv_2              2      3.75        inversion, polarity of a reused net
nand2_1            1      3.75        small gate
nand2_4            1      11.26       gate driving a long net
nor2_1             1      3.75        small gate
nor2_4             1      11.26       gate driving a long net
a21oi_1            1      5.00        and-or-invert
o21ai_1            1      5.00        or-and-invert
mux2_1             1      11.26       select
xor2_1             1      8.76        compare, parity
nand4_1            1      6.26        decode, all-ones test
nor4_1             1      6.26        decode, any-of test
buf_8              1      15.01       strong buffer across the die
dlygate4sd3_1      1      10.01       hold delay
diode_2            2      2.50        antenna diode
conb_1             1      3.75        tie cell of the cluster
=================  =====  ==========  =========================================

A cluster holds 17 cells and 113.9 um2. Inputs of NAND and AND gates are tied
high and all others low, so a four-input gate also serves as a two- or
three-input one with its unused inputs left on the tie. Outputs are open and
every spare is dont_touch, so no repair of a later stage uses or sizes one.
The tie cell keeps a free site on each side, since conb_1 abutting some cells
breaks the well rules.

The mix has no flip-flop. A spare flop with its clock tied is an unclocked
register to timing, an added flop to the frozen clock tree and a plain flop
to the floorplan check's scan test. A later change that needs state
therefore costs base layers.

Grid
----

The core is divided into squares of 180 um. Every square that holds logic
gets one cluster at its centre, or, where the centre lies in a macro's halo,
at the logic cell nearest the centre. Each cell of a cluster then goes to the
nearest run of free sites, outside every macro halo, over whose signal pins
no met1 wire or via pad of the routed block passes
(``scripts/spare_place.py``). The router can then reach the pins without
moving the wires that are there, now for the tie nets and later for a
metal-only change. The largest distance from a point of a
square to its centre is 127 um, and the plan allows 150 um from any logic
cell to its nearest cluster, which leaves room for clusters moved by the
legalizer where the rows are full.

Release 1.1's placement split the registers of ``u_regs`` into two groups
1.2 mm apart (near 348, 1712 um and 1513, 1884 um). Each group gets two more
sets of the mix at its median, each with its own tie cell, so that a change of
the register file finds three clusters and their strong NAND and NOR gates
and buffers at each end.

Plan
----

The figures below were computed by the stage's grid on release 1.2's routed
block, in two trial runs of the stage made before this plan was committed.
The first stopped because a cluster moved 61 um in full rows against a limit
of 40 um, which was raised to 80 um. The cells were then placed by the
legalizer, and the sign-off of that block counted 465 nets rerouted against
the goal of 337: the new pins sat under met1 wires, and the router moved 173
neighbouring nets, 11 clock leaves among them. The wire-free sites above
replaced the legalizer, and with every signal pin kept clear the limit on a
cell's distance from its cluster's target was raised to 100 um. The goals
were not changed. Measured figures are in *Run 14*.

=========================================  ==============
Item                                       Plan
=========================================  ==============
Clusters (grid and register groups)        142 + 4
Spare cells, tie cells included            2,482
Tie nets                                   292
Spare area                                 16,623 um2
Spare area over logic area (507,644 um2)   3.27 % (2 to 4)
Largest distance, logic cell to cluster    127 um (limit 150)
Cells moved                                0
Nets rerouted                              337
=========================================  ==============

Nets rerouted are predicted from the 292 tie nets with the ripple seen in the
first ECO, where the router changed 1,309 nets for the 1,136 that the stage
routed (a factor of 1.152). These goals are in ``signoff/dcr_spare.toml``.
``scripts/spare_check.py`` measures the distance, the area, the mix of every
cluster, the ties and the tie cells' free sites on the routed DEF.
