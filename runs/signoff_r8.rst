=======================================================
r8: make signoff from a clean clone, release 1.0
=======================================================

Run r8 is ``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS_horntail=8`` in a
fresh clone of commit ``58c07c8`` with an empty build folder and an empty
HOME, started at 19:12 UTC. It synthesized and laid out both levels, with
the top's ECO stage, ran ``signoff run`` whole on the slice and then on the
top, with ``--record``, and ran the project's own checks. It took
86 minutes (5,187 s): 8 minutes of layout, 31 of the slice's run with the layout checks beside it, 46 of the top's run and 1 of the checks that read both runs. The layout scripts have not changed since that commit, so the
layout is the one that ``make signoff`` builds from the release commit too.

.. image:: pictures/horntail_r8_6_final.png

.. image:: pictures/horntail_slice_r8_6_final.png

Summary
-------

The command's summary (``build/signoff/summary.txt``):

.. code-block:: text

   Item             Result         Figures
   layout           pass           both levels to GDS with the ECO stage, exit status 0
   horntail_slice   SIGNOFF PASS   27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   horntail         SIGNOFF PASS   28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   scan shift       pass           slice 4 of 4 chains shift 7792 flops with the traced length and parity; top 20 of 20 chains shift 38834 flops with the traced length and parity
   reset X          pass           RTL 8 control outputs known for 400 core cycles after reset; netlist 8 control outputs known for 400 core cycles after reset
   SLVT share       pass           3.1% of 235412 placed cells (4 partitions and the top) against 28%
   clock tree       pass           slice every register clocked, skew core_clk 25.9 ps (322 tree cells, SPEF); top every register clocked, skew core_clk 29.5 ps, ahb_clk 2.2 ps (407 tree cells, SPEF)
   floorplan        pass           slice 0 misses of 18 targets; top 0 misses of 18 targets
   flat timing      pass           9 mode and corner runs, worst setup 0.7 ps (func SS), hold 9.8 ps (func FF)
   hierarchical IR  pass           0 misses over 4 slices and 1735 clock cells on both rails, at 0.7 V; worst slice 1.47% against 2.4%, worst clock cell 1.47% against 1.6%
   signoff: PASS, 10 items passed

Results against r6
------------------

The table gives the sign-off's figures, in every mode (func, scan_shift,
mbist) at SS, TT and FF, the worst of each, beside r6's.

=================================  ==================  ==================  ==================  ==================
Figure                             Slice r6            Slice r8            Top r6              Top r8
=================================  ==================  ==================  ==================  ==================
Verdict                            PASS, 27 checks     PASS, 27 checks     PASS, 29 checks     PASS, 28 checks
Die area                           30,242 um2          29,197 um2          165,483 um2         160,616 um2
Setup slack                        +36.2 ps            +29.5 ps            +22.0 ps            +13.6 ps
Hold slack                         +13.9 ps            +10.8 ps            +9.2 ps             +11.4 ps
Clock latency, skew                251 ps, 18.4 ps     263 ps, 21.3 ps     476 ps, 14.2 ps     458 ps, 22.6 ps
Port register skew                 10.0 ps             11.5 ps             5.5 ps              12.3 ps
Virus power (TT)                   67.1 mW             67.1 mW             295.3 mW            295.4 mW
Virus drop, VDD                    0.27%               0.10%               1.74%               1.33%
Virus drop, VSS                    0.36%               0.13%               1.62%               1.34%
Placed cells                       45,909              46,401              49,861              49,808
Coverage, lines and branches       100%, 100%          100%, 100%          99.0%, 98.6%        99.0%, 98.6%
Mutants caught                     30/30, 20/20        30/30, 20/20        28/30, 19/20        29/30, 19/20
Wall time of the run               29 min (-j 6)       31 min (-j 6)       72 min (-j 6)       46 min (-j 8)
=================================  ==================  ==================  ==================  ==================

Report lines
------------

