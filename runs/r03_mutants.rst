Run 03: mutants of the first passing bench
==========================================

``signoff run signoff/dcr.toml --only lock,design,bench,mutants`` once all
twelve bench runs passed.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 221 s
           fail all: 73.333 % (at least 85), 22 of 30 caught

The survivors fell into three groups. A history word bit was not checked,
because the bench compared only records. The test-mode reset bypass and the
scan clock select were never exercised, because ``test_mode`` stayed low.
The rest were redundant or timing-only: a wait condition of the sequencer
that the fixed FFT length makes redundant, a load enable that only saves
power, SRAM enables and clock polarities that change no read value, and the
APB side's extra wake-up cycle after ``presetn``.

The fixes went into the tests, not the design. Every case run now reads back
all 512 history entries and compares them with the model; the register run
ends in test mode, with the reset pins acting directly and an APB read on
``scanclk`` in shift mode; a new case stops the reference bursts for two
periods, so that two records share one reference result. The SRAM models
also make read data unknown from each rising edge, as the kit's own model
does, which showed that the register block sampled history data one edge too
late; the register block was corrected.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 176 s

.. list-table::
   :header-rows: 1

   * - draw
     - all, caught of 30 (bar 26)
     - control, caught of 20 (bar 14)
   * - before
     - 22
     - passed
   * - after
     - 26
     - 18

Four survivors remain, each listed in the run's notes: the wake-up
synchronizer, the sequencer's redundant wait, the twiddle capture enable and
bit 1 of one split product, which the rounding absorbs.
