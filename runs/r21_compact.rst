Run 21: level dcr_compact, first sign-off, repairs and the sign-off of the repaired layout
==========================================================================================

Level ``dcr_compact`` is release 2.0's netlist in the outline of run 20.
This record holds its first whole sign-off, what that sign-off failed on,
the repairs on the routed database that followed, and the sign-off in the
tree of the repaired layout at ``dcr_compact`` and ``dcr_compact_half``.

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

=============================  =====================  =====================
figure                         release 2.0            ``dcr_compact``
=============================  =====================  =====================
die area                       5.910 mm2              4.294 mm2
core                           2,199.26 x 2,641.12    1,872.66 x 2,246.72
utilization at the floorplan   43.94 %                60.02 %
cell area                      527,657 um2            508,259 um2
wire length                    3.185 m                3.084 m
power, full-rate workload      75.67 mW               75.59 mW
setup full / half / shift, ss  +0.964 / +1.018 /      +0.583 / +0.914 /
                               +13.093 ns             +14.336 ns
hold, worst                    +0.035 ns              -0.015 ns
IR drop, worst rail            0.160 %                0.143 %
=============================  =====================  =====================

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
(worst 0.49 ns on the scan-enable tree, 0.29 ns at an SRAM clock pin). Its
sign-off follows. An earlier attempt to balance the early pins with
``sky130_fd_sc_hd__clkdlybuf4s25_1`` cells kept none, since one such cell
already passed the median at every early pin.


Sign-off of the repaired layout
-------------------------------

``make compact-layout`` on commit 6bc9d14 rebuilt the block with the ECO
stage's repairs, and ``signoff run signoff/dcr_compact.toml -j 6 --record``
and ``signoff run signoff/dcr_compact_half.toml -j 6 --record`` ran on it,
one after the other, in the tree (29 and 30 minutes). The ends of their
logs::

   SIGNOFF PASS dcr_compact: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS dcr_compact_half: 30 passed; not applicable: rebuilt, levels, faults, record

Both wrote their figures to ``runs/signoff.csv`` (14 each), which the
record check of every later run compares within 2 %. At ``dcr_compact``
the frozen check finds 0 changes of pin order against release 2.0's DEF,
the goals pass (die 4.294 mm2 against at most 4.72, power 75.615 mW
against at most 85.0, refresh at most 5,942 DSP cycles against 6,600), and
the planted late port-gate fault fails the bench on the workload's first
record. The first sign-off's misses are gone: hold in shift at ff is
+0.062 ns, and no pin is over the slew limit at any corner (worst
``u_twiddle.u_macro/addr0[3]`` at 0.542 ns at ss; the SRAM clock pins and
the scan-enable tree are no longer among the worst).

Slack by mode and corner (sign-off report of ``dcr_compact``):

=====  ===================  ===================  ===================
mode   ss_100C_1v60         tt_025C_1v80         ff_n40C_1v95
       setup / hold (ns)    setup / hold (ns)    setup / hold (ns)
=====  ===================  ===================  ===================
full   +0.583 / +0.554      +3.178 / +0.235      +4.077 / +0.125
half   +0.914 / +0.554      +3.799 / +0.235      +4.420 / +0.125
shift  +14.338 / +0.596     +16.185 / +0.148     +17.053 / +0.062
=====  ===================  ===================  ===================

Five worst setup paths at ss and hold paths at ff, by mode (the reports'
``setup.rpt`` and ``hold.rpt``, five paths a group, sorted together;
hold includes removal):

- full, setup: +0.583 ``u_correct.split_p[3]`` to ``product_sp[30]``;
  +0.616 ``split_p[2]`` to ``product_cp[29]``; +0.623 and +0.626
  ``split_p[3]`` to ``product_sp[27]`` and ``[32]``; +0.645
  ``u_fft.u_engine_m.u_butterfly.xc_low_3[17]`` to ``wdata0[15]``. All
  DSPCLK, in the correction unit's strip, which is 61 % full.
