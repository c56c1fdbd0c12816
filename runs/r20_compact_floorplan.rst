Run 20: floorplan of the compact derivative
===========================================

Release 3.0 (level ``dcr_compact``) puts release 2.0's synthesized netlist
(revision 0x04) into a denser outline of the same shape. This record gives
the outline at 60 % and 55 %, the region table of each candidate
arrangement, the placement trials to global route that chose between them,
the tree trial, and the predictions of insertion and power. All figures
come from ``make compact-grt`` and its trial variants on commit 7eedb9d's
flow, with release 2.0's power-grid database for the unit areas.

Outline
-------

Utilization is the area of every placed instance (cells of the scan
netlist, taps and macros) over the core. The taps take one 0.46 um site in
every 28 um of row outside the macro keep-outs, so their area scales with
the core. With 404,309 um2 of cells and 2,088,656 um2 of macros
(``build/lp/floorplan/floorplan.log``), the core for a target ``u`` is
(cells + macros - taps' share of the keep-outs) / (``u`` - 0.0164), at
1.2:1 with the long side west, the width a whole number of sites and the
height of rows:

==========  ======================  ===========  ==========  ================
target      core (um)               die (mm2)    west band   rows per band
==========  ======================  ===========  ==========  ================
60 %        1,872.66 x 2,246.72     4.294        325 um      57 um
55 %        1,958.68 x 2,350.08     4.694        411 um      108 um
==========  ======================  ===========  ==========  ================

The west band is the core width less two banks (683.1 um) and three 60 um
channels, less one site of snapping per bank, so that the east bank keeps
its 60 um to the core edge (a band of 326.4 um left it 59.8 um). The
vertical budget has four macro rows (416.54 um, the average banks 397.5 um),
60 um to the core edge on both sides, a 100 um channel between the two
middle rows, where port 1 edges face each other, and 60 um on each side of
the two engine bands. That leaves 57 um of rows in each band at 60 %.

The floorplan reports ``utilization: 60.02 % (target 60.0 %)``.

Region table
------------

``scripts/unit_areas.tcl`` labels every cell of release 2.0's netlist with
a unit, by the same rounds of neighbour votes as placement
(``flow/unit_labels.tcl``), on ``build/lp/pdn/dcr.odb``:

===================  ===========  ===================  ===========
unit                 area (um2)   unit                 area (um2)
===================  ===========  ===================  ===========
``u_correct``        154,792      ``u_results``        21,657
``u_fft.u_engine_r`` 48,146       ``u_seq``            15,648
``u_fft.u_engine_m`` 48,014       ``u_fft``            9,644
``u_fit``            45,223       ``u_gearbox``        8,457
``u_capture``        35,301       ``u_apb``, ``u_regs`` 8,006, 7,929
===================  ===========  ===================  ===========

The correction unit is 154,792 um2 by these labels, not the 225,000 um2
that the plan's review took. ``scripts/region_plan.py`` cuts the core into
regions outside the macros and their 60 um channels and sets each against
the units that the data flow puts there, grown by 1.305 (routed over
floorplan cell area in release 2.0, spares included), with a ceiling of
0.60. Its full output is ``build/compact/plan/regions.rst``. The three
arrangements are:

- A: release 2.0's, with the twiddle and history column on the east edge and
  the average banks right-aligned beside it, so that the strip west of
  them joins the west band. The engines are in the bands beside their banks.
- A2: A with both engine bands closed to the placer, so that every unit
  lies in the west band and the strip.
- B: the average banks on the banks' west line and the correction unit in
  the strip between them and the column.

At 60 % (copied from ``build/compact/plan/regions.rst``; A2 has the
correction unit 30 % in the west band, as the 80 um inset of the chosen
region gives):

==================================================  ==========  ==========  ==========
region (free um2 in A)                              A           A2          B
==================================================  ==========  ==========  ==========
west band, APB part (208,415)                       0.22        0.43        0.22
west band, digitizer part (298,282)                 0.57        0.57        0.26
west band, results part (209,052)                   0.54        0.60        0.54
strip west of the average banks (216,205)           0.51        0.65        (4,320)
strip between average banks and column (153,886)    -           -           1.31
north and south engine bands (85,382 each)          0.51, 0.52  closed      0.51, 0.52
all free area                                       0.47        0.55        0.49
==================================================  ==========  ==========  ==========

B fails outright, since the correction unit does not fit between the
average banks and the column. By area A is the best, with every region
below the ceiling, and A2, the arrangement that was chosen, puts the strip
at 0.65, over the table's ceiling of 0.60. At placement the chosen region
is 61 % full. The ceiling is an assumption of the table, and the routed
trial below is what judged the strip. The table counts area only, and the
trial below shows that it misjudges the bands.

Placement trials
----------------

Each trial ran floorplan, power grid, placement and global route
(``make compact-grt`` with the settings listed). The flow's overflow
target is 10 tracks over the adjusted capacity.

======  =======  ======  ================  =======  ========  ===============
trial   outline  bands   correction        density  overflow  setup full/half
======  =======  ======  ================  =======  ========  ===============
1       60 %     open    150 um in, 49 %   0.50     1,365     -0.609 / +1.063
2       60 %     open    150 um in, 49 %   0.40     1,887     -0.421 / +1.126
3       57.5 %   open    150 um in         0.50     52        -0.236 / +0.737
4       55 %     open    150 um in         0.50     25        -0.070 / +0.951
5       60 %     closed  150 um in, 49 %   0.50     183       -0.539 / +0.484
6       58.5 %   open    150 um in         0.50     140       -0.375 / +0.884
7       60 %     closed  150 um in         0.60     275       -0.306 / +0.617
8       60 %     closed  80 um in, 61 %    0.50     77        -0.049 / +0.686
9       60 %     closed  40 um in, 71 %    0.50     151       -0.228 / +0.076
10      60 %     closed  80 um in          0.55     92        -0.490 / +0.545
11      57.5 %   closed  80 um in          0.50     145       +0.078 / +0.660
12      58.5 %   closed  80 um in          0.50     49        -0.044 / +0.372
13      57.5 %   open    80 um in          0.50     75        -0.078 / +0.797
14      60 %     open    80 um in, regs    0.50     382       -1.023 / +0.862
                         150 um
15      60 %     open    150 um in, regs   0.50     402       -0.407 / +1.086
                         150 um
======  =======  ======  ================  =======  ========  ===============

"Correction" is how far the correction unit's region reaches into the west
band, and how full it is. Setup is the worst slack at global route at ss.

Trial 1 (arrangement A at 60 %) overflowed by 1,365 tracks, nearly all
horizontal, in the north band and at its west mouth beside the correction
region and the register file's region (``runs/compact_trial_congestion_open.png``,
``runs/compact_trial_units_open.png``). The south band held the reference
engine in the same 57 um of rows with 1 track over, so a thin band alone
does not cause it. The measurement engine was split around the register
file's region, which reaches 400 um down the west band at the APB pins,
and its two halves and the band's cells were joined through the mouth.
Most nets on the overflowed edges lie wholly in the north band or its
channels, and only about a tenth are macro pin nets. A lower density
(trial 2) spread the engine further along the band and made it worse. The
overflow shrinks as the bands grow, which is why trials 3, 4 and 6 at lower
utilization come down to 25 to 140 tracks. Trials 14 and 15 below kept the
bands open and cut the register file's region to 150 um. They fell to 382
and 402 tracks, so the region accounts for about two thirds of trial 1's
overflow, and an engine in the north band for most of the rest.

