Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it by hand. A second round of cases was
worked later against the specification. Every finding below is fixed in
*Wincanton-DCR implementation plan* and *Wincanton-DCR interface*. The last column names the test or
run that covers it. Testbench runs are the ``+test=`` entries of
``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - The pin-to-DSPCLK path through an input buffer, a divider register, a
       matched delay, a clock gate, an OR and a scan select takes 2.0 to 2.4 ns
       at the slow corner, so insertion exceeds 3.5 ns with a 2.0 ns tree.
     - serious
     - DIV2 is a divide-by-two clock gate on SMPCLK, DSPCLK the OR of two gates
       on one root behind a single scan select; about 1.5 ns to the root.
     - ``make clock-report`` (``scripts/clock_report.tcl``) after the clock
       tree, at every corner in both rate modes
   * - Lockstep engines with the measurement burst 2,000 words after the
       reference keep the reference banks busy past the next reference window,
       so every other refresh is skipped.
     - serious
     - Each engine starts when its own window closes; a refresh pairs with the
       latest finished reference result.
     - runs ``offset0``, ``offset2000``, ``offset4000``, ``offset7990``
   * - A full-to-half switch inside a window with a stopping DSPCLK leaves a
       capture backlog that never drains, and strobes crossing during the stop
       are lost or doubled.
     - serious
     - Both gates sit on SMPCLK and latch in the same low phase; the
       ``dsp_edge_next`` flag qualifies every transfer; aligned pairs in the
       gearbox.
     - rate-switch simulation ``tests/rate_switch``
   * - Twiddle loading at half rate drops about half of the one-cycle writes,
       and one-cycle status events are counted twice.
     - serious
     - Strobes into DSPCLK are ANDed with ``dsp_edge_next``; DSPCLK pulses are
       taken only after a DSPCLK edge (``dsp_edge_now``).
     - run ``half`` (table loaded at half rate)
   * - An APB write raises the request and ``smp_rst_n`` asserts; the request
       stays high and the stale write is applied after release.
     - serious
     - Either reset clears both halves of the handshake; a request rises only
       with the acknowledge low; ``pslverr`` until the DSPCLK reset is
       released.
     - runs ``smp_reset``, ``p_reset``
   * - A 0 shifted into the output stage of the reset synchronizer clears the
       domain in mid-shift.
     - serious
     - Reset bypass in test mode; shift constraints hold the reset pins
       inactive.
     - scan shift simulation ``make scan-sim``
   * - Root selects that follow ``test_mode`` run scan capture on SCANCLK
       through paths no mode times.
     - serious
     - SCANCLK is selected only with ``test_mode`` and ``scan_en``; the
       full-rate gate is on in test mode, so capture runs on the functional
       clocks.
     - the flow's ``capture`` mode timing and hold repair
       (``constraints/dcr_capture.sdc``); capture cycle in ``make scan-sim``
   * - 40 um channels leave about 43 met2 tracks between banks for 42 to 48
       signals and the clock pins.
     - serious
     - 60 um channels on every macro edge that faces a macro or carries pins.
     - first global route congestion map; ``scripts/check_floorplan``
   * - Lines k and 1,024 - k share a bank for about a third of k, so one read
       port needs 341 cycles a pass.
     - minor
     - The partner line is read through port 0; sums are taken during the
       pass.
     - figure ``refresh_dsp_cycles`` of run ``workload``
   * - 2,048 word addresses for 512 twiddle entries.
     - minor
     - Byte addresses, entry i at 0x800 + 4i, ``paddr[1:0]`` ignored.
     - runs ``regs``, ``half``
   * - After an overrun the prediction pointed at the missed slot; the first
       refresh had no peak to start from.
     - minor
     - The prediction advances a period per skipped window; a whole-period
       search after reset.
     - runs ``overrun``, ``workload`` (starts from reset)
   * - A one-word move of either window start turns line k by k / 1,024 turn;
       at k = 512 two refreshes add as +A and -A and the average cancels.
     - serious
     - The change in the window offset since the average began is added to
       the rotation (``delta``), and the fit refers its delay to the offset at
       the average's start (``d0``).
     - run ``lost_jitter`` (case ``jitter``)
   * - A lost centerburst is followed by noise peaks and never found again
       without a reset.
     - serious
     - A window whose peak is below ``THRESHOLD`` sends its channel back to the
       whole-period search; ``CTRL.search`` and ``PERIOD`` writes restart it;
       records are marked invalid until both channels are locked.
     - run ``lost_jitter`` (case ``lost``), run ``regs``
   * - ``presetn`` asserting during a write clears the SMPCLK handshake
       asynchronously inside a configuration register's setup window.
     - serious
     - Each side learns of the other's reset through a two-flop synchronizer
       and clears its half synchronously; payload registers have no reset.
     - run ``p_reset``; crossing check of the sign-off
   * - Coherent averages have no start, length or clear and wrap after about
       65,536 refreshes; the SRAM holds power-up values.
     - serious
     - ``AVG_LENGTH`` up to 65,536; the first refresh of every average
       overwrites the sums; the fit uses the averaged phase.
     - runs ``workload`` (``AVG_LENGTH`` 4), ``lost_jitter`` (8)
   * - A twiddle write while the engines are busy leaves ``pready`` low until
       idle, which may never come at 10 kHz.
     - serious
     - A table access while not idle ends at once with ``pslverr``;
       ``STATUS.idle`` and ``CTRL.enable`` let software wait or stop.
     - run ``regs``
   * - A new record that meets an unread one has no defined outcome.
     - serious
     - The record on offer holds; one more waits; a third is dropped whole and
       counted in ``DROPS``; processing never stalls.
     - run ``backpressure``

