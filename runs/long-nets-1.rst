Run long-nets-1: the long, weakly driven nets behind the correlation miss
=========================================================================

Release 1.2 signs off with 73.9% of the 1,000 worst setup endpoints within
15 ps of the global-route estimate, against the specification's 95%. Its
decomposition put the miss in the data path: all 43 bank reads
(``u_spectrum.rda_data``) outside, +80.7 ps optimistic, and 142 of the 437
rank endpoints (``u_floor.g_rank``) outside, net delay +26.3 ps. This run
finds where those nets lie on release-1.2's routed block and why, changes
the layout at the cause, and measures the result on routed builds.

Diagnosis on release-1.2's routed block
---------------------------------------

``scripts/correlation/net_dump.tcl`` dumped every instance's place and every
net's pins from release-1.2's ``routed.odb`` (the build of c553885, kept from
that run), and ``scripts/correlation/long_nets.py`` read the worst extracted
and estimated path of each of the 1,000 endpoints (run release-1.2's
correlation tables) with the routed length of every net (OpenRCX's wire
table). It lists, by endpoint group, the nets of 25 um and more on those
paths with driver, fanout, driver and farthest load position, routed length
and the delays in both sessions (``runs/reports/release-1.2_long_nets.txt``).
``scripts/correlation/net_picture.tcl`` drew the two groups' long nets over
the floorplan (``runs/release-1.2_long_nets.png``: bank reads green, rank
nets yellow).

Bank reads. Each bit of ``rda_data`` is an 8:1 multiplexer of the eight
bank macros' outputs, selected by ``a_bank``; synthesis makes it a tree of
INVx1 and AO21x1 cells. The bank macros' pins face the four channels of the
south edge (x 19 to 38, 73 to 92, 126 to 146 and 180 to 199 um). Placement
put the half of each bit's tree that serves banks 0 and 1 of both phases in
the second channel and the other half, with the capture flop, in the third
(``rda_data`` flops at x 77 to 140 um). The net between the halves is the
output of one AO21x1, 45 to 55 um apart in x and 87 to 103 um routed, since
the router takes it up the channel and over the two macros between, beside
the other bits of the same word. 40 of the 63 long nets on the 43 bank read
paths are AO21x1 outputs; the select lines from ``a_bank`` (registers at
y 88 um, above the bank) reach the trees through INVx2 and BUFx3 drivers on
141 to 146 um. The net ``_042775_``, for one: 87.1 um routed, estimated load
13.45 fF (12.91 fF ground), extracted 20.40 fF of which 15.37 fF coupling,
and its AO21x1 took 131.7 ps in the estimate and 170.4 ps extracted. No
stage sized these drivers for the wire, because every stage's estimate had
no coupling to see.

Rank nets. The four rank lanes stand apart in the band above the bank (lane
3 at x 39 to 68 um, lane 1 at 71 to 94, lane 2 at 120 to 146, lane 0 at 146
to 177) and shared one rank register and one first mark. Synthesis formed
the lanes' common terms of the rank and the first mark once, so one rank
bit (``u_floor.rank[4]``, the k > 16 select of all four lanes) reached them
through a BUFx24 on 214.6 um with 19 loads, the worst path of 363 of the 437
rank endpoints; and a term of the first mark ran from a NOR2x1 beside lane
1 (x 83 um) through a BUFx2 on 153 um to lane 0 (x 160 um). Net delay on
those two nets: 53 and 46 ps estimated, 60 and 73 ps extracted.

Across the block, 6,365 of the 90,854 data nets of release-1.2's routed
block are longer (routed) than the rule below lets their driver drive, and
1,256 are longer than 54 um.

Changes
-------

Both changes aim at the layout that the estimate gets wrong, not at the
estimate.

