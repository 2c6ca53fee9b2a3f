Run release-1.3: release 1.3, the build of 375cd64 signed off at 3db41ec
========================================================================

Release-1.3 is one ``make signoff THREADS=12 RECORD=--record`` at 375cd64
on a fresh clone with an empty build folder, started at 19:06 UTC on
2026-12-23 (a CI run shared the machine for its first 24 minutes, and
long-nets-1's fourth attempt ran beside it on 3 threads from 19:14 to
22:15), run through every stage from the technology set-up to the layout
picture and ``scripts/signoff_run.sh``. ``ECO_ROUTE`` was not set.

It is the first release with the RTL of 375cd64: a commit or interrupt
message written while the ``hclk`` side sees the ``clk`` side in reset
waits, so the latest commit wins (specification, crossing paragraph;
design review R19), and each rank lane's own copies of the rank and group
marks (design review R29). It is also the first with the long-net rule
(specification, *Clock tree and routing*; ``flow/long_nets.tcl`` at every
stage, checked at placement) in the form of cb67f11.

The first record run of that build failed one check, ``crossings``
(27 passed): synthesis merges the two equal registers that hold ``!rst_n``
in ``clk`` (``clk_held`` and ``clk_reset_seen``) and on this netlist kept
the name ``u_cdc.clk_held``, while the sign-off configuration's reset
crossing still named ``u_cdc.clk_reset_seen``, the name that release 1.2's
netlist had. 3db41ec names ``u_cdc.clk_held``, the register that drives
the crossing's synchronizer in the RTL too, and changes nothing that a
layout stage reads. The clone was brought to 3db41ec and ``make signoff
THREADS=12 RECORD=--record`` run again at 23:54 UTC: every stage up to the
layout picture was found up to date by its content hash, and only the views'
timing models (whose stamp holds the configuration) and
``scripts/signoff_run.sh`` ran. Release 1.3 is therefore the layout of
375cd64 with sign-off at 3db41ec, which differ only in that file, the README
and run records.

Placement to detailed route
---------------------------

The long-net rule's placement passes found 5,382, 1,376, 268 and 63 nets
over their driver's limit, and after setup repair 6 and 0. The clock tree
stage inserted 4,588 and 112 hold buffers and ended at +11.4 ps setup and
+10.0 ps hold. Global routing had no overflow; its first route was
661.5 mm at -16.0 / -22.2 ps, the rule found 83 and then 10 nets over
(all stepped up), and the two repair rounds ended at +35.1 ps setup and
+5.1 ps hold (release 1.2: +35.4 / +5.0). At global route: 93,980 cells
and 12,301 um2 of cells without taps and fill (counted by a script on
``grt.odb``), 517 of them SLVT.

Detailed route on 12 threads: 88 minutes (20:07 to 21:35 UTC), peak
33.9 GB, 0 violations at the end; 513.5 mm of wire and 892,133 vias.

ECO
---

``flow/clock_slew.tcl`` planned three clock pin moves (worst 103.3 ps at
TT). ``flow/eco.tcl`` read the routed block at +2.5 ps setup and -9.9 ps
hold (release 1.2: -56.6 and -10.8 ps), inserted 4 slew buffers, kept one
Vt swap, and inserted 465 hold buffers; it legalized 469 new or resized
cells (largest move 4.1 um) and routed 976 nets again
(``build/pnr/reports/eco_nets.txt``: 938 of changed cells, 6 of moved clock
pins, 32 whose wires reach a pin away from its access points). The
incremental detailed route ran to its end with no ``DRT-1231``:
violations after each iteration 1,464, 563, 547, 3, 2, 2 and 0, 83 minutes on
12 threads, peak 37.5 GB, 513.7 mm and 894,450 vias. ``flow/vt_swap.tcl``
on the extraction of the ECO's block read +8.4 ps setup and +5.4 ps hold
and swapped nothing.

Sign-off
--------

``scripts/signoff_run.sh`` at 3db41ec ran ``signoff run
signoff/bojnurd_ims.toml -j 12 --out build/signoff --record`` beside
``make views`` (1,719 s): **SIGNOFF PASS**, 28 checks passed, none open
(frozen, antenna, rebuilt, levels, faults and record not applicable).

======================  ==============================================================
check                   result
======================  ==============================================================
slack                   setup +8.4 ps (SS, ``func``, lane 1's ``rank_copy[4]`` to a
                        rank entry's clock gate enable), hold +5.4 ps (FF, a scan
                        input in ``u_fft_fwd``); 42,204 endpoints
clocks                  clock pin slew 23.9 ps at TT (limit 60), 0 of 9,709 pins
                        over; clk port skew 32.4 ps at SS (limit 47.05)
ir                      VDD 1.18% (8.27 mV), VSS 1.77% (12.4 mV), both beside a
                        clock buffer at x 44 um, y 137 um
