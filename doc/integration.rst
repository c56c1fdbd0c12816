Wincanton-DCR integration notes
===============================

The block is one flat hard macro, ``dcr``, in sky130 (sky130_fd_sc_hd cells
and eight SRAM macros). It is placed with its west edge against the
acquisition hub, which drives the digitizer port, the APB port and both
functional clocks, and takes the results. The delivered release, 3.2, is
1,892.90 by 2,268.48 um, and its clock report finds the SMPCLK and DSPCLK
trees within the 3.5 ns insertion limit, with 3.285 ns on SMPCLK and
3.422 ns on DSPCLK at the slow corner (run 25). These notes give what the
chip must provide and what it can expect at the block's edge. The faults
and estimates that stay open are listed under *Known limitations and
estimates*.

Seven releases of the block exist. Release 1.1 (commit b2b13c6) carries
revision 0x01 of the register file. Release 1.2 carries revision 0x02, in
which ``OVERRUNS`` and ``DROPS`` stop at 0xFFFF and a read clears the counts
that it returned (*Wincanton-DCR interface*, section *Error counters*). It
was made as an ECO on release 1.1's routed block: the outline, the pins, the
macros, the place of every cell of release 1.1 and the clock tree are
unchanged, 823 cells were added beside the register file's registers and 151
removed (``runs/r12_eco1.rst``). Release 1.3 carries revision 0x03, which
adds ``STATUS.count_full`` (bit 5). Its base layers are release 1.2's block
with 146 clusters of spare gates in free sites (*Wincanton-DCR spare cells*,
``runs/r14_spare.rst``), and revision 0x03 is a metal-only change on them
that reconnects six spares (``runs/r15_meco1.rst``). Port timing, clock
insertion and power of releases 1.1 to 1.3 are within a few picoseconds and
0.05 mW of the figures below, which are release 1.1's. Only ``ID`` tells
the releases apart from outside, so software that reads the counters must
check it. Release 2.0 carries revision 0x04, revision 0x03's function on a
new base for the next mask set with a clock gate on every SRAM port
(*Low-power revision*, ``runs/r18_low_power.rst``), signed off from a
clean clone in ``runs/r19_release.rst``. It keeps release 1.3's
outline, pins and pin order, so it drops into the same place of the chip,
and draws 75.67 mW on the full-rate workload against 99.12 mW. Its clock
insertion at the slow corner is 3.454 ns (SMPCLK) and 3.479 ns (DSPCLK),
about 0.13 ns later than release 1.3's, and its port timing is given by its
own Liberty views. Release 3.0 is release 2.0's netlist in a die 27 %
smaller, with new pin positions in the same order (*Release 3.0 outline
and pins* below). Release 3.1 carries revision 0x05, which mends three
functional faults of revisions 0x01 to 0x04 (*Known limitations and
estimates* below). It is laid out again from synthesis in release 3.0's
outline (level ``dcr_compact``, and ``dcr_compact_half`` for half-rate
power), with release 3.0's pins and pin positions. Release 3.2 carries
revision 0x06, which mends two more functional faults of revisions 0x01 to
0x05, and is laid out again from synthesis at the same two levels, in the
same outline and with the same pins. The layouts of releases 1.1 to 3.1 are
frozen and keep their faults. ``make handoff`` delivers release 3.2, and
``make handoff RELEASE=2.0``, ``RELEASE=1.3``, ``RELEASE=1.2`` or
``RELEASE=1.1`` an earlier one. Release 3.0's delivery is built at commit
547d20b and release 3.1's at commit fd6dc3a.

Release 1.0 (run 09) missed that limit at the slow corner.
``runs/r10_clock_insertion.rst`` records how it was met. Placement now holds
the correction unit beside the average banks, the tree builder aims at a
0.20 ns slew, and the rate gates take the ``smpclk`` pin, so that DSPCLK's
root passes two cells instead of three.

Every figure below was read on the routed block of run 11
(``runs/r11_release.rst``), the release run of commit b2b13c6. That run is
``make signoff`` from a clean clone of the commit, whose figures equal those
of the in-tree sign-off that recorded them, and ``make handoff`` on the
in-tree build. The
block's last changes are commits e51b839 (placement and tree settings) and
a48deef (the clock structure), and commit b2b13c6 records their sign-off. The
figures come from four sources:

- The sign-off of run 11 is the whole sign-off on that block, which passes
  all 30 of its checks and is recorded in ``runs/signoff.csv``.
- The clock report is ``make clock-report`` on run 11's block, with one log
  per corner under ``build/clock``. The hand-off package holds a second run
  of it with the same results.
