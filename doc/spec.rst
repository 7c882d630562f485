Nakuru-FOE specification
========================

Nakuru-FOE finds the carrier frequency offset of the leaf receiver from its
pilot tone, tracks the tone's phase, and removes both from the equalized
samples. It is one flat block, ``foe``, closed on ASAP7 with M8, M9 and their
vias removed, at 1.0625 GHz (941 ps in the SDC). This document fixes the
arithmetic, the timing of every visible event and the sizes that verification
needs. The ports, registers, packets and resets are given in the interface
document, and the floorplan and clocking in the plan.

All arithmetic is two's complement. ``wrap24(v)`` is ``v`` modulo 2^24 read as
a signed 24-bit value. ``>>>`` is an arithmetic right shift, which rounds
towards minus infinity. Phases and frequencies are in units of 2^-24 turn
(per sample for a frequency).

Samples and time
----------------

``din_data`` carries four samples of X and four of Y in one cycle. Lane ``k``
(0 to 3) is sample ``4t+k`` of sample set ``t``. Each sample is 8-bit I and
8-bit Q.

=================  ===========================
Bits               Field
=================  ===========================
``16k+15:16k+8``   X lane k, I
``16k+7:16k``      X lane k, Q
``64+16k+15:+8``   Y lane k, I
``64+16k+7:+0``    Y lane k, Q
=================  ===========================

``dout_data`` uses the same layout.

Sample sets are numbered from the synchronized reset. If the rising edge of
``clk_dsp`` at which ``rst_dsp_n`` is first sampled high is edge ``E``, set 0
is the set on ``din_data`` at edge ``E+2``, and set ``t`` the one at edge
``E+2+t``. Every unit advances by one set every cycle.

A cycle with ``din_valid`` low stands for four lost samples. Every unit
(capture, mixer, CIC, delay line, NCO) advances through it with zero sample
data, and ``dout_valid`` is low for that set. A gap never delays an estimate.

Data path
---------

The data path is the west input register, a write register, the delay line
of ``D`` cycles, a read register, three rotator stages and the output
register. Set ``t`` leaves on ``dout_*`` in cycle ``t + D + 7``, counted in
the same way as the input: if set ``t`` is sampled at edge ``n``, its result
is on ``dout_data`` for the bench to sample at edge ``n + D + 7``.

``D`` is the ``DELAY`` register, 2 to 64, reset value ``D0 = 50`` (latency 57
cycles). ``dout_valid`` for set ``t`` equals ``din_valid`` of set ``t``, and
is low for every set before set 0. After a write to ``DELAY``, ``dout_data``
is not defined and ``dout_valid`` is held low for 72 cycles from the cycle in
which the new value takes effect. That cycle lies between the acceptance of
the request's header and its reply. ``dout_phase``, ``dout_freq`` and
``dout_lock`` keep their rules through those cycles.

Each rotator lane applies ``e^{-j phi}``, where ``phi`` is the lane phase.
With ``c`` and ``s`` from the sine and cosine table below::

    vr = xi*c + xq*s                      (19 bits)
    vq = xq*c - xi*s
    yi = sat8((vr + 256) >>> 9)           (saturate to -128 .. 127)
    yq = sat8((vq + 256) >>> 9)

Lane ``k`` of both polarizations uses ``phi_k = wrap24(a + k*f)``, where ``a``
is the NCO accumulator for that set and ``f`` the per-sample frequency applied
to it. ``dout_phase`` is ``a`` and ``dout_freq`` is ``f``, both on the cycle
that carries the set, so the output can be checked bit for bit from the input
and these two ports.

Sine and cosine
---------------

The mixer and the NCO each have four generators, all with the same table. For a 24-bit phase ``p``, the index is
``i = p[23:14]`` (truncated), and::

    cos = round(511 * cos(2*pi*i/1024))
    sin = round(511 * sin(2*pi*i/1024))

Both are 10-bit signed values in -511 to 511. No value lies exactly half way,
so the rounding direction never matters. The RTL holds a quarter-wave table
that gives exactly these values.

Pilot tracker
-------------

Mixer
~~~~~