- Rank lanes (cdbf303, RTL): each lane takes the pass's rank and the last
  stage of the group marks from registers of its own (``rank_copy``,
  ``valid_copy``, ``first_copy``, ``last_copy`` in ``u_floor.g_rank[i]``),
  loaded in the same cycles as the shared registers were, so no logic is
  shared between the lanes and each copy can stand with its lane. No timing
  relief is taken from the rank changing only between passes. Synthesis
  keeps registers named ``*_copy`` (``flow/synth.tcl``), 32 flops in all.
  Bench 16 of 16 with unchanged results (latency 443 cycles, 6,144 cycles a
  chirp), mutants 2 of 2 items with the same three control survivors as
  release 1.2's record draw, coverage 3 of 3 (``signoff run --only
  lock,design,bench,mutants,coverage`` on cdbf303's tree). Design review
  R29.
- Long-net rule (cdbf303 in its first form, 016a580 as it stands): every
  data net is held to a length that its driver covers, ``(R + r L / 2) dc L
  <= 5 ps`` (specification, *Clock tree and routing*). At placement, the
  tree and global route a driver over its limit steps up in its function and
  threshold voltage, or gets a buffer, and a net that no cell covers is
  split. ``flow/check_place.tcl`` fails a placed net more than a fifth over
  its driver's limit, and ``tests/cases/long_net_fault.tcl`` makes the copy
  that it must reject (a BUFx2 in place of the BUFx24 on the longest such
  net), which CI runs.

The rule's coupling parameter is measured, not chosen:
``python3 flow/long_net_rule.py --derive`` on release-1.2's compared nets
(101 nets of 10 um and more) gives a median of 0.037 and a ninetieth
percentile of 0.0798 fF/um. The first attempt ran with 0.065 fF/um, set
before that derivation was written; the second and third use 0.080.

Attempts
--------

Each attempt is a build from the synthesized netlist of cdbf303 (the RTL
and synthesis of all three are the same) in a folder of its own, judged at
placement and global route; the first and the third were routed and
measured with ``scripts/correlation/measure.sh``. Threads: 8 to global route and 11 for
the detailed route (first), 7 and then 4 (second), 4 and then 14 for the
detailed route (third). Cell counts and areas leave out taps, fill and
decaps; WNS and hold at global route are the stage's own (global-route
parasitics, SS and FF in one session), and the routed WNS is the routed
block on OpenRCX at SS before any ECO.

===========================  ===================  =====================  ===================  ===================
figure                       release-1.2          attempt 1 (cdbf303)    attempt 2 (016a580)  attempt 3 (e7eec5a)
===========================  ===================  =====================  ===================  ===================
rule                         none                 0.065 fF/um, buffer    0.080 fF/um, split   0.080 fF/um, split
                                                  at the driver          by far-load tiles,   by far-load tiles,
                                                                         repair_design's      buffers sized for
                                                                         wire split at 54 um  their own nets
placement: Vt swaps          1,853                249                    239                  224
tree stage end (setup/hold)  +31.1 / +9.7 ps      +6.3 / +9.9 ps         +3.9 / +9.9 ps       +20.3 / +10.0 ps
global route length          627.6 mm             620.1 mm               631.6 mm             665.8 mm
first global-route WNS       -84.6 ps             -9.8 ps                -14.3 ps             -17.9 ps
global route end             +35.4 / +5.0 ps      -28.9 / +1.3 ps        -47.9 / -6.2 ps      +34.4 / +5.0 ps
cells at global route        92,145               95,757                 96,893               94,805
cell area at global route    11,761 um2           12,759 um2             13,075 um2           12,368 um2
SLVT cells at global route   2,097                1,191                  1,830                606
detailed route               84 min (11 threads)  117 min (11 threads),  stopped after 30     103 min (14 threads),
                                                  491.5 mm, 892,334      min (superseded by   515.4 mm, 897,374
                                                  vias, 0 violations     the third)           vias, 0 violations
routed WNS (OpenRCX, SS)     -56.6 ps             -54.2 ps               n/a                  -23.2 ps
within 15 ps (limit 95%)     73.9%                60.4%                  n/a                  48.1%
===========================  ===================  =====================  ===================  ===================

