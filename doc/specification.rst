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

The ports, registers and reset behaviour are in the *Bojnurd-IMS interface* document. This
document gives the function bit for bit, the schedule and the physical plan.
The reference model (``model/ims_model.py``) implements this document and
writes the test cases in ``tests/cases``.

Parameters
----------

``FRAME_LEN`` (N) is the frame length, 32 by default and legal at 64. The
figures below are given for N = 64, with the N = 32 value in parentheses where
it differs. The measured figures are for the built value, N = 32, unless N = 64 is named.

======================  ==========  ==========
quantity                N = 64      N = 32
======================  ==========  ==========
samples per channel     512         512
hop (N/2)               32          16
frames per chirp (F)    16          32
bins per frame          64          32
store shift             5           4
spectrum words a frame  16          8
RANK reset value        7           15
======================  ==========  ==========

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
enters as ``Rf = min(R, 2^24 - 1) << 8``. The new floor is ``Rf`` if the
floors are invalid (after ``rst_n``) or if the old floor would excise the
rank itself, that is if ``Rf * 256 > THRESH * floor`` with THRESH as in the
excision compare below. Otherwise, with ``a`` from the SMOOTH register and
``D = Rf - floor`` as a signed value::

    floor_new = floor + ((D + (a > 0 ? 2^(a-1) : 0)) >>> a)

The jump lets a steady target that appears between chirps set its floor at
once. Smoothed with a = 4, a rank of 10,000 against a floor of 1 gives floors
of 626 and 1,212 in the next two chirps, and at T = 8.0 the target would be
excised in frames 1 to F-1 of both (design review R20). When the rank is not
above T times the old floor, the smoothed floor is at least the old floor or
at least the rank, so for any T of 1.0 or more no rank is excised against its
own floor. The compare uses T rather than a fixed factor because
interference in m frames (m at most F - k) moves the rank from the k-th to as
far as the (k+m)-th smallest clean power. For noise at k = 16 and F = 32 that
is about 3.1 times the mean power at m = 15, or 4.5 times the floor. That is
above a factor of 4 but below the default T of 8.0, so such interference is
still excised against a smoothed floor (design review R23). A floor falls
only by smoothing, so after a target leaves, its bin excises less for a few
chirps. With THRESH 0 the floor is the rank of every chirp whose rank is
above 0.

Fraction bits and the rounded update are needed because the stored noise
power is only a few LSB^2 at ordinary input levels. An integer floor updated
by a truncating shift settles well below the true rank (design review R6).
The floors become valid once every channel of a completed chirp has been
updated. An aborted chirp leaves them unchanged.

Excision
~~~~~~~~

A bin is excised when MODE is 1 or 2, the bin is not in frame 0, the bin's
floor is below 2^23 (bit 31 of the floor word is 0), and::

    P * 65536 > THRESH * floor

where THRESH is the threshold multiple T in U8.8 and floor is the U24.8 word
(both sides are exact integers of 48 bits). Bins with a floor of 2^23 or more
carry a steady signal of at least -21 dBFS in most frames and are never
excised. Frame 0 is half zeros, so its window starts with a step that spreads
any steady tone over every bin. Compared with a floor made from full frames,
most of its bins would be excised on clean data, so frame 0 passes unchanged.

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
mean ``mu * sum(1/(F - i), i = 0..k-1)``, which is 0.678 mu for k = 16 and
F = 32 (0.663 mu for k = 8 and F = 16 at ``FRAME_LEN`` 64). The default T of
8.0 then gives a design Pfa of 0.44% (0.50% at 64). The reference
model measures the real rate, which includes the floor's own spread and the
window's correlation between frames (see Measured figures).

Schedule
--------

The datapath runs on ``clk``. One chirp goes through these steps.

1. The framer accepts words, stages 128 samples per channel in two
   128x64 register files, and emits each channel's frame f as soon as the
   channel's samples up to ``f*N/2 + N/2 - 1`` have arrived. Frames go out in
   the order (frame 0, channel 0 to 3), (frame 1, channel 0 to 3), and so on,
   one sample per cycle and N samples back to back.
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
   inverse FFT one point a cycle, and the overlap-add unit emits the output
   through a 16-word queue (design review R15). When the queue fills, the
   whole inverse side stalls.

The spectrum buffer has two phases. A chirp's input writes one phase while
the previous chirp's floor and inverse passes read the other. ``in_ready`` is
low when the next phase or the framer's staging space is not free.

Output queue
~~~~~~~~~~~~

The inverse side moves on one registered advance signal. Its next value is
high when ``count + push < 16``, where count is the queue's registered fill
and push is 1 when an overlap-add word arrives in this cycle, whether it is
stored or passed straight to the output register. The word that the port
takes in this cycle is left out, so ``out_ready`` reaches only the queue's
pointers, its count, the entry enables, the output register and the
chirp-done flag, never the advance signal and the clock gates and registers
behind it (design review R16). This costs at most one entry, because in the
cycle after the port has taken a word the queue can count one word more than
it holds. Input at one word per four cycles and output taken at one word in
three still keep chirps 8,192 cycles apart with the 16-word queue. The next
count is formed both ways ahead of the port, as if the port takes a word and
as if it does not, and ``out_ready`` only selects between them, so the pin
meets a mux select in front of the count flops rather than the adder.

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
only if the output is taken fast enough, as the integration condition of the
*Bojnurd-IMS interface* document (*Sample output*) states (design review R9).

