Bojnurd-IMS integration notes
=============================

The SoC carries two instances of the block, one for each four-channel receive
group. Each instance is a flat hard macro with its own clock tree, registers
and memories, and the two share nothing.

Inside the block the data flow runs west to east, so each instance should be
placed with its west edge towards its decimation chain, where the input
stream pins are, and its east edge towards the range FFT, which takes the
output stream. The AHB, ``chirp_sync`` and ``irq`` pins are on the north
edge, and clocks, resets and scan pins enter from the south. Both instances
can take the same orientation. A mirrored copy (MY) swaps the stream edges
and must be placed on the routing tracks of M4 and M5, like the block's own
pins.

Clocks and resets
-----------------

=============  ===========  =====================================================
signal         value        condition
=============  ===========  =====================================================
``clk``        941 ps       from the decimation chain's clock, 28 ps setup and 8 ps hold uncertainty
``hclk``       2.5 ns       the AHB clock, asynchronous to ``clk``
``rst_n``      active low   asserted asynchronously, released through the block's own synchronizer
``hresetn``    active low   asserted asynchronously, released through the block's own synchronizer
=============  ===========  =====================================================

At power-on both resets must be low together for at least 10 ns with both
clocks running. Afterwards either reset may be used alone, with the outcome
given in the *Bojnurd-IMS interface* document. Whenever both are low at the
same time, they must stay so together for at least 10 ns, because a shorter
overlap can reach one clock domain and not the other.

Streams and throughput
----------------------

The input budget is 376 ps and the output budget 424 ps, both in each
direction. The block accepts at most one input word per three cycles on
average. When the input arrives at one word per four cycles, range
processing must take output words as the integration condition of the
*Bojnurd-IMS interface* document (*Sample output*) states. Below that,
``in_ready`` backs off and the decimation chain must hold its words. No word
is lost either way.

Registers and interrupt
-----------------------

The AHB-Lite slave has a 12-bit address space and two wait states on every
transfer. ``irq`` is a level output in the ``clk`` domain with a 470 ps
budget, so the interrupt controller must synchronize it if it runs on another
clock. After ``rst_n`` alone the configuration is kept, and software only
writes IRQ_EN again. After ``hresetn`` alone software writes MODE to SMOOTH
and IRQ_EN again and commits, so that the registers show what the datapath
uses.

Physical view
-------------

The outline, pins and grid are described in the *Bojnurd-IMS specification*
(section Floorplan). Pins are on M4 (east and west) and M5 (north and south).
Signals and clocks use M2 to M7, so the SoC may route over the block on M8
and M9 only where it does not touch the block's own M8 and M9 mesh, which
carries the VDD and VSS pins. The SoC grid must land on that mesh.

Supply
------

VDD and VSS enter only through the M9 straps of the block's mesh (2.0 um
wide, a strap of each net every 7.2 um). Sign-off assumes that the SoC lands
one supply bump pad of 16 um on a 50 um grid for each net, with VDD bumps at
(25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um from the
block's lower left corner, and that each pad feeds every strap of its net
underneath it at three points 6 um apart. That gives 16 VDD and 12 VSS bumps
over the block, and 96 VDD and 81 VSS feed points. The feed points are
written by ``flow/power_sources.tcl`` into ``signoff/power_sources.toml``.

The 2% limit on static drop is the block's own, from those pads down to its
cells, at the workload's activity (run closure-4's sign-off, release 1.1,
read 121.1 mW at the workload, with static drops of 0.96% on VDD and 1.61%
on VSS; release-1.0 read 121.0 mW, 0.98% and 1.61%; route-2
read 2.0136% on VSS, at the clock buffers of the framer's first 128x64, which
have since moved onto the core straps). The
drop of the SoC's package and its grid above the pads is the SoC's budget and
comes on top.

The VSS bumps lie furthest from the west edge, where the framer's 128x64
macros and the first bank pair sit, so the static drop of VSS is highest
there. A coarser bump grid, or bumps shared with a neighbour, raises the
block's static drop, which the specification limits to 2%.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
are clocked by ``clk`` and chain 7 by ``hclk``. In shift both clocks run at
10 ns with ``scan_en`` and ``test_mode`` high. The chains invert at every
flop, because the kit's scan flop has only an inverted output.

Hand-off views
--------------

``make views`` writes the views of the final routed database under
``build/views``:

=====================  ==========================================================
view                   contents
=====================  ==========================================================
GDS                    the streamed layout, with the platform's layer map
LEF abstract           the die outline, pins on their edges and layers, routing
                       obstructions on M1 to M7, and VDD and VSS as the M8 and M9
                       straps that the SoC connects to
netlists               with and without physical-only cells
SPEF                   OpenRCX with the kit's one rule set, so the TT and FF files
                       are the SS extraction
Liberty                one model per mode (``func``, ``shift``) and corner (SS, TT,
                       FF), each written in an OpenROAD session of its own, with a
                       ``_min`` library for hold (read with ``-min``)
SDC                    the hand-off constraints of each mode
=====================  ==========================================================

Each model carries the block's clock latency as the clock pins' insertion
arcs. Port budgets count from the mean arrival of the registers behind the
port. The reset pins are bounded by ``set_max_delay -ignore_clock_latency`` in
the block's SDC, which a timing model cannot hold, so the SoC must keep those
bounds in its own constraints. ``scripts/check_views.py`` holds the ports,
the outline and each model in a top against flat timing of the block at the
same corner, within 20 ps. Written by ``make signoff`` of run closure-4
(3298b3e) from its final database (after the ECO and the Vt swap stage) and
its OpenRCX extraction, the check passed: 181 signal ports agree in LEF,
Liberty and netlist (34 on the west edge, 37 east, 20 south, 90 north), the
outline is 218.106 x 188.73 um with obstructions on M1 to M7, and every port
of every model was within 8.4 ps of flat timing (worst: setup at
``ahb_hrdata[29]``, func mode at SS; release-1.0: 8.1 ps) in both modes at
SS, TT and FF. The macros have typical-only Liberty views, so every figure
of the models is an estimate. That block is the signed-off release 1.1.
