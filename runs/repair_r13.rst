=====================================================================
r13 to r15: the three port repairs laid out again and signed off
=====================================================================

Release 1.3 mends three defects found at the top's ports, each with a bench
test that fails before the mend and passes after it in the release, the
interrupt release and the 1150 MHz grade. The RTL changed in the slice and
in the top, so every layout was built again by the flow rather than patched
on the routed databases. This record gives the defects, the layout trial
g9, the first sign-off run r13 and the flow changes it called for, trial
g10, run r14 and run r15, the sign-off of release 1.3.

Defects and tests
-----------------

The tests run inside three existing runs of the bench, because the
sign-off allows twelve runs.

==========================  ==============================  =====================================  ==================================
Defect                      Test (run)                      Release 1.0.1's RTL                    Mended RTL
==========================  ==============================  =====================================  ==================================
Result waits without bound  slots (latency), three seeds    a result 280 cycles after acceptance   worst 17, 19 and 17 cycles
                                                            against the limit of 24
Message before an earlier   message_order, inclusion,       message at 11686 before X's result     pass; every held message exactly
result of its line          hold_order, hold_timing         at 11693, line 003733fe00 untracked    25 edges after the matching QUERY
                            (races)
AHB write dropped at reset  bus_reset (resets)              ahb_hreadyout low in reset, 18 writes  pass, no write lost
                                                            lost
==========================  ==============================  =====================================  ==================================

The result merge launched the lowest filled slot of each port, and the
ingress reserves the lowest free one, so at full rate a high slot was passed
over for as long as the port stayed busy. A registered mask per port now
allows only the slots above the last launch while one of them is filled. A
result then leaves within 16 edges of its slot write.

A bank's back-invalidation was sent whenever the channel had a credit,
while the result of an earlier lookup of its line could still wait in the
top's port slot; the receiver, seeing no transaction past its lookup,
completed the snoop at once, and the home node then granted a line that no
entry tracked. Each bank now records the lines of its last 15 merges, and a
pushed message that matches waits until the matching result must have left
its port (specification, section 4.2). The message model gives a lookup's
result a delay before the home node, and with the old rule
(``SEND_AFTER_RESULT`` off) it finds the loss in 11 steps, which the bench's
``message_order`` case follows. The first bench tests passed on the real RTL
but did not catch two drawn mutants of the hold (one queue entry never
waiting, one history age inverted); ``hold_order`` and ``hold_timing`` time
every queue entry and every age exactly, and the sign-off's mutants check
then caught both.

The AHB-Lite slave decoded an address phase only out of reset and relied on
a low ``ahb_hreadyout`` in reset, which holds the bus only where this slave
drives HREADY. It now keeps ``ahb_hreadyout`` high in reset, as the AMBA AHB
specification asks (section 7.1.2), decodes address phases in reset too,
performs a transfer taken at the reset's last edge, and keeps a
configuration write that ends in reset until the reset ends. A core-domain
access, or one that would get ERROR, whose data phase ends in reset is
answered OKAY with read data 0 and no effect, because a slave in reset can
neither add a wait state nor give ERROR's first cycle; the interface states
this, and it stays an open limitation.

Bench lists after the mends: 12 of 12 runs pass in the release, interrupt
and 1150 MHz lists, with lookup latency 9 and 13 cycles and 8.00 bank
accesses per cycle in the virus. ``make check-irq-faults``: 7 of 7 faults
fail the interrupt test, three of them rebased on the mended fabric.
``make proofs``, ``make model`` and ``make -f mk/model.mk model-faults``
passed at ``44e4d2d``.

Trial g9
--------

g9 is ``make handoff`` and ``make layout-1150`` in the working tree with
the mended RTL. The release top came out of its ECO stage at +5.0 ps and
+9.2 ps in the stage's timer (+8.8 and +14.7 before the mends), and the
sign-off's slack check read +10.3 ps and +10.6 ps. The grade's top came out
of its ECO stage at -23.7 ps, all on ``g_port[4]``'s inputs, and the trim's
swaps left ``lookup_valid[4]`` into ``g_port[4]``'s ``ready_q`` at -4.0 ps.
That register is clocked 58 ps before the budget's reference and its output
had 71 ps of setup, so the trim now clocks such a register later through a
buffer of its own (``44e4d2d``): BUFx3 SLVT, 19.4 ps later, -5.5 ps to +3.0
ps in the stage and +4.6 ps after routing. The sign-off's slack check then
read +1.9 ps and +7.0 ps on the grade's top.

