Runs
====

One row per run that decided something. Timing is at SS with the 5% OCV
derates and 28 ps of setup uncertainty, on ideal clocks with placement
parasitics, except for ``route-1``, ``route-2``, ``release-1.0``,
``closure-3``, ``closure-4``, ``release-1.2`` and ``release-1.3``, whose figures are sign-off's on the routed
block with extracted parasitics (hold at the worst corner; all but route-1's
after their ECO and Vt swap stages), and ``base-quick``,
whose figures are the flow's own at the end of global route (global-route
parasitics, SS and FF in one session), and ``release-attempt-1``, whose figures are
the ECO's own session on the routed block before repair (OpenRCX parasitics,
SS and FF in one session); that run was lost in its ECO. Correlation-1's WNS is that of its
routed block on OpenRCX at SS in a session of its own, before the ECO. Eco-incremental-1's
figures are of the same kind as release-attempt-1's; it ran the ECO stage of the commit that adds its
record on a routed block built at b4ff9a5. Base-quick's DRC count is the router's
after two iterations, run only to have wires to fit the layer RC to. Overflow
is the global placer's count of overflowed routing tiles, or for the routed
runs the global router's. DRC is the router's markers. Area is standard cells
over macros.

=================  =========  ==============  ========  ========  =========  ==============  =====  ========================  ======================
run                commit     stage reached   WNS (ps)  TNS (ps)  hold (ps)  overflow        DRC    area (um2)                record
=================  =========  ==============  ========  ========  =========  ==============  =====  ========================  ======================
synth-64           95ea2d9    synthesis       +21.6     0         n/a        n/a             n/a    10,135 / 12,353           frame-len-32
synth-32           95ea2d9    synthesis       +8.8      0         n/a        n/a             n/a    9,433 / 12,353            frame-len-32
first-placement    762a32f    placement       +17.7     0         +12.3      401 (0.31%)     n/a    11,533 / 12,353           first-placement
ci-placement-64    69d0367    placement       +17.7     0         +12.3      401 (0.31%)     n/a    11,533 / 12,353           placement-32
ci-placement-32    ec0f8ee    placement       +27.5     0         +12.4      328 (0.26%)     n/a    10,666 / 12,353           placement-32
ci-final-32        fdd4b23    placement       +28.6     0         +12.4      410 (0.32%)     n/a    10,629 / 12,353           placement-32
route-1            32db69e    sign-off        -22.5     -68.4     -14.6 FF   0 (route)       1      11,123 / 12,353           route-1
base-quick         4bab9d5    global route    -35.2     -92.4     -16.0      0 (route)       1,597  n/a                       base-quick
route-2            4052b2d    sign-off        +7.0      0         +4.6 FF    0 (route)       0      11,698 / 12,353           route-2
release-attempt-1  e2386b2    ECO, routing    -33.0     -109.6    +2.2       0 (route)       0      n/a                       release-attempt-1
release-1.0        fc2aa59    sign-off        +7.1      0         +4.7 FF    0 (route)       0      11,702 / 12,353           release-1.0
closure-3          815270c    sign-off        +10.3     0         +5.1 FF    0 (route)       0      11,819 / 12,353           closure-3
closure-4          3298b3e    sign-off        +10.3     0         +5.1 FF    0 (route)       0      11,819 / 12,353           closure-4
correlation-1      b4ff9a5    routing         -42.0     n/a       n/a        0 (route)       0      n/a                       correlation-1
eco-incremental-1  b4ff9a5    ECO, routing    -42.0     -216.5    -9.2       0 (route)       n/a    n/a                       eco-incremental-1
release-1.2        c553885    sign-off        +21.7     0         +8.4 FF    0 (route)       0      11,813 / 12,353           release-1.2
long-nets-1 (1)    cdbf303    routing         -54.2     n/a       n/a        0 (route)       0      12,759 / 12,353           long-nets-1
long-nets-1 (2)    016a580    global route    -47.9     -126.7    -6.2       0 (route)       n/a    13,075 / 12,353           long-nets-1
long-nets-1 (3)    e7eec5a    routing         -23.2     n/a       n/a        0 (route)       0      12,368 / 12,353           long-nets-1
long-nets-1 (4)    390ee54    global route    -28.8     n/a       -27.6      n/a             n/a    n/a                       long-nets-1
release-1.3        375cd64    sign-off        +8.4      0         +5.4 FF    0 (route)       0      12,336 / 12,353           release-1.3
=================  =========  ==============  ========  ========  =========  ==============  =====  ========================  ======================

The four ``long-nets-1`` rows are attempts of one run (``runs/long-nets-1.rst``): the first's and
third's WNS is their routed block on OpenRCX at SS before any ECO, as correlation-1's; the second's is
the global-route stage's own (global-route parasitics, SS and FF in one session), and the fourth's the
first global route's, before repair, since the attempt was stopped in that stage's setup repair; areas are at global
route, which the detailed route keeps. Synthesis timing has no wires (``flow/synth_timing.tcl``). The
``ci-placement`` and ``ci-final`` rows are ``bash .ci/run`` on a fresh clone with an empty build
folder. Closure-3 was built from an empty folder at dff64a0; its ECO and
later stages ran again at 3901408 and twice with later ECO scripts applied on
it, the last with those of 815270c (the row's commit). Closure-4 is one
``make signoff`` at 3298b3e from an empty folder, the release 1.1 build. The synthesized area of the ``synth`` rows is Yosys's cell area less
the macros.
