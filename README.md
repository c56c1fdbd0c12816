# Wincanton-DCR

Wincanton-DCR is the digital back end of a dual-comb absolute distance meter,
built as one flat block (`dcr`) in sky130 with the kit's high-density cells and
eight SRAM macros. It captures a 2,048-sample window of the measurement and
reference interferograms around each centerburst at 80 MHz, transforms both in
two radix-2 FFT engines, corrects and coherently averages 256 comb lines,
fits line phase against frequency and returns one 64-bit-beat distance record
per refresh, at 10 kHz in full-rate mode and 5 kHz in half-rate mode.

![routed block of release 3.2](runs/release32_routed.png)

## Release 3.2

Release 3.2 (levels `dcr_compact` and `dcr_compact_half`) carries revision
0x06, which mends two more faults of revisions 0x01 to 0x05, each of which
gave a valid record with a wrong delay (`doc/interface.rst`,
`doc/integration.rst`):

- A refresh that paired with a reference burst a period further away than
  the first refresh of its average stayed in that average, and the fit
  then picked the order about 470 samples off. This happens whenever a
  reference window is skipped. A refresh whose `S_m - S_r` moves more than
  -512 to 511 words from that of the average's first now starts a new
  average.
- After a restart (`CTRL.search`, a `PERIOD` write, `CTRL.enable` set
  again) the first measurement window paired with the reference result
  from before it, and the average ran on. The capture unit now counts
  restarts, each window carries the count from its opening, a record is
  valid only when both its windows opened between the same two restarts,
  and no average holds refreshes from both sides of a restart.

`ID` reads 0x4443_5206. The patches are in `eco/rev06/`, stacked on those
of revisions 0x02 to 0x05 in a copy under `build/rev06/src`. The bench of
revision 0x06 adds four checks, one with a new stimulus-only case, each of
which fails on revision 0x05 or with its mend undone, and
`signoff/dcr_compact.toml` plants seven faults, five of them the mends of
revisions 0x05 and 0x06 undone. The reference model applies the same
pairing rule, and every other committed case is unchanged. Revision 0x06
needs 73 more registers, so it is laid out again from synthesis in release
3.0's outline with release 3.0's pins and release 2.0's pin order (run 25,
`runs/r25_rev06.rst`, pictures `runs/release32_routed.png`,
`runs/release32_units.png`, `runs/release32_clock.png`,
`runs/release32_spare.png`). The compact variant's register file band is
now 150 um tall, its global-route allowance 250 edges, the spare stage
mends OpenROAD's antenna ratios, and the ECO's early-pin step looks at SRAM
clock pins alone and sizes its delay to the lead.

| figure (run 25, sign-off in the tree) | release 3.1 | release 3.2 |
| --- | --- | --- |
| revision, `ID` | 0x05, 0x4443_5205 | 0x06, 0x4443_5206 |
| die area, core | 4.294 mm2, 1,872.66 x 2,246.72 um | the same |
| synthesized cells, registers | 40,148, 5,969 | 40,681, 6,042 |
| cell area (spares included) | 516,694 um2 | 529,420 um2 |
| wire length | 3.005 m | 3.049 m |
| power, full-rate workload (tt_025C_1v80) | 75.47 mW | 76.00 mW |
| power, half-rate run | 60.42 mW | 60.67 mW |
| setup full / half / shift at ss | +0.931 / +1.006 / +13.624 ns | +1.075 / +1.075 / +13.251 ns |
| hold, worst (ff) | +0.091 ns (full and half) | +0.045 ns (shift); +0.126 ns (full and half) |
| insertion SMPCLK / DSPCLK at ss | 3.193 / 3.474 ns | 3.285 / 3.422 ns |
| DSPCLK skew / crossing skew at ss | 0.474 / 0.242 ns | 0.387 / 0.194 ns |
| IR drop, worst rail | 0.142 % | 0.147 % |
| clock-pin slew at tt | 0.140 ns | 0.139 ns |

The sign-off command gives `SIGNOFF PASS` at `dcr_compact` in the tree (31
checks: lock, frozen pin order against release 2.0's rebuilt DEF, goals
and seven planted faults; the record was renewed) and at
`dcr_compact_half` (30 checks), and `scripts/power_compare.py` shows
half-rate power 15.34 mW below full rate. Every own script passes on the
level: scan shift, rate switch, four-state reset, counter simulation, port
clock simulation and its planted faults, spare check and its planted
faults, clock report at three corners, the floorplan check at 60 % and its
failure against 44 %. `make handoff` builds release 3.2's delivery, whose
Liberty lies within 0.027 ns of flat timing, and `make handoff-check-faults`
passes on it (run 25).