Review of the DSPCLK root
-------------------------

The slow-corner insertion limit was the last target missed at release 1.0.
Moving the rate gates from the SMPCLK select's output to the ``smpclk`` pin,
with SCANCLK reaching DSPCLK through a gate of its own, takes the scan select
off DSPCLK's path. That change to the clocking was reviewed before it went
into the RTL, independently of its design and from the specification, the
plan and the proposal alone. The cases below were worked by hand, in a
zero-delay simulation of the clock generation built from the kit's cell
models, and with static timing of that netlist at the slow and fast
corners. The proposal was then changed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - The proposed SCANCLK gate is a latch-based clock gate on ``scanclk``.
       In mission mode a test pin that idles high never opens its latch, so
       the latch keeps its power-up state, and DSPCLK is unknown or stuck
       high.
     - serious
     - SCANCLK passes an AND with the shift select (``test_mode`` and
       ``scan_en``) instead, whose output is low in every other mode.
     - ``make reset-x`` with ``scanclk`` held high, which checks that no
       block clock is unknown; it failed on the proposal
   * - With the rate gates on the pin and forced open by ``scan_en``, DSPCLK
       in shift is ``smpclk`` ORed with SCANCLK, so a digitizer clock that
       runs or idles high during shift corrupts the DSPCLK chains.
     - minor
     - Both rate gates are closed in shift (enable ANDed with the inverted
       shift select, test enable tied low).
     - scan shift simulation with ``smpclk`` running during shift; it failed
       on the proposal (381 of 1,260 shifted bits wrong)
   * - The half-rate gate's enable, launched by SCANCLK in shift, reaches a
       gate clocked by ``smpclk``, which has no clock in shift mode, so its
       gating check is unconstrained.
     - minor
     - Removed by the fix above: the enable is constant in shift.
     - check of unconstrained endpoints at global route (``make ci``)

Cases worked that held: rate switching (both gates still latch in the same
``smpclk`` low phase, shortest DSPCLK phase 6.25 ns over 200 switches),
``dsp_edge_next`` against every DSPCLK edge, the gating checks of the rate
gates (hold 1.39 ns and setup over 7 ns), capture with the full-rate gate
forced on, entry into and exit from shift with every clock low, resets in
test mode, and the crossing skew, since the DSPCLK root now trails the
SMPCLK root by 0.18 ns instead of 0.57 ns. Tree latencies after layout were
not part of the review. They are in ``runs/r10_clock_insertion.rst``.

Review of the error counters of revision 0x02
---------------------------------------------