The mixer has its own 24-bit accumulator ``m``. For set ``t``, X lane ``k`` is
mixed with phase ``wrap24(m(t) + k*fc(t))``, and ``m(t+1) = wrap24(m(t) +
4*fc(t))``, with ``m(0) = 0``. ``fc(t)`` is the coarse frequency, ``bin *
2^13``, where ``bin`` is the signed coarse offset in FFT bins (one bin is
1/2048 turn per sample). It is 0 from reset until the first acquisition ends.
Each lane is multiplied by ``e^{-j phi}`` exactly as in the rotator but kept
at full width (19 bits). The four lanes are summed (21 bits) and the sum is
shifted, ``x(t) = sum >>> 5`` (16 bits).

CIC
~~~

A third-order CIC with a decimation of 16 and a differential delay of 1
filters ``x``. Its impulse response ``h[0..45]`` is the coefficient list of
``((1 - z^-16) / (1 - z^-1))^3``, and its gain is 4,096. Estimate ``j`` (``j``
from 0) comes from the window of sets ``Tj-45 .. Tj`` with ``Tj = 16j + 15``::

    y(j) = sum over i of h[i] * x(Tj - i)        (x before set 0 is 0)

Registers are 28 bits wide with wrap-around arithmetic, which gives ``y(j)``
exactly. The CORDIC input is ``y(j) >>> 12`` (16 bits per component).

CORDIC
~~~~~~

The CORDIC works in vectoring mode on ``(X, Y) = (yr, yi) >>> 12``, with
20-bit ``x`` and ``y`` and a 24-bit angle ``z``:

1. If ``X < 0``, the vector is turned by half a turn: ``x = -X, y = -Y,
   z = 2^23``. Otherwise ``x = X, y = Y, z = 0``.
2. For ``i`` from 0 to 15, with ``a_i = round(atan(2^-i) / (2 pi) * 2^24)``:
   if ``y >= 0`` then ``x, y, z = x + (y >>> i), y - (x >>> i), z + a_i``,
   otherwise ``x, y, z = x - (y >>> i), y + (x >>> i), z - a_i``.

The angle ``theta(j) = wrap24(z)`` is the phase of the mixed tone.

Phase difference and loop filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filter keeps the tone phase ``P`` and the residual frequency ``F`` (both
24-bit, wrapped). With the register gains ``kp`` and ``kf`` (0 to 15)::

    pred  = wrap24(P + 64*F)
    e     = wrap24(theta - pred)
    P'    = wrap24(pred + (e >>> kp))
    F'    = wrap24(F + (e >>> (kf + 6)))

An update is a *re-seed* instead when it is the first estimate after reset or
the first estimate that is not dropped after a coarse change (every
``coarse_update``, even one that returns the same bin, counts as a change).
A re-seed sets ``P' = theta`` and ``e = 0``. With ``bin_old`` the NCO's
coarse bin before it, the carried frequency is::

    C = wrap24(F - (bin_new - bin_old) * 2^13)

The re-seed sets ``F' = C`` if ``dout_lock`` was high after the last update
before it and ``-2^13 <= C < 2^13``, and ``F' = 0`` otherwise. ``C`` lies in that range,
within one bin, when the new coarse bin agrees with the tracked total
frequency. The loop measures the phase once per 64 samples, so it cannot tell
frequencies 32 bins apart, and after a step of more than 16 bins it can lock on
an alias of the tone. ``dout_lock`` alone does not show that the tracked
frequency is the tone's, so the carry is kept only when the acquisition
confirms it.

When an acquisition ends, the mixer switches to the new coarse frequency at a
set ``tc``. Estimates whose window holds sets on both sides of ``tc``
(``Tj - 45 < tc <= Tj``) are dropped: no update, no NCO load. The first
estimate whose window lies wholly at or after ``tc`` is the re-seed, and the
NCO's coarse frequency changes to ``bin_new`` at that update. When the carry
is kept, the total frequency is therefore unchanged by the re-acquisition, as
for a tone that the tracker had followed while it stood still or drifted.

Load value
~~~~~~~~~~

The reference set of estimate ``j`` is ``rj = Tj - 22``, the set nearest the
centre of the CIC window (the centre lies at sample ``4*Tj - 88.5``). The NCO
frequency after the update is ``f = wrap24(bin_nco * 2^13 + F')``. The NCO
loads::

    L(j) = wrap24(P' + (F' >>> 1) + m(rj))

