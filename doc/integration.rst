=============================
Horntail-SF Integration Notes
=============================

.. sectnum::
   :suffix: .

Block
=====

Horntail-SF is the snoop filter of the coherent interconnect, delivered as one
hard block (``horntail``) that contains four instances of the partition
``horntail_slice``. Its ports and registers are specified in the Horntail-SF
Interface Specification and its design in the Horntail-SF Snoop Filter
Specification. The block runs ``core_clk`` at 1.05 GHz (952 ps) and
``ahb_clk`` at 400 MHz, on one 0.7 V supply, in ASAP7.

Hand-off views
==============

Views
-----

``make handoff`` writes the views below to ``build/handoff/LEVEL/``. From
release 1.1 the top's views are those of the top after the error interrupt
ECO (``horntail`` with the ``irq`` port, its pin on M4 and its 1,250 ps
budget in the mode SDCs), and the slice's are the release's. The checks
below were run on the routed layouts of run r8 (commit ``58c07c8``), written
and checked after the run with ``make handoff`` and ``make check-views``.
Each view is listed with its corner and the check that it passed.

+--------------------------------+----------------+---------------------+------------------------------------------------+
| View                           | Level          | Corner              | Check passed                                   |
+================================+================+=====================+================================================+
| GDS, ``LEVEL.gds``             | horntail,      | \-                  | Whole sign-off (DRC, LVS, routing, grid),      |
|                                | horntail_slice |                     | SIGNOFF PASS at both levels, on these files    |
+--------------------------------+----------------+---------------------+------------------------------------------------+
| LEF abstract,                  | horntail_slice | \-                  | Read by the top's layout and by the top's      |
| ``horntail_slice.lef``         |                |                     | sign-off (macros, routing)                     |
+--------------------------------+----------------+---------------------+------------------------------------------------+
| LEF abstract, ``horntail.lef`` | horntail       | \-                  | None                                           |
+--------------------------------+----------------+---------------------+------------------------------------------------+
| Liberty,                       | horntail_slice | SS 0.63 V 100 C, TT | Liberty check against the slice's own layout   |
| ``horntail_slice_CORNER.lib``  |                | 0.70 V 25 C, FF     | timing (section 2.2), PASS at three corners,   |
|                                |                | 0.77 V 0 C          | and the top's sign-off timing                  |
+--------------------------------+----------------+---------------------+------------------------------------------------+
| Liberty,                       | horntail       | SS, TT, FF as above | None                                           |
| ``horntail_CORNER.lib``        |                |                     |                                                |
+--------------------------------+----------------+---------------------+------------------------------------------------+
| Netlist, ``LEVEL.v``           | horntail,      | \-                  | Equivalence with the RTL with scan shift held  |
|                                | horntail_slice |                     | off (``make equiv-layout``),                   |
|                                |                |                     | not run in r8 (the sign-off's own equivalence  |
|                                |                |                     | of the routed netlist with synthesis passed at |
|                                |                |                     | both levels, with ``scan_en`` low)             |
+--------------------------------+----------------+---------------------+------------------------------------------------+
| SPEF, ``LEVEL.spef``           | horntail,      | One extraction with | Read by the Liberty check of the slice         |
|                                | horntail_slice | the kit's rules     |                                                |
+--------------------------------+----------------+---------------------+------------------------------------------------+
| SDC, ``LEVEL_MODE.sdc`` (func, | horntail,      | \-                  | Read alone in sta (section 2.2),               |
| scan_shift, mbist)             | horntail_slice |                     | PASS, all six files                            |
+--------------------------------+----------------+---------------------+------------------------------------------------+
| SDC, ``LEVEL_layout.sdc``      | horntail,      | \-                  | Read alone in sta (section 2.2),               |
| (func as the layout wrote it)  | horntail_slice |                     | PASS, both files                               |
+--------------------------------+----------------+---------------------+------------------------------------------------+

The netlists carry the scan chains as stitched and leave out filler and tap
cells. Every Liberty view is written from the routed database in a session of
its own, with the functional constraints less their driving cells, the clock
tree propagated and no source latency.

Checks of the views
-------------------

``make check-views`` runs two checks of the hand-off folder, and ``make
check-views-faults`` sees each of them fail on a bad input (the fast view
against the slow layout timing, and a layout SDC that sources a file).