Release 1.2 makes ``OVERRUNS`` and ``DROPS`` saturate and clear on read, as
an ECO on the routed block of release 1.1. The change and its RTL were
reviewed independently of their design, from the specification, the change
as specified, the interface of revision 0x01 and the changed register file
with the APB side and the synchronizers. The cases were worked cycle by cycle
with both clocks and each synchronizer resolving a cycle early or late, and
in a simulation of the APB side and the register file together in which the
SMPCLK phase was swept in 1.25 ns steps and ``presetn`` in 0.5 ns steps, with
pulses from 0.5 to 100 ns. No static timing, gate-level simulation or
equivalence check was part of the review, and the simulation had no
metastability model. No serious fault was found. Each minor finding is a
corner that the interface now names, and none needed a change of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - ``presetn`` asserted while ``pready`` is high for a read of the
       counts: ``prdata`` has taken the data, the SMPCLK side sees the
       request fall with ``p_live`` still high and clears, but the master,
       reset with the APB side, may never take the data. All counts of that
       read are lost.
     - minor
     - Inherent to the handshake, which cannot tell whether the master
       samples ``prdata`` a PCLK cycle later. Named in *Wincanton-DCR
       interface*, section *Error counters*.
     - ``make eco1-counters``, ``presetn`` swept across the end of a read
   * - ``presetn`` within about one PCLK cycle after a read of the counts has
       completed: ``p_live`` falls by the clear cycle, the clear is skipped
       and the next read returns the same counts again.
     - minor
     - The other side of the same uncertainty, placed at the master's
       sampling edge. Named in *Error counters*.
     - ``make eco1-counters``, ``presetn`` sweep
   * - A count read as 0xFFFF: events between the answer and the clear are
       masked by the saturation, so the next read returns 0, not 1.
     - minor
     - At most one window of about ten SMPCLK cycles per read, only once a
       count has stopped. Keeping those events would need a register. Named
       in *Error counters*.
     - ``make eco1-counters``, saturation cases
   * - ``smp_rst_n`` in the two PCLK cycles before a read completes: the
       synchronized acknowledge is already high, and the read ends with
       ``prdata`` 0 and ``pslverr`` low instead of ``pslverr`` high.
     - minor
     - The same in revision 0x01. Named in *Error counters*; the counts are
       reset as specified.
     - ``+test=smp_reset``
   * - With ``test_mode`` high the reset synchronizers are bypassed, and a
       ``presetn`` pulse shorter than one SMPCLK period during a read drops
       the request without reaching ``p_live``, so the counts of an
       abandoned read are cleared.
     - minor
     - Test mode only. The interface states that the reset rules for the
       counts hold with ``test_mode`` low.
     - ``make eco1-counters``, short ``presetn`` pulses at the register
       file's own input, which follows the pin in test mode
   * - The interface and the bring-up steps of revision 0x01 give ``ID`` as
       0x4443_5201 and all counters as wrapping.
     - minor
     - *Wincanton-DCR interface* gives both revisions side by side, and
       *Wincanton-DCR integration notes* the value of each release.
     - ``+test=regs`` reads ``ID``

Cases worked that held: an event in the clear cycle, at the answer, between
the answer and the clear and just after it (always kept); saturation with an
increment and the clear of a saturated count with an event in the same cycle
(the next read returns 1); each half of ``OVERRUNS`` cleared by its own value
with events on one half only; the difference of count and returned value,
which cannot wrap because a count only rises between the answer and the
clear and only ``smp_rst_n`` writes it otherwise; ``presetn`` before the
request is seen, between the answer and the PCLK side taking the data, and
in the same edge (nothing cleared); ``req_seen`` and ``p_live`` falling up
to a cycle apart in either order; reads back to back, which meet the cleared
count because a new request waits for the acknowledge to fall; writes of the
counts (``pslverr``, no change); ``RECORDS``, which wraps and is never
cleared; table and history accesses through ``ANSWER``; scan shift, since
loaded codes 6 and 7 only return to ``IDLE``; and the payload crossing, since
``req_addr`` and ``req_write`` are read at the exit of ``ANSWER`` while the
acknowledge still holds them. The change uses the two free codes of the
3-bit state and the held ``rsp_rdata``, and adds no register.

