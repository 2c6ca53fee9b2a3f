Run closure-3: netlist without ABC's buffers, fanout limit and a scaled global-route estimate
=============================================================================================

Closure-3 is a ``make signoff THREADS=13 RECORD=--record`` at dff64a0 on a
fresh clone with an empty build folder, started at 13:07 UTC on 2026-12-21.
It stopped in the ECO stage (below) and was restarted there at 3901408, in
the same clone and folder, with only ``flow/eco.tcl`` changed, so the
content stamps kept every stage before the ECO. A later commit (cc26bcf)
rewords a comment in ``flow/tech_setup.py``; the stamps hash content, so a
build at that commit or later starts again from the technology set-up.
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

Sign-off
--------

Not reached when this record was written. The restarted ECO repeated the
first exactly at 13 threads (1,306 and 558 violations) and stopped at the
same pin at 18:32 UTC. The mended retry then ran for the first time on a
real stop:

::

  eco: detailed_route stopped: DRT-1231
  eco: attempt 2: wires of 186 nets of 140 cells around u_excise.g_entry\[2\].floor\[18\]/D removed

and the router started again from the beginning. Its first iteration ended
at about 19:00 UTC with 19,375 violations, against 1,306 in the first attempt and
18,998 in the block's own detailed route, so the second attempt is routing
the whole block again, although only 186 nets lost their wires by the
script. The stopped router apparently left the database without the other
nets' wires as well; this was not examined. A retry therefore costs a full
detailed route here (about two hours), and the ECO's repairs, made against
the first routes, are then judged only by the Vt swap stage and sign-off.
By 20:04 UTC that attempt had passed the point where the first one stopped:
19,375, 2,609 and 1,582 violations after its first three iterations, with no
second DRT-1231. The session ended before it could finish, so closure-3 has
no ECO database and no sign-off.

Figures measured on closure-3's own databases, by the project's scripts:

======================  ==============================================================
check                   result
======================  ==============================================================
outline                 pass: ``scripts/own/outline.tcl`` on ``floorplan.odb`` against
                        ``routed.odb``: 56.45% (56 +/- 1), outline unchanged
placed cells            97,881 instances in ``routed.odb`` with 5,646 taps, 11,942 um2
                        (release-1.0's ``routed.odb``: 96,850 and 11,860 um2)
estimate correlation    62.8% within 15 ps with one netlist (above); the check's own
                        form, against the final block, was not run
stage losses            ``flow/derive_margins.py`` (above)
======================  ==============================================================
