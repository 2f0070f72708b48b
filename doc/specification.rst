Iddingsite-SSB specification
============================

Iddingsite-SSB is the SSB cell-search engine of the satellite IoT modem. The
terminal captures a window of 2,048 samples around each SSB burst at
3.84 Msps, the engine searches it faster than real time, and the RF is then
powered down. A search covers one to four bursts. The first burst finds the
cell (detect), and later bursts add coherent gain to the same cell (track).
The best cell ID, SSB index, half-frame, timing, frequency and drift bin
leave on a 64-bit AXI4-Stream after every burst, and an interrupt marks the
end of the search.

The block is flat. It runs on one 117.5 MHz core clock (``clk``) with an
asynchronous 40 MHz APB clock (``pclk``). It holds eight single-port SRAM
macros and about 63,000 standard cells after synthesis (73,000 placed). Ports and registers are given in
the interface guide (``doc/interface.rst``), which you should read with this
document. The Python reference model in ``model/`` implements every rule
below, bit for bit, and writes the expected results used by the testbench.

Search sequence
---------------

Software writes the configuration registers and then the start command. The
core copies ``CONFIG`` and ``NCO_FREQ`` at start, and reads ``NCO_DRIFT``
and ``BURST_INTERVAL`` from their registers while it runs. Writes to all
four are refused while a search runs, so the configuration holds for the
whole search. Each burst is one AXI4-Stream packet, and ``s_axis_tlast`` marks the
last sample of a packet.

.. list-table::
   :header-rows: 1

   * - Burst
     - Capture
     - Sweep
     - DMRS
   * - 0 (detect)
     - NCO, symbol buffer, PSS correlator on all three roots
     - every candidate from cleared metrics, then the locked candidate
       once more (the seed sweep)
     - locked candidate
   * - 1 to 3 (track)
     - NCO, symbol buffer, PSS correlator on the locked root
     - locked candidate, added coherently
     - locked candidate

After the DMRS pass of every burst a two-beat result packet is sent. After
the last burst's packet has been accepted, ``irq`` is asserted and the
engine returns to idle.

Capture window
~~~~~~~~~~~~~~

A window is the first 2,048 samples of a packet. A start drops the rest of a
packet whose window an earlier search took, through its ``s_axis_tlast``.
After a core reset or an abort the capture starts again from the next
sample. If ``s_axis_tlast`` comes with a sample
before sample 2,047 of the window, the partial window is dropped, the PSS
candidates are cleared, and the capture starts again with the next sample.
If a packet is longer than 2,048 samples, its later samples are not part of
the window. They are accepted and dropped when the next capture starts,
through their ``s_axis_tlast``.

While the engine sweeps, the symbol buffer is in use, so ``s_axis_tready``
is low. It is also low when no search is running. Within a search, the
next capture starts only after the previous result packet has been accepted
and the NCO gap advance has ended.

Load states
~~~~~~~~~~~

Power is quoted for three states of the core:

* idle: a search is running but the engine waits for the next burst, with
  the NCO gap advance finished;
* PSS-only acquisition: capture of the detect burst;
* full candidate sweep: the detect sweep.

Number formats and arithmetic
-----------------------------

Samples, FFT data and resource elements (REs) are complex values with 16-bit
signed I and Q. A phase is a 16-bit unsigned fraction of a turn (65,536 is
360 degrees). A right shift written ``>>>`` (or ``>>`` for an unsigned
value) drops bits towards minus infinity. Where a value is rounded, the
formula says so with ``rnd``, which rounds to nearest with ties away from
zero:

.. code-block:: text

   rnd(v, s) = (v + 2^(s-1) - (v < 0 ? 1 : 0)) >>> s      (s >= 1)

The FFT's frequency step (``phi_c >>> 1``), the CORDIC's shifts and the
magnitude's ``min >> 1`` are plain shifts without rounding.

``sat(v, n)`` clamps ``v`` to the range of an n-bit signed number.

Sine and cosine table
~~~~~~~~~~~~~~~~~~~~~

``ssb_sincos`` maps a 16-bit phase to 12-bit signed cosine and sine. The
phase is truncated to its top ten bits, ``i = phase[15:6]``, and a quarter
table of 257 entries is used:

.. code-block:: text

   S[k] = round(2047 * sin(2 * pi * k / 1024))      k = 0 .. 256
   q = i[9:8], k = i[7:0]
   sin:  q=0: S[k]   q=1: S[256-k]   q=2: -S[k]   q=3: -S[256-k]
   cos = sin of (i + 256) mod 1024