Review of the spare cells and revision 0x03
-------------------------------------------

Release 1.3 adds clusters of spare gates to release 1.2's routed block (level
``dcr_spare``) and makes revision 0x03, ``STATUS.count_full`` and ``ID``
0x4443_5203, as a metal-only change on it (level ``dcr_meco1``). The plan
was reviewed twice. A first review of its outline, before anything was
built, found five serious faults, which the plan then fixed. A second
review, independent of the design, read the specification, the register
file of revision 0x02 with the 0x03 patch, *Wincanton-DCR spare cells*, the
spare stage and its check, the first ECO's stage and record, and the sign-off
command's notes on frozen items and ECOs. It ran a cycle-by-cycle testbench
of the register file with the 0x03 patch and three mutants of it, a search of
the spare level's routed netlist for nets by function, static timing of that
netlist at the slow corner without derates, a net-by-net comparison of the
wiring of two DEFs, and the spare check on two altered DEFs. Everything else
was reasoned. No gate-level simulation, equivalence check or routing was
part of either review.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - Outline review: a spare flop with its clock tied is an unclocked
       register to timing, an added flop to the frozen clock tree and a plain
       flop to the floorplan check's scan test.
     - serious
     - No flop in the mix. A later change that needs state costs base
       layers, as *Wincanton-DCR spare cells* states.
     - ``dcr_spare`` sign-off with no ``except`` for the clock tree; the
       floorplan check on its routed DEF; the spare check's flop item, seen
       to fail on a planted spare flop (``make spare-check-faults``)
   * - Outline review: a difference named against revision 0x02's synthesis
       wires a routed pin to an unrelated gate, since the routed block holds
       release 1.1's names, the first ECO's cells and repair buffers.
     - serious
     - ``scripts/meco_plan.py`` compares the spare level's routed netlist
       with the 0x03 synthesis, registers by name, and finds reused nets by
       function with a SAT proof of each.
     - ``equiv`` and ``rtl`` at ``dcr_meco1``; the plan's own proof of the
       edited netlist; the bench's ``ID`` and ``STATUS`` cases
   * - Outline review: too few gates near the counters, and a long
       ``count_full`` net from a small spare that cannot be resized.
     - serious
     - 0x02's all-ones tests are reused where the routed block has them;
       two extra sets of the mix with strong NAND and NOR gates at each
       register group; each touched net's wire, slew and slack predicted
       before routing.
     - slack and the slew, capacitance and fanout items at ``dcr_meco1``,
       beside the predictions in run 15
   * - Outline review: no way to mend an antenna, since a metal-only change
       cannot insert a diode.
     - serious
     - Two diodes in every cluster, taken by the stage off their tie for a
       failing net, and layer changes by the router.
     - antenna check and ``base_layers`` at ``dcr_meco1``; the spare check
       passes a diode in use (planted case ``diode_in_use``)
   * - Outline review: the router also moves neighbours and clock trunks, so
       a goal from the touched nets alone is exceeded and a padded one hides
       the miss.
     - serious
     - Goals from the plan, committed before each stage's first run, and a
       miss reported as a miss; the clock report on both levels.
     - goals check and clock report at ``dcr_spare`` and ``dcr_meco1``
   * - The plan assumed that ``count_full`` must cross the 1.2 mm between
       the register groups through a strong buffer. The routed block
       already has every input of the change within about 150 um of
       ``rsp_rdata[5]``, the all-ones test of ``overruns_r`` included.
     - serious
     - The change uses six spares of cluster ``g1a`` and no buffer. The
       long-wire rule now measures from the nearest pin of a reused net,
       not from its driver.
     - run 15 (plan, predicted and routed wire of each net)
   * - The first ECO's ripple (1.152 nets rerouted for each net routed) does
       not hold: the first spare block, legalized by the detailed placer,
       had 465 nets rerouted against the goal of 337.
     - serious
     - Cause: the new pins sat under met1 wires, and the router moved 173
       neighbouring nets, 11 clock leaves among them. Each spare now goes to
       free sites whose signal pins no met1 wire or via pad crosses
       (``scripts/spare_place.py``); the goal stays as committed.
     - goals check at ``dcr_spare`` (run 14)
   * - The change sits on the SMPCLK sinks with the least insertion margin
       (3.318 ns against 3.5 at ``u_regs.drops[14]``), and earlier stages
       rerouted clock leaves there.
     - serious
     - No clock net is touched by either stage; the clock report is run on
       both levels.
     - clock report at ``dcr_spare`` and ``dcr_meco1`` (runs 14 and 15)
   * - The spare check failed a spare diode used to mend an antenna and
       passed a used spare with a floating input.
     - serious
     - A diode on a signal net counts as in use; every input of a used
       spare must be on a signal net or its own tie.
     - ``make spare-check-faults`` (cases ``used_floating`` and
       ``diode_in_use``)
   * - No bench or document for revision 0x03 existed when the review ran.
     - serious
     - Bench, counter-simulation and reset-simulation patches in
       ``eco/meco1``; *Wincanton-DCR interface* gives 0x03.
     - ``make meco1-counters``, the sign-off bench at ``dcr_meco1``,
       ``make meco1-reset-x``
   * - A ``STATUS`` read racing a count to 0xFFFF returns the bit as it was
       when the answer was formed, so it can read 0 once.
     - minor
     - A 1 is never stale, since only a count read lowers a count. Stated in
       *Error counters*.
     - counter simulation, section *STATUS between count reads*
   * - The load of bit 5 must include the ``IDLE`` term, or ``rsp_rdata``
       changes while the acknowledge is high.
     - minor
     - The reused load nets carry the term; the plan proves the edited
       function.
     - ``equiv`` at ``dcr_meco1``; the counter simulation's assertion that
       ``rsp_rdata`` holds from the acknowledge to the clear
   * - Slew and length of each new net were not predicted.
     - minor
     - ``make meco1-plan`` predicts them on placement parasitics.
     - run 15
   * - dont_touch could be set again on the used spares.
     - minor
     - Not taken: the change lifts it on the used spares alone, and a later
       stage that resized one would fail ``base_layers`` anyway.
     - ``base_layers`` at ``dcr_meco1``
   * - met5 and via4 should be held by the frozen table, and the record
       should name the masks that change.
     - minor
     - ``layers = ["met5", "via4"]`` in ``dcr_meco1``'s frozen table; run 15
       names the masks.
     - frozen check at ``dcr_meco1``
   * - The mix cannot make a new state bit or a delayed strobe, so a
       sequencer fix of that kind costs base layers.
     - minor
     - Stated in *Wincanton-DCR spare cells*.
     - none (a limit of the plan)