Clocks, resets and crossings
----------------------------

``clk`` runs the datapath, the sequencer and both sample streams. ``hclk``
runs only the AHB-Lite slave and its registers. The two are asynchronous. In
shift mode both are 10 ns.

============  =======  ==============  ==========================================
clock         period   uncertainty     registers
============  =======  ==============  ==========================================
``clk``       941 ps   28 ps setup,    about 9,200, of which the inverse side,
                       8 ps hold       the floor lanes and the excision queue are
                                       behind clock gates
``hclk``      2.5 ns   28 ps setup,    about 290 (registers, transfer and
                       8 ps hold       snapshot registers of the crossing)
============  =======  ==============  ==========================================

Configuration and interrupt messages cross from ``hclk`` to ``clk`` as a
transfer register qualified by a level request, and status comes back the same
way as snapshots. Each request and acknowledge passes a two-flop synchronizer
(``ims_sync``). The constraints bound every crossing path to one ``clk``
period and drop its hold check, which is safe because the transfer register is
stable from before its request rises until the acknowledge returns.
A message leaves only while the path is idle: no request or acknowledge is
up and the ``hclk`` side does not see the ``clk`` side in reset. Until then
it waits on the ``hclk`` side, where a later commit replaces a waiting one.

Each reset has its own two-flop synchronizer (``ims_reset_sync``) with
asynchronous assertion. Its first stage tells the boundary registers that the
pin has risen, so a request in the first cycle after a reset is held (design
review R3). All other flops reset synchronously or not at all, because no
ASAP7 scan flop has an asynchronous reset.

Power-on reset is active only while ``rst_n`` and ``hresetn`` are both low.
Each domain registers its own synchronized reset and passes it to the other
through an ``ims_sync``, and a domain is in power-on reset while its own reset
is asserted and the other's is seen asserted. Power-on reset returns both
handshakes to idle, drops a waiting message, loads the reset configuration
into the message transfer register, and on the ``clk`` side loads the reset
values into the applied configuration and drops a received configuration
that waits for its sync. Flops without a reset that come up at 1 or at
random, such as the request and the transfer register, are so cleared before
either reset is released, and the ``clk`` side starts with the defaults
(design review R17, R21). The request is cleared at most one ``clk`` and
three ``hclk`` cycles (8.5 ns) after both pins are low, within the 10 ns that
the *Bojnurd-IMS integration notes* ask for. The two resets must overlap by
at least 10 ns or not at all. With a shorter overlap one domain can see power-on
reset and the other not, and one message can then be delivered twice (design
review R25).

``rst_n`` alone clears the datapath but keeps the applied configuration and a
received one that waits for its sync (design review R18). The ``clk`` side
records every message that it has taken whatever ``rst_n`` does. The take is
blocked during ``rst_n`` by a two-flop registered copy of the ``clk`` side's
reset state, and never by the asynchronously asserted synchronizer output. The
apply at a sync does not look at ``rst_n`` at all. A sync during ``rst_n``
opens no chirp, and the next chirp takes the same configuration either way.
A pin that falls near a clock edge therefore cannot leave part of a
configuration copied (design review R22).

Clock gates are ``ims_clock_gate`` wrappers around the kit's integrated clock
gate. Their test enable is ``scan_en | test_mode``. The inverse FFT, the
excision queue, the overlap-add buffer and the floor lanes are gated, the
first by the inverse side's advance signal and the rest by their load enables.

Test
----

Every flop but the four reset synchronizer flops and the twelve flops of the
crossing synchronizers is scanned. Synthesis maps flops to DFFHQN cells, and a
flow script swaps them for SDFH cells after the floorplan, because the kit has
no scan flop with Q and the tool's own scan insertion does not work with this
kit. Eight chains are stitched by location after global placement. Chains 0
to 6 hold the ``clk`` registers and chain 7 the ``hclk`` registers, so no
chain crosses a clock domain and no lockup latch is needed. SDFH has only an
inverted output, so every chain inverts at each flop, and the scan shift test
must allow for it.

In the sign-off mode ``shift`` both clocks are 10 ns and ``scan_en`` and
``test_mode`` are held at 1 by case analysis. The flow's own constraints leave
both free, because OpenSTA passes no clock edge through a clock gate whose
test enable is held at 1 and the flow would then leave shift hold on gated
registers unrepaired (design review R8).

Testbench
---------

The top-level testbench (``tb/bojnurd_ims_tb.sv``) sees the block at its ports
only. It sends the case files that the reference model writes into
``tests/cases``, compares every output word with the model bit for bit, reads
CHIRPS and EXCISED after each chirp, and checks the stream, reset and bus
rules of the *Bojnurd-IMS interface* document on every edge. Its twelve runs
are the bench of ``design.json``, and only these count at a release.

Four more runs (``porst``, ``rstcfg``, ``commitwait`` and ``newtarget``) are
built with ``tb/ims_tb_inside.sv`` as an extra bench of the sign-off
configuration, because they need the RTL's names. ``porst`` starts the message
path with a stale request and a random transfer register. Checkers bound into
the register file and SRAM models count every staging and spectrum access and
compare the counts with the schedule at the end of a run. Since the macro
instances keep their names in a flattened netlist, the counts also work in the
sign-off's mutant runs. Further checkers follow the framer's staging enables,
the excision unit's port B reads, the ``clk`` side's message copies and the
inverse FFT's sample count cycle by cycle, but they bind only where the RTL
hierarchy stands.