Release 3.2 is **signed off**: a clean clone of commit b00cff6, with the
locked specification beside it, ran `make signoff` from an empty build
folder and `HOME`, with `SIGNOFF PASS` at `dcr_compact` (32 checks) and
`dcr_compact_half` (31 checks) and every own script, 18 steps in 143
minutes, on the same routed DEF as run 25, then `make handoff` and `make
handoff-check-faults` (`runs/r26_release.rst`). Two aims of the derivative are missed and
stand in `tb/pending`: DSPCLK insertion at ss is 3.422 ns against the aim
of 3.349 ns (within the specification's 3.5 ns), and DSPCLK skew is
0.387 ns against 0.2 ns. The half-mode worst path, +1.075 ns, now has more
slack than release 2.0's +1.018 ns, which meets that aim.

## Release 3.1

Release 3.1 (commit fd6dc3a) carries revision 0x05, which mends three
functional faults of revisions 0x01 to 0x04, each of which gave a wrong
value marked good: a register read met by the assertion of `smp_rst_n`
could complete with `pslverr` low and a value the register never held, a
refresh made without a locked reference result stayed in its average, and
a `LINES` write between a reference pass and its measurement pass gave a
valid record rotated by a reference fitted over other lines. It is laid
out from synthesis in release 3.0's outline (run 23, `runs/r23_rev05.rst`,
pictures `runs/release31_routed.png`, `runs/release31_clock.png`,
`runs/release31_spare.png`) and is **signed off**: a clean clone of commit
8f1db59 ran `make signoff` with `SIGNOFF PASS` at `dcr_compact` (32
checks) and `dcr_compact_half` (31 checks) and every own script, 18 steps
in 123 minutes, then `make handoff` and `make handoff-check-faults`
(`runs/r24_release.rst`). It keeps the two faults that release 3.2 mends.

Releases 1.1 to 3.1 keep their faults. Their layouts are frozen and not
mended, and `doc/integration.rst` (*Known limitations and estimates*)
tells software how to work around them. Their levels, ECO scripts and
patches stay in the tree, outside `make signoff` and CI: `make signoff` at
commit 547d20b rebuilds and signs off all eight configurations of releases
1.1 to 3.0 as run 22 did, and at commit fd6dc3a release 3.1 as run 24 did.

## Release 3.0

Release 3.0 (levels `dcr_compact` and `dcr_compact_half` at commit 547d20b)
puts release 2.0's
synthesized netlist, revision 0x04 with the same ports and pin order, into a
denser outline for a chip with a smaller slot beside the hub. Its outline is
its own requirement (*Compact outline* in `doc/plan.rst`): 60 % utilization,
a core of 1,872.66 x 2,246.72 um and a die of 1,892.90 x 2,268.48 um
(4.294 mm2) against release 2.0's 5.910 mm2, 27 % smaller, within the
locked bound of 4.72 mm2. It is not a drop-in for release 2.0's slot, and
its pin positions are new (`doc/integration.rst`). Run 20
(`runs/r20_compact_floorplan.rst`) records the outline, the region table
and fifteen placement trials. Engines placed in the 57 um bands between
the macro rows overflowed global routing by 1,365 tracks, so the bands are
closed to the placer and all logic lies in the west band and the strip
west of the average banks (`runs/compact_units.png`, routed block
`runs/compact_routed.png`, clock tree `runs/compact_clock.png`, spares
`runs/compact_spare.png`).

| figure (run 21, sign-off in the tree) | release 2.0 | release 3.0 |
| --- | --- | --- |
| die area | 5.910 mm2 | 4.294 mm2 |
| core | 2,199.26 x 2,641.12 um | 1,872.66 x 2,246.72 um |
| utilization at the floorplan | 43.94 % | 60.02 % |
| cell area (spares included) | 527,657 um2 | 509,824 um2 |
| wire length | 3.185 m | 3.084 m |
| power, full-rate workload (tt_025C_1v80) | 75.67 mW | 75.61 mW (predicted 75.4 +- 1.0) |
| power, half-rate run | 61.07 mW | 60.46 mW |
| setup full / half / shift at ss | +0.964 / +1.018 / +13.093 ns | +0.583 / +0.914 / +14.338 ns |
| hold, worst (shift, ff) | +0.035 ns | +0.062 ns |
| insertion SMPCLK / DSPCLK at ss | 3.454 / 3.479 ns | 3.158 / 3.320 ns |
| DSPCLK skew / crossing skew at ss | 0.358 / 0.322 ns | 0.529 / 0.339 ns |
| IR drop, worst rail | 0.160 % | 0.143 % |

The first whole sign-off of the level failed on shift hold at ff, on slew
at ss (a long SRAM clock wire and the scan-enable tree) and on its missing
record row; the ECO stage now repairs these on the routed database (run
21). The sign-off command then gives `SIGNOFF PASS` at `dcr_compact` (31
checks: lock, frozen pin order against release 2.0's DEF, goals with the
die area and power, the planted late-enable fault of the port gates) and
at `dcr_compact_half` (30 checks), and `scripts/power_compare.py` shows
half-rate power 15.16 mW below full rate. Every own script passes on the
level: scan shift, rate switch, four-state reset, counter simulation, port
clock simulation, spare check with its planted faults, clock report at
three corners, the floorplan check at 60 %, and the same check failing
against 44 %.

