Run 15: release 1.3, the metal-only change of revision 0x03
===========================================================

Revision 0x03 adds ``STATUS.count_full`` (bit 5, high while either half of
``OVERRUNS`` or ``DROPS`` is at 0xFFFF) and ``ID`` 0x4443_5203. It is made on
level ``dcr_spare`` (run 14) by reconnecting spare cells: no cell is added,
removed, moved or resized, and met5 and via4 are held.

Plan
----

``scripts/meco_plan.py`` compares the routed netlist of ``dcr_spare`` with
the synthesis of the 0x03 RTL, registers matched by name. Of the 404 data
pins of the 223 ``u_regs`` registers, 402 are proved equal by SAT and two
change: ``rsp_rdata[0]/D`` and ``rsp_rdata[5]/D``. Each new function is the
old one ORed with a difference, and the difference is written over nets that
the routed block already has, found by their function on random vectors and
on vectors solved from the difference, and each proved:

.. list-table::
   :header-rows: 1

   * - pin
     - new next state
     - reused nets
   * - ``rsp_rdata[0]/D``
     - old or not ``net8018``
     - ``net8018``: an ``ID`` read is being answered (complement)
   * - ``rsp_rdata[5]/D``
     - old or (not ``_01322_`` and not ``net14735`` and (not ``net17780``
       or not ``eco1_46_Y`` or not ``eco1_169_Y``))
     - ``_01322_`` and ``net14735``: a ``STATUS`` read is being answered
       (complements); ``net17780``, ``eco1_46_Y`` and ``eco1_169_Y``: the
       all-ones tests of ``overruns_r``, ``overruns_m`` and ``drops`` under
       the ``IDLE`` term (complements), built by revision 0x02's ECO in the
       west register group

The all-ones test of ``overruns_r``, whose registers mostly sit in the east
group 1.2 mm away, already reaches the west group as ``net17780``, so no
strong buffer across the die is needed. Six spares of cluster ``g1a``, all
within 70 um of the two registers, make the change:

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs
   * - ``spare_g1a_inv_2_1``
     - inverts the old next state of ``rsp_rdata[0]``
     - ``eco1_412_Y``
   * - ``spare_g1a_nand2_1_0``
     - new next state of ``rsp_rdata[0]``
     - ``spare_g1a_inv_2_1``, ``net8018``
   * - ``spare_g1a_nor2_4_0``
     - load of a ``STATUS`` answer
     - ``_01322_``, ``net14735``
   * - ``spare_g1a_nand4_1_0``
     - ``count_full`` (input D stays on the high tie)
     - ``net17780``, ``eco1_46_Y``, ``eco1_169_Y``
   * - ``spare_g1a_a21oi_1_0``
     - complement of the new next state of ``rsp_rdata[5]``
     - ``spare_g1a_nor2_4_0``, ``spare_g1a_nand4_1_0``, ``_01453_``
   * - ``spare_g1a_inv_2_0``
     - new next state of ``rsp_rdata[5]``
     - ``spare_g1a_a21oi_1_0``

The edited netlist is proved equal to the synthesis at both pins before the
patch is written. 16 nets are touched: the six new ones, eight reused or
rewired signal nets, and the high and low tie nets of ``g1a``.

Predicted before routing on placement parasitics at the slow corner
(``build/meco1/predict.txt``): every new net is under 50 um with a slew of
at most 0.30 ns, the longest touched net is ``net8018`` (483 um bounding
box, 0.11 pF, 0.35 ns), and the worst slew of a touched net is 0.46 ns
(``eco1_169_Y``) against the 0.75 ns limit. Slack at the new D pins over
every mode and corner: setup 2.10 ns (``rsp_rdata[0]``) and 2.25 ns
(``rsp_rdata[5]``), hold 0.51 and 0.34 ns.

Goals, committed with this plan before the stage's first run: cells added,
removed, moved and resized 0; nets rerouted at most 19, the 16 touched nets
times the first ECO's ripple of 1.152.

The stage
---------

``flow/meco1.tcl`` read ``dcr_spare``'s routed database, applied the patch
(``build/meco1/patch.tcl``): dont_touch lifted on the six spares and no other
cell, each used input moved off its tie, six new nets, two D pins moved. It
removed the wires of the 16 touched nets and routed them again on met1 to
met4 with fill in place; the router started from one violation and cleared
it. No antenna failed, so no spare diode was taken. The stage compares every
cell's master, place and orientation with the start and found none changed.

::

   router_violations 0
   antenna_violations 0
   openroad_antenna_pins 0
   cells_changed 0
   spares_used 6
   spare_diodes_used 0
   spares_dont_touch 2476
   nets_rerouted 16

