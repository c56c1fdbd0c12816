Run 08: slow-corner clock insertion
===================================

The routed block of run 06 misses the insertion limit at ss_100C_1v60 by
about 0.2 ns (SMPCLK 3.723 ns, DSPCLK 3.697 ns against 3.5 ns). We broke the
two latest paths down stage by stage, judged eleven ideas at the clock tree
stage on the same placement, and kept the stock tree. The row stays in
``signoff/pending``.

Breakdown of the tree as it stands
----------------------------------

``make clock-breakdown`` (``scripts/clock_breakdown.tcl``) on the routed
block of run 06, extracted, full mode, without derates. Each line is one
stage: the cell, the fanout of the net it drives, the routed length of that
net by layer, the wire and cell delay, and the arrival at the next pin.

.. code-block:: text

   DSPCLK latest sink u_twiddle.u_macro/clk0 at 3.697 ns
   smpclk                        port        1  met1 15, met2 6, met3 0             0.024         0.024
   u_clkgen.u_smp_select.u_cell  mux2_4      3  met1 11, met2 6, met3 8             0.000  0.317  0.341
   u_clkgen.u_gate_full.u_cell   sdlclkp_4   1  met1 10, met2 3                     0.000  0.301  0.643
   u_clkgen.u_dsp_mux.u_cell     or2_4       1  met1 3, met2 3                      0.000  0.218  0.862
   clkbuf_0__00515_              buf_12      1  met3 370, met4 103                  0.011  0.289  1.161
   clkbuf_2_0__f__00515_         clkinv_16   1  met3 328, met4 114                  0.009  0.196  1.367
   clkbuf_leaf_0__00515_         inv_16      4  met2 9, met3 89, met4 236           0.005  0.179  1.551
   clkbuf_3_2__f__00515_         buf_16      2  met3 512, met4 356                  0.019  0.319  1.888
   clkbuf_leaf_3__00515_         buf_12      3  met3 236, met4 707                  0.016  0.399  2.303
   clkbuf_5_6_0__00515_          buf_12      3  met3 466, met4 487                  0.004  0.414  2.721
   clkbuf_6_13_0__00515_         clkbuf_2    1  met2 2                              0.000  0.327  3.049
   clkbuf_7_14__f__00515_        buf_16      3  met3 666, met4 463                  0.013  0.341  3.403
   clkbuf_leaf_81__00515_        clkbuf_2    1  met1 11, met2 12, met3 1            0.000  0.294  3.697

   SMPCLK latest sink u_capture.lane[0].peak_env[10]$_DFFE_PP0P_/CLK at 3.723 ns
   ... 6 stages to the capture lane's clock gate, which it reaches at 2.303 ns
   u_capture.lane[0].u_gate.u_cell  sdlclkp_4  1  met2 21                           0.001  0.408  2.712
   ... 6 inverter stages behind the gate                                                            3.723

The root (pin, scan select, rate gate, OR) takes 0.86 ns, inside the plan's
1.5 ns. Wire delay is negligible everywhere: the time goes into nine to ten
cell stages of 0.2 to 0.4 ns each. Two of the DSPCLK stages are ``clkbuf_2``
cells with a fanout of one, which the builder adds to delay a branch, so the
latest sink is not the one farthest from the root. The builder balances every
branch against the slowest one, and the breakdown of the tree at the clock
tree stage (estimated parasitics, so about 0.2 ns above the routed figures)
shows which that is:

.. code-block:: text

   clock gate                      clock   sinks  at CLK  latest  behind
   u_capture.lane[0].u_gate.u_cell SMPCLK    239   2.366   3.796   1.430
   u_correct.u_clock_gate.u_cell   DSPCLK   1490   1.593   3.655   2.062
   u_fft.u_engine_m.u_gate.u_cell  DSPCLK    611   2.412   3.682   1.271
   u_fft.u_engine_r.u_gate.u_cell  DSPCLK    611   2.362   3.671   1.309
   u_fit.u_gate.u_cell             DSPCLK    779   2.372   3.654   1.282

The correction unit's gate clocks 1,490 registers spread over the whole core
(x 105 to 1,900 um, y 547 to 2,105 um), and the tree behind it takes 2.06 ns.
The two engines' gates each span about 1,000 um. Every gated branch needs
1.1 to 2.1 ns behind its gate, and the rest of the tree is padded to match.

``runs/clock.png`` (``make image``) shows the clock wires over the floorplan:
most sinks lie in the west band and the two middle rows between the banks.