Release 3.0 is **signed off**. A clean clone of commit 122b959 ran
`make signoff` from an empty build folder and `HOME`: `SIGNOFF PASS` at all
eight configurations (`dcr_compact` and `dcr_compact_half` among them;
the lock check, not applicable without the locked specification beside
the clone, passed there once it was placed beside it),
every own script at every level, and the five released routed DEFs equal
to their recorded digests, 72 steps passed and 0 failed in 276
minutes; the compact block it built is byte for byte the one signed off in
the tree. The same clone then ran `make handoff` and `make handoff-check-faults`, which passed (Liberty within 0.034 ns of flat timing, the three planted faults caught) (`runs/r22_release.rst`). Later commits add a
sizing trial that release 3.0's settings leave off and name the timing
views only at the end of their session; under both, the compact block's
routed DEF and views and the five released DEFs rebuild byte for byte.

Two aims of the derivative were missed in release 3.0: DSPCLK skew at ss
was 0.529 ns against the aim of 0.2 ns (limit 0.6 ns), after four attempts
on the early SRAM clock pins (run 21), and the half-mode worst path, the
register file's error counters at +0.914 ns, was not shorter than release
2.0's history read at +1.018 ns. A sizing trial of 21 cells on that path
reached +1.305 ns with full-mode setup, hold, slew and power unchanged
(`make compact-sizing-trial`, run 21), on a layout that was not signed off.
Insertion (3.349 ns or less at ss) and power (at most 75.67 mW) met their
aims.

## Release 2.0

Release 2.0 is a new base of the block for the next mask set, revision 0x04:
revision 0x03's function, outline, pins and pin order with a clock gate on
every SRAM port, so that a port sees a clock edge only in a cycle in which it
is accessed, and `ID` 0x4443_5204 (`doc/low_power.rst`). The SRAM views
charge every clock edge, selected or not, so release 1.3's macros drew
32.86 mW of their 99.12 mW whatever they did. Release 1.3 was measured by
unit, macro and clock branch, and the saving predicted, before the RTL was
changed (`runs/r17_power_plan.rst`). The block was implemented again from
synthesis in `build/lp` by the same stages (level `dcr_lp`), with the
register file and the APB slave placed as one group, the port gates in
their leaf buffers' places in the tree, and spare cells by release 1.3's
plan (`runs/r18_low_power.rst`, pictures `runs/lp_units.png`,
`runs/lp_spare.png`).

| figure | release 1.3 | release 2.0 |
| --- | --- | --- |
| power, full-rate workload (`power_mw`, tt_025C_1v80) | 99.12 mW | 75.67 mW (predicted 75.78) |
| SRAM Liberty power on that workload | 32.86 mW | 9.40 mW |
| power, half-rate run (level `dcr_lp_half`) | not measured | 61.07 mW (3.99 mW of it in the SRAMs) |

The sign-off command gives `SIGNOFF PASS` at `dcr_lp` in the tree (31
checks, lock, frozen outline and pins, the planted late-enable fault and the
record included), and every own script passes on it: scan shift, rate
switch, four-state reset, counter simulation, the port clock simulation and
its planted faults, the spare check, the clock report and the floorplan
check. `dcr_lp_half`, the same layout with its power run in half-rate mode,
gives `SIGNOFF PASS` (30 checks), and `scripts/power_compare.py` shows its
power 14.60 mW below `dcr_lp`'s. Releases 1.1 to 1.3 still rebuild to the same routed DEFs
after the flow's changes.

Release 2.0 is **signed off**. A clean clone of commit c655530, with the
locked specification beside it, ran `make signoff`, which rebuilt all six
configurations from an empty build folder and `HOME`: `SIGNOFF PASS` at
`dcr`, `dcr_eco1`, `dcr_spare`, `dcr_meco1` and `dcr_lp_half` (31 checks
each) and at `dcr_lp` (32 checks: lock, frozen outline and pins, goals, the
planted late-enable fault and the record included), and every own script
passes at each level. 54 steps passed, 0 failed, in 188 minutes, and the six
routed DEFs equal those of the tree (`runs/r19_release.rst`). One target of
the revision is missed and listed in `tb/pending`: clock insertion at ss is
3.454 ns (SMPCLK) and 3.479 ns (DSPCLK), within the specification's 3.5 ns
but over release 1.3's 3.349 ns, which the revision was to keep, after three
attempts (run 18).

## Release 1.3

Release 1.3 carries revision 0x03 of the register file: `STATUS` bit 5,
`count_full`, is high while either half of `OVERRUNS` or `DROPS` stands at
0xFFFF, so software that logs the counts sees a stopped count without the
read that would clear it, and `ID` reads 0x4443_5203 (`doc/interface.rst`).
It is built in two levels on release 1.2's routed block:

- `dcr_spare`, the database whose base layers go to tape-out: 146 clusters
  of 17 spare gates, ties and diodes (2,482 cells, 3.27% of the logic area,
  no flop) in free sites whose pins no met1 wire crosses, at most 134 um
  from any logic cell, with extra sets beside both groups of the register
  file's registers (`doc/spares.rst`, `runs/r14_spare.rst`, picture
  `runs/spare.png`). No start cell moved and no wire of release 1.2 changed.
- `dcr_meco1`, revision 0x03 as a metal-only change: the patch is computed
  against `dcr_spare`'s routed netlist, reuses nets that already compute the
  all-ones tests and the read decode, and reconnects six spares of one
  cluster (`eco/meco1/`, `runs/r15_meco1.rst`, picture `runs/meco1.png`).
  No cell was added, removed, moved or resized, base layers, met5 and via4
  are unchanged, and 17 nets were routed again.