Sign-off of the level in the tree (``signoff run signoff/dcr_meco1.toml
--record``): ``SIGNOFF PASS dcr_meco1: 30 passed``. The equivalence check
proves all 5,958 registers' next states, 99 outputs and 468 macro inputs
equal to the 0x03 synthesis; the RTL check leaves 713 of 18,437 points to
random runs, as at the other levels.

::

   PASS  frozen       7 of 7 items passed
         base_layers 0 changes, pins 0 changes, pin_order 0 changes,
         outline 0 changes, clock_tree 0 changes,
         layer/met5 0 changes, layer/via4 0 changes
   PASS  goals        8 of 8 items passed
         cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0
         (at most 0 each), nets_rerouted 17 (at most 19)

The 17 nets rerouted are the 16 touched nets and one neighbour
(``_01374_``). Base layers, met5 and via4 are unchanged, so the masks that
change are those of the signal wiring and its cuts: mcon, met1, via, met2,
via2, met3, via3 and met4.

Timing before and after
-----------------------

Sign-off slack in ns, ``dcr_spare`` against ``dcr_meco1``:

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
     - 3.275 / 3.275
     - 4.134 / 4.134
     - 0.341 / 0.341
     - 0.181 / 0.181
     - 0.107 / 0.107
   * - half
     - 1.958 / **1.527**
     - 3.825 / 3.823
     - 4.424 / 4.422
     - 0.341 / 0.341
     - 0.181 / 0.181
     - 0.107 / 0.107
   * - shift
     - 14.446 / 14.376
     - 16.305 / 16.305
     - 17.066 / 17.065
     - 0.309 / 0.309
     - 0.129 / 0.129
     - 0.051 / 0.051

The path from ``u_apb.req_addr[6]`` through the ``ID`` decode
(``net8018``) and the new NAND into ``rsp_rdata[0]`` is now the worst of half
mode, +1.526 ns under the 10 ns limit of the PCLK to SMPCLK payload
crossing. The plan predicted 2.10 ns at that pin on placement parasitics
without derates, so it missed by 0.57 ns; the prediction also did not
name the half-mode crossing as the binding path. The change still meets
every limit. Power is 99.12 mW, IR drop 0.231 %.

Five worst paths of each mode (sign-off, slow corner for setup, every corner
for hold), slack in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup
     - hold
   * - full
     - 0.856 ``u_correct.u_rotate`` stage 13 to 14; 0.903 and 0.976
       ``u_fft.corr_zq[16]`` to ``u_correct.split_v``; 0.964 butterfly
       ``xc_low_3[15]`` to ``wdata1[15]``; 0.966 ``u_correct.split_p[2]`` to
       ``product_cp[32]``
     - 0.107 ``res_ready`` to ``u_results.beat[0]``; 0.108, 0.108, 0.110,
       0.110 ``u_fft.u_engine_r.last_delay`` to ``u_correct``
   * - half
     - 1.526 ``u_apb.req_addr[6]`` to ``u_regs.rsp_rdata[0]``; 1.960
       ``req_addr[5]`` to ``rsp_rdata[28]``; 1.966 ``u_capture.dig_q[14]``
       to ``lane[0].envelope[12]``; 2.020 and 2.022 ``u_regs.cfg_period[0]``
       to ``u_capture.lane[1].start``
     - as full
   * - shift
     - 14.376 ``u_history.u_macro`` to ``u_regs.rsp_rdata[0]``; 14.446,
       14.487, 14.489 ``u_bank_r0.u_macro`` to ``u_fft.corr_zk``; 14.456
       ``u_history.u_macro`` to ``u_regs.rsp_rdata[15]``
     - 0.051 ``scan_in[0]`` to ``u_fit.rec_number[13]``; 0.073
       ``pwdata[14]``, 0.088 ``paddr[7]``, 0.089 ``paddr[9]``, 0.092
       ``pwdata[9]`` to ``u_apb``

Clock insertion and skew
------------------------

``make meco1-clock-report`` at the slow corner: SMPCLK insertion 3.318 ns at
``u_regs.drops[14]``, DSPCLK 3.349 ns (full) and 3.329 ns (half), skew 0.089
ns on SMPCLK and 0.155 ns on DSPCLK, 0.122 / 0.143 ns at the crossings,
against 3.5 and 0.6 ns. No clock net was rerouted.

Own scripts
-----------

The spare check on the routed DEF passes and lists the six spares in use.
The scan shift simulation passes through all 16 chains, the floorplan check
has 0 failures, and the counter simulation, the reset simulation and the
rate-switch simulation pass on the 0x03 copy; the counter simulation fails
on the planted ``rsp_rdata`` fault at the answer-held assertion.

Picture
-------

``runs/meco1.png`` (``make meco1-image``): the six spares in use and their
nets in yellow, the other spares of the sets beside ``u_regs`` in blue and
``u_regs``' registers in red, around cluster ``g1a``.
