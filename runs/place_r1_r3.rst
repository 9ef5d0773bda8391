====================================
r1 to r3: placement of both levels
====================================

Both levels were placed at full size from the synthesized netlists, with
scan flops swapped in after the floorplan, chains stitched by location after
global placement, and one round of setup repair. Timing is at SS with ideal
clocks, the 5% derates and the specification's uncertainties.

.. image:: pictures/horntail_r3_placed.png

The picture (run r3, drawn by ``flow/scripts/picture.tcl`` and reduced) shows
the four slices in their 2x2 array with the east pair mirrored, the spine
holding the register block and MBIST controller in its north half, the two
predictor macros, the crossbar at the spine's south end and the port
registers in the south strip. The slice below shows its eight macros in one
row along the north edge, paired around their compare channels, with bank 0
on the spine side.

.. image:: pictures/horntail_slice_r3_placed.png

r1: reading the paths
---------------------

The slice's first placement missed by 148.8 ps on ``mbist_enable`` through
the collar multiplexer into every macro's write data, and by 131.7 ps at the
entry stage through a 17-level chain from the occupancy read. The top missed
by 274.8 ps (TNS -3,045 ps) on ``scan_out[4]`` in functional mode, against
the 476 ps that the specification leaves to the outside. The slice's own arc
to its scan output was 260 ps with a 408 ps slew, because the chain ended far
from the pin without a buffer, and about 460 ps of wire followed from the
north slice to the west-edge pin in the south strip. Placement repair had
also picked the platform's barred cells, 9,619 of them in the slice.

Fixes
-----

* The dont-use list is applied before the floorplan's and placement's
  repair steps, which removed the barred cells.
* The slice's M5 grid pitch was halved to 2.7 um for the grid-only drop.
* Each slice chain now starts and ends on the flops nearest its own scan
  ports, with an input and an output buffer, and the slice's scan ports sit
  at the south end of its spine edge.
* The top's scan ports of the north slices' chains (4 to 7 and 12 to 15)
  moved to the west channel, the others stay in the south strip.
* The top was resynthesized from its complete RTL.

Results
-------

The figures before and after are listed below.

==============================  ===========  ===========  ===========  ===========
Figure                          slice r1     slice r3     top r1       top r3
==============================  ===========  ===========  ===========  ===========
Worst setup slack               -148.8 ps    +47.3 ps     -274.8 ps    +27.8 ps
Total negative slack            \-           0            -3,045 ps    0
Worst hold slack (ideal)        \-           +20.8 ps     +30.9 ps     +31.9 ps
Cells without taps              \-           43,948       47,465       44,471
SLVT share                      \-           3.3%         3.3%         4.8%
==============================  ===========  ===========  ===========  ===========

In r3 the slice's entry stage (``lane_line`` to ``u_queue.needed``) has
+47.3 ps and its issue stage (``u_queue.pending`` to
``u_group.macro_addr``) +63.4 ps, which covers review R14. The entry path
starts 250 ps into the cycle, the slice's input budget, and runs through 14
cells:

.. code-block:: text

   250.0  250.0 v input external delay
    24.3  276.5 v input169/Y (BUFx6f_ASAP7_75t_L)
    49.9  366.0 v _52714_/Y (AND4x2_ASAP7_75t_L)
    ...
    40.4  834.1 ^ _74632_/Y (OA211x2_ASAP7_75t_R)
   -41.6  881.4   library setup time
          47.3   slack (MET)

The top's worst endpoints in r3 are ``scan_out[11]`` (+27.8 ps) and
``scan_out[10]`` (+31.1 ps), the south-east slice's chains, and a slice lane
input (+34.2 ps). The core reset's path through the scan bypass to a slice's
reset pin has +37.4 ps against its 952 ps bound.

The floorplan check (``scripts/check_floorplan.tcl``) found no miss at
either level in r3 and fails on a copy of the slice with one macro flipped.

Not yet run: the clock tree, hold with propagated clocks, the fast corner
and routing.
