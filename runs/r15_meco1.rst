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