Mutant survivors
~~~~~~~~~~~~~~~~

The sign-off's default draw leaves six mutants that the twelve runs do not
catch. They give 28 of 30 over all modules and 16 of 20 in control logic,
which is the figure that binds at a release. The macro access counts of the
extra bench catch three more, so an ordinary run reports 30 of 30 and 17 of
20. Both pass the bars of 26 and 14. The numbers are those of the
sign-off's mutant list for the RTL of 375cd64 (release 1.3's release run);
a change to the RTL can renumber them.

======  ===================================================  ======================  ========================
number  change                                               reaches                 caught by
======  ===================================================  ======================  ========================
0       ``u_framer.active`` at 1 in stage 0's read enable    staging bank 0 pins     ``rstcfg``, read count
29      ``u_framer.store_enable[1]`` at 1                    staging bank 1 pins     ``porst``, write count
97      ``u_excise.rdB_en`` at 1                             spectrum bank pins      ``porst``, read count
96      ``take`` inverted in the enable of ``c_irq_clear``   ``u_cdc`` only          equivalent
110     ``take`` inverted in the enable of ``c_rank``        ``u_cdc`` only          equivalent
109     bit 4 of ``u_fft_inv.output_position`` inverted      ``u_fft_inv`` only      equivalent
======  ===================================================  ======================  ========================

Survivors 96 and 110 copy ``c_irq_clear`` or ``c_rank`` from the transfer
register at every edge except the one where the message is taken. The
sequencer reads ``c_irq_clear`` only while ``c_irq_valid`` is high and
``c_rank`` only while ``c_cfg_valid`` is high, which is the cycle after a
take, and nothing else reads them. In that cycle the mutant holds the copy
from the edge before the take. The transfer register is loaded at the same
``hclk`` edge at which the request rises, and ``take`` can be high only once
the request has passed both flops of ``u_request_sync``, so the register held
the message at that earlier edge already. It changes again only after the
acknowledge has crossed back and the request has fallen. Both copies are
therefore the same word whenever they are used, and IRQ_STATUS and the
configuration follow the same values after the power-on reset.

That reasoning needs one condition that the reset rules above do not state. If
``hresetn`` falls less than about 10 ns after ``rst_n`` has risen,
``u_clk_held_sync`` can still show the ``clk`` side in reset. The ``hclk``
side then takes itself to be in power-on reset alone, as in design review R25,
and loads the transfer register and drops the request while the ``clk`` side
may be taking the message. Where the load and the take fall on one edge, the
true design copies a register that changes at that edge and the mutant keeps
the word from the edge before. A commit written during ``rst_n`` waits on
the ``hclk`` side until that side sees the release, two ``hclk`` edges after
the first ``clk`` edge after ``rst_n`` rises, so an ``hresetn`` that falls
before then drops it, as power-on reset drops a waiting message.
A bounded proof from the power-on reset, run once and not kept in the
repository, compared the two copies with the clocks in any order and either
reset alone afterwards. With a reset alone
starting only once its domain sees the other domain running, it found no
difference in its first 60 steps, where a step may move either clock. Without
that condition it found the case above in 18 steps.

Survivor 109 inverts bit 4 of the next value of ``output_position``, which
counts the time samples of a frame from ``fo_first`` and is read only by the
compare that ends ``fo_valid`` at sample N-1. With the mutant, sample k of a
frame has the count k for odd k and k with bit 4 inverted for even k, so it
runs 16, 1, 18, 3 and so on. An even k never gives 31, and an odd k gives it
only at k = 31, so ``fo_valid`` falls after the same sample. While
``fo_valid`` is low the mutant flips bit 4 at every enabled edge, but nothing
reads the count then, and the next ``first_out`` loads it again. A search of
all reachable states of the count and ``fo_valid`` for the true and the mutant
logic (34 pairs, run once and not kept in the repository) gave the same
``fo_valid`` in each.

Survivors 0, 29 and 97 add macro accesses whose data reach no port, so no run
at the ports can catch them, but they are not equivalent either. Survivor 0
reads staging bank 0 at every edge where the framer is idle after a frame of
channel 0 or 1. Every frame sample reads its own word at the edge before the
framer takes it, so an idle read only replaces the random word that the model
gives after an edge without a read. Survivor 29 writes staging bank 1 at every
edge. Where no word of channel 2 or 3 is being stored, the write carries the
address and masks of the next word that the sequencer expects. It has no mask
bit set when that word belongs to channel 0 or 1, and otherwise puts the value
on ``in_data`` into that word's own slot. For a word of hop h the slot's old
sample was last needed by frame group h - 7. The framer reads a group of 64
words in 128 cycles and the input credit allows one word per three cycles, so
that group has long been read, and the word itself overwrites the slot before
any frame reads it. After an abort or ``rst_n`` the framer reads only samples
written since. Survivor 97 reads port B at every edge. A queue entry takes
port B's register two edges after its request, and with the mutant that
register holds the word of the entry's own position rather than the word read
at the first position of the four, which is the same word. A forward write
keeps priority at the bank's address, and the floor pass never runs while an
inverse pass reads.

Floorplan
---------

