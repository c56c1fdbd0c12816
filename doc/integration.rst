Integration notes
=================

The block is one flat hard macro, ``dcr``, placed beside the acquisition hub.
These notes give what the chip must provide and what it can expect.

Pins
----

All 208 functional pins are on the west edge, in the hub's order from north to
south: the APB port (``pclk``, ``presetn``, ``psel``, ``penable``,
``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``),
then ``smpclk``, ``smp_rst_n``, ``dig_valid`` and ``dig_data``, then the
results port (``res_valid``, ``res_ready``, ``res_data``). The exact order is
written once in ``flow/pins.tcl`` and held by ``scripts/check_floorplan``. The
test pins (``scanclk``, ``scan_en``, ``test_mode``, ``scan_in``,
``scan_out``) are on the south edge. Signal pins are on met3 (west) and met2
(south).

Clocks
------

- ``smpclk`` is the digitizer's forwarded 80 MHz clock. The digitizer data is
  timed against this pin: it may change from 1.2 ns and is stable by 5.6 ns
  after each rise. The hub must route ``smpclk`` and ``dig_data`` as a matched
  group.
- ``pclk`` is 50 MHz and asynchronous to ``smpclk``.
- ``scanclk`` is used only in scan shift, at 25 MHz.
- The results port and ``res_ready`` are timed against the mean SMPCLK arrival
  at the block's port registers, with a 5.0 ns output and input budget. The
  APB port has a 10 ns budget against PCLK.

Resets
------

``smp_rst_n`` and ``presetn`` may be asserted at any time and are
synchronized inside the block. Each resets its own domain alone, as
``doc/interface.rst`` states. In test mode both must be held high during
shift.

Test
----

``test_mode`` is static: low in the application, high for scan. With
``test_mode`` and ``scan_en`` high the block shifts on ``scanclk`` through
sixteen chains. With ``test_mode`` high and ``scan_en`` low, capture runs on
the functional clocks at full rate.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, to which the SRAMs'
``vccd1`` and ``vssd1`` are joined, on met4 and met5 straps that end on the
die edge. The chip grid must join every strap end. The static drop inside the
block is budgeted at 3% of 1.8 V at the workload's power, each SRAM counted at
5 mW, with sources only at those strap ends (``signoff/dcr.sources.toml``).
The sign-off of ``runs/r06_rtl_freeze.rst`` measured 0.23% (4.2 mV) at
100.4 mW, an estimate because the SRAM views are typical only. The chip's own
drop adds to it.

Views
-----

``make views`` writes the GDS, LEF, Liberty for each corner, the netlist,
SPEF and an SDC for each mode (``full``, ``half``, ``shift``). Liberty
figures that rest on the SRAMs' typical-only view are estimates.
