=======================================================
r9: make signoff from a clean clone, release 1.0.1
=======================================================

Run r9 is ``make signoff SIGNOFF_RECORD=1`` at its default cores (6 for the
slice's run, 8 for the top's) in a fresh clone of commit ``fac3170`` with an
empty build folder. It synthesized and laid out both levels with the top's
ECO stage, ran ``signoff run`` whole on the slice and then on the top, with
``--record``, and ran the project's checks. It took 79 minutes (4,741 s):
6 minutes of layout, 25 of the slice's run with the layout checks beside it,
47 of the top's run and 1 of the checks that read both runs.

The slice's inputs are those of release 1.0, and its layout and figures
equal r8's. The top's layout differs from r8's only in its ECO stage
(``runs/ports_r9.rst``). Its routed DEF equals, byte for byte, the one that
the same stage wrote in the working tree for trial r9c.

.. image:: pictures/horntail_r9_6_final.png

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
   SLVT share       pass           3.1% of 235522 placed cells (4 partitions and the top) against 28%
   clock tree       pass           slice every register clocked, skew core_clk 25.9 ps (322 tree cells, SPEF); top every register clocked, skew core_clk 29.3 ps, ahb_clk 2.2 ps (407 tree cells, SPEF)
   floorplan        pass           slice 0 misses of 18 targets; top 0 misses of 18 targets
   flat timing      pass           9 mode and corner runs, worst setup 15.2 ps (func SS), hold 10.8 ps (func FF)
   hierarchical IR  pass           0 misses over 4 slices and 1735 clock cells on both rails, at 0.7 V; worst slice 1.47% against 2.4%, worst clock cell 1.47% against 1.6%
   bump currents    pass           VDD 32 bumps 422.1 mA (0.00% from the rail's 422.1 mA), 1.33 to 35.18 mA, most at (85, 276); VSS 31 bumps 422.1 mA (0.00% from the rail's 422.1 mA), 2.37 to 40.35 mA, most at (85, 126)
   signoff: PASS, 11 items passed

Results against r8
------------------

The table gives the top's sign-off figures, the worst over every mode at
SS, TT and FF, beside r8's. The slice's equal r8's (``runs/signoff_r8.rst``).

=================================  ==================  ==================
Figure                             Top r8              Top r9
=================================  ==================  ==================
Verdict                            PASS, 28 checks     PASS, 28 checks
Setup slack                        +13.6 ps            +14.1 ps
Hold slack                         +11.4 ps            +11.7 ps
Clock latency, skew                458 ps, 22.6 ps     458 ps, 22.6 ps
Port register skew                 12.3 ps             12.3 ps
Virus power (TT)                   295.4 mW            295.5 mW
Virus drop, VDD                    1.33%               1.33%
Virus drop, VSS                    1.34%               1.34%
Placed cells                       49,808              49,918
Cell area                          7,045 um2           7,072 um2
Coverage, lines and branches       99.0%, 98.6%        99.0%, 98.6%
Mutants caught                     29/30, 19/20        29/30, 19/20
Flat timing, setup and hold        +0.7 ps, +9.8 ps    +15.2 ps, +10.8 ps
Bump current check                 FAIL (447.4 mA)     PASS (422.1 mA)
Wall time of the run               46 min (-j 8)       47 min (-j 8)
=================================  ==================  ==================

The ECO stage sized up 54 cells on output paths, inserted 189 hold buffers
(72 in r8) and swapped 67 cells on port input paths, and the top has 110
more placed cells than in r8. The worst
flat setup is now a port input (``g_port[1].u_ingress.input_tag[2]`` from
``lookup_tag``, +15.2 ps); ``lookup_ready[0]`` is no longer among the ten
worst ``core_clk`` endpoints.

After the run, ``make check-wide-metal`` in the same clone read the top's
GDS:

.. code-block:: text

   layer 80: 114 shapes, 0 wider than 2.0 um, narrowest side of the widest 2.000 um
   layer 90: 145 shapes, 0 wider than 2.0 um, narrowest side of the widest 2.000 um
   wide metal: PASS, 0 deck markers in M8 and M9 rules, 0 straps wider than 2.0 um

Not covered
-----------

The lock check found no locked copy beside the clone to compare with
(N/A); ``signoff lock`` in the working repository passes. The sign-off's DRC judged 332 of
the top's 1,656 windows and left 817,676 stock markers unjudged, as in r8.
The proofs are not part of ``make signoff``; ``make proofs`` and ``make
proof-faults`` passed at ``fac3170`` outside the run.