- The port timing run is the flat static timing of run 11's block that
  ``make handoff`` runs at each corner for its Liberty check, in every mode,
  with that mode's constraints (5% OCV included) and the parasitics of the
  hand-off views. The slowest result path was reported from the same block
  and parasitics for these notes, read-only and outside any make target.
- Pins and straps are measured on the routed DEF, ``build/final/dcr.def``.

The port figures below are timed with the clocks of this layout, so they
already include its insertion delay.

Outline and pins
----------------

The die is 2,219.50 x 2,662.88 um with its origin at the south-west corner,
and the core 2,199.26 x 2,641.12 um inside a 10 um margin (sign-off of run
11). All 208 functional pins are on the west edge on met3, and the 35 test
pins on the south edge on met2. A met3 pin is 0.80 um deep and 0.30 um wide,
a met2 pin 0.49 um deep and 0.14 um wide, both on the die edge.

The pins of each edge are spread evenly over their stretch and snapped to the
layer's tracks. Neighbours on the west edge are therefore 18 or 19 met3 tracks
apart (12.24 or 12.92 um, 12.67 um on average), and on the south edge 26 or
27 met2 tracks apart (11.96 or 12.42 um, 12.35 um on average). Buses run from
their highest bit down, north to south on the west edge and west to east on
the south edge. The positions below are pin centres measured on the routed
DEF of run 11. The floorplan and placed DEFs hold the same positions, and the
block of run 09 had them too.

West edge, x = 0, from north to south:

.. list-table::
   :header-rows: 1

   * - group
     - pins in order
     - first pin, y (um)
     - last pin, y (um)
   * - APB control
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``
     - 2,642.82
     - 2,592.50
   * - APB address
     - ``paddr[11]`` to ``paddr[0]``
     - 2,579.58
     - 2,440.18
   * - APB write data
     - ``pwdata[31]`` to ``pwdata[0]``
     - 2,427.26
     - 2,034.90
   * - APB read data
     - ``prdata[31]`` to ``prdata[0]``
     - 2,021.98
     - 1,628.94
   * - APB response
     - ``pready``, ``pslverr``
     - 1,616.70
     - 1,603.78
   * - sample clock and reset
     - ``smpclk``, ``smp_rst_n``
     - 1,590.86
     - 1,578.62
   * - digitizer
     - ``dig_valid``, then ``dig_data[55]`` to ``dig_data[0]``
     - 1,565.70
     - 856.46
   * - results handshake
     - ``res_valid``, ``res_ready``
     - 843.54
     - 830.62
   * - results data
     - ``res_data[63]`` to ``res_data[0]``
     - 818.38
     - 20.06

South edge, y = 0, from west to east, inside the west band:

.. list-table::
   :header-rows: 1

   * - group
     - pins in order
     - first pin, x (um)
     - last pin, x (um)
   * - test control
     - ``scanclk``, ``scan_en``, ``test_mode``
     - 20.01
     - 44.85
   * - chain inputs
     - ``scan_in[15]`` to ``scan_in[0]``
     - 57.27
     - 242.19
   * - chain outputs
     - ``scan_out[15]`` to ``scan_out[0]``
     - 254.61
     - 439.99

The hub's order is written once, as ``west_pin_order`` and
``south_pin_order`` in ``flow/pins.tcl``, from which the floorplan places the
pins. ``scripts/check_floorplan.tcl`` (``make check-floorplan``, run in CI at
the floorplan and at the placement) fails when a pin leaves its edge, its
layer or its place in those lists, and ``make check-floorplan-faults`` shows
it failing on a DEF with a moved pin. It passed on the block of run 11.

The abstract obstructs every layer from li1 to met5 over the whole block, so
no chip wiring can cross it. The timing takes every input as driven by a
sky130_fd_sc_hd__buf_4 and every output as loaded with 10 fF, and every port
has a buffer beside its pin.

Release 3.0 outline and pins
----------------------------

Release 3.0 (level ``dcr_compact`` at commit 547d20b) is release 2.0's
netlist in a smaller outline, signed off in the tree
(``runs/r21_compact.rst``) and from a clean clone
(``runs/r22_release.rst``). Release 3.1 is revision 0x05 laid out again
in the same outline (``runs/r23_rev05.rst``), and release 3.2 is revision
0x06 laid out in it once more (``runs/r25_rev06.rst``), signed off from a
clean clone in ``runs/r26_release.rst``. Release 3.2's clock
insertion at the slow corner is 3.285 ns on SMPCLK and 3.422 ns on
DSPCLK, and it draws 76.00 mW on the full-rate workload. Its port timing
is given by its own Liberty views, which ``make handoff`` builds under
``build/handoff-3.2``.
The die is
1,892.90 x 2,268.48 um with the origin at the south-west corner, and its
core 1,872.66 x 2,246.72 um inside the same margin, so the slot beside the
hub is 27 % smaller than release 2.0's. The pins keep release 2.0's order,
layers and sizes on the shortened west and south edges, so the chip's
wiring to the hub must be redrawn. West pins are about 10.77 um apart and
south pins about 8.68 um apart. The positions below are pin centres measured
with ``scripts/pin_table.py`` on the compact floorplan's DEF, which the
later stages keep. Releases 3.1 and 3.2 keep the same outline, pins and
pin positions.

