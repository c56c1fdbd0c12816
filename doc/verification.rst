Wincanton-DCR verification
==========================

The block is verified against the reference model ``model/dcr_model.py``,
which implements *Wincanton-DCR implementation plan* in integer arithmetic. The model writes each
test case into ``tests/cases/NAME/``, and the self-checking testbench
``tb/dcr_tb.sv`` replays the case through the ports and compares every record
with the model's, bit for bit.

Test cases
----------

A case folder holds these files, all written by the model and read by the
testbench with ``$readmemh``. Each file begins with a ``//`` comment line that
names its generator:

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - content
   * - ``params.hex``
     - 16
     - 32-bit words, listed below
   * - ``template_m.hex``, ``template_r.hex``
     - 1,024
     - burst template of each channel, one word a line: odd sample in bits
       27:14 and even sample in bits 13:0
   * - ``bursts.hex``
     - up to 64
     - one burst a line, 36 bits: bit 32 the channel (0 measurement,
       1 reference), bits 31:0 the word time of the template's first word;
       the list ends with a line of all ones
   * - ``twiddle.hex``
     - 512
     - the table as the host loads it
   * - ``records.hex``
     - 4 a record
     - expected beats, 64 bits each; the list ends with a line of all ones
   * - ``history.hex``
     - 512
     - the line history after the run (``HIST_DATA`` at each ``HIST_ADDR``),
       which holds the last two records' lines

``params.hex``:

.. list-table::
   :header-rows: 1

   * - line
     - content
   * - 0
     - ``PERIOD``
   * - 1
     - ``LINES``
   * - 2
     - ``AVG_LENGTH``
   * - 3
     - ``THRESHOLD``
   * - 4
     - ``CTRL.half_rate`` at the start
   * - 5
     - noise seed (nonzero)
   * - 6
     - noise shift
   * - 7
     - words to run after ``CTRL.enable`` is written
   * - 8
     - records expected
   * - 9 to 15
     - zero

Stimulus. The testbench drives a word on every SMPCLK cycle once
``CTRL.enable`` has been written, with ``dig_valid`` high, and word time w is
the w-th such word, counted from 0. Each sample of word w is the sum of the
template word of every burst of its channel that covers w, plus noise,
saturated to 14 bits. The noise comes from a 32-bit xorshift generator
(``r ^= r << 13; r ^= r >> 17; r ^= r << 5``), which starts from the seed and
is stepped before each word, so word 0 uses the state after one step. Its
bits 3:0, 7:4, 11:8 and 15:12, read as 4-bit two's complement and shifted
left by the noise shift, are the noise of the measurement even and odd samples
and of the reference even and odd samples, in that order. The testbench loads
``twiddle.hex`` into the table and writes the other registers before it
writes ``CTRL.enable``. In the ``lost`` case of the ``lost_jitter`` run it
also leaves one idle cycle right after the last word of each listed
measurement window, with the largest envelope on ``dig_data``. Word times do
not move, so the records stay the model's.

Records. The model gives every record that the block produces within the run
in order. The testbench takes every beat, compares it with the list and fails
on a difference, an extra record or a missing one. The list assumes that no
record is dropped. The generator ends each run at least 7,200 DSP cycles after
the close of the last listed measurement window and before the next one
closes, and it refuses a case in which a window opens while its banks may or
may not be free. That range is 5,100 to 6,300 DSP cycles after the previous
close of the channel, and it ends at 6,900 when the other channel closed from
700 DSP cycles before to 4 after that close. Either range contains the bound
of 5,990 DSP cycles that *Wincanton-DCR implementation plan*, section
*Refresh timing*, derives for the release of a channel's banks.

Three cases aim at corners of the capture, the gearbox and the correction
unit:

- ``late_peak`` places the first measurement burst so that the first search
  peaks on its last word, and from slot 3 moves the bursts 511 words late, so
  that a locked window peaks on its last word. The reference burst of that
  slot is missing, which makes the record of the late window invalid.
- ``overload`` drives the measurement channel with a tone at line 512,
  clipped to a square wave, and one full-scale word at the centerburst.
  One-word moves of the bursts turn that line by half a turn from one refresh
  to the next, so the rotated line leaves the 16-bit range upwards in some
  refreshes and downwards in others, and the saturation before the average
  acts both ways. The generator refuses the case if either direction is
  missing.
