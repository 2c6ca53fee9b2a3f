Bojnurd-IMS interface
=====================

The block has two clock domains. ``clk`` (1.0625 GHz) runs the sample streams,
the chirp control and the whole datapath. ``hclk`` (400 MHz, asynchronous to
``clk``) runs the AHB-Lite slave and its registers. Every port is registered
at the boundary.

Ports
-----

========================  =====  =====  ======  ======================================================
port                      dir    width  clock   function
========================  =====  =====  ======  ======================================================
``clk``                   in     1              datapath clock
``rst_n``                 in     1              ``clk`` domain reset, active low, asynchronous assert
``in_valid``              in     1      clk     input word offered
``in_ready``              out    1      clk     input word accepted when both are high at a rising edge
``in_data``               in     32     clk     I in 31:16, Q in 15:0, channels 0 to 3 interleaved
``out_valid``             out    1      clk     output word offered
``out_ready``             in     1      clk     output word taken when both are high at a rising edge
``out_data``              out    32     clk     I in 31:16, Q in 15:0
``out_chan``              out    2      clk     channel of ``out_data``
``out_last``              out    1      clk     sample 511 of the channel
``chirp_sync``            in     1      clk     one-cycle pulse that opens a chirp
``irq``                   out    1      clk     interrupt, level, active high
``hclk``                  in     1              register clock
``hresetn``               in     1              ``hclk`` domain reset, active low, asynchronous assert
``ahb_hsel``              in     1      hclk    AHB-Lite slave select
``ahb_haddr``             in     12     hclk    byte address
``ahb_htrans``            in     2      hclk    transfer type
``ahb_hwrite``            in     1      hclk    write
``ahb_hsize``             in     3      hclk    size (ignored, every access is a word)
``ahb_hwdata``            in     32     hclk    write data
``ahb_hready``            in     1      hclk    bus ready
``ahb_hreadyout``         out    1      hclk    slave ready
``ahb_hresp``             out    1      hclk    always 0 (OKAY)
``ahb_hrdata``            out    32     hclk    read data
``scan_en``               in     1              scan shift enable
``test_mode``             in     1              test mode (clock gates open)
``scan_in``               in     8              scan chain inputs
``scan_out``              out    8              scan chain outputs (0 in the RTL)
========================  =====  =====  ======  ======================================================

``scan_en`` and ``test_mode`` must be 0 in functional operation.

Sample input
------------

A word is transferred at a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both high. ``in_ready`` does not depend on ``in_valid`` in
the same cycle. It falls when the input credit is used up (at most one word
per three cycles on average, with a burst of up to five), when the framer's
staging space is full, or when the spectrum phase that the next words need is
still in use by the previous chirp.

Chirps
------

``chirp_sync`` is sampled at each rising edge. A high sample opens a chirp.
The chirp is the 2048 words accepted from that edge on, including a word
accepted at the same edge. Words are channel-interleaved, word ``4n + c``
being sample n of channel c.

================================================  ==========================================================
case                                              outcome
================================================  ==========================================================
2048 words accepted                               the chirp is complete, and its output follows
sync while a chirp is open (early sync)           the open chirp is aborted, ABORTS counts it, IRQ_STATUS bit 1 is set, and the sync opens a new chirp
sync at the edge that accepts word 2047           the chirp is aborted (the word belongs to the new chirp)
words accepted with no chirp open                 dropped, counted in DROPPED, IRQ_STATUS bit 2 set
sync late or missing                              words before it are dropped as above
================================================  ==========================================================

An aborted chirp gives no output and leaves the floors unchanged. The words
already accepted for it are discarded. Each chirp uses the configuration that
was applied when its sync was sampled, until its last output word.

Sample output
-------------

A word is transferred at a rising edge where ``out_valid`` and ``out_ready``
are both high. Once ``out_valid`` is high, ``out_valid``, ``out_data``,
``out_chan`` and ``out_last`` hold until the transfer. Each complete chirp
gives 2048 words: channel 0 samples 0 to 511, then channels 1, 2 and 3.
``out_last`` is high with sample 511 of each channel. The values are given bit
for bit in the *Bojnurd-IMS specification*.

The latency from the rising edge that accepts a chirp's last word to the edge
where its first output word is offered (``out_valid`` rising) is at most 640
cycles, provided the output was accepted fast enough that the previous chirp's
output is finished.

Integration condition: at the required input rate of one word per four
cycles, range processing must hold ``out_ready`` high in at least 32 of every
96 consecutive cycles. The 16-word output queue cannot bridge a longer pause,
so an average rate over a channel is not enough. Below that, ``in_ready``
backs off and the input side slows down. No word is lost in either case.