.. code-block:: text

   horntail_slice
   PASS  ir           drop/VDD 0.10471 % (at most 0.5), 0.733 mV at _75487_ (72.873, 81.81)
                      drop/VSS 0.12829 % (at most 0.5), 0.898 mV at clkbuf_1_0__f_core_clk (72.792, 81.54)
   PASS  slack        setup/func/SS 0.029545 ns, lane_line[2] to g_bank[0].u_bank.u_queue.needed[26]$_SDFFE_PP0P_/D
   PASS  electrical   slew/func/SS worst ...g_group[2].u_group.u_sram.u_clock_gate.u_icg/SE 0.2848 ns (at most 0.32)
   PASS  goals        die_area_um2 29197 (at most 29400)
   SIGNOFF PASS horntail_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   horntail
   PASS  ir           drop/VDD 1.3276 % (at most 1.9), 9.29 mV at g_slice[3].u_slice (358.56, 275.498)
                      drop/VSS 1.3379 % (at most 1.9), 9.37 mV at g_slice[3].u_slice (358.542, 275.114)
   PASS  slack        setup/func/SS 0.013558 ns, lookup_tag[10] to g_port[1].u_ingress.input_tag[2]$_DFFE_PP_/D
                      output_setup/func/SS 0.055995 ns, u_core_reset.u_reset_sync.u_sync.second_stage$_DFF_P_/QN to lookup_ready[0]
   PASS  mutants      all 96.667 % (at least 85), 29 of 30 caught; survivors 5 and 107
   PASS  drc          note: the deck ran on 332 of the die's 1656 windows; 817707 markers lie in 14 rules that stock blocks break too
   PASS  levels       horntail_slice build/signoff/horntail_slice/report.json says PASS
   PASS  goals        die_area_um2 1.6062e+05 (at most 1.615e+05)
   SIGNOFF PASS horntail: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Project checks
--------------

The checks ran on the same layouts inside ``make signoff``, and each has
been seen to fail on its bad input (``make check-faults``, ``make
proof-faults``). The clock tree figures are insertion delays at SS with the
slice's own mean insertion added at its clock pin.

=============================  ==============================================  ========
Check                          Result                                          Verdict
=============================  ==============================================  ========
Scan shift                     4 of 4 slice chains (7,792 flops), 20 of 20     pass
                               top chains (38,834 flops, four slices)
Four-state reset run           8 of 8 control outputs known for 400 cycles,    pass
                               RTL and routed netlists
SLVT share                     3.1% of 235,412 placed cells                    pass
Clock tree, slice              273.0 to 299.0 ps, skew 25.9 ps                 pass
Clock tree, top                475.9 to 505.4 ps, skew 29.5 ps; slice pins     pass
                               503.0 to 505.4 ps, port registers 476.2 to
                               488.0 ps, channels 475.9 to 499.0 ps, rest of
                               the spine 476.1 to 500.7 ps
Floorplan and scan targets     18 of 18 at each level                          pass
Flat timing, every mode        setup +0.7 ps (func SS), hold +9.8 ps (func     pass
                               FF), 9 mode and corner runs
Partition drop, both levels    1.47% at the virus (1.83% at 1.25 times),       pass
                               against 2.4% (3%)
Clock-cell drop, both levels   1.47% at the virus (1.83% at 1.25 times),       pass
                               against 1.6% (2%), at each slice's
                               clkbuf_1_0__f_core_clk
=============================  ==============================================  ========

The top's trunk, as the clock report traces it: root at (2.5, 190.1) um,
repeaters at (76.1, 193.9) and (151.8, 193.9) um, entry at (227.8, 193.9)
um, and the north and south taps at (227.5, 275.1) and (227.5, 112.0) um,
each beside its pair of slice clock pins.

Causes and fixes
----------------

The outline, grid and clock changes and the trials that chose them are in
``closure_r7.rst``. The drop fell at both levels. In the slice the worst drop
went from 0.36% to 0.13% (VSS) with M5 at 1.35 um and M6 at 2.7 um, and at
the top from 1.74% to 1.34% with the M7 pair over each slice's pin
middle. With both levels added at 1.25 times the virus, the worst clock cell
reads 1.83% against 2% (r6: 2.52%), which closes the open item
of r6, and the worst partition 1.83% against 3%.

The top gives back 1.5 ps of setup against the same outline before the grid
and clock changes ("pre" in ``closure_r7.rst``: +15.1 ps setup, +6.7 ps hold)
and gains 4.7 ps of hold. That loss is listed as open in
``doc/design_review.rst``.

Not run or not judged
---------------------

The ``lock`` check has nothing to judge in a clone that stands alone, since
the locked files are compared with a folder outside the repository; run from
the working repository, ``signoff lock`` passes (both limits files equal
their locked copies).
