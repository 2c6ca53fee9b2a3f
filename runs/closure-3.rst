Run closure-3: netlist without ABC's buffers, fanout limit and a scaled global-route estimate
=============================================================================================

Closure-3 is a ``make signoff THREADS=13 RECORD=--record`` at dff64a0 on a
fresh clone with an empty build folder, started at 13:07 UTC on 2026-12-21.
It stopped in the ECO stage (below) and was restarted there at 3901408, in
the same clone and folder, with only ``flow/eco.tcl`` changed, so the
content stamps kept every stage before the ECO. A later commit (cc26bcf)
rewords a comment in ``flow/tech_setup.py``; the stamps hash content, so a
build at that commit or later starts again from the technology set-up.
The ECO and the stages after it ran twice more, with the ECO changes of
7c66e00, and then of 7c66e00, 63e84d4 and 815270c, applied on 3901408 in the
clone (below), and the last run gave **SIGNOFF PASS**
(28 passed) with the outline check passing; the estimate correlation still
fails.
It answers the two own checks that release-1.0 left failing:

- ``outline``: release-1.0's netlist filled 57.15% of the frozen core
  (56 +/- 1). The floorplan now removes the 3,616 buffers (273 um2) that ABC
  put in for its own load model, before the starting utilization is counted
  and before placement repair buffers every net again on placed wires.
- ``slack_correlation``: 67.0% within 15 ps. Release-1.0's own databases had
  shown two causes (``doc/technology.rst``): bank select nets of up to 119
  loads, routed far slower than the estimate said, and a global-route
  estimate about 10 ps pessimistic elsewhere. The flow's SDC now limits
  fanout to 32, and the global-route estimate scales the M2 to M7 R and C by
  0.932, a factor chosen on release-1.0's tables. The 10 ps of bias that
  served as margin moved into the global-route setup margin (20 ps).

Placement to detailed route
---------------------------

The floorplan removed 3,616 buffers and counted 9,903.5 um2 of cells and
12,353.0 um2 of macros, 56.45% of the frozen core (``synthesized area``,
``starting utilization 56.5%``). Placement repair found 479 slew and 262
fanout violations and inserted 1,360 buffers in 517 nets (release-1.0: 487
buffers in 169 nets), and met its 40 ps setup margin (+40.08 ps); the
placement area, 11,804 um2, is within 0.1% of release-1.0's.

The clock tree stage ended at +13.14 ps setup and +9.69 ps hold with 4,405
and 110 hold buffers (release-1.0: +35.62 ps, 4,149 and 115). Global
routing had no overflow and 621.5 mm of wire (``GRT-0018``; release-1.0
630.2 mm). Its first estimate read -20.06 ps setup (release-1.0 -107.60 ps,
with the bank reads the worst), the two repair rounds +19.64 and +20.10 ps,
hold +5.04 ps.

Detailed route on 13 threads: 111 minutes, peak 34.2 GB, violations after
each iteration 18,998, 1,971, 1,150, 22, 2, 2 and 0; 480.1 mm of wire (M2
127.5, M3 165.3, M4 83.7, M5 30.9, M6 67.5, M7 5.3 mm) and 865,537 vias.

ECO
---

``flow/eco.tcl`` on the routed block with OpenRCX parasitics started at
-42.00 ps setup (TNS -216.5 ps, 14 endpoints, the worst
``u_spectrum.rda_data[23]/D``) and -9.20 ps hold. Slew repair inserted 40
buffers in 44 nets and resized 3 cells, setup repair swapped 13 cells to a
faster Vt (+5.20 ps), and hold repair inserted 84 buffers (+5.02 ps). The
13 swaps kept their place and wires, 127 new or resized cells were
legalized (at most 14.3 um), and 258 nets were routed again.

The router then stopped an hour in (27 minutes for each of its first two
iterations), at 40% of its second optimization iteration
(1,306 and 558 violations after the first two):

::

  [ERROR DRT-1231] Pin u_excise.g_entry\[2\].floor\[18\]/D does not have access point
  eco: detailed_route stopped: DRT-1231
  Error: eco.tcl, 188 eco: detailed_route failed: DRT-1231

The retry that ``flow/eco.tcl`` holds for this stop never ran: ``catch``
returns only the code, ``DRT-1231``, and the retry looked for the cell and
pin in that string. Release-1.0's ECO had not stopped, so the retry had
only been tried on a pattern in a test. From 3901408 the router's output is
teed into a string (``utl::teeStringBegin``) and the cell is read from its
``DRT-1231`` line, checked in OpenROAD on that exact line (cell and pin
found), on the newer message form, and on another error line (no match,
so the stage stops). The stage was restarted at 17:21 UTC. Why the
register lost its access point was not found: the database with the ECO's
legalized cells was not written before the router stopped.