``P'`` is the phase after the mixer at the window centre, and the mixed tone
turns by the residual ``F'`` per sample, so ``F' >>> 1`` moves it half a sample
forward to lane 0 of ``rj``. ``m(rj)`` then adds back the mixer's own phase at
that set, which already holds the coarse part.

NCO
---

The NCO accumulator ``a`` holds the lane 0 phase of the set that it serves.
It closes in one cycle: a load mux and a 24-bit add::

    a(s+1) = L(j)                   if set s+1 is the reference set rj of a load
             wrap24(a(s) + 4*f(s))  otherwise

The load for estimate ``j`` and the new ``f`` both apply to set ``rj`` when
``D = D0``. For another ``D`` they apply to set ``rj + D0 - D``. Before the
first load ``a = 0`` and ``f = 0``.

Lock
~~~~

A lock counter counts updates in a row, re-seeds excluded, with ``|e| <=
LOCK_TOL`` (``|e|`` of -2^23 is 2^23), and stops at 8. A re-seed, a larger
error or a reset clears it. ``dout_lock`` is high while the counter is 8 and
the estimate's window ends at or after the switch set ``tc`` of an
acquisition (``Tj >= tc``). It changes on the same set as the NCO load of the
estimate that decides it.

Delay line across a reset
-------------------------

``rst_dsp_n`` resets the delay line's addresses and its valid bits but not the
two register files. After a reset in the middle of traffic they still hold the
last sets written before it, so ``dout_data`` is defined in every cycle until
set 0 reaches the output, although ``dout_valid`` stays low. After power-up the
register files hold random words, and ``dout_data`` before set 0 is not
defined.

Set ``t`` is written at address ``(t + 2) mod 64``, as zero when its
``din_valid`` was low, and the read for set ``t`` uses the same address. While
the synchronized reset is asserted, the write address is held at 0, where only
zeros are then written, and the read address at 16 (``2 - D0`` modulo 64). If
``A`` is the edge of ``clk_dsp`` that first samples ``rst_dsp_n`` low, the set
on ``din_data`` at edge ``A`` is the last one written. Every other address
keeps the last set written to it, with sets numbered from the previous reset.

==============================  ================================
Output (edge that samples it)   ``dout_data`` carries
==============================  ================================
edge ``A + 11`` up to set -50   the word at address 16
set ``s`` from -49 to -3        the word at address ``s + 66``
sets -2 and -1                  zero
==============================  ================================

The rotators treat these words like any set. From the reset until the first
NCO load, ``a`` and ``f`` are 0, and index 0 (cosine 511, sine 0) returns
every 8-bit sample unchanged, so the words up to set -8 leave exactly as
stored. Estimate 0 loads ``L(0)`` with ``f = 0`` at set -7 (for ``D = D0``),
so sets -7 to -1 are rotated by ``L(0)`` in all four lanes. ``dout_phase`` and
``dout_freq`` show these values. Before edge ``A + 11``, and after a ``DELAY``
write that takes effect before set 0, ``dout_data`` is not defined.

For example, if ``rst_dsp_n`` is first sampled low with set 1,000 on
``din_data``, address 16 holds set 974, which leaves from edge ``A + 11`` up
to set -50. Sets -49 to -24 then leave as sets 975 to 1,000, and sets -23 to
-3 as sets 937 to 957. A reset first sampled before set 61 leaves some
addresses with words from before the previous reset, by the same rules, and a
word that dates from power-up is not defined.

Acquisition
-----------

A start (``CTRL`` bit 0) is taken when no acquisition runs. The depth
``N = AVG_DEPTH + 1`` (1 to 256) is read at the start. For each of the ``N``
frames the unit captures 512 consecutive sets, transforms both polarizations
and adds the power into the average banks. The first capture begins within
16 cycles of the start, and each later one right after the previous frame's
averaging pass. Captured samples are stored as ``value << 7`` in 16-bit
components.

Capture and banks
~~~~~~~~~~~~~~~~~

Sample ``n`` (0 to 2047) of a frame is stored in bank ``n[1:0] + 4 *
parity(n[10:2])`` at address ``n[10:3]``. The word is ``{X_I, X_Q, Y_I, Y_Q}``
with 16 bits each, ``X_I`` in the top bits. The four samples of a set fall
into four different banks, and so do the two words of every butterfly.

