Wincanton-DCR interface
=======================

This document gives what is seen at the ports and registers of the block, in
revision 0x06 (release 3.2). Revision 0x04 (releases 2.0 and 3.0) is revision
0x03 (release 1.3) with gated SRAM port clocks, and only its ``ID`` differs.
Revision 0x05 (release 3.1) differs from revision 0x04 in ``ID``, in the
outcome of a read met by ``smp_rst_n`` and in the validity of records.
Revision 0x06 differs from revision 0x05 in ``ID`` and in which refreshes
share an average and a reference result. Revisions 0x01 to 0x05 behave there
as *Wincanton-DCR integration notes*, section *Known limitations and
estimates*, describes. Revisions 0x01 (release 1.1) and 0x02 (release 1.2)
also differ in their error counters, ``STATUS`` bit 5 and ``ID``, which
*Error counters* sets side by side. The arithmetic behind the record fields
is in *Wincanton-DCR implementation plan*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``smpclk``
     - 1
     - in
     -
     - 80 MHz sample clock, forwarded by the digitizer
   * - ``smp_rst_n``
     - 1
     - in
     - async
     - reset of the SMPCLK and DSPCLK logic, active low. It must stay low
       for at least two PCLK periods and four SMPCLK periods (90 ns at the
       nominal clocks)
   * - ``dig_data``
     - 56
     - in
     - SMPCLK
     - two samples of each channel
   * - ``dig_valid``
     - 1
     - in
     - SMPCLK
     - ``dig_data`` holds a word
   * - ``res_data``
     - 64
     - out
     - SMPCLK
     - record beat
   * - ``res_valid``
     - 1
     - out
     - SMPCLK
     - ``res_data`` holds a beat
   * - ``res_ready``
     - 1
     - in
     - SMPCLK
     - the host takes the beat
   * - ``pclk``
     - 1
     - in
     -
     - 50 MHz APB clock
   * - ``presetn``
     - 1
     - in
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - in
     - PCLK
     - APB control
   * - ``paddr``
     - 12
     - in
     - PCLK
     - byte address; bits 1:0 are ignored
   * - ``pwdata``
     - 32
     - in
     - PCLK
     - write data
   * - ``prdata``
     - 32
     - out
     - PCLK
     - read data, valid with ``pready`` on a read
   * - ``pready``, ``pslverr``
     - 1 each
     - out
     - PCLK
     - end of the access, and its error flag
   * - ``scanclk``
     - 1
     - in
     -
     - 25 MHz scan shift clock
   * - ``scan_en``
     - 1
     - in
     - SCANCLK
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     - test mode
   * - ``scan_in``
     - 16
     - in
     - SCANCLK
     - chain inputs
   * - ``scan_out``
     - 16
     - out
     - SCANCLK
     - chain outputs; low in the RTL, driven by the chains after scan insertion

Digitizer word
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 13:0
     - measurement sample 2n
   * - 27:14
     - measurement sample 2n+1
   * - 41:28
     - reference sample 2n
   * - 55:42
     - reference sample 2n+1

Samples are 14-bit two's complement. A word is taken on every SMPCLK rise with
``dig_valid`` high. While the SMPCLK side is in reset the input is ignored and
the word time does not advance.

APB access
----------

Every access to a register, the twiddle table or the history crosses to
SMPCLK, and ``pready`` rises once the result is back. At PCLK 50 MHz and
SMPCLK 80 MHz the access phase lasts from five PCLK cycles up to the bounds
below. They are derived from the handshake, with one cycle of phase and one
of late capture at each synchronizer.

.. list-table::
   :header-rows: 1

   * - access
     - largest access phase, PCLK cycles
     - following another access at once
   * - register
     - 7
     - 11
   * - ``HIST_DATA``
     - 8 at full rate, 9 at half rate
     - 12 at full rate, 13 at half rate
   * - ``TWIDDLE[i]``
     - 10 at full rate, 11 at half rate
     - 14 at full rate, 15 at half rate

An access that follows another at once also waits for the acknowledge of the
previous one to fall, which adds up to four cycles.

After ``presetn`` the APB side raises no request until its reset
synchronizer has released it, its wake-up flops have counted three cycles and
the SMPCLK side's ready has passed its synchronizer. Its first request
therefore rises at the sixth PCLK edge after ``presetn`` rises, or at the
seventh with late capture at the reset synchronizer. An access that starts
earlier ends within the table's bound counted from that edge. For an access
whose setup phase is the first PCLK cycle after the release, that is five
cycles more than the table: 12 for a register, 13 or 14 for ``HIST_DATA``
and 15 or 16 for ``TWIDDLE[i]``, at full or half rate. ``pslverr`` and
``prdata`` are valid with ``pready``. ``prdata`` is zero after a write or an
error.