Registers
---------

Every access is a 32-bit word access at ``ahb_haddr[11:2]``. ``ahb_hsize`` is
ignored and ``ahb_hresp`` is always OKAY. Every AHB input is registered, so a
NONSEQ or SEQ transfer has two wait states. An IDLE transfer gets a zero-wait
OKAY. Unlisted addresses read 0 and
ignore writes. Bits outside the fields read 0 and ignore writes. Writes to
read-only registers are ignored.

=======  ==========  ======  ==========  ========================================================
offset   name        access  reset       fields
=======  ==========  ======  ==========  ========================================================
0x000    ID          RO      0x494D0020  31:16 0x494D, 7:0 ``FRAME_LEN`` (0x40 when built at 64)
0x004    MODE        RW      0x00000001  1:0 mode: 0 no excision, 1 zero, 2 clip, 3 no excision
0x008    THRESH      RW      0x00000800  15:0 threshold multiple T, U8.8 (default 8.0)
0x00C    RANK        RW      F/2 - 1     4:0 k - 1 (k is limited to the frame count), reset 15 (7 when built at 64)
0x010    SMOOTH      RW      0x00000002  2:0 smoothing shift a
0x014    COMMIT      RW      0x00000000  write 1 to bit 0: send MODE to SMOOTH to the clk side. Reads 1 while a message waits or is in flight
0x018    IRQ_EN      RW      0x00000000  2:0 enables for the IRQ_STATUS bits
0x01C    IRQ_STATUS  RO/W1C  0x00000000  0 chirp done, 1 chirp aborted, 2 words dropped
0x020    STATUS      RO      0x00000000  0 floors valid, 1 chirp open, 2 output busy: from the edge that accepts a chirp's 2048th word until that chirp's last output word is sent
0x024    CHIRPS      RO      0x00000000  completed chirps (last output word sent), 32 bits, wraps
0x028    ABORTS      RO      0x00000000  aborted chirps, 32 bits, wraps
0x02C    DROPPED     RO      0x00000000  words dropped with no chirp open, 32 bits, wraps
0x030    EXCISED     RO      0x00000000  excised bins of the chirp last counted in CHIRPS
=======  ==========  ======  ==========  ========================================================

Configuration commit
~~~~~~~~~~~~~~~~~~~~

MODE, THRESH, RANK and SMOOTH are held in ``hclk`` registers and have no
effect until committed. A write of 1 to COMMIT bit 0 takes their values as
they stand. If the message path is idle, the values go into a transfer
register and a request is raised, which a two-flop synchronizer carries to
``clk``. The ``clk`` side copies the transfer register and acknowledges. The
``clk`` side applies the received configuration at the next ``chirp_sync``
that it samples after receiving it. A chirp already open keeps its
configuration.

If the path is busy, because an earlier message is in flight or ``rst_n``
holds the ``clk`` side, the commit waits with its values and is sent as soon
as the path is idle. One commit can wait. A later commit replaces it with its
own values, so the latest commit wins. COMMIT bit 0 reads 1 while a message
waits or is in flight. Writes to COMMIT, IRQ_EN and IRQ_STATUS never add wait
states. Writes to MODE to SMOOTH after a commit change only the ``hclk``
registers, never a commit that waits or is in flight.

Interrupt
~~~~~~~~~

The event bits are kept in the ``clk`` domain. Bit 0 is set when a chirp's
last output word is sent, bit 1 when a chirp is aborted, bit 2 when a word is
dropped. ``irq`` is high while any set bit is enabled. Writes to IRQ_EN and
IRQ_STATUS go to the ``clk`` side through the same transfer path and take
effect when they arrive. Each such message carries the IRQ_EN value current
when it is sent, so after ``hresetn`` alone the ``clk`` side keeps its enables
until the next write to IRQ_EN or IRQ_STATUS sends the reset value. While the
path is busy, one interrupt message waits like a commit. Further writes join
it: it carries the OR of every IRQ_STATUS bit written since the last one was
sent. A waiting commit is sent before a waiting interrupt message. While
``rst_n`` holds the ``clk`` side, the IRQ_STATUS bits of a new or waiting
interrupt message are dropped and only its IRQ_EN value is kept, because
``rst_n`` has already cleared every event that such a write could mean. A
clear sent before ``rst_n`` fell and still in flight is applied after the
release. A write of 1 to an IRQ_STATUS bit clears it. An event
in the same cycle as its clear leaves the bit set.

Status
~~~~~~

