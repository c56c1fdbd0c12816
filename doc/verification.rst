Wincanton-DCR verification
==========================

The block is verified against the reference model ``model/dcr_model.py``,
which implements ``doc/plan.rst`` in integer arithmetic. The model writes each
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
700 DSP cycles before to 4 after that close.

Two cases aim at corners of the capture and of the correction unit:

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
     - half
     - the same at half rate, with the table read back after loading
   * - ``offset0`` to ``offset7990``
     - the case of the same name
     - the same at each offset between the channels
   * - ``smp_reset``
     - workload
     - ``smp_rst_n`` in a window, the transforms, the pass and the fit, with
       a read in flight; accesses refused at once; reset values; a fresh run
   * - ``p_reset``
     - workload
     - ``presetn`` before and during register writes, one-cycle pulses at
       each step of a write; then, with the block idle, ``presetn`` falling
       at 2.5 ns steps into table writes and history reads: ``pready`` low in
       reset, the next access normal, the table entry old or new and old when
       ``presetn`` falls before the setup edge, history reads unchanged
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