r13
---

r13 is ``make signoff SIGNOFF_RECORD=1`` in a clean clone of ``44e4d2d``
with an empty HOME. The layouts took 463 s. The release part ended as
below, and the run was stopped before the interrupt and grade parts.

.. code-block:: text

   horntail_slice   SIGNOFF FAIL   27 passed; failed: electrical
   horntail         SIGNOFF FAIL   28 passed; failed: levels
   flat timing      FAIL           2 of 9 mode and corner runs, worst setup -7.3 ps (func SS), hold 5.9 ps (func FF)
   hierarchical IR  pass           worst slice 1.50% against 2.4%, worst clock cell 1.50% against 1.6%
   bump currents    pass           VDD 32 bumps 435.8 mA, VSS 31 bumps 435.8 mA

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst g_bank[1].u_bank.g_group[0].u_group.u_sram.u_clock_gate.u_icg/SE 0.3367 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: lane_line[33]
   lookup_ready[4] (output)              744.04  751.31   -7.27 (VIOLATED)

The release top's ``levels`` check failed only because it reads the
slice's verdict. Its structure check passed with the waivers named by bit
(32 constant outputs, 61 unread inputs).

* The array clock gate's scan enable came from registers up to 98 um away
  through an INVx2. The flow holds ``scan_en`` constant, so its repair never
  judged that tree. The grade's slice showed the same in its tree: a BUFx2
  driving 16 loads over 70 um, 0.3656 ns (``--only electrical`` on g9).
* The repair after the tree had folded ``lane_line[33]``'s input buffer into
  an inverter and an AND gate.
* ``lookup_ready[4]`` leaves the core reset synchronizer, and flat timing
  counts its budget from a slice register about 80 ps earlier. The release
  top's ECO stage had sized that path as far as it could (35.6 ps in its
  timer against its target of 60).

Flow changes after r13
----------------------

``flow/scripts/slice_enable.tcl`` runs after the tree's repair at both
grades of the slice. It sizes each buffer or inverter of the scan enable
tree whose loads lie more than 30 um away to the x8 cell of its function,
buffers any input port that meets logic, and gives an array clock gate far
from its enable's driver a buffer of its own placed at that driver, and it
keeps these cells and the port nets from later repair. The release top's
ECO stage clocks the core reset synchronizer through a buffer of its own
from the net ahead of its leaf buffer, at most 30 ps earlier
(``ECO_EARLY_REGISTERS``), as the grade's trim stage does.

Trial g10
---------

g10 is g9 with the flow changes above, built in the working tree at the
commits ``1513d6a`` and ``a362780``. Both slices passed the sign-off's
electrical check alone (19 of 19). The release top's trim swapped the cells
of the port input misses, kept the early clock of the core reset
synchronizer (BUFx2 LVT, 491.5 to 461.8 ps at SS) and ended at +9.9 ps in
its timer. The grade's trim clocked the synchronizer early (BUFx3 LVT,
482.8 to 455.5 ps) and the clock pins of ``g_slice[2]`` and ``g_slice[3]``
later (6.0 and 0.4 ps) and moved no register late. The sign-off's slack
check read +8.6 ps and +11.6 ps on the release top and +7.7 ps and +6.0 ps
on the grade's top.

The grade's drop was then measured on g10 with ``--only ir``, since the
grade's whole runs had not yet been made on it: the slice's own run of
``signoff/horntail_slice_1150.toml`` (75.5 mW at TT, 0.094% drop), and the
top's from a trial configuration in the build folder, which is
``signoff/horntail_1150.toml`` without the slice's report and with
``macro_mw = { horntail_slice = 75.5 }`` (333 mW, 1.505% drop on VSS).
``scripts/ir_hier.py`` on the two:

.. code-block:: text

   pass  VSS  clock cell        1.505    0.094   1.599      1.6  g_slice[3].u_slice/clkbuf_3_3_0_core_clk
   hierarchical IR: PASS, 0 misses over 4 slices and 2025 clock cells on both rails, at 0.7 V; worst slice 1.60% against 2.4%, worst clock cell 1.60% against 1.6%

The grade's clock-cell drop thus passes by 0.001 points at the top's power,
which the mended RTL raised from g8's 324 mW to 333 mW. g8 had 1.57%.

r14
---

