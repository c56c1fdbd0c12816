Run 10: slow-corner clock insertion closed
==========================================

Release 1.0 missed one target: insertion at ss_100C_1v60 was 3.711 ns
(SMPCLK) and 3.700 ns (DSPCLK) against 3.5 ns. Run 08 had shown where the
time goes: 0.86 ns from the pin to the DSPCLK root, then a tree whose
branches behind the unit clock gates set the balance point, the correction
unit's above all (2.06 ns behind its gate, 1,490 registers spread over most
of the core). We tried three changes, judged each with
``make clock-breakdown`` at the clock tree stage and routed those that came
close. Two of them, together with a higher slew aim for the tree builder,
closed the target. All figures are at ss_100C_1v60, full mode, without
derates. "Estimate" means the tree stage with placement parasitics.

Correction unit held together
-----------------------------

``runs/units_r09.png`` (``make image``, ``scripts/unit_image.tcl``) shows
the release 1.0 placement by unit, and ``runs/units.png`` that of run 11. The correction unit lay in three pieces:
its rotation stage in the west band, its vector stage in the strip below the
history bank, and the regression sums beside the fit. For global placement
alone its cells are now held in a region beside the average banks, between
the west band and the banks' channel (460 to 866 um by 884 to 1,779 um, 43 %
full). Only registers keep their unit's name after synthesis, so every other
cell takes the unit of most of its neighbours on nets of up to 32 pins; 25 of
34,446 cells stay unlabelled. The region is removed before legalization, so
that clock and repair buffers can go anywhere.

.. code-block:: text

   clock gate                      sinks  at CLK  latest  behind
   u_correct.u_clock_gate.u_cell    1490   1.593   3.655   2.062    release 1.0
   u_correct.u_clock_gate.u_cell    1490   2.188   3.662   1.474    region
   u_correct.u_clock_gate.u_cell    1490   2.167   3.439   1.272    region, slew 0.20, committed flow

The branch shrank as planned, but on its own the balance point hardly moved
(3.657 / 3.866 ns estimate): every gate was now reached at 2.2 to 2.5 ns,
seven to nine stages of the builder's tree from the root. The builder's slew
aim of 0.163 ns at ss sets those stages. At 0.20 ns each stage drives longer
wires and the gates are reached one or two stages earlier (2.09 to 2.21 ns).
Typical-corner clock-pin slew stays under the sign-off's 0.150 ns (the
``clocks`` check passed on every layout below). The slew aim alone, without
the region, gave 3.759 / 4.006 ns, so the two work only together.

Other builder settings on the region's placement were worse: no inverters
4.716 / 4.885 ns, clusters of 40 sinks within 150 um 3.779 / 3.820 ns, a
skew bound of 0.3 ns 3.957 / 4.105 ns. ``repair_clock_tree`` changed nothing.

The tree is sensitive to the placement. Six other region boxes and
routability-driven placement gave 3.43 to 3.85 ns for SMPCLK and 3.53 to
4.23 ns for DSPCLK at the estimate. In most of them the latest DSPCLK sinks
were SRAM clock pins, which the builder pads 0.2 to 0.4 ns past the
registers (a clkbuf_4 leaf driving one pin behind a buf_8 with a slow edge).
Sizing those drivers up moved the latest sink by -0.13 to +0.05 ns, and it
was not kept. We kept the box that the floorplan gives (beside the average
banks) and did not choose among boxes by their tree.

Global route before the tree shows the region's cost: 5 edges one track over
the adjusted capacity, by the average banks' pins on the region's east side,
against 0 before, and setup at global route fell from +0.274 to -0.214 ns
(target -0.6 ns). Each edge has raw tracks free, the detailed router ends
with no violation, and routed setup improved. The global-route target is now
the route stage's limit of 10. Utilization is unchanged (43.98 %).

Routed with the committed flow (commit e51b839) and the whole sign-off:

.. code-block:: text

   PASS full SMPCLK insertion: 3.399 ns at u_capture.lane[1].cap_word[6]$_DFFE_PP_/CLK (limit 3.50)
   PASS full DSPCLK insertion: 3.460 ns at u_correct.product_sw[14]$_DFF_P_/CLK (limit 3.50)
   SIGNOFF FAIL dcr (not signed off): 30 passed; failed: record

The record only needed renewing. With 0.04 ns of margin we went on to the
root.

A shorter root
--------------

