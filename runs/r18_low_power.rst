Run 18: the low-power base, levels dcr_lp and dcr_lp_half
=========================================================

Revision 0x04 was implemented from its synthesis in ``build/lp`` by the
block's own stages with ``FLOW_VARIANT=lp`` (``make lp-layout``), with
release 1.3's outline and pins, spare cells by release 1.3's plan, fill and
GDS. This record covers the layouts that were built, the three attempts on
clock insertion, and the sign-off of the final layout at both levels.

Power
-----

The sign-off's power check on the full-rate workload (tt_025C_1v80),
against release 1.3 (run 17) and the plan's prediction:

===================================  ===========  ==========  ==========
Figure (mW)                          Release 1.3  Prediction  ``dcr_lp``
===================================  ===========  ==========  ==========
block (``power_mw``)                 99.12        75.78       75.67
macros at 5 mW each                  40.00        40.00       40.00
SRAM Liberty power                   32.86        9.40        9.40
standard cells                       26.26        26.38       26.27
===================================  ===========  ==========  ==========

By macro, release 1.3 against ``dcr_lp``: each bank 4.45 against 1.71
(measurement) and 1.98 (reference), the twiddle table 4.46 against 1.83,
the history 4.44 against 0.07, each average bank 3.08 against 0.06. By unit
the standard cells moved by less than 0.3 mW, except that the SMPCLK tree
grew from 163 to 188 buffers (2.65 to 2.74 mW) and the DSPCLK root's own
branch fell from 158 to 107 buffers (2.65 to 2.50 mW), since the macro pins
now sit behind their gates. The sixteen port gates draw 0.11 mW together.
The figures rest on the SRAMs' typical views and are estimates.

Half-rate configuration
-----------------------

``dcr_lp_half`` signs off the same layout with its power in mode ``half`` on
the bench's half-rate run (2.81 ms, DSPCLK at 40 MHz): 61.07 mW, of which
40.00 mW is the macros' allowance, 3.99 mW the SRAMs' Liberty power
(predicted 4.05 mW) and 17.08 mW the standard cells (predicted about
17.9 mW). The units on SMPCLK keep their full-rate power (results 2.68 mW,
capture 4.19 mW, gearbox 1.21 mW), and those on DSPCLK fall to about half
(the two engines 9.39 to 3.94 mW, the sequencer 1.76 to 0.88 mW).
``scripts/power_compare.py`` reads both sign-off reports, requires the same
DEF and GDS among their inputs, and passes with half-rate power below
full-rate power; it fails on four planted reports
(``make lp-power-compare-faults``)::

   full rate (dcr_lp): 75.67 mW
   half rate (dcr_lp_half): 61.07 mW
   PASS half-rate power is 14.60 mW (19.3 %) below full rate, same layout

``dcr_lp_half`` gives ``SIGNOFF PASS`` with 30 checks (it has no planted
fault of its own)::

   SIGNOFF PASS dcr_lp_half: 30 passed; not applicable: rebuilt, levels, faults, record

Layouts and attempts
--------------------

The first layout placed ``u_regs`` with a region over the whole span of the
APB pins (10 to 460 um by 1,564 to 2,683 um). The placer kept every other
cell out of it, the APB slave among them (2 of its 87 registers stayed), and
global routing overflowed on 24 edges against a target of 10 beside the
correction region. The region now holds ``u_regs`` and ``u_apb`` together
in a band 400 um tall centred on the APB pins, and global routing met its
target (setup +0.067 ns at global route).

Clock insertion at ss_100C_1v60 against release 1.3's 3.318 / 3.349 ns
(SMPCLK / DSPCLK), from ``make lp-clock-report`` on each routed layout:

