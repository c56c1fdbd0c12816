Wincanton-DCR implementation plan
=================================

The Wincanton-DCR block is the digital back end of a dual-comb absolute
distance meter. It takes the measurement and reference interferograms from the
acquisition hub at 80 MHz, transforms a 2,048-sample window of each channel on
every refresh, corrects and averages 256 comb lines, fits line phase against
frequency and returns one distance record per refresh on a 64-bit results port.
It is built in sky130 (sky130_fd_sc_hd and the kit's SRAM macros) as one flat
level named ``dcr``.

This document is the specification that the RTL, the reference model
(``model/dcr_model.py``) and the testbench are written against. Ports,
registers and the record are in *Wincanton-DCR interface*. Every integer formula
below is exact: the reference model computes the same bits, and the testbench
compares records bit for bit.

Conventions
-----------

- ``>>>`` is an arithmetic right shift, which rounds toward minus infinity.
- ``wrapN(x)`` keeps the low N bits of x as a two's-complement number.
- ``sN(x)`` reads an N-bit field as two's complement.
- ``tdiv(n, d)`` is integer division rounded toward zero, with ``d > 0``.
- Angles are in turns. A 16-bit phase has an LSB of 2^-16 turn and wraps.
- "Word" is one 80 MHz digitizer word. Word time is the count of words
  taken with ``dig_valid`` high since the SMPCLK reset was released, held in
  32 bits and wrapping.

Data flow
---------

.. code-block:: text

   dig_data --> capture --> gearbox --> banks m0/m1, r0/r1 --> FFT engines (2)
                  |                                              |
             window, peak                       twiddle table ---+
                  |                                              v
                  +-----------> sequencer --> correction (split, CORDIC,
                                                 averages, history, sums)
                                                          |
                                                          v
                                    results port <-- fit (solve, order, record)

Each channel has its own window, its own pair of banks and its own butterfly
engine. The correction unit and the fit are shared and serve one pass at a
time.

Samples and words
-----------------

Each 80 MHz word carries two consecutive 14-bit two's-complement samples of
each channel (bit fields in *Wincanton-DCR interface*). A channel's word n becomes
one complex bank word: the even sample times two in bits 15:0 (real part) and
the odd sample times two in bits 31:16 (imaginary part). The factor of two
leaves one guard bit, which keeps every later sum inside 16 bits.

A 2,048-sample window is 1,024 complex words. Word a (0 to 1,023) of a window
is stored in bank ``^a[9:0]`` (the XOR of its address bits) at address
``a[9:1]``. The two operands of every radix-2 butterfly differ in one address
bit, so they always lie in different banks.

Capture and window placement
----------------------------

The envelope of a word is ``e = |s_even| + |s_odd|`` (15 bits unsigned).

Each channel runs this sequence, counting only valid words:

1. Search. After ``CTRL.enable`` is set, and after every restart, the channel
   looks at exactly ``PERIOD`` consecutive words without writing its banks.
   It keeps the largest envelope and the word time of its first occurrence
   (an equal later value does not replace it). If that envelope is below
   ``THRESHOLD`` the search repeats. Otherwise the predicted centerburst is
   ``P = peak + PERIOD``, plus one more ``PERIOD`` when ``P - 512`` is not
   after the last searched word.
2. Wait. The window opens on the word whose word time equals ``P - 512``.
   If the channel's banks are not free at that word, the window is skipped
   whole, the overrun counter of the channel counts one, and ``P`` advances by
   ``PERIOD``.
3. Window. The 1,024 words from ``S = P - 512`` are written to the banks.
   The largest envelope and the offset of its first occurrence ``p`` are kept.
   At the close the window start ``S``, its peak ``E = S + p`` and
   ``locked = (envelope >= THRESHOLD)`` are latched. If locked, the next
   prediction is ``P = E + PERIOD``. If not, the channel goes back to search
   after the close. The window is processed either way.

A restart (``CTRL.search``, a write of ``PERIOD``) applies at once in search
and wait, and at the close in a window. Clearing ``CTRL.enable`` stops a
channel at the next word in search or wait, and after the close in a window.
Setting it again before that close cancels the stop.

The capture unit counts restarts and starts by ``CTRL.enable`` in a 12-bit
restart count, and each window takes the count when it opens. A window open
at a restart thus counts as before it, as its channel treats it.
``PERIOD`` must be at least 2,048, so a channel's windows never overlap.

The offset between the two channels' centerbursts is the coarse time of
flight and can take any value in the period. Each engine therefore starts when
its own channel's window closes, and the two engines are in lockstep only when
the windows coincide.

Gearbox
-------

The gearbox collects the words of a window into aligned pairs (addresses 2j
and 2j+1), which always lie in different banks, and writes both words of a
pair in one DSP cycle through port 0 of the two banks. A completed pair is
handed to the DSPCLK side at the first DSPCLK edge after it completes. There
are never more than two SMPCLK edges between DSPCLK edges, and a pair takes
two SMPCLK edges to complete, so one pair register and one collecting register
are enough in both rates and across every rate switch. The window closes, for
the DSPCLK side, with the write of pair 511.

FFT
---

Each engine runs a 1,024-point complex FFT in place, decimation in frequency,
radix 2, with the output in bit-reversed order (line k at address
``bitrev10(k)``).

Stage s (0 to 9) has 512 butterflies, issued one per DSP cycle for
p = 0 to 511:

.. code-block:: text

   span = 512 >> s
   j    = p mod span
   a    = (p div span) * 2 * span + j        upper operand A
   b    = a + span                           lower operand B
   m    = j << s                             twiddle W_1024^m, t = 2m

A stage starts only after the last write of the previous stage has landed.
Read-to-write latency is at most eight DSP cycles, so a transform takes at most
10 x (512 + 8) = 5,200 DSP cycles.

Twiddle factors. Table entry i (0 to 511) holds ``sin_i`` in bits 31:16 and
``cos_i`` in bits 15:0, Q1.15, for the angle 2 pi i / 2,048. The host loads
``cos_i = min(32767, round(32768 cos(2 pi i / 2048)))`` and the same for the
sine. For an index t from 0 to 1,023:

.. code-block:: text

   t < 512:   (c, s) = (cos_t, sin_t)
   t >= 512:  (c, s) = (-sin_(t-512), cos_(t-512))

and the factor is ``W = c - j s``, that is exp(-j 2 pi t / 2048).

Butterfly, with A = (ar, ai), B = (br, bi) and all sums 17 bits or wider:

.. code-block:: text

   ur = ar + br            ui = ai + bi
   vr = ar - br            vi = ai - bi
   A'r = (ur + 1) >>> 1    A'i = (ui + 1) >>> 1
   B'r = (vr*c + vi*s + 2^15) >>> 16
   B'i = (vi*c - vr*s + 2^15) >>> 16

Each result is written back as ``wrap16`` of the value. Every stage scales by
one half, so the transform gives ``Z[k] = DFT(z)[k] / 1024`` up to rounding.

Line selection
--------------

The correction unit selects 256 lines
``k_i = LINES.first + i * 2^LINES.step`` for i = 0 to 255, with
``LINES.step`` from 0 to 2. ``LINES.first >= 1`` and ``k_255 <= 1023`` are
required. The partner line of k is ``q = 1024 - k``.

Real-FFT split
--------------

Lines k and q are read in the same DSP cycle, line k through port 1 of its
bank and line q through port 0 of its bank. With ``Z[k] = (ar, ai)``,
``Z[q] = (br, bi)`` and ``(c, s)`` the twiddle factor for t = k:

.. code-block:: text

   u = ar + br     v = ai - bi     p = ai + bi     w = br - ar
   Xr = (u*2^15 + c*p + s*w + 2^15) >>> 16
   Xi = (v*2^15 + c*w - s*p + 2^15) >>> 16
   if k is odd:  Xr = -Xr;  Xi = -Xi

X (18 bits signed) is line k of the 2,048-point real transform of the window's
bank words, divided by 1,024. The sign change on odd lines refers every line phase to
the middle of the window, where the centerburst lies. Without it adjacent
lines differ by about half a turn, and the unwrapping cannot follow them when
``LINES.step`` is 0.

CORDIC
------

One CORDIC definition serves the rotation of measurement lines and the
conversion to phase and magnitude. x and y are carried in 21 bits signed, the
angle z in 17 bits signed. There are 15 iterations, i = 0 to 14, with the
angles (LSB 2^-16 turn)

.. code-block:: text

   alpha = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1

In each iteration both new values come from the old x and y.

Rotation by an angle phi (16 bits signed, counterclockwise):

.. code-block:: text

   if phi >= 16384 or phi < -16384:  x = -x; y = -y; phi = s16(phi + 32768)
   z = phi
   for i in 0..14:
     if z >= 0:  x, y = x - (y >>> i), y + (x >>> i);  z = z - alpha_i
     else:       x, y = x + (y >>> i), y - (x >>> i);  z = z + alpha_i

Vectoring of (x, y):

.. code-block:: text

   if x < 0:  x = -x; y = -y; z = 32768   else z = 0
   for i in 0..14:
     if y < 0:   x, y = x - (y >>> i), y + (x >>> i);  z = z - alpha_i
     else:       x, y = x + (y >>> i), y - (x >>> i);  z = z + alpha_i
   phase = z mod 2^16;  magnitude = x

Both modes scale the vector by K = 1.64676.

Reference pass
--------------

For each line i, the split gives X, and vectoring of X gives the phase
``psi_i``. The phases are unwrapped and summed (see below), and the solve
gives the reference result: the slope ``a_r``, the phase at line 0
``b_r = 256 * pbar - ((a_r * 255) >>> 1)`` (LSB 2^-24 turn), the window
start ``S_r``, peak ``E_r`` and lock flag of the window, and the
``LINES.first`` and ``LINES.step`` that the pass took. A pass takes about
256 + 40 DSP cycles, and its solve about 70.

Measurement pass
----------------

For each line i the split gives X, which is rotated by ``-theta_i``:

.. code-block:: text

   theta_i = wrap16( ((b_r + a_r * i) >>> 8) + 64 * k_i * delta )
   delta   = (S_m - S_r) - d0                        (words, 32-bit wrap)

``S_m`` and ``S_r`` are the window starts of the measurement window and of its
paired reference window, and d0 is ``S_m - S_r`` latched at the first refresh
of the current average. The reference rotation removes the phase and delay
that the two channels share. The delta term removes the phase that a move of
either window start since the average began would add: a move of one word
turns line k by k / 1,024 turn, which is half a turn at k = 512 and would
otherwise cancel the line out of the average.

The rotated line (x, y) is saturated to 16 bits on each part and added into
the coherent average of line i:

.. code-block:: text

   sum_re_i = (first ? 0 : sum_re_i) + sat16(x)      (32 bits signed)
   sum_im_i = (first ? 0 : sum_im_i) + sat16(y)

``first`` is true on the first refresh of an average. ``count`` is the number
of refreshes in the average including this one (1 to ``AVG_LENGTH``), so the
sums never overflow. Vectoring of ``(sum_re_i >>> sh, sum_im_i >>> sh)``,
with ``sh`` the number of binary digits of ``count - 1`` without leading zeros
(0 for one refresh, 1 for two, 2 for three or four, 16 for 65,536), gives the averaged line's phase ``psi_i`` and magnitude ``mag_i``.
The fit always uses the averaged phase, which is the single-refresh phase when
``AVG_LENGTH`` is 1.

The history entry of line i, at address ``256 * (sequence mod 2) + i``,
holds ``mag_i >>> 1`` in bits 31:16 and ``psi_i`` in bits 15:0. The history
thus keeps the last two refreshes.

An average starts afresh after reset, on ``CTRL.avg_restart``, on a write
of ``LINES`` or ``AVG_LENGTH``, on a restart or a start by ``CTRL.enable``,
after ``AVG_LENGTH`` refreshes, after a refresh that is not valid (see *Fit
and integer order*) and after a refresh whose measurement window opened
before the latest restart. It also starts afresh on a refresh whose
``(S_m - S_r) - d0`` lies outside -512 to 511 words, the reach of ``delta``.
Such a refresh pairs with another reference burst than the first refresh
did, since ``PERIOD`` is at least 2,048 words, and the fit resolves the
order from d0 (see *Fit and integer order*), so it must not join the
average.

Unwrapping and sums
-------------------

Both passes unwrap their phases along the lines and take the regression sums
during the pass:

.. code-block:: text

   Psi_0 = s16(psi_0)
   Psi_i = Psi_(i-1) + s16(psi_i - psi_(i-1))        (32 bits)
   S0 = sum Psi_i          S1 = sum i * Psi_i        (48 bits)

Solve
-----

The least-squares line through (i, Psi_i), i = 0 to 255, has the slope
``a`` (LSB 2^-24 turn a line) and the mean phase ``pbar`` (LSB 2^-16 turn):

.. code-block:: text

   num  = 256 * S1 - 32640 * S0
   a    = tdiv(num * 256, 357908480)
   pbar = S0 >>> 8

32,640 is the sum of i and 357,908,480 is 256 times the sum of i squared minus
the square of the sum of i.

Fit and integer order
---------------------

The fit turns the measurement slope and mean phase into the delay of the
measurement centerburst behind the reference one, in samples. With
``L = LINES.step`` and ``F = LINES.first``:

.. code-block:: text

   tau   = -(a << (3 - L))                        slope delay, LSB 2^-16 sample
   T_env = wrap32(2 * (E_m - E_r))                envelope delay, samples
   Ts    = d0 * 2^17 + tau
   M     = (T_env * 2^16 - Ts + 2^(26 - L)) >>> (27 - L)
   Ts    = Ts + (M << (27 - L))
   kk    = 2 * F + 255 * 2^L                      twice the mean line
   pc    = s16(pbar - 32 * kk * d0)               carrier phase at the mean line
   N     = (pc * 4096 + kk * Ts + 2^27) >>> 28    integer order
   T     = tdiv((N * 2^16 - pc) * 4096, kk)       delay, LSB 2^-16 sample

The slope gives the delay to within its ambiguity of 2,048 / 2^L samples. The
envelope delay picks the nearest of those candidates (M), and the carrier
phase at the mean line then fixes the integer order N, which gives the delay
T to a small fraction of a sample. All arithmetic is 64-bit.

Ts comes from d0, the first refresh's pairing, and ``T_env`` from the
current refresh, so every refresh of an average must pair with the same
reference burst offset. A refresh paired a period further away would take
the candidate nearest the delay plus that period, a multiple of
2,048 / 2^L samples on, not the period itself.

The measured ``pbar`` still holds the phase of ``kk * d0 / 2,048`` turns that
the window offset d0 gives the mean line, because the delta term removes only
later moves. ``pc`` takes that phase out and keeps the result within one turn,
so N counts the carrier turns of the whole delay.

A refresh is valid when its measurement window and its paired reference
window were both locked and opened with the same restart count, a reference
result exists, and that result was fitted over the lines that the
measurement pass takes (the same ``LINES.first`` and ``LINES.step``). A
refresh that is not valid ends its average, so a record is valid only when
every refresh of its average was valid, and only then is its status bit 0
set. Without any reference
result since reset, the pass uses ``a_r = b_r = 0``, ``S_r = S_m`` and
``E_r = E_m``, and the record is invalid. After the reference result has
been dropped at a restart, the pass uses ``S_r = S_m`` and ``E_r = E_m``
with ``a_r`` and ``b_r`` of the last reference pass, and the record is
invalid.

Sequencing and pairing
----------------------

A channel's banks are busy from the first pair of its window until the fit
of its pass has finished (the solve, for a reference pass). The correction
unit and the fit serve one pass at a time. A pass whose FFT has finished
starts when they are free, and a reference pass goes first when both become
ready in the same cycle. A reference pass that becomes ready behind a
measurement pass waits for that pass and its fit.

A measurement window pairs with the latest reference window that closed in the
same DSP cycle or earlier. If that window's pass has not finished, the
measurement pass waits for it. A reference window that closes later does not
take part, even if its pass ends first. The reference model uses the same
rule, so at full rate the pairing follows from the window positions alone.
At half rate, when the reference window's last word comes one SMPCLK cycle
after the measurement window's, the two closes can reach the sequencer at
one DSPCLK edge or at two, depending on the DSPCLK phase, which no port
shows. The record then refers to that reference burst or to the one a
period earlier, and a change of pairing starts a new average.

The record is valid only when both windows opened with the same restart
count. The reference result is dropped at the second restart after its
window opened, once no measurement pass runs or starts, since the fit reads
its peak. A result that waits for its measurement window through one
restart stays usable, while one that is held through many restarts, with
the reference channel searching, can never match a later count. The count
cannot wrap within the life of a window and its passes, about 13,000 words
at half rate, because every restart is an APB write, which takes at least
four SMPCLK cycles through the handshake, so at most about 3,300 restarts
fit in that time.

A restart also sets ``avg_restart``, one SMPCLK cycle before the count
steps. A measurement pass that starts in that cycle starts a new average,
and so does the next refresh, since that pass still compares its window
with the old count.

Refresh timing
--------------

The budget is counted in DSP cycles from the close of the measurement window
to the last beat of its record, with ``res_ready`` high.

.. list-table::
   :header-rows: 1

   * - step
     - DSP cycles
   * - measurement FFT, 10 stages of 512 butterflies with drain
     - 5,200
   * - wait for the paired reference pass and solve, windows nearly coinciding
     - at most 370
   * - measurement pass: 256 lines and the pipeline
     - about 300
   * - fit with two 64-cycle divisions, record hand-over and four beats
     - about 160
   * - total
     - at most 6,030 of 6,600

A channel's banks are free at most 5,990 DSP cycles after its window
closes. This bound is derived from the schedule. After its FFT (at most
5,200 cycles) a pass can wait for the other channel's pass and its fit,
when that pass started first or both became ready together. A measurement
pass with its fit, up to the release of the banks, takes at most 420
cycles, and a reference pass with its solve at most 370, so either channel
is free within 5,200 + 420 + 370 = 5,990 cycles. The RTL's own cycle
counts are lower: 5,515 cycles for a reference channel alone, 5,593 for a
measurement channel alone, and about 5,935 for either channel when its
pass waits for the other's. At full rate with
``PERIOD`` = 8,000 the next window of the channel opens 6,976 words after
the close, so it always finds the banks free, whatever the offset between
the channels. At half rate the same holds with ``PERIOD`` = 16,000, since
5,990 DSP cycles are 11,980 words and the next window opens 14,976 words
after the close. The testbench measures the figure ``refresh_dsp_cycles``
on every refresh of its workload.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - loads
   * - SMPCLK
     - ``smpclk`` after the scan select
     - 12.5 ns
     - capture, gearbox, registers, results, clock generation
   * - DIV2
     - half-rate clock gate on SMPCLK
     - 25 ns, 6.25 ns high
     - DSPCLK select
   * - DSPCLK
     - OR of the two rate gates and the gated scan clock
     - 12.5 or 25 ns
     - FFT, correction, fit, sequencer, every macro
   * - PCLK
     - ``pclk`` after its scan select
     - 20 ns
     - APB slave
   * - SCANCLK
     - ``scanclk``
     - 40 ns
     - every scan flop in shift mode

The SMPCLK pin feeds a scan select whose output is the root of the SMPCLK
tree. Two rate gates (sky130_fd_sc_hd__sdlclkp) take the pin itself. The
full-rate gate is enabled at full rate and whenever ``test_mode`` is high. The
half-rate gate is enabled on every second SMPCLK cycle at half rate. Their
outputs are ORed into DSPCLK. Both gates latch their enables in the same
SMPCLK low phase, so a rate switch takes effect between two whole SMPCLK
pulses, DSPCLK never stops, and no DSPCLK phase is shorter than 6.25 ns.
The enables are registers on the SMPCLK tree, launched up to 3.5 ns after the
pin's edge, and reach the gates well inside the low phase that follows.

In shift (``test_mode`` and ``scan_en`` both high) both rate gates are closed
and their test enables are tied low, so nothing that ``smpclk`` does reaches
DSPCLK. SCANCLK reaches the OR through an AND with the same shift select
instead, and the select only changes while every clock is low. In every
other mode that AND holds its output low, whatever level ``scanclk`` has.

The enables are SMPCLK registers, so during an SMPCLK cycle their OR
(``dsp_edge_next``) says whether the next SMPCLK edge is also a DSPCLK edge.
Every transfer between SMPCLK and DSPCLK follows two rules:

- A strobe from SMPCLK to DSPCLK is presented ANDed with ``dsp_edge_next``,
  and its source clears at the edge where it was presented, so exactly one
  DSPCLK edge takes it.
- SMPCLK logic takes a DSPCLK strobe only at an SMPCLK edge that ends a cycle
  which began at a DSPCLK edge (``dsp_edge_now``, ``dsp_edge_next`` one cycle
  later), so a strobe that lasts two SMPCLK cycles at half rate counts once.

Levels (configuration, window information) need no qualification, because
every path between SMPCLK, DIV2 and DSPCLK is timed as one SMPCLK period.

The insertion delay budget at the slow corner was 1.5 ns from the pin to the
DSPCLK root (input buffer 0.3, scan select 0.5, clock gate 0.4, OR 0.3) and
2.0 ns for the tree, against the 3.5 ns limit. With the rate gates on the pin
the DSPCLK root passes two cells (rate gate 0.31 ns, OR 0.23 ns at the slow
corner) where it passed three, and the scan select (0.32 ns) now lies on the
SMPCLK tree's path alone. SMPCLK sinks share the root with DSPCLK, and the
tree balances the two at the crossing registers (gearbox, twiddle and history
requests, results) to within 0.6 ns at every corner.

On the layout the select stands at the ``smpclk`` pin, with the rate gates,
the AND and the OR in the same row, and DSPCLK leaves the OR about 0.6 ns
after the pin at the slow corner. The tree takes the rest. Its branches
behind the unit clock gates set the insertion delay, and the correction
unit's gate serves 1,490 registers, so placement holds that unit's cells
beside the average banks, which keeps its branch to about 1.3 ns. The figures
of the layout are in ``runs/r10_clock_insertion.rst``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``full``
     - ``test_mode`` 0, ``scan_en`` 0, half-rate enable 0
     - SMPCLK, DIV2, DSPCLK (12.5 ns), PCLK
   * - ``half``
     - ``test_mode`` 0, ``scan_en`` 0, full-rate enable 0
     - SMPCLK, DIV2, DSPCLK (25 ns), PCLK
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - SCANCLK

The scan selects take SCANCLK only when ``test_mode`` and ``scan_en`` are both
high. Scan capture therefore runs on the functional clocks, with the full-rate
gate forced on. The ``full`` mode holds ``test_mode`` low, so the flow times
capture in a fourth mode of its own, ``capture`` (``test_mode`` 1, ``scan_en``
0, both reset pins held inactive by the tester), and repairs its hold from
the clock tree on. The sign-off command times the three modes above.

Resets and crossings
--------------------

``smp_rst_n`` resets the SMPCLK and DSPCLK logic. It is asserted
asynchronously and released through a two-flop synchronizer on SMPCLK and then
one on DSPCLK. ``presetn`` resets the PCLK logic alone, through its own
synchronizer. While ``test_mode`` is high each domain takes its reset straight
from its pin, so shifting never clears a chain.

PCLK is the only asynchronous clock. Every register access crosses through one
request and acknowledge handshake with two-flop synchronizers. The request
payload (address, write data, direction) is held in registers without reset,
and stays stable from the request's rise to the acknowledge's fall. The
response (read data and error flag) is held in registers without reset as
well, and stays as the SMPCLK side answered until its next answer. Each side
learns of the other side's reset through a two-flop synchronizer and then
clears its own half synchronously, so no register of either side changes
inside its setup window when the other side's reset asserts. The PCLK side
can still take the response up to two PCLK cycles after an SMPCLK reset has
cleared the acknowledge, so a read met by that reset returns either the
value that the register held at the answer or ``pslverr``. The PCLK side
raises a new request only when the acknowledge it sees is low and the SMPCLK
side is out of reset. Until the DSPCLK reset has been released, every APB
access completes at once with ``pslverr`` high.

Floorplan
---------

Utilization is the area of all placed instances (standard cells of the scan
netlist, tap cells and the eight macros) over the core area. The six 512x32
macros are 683.1 by 416.54 um and the two 256x32 macros 479.78 by 397.5 um,
2.09 mm2 together. With about 0.5 mm2 of cells, 44% gives a core of about
5.9 mm2, or 2.21 mm by 2.66 mm with the long side on the west. The outline is
fixed at RTL freeze from the measured cell area.

- The measurement banks lie side by side along the north edge and the
  reference banks along the south edge, east of a west band of about 450 um.
- The twiddle table and the history stand in a column on the east edge between
  the two rows, with the two average banks beside that column.
- The west band holds the APB slave (north), clock generation, capture and
  gearbox (middle, beside ``smpclk`` and the digitizer pins) and the results
  buffer (south).
- Each engine sits in the middle band next to its channel's banks, and
  correction and fit lie between the engines and the east column.
- Every macro edge that faces another macro or carries pins keeps a 60 um
  channel, and other edges a 10 um keep-out. A row is then
  450 + 60 + 683 + 60 + 683 + 60 = 1,996 um wide, within the core.

Compact outline
---------------

Release 3.0 (level ``dcr_compact``) is release 2.0's netlist in a smaller
outline for a chip with a smaller slot beside the hub. The outline is this
level's own requirement and takes the place of the 44% starting utilization
for ``dcr_compact`` and ``dcr_compact_half`` alone. Every earlier level keeps
44%.

- Utilization is 60% by the measure above, with the taps scaling with the
  core: a core of 1,872.66 by 2,246.72 um and a die of 4.29 mm2, against
  5.91 mm2 for release 2.0. The die may be at most 4.72 mm2, the outline that
  55% gives.
- The shape stays 1.2:1 with the long side on the west. The pins keep
  release 2.0's order, spread over the shortened west and south edges.
- The macros keep release 2.0's arrangement. A row of two banks with three
  60 um channels leaves a west band of 325 um, and the four macro rows leave
  57 um of rows in each band between the bank rows and the middle rows.
- A band that thin cannot hold an engine's wiring, so both bands are closed
  to the placer and carry routes and repair buffers only. All logic lies in
  the west band and the strip west of the average banks, where the
  correction unit takes a region reaching 80 um into the west band.
- Global routing at this density leaves up to 150 tracks over the adjusted
  capacity, each edge with raw tracks free, and detailed routing clears
  them. The target of 10 holds for every earlier level.

The floorplan check takes its utilization target by level: 44% up to
``dcr_lp`` and 60% for ``dcr_compact``, within 1.5 points.

Power
-----

met1 rails, met4 vertical and met5 horizontal straps cover the core. met5
crosses each macro and drops to its met4 ring. The block is fed only where its
straps meet the chip grid at its boundary, so the IR analysis places its
sources at the strap ends on the die edge. The static drop budget is 3% of
1.8 V on each rail at the workload's power, with each macro counted as 5 mW.

Test and clock gating
---------------------

Every functional flop is a scan flop on one of sixteen chains, split by clock
domain and stitched by placement. No chain ends on a synchronizer's first
stage. Clock gates on the capture lanes, each engine, the correction unit and
the fit use sky130_fd_sc_hd__sdlclkp with the test enable tied to ``scan_en``.
From revision 0x04 on, each SRAM port has such a gate too (*Low-power
revision*).
The two rate gates have their test enables tied low, since shift closes them
and SCANCLK reaches DSPCLK through the scan AND. The tester holds every clock
low while ``scan_en`` changes.