Cases worked that held in the review's testbench: each count reaching 0xFFFF
alone and all three together; ``DROPS`` cleared while ``overruns_m`` is full
and ``OVERRUNS`` cleared while ``drops`` is full (bit 5 stays high); an event
in the clear cycle at 0xFFFF and at 0xFFFE; a count reaching 0xFFFF between
the answer and the clear; ``presetn`` during a read of ``OVERRUNS`` (no
clear, bit 5 stays high); ``smp_rst_n`` with every count full (bit 5 falls);
and 400 random accesses with the counts near 0xFFFF. Reasoned only: the
test-mode reset bypass, which acts in the clock generator; scan, since the
new logic feeds only the D pins of scan flops whose chains are unchanged.

Review of the low-power revision
--------------------------------

Revision 0x04 gates the clock of every SRAM port (level ``dcr_lp``, release
2.0). Its plan was reviewed before the RTL change, from the requirements, the
plan, the SRAM wrappers, clock generation, the register file, the bench with
the released patches, the constraints, the tree script and the SRAM and
clock-gate views. That review ran nothing and found two serious faults. A
second review, independent of the design, read the plan, *Low-power
revision*, run 17, the three patches and the patched RTL, the bench, the port
clock monitor, the constraints and the tree script. It ran unit and bench
simulations of copies of the wrappers (random enables with glitches in both
phases, read data hidden outside the cycle after a read, reset and pulse
width monitors, the rate-switch bench) and timing and clock reports of the
first complete layout. It did not run synthesis, equivalence, the flow or
the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - Plan review: the bench, the reset simulation and the counter
       simulation expect ``ID`` 0x4443_5203, so on revision 0x04 the runs
       ``regs``, ``smp_reset`` and ``p_reset`` fail, and with them gate
       simulation and mutants.
     - serious
     - ``eco/lp/03_tb_id.patch`` changes the expected value in each of the
       three files and nothing else. The workload and half-rate runs are
       untouched.
     - bench, gatesim and mutants at ``dcr_lp``; the patch holds one
       changed line in each file
   * - Plan review: macro clock pins arrive 3.19 to 3.35 ns after the pin at
       ss, and a gate below the leaf adds about 0.31 ns, past 3.5 ns.
     - serious
     - Each gate moves up onto its leaf buffer's input and takes its place
       (``flow/cts.tcl``), after a tree trial on release 1.3's placement.
     - tree trial in run 17; clock report at ``dcr_lp`` (insertion and every
       skew limit, macro pins included)
   * - Plan review: a power-only run of the half-rate configuration ends
       partial, and a goal cannot compare two runs.
     - minor
     - ``dcr_lp_half`` is a full sign-off of the same layout, and
       ``scripts/power_compare.py`` compares the two reports.
     - ``make lp-power-compare``, seen to fail on four planted reports
   * - Plan review: the 256x32 views charge 9.6 pJ per edge, so the SRAM
       saving on a steady schedule leaves under 1 mW of margin.
     - minor
     - The prediction uses the workload's port duties and the logic's
       measured branch power, committed before the RTL.
     - run 17 against run 18
   * - Gates that moved up the tree joined nets whose drivers stood up to
       574 um away, and saw 0.48 to 0.77 ns at their clock pins (0.77 ns at
       the twiddle table's port 0 gate, over the 0.75 ns limit on the
       flow's extraction), with a DSPCLK skew of 0.437 ns.
     - minor
     - A gate that moves up goes to its leaf buffer's place, so the upper
       net keeps the builder's length and the gate drives the wire to its
       macro pin.
     - clock report and the electrical check at ``dcr_lp``; run 18
   * - Port gates whose test enable is tied low pass the bench and the port
       clock monitor on the workload and half-rate runs, and the scan-enable
       check accepts any tied-low test enable.
     - minor
     - ``make lp-port-clocks`` also runs ``regs``, whose test-mode part
       shifts with ``scan_en`` high; the planted fault
       ``tests/faults/sram_port_gate_no_test_enable.patch``; the scan-enable
       check accepts a tied-low test enable only on the two rate gates.
     - ``make lp-port-clocks`` and ``make lp-port-clocks-faults``
   * - The plan said every port enable comes from DSPCLK logic, while the
       history's port 1 enable is ``hist_pending & dsp_edge_next`` from the
       register file's SMPCLK side. Two margin statements disagreed, and the
       plan's gate list left out the port gates.
     - minor
     - *Low-power revision* names the crossing, which is timed as an
       SMPCLK to DSPCLK gating check (6.2 ns of slack at ss), and gives the
       measured insertion. The gate list names the port gates.
     - none (documents)

Cases worked that held in the second review: a lost or doubled pulse, with
enables and test enables changing in both phases and short glitches (only
the power-up cycle is unknown); read data used after the read, since every
consumer takes it in the cycle after the access; both ports of one macro in
one cycle; twiddle table writes over APB, loaded and read back whole in
``regs``; each reset alone and in mid-refresh (no enable high and no macro
edge in 214 DSPCLK cycles in reset); 200 rate switches, 138 of them during
an FFT; scan shift and capture; clock-gating setup (4.26 ns at ss) and hold
(0.54 ns at ff), and hold at the SRAM inputs (0.29 ns at ff). Not covered: a
real macro whose clock stops may not behave as its model, whose timing view
gives no output hold, and a reset that asserts inside a gate's setup window
is not timed and cannot be shown in a zero-delay simulation.

Review of the compact derivative
--------------------------------

Release 3.0 (level ``dcr_compact``) puts release 2.0's netlist into a denser
outline. Its plan was reviewed before the floorplan, from the requirements,
the plan, the README, runs 17 and 18, the floorplan settings and script and
the two SRAM LEFs. That review ran nothing and found four serious faults. A
second review, independent of the floorplan, read the floorplan record
(run 20), the settings and scripts of the floorplan, placement and grid,
the region table and its script, the logs and reports of the chosen layout
and the trial pictures. It ran only read-only scripts on those files.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - Plan review: taps scale with the core, so the plan's core was 59.4 %,
       and its bank row left out the 60 um channel to the core edge, so the
       west band was 337 um, not 390 um, and the engine bands about 70 um.
     - serious
     - The outline is derived with scaled taps and every channel: 1,872.66
       by 2,246.72 um at 60 %, 1,958.68 by 2,350.08 um at 55 %, west bands
       of 325 and 411 um, 57 and 108 um of rows in each engine band.
     - run 20's outline table; the floorplan check at ``dcr_compact``
       (utilization 60.02 % against 60 %, every channel 60 um)
   * - Plan review: at 60 % the four-row arrangement has no room for the
       correction unit beside its average banks, and a ceiling of 60 % in
       the lock left no fallback.
     - serious
     - The lock bounds the die at the 55 % outline. The arrangement came from
       a region table and thirteen placement trials to global route. The
       correction unit takes a region of the strip west of the average banks
       that reaches 80 um into the west band (61 % full), and the engine
       bands are closed to the placer.
     - run 20's region table and trials; global-route overflow, detailed
       routing and setup of the chosen layout (run 21)
   * - Plan review: the specification's 44 % starting utilization would fail
       the floorplan check at 55 to 60 %, or the check would change without a
       written basis.
     - serious
     - *Compact outline* in ``doc/plan.rst`` gives the derivative's own
       outline. The check takes its target per level from the flow's
       settings, 44 % up to ``dcr_lp`` and 60 % at ``dcr_compact``.
     - ``make compact-check-floorplan`` at 60 %, and
       ``make compact-check-floorplan-target``, which must see the same
       check fail on the compact floorplan against 44 %
   * - Plan review: ``make signoff`` would stop signing off every level, and
       the older DEFs were recorded only as prefixes.
     - serious
     - ``make signoff`` signs off all eight configurations, and its step
       ``released-defs`` compares the five released routed DEFs with full
       digests and the tool versions in ``tools/released_defs.sha256``.
     - the clean-clone release run, which counts every step
   * - Second review: the overflow limit of 150 tracks rests on one routed
       sample and is judged before the route stage's repair, after which the
       incremental global route showed 248 tracks over.
     - serious
     - Run 20 states the single sample and the spread of 49 to 183 tracks.
       The detailed router's count and the sign-off's DRC judge the layout.
       More routed samples were not run.
     - open; run 20 lists it
   * - Second review: trial 1 does not show that a 57 um band cannot hold
       an engine, since the south band held its engine with 1 track over.
     - serious
     - Trials 14 and 15 cut the register file's region to 150 um with the
       bands open: 382 and 402 tracks. The region caused about two thirds of
       trial 1's overflow, and closing the bands still gave the least.
     - run 20, trials 14 and 15
   * - Second review: the chosen arrangement was never in the region table,
       and its strip is over the table's ceiling (0.65 against 0.60).
     - serious
     - The table now holds the chosen arrangement (A2) and says that it is
       over the ceiling. The routed trial judged the strip.
     - ``build/compact/plan/regions.rst``; run 20
   * - Second review: DSPCLK skew passes by 31 ps after a tree trial that
       failed, with no prediction made first.
     - serious
     - The ECO stage buffers the early macro pins' gates and the longest
       SRAM clock wires (run 21): DSPCLK skew 0.529 ns at ss on the
       signed-off layout, 71 ps inside the limit. The skew aim of 0.2 ns
       stays in ``tb/pending``.
     - ``make compact-clock-report`` at three corners on the signed-off
       layout (run 21)
   * - Second review: spare clusters follow a grid over the whole core, 68
       of 109 lie where little logic is, and nine targets lie past the
       core edge.
     - minor
     - Left as release 1.3's plan. The spare check passes (largest
       distance 138.2 um). Listed in run 20.
     - ``make compact-spare-check``
   * - Second review: the power prediction counts only wire length.
     - minor
     - The first sign-off gave 75.59 mW and the signed-off layout
       75.61 mW, against 75.4 mW predicted within 1.0 mW.
     - power check at ``dcr_compact``; run 21


