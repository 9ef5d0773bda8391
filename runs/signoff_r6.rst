===================================
r6: whole sign-off of both levels
===================================

Run r6 is the layout that ``make route`` builds from commit ``8a3f68b``
(flow variant ``base``, the top's ECO stage ``base_eco``), from synthesis on
an empty build folder at 8 threads. The slice is the same layout as r5,
figure for figure. The top differs from r5 in its power grid and in the ECO
stage, which now also repairs the last hold misses. ``signoff run`` ran whole
on each level with ``--record``: the slice first, then the top, whose
``levels`` check reads the slice's passing report. Both end in SIGNOFF PASS,
with ``signoff/pending`` empty.

.. image:: pictures/horntail_r6_6_final.png

.. image:: pictures/horntail_slice_r6_6_final.png

Results
-------

The table gives the sign-off's figures, in every mode (func, scan_shift,
mbist) at SS, TT and FF, the worst of each.

===============================  ==================  ==================
Figure                           Slice (base)        Top (base_eco)
===============================  ==================  ==================
Verdict                          SIGNOFF PASS, 27    SIGNOFF PASS, 29
Setup slack                      +36.2 ps (SS)       +22.0 ps (SS)
Hold slack                       +13.9 ps (FF)       +9.2 ps (FF)
Clock latency, skew              251 ps, 18.4 ps     476 ps, 14.2 ps
Port register skew               10.0 ps             5.5 ps
Virus power (TT)                 67.1 mW             295.3 mW
Virus drop, VDD                  0.27%               1.74% (limit 1.9%)
Virus drop, VSS                  0.36% (limit 0.5%)  1.62%
Router and rule violations       0                   0
Placed cells                     45,909              49,861
Coverage, lines and branches     100%, 100%          99.0%, 98.6%
Mutants caught                   30/30, 20/20        28/30, 19/20
Wall time of the run             29 min (-j 6)       72 min (-j 6)
===============================  ==================  ==================

Report lines (top):

.. code-block:: text

   PASS  slack        54 of 54 items passed
       setup/func/SS 0.021959 ns (at least 0), lookup_valid[0] to g_port[0].u_ingress.slot_busy[10]$_SDFF_PP0_/D
       hold/func/FF 0.009234 ns (at least 0), lookup_valid[1] to g_port[1].u_ingress.accepted$_SDFF_PP0_/D
   PASS  ir           2 of 2 items passed
       drop/VDD 1.7443 % (at most 1.9), 12.2 mV at g_slice[3].u_slice (368.928, 274.148)
       drop/VSS 1.6217 % (at most 1.9), 11.4 mV at g_slice[1].u_slice (101.088, 273.764)
   PASS  levels       1 of 1 items passed
       horntail_slice build/signoff/horntail_slice/report.json says PASS
   SIGNOFF PASS horntail: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Report lines (slice):

.. code-block:: text

   PASS  ir           2 of 2 items passed
       drop/VDD 0.27343 % (at most 0.5), 1.91 mV at _44247_ (118.665, 148.77)
       drop/VSS 0.357 % (at most 0.5), 2.5 mV at clkbuf_1_0__f_core_clk (72.792, 81)
   PASS  electrical   19 of 19 items passed
       slew/func/SS 0 pins over; worst ...u_sram.u_clock_gate.u_icg/SE 0.3194 ns (at most 0.32)
   SIGNOFF PASS horntail_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Causes and fixes
----------------

The top's first whole run on this build failed two checks. The crossings
check found a ``[[crossing]]`` entry for the resets in ``scan_shift`` that
matched nothing, because the sign-off searches no crossing in that mode, and
the entry was removed. The drop check could not place its sources: the VDD
points of ``power.sources`` lay on the VSS M9 strap. Under each bump the VDD
strap is centred 2 um east of the bump column and the VSS strap 4 um west.

With the sources corrected the virus drop read 2.33% on VDD and 2.26% on
VSS, against 1.9%, worst at the middle of each slice. The sign-off takes a
slice's 67 mW at the middle of its M6 supply pins, and the segment currents
of ``ir/VDD.current.csv`` put about equal losses in those M6 pins and in the
M8 straps that carry the current sideways to the nearest bump column, with
M9 and M7 well behind. The slices' macro grid now adds M7 straps at 2.7 um
over each slice, twice the core grid's density, connected down to the M6
pins and up to M8. M8 runs at a 6 um pitch instead of 6.25 um, the closest
that its 1 um spacing over the die's width allows (a 5 um pitch left 136
spacing violations between the M8 straps). Each bump is fed along the whole
16 um of its strap under the pad, as points 1 um apart.

===========================  =============  =============
Top virus drop               Before         After
===========================  =============  =============
VDD                          2.33%          1.74%
VSS                          2.26%          1.62%
===========================  =============  =============

