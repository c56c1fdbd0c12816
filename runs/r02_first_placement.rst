Run 02: first floorplan, placement and global route
===================================================

``make grt`` on the netlist of run 01, four threads.

.. code-block:: text

   outline: cells 406587 um2, macros 2088656 um2, core 2199.26 x 2641.12 um
   utilization: 43.98 % (target 44.0 %)
   [INFO DPL-0009] Utilization: 44.6%
   full  setup worst slack    0.587 ns  wns    0.000 ns  tns       0.00 ns  target -0.60 met
   half  setup worst slack    1.635 ns  wns    0.000 ns  tns       0.00 ns  target -0.60 met
   overflow 0 (largest on one edge: horizontal 0, vertical 0)

Slack is at the slow corner with ideal clocks, estimated wires, 5% OCV and the
specification's uncertainty, after scan insertion and clock gates.

Two settings were decided by earlier trials of this stage on the same
floorplan:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - setup slack, full
   * - channels open to the placer, density 0.55
     - 1,223
     - not judged
   * - soft blockages over the macro channels, density 0.55
     - 21
     - about +0.5 ns
   * - soft blockages, density 0.30 (three seeds)
     - 0, 0, 1
     - +0.3 to +0.6 ns

Without blockages the placer filled the 60 um channels between the banks
with logic, and global routing overflowed at their mouths. With them, the
remaining overflow sat where the logic east of the west band packed densely
under the default target density. Outside the macros the core is about a
sixth full, so a target density of 0.30 spreads the logic at no cost in
timing.

No macro sits flush with the core edge: every SRAM edge carries signal pins,
so every edge keeps a 60 um channel. The channel between the port-1 edges of
the east column and the average banks is 100 um, because it carries the pins
of two edges.

Not run here: clock tree, routing, IR drop.