.. list-table::
   :header-rows: 1

   * - attempt
     - SMPCLK (ns)
     - DSPCLK (ns)
     - DSPCLK skew (ns)
     - note
   * - port gates moved up onto their leaf buffer's input
     - 3.450
     - 3.487
     - 0.437
     - gates that took a buffer's place joined nets from drivers up to 574
       um away and saw up to 0.77 ns at their clock pins; the select
       inputs' slew was 1.05 ns (electrical check failed)
   * - no move (the builder's own tree), tree stage only
     - 3.471
     - 3.742
     - not routed
     - on placement estimates, against 3.188 / 3.506 ns with the move; the
       latest sinks are then macro pins behind their gates
   * - gates also go to the leaf buffer's place; select drivers sized up
     - 3.454
     - 3.479
     - 0.358
     - kept; the latest sinks are registers (``u_seq.window_peak_m[16]``),
       and macro pins lie between 3.12 and 3.46 ns
   * - slew aim 0.22 ns instead of 0.20 ns, tree stage only
     - 3.477
     - 3.656
     - not routed
     - on placement estimates, against 3.488 / 3.544 ns at 0.20 ns; worse,
       not kept

A repair of the select inputs with their cases lifted, tried between the
first and the kept layout, split a scan_en net and left a clkbuf_1 driving a
port gate's test enable over 570 um (1.90 ns of slew); it was replaced by
sizing the select inputs' drivers alone. The specification's limit of 3.5 ns
and every skew limit are met, and the revision's own aim of release 1.3's
margin (3.349 ns) is missed by 0.13 ns. The latest sinks are registers of
the sequencer and the fit, which the builder balances against the gated
correction and fit branches (1.43 and 1.29 ns behind their gates against
1.40 and 1.17 ns in release 1.3), so the difference comes from the
placement, within the builder's spread of about 0.4 ns (run 10). The miss
stands in ``tb/pending`` as ``lp_clock_insertion``.

Final layout
------------

The kept layout (``runs/lp_units.png`` by unit, ``runs/lp_routed.png``
routed, ``runs/lp_spare.png`` with the spares and ``u_regs``' registers):
43.94% utilization, 146 spare clusters (2,482 cells, 3.25% of the logic
area, largest distance 127.8 um), all 223 registers of ``u_regs`` in one
group in the north-west band, 0 router and antenna violations. The port
gates: six took the place of their leaf buffer, five moved up beside a
leaf buffer that kept other loads, and five stayed on nets that also drive
buffers.

Timing of the sign-off (5% OCV, extracted), worst slack by mode and corner
(setup / hold in ns, from the figures of ``build/signoff/dcr_lp/report.json``;
``dcr_lp_half`` reports the same figures, since its layout and timing inputs
are the same):

=====  ==================  ==================  ==================
mode   ss_100C_1v60        tt_025C_1v80        ff_n40C_1v95
=====  ==================  ==================  ==================
full   +0.965 / +0.469     +3.052 / +0.239     +3.979 / +0.117
half   +1.018 / +0.469     +3.082 / +0.239     +3.999 / +0.117
shift  +13.093 / +0.163    +15.552 / +0.087    +16.614 / +0.035
=====  ==================  ==================  ==================

Five worst setup paths at ss, full mode::

   +0.965  u_history.u_macro -> u_regs.rsp_rdata[31]
   +1.056  u_seq.window_start_m[0] -> u_seq.d0[31]
   +1.137  u_correct.u_rotate.iteration[13].stage.z_q[16] -> iteration[14].stage.y_q[12]
   +1.171  u_fft.u_engine_r.u_butterfly.xs_low_3[17] -> wdata1[31]
   +1.180  u_seq.window_start_m[0] -> u_seq.d0[30]

half mode::

   +1.018  u_history.u_macro -> u_regs.rsp_rdata[31]
   +1.270  u_history.u_macro -> u_regs.rsp_rdata[30]
   +1.582  u_regs.overruns_m[0] -> u_regs.overruns_m[15]
   +1.707  u_regs.drops[3] -> u_regs.drops[15]
   +1.720  u_capture.dig_q[13] -> u_capture.lane[0].envelope[14]

shift mode: +13.093 to +14.107 ns, the history's read data into
``rsp_rdata``. Five worst hold paths at ff, full and half mode alike::

   +0.117  u_seq.shift_q[2] -> u_correct.split_w[10]
   +0.125  u_seq.ref_peak[0] -> u_seq.ref_peak[3]
   +0.127  res_ready -> u_results.beat[0]
   +0.135  u_capture.lane[1].word[0] -> cap_word[11]
   +0.136  u_capture.lane[1].word[15] -> cap_word[8]

shift mode::

   +0.035  scan_in[4] -> u_correct.total_weighted[42]
   +0.073  pwdata[22] -> u_apb.req_wdata[22]
   +0.078  pwdata[26] -> u_apb.req_wdata[26]
   +0.080  pwdata[10] -> u_apb.req_wdata[10]
   +0.080  pwdata[23] -> u_apb.req_wdata[23]

The worst setup path in both rate modes is now the history's read data into
the register file, since the 28 registers that release 1.3 placed near the
east column sit with the rest in the west band. Release 1.3's worst
half-mode path, the payload crossing through the ``ID`` decode, has moved
out of the five worst.

Clock report at every corner (full and half mode alike within 0.03 ns):

==============  ================  ================  =========  ==========
corner          SMPCLK insertion  DSPCLK insertion  DSPCLK     crossing
                (ns)              (ns)              skew (ns)  skew (ns)
==============  ================  ================  =========  ==========
ss_100C_1v60    3.454             3.479             0.358      0.322
tt_025C_1v80    1.879             1.871             0.209      0.205
ff_n40C_1v95    1.252             1.252             0.159      0.150
==============  ================  ================  =========  ==========

Own scripts on the final layout, all passing: the IR feed points equal the
committed ones, the spare check and its planted faults, the clock report,
the floorplan check at floorplan, placement and the final block, scan shift
through all 16 chains, rate switch, four-state reset and the counter
simulation on the 0x04 copy, the port clock simulation on the workload,
half-rate and register runs, and its two planted faults. The scan-enable
check of the tree stage was seen to fail on the tree database with one
port gate's test enable moved to a tie cell (FLW-25).

The sign-off of ``dcr_lp`` in the tree (commit bfe3631's layout, the
record written by that run)::

   PASS  frozen       3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       1 of 1 items passed (sram_port_gate_late fails the bench)
   SIGNOFF PASS dcr_lp: 31 passed; not applicable: rebuilt, levels, record

Frozen lines of the sign-off against ``build/spare/final/dcr.def`` (pins,
pin order and outline)::

   PASS  frozen       3 of 3 items passed, 546 s

Releases 1.1 to 1.3 after the flow changes
------------------------------------------

The stages of ``dcr``, ``dcr_eco1``, ``dcr_spare`` and ``dcr_meco1`` were
built again in a separate build folder with the changed stage scripts and
settings. Their routed DEFs equal those built from release 1.3's commit on
this machine byte for byte (sha256 of ``build/final/dcr.def`` 4c00b192...,
``build/eco1/final/dcr.def`` d00602af..., ``build/spare/final/dcr.def``
1f9c62eb..., ``build/meco1/final/dcr.def`` a5ff68a9...).

Hand-off
--------

``make handoff`` built release 2.0's delivery under ``build/handoff-2.0``:
its Liberty lies within 0.034 ns of the block's flat timing at every corner
and mode (9 models, worst +0.0331 ns at ``scan_out[7]`` in half mode at ss),
the scan chains of the delivered netlist follow the chain list (16 chains),
and the typical model carries the workload's power (125.6 uW of leakage and
944.3 pJ per ``smpclk`` cycle). ``make handoff-check-faults`` passed: a setup
arc of ``dig_valid`` moved by 0.2 ns and a dropped hold arc fail the Liberty
check, and two swapped flops of chain 3 fail the scan check.
``make handoff RELEASE=1.3`` and ``make handoff-check-faults RELEASE=1.3``,
which run 16 had left out, were run on release 1.3's delivery rebuilt in the
tree with the changed stage scripts (the same four routed DEFs): the
Liberty lies within 0.026 ns of the flat timing at every corner and mode,
and all three planted faults are caught.

Not run
-------

``make signoff`` over all six configurations from a clean clone, which
signs off the release, was not run in this run; run 19 ran it on commit
c655530. The clean-clone CI (``.ci/run``,
empty build folder and ``HOME``) of commit 18dc06a passed 11 of 11 steps in
5 min 20 s.