Before the power grid change the routed top also missed hold by 12.0 ps at
FF on ten port input registers, where repair after the tree had stopped
because a buffer on the shared ``lookup_valid`` and ``lookup_addr`` nets
took setup slack from other endpoints. The ECO stage now buffers, on each
path under 10 ps of hold slack, the input pin with the most setup slack if
it has 45 ps of room. A first target of 5 ps passed the top's sign-off with
+6.7 ps of hold, but flat timing across the hierarchy read -0.4 ps on
``lookup_valid[2]`` to ``g_port[2].u_ingress.input_entry[21]``, because
there the mean clock arrival that the port budgets start from includes the
slices' registers. With 10 ps the stage inserted 90 buffers in three rounds,
and the flow's own extraction reads +16.4 ps of setup and +9.7 ps of hold.
No ``scan_en`` driver was over its slew limit in r6, so the stage resized
none.

=============================  ==============  ==============  ==============
Top, after the ECO stage       Hold target     Sign-off hold   Flat hold, FF
=============================  ==============  ==============  ==============
First whole run on the grid    5 ps            +6.7 ps         -0.4 ps
r6                             10 ps           +9.2 ps         +3.2 ps
=============================  ==============  ==============  ==============

Virus drop maps
---------------

Each map shows the drop at every supply terminal of one rail, with the
level's share (0.5% of 0.7 V for the slice, 1.9% for the top) as the top of
the scale. Made by ``make ir-maps`` from the whole runs.

.. image:: pictures/horntail_r6_virus_ir_VDD.png

.. image:: pictures/horntail_slice_r6_virus_ir_VSS.png

The hot spots, named by the modules of the cells in each 20 um bin:

.. code-block:: text

   horntail VDD 1: 12.21 mV (1.74%) x 360-380 um, y 260-280 um: g_slice[3]
   horntail VDD 2: 11.93 mV (1.70%) x 100-120 um, y 260-280 um: g_slice[1]
   horntail VDD 3: 11.45 mV (1.64%) x 360-380 um, y 100-120 um: g_slice[2]
   horntail VSS 1: 11.35 mV (1.62%) x 100-120 um, y 260-280 um: g_slice[1]
   horntail VSS 2: 11.06 mV (1.58%) x 100-120 um, y 100-120 um: g_slice[0]
   slice VSS 1: 2.50 mV (0.36%) x 60-80 um, y 80-100 um: g_bank[1].u_bank.g_group[0..1] and the core_clk root buffer
   slice VSS 2: 2.27 mV (0.33%) x 100-120 um, y 140-160 um: g_bank[0].u_bank.g_group[2..3], between macros
   slice VDD 1: 1.91 mV (0.27%) x 100-120 um, y 140-160 um: g_bank[0].u_bank.g_group[2..3], between macros

At the top every hot spot is the middle of a slice, where the sign-off
injects the slice's current. In the slice the drop is highest in the logic
columns between the macros and at the clock root.

Project checks
--------------

These ran on the same layouts (``make checks``, ``make check-flat-timing``,
``make check-ir-hier``), after ``make check-faults`` had seen each of them
fail on its bad input.

=============================  ==============================================  ========
Check                          Result                                          Verdict
=============================  ==============================================  ========
Scan shift                     4 of 4 slice chains (7,792 flops) and 20 of 20  pass
                               top chains (38,834 flops, four slices)
Four-state reset run           8 of 8 control outputs known for 400 cycles,    pass
                               RTL and routed netlists
SLVT share                     3.5% of 233,434 placed cells                    pass
Clock tree, slice              260.7 to 282.9 ps, skew 22.2 ps                 recorded
Clock tree, top                487.8 to 513.4 ps with the slices' own mean     recorded
                               insertion, skew 25.6 ps
Flat timing, every mode        setup +25.0 ps (SS), hold +3.2 ps (FF), both    pass
                               netlists with each slice's SPEF by path
Slice drop, both levels added  1.81% to 2.02% at the virus, limit 2.4%         pass
Clock-cell drop, both levels   1.81% to 2.02% at the virus, limit 1.6%         MISS
=============================  ==============================================  ========

The limits of the drop checks are those of the specification at 1.25 times
the virus power (3% and 2%), taken at the virus power. The clock-cell check
adds the top's worst drop at a slice, which the sign-off gives at the middle
of its pins, to the slice's worst clock cell, which is its clock root buffer
at the slice's own hot spot. The miss stands open: at 1.25 times the virus
the worst clock cell sees 2.5% against 2%.

The top's ``core_clk`` trunk, as the clock report traces it, runs from the
west pin through a BUFx12f in the west channel at (92.7, 190.1) um to a
BUFx10 at the spine's entry (226.8, 187.9) um, which branches north and
south to the taps beside each slice's clock pin and to the spine's tree.
