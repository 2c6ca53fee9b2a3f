First floorplan and placement
=============================

This run took the first full synthesis of the block (79,377 cells, 9,720 um2
of standard cells, 12,353 um2 of macros) through the floorplan, scan swap,
power grid and placement stages with the committed scripts and
``constraints/flow.sdc``. Timing is at SS with the SDC's 5% derates and
28 ps of setup uncertainty, on ideal clocks and placement parasitics.

Floorplan
---------

The spectrum bank sets the width: eight 16.72 um macros and four 20 um pin
channels give a core 213.79 um wide. The height then comes from the
synthesized area at 56%.

=============================  ====================================
core                           213.79 x 190.35 um, 40,694 um2
die                            218.11 x 194.67 um
aspect                         1.12
starting utilization           55.96%
rows left beside macros        at least 15.8 um (taps in every row)
=============================  ====================================

Placement
---------

======================================  ==========================
placed cells (with taps)                93,197
standard cell area                      11,533 um2
utilization                             58.7%
setup WNS / TNS                         +17.7 ps / 0
hold WNS (ideal clocks)                 +12.3 ps
SLVT cells                              0.6%
overflowed routing tiles (placer's)     401 (0.31%)
======================================  ==========================

The worst setup paths run from ``scan_en`` to the SE pins of the overlap-add
registers, through the enable tree that repair built. The worst data pins
are in the framer's window products (+25.9 ps) and the forward and inverse
FFTs' twiddle multipliers (+28.0 and +29.5 ps). The tightest scan link
holds by +28.3 ps on ideal clocks. The
units settled where the floorplan puts them without fences, which
``scripts/check_floorplan.tcl`` holds by each unit's median register.

.. image:: first-placement.png

Power grid
----------

A static estimate on the placed design (OpenROAD ``analyze_power_grid``,
every M8/M9 pin shape a source, activity 0.2, the macro powers of the
limits, no clock tree) showed the first grid failing at the 32x46 register
files::

    u_fft_fwd.u_delay.u_macro,VDD,M1,75.9200,130.5120,0.580940
    Worstcase IR drop: 4.91e-02 V
    Percentage drop  : 7.79 %

Each draws 1.5 mW from a 6 x 17 um footprint, and the current had to cross
the M6 straps to M7 risers 21.6 um apart. We added M5 straps at 1.08 um over
every macro and brought M7 to 7.2 um and the M8/M9 mesh to 10.8 um.

=========================================  ==========  ==========
figure                                     before      after
=========================================  ==========  ==========
drop at the forward FFT's 32x46            7.8%        1.6%
drop at the inverse FFT's 32x46            6.1%        1.6%
worst drop anywhere                        7.8%        3.9%
=========================================  ==========  ==========

The worst points left are the two clock gates of the inverse FFT and the
overlap-add, which drive 2,389 and 1,153 register clock pins directly
before the clock tree is built. The estimate is not sign-off's ir check,
which has not been run.

Not run
-------

Clock tree, routing, DRC and the sign-off timing were not run. The early
sign-off run (lock, taps, SDC, constraints, exceptions) passed on the
placement from before the grid change.