West edge, x = 0, from north to south:

.. list-table::
   :header-rows: 1

   * - group
     - pins in order
     - first pin, y (um)
     - last pin, y (um)
   * - APB control
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``
     - 2,248.42
     - 2,205.58
   * - APB address
     - ``paddr[11]`` to ``paddr[0]``
     - 2,194.70
     - 2,076.38
   * - APB write data
     - ``pwdata[31]`` to ``pwdata[0]``
     - 2,065.50
     - 1,731.62
   * - APB read data
     - ``prdata[31]`` to ``prdata[0]``
     - 1,720.74
     - 1,387.54
   * - APB response
     - ``pready``, ``pslverr``
     - 1,376.66
     - 1,365.78
   * - sample clock and reset
     - ``smpclk``, ``smp_rst_n``
     - 1,354.90
     - 1,344.02
   * - digitizer
     - ``dig_valid``, then ``dig_data[55]`` to ``dig_data[0]``
     - 1,333.14
     - 730.66
   * - results handshake
     - ``res_valid``, ``res_ready``
     - 719.78
     - 708.90
   * - results data
     - ``res_data[63]`` to ``res_data[0]``
     - 698.02
     - 20.06

South edge, y = 0, from west to east, inside the west band of 325 um:

.. list-table::
   :header-rows: 1

   * - group
     - pins in order
     - first pin, x (um)
     - last pin, x (um)
   * - test control
     - ``scanclk``, ``scan_en``, ``test_mode``
     - 20.01
     - 37.49
   * - chain inputs
     - ``scan_in[15]`` to ``scan_in[0]``
     - 46.23
     - 176.41
   * - chain outputs
     - ``scan_out[15]`` to ``scan_out[0]``
     - 185.15
     - 315.33

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - the hub provides
     - relation
     - setup / hold uncertainty in the timing
   * - ``smpclk``
     - 80 MHz (12.5 ns), 6.25 ns high
     - forwarded by the digitizer with ``dig_data`` and ``dig_valid``, and
       the clock of the results port
     - 0.375 / 0.05 ns
   * - ``pclk``
     - 50 MHz (20 ns), 10 ns high
     - asynchronous to ``smpclk`` and ``scanclk``
     - 0.6 / 0.05 ns
   * - ``scanclk``
     - 25 MHz (40 ns), 20 ns high, in scan shift only
     - unused outside shift, where its level does not matter
     - 1.2 / 0.05 ns

DIV2 and DSPCLK are made inside the block from ``smpclk``, so full and half
rate look the same at every pin. The SRAMs' read data follows the falling
clock edge, and a DSPCLK pulse is always one whole SMPCLK pulse, so the high
phase of ``smpclk`` matters as much as its period. The hub's jitter and
duty-cycle error together must fit inside the uncertainty in the table.

The ``smpclk`` pin feeds the SMPCLK scan select (sky130_fd_sc_hd__mux2_4),
whose output roots the SMPCLK tree, and the two rate gates
(sky130_fd_sc_hd__sdlclkp_4) directly. DSPCLK is rooted at a three-input OR
(sky130_fd_sc_hd__or3_4) of the two gated clocks and of ``scanclk`` passed
through an AND (sky130_fd_sc_hd__and2_4) with the shift select, which is
``test_mode`` and ``scan_en`` both high. ``pclk`` reaches PCLK through a scan
select of its own. In the layout of run 11 the SMPCLK select stands at the
``smpclk`` pin, with the rate gates, the AND and the OR beside it in the same
row. The tree reaches the select from the pin through four clock buffers
(about 1.1 ns at the slow corner), while the rate gates sit on the pin's net
itself.

In shift both rate gates are closed, because their enables are ANDed with the
inverted shift select and their test enables are tied low. Nothing that
``smpclk`` does then reaches DSPCLK, so ``smpclk`` may keep running during
shift. In every other mode the AND holds its output low, whatever level
``scanclk`` has. The scan selects and the AND switch on ``scan_en``, so every
clock must be low while it changes (see Test). The clock generation is
described in *Wincanton-DCR implementation plan*, section *Clocking*, and the
review of this structure in *Design review*, section *Review of the DSPCLK
root*.

