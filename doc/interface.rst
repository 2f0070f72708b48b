Iddingsite-SSB interface guide
==============================

This guide gives everything that can be seen at the ports of
``iddingsite_ssb``: the signals, the registers, the result stream, and what
happens at each reset and wherever two requests can meet. The search itself
and all number formats are defined in the specification
(``doc/specification.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 40 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - sample, I in 15:0 and Q in 31:16, two's complement
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - sample valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last sample of a burst packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - sample accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - result beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - result beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - second beat of a result packet
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - result beat accepted
   * - ``irq``
     - out
     - 1
     - ``clk``
     - search done, level, active high
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - transfer ends
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - transfer failed, valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     - both
     - scan test mode, bypasses the reset synchronizers, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs, low until the chains are stitched

Both streams follow AXI4-Stream. A beat moves on a rising edge of ``clk``
where ``tvalid`` and ``tready`` are both high. The result stream never drops
``m_axis_tvalid`` or changes ``m_axis_tdata`` before its beat moves.

Each result packet has the two beats that the specification gives under
Result packet. Beat 0 bits 53:51 hold the DMRS phase step ``s*`` (0 to 7)
that the burst's DMRS pass used, and are 0 when no cell was found. The
specification's DMRS phase step section tells how the step measures the
residual frequency error.

APB transfers
-------------

The APB slave follows the AMBA APB protocol with wait states. Every transfer
has a setup phase and an access phase of three ``pclk`` cycles, and
``pready`` is high in the third. ``prdata``, ``pready`` and ``pslverr`` come
from flops. The first wait cycle samples the core-reset flag, ``BUSY`` and
``DONE``, each through two flops, and these sampled values decide the
status that a read returns, ``pslverr`` and whether a write takes effect.
``irq`` rises only after the APB side shows ``DONE`` 1 and ``BUSY`` 0, so a
read or write that starts at any ``pclk`` edge after ``irq`` has risen sees
the search ended.

Registers
---------

Addresses are byte offsets. An address that is not listed reads 0 and ends
with ``pslverr``, and a write to it has no effect. Bits outside the listed
fields read 0, and writes to them are ignored. A write to a read-only
register ends OKAY and has no effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x1DD5_0100
     - block identity and version
   * - 0x004
     - ``COMMAND``
     - WO
     - 0
     - bit 0 ``START``, bit 1 ``ABORT``, bits 31:2 ignored; reads 0
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``BUSY``, bit 1 ``DONE`` (write 1 to clear), bit 2
       ``CORE_RESET``, bit 3 ``FOUND`` of the last result, bits 5:4 burst
       of the last result
   * - 0x00C
     - ``CONFIG``
     - RW
     - 0x0000_1000
     - bits 1:0 ``BURSTS`` (bursts minus one), bit 2 ``LMAX8`` (0 for
       L_max 4, 1 for L_max 8), bits 12:8 ``PSS_SHIFT`` (0 is taken as 1)
   * - 0x010
     - ``NCO_FREQ``
     - RW
     - 0
     - signed frequency, 3.84 MHz / 2^32 per unit
   * - 0x014
     - ``NCO_DRIFT``
     - RW
     - 0
     - signed drift rate, 2^-16 of a ``NCO_FREQ`` unit per sample
   * - 0x018
     - ``BURST_INTERVAL``
     - RW
     - 76,800
     - bits 23:0, samples from one burst start to the next
   * - 0x020
     - ``RESULT0``
     - RO
     - 0
     - beat 0 bits 31:0 of the last result packet
   * - 0x024
     - ``RESULT1``
     - RO
     - 0
     - beat 0 bits 63:32, with the DMRS phase step in bits 21:19
   * - 0x028
     - ``RESULT2``
     - RO
     - 0
     - beat 1 bits 31:0
   * - 0x02C
     - ``RESULT3``
     - RO
     - 0
     - beat 1 bits 63:32
   * - 0x030
     - ``SWEEP_CYCLES``
     - RO
     - 0
     - bits 23:0 cycles of the last detect sweep, from its first
       symbol-buffer read to the last metric write-back of the seed sweep;
       bits 28:24 the number of sweeps in it, seed sweep included. A result
       with ``found = 0`` sets it to 0.
   * - 0x034
     - ``DMRS_CYCLES``
     - RO
     - 0
     - bits 23:0 cycles of the last burst's DMRS work, from the first
       symbol-buffer read of its first trial pass to the last DMRS-word
       write-back of its DMRS pass. A result with ``found = 0`` sets it
       to 0.

``BUSY`` reads 1 from the end of an accepted start write until the core has
ended the search or an abort. ``DONE`` is set when a search ends with its
last result packet accepted. A start, a write of 1 to ``DONE`` and either
reset clear it, and ``irq`` follows ``DONE``. The ``RESULT`` registers,
``STATUS`` bits 5:3, ``SWEEP_CYCLES`` and ``DMRS_CYCLES`` are updated from
the core after each result packet. If the previous update is still crossing when a new packet is
sent, that packet is not copied.

Use
---

To run a search:

#. Wait for ``STATUS.BUSY`` to read 0.
#. Write ``CONFIG``, ``NCO_FREQ``, ``NCO_DRIFT`` and ``BURST_INTERVAL``.
#. Write ``COMMAND`` with ``START`` set.
#. Send one packet of at least 2,048 samples for each burst, with
   ``s_axis_tlast`` on its last sample.
#. Take one two-beat result packet after each burst from the result stream.
#. Wait for ``irq`` and write 1 to ``STATUS.DONE``. This clears ``DONE`` and
   drops ``irq``.

A new start also drops ``irq``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``START`` while ``BUSY`` is 1
     - ``pslverr``, no effect
   * - ``ABORT`` while ``BUSY`` is 0
     - OKAY, no effect
   * - ``START`` and ``ABORT`` in one write
     - taken as ``ABORT``
   * - write to ``CONFIG``, ``NCO_FREQ``, ``NCO_DRIFT`` or
       ``BURST_INTERVAL`` while ``BUSY`` is 1
     - ``pslverr``, no effect, so no configuration word changes during a
       search
   * - any ``COMMAND`` write while the core is in reset
     - ``pslverr``, no effect
   * - read of ``RESULT`` words while a result update arrives
     - the read returns either the old or the new word; software reads the
       four words after ``DONE`` or between bursts
   * - ``ABORT`` while a result packet is due
     - the packet is completed once ``m_axis_tvalid`` has risen for it, and
       is not sent otherwise. No further packet is sent and ``irq`` stays
       low.
   * - write 1 to ``DONE`` in the cycle that a new ``DONE`` is set
     - the new ``DONE`` stays set
   * - a sample with ``s_axis_tlast`` before the window is full
     - the partial window is dropped and the capture starts again

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core returns to idle at once. ``s_axis_tready``,
       ``m_axis_tvalid`` and ``irq`` drop, and a packet in flight is lost.
       The APB registers keep their values. While the core-reset flag is
       set in the ``pclk`` domain, ``STATUS.CORE_RESET`` reads 1, ``BUSY``
       and ``DONE`` read 0, and ``COMMAND`` writes end with ``pslverr``.
       After the release, the next capture starts from the first sample.
   * - ``presetn`` alone
     - Every APB register returns to its reset value. A running search is
       aborted through the command path, the same as ``ABORT``. No start is
       accepted by the core while the APB side is in reset.
   * - both
     - Everything returns to its reset value.

A port is never ready while the logic behind it is in reset: ``s_axis_tready``
and ``m_axis_tvalid`` are low while the core is in reset, and ``pready`` is
low while the APB side is in reset. An access in the first ``pclk`` cycle
after ``presetn`` rises is served normally.