The Liberty check (``scripts/liberty_check.py``) times the slice's hand-off
netlist with its SPEF in sta at each corner and reads the view of that corner
in a second session. Every port other than the clock and the two scan-control
pins is timed in both, with zero external delays, a 10 fF load and the
functional derates: setup and hold at each input, and the latest and earliest
clock-to-output at each output, for both edges. The view side carries the
global derates of the top's constraints, because the top times the view with
them. A view arc may ask at most 2 ps less than the layout (optimistic) and at
most 29 ps more (pessimistic, one setup uncertainty). The results on the views
of runs r6 and r8 are below.

======  ====  ===============  =======================================  ===============================
Corner  Arcs  Most optimistic  Most pessimistic                         r8
======  ====  ===============  =======================================  ===============================
SS      932   0.58 ps          18.42 ps, hold of ``mbist_addr[6]``      PASS, 932 arcs, 0.55 / 16.34 ps
TT      932   0.44 ps          12.57 ps, hold of ``mbist_addr[6]``      PASS, 932 arcs, 0.27 / 12.75 ps
FF      932   0.17 ps          9.47 ps, hold of ``inv_done``            PASS, 932 arcs, 0.11 / 8.48 ps
======  ====  ===============  =======================================  ===============================

No arc was timed on one side only, and the clock-to-output arcs agree within
1.1 ps. The largest differences are on the hold and setup arcs of a few
inputs with a large fanout (``mbist_addr``, ``lane_opcode``, ``inv_done``),
where the view is pessimistic. At TT the same layout timed by the layout
tool's own timer, which writes the views, agrees with the view within 0.7 ps,
so the differences lie between the two timers and not in the view. On the
views of run r8 the r8 column gives the most optimistic and the most
pessimistic difference. Every arc was again timed on both sides, and the
most pessimistic arc at every corner is the hold of ``lane_valid[1]`` (fall).

The SDC check (``scripts/sdc_standalone.tcl``) reads each hand-off SDC file
alone in sta, against its level's netlist, with ``source`` disabled, and
fails on any warning. On the hand-off of run r6 the ``LEVEL_layout.sdc``
files passed and the six mode files failed, because each sources the
sign-off's ``sdc.tcl`` for the mean clock arrival from which the port
budgets are counted. In that hand-off only ``LEVEL_layout.sdc`` (func) can
be read without it. On the hand-off of run r8 all eight files passed.

Known limits of the views
-------------------------

* The SRAM macros have a single typical timing view. Sign-off derates their
  cell delays by 10% at every corner, and the slice's views carry that
  derate.
* The Liberty views model the functional mode with ``test_mode`` and
  ``scan_en`` low. Scan shift is timed only by the sign-off, at 10 ns.
* The slice's clock-to-output arcs hold the slice's timing without the late
  derate, which the top's global derate of 5% restores. A user of the views
  must apply the same global derates (0.95 early, 1.05 late) to them.
* The Liberty views carry no power data, so power at the chip level must come
  from the figures of section 6.
* The top's LEF gives its supply pins as the ends of the M9 straps at the die
  edge. The bumps are not in the LEF, and the chip's bump plan must follow the
  pattern of section 6.1.
* The top's LEF and Liberty views are not checked against the top's layout.
* In r6 the slice's GDS in the hand-off was written by a later run of the
  finish stage than the one that the slice's sign-off read, and the two files
  differ. The top's GDS in the hand-off is the file that the top's sign-off
  read. In r8 the GDS of both levels in the hand-off are the files that their
  sign-off runs read, with the same SHA-256.

Placement and pins
==================

Outline
-------

The block is a rectangle of 456.192 um by 352.08 um with its origin at the
south-west corner. Each partition is 193.104 um by 151.2 um and is placed as
listed below.

==============  =====================  =====================  ==============
Partition       x (um)                 y (um)                 Orientation
==============  =====================  =====================  ==============
``g_slice[0]``  1.08 to 194.184        36.72 to 187.92        R0
``g_slice[1]``  1.08 to 194.184        199.8 to 351.0         R0
``g_slice[2]``  262.008 to 455.112     36.72 to 187.92        MY
``g_slice[3]``  262.008 to 455.112     199.8 to 351.0         MY
==============  =====================  =====================  ==============