Attempt 1 (cdbf303). Placement found 4,298 nets over their driver's limit
(2,952 drivers stepped up, 1,346 buffered), and its setup repair then needed
249 Vt swaps instead of 1,853. The first form of the rule put a buffer at
the driver of a net that no cell covers, and each later application did so
again on the same net: one path at global route ran through six BUFx24 in a
row (``long_net_cts_*`` to ``long_net_grt_setup_1_*``), and global route
ended at -28.9 ps. The routed block measured 60.4% within 15 ps (mean
+12.5 ps, spread 17.3 ps; ``runs/reports/long-nets-1_attempt1_parts.txt``).
By group: the rank endpoints fell from 437 of the 1,000 worst to 241, and
from 142 outside to 65 (net delay +18.6 ps, against +26.3); the bank reads
grew from 43 to 185 of the 1,000 (125 ``rdb_data``, 60 ``rda_data``), all
outside, at +41.5 and +39.3 ps against +80.7. Their long nets now start at
BUFx3 to BUFx24 rather than AO21x1, and each adds only 1 to 3 ps of cell
delay error, but the paths hold 2.5 long nets each of 83 to 151 um routed
between x 86 and 140 um (``runs/reports/long-nets-1_attempt1_long_nets.txt``),
with 2 to 12 ps of net delay error each. The first rule let a BUFx24 drive
151 um. The clock part's spread (19.6 ps) comes from the endpoints whose
worst path starts elsewhere in the estimate (115, two of them at +437 ps of
launch), not from the tree.

Attempt 2 (016a580). The rule converged at placement (5,840, 253, 2 and 0
nets over in four passes), but repair_design's own wire-length split, given
the rule's 54 um, put in 985 repeaters at placement and 3,095 by the end of
global route, and every split buffer was sized for the full 54 um. Global
route ended at -47.9 ps on paths through chains of six to eight BUFx12f and
BUFx16f repeaters (``u_floor.g_lane[0].u_power``), with 11% more cell area
than release 1.2. Its detailed route was stopped after 30 minutes for the
third attempt.

Attempt 3 (e7eec5a). Without repair_design's wire-length split and with
each split buffer sized for its own net, global route ends at +34.4 ps and
+5.0 ps, as release 1.2 did, with 5% more cell area, 2.9% more cells and
606 SLVT cells. The global route is 6% longer, since a split buffer half way
to its loads makes a net go out and back. Routed, the block read -23.2 ps
on OpenRCX at SS before any ECO (release 1.2: -56.6 ps) with 515.4 mm of
wire (477.9 mm), and 48.1% of the 1,000 worst endpoints within 15 ps
(mean +13.3 ps, spread 19.6 ps; ``runs/reports/long-nets-1_attempt3_parts.txt``):
worse than the first attempt. The rank endpoints came back, 514 of the
1,000 and 414 outside (net +20.0 ps, clock +6.2 ps), and the 59
``rdb_data`` reads lie outside at +64.9 ps (net +43.4 ps). Their long nets
are within the rule by half-perimeter and far longer routed
(``runs/reports/long-nets-1_attempt3_long_nets.txt``): on 81 rank paths a
BUFx6f whose pins lie 35 um apart (x 103 to 137 um, y 98 to 99), across the
floor memory (x 105 to 113 um, y 87 to 129), drives 101.8 um routed, net
delay 22 ps estimated and 35 ps extracted; on 58 ``rdb_data`` paths a split
buffer's net runs 151.5 um for 38 um in x over the bank, 37 ps against
57 ps. The half-perimeter that the rule judges cannot see a route that goes
round a macro.

The estimate's factors fitted again on this block
(``slack_parts.py --factors-out``, 5,516 path nets): R 0.904, C 0.834,
against the 0.917 and 0.868 that the flow uses. The specification's margin
rule on it (``runs/reports/long-nets-1_attempt3_margins.txt``): 90, 65 and
35 ps, against the flow's 70, 50 and 35 and release 1.2's own 85, 35 and
25; the bank reads and rank endpoints are again the ones over the margins.
Neither is adopted, since the layout that they were fitted on is to change
again (below) and a fit on it would not describe the next one.