An access ends at once (``pready`` in the first cycle of the access phase)
with ``pslverr`` high while the SMPCLK side is in reset, including the
DSPCLK synchronizer's release, and nothing changes.

An access also ends with ``pslverr`` high, and changes nothing, when it reads
or writes an address that holds no register, writes a read-only register,
writes a value outside a register's range, or touches the twiddle table while
the block is not idle.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4443_5206
     - block code and revision (0x4443_5205 in revision 0x05, 0x4443_5204
       in revision 0x04, 0x4443_5203 in revision 0x03, 0x4443_5202 in revision 0x02, 0x4443_5201 in
       revision 0x01)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``enable``, 1 ``half_rate``, 2 ``search`` (write 1, reads 0),
       3 ``avg_restart`` (write 1, reads 0)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0004
     - 0 measurement locked, 1 reference locked, 2 idle, 3 DSPCLK at half
       rate, 4 a reference result is held, 5 ``count_full``: an error count
       is at 0xFFFF (revision 0x03, reads 0 before). Bits 0 and 1 rise when
       the channel's search finds a peak at or above ``THRESHOLD`` and stay
       high through the waits and windows that follow, until the channel
       searches again or stops
   * - 0x00C
     - ``PERIOD``
     - RW
     - 8000
     - 15:0 refresh period in words, 2,048 to 65,535
   * - 0x010
     - ``LINES``
     - RW
     - 0x0000_0100
     - 9:0 ``first``, 17:16 ``step`` (0 to 2); ``first >= 1`` and
       ``first + 255 * 2^step <= 1023``
   * - 0x014
     - ``AVG_LENGTH``
     - RW
     - 1
     - 16:0 refreshes in an average, 1 to 65,536
   * - 0x018
     - ``THRESHOLD``
     - RW
     - 1024
     - 14:0 least envelope peak of a locked window
   * - 0x01C
     - ``OVERRUNS``
     - RC
     - 0
     - 15:0 measurement windows skipped, 31:16 reference windows skipped
   * - 0x020
     - ``DROPS``
     - RC
     - 0
     - 15:0 records dropped with the record buffer full
   * - 0x024
     - ``RECORDS``
     - RO
     - 0
     - 15:0 records produced, which is the next sequence number
   * - 0x028
     - ``HIST_ADDR``
     - RW
     - 0
     - 8:0 history entry to read
   * - 0x02C
     - ``HIST_DATA``
     - RO
     - none
     - history entry at ``HIST_ADDR``: 31:16 magnitude, 15:0 phase. An entry
       is undefined until a measurement pass writes it, and ``smp_rst_n``
       leaves the history as it is
   * - 0x800 + 4i
     - ``TWIDDLE[i]``
     - RW
     - none
     - 31:16 ``sin_i``, 15:0 ``cos_i``, i = 0 to 511

Unused bits read as zero and are ignored on writes. RC registers are read
only and cleared by a read, as *Error counters* below describes. ``RECORDS``
wraps at 2^16. Reserved fields of a written value are not checked.

- ``CTRL.enable`` controls the search on both channels. A change of
  ``enable`` from 0 to 1 starts the search, and writing 1 again changes
  nothing. Clearing it stops each channel after an open window has closed.
- ``CTRL.half_rate`` selects DSPCLK at SMPCLK / 2. The switch takes effect
  within two SMPCLK cycles, and ``STATUS`` bit 3 follows the clock.
- A write of ``PERIOD`` restarts the search on both channels.
- A restart is ``CTRL.search``, a write of ``PERIOD`` or a start by
  ``CTRL.enable``. A window belongs to the restarts before its opening,
  since a restart inside a window applies at its close. A measurement window
  pairs only with a reference window that opened between the same two
  restarts, and the record of any other pairing is invalid. The reference
  result is dropped at the second restart after its window opened, once no
  measurement pass runs, which clears ``STATUS`` bit 4.
- ``STATUS.idle`` is high when neither engine, the correction unit nor the fit
  is busy.
- The configuration registers are in the SMPCLK domain. ``presetn`` alone
  leaves them unchanged.

Error counters
--------------