Trial 5 closed the bands to the placer (soft blockages, as on the channels,
so repair buffers may still go there). The overflow fell from 1,365 to 183,
and what was left was vertical, in the west band beside the correction
region, where the engines, capture and the fit now crowd into 175 um. Trial
8 gave that part of the west band back by letting the correction region
reach only 80 um in (61 % full). That gave 77 tracks on 74 edges, none more
than 2 over and every edge with raw tracks free, and setup at -0.049 ns. A
denser region (trial 9) and other densities (7, 10) were worse. Trials 11
to 13 show that below 60 % the figure moves between 49 and 145 tracks with
no trend, so it is placement spread at this level and not the outline.

Trial 8 was routed in full (cts, route, repair, spares, fill and GDS) with
the overflow limits of global and detailed routing raised for the trial.
The route stage's global route reported 128 tracks over (all with free raw
tracks), and after the stage's repair its incremental global route gave
248 tracks over on 235 edges, which the stage does not judge. Detailed
routing started at 1,608 violations, held at 146 for two passes and
finished with ``router_violations 0``,
``antenna_violations 0`` and setup +0.422 / +0.721 / +14.369 ns in full,
half and shift at ss on extracted parasitics, hold +0.126 ns at ff. We
chose trial 8 at 60 %. The level's settings are those of trial 8, and the
level's own build gave the same routed DEF, byte for byte. Its overflow
limits are 150 tracks at both routes, because the routed trial showed that
detailed routing clears that level at this density. That rests on one
routed sample, and the trials show a spread of 49 to 183 tracks between
near-identical placements, so the limit sits inside that spread. The
detailed router's count and the sign-off's DRC judge the result. The target of 10 still
holds for every earlier level. The chosen placement is
``runs/compact_units.png`` and its congestion ``runs/compact_congestion.png``.