The outline follows the spectrum bank. Its eight 256x128 macros (16.72 x
84 um, pins on one edge in M4) stand along the south edge as four pairs, one
pair per channel holding both phases. The west macro of each pair is mirrored
so that both pin edges face a channel between them, where the read capture
flops and write buffers sit. The core width is the bank's width with 20 um
channels, 8 x 16.72 + 4 x 20 = 213.8 um. The pairs stand back to back, one
macro spacing (below) apart, so each channel is 19.2 um wide. The core
height then comes from 56% starting
utilization of the synthesized cells and macros, which gives 184.4 um, an
aspect of 1.16. A 2:1 outline would leave only 42 um above the bank, too
little for the 42 um tall 256x32 and its halo (design review R10).

The outline is fixed at RTL freeze:

======  ==========  ==========  ===========  ======
        width       height      area         aspect
======  ==========  ==========  ===========  ======
die     218.106 um  188.730 um  41,163 um2   1.16
core    213.786 um  184.410 um  39,424 um2   1.16
======  ==========  ==========  ===========  ======

The netlist enters the floorplan without the buffers that ABC put in for its
own load model (``remove_buffers``), since placement repair buffers every net
again on placed wires. The post-freeze netlist then fills 56.45% of the
frozen core (9,903.5 um2 of cells, run closure-3). With those buffers left
in, as up to run release-1.0, it filled 57.15%.

Above the bank the data flow runs west to east. The framer with its two
128x64 macros (a facing pair) and the forward FFT with its 32x46 sit in the
west, near the input pins. The 256x32 floor memory stands over the gap
between the two middle bank macros, one macro spacing above them, with its
pins towards excision. The inverse FFT with its 32x46
and the overlap-add sit in the east, near the output pins. The sequencer and
registers sit under the north edge with the AHB, ``chirp_sync`` and ``irq``
pins. Clock, reset and scan pins enter through the mouths of the bank's
channels on the south edge.

Every macro has a 1.08 um halo. A soft blockage of 3 um along each macro pin
edge keeps global placement clear, so that hold and repair buffers of the
macro pins can be legalized there. Gaps between macros and the core edge are
at least 18 um where logic sits in them, because rows under 14 um get no tap
cells.

No two macros stand closer than 1.08 um, one halo, in x or in y. The lowest
pin of a macro lies 48 nm inside its edge, and M4 must keep 72 nm from a wide
shape such as the obstruction of a neighbouring macro, so a flush neighbour
leaves that pin without a legal wire (run route-1 kept one M4 spacing marker
where the 256x32 stood on a bank macro). A gap of one halo holds 22 M4
tracks, and the halos of both macros cover it, so no row is left in it. The
floorplan script stops on a closer pair, and the floorplan check fails on
one.

The grid uses M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 risers at
7.2 um and an M8 and M9 mesh, which carries the block's supply pins. Over
each macro, M5 straps at 1.08 um cross its M4 supply pins and join the core's
M6. Signals use M2 to M7, clocks M4 to M7. The supply bumps that sign-off
assumes over the block are given in the *Bojnurd-IMS integration notes*
(section Supply).

The static drop is limited to 2% of 0.7 V, 14 mV, on each net. Two parts of
the grid are sized for it:

- The mesh. Inside the bump array a point lies up to 35 um from a bump of
  its net, and along the west and south edges up to 56 um from a VSS bump,
  while M8 and M9 have about 0.4 ohm a square. Their straps are 2.0 um wide,
  the widest that M8 allows, with a strap of each net every 7.2 um, so each
  layer gives 28% of its area to each net.
- The 32x46 register files. Each draws 1.5 mW from 6 x 17 um, where the core
  grid has one M7 riser of each net. A grid of their own carries M5 straps of
  0.216 um every 0.576 um, M6 straps every 1.08 um and M7 risers every
  2.16 um, three of each net over the macro, up to the M8 mesh.
- The rail stubs beside the macros. A macro's grid cuts the core straps
  within its halo, so the rows beside a macro end in up to 5 um of M1 and
  M2 rail with no strap, at about 28 ohm a micron. A cell of high current
  there drops far more than its neighbours (in run route-2 the two BUFx12f
  that clock the framer's first 128x64 read 14.1 mV of VSS drop, against
  6.5 mV in the rows around them). The SRAM clock buffers are therefore
  placed on the first pair of core M5 straps past their macro's pin edge.

Clock tree and routing
----------------------

Each clock gets its own tree from its port, built by the tree builder with the
wire RC of M5, where the tree is routed. The clock cells are LVT, apart from
the 88 clock gates, which the RTL instantiates as ICGx2 (RVT), and one wire
buffer that placement's repair leaves on the ``clk`` port net. The tree
builder keeps the register sinks and the clock gates on separate trees under
one root and balances the branches behind the gates against the free ones only
coarsely, so the flow balances them itself once the tree is built, at SS and
FF.

====================  =============================================  ======================
item                  ``clk``                                        ``hclk``
====================  =============================================  ======================
root                  port ``clk``, BUFx24                           port ``hclk``, BUFx24
free registers        4,003                                          287
clock gates           64 rank entries (24 registers each), 16        none
                      overlap-add entries (35), 4 excision entries
                      (70), the excision stage (545), the
                      overlap-add stage (84) and delay line (576),
                      the inverse FFT (1,573)
