=============================================================
r11: make signoff as one command from a clean clone, 1.1.1
=============================================================

Run r11 is ``make signoff SIGNOFF_RECORD=1`` at its default cores (6 for the
slice's run, 8 for each top's) in a fresh clone of commit ``7ec1a44`` with an
empty build folder and an empty HOME. It synthesized and laid out both
levels with the top's ECO stage, ran ``signoff run`` whole on the slice and
on the release's top, applied the error interrupt ECO to the routed top, ran
the whole sign-off of the top after the ECO, and ran every project check on
both tops. It took 111 minutes (6,657 s) and ended with exit status 0.

Other jobs shared the machine during the run: trial layouts and timing runs
of the 1150 MHz grade on up to 4 threads, and two sign-off runs on 2 and 3
threads, from 14:50 to its end. The wall times below include that load.

==================================================  ==========
Part                                                Wall time
==================================================  ==========
Layout of both levels to GDS with the ECO stage     369 s
Slice's whole run, layout checks beside it          1,264 s
Release top's whole run                             2,279 s
Checks that read both runs (release)                60 s
Error interrupt ECO on the routed top               87 s
Whole run of the top after the ECO                  2,496 s
Project checks on the top after the ECO             101 s
==================================================  ==========

The commit mends one make rule. ``check_final`` in ``mk/checks.mk``
continued its ``$(if ...)`` on a second line, so with no ``TOP_FINAL_DIR``
(the release half) its result began with a space and ``ODB= path`` made the
shell run the database as a command. The release top's clock tree check
therefore could not run at ``56392a7``, release 1.1's layout-input commit.
No layout input changed, and the layouts equal r9's and r10's.

.. image:: pictures/horntail_r11_6_final.png

Summaries
---------

The release's summary (``build/signoff/summary.txt``):

.. code-block:: text

   Item             Result         Figures
   layout           pass           both levels to GDS with the ECO stage, exit status 0
   horntail_slice   SIGNOFF PASS   28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   horntail         SIGNOFF PASS   29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift       pass           slice 4 of 4 chains shift 7792 flops with the traced length and parity; top 20 of 20 chains shift 38834 flops with the traced length and parity
   reset X          pass           RTL 8 control outputs known for 400 core cycles after reset; netlist 8 control outputs known for 400 core cycles after reset
   SLVT share       pass           3.1% of 235522 placed cells (4 partitions and the top) against 28%
   clock tree       pass           slice every register clocked, skew core_clk 25.9 ps (322 tree cells, SPEF); top every register clocked, skew core_clk 29.3 ps, ahb_clk 2.2 ps (407 tree cells, SPEF)
   floorplan        pass           slice 0 misses of 18 targets; top 0 misses of 18 targets
   flat timing      pass           9 mode and corner runs, worst setup 15.2 ps (func SS), hold 10.8 ps (func FF)
   hierarchical IR  pass           0 misses over 4 slices and 1735 clock cells on both rails, at 0.7 V; worst slice 1.47% against 2.4%, worst clock cell 1.47% against 1.6%
   bump currents    pass           VDD 32 bumps 422.1 mA (0.00% from the rail's 422.1 mA), 1.33 to 35.18 mA, most at (85, 276); VSS 31 bumps 422.1 mA (0.00% from the rail's 422.1 mA), 2.37 to 40.35 mA, most at (85, 126)
   signoff: PASS, 11 items passed

The summary of the top after the ECO (``build/signoff/summary_irq.txt``):

