Run 22: release 3.0 signed off from a clean clone
=================================================

A clean clone of commit 122b959 ran ``make signoff`` with an empty build folder and an empty ``HOME``, and
then ``make handoff`` and ``make handoff-check-faults`` in the same clone::

   git clone <repository> main
   cd main
   env -i PATH=$PATH HOME=<empty folder> PDK_ROOT=/opt/pdk \
     PYTHON_EXE=/opt/eda/bin/python3 BUILD_CACHE=<empty folder> make signoff
   env -i ... make handoff
   env -i ... make handoff-check-faults

The run took 276 minutes for ``make signoff`` and 7 more for the hand-off.
Times (UTC) of the driving script::

   start 16:24:23
   signoff rc=0 21:00:28
   handoff rc=0 21:07:25
   handoff-check-faults rc=0 21:07:26

The end of the sign-off log::

   SIGNOFF PASS dcr: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS dcr_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dcr_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dcr_meco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dcr_lp: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS dcr_lp_half: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dcr_compact: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS dcr_compact_half: 30 passed; not applicable: lock, rebuilt, levels, faults
   72 passed, 0 failed, of 72 steps

Every configuration gives ``SIGNOFF PASS``, and the record check of each
compares its figures with ``runs/signoff.csv`` (at ``dcr_compact`` 16 of 16
items). The run had no copy of the locked specification beside the clone,
so the sign-off's lock check was not applicable in it; in the same clone
with the locked specification beside it, ``signoff lock`` gave LOCK PASS
(133 files) and ``signoff run --only lock`` passed at ``dcr_compact`` and
``dcr_compact_half`` (3 of 3 items each). The lock check passed at both in
the tree's sign-off of run 21.

Figures of this run's reports, setup at ss_100C_1v60 and the worst hold:

======================  ===========  ==========================  =========
level                   power (mW)   setup full / half / shift   hold (ns)
                                     (ns)
======================  ===========  ==========================  =========
``dcr``                 99.08        +0.856 / +1.962 / +14.449   +0.051
``dcr_eco1``            99.12        +0.856 / +1.959 / +14.443   +0.051
``dcr_spare``           99.13        +0.856 / +1.958 / +14.446   +0.051
``dcr_meco1``           99.12        +0.856 / +1.527 / +14.376   +0.051
``dcr_lp``              75.67        +0.964 / +1.018 / +13.093   +0.035
``dcr_lp_half``         61.07        as ``dcr_lp``
``dcr_compact``         75.61        +0.583 / +0.914 / +14.338   +0.062
``dcr_compact_half``    60.46        as ``dcr_compact``
======================  ===========  ==========================  =========

These are the figures of runs 11 to 21. The compact block's routed DEF
(sha256 27d054f8...4623) and its block before the spares (a3b2d0bb...5388)
are byte for byte those signed off in the tree in run 21. The own steps of
release 3.0 pass: the IR feed points equal the committed ones, the spare
check and its five planted faults, scan shift through 16 chains, rate
switch, four-state reset, counter simulation, port clock simulation, the
clock report at three corners, the floorplan check at 60 % and its failure
against 44 %, and the power comparison (half rate 15.16 mW, 20.0 %, below
full rate) with its four planted reports.

The five released routed DEFs, compared by the step ``released-defs``
with the full digests of ``tools/released_defs.sha256``::

   PASS synthesis: gatesyn 0.19.0 source=058d8684d804 build=rules
   PASS layout: laypnr 0.25.0 source=a6fef608b6be build=plain
   PASS build/final/dcr.def: 4c00b192bd46bccde611445c0ed90d2b9e36c4488a6c950a48ed630b5aa06f52
   PASS build/eco1/final/dcr.def: d00602af6260a9d539b7085379f8dc1f741b58a73ce68688b5d7a8d738694c12
   PASS build/spare/final/dcr.def: 1f9c62ebbfc75c1d8906cf17ccc619748be58e274d01fcc5fea1cfcdd7405ea6
   PASS build/meco1/final/dcr.def: a5ff68a9e9f45b99bb4208c1cf5f47c4e5495b51cc9a44dbd85d02fa442860ac
   PASS build/lp/spare/final/dcr.def: cb031448341eabf5234981382c4302bb21f006b5599c2caf7b50d939ce9b6b8b