The sign-off command gives `SIGNOFF PASS` at `dcr_spare` and `dcr_meco1` in
the tree (30 checks each, with the frozen checks and the goals, which were
committed before each stage's build in the tree; the spare stage had two
trial runs before its plan was committed, as run 14 says).

Release 1.3 is **signed off**. A clean clone of commit a44ec85, with the
locked specification beside it, ran `make signoff`, which rebuilt all four
levels from an empty build folder: `SIGNOFF PASS` at `dcr`, `dcr_eco1`,
`dcr_spare` and `dcr_meco1` (31 checks each, lock and record included), and
every own script passes at each level. 37 steps passed, 0 failed, in 112
minutes, and the four routed DEFs equal those of the tree
(`runs/r16_release.rst`). The planted-fault check of its hand-off
(`make handoff-check-faults RELEASE=1.3`), which run 16 had not run, passed
later on the rebuilt delivery (run 18).

## Release 1.2

Release 1.2 carries revision 0x02 of the register file: `OVERRUNS` and
`DROPS` stop at 0xFFFF instead of wrapping, a read clears the counts that it
returned, and `ID` reads 0x4443_5202 (`doc/interface.rst`, section Error
counters). It is the first functional ECO on the signed-off block, level
`dcr_eco1`: the patches in `eco/` are applied to a copy of the RTL and the
benches, and `flow/eco1.tcl` edits release 1.1's routed database, which make
still builds as released. No register was added. The ECO added 823 cells
and removed 151, moved none, and routed 1,309 nets again; the outline, pins,
macros, placement and clock tree of release 1.1 are unchanged
(`runs/r12_eco1.rst`, picture `runs/eco1.png`).