IRQ_STATUS, STATUS and the counters are copied from the ``clk`` side as
snapshots through a second request and acknowledge pair. A new snapshot
starts as soon as the previous one is acknowledged, so a read shows the
``clk`` side state of no more than 13 ``hclk`` cycles before the edge that
ends the read's data phase. A bit cleared by
a write to IRQ_STATUS can therefore still read 1 for up to 13 cycles when the
message path was idle, and longer when the clear had to wait for it.

Resets
------

Each reset has an asynchronous-assert, synchronous-deassert synchronizer in
its own domain, two flops deep. The logic behind it is released at the second
rising edge of its clock after the reset pin rises.

====================================  ==============================================  ==============================================
                                      ``rst_n`` alone                                 ``hresetn`` alone
====================================  ==============================================  ==============================================
chirp in flight                       dropped, no output                              unaffected
datapath, output                      cleared, ``out_valid`` low                      unaffected
floors                                marked invalid (next chirp takes its rank)      unaffected
applied configuration (clk side)      kept                                            kept
received configuration, not applied   kept, applied at the next sync after release    kept
IRQ_STATUS, counters, ``irq``         cleared                                         kept on the clk side, read as 0 until the next snapshot
``hclk`` registers                    unaffected, AHB stays usable                    reset values
transfer in flight                    completes once ``rst_n`` is released            completes
waiting commit or interrupt message   kept, sent when the path is idle                dropped
====================================  ==============================================  ==============================================

After ``rst_n`` alone the datapath uses the last committed configuration,
which MODE to SMOOTH show unless they were written after that commit. A
commit taken by the ``clk`` side in the cycle before ``rst_n`` falls is kept
as well. The ``clk`` side's copy of IRQ_EN returns to 0 with ``rst_n``, so
software writes IRQ_EN again after it. A write to COMMIT, IRQ_EN or
IRQ_STATUS during ``rst_n`` completes with the usual wait states, and its
message reaches the ``clk`` side after ``rst_n`` is released. COMMIT reads 1
after ``hresetn`` until a transfer started before it has completed.

After ``hresetn`` alone the registers read their reset values while the
``clk`` side keeps the configuration and enables that it last received.
Software then writes MODE to SMOOTH and IRQ_EN again and commits.

At power-on both resets must be low together for at least 10 ns with both
clocks running. The block is in power-on reset only while both are low. It
returns the two handshakes to idle, drops a waiting message, loads the reset
values into the ``clk`` side's applied configuration and drops a received
configuration that is not yet applied, so the block starts with the defaults
whatever its flops came up with. Neither reset alone does any of this. Later
on, the two resets either overlap by at least 10 ns or not at all. A shorter
overlap is not supported: the domains can then disagree on power-on reset,
and one message can be delivered twice. Resets that do not overlap must also
lie at least 10 ns apart: where ``hresetn`` falls within a few ns of
``rst_n`` rising, the ``hclk`` side can still see the ``clk`` side in reset
and take itself to be in power-on reset, and a configuration committed
during ``rst_n`` can be lost.

While its domain is in reset, no port accepts a transfer. ``in_ready`` and
``out_valid`` fall as soon as ``rst_n`` falls, without waiting for a clock
edge. ``ahb_hreadyout`` is high and ``ahb_hrdata`` is 0 during ``hresetn``.

A request in the first cycle after a reset pin rises is not lost. A
``chirp_sync`` sampled at the first rising edge of ``clk`` after ``rst_n``
rises is held and opens a chirp when the logic is released. A sync sampled
at the next edge as well opens the same chirp. An AHB address
phase sampled at the first rising edge of ``hclk`` after ``hresetn`` rises is
held, and its data phase is extended with ``ahb_hreadyout`` low until the
logic is released. It then completes normally. ``in_ready`` rises no earlier
than the release.

A transfer in flight on the configuration path completes across either reset,
and the ``clk`` side applies either the whole old or the whole new
configuration. Neither reset starts a transfer.

Requests that meet
------------------

============================================================  ===================================================
case                                                          outcome
============================================================  ===================================================
``chirp_sync`` and a word at the same edge                    the word is the first of the new chirp
commit received in the same cycle as a sync                   applied at that sync
two commits before a sync                                     the later one applies
IRQ_STATUS clear and a new event in one cycle                 the bit stays set
AHB write and read of MODE to SMOOTH or IRQ_EN back to back   the read returns the written value
write to COMMIT while a transfer is in flight                 no extra wait state, the commit waits and is sent when idle
commit while another commit waits                             the later commit replaces it, with its own values
commit and interrupt message both waiting                     the commit is sent first
============================================================  ===================================================