SRAM clock pins       17 on 13 macros, each behind its own BUFx12f   none
buffers               BUFx16f and BUFx24, BUFx6f ahead of gates      BUFx16f, BUFx24
cells to a register   10 to 13, the gate counted                     3
leaves                at most 16 sinks within 30 um                  the same
layers                M4 to M7                                       M4 to M7
non-default rule      double spacing on the root nets of each tree   the same
====================  =============================================  ======================

A leaf net must reach its registers with a slew that stays under the
specification's 60 ps at TT once routed. Placement estimates fall short of
the routed wires, so after the tree every leaf driver is stepped up until its
leaf shows at most 45 ps at SS on the estimates.

The 13 SRAMs are taken off the clock nets before the tree is built, because
the tree builder would otherwise put them on the clock gates' tree and clock
them apart from the registers that read and write them. Afterwards each SRAM
clock pin gets a BUFx12f of its own, fed from the net one level above the
nearest leaf that drives registers. The SRAM is then clocked at the depth of
those registers, and no leaf wire is stretched to the macro's edge. The
buffer stands on the first core M5 strap pair past the pin edge, 4 to 6 um
from the pin, rather than at the end of the rail stub beside the macro (see
the power grid above).

The balance compares each leaf's mean arrival with the latest leaf of its
clock, at SS (latest arrival) and at FF (earliest arrival) in one session.
Since neither clock has a generated clock, the two corners do not mix. Going
down from the root, a branch whose every leaf is early at both corners by at
least 80% of a stage gets one more stage, which is a copy of its driver
placed after it, or a BUFx6f ahead of a clock gate so that the gate's clock
pin moves with its registers. Four rounds against the first round's target
are enough.

After the tree the port budgets count from the registers' mean clock arrival,
and setup and hold are repaired at SS and FF together. Hold is repaired to a
margin of 10 ps, once before and once after the legalization of the new
buffers, because legalization alone took up to 21 ps of FF hold on the first
build of this stage. Global routing moved FF hold by up to 40 ps against the
placement estimates, so the global-route stage repairs hold again rather than
the tree stage carrying that margin. Each stage keeps a setup margin for what
the next one takes away:

===============  ========  ==================================================
stage            margin    reason
===============  ========  ==================================================
placement        70 ps     nine in ten of the worst endpoints lost up to
                           69 ps from placement to the routed block (run
                           correlation-1); the bank reads lost up to 217
clock tree       50 ps     48 ps, the bank reads up to 191
global route     35 ps     33 ps on the estimate's derived RC, the bank reads
                           up to 117
routed ECO       5 ps      extracted parasitics, touched nets re-routed; hold
                           keeps 10 ps there, for the routing fallback below
===============  ========  ==================================================

