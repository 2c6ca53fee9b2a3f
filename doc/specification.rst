Bojnurd-IMS specification
=========================

Bojnurd-IMS removes pulsed interference from the decimated beat signal of
four FMCW receive channels. Each channel is cut into Hann-windowed frames at
half overlap and transformed. Every bin gets a noise floor, which is the k-th
smallest of its frame powers smoothed against the previous chirp, and bins far
above their floor are zeroed or scaled down. An inverse transform and
overlap-add then return 512 samples per channel to range processing. The block
runs on ``clk`` at 1.0625 GHz (941 ps) and is closed flat as one level in
ASAP7.

The ports, registers and reset behaviour are in :doc:`interface`. This
document gives the function bit for bit, the schedule and the physical plan.
The reference model (``model/ims_model.py``) implements this document and
writes the test cases in ``tests/cases``.

Parameters
----------

``FRAME_LEN`` (N) is the frame length, 64 by default and legal at 32. Every
figure below is given for N = 64, with the N = 32 value in parentheses where
it differs.

=====================  ==================  ====================
quantity               N = 64              N = 32
=====================  ==================  ====================
samples per channel    512                 512
hop (N/2)              32                  16
frames per chirp (F)   16                  32
bins per frame         64                  32
store shift (log2 N-1) 5                   4
spectrum words/frame   16                  8
=====================  ==================  ====================

Data flow
---------

Input and framing
~~~~~~~~~~~~~~~~~

A chirp is 2048 input words, channels interleaved (word ``4n + c`` is sample n
of channel c). Sample ``x[n]`` of one channel is the complex integer
``I + jQ`` with I in bits 31:16 and Q in bits 15:0, both two's complement.

Frame f (0 to F-1) of a channel covers samples ``n = f*N/2 - N/2`` to
``f*N/2 + N/2 - 1``. Samples with negative index are zero, so frame 0 is
zero-padded by half.

The window is the periodic Hann window held as 16-bit unsigned coefficients
``h[m] = round(32768 * (0.5 - 0.5*cos(2*pi*m/N)))`` for m = 0 to N-1, where
``round`` rounds half away from zero (``h[N/2] = 32768``). The windowed sample
is ``u[m] = (x[f*N/2 - N/2 + m] * h[m] + 16384) >>> 15`` for I and Q
separately, where ``>>>`` is an arithmetic shift (floor). It always fits in
16 bits.

Forward transform
~~~~~~~~~~~~~~~~~

The forward FFT is a radix-2^2 decimation-in-frequency transform of ``u``
done in place on positions p = 0 to N-1, in log2(N) stages s = 0, 1, ...
Stage s has span ``d = N >> (s+1)``. For every p with ``(p & d) == 0`` it
takes ``a = v[p]`` and ``c = v[p+d]`` and writes ``v[p] = a + c`` and
``v[p+d] = a - c``. In an odd stage, c is first multiplied by ``-j``
(``I + jQ`` becomes ``Q - jI``) when ``(p / (2d)) & 1`` is 1.

After each odd stage s that is not the last stage, position p is multiplied
by a twiddle factor. With ``q = p mod 4d``, ``k1 = q / 2d``,
``k2 = (q / d) & 1`` and ``n3 = q mod d``, the factor is ``W(e, M)`` with
``M = 4d`` and ``e = n3 * (k1 + 2*k2)``. The stages for N = 64 are therefore
BF(32), BF-j(16), twiddle M = 64, BF(8), BF-j(4), twiddle M = 16, BF(2),
BF-j(1). For N = 32 they are BF(16), BF-j(8), twiddle M = 32, BF(4), BF-j(2),
twiddle M = 8, BF(1), where the last stage is even and has no ``-j``.

A twiddle multiplication uses 16-bit signed coefficients
``C = round(16384*cos(2*pi*e/M))`` and ``S = round(16384*sin(2*pi*e/M))``
and gives::

    re = a*C + b*S          (input a + jb)
    im = b*C - a*S
    result = ((re + 8192) >>> 14) + j((im + 8192) >>> 14)

