Placement at FRAME_LEN 32 from an empty build folder
====================================================

This is ``bash .ci/run`` on a fresh clone of commit ec0f8ee with an empty
build folder, so every figure comes from the committed files alone: the
technology set-up, synthesis, floorplan, scan swap, grid, placement with scan
stitch and repair, the placed-design gate, ``signoff run --early`` and the
floorplan check. The same script on commit 69d0367 (``FRAME_LEN`` 64) gave the
row ``ci-placement-64`` of the runs table. Both passed every step::

    PASS flow (1378 s)
    PASS functional (lock, design, bench, mutants, coverage; 1378 s or less)
    PASS placed_checks (27 s)
    PASS early (127 s)
    PASS floorplan_check (19 s)
    7 passed, 0 failed

Floorplan and placement
-----------------------

The synthesized netlist has 9,719 um2 of standard cells and 12,353 um2 of
macros. With the bank's width fixed at 213.8 um, 56% gives a core of
213.8 x 184.4 um (aspect 1.16).

=====================================  ================  ================
figure                                 ``FRAME_LEN`` 64  ``FRAME_LEN`` 32
=====================================  ================  ================
core                                   213.8 x 190.3 um  213.8 x 184.4 um
starting utilization                   56.0%             56.0%
placed cells (taps, ties, buffers)     93,197            87,251
standard cell area                     11,533 um2        10,666 um2
utilization after placement            58.7%             58.4%
setup WNS / TNS                        +17.7 ps / 0      +27.5 ps / 0
hold WNS (ideal clocks)                +12.3 ps          +12.4 ps
SLVT share of cells                    0.6%              1.6%
overflowed routing tiles (placer)      401 (0.31%)       328 (0.26%)
=====================================  ================  ================

The worst register paths at 32 are the forward FFT's first twiddle multiplier
(+27.5 ps from a coefficient register into the carry-save sum) and the
framer's window products (+32.4 ps). The worst slack of each unit, taken over
every path group (from ``runs/reports/place_units.rpt``):

===============  ==========  ========  =======
unit             registers   setup     hold
===============  ==========  ========  =======
``u_fft_fwd``    1,586       +27.5     +30.6
``u_framer``     297         +32.4     +31.4
``u_sequencer``  443         +35.5     +12.4
``u_fft_inv``    1,574       +36.2     +35.1
``u_ola``        1,273       +37.9     +40.0
``u_floor``      2,371       +50.7     +34.2
``u_excise``     931         +51.8     +38.6
``u_cdc``        353         +66.5     +40.8
``u_regs``       109         +90.2     +12.6
``u_spectrum``   515         +101.0    +15.5
===============  ==========  ========  =======

Repair swapped 1,458 cells to a faster threshold and added 33 buffers and 93
clones on the way from the global placer's estimate to +27.5 ps. The
placement setup margin of 40 ps in ``flow/place.tcl`` is not yet met by 80
endpoints, and the margins for the clock tree and global routing are not
written yet.

The eight scan chains hold 1,307 ``clk`` registers each (chains 0 to 6) and
279 ``hclk`` registers (chain 7).

.. image:: placement.png

The picture is the placement density. The spectrum bank fills the south edge
in four facing pairs, with logic in the channels between the pin edges.

Final run of this session
-------------------------

After the overlap-add output word was given a reset (found by the four-state
check), the same script on a fresh clone of fdd4b23 passed all eight steps
(the four-state check is now one of them). The figures moved little.

=====================================  ============  ============
figure                                 ec0f8ee       fdd4b23
=====================================  ============  ============
placed cells                           87,251        87,040
utilization after placement            58.4%         58.3%
setup WNS / TNS                        +27.5 ps / 0  +28.6 ps / 0
hold WNS (ideal clocks)                +12.4 ps      +12.4 ps
SLVT share of cells                    1.6%          1.0%
overflowed routing tiles (placer)      328 (0.26%)   410 (0.32%)
endpoints under the 40 ps margin       80            35
=====================================  ============  ============

The worst setup path of fdd4b23 runs from the free ``scan_en`` input to SE
pins of the crossing's snapshot registers (+28.6 ps). The picture and the
reports in ``runs/reports`` are from this run.

Not run
-------

The clock tree, routing, extraction and every sign-off check past
``--early`` were not run, so hold at the fast corner, the static drop and the
layer RC correlation are open. The static drop estimate in
*First floorplan and placement* was made at ``FRAME_LEN`` 64 before the clock
tree and is not sign-off's figure.