The 55 % fallback was not needed, since the cause at 60 % had a fix that
routes clean.

Pins and power grid
-------------------

The pin order is release 2.0's. The 208 west pins (APB, ``smpclk``, the
digitizer and the results port, from north to south) are spread on met3
from 20 um below the die's north corner to 20 um above its south corner,
about 10.77 um apart. The 35 south pins (``scanclk``, ``scan_en``,
``test_mode``, scan in and out) are on met2 within the west band, about
8.68 um apart.

The grid keeps release 2.0's layers and pitches: met1 rails, met4 straps of
1.6 um every 36 um, and met5 straps of 3.2 um every 60 um, run out to the
die edge, where they are the block's supply pins. ``make
compact-power-sources`` wrote the IR feed points at those ends
(``signoff/dcr_compact.sources.toml``): 104 met4 and 76 met5 ends for VDD,
104 and 74 for VSS.

Tree trial and insertion
------------------------

Release 2.0's latest sinks at ss were registers of the sequencer and the
fit, 3.454 ns on SMPCLK and 3.479 ns on DSPCLK, with about 1.27 ns below
each unit gate. Measured as Manhattan distance from the ``smpclk`` pin on
the routed DEFs, release 2.0's farthest registers were the FFT's (95th
percentile 2,415 um, up to 2,641 um). In the compact layout the farthest
are those of the fit and the results in the south-west corner (95th
percentile 1,540 um, up to 1,634 um), and every unit's 95th percentile is
under 1.6 mm. The farthest macro clock pin (``u_bank_m1`` port 1) is about
10 % nearer. We expected the part above the unit gates to shrink by about
0.2 to 0.3 ns and the macro pins to become the latest sinks. Note that this
estimate was written after the tree trial below had run, so it is not an
independent forecast.

The tree trial on trial 8's placement (``make clock-report`` on
``build/compact/cts/dcr.def``, parasitics estimated from the placement) gave
at ss:

====================  ============  ==============  ============
figure (ss)           release 2.0   tree trial      routed
====================  ============  ==============  ============
SMPCLK insertion      3.454 ns      3.113 ns        3.159 ns
DSPCLK insertion      3.479 ns      3.336 ns        3.165 ns
DSPCLK skew           0.358 ns      0.665 ns        0.569 ns
crossing skew         0.322 ns      0.134 ns        0.312 ns
====================  ============  ==============  ============

The estimate missed the DSPCLK skew limit of 0.6 ns at the trial, with
``u_bank_m1`` port 1 latest at 3.336 ns, and the routed layout meets it at
0.569 ns. Routed, the latest DSPCLK sink is a register of the FFT
(3.165 ns) and the earliest is a macro pin (``u_bank_m0`` port 1, 2.596 ns).
The macro pins spread from 2.596 to 3.109 ns, since each port gate sits on
a different level of the tree, 2.19 to 2.72 ns after the pin, and drives
0.35 to 0.79 ns of wire to its macro. Insertion meets the aim of 3.349 ns.
DSPCLK skew misses the aim of 0.2 ns, and ``runs/r21_compact.rst`` has the
attempts on it.

Power
-----

From release 2.0's full-rate breakdown (run 18): 40.00 mW for the macros,
9.40 mW of SRAM Liberty power, which the same activity keeps, and 26.27 mW
of standard cells. The routed wire is 3.07 m against 3.17 m, 3 % shorter,
and the cells are the same netlist, so we predicted about 0.3 mW less in the
cells: 75.4 mW, within 1.0 mW either way, under the budget of 85.0 mW.

Not done
--------

- The region table counts area only. It ranked A above A2, and the trial
  reversed that, because a 57 um band cannot hold an engine's wiring.
- Trials 2, 6, 7 and 9 to 15 were checks of the cause and of the fix's
  sensitivity, run side by side in about two minutes each. Trials 2 and 6
  kept the bands open. In trial 2 the placer reset the correction region's
  density to 0.50.
- Only trial 8 was routed. Trials 5, 9 and 11, with overflow of 145 to 183
  tracks, were not.
- Spare clusters follow release 1.3's grid over the whole core, so 68 of
  the 109 clusters lie east of the west band and the strip, beside repair
  buffers in the bands and channels, and nine grid targets lie past the
  east core edge, whose clusters go to the nearest free sites. The spare
  check passes (largest distance 138.2 um, 2.50 % of the logic area).
- The congestion pictures come from the global route's own report of edges
  over the adjusted capacity (``scripts/congestion_image.py``). They show
  where the overflow lies, not the usage of every edge.