Insertion delay from the pin, range over the sinks of each clock, without
derates (``make clock-report`` on run 11's block, limit 3.5 ns):

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - SMPCLK
     - 1,670
     - 3.228 to 3.314
     - 1.736 to 1.791
     - 1.153 to 1.198
   * - DSPCLK, full rate
     - 4,213
     - 3.190 to 3.349
     - 1.716 to 1.805
     - 1.132 to 1.207
   * - DSPCLK, half rate
     - 4,213
     - 3.170 to 3.329
     - 1.708 to 1.797
     - 1.127 to 1.202
   * - PCLK
     - 89
     - 1.288 to 1.297
     - 0.714 to 0.719
     - 0.486 to 0.491
   * - skew at the SMPCLK and DSPCLK crossings, full / half rate
     - 1,977 (1,976 at ff_n40C_1v95)
     - 0.119 / 0.140
     - 0.067 / 0.074
     - 0.052 / 0.057

The port budgets below are referred to the mean clock arrival at the port
registers, which the sign-off of run 11 measured as:

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - SMPCLK
     - 574
     - 3.285
     - 1.793
     - 1.196
   * - PCLK
     - 80
     - 1.340
     - 0.752
     - 0.510
   * - SCANCLK, shift mode
     - 677
     - 4.263
     - 2.336
     - 1.554

In the rate modes every port register lies within 0.05 ns of the mean. In
shift the earliest lies 0.75 ns ahead of the mean at the slow corner
(0.41 ns typical, 0.28 ns fast).

Port timing
-----------

``dig_data`` and ``dig_valid`` are timed against the rise of ``smpclk`` at the
block's pin, because the digitizer forwards the clock with the data. At the
pins the data may change no sooner than 1.2 ns and is stable by 5.6 ns after
each rise. The hub must therefore route ``smpclk``, ``dig_valid`` and
``dig_data`` as one matched group and hold that window at the block's edge.
Every other budget is referred to the mean clock arrival at the block's port
registers:

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - setup slack ss / tt / ff (ns)
     - hold slack ss / tt / ff (ns)
   * - ``dig_data``, ``dig_valid``
     - change from 1.2 ns, stable by 5.6 ns after the ``smpclk`` pin
     - 3.701 / 5.327 / 5.755
     - 2.017 / 1.489 / 1.430
   * - ``res_data``, ``res_valid``
     - 5.0 ns output delay, SMPCLK
     - 4.110 / 5.572 / 6.105
     - 2.098 / 1.069 / 0.669
   * - ``res_ready``
     - 5.0 ns input delay, SMPCLK
     - 2.548 / 4.746 / 5.606
     - 0.494 / 0.215 / 0.106
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - 10 ns input delay, PCLK
     - 3.461 / 6.457 / 7.589
     - 0.721 / 0.333 / 0.181
   * - ``prdata``, ``pready``, ``pslverr``
     - 10 ns output delay, PCLK
     - 7.706 / 8.526 / 8.846
     - 1.161 / 0.575 / 0.351

The slacks are the sign-off's of run 11, worst over the ports of each row, and
the ``half`` mode gives the same figures. The sign-off reports the worst path
of each endpoint. The ``res_ready`` hold slack is the least hold slack of the
``full`` and ``half`` modes at every corner, with +0.106 ns into
``u_results.beat[0]`` at the fast corner.

From the digitizer slacks we derive the window that the block would still
accept, a change of ``dig_data`` between 1.2 ns less the hold slack and
5.6 ns plus the setup slack after the ``smpclk`` rise at the pin. That is
-0.82 to 9.30 ns at the slow corner, -0.29 to 10.93 ns typical and -0.23 to
11.36 ns fast, so -0.23 to 9.30 ns over all corners (derived from the
sign-off of run 11). The hub must still meet the 1.2 and 5.6 ns of the
specification, and the margin is for its own skew between clock and data.

Seen from the pins, a result leaves later than the clock by the SMPCLK
insertion delay, the register's clock-to-output delay and the route to the
pin. On the slowest path at ss_100C_1v60 (``res_data[16]``) the clock
reaches the register 3.45 ns after the ``smpclk`` pin, its output switches at
4.37 ns and the pin at 6.43 ns. A hold delay cell on that route takes 1.09 ns
of it. The port timing run on run 11's block measured, with 5% OCV, when the
outputs change at the pins:

.. list-table::
   :header-rows: 1

   * - corner
     - ``res_data``, ``res_valid``, after the ``smpclk`` rise (ns)
     - ``prdata``, ``pready``, ``pslverr``, after the ``pclk`` rise (ns)
   * - ss_100C_1v60
     - 5.27 to 6.43
     - 2.46 to 3.08
   * - tt_025C_1v80
     - 2.80 to 3.38
     - 1.31 to 1.62
   * - ff_n40C_1v95
     - 1.84 to 2.24
     - 0.87 to 1.07

A beat launched at one ``smpclk`` rise is therefore stable at the pins from
6.43 ns after that rise to 5.27 ns after the next one at the slow corner, and
from 2.24 ns to 1.84 ns after the next one at the fast corner. The hub samples
it inside that window with its own clock. ``res_ready`` must reach the pin no
later than 5.0 ns after the mean SMPCLK arrival, which we derive from the
sign-off of run 11 as 8.28 ns after the ``smpclk`` rise at the pin at the slow
corner, 6.79 ns typical and 6.20 ns fast, and it must not change before that
mean arrival. It has the least setup slack of any input.

Resets
------

``smp_rst_n`` resets the SMPCLK and DSPCLK logic, the configuration registers
with it, and must stay low for the time that *Wincanton-DCR interface*,
section *Ports*, gives. ``presetn`` resets the APB side alone. Each is asserted
asynchronously and released through a two-flop synchronizer, so its clock
must run for the release to take effect. The two releases may come in either
order.

At power-up:

1. Start ``smpclk`` and ``pclk``, and hold ``test_mode`` and ``scan_en``
   low. ``scanclk`` may be low or high, since no block clock depends on it
   outside shift.
2. Assert ``smp_rst_n`` and ``presetn``. The four-state reset simulation of
   run 11 (``make reset-x``) holds both low for 200 ns with the clocks
   running and ``scanclk`` high, and finds ``pready``, ``pslverr``,
   ``res_valid``, ``scan_out`` and the SMPCLK, DSPCLK and PCLK clocks known
   from 1 ns after the assertion on.
3. Release both.
4. Read ``ID`` until it returns the revision's value (0x4443_5201 for
   release 1.1, 0x4443_5202 for release 1.2, 0x4443_5203 for release 1.3,
   0x4443_5204 for releases 2.0 and 3.0, 0x4443_5205 for release 3.1,
   0x4443_5206 for release 3.2)
   without ``pslverr``. Until the
   DSPCLK reset has been released every access ends at once with ``pslverr``
   and changes nothing.