``round`` here is the usual real rounding, done once when the table is
generated. The table has no entry larger than 2,047.

Complex rotation
~~~~~~~~~~~~~~~~

Rotation of a 16-bit sample ``x`` by ``-phase`` (derotation) uses the table
values ``c`` and ``s``:

.. code-block:: text

   yI = sat(rnd(xI * c + xQ * s, 11), 16)
   yQ = sat(rnd(xQ * c - xI * s, 11), 16)

The NCO and the FFT input rotator both use this rotation. A full-scale
sample at 45 degrees reaches 46,335 before saturation, so the saturation is
required.

Capture and NCO
---------------

The NCO has a 32-bit phase ``P`` and a 48-bit frequency accumulator ``F``.
At the start of a search, ``P = 0`` and ``F = NCO_FREQ << 16``. For every
sample time, the sample is derotated by ``P[31:16]``, then

.. code-block:: text

   P = (P + F[47:16]) mod 2^32
   F = (F + sign_extend(NCO_DRIFT)) mod 2^48

``NCO_FREQ`` is a signed frequency in units of 3.84 MHz / 2^32 (0.894 mHz),
and ``NCO_DRIFT`` a signed rate in units of 2^-16 of that for each sample.

The NCO runs on elapsed time, not only on accepted samples. Burst k begins
``k * BURST_INTERVAL`` sample times after burst 0 begins. After the last
sample of a burst window that is not the last burst, the NCO makes
``BURST_INTERVAL - 2048`` further steps, one per core cycle, before the next
capture accepts a sample. A ``BURST_INTERVAL`` below 2,048 is taken as
2,048. When a partial window is dropped, ``P`` and ``F`` return to their
values at its first sample. At 20 ms (76,800 samples) the gap takes 74,752 cycles (636 us), well
inside the time that the sweep and the burst gap leave.

Symbol buffer
~~~~~~~~~~~~~

The derotated sample ``s`` (0 to 2,047) of the window is written to word
``w = s >> 1``, in bits 31:0 for even ``s`` and 63:32 for odd ``s``, each
half with I in the low 16 bits. Word ``w`` lies in bank SB ``w[6]`` at
address ``{w[9:7], w[5:0]}``, so samples 128 apart always lie in different
banks.

PSS correlator
--------------

The correlator runs on the derotated samples at 1.92 Msps:

.. code-block:: text

   d[n] = x[2n] + x[2n+1]                              17-bit I and Q
   p[n] = d[n] * conj(d[n-1])                          d[-1] = 0
   q[n] = clamp(rnd(p[n], PSS_SHIFT), -31, 31)         I and Q, PSS_SHIFT >= 1

``q`` is held in a 127-entry delay line of 6-bit I and Q, cleared at the
start of every capture. The references are the three NR PSS sequences
(TS 38.211 clause 7.4.2.2) on the subcarriers where the SSB carries them
(PSS element ``n`` on subcarrier ``n - 64``), taken to the time domain with a
256-point inverse DFT at 3.84 Msps and summed in pairs as the samples are
(``s_u[t] = x_u[2t] + x_u[2t+1]``, ``t = 0 .. 127``). The differential
references are the quadrant signs of their lag-one products:

.. code-block:: text

   D_u[i] = sgn(Re z) + j sgn(Im z),  z = s_u[i+1] * conj(s_u[i]),  i = 0 .. 126
   C_u[n] = sum over i = 0 .. 126 of q[n - 126 + i] * conj(D_u[i])
   E_u[n] = Re(C_u[n])^2 + Im(C_u[n])^2

``sgn`` gives +1 for zero. ``C`` fits in 14-bit I and Q and ``E`` in 28
bits.

A PSS body (the first sample after its cyclic prefix) that starts on an even
window sample ``2m`` gives a peak at ``n = m + 127``. A body on an odd
sample falls between two pairs, and the correlation then peaks at one of
the two neighbouring ``n`` with the other close behind, where an even start
leaves its neighbours below 2% of the peak. The pairing of a peak at ``n``
is therefore decided from its neighbours, with ``T0 = 2 * (n - 127)``:

.. code-block:: text

   a = -1   if E[n+1] >= E[n-1] and 4 * E[n+1] >= E[n] and T0 + 1 <= 970
   a = +1   else if E[n-1] > E[n+1] and 4 * E[n-1] >= E[n] and T0 >= 1
   a =  0   otherwise
   T = T0 - a