Correlation
-----------

The estimate was timed against the routed block with one netlist, as in
release-1.0: ``grt.odb`` with the scaled global-route parasitics against
``routed.odb`` with its OpenRCX SPEF, both through
``scripts/own/endpoint_slack.tcl``:

==================  ===========  ===========  ========  ===================  ==================
run                 within 15 ps mean offset  spread    bank read endpoints  others, mean
==================  ===========  ===========  ========  ===================  ==================
release-1.0         63.2%        -5.1 ps      21.2 ps   70, 6 within 15 ps   -9.5 ps (930)
closure-3           62.8%        -2.0 ps      21.4 ps   69, none within      -6.7 ps (931)
==================  ===========  ===========  ========  ===================  ==================

Neither change moved the share. The bank reads stay the worst endpoints,
and the estimate is still up to 97 ps optimistic on them. On
``rda_data[14]`` (from the select register ``a_bank[0]``) the data arrival
is 101 ps later extracted than estimated. The fanout limit did split the
select net into four buffers of 21 to 32 loads, but that tree still loses
43 ps: every one of its stages is 1 to 13 ps slower, the register's own net
reads 13.5 fF against 10.7 fF, and one wire between two buffers takes 66
against 53 ps. Another 45 ps sit on the one-load net from the first AND-OR
stage of the bank multiplexer (``_118009_``, AO21x1): 16.0 fF extracted
against 10.3 fF estimated, so that stage grows from 118 to 150 ps and its
slew from 163 to 256 ps. The capacitance is low in the estimate throughout
this path, by 25 to 55%. The fitted C is a mean over all nets, and these
wires run beside the bank's 128-bit read buses, where more of their length
may have neighbours on both sides; that explanation is inferred from where
the nets lie, not measured net by net. On the other endpoints the factor
took the mean offset from -9.5 to -6.7 ps, less than the 10 ps it removed on
release-1.0's own tables, and the spread stayed at 12 ps.

``flow/derive_margins.py --run closure-3`` on the routed block:

===============  ========  ========  ========  ========
stage            mean      p99       largest   margin
===============  ========  ========  ========  ========
placement        +30.8 ps  +188 ps   +217 ps   220 ps
clock tree       +21.3 ps  +163 ps   +191 ps   195 ps
global route     -2.0 ps   +89 ps    +97 ps    100 ps
===============  ========  ========  ========  ========

Second restart: the routing fallback
------------------------------------

The restarted ECO repeated the first exactly at 13 threads (1,306 and 558
violations) and stopped at the same pin at 18:32 UTC. The mended retry then
ran for the first time on a real stop:

::

  eco: detailed_route stopped: DRT-1231
  eco: attempt 2: wires of 186 nets of 140 cells around u_excise.g_entry\[2\].floor\[18\]/D removed

Its first iteration ended with 19,375 violations, against 1,306 in the first
attempt and 18,998 in the block's own detailed route. By 20:04 UTC it had
reached 1,582 violations after three iterations, and the session's end
stopped it.

Both questions were answered on 2026-12-21 from 20:26 UTC:

- Why the pin had no access point. The ECO's steps up to its routing were run
  again by the same script on ``routed.odb`` (13 threads, 4 minutes), and the
  legalized database was written and read. The register
  ``u_excise.g_entry[2].floor[18]`` (SDFHx1, L) kept its master, place and
  orientation; no cell within 5 um across and 2 um up or down from it moved
  or changed; none of its five signal nets was among the 258 that the ECO
  routed again. In OpenROAD's detailed router (the worker's net set-up in its
  source), a worker in search and repair takes in the pins that a net's
  existing wires reach, keeps only the access points inside its routing
  region, and stops with DRT-1231 when none is left. The stop is the
  router's, on untouched wires, in the third iteration's worker layout; the
  ECO's placement did not cause it.
- Why the retry rerouted everything. The router keeps its own copy of the
  block between ``detailed_route`` calls in one session and reads the
  database only on the first (``initDesign`` returns at once when the copy
  exists), so the retry started from the copy as the stopped router left it,
  not from the database. That this copy gave the 19,375 violations is
  inferred from the source; it was not traced.

