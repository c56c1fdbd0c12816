Run 04: clock tree, routing and the first partial sign-off
==========================================================

``make eco gds`` from run 02, eight threads, then
``signoff run --only`` on the timing and layout groups of the routed
database (``-D final=build/final_snap1``).

.. code-block:: text

   router_violations 0
   antenna_violations 0
   full  slow setup slack   0.607  hold slack   0.336 ns  met
   full  fast setup slack   4.085  hold slack   0.097 ns  met
   half  slow setup slack   0.607  hold slack   0.336 ns  met
   shift fast setup slack  17.025  hold slack   0.125 ns  met

Sign-off on the same database:

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  clocks       21 of 21 items passed
   PASS  routing      6 of 6 items passed
   FAIL  antenna      0 of 1 items passed
           fail nets: 34 nets break an antenna rule: dig_data[11] on met4 at hold10781/A ...
   FAIL  electrical   18 of 28 items passed
           fail slew/full/ss_100C_1v60: 369 pins over; worst u_fft.u_engine_m.u_gate.u_cell/SCE 1.92 ns
           fail port_buffers: 74 ports meet logic with no buffer or pad between
   figures: setup_slack_ns=0.66336 hold_slack_ns=0.092827 cell_area_um2=5.0755e+05

The router's own antenna check was clean, but sign-off counts 34 nets, most
of them input ports whose met4 wires end on hold buffers. The flow's repair
did not treat port nets. The slew misses are of two kinds: ``scan_en``
reaches the clock gates' test enables without a buffer tree of its own, and
the SRAMs' 0.04 ns address limit, which no cell meets and which the
configuration does not list yet.

The project's clock report on the first routed block:

.. code-block:: text

   FAIL full SMPCLK insertion: 3.603 ns at u_results.offer[103]$_DFFE_PP_/CLK (limit 3.50)
   PASS full SMPCLK skew: 0.320 ns over 1670 sinks
   FAIL full DSPCLK insertion: 3.788 ns at u_twiddle.u_macro/clk0 (limit 3.50)
   PASS full crossing skew: 0.434 ns
   PASS full DSPCLK insertion: 1.983 ns at tt_025C_1v80, 1.279 ns at ff_n40C_1v95

Insertion misses the 3.5 ns limit at the slow corner by 0.1 to 0.3 ns. A
second tree that lowered skew on the results buffer raised insertion to
4.35 ns, so it was not taken. Every skew limit is met at every corner.

Not run on this database: gatesim, equiv, rtl, power, ir, drc and lvs, and
the whole sign-off.