``OVERRUNS`` holds two counts, one in each half, and ``DROPS`` one. Software
logs them every few seconds, so from revision 0x02 on a count stops at
0xFFFF and a read clears what it returned. A count that wrapped could not be
told from a small one (a channel that skips every window at 10 kHz wraps in
6.6 s).

.. list-table::
   :header-rows: 1

   * - behaviour
     - revision 0x01 (release 1.1)
     - revision 0x02 (release 1.2)
     - revision 0x03 (release 1.3)
     - revision 0x04 (releases 2.0 and 3.0)
     - revisions 0x05 and 0x06 (releases 3.1 and 3.2)
   * - ``ID``
     - 0x4443_5201
     - 0x4443_5202
     - 0x4443_5203
     - 0x4443_5204
     - 0x4443_5205, 0x4443_5206
   * - event with a count at 0xFFFF
     - the count wraps to 0
     - the count stays at 0xFFFF
     - the count stays at 0xFFFF
     - as revision 0x03
     - as revision 0x03
   * - read of ``OVERRUNS`` or ``DROPS``
     - returns the counts and changes nothing
     - returns the counts and clears the counts that it returned
     - as revision 0x02
     - as revision 0x02
     - as revision 0x02
   * - write of ``OVERRUNS`` or ``DROPS``
     - ``pslverr``, nothing changes
     - ``pslverr``, nothing changes
     - ``pslverr``, nothing changes
     - ``pslverr``, nothing changes
     - ``pslverr``, nothing changes
   * - ``STATUS`` bit 5
     - 0
     - 0
     - ``count_full``, high while either half of ``OVERRUNS`` or ``DROPS``
       is at 0xFFFF
     - as revision 0x03
     - as revision 0x03
   * - ``RECORDS``
     - wraps, never cleared
     - wraps, never cleared
     - wraps, never cleared
     - wraps, never cleared
     - wraps, never cleared

In revision 0x02 the clear takes effect once the read has completed, a few
SMPCLK cycles after the value was taken. It subtracts the value returned, so
events counted in between are kept, and so is an event in the SMPCLK cycle
of the clear itself: the next read then returns 1. Each half of ``OVERRUNS``
is cleared by its own value, and a half whose count did not change reads 0
afterwards. Every completed read clears, whichever master makes it, a
debugger included. Note that a count that reads 0xFFFF has stopped, so the
events between that read and its clear (at most about ten SMPCLK cycles) are
not counted.

From revision 0x03 on, ``STATUS.count_full`` lets software that logs the
counts see that one has stopped without reading it, since that read would
clear it. The bit is the OR of the three counts' all-ones tests, taken
when the SMPCLK side answers the read, and reading ``STATUS`` clears
nothing. A count that reaches 0xFFFF in the few SMPCLK cycles between that
answer and the end of the access therefore shows at the next read of
``STATUS``. The bit falls only when a read of the full count clears it, and
stays high while another count is still full.

A count is cleared only by a read whose data reaches ``prdata``. The
request and acknowledge cross between PCLK and SMPCLK through synchronizers,
and a reset during a read of ``OVERRUNS`` or ``DROPS`` therefore has these
outcomes:

.. list-table::
   :header-rows: 1

   * - reset during the read
     - outcome
   * - ``presetn`` before the data reaches ``prdata``
     - nothing is cleared and the read ends without data
   * - ``presetn`` in the PCLK cycle in which ``pready`` is high, or within
       one PCLK cycle after it
     - the clear may or may not happen. The counts that the read returned
       can be lost, since the APB master is reset with the APB side and may
       not take them, or the next read can return them again
   * - ``smp_rst_n``
     - every count returns to 0 with the rest of the SMPCLK side. A read
       that the SMPCLK side answered before the reset may complete with
       ``pslverr`` low and the counts as they stood at that answer, and any
       other read ends with ``pslverr``

These hold with ``test_mode`` low. With ``test_mode`` high the reset
synchronizers are bypassed, and a ``presetn`` pulse shorter than one SMPCLK
period during a read can clear the counts of a read that was abandoned.

Results
-------