``T`` is the window sample of the PSS body. Only ``0 <= T <= 970`` is
searched, so that all four SSB symbols lie in the window.

The sign reference adds a fixed phase to ``C_u``, which depends on how the
body lies against the pairs. ``B_u(a) = angle(sum of z_a * conj(D_u[i]))``,
where ``z_a`` are the lag-one products of the reference body summed in pairs
that start ``a`` samples from the body (``s_u[t] = x_u[2t+a] + x_u[2t+a+1]``).
For an even ``T`` the coarse frequency is taken from ``C_u[n]`` with
``B_u(0)``. For an odd ``T`` it is always taken from the earlier of the two
peaks, ``n_e = (T - 1) / 2 + 127`` (``n`` for ``a = -1``, ``n - 1`` for
``a = +1``), with ``B_u(-1)``. Those pairs start one sample before the body,
in its cyclic prefix, which repeats the body's last sample, so ``B_u(-1)``
holds exactly. The later pairs would end in the next symbol's cyclic prefix.
The tables of ``D_u``, ``B_u(0)`` and ``B_u(-1)`` (in 16-bit phase units,
rounded to nearest) are generated by the model and committed with their generator
(``rtl/ssb_pss_ref.sv``).

Detect bursts
~~~~~~~~~~~~~

In a detect burst all three roots are correlated. A value is a peak when
``E_u[n] > E_u[n-1]`` and ``E_u[n] >= E_u[n+1]``. Peaks inside the searched
range are offered to a 16-slot candidate list in order of ``n`` and then
``u``:

* while a slot is empty, the peak takes the lowest empty slot;
* otherwise it replaces the slot with the smallest ``E`` (the lowest such
  slot) if its own ``E`` is strictly larger.

Each slot holds ``T`` (after the pairing), ``u``, ``E`` and the coarse
frequency. The sweep takes
the valid slots in slot order. With no valid slot, the burst ends at once
with a result that has ``found = 0``, and the search ends.

Track bursts
~~~~~~~~~~~~

In a track burst only the locked root is correlated. Among the even
``T0 = 2 * (n - 127)`` with ``T_prev - 8 <= T0 <= T_prev + 8`` inside the
searched range, the one with the largest ``E`` is taken (the lowest on a
tie), and the pairing rule at its ``n`` gives the new timing ``T``. Doppler moves the
timing by up to a sample between bursts, so the locked timing follows the
PSS in this way. The root and the coarse frequency stay as locked.

Coarse frequency
~~~~~~~~~~~~~~~~

The phase of ``C`` at the peak is the frequency offset per 1.92 Msps sample.
It is found by a CORDIC in vectoring mode:

.. code-block:: text

   x = Re(C) << 2, y = Im(C) << 2          18-bit signed
   if x < 0: x = -x, y = -y, z = 32768 else z = 0
   for i = 0 .. 13:
       if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
       else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   A[i] = round(atan(2^-i) * 65536 / (2 * pi)),  z mod 65536

The CORDIC takes the ``C`` chosen above, and the candidate's frequency
phase is ``phi_c = (z - B) mod 65536``, with ``B = B_u(0)`` for an even and
``B_u(-1)`` for an odd ``T``. The offset in hertz is
``phi_c / 65536 * 1.92 MHz`` for ``phi_c`` taken as signed.

The lag-one phase is small (one degree is 5.3 kHz), so any distortion of
the quantized products moves the estimate. Products clamped at 7 pulled the
phase of every large product towards 45 degrees, which compressed the
estimate and left a bias for each root, up to 26 kHz without noise. At 31
the clamp is rarely reached. Software should set ``PSS_SHIFT`` to the
largest shift that keeps the rms of the lag product's I and Q components at
6 or more, so that it lies between 6 and 12. The model gives these figures
at that setting:

.. list-table::
   :header-rows: 1

   * - Condition
     - Coarse frequency error
   * - noise-free, every root, ``T`` even and odd, offsets -30 to 30 kHz
       (240 random cells and the model's self-test)
     - at most 3.5 kHz
   * - 10 dB SNR per sample, ``T`` even
     - about 8 kHz rms
   * - 10 dB SNR per sample, ``T`` odd
     - about 20 kHz rms
   * - SSS sum loss at a residual of 7.5 kHz
     - 3.7 to 5.0 dB
   * - SSS sum loss at 15 kHz
     - 18 dB or more

At 10 dB the lag-one estimate is limited by noise, and this is a known limit
of the engine (design review R3). In the model about 67% of even and 25% of
odd starts at 10 dB leave a residual within 7 kHz (270 cells each). On an odd ``T`` the references, which are
built for even pairs, keep about half the correlation magnitude, so the
phase is noisier. The SSS search tolerates a residual up to about 7 kHz,
and the DMRS decision holds over the same range through its phase-step
search (DMRS hypotheses). The testbench case ``freq_offset`` shows a
detection at a stated offset.

FFT
---

Each transform takes 256 samples from the symbol buffer, starting at window
sample ``t``. The input rotator removes the candidate's frequency with a
phase that counts from the start of the window, so that the symbols of one
SSB keep a common phase:

.. code-block:: text

   step  = phi_c >>> 1                       (signed, per 3.84 Msps sample)
   x'[n] = rotate(x[t + n], (step * (t + n) + offset) mod 65536)     n = 0 .. 255

``offset`` is 0 except in the DMRS transforms, where it carries the trial
phase step.

The transform is radix-2 decimation in frequency, with natural input order,
eight stages and a scaling of one half in each stage. In stage ``s`` (0 to
7) the span is ``h = 128 >> s``, and each butterfly takes the pair
``(i, i + h)`` with ``j = i mod h`` and the twiddle phase ``(j << s) << 8``
(cosine ``c``, sine ``s``):

.. code-block:: text

   a' = sat(rnd(a + b, 1), 16)                                  I and Q
   dI = aI - bI, dQ = aQ - bQ                                   17 bits
   b'I = sat(rnd(dI * c + dQ * s, 12), 16)
   b'Q = sat(rnd(dQ * c - dI * s, 12), 16)

After the last stage, position ``p`` holds bin ``X[bitrev8(p)]``. Bin ``k``
is the subcarrier at ``k * 15 kHz`` (``k - 256`` for ``k >= 128``).

Resource elements
~~~~~~~~~~~~~~~~~

The SSB holds 240 subcarriers, and SSB subcarrier ``m`` (0 to 239) is bin
``(m - 120) mod 256``. The four SSB symbols start at ``T``, ``T + 274``,
``T + 548`` and ``T + 822``.

.. list-table::
   :header-rows: 1

   * - Transform
     - Window start
     - REs, in order of RE index
   * - SSS
     - ``T + 548``
     - ``m = 56 .. 182``, RE ``r = m - 56``, 127 REs
   * - DMRS symbol 1
     - ``T + 274``
     - ``m = 4i + nu``, ``i = 0 .. 59``
   * - DMRS symbol 2
     - ``T + 548``
     - ``m = 4i + nu`` for ``m < 48`` or ``m >= 192``, 24 REs
   * - DMRS symbol 3
     - ``T + 822``
     - ``m = 4i + nu``, ``i = 0 .. 59``

``nu`` is the cell ID mod 4. The DMRS REs of the three symbols form one
sequence of 144 REs, numbered ``e = 0 .. 143`` in the order above.

The last stage writes each RE into half a word of WB1, RE ``r`` into word
``128 + (r >> 1)``, bits 31:0 for even ``r``. In the SSS transform, bins
``k`` and ``k + 128`` of one butterfly are never both REs (design review
R2). In a DMRS transform they can be, and the last stage then takes two
cycles for that butterfly.

Hypothesis lanes
----------------

Each lane holds one hypothesis and adds two REs into its accumulator every
cycle. The results are 25-bit I and Q, which no input can overflow.
Unused lanes of a pass hold their operands.

SSS hypotheses
~~~~~~~~~~~~~~

The SSS hypothesis ``h`` (0 to 335) is ``N_ID^(1)``. With the locked root
``u`` as ``N_ID^(2)``, the cell ID is ``3h + u``. The chips follow
TS 38.211 clause 7.4.2.3:

.. code-block:: text

   m0 = 15 * (h div 112) + 5u,  m1 = h mod 112
   b(r) = (1 - 2 x0((r + m0) mod 127)) * (1 - 2 x1((r + m1) mod 127))
   acc_h = sum over r = 0 .. 126 of b(r) * Y[r]

In pass ``p`` lane ``l`` takes ``h = p * LANES + l``, and a pass reads the
64 RE words once. RE 127 does not exist and adds nothing.

DMRS hypotheses
~~~~~~~~~~~~~~~

The sixteen DMRS hypotheses ``j = 8 * hf + b`` (half-frame ``hf``, SSB index
``b`` 0 to 7) run in lanes 0 to 7, one lane for each ``ibar``. The Gold
sequence of TS 38.211 clause 5.2.1 is seeded as in clause 7.4.1.4.1:

.. code-block:: text

   ibar = b               for L_max = 8
   ibar = (b & 3) + 4 hf  for L_max = 4
   c_init = 2^11 (ibar + 1)(N_ID div 4 + 1) + 2^6 (ibar + 1) + (N_ID mod 4)
   w0 = 1 - 2 c(2e), w1 = 1 - 2 c(2e + 1)
   accI_j = sum over e of w0 * Y[e].I + w1 * Y[e].Q
   accQ_j = sum over e of w0 * Y[e].Q - w1 * Y[e].I

This is the correlation with the conjugate of the QPSK reference, without its
scale of 1/sqrt(2). Two hypotheses with the same ``ibar`` have the same
chips, so lane ``ibar`` gives the result of both, and the result is handed
over once for each. The lanes clear their accumulators before DMRS symbol 1
and keep them through symbols 2 and 3. Before symbol 1, each of these lanes
advances its sequence by 1,600 chips (400 cycles of four chips).

DMRS phase step
~~~~~~~~~~~~~~~

A residual frequency error turns each SSB symbol against the one before it
by ``phi = 360 * f_r * 274 / 3.84 MHz`` degrees, 25.7 degrees a kilohertz.
Added as one sum, the three DMRS symbols (60, 24 and 60 REs) cancel near
3.95 kHz, well inside the 7 kHz that the SSS search holds. Before each DMRS
pass the engine therefore tries eight phase steps. Trial pass ``s`` (0 to
7) is a DMRS pass whose transform of symbol ``k`` (1, 2, 3) has the input
rotator offset

.. code-block:: text

   offset(k, s) = ((k - 2) * s * 8192) mod 65536

so that symbol 2 is held and symbols 1 and 3 are turned back and forward by
``s * 45`` degrees. The value of a trial pass is the largest magnitude, over
the valid hypotheses, of its results turned as the DMRS update would turn
them (by ``DRIFT_PHASE[k * d* mod 6]``, see the metric combiner). Trial
passes write nothing to the metric banks. The step ``s*`` with the largest
value is taken, the lowest on a tie, and the DMRS pass then runs with
``offset(k, s*)``. Its results update the DMRS words.

The steps cover the whole circle, so the decision holds at any residual at
which the single symbols hold. A step alias (``phi`` and ``phi - 360``) gives
the same sum. The worst step error of 22.5 degrees costs 0.6 dB. The chosen
step is reported, and ``s* * 1.75 kHz`` (taken modulo 14 kHz, between -7 and
7 kHz) is a measure of the residual frequency that software can use. The
engine does not correct ``phi_c`` with it, because a residual near 7 kHz
cannot be told from one near -7 kHz, and a wrong correction would move the
track bursts' frequency by 14 kHz.

Metric combiner
---------------

Drift bin ``d`` (0 to 5) assumes a phase step of ``d * 60`` degrees from one
burst to the next. A result of burst ``k`` is turned back by
``(k * d mod 6) * 60`` degrees before it is added:

.. code-block:: text

   phase = DRIFT_PHASE[k * d mod 6],  DRIFT_PHASE = 0, 10923, 21845, 32768, 43691, 54613
   RI' = rnd(RI * c + RQ * s, 11)        (c, s from the sine and cosine table)
   RQ' = rnd(RQ * c - RI * s, 11)
   M   = sat(M + R', 32)   (add)    or    M = R'   (clear)

SSS metric ``m = 6h + d`` lies in bank MB ``m mod 4`` at word ``m div 4``
(0 to 503). DMRS metric ``j`` lies in bank MB ``j mod 4`` at word
``504 + (j div 4)``. Detect and seed sweeps clear, and track sweeps add.

The DMRS results of burst ``k`` are turned by the leading SSS drift bin
``d*`` of that burst, with phase ``DRIFT_PHASE[k * d* mod 6]``. They clear
the DMRS words in burst 0, in burst 1 when ``h*`` differs from that of
burst 0, and in a later burst when ``(h*, d*)`` differs from that of the
previous burst. They are added otherwise. Burst 0 turns every drift bin by
0 degrees, so its bins tie and its ``d*`` is 0 whatever the true phase step.
Its DMRS words suit every drift bin, and burst 1 keeps them for the same
``h*``.

Each bank does one read-modify-write every two cycles, with its read and
write slots at a fixed odd offset. A metric is written back at most seven
cycles after its read address. Banks MB0 and MB2 read on even cycles and
banks MB1 and MB3 on odd cycles. Rotator A serves MB0 and MB1, rotator B
serves MB2 and MB3, each taking one bank on even and the other on odd
cycles. Within one sweep no metric is read twice, so the read-modify-write
loop needs no bypass.

Ranking
-------

The magnitude of a metric is

.. code-block:: text

   mag(I, Q) = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)         32-bit unsigned

The ranking unit takes every SSS metric as it is written back. In the detect
sweep, the leader is the largest magnitude over all candidates, hypotheses
and drift bins, with the lowest ``(slot, m)`` winning a tie. That candidate
is locked: its timing, root and coarse frequency are used by the seed sweep,
the DMRS pass and the track bursts. In a track sweep the leader is the
largest accumulated magnitude, with the lowest ``m`` winning a tie.

The DMRS step search compares the trial passes as given above. The DMRS
leader is the largest DMRS magnitude among the valid hypotheses,
with the lowest ``j`` winning a tie. For ``L_max = 4`` only ``b`` 0 to 3 are
valid, and every valid hypothesis has its own sequence. For ``L_max = 8``
both half-frames of one SSB index have one sequence (design review R4), so
the result reports half-frame 0 and sets ``hf_unresolved``.

Result packet
-------------

Every burst ends with one packet of two 64-bit beats. ``m_axis_tlast`` is
set on beat 1.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 9:0
     - cell ID, ``3h* + u``
   * - 0
     - 12:10
     - SSB index ``b``
   * - 0
     - 13
     - half-frame ``hf``
   * - 0
     - 14
     - ``hf_unresolved``
   * - 0
     - 15
     - ``found``
   * - 0
     - 18:16
     - drift bin ``d*``
   * - 0
     - 20:19
     - root ``u``
   * - 0
     - 31:21
     - timing ``T``
   * - 0
     - 47:32
     - coarse frequency ``phi_c``
   * - 0
     - 49:48
     - burst ``k``
   * - 0
     - 50
     - ``final``, set on the last burst of the search
   * - 0
     - 53:51
     - DMRS phase step ``s*``
   * - 0
     - 63:54
     - zero
   * - 1
     - 31:0
     - SSS leader magnitude
   * - 1
     - 63:32
     - DMRS leader magnitude

With ``found = 0`` every field of beat 0 but ``found``, ``burst`` and
``final`` is zero, and so is beat 1. ``T`` can be odd.

Cycle budget
------------

A candidate takes one FFT and 2,016 metric updates. Eight stages of 128
butterflies take 1,024 cycles, plus a few cycles at each stage change,
because a single-port bank cannot be read while the previous stage still
writes it. The four metric banks do two read-modify-writes a cycle, so 2,016
updates take 1,008 cycles. A lane pass of 64 cycles gives ``6 * LANES``
updates, which the banks take in ``3 * LANES`` cycles, so from 22 lanes up
the banks pace the sweep. The block has 21 lanes (``LANES``), the smallest
count that meets the goal below: 16 passes of 64 cycles take 1,024 cycles.

The next candidate's first stage (symbol buffer into WB0) runs while the
lanes still read WB1, so a candidate takes about 7 x 136 + 1,024 = 1,976
cycles. Each later stage takes 136 cycles, because the twiddle multiplier
has three pipeline stages. The FFT's later stages wait until the lanes have finished with
WB1. The testbench prints ``FIGURE candidate_cycles N``: the cycles from
the first symbol-buffer read of the detect sweep to the last metric
write-back of the seed sweep, divided by the number of sweeps (17 with a
full candidate list). The goal is at most 2,050. The workload run gave
these figures, with every fix of this specification in:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Passes
     - ``candidate_cycles``
   * - 20
     - 17
     - 2,101.2
   * - 21
     - 16
     - 2,039.1
   * - 22
     - 16
     - 2,061.0
   * - 23
     - 15
     - 2,034.5
   * - 24
     - 14
     - 2,008.1

At 22 lanes a pass gives 132 updates, whose 66 cycles overrun the 64 of
the pass, and the figure comes out above that of 21 lanes. Its cause was
not traced further, since 21 lanes is the count taken.

The DMRS work of a burst follows its seed or track sweep, outside the
candidate window. The eight trial passes and the DMRS pass take 27
transforms, 38,093 cycles (324 us) a burst in the workload run, where the
DMRS pass alone takes about 4,200. The testbench prints
``FIGURE dmrs_cycles N`` from the ``DMRS_CYCLES`` register. A burst still
ends long before the next one, 20 ms later at the default burst interval.

The PSS correlator needs ``3 x 127 = 381`` products for each 1.92 Msps
sample and makes eight a cycle, 48 cycles. At 3.84 Msps the capture has
61 cycles for each pair of samples, so it keeps up with a margin of 13
cycles. With a sample always offered, the capture takes a sample pair at
least once every 48 cycles in a detect burst and every 16 in a track burst,
and can take pairs faster while its buffer has room.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 8.51 ns
     - everything but the APB registers
   * - ``pclk``
     - 25 ns
     - APB slave and register file, asynchronous to ``clk``

In scan shift mode (``shift``) both clocks run at 40 ns, ``scan_en`` and
``scan_mode`` are 1, and every clock gate is open.

``rst_n`` resets the core and ``presetn`` the APB side. Each asserts
asynchronously and is released through a two-flop reset synchronizer, which
``scan_mode`` bypasses. Every core unit takes its reset from a release flop
of its own behind the core synchronizer, so the units leave reset together,
one cycle after the synchronizer, and no reset net spans the block. A third synchronizer brings ``rst_n`` into the
``pclk`` domain, asserted at once. The effect of each reset alone is given
in the interface guide.

Clock gating
~~~~~~~~~~~~

A unit gate drives the clock of each unit's subtree, and one gate drives each
SRAM's clock. The unit gates are enabled by ``ssb_ctrl``:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enabled while
   * - capture and NCO
     - a capture or the NCO gap advance runs
   * - PSS correlator
     - a capture runs, or the candidate list is read
   * - FFT
     - a transform runs
   * - lane array
     - a lane pass or the DMRS sequence advance runs
   * - combiner
     - results are pending or metric writes are in flight
   * - ranking
     - a sweep, a DMRS trial pass or the DMRS pass runs, or a result is
       being sent

Synthesis adds fine-grained gates below them. Every gate is an integrated
clock gate cell with its test enable on ``scan_en``, so a shift reaches every
flop. The always-on flops are the control state machine, the synchronizers
and the gate enables.

Floorplan and clocking
----------------------

The plan is a 3:2 rectangle. The core area is the synthesized cell area plus
the macro area, divided by 0.53. The macros are 784.48 um wide, 191.34 um
tall (512x64) and 118.78 um tall (256x64), with all pins on one long edge.
Each pair faces a channel of logic about 150 um tall.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - left column, bottom
     - SB0 (MX, pins up), capture channel with the NCO, SB1 (R0, pins down)
   * - left column, middle
     - WB0 (MX), FFT channel, WB1 (R0)
   * - left column, top
     - PSS correlator, APB registers
   * - middle column
     - lane array, broadcast repeaters, control
   * - right column
     - MB0, rotator A channel, MB1, ranking, MB2, rotator B channel, MB3

The sample stream and ``clk`` enter on the left edge near the lower-left
corner. APB, the result stream and ``irq`` leave on the top edge. The RE
broadcast leaves the FFT channel at mid-height and reaches the lanes
through one stage of repeater flops for each group of lanes. Lane results
go right to both rotator channels.

The clock enters at the lower-left corner. A trunk of strong buffers on the
upper layers carries it to taps near the middle of each region, where the
unit gates sit, and clock tree synthesis builds the subtrees below them. The
macros' write-side hold at the slow corner reaches 0.99 ns. The SRAM clocks
lead the mean register by what the tree gives them (about 0.14 ns at the
slow corner), and delay cells on the SRAM data, address and enable paths
give the rest, because a lead of 0.4 ns would leave only 0.2 ns of the skew
limit for the registers (review finding R17). Insertion delay
must be at most 2.7 ns and skew at most 0.6 ns across flops and SRAM clock
pins.

The power grid has Metal1 rails, Metal5 straps that cross the macros'
Metal4 pins, and TopMetal1 straps that carry the supply pins. TopMetal2 is
left to the chip grid. Static IR drop must be at most 3% per rail.
