===================================
base and r5: routing of both levels
===================================

Both levels were taken through the clock tree, repair at the slow and fast
corners, global and detailed routing, fill and GDS. The slice's abstract (LEF
and one Liberty view per corner, each written in a session of its own from
an SDC without the driving cell) comes from its routed and extracted
database. Figures are the flow's own extracted timing for base and the
sign-off command's slack check for r5.

.. image:: pictures/horntail_r5_6_final.png

=============================  ===========  ===========  ===========  ===========
Figure                         slice base   slice r5     top base     top r5
=============================  ===========  ===========  ===========  ===========
Setup, func, SS                +18.3 ps     +36.2 ps     -2.8 ps      +14.4 ps
Hold, func, FF                 +5.9 ps      +13.9 ps     +1.9 ps      +1.5 ps
core_clk tree buffers          240          331          520          357
Tree latency                   265-287 ps   268-284 ps   \-           242-503 ps
Router violations              0            0            0            0
Cells                          46,228       45,909       50,156       50,672
SLVT share                     2.0%         2.5%         5.9%         7.0%
=============================  ===========  ===========  ===========  ===========

The chip's SLVT share over four slices and the top is 3.5% in r5.

Cause and fix
-------------

The top's base run missed setup by 2.8 ps (TNS -11.6 ps) on the
``lookup_*`` inputs into the port input registers:

.. code-block:: text

   lookup_addr[52] -> g_port[6].u_ingress.input_entry   setup  -2.8 ps   hold +22.7 ps

The port registers were within 7 ps of the mean register arrival, so the
miss was not skew: the 619 ps budget starts at the reference register's late
arrival and the capture register is taken early under the 5% derate, and
hold repair had then put four BUFx2 (about 130 ps) on those inputs. The top
now repairs setup with a 10 ps margin, so hold buffers stop short of the
inputs' setup window. Separately, the sign-off's structure check found two
drivers on each slice ``scan_out`` pin, because stitching left the tie cells
of the old scan output nets in place. Stitching now removes every tie or
buffer that nothing reads.

After r5 the top still has one electrical miss: setup repair split the
``scan_en`` tree and left a BUFx2 driving 36 scan-enable pins with 336.5 ps of
slew against 320 ps. ``scan_en`` is constant in the flow's constraints, so no
later repair sees it; it is fixed by an ECO stage on the routed database.

The top's clock tree is the flow's own with a 30 ps skew bound, balanced
against the slices' insertion delay from their views. The trunk along the
west channel and spine that the plan describes was not built as a separate
structure.