Review of revision 0x05
-----------------------

Revision 0x05 (release 3.1) holds the APB response through an SMPCLK reset,
ends an average at a refresh that is not valid, and marks a record invalid
when its reference result was fitted over other lines. A reviewer with no
part in the change read the patch, the reference model's change and both
revisions' RTL, and tried to break the three mends. It swept ``smp_rst_n``
across 2,000 accesses per run (reads of ``THRESHOLD``, a twiddle entry,
``HIST_DATA`` and ``OVERRUNS``, and a write) at full rate, at half rate and
with a slow PCLK, with pulses of 40 ns and 0.7 ns, and ran a unit
testbench of the sequencer at ``AVG_LENGTH`` 4 and the bench's ``regs``,
``smp_reset`` and ``p_reset`` runs. It did not run the mends with overruns
or at half rate on the whole block, or a ``presetn`` sweep. Every read
ended with ``pslverr`` or the value held at the answer, the clear of a
count never used counts from before a reset, and the sequencer's records
followed the rules.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A write of ``THRESHOLD`` met 0 to 2.6 ns after its setup edge by an
       ``smp_rst_n`` pulse of 0.7 ns ends with ``pslverr``, yet the write
       takes effect, because the SMPCLK side leaves reset and drains before
       the PCLK side has seen the reset. Revision 0x04 does the same.
     - minor
     - None in the RTL, since the mend was limited to the three faults.
       The interface gives a least ``smp_rst_n`` pulse of two PCLK and
       four SMPCLK periods, and the integration notes list the case.
     - not covered by a test; the reviewer's sweep, with no failure at
       40 ns
   * - (Found while the documents were corrected.) After ``CTRL.enable`` is
       set again, ``CTRL.search`` or a ``PERIOD`` write, a measurement
       window that closes before the first new reference window pairs with
       the reference result from before the restart, and its record can be
       marked valid. Every revision does this.
     - serious
     - Mended in revision 0x06 (below). The integration notes give the
       workaround for releases 1.1 to 3.1.
     - the bench's ``restart_pairing`` check

