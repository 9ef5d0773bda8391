==================================
grid1: grid-only drop at floorplan
==================================

The grid-only drop run (``make grid-drop-slice``, ``make grid-drop-top``,
``scripts/grid_drop.tcl``) solves each level's bare power grid at its
floorplan with the estimated virus current spread by area, every macro and
slice drawn at the vias that land on its supply pins, and the bumps as the
only sources at the top. It gates placement. All figures rest on the
estimated virus power of about 320 mW and the estimated macro currents
(3.2 mW per active 256x128 macro, 1.8 mW per 256x64 macro).

============================  ================================  ======  ======  =====
Level, run                    Grid                              VDD     VSS     Share
============================  ================================  ======  ======  =====
top r3                        M5 5.4 um, M8 12.5 um, M9 2 um    2.30%   2.63%   1.9%
top base                      M5 2.7 um, M8 6.25 um, M9 4 um    1.16%   1.49%   1.9%
slice r2                      M5 5.4 um                         0.58%   0.58%   0.5%
slice r4 and base             M5 2.7 um                         0.27%   0.29%   0.5%
============================  ================================  ======  ======  =====

Cause and fix
-------------

The first top analysis put each slice's 59 mW on one node at its centre,
which overstated the drop, and the two fixes below were made together. The
analysis now draws every block's power at its own supply vias. Cutting each
layer's resistance to a tenth in turn showed that most of the remaining drop
was in M8 and M9, then M7, M5 and M6. M8 can be at most 2 um wide, so its
pitch was halved to 6.25 um, and the M9 straps went from 2 to 4 um on the
same centre lines. M8 and M9 carry no signals at the top, so no routing was
given up. The slice's M5 pitch was halved to 2.7 um.

The remaining hot spot of the top's VSS map lies over the two predictor
macros in the spine, which sit between the bumps' landing straps (scale from
no drop, blue, to the 1.9% share, red):

.. image:: pictures/horntail_base_grid_VSS.png

Not run: the drop under the simulated virus on the routed layouts is the
sign-off's ``ir`` check and is recorded with the whole runs.