Signals are routed on M1 to M7, and M8 and M9 carry only the power grid. The
abstract blocks every layer from M1 to M9 over the whole outline, so no chip
signal can cross the block.

Pins and budgets
----------------

The home nodes should sit south of the block, because the lookup and result
ports leave only about 300 ps inside the block and the home nodes use a result
in the cycle it arrives. The AHB-Lite fabric and the test controller connect
on the west edge. The pin groups are listed below, with positions measured
along the edge from the south-west corner.

+------------------------------------+-------+--------------------------------+---------+------------------+
| Group                              | Edge  | Position (um)                  | Pins    | Budget outside   |
+====================================+=======+================================+=========+==================+
| Lookup and result port p, p = 0 to | South | x = 148 + 20p to 166 + 20p     | 74 each | 619 ps (65%)     |
| 7                                  |       |                                |         |                  |
+------------------------------------+-------+--------------------------------+---------+------------------+
| Back-invalidation channels 0 to 3  | South | x from 108, 128, 308 and 328,  | 52 each | 476 ps (50%)     |
|                                    |       | 18 um each                     |         |                  |
+------------------------------------+-------+--------------------------------+---------+------------------+
| core_clk, ahb_clk, ahb_*           | West  | y = 188.0 to 196.7 (west       | 88      | ahb_*: 1,130 ps  |
|                                    |       | channel)                       |         | (45%)            |
+------------------------------------+-------+--------------------------------+---------+------------------+
| irq (from release 1.1)             | West  | y = 187.932, below core_clk    | 1       | 1,250 ps (50%)   |
+------------------------------------+-------+--------------------------------+---------+------------------+
| scan_in and scan_out of chains 4   | West  | y = 196.9 to 199.7             | 16      | 50% of own clock |
| to 7 and 12 to 15                  |       |                                |         |                  |
+------------------------------------+-------+--------------------------------+---------+------------------+
| Resets, test_mode, scan_en,        | West  | y = 3 to 35 (south strip)      | 31      | 50% of own clock |
| mbist_* and the other chains       |       |                                |         |                  |
+------------------------------------+-------+--------------------------------+---------+------------------+

Each budget is the part of the period that the chip may spend outside the
block, counted from the mean clock arrival at the block's registers, with a
driver of BUFx4_ASAP7_75t_L and a load of 10 fF. The lookup and result
budget leaves 952 - 619 - 29 = 304 ps inside after the setup uncertainty.

Clocks and resets
=================

The clock, reset and test inputs are connected as below.

+----------------+--------------------------------+----------------------------------------------+
| Port           | Connect to                     | Notes                                        |
+================+================================+==============================================+
| core_clk       | Interconnect core clock, 1.05  | Same clock as the home nodes' port registers |
|                | GHz                            |                                              |
+----------------+--------------------------------+----------------------------------------------+
| ahb_clk        | Fabric clock, 400 MHz          | Asynchronous to core_clk                     |
+----------------+--------------------------------+----------------------------------------------+
| core_rst_n     | Interconnect reset             | Asynchronous, active low, may be asserted    |
|                |                                | alone, and must stay low for at least three  |
|                |                                | ahb_clk periods (7.5 ns). After power-up     |
|                |                                | both resets must be low together at two or   |
|                |                                | more consecutive rising edges of ahb_clk     |
+----------------+--------------------------------+----------------------------------------------+
| ahb_rst_n      | Fabric reset                   | Asynchronous, active low, may be asserted    |
|                |                                | alone, and must stay low for at least three  |
|                |                                | ahb_clk periods (7.5 ns). After power-up     |
|                |                                | both resets must be low together at two or   |
|                |                                | more consecutive rising edges of ahb_clk     |
+----------------+--------------------------------+----------------------------------------------+
| test_mode      | Test controller                | Low in functional operation                  |
+----------------+--------------------------------+----------------------------------------------+
| scan_en        | Test controller                | Low in functional operation                  |
+----------------+--------------------------------+----------------------------------------------+
| mbist_mode     | Test controller                | Static, changed only while no lookup is      |
|                |                                | offered                                      |
+----------------+--------------------------------+----------------------------------------------+

The latency that the block adds to each clock pin is given below as the
sign-off's mean arrival at the top's own registers. The Liberty views carry
the same insertion as the clock tree path arcs of each clock pin.