From 7c66e00 (``flow/eco.tcl``, ``flow/eco_reroute.tcl``) the ECO writes its
legalized database with its global routes (``eco_placed.odb``); where the
incremental route stops on DRT-1231, a new session removes the wires of every
signal and clock net and routes the block from its global routes, as the
route stage does. ``ECO_ROUTE=full`` asks for that at once. The ECO's hold
margin went from 5 to 10 ps, since every wire changes after its repair.

Closure-3 was resumed with 7c66e00 applied on 3901408 in the clone
(``git cherry-pick``; the comment change of cc26bcf in
``flow/tech_setup.py`` is left out, because it alters every stage's content
stamp), with ``ECO_ROUTE=full make signoff THREADS=13 RECORD=--record``
from 20:34 UTC. The incremental attempt was skipped since it had stopped twice
at the same point on the same input. Only the ECO stage and the stages after
it ran again.

The ECO repeated the slew and setup repair (40 buffers, 13 Vt swaps, +5.20
ps). At 10 ps, hold repair found 519 endpoints, almost all scan inputs, and
inserted 523 buffers (+10.00 ps at the repair's estimate). 566 new or resized
cells were legalized (at most 17.5 um) and 1,122 nets were routed globally
again. ``flow/eco_reroute.tcl`` then removed the wires of 92,980 nets.

The new route of the whole block took 103 minutes on 13 threads (peak
34.5 GB): 18,697, 1,918 and then 17, 4, 4 and 0 violations, 478.2 mm of
wire and 866,997 vias, no antenna violation. Against the OpenRCX extraction
of the ECO's block, ``flow/vt_swap.tcl`` read +3.7 ps setup and +8.0 ps hold
(the repair had estimated +5.20 and +10.00 ps, so the new routes took 1.5
and 2.0 ps) and swapped 10 cells on one endpoint to +10.0 ps setup. Fill
placed 118,187 cells; GDS, views and the layout picture followed.

``signoff run signoff/bojnurd_ims.toml -j 13 --out build/signoff --record``
(from ``scripts/signoff_run.sh``): **SIGNOFF FAIL**, 27 passed, one failed:

::

  FAIL  clocks       14 of 16 items passed, 702 s
          fail slew/func/TT: 78.431 ps (at most 60), u_floor.g_lane[0].u_power.overflow/CLK; 6 of 9636 pins over
          fail slew/shift/TT: 78.431 ps (at most 60), u_floor.g_lane[0].u_power.overflow/CLK; 6 of 9636 pins over

Every other check passed, among them slack (setup +10.0 ps, hold +8.0 ps),
ir, power (121.15 mW), drc, lvs, routing, rtl, equiv and gatesim. Own checks
on the same block: slvt_share, outline (56.45%), layer_rc_fit (-3.9%) and
stage_margins passed; slack_correlation failed (62.0%, mean -3.5 ps); the
clock tree measurement failed at SS (skew 97.2 ps, own limit 94.1 ps) and
passed at FF (72.9 ps).

The six pins were already over the limit on ``routed.odb`` with its own
extraction (77.1 ps and 65.9 to 66.6 ps at TT), so the tree, not the ECO,
left them. ``u_floor.g_lane[0].u_power.overflow`` hangs on the level-5 net
``clknet_5_23_0_clk_regs`` with five leaf buffers and two SRAM clock
buffers, 50.7 um from its BUFx24 driver; the tree stage had listed that net
as its one leaf left over at 60.4 ps (SS, placement estimate). The other
five registers sit 18 to 21 um from the BUFx16f of their 16-register leaf
``clknet_leaf_199_clk_regs``, whose other eleven lie beside it. A BUFx24 in
its place, timed on the same extracted wires, read 65.4 ps: the wire sets
the slew. The SS skew has one cause of the same kind: the earliest register,
``u_fft_fwd.g_stage[4].g_flop_line.u_line.line[0][15]`` at 335.6 ps (the next
at 364.4 ps), is the only other register that hangs on a net above the
leaves (``clknet_5_1_0_clk_regs``).

From 63e84d4 and 815270c the ECO stage starts with ``flow/clock_slew.tcl``
at TT on the routed block's extraction. It moves each register over 50 ps,
and each register above the leaves, to the nearest other leaf of its clock
root within 20 um (for registers over 50 ps, at most half as far as their
own driver), whose pins read at most 40 ps, at most eight moves a leaf;
otherwise it steps the leaf's driver up. On closure-3's routed block: 7
moves, 6 pins over 50 ps and 2 registers above the leaves, none left.

Closure-3 was resumed again with 63e84d4 and 815270c applied as well, with
``ECO_ROUTE=full make signoff THREADS=14 RECORD=--record`` from 23:18 UTC.

The clock slew plan moved the seven registers as on the test above. The
ECO's repair then matched the first resume (40 slew buffers, 13 Vt swaps to
+5.20 ps) and inserted 517 hold buffers for 514 endpoints (+10.00 ps); 560
cells were legalized (at most 17.5 um) and 1,117 nets routed globally again.
The new route of the block took 87 minutes on 14 threads (peak 34.8 GB):
18,674, 1,890, 1,019, ..., 5, 5 and 0 violations, 478.1 mm of wire and
866,629 vias. On the extraction of the ECO's block ``flow/vt_swap.tcl`` read
+0.4 ps setup and +5.1 ps hold (4.8 and 4.9 ps under the repair's estimates)
and swapped 10 cells on one endpoint to +10.3 ps. No clock pin read over
55 ps at TT there. Fill placed 118,185 cells.

``signoff run signoff/bojnurd_ims.toml -j 14 --out build/signoff --record``
(from ``scripts/signoff_run.sh``, 1,467 s): **SIGNOFF PASS**, 28 checks
passed, none open (frozen, antenna, rebuilt, levels, faults and record not
applicable, each with its reason):

======================  ==============================================================
check                   result
======================  ==============================================================
slack                   setup +10.3 ps (SS, ``func``, ``u_floor.rank[4]`` to a clock
                        gate's enable), hold +5.1 ps (FF, into a bank macro's write
                        data); 41,912 endpoints
clocks                  clock pin slew 20.6 ps at TT (limit 60), 0 of 9,636 pins
                        over; clk port skew 19.9 ps at SS (limit 47.05)
ir                      VDD 0.96% (6.73 mV), VSS 1.61% (11.3 mV at the framer's
                        first 128x64)
power                   121.1 mW at the workload
electrical              worst slew 279.8 ps at TT (limit 320)
drc, lvs, routing       passed
rtl, equiv, gatesim     passed
bench, mutants,         passed (98.6% lines, 96.6% branches; mutants 93.3%, control
coverage                80.0%, three control survivors as before)
======================  ==============================================================

Figures of the run (written to this clone's ``runs/signoff.csv``; the
project's record stays release-1.0's): 85,987 synthesized cells, die 41,163
um2, core 39,424 um2, 11,819 um2 of standard cells, 478.1 mm of wire,
121.14 mW, setup +10.332 ps, hold +5.132 ps. Summary lines:
``runs/reports/closure-3_signoff.txt``; worst paths:
``runs/reports/closure-3_setup_func_SS.rpt`` and
``runs/reports/closure-3_hold_func_FF.rpt``; layout:
``runs/closure-3_layout.png``.

The rest of ``scripts/signoff_run.sh``: views built and checked (worst
difference +8.4 ps against flat timing, tolerance 20 ps), scan shift passed,
clock tree at SS 68.0 ps of skew (min 364.6, max 432.7 ps) and at FF
55.7 ps, both within 94.1 ps. Own checks: slvt_share (0.84%), outline
(56.45%), layer_rc_fit (-3.8%, M4 C) and stage_margins passed;
slack_correlation failed with 58.3% within 15 ps (mean -2.7 ps, spread
17.9 ps), its worst five all bank reads (``u_spectrum.rda_data[*]``, 81 to
88 ps optimistic). The script's last line read "5 passed, 1 failed", so
``make signoff`` ended with an error, as it does while an own check fails.

This is not the run that the closure asks for: the block was built from an
empty folder at dff64a0, and its ECO and later stages ran three times: at
3901408, then with 7c66e00, then with 7c66e00, 63e84d4 and 815270c applied on
3901408, with ``ECO_ROUTE=full`` in the last two, each
restart keeping the stages before the ECO by their content stamps.

Figures measured on closure-3's own databases, by the project's scripts:

======================  ==============================================================
check                   result
======================  ==============================================================
outline                 pass: ``scripts/own/outline.tcl`` on ``floorplan.odb`` against
                        ``final.odb``: 56.45% (56 +/- 1), outline unchanged
placed cells            92,792 cells in ``final.odb`` without fill (release-1.0:
                        91,251); ``routed.odb`` held 97,881 instances with 5,646 taps
estimate correlation    62.8% within 15 ps with one netlist (above); the check's own
                        form on the final block: 62.0% after the first resume, 58.3%
                        after the second
stage losses            ``flow/derive_margins.py`` (above)
======================  ==============================================================