Attempts
--------

Each attempt ran the clock tree stage on the placement of run 06 in a scratch
copy of the flow at commit 8065d1d (attempt 11 at commit a7b497c, whose
stock tree gives the same figures). Figures are the breakdown's latest sinks
at ss_100C_1v60 with estimated parasitics, against 3.796 and 3.948 ns for the
stock tree on the same placement. The scripts of the attempts that were not
kept are not in the repository.

.. list-table::
   :header-rows: 1

   * - attempt
     - SMPCLK ns
     - DSPCLK ns
     - what limited it
   * - stock tree (run 06)
     - 3.796
     - 3.948
     - correction gate branch, 2.06 ns behind the gate
   * - 1. unit clock gates moved beside the root
     - 3.779
     - 3.900
     - the builder still hangs the gates at leaf depth (correction gate at 1.60 ns, 2.17 ns behind it)
   * - 2. placement density 0.42 instead of 0.30
     - 3.681
     - 3.696
     - correction branch 1.65 ns behind its gate; the rest padded to it
   * - 3. own trunk: a clkbuf_16 beside the root feeding six taps at the centres of k-means groups of the sinks, gate copies per group under the taps, builder leaf trees (-clk_nets)
     - 3.198
     - 4.752
     - trunk driver 0.97 ns into 2,938 um of wire, taps 0.65 ns on its slow edge, gate copies at the bottom of each tap tree
   * - 4. as 3, trunk driver at the centre of the taps, gate copies and one buffer for the ungated sinks on each tap
     - 3.137
     - 5.570
     - the OR and the scan select drove 1,174 and 701 um of wire (0.87 and 0.72 ns)
   * - 5. as 4, driver beside the root, one branch buffer for each half of the taps
     - 2.948
     - 4.151
     - trunk 1.83 ns from the OR to the taps (driver 0.59, branch 0.73, tap 0.47), gate plus leaf tree up to 1.42 ns
   * - 6. as 5 with an inverter trunk, nine DSPCLK groups, leaf trees at 0.25 ns slew and 32 sinks, and delay cells to balance the leaf trees
     - 3.985
     - 4.034
     - trunk still 1.56 ns to the taps; balancing then set every leaf to the slowest (4.1 ns with derates)
   * - 7. stock tree with -max_slew 0.25 -sink_clustering_size 32
     - 3.595
     - 3.837
     - routed: 3.563 and 3.575 ns, still over; typical clock-pin slew 0.164 ns on 46 pins, over the sign-off's 0.150 ns
   * - 8. as 7 with -clone_clock_gates
     - 3.595
     - 3.837
     - identical tree: no gate was copied
   * - 9. unit gates split into copies per k-means group of their registers (15 copies), stock tree
     - 3.961
     - 4.028
     - copies reached at 2.6 to 2.9 ns, 0.9 to 1.2 ns behind each
   * - 10. stock tree with -no_timing
     - 4.001
     - 4.263
     - later everywhere; the timing-driven default is better
   * - 11. scan select, rate gates and OR moved into the core, at (600, 1,400) and at (1,000, 1,330) um, stock tree
     - 4.064 and 4.244
     - 4.168 and 4.392
     - the pin now needs a buffer to the select, so the root takes 1.31 ns instead of 0.86, and the tree below is no shorter

Attempts 3 to 6 are the designed top level that the breakdown pointed to.
They cut SMPCLK by up to 0.85 ns, because its sinks lie in the west band
near the root. They lost on DSPCLK: at ss a clkbuf_16 or clkinv_16 stage
that drives one to two millimetres of trunk takes 0.45 to 0.75 ns, so three
trunk levels cost more than the builder's six stages to the same point, and a
gate copy with the leaf tree behind it still takes 0.9 to 1.4 ns. The
builder's own top levels reach the correction gate at 1.6 ns, which no hand
trunk matched. Attempt 7 came closest and was routed, but it trades the miss
for one against the clock-pin slew limit.

Result
------

The stock tree stays. ``signoff/pending`` keeps the row with the routed
figures of run 06 (SMPCLK 3.723 ns, DSPCLK 3.697 ns) and the cause: the
root sits on the west edge by the ``smpclk`` pin, and sinks up to 2.3 mm
away behind clock gates need about nine cell stages at 0.3 ns each at the
slow corner. What was not tried: fences per
unit, which would need channels for the clock and repair buffers, and a
change of the clocking structure itself.
