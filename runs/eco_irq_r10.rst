==========================================
Runs e1 to e5 and r10: error interrupt ECO
==========================================

Release 1.1 adds the error interrupt (``irq``, IRQ_ENABLE at 0x028) to the
routed top of release 1.0.1 as a functional ECO. The RTL, bench and
constraint changes are patches in ``eco/irq/``, which ``make
eco-irq-sources`` applies to a copy in ``build/eco_irq/src``. The copy is
synthesized, ``scripts/eco_cones.py`` finds the registers whose logic
changed and writes their cones as a Tcl list, and
``flow/scripts/eco_irq.tcl`` adds them to the release's routed database
(``base_eco``) as the variant ``irq``. The slice is not touched. The runs
e1 to e5 were judged by ``signoff run signoff/horntail_irq.toml`` with
``--only`` the logic, frozen, parasitics, slack and electrical checks, each
in a folder of its own.

1. What changed
===============

The patch's synthesis gives 7,685 registers against the release's 7,666,
the 19 new ones on ``ahb_clk``: six two-stage synchronizers for the ERRORS
bits, IRQ_ENABLE and the ``irq`` register. The comparison covers the
registers of ``u_register_block.u_fabric``, the new registers and the new
port, because the patch changes logic only in the fabric side of the
register block. Synthesis had rebuilt all 89 fabric registers' cones in
another structure. Each pair of cones was proved equal or not by a SAT
proof over their shared registers and ports: 49 are equal and keep their
release logic, and 40 differ (``ahb_hrdata``, ``ahb_hresp``, ``bus_state``,
``hreadyout_q``, ``write_index``, ``write_pending``), as the patch's
decode of offset 0x028 and the read of IRQ_ENABLE predict.

.. code-block:: text

   inputs that differ in structure 89: 49 proved equal and kept, 40 proved to differ, 0 without an answer and copied
   changed inputs 60
   cells in the changed cones 165
   eco cones: PASS, 60 changed register inputs and ports, 165 cells to copy

2. Trials
=========

The table gives the frozen check's figures and the checks that failed.

====  ==================================================  =====  =====  ========  ======================================
Run   Change                                              Added  Moved  Rerouted  Failed checks
====  ==================================================  =====  =====  ========  ======================================
e1    every fabric register's cone copied (structure      269    1,120  2,520     frozen (placement), parasitics
      only); release cells unlocked for the repair's
      legalisation; chain 19 cut at its output buffer
e2    release cells locked throughout; chain cut at its   249    0      653       frozen (pin, pin order, clock tree:
      last flop                                                                    no exception yet), electrical (slew
                                                                                   432 ps), parasitics
e3    cones only where proved to differ (60 inputs);      192    0      458       electrical (slew 398 ps), parasitics
      own clock leaf; frozen exceptions
e4    a buffer beside the driver of every release net     330    0      602       parasitics
      that the new logic reads
e5    new instance names escaped as the netlist reader    330    0      602       none
      keeps them
====  ==================================================  =====  =====  ========  ======================================

In e1 the repair's buffers were legalised with the release cells free, and
1,120 of them moved by up to 2.5 um, twelve clock buffers among them. Chain
19 was cut ahead of its output buffer at the south-west corner, so the scan
wire ran from the last flop to the corner and back to the register block.
From e2 on every release cell stays locked until the results are written,
and the new registers follow the chain's last flop,
``u_ahb_reset.u_sync.second_stage``, 15 um away.

In e2 the new logic hung 45 loads on the fabric side's reset net and long
branches on other release nets, which the repair may not buffer: the new
cells' inputs reached 432 ps of slew against 320 ps. e3 took the
structure-only copies out (89 to 60 rewired inputs, 249 to 192 cells) and
still had 398 ps. From e4 each release net that the new logic reads feeds
it through one BUFx2 placed beside its driver, so the release net gains one
short branch and the repair buffers the new side.

The parasitics check failed from e1 to e4 on 39 nets, every one a net of a
new register's clock, data or output pin. The database keeps the brackets
of the netlist's names escaped (``ahb_hrdata\[0\]``), and the new registers
were created without, so the sign-off read ``irq_enable[0]`` as a bus bit
and could not annotate its pins. e5 escapes the names.

.. code-block:: text

   e5:  PASS  frozen       10 of 10 items passed
        PASS  equiv        6 of 6 items passed
        PASS  crossings    9 of 9 items passed
        PASS  parasitics   3 of 3 items passed
        PASS  electrical   19 of 19 items passed
        PASS  slack        54 of 54 items passed
        figures: cells_added=330 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=602

3. Run r10
==========

Run r10 is ``make signoff-irq SIGNOFF_RECORD=1`` at commit ``56392a7``, in
the clone of run r9 after r9 had ended, so on r9's release build: the ECO's
layout (105 s), the whole run of ``signoff/horntail_irq.toml`` on 8 cores
(60 minutes) and every project check on the top after the ECO, 64 minutes
in all. With run r9 it is the two halves of ``make signoff`` at this commit,
run as two commands on one build. Its summary first called the slice not
run, because the slice's whole run belongs to the release half; the summary
alone was made again after commit ``984d3aa``, which reads that verdict
from the slice's report:

.. code-block:: text

   horntail_slice   SIGNOFF PASS   7 n/a, 27 pass; earlier run in build/signoff/horntail_slice
   horntail         SIGNOFF PASS   29 passed; not applicable: lock, antenna, rebuilt, faults, record
   scan shift       pass           slice 4 of 4 chains shift 7792 flops with the traced length and parity; top 20 of 20 chains shift 38853 flops with the traced length and parity
   reset X          pass           RTL 9 control outputs known for 400 core cycles after reset; netlist 9 control outputs known for 400 core cycles after reset
   SLVT share       pass           3.1% of 235852 placed cells (4 partitions and the top) against 28%
   clock tree       pass           slice every register clocked, skew core_clk 25.9 ps (322 tree cells, SPEF); top every register clocked, skew core_clk 29.3 ps, ahb_clk 7.0 ps (407 tree cells, SPEF)
   floorplan        pass           slice 0 misses of 18 targets; top 0 misses of 18 targets
   flat timing      pass           9 mode and corner runs, worst setup 16.4 ps (func SS), hold 10.8 ps (func FF)
   hierarchical IR  pass           0 misses over 4 slices and 1736 clock cells on both rails, at 0.7 V; worst slice 1.47% against 2.4%, worst clock cell 1.47% against 1.6%
   bump currents    pass           VDD 32 bumps 422.1 mA (0.00% from the rail's 422.1 mA), 1.34 to 35.18 mA, most at (85, 276); VSS 31 bumps 422.1 mA (0.00% from the rail's 422.1 mA), 2.37 to 40.35 mA, most at (85, 126)
   signoff: PASS, 10 items passed

The frozen check and the ECO's goals:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   cells_added 330 (at most 368)
   nets_rerouted 602 (at most 1104)
   cells_moved 0 (at most 0)
   cells_removed 0 (at most 0)
   cells_resized 0 (at most 0)

The 330 cells are the 165 of the copied cones, 19 registers, 137 buffers
beside release drivers, the port buffer, the clock leaf and 7 repair
buffers.

The worst paths through the new logic, in the flow's timer on r10's routed
top with the ECO's SDC (setup at SS, hold at FF):

============================================================  ======  ====================
Path                                                          Check   Slack (ps)
============================================================  ======  ====================
``irq_q`` to ``irq``, against its 1,250 ps budget             setup   +621.8
``errors`` to a synchronizer's first stage (952 ps bound)     setup   +724.1
into ``irq_q``                                                setup   +723.2
shift path into ``irq_enable[1]``                             hold    +22.5
``ahb_haddr[11]`` to the rewired ``ahb_hrdata[10]``           setup   +210.5 (r9: +577.7)
============================================================  ======  ====================

The rewired read data path lost 367 ps: its copied cone sits at the middle
of the register block and reads the address port through a buffer beside
the port's input buffer at the west edge, where the release's cone was
placed along the path. It keeps more than 200 ps.

4. Before and after
===================

The table gives the top's figures in release 1.0.1 (run r9) and after the
ECO (run r10). The slice is the release's, byte for byte.

=================================  ==================  ==================
Figure                             1.0.1 (r9)          1.1 (r10)
=================================  ==================  ==================
Verdict                            PASS, 28 checks     PASS, 29 checks
Setup slack                        +14.1 ps            +14.0 ps
Hold slack                         +11.7 ps            +11.6 ps
Flat timing, setup and hold        +15.2 ps, +10.8 ps  +16.4 ps, +10.8 ps
Clock latency, skew                458 ps, 22.6 ps     459 ps, 22.6 ps
ahb_clk skew (clock tree check)    2.2 ps              7.0 ps
Virus power (TT)                   295.5 mW            295.5 mW
Virus drop, VDD and VSS            1.33%, 1.34%        1.33%, 1.34%
Registers                          7,666               7,685
Placed cells                       49,918              50,248
Cell area                          7,072 um2           7,106 um2
Wire length                        438,239 um          443,817 um
Scan chain 19                      96 flops, true      115 flops, inverting
Coverage, lines and branches       99.0%, 98.6%        99.0%, 98.7%
Mutants caught                     29/30, 19/20        29/30, 19/20
=================================  ==================  ==================

5. Not covered
==============

- The sign-off's mutant draw follows each expression's text and drew none
  in the new interrupt logic. The interrupt monitor of the bench was seen to
  fail by hand on seven faults of a scratch copy of the patched RTL (two
  ERRORS bits swapped, one stage of a synchronizer less or more, the PARITY
  enable ignored, the synchronizers reset by the AHB reset, IRQ_ENABLE
  without reset, the reset mask of ``irq`` left out), which are not kept as
  project faults.
- The 83 release cells of the 40 replaced cones drive nothing and stay in
  place, since the ECO removes no release cell.
- r10's ``--record`` wrote the ECO's figures into ``runs/signoff.csv`` of
  the clone, and that file was restored from git in the clone before it
  was copied back, so the file holds no ``horntail_irq`` rows. The next
  ``make signoff SIGNOFF_RECORD=1`` writes them.
- The review of the change came after the first trial layout (e1) and
  before the recorded runs (``doc/design_review.rst``).