- half, setup: +0.914 ``u_regs.state[1]`` to ``u_regs.overruns_m[15]``;
  +1.183 to ``overruns_m[14]``; +1.370 ``u_regs.rsp_rdata[3]`` to
  ``u_regs.drops[15]``; +1.487 to ``overruns_m[13]``; +1.496 to
  ``overruns_r[14]``. All SMPCLK, the same in full mode: the error
  counters' adders, a carry through seven full adders (six of them about
  0.75 ns each at ss). The worst DSPCLK path in half mode is +3.272 ns
  (``u_regs.cfg_avg_length[1]`` to ``u_seq.d0[21]``).
- shift, setup: +14.338 to +14.456 ns, reads of the reference banks into
  ``u_fft.corr_zk``.
- full and half, hold at ff: +0.125 ``u_fft.u_engine_r.u_butterfly.upper_word_2[25]``
  to ``capture_data1[14]`` (scan data pin); +0.129 ``u_capture.lane[0].win_start[22]``
  to ``u_results.offer[61]``; +0.135 to +0.136 removal at ``u_apb.prdata``.
- shift, hold at ff: +0.062 to +0.066 ns from ``pwdata[8..14]`` and
  ``paddr[8]`` to the APB request registers.

Release 2.0's worst path of both rate modes, the history's read data into
``u_regs.rsp_rdata[31]`` (+0.964 full, +1.018 half), is no longer among
the five worst SMPCLK paths (all from +0.914 to +1.496 ns). The aim of a
shorter half-mode worst path is still not met, since the error counters of
the same register file now limit half mode at +0.914 ns. In release 2.0's
sign-off the same endpoint, ``overruns_m[15]``, had +1.582 ns (from
``overruns_m[0]``), and the path from ``u_regs.state[1]`` was not among
the five worst. Here that path is 10.4 ns of data path from a register
clocked at 3.216 ns to one clocked at 3.340 ns, mostly cell delay, with
``state[1]`` through a fanout of 28. Why it lost 0.67 ns against release
2.0 was not traced, the path was not repaired, and the aim stands missed.

Clock tree, from ``make compact-clock-report`` on the final DEF with its
spares (scripts/clock_report.tcl, full mode; half mode within 0.03 ns):

=================  =============  =============  =============
figure             ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
=================  =============  =============  =============
SMPCLK insertion   3.158 ns       1.687 ns       1.123 ns
SMPCLK skew        0.193 ns       0.112 ns       0.079 ns
DSPCLK insertion   3.320 ns       1.786 ns       1.174 ns
DSPCLK skew        0.529 ns       0.294 ns       0.186 ns
crossing skew      0.311 ns       0.171 ns       0.120 ns
=================  =============  =============  =============

The latest DSPCLK sink is ``u_bank_m1.u_macro/clk1`` behind the buffer
halfway along its wire, and the earliest DSPCLK sink arrives at 2.791 ns. SMPCLK's latest sink is a capture register,
``u_capture.lane[0].win_start[29]``. The sign-off's clock check gives
clock-pin slew of 143.4 ps at tt (limit 150 ps; release 2.0 117 ps), at
``u_fit.anchor[35]``, 6.6 ps inside the limit; the cause of the rise was
not analysed. Port skew at ss is 0.043 ns on SMPCLK's port registers,
0.005 ns on PCLK's and 0.659 ns on SCANCLK's (limit 1.2 ns).