FFT
~~~

The transform is an in-place radix-2 decimation-in-frequency FFT of 2,048
points, in 11 stages ``s = 0..10`` with span ``h = 1024 >> s``. For a pair
``(A, B)`` at indices ``n`` and ``n + h`` with ``jj = n mod h`` and twiddle
index ``k = jj << s``::

    A' = (A + B) >>> 1                           (each component)
    d  = A - B                                   (17 bits)
    B'r = (dr*wc + di*ws + 2^15) >>> 16
    B'i = (di*wc - dr*ws + 2^15) >>> 16

``W^k = wc - j*ws = e^{-j*2*pi*k/2048}`` comes from the quarter-wave table
``C[i], S[i]`` (``i`` from 0 to 511) that configuration loads::

    k < 512:  wc =  C[k],       ws = S[k]
    k >= 512: wc = -S[k-512],   ws = C[k-512]

The loaded values are meant to be ``min(32767, round(32768*cos(2*pi*i/2048)))``
and the same for sine, but the unit uses whatever was loaded. The input
magnitude is at most ``2^14 * sqrt(2)``, and no stage can increase it, so no
component overflows 16 bits. X and Y are transformed with the same twiddles.
Bin ``b`` ends at index ``bitrev11(b)``. The result is the DFT divided by
2,048, apart from rounding.

Power average
~~~~~~~~~~~~~

For every bin ``b``::

    p(b)   = (Xr^2 + Xi^2 + Yr^2 + Yi^2) >> 9
    avg(b) = p(b)                          for the first frame
             min(2^32 - 1, avg(b) + p(b))  for later frames

Peak search
~~~~~~~~~~~

After the last frame the bin with the largest ``avg`` wins, the lowest ``b``
on a tie. The coarse offset is ``b`` read as a signed 11-bit value (``b -
2048`` for ``b >= 1024``). It is written to ``ACQ_STATUS``, ``busy`` falls
and ``done`` is set, and the mixer switches at the next set ``tc`` with ``tc
mod 16 = 0``.

Sizing
~~~~~~

``FFT_MULTS`` sets the number of complex multipliers. With one, a butterfly
takes two cycles and a transform of both frames about 11 * 1,024 * 2 = 22,528
cycles plus a drain at each stage. With two, X and Y are multiplied together
and one butterfly issues every cycle.

Twiddle loads against acquisition
---------------------------------

A twiddle load is refused with a busy reply from the cycle that a start is
taken until the peak search has ended, so a transform never sees a table that
is being changed. Configuration is handled one packet at a time, so a start
can never overtake an accepted load. The acquisition clock gate is open while
a twiddle write is pending.

Acquisition clocks
------------------

The acquisition unit runs on a gated copy of ``clk_dsp``, which is open
while an acquisition runs, while a twiddle write is pending and while the
synchronized ``rst_dsp_n`` is asserted. Each of its 18 SRAMs gates that clock
once more. Its gate passes an edge only in a cycle in which the macro's own
chip enable is high, which is exactly the cycle of a read or write, so an
idle macro sees no clock. The chip enable comes from a register on the same
clock, and a macro keeps its array and its read data when its chip enable is
low, so the gates change no result. The two delay-line register files are
read and written in every cycle and run on the free clock. ``scan_en`` opens
every gate.

=============  ======  =====================================================
Gate           Count   Open in a cycle when
=============  ======  =====================================================
acquisition    1       an acquisition runs, a twiddle write is pending, or
                       the synchronized ``rst_dsp_n`` is asserted
capture bank   8       the bank is written by the capture or the transform,
                       or read by the transform
twiddle bank   2       the bank is written by a twiddle load or read by the
                       transform
average bank   8       the bank is read or written by the power average
=============  ======  =====================================================

Transmit pipe
-------------

``txb_out_data`` and ``txb_out_valid`` are ``txb_in_data`` and
``txb_in_valid`` two cycles later. The stages are reset (valid only) by
``rst_dsp_n``.

Latency budget
--------------

The pilot path runs from the input register of set ``Tj`` to the rotator phase
register. Together with the 22 sets between ``rj`` and ``Tj`` it is 53
cycles, against the limit of 64. The data path is ``D0 + 7 = 57`` cycles,
against the limit of 72.
