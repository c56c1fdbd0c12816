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
writes ``CTRL.enable``.

Records. The model gives every record that the block produces within the run
in order. The testbench takes every beat, compares it with the list and fails
on a difference, an extra record or a missing one. The list assumes that no
record is dropped. The generator ends each run at least 7,200 DSP cycles after
the close of the last listed measurement window and before the next one
closes, and it refuses a case in which a window opens while its banks may or
may not be free. That range is 5,100 to 6,300 DSP cycles after the previous
close of the channel, and it ends at 6,900 when the other channel closed from
700 DSP cycles before to 4 after that close.

Testbench runs
--------------

The runs are listed in ``design.json``. Each ends with ``BENCH PASS`` and prints
``FIGURE refresh_dsp_cycles N``, the largest number of DSP cycles from the
close of a measurement window (the SMPCLK cycle of word ``S_m + 1023``) to the
last beat of its record, over the run's records.
