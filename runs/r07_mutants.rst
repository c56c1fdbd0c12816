Run 07: mutants of the frozen RTL
=================================

The sign-off of run 06 left five of the 30 drawn mutants alive (13, 19, 21,
23 and 30) and two of the 20 in control logic (98 and 105). We first ran the
mutant check again on the frozen RTL with the bench of run 06, which draws
the same mutants, because that bench had gained its scan flush check after
the sign-off:

.. code-block:: text

   signoff run signoff/dcr.toml --only lock,design,bench,mutants -j 4 --out /var/cache/h1/mut_base

   PASS  mutants      2 of 2 items passed, 363 s
           note: survivor 13 (all): rtl/dcr_sync2.v:14: u_apb.u_wake_sync.stage1 stuck at 1
           note: survivor 21 (all): rtl/dcr_seq.v:110: 'pending_r & !finish_r' stuck at 0 in ...
           note: survivor 23 (all): rtl/dcr_fft.v:184: u_fft.corr_tw_pending stuck at 1
           note: survivor 30 (all): rtl/dcr_correct.v:145: u_correct.product_sp[1] inverted ...
           note: survivor 98 (control): rtl/dcr_gearbox.v:52: u_gearbox.lane[1].completes inverted ...
           note: survivor 105 (control): rtl/dcr_fft_engine.v:90: u_fft.u_engine_m.closed is never reset

Mutant 19 (the scan clock input of the SMPCLK select held at 0) is caught
there by the regs run, whose APB reads on scanclk in shift mode time out.
That left 26 of 30 and 18 of 20.

Mutant 13 holds the first stage of the APB side's wake-up synchronizer at 1,
so the APB side wakes one PCLK cycle early after ``presetn``. Only the timing
of the first access shows it, and the bench had never timed that access. The
``p_reset`` run now ends with ``smp_rst_n`` low, pulses ``presetn`` and
starts a read as it rises. With the SMPCLK side in reset the refusal needs no
handshake, so it must end in exactly its sixth PCLK cycle.

Mutant 30 inverts bit 1 of the split's sine product. That moves the
imaginary sum by two, which the rounding to 16 bits absorbs unless the sum
lies within two of a rounding step. A scan of the twelve cases in the model
found such a line only in the offset7990 reference window at word 48,200,
which no record uses. We tried 1,800 noise seeds for a new half-rate case in
the model. Two gave such a line in a pass behind a record, and the case
``half_odd`` takes the first of them.

Mutant 98 loads the address of a reference pair whenever no pair completes,
instead of when one does. The address is still right when DSPCLK takes the
pair in the next SMPCLK cycle, which it always does at full rate, and at half
rate for windows that start on one word parity. Every reference window of
the half case starts on an odd word. ``half_odd`` has a ``PERIOD`` of 16,001
words, so its windows start on words of both parities, and its first
reference window (word 16,100) is written at the wrong addresses under the
mutant. ``half_odd`` runs in the ``half`` run after ``half``, so the bench
still has twelve runs.

Mutant 105 takes the reset off the measurement engine's close flag. The flag
is rewritten on every DSPCLK edge, and outside test mode the reset lasts
longer than one edge, so the flag is 0 again before the reset ends. In test
mode ``smp_rst_n`` acts directly and can be shorter than a clock cycle. The
``smp_reset`` run now sets ``test_mode``, runs the workload case and pulses
``smp_rst_n`` for 3.125 ns in the fifth SMPCLK cycle after the last word of
the second measurement window, while the flag is set. Under the mutant the
sequencer then takes a close that no transform follows, and ``STATUS`` no
longer reads idle.

.. code-block:: text

   signoff run signoff/dcr.toml --only lock,design,bench,mutants -j 4 --out /var/cache/h1/mut_final

   PASS  bench        17 of 17 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 285 s
           note: survivor 21 (all): rtl/dcr_seq.v:110: 'pending_r & !finish_r' stuck at 0 in ...
           note: survivor 23 (all): rtl/dcr_fft.v:184: u_fft.corr_tw_pending stuck at 1
           all: 93.333 % (at least 85), 28 of 30 caught
           control: 100 % (at least 70), 20 of 20 caught

   13   BENCH FAIL access from the presetn release in SMPCLK reset ended after 5 cycles with pslverr 1, expected 6 cycles with pslverr (test p_reset)
   30   BENCH FAIL record 1 beat 2 is 0x0000000027106bb2, expected 0x0000000027106ba2 (test half, case half_odd)
   98   BENCH FAIL record 0 beat 1 is 0x000027100000074d, expected 0x000027100000074e (test half, case half_odd)
   105  BENCH FAIL register 0x008 reads 0x00000000, expected 0x00000004 (test smp_reset)

.. list-table::
   :header-rows: 1

   * - draw
     - all, caught of 30 (bar 26)
     - control, caught of 20 (bar 14)
   * - run 06 sign-off
     - 25
     - 18
   * - run 06 bench, drawn again
     - 26
     - 18
   * - after
     - 28
     - 20

The two survivors change no output under any input that the block accepts,
and Wincanton-DCR verification, section Mutants, gives the reason for each.
In short, mutant 21 drops a wait that the equal FFT latency of the two
channels already enforces, and mutant 23 reloads the twiddle capture register
also on edges whose value no line uses. These are arguments from the RTL, not
proofs. The sign-off's own proofs of both ended undecided within its time
limit.

Coverage with the new bench is unchanged, at the same three lines and two
branches as in run 06:

.. code-block:: text

   signoff run signoff/dcr.toml --only lock,design,bench,coverage -j 4 --out /var/cache/h1/cov_final

   PASS  coverage     3 of 3 items passed, 85 s
   PASS  bench        17 of 17 items passed, 85 s
         lines 99.695 % (981 of 984), branches 99.611 % (512 of 514)

The bench figure stays at 5,942 DSP cycles at most (every ``half_odd``
record takes 5,598), and the twelve runs took 6.1 s of simulation together
in the mutant run.

The new checks were also run on the routed netlist, with the bench built as
the sign-off's gate-level check builds it, from the same four starts (three
random and all ones):

.. code-block:: text

   p_reset    BENCH PASS from seed1, seed2, seed3 and ones, about 23 s each
   half       BENCH PASS from seed1, seed2, seed3 and ones, about 55 s each (32 s in run 06)
   smp_reset  BENCH PASS from seed1, seed2, seed3 and ones, about 67 s each

The whole sign-off was not run, so its gate-level check on the synthesized
netlist and on the other nine runs is still to be repeated. For the notes on
the equivalence reference in Wincanton-DCR verification we read the
reference that CI had written for the frozen RTL, and did not run the
equivalence check again.