Placement, the clock tree and global route time the block on estimates
that give each net its layers' ground capacitance and no coupling. A long
net routed beside others carries coupling that the estimate lacks, and its
driver sees that as load: on run release-1.2's routed block the bank read
multiplexer's AO21x1 cells drove 55 to 107 um with 63 to 85% of their
capacitance in coupling, and the 43 bank reads among the 1,000 worst
endpoints read 81 ps less slack extracted than estimated. Each of the three
stages therefore holds every data net to a length that its driver covers
(``flow/long_nets.tcl``, limits from ``flow/long_net_rule.py``). A net of
length L adds about ``(R + r L / 2) dc L`` to a path's slack error, with R
the driver's output resistance at SS (read off its Liberty tables), r the
largest signal-layer resistance of the flow's layer RC (31.4 ohm/um, M3)
and dc the coupling per um that the estimate lacks. dc is the ninetieth
percentile of the extracted minus estimated load per um of routed wire over
the compared nets of 10 um and more of run release-1.2 (0.080 fF/um). Each
net may add at most a third of the 15 ps correlation window, 5 ps, so that a
path over two long nets keeps a third of the window for its other parts.
That lets an x1 gate drive 9.5 um, an x2 17.9 um, a BUFx4 30 um and a
BUFx24 54 um. A driver over its limit steps up to the smallest cell of its
function and threshold voltage that covers the net; where none does, a
buffer that covers it goes in at the driver, and a net that no cell covers
gets a buffer half way to each group of its far loads (grouped by tiles of
half the strongest buffer's limit). The length is the half-perimeter
of the net's pins, which placement knows for every net. Each stage applies
the rule after its electrical repair and again after its setup repair,
since setup repair may take buffers out: placement and the tree in up to
four passes each, since a split leaves its driver a shorter net for the
next pass, and global route in one pass in each of its two rounds. The rank lanes' shared settings
were such nets too, and each lane now has copies of its own (design review
R29).

Signals are routed on M2 to M7 and clocks on M4 to M7, under the M8 and M9
mesh. Global routing keeps a quarter of each layer's tracks for the detailed
router. ASAP7 has no antenna rules, so antenna repair finds nothing to do.
Fill goes into every row, decaps first. The last stage is an ECO on the routed
database against its own OpenRCX extraction, which repairs the remaining setup
and hold misses and re-routes only the nets it touched. It starts with the
clock pin slew (limit 60 ps at TT): ``flow/clock_slew.tcl`` measures every
clock pin at TT on the routed block's extraction, since the tree stage sizes
its leaves on placement estimates at SS, which fall short of the routed wires
(run closure-3's routed block read 77.1 ps on a register that the tree hung
on a level-5 net 50.7 um from its driver, and up to 66.6 ps on five registers
18 to 21 um from their leaf's driver, where the tree stage had estimated 60.4
and under 45 ps at SS). A register over 50 ps moves to the nearest other leaf
of the same clock root whose driver is within 20 um and at most half as far
as its own, whose pins read at most 40 ps, with at most eight such moves a
leaf. A register that the tree hung on a net above the leaves moves so too,
whatever its slew: closure-3 had two, the 77.1 ps pin and the earliest clock
at SS (29 ps before the next register), which alone took the tree's skew at
SS from 68.4 to 97.2 ps; a leaf stands at the depth of its neighbours' registers, so the
register's clock stays close to theirs. Otherwise its driver steps up the
ladder of clock buffers; that helps little where the wire sets the slew (a
BUFx24 in place of the BUFx16f took that leaf from 66.6 to 65.4 ps only). The
moved pins' old and new clock nets are routed again. A threshold voltage
swap keeps its cell's place and wires, since the kit's R, L and SL cells of
one function and size differ only in their implant layers. New and resized
cells are legalized with every other cell locked and one empty site on each
side. The repair times the nets that it keeps on the extraction and the nets
that it changes on estimates from their incremental global routes: every net
is estimated from its global route first and the extraction is read over that
estimate, and the resizer estimates a net again once it changes it. The nets
of new, moved and resized cells and the moved clock pins' nets are routed
again, and so is every untouched net whose wire ends on a pin away from its
access points. The detailed router cuts wires at its workers' edges, which lie
on gcell lines, and where such a cut falls on a pin's M2 shape (the scan
flops' D, SI and SE pins), the routed database keeps the piece that ends there
as a wire end on the pin. In a new session the router takes that end for the
pin's connection, and a worker whose box holds the end but none of the pin's
access points stops with DRT-1231 (read from the router's worker set-up in
OpenROAD's source). Closure-3's routed block, which the flow rebuilds
exactly, has 41 such pins, and one of them is the D pin of
``u_excise.g_entry[2].floor[18]``, where closure-3's incremental route
stopped: its wire is cut at x = 136.800 um, and its nearest access point lies
at 136.809 um. Release-attempt-1 stopped on a scan flop's D pin too, but its
block was not kept. The stage finds these pins before it routes and lists
every net that it routes again, with the reason, in
``build/pnr/reports/eco_nets.txt``. Should the incremental route still stop
on DRT-1231, a new session (``flow/eco_reroute.tcl``, since a second route
in the same session starts from the router's state at the stop) removes the
wires of every signal and clock net and routes the block again from its
global routes, as the route stage does; ``ECO_ROUTE=full`` asks for that
route at once. Every wire then
changes after the repair, which is why the ECO keeps 10 ps of hold margin;
setup is repaired again by threshold voltage swaps on the extraction of the
ECO's block.

Size
----

The plan estimated about 50,000 placed cells. A flat synthesis of the full
RTL gives 81,797 cells (21,786 um2 with 12,353 um2 of macros) at
``FRAME_LEN`` 32 and 86,890 cells (22,488 um2) at 64. The two FFTs take about
17,500 cells each at 32 and 22,500 at 64, against 11,000 planned, mostly in
the twiddle multipliers and prefix adders that the 941 ps period needs. At 32
the rank lanes hold twice the frames, and the floor estimator grows from about
14,500 to 20,100 cells, which gives back about half of what the FFTs save.
The block is therefore built at ``FRAME_LEN`` 32, the legal value nearest the
planned size, and its netlist is about 1.6 times the planned cell count
before placement adds taps and buffers. The run record *Frame length 32* has
the counts by unit.

Sign-off
--------

The block is signed off by the ``signoff`` command with the limits of
``signoff/bojnurd_ims.limits.toml``. The project's own checks
(``scripts/own/``) judge the targets that the command does not measure. Two
of them concern the estimates that the flow closes timing on before routing.

Slack correlation
~~~~~~~~~~~~~~~~~

The correlation target compares the global-route estimate with the
extraction of the same cells. The estimate is ``grt.odb``, the block after
the global-route stage and its repair, timed at SS with propagated clocks on
global-route parasitics and the global-route RC
(``build/tech/layer_rc_global.tcl``). The extraction is ``routed.odb``, the
same netlist after detailed routing, timed on its OpenRCX SPEF. The 1,000
worst setup endpoints of the extraction are judged, and 95% of them must lie
within 15 ps. ``grt.odb`` is the last database a block owner times before
committing to the detailed route, so this is the estimate that predicts
sign-off. The ECO that follows routing changes the cells on purpose, from
the extracted slack itself, so a comparison with the final block would mix
the estimate's error with the ECO's repairs. That comparison is still
printed as a figure, and the check fails when the two slack tables carry
different netlists.

``scripts/correlation/measure.sh`` splits each endpoint's difference into
launch and capture clock arrival, CRPR, setup time, cell delay and net
delay, and compares the nets of the largest differences (R, ground and
coupling C, global-route and routed length, the driver's input slew).

Stage margins
~~~~~~~~~~~~~

Each of placement, the clock tree and global route repairs setup to a
written margin. The margin is the slack that nine in ten of the 1,000 worst
endpoints of a routed, extracted block lose from that stage to routing,
rounded up to 5 ps (``flow/derive_margins.py``), and the endpoints that lose
more are named in the run record. The ECO on the extracted block repairs
what they lose beyond the margin. On the final run, no endpoint that met
its margin-adjusted target after the clock tree may fail at sign-off.

Measured figures
----------------

Every figure in this section comes from the reference model with fixed
seeds. The built configuration is ``FRAME_LEN`` 32 with the reset settings
(F = 32, RANK 15 so k = 16, THRESH 0x0800 so T = 8.0, SMOOTH 2), and its
figures are printed by ``python3 model/figures.py --frame-len 32``, which is
also the default (about 20 s). Figures marked 64 are printed by
``python3 model/figures.py --frame-len 64`` with k = 8 and are kept for
comparison (the round trip prints both lengths either way). Noise levels are complex rms in input LSB, so each of I and Q
carries the level divided by sqrt(2). A rate is counted over 48 chirps of
four channels after 32 warm-up chirps, which is 196,608 bins, so a rate near
0.5% is good to about 0.05%.

=========================================  ==================  ==================
figure, default settings                   ``FRAME_LEN`` 32    ``FRAME_LEN`` 64
=========================================  ==================  ==================
design false-excision rate                 0.44%               0.50%
measured false-excision rate, 256 LSB      0.54%               0.66%
loss on clean data at that rate            0.02 dB             0.03 dB
lowest supported noise level               9 LSB (-71 dB)      5 LSB (-76 dB)
round-trip error, noise of 16 LSB          1.91 LSB rms        2.60 LSB rms
round-trip SNR, tone at -1 dBFS            83.9 dB             81.2 dB
=========================================  ==================  ==================

Threshold
~~~~~~~~~

The order statistics give ``E[R] = 0.678 mu`` for k = 16 and F = 32, and the
design rate ``exp(-8 * 0.678)`` is 0.44%. That formula treats the floor as
its mean. Exponential bins simulated directly show the floor's own spread,
and the model adds the window's correlation between overlapping frames and
the integer arithmetic. The first chirp after ``rst_n`` takes the rank
unsmoothed.

=================================================  ===========  ===========
rate at the default settings                       32 (k = 16)  64 (k = 8)
=================================================  ===========  ===========
design, ``exp(-T * E[R] / mu)``                    0.44%        0.50%
exponential bins, floor is the rank of the chirp   0.81%        1.36%
exponential bins, floor smoothed with a = 2        0.48%        0.57%
model, steady state, 256 LSB                       0.54%        0.66%
model, first chirp after ``rst_n``, 16 LSB         0.96%        1.83%
model, first chirp after ``rst_n``, 256 LSB        0.82%        1.38%
=================================================  ===========  ===========

The rank over 32 frames spreads less than the rank over 16, so every rate at
32 lies closer to the design value. RANK must still be set for half the
frames. With RANK 7, the reset value at 64, the block takes the 8th of 32
powers and excises 10.75% of clean noise of 64 LSB rms (design 10.43%).

The table gives the false-excision rate at 32 on clean noise in MODE 1, with
the design rate from the formula above. The last two columns take a quarter
and three quarters of the frames, with T moved to match.

===============  ============  ============  ============  ============  ============
noise (LSB rms)  k=16 a=2 T=8  k=16 a=0 T=8  k=16 a=4 T=8  k=8 a=2 T=16  k=24 a=2 T=4
===============  ============  ============  ============  ============  ============
design           0.44%         0.44%         0.44%         1.09%         0.47%
2                24.71%        24.85%        24.20%        24.89%        2.88%
4                0.04%         1.84%         0.04%         24.50%        0.86%
8                0.82%         1.54%         0.84%         0.82%         0.41%
16               0.54%         1.02%         0.53%         1.23%         0.53%
64               0.54%         0.84%         0.52%         1.29%         0.52%
256              0.54%         0.85%         0.51%         1.30%         0.53%
===============  ============  ============  ============  ============  ============

Without smoothing (a = 0) the rate is about twice the design value from
16 LSB up (three times at 64), so the smoothing is needed to reach it.

Lowest noise level
~~~~~~~~~~~~~~~~~~

The floor holds the false-excision rate at the default settings from an
input noise of 9 LSB rms up (6.4 LSB in each of I and Q, or -71 dB against a
full-scale tone). Here "holds" means at most 1.5 times the rate at 256 LSB,
and the same rule gives 5 LSB (-76 dB) at 64. Between 3.5 and 8 LSB the rate
stays at or below 0.83% but crosses 1.5 times at 6 and 8 LSB. The stored
noise power there is only a few LSB^2 and comes in integer steps, so the rate
moves with the level. Below 3.5 LSB most ranks are 0 or 1 and the quantized
powers above them are excised.

===============  ======  ==================  =====
noise (LSB rms)  rate    rate / rate at 256  holds
===============  ======  ==================  =====
2.5              21.90%  40.93               no
3                2.01%   3.75                no
3.5              0.06%   0.12                yes
4                0.04%   0.08                yes
4.5              0.11%   0.20                yes
5                0.27%   0.50                yes
5.5              0.58%   1.09                yes
6                0.83%   1.55                no
7                0.72%   1.35                yes
8                0.82%   1.54                no
9                0.62%   1.16                yes
10               0.46%   0.86                yes
12               0.50%   0.94                yes
16               0.54%   1.02                yes
256              0.54%   1.00                yes
===============  ======  ==================  =====

Floor fraction bits
~~~~~~~~~~~~~~~~~~~

The table compares the specified U24.8 floor with a rounded update against
an integer floor updated by ``floor += (R - floor) >>> a`` (truncating), both
at 32 with k = 16 and T = 8.0. The ratio is the mean floor over the mean
rank.

===============  =========  =======  ===========  =======  =========  =======  ===========  =======
noise (LSB rms)  U24.8 a=2  floor/R  integer a=2  floor/R  U24.8 a=4  floor/R  integer a=4  floor/R
===============  =========  =======  ===========  =======  =========  =======  ===========  =======
2                24.71%     5.17     24.89%       0.00     24.20%     19.42    24.89%       0.00
4                0.04%      1.00     55.86%       0.15     0.04%      0.99     55.86%       0.15
8                0.82%      1.00     7.94%        0.51     0.84%      1.00     8.09%        0.50
16               0.54%      1.00     1.75%        0.79     0.53%      1.00     4.75%        0.57
64               0.54%      1.00     0.57%        0.99     0.52%      1.00     0.70%        0.94
256              0.54%      1.00     0.54%        1.00     0.51%      1.00     0.52%        1.00
===============  =========  =======  ===========  =======  =========  =======  ===========  =======

The integer floor settles at 50% to 79% of the rank between 8 and 16 LSB and
then excises 1.8% to 8% of clean bins. It comes near the design rate only
from about 64 LSB up. The U24.8 floor follows the rank from 4 LSB up, so with
a = 2 the fraction bits extend the usable input range from about 64 LSB down
to 9 LSB, by about 17 dB. At 64 the store shift is one bit larger and the
stored noise power half as large, and the integer floor settles at 35% to
68% of the rank and excises 7% to 19% between 8 and 16 LSB.

Round trip
~~~~~~~~~~

In MODE 0 the output differs from the input only by quantization. The error
is measured over samples 0 to 511 - N/2 as complex rms. It does not depend on
the input level, so at 32 it costs 0.06 dB of SNR on noise of 16 LSB rms and
less than 0.01 dB from 64 LSB up. The command for 32 prints both lengths with
the same inputs.

==  ==============  ===============  ===========
N   input           error (LSB rms)  loss or SNR
==  ==============  ===============  ===========
32  noise 2 LSB     1.78             2.54 dB
32  noise 4 LSB     1.89             0.88 dB
32  noise 16 LSB    1.91             0.06 dB
32  noise 64 LSB    1.92             0.004 dB
32  noise 4096 LSB  1.93             0.000 dB
32  tone -1 dBFS    1.87             SNR 83.9 dB
32  tone -20 dBFS   2.00             SNR 64.3 dB
64  noise 2 LSB     2.03             3.07 dB
64  noise 4 LSB     2.51             1.45 dB
64  noise 16 LSB    2.60             0.11 dB
64  noise 64 LSB    2.57             0.007 dB
64  noise 4096 LSB  2.57             0.000 dB
64  tone -1 dBFS    2.55             SNR 81.2 dB
64  tone -20 dBFS   1.97             SNR 64.4 dB
==  ==============  ===============  ===========

Chirp start
~~~~~~~~~~~

Frame 0 is zero in its first half, so its windowed samples start with a step
at full weight. A steady tone leaks from that step into every bin of frame 0,
far above floors that are set by the other frames. The table uses a tone at
0.2 cycles per sample (bin 6.4 at 32) in 16 LSB rms noise with the default
settings. The second column is the share of frame 0's bins that would meet
the excision condition. Because frame 0 passes unchanged, the energy by which
excision changes samples 0 to 15, relative to the tone's energy there, stays
small. The last column gives that change with frame 0 excised like the other
frames. It is about -16 dB from -40 dBFS up (-13.5 dB at 64).

===========  ======================  =======================  =========================  =====================
tone (dBFS)  frame 0 over threshold  frames 1 to F-1 excised  change of samples 0 to 15  same, frame 0 excised
===========  ======================  =======================  =========================  =====================
-60          0.10%                   0.39%                    -25.0 dB                   -24.3 dB
-50          16.11%                  0.28%                    -39.7 dB                   -17.5 dB
-40          83.30%                  0.24%                    -48.9 dB                   -16.0 dB
-30          87.50%                  0.25%                    -61.6 dB                   -16.1 dB
-20          87.50%                  0.17%                    -70.6 dB                   -16.1 dB
===========  ======================  =======================  =========================  =====================

The price is that interference in the chirp's first N/2 samples is removed
only through frame 1.

Clipped square wave
~~~~~~~~~~~~~~~~~~~

The clipped full-scale quadrature square wave at bin 5 of 32 gives 41,586 in
the real part of bin 5 after the store shift, which is 1.27 times full scale
(41,688 at 64). The store saturates it to 32,767, where a wrap would give
-23,950. The table gives the output error per component through the round
trip.

==========  =====================  ===============
store       error (LSB rms)        largest error
==========  =====================  ===============
saturate    6,161                  8,820
wrap        45,777                 65,535
==========  =====================  ===============

None of the square wave's bins is excised, in MODE 1 and MODE 2 alike. Only
frame 0 has bins over the threshold, and frame 0 passes unchanged. Of the 24
positions that carry power, 11 have a floor of 2^23 or more. The ``square``
test case, which runs at 32, checks this bit for bit.