==========  ======  ==============  ===============================
Clock pin   Corner  r6              r8
==========  ======  ==============  ===============================
core_clk    SS      475.8 ps        458.0 ps
core_clk    TT      348.6 ps        338.4 ps
core_clk    FF      274.6 ps        269.8 ps
ahb_clk     SS      217.6 ps        176.0 ps
ahb_clk     TT      160.8 ps        131.0 ps
ahb_clk     FF      126.9 ps        104.3 ps
==========  ======  ==============  ===============================

The project's clock tree check (``make check-clock-tree``) counts every
register at SS, those inside the slices with each slice's own insertion
delay. In r6 it found ``core_clk`` at its registers between 487.8 ps and
513.4 ps (skew 25.6 ps) and ``ahb_clk`` with a skew of 1.9 ps. In run
r8 it found ``core_clk`` between 475.9 ps and 505.4 ps (skew 29.5 ps) and
``ahb_clk`` with a skew of 2.2 ps.

Both resets are asynchronous at the pins and synchronized inside by two
stages of their own clock, and after power-up both must be low together at
two or more consecutive rising edges of ahb_clk. A reset pin is bounded to
one core period (952 ps) from the pin to its synchronizer. No port accepts a
transfer while the logic behind it is in reset, as listed below.

+----------------------+--------------------------------------------------------------+
| Port                 | Accepts nothing while                                        |
+======================+==============================================================+
| lookup_*             | lookup_ready is low (core reset, initialization, MBIST)      |
+----------------------+--------------------------------------------------------------+
| invalidate_credit    | invalidate_active is low (core reset, initialization)        |
| and invalidate_done  |                                                              |
+----------------------+--------------------------------------------------------------+
| ahb_*                | The AHB reset is asserted, except for configuration reads    |
|                      | and writes, which are performed. Every other transfer in the |
|                      | reset gets ERROR, as does a configuration write while both   |
|                      | resets are asserted (interface specification, section 5.3).  |
|                      | ahb_hreadyout is high in every cycle of the reset without a  |
|                      | data phase of this slave                                     |
+----------------------+--------------------------------------------------------------+

A core reset alone empties the filter and cancels every outstanding lookup
without a result. The home nodes must drop their outstanding lookups when
``invalidate_active`` falls, and every agent must have written back and
invalidated its coherent lines before the first lookup after a core reset or
after MBIST.

Back-invalidation receivers
===========================

Each of the four channels needs a receiver, whose rules are given in the
Horntail-SF Interface Specification, section 4. In summary, the receiver
must keep the rules below.

#. Pulse ``invalidate_credit`` only while ``invalidate_active`` is high, and
   never grant more than its depth, which is at most 15.
#. Treat the fall of ``invalidate_active`` as a channel reset, forget the
   granted credits and send no credit or completion for an earlier message.
#. Grant its whole depth again after ``invalidate_active`` rises.
#. Pulse ``invalidate_done`` once per message, in the order of the messages,
   only after every target agent has invalidated the line and written back
   any dirty copy.
#. Never let a completion wait for a lookup to be accepted or for a result,
   and never issue a lookup to the line on behalf of the write-back before the
   completion, because lookups to that line are held until it.
#. Hold the snoop of a line while a home-node transaction on that line is
   past its lookup, and complete it after that transaction ends.

The receivers must keep granting credits while MBIST drains the block.

Power
=====

Bumps and grid
--------------

VDD and VSS bumps with 16 um pads alternate on a 50 um pitch in both
directions: columns at x = 35 + 50i (i = 0 to 8) and rows at y = 26 + 50j
(j = 0 to 6), VDD where i + j is even, 32 VDD and 31 VSS bumps. Each pad
covers two M9 straps of each rail, 2 um wide on a 6.25 um pitch, and the bump
feeds the two of its own rail. They carry the current to the M8 straps (2 um
on a 6 um pitch), the M7 straps and the partitions' M6 supply pins.

The figures below are the basis of the grid. The drop limits are those of
the Horntail-SF Snoop Filter Specification, section 10.2.

