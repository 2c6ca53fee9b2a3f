Design review
=============

The plan was reviewed before design work against the requirements alone.
Each row is a fault that was shown with a failing case, the fix that was made
to the plan, and the bench run or flow run that covers it. Rows R11 to R13
were found while the specification was written, and R14 and R15 in a second
reading of the plan. R29 was found on a routed block, in the slack correlation of run
release-1.2.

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
   * - R16
     - Output taken with ``out_ready`` arriving 424 ps into the 941 ps
       cycle. The advance signal was loaded from the queue count after this
       cycle's pop, so the pin ran through the count adder and compare into
       ``u_ola.adv``, which missed setup by 22.5 ps at SS.
     - medium
     - The advance signal is computed from the registered count and the word
       arriving in the cycle, never from the pop. ``out_ready`` reaches only
       the queue's pointers, count, entry enables and output register. The
       queue gives up at most one entry for it.
     - bench run ``outduty`` (chirps 8,192 cycles apart, latency 440, the
       16-word queue is enough), sign-off setup at SS (not run yet)
   * - R17
     - Power-up with both resets low. The request flop and the message
       transfer register have no reset and can come up at 1 or at random.
       Once ``rst_n`` alone keeps the applied configuration (R18), nothing
       loads the ``clk`` side's defaults, and a request left high would
       deliver a transfer register that was never written.
     - high
     - Power-on reset, active only while both resets are low and seen in
       each domain through the other's synchronizer, clears both handshakes
       and a waiting message and loads the reset configuration into the
       transfer register and the applied configuration.
     - bench run ``porst``, four-state simulation
   * - R18
     - A configuration committed, then ``rst_n`` alone. The ``clk`` side
       returned to the reset configuration while MODE to SMOOTH still showed
       the committed values, so the datapath ran with settings that no
       register showed.
     - medium
     - ``rst_n`` alone keeps the applied configuration and a received one
       that waits for its sync. Only power-on reset loads the defaults.
     - bench run ``rstcfg``
   * - R19
     - A write to COMMIT while ``rst_n`` is held low. The message in flight
       cannot be taken, so the write waited with ``ahb_hreadyout`` low until
       ``rst_n`` rose and hung the AHB master.
     - high
     - Writes to COMMIT, IRQ_EN and IRQ_STATUS never wait. A commit that
       finds the message path busy, with a message in flight or the ``clk``
       side seen in reset, waits with its values, a later one replaces it,
       and it is sent when the path is idle. Interrupt messages wait in the
       same way with their clear bits merged.
     - bench runs ``commitwait`` and ``rst``
   * - R20
     - A steady target of rank 10,000 appears in a bin whose floor is 1,
       with SMOOTH 4 and T = 8.0. The smoothed floor reaches 626 and 1,212
       in the next two chirps, and the target is excised in frames 1 to F-1
       of both.
     - medium
     - The floor loads the rank directly when the rank is more than four
       times the old floor, and smooths as before otherwise.
     - bench run ``newtarget``, model unit test of the floor update
   * - R21
     - Power-up with a received configuration waiting for its sync, for
       example MODE 0 in ``config_received``. Power-on reset loaded only the
       applied configuration, so the first sync applied MODE 0 while MODE
       read 1 and nothing had been committed.
     - high
     - Power-on reset also drops a received configuration that waits for
       its sync. The interface's reset table has a row for it.
     - no directed run yet (``porst`` starts the request and the transfer
       register at random, not the received configuration)
   * - R22
     - A commit taken at the edge before ``rst_n`` falls. The sequencer was
       in reset when the registered take arrived, so the commit was
       acknowledged and lost. A pin falling in the setup window of a take
       or an apply could also leave part of a configuration copied, and
       that mix now survives ``rst_n``.
     - medium
     - The ``clk`` side records every taken message whatever ``rst_n``
       does. The take and the apply at a sync are blocked by a two-flop
       registered copy of the reset state, never by the synchronizer output.
       The apply at a sync does not look at ``rst_n``, since a sync during
       ``rst_n`` opens no chirp.
     - no directed run yet (bench runs ``rst`` and ``rstcfg`` still pass)
   * - R23
     - Interference of 13 dB over the floor in 15 of 32 frames, k = 16. The
       rank moves from the 16th to the 31st smallest power, more than 4
       times the floor, so a fixed factor of 4 let the floor jump and the
       interference pass. At T = 3.0 a factor of 4 also missed a target at
       3.8 times the floor, which was then excised.
     - medium
     - The floor jumps only when its old value would excise the rank
       itself (the excision compare with the rank as the power).
     - bench run ``newtarget``, model figures
   * - R24
     - The measured figures at 2 to 4 LSB no longer matched what the model
       prints once the floor update changed.
     - medium
     - The tables were printed again from the changed model.
     - model figures
   * - R25
     - ``hresetn`` held low and a 0.5 ns pulse on ``rst_n``. The ``clk``
       side sees power-on reset and clears its acknowledge while the
       ``hclk`` side never sees ``rst_n``, so a message that was already
       taken can be taken again.
     - low
     - No change to the logic. The resets must overlap by at least 10 ns or
       not at all, and the interface says what a shorter overlap does.
     - not covered by a run
   * - R26
     - After ``hresetn`` alone MODE and IRQ_EN read their reset values
       while the ``clk`` side keeps the old ones. After ``rst_n`` alone
       IRQ_EN reads its value while the ``clk`` side's enables are 0.
     - low
     - No change to the logic, since each reset clears its own domain. The
       interface gives the software recovery after each reset alone.
     - bench runs ``rst`` and ``hrst``
   * - R27
     - IRQ_STATUS bit 2 cleared by a write during ``rst_n``. The message
       waited, ``rst_n`` had already cleared the bit, and the clear arrived
       after the release and removed a new drop event.
     - low
     - While the ``hclk`` side sees the ``clk`` side in reset, new and
       waiting interrupt messages lose their IRQ_STATUS bits.
     - no directed run yet (``commitwait`` writes IRQ_STATUS during
       ``rst_n`` but does not raise an event before the clear arrives)
   * - R28
     - A commit written during ``rst_n``, then ``hresetn`` falling 1.4 ns
       or less after ``rst_n`` rises. The ``hclk`` side still sees the
       ``clk`` side in reset, takes itself to be in power-on reset and
       drops the request while the ``clk`` side may be taking the message,
       and the commit was lost in some such runs. It arrived in every run
       with a gap of 1.8 ns or more. Found while the mutant survivors in
       the message copies were analysed (specification, *Testbench*).
     - low
     - No change to the logic. Resets that do not overlap must lie at
       least 10 ns apart, and the interface says so.
     - not covered by a run (the runs that showed it used a bench copy
       that is not kept in the repository)
   * - R29
     - The routed block of run release-1.2. The four rank lanes stand
       apart above the bank (x 39 to 177 um), and one rank register and
       one first mark fed all four. Synthesis then formed the lanes'
       common terms once: the rank register drove the four lanes through a
       BUFx24 on 214.6 um of wire, on the worst path of 363 of the 437 rank
       endpoints among the 1,000 worst, and a term of the first mark ran
       153 um from a gate beside lane 1 to lane 0. Those nets' coupling,
       which the global-route estimate lacks, put 142 of the 437 outside
       the specification's correlation window.
     - medium
     - Each lane takes the rank and the last stage of the marks from
       registers of its own, loaded in the same cycles (no timing relief
       is taken from the rank changing only between passes), and synthesis
       keeps them apart.
     - the 16 standing bench runs (unchanged results); run long-nets-1
       for the layout