.. code-block:: text

   Item             Result         Figures
   horntail_slice   SIGNOFF PASS   6 n/a, 28 pass; earlier run in build/signoff/horntail_slice
   horntail         SIGNOFF PASS   30 passed; not applicable: antenna, rebuilt, faults, record
   scan shift       pass           slice 4 of 4 chains shift 7792 flops with the traced length and parity; top 20 of 20 chains shift 38853 flops with the traced length and parity
   reset X          pass           RTL 9 control outputs known for 400 core cycles after reset; netlist 9 control outputs known for 400 core cycles after reset
   SLVT share       pass           3.1% of 235852 placed cells (4 partitions and the top) against 28%
   clock tree       pass           slice every register clocked, skew core_clk 25.9 ps (322 tree cells, SPEF); top every register clocked, skew core_clk 29.3 ps, ahb_clk 7.0 ps (407 tree cells, SPEF)
   floorplan        pass           slice 0 misses of 18 targets; top 0 misses of 18 targets
   flat timing      pass           9 mode and corner runs, worst setup 16.4 ps (func SS), hold 10.8 ps (func FF)
   hierarchical IR  pass           0 misses over 4 slices and 1736 clock cells on both rails, at 0.7 V; worst slice 1.47% against 2.4%, worst clock cell 1.47% against 1.6%
   bump currents    pass           VDD 32 bumps 422.1 mA (0.00% from the rail's 422.1 mA), 1.34 to 35.18 mA, most at (85, 276); VSS 31 bumps 422.1 mA (0.00% from the rail's 422.1 mA), 2.37 to 40.35 mA, most at (85, 126)
   signoff: PASS, 10 items passed

Each level passed one check more than in r9 and r10, because the clone
stood beside the locked copies, so the lock check ran and passed where it
had been N/A. The frozen check and goals of the top after the ECO:

.. code-block:: text

   frozen placement 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes; clock_tree 0 changes
   goals cells_added 330 (at most 368); nets_rerouted 602 (at most 1104)
   goals cells_moved 0 (at most 0); cells_removed 0 (at most 0); cells_resized 0 (at most 0)

Results against r9 and r10
--------------------------

The figures are the worst over every mode at SS, TT and FF.

=================================  ==================  ==================  ==================
Figure                             r9 / r10            r11                 Level
=================================  ==================  ==================  ==================
Verdict                            PASS, 27 checks     PASS, 28 checks     slice
Setup, hold                        +29.5 ps, +10.8 ps  +29.5 ps, +10.8 ps  slice
Verdict                            PASS, 28 checks     PASS, 29 checks     top, release
Setup, hold                        +14.1 ps, +11.7 ps  +14.1 ps, +11.7 ps  top, release
Verdict                            PASS, 29 checks     PASS, 30 checks     top after the ECO
Setup, hold                        +14.0 ps, +11.6 ps  +14.0 ps, +11.6 ps  top after the ECO
Cells added, nets routed again     330, 602            330, 602            top after the ECO
Virus power (TT)                   295.5 mW            295.5 mW            top after the ECO
Virus drop, VDD and VSS            1.33%, 1.34%        1.33%, 1.34%        top after the ECO
Coverage, lines and branches       99.0%, 98.7%        99.0%, 98.7%        top after the ECO
Mutants caught                     29/30, 19/20        29/30, 19/20        top after the ECO
Flat timing, release               +15.2 ps, +10.8 ps  +15.2 ps, +10.8 ps  both levels
Flat timing, after the ECO         +16.4 ps, +10.8 ps  +16.4 ps, +10.8 ps  both levels
Bump currents                      422.1 mA, PASS      422.1 mA, PASS      top
Wall time                          79 and 64 min,      111 min, one        \-
                                   two commands        command
=================================  ==================  ==================  ==================

Every figure equals r9's and r10's. ``--record`` wrote the rows of all
three configurations into ``runs/signoff.csv``. The release's rows did not
change, and the ``horntail_irq`` rows, which r10's lost file never gave the
repository, are committed with this record.

Not covered
-----------

The sign-off's DRC judged 332 of the top's 1,656 windows and left the stock
markers unjudged, as in r9. The proofs and ``make check-irq-faults`` are not
part of ``make signoff``. The interrupt faults were run in the working tree
at ``4a7c407`` and run in CI.