- ``half_odd`` runs at half rate with an odd ``PERIOD`` of 16,001 words, so
  the windows of each channel start on words of both parities and the
  gearbox meets a finished pair both with and without a DSPCLK edge in the
  next SMPCLK cycle. Its noise seed was found by trying seeds in the model:
  in one pass behind a record, a line's imaginary split sum lies so close to
  a rounding step that bit 1 of the sine product decides the rounded value.
  The generator refuses the case if either property is missing.

The ``overload`` channel holds no interferogram and so no true delay.
``model/check_model.py`` therefore leaves it out, and only the comparison of
its files with the generator's output in CI covers it.

Testbench runs
--------------

The runs are listed in ``design.json``. Each ends with ``BENCH PASS`` and prints
``FIGURE refresh_dsp_cycles N``, the largest number of DSP cycles from the
close of a measurement window (the SMPCLK cycle of word ``S_m + 1023``) to the
last beat of its record, over the run's records.

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - what it checks
   * - ``workload``
     - workload
     - every record bit for bit, the counters, the final history, the figure
   * - ``half``
     - half, half_odd
     - the same at half rate, with the table read back after loading; in
       half_odd, windows on both word parities and a line that rounds on
       bit 1 of the sine product
   * - ``offset0`` to ``offset7990``
     - the case of the same name
     - the same at each offset between the channels
   * - ``smp_reset``
     - workload
     - ``smp_rst_n`` in a window, the transforms, the pass and the fit, with
       a read in flight; accesses refused at once; reset values; in test
       mode, a pulse shorter than one SMPCLK cycle at a measurement window's
       close, then reset values; a fresh run
   * - ``p_reset``
     - workload
     - ``presetn`` before and during register writes, one-cycle pulses at
       each step of a write; then, with the block idle, ``presetn`` falling
       at 2.5 ns steps into table writes and history reads: ``pready`` low in
       reset, the next access normal, the table entry old or new and old when
       ``presetn`` falls before the setup edge, history reads unchanged;
       last, with ``smp_rst_n`` low, an access that starts as ``presetn``
       rises is refused in exactly its sixth PCLK cycle
   * - ``backpressure``
     - workload
     - ``res_ready`` stalls, a held offer, drops only with both places taken,
       ``DROPS``
   * - ``regs``
     - workload, offset2000, offset0
     - the register map, table writes refused while busy, the history, a
       rate switch, ``CTRL.search`` with ``CTRL.avg_restart``, ``THRESHOLD``
       above every envelope, a ``PERIOD`` restart; in offset0 ``CTRL.enable``
       cleared while both channels wait and set again, then ``CTRL.search``
       and a clear of ``CTRL.enable`` while both windows are open; test
       mode with the reset pins acting directly, a shift on scanclk, then a
       reset and a read
   * - ``overrun``
     - overrun, overload
     - skipped windows and ``OVERRUNS``; saturated lines bit for bit
   * - ``lost_jitter``
     - lost, jitter, ref_lost, late_peak
     - lock loss and relock with an idle cycle after each window, averages
       over moving windows, reference loss, peaks on the last word of a
       search and of a window

In the offset0 part of ``regs`` the model's list does not follow the register
writes, so from the first clear on each record is matched by its window start.
With ``AVG_LENGTH`` 1 a record depends only on its two windows, so it must
equal the model's record of that window but for the sequence number. The
window open at each write must complete and give its record, and no window
may open after a clear, nor within ``PERIOD`` words of the word where the new
search begins.

The APB side takes no access in the first three PCLK cycles after its reset
synchronizer releases, so that the acknowledge of an access that ``presetn``
abandoned has fallen first. With the SMPCLK side in reset a refusal needs no
handshake, so an access that starts as ``presetn`` rises ends at a fixed
cycle: two for the synchronizer, three for the wake-up and one for
``pready``. The ``p_reset`` run checks that count.

In test mode the SMPCLK and DSPCLK logic take ``smp_rst_n`` straight from the
pin, so a pulse shorter than one SMPCLK cycle resets those domains between
two clock edges. The ``smp_reset`` run places a 3.125 ns pulse in the fifth
SMPCLK cycle after the last word of a measurement window, when the engine has
flagged the close and the sequencer has not yet taken it. ``STATUS`` must
then read idle, as after any reset, and every other register its reset value.

Revision 0x02 of the error counters
-----------------------------------