Release 1.2 is **signed off**. A clean clone of commit a7761ce ran
`make signoff`, which rebuilt both levels from an empty build folder:
`SIGNOFF PASS` at `dcr` and at `dcr_eco1` (30 checks each, every mode and
corner, the record included, and at `dcr_eco1` the frozen check and the
ECO's goals), and every own script passes at both levels: scan shift through
all 16 chains, rate switch, four-state reset, the counter simulation (ECO
level), the clock report and the floorplan check. 17 steps passed, 0 failed
(`runs/r13_release.rst`). Nothing is open.

## Release 1.1

Release 1.1 carries revision 0x01 and is **signed off**. Its figures come
from commit b2b13c6. A clean clone of that commit ran `make signoff`: the
sign-off command gives `SIGNOFF PASS` at level `dcr` (30 checks, every mode
and corner, the record included), and the project's scan shift,
rate-switch, four-state reset, clock and floorplan scripts all pass
(`runs/r11_release.rst`). `signoff/pending` is empty and has been removed.

Release 1.1 closes the one miss of release 1.0 (commit f778197,
`runs/r09_release.rst`), slow-corner clock insertion, which was 3.711 ns on
SMPCLK and 3.700 ns on DSPCLK. Placement now holds the correction unit's
cells beside the average banks, the tree builder aims at a 0.20 ns slew,
and the two rate gates take the `smpclk` pin, so that DSPCLK's root passes
two cells instead of three. That clocking change was reviewed
(`doc/design_review.rst`), and `runs/r10_clock_insertion.rst` records it
with the attempts that did not work. Release 1.0 still builds from its
commit.

## Targets and results

Release 1.1's figures come from run 11, the sign-off of commit b2b13c6,
release 1.2's from run 12, the sign-off of level `dcr_eco1`, release 1.3's
from run 15, the sign-off of level `dcr_meco1` in the tree, release 2.0's
from run 18, the sign-off of level `dcr_lp` in the tree, and release 3.0's
from run 21, the sign-off of level `dcr_compact` at commit 547d20b in the
tree, release 3.1's from run 23 and release 3.2's from run 25, the
sign-offs of level `dcr_compact` in the tree (`runs/README.rst`), unless
another run is named. Releases 1.1 to
2.0 are held to the specification's starting utilization of 44 %; releases
3.0 to 3.2 are held to their own outline at 60 % (*Compact outline* in
`doc/plan.rst`), which replaces that target for `dcr_compact` and
`dcr_compact_half` only.

| target (the specification's) | release 1.1 | release 1.2 | release 1.3 | release 2.0 | release 3.0 | release 3.1 | release 3.2 | source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| refresh within 6,600 DSP cycles after the window closes | 5,942 at most over the bench runs (5,602 in the workload) | the same | the same | the same | the same | the same | the same | bench |
| 10 kHz at full rate at any channel offset | sustained at offsets 0, 2,000, 4,000 and 7,990 words | the same | the same | the same | the same | the same | the same | bench runs `offset*` |
| setup at ss_100C_1v60 with 5% OCV, all modes | +0.856 ns full, +1.962 ns half, +14.449 ns shift | +0.856, +1.959, +14.443 ns | +0.856, +1.527, +14.376 ns | +0.964, +1.018, +13.093 ns | +0.583, +0.914, +14.338 ns | +0.931, +1.006, +13.624 ns | +1.075, +1.075, +13.251 ns | sign-off |
| hold at every corner | +0.051 ns worst (shift, ff_n40C_1v95); +0.106 ns in full and half | +0.051 ns; +0.107 ns | +0.051 ns; +0.107 ns | +0.035 ns; +0.117 ns | +0.062 ns; +0.125 ns | +0.091 ns (full and half, ff); +0.100 ns in shift | +0.045 ns (shift, ff); +0.126 ns in full and half | sign-off |
| scan capture (`test_mode` 1, `scan_en` 0) | setup +0.739 ns (ss_100C_1v60), hold +0.115 ns (ff_n40C_1v95) | the same | the same | setup +0.939 ns, hold +0.127 ns | setup +0.421 ns, hold +0.145 ns | setup +0.830 ns, hold +0.117 ns | setup +0.896 ns, hold +0.139 ns | the flow's own timing |
| SMPCLK and DSPCLK insertion within 3.5 ns | 3.314 and 3.349 ns at the slow corner; 1.79 / 1.81 ns typical, 1.20 / 1.21 ns fast | 3.318 and 3.349 ns; 1.80 / 1.81 ns; 1.20 / 1.21 ns | 3.318 and 3.349 ns at the slow corner | 3.454 and 3.479 ns; 1.88 / 1.87 ns; 1.25 / 1.25 ns | 3.158 and 3.320 ns; 1.69 / 1.79 ns; 1.12 / 1.17 ns | 3.193 and 3.474 ns; 1.74 / 1.84 ns; 1.16 / 1.20 ns | 3.285 and 3.422 ns; 1.77 / 1.82 ns; 1.17 / 1.20 ns | clock report |
| skew within 0.6 ns per domain and at crossings, both rate modes | at most 0.16 ns per domain and 0.14 ns at the crossings (slow corner) | 0.155 and 0.143 ns | 0.155 and 0.143 ns | 0.358 and 0.322 ns | 0.529 and 0.339 ns | 0.474 and 0.242 ns | 0.387 and 0.194 ns | clock report |
| starting utilization 44% (release 3.0: its own 60 %), 1.2:1, long side west | 43.92%, core 2,199.26 x 2,641.12 um held from RTL freeze | the same floorplan | the same floorplan | 43.94%, the same core, pins and pin order | 60.02 % against its own 60 %, core 1,872.66 x 2,246.72 um, release 2.0's pin order | 60.03 % against its own 60 %, release 3.0's core and pins, release 2.0's pin order | 60.14 % against its own 60 %, release 3.0's core and pins, release 2.0's pin order | floorplan check, frozen check |
| signals on met1 to met4, power on met4 and met5 | met; routing, antennas, DRC and LVS pass | the same | the same, met5 and via4 unchanged by the change | met; routing, antennas, DRC and LVS pass | met; routing, antennas, DRC and LVS pass | met; routing, antennas, DRC and LVS pass | met; routing, antennas, DRC and LVS pass | sign-off |
| static IR drop within 3% per rail | 0.226% VDD, 0.231% VSS (4.06 and 4.16 mV) fed at the strap ends, estimate | 0.226%, 0.231% | 0.231% worst | 0.152% VDD, 0.160% VSS (2.73 and 2.88 mV) | 0.143% VDD, 0.140% VSS (2.57 and 2.52 mV) | 0.142 % worst rail (2.56 mV) | 0.147 % worst rail (2.65 mV) | sign-off |
| 200 rate switches in 40,000 cycles, no phase under 6.25 ns, no lost word | 200 switches by cycle 33,396, no phase or period error, 8 windows checked word by word | the same on the patched RTL | the same on revision 0x03 | the same on revision 0x04 | the same on revision 0x04 | the same on revision 0x05 | the same on revision 0x06 | rate-switch simulation |

Power on the full-rate workload is 99.08 mW (release 1.1), 99.12 mW
(release 1.2), 99.12 mW (release 1.3), 75.67 mW (release 2.0),
75.61 mW (release 3.0), 75.47 mW (release 3.1) and 76.00 mW (release 3.2)
at tt_025C_1v80, of which
the SRAMs' Liberty power is 32.9 mW in releases 1.1 to 1.3, 9.40 mW in
releases 2.0 and 3.1 and 9.39 mW in release 3.0, and every level adds the
specification's 5 mW for each of the eight macros (typical SRAM views, so
an estimate). Clock pins see at most 0.118 ns (0.121 ns) of slew at the
typical corner, 0.117 ns in release 2.0, 0.143 ns in release 3.0 and
0.140 ns in release 3.1 and 0.139 ns in release 3.2 (limit 0.150 ns). Coverage is 99.7% of lines and
99.6% of branches at every level; mutants 28 of 30 and 20 of 20 are caught
at every level up to release 3.0, and 28 of 30 and 19 of 20 in release
3.1's sign-off of run 23, whose survivor in the new line comparison was
then caught by a better check of the bench (run 23); release 3.2 gives
28 of 30 and 20 of 20 (run 25).
Release 1.3's half-mode setup slack fell from +1.958 to +1.527 ns because
the new `ID` term lies on the payload crossing into `rsp_rdata[0]` (run 15).
In release 2.0 the worst path of both rate modes is the history's read data
into the register file, whose registers now lie in one group in the west
band (run 18). In release 3.0 the worst full-mode paths lie in the
correction unit's strip (+0.583 ns), and the worst half-mode path is the
register file's error-counter adder (+0.914 ns, the same in full mode);
the history read is no longer among the five worst SMPCLK paths (run 21).
In release 3.1 the worst full-mode path lies in the fit (+0.931 ns) and the
worst half-mode path is again the error-counter adder (+1.006 ns, run 23).
In release 3.2 the worst full-mode path lies in the reference engine's
butterfly (+1.075 ns) and the worst half-mode path is the new restart
count into the sequencer (+1.075 ns, run 25).

## What is closed and what is open

Closed: the full-size RTL with every unit and all eight macros, the reference
model and its cases, the self-checking testbench (twelve runs), gate-level
simulation of the synthesized and the routed netlist, the rate-switch,
four-state reset and scan shift simulations, constraints for the three
sign-off modes and the flow's capture mode, the flow from synthesis to GDS,
and the hand-off package (`make handoff`, with its Liberty checked against
the block's own timing). Equivalence, crossings, timing in every mode and
corner, clock insertion and skew, electrical limits, antennas, power, IR
drop, DRC and LVS pass. For release 1.2 the ECO stage, its frozen check and
its goals, the equivalence of the edited netlist with the patched synthesis
and RTL, the extended bench and the counter simulation pass as well. For
release 1.3 the spare stage and the metal-only stage, their frozen checks
and goals, the spare check and its planted faults, the equivalence of the
reconnected netlist with revision 0x03's synthesis and RTL, the bench with
the 0x03 cases, and the counter simulation with its answer-held assertion
pass. For release 2.0 the whole sign-off of `dcr_lp` and `dcr_lp_half`, in
the tree and from a clean clone with the four older levels (run 19), the
port clock simulation and its planted faults, the planted
late-enable fault of the bench, the power comparison and its planted
reports, and the hand-off with its planted-fault check pass. For release
3.0 the whole sign-off of `dcr_compact` and `dcr_compact_half` with every
own script, the floorplan check at the derivative's 60 % and its failure
against 44 %, the comparison of the five older routed DEFs with their
digests, the power comparison and its planted reports, and the hand-off
with its planted-fault check pass. For release 3.1 the whole sign-off of
`dcr_compact` and `dcr_compact_half`, in the tree and from a clean clone,
with the three new bench checks, the four planted faults and every own
script, passes (runs 23 and 24). For release 3.2 the whole sign-off of
`dcr_compact` and `dcr_compact_half`, in the tree and from a clean clone,
with the four new bench checks, the seven planted faults and every own
script, passes (runs 25 and 26).

Open:

- Releases 1.1 to 3.1 keep the faults that later revisions mend, with the
  workarounds in `doc/integration.rst` (*Known limitations and
  estimates*). In every revision an `smp_rst_n` pulse shorter than the
  interface's minimum (two PCLK and four SMPCLK periods) can let a write
  that ends with `pslverr` take effect (seen in simulation with 0.7 ns).
- Release 3.2's DSPCLK insertion at ss, 3.422 ns, is within the
  specification's 3.5 ns and over the derivative's aim of 3.349 ns, which
  release 3.0 met (`tb/pending`, `compact_insertion`). The latest pin is
  `u_bank_r1` port 1, whose gate lies about 800 um of wire from it.
- Revision 0x04's clock insertion at ss, 3.454 / 3.479 ns, is over release
  1.3's 3.349 ns, which the revision aimed to keep (`tb/pending`,
  `lp_clock_insertion`).
- Release 3.2's DSPCLK skew at ss, 0.387 ns (release 3.1: 0.474 ns),
  misses the derivative's aim of 0.2 ns (`tb/pending`,
  `compact_dspclk_skew`).

