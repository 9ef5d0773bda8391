=============================
Horntail-SF Integration Notes
=============================

.. sectnum::
   :suffix: .

Block and views
===============

Horntail-SF is the snoop filter of the coherent interconnect, delivered as one
hard block (``horntail``) that contains four instances of the partition
``horntail_slice``. Its ports and registers are specified in
``doc/interface.rst`` and its design in ``doc/specification.rst``. The
Makefile builds the views below from a clean checkout: ``make handoff`` writes
them to ``build/handoff/LEVEL/``.

+------------+--------------------+----------------------------------------------------------+
| View       | Level              | Contents                                                 |
+============+====================+==========================================================+
| GDS        | horntail           | Merged layout with the four partition instances          |
+------------+--------------------+----------------------------------------------------------+
| GDS        | horntail_slice     | Partition layout                                         |
+------------+--------------------+----------------------------------------------------------+
| LEF        | horntail,          | Abstracts with pins, blockages and supply pins           |
|            | horntail_slice     |                                                          |
+------------+--------------------+----------------------------------------------------------+
| Liberty    | horntail,          | Timing views at the slow, typical and fast corners, from |
|            | horntail_slice     | the routed design, each written in a session of its own  |
|            |                    | from the SDC without driving cells                       |
+------------+--------------------+----------------------------------------------------------+
| Netlist    | horntail,          | Gate-level Verilog with scan chains stitched, without    |
|            | horntail_slice     | filler and tap cells                                     |
+------------+--------------------+----------------------------------------------------------+
| SPEF       | horntail,          | Extracted parasitics of each level                       |
|            | horntail_slice     |                                                          |
+------------+--------------------+----------------------------------------------------------+
| SDC        | horntail,          | Constraints of func, scan_shift and mbist, and the func  |
|            | horntail_slice     | constraints as the layout wrote them                     |
|            |                    | (``LEVEL_layout.sdc``)                                   |
+------------+--------------------+----------------------------------------------------------+

Placement and pins
==================

The block's outline and pins are summarized below. The home nodes should sit
south of the block, because the lookup and result ports leave only about
300 ps inside the block and the home nodes use the result in the cycle it
arrives. The AHB-Lite fabric and the test controller connect on the west edge.

==============  ==============================================================================
Item            Value
==============  ==============================================================================
Outline         470.016 um x 352.08 um, each partition 200.016 um x 151.2 um
Routing layers  M1 to M7, M8 and M9 for the power grid
South edge      lookup_*, result_* and invalidate_*, 800 pins grouped by port around the spine
West edge       ahb_*, test and MBIST pins, clocks and resets, 135 pins
Supply          VDD and VSS bumps alternating on a 50 um pitch
==============  ==============================================================================

The port budgets that the chip's constraints must meet outside the block are
619 ps for lookup_* and result_*, 476 ps for invalidate_*, 1,130 ps for
ahb_* and half the period for the test pins, each counted from the mean clock
arrival, with a driver of BUFx4_ASAP7_75t_L and a load of 10 fF.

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
|                |                                | alone                                        |
+----------------+--------------------------------+----------------------------------------------+
| ahb_rst_n      | Fabric reset                   | Asynchronous, active low, may be asserted    |
|                |                                | alone                                        |
+----------------+--------------------------------+----------------------------------------------+
| test_mode      | Test controller                | Low in functional operation                  |
+----------------+--------------------------------+----------------------------------------------+
| scan_en        | Test controller                | Low in functional operation                  |
+----------------+--------------------------------+----------------------------------------------+
| mbist_mode     | Test controller                | Static, changed only while no lookup is      |
|                |                                | offered                                      |
+----------------+--------------------------------+----------------------------------------------+

Both resets are asynchronous at the pins and synchronized inside by two
stages of their own clock, so the block needs no reset sequencing. No port
accepts a transfer while the logic behind it is in reset, as listed below.

+----------------------+--------------------------------------------------------------+
| Port                 | Accepts nothing while                                        |
+======================+==============================================================+
| lookup_*             | lookup_ready is low (core reset, initialization, MBIST)      |
+----------------------+--------------------------------------------------------------+
| invalidate_credit    | invalidate_active is low (core reset, initialization)        |
| and invalidate_done  |                                                              |
+----------------------+--------------------------------------------------------------+
| ahb_*                | ahb_hreadyout is low (AHB reset)                             |
+----------------------+--------------------------------------------------------------+

A core reset alone empties the filter and cancels every outstanding lookup
without a result. The home nodes must drop their outstanding lookups when
``invalidate_active`` falls, and every agent must have written back and
invalidated its coherent lines before the first lookup after a core reset or
after MBIST. The AHB-Lite fabric must tolerate ``ahb_hreadyout`` being low
while the block is in AHB reset.

Back-invalidation receivers
===========================

Each of the four channels needs a receiver that keeps the rules of section 4
of the interface specification. In short, it grants credits only while
``invalidate_active`` is high, treats the fall of ``invalidate_active`` as a
channel reset, grants its depth (at most 15) again after it rises, and
signals ``invalidate_done`` in order once every target agent has given up the
line. A completion must never wait for a lookup to be accepted. In particular
an agent's write-back caused by a back-invalidation must not need a lookup of
the same line, because such lookups are held until the completion.

Power
=====

The block is supplied through VDD and VSS bumps over its whole area, landing
on M9 and M8 straps that feed M7 at the top and the partitions' M6 supply
pins. The figures below are the basis of the grid.

============================  ===============================================
Figure                        Value
============================  ===============================================
Virus power (estimate)        about 320 mW at the typical corner
At 1.25 times                 about 400 mW, about 18 mA per VDD bump at 0.7 V
Static drop limit, partition  0.5% at the virus power
Static drop limit, top        1.9% at the virus power
Clock buffers and inverters   1.6% at the virus power, both levels added
============================  ===============================================

Test
====

The block has 20 scan chains, shifted at 10 ns with ``test_mode`` and
``scan_en`` high. Chains 0 to 15 run through the partitions, four each,
chains 16 to 18 are the top's core_clk flip-flops and chain 19 its ahb_clk
flip-flops. Each partition chain holds about 1,500 flip-flops. The chains are
stitched by location in the flow, and the delivered netlist carries the
order.

MBIST tests all 34 macros at the core clock with the march up(w0),
up(r0,w1), down(r1,w0), up(r0). The test controller raises ``mbist_mode``,
waits for ``mbist_done`` (within 2,048 core cycles) and reads ``mbist_fail``.
The channel receivers must keep granting credits during the drain that
precedes the march.

SRAM figures
============

The macros are the kit's abstract SRAMs, which have a single typical timing
view and no power or light-sleep data. Every figure that rests on them is an
estimate, including the ones below. Sign-off derates the typical-only
instances by 10%.

===============  =====  ==========  =======================
Macro            Count  Size (um)   Active power (estimate)
===============  =====  ==========  =======================
fakeram_256x128  32     16.72 x 84  3.2 mW
fakeram_256x64   2      16.72 x 42  1.8 mW
===============  =====  ==========  =======================

Sign-off status
===============

The block is not signed off yet. The figures of the sign-off run, and any
target that is still missed with its best figure and cause, are recorded
here.