============================  ===============================================
Figure                        Value
============================  ===============================================
Virus power, estimate         about 320 mW at TT
Virus power, r6               295.3 mW (estimate, see section 6.3)
Virus power, r8 and r9        295.4 and 295.5 mW (estimate)
Virus power, r10 (1.1)        295.5 mW (estimate)
Static drop, partition        at most 0.5% at the virus power
Static drop, top              at most 1.9% at the virus power
Clock buffers and inverters   at most 1.6% at the virus power, both levels
                              added
============================  ===============================================

Current per bump
----------------

The check ``make check-bump-currents`` (``scripts/bump_currents.py``) takes
the M9 nodes that the drop analysis holds at the supply, which are those
inside or on the edge of the source rectangle of a feed point, and adds for
each bump the current of every segment from its held nodes to the rest of
the grid. In run r8 the bumps of each rail add up to the rail's 422.0 mA at
the run's power, and the check passes (Horntail-SF Static IR Drop Analysis,
section 7).

The current through each bump under the virus, at TT, is given below for run
r8. Each cell gives the rail and the current of the bump at that column and
row.

======  =======================  =======================  =======================  =======================  =======================
y (um)  x = 35                   x = 85                   x = 135                  x = 185                  x = 235
======  =======================  =======================  =======================  =======================  =======================
326     VDD 7.72 mA              VSS 32.53 mA             VDD 17.07 mA             VSS 3.05 mA              VDD 1.33 mA
276     VSS 6.59 mA              VDD 35.18 mA             VSS 13.72 mA             VDD 3.83 mA              VSS 2.37 mA
226     VDD 7.33 mA              VSS 35.69 mA             VDD 18.46 mA             VSS 4.60 mA              VDD 5.65 mA
176     VSS 6.49 mA              VDD 30.50 mA             VSS 13.90 mA             VDD 6.23 mA              VSS 9.64 mA
126     VDD 5.77 mA              VSS 40.35 mA             VDD 15.86 mA             VSS 6.71 mA              VDD 10.44 mA
76      VSS 6.70 mA              VDD 32.11 mA             VSS 13.51 mA             VDD 6.44 mA              VSS 6.50 mA
26      VDD 3.72 mA              VSS 14.09 mA             VDD 10.32 mA             VSS 7.14 mA              VDD 7.57 mA
======  =======================  =======================  =======================  =======================  =======================

The east half of the die continues below.

======  =======================  =======================  =======================  =======================
y (um)  x = 285                  x = 335                  x = 385                  x = 435
======  =======================  =======================  =======================  =======================
326     VSS 5.74 mA              VDD 23.29 mA             VSS 20.60 mA             VDD 6.19 mA
276     VDD 5.02 mA              VSS 29.87 mA             VDD 25.04 mA             VSS 5.35 mA
226     VSS 6.44 mA              VDD 25.79 mA             VSS 22.85 mA             VDD 5.55 mA
176     VDD 6.67 mA              VSS 25.90 mA             VDD 23.22 mA             VSS 4.71 mA
126     VSS 6.98 mA              VDD 23.31 mA             VSS 22.14 mA             VDD 4.64 mA
76      VDD 7.26 mA              VSS 25.45 mA             VDD 23.79 mA             VSS 4.46 mA
26      VSS 7.18 mA              VDD 13.76 mA             VSS 10.74 mA             VDD 2.93 mA
======  =======================  =======================  =======================  =======================

The largest current in r8 is 40.35 mA, through the VSS bump at x = 85 um,
y = 126 um, and the largest on VDD is 35.18 mA at x = 85 um, y = 276 um.
Neither the technology LEF of the ASAP7 kit nor the Horntail-SF Snoop Filter
Specification states a current limit for a bump or for M9, and the sign-off
limits hold none, so these currents are not judged against a limit. The
analysis holds each feed point at the supply, so the currents leave out the
package, and they are estimates because the macro power is.

SRAM power
----------

The macros are the kit's abstract SRAMs. Their views have a single typical
corner, and their power data is the same for both sizes: 1.345 pJ on each
clock edge and 0.129 mW of leakage. The specification estimates the active
power of each macro, and the sign-off adds that estimate to each instance in
the power and drop analysis on top of the view's own figure. Every figure
below is an estimate.

