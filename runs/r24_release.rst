Run 24: release 3.1 signed off from a clean clone
=================================================

A clean clone of commit 8f1db59, with the locked specification beside it,
ran ``make signoff`` with an empty build folder and an empty ``HOME``, and
then ``make handoff`` and ``make handoff-check-faults`` in the same clone::

   git clone <repository> main
   cd main
   env -i PATH=$PATH HOME=<empty folder> PDK_ROOT=/opt/pdk \
     PYTHON_EXE=/opt/eda/bin/python3 BUILD_CACHE=<empty folder> make signoff
   env -i ... make handoff
   env -i ... make handoff-check-faults

From this commit on, ``make signoff`` builds and signs off release 3.1
alone: revision 0x05's synthesis and layout at ``dcr_compact`` and
``dcr_compact_half``, with release 2.0's routed block rebuilt beside it as
the pin-order reference and checked against its release run's digest.
Times (UTC) of the driving script::

   start 08:17:59
   signoff rc=0 10:21:10
   handoff rc=0 10:37:12
   handoff-check-faults rc=0 10:37:17

The end of the sign-off log::

   SIGNOFF PASS dcr_compact: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dcr_compact_half: 31 passed; not applicable: rebuilt, levels, faults
   18 passed, 0 failed, of 18 steps

With the lock beside the clone both configurations ran the lock check (0
of 133 locked files missing or changed), and the record check compared 16
of 16 figures with run 23's rows. The layouts built in 13 minutes; the two
sign-offs, one after the other, took about 75 and 47 minutes. The routed
DEF of release 3.1 (sha256 b18f54e8...) and its block before the spares
(e2518316...) are byte for byte those signed off in the tree in run 23, and
release 2.0's routed DEF equals its recorded digest (cb031448...).

The figures are run 23's: setup +0.931 / +1.006 / +13.624 ns at ss, hold
+0.091 ns, power 75.47 mW on the full-rate workload and 60.42 mW on the
half-rate run (15.05 mW, 19.9 %, below), insertion 3.193 / 3.474 ns at ss.
Mutants: 28 of 30 (the two survivors argued in run 7) and 20 of 20 in
control logic, so the line comparison's survivor of run 23 is caught. The
four planted faults are caught by the bench. Every own step passed: IR
feed points, spare check and its planted faults, scan shift through 16
chains, rate switch, four-state reset, counter simulation, port clock
simulation and its planted faults, clock report, floorplan check at 60 %
and its failure against 44 %, and the power comparison with its planted
reports.

Hand-off of release 3.1 in the same clone: ``make handoff`` wrote 447
files under ``build/handoff-3.1`` with a manifest on commit 8f1db59 and a
clean tree. The Liberty lies within 0.041 ns of flat timing in every mode
and corner (worst +0.0401 ns, half mode at ss on ``scan_out[5]``), the
chain description holds 16 chains with all 5,969 scan flops, and ``make
handoff-check-faults`` caught its three planted faults::

   PASS 16 chains from the scan_in ports hold 5969 of the netlist's 5969 scan flops
   PASS arc_shifted: FAIL full ss_100C_1v60 against arc_shifted.lib: 902 port timings, worst difference +0.1992 ns ...
   PASS arc_dropped: FAIL full ss_100C_1v60 against arc_dropped.lib: 900 port timings, ... 2 missing arcs ...
   PASS swapped_chains: FAIL chain 3 differs from the list at position 5 ...

Later commits change only the README, the documents and the run records.