power                   122.1 mW at the workload (TT)
electrical              worst slew 264.3 ps at SS (limit 320), 0 pins over
drc, lvs, routing       passed (0 of 95,826 signal nets open, 0 violations)
rtl, equiv, gatesim     passed (gatesim: the twelve runs on the synthesized and final
                        netlists from three random starts and all ones)
bench, mutants,         passed (98.6% lines, 96.6% branches; all mutants 30 of 30,
coverage                control 17 of 20)
size                    82,034 cells, buffers and ties aside (limit 150,000)
======================  ==============================================================

Figures written to ``runs/signoff.csv``: 85,634 synthesized cells, die
41,163 um2, core 39,424 um2, 12,336 um2 of standard cells, 513.7 mm of
wire, 122.08 mW, setup +8.425 ps, hold +5.436 ps, latency 443 cycles and
6,144 cycles a chirp from the bench. Summary lines:
``runs/reports/release-1.3_signoff.txt``; layout:
``runs/release-1.3_layout.png``.

The rest of ``scripts/signoff_run.sh`` (``runs/reports/release-1.3_own.txt``):
views built and checked (worst difference from flat timing +8.1 ps,
tolerance 20 ps), scan shift passed (157 s), and the clock tree measured
82.4 ps of skew at SS and 66.8 ps at FF (own limit 94.1 ps; release 1.2:
72.7 and 58.8 ps). Own checks: slvt_share (0.55%, 518 of 94,449 cells),
outline (56.46%) and stage_margins passed (none of the 21,062 endpoints at
or above the tree's 50 ps margin after the tree fails at sign-off; 36 were
under it). Two failed. slack_correlation read 61.4% within 15 ps (below).
layer_rc_fit, which passed on release 1.2 at -3.1%, read -8.1% on M4's
capacitance (M5 -7.1%, M7 -5.8%; limit 5%): the flow's per-layer RC, fitted
on earlier builds, now sets those layers' capacitance below a fit on this
block, the first routed release with the long-net rule; which of the
layout's changes moved the fit was not measured. A new fit
(``flow/fit_layer_rc.py``) changes what placement and every later stage
read, so it waits for the next build; both misses are listed in
``signoff/pending``. The script's last line read "5 passed, 1 failed", so
``make signoff`` ended with an error at 00:32 UTC, as it does while an own
check fails.

Release run
-----------

``signoff run signoff/bojnurd_ims.toml -j 8 --out build/signoff_release
--release`` in the same clone and folder at 3db41ec, from 00:23 UTC (beside
the last own checks of ``make signoff`` for its first minutes) to 00:55 UTC,
against the ``runs/signoff.csv`` that the record run had written:
**SIGNOFF PASS**, 29 checks passed, none open (frozen, antenna, rebuilt,
levels and faults not applicable); ``record`` passed 17 of 17 items. Its
own mutant draw caught 28 of 30 and 16 of 20 in control, the six survivors
that the specification's *Testbench* section discusses (one now numbered
29, where release 1.2's list had 28). Summary lines:
``runs/reports/release-1.3_release.txt``. The project's
``runs/signoff.csv`` is now this run's record.

Slack correlation
-----------------

``scripts/correlation/measure.sh`` on this build's ``grt.odb`` and
``routed.odb`` (3 threads, beside the first record run's own checks) split
the figure by part of path and by endpoint group
(``runs/reports/release-1.3_parts.txt``; largest net differences in
``runs/reports/release-1.3_nets.txt``): 61.4% within 15 ps, mean +7.8 ps,
spread 14.7 ps (release 1.2: 73.9%, +8.2 ps, 23.8 ps). The spread is the
smallest of any build so far, but the mean sits half a window to the
optimistic side. The bank reads, all 43 outside on release 1.2 and 59 to
185 on the routed long-nets-1 attempts, are no longer among the 1,000 worst
endpoints. The rank lanes are 601 of them, 320 outside (mean +15.4 ps, of
which +17.8 ps net and -7.7 ps cell); without the data path's part 85.0%
would lie within the window, without the clock's 83.0%. Of the other groups
the FFT stages read 7 to 8 ps pessimistic (35 outside) and the floor's
``product_sum`` and ``product_carry`` 16 to 17 ps optimistic (14 outside).
The largest single differences are now short nets whose driver's delay
differs by 15 to 17 ps (OA21x2 and NOR2x1 outputs of 0.4 to 0.8 um
routed, 1.1 to 2.3 um by the global route) and the rank lanes' long buffer
nets of 39 to 93 um routed, 52 to 116 um by the global route.

What it closes
--------------

Release 1.3 carries the message-path change into the layout: the design's
bench (16 of 16, with the ``rst`` run's commits under ``rst_n``) and gate
simulation of the final netlist pass, and latency (443 cycles) and
throughput (6,144 cycles a chirp) are unchanged. Slack correlation still
fails, at 61.4% within 15 ps, and stays listed in ``signoff/pending`` with
the cell count against the plan.