r14 is ``make signoff SIGNOFF_RECORD=1`` in a clean clone of ``77357ad``
with an empty HOME, at the default cores. It rebuilt g10's slice and release
top DEFs byte for byte. The release part ended as below.

.. image:: pictures/horntail_r14_6_final.png

.. code-block:: text

   layout           pass           both levels to GDS with the ECO stage, exit status 0
   horntail_slice   SIGNOFF PASS   28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   horntail         SIGNOFF PASS   29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SLVT share       pass           6.1% of 256264 placed cells (4 partitions and the top) against 28%
   clock tree       pass           slice every register clocked, skew core_clk 24.6 ps (414 tree cells, SPEF); top every register clocked, skew core_clk 42.2 ps, ahb_clk 17.8 ps (380 tree cells, SPEF)
   flat timing      pass           9 mode and corner runs, worst setup 16.6 ps (func SS), hold 1.6 ps (func FF)
   hierarchical IR  pass           0 misses over 4 slices and 2066 clock cells on both rails, at 0.7 V; worst slice 1.50% against 2.4%, worst clock cell 1.50% against 1.6%
   bump currents    pass           VDD 32 bumps 436.3 mA, VSS 31 bumps 436.3 mA
   signoff: PASS, 11 items passed

=================================  ==========================  ==========================
Figure                             r11 (release 1.1.1)         r14 (release 1.3)
=================================  ==========================  ==========================
Slice setup, hold                  +29.5 ps, +10.8 ps          +38.9 ps, +7.6 ps
Slice virus power (TT), drop       67.1 mW                     69.5 mW, 0.12% (VDD/VSS max)
Slice cells at synthesis           41,019                      44,631
Release top setup, hold            +14.1 ps, +11.7 ps          +8.6 ps, +11.6 ps
Release top virus power, drop      \-                          305.4 mW, 1.39%
Top coverage, lines and branches   99.0%, 98.7%                99.0%, 98.7%
Top mutants caught                 29/30, 19/20                29/30, 19/20 (5 and 108)
Slice mutants caught               100%, 100%                  30/30, 20/20
Flat timing, release               +15.2 ps, +10.8 ps          +16.6 ps, +1.6 ps
Bump current per rail              422.1 mA                    436.3 mA
Slice's whole run                  1,264 s                     1,594 s
Release top's whole run            2,279 s                     2,880 s
=================================  ==========================  ==========================

The release slice's timing view of release 1.3 carries its own hold of
+7.6 ps, and flat hold across both levels is +1.6 ps at FF, the smallest
margin of the run.

The run of the top after the interrupt ECO failed its electrical check.

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst u_register_block.u_fabric.g_error_sync[0].u_sync.first_stage$_DFF_P_/SI 0.7149 ns (at most 0.32), _42057_/A 0.6689 ns (at most 0.32)

The ECO stitches its 19 new registers after the last flop of scan chain 19,
the AHB reset synchronizer's second stage, which sat beside them in release
1.1 and sits 300 um away in release 1.3's layout, and the net it drove is a
release net that the ECO's repair may not touch. Since ``72d7bff`` the chain
leaves that flop through a tap of its own, as the ECO's other reads of
release nets do. ``make eco-irq`` on g10's release top then added 359 cells
(at most 368), and the sign-off's electrical check passed 19 of 19 and its
frozen check 10 of 10 (``--only``). Every other check of that run passed (29 checks), and so did every project
check on the top after the ECO: flat timing +15.5 ps and +1.2 ps, drop of
both levels 1.50% against 1.6%, bumps 436.3 mA a rail, SLVT 6.1% of 256,620
cells, top clock skew 42.2 ps. r14 as a whole therefore cannot pass;
release 1.3 needs ``make signoff`` again from a clean checkout at
``72d7bff`` or later.

r14's grade part rebuilt g10's grade layouts byte for byte (its layout took
1,141 s) and was stopped during the grade slice's whole run, at the end of
the working session, so the grade of release 1.3 has no whole sign-off run;
trial g10's ``--only`` checks above are all that was run on it.

r15
---

r15 is ``make signoff SIGNOFF_RECORD=1`` in a clean clone of ``47df797``,
whose layout inputs are those of ``72d7bff``, with an empty HOME, at the
default cores, on an otherwise idle machine but for the two ``--only ir``
runs of the grade above in its first 35 minutes. It ended with SIGNOFF PASS
on all five levels and every project check passing, and took 219 minutes
(13,147 s). Its release slice and top, its top after the interrupt ECO,
and its grade slice and top are byte for byte the DEFs of g10 and of the
``make eco-irq`` run above.