Release 1.2 is verified on a copy of the RTL and the benches with the
patches in ``eco/`` applied (``make eco1-src``, under ``build/eco1/src``).
The bench keeps every run and check of release 1.1, now expects ``ID``
0x4443_5202, and adds up the counts that its own reads return, since each
read clears them. New checks go into the existing runs:

.. list-table::
   :header-rows: 1

   * - run
     - revision 0x02 checks
   * - ``regs``
     - ``ID`` 0x4443_5202 in the register map
   * - ``overrun``
     - ``OVERRUNS`` read after each record of the overrun case and a period
       later, so that one read returns the reference half alone; a read
       right after another returns 0; ``RECORDS`` unchanged by reads; then a
       second pass with ``OVERRUNS`` read over and over at random pauses,
       so that skips fall between the answer of a read and its clear, in
       which all reads together return every skip once
   * - ``backpressure``
     - ``DROPS`` after a long stall, writes of ``DROPS`` and ``OVERRUNS``
       refused without a clear, a second read that returns 0, ``RECORDS``
       still counting
   * - ``p_reset``
     - reads of ``OVERRUNS`` met by ``presetn`` at 2.5 ns steps while
       ``pready`` is low; none may clear, so the first read that completes
       returns every skip of the case
   * - ``smp_reset``
     - ``smp_rst_n`` during a read of ``OVERRUNS`` that holds skips; the
       counts start from 0 again

Cycle-exact cases need the register file alone, so ``make eco1-counters``
runs a bench of its own (``tests/counters/counters_tb.sv``, added by a
patch) on ``dcr_regs`` with the request and acknowledge of the APB side
modelled. Its sections: reset values; a single event at each SMPCLK cycle
around a read, checking that it is returned by that read or kept for the
next; events on one half of ``OVERRUNS`` only; 600 reads back to back of
all three counters and ``RECORDS`` under random events; writes; saturation
at 0xFFFF with further events, the clear of a saturated count with an
event in the clear cycle, and the ``RECORDS`` wrap; ``presetn`` at each
SMPCLK cycle from 8 before to 5 after the PCLK side takes the data, with
the outcome that *Wincanton-DCR interface*, section *Error counters*,
allows for each; pulses shorter than one SMPCLK cycle at the unit's reset
input, which the pin reaches directly only in test mode; and
``smp_rst_n`` during reads. It ends with ``COUNTERS PASS``, and runs in CI
(``ci-eco1``) and in ``make signoff``.