5. Load the twiddle table, which has no reset value and is written only over
   APB, then write the configuration and set ``CTRL.enable``.

A reset of one domain alone:

.. list-table::
   :header-rows: 1

   * - reset
     - SMPCLK and DSPCLK side
     - APB side
     - first access after the release
   * - ``smp_rst_n`` alone
     - every register returns to reset, the configuration and the record
       buffer included, the digitizer input is ignored and ``res_valid`` is
       low throughout. The history and the twiddle table keep their contents
     - an access in progress ends with ``pslverr``, or with ``pslverr`` low
       if the SMPCLK side answered it before the reset. A read then returns
       the value that the register held at that answer (releases 3.1 and
       3.2, see
       *Known limitations and estimates* for earlier releases)
     - ends at once with ``pslverr`` until the DSPCLK reset is released, and
       completes normally after that, when the configuration must be written
       again
   * - ``presetn`` alone
     - the configuration and the processing continue
     - returns to reset and the access in flight ends. A write that the
       SMPCLK side has already taken is carried out whole, and one that it
       has not taken is dropped
     - completes normally, with a longer access phase as *Wincanton-DCR
       interface*, section *APB access*, gives

The full rules are in *Wincanton-DCR interface*, sections *APB access* and
*Where requests meet*. While ``test_mode`` is high each domain takes its reset
straight from its pin, so both resets must be held high during scan shift.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V. The SRAMs'
``vccd1`` and ``vssd1`` and the cells' supply and well pins are joined to
them inside the block. The grid is met1 rails under met4 vertical and met5
horizontal straps. The straps run out to the die edge and end there as
supply pins, and those ends are the only places where the chip grid can feed
the block:

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - ends on
     - straps per net
     - ``VDD`` centres (um)
     - ``VSS`` centres (um)
   * - met4
     - 1.6 um
     - south and north edges
     - 61
     - x = 18.12 + 36 k, k = 0 to 60
     - x = 36.12 + 36 k, k = 0 to 60
   * - met5
     - 3.2 um
     - west and east edges
     - 44
     - y = 30.88 + 60 k, k = 0 to 43
     - y = 60.88 + 60 k, k = 0 to 43

Each net thus has 210 strap ends, 122 on met4 and 88 on met5, with ``VDD``
and ``VSS`` alternating 18 um apart on met4 and 30 um apart on met5. The
chip grid must join every end, for example with rails outside the block on
met5 along the north and south edges and on met4 along the west and east
edges. The IR analysis takes all 210 ends of each net as ideal sources. They
are listed in ``signoff/dcr.sources.toml``, which ``make power-sources``
writes from the routed block and ``make signoff`` compares with it.