The breakdown gives the DSPCLK root as scan select 0.32 ns, rate gate
0.30 ns and OR 0.22 ns. The select is needed by SMPCLK, whose tree it roots,
but not by DSPCLK if SCANCLK reaches the OR another way. The rate gates now
take the ``smpclk`` pin, and SCANCLK passes an AND with the shift select
into a three-input OR. The plan and its review (``doc/design_review.rst``)
record the change. The review found that the first proposal, a latch gate
on ``scanclk``, leaves DSPCLK unknown when that pin idles high, and that
rate gates forced open in shift pass a running ``smpclk`` into the chains.
The reset simulation (``scanclk`` held high, every block clock checked) and
the scan shift simulation (``smpclk`` running through load and unload) were
extended and each failed on that proposal:

.. code-block:: text

   RESET X FAIL at 38000: pready 0 pslverr 0 res_valid 0 scan_out 0000000000000000 clocks 0x1
   SCAN SHIFT FAIL: 381 of 1260 shifted bits wrong, 2044 of 5956 loaded flops wrong, 27 of 207 captured values wrong

The fixed RTL passes both, and the rate-switch simulation (200 switches,
phase errors 0, word errors 0).

On the layout the select had been left 300 um from its pin, which cost
0.22 ns of wire once the pin drove three cells, so the tree stage now puts
the select at the pin and the root cells beside it. DSPCLK then leaves the
OR 0.61 ns after the pin. ``make clock-breakdown`` on the routed block of
run 11, against run 08's breakdown of release 1.0 (0.862 ns at the OR):

.. code-block:: text

   DSPCLK latest sink u_seq.seq_count[14]$_DFFE_PP0P_/CLK at 3.349 ns
   smpclk                        port       3  met1 4, met2 3, met3 33, met4 1   0.068          0.068
   u_clkgen.u_gate_full.u_cell   sdlclkp_4  1  met1 1, met2 4, met3 21           0.000  0.307   0.376
   u_clkgen.u_dsp_mux.u_cell     or3_4      1  met1 3, met2 2                    0.000  0.232   0.608
   ... 9 tree stages                                                                            3.349

   clock gate                      clock   sinks  at CLK  latest  behind
   u_capture.lane[1].u_gate.u_cell SMPCLK    239   2.111   3.314   1.203
   u_correct.u_clock_gate.u_cell   DSPCLK   1491   1.902   3.303   1.401
   u_fft.u_engine_m.u_gate.u_cell  DSPCLK    611   2.198   3.279   1.081
   u_fft.u_engine_r.u_gate.u_cell  DSPCLK    611   2.201   3.306   1.105
   u_fit.u_gate.u_cell             DSPCLK    779   2.142   3.316   1.174

The builder now delays SMPCLK instead, with four buffers between the pin
and the select (the select's output at 1.51 ns), so that the two trees meet
at the crossing registers.

Designed trunks to the gates
----------------------------

We also built the top of the tree by hand: a chain of clkbuf_16 cells from
the root to each unit gate, in stages of about 700 um, and builder trees
only below the gates and below one buffer for each root's ungated sinks
(``-clk_nets``). The gates were reached at 1.83 to 2.35 ns, but a clkbuf_16
stage driving 500 to 670 um took 0.36 to 0.41 ns, and the builder's tree on
the 722 ungated DSPCLK sinks took ten levels to 5.0 ns (latest sink
``u_fit.strobe_q`` at 4.995 ns). Balancing would have had to pull that branch
1.5 ns earlier, and we stopped there. The script was not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - SMPCLK ns
     - DSPCLK ns
     - setup ns
     - hold ns
     - overflow
   * - release 1.0 (run 09), routed
     - 3.711
     - 3.700
     - +1.081
     - +0.116
     - 0
   * - region and slew, estimate
     - 3.452
     - 3.501
     - not judged
     - not judged
     - 5
   * - region and slew, routed
     - 3.399
     - 3.460
     - +1.031
     - +0.073
     - 5
   * - with the first root proposal, routed
     - 3.149
     - 3.251
     - +0.312
     - +0.098
     - 0
   * - with the reviewed root, routed (run 11)
     - 3.314
     - 3.349
     - +0.739
     - +0.091
     - 7

Setup and hold are the flow's figures after the ECO stage; run 11's sign-off figures are in its own record. The root change
brought 0.26 ns at the DSPCLK root, but each change of the RTL gives a new
synthesis, placement and tree, which moved the result by 0.1 to 0.15 ns
between the two root netlists, which differ in two gates. Results did not
depend on the thread count (4 and 8 threads gave the same databases at every
stage). Run 11 is the release on this flow.