By branch at ss (``make compact-clock-breakdown`` on the same DEF; full
mode, arrival at each gate's clock pin and at its latest sink):

==================================  ========  ========  ========
branch                              at gate   latest    below
==================================  ========  ========  ========
``u_capture.lane[0]`` (SMPCLK)      1.885     3.158     1.273
``u_capture.lane[1]`` (SMPCLK)      2.088     3.142     1.054
``u_correct``                       1.756     3.074     1.318
``u_fft.u_engine_m``                1.801     3.046     1.245
``u_fft.u_engine_r``                1.862     3.128     1.266
``u_fit``                           1.873     3.145     1.271
SRAM port gates (16)                2.180 to  2.791 to  0.357 to
                                    2.720     3.320     1.042
==================================  ========  ========  ========

Run 20 predicted that the tree above the unit gates would shrink by 0.2 to
0.3 ns against release 2.0, whose latest registers sat about 1.27 ns below
their gates at 3.454 / 3.479 ns, and that the macro pins would become the
latest sinks. Below the unit gates the tree is as in release 2.0 (1.05 to
1.32 ns), the unit gates are reached at 1.76 to 1.87 ns, 0.3 to 0.4 ns
earlier than release 2.0's about 2.18 ns and a little more than predicted,
and the latest DSPCLK sink is a macro pin (``u_bank_m1`` port 1,
3.320 ns, behind the buffer halfway to its pin; ``u_bank_m0`` port 0, with
the other such buffer, is second at 3.222 ns). The earliest is also a
macro pin (``u_bank_m0`` port 1, 2.791 ns), so the DSPCLK skew of 0.529 ns
lies wholly between SRAM ports; the DSPCLK registers at the crossings span
2.847 to 3.165 ns.

Power by unit on the full-rate workload (tt_025C_1v80; the sign-off's
instance power by ``scripts/power_breakdown.py`` on the final DEF, Liberty
power without the specification's 5 mW a macro), against release 2.0's
sign-off in the tree (``build/signoff/dcr_lp``):

==================  ============  ============  =======
unit                release 2.0   3.0           change
==================  ============  ============  =======
u_fft.u_engine_r    4.994 mW      5.220 mW      +0.226
u_fft.u_engine_m    4.396         4.508         +0.112
u_twiddle           2.261         2.636         +0.375
u_bank_r1           2.352         2.435         +0.083
u_results           2.685         2.425         -0.260
u_bank_m1           1.957         2.195         +0.238
u_bank_r0           2.253         2.184         -0.069
u_bank_m0           1.950         2.034         +0.084
u_seq               1.763         1.705         -0.058
u_fft               1.638         1.592         -0.046
u_capture (all)     4.343         3.685         -0.658
u_regs              1.335         1.388         +0.053
u_gearbox           1.234         1.200         -0.034
u_correct           0.870         0.830         -0.040
u_clkgen            0.855         0.908         +0.053
others              0.780         0.671         -0.109
total               35.666        35.616        -0.050
==================  ============  ============  =======

With the macros' 40 mW the block draws 75.61 mW against release 2.0's
75.67 mW and the plan's 75.4 mW within 1.0 mW (run 20). The engines and
the twiddle and bank wrappers draw more and the capture lanes and the
result buffer less; the changes were not traced to nets. A likely cause is
the wire from the west band across the macro rows to the SRAM pins, which
is not measured here. Half-rate power (``dcr_compact_half``) is 60.46 mW, 15.16 mW (20.0 %)
below full rate on the same layout (``make compact-power-compare``; the
four planted reports of ``make compact-power-compare-faults`` fail it);
release 2.0's was 61.07 mW.

Other figures of the sign-off: 40,057 cells from synthesis (39,716 logic
cells, 5,956 registers), 54,488 placed cells with 509,824 um2 of cell
area, 3.084 m of wire, 0 router and 0 KLayout DRC violations, LVS clean
over 279,432 instances, IR drop 0.143 % (VDD, 2.57 mV at
``u_bank_m0``) and 0.140 % (VSS), antennas 0, coverage 99.7 % of lines and
99.6 % of branches, mutants 28 of 30 and 20 of 20.

Own scripts on the same layout, in the tree, all passing: scan shift
through 16 chains (1,260 shifted bits, 5,956 loaded flops, 207 captured
values), the spare check (109 clusters of the plan's 16 cells and a tie,
12,411 um2 or 2.50 % of the logic, largest distance 138.2 um against
150 um) and its five planted faults, the rate switch, the four-state
reset, the counter simulation, the port clock simulation on the workload,
the half-rate run and ``regs``, the clock report at three corners, the
floorplan check of the placed and the final block (pins in release 2.0's
order, 208 west on met3 and 35 south on met2), and the same check failing
against 44 % (60.02 % of the core).

Pictures: ``runs/compact_units.png`` (the placed block by unit),
``runs/compact_routed.png`` (the routed block, met3 and met4),
``runs/compact_clock.png`` (the clock tree) and ``runs/compact_spare.png``
(1,819 spare cells of the grid in 109 clusters, and 34 sets beside the
register file's 223 registers).

Trial on the half-mode path
---------------------------

Release 2.0's sign-off timed the error-counter endpoint
``u_regs.overruns_m[15]`` at +1.582 ns, and the compact layout's at
+0.914 ns. Timed on both sign-off layouts with the same constraints
(half mode, ss, each level's extracted parasitics), the same path from
``u_regs.state[1]`` has 0.59 ns more data delay in the compact block and
0.15 ns less from its clock (launch 3.216 against 3.626 ns, capture
2.840 against 3.281 ns, reconvergence credit 0.193 against 0.310 ns). The
data delay is in the cells: along the path release 2.0 has ``nand2_2``,
``nand4_2``, ``nor4_2``, ``nand4_4``, ``o22ai_4``, ``a2bb2o_4``, ``a21o_4``
and ``o2bb2ai_2`` where the compact block has the ``_1`` or ``_2`` sizes,
with about the same wire load. The flow's setup repair works only under its
margin of 0.05 ns, and this path had +0.72 ns on the flow's extraction, so
nothing sized it up.

A first sizing pass, every cell on the paths under target one drive
strength up, made the path slower (-0.59 ns on the flow's extraction): a
``fa_4`` on the carry chain is slower than the ``fa_2`` before it. The
trial therefore sizes one cell at a time on the worst SMPCLK path of half
mode at ss and keeps the size of its kind that gives the clock the best
worst slack, while that slack is under 1.2 ns, for at most ten rounds
(``flow/eco.tcl``, section *Sizing on one clock's paths*, asked for by
``flow/settings_compact_sizing.tcl``). It runs on the routed database
after the ECO stage's buffers and design repair, before its setup and hold
repair and its incremental routing.

``make compact-sizing-trial`` builds the variant from the floorplan into
``build/compact_sizing`` and runs the sign-off's slack, electrical and
power checks on it (a partial run, not a sign-off). Result: 21 cells resized in five rounds (one of them a
register, ``u_regs.overruns_m[1]``, from ``sdfrtp_1`` to ``sdfrtp_2``), the
flow's SMPCLK worst slack in half mode from +0.721 to +1.201 ns before
routing and +1.154 ns after, and on the sign-off's extraction:

- half mode at ss: +1.305 ns (was +0.914), still ``u_regs.state[1]`` to
  ``overruns_m[15]``, then +1.368 (``rsp_rdata[3]`` to ``drops[15]``),
  +1.479, +1.484 and +1.529 ns (a register-file output into the capture
  lanes);
- full mode at ss: +0.583 ns, the same five paths as the released layout;
- hold, worst: +0.062 ns (shift, ff), as released; no pin over a slew,
  capacitance or fanout limit;
- power on the workload: 75.615 mW (released 75.6146 mW).

The trial's routed DEF is the same byte for byte when built in a second
checkout.

Release 3.0 keeps the layout without the sizing, since that layout had
been signed off and its clean-clone release run had started when the
trial succeeded; a new release run takes about four hours. Release 3.0's
settings do not ask for the sizing, and its compact block rebuilds to the
same routed DEF with the sizing section in the ECO script.

Aims
----

- Insertion at ss of 3.349 ns or less: met (SMPCLK 3.158 ns, DSPCLK
  3.320 ns, clock report at ss on the final DEF).
- DSPCLK skew of 0.2 ns or less at ss: missed at 0.529 ns (limit 0.6 ns).
  Four tries in this run: delay cells at the early pins (none kept), the
  port gate moved halfway and beside its pin (both worse), and the buffer
  halfway with small buffers ahead of the early gates (0.569 to 0.529 ns,
  kept). The cause is the port gates' different levels in the tree. It is
  listed in ``tb/pending``.
- Power at or below 75.67 mW: met (75.61 mW).
- A shorter half-mode worst path than release 2.0's: missed in release
  3.0. The history read path improved from +1.018 ns to more than
  +1.496 ns, and the error counters of the register file limit half mode
  at +0.914 ns. The sizing trial above reaches +1.305 ns on a routed
  layout that is not the release's.

The clean-clone release run of this state is run 22.
