Low-power revision
==================

Revision 0x04 is a new base of the block for the next mask set. It keeps
revision 0x03's function and release 1.3's outline, pins and pin order, so
that it drops into the chip unchanged, and it draws less power. Its level is
``dcr_lp``, and ``dcr_lp_half`` is a second sign-off of the same layout whose
power runs in half-rate mode. ``ID`` reads 0x4443_5204.

Where the power goes
--------------------

We measured release 1.3 with the sign-off's power check on level
``dcr_meco1`` (full-rate workload of 1.09 ms, tt_025C_1v80) and split its
instance power by unit, macro and clock branch with
``scripts/power_breakdown.py``. Of 99.12 mW, 40.0 mW is the specification's
5 mW per macro, which the sign-off adds to every macro whatever it does, and
59.12 mW is Liberty power: 32.86 mW in the eight SRAMs and 26.26 mW in
standard cells.

The SRAM views charge a fixed energy on every edge of each port's clock pin,
whether the port is selected or not. A 512x32 macro therefore draws 4.42 mW
of internal power at 80 MHz and a 256x32 macro 3.07 mW, and the history,
which is accessed in under 2% of the cycles, draws as much as a bank. The
port clock simulation (below) counts each port's accesses on the workload:

=============  ===============  ===============
Macro          Port 0 duty      Port 1 duty
=============  ===============  ===============
u_bank_m0      39.8 %           36.1 %
u_bank_m1      39.8 %           36.1 %
u_bank_r0      46.2 %           42.1 %
u_bank_r1      46.2 %           42.1 %
u_twiddle      37.6 %           43.1 %
u_history      1.8 %            0.6 %
u_avg_re       1.8 %            1.2 %
u_avg_im       1.8 %            1.2 %
=============  ===============  ===============

The unit clock gates (capture lanes, engines, correction, fit) already stand
at the top of their branches, since the tree builder builds each gate's own
tree below it, so their buffers stop with them. The correction branch (193
buffers, 1,491 registers) draws 0.11 mW and the fit branch (44 buffers, 779
registers) 0.02 mW. The ungated part of DSPCLK is 158 buffers (2.65 mW) and
706 registers of the sequencer, the register file and the shared FFT
control, which are busy in every refresh, and the SMPCLK tree (163 buffers,
2.65 mW) serves the capture, gearbox and results logic, which runs on every
word. No branch idles as a whole, so no unit gate moves.

SRAM port gates
---------------

Each SRAM wrapper gates the clock of each port with its own
``dcr_clock_gate``, enabled by the port's enable, which also drives the chip
select. The enables come from DSPCLK registers, except that of the history's
port 1, ``hist_pending & dsp_edge_next`` from the register file's SMPCLK
side, which ``dsp_edge_next`` qualifies as for every payload that crosses
to DSPCLK. Each is timed to its gate as a clock-gating check. The gate's latch takes it while the clock is low and
holds it through the high phase, so the port sees an edge exactly in the
cycles in which it is accessed. The test enable of every port gate is
``scan_en``, so the macros see SCANCLK in shift mode as they did before.

Read data is used only in the cycle after the read, as before. With a gated
clock the macro's output holds its last read value where it went unknown at
the next edge before, so no consumer can see a difference.

The views charge each port half of a macro's clock energy, so the
prediction scales each half by its port's duty (``scripts/power_plan.py``):

==================================  ===========  ============
Figure                              Release 1.3  Revision 0x04
==================================  ===========  ============
SRAM Liberty power, workload        32.86 mW     9.40 mW
Sixteen port gates                  none         at most 0.13 mW
Block, full-rate workload           99.12 mW     75.78 mW
SRAM Liberty power, half-rate run   16.54 mW     4.05 mW
==================================  ===========  ============

On a steady 10 kHz schedule the saving is about 15 mW. The workload saves
more, because its table load and first search leave the banks idle for
longer. The prediction leaves 9.2 mW of margin on the goal of 85.0 mW.
Half-rate power was never measured before this revision. We expect about
62 mW there: the macros' 40.0 mW, 4.05 mW of SRAM power, the SMPCLK logic at
full rate (about 9.5 mW) and the DSPCLK logic at half its full-rate power
(about 8.4 mW).

Clock tree
----------

The port gates are new sinks of DSPCLK, one cell ahead of sixteen macro
pins, and a gate costs about 0.31 ns at the slow corner. The tree builder
takes each gate as a sink and balances its branch against the rest of the
tree. After the tree is built, each gate that hangs on a leaf net of
registers moves up onto the input of the leaf buffer and goes to that
buffer's place, and the buffer goes where the gate was its only load
(``flow/cts.tcl``). The upper net then keeps the length that the builder
gave it, and the gate drives the wire to its macro pin. A gate that the
builder hung beside other buffers stays where it is.

A trial on release 1.3's placement came before the revision: each of the
sixteen leaf buffers that drive a macro clock pin was replaced by a gate
(``make lp-trial``, ``scripts/port_gate_trial.tcl``). On placement
estimates at ss_100C_1v60 the latest DSPCLK sink, the twiddle table's port 1
pin, moved from 3.520 to 3.613 ns and the DSPCLK skew from 0.227 to
0.316 ns, so a gate costs about 0.09 ns more than the buffer it replaces.
On revision 0x04's own layout the macro pins arrive at 3.12 to 3.46 ns, and
the latest sinks are registers: 3.454 ns on SMPCLK and 3.479 ns on DSPCLK,
within 3.5 ns but 0.13 ns over release 1.3's 3.349 ns, which the revision
aimed to keep (run 18).

Placement
---------

The floorplan, the power grid and the macro places are release 1.3's
scripts run on the new netlist. Release 1.3 placed 28 of ``u_regs``'
registers (the upper read data and the reference overrun count) 1.2 mm east
of the other 195. Revision 0x04 holds ``u_regs`` and ``u_apb`` together for
global placement, in a band of the west edge 400 um tall centred on the APB
pins (``flow/settings_lp.tcl``). The placer keeps other cells out of a
region, so the band is kept small; a first box over the whole span of the
APB pins pushed the APB slave out and overflowed global routing. The clock
tree stage moves the clock selects to the ``smpclk`` pin, about 500 um from
the cell that drives their select inputs, and in this placement that
driver's slew passed 1 ns, so small drivers there take size 4. Spare cells
are added by release 1.3's plan and checked by the same script.

Verification
------------

- The locked bench, its cases and every released patch run unchanged on the
  0x04 copy. One patch of the revision changes only the expected ``ID`` in
  the bench, the reset simulation and the counter simulation.
- ``tests/port_clocks/port_clocks_monitor.sv`` runs beside the bench and
  counts, for every port, the edges at the macro pin in each cycle against
  the enable and test enable before that edge. It requires exactly one edge
  in each enabled cycle and none in the others, on the workload and on the
  half-rate run (``make lp-port-clocks``). Cycles before reset, with the
  enables unknown, are not judged. It fails on a wrapper whose port 0 gate is
  held open (``make lp-port-clocks-faults``), which the bench passes.
- A port gate that takes its enable one cycle late fails the bench, as a
  planted fault of the sign-off (``signoff/dcr_lp.toml``).
- ``scripts/power_compare.py`` shows that ``dcr_lp_half``'s power lies below
  ``dcr_lp``'s on the same layout, and fails on four planted reports
  (``make lp-power-compare-faults``).