Hand-off of release 3.0 in the same clone (``make handoff``, 447 files,
manifest on commit 122b959 with a clean tree, then ``make
handoff-check-faults``), its Liberty and scan lines::

   PASS full SMPCLK insertion: 3.158 ns at u_capture.lane[0].win_start[29]$_DFFE_PP0P_/CLK (limit 3.50)
   PASS full DSPCLK insertion: 3.320 ns at u_bank_m1.u_macro/clk1 (limit 3.50)
   PASS full crossing skew: 0.311 ns, SMPCLK 1256 registers 2.965 to 3.158 ns, DSPCLK 719 registers 2.847 to 3.165 ns (limit 0.60)
   PASS half SMPCLK insertion: 3.158 ns at u_capture.lane[0].win_start[29]$_DFFE_PP0P_/CLK (limit 3.50)
   PASS half DSPCLK insertion: 3.292 ns at u_bank_m1.u_macro/clk1 (limit 3.50)
   PASS half crossing skew: 0.339 ns, SMPCLK 1256 registers 2.965 to 3.158 ns, DSPCLK 719 registers 2.819 to 3.137 ns (limit 0.60)
   0 failed
   PASS full SMPCLK insertion: 1.687 ns at u_capture.lane[1].win_start[1]$_DFFE_PP0P_/CLK (limit 3.50)
   PASS full DSPCLK insertion: 1.786 ns at u_bank_m1.u_macro/clk1 (limit 3.50)
   PASS full crossing skew: 0.171 ns, SMPCLK 1256 registers 1.576 to 1.687 ns, DSPCLK 719 registers 1.516 to 1.710 ns (limit 0.60)
   PASS half SMPCLK insertion: 1.687 ns at u_capture.lane[1].win_start[1]$_DFFE_PP0P_/CLK (limit 3.50)
   PASS half DSPCLK insertion: 1.774 ns at u_bank_m1.u_macro/clk1 (limit 3.50)
   PASS half crossing skew: 0.183 ns, SMPCLK 1256 registers 1.576 to 1.687 ns, DSPCLK 719 registers 1.505 to 1.698 ns (limit 0.60)
   0 failed
   PASS full SMPCLK insertion: 1.123 ns at u_capture.lane[1].win_start[1]$_DFFE_PP0P_/CLK (limit 3.50)
   PASS full DSPCLK insertion: 1.174 ns at u_bank_m1.u_macro/clk1 (limit 3.50)
   PASS full crossing skew: 0.120 ns, SMPCLK 1256 registers 1.044 to 1.123 ns, DSPCLK 719 registers 1.004 to 1.132 ns (limit 0.60)
   PASS half SMPCLK insertion: 1.123 ns at u_capture.lane[1].win_start[1]$_DFFE_PP0P_/CLK (limit 3.50)
   PASS half DSPCLK insertion: 1.168 ns at u_bank_m1.u_macro/clk1 (limit 3.50)
   PASS half crossing skew: 0.127 ns, SMPCLK 1256 registers 1.044 to 1.123 ns, DSPCLK 719 registers 0.997 to 1.125 ns (limit 0.60)
   0 failed
   PASS 16 chains from the scan_in ports hold 5956 of the netlist's 5956 scan flops
   PASS build/compact/place/scan_chains.txt lists 16 chains, the netlist has 16
   0 failed
   PASS full ss_100C_1v60 against dcr_ss_100C_1v60.lib: 902 port timings, worst difference -0.0051 ns at early scan_out[7] smpclk rise rise, 0 over 0.050
   PASS half ss_100C_1v60 against dcr_ss_100C_1v60.lib: 902 port timings, worst difference +0.0334 ns at late scan_out[9] smpclk rise rise, 0 over 0.050 
   PASS shift ss_100C_1v60 against dcr_shift_ss_100C_1v60.lib: 932 port timings, worst difference -0.0037 ns at early scan_out[11] scanclk rise fall, 0 o
   PASS full tt_025C_1v80 against dcr_tt_025C_1v80.lib: 902 port timings, worst difference +0.0025 ns at late scan_out[12] smpclk rise fall, 0 over 0.050
   PASS half tt_025C_1v80 against dcr_tt_025C_1v80.lib: 902 port timings, worst difference +0.0143 ns at late scan_out[0] smpclk rise fall, 0 over 0.050 
   PASS shift tt_025C_1v80 against dcr_shift_tt_025C_1v80.lib: 932 port timings, worst difference +0.0022 ns at late scan_out[12] scanclk rise fall, 0 ov
   PASS full ff_n40C_1v95 against dcr_ff_n40C_1v95.lib: 902 port timings, worst difference -0.0019 ns at early res_data[43] smpclk rise fall, 0 over 0.05
   PASS half ff_n40C_1v95 against dcr_ff_n40C_1v95.lib: 902 port timings, worst difference +0.0081 ns at late scan_out[2] smpclk rise rise, 0 over 0.050 
   PASS shift ff_n40C_1v95 against dcr_shift_ff_n40C_1v95.lib: 932 port timings, worst difference +0.0022 ns at late scan_out[11] scanclk rise fall, 0 ov
   PASS arc_shifted: FAIL full ss_100C_1v60 against arc_shifted.lib: 902 port timings, worst difference +0.1991 ns at setup dig_valid smpclk rise rise, 2
   PASS arc_dropped: FAIL full ss_100C_1v60 against arc_dropped.lib: 900 port timings, worst difference -0.0051 ns at early scan_out[7] smpclk rise rise,

Later commits of the tree (the view script that names its timing models
only at the end of its session, and the ECO stage's optional sizing with
its trial variant) were not part of this run. In the tree, with both, the
compact block's routed DEFs and its views rebuilt byte for byte, and the
five released layouts rebuilt to the digests above (``make released-defs``,
all seven items passing).