+-----------------+-------+-------+-------+------------+--------------------------------+--------------+
| Macro           | Die   | Per   | Top   | Active     | Basis                          | Per word     |
|                 |       | slice |       | power      |                                | access       |
+=================+=======+=======+=======+============+================================+==============+
| fakeram_256x128 | 32    | 8     | 0     | 3.2 mW     | Specification's estimate, one  | 3.05 pJ per  |
|                 |       |       |       |            | access per cycle at 1.05 GHz   | 128-bit word |
+-----------------+-------+-------+-------+------------+--------------------------------+--------------+
| fakeram_256x64  | 2     | 0     | 2     | 1.8 mW     | Specification's estimate, one  | 1.71 pJ per  |
|                 |       |       |       |            | access per cycle at 1.05 GHz   | 64-bit word  |
+-----------------+-------+-------+-------+------------+--------------------------------+--------------+

In the virus each instance draws its view's figure plus the estimate: in r6
6.20 mW per 256x128 macro (3.00 mW from the view) and 4.77 mW per 256x64
macro (2.97 mW from the view). ``scripts/macro_power.py`` reads each level's
per-instance power report (``power/instances.tsv`` of the sign-off run) and
the added estimates, checks that they add up to the level's power, and gives
the shares below.

==============================  ========  ================  ========  ================
Part                            r6 power  r6 SRAM share     r8 power  r8 SRAM share
==============================  ========  ================  ========  ================
Slice                           67.1 mW   74.0% (49.6 mW)   67.1 mW   74.0% (49.6 mW)
Top outside the slices          27.0 mW   35.3% (9.5 mW)    27.0 mW   35.3% (9.5 mW)
Die                             295.3 mW  70.4% (208.0 mW)  295.4 mW  70.4% (208.0 mW)
Die, the added estimates alone  295.3 mW  35.9% (106.0 mW)  295.4 mW  35.9% (106.0 mW)
==============================  ========  ================  ========  ================

Test
====

Scan chains
-----------

The block has 20 scan chains, shifted with ``test_mode`` and ``scan_en``
high and both clocks at 10 ns from their own pins. No chain mixes clocks. The
chains are listed below, and the netlists carry their order.

==========  ===========  ========  ==========================  =====================  ===========
Chains      Ports        Clock     Place                       Flip-flops each        Polarity
==========  ===========  ========  ==========================  =====================  ===========
0 to 15     scan_in[n],  core_clk  Chain 4s+k is chain k of    1,948                  true
            scan_out[n]            slice s
16, 17      as above     core_clk  Top                         2,523                  inverting
18          as above     core_clk  Top                         2,524                  true
19          as above     ahb_clk   Top                         96 in release 1.0.x,   true, and
                                                               115 from release 1.1   inverting
                                                                                      from 1.1
==========  ===========  ========  ==========================  =====================  ===========

The longest chain holds 2,524 flip-flops, so one load takes 2,524 shift
cycles (25.2 us at 10 ns). An inverting chain delivers the complement of the
bit that was shifted in. The chains are stitched by location in the layout,
and the lengths and polarities above come from the project's scan check on
the routed netlists (``make check-scan``), in which a pattern shifted through
every chain, in runs r8 and r9 for release 1.0.x and r10 for release 1.1. The
ECO of release 1.1 adds its 19 registers at the end of chain 19, after
``u_ahb_reset.u_sync.second_stage``, so test patterns of release 1.0.x do not
apply to it.

MBIST
-----

MBIST tests all 34 macros at the core clock with the march up(w0),
up(r0,w1), down(r1,w0), up(r0). The test controller raises ``mbist_mode``
while no lookup is offered, waits for ``mbist_done`` and reads
``mbist_fail``, then lowers ``mbist_mode``. With no lookup outstanding and
credits available, ``mbist_done`` rises within 2,048 core cycles. The exact
duration is given in the Horntail-SF Snoop Filter Specification, section 7.
After MBIST every entry is invalid, so the agents must have written back and
invalidated their coherent lines before the next lookup.

Wake and light-sleep exit
=========================

A way group that wakes from light sleep gets a fixed four core cycles from
the edge that releases its sleep request to the edge that samples its first
access (Horntail-SF Snoop Filter Specification, section 14). The time that
this leaves the SRAM depends on the grade, as listed below. An SRAM whose
light-sleep exit time at SS is longer than the limit of a grade must not be
used in that grade. The abstract macros of this kit have no light-sleep pin.