Each record is four beats of 64 bits on ``res_data``, beat 0 first. A beat
moves on an SMPCLK rise with ``res_valid`` and ``res_ready`` both high.
``res_valid`` stays high and ``res_data`` stays unchanged until the beat is
taken, and the four beats of a record follow without gaps when ``res_ready``
stays high.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 63:32
     - ``S_m``, word time of the measurement window's first word
   * - 0
     - 31:16
     - status: 0 valid, 1 first refresh of an average, 2 DSPCLK at half rate
       when the measurement window closed; other bits zero. A record is
       valid when, in every refresh of its average, both windows were
       locked, both opened between the same two restarts, and the reference
       result had been fitted over the lines that the measurement pass took.
       ``T`` of a valid record is the delay to the reference burst that its
       ``T_env`` names
   * - 0
     - 15:0
     - sequence number, counting records produced since reset
   * - 1
     - 63:32
     - ``T_env``, envelope delay in samples, signed
   * - 1
     - 31:0
     - ``N``, integer order, signed
   * - 2
     - 63:0
     - ``T``, delay in units of 2^-16 sample, signed
   * - 3
     - 63:32
     - ``pbar``, mean line phase in units of 2^-16 turn, signed
   * - 3
     - 31:0
     - ``a``, phase slope in units of 2^-24 turn a line, signed

A record starts a new average (status bit 1) after reset, after
``CTRL.avg_restart``, a write of ``LINES`` or ``AVG_LENGTH`` or a restart
(*Registers*), after ``AVG_LENGTH`` refreshes,
after an invalid refresh and after a refresh whose measurement window opened
before the latest restart. It also starts one when its ``S_m - S_r`` minus
that of the average's first refresh lies outside -512 to 511 words. That is
a pairing with another reference burst, for example when a reference window
was skipped, since ``PERIOD`` is at least 2,048 words.

The record buffer holds the record on offer and one more. A record on offer
never changes before its last beat has been taken. A new record that finds
both places taken is dropped whole: ``DROPS`` counts it, its sequence number
is used, and processing never stalls.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write of ``LINES`` or ``AVG_LENGTH`` while a pass runs
     - the running pass keeps the values it latched at its start; the next
       pass uses the new values and starts a new average. A measurement
       pass on lines other than those of its reference result gives an
       invalid record, and the next record starts a new average. Records
       are valid again once a reference pass on the new lines has finished
   * - write of ``PERIOD`` or ``THRESHOLD`` while a window is open
     - the open window completes; ``THRESHOLD`` applies to the next
       comparison, for an open window the one at its close, and ``PERIOD``
       restarts the search after the close
   * - restart while windows are open or passes are pending
     - the open windows and the pending passes complete and count as before
       the restart. A measurement window from after the restart that closes
       before the first reference window from after it gives an invalid
       record. No average holds refreshes from both sides of the restart
   * - twiddle write or read while an engine, the correction unit or the fit
     - ``pslverr`` and no change; ``STATUS.idle`` shows when the table is
       free. Between the idle check and the table write the DSPCLK side gives
       a starting engine priority, so a write that meets a window close is
       also refused
   * - results back-pressure
     - the record on offer holds; one more record waits; a third is dropped
       and counted
   * - window due while its channel's banks are busy
     - skipped whole, counted in ``OVERRUNS``, prediction one period on. A
       measurement window that then pairs with a reference burst other than
       that of its average's first refresh starts a new average
   * - overrun or dropped record in the SMPCLK cycle in which a read clears
       its count (revision 0x02)
     - counted; the next read returns 1
   * - reset during a read of ``OVERRUNS`` or ``DROPS`` (revision 0x02)
     - as listed under *Error counters*
   * - rate switch inside a window or during the FFT
     - no word is lost and no DSPCLK phase is shorter than 6.25 ns; the FFT
       runs on at the new rate
   * - ``smp_rst_n`` alone
     - SMPCLK and DSPCLK logic and the configuration return to reset, and
       the history and the twiddle table keep their contents; an APB access
       in progress ends with ``pslverr``, or with ``pslverr`` low if the
       SMPCLK side answered it before the reset, a read then returning the
       value that the register held at that answer; accesses until the
       DSPCLK reset is released end at once with ``pslverr``; ``res_valid``
       is low throughout
   * - ``presetn`` alone
     - APB side returns to reset and the access in flight ends; a write that
       the SMPCLK side has already taken is carried out whole, and one that it
       has not taken is dropped, so no register ever takes a partial value;
       the configuration and the processing continue
   * - first access after either reset ends
     - completes normally. After ``presetn`` its access phase can be longer
       than the table under *APB access* gives, by the bound stated there
   * - read of ``HIST_DATA`` while a measurement pass writes the history
     - the entry of the refresh being written may be the old or the new
       value; the other half of the history is stable