.. list-table::
   :header-rows: 1

   * - mode
     - power
     - source
   * - full rate, workload (SMPCLK 12.5 ns, PCLK 20 ns), tt_025C_1v80
     - 99.08 mW, of which 26.22 mW in standard cells (clock 7.48, sequential
       10.57, combinational 8.17) and 72.86 mW in the eight SRAMs (estimate)
     - sign-off of run 11
   * - half rate
     - not measured
     - no workload at half rate has been run for power
   * - scan shift
     - not measured
     -

At 1.8 V the full-rate figure gives 55.0 mA on each rail (derived from the
sign-off of run 11). The SRAM share is the kit's typical-only Liberty power
plus the specification's 5 mW for each macro, so it and everything derived
from it are estimates. The activity comes from a simulation without cell
delays, which leaves glitch power out.

.. list-table::
   :header-rows: 1

   * - rail
     - worst static drop
     - at
     - run
   * - ``VDD``
     - 4.06 mV (0.226%)
     - ``u_avg_im``
     - sign-off of run 11, at 99.08 mW
   * - ``VSS``
     - 4.16 mV (0.231%)
     - ``u_avg_re``
     - sign-off of run 11, at 99.08 mW

The specification allows 3% of 1.8 V (54 mV) on each rail, and the drop in
the block adds to the drop in the chip grid. The block takes the 0.231%
(4.16 mV) that the sign-off of run 11 measured on ``VSS``, the worse rail,
which leaves 2.769% (49.8 mV) on each rail for the chip grid from its supply
to the strap ends. The block's share rests on the SRAM estimate.

Test
----

Every functional flop is a scan flop, 5,956 in all, on sixteen chains that
are split by clock domain and stitched by placement. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The place stage writes the chain list,
``build/place/scan_chains.txt``, one flop a line in shift order, and the final
netlist keeps the same flops in the same order. The counts below are from
that list for the block of run 11, and run 09 had the same.

.. list-table::
   :header-rows: 1

   * - chains
     - domain in function
     - flops per chain
     - flops
   * - 0 to 10
     - DSPCLK
     - 382 on chains 0, 1, 3, 5, 7 and 9, 381 on the others
     - 4,197
   * - 11
     - PCLK
     - 89
     - 89
   * - 12 to 15
     - SMPCLK
     - 418 on chains 12 and 14, 417 on 13 and 15
     - 1,670

The longest chain has 418 flops, so a load or an unload takes 418 ``scanclk``
cycles, 16.72 us at 25 MHz.

``test_mode`` is static. It is tied low in the application and held high for
the whole test. A test runs as follows:

- Shift with ``test_mode`` and ``scan_en`` high. The scan selects and the
  scan AND then pass ``scanclk``, at 25 MHz at most, to every flop, and both
  rate gates are closed, so ``smpclk`` may keep running. ``pclk`` is held
  low. ``scan_in`` and ``scan_out`` have 10 ns input and output budgets
  against the mean SCANCLK arrival at the port registers.
- Capture with ``test_mode`` high and ``scan_en`` low. The tester applies one
  ``smpclk`` pulse in a cycle of the functional period (12.5 ns, 6.25 ns
  high), which captures chains 0 to 10 and 12 to 15, because ``test_mode``
  forces the full-rate clock gate open and DSPCLK follows SMPCLK. Chain 11
  captures on one ``pclk`` pulse in a 20 ns cycle.
- Change ``scan_en`` only while every clock is low, because the scan selects
  and the scan AND switch the clock source on it.

Paths between PCLK and SMPCLK are bounded but have no hold check, so a
pattern that pulses ``pclk`` and ``smpclk`` together must not rely on the
flops at the receiving end of those crossings.

.. list-table::
   :header-rows: 1

   * - test mode
     - case
     - clocks
     - timed by
     - worst figure
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1, both resets 1
     - SCANCLK 40 ns
     - the sign-off, mode ``shift``
     - setup +14.449 ns (ss_100C_1v60), hold +0.051 ns (ff_n40C_1v95), sign-off
       of run 11
   * - capture
     - ``test_mode`` 1, ``scan_en`` 0, both resets 1
     - SMPCLK 12.5 ns with DSPCLK equal to it, PCLK 20 ns
     - the flow, mode ``capture``
     - setup +0.739 ns (ss_100C_1v60), hold +0.115 ns (ff_n40C_1v95), route
       stage of run 11's block

