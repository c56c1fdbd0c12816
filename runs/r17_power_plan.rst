Run 17: power of release 1.3 and the plan of revision 0x04
==========================================================

This run measured where release 1.3 spends its power and predicted what
gating the SRAM port clocks recovers, before revision 0x04's RTL change was
committed. The plan is doc/low_power.rst.

Measurement
-----------

``signoff run signoff/dcr_meco1.toml --only power`` on release 1.3's routed
block (the tree of commit fb9b5a8, rebuilt from a clean build folder) gave
the figures of the release::

   figures: power_mw=99.124
   internal 46.640, switching 12.358, leakage 0.126 mW
   clock 7.502, sequential 10.568, combinational 8.190, macro 72.864 mW
   workload_ns 1090407.1

``scripts/power_breakdown.py`` reads its ``power/instances.tsv`` (496,242
instances) and the routed DEF. Cells without a unit name take the unit of
most of their neighbours on nets of up to 32 pins. Units above 1 mW, in mW:

=================  =====  ==========  =====  =============  =====
Unit               Macro  Sequential  Clock  Combinational  Total
=================  =====  ==========  =====  =============  =====
u_fft.u_engine_r   0      1.642       0.371  3.113          5.126
u_twiddle          4.464  0           0.012  0.276          4.752
u_bank_m1          4.451  0           0.007  0.250          4.708
u_bank_m0          4.447  0           0.007  0.252          4.707
u_bank_r0          4.453  0           0.020  0.229          4.702
u_bank_r1          4.455  0           0.023  0.197          4.675
u_history          4.437  0           0.001  0.010          4.448
u_fft.u_engine_m   0      1.490       0.397  2.539          4.426
u_avg_re           3.078  0           0      0.004          3.083
u_avg_im           3.079  0           0      0.003          3.082
u_results          0      1.650       0.267  0.647          2.564
u_seq              0      1.004       0.085  0.656          1.746
u_fft              0      0.603       0.034  1.073          1.710
u_capture lanes    0      1.554       0.289  1.160          3.003
u_regs             0      0.814       0.087  0.562          1.463
u_gearbox          0      0.694       0.128  0.428          1.249
u_clkgen           0      0.034       0.284  0.887          1.205
u_capture          0      0.680       0.096  0.425          1.201
=================  =====  ==========  =====  =============  =====

Clock branches, each to the nearest gate or root above it::

   root                              buffers  buffer mW  sinks
   u_clkgen.u_dsp_mux (DSPCLK)           158      2.647    714 (8 macros)
   u_clkgen.u_smp_select (SMPCLK)        163      2.645   1192
   u_clkgen.u_p_select (PCLK)             13      0.134     89
   u_capture.lane[0].u_gate               42      0.443    239
   u_capture.lane[1].u_gate               30      0.471    239
   u_fft.u_engine_m.u_gate                44      0.401    611
   u_fft.u_engine_r.u_gate                49      0.474    611
   u_correct.u_clock_gate                193      0.107   1491
   u_fit.u_gate                           44      0.022    779

Every 512x32 macro carries 4.419 mW of internal power and every 256x32 one
3.069 mW, whatever it does: the clock pins' energy on every edge.

Port accesses
-------------

The port clock monitor counted each port's enabled cycles on the bench's
workload (87,232 DSPCLK cycles) and half-rate run (112,583 cycles):

==========  ========  ========  ========  ========
Macro       full p0   full p1   half p0   half p1
==========  ========  ========  ========  ========
u_bank_m0   34,711    31,488    34,554    31,488
u_bank_m1   34,699    31,488    34,566    31,488
u_bank_r0   40,327    36,736    46,072    41,984
u_bank_r1   40,313    36,736    46,088    41,984
u_twiddle   32,768    37,632    33,792    43,008
u_history   1,536     512       1,536     1,024
u_avg_re    1,536     1,024     1,536     512
u_avg_im    1,536     1,024     1,536     512
==========  ========  ========  ========  ========

Prediction
----------

``scripts/power_plan.py`` scales each port's half of the macro's internal
power by its duty and adds sixteen gates at the power of the always-open
rate gate (7.8 uW each)::

   macros 32.864 -> 9.396 (23.468 less)
   sixteen port gates at most 0.125
   predicted dcr_lp 75.78 mW against 99.12 (goal 85.0)
   half-rate run: macros 16.539 -> 4.046

With the logic at half rate in the DSPCLK domain and at full rate in the
SMPCLK domain, ``dcr_lp_half`` is expected near 62 mW. The logic's own gates
already stop whole branches (correction 0.107 mW, fit 0.022 mW over 193 and
44 buffers), and the ungated branches are busy on every word or every
refresh, so no logic change is planned. The timing is predicted to stay as
release 1.3's, within the spread of the tree builder (about 0.4 ns of
insertion with placement, run 10).

Tree trial
----------

``make lp-trial`` replaced each of the sixteen leaf buffers that drive a
macro clock pin in release 1.3's placement (``build/spare/final/dcr.def``)
by a sdlclkp_4 gate on the buffer's input net. All sixteen leaf buffers
drove their macro pin alone. Both layouts were timed on placement estimates
at ss_100C_1v60, full mode::

   baseline  DSPCLK insertion 3.520 ns at u_twiddle.u_macro/clk1, skew 0.227 ns
   gated     DSPCLK insertion 3.613 ns at u_twiddle.u_macro/clk1, skew 0.316 ns
   crossing skew 0.261 -> 0.353 ns; SMPCLK unchanged (3.331 ns, 0.071 ns)

A gate costs 0.09 ns more than the clkbuf_2 it replaces. On release 1.3's
extracted insertion of 3.349 ns that gives about 3.44 ns, inside 3.5 ns but
over release 1.3's margin, so the revision's own tree has to win it back.
