Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it by hand. A second round of cases was
worked later against the specification. Every finding below is fixed in
``doc/plan.rst`` and ``doc/interface.rst``. The last column names the test or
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