Both benches fail on the RTL of revision 0x01 (the counter simulation with
3,708 missed checks; the sign-off bench in the ``regs``, ``smp_reset``,
``p_reset``, ``backpressure`` and ``overrun`` runs). Nine faults were planted
in the patched register file, one at a time: a clear that sets the count to
0, the reference half cleared by the measurement answer, abandoned reads that
still clear, the counts reset by ``presetn`` (two forms), the ``p_live`` test
of the clear state removed, the event of the clear cycle dropped, ``DROPS``
wrapping and a wrong all-ones test at the clear. The counter simulation
catches all nine and the sign-off bench the first five. The mutant draws
tried at this level (the sign-off's and one with another seed) put no mutant
into the new counter logic.

Revision 0x03, STATUS.count_full
--------------------------------

Release 1.3 is verified on a copy with the patches of ``eco/`` and then of
``eco/meco1/`` applied (``make meco1-src``, under ``build/meco1/src``). Every
run and check of revision 0x02 stays. The sign-off bench expects ``ID``
0x4443_5203 and reads ``STATUS`` through one task that requires
``count_full`` to be 0, since no case has the windows to fill a count (each
event costs at least 2,048 words). It reads ``STATUS`` after every reset and
checks ``count_full`` against the counts that the next ``OVERRUNS`` and
``DROPS`` reads imply; in the ``overrun`` run it reads ``STATUS`` before
every ``OVERRUNS`` read, and in ``backpressure`` twice before the first
``DROPS`` read, and the counts must still come back whole.

The counter simulation checks every ``STATUS`` answer against its model of
the counts, cycle by cycle, and adds a section for ``count_full``: each
count filling alone, each pair together, a clear of one count while another
stays full, an event at the answer's own SMPCLK edge and one edge before it,
an event in the clear cycle of ``DROPS`` and of ``OVERRUNS``, ``presetn``
(the bit stays high) and ``smp_rst_n`` (the bit and the counts fall), and
``STATUS`` read twice with the count still 0xFFFF afterwards. A second
section reads ``STATUS`` 225 times between count reads under random events,
and every event must still be returned once. An assertion requires
``rsp_rdata`` to hold from the rise of the acknowledge until the clear state;
it was checked at 19,377 acknowledges and fails on the planted change in
``tests/faults/regs_rsp_rdata_unheld.patch`` (``make
meco1-counters-faults``, run in ``make signoff``). The reset simulation
requires ``STATUS`` bit 5 known and 0 after reset and ``ID`` 0x4443_5203.

All three fail on the RTL of revision 0x02 (the counter simulation with 96
missed checks, 26 of them on ``count_full``; the sign-off bench in
``smp_reset``, ``p_reset`` and ``regs``; the reset simulation on ``ID``).
Seven more faults were planted in the patched register file, one at a time:

.. list-table::
   :header-rows: 1

   * - planted fault
     - counter simulation
     - sign-off bench
     - reset simulation
   * - ``DROPS`` left out of ``count_full``
     - fails
     - passes
     - not run
   * - ``count_full`` from the next count, a cycle early
     - fails
     - passes
     - not run
   * - ``count_full`` registered, a cycle late
     - fails
     - passes
     - not run
   * - ``count_full`` from the masked all-ones tests of the clear
     - passes
     - passes
     - not run
   * - a ``STATUS`` read clears the counts
     - fails
     - fails
     - not run
   * - ``count_full`` inverted
     - fails
     - fails
     - fails
   * - ``count_full`` from a register without reset
     - fails
     - passes
     - fails

The masked form differs from the RTL only in the clear cycle, in which no
``STATUS`` answer is formed, so it is taken to be equal at the ports; that is
reasoned, not proved. Only the counter simulation fills a count, so a mutant
that the sign-off check draws in this logic can survive the sign-off bench.
The ``regs`` run's test-mode refusal check now starts its transfer at a
PCLK fall; at some clock phases the extra ``STATUS`` reads had moved it so
that ``penable`` rose in the setup cycle.

Revision 0x04, gated SRAM port clocks
-------------------------------------

Release 2.0 is verified on a copy with the patches of ``eco/``,
``eco/meco1/`` and ``eco/lp/`` applied (``make lp-src``, under
``build/lp/src``). The locked bench, its cases and every released patch run
as they are. Only ``eco/lp/03_tb_id.patch`` touches them, and it changes the
expected ``ID`` to 0x4443_5204 in the bench, the reset simulation and the
counter simulation, one line in each.

The port clock monitor (``tests/port_clocks/port_clocks_monitor.sv``) runs
as a second top beside the bench. For each of the sixteen ports it takes the
port's enable and the wrapper's test enable at each rising edge of the
wrapper's clock and counts the rising edges at the macro's clock pin up to
the next falling edge, which must be exactly one where either was high and
none elsewhere. Cycles before reset, with the enables unknown, are not
judged. ``make lp-port-clocks`` runs it on the workload, the half-rate run
and ``regs``, whose test-mode part shifts with ``scan_en`` high, and every
port must have run. On the workload the ports are enabled in 0.6% (history
port 1) to 46.2% (reference bank port 0) of the 87,219 cycles counted from
the DSPCLK reset release (``build/lp/own/port_clocks_workload.log``). The
monitor fails
on a wrapper whose port 0 gate is held open and on one whose gates ignore
``scan_en`` (``make lp-port-clocks-faults``); the sign-off bench passes
both. A gate that takes its enable one cycle late fails the bench, as the
sign-off's planted fault ``sram_port_gate_late``.

Scan shift through every chain of the final netlist, the rate switch, the
four-state reset and the counter simulation run on revision 0x04 as they
did on revision 0x03 (``make signoff``, level ``lp``). Half-rate power is
compared with full-rate power of the same layout by
``scripts/power_compare.py``, which fails on four planted reports (half
above full, half equal to full, another layout, no power figure).

Revision 0x05, response and record validity
-------------------------------------------

Release 3.1 is verified on a copy with the patches of ``eco/``,
``eco/meco1/``, ``eco/lp/`` and then ``eco/rev05/`` applied (``make
rev05-src``, under ``build/rev05/src``). Every run and check of revision
0x04 stays, and ``ID`` is expected as 0x4443_5205 in the bench, the reset
simulation and the counter simulation. Revision 0x05's bench patch adds
three checks. The sign-off takes twelve runs at most, so each follows the
run of the same stimulus or reset, and ``+test=`` also selects it alone:

.. list-table::
   :header-rows: 1

   * - check (run)
     - what it checks
   * - ``read_reset`` (after ``smp_reset``)
     - ``smp_rst_n`` asserted from 0.25 to 250.25 ns into reads of
       ``THRESHOLD`` and ``PERIOD``, in 1 ns steps and five phases of
       PCLK against SMPCLK; every access met by the reset ends with
       ``pslverr`` or with the value that the register held, and both
       outcomes occur
   * - ``avg_validity`` (after ``offset7990``)
     - the stimulus of offset7990 at ``AVG_LENGTH`` 2 and of ref_lost at
       ``AVG_LENGTH`` 8; record 0 of offset7990 is invalid, a record after
       an invalid one equals the case's single-refresh record, and every
       record marked valid lies within 0.05 sample of the true delay
   * - ``lines_between`` (after ``offset2000``)
     - ``LINES`` written between a reference pass and its measurement pass,
       once changing the step alone and once the first line alone; those
       records are invalid, the next ones valid first refreshes, and every
       valid record lies within 0.05 sample of the true delay

Each check fails on revision 0x04 and passes on revision 0x05 (run 23).
``read_reset`` and ``lines_between`` also fail with their mend undone
(``tests/faults/regs_response_reset.patch`` and
``seq_lines_unchecked.patch``, planted by ``signoff/dcr_compact.toml``).
On revision 0x06 the refresh after an invalid one in ``avg_validity``
pairs with another reference burst and starts a new average for that
reason too, so the undone rule (``seq_average_kept.patch``) is caught by
``invalid_ends_average`` below. The true delay of a case is
retyped in the bench from the case generator, since the case files do not
hold its fraction of a sample.

Revision 0x06, pairing and restarts
-----------------------------------

Release 3.2 is verified on a copy with the patches of ``eco/``,
``eco/meco1/``, ``eco/lp/``, ``eco/rev05/`` and then ``eco/rev06/``
applied (``make rev06-src``, under ``build/rev06/src``). Every run and
check of revision 0x05 stays, and ``ID`` is expected as 0x4443_5206.
Revision 0x06's bench patch adds four checks, each after a run of the same
stimulus, and ``+test=`` also selects each alone:

.. list-table::
   :header-rows: 1

   * - check (run)
     - what it checks
   * - ``skip_pairing`` (after ``overrun``)
     - case skip_pairing: windows fall due about 5,906 DSP cycles after a
       close, so reference windows are skipped and measurement windows pair
       one or two periods back. The run must see a skipped reference window
       and a change of pairing. Every valid record lies within 0.02 sample
       of the delay to the reference burst that its ``T_env`` names, and a
       valid record that pairs differently from the one before it starts a
       new average
   * - ``restart_pairing`` (after ``offset7990``)
     - offset7990, whose measurement burst comes 10 words first, with a
       restart by ``CTRL.search`` at ``AVG_LENGTH`` 2, by ``CTRL.enable``
       cleared and set at ``AVG_LENGTH`` 2 and by a ``PERIOD`` write at
       ``AVG_LENGTH`` 4. No valid record names a reference burst from before
       the restart, no average holds records from both sides, every valid
       record lies within 0.05 sample of the true delay, and a valid record
       follows each restart
   * - ``drop_in_pass`` (after ``offset7990``)
     - two restarts written just after a measurement pass has started. That
       pass's record is valid and equals the case's, every valid record
       lies within 0.05 sample of the true delay, and a valid record
       follows
   * - ``invalid_ends_average`` (after ``offset2000``)
     - offset2000 at ``AVG_LENGTH`` 8 with ``THRESHOLD`` raised while one
       measurement window is open: that record is invalid, and the next,
       which pairs as the average before it did, is a valid first refresh

Each check fails on revision 0x05 or on revision 0x06 with a mend undone
(``tests/faults/seq_pairing_kept.patch``, ``seq_restart_ignored.patch``,
``seq_reference_dropped_in_pass.patch`` and, for the rule of revision 0x05
that ``avg_validity`` no longer reaches, ``seq_average_kept.patch``,
planted by ``signoff/dcr_compact.toml``), and passes on revision 0x06
(run 25). skip_pairing is a stimulus-only case: the reference model cannot
tell which of its windows are skipped, so ``check_model.py`` checks its
files but no records, and the bench judges the records against the true
delay. The reference model starts a new average when a refresh's offset
moves out of the reach of ``delta``, and every other committed case is
unchanged under that rule.

Not covered by a test: a restart whose ``avg_restart`` meets the start of a
measurement pass in the same DSP cycle (seen in a reviewer's sweep of the
write time, 3 of 24 tries, and mended), restarts at half rate, and two
restarts inside one window.

Coverage
--------

The sign-off coverage check (``signoff run signoff/dcr.toml --only
coverage``) runs every run above with line coverage and adds them up. In
the whole sign-off of ``runs/r06_rtl_freeze.rst`` the runs reach 99.7% of
lines (981 of 984) and 99.6% of branches (512 of 514). From RTL freeze on,
CI runs the check too. The two points left are defaults that no input
reaches:

.. list-table::
   :header-rows: 1

   * - module
     - point
     - why no input reaches it
   * - ``dcr_regs``
     - default item of the register write case
     - a write reaches the case only for a known, writable address with a
       value in range, and each such address has its own item
   * - ``dcr_seq``
     - default item of the phase case
     - the phase register only ever holds the idle, correct and fit codes

Mutants
-------

The sign-off mutant check draws 30 mutants over the whole RTL and 20 in
control logic. In ``runs/r07_mutants.rst`` the bench catches 28 of the 30 and
all 20. We examined the two survivors and found that neither changes an
output under any input sequence that the block accepts:

.. list-table::
   :header-rows: 1

   * - mutant
     - what changes
     - why no output sees it
   * - 21, ``dcr_seq``
     - ``wait_reference`` is no longer set when a measurement window closes
       while a reference window is pending
     - Both engines take the same number of DSP cycles from ``closed`` to
       ``fft_done``. A measurement window opens only after the previous
       measurement pass has finished, so ``reference_later`` is clear when
       it closes. A reference window pending at that close therefore
       finishes its transform first, and ``ready_r`` then holds until its
       pass has finished. ``launch_r`` has priority over ``launch_m``, so
       the measurement pass starts only after the reference pass, exactly
       as with the wait.
   * - 23, ``dcr_fft``
     - ``corr_tw_pending`` stuck at 1, so ``corr_tw_data`` takes the
       twiddle port on every DSPCLK edge, not only after a correction read
     - The correction unit takes ``corr_tw_data`` into ``factor_c`` and
       ``factor_s`` on the edge after each load, and that load is the same
       in both designs, so every line gets its own factors. Values loaded on
       other edges reach only pipeline slots that carry no line. The
       averages, the history, the unwrapping, the sums and the fit take
       only valid slots.

Equivalence reference
---------------------

The equivalence check in CI compares the placed netlist with a reference
written from the RTL, and lets the netlist take any value where the
reference holds an x. Such an x can come from a case statement that leaves
codes out and has no default, or from a branch that leaves a register
unassigned. We looked for both.

Only one case statement in ``rtl/`` has no default item: the step case of
``dcr_fit`` (line 65). It lists all 16 codes of the 4-bit ``state``, so no
code is left out and no x comes from it.

The reference that CI's equivalence step wrote for the frozen RTL holds seven
x constants, each on the input of a multiplexer that a branch leaves
unassigned. In each the register's hold path is selected in exactly those
conditions, in every state and not only in the reachable ones, so the x
never reaches a register and the comparison is not widened:

.. list-table::
   :header-rows: 1

   * - RTL
     - register
     - left unassigned
     - why the x is never taken
   * - ``dcr_apb`` line 78
     - ``req``
     - in ``DONE`` and code 3, the default item
     - ``req`` is written only in ``IDLE`` with ``start`` and in ``REQUEST``
       on an acknowledge or a refusal; it holds otherwise
   * - ``dcr_apb`` line 78
     - ``state``
     - in ``IDLE`` with neither a refusal nor ``start``
     - the state holds in that case
   * - ``dcr_regs`` line 197
     - ``rsp_rdata``, ``rsp_err``
     - in every state but ``IDLE``, ``TABLE_WAIT`` and ``HIST_TAKE``
     - both are written only on a register answer in ``IDLE``, a table
       answer in ``TABLE_WAIT`` and a history answer in ``HIST_TAKE``; they
       hold otherwise (in revision 0x05 in a block of their own without
       reset, under the same three conditions)
   * - ``dcr_capture`` line 198, both lanes
     - ``state``
     - in ``WAIT`` with ``cfg_enable`` high and neither ``search_restart``
       nor ``open_now``
     - the lane keeps waiting in that case
   * - ``dcr_fit`` line 249
     - ``acc``
     - in every step but ``ST_IDLE``, ``ST_ROUND``, ``ST_REF_TILT``,
       ``ST_MUL_HIGH``, ``ST_ORDER`` and ``ST_DIVIDEND``
     - ``acc`` is written only in ``ST_IDLE`` with ``start`` and in the
       other five steps; it holds otherwise

Limits of the equivalence checks
--------------------------------

The sign-off compares the routed netlist with the RTL point by point, and
separately with the synthesized netlist. Against the synthesized netlist
every point is proved. Against the RTL two limits remain, and the check
names both in its notes. The figures below are from the sign-off of run 09
(clean clone of commit f778197). An in-tree sign-off of the same layout left
the same points.

.. list-table::
   :header-rows: 1

   * - compare points against the RTL
     - proved
   * - outputs
     - 99 of 99
   * - register next states
     - 5,267 of 5,958
   * - register clocks and edges
     - 5,956 of 5,956
   * - register resets and sets
     - 5,956 of 5,956
   * - SRAM input pins
     - 466 of 468

That is 693 of 18,437 points unproved. We could not find which two points
the check counts as registers beyond the 5,956 flops of the netlist.

The sign-off of run 11 (release 1.1, a new synthesis after the change of the
DSPCLK root) left 713 points of the same families: the same butterfly,
product, ``weighted``, ``delay_ramp`` and ``u_fit`` registers, 53 single
CORDIC bits instead of 32, three bank parities, and one chip select
(``u_bank_m1.u_macro/csb0``) instead of two. The table below is run 09's.

Points left to random runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 693 undecided points rest on 64 random runs of 20,000 cycles, which found
no difference. The report does not say how much of the logic below those
runs exercised. The check lists the points in
``build/signoff/dcr/rtl/points.txt``, and all of them lie in arithmetic:

.. list-table::
   :header-rows: 1

   * - unit
     - registers or pins
     - points
     - what the RTL computes
   * - ``u_fft.u_engine_m`` and ``u_fft.u_engine_r``, butterflies
     - ``xc``, ``xs``, ``yc`` and ``ys``, ``_low_3`` bits 24:4 and
       ``_high_3`` bits 23:4
     - 328
     - 17 x 9 and 17 x 8 partial products of the twiddle multiply
   * - same
     - ``wdata0`` and ``wdata1``, all bits
     - 128
     - rounded sum of four partial products, or the sum word
   * - ``u_correct``
     - ``product_cp``, ``product_cw``, ``product_sp`` and ``product_sw``,
       bits 33:4
     - 120
     - 17 x 17 products of the real-FFT split
   * - ``u_correct``
     - ``weighted`` bits 40:4
     - 37
     - line index times unwrapped phase
   * - ``u_correct``
     - ``delay_ramp`` bits 9:4
     - 6
     - ``line_first * delta`` at a start, else ramp plus step
   * - ``u_correct.u_rotate`` and ``u_correct.u_vector``
     - 19 and 13 single bits of ``x_q`` and ``y_q`` after iterations 1, 4,
       7, 10 and 13
     - 32
     - two or three chained add or subtract steps, each turned by a sign
   * - ``u_fit``
     - ``product`` bits 38:4
     - 35
     - 13 x 26 product of the shared multiplier
   * - ``u_fit``
     - ``acc`` bits 56:55
     - 2
     - the shared 64-bit adder
   * - ``u_fft``
     - ``zq_select[0]``, ``u_engine_r.read_addr0[0]``,
       ``u_engine_m.read_addr1[0]``
     - 3
     - bank parity of a correction or butterfly address
   * - ``u_bank_r1.u_macro/csb0``, ``u_bank_r0.u_macro/csb1``
     - chip selects
     - 2
     - port enables, through the bank parity of the correction addresses

We ruled out the usual causes first. The register list that synthesis writes
beside its stages shows each of the 691 registers kept under its own name and
with the same polarity, so none was merged, retimed, inverted or tied off.
The 99 registers that synthesis removed are unread bits of the two CORDICs
and of ``u_fit.ref_phase_q`` and ``u_fit.ref_slope_q``, and none of them is
among the points. No point is a state register or a control counter. The
two chip selects are formed from registers alone (the engines' capture,
write and read valids, ``corr_rd`` and ``corr_k``), so SRAM read data does
not reach them.
The x in CI's equivalence reference (section Equivalence reference) plays no
part either. The sign-off reads the RTL with its own front end, and at
``u_fit.acc`` that x would reach every bit, not only bits 55 and 56.

What remains is the effort of the proof. Synthesis builds each product, and
each set of sums and products that feeds one register, as one adder tree of
its own choice with a single carry network, and it rebuilds parity networks
too. The netlist therefore shares few internal points with the RTL at these
registers. The CORDIC stages chain two or three adders whose direction
follows the sign of the step before, and the bank parities are taken over
computed addresses (``0 - corr_k``, and the butterfly address masked by the
stage). The sign-off's SAT step gives up on a point after 3,000 conflicts
(its command is kept in ``build/signoff/dcr/rtl/abc.log.cmd``). Bits 0 to 3
of every product depend on few inputs and were proved.

This cause is inferred from the point list and the RTL, not shown. The
check's prover log is empty and gives no reason for each point. We could not
explain why only scattered bits of the CORDIC stages, two bits of
``u_fit.acc`` and two of the 16 chip selects ran out while their neighbours
were proved.

Two other checks bear on these points, and neither replaces the proof:

- CI's equivalence step compares the placed netlist with the RTL at every
  output and SRAM input pin, without pairing registers. Its proof therefore
  includes what these datapaths deliver. It passed in the CI run of commit
  6cbddd2 recorded with run 09. It runs on CI's own placement, and no proof
  links that netlist to the routed one.
- The sign-off's gate-level check ran all twelve testbench runs on the routed
  netlist of run 09 from four starts, and every run compares each record bit
  for bit with the model. This drives the datapaths with real data but
  proves nothing.

Scan enable held low
~~~~~~~~~~~~~~~~~~~~

The RTL has no scan chains, so the sign-off's two comparisons and CI's
equivalence step hold ``scan_en`` at 0 and leave the 16 ``scan_out`` ports
out. ``test_mode`` stays free, so capture (``test_mode`` 1, ``scan_en`` 0)
and the reset bypass lie inside the compared logic, clocks included. No
equivalence check covers the following:

- the scan input side of each of the 5,956 scan flops that the layout swaps
  in,
- the stitching and order of the 16 chains from ``scan_in`` to ``scan_out``,
- the ``scan_en`` tree to the flops and to the test enables of the clock
  gates,
- the SCANCLK side of the SMPCLK and PCLK clock selects, which is taken only
  with ``test_mode`` and ``scan_en`` both high,
- the change of ``scan_en`` between shift and capture.

The scan shift simulation of ``make signoff`` covers part of this on the
routed netlist of run 09, with unit delays and one load pattern. With
``test_mode`` and ``scan_en`` high it loads all 16 chains, checks each
chain's length and 1,260 bits at ``scan_out``, and then checks that every one
of the 5,956 flops holds the bit that its place in the chain list gives. That
load drives each flop's scan input, the chain order, the ``scan_en`` tree at
1 and SCANCLK through the selects and clock gates. A scan enable pin stuck
at 1 fails the equivalence, and one stuck at 0 fails the load.

After one capture pulse with ``scan_en`` low, the unload compares only the
207 flops whose captured value the simulation predicts (10 from tie cells, 57
from held ports, 140 from other flops). The other 5,749 flops are not
predicted, and 224 flops were unknown after the pulse. The testbench's
``regs`` run, which the sign-off's gate-level check repeats on the routed
netlist from four starts, also shifts ones through every chain for 600
SCANCLK cycles. It fails unless ``scan_out`` then shows all ones, or all
zeros with the block still answering reads as the RTL does, so it is a much
weaker check.

Shift timing is the sign-off's ``shift`` mode and capture timing the flow's
``capture`` mode (Wincanton-DCR integration notes, section Test). The
``scan_en`` change is simulated once and proved nowhere. ``scan_en`` high
with ``test_mode`` low is no operating mode, and no check covers it.
