Review cases R14 and R15 on the bench
=====================================

A second reading of the plan gave two failing cases, R14 (frame 0's step at
the chirp start) and R15 (output taken at one word in three). Both were already
handled in the design, so we only added bench runs to show it, and no RTL
changed. The figures below come from
``signoff run signoff/bojnurd_ims.toml --only lock,design,bench,mutants,coverage -j 4``
at e0ed04a, where all five groups passed.

Frame 0 and a clean tone (R14)
------------------------------

The ``tone`` case puts one tone per channel on a bin centre (bins 8, 16, 24
and 5 of 32), 50 dB above the noise in its bin (1,095 LSB in 16 LSB rms), at
T = 10 in MODE 1 for two chirps and MODE 2 for one. The run compares every word
with the model and holds every output sample within 2% of the channel's input
level of its input sample. The last 16 samples are held to the input under
the window's falling half::

    tone: chirp 0 input level 1095.2 1095.5 1095.6 1095.3, sample 0 at 0.999 0.996 1.002 1.001 of its input
    tone: largest error 1.04% of the level (-39.7 dB), at chirp 0 channel 0 sample 115

To see the checks fail, we removed the frame 0 term from the excision compare
in a copy of ``ims_excise``. The run then fails on 192 words against the
model. With a case that the model writes with frame 0 excised too, so that
only the loss check can fail, it fails on 191 samples::

    chirp 0 channel 0 sample 0 is 493.8 LSB from its input, 45.09% of the level 1095.2 (limit 2.0%)
    tone: chirp 0 input level 1095.2 1095.5 1095.6 1095.3, sample 0 at 0.548 0.547 0.546 0.544 of its input

Output at one word in three (R15)
---------------------------------

The ``outduty`` run offers a word every fourth cycle over nine chirps. Chirps 0
to 3 are taken exactly one cycle in three, chirps 4 and 5 on a random third of
the cycles, and chirps 6 to 8 one cycle in five. Chirps 0 to 7 must start
8,192 cycles apart, chirps 0 to 6 may not wait for ``in_ready`` and must give
their first output word within 640 cycles, and chirp 8 must wait.

The 16-word queue in ``ims_ola`` is what carries the rate. In a copy of the
design with a two-word queue the port loses the ready cycles in which second
halves pass and floor passes run, so each chirp's output takes about 1,200
cycles longer, the chirps drift apart and ``in_ready`` backs off. That copy
fails the run with 12 errors.

==========================================  ===============  ===============
figure                                      design           two-word queue
==========================================  ===============  ===============
output of chirps 0 to 3 (exactly one in 3)  6,736 to 6,738   7,915 to 7,917
output of chirps 4 and 5 (random one in 3)  6,590 and 6,690  8,107 and 8,094
start of chirps 1 to 7 after the last       8,192            8,192 to 8,433
latency of chirps 0 to 6                    439              438 to 608
cycles waiting for ``in_ready``, 0 to 6     0                up to 241
==========================================  ===============  ===============

At one in five, chirp 8 of the design waited 2,443 cycles and no word was
lost. An earlier build of the bench, whose random ready pattern differed,
took the two-word copy to 679 cycles of latency on chirp 5.

Mutant survivors
----------------

The draw has the same five survivors before and after these runs (28 of 30
over all modules, 17 of 20 in control logic). None can change a port, and the
tool's proofs (20 s each) do not finish on the flat design.

==============================================  ================================================================
survivor                                        why no port can see it
==============================================  ================================================================
``u_framer`` stage 0 ``read_enable`` at 1       extra reads while the framer is idle, and every frame position
                                                issues its own read before its data is used
``u_framer.store_enable[1]`` at 1               writes at the next word's slot, whose old sample has been read
                                                out and which the word itself overwrites before any read
``u_cdc`` ``c_irq_clear`` taken off ``take``    the transfer register is stable from before the request rises,
                                                so the copy a cycle before ``take`` is the same word
``u_excise.rdB_en`` at 1                        port B rereads the address it already holds, and a forward write
                                                to the same bank keeps priority
``u_fft_inv.output_position`` bit 4             the count runs 16, 1, 18, 3 and so on, and first meets 31 at the
                                                32nd position, as the true count does
==============================================  ================================================================

The three memory survivors add accesses, so a stricter memory model cannot
show them. We still changed the register file models to give random data
after an edge with ``ren_in`` low, because the kit leaves it undefined. A
framer copy that reads each two-sample word once and lets the output hold
passes the old models and fails the ``workload`` run on 8,190 words with the
new ones. The design passes every run and the four-state check with them.

Coverage stays at 98.5% of lines and 96.6% of branches.

Not run
-------

Gate-level simulation was not run. The random ready pattern of ``outduty``
uses one seed.