Attempt 4 (``runs/patches/long-nets-1_attempt4.patch`` on 390ee54, RTL
and synthesis of 375cd64, 3 threads, beside release 1.3's build) took the
first two of the changes that the third attempt points to (below). After
global placement each ``*_copy`` register went to the median place of the
pins it drives (``flow/rank_copies.tcl``): 32 flops moved 90.7 um in all,
2.8 um on average, so at that point the copies already stood at their
loads, and the distances seen on the third attempt come later, in repair
and legalization. Placement and the tree then ran as on release 1.3's
build (5,377 nets over at the first pass against 5,382; tree stage end
+11.4 / +10.0 ps against +11.4 / +10.0 ps). At global route the rule judged
each net by the longer of its half-perimeter and its global route
(``grt::route_layer_lengths``), where the net had not changed since the
route. The first route was 681.6 mm (release 1.3: 661.5 mm) at -28.8 /
-27.6 ps; 91,807 of 93,739 nets route longer than their half-perimeter,
and the rule found 4,559 over their driver's limit (release 1.3's build, by
half-perimeter: 83), stepped up 2,981 drivers and put in 1,709 buffers,
1,444 of them splits. The setup repair that follows had not finished its
first iteration after 90 minutes (release 1.3's whole global-route stage
took 21 minutes on 12 threads), so the attempt was stopped there: it has no
global-route end figures and was not routed. Judging every net by its
route adds too much at once: the global route counts short nets 1.8 to 2.3
times their routed length, so the route length needs a floor (nets over a
few gcells only, or the rule's limits scaled by that ratio) before it can
stand in for the routed length.

What the attempts leave
-----------------------

On the first attempt the rank copies did what they were for: the rank
endpoints' net error fell by a third and their share of the worst 1,000 by
nearly half; on the third that did not hold. Its placement put lane 2
west of the floor memory (x 47 to 81 um) and lanes 1, 3 and 0 east of it
(x 119 to 196 um), as release 1.2's did, but left some copies between:
lane 3's ``rank_copy[4]`` stands at x 102 um beside the floor memory, its
lane at x 150 to 174 um, and lane 0's at x 135 um, its lane at 176 to
196 um; the nets from such copies route round the memory. The bank
reads did not follow on either. Their drivers are strong now, and what is left is
length: each bit's read path crosses from the second to the third channel
over the two bank macros between them, and the router takes it 83 to 151 um
for 38 to 54 um in x. Over a macro only M6 and M7 run east to west (M5
carries the macro grid's straps at 1.08 um, and the macros block M1 to M4),
so the read buses of both ports and the write bus crowd the rows just above
the bank. Two changes follow from the third attempt: the rule should judge a net by
its global route's length where one exists (the global-route stage has
it), so that detours round macros count, and each lane's copies should
be held to their lane (a placement group for each lane, from the
floorplan). For the bank reads two kinds of change
are left: a grid over the bank macros
that leaves M5 and M6 room for the buses, or a read-data register at the
bank macros, which needs the specification first.

Checks run on these commits: bench 16 of 16, mutants and coverage on
cdbf303's tree (above); ``flow/check_place.tcl`` passed the second attempt's
placement (33 nets a little over their limit, none by more than a fifth)
and failed the faulty copy from ``tests/cases/long_net_fault.tcl`` on the
long net (BUFx2 on 56.4 um, limit 21.7 um).

CI of efbb096 (the commit that first adds this record; fresh clone, empty
HOME, beside the third attempt's detailed route) failed 2 of its 11 steps,
both on the third attempt's placement, which CI builds the same way: the
placed gate found 77 nets more than a fifth over their driver's limit, all
split buffers that the stage's last legalization had moved off the macros
they were put on, and the floorplan check could not trace scan chain 7,
whose scan input crosses the die and had more than the trace's eight
buffers (the scan shift simulation passed every chain in the same run).
The third attempt's routed block comes from that placement. cb67f11
legalizes between the rule's passes (on e7eec5a's placed block: 129 nets
over, 77 by more than a fifth, then 0 after four passes) and lets the trace
follow up to 64 buffers. CI of cb67f11 (fresh clone, empty HOME, beside the
same detailed route) passed all 11 steps in 24 minutes: its placement's
passes found 5,373, 1,407, 263 and 54 nets over their limit, and after
setup repair (205 Vt swaps) 6, 1 and 0; the placed gate read 19 nets a
little over and none by more than a fifth, and chain 7 traced whole (310
registers on ``hclk``).
