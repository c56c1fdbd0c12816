Run 21: level dcr_compact, first sign-off and the repairs after it
==================================================================

Level ``dcr_compact`` is release 2.0's netlist in the outline of run 20.
This record holds its first whole sign-off, what that sign-off failed on,
and the repairs on the routed database that followed. The level is not
signed off yet, and ``dcr_compact_half`` has not run.

First sign-off
--------------

``make compact-signoff-run`` on the layout of run 20's trial 8 (commit
7eedb9d's flow) ended in ``SIGNOFF FAIL dcr_compact``: 29 checks passed,
and slack, electrical and record failed.

- slack: hold in shift mode at ff_n40C_1v95 is -0.015 ns from ``scan_in[7]``
  to ``u_fit.u_divider.remainder[18]``, and three endpoints miss by
  0.030 ns in all. The flow's own extraction gave +0.127 ns on the same path.
  The shift constraints time the scan inputs from the mean SCANCLK arrival,
  and the sign-off puts that arrival 0.05 ns earlier and the flop's clock
  0.09 ns later than the flow does.
- electrical: 44 pins over the 0.75 ns slew limit at ss. The worst are
  ``u_bank_m0.u_macro/clk0`` at 1.016 ns, behind a port gate that drives
  about 400 um of wire to the pin, and the scan-enable pins of the
  reference engine, the fit and the sequencer at up to 0.98 ns. The flow
  saw 0.90 ns at the macro pin and, with ``scan_en`` free, 0.78 ns on the
  scan-enable tree. The functional modes hold ``scan_en`` constant, so the
  flow's repairs never saw those nets.
- record: ``runs/signoff.csv`` holds no row for the level yet.

Figures of that run, from its report:

=============================  ==================  ==================
figure                         release 2.0         ``dcr_compact``
=============================  ==================  ==================
die area                       5.910 mm2           4.294 mm2
core                           2,199.26 x 2,641.12 1,872.66 x 2,246.72
utilization at the floorplan   43.94 %             60.02 %
cell area                      527,657 um2         508,259 um2
wire length                    3.185 m             3.084 m
power, full-rate workload      75.67 mW            75.59 mW
setup full / half / shift, ss  +0.964 / +1.018 /   +0.583 / +0.914 /
                               +13.093 ns          +14.336 ns
hold, worst                    +0.035 ns           -0.015 ns
IR drop, worst rail            0.160 %             0.143 %
=============================  ==================  ==================

Power is 75.59 mW against the prediction of 75.4 mW within 1.0 mW, and
below release 2.0's. Full-mode setup fell from +0.964 to +0.583 ns, with
the worst paths in the correction unit's strip, which is 61 % full.
Half-mode setup is +0.914 ns against +1.018 ns, so the half-mode aim of a
shorter worst path is not shown by this run. The paths themselves were not
yet compared.

Repairs on the routed database
------------------------------

The ECO stage (``flow/eco.tcl``) takes four new steps, each only where the
level's settings ask for it:

- a delay cell (``sky130_fd_sc_hd__dlygate4sd2_1``) at the first flop of
  each scan input whose hold slack in shift at ff is under 0.25 ns on the
  flow's extraction (seven inputs);
- a round of design repair with ``test_mode`` and ``scan_en`` free, with a
  30 % slew and capacitance margin;
- a clock buffer (``sky130_fd_sc_hd__clkbuf_16``) halfway along the wire from
  a port gate to its SRAM clock pin where the pin's slew at ss is over
  0.55 ns (``u_bank_m0`` port 0 and ``u_bank_m1`` port 1);
- a small clock buffer (``sky130_fd_sc_hd__clkbuf_1``) in front of each port
  gate whose macro pin arrives more than 0.30 ns ahead of the median DSPCLK
  sink (``u_bank_m0`` port 1, ``u_bank_m1`` port 0, ``u_twiddle`` port 0).

Each was judged with the clock report at ss on the ECO stage's DEF and a
slew report with ``scan_en`` free, on layouts built side by side:

==============================================  ===============  ==============  ===========
ECO steps                                       DSPCLK skew      DSPCLK insert.  worst slew
==============================================  ===============  ==============  ===========
none (the first sign-off's layout)              0.569 ns         3.165 ns        0.90 ns
hold, repair, buffer halfway                    0.730 ns (fail)  3.323 ns        0.49 ns
hold, repair, early pins, gate moved halfway    0.615 ns (fail)  3.458 ns        1.26 ns
hold, repair, early pins, gate beside its pin   1.013 ns (fail)  3.856 ns        1.24 ns
hold, repair, buffer halfway, early pins        0.532 ns         3.319 ns        0.49 ns
==============================================  ===============  ==============  ===========

The buffer halfway cures the slew but delays ``u_bank_m1`` port 1 by
0.23 ns, and the small buffers in front of the three early gates raise the
earliest sink from 2.593 to 2.843 ns. Moving a gate instead of buffering
its wire loads the tree's net that it shares with the other port's gate,
so both moves were worse. The layout with the hold fix, the design repair, the buffer halfway and
the early-pin buffers together is the level's current one (the settings of
commit ad45ac9). Its clock report at ss passes every item, with DSPCLK at
2.787 to 3.319 ns (skew 0.532 ns) and SMPCLK at 2.964 to 3.158 ns, the
router leaves no violation, the flow's setup at ss is +0.422 ns, and no
pin is over the slew limit in the flow's report with ``scan_en`` free
(worst 0.49 ns on the scan-enable tree, 0.29 ns at an SRAM clock pin). It
has not been through the sign-off, so its hold and slew on the sign-off's
extraction are not known. An
earlier attempt to balance the early pins with
``sky130_fd_sc_hd__clkdlybuf4s25_1`` cells kept none, since one such cell
already passed the median at every early pin.

Aims
----

- Insertion at ss of 3.349 ns or less: met on the first sign-off's layout
  (3.159 ns SMPCLK, 3.165 ns DSPCLK) and on the repaired one (3.158 and
  3.319 ns, clock report at ss only).
- DSPCLK skew of 0.2 ns or less at ss: missed (0.532 ns at best). The cause
  is the port gates' different levels in the tree, and the repairs above
  address the early macro pins. It is listed in ``tb/pending``.
- Power at or below 75.67 mW: met on the first sign-off (75.59 mW).
- A shorter half-mode worst path: not shown (+0.914 ns against +1.018 ns).

Not run
-------

The level's own scripts (scan shift, rate switch, reset, counters, port
clocks, spare check, floorplan checks) ran only in part: the spare check
passes (109 clusters, 2.50 % of the logic, largest distance 138.2 um), and
the floorplan check ran in CI form on the placed block. ``dcr_compact_half``,
the power comparison, the hand-off of release 3.0 and the clean-clone
release run have not run.
