Run 26: release 3.2 signed off from a clean clone
==================================================

A clean clone of commit b00cff6, with the locked specification beside it,
ran ``make signoff`` with an empty build folder and an empty ``HOME``, and
then ``make handoff`` and ``make handoff-check-faults`` in the same clone::

   git clone <repository> main
   cd main
   env -i PATH=$PATH HOME=<empty folder> PDK_ROOT=/opt/pdk \
     PYTHON_EXE=/opt/eda/bin/python3 BUILD_CACHE=<empty folder> make signoff
   env -i ... make handoff
   env -i ... make handoff-check-faults

``make signoff`` builds and signs off release 3.2: revision 0x06's
synthesis and layout at ``dcr_compact`` and ``dcr_compact_half``, with
release 2.0's routed block rebuilt beside it as the pin-order reference and
checked against its release run's digest. Times (UTC) of the driving
script::

   start 18:39:41
   signoff rc=0 21:02:27
   handoff rc=0 21:15:53
   handoff-check-faults rc=0 21:15:56

The end of the sign-off log::

   SIGNOFF PASS dcr_compact: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dcr_compact_half: 31 passed; not applicable: rebuilt, levels, faults
   18 passed, 0 failed, of 18 steps

The layouts built in 21 minutes, and the own scripts of ``dcr_compact``
took 5 minutes more. The sign-off of ``dcr_compact`` took 63 minutes and
that of ``dcr_compact_half`` 53 minutes, one after the other. With the lock
beside the clone both configurations ran the lock check (0 of 133 locked
files missing or changed), and the record check compared 16 of 16 figures
with run 25's rows. The seven planted faults of ``dcr_compact`` were all
caught.

The routed DEF of release 3.2 (sha256 064e4a27...) and the block before the
spares (38b1c1cf...) are byte for byte those signed off in the tree in run
25, and release 2.0's routed DEF equals its recorded digest (cb031448...).
Of the 107 figures in each sign-off report, every one equals run 25's
except the RTL simulation's run time.

The figures are therefore run 25's: setup +1.075 / +1.075 / +13.251 ns at
ss, hold +0.045 ns (shift, ff), power 76.00 mW on the full-rate workload
and 60.67 mW on the half-rate run (15.34 mW below), insertion 3.285 /
3.422 ns at ss, 40,681 cells from synthesis and 529,420 um2 of placed
cells. Every own step passed: IR feed points, spare check and its planted
faults, scan shift through 16 chains, rate switch, four-state reset,
counter simulation, port clock simulation and its planted faults, clock
report, floorplan check at 60 % and its failure against 44 %, and the
power comparison with its planted reports.

Hand-off of release 3.2 in the same clone: ``make handoff`` wrote 448
files under ``build/handoff-3.2`` with a manifest on commit b00cff6 and a
clean tree. Its Liberty lies within 0.027 ns of flat timing in every mode
and corner (worst +0.0267 ns, half mode at ss on ``scan_out[5]``), the
chain description holds 16 chains with all 6,042 scan flops, and ``make
handoff-check-faults`` caught its three planted faults::

   PASS arc_shifted: FAIL full ss_100C_1v60 against arc_shifted.lib: 902 port timings, worst difference +0.1994 ns ...
   PASS arc_dropped: FAIL full ss_100C_1v60 against arc_dropped.lib: 900 port timings, ... 2 missing arcs ...
   PASS swapped_chains: FAIL chain 3 differs from the list at position 5 ...

The commits after b00cff6 change only the documents, the README and the
run records.