Review of revision 0x06
-----------------------

Revision 0x06 (release 3.2) keeps every refresh of an average to one
reference pairing and pairs a measurement window only with a reference
window that opened between the same two restarts. A reviewer with no part in
the change read the patch, the plan's and the interface's changes and the
sequencer, capture and register file of both revisions. It ran the bench's
twelve runs and its own variants of the bench with periodic bursts, with
restarts written at chosen times: in the same cycle as a window's opening,
inside a reference window, right after a measurement pass started, twice in
quick succession, and with ``CTRL.enable`` cleared and set inside a window.
It did not run half-rate versions, the skipped-window case, two restarts
inside one window, or the reference model. Two faults of the first draft of
the change gave records marked valid with a wrong delay, and both were
mended before the layout.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - Two restarts right after a measurement pass started dropped the
       reference result while the pass ran. The fit then took the
       measurement's own peak for the reference's, and the record was
       marked valid with ``T_env`` 0 and ``T`` 4,096 samples off.
     - serious
     - The result is dropped only while no measurement pass runs or
       starts.
     - the bench's ``drop_in_pass`` check, which fails with the mend
       undone (``seq_reference_dropped_in_pass``)
   * - A restart whose ``avg_restart`` met the start of a measurement pass
       let the next refresh, from after the restart, join that pass's
       average, since the restart count steps one SMPCLK cycle later. The
       record was marked valid and 25 to 183 samples off.
     - serious
     - A pass that starts with ``avg_restart`` ends its average.
     - not covered by a test; the reviewer's case at the failing write
       time, which the mend passes
   * - The interface stated the rule for a new average twice, in two
       forms, and gave the drift range loosely.
     - minor
     - The rule stands once, under *Results*, with the range as "outside
       -512 to 511 words".
     - reading

