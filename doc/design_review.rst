Design review
=============

The plan was reviewed before design work against the requirements alone.
Each row is a fault that was shown with a failing case, the fix that was made
to the plan, and the bench run or flow run that covers it. Rows R11 to R13
were found while the specification was written, and R14 and R15 in a second
reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Input offered every cycle. The framer runs three hops ahead, the
       forward side finishes a chirp in about 4,100 cycles while the inverse
       side needs about 5,300, and latency settles near 2,000 cycles.
     - high
     - ``in_ready`` is limited by a credit counter to one word per three
       cycles on average, so a chirp lasts at least 6,144 cycles.
     - bench run ``workload`` (``latency_cycles``, ``cycles_per_chirp``)
   * - R2
     - Words 0 to 2046, then a sync in place of word 2047. A floor pass that
       started from channel 0's last frame sends output and rewrites floors
       for a chirp that is then aborted.
     - high
     - No floor pass starts before the chirp's 2048th word is accepted.
     - bench run ``sync``
   * - R3
     - An AHB write in the first ``hclk`` cycle after ``hresetn`` rises, or a
       ``chirp_sync`` in the first ``clk`` cycle after ``rst_n`` rises, is
       sampled while the synchronizer still holds the logic and is lost.
     - high
     - The boundary register holds such a request until the logic is
       released. The AHB data phase is extended with ``ahb_hreadyout`` low.
     - bench runs ``rst`` and ``hrst``
   * - R4
     - ``rst_n`` falls between edges with ``in_valid`` high. The ``in_ready``
       flop still shows 1 at the next edge, so the source retires a word that
       the framer drops. ``out_valid`` behaves alike.
     - high
     - ``in_ready`` and ``out_valid`` are gated after their flops by the
       asynchronously asserted synchronizer output.
     - bench run ``rst``
   * - R5
     - A clipped full-scale quadrature square wave at bin 5 reaches 39,297 in
       the 16-bit store and wraps to -26,239, so a full-scale error leaves the
       block unexcised.
     - medium
     - Every narrowing saturates, the store conversion in particular.
     - bench run ``square``, model figures
   * - R6
     - Clean noise of 16 LSB rms with k = 8 and a = 4. An integer floor
       updated by a truncating shift settles at 37% of the rank, and 22% of
       clean bins are excised at a threshold set for 1%.
     - high
     - The floor is U24.8 and the update rounds. The specification states the
       lowest input noise level the floor supports.
     - bench run ``clean``, model figures
   * - R7
     - ``hresetn`` asserted just after a commit. The ``hclk`` registers take
       their defaults while the request is in the synchronizer, and the
       ``clk`` side loads defaults or a mix.
     - medium
     - The transfer register has no reset and is loaded only at a commit
       while idle, so the ``clk`` side receives the whole new configuration.
     - bench run ``hrst``
   * - R8
     - In shift mode the clock gates' test enable is held at 1 by case
       analysis, OpenSTA passes no edge through them, and the flow leaves
       scan hold on gated registers unrepaired.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. Only the
       sign-off mode SDCs apply the case analysis.
     - sign-off run in mode ``shift`` at the fast corner (not run yet)
   * - R9
     - Range processing accepts one word per four cycles. Each channel then
       takes about 2,460 cycles, about 9,860 per chirp against 8,192.
     - medium
     - The interface states the minimum output acceptance as an integration
       condition.
     - bench run ``outduty``
   * - R10
     - A 2:1 outline near 32,000 um2 is about 126 um tall, which leaves 42 um
       above the 84 um spectrum bank, too little for the 42 um tall 256x32
       and its halo.
     - medium
     - A squarer outline, with the 256x32 placed in the south row beside
       the bank.
     - first floorplan and placement (runs/)
   * - R11
     - A configuration latched once at a sync and held until the chirp's last
       output word. With back-to-back chirps the next sync arrives while the
       previous chirp's inverse passes are still running, so one register
       cannot hold both.
     - medium
     - The configuration is latched per spectrum phase, and each chirp's floor
       and inverse passes read their own phase's copy.
     - bench run ``rank`` (configuration changes between back-to-back chirps)
   * - R12
     - ``ahb_hreadyout`` forced high by the released-reset signal. An address
       phase sampled at the first edge after ``hresetn`` rises then shows a
       completed data phase one cycle later, before the logic is released.
     - medium
     - ``ahb_hreadyout`` is forced high only while the synchronizer's first
       stage is low, so the held transfer's data phase shows wait states.
     - bench run ``hrst``
   * - R13
     - A bin with a steady strong target. Its floor saturates at the top of
       the U24.8 range, and the threshold compare then excises the target in
       every frame.
     - low
     - Bins whose floor is 2^23 or more are never excised.
     - model figures, bench run ``workload`` (strong tone)
   * - R14
     - A clean tone 50 dB above the noise in its bin, with T = 10. Frame 0 is
       half zeros, so its window starts with a step that spreads the tone
       over every bin, far above floors set by full frames. Excised like the
       other frames, most of its bins are zeroed, and output sample 0 comes
       out at about 0.55 of the tone.
     - high
     - Frame 0 passes unchanged. Interference in a chirp's first N/2 samples
       is then removed only through frame 1.
     - bench run ``tone`` (every sample within 2% of the input level, sample
       0 at 0.996 to 1.002 of its input), model figures
   * - R15
     - Input every fourth cycle and ``out_ready`` high one cycle in three.
       Without an output queue the port gets no word while each frame's
       second half passes the inverse side or a floor pass runs, so ready
       cycles in those gaps are lost. A chirp's output then takes so long
       that the chirp after next finds its spectrum phase still busy, and
       ``in_ready`` backs off at the required input rate (a copy of the
       design with a two-word queue starts chirps up to 8,433 cycles apart).
     - medium
     - The overlap-add sends its words through a 16-word queue, and the
       inverse side stops only when the queue is full. The port keeps taking
       words while second halves pass and while the next channel's floor
       pass starts.
     - bench run ``outduty`` (chirps 8,192 cycles apart, latency 439, output
       of a chirp in 6,590 to 6,738 cycles)