Butterflies are exact. Values are held in 23 bits, which is enough without
scaling because ``|X| <= N * sqrt(2) * 2^15`` for any input. The output of the
last stage at position p is bin ``bitrev(p)`` of the DFT
``X[k] = sum u[m] exp(-j 2 pi k m / N)``, so the transform emits bins in
bit-reversed order.

Spectrum store
~~~~~~~~~~~~~~

Each output is narrowed to 16 bits as
``S = sat16((X + 16) >>> 5)`` (N = 32: ``(X + 8) >>> 4``), where ``sat16``
clips to -32768 to 32767. A full-scale complex tone (``|x| = 32767``) on a bin
centre gives a bin of ``N/2 * 32767``, which is 32767 after the shift. Any
other input can exceed the range and saturates (design review R5: a clipped
quadrature square wave at bin 5 reaches 1.27 times full scale).

The spectrum of one chirp is kept per channel as F frames of N positions, four
positions to a 128-bit word (word j of a frame holds positions 4j to 4j+3).

Power, rank and floor
~~~~~~~~~~~~~~~~~~~~~

The power of a stored bin is ``P = I*I + Q*Q``, an unsigned 32-bit integer.

For each channel and position, the rank value R is the k-th smallest of the F
powers of that position over the chirp's frames (equal values count once
each), with k from the RANK register (``k = min(RANK + 1, F)``).

The floor is an unsigned 32-bit value with 8 fraction bits (U24.8). The rank
enters as ``Rf = min(R, 2^24 - 1) << 8``. If the floors are invalid (after
``rst_n``) the new floor is ``Rf``. Otherwise, with ``a`` from the SMOOTH
register and ``D = Rf - floor`` as a signed value::

    floor_new = floor + ((D + (a > 0 ? 2^(a-1) : 0)) >>> a)

Fraction bits and the rounded update are needed because the stored noise
power is only a few LSB^2 at ordinary input levels. An integer floor updated
by a truncating shift settles well below the true rank (design review R6).
The floors become valid once every channel of a completed chirp has been
updated. An aborted chirp leaves them unchanged.

Excision
~~~~~~~~

A bin is excised when MODE is 1 or 2, the bin's floor is below 2^23 (bit 31 of
the floor word is 0), and::

    P * 65536 > THRESH * floor

where THRESH is the threshold multiple T in U8.8 and floor is the U24.8 word
(both sides are exact integers of 48 bits). Bins with a floor of 2^23 or more
carry a steady signal of at least -21 dBFS in most frames and are never
excised.

In MODE 1 an excised bin becomes zero. In MODE 2 it is scaled by ``2^-s``,
where s is the smallest value from 1 to 15 with ``P * 256 <= floor << 2s``, or
15 if there is none. Each of I and Q becomes ``(v + 2^(s-1)) >>> s``. MODE 0
(and 3) excises nothing. The count of excised bins of a chirp is reported in
the EXCISED register.

Inverse transform
~~~~~~~~~~~~~~~~~

The inverse transform reads each frame in position order, so its input is in
bit-reversed bin order. I and Q of every input value are swapped, a
radix-2^2 decimation-in-time transform runs, and I and Q of the result are
swapped back, which gives ``N`` times the inverse DFT.

The decimation-in-time transform is the forward transform's stages in reverse
order, each transposed. For N = 64: BF-j(1), BF(2), twiddle M = 16, BF-j(4),
BF(8), twiddle M = 64, BF-j(16), BF(32). A transposed BF-j stage of span d
first forms ``v[p] = a + c`` and ``v[p+d] = a - c`` and then multiplies
``v[p+d]`` by ``-j`` when ``(p / (2d)) & 1`` is 1. A BF stage and a twiddle
step are the same as in the forward transform, with the same coefficients and
rounding. Values are held in 23 bits. The output at position p is time sample
p of the frame.

Each output is narrowed to 18 bits as ``y = sat18(v)`` (-131072 to 131071).

Overlap-add
~~~~~~~~~~~

With a periodic Hann window at half overlap the windows of two neighbouring
frames sum to one, so no synthesis window is used. The forward store shift and
the inverse gain of N leave each inverse frame at twice the windowed input.
Output sample n of a channel, for n = 0 to 511 - N/2, is::

    out[n] = sat16((y_f[m] + y_(f-1)[m + N/2] + 1) >>> 1)

