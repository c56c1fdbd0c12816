Run 23: revision 0x05 and release 3.1's layout
==============================================

Revision 0x04 gave a wrong value marked good in three cases. A register
read met by the assertion of ``smp_rst_n`` could complete with ``pslverr``
low and ``prdata`` 0, because ``rsp_rdata`` and ``rsp_err`` were cleared
by the asynchronous reset while the PCLK side's synchronizers of the
acknowledge and of the DSPCLK side's readiness could disagree for two PCLK
cycles. A refresh made without a locked reference result stayed in its
average, so the next records of that average were marked valid with a
delay hundreds of samples off. A ``LINES`` write between a reference pass
and its measurement pass gave a valid record rotated by a reference fitted
over other lines.

Mend
----

``eco/rev05/01_rtl_mend.patch`` takes the response registers out of the
reset and loads them under the same conditions as before. In the sequencer
each reference result keeps the lines of its pass, a refresh is valid with
both windows locked, a reference result and matching lines, the record's
valid bit is latched at the measurement pass's launch, and a refresh that
is not valid sets the average's restart for the next pass.
``02_rtl_id.patch`` and ``03_tb_id.patch`` make ``ID`` 0x4443_5205, and
``04_tb_faults.patch`` adds three checks to the bench, which follow the
runs of the same stimulus because the sign-off takes twelve runs at most:

- ``smp_reset`` then sweeps ``smp_rst_n`` over reads of ``THRESHOLD`` and
  ``PERIOD`` from 0.25 to 250.25 ns in 1 ns steps, in the five phases of
  PCLK against SMPCLK. Every read met by the reset must end with
  ``pslverr`` or with the value written. Each register gave 250 reads
  with ``pslverr``, 200 with the value held and 805 that ended before the
  reset.
- ``offset7990`` then runs its stimulus at ``AVG_LENGTH`` 2, and ref_lost's
  at 8. Record 0 must be invalid, a record after an invalid one must equal
  the case's single-refresh record, and every valid record must lie within
  0.05 sample of the true delay (worst 0.026 and 0.013 sample).
- ``offset2000`` then writes ``LINES`` halfway between the expected starts
  of a reference pass and its measurement pass, twice: the first write
  changes the step alone, the second the first line alone. Those records
  must be invalid and the next ones valid first refreshes (valid records at
  most 0.008 sample off).

On revision 0x04 the three checks fail::

   BENCH FAIL read of 0x018 met by smp_rst_n 50.25 ns into it ended with pslverr low and prdata 0x00000000, the register held 0x00000309
   BENCH FAIL record 1 (S_m 16189, status 0x1) is marked valid with T 16378.05067, the true delay is 15980.11110, 397.93957 samples off
   BENCH FAIL record 1 is marked valid, but LINES changed between its reference pass and its measurement pass (T 4000.81607, pbar 14529, true delay 4000.81250)

The same lines come from revision 0x05 with each mend undone alone
(``tests/faults/regs_response_reset.patch``, ``seq_average_kept.patch``,
``seq_lines_unchecked.patch``), which ``signoff/dcr_compact.toml`` plants as
faults. The reference model ends an average at an invalid refresh. No
committed case has an invalid refresh inside an average, so
``make_cases.py`` writes every case unchanged and ``check_model.py`` passes
94 of 94. A separate review of the change is in ``doc/design_review.rst``.

Layout
------

Revision 0x05 adds 13 registers (the reference's lines and the latched
valid bit), so the block was laid out again from synthesis in
``build/compact`` with release 3.0's settings, outline and pin script.
Release 2.0's routed block was rebuilt beside it as the pin-order
reference, and its DEF equals the digest of its release run
(``cb031448...``).

=================================  =====================  =====================
figure                             release 3.0 (run 21)   release 3.1
=================================  =====================  =====================
synthesized cells (sign-off)       40,057                 40,148
registers                          5,956                  5,969
global route overflow              77                     62
WNS full / half at global route    -0.049 / +0.686 ns     -0.402 / +0.603 ns
spare clusters, cells              109                    108, 1,836 (2.44 %)
largest distance to a cluster      138.2 um               141.7 um
=================================  =====================  =====================

The worst path at global route ran through the reference engine's
butterfly, on ideal clocks. The tree, the route stage's repair and the ECO
stage closed it: the flow's own timing after the ECO stage gave +0.939 ns
full and +1.433 ns half at ss, and +0.830 / +0.866 ns once the spares were
in. The ECO stage delayed eight scan inputs, buffered three SRAM clock pins
over 0.55 ns of slew (``u_avg_re`` port 0, ``u_bank_m1`` port 1,
``u_history`` port 1) and put small buffers before five early port gates.
One of those five was an antenna diode on the net of the twiddle table's
port 0 gate, which the step took for a macro clock pin, so that gate got
two buffers in front of it; its pin arrives at 3.215 ns, inside the
spread.