.. image:: pictures/horntail_irq_r15_6_final.png

The top after the interrupt ECO, r15.

.. code-block:: text

   == irq, exit status 0
   horntail_slice   SIGNOFF PASS   6 n/a, 28 pass; earlier run in build/signoff/horntail_slice
   horntail         SIGNOFF PASS   30 passed; not applicable: antenna, rebuilt, faults, record
   flat timing      pass           9 mode and corner runs, worst setup 16.6 ps (func SS), hold 1.5 ps (func FF)
   hierarchical IR  pass           0 misses over 4 slices and 2066 clock cells on both rails, at 0.7 V; worst slice 1.50% against 2.4%, worst clock cell 1.50% against 1.6%
   signoff: PASS, 10 items passed

   == 1150, exit status 0
   horntail_slice   SIGNOFF PASS   28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   horntail         SIGNOFF PASS   29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SLVT share       pass           7.3% of 257048 placed cells (4 partitions and the top) against 28%
   clock tree       pass           slice every register clocked, skew core_clk 27.4 ps (405 tree cells, SPEF); top every register clocked, skew core_clk 51.0 ps, ahb_clk 15.8 ps (372 tree cells, SPEF)
   flat timing      pass           9 mode and corner runs, worst setup 7.1 ps (func SS), hold 7.5 ps (func FF)
   hierarchical IR  pass           0 misses over 4 slices and 2025 clock cells on both rails, at 0.7 V; worst slice 1.60% against 2.4%, worst clock cell 1.60% against 1.6%
   bump currents    pass           VDD 32 bumps 475.1 mA (0.00% from the rail's 475.1 mA), 1.50 to 39.60 mA, most at (85, 276); VSS 31 bumps 475.1 mA (0.00% from the rail's 475.1 mA), 2.63 to 45.44 mA, most at (85, 126)
   signoff: PASS, 11 items passed

   make signoff: PASS, release 1.1, its ECO and the 1150 MHz grade signed off

The release part printed the same lines as r14's (above). The last line
names the releases as they stood when the target was written; it is
release 1.3 at both grades and its interrupt ECO, and since ``7ab7a6a`` the
line names no release number. The grade's worst clock
cell, as the trial above found it:

.. code-block:: text

   pass  VSS  clock cell        1.506    0.094   1.599      1.6  g_slice[3].u_slice/clkbuf_3_3_0_core_clk

================================  ======================  ======================  ======================
Figure (r15)                      Release                 After interrupt ECO     1150 MHz grade
================================  ======================  ======================  ======================
Slice setup, hold                 +38.9 ps, +7.6 ps       (release slice)         +20.7 ps, +9.8 ps
Slice power (TT), own drop        69.5 mW, 0.12%          (release slice)         75.5 mW, 0.09%
Top setup, hold                   +8.6 ps, +11.6 ps       +8.5 ps, +11.6 ps       +7.7 ps, +6.0 ps
Top power (TT), own drop          305.4 mW, 1.39%         305.4 mW, 1.39%         332.6 mW, 1.51%
Flat timing, setup and hold       +16.6 ps, +1.6 ps       +16.6 ps, +1.5 ps       +7.1 ps, +7.5 ps
Clock cells, both levels          1.50% against 1.6%      1.50% against 1.6%      1.60% against 1.6%
SLVT share of all cells           6.1%                    6.1%                    7.3%
Bump current per rail             436.3 mA                436.3 mA                475.1 mA
Top mutants caught                29/30, 19/20            29/30, 19/20            29/30, 18/20
Cells added by the ECO            \-                      359                     \-
Slice's whole run                 1,384 s                 \-                      1,645 s
Top's whole run                   2,491 s                 2,661 s                 2,917 s
Layouts                           645 s                   88 s                    1,033 s
================================  ======================  ======================  ======================

The grade's top caught 18 of 20 control mutants (90%, against 70%), as
g8's did.

Two margins of release 1.3 are thin, and both pass: flat hold of the
release at FF (+1.5 ps and +1.6 ps, on ``lookup_agent[23]`` into
``g_port[7].u_ingress.input_entry[6]``, a port input, where the
sign-off's run of the top alone reads hold at +11.6 ps at worst, since the
two timers count a port budget's reference register differently) and the grade's clock-cell drop
(1.599% against 1.6%), which rose with the mended RTL's power.