where ``f = n / (N/2) + 1`` and ``m = n mod (N/2)``. The first half of frame
0 lies before the chirp and is dropped. The last ``N/2`` samples (480 to 511)
are covered by the falling half of frame F-1 alone and carry its taper::

    out[n] = sat16((y_(F-1)[m + N/2] + 1) >>> 1)

Output samples leave channel by channel, channel 0 first, each channel's
samples in order. ``out_last`` marks sample 511 of every channel.

Threshold
---------

For white Gaussian noise the periodogram of a bin is exponential with mean
``mu`` (chi-square with two degrees of freedom), the complex case of the
analysis in "Development and Characterization of Pulsed Interference
Mitigation Techniques for onboard GNSS Receivers", section II.3.4 "FDIS
Threshold Determination". A bin is falsely excised with probability
``Pfa = exp(-T * E[floor] / mu)``, and the loss on clean data is
``-10 log10(1 - Pfa)`` dB. The k-th smallest of F exponential values has the
mean ``mu * sum(1/(F - i), i = 0..k-1)``, which is 0.663 mu for k = 8 and
F = 16. The default T of 8.0 then gives a design Pfa of 0.5%. The reference
model measures the real rate, which includes the floor's own spread and the
window's correlation between frames (see Measured figures).

Schedule
--------

The datapath runs on ``clk``. One chirp goes through these steps.

1. The framer accepts words, stages 128 samples per channel in two
   128x64 register files, and emits each channel's frame f as soon as the
   channel's samples up to ``f*N/2 + N/2 - 1`` have arrived. Frames go out in
   the order (frame 0, channel 0 to 3), (frame 1, channel 0 to 3), and so on,
   one sample per cycle and 64 samples back to back.
2. The forward FFT is a single-path delay-feedback pipeline that runs every
   cycle and writes each frame's output into the spectrum buffer of the
   chirp's phase.
3. Once the chirp's 2048th word is accepted and channel 0's last frame is
   written, the sequencer runs the floor pass of channel 0 (F frames of each
   word in F consecutive cycles, 256 cycles) and then its inverse pass (F
   frames of N points, one point a cycle). Channels 1 to 3 follow in the same
   way. No floor pass starts before the chirp is complete (design review R2),
   so an aborted chirp never reaches the floors or the output.
4. The inverse pass reads each word, excises its four bins, feeds the
   inverse FFT one point a cycle, and the overlap-add unit emits the output.
   When the output is not accepted the whole inverse side stalls.

The spectrum buffer has two phases. A chirp's input writes one phase while
the previous chirp's floor and inverse passes read the other. ``in_ready`` is
low when the next phase or the framer's staging space is not free.

Input credit
~~~~~~~~~~~~

``in_ready`` admits at most one word per three cycles on average (design
review R1). A credit counter holds up to 4 credits, starts full after reset,
gains one credit every third cycle and loses one for each accepted word.
``in_ready`` is low while the counter is empty. A chirp's input therefore
lasts at least about 6,144 cycles, longer than the inverse side's work for the
previous chirp, so the inverse side is idle when a chirp's last word arrives.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With the input always offered and the output always ready, consecutive chirps
start about 6,150 cycles apart, against 8,192 cycles at the required rate of
one word per four cycles.

=========================================================  ========
step after a chirp's last input word                       cycles
=========================================================  ========
channel 0's last frame through window and FFT, written     about 135
floor pass of channel 0                                    about 266
excision and inverse FFT of frames 0 and 1                 about 150
overlap-add and output register                            about 5
total, against 640                                         about 560
=========================================================  ========

The output side needs four floor passes, four pipeline fills and 2,048
output words per chirp. At the required input rate that fits in 8,192 cycles
only if the output is accepted at about one word per three cycles on average
over a channel (design review R9). :doc:`interface` states this as an
integration condition.

Measured figures
----------------

This section is filled from the reference model's runs
(``make model-figures``), each figure with the command that produced it.