Known weaknesses:

- The compact levels' global-route allowance of 250 edges rests on two
  routed samples: about a hundred edges in the placement trial of run 20
  and 161 after the tree's repair in run 25, both cleared by detailed
  routing. Revision 0x06's placements gave 98 to 141 edges at global
  route, where release 3.1 gave 62.
- The compact spare grid puts many clusters where little logic lies
  (68 of 109 in release 3.0); the spare check passes (largest distance
  141.7 um against 150 um in release 3.1).
- The ECO stage's step for early SRAM clock pins sizes its chain of small
  buffers from a delay of 0.15 ns per buffer, measured on one layout (run
  25); a first buffer gave 0.08 ns there, so a chain can fall short of the
  window.
- The bench's checks of revision 0x06 leave out a restart whose
  `avg_restart` meets the start of a measurement pass in the same DSP cycle
  (mended after a reviewer's sweep of the write time found it), restarts at
  half rate and two restarts inside one window. skip_pairing rests on the
  RTL's refresh time to skip every other reference window and fails if no
  window is skipped.
- The sign-off's extraction gave about 0.15 ns less hold on the scan inputs
  and up to a quarter more slew on the scan-enable tree than the flow's.
  Release 3.0's ECO stage covers that with margins (run 21); the gap is not
  understood further.
- The compact levels' clock-pin slew at tt is 0.143 ns (release 3.0),
  0.140 ns (release 3.1) and 0.139 ns (release 3.2) against the limit of
  0.150 ns; the rise from release 2.0's 0.117 ns was not analysed.
- A layout stage stopped part way can leave an output that make takes as
  new. A stopped view session left release 3.0's fast shift-mode model
  from an older layout beside the new full-mode model, and the hand-off's
  Liberty check failed on it (0.068 ns against flat timing) until the view
  was rebuilt; the view script now names its models only at its end. The
  other stages were not reviewed for the same fault.
- Revision 0x04's plan predicted power (75.78 mW, measured 75.67 mW) but
  gave no figure for timing, only that it would stay within the tree's
  spread; the worst setup path moved to the history's read data into the
  register file (+0.965 ns full, +1.018 ns half), and DSPCLK skew rose from
  0.155 to 0.358 ns.
- The port gates are checked against the SRAMs' functional model. A real
  macro whose clock stops after a read may not hold its output as the model
  does, since its timing view gives no output hold, and a reset that asserts
  inside a gate's setup window is neither timed nor simulated.
- The SRAM saving rests on the views' per-edge energy and the workload's
  port duties; on a steady 10 kHz schedule the saving is smaller (about
  15 mW by the plan's estimate, not measured).

- Revision 0x02 has corners that the handshake cannot avoid, named in
  `doc/interface.rst` (Error counters): with `presetn` while `pready` is
  high for a counter read, or within one PCLK cycle after it, the clear may
  or may not happen, so the counts that the read returned can be lost or
  returned again, and a count that reads 0xFFFF does not count events
  between that read and its clear. In test mode a `presetn` pulse shorter than one SMPCLK cycle can
  clear the counts of an abandoned read; only the counter simulation covers
  that case, at the register file's own input.
- The counters' registers lie in two groups 1.2 mm apart, where release
  1.1's placement put them, so the ECO's carry chains cross the die. The
  repair rebuilt that logic to meet setup, so the routed cells are not a
  copy of the patched synthesis; the sign-off's equivalence check proves
  them equal. The ECO's path into `overruns_r` now lies among the five
  worst of half mode (+2.036 ns).
- The clear relies on `rsp_rdata` still holding the answer when the clear
  state comes. From revision 0x03 on the counter simulation asserts it and
  fails on a planted change (`tests/faults/regs_rsp_rdata_unheld.patch`),
  but the sign-off bench sees such a change only through wrong counts.
  Four planted faults of the counter logic (the `p_live` test of the clear
  state dropped, the event of the clear cycle dropped, `DROPS` wrapping, a
  wrong all-ones test at the clear) fail only the counter simulation, not
  the sign-off bench, and no mutant of either draw tried fell in the new
  counter logic.
- The ECO plan keeps the routed logic of a register only where a SAT proof
  (`z3`) shows its next state unchanged; any other answer copies the new
  cone. Its removed cells are listed in the frozen table of
  `signoff/dcr_eco1.toml`, and `make signoff` checks that the two lists
  agree, so a rebuilt base with other names stops there.
- Revision 0x03: the sign-off bench cannot fill a count (each event costs a
  window of 2,048 words), so `count_full` high is checked only by the
  counter simulation, and a mutant there could survive the sign-off's draw.
  A form of `count_full` taken from the masked all-ones tests of the clear
  passes every bench; it differs only in the clear cycle, in which no
  `STATUS` answer is formed, which is reasoned, not proved. A `STATUS` read
  shows a count that fills after the answer was formed only at the next
  read.
- The metal-only plan predicted 2.10 ns of setup slack at `rsp_rdata[0]` on
  placement parasitics; sign-off measured +1.526 ns on the half-mode
  payload crossing, a miss of 0.57 ns against the prediction (limits met).
  The spare plan predicted a largest distance of 127 um to a cluster; 134
  um was measured (limit 150).
- The spare mix has no flop, so a later fix that needs state costs base
  layers. The clusters beside the register file are the only ones with
  double sets; a fix elsewhere has one cluster within about 150 um.
- In releases 1.1 to 1.3 the register file's registers lie in two groups
  1.2 mm apart; revision 0x03 needed no wire between them because revision
  0x02's ECO had brought the all-ones test of `overruns_r` to the west
  group. Release 2.0 places them in one group.
- DRC and LVS take the SRAMs as black boxes, and their timing and power
  rest on the kit's typical views, so those figures are estimates.
- Slow-corner insertion has 0.15 ns of margin, and the tree is sensitive to
  the placement. Each change of the RTL gives a new synthesis and tree, which
  moved insertion by 0.1 to 0.15 ns in run 10, so a later change must rerun
  `make clock-report`.
- Global route before the tree leaves 7 edges one track over the adjusted
  capacity by the average banks' pins (0 in release 1.0). Detailed routing
  clears them.
- The sign-off's comparison of the routed netlist with the RTL leaves 713 of
  its 18,437 compare points to 64 random runs of 20,000 cycles (693 in run
  09, 473 at level `dcr_eco1` in run 12): products, sums and CORDIC steps of the butterflies, the correction
  unit and the fit, bank parities and one SRAM chip select. Every
  equivalence check holds `scan_en` low, so the scan path rests on the scan
  shift simulation and the shift timing (`doc/verification.rst`, section
  Limits of the equivalence checks).
- Two mutants survive (the sequencer's wait for the reference pass and the
  twiddle capture enable), argued from the RTL in `runs/r07_mutants.rst` and
  `doc/verification.rst` but not proved.
- Scan capture is timed by the flow, not by the sign-off command, whose
  locked modes are `full`, `half` and `shift`. The router's own antenna
  check is backed by OpenROAD's (see `tools/README.rst`).

## Hand-off

`make handoff` (`handoff.mk`) builds release 3.2's delivery under
`build/handoff-3.2` from the compact block with its spares (Liberty within
0.027 ns of flat timing, worst +0.0267 ns in half mode at ss, run 25;
release 3.0's is built at commit 547d20b and release 3.1's at commit
fd6dc3a), and
`make handoff RELEASE=2.0`, `RELEASE=1.3`, `RELEASE=1.2` or `RELEASE=1.1`
an earlier release's under `build/handoff-2.0` and so on. Release 3.0's
Liberty lies within 0.034 ns of the block's flat timing at every corner
and mode (worst +0.0334 ns, half mode at ss on `scan_out[9]`), and
`make handoff-check-faults` passes on it (a shifted and a dropped arc, two
swapped chain flops; run 21 in the tree, run 22 in the release clone).
Release 2.0's lies within 0.034 ns as well (run 18). Each
holds: GDS, abstract LEF, Liberty at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 (and a shift-mode model at each), the netlist with and without
power pins, SPEF at each corner, the SDC of each mode written from the routed
database, the timing and IR reports, the clock report, the scan chain
description and a manifest. `doc/integration.rst` is what chip integration
reads.

## Layout of the repository

| folder | content |
| --- | --- |
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), verification (`verification.rst`), spare cells (`spares.rst`), the low-power revision (`low_power.rst`), integration notes and the design review |
| `rtl/` | the RTL of release 1.1, which the lock holds, one module per file; SRAMs, clock gates, clock selects and synchronizers behind wrappers |
| `model/` | the bit-exact reference model, the case generator and its self-checks |
| `tb/`, `tests/` | the self-checking testbench, SRAM and cell models for simulation, test cases, the rate-switch, reset and scan shift simulations, planted faults |
| `constraints/` | the SDC for the modes `full`, `half` and `shift`, and the flow's `capture` mode |
| `flow/` | the layout flow, one Tcl script and one settings file per stage |
| `scripts/` | the floorplan check, the clock report and breakdown, the IR feed points, the hand-off checks, the ECO plans, the spare placement and check, and the layout pictures |
| `eco/` | release 1.2's patches to the RTL, the bench and the tests, applied in name order to a copy under `build/eco1/src`; `eco/meco1/` release 1.3's, applied after them under `build/meco1/src`; `eco/lp/` revision 0x04's, applied after both under `build/lp/src`; `eco/rev05/` revision 0x05's and `eco/rev06/` revision 0x06's, applied after all three under `build/rev06/src` |
| `signoff/` | the sign-off configurations of the eight configurations and the specification's locked limits |
| `tools/` | everything that names a tool: the make include, the synthesis script, the equivalence job and the tool versions (`tools/README.rst`) |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. Synthesis, layout, simulation and equivalence
use the tools named in `tools/README.rst`; OpenROAD, KLayout, Verilator,
Python 3 with NumPy and the SAT solver `z3` (for the ECO plans) do the rest. The kit is sky130A in `$PDK_ROOT`.

## Running

    make ci          # the CI test command, within 20 minutes: model, cases, revision 0x06's function sign-off and own simulations, the compact flow to global route with the floorplan check, equivalence and early sign-off
    make rev06-src rev06-synth     # release 3.2: revision 0x06's copy under build/rev06/src, and its synthesis
    make compact-grt               # release 3.2: the compact outline to global route
    make compact-layout compact-signoff-run compact-half-signoff-run   # release 3.2: to GDS, and its two sign-offs
    make compact-sizing-trial      # the half-mode sizing trial on the compact block, into build/compact_sizing, with the sign-off's slack, electrical and power checks
    make signoff     # release 3.2 from a clean checkout: both configurations with the whole sign-off and the own scripts, release 2.0's routed block (the pin-order reference) against its digest, and a count of the steps
    make handoff     # release 3.2's delivery for chip integration (RELEASE=2.0, 1.3, 1.2 or 1.1 for an earlier one)

Releases 1.1 to 3.1 keep their frozen layouts. Their stages, ECO scripts
and patches stay in the tree (`make grt`, `make eco1`, `make spare`,
`make meco1`, `make lp-layout` and their sign-off runs), outside
`make signoff` and CI. `make signoff` at commit 547d20b rebuilds and signs
off all eight configurations of releases 1.1 to 3.0 as released (run 22),
and `make handoff` there gives release 3.0's delivery; at commit fd6dc3a
they build and sign off release 3.1 (run 24).

The block is one flat level, so the sign-off's timing of the block is its flat
timing and no separate flat run exists.

`build/` holds every result and is never committed.