The sign-off times the modes ``full``, ``half`` and ``shift``. Its ``full``
mode has the capture clocks but holds ``test_mode`` low, so the flow times
capture in a mode of its own (``constraints/dcr_capture.sdc``) from the clock
tree on and repairs its hold there. That mode holds the half-rate gate closed,
so DSPCLK follows SMPCLK as it does on the tester. It times every path
between registers of SMPCLK, DSPCLK and PCLK, into the scan data inputs as
well as the functional ones, the ports with the budgets of the ``full`` mode,
and the bounds on the PCLK crossings. With both resets held there is no
recovery or removal check, and ``scan_en`` is constant, so its change between
shift and capture is not a timed path. The capture figures are the flow's,
not the sign-off's. The route stage takes them on parasitics that it
extracts with the kit's max rules at ss_100C_1v60 and min rules at
ff_n40C_1v95, and the ECO stage found nothing to repair on them. The flow
does not time the typical corner.

The scan shift simulation of ``make signoff`` in run 11 loaded, captured and
unloaded every chain of the final netlist with unit delays, with ``smpclk``
running through load and unload: 16 chains, 1,260 shifted bits, 5,956 loaded
flops and 207 captured values as expected.

Hand-off package
----------------

``make handoff`` assembles the chip's delivery from the routed block under
``build/handoff-3.2``, or under ``build/handoff-2.0``, ``build/handoff-1.3``,
``build/handoff-1.2`` or ``build/handoff-1.1`` with ``RELEASE=`` that
release. None of it is committed. ``MANIFEST.tsv`` lists every file
with its size, its checksum and the step that made it, under the commit of
the tree and whether that tree had changes.

.. list-table::
   :header-rows: 1

   * - folder
     - content
   * - ``gds/``
     - ``dcr.gds``, the block merged with the kit's cell and SRAM layouts
   * - ``lef/``
     - ``dcr.lef``, with the signal pins, the straps as supply pins and the
       obstruction on every layer
   * - ``lib/``
     - ``dcr_<corner>.lib``, which stands for both rate modes, and
       ``dcr_shift_<corner>.lib`` for shift mode, at ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95
   * - ``netlist/``
     - ``dcr.v``, and ``dcr.pwr.v`` with supply pins
   * - ``spef/``
     - ``dcr.<corner>.spef``, extracted with the kit's max, nominal and min
       rules
   * - ``sdc/``
     - ``dcr_full.sdc``, ``dcr_half.sdc``, ``dcr_shift.sdc`` and
       ``dcr_capture.sdc``, written by the flow with the port budgets
       referred to a port register of this layout, so that they need no
       other file
   * - ``timing/``
     - ``summary.tsv`` with the worst setup and hold slack of each mode and
       corner, ``checks.tsv`` with every slack check, and the setup and hold
       reports of each mode and corner
   * - ``ir/``
     - ``summary.tsv`` and the log and voltage map of ``VDD`` and ``VSS``
   * - ``signoff/``, ``signoff.log``
     - the sign-off run of the slack, power and IR checks on the final
       layout, from which ``timing/`` and ``ir/`` are taken
   * - ``clock/``
     - the clock report of each corner with its verdicts, all of them passes
       in run 11, and the crossing lists
   * - ``scan/``
     - ``chains.tsv`` (ports, shift and capture clock, root and length of
       each chain) and ``flops.tsv`` (every flop in shift order), traced in
       the delivered netlist and held to the place stage's chain list
   * - ``liberty_check/``
     - the port timing of the flat block against each model at each corner

``make views`` writes the views alone, without reports, under
``build/views``. ``sdc/`` also holds ``dcr_capture.sdc``, the flow's capture
mode, which the sign-off does not time.

The chip's timing must take these properties of the models into account:

- The setup and hold values carry the block's derates (5%, and 10% on the
  SRAMs), but the clock-to-output delays do not. The chip must apply the
  block's derates to those delay arcs.
- The early clock-to-output delays stand in timing groups of their own with
  ``sdf_cond`` "1'b1".
- ``scan_in``, ``presetn`` and ``smp_rst_n`` are bounded by 10 ns
  ``set_max_delay`` in the block. The model turns these bounds into setup arcs
  without hold arcs, so the chip must keep the same bounds.
- ``paddr[1:0]`` and ``penable``, which the block does not read, and
  ``scan_en`` and ``test_mode``, which are constant in every mode, have no
  arcs.
- The path exceptions that name a ``-through`` or ``-to`` point (the bounds on
  ``scan_out`` and on the PCLK crossings) are left out.

``make handoff`` checks each model against the flat block. Each corner's port
timing is taken once from the flat block in every mode and once through the
model, and a difference over 0.05 ns fails. That margin is the hold
uncertainty of the constraints, which the chip applies to the same ports. In
run 11 the worst difference was 26 ps, in ``half`` mode at ss_100C_1v60, and
every mode and corner passed with no missing arc.