Clock report at ss (``make compact-clock-report``)::

   PASS full SMPCLK insertion: 3.193 ns at u_results.offer[232]$_DFFE_PP_/CLK (limit 3.50)
   PASS full DSPCLK insertion: 3.474 ns at u_avg_re.u_macro/clk0 (limit 3.50)
   PASS full DSPCLK skew: 0.474 ns over 4226 sinks, 3.000 to 3.474 ns (limit 0.60)
   PASS full crossing skew: 0.242 ns, SMPCLK 1256 registers 3.110 to 3.193 ns, DSPCLK 720 registers 3.047 to 3.351 ns (limit 0.60)
   PASS half crossing skew: 0.208 ns, SMPCLK 1256 registers 3.110 to 3.193 ns, DSPCLK 720 registers 3.013 to 3.317 ns (limit 0.60)

DSPCLK insertion is within the specification's 3.5 ns by 26 ps, and over
the derivative's aim of 3.349 ns. The latest pin is ``u_avg_re`` port 0:
its gate lies about 760 um of wire from the macro pin (498 um of met3 to
the ECO's clkbuf_16, then 260 um), where placement put it beside the
correction logic that drives its enable, and the gate and the buffer take
1.035 ns from the gate's clock pin. In release 3.0 the same kind of wire
was on ``u_bank_m1`` port 1 (3.320 ns). No attempt was made in this run;
the miss stands in ``tb/pending`` (``compact_insertion``). DSPCLK skew is
0.474 ns, better than release 3.0's 0.529 ns and still over the aim of
0.2 ns.

Sign-off in the tree
--------------------

``signoff run signoff/dcr_compact.toml --record`` and the same for
``dcr_compact_half`` in the tree, one after the other (52 and 53 minutes,
each partly beside another run), renewed both levels' rows of
``runs/signoff.csv``::

   SIGNOFF PASS dcr_compact: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS dcr_compact_half: 30 passed; not applicable: rebuilt, levels, faults, record

===============================  =====================  =====================
figure (sign-off)                release 3.0 (run 21)   release 3.1
===============================  =====================  =====================
setup full / half / shift, ss    +0.583 / +0.914 /      +0.931 / +1.006 /
                                 +14.338 ns             +13.624 ns
hold, worst                      +0.062 ns (shift, ff)  +0.091 ns (full, ff)
power, full-rate workload        75.61 mW               75.47 mW
power, half-rate run             60.46 mW               60.42 mW
cell area                        509,824 um2            516,694 um2
wire length                      3.084 m                3.005 m
IR drop, worst rail              0.143 %                0.142 %
clock-pin slew at tt             0.143 ns               0.140 ns
===============================  =====================  =====================

The worst full-mode path runs in the fit (``u_fit.state[1]`` to
``u_fit.acc[51]``) and the worst half-mode path is the error-counter adder
(``u_regs.overruns_r[6]`` to ``overruns_r[15]``). The bench passes its
twelve runs, coverage is 99.7 % of lines and 99.6 % of branches, and the
four faults are caught by the runs named above and, for the port gate, by
``workload``. Mutants: 28 of 30 and 19 of 20 caught. The two survivors of
the first draw are those argued in run 7. The survivor of the second,
``cfg_line_step == ref_line_step`` stuck at 1, lived because the first
``LINES`` write changed the first line and the step together; the check was
changed so that one write changes the step alone, and the mutant and its
twin on the first line then fail ``offset2000`` in simulation; run 24's sign-off caught 20 of
20 control mutants.

Own scripts on the level: the IR feed points equal the committed ones,
spare check and its five planted faults, scan shift through 16 chains,
rate switch (200 switches by cycle 33,396, no phase, period or word
error), four-state reset, counter simulation, port clock simulation and
its two planted faults, clock report at three corners, the floorplan check
at 60 % and its failure against 44 %, and the power comparison (half rate
15.05 mW, 19.9 %, below full rate) with its four planted reports. ``make
handoff`` gave release 3.1's delivery, whose Liberty lies within 0.041 ns
of flat timing (half mode at ss, ``scan_out[5]``), and ``make
handoff-check-faults`` caught the shifted arc, the dropped arc and the
swapped chain flops. CI in a clean clone of f15d184 passed 11 of 11 in
14 min 55 s.

Not checked in this run: the whole sign-off from a clean clone, which is
run 24.