========  ===========  ===================  =================================
Grade     Core period  Wake, four cycles    Light-sleep exit time needed at SS
========  ===========  ===================  =================================
1.05 GHz  952 ps       3.81 ns              at most 3.77 ns
1150 MHz  869 ps       3.48 ns              at most 3.44 ns
========  ===========  ===================  =================================

The 1150 MHz grade
==================

The 1150 MHz grade is a second implementation of release 1.1's function, in
the same outline and with the same pins. ``make check-grade-pins`` compares
every LEF pin of the slice and every pin of the top with release 1.1's
views (238 and 938 pins equal on trial g5, whose pins g8 keeps), so either
grade drops into the same SoC floorplan with the same bump pattern. The
table lists what differs. The figures come from the grade part of run r12
(trial g8, ``runs/grade_1150.rst``, section 3.13).

===============================  ======================  ======================
Item                             1.05 GHz (release 1.1)  1150 MHz (release 1.2)
===============================  ======================  ======================
core_clk period at SS            952 ps                  869 ps
Lookup and result budgets        619 ps                  565 ps
Back-invalidation budgets        476 ps                  435 ps
Test port budgets (core_clk)     476 ps                  435 ps
AHB-Lite budgets, ahb_clk        1.13 ns, 2.5 ns         1.13 ns, 2.5 ns
Wake, four cycles                3.81 ns                 3.48 ns
Virus power (TT), top            295.5 mW                324.4 mW
Bump current per rail, virus     422.1 mA                463.4 mA
SLVT share of all cells          3.1%                    9.6%
Hand-off views                   ``make handoff``        ``make handoff-1150``
Sign-off                         PASS (run r11)          PASS (run r12)
===============================  ======================  ======================

Both levels of the grade are synthesized and laid out afresh, so their
netlists, scan chain order and test patterns are the grade's own. The chains
keep their ports, clocks, lengths and polarity (20 chains of 38,853 flops
at the top, traced by ``make check-scan`` on g5 to g8). The grade's SDCs differ
from the release's only in the numbers above (``make check-grade-sdc``),
and the slice's own port budgets are the release's. The higher SLVT share
raises leakage. The grade's slice is handed off from its hold repair stage
(``g1150_eco``), whose views the grade's top was signed off with. In the
grade's top the core reset synchronizer's second stage, which drives
``lookup_ready``, is clocked about 28 ps ahead of its neighbours at SS
through a clock buffer of its own (specification, section 14); its hold
is timed by the sign-off in every mode. Two slices' clock pins are clocked
later through their own tap buffers, swapped for slower ones:
``g_slice[2]``'s 9.4 ps later at SS (a BUFx2 at SLVT) and ``g_slice[3]``'s
with a slower edge (a BUFx3 at LVT), so that the scan inputs crossing the
die keep setup (specification, section 14). The slices' views are the same
for all four instances; the arrival at each slice's clock pin is the top's,
and the top's Liberty views and SPEF carry it. The grade is signed off by
the grade part of run r12, and ``signoff/pending`` is empty.

Sign-off status
===============

Run r11 (release 1.1.1) ran the whole sign-off of the slice, of the release's
top and of the top after the ECO, as one ``make signoff``. Its verdicts and
the project's own checks are recorded in ``runs/signoff_r11.rst``, and the
README lists what stays open. The Liberty and SDC checks of the views ran
after run r8 on its layouts, which r11's equal but for the top's ECO.

The table gives each item with the run that judged it.

==================================  =================================================
Item                                Result
==================================  =================================================
Slice, whole sign-off               SIGNOFF PASS, 28 passed (r11)
Top, whole sign-off, release        SIGNOFF PASS, 29 passed (r11)
Top after the ECO, whole sign-off   SIGNOFF PASS, 30 passed (r11)
1150 MHz grade, slice and top       SIGNOFF PASS, 28 and 29 passed (r12)
1150 MHz grade, project checks      pass, 8 of 8 (r12)
Project checks of ``make signoff``  pass, 8 of 8 on each top (r11)
Clock-cell drop, both levels added  pass, worst 1.47% against 1.6% (r11)
Current through the bumps           PASS, 422.1 mA on each rail (r11)
Liberty views against the layout    PASS at SS, TT and FF (r8 layouts)
Hand-off SDC read alone             PASS, all eight files (r8 layouts)
==================================  =================================================