Known limitations and estimates
-------------------------------

Releases 1.1 to 3.0 (revisions 0x01 to 0x04) carry three functional faults,
which release 3.1 (revision 0x05) mends.

- A register read that meets the assertion of ``smp_rst_n`` can complete
  with ``pslverr`` low and a value that the register never held, such as 0
  or a mix of its bits and zeros. Reads of ``OVERRUNS`` and ``DROPS`` are
  affected too. Software must treat a read that may have met ``smp_rst_n``
  as failed, and read again after the reset.
- An invalid refresh (either window below ``THRESHOLD``, or a measurement
  window that closed before any reference result since reset) does not end
  its average. The later records of that average are marked
  valid, but their delay can be wrong by hundreds of samples. Software must
  discard every record from an invalid one up to the next record that
  starts an average (status bit 1).
- A ``LINES`` write that lands between a reference pass and the measurement
  pass paired with it gives a record marked valid whose lines were rotated
  by a reference result fitted over other lines. When the windows are far
  apart, most writes made while running do this. Software must discard
  every record of the first average that starts after a ``LINES`` write,
  up to the second record with status bit 1.

Releases 1.1 to 3.1 (revisions 0x01 to 0x05) carry two more, which release
3.2 (revision 0x06) mends. Their layouts are frozen, so software must work
around all of them.

- A refresh that pairs with a reference burst a period further from its
  measurement burst than the first refresh of its average did stays in that
  average. This happens when a reference window is skipped, which can occur
  when a window is due less than 5,990 DSP cycles after its channel's close.
  Its record is marked valid with a delay that can be wrong by hundreds of
  samples. Software must discard the records of an average after the first
  whose ``T_env`` differs from the first record's by more than 1,024
  samples, up to the next record with status bit 1.
- A restart (``CTRL.search``, a ``PERIOD`` write) or setting
  ``CTRL.enable`` again does not clear the reference result and does not end
  the average. A measurement window after the restart that closes before
  the first reference window after it pairs with the reference result from
  before the restart, and its record and the rest of its average can be
  marked valid with a wrong delay. Software must discard the records after
  such a restart up to the second record with status bit 1.

A further limitation holds in every revision, release 3.2 included:

- An ``smp_rst_n`` pulse shorter than the interface's minimum (*Ports*) that
  meets the setup phase of a write can let the write take effect although
  the access ends with ``pslverr``. A simulation of revision 0x05 showed it
  with a 0.7 ns pulse, and never with a 40 ns one.

- Clock insertion at ss_100C_1v60 is 3.349 ns on DSPCLK and 3.314 ns on
  SMPCLK, 0.15 ns inside the 3.5 ns limit. The tree moved by 0.1 to 0.15 ns
  between two netlists that differ in two gates
  (``runs/r10_clock_insertion.rst``), so any change to the block needs a new
  clock report.
- The least hold slack of the block starts at ``scan_in[0]`` in shift, and
  the least of the rate modes at ``res_ready``, both at the fast corner (see
  the tables above). Both rest on the chip keeping those inputs stable until
  the mean clock arrival at the port registers.
- The SRAMs have typical-only timing views (1.8 V, 25 C), used at every
  corner with a 10% derate. Every path through an SRAM, and the block's
  Liberty models, are estimates.
- The kit's SRAM views limit address and mask slew to 0.04 ns, which no cell
  meets. Those pins are held to the constraints' 0.75 ns instead.
- SRAM power is the kit's Liberty power plus the specification's 5 mW for
  each macro, so the power and the IR drop are estimates. Glitch power is left
  out, and no half-rate or shift power has been measured.
- DRC and LVS take the SRAMs as black boxes, so their insides rest on the
  kit's own layouts.
- The Liberty models leave out the path exceptions that name a ``-through``
  or ``-to`` point (the bounds on ``scan_out`` and on the PCLK crossings), so
  they can be tighter than the block. Their clock-to-output delays carry no
  derate, and the 10 ns bounds on ``scan_in``, ``presetn`` and ``smp_rst_n``
  have no hold arcs.
- Capture in test mode is timed by the flow alone, at the route stage at
  ss_100C_1v60 and ff_n40C_1v95. The sign-off times the modes ``full``,
  ``half`` and ``shift``, so capture has no sign-off figure and no figure at
  the typical corner.
- The result and APB output windows come from the port timing run of the
  hand-off's Liberty check, and the breakdown of the slowest result path from
  a read-only timing run that is not a make target. The slacks and clock
  arrivals come from the sign-off.
- The GDS holds standard-cell fill but no metal density fill.
