====================================
Horntail-SF Static IR Drop Analysis
====================================

.. sectnum::
   :suffix: .

Analysis
========

Horntail-SF is supplied through VDD and VSS bumps over the whole top level,
which feed the M9 and M8 straps of the top, its M7 straps over the slices and
each slice's M6 supply pins. The static drop of both rails is analyzed at
both hardened levels under the power virus, in which every bank reads and
writes its macros in every cycle. The limits are the shares of the
Horntail-SF Snoop Filter Specification, section 10.2, at the virus power.

The drop figures come from the sign-off's ``ir`` check, which solves each
rail of the routed layout at the power of its ``power`` check. The inputs of
that solution are listed below.

==============================  ==============================================================
Input                           Value
==============================  ==============================================================
Workload                        The testbench's virus run over its steady window, on the
                                routed netlist
Corner                          TT, 0.7 V
Slice sources                   The slice's own M6 supply pins, each held at the supply
Top sources                     Feed points 1 um apart along the M9 straps under each bump's
                                pad, as ``[power] sources`` of the top's configuration
                                (written by ``scripts/bump_sources.py``)
Slices at the top               One current per slice instance at its own run's power, drawn
                                at the middle of each of its M6 supply pins
SRAM macros                     The kit view's power plus the specification's estimate of the
                                active power, added to each instance
==============================  ==============================================================

The layer resistances of both levels are the kit's, as the sign-off sets them
for its solution.

=====  =================  =====  ============
Layer  Ohm per square     Via    Ohm per cut
=====  =================  =====  ============
M1     1.268              V1     17.2
M2     0.832              V2     17.2
M3     0.654              V3     17.2
M4     0.487              V4     11.8
M5     0.463              V5     11.8
M6     0.380              V6     8.2
M7     0.401              V7     8.2
M8     0.401              V8     6.3
M9     0.401              V9     6.3
=====  =================  =====  ============

Runs
====

Two runs carry the figures of this document, as listed below. Run r6 is the
layout before the present outline, grid and clock trunk, and its hot spots
are the ones that these address. Run r8 is the layout that is handed off.

===  ===========  ================  ==============  =======================
Run  Commit       Slice power (mW)  Top power (mW)  Record
===  ===========  ================  ==============  =======================
r6   ``8a3f68b``  67.1              295.3           ``runs/signoff_r6.rst``
r8   ``58c07c8``  67.1              295.4           ``runs/signoff_r8.rst``
===  ===========  ================  ==============  =======================

Worst drop of each level
========================

The worst drop of each level and rail is given below with its place, as a
share of 0.7 V.

=====  ====  ===============  ========================================  ===============  ==========================================
Level  Rail  r6               r6 place                                  r8               r8 place
=====  ====  ===============  ========================================  ===============  ==========================================
Slice  VDD   0.27% (1.91 mV)  ``_44247_`` (118.7, 148.8) um             0.10% (0.73 mV)  ``_75487_`` (72.9, 81.8) um
Slice  VSS   0.36% (2.50 mV)  ``clkbuf_1_0__f_core_clk`` (72.8, 81) um  0.13% (0.90 mV)  ``clkbuf_1_0__f_core_clk`` (72.8, 81.5) um
Top    VDD   1.74% (12.2 mV)  ``g_slice[3]`` (368.9, 274.1) um          1.33% (9.29 mV)  ``g_slice[3]`` (358.6, 275.5) um
Top    VSS   1.62% (11.4 mV)  ``g_slice[1]`` (101.1, 273.8) um          1.34% (9.37 mV)  ``g_slice[3]`` (358.5, 275.1) um
=====  ====  ===============  ========================================  ===============  ==========================================

Drop maps
=========

Each map shows the drop at every supply terminal of one rail, blue for no
drop and red at the level's share (0.5% of 0.7 V for the slice, 1.9% for the
top), with white past it. The three worst 20 um bins that do not touch are
framed. ``make ir-maps`` draws the maps from the last whole runs into
``build/LEVEL/pictures/virus_ir_NET.png``, and the run record keeps copies.
The maps below are those of run r8.

.. image:: ../runs/pictures/horntail_slice_r8_virus_ir_VDD.png

.. image:: ../runs/pictures/horntail_slice_r8_virus_ir_VSS.png

.. image:: ../runs/pictures/horntail_r8_virus_ir_VDD.png

.. image:: ../runs/pictures/horntail_r8_virus_ir_VSS.png

The hot spots that ``make ir-maps`` names on these maps are listed below.

.. code-block:: text

   horntail_slice VDD
   hot spot 1: 0.73 mV (0.10%) in x 60-80 um, y 80-100 um: g_bank[1].u_bank.g_group[0].u_group (59 terminals), g_bank[1].u_bank.g_group[1].u_group (49 terminals)
   hot spot 2: 0.69 mV (0.10%) in x 60-80 um, y 140-160 um: g_bank[1].u_bank.g_group[0].u_group (10 terminals), g_bank[1].u_bank.g_group[1].u_group (10 terminals)
   hot spot 3: 0.68 mV (0.10%) in x 160-180 um, y 140-160 um: g_bank[0].u_bank.g_group[0].u_group (1 terminals)
   horntail_slice VSS
   hot spot 1: 0.90 mV (0.13%) in x 60-80 um, y 80-100 um: g_bank[1].u_bank.g_group[0].u_group (57 terminals), g_bank[1].u_bank.g_group[1].u_group (47 terminals)
   hot spot 2: 0.80 mV (0.11%) in x 160-180 um, y 140-160 um: g_bank[0].u_bank.g_group[0].u_group (1 terminals)
   hot spot 3: 0.79 mV (0.11%) in x 60-80 um, y 140-160 um: g_bank[1].u_bank.g_group[0].u_group (10 terminals), g_bank[1].u_bank.g_group[1].u_group (10 terminals)
   horntail VDD
   hot spot 1: 9.29 mV (1.33%) in x 340-360 um, y 260-280 um: g_slice[3] (1 terminals)
   hot spot 2: 8.99 mV (1.28%) in x 80-100 um, y 260-280 um: g_slice[1] (1 terminals)
   hot spot 3: 8.66 mV (1.24%) in x 340-360 um, y 100-120 um: g_slice[2] (1 terminals)
   horntail VSS
   hot spot 1: 9.37 mV (1.34%) in x 340-360 um, y 260-280 um: g_slice[3] (1 terminals)
   hot spot 2: 8.59 mV (1.23%) in x 340-360 um, y 100-120 um: g_slice[2] (1 terminals)
   hot spot 3: 7.59 mV (1.08%) in x 80-100 um, y 100-120 um: g_slice[0] (1 terminals)

Hot spots
=========

The hot spots of run r6 are listed below with their cause, the fix made in
the layout and the drop at the same place in run r8. Places are 20 um bins
in each level's own coordinates. At the top every hot spot of r6 is the
middle of a slice, where the analysis draws the slice's current.

=====  ====  ===========================================  =====  ===============================  ==============================  ===============
Level  Rail  Place in r6                                  r6     Cause                            Fix                             r8
=====  ====  ===========================================  =====  ===============================  ==============================  ===============
Slice  VDD   x 100-120, y 140-160 um, bank 0 groups 2, 3  0.27%  Followpin rails between M5 vias  M5 at 1.35 um, was 2.7 um       0.10% (0.67 mV)
Slice  VDD   x 60-80, y 80-100 um, bank 1 groups 0, 1     0.26%  Followpin rails between M5 vias  M5 at 1.35 um, was 2.7 um       0.10% (0.73 mV)
Slice  VDD   x 20-40, y 140-160 um, bank 1 groups 2, 3    0.24%  Followpin rails between M5 vias  M5 at 1.35 um, was 2.7 um       0.08% (0.59 mV)
Slice  VSS   x 60-80, y 80-100 um, core_clk root buffer   0.36%  Followpin rails between M5 vias  M5 at 1.35 um, was 2.7 um       0.13% (0.90 mV)
Slice  VSS   x 100-120, y 140-160 um, bank 0 groups 2, 3  0.33%  Followpin rails between M5 vias  M5 at 1.35 um, was 2.7 um       0.11% (0.77 mV)
Slice  VSS   x 60-80, y 140-160 um, bank 1 groups 0, 1    0.28%  Followpin rails between M5 vias  M5 at 1.35 um, was 2.7 um       0.11% (0.79 mV)
Top    VDD   x 360-380, y 260-280 um, ``g_slice[3]``      1.74%  Slice current at pin middle      M7 pair at pin middle, M9 2 um  1.33% (9.29 mV)
Top    VDD   x 100-120, y 260-280 um, ``g_slice[1]``      1.70%  Slice current at pin middle      M7 pair at pin middle, M9 2 um  1.28% (8.99 mV)
Top    VDD   x 360-380, y 100-120 um, ``g_slice[2]``      1.64%  Slice current at pin middle      M7 pair at pin middle, M9 2 um  1.24% (8.66 mV)
Top    VSS   x 100-120, y 260-280 um, ``g_slice[1]``      1.62%  Slice current at pin middle      M7 pair at pin middle, M9 2 um  0.99% (6.94 mV)
Top    VSS   x 100-120, y 100-120 um, ``g_slice[0]``      1.58%  Slice current at pin middle      M7 pair at pin middle, M9 2 um  1.08% (7.59 mV)
Top    VSS   x 360-380, y 100-120 um, ``g_slice[2]``      1.52%  Slice current at pin middle      M7 pair at pin middle, M9 2 um  1.23% (8.59 mV)
=====  ====  ===========================================  =====  ===============================  ==============================  ===============

Inside the slice, the logic of a channel draws its current through the 18 nm
followpin rails to the via stacks under the M5 straps. With M5 at 2.7 um the
longest rail run, half that pitch, set most of the drop, at the
``clkbuf_1_0__f_core_clk`` buffer (72.8, 81.0) um in the channel between
bank 1's macro pairs and at the channel tops of bank 0's groups 2 and 3. M5
now runs at 1.35 um (``flow/horntail_slice/pdn.tcl``). Moving the slice's
clock buffers out of the channels was tried as well and taken back
(``runs/closure_r7.rst``), so in r8 the same buffer is still the slice's
worst cell on VSS, at a third of its r6 drop.

At the top, the sign-off draws each slice's current at the middle of its M6
supply pins. In r6 that line lay 0.96 um from the nearest M7 strap, so the
pin itself took about 3 mV. A pair of M7 straps 0.2 um apart now straddles
the line (``flow/horntail/pdn.tcl``), M9 runs as 2 um straps on a 6.25 um
pitch with two of each rail under every pad, and the slice's M6 pins run at a
2.7 um pitch. The present outline also moved each slice's current point one
bin west (to x = 97.6 and 358.6 um), so the r6 bins of the top hold no
terminal in r8. The r8 column gives the top's drop at the same instance's
point instead.

Both levels added
=================

Top drop at each slice
----------------------

A cell inside a slice sees the slice's own drop plus the top's drop at the
slice's supply pins. The top's drop at each instance is the worst over the
points at which the analysis draws that instance's current, as below.

==============  ======  ======  ======  ======
Instance        r6 VDD  r6 VSS  r8 VDD  r8 VSS
==============  ======  ======  ======  ======
``g_slice[0]``  1.562%  1.580%  1.087%  1.084%
``g_slice[1]``  1.704%  1.622%  1.284%  0.992%
``g_slice[2]``  1.636%  1.517%  1.237%  1.227%
``g_slice[3]``  1.744%  1.449%  1.328%  1.338%
==============  ======  ======  ======  ======

Clock buffers and inverters
---------------------------

``make check-ir-hier`` (``scripts/ir_hier.py``) adds, for every clock buffer,
inverter and clock gate that a clock port reaches, the drop at the cell to the
top's drop at its slice, on both rails. A slice's cells are counted in each of
the four instances, and the top's own cells with the top's drop alone. The
limit is 1.6% at the virus power, and 2.4% for the slice's worst cell of any
kind. The worst sums of each instance and rail are given below, with the
slice's worst clock cell named under the table.

==============  ====  ===========  =============  ===========  =============
Instance        Rail  r6 any cell  r6 clock cell  r8 any cell  r8 clock cell
==============  ====  ===========  =============  ===========  =============
``g_slice[0]``  VDD   1.835%       1.835%         1.191%       1.191%
``g_slice[1]``  VDD   1.977%       1.977%         1.389%       1.389%
``g_slice[2]``  VDD   1.910%       1.910%         1.342%       1.342%
``g_slice[3]``  VDD   2.018%       2.018%         1.432%       1.432%
``g_slice[0]``  VSS   1.937%       1.937%         1.212%       1.212%
``g_slice[1]``  VSS   1.979%       1.979%         1.120%       1.120%
``g_slice[2]``  VSS   1.874%       1.874%         1.355%       1.355%
``g_slice[3]``  VSS   1.806%       1.806%         1.466%       1.466%
Top             VDD   \-           0.645%         \-           0.414%
Top             VSS   \-           0.907%         \-           0.507%
==============  ====  ===========  =============  ===========  =============

In r6 the slice's worst clock cells sat at its own worst drop on each rail
(``clkbuf_0__08822_`` on VDD and the core_clk root buffer
``clkbuf_1_0__f_core_clk`` on VSS), so each clock-cell sum equals the
slice's sum, and all eight missed the 1.6% limit. The check covered 1,683
clock cells. In run r8 the worst are ``clkbuf_1_0__f_core_clk`` on VDD and
the same buffer on VSS, which is again at the slice's worst drop on both
rails, and the check reads as follows.

.. code-block:: text

         Net  Kind              Top %  Slice %   Sum %  Limit %  Where
   pass  VDD  slice             1.087    0.105   1.191      2.4  g_slice[0].u_slice
   pass  VDD  clock cell        1.087    0.105   1.191      1.6  g_slice[0].u_slice/clkbuf_1_0__f_core_clk
   pass  VDD  slice             1.284    0.105   1.389      2.4  g_slice[1].u_slice
   pass  VDD  clock cell        1.284    0.105   1.389      1.6  g_slice[1].u_slice/clkbuf_1_0__f_core_clk
   pass  VDD  slice             1.237    0.105   1.342      2.4  g_slice[2].u_slice
   pass  VDD  clock cell        1.237    0.105   1.342      1.6  g_slice[2].u_slice/clkbuf_1_0__f_core_clk
   pass  VDD  slice             1.328    0.105   1.432      2.4  g_slice[3].u_slice
   pass  VDD  clock cell        1.328    0.105   1.432      1.6  g_slice[3].u_slice/clkbuf_1_0__f_core_clk
   pass  VDD  top clock cell    0.414    0.000   0.414      1.6  clkbuf_leaf_14_core_clk_tap_south
   pass  VSS  slice             1.084    0.128   1.212      2.4  g_slice[0].u_slice
   pass  VSS  clock cell        1.084    0.128   1.212      1.6  g_slice[0].u_slice/clkbuf_1_0__f_core_clk
   pass  VSS  slice             0.992    0.128   1.120      2.4  g_slice[1].u_slice
   pass  VSS  clock cell        0.992    0.128   1.120      1.6  g_slice[1].u_slice/clkbuf_1_0__f_core_clk
   pass  VSS  slice             1.227    0.128   1.355      2.4  g_slice[2].u_slice
   pass  VSS  clock cell        1.227    0.128   1.355      1.6  g_slice[2].u_slice/clkbuf_1_0__f_core_clk
   pass  VSS  slice             1.338    0.128   1.466      2.4  g_slice[3].u_slice
   pass  VSS  clock cell        1.338    0.128   1.466      1.6  g_slice[3].u_slice/clkbuf_1_0__f_core_clk
   pass  VSS  top clock cell    0.507    0.000   0.507      1.6  clock_trunk_channel_1
   hierarchical IR: PASS, 0 misses over 4 slices and 1735 clock cells on both rails, at 0.7 V; worst slice 1.47% against 2.4%, worst clock cell 1.47% against 1.6%

Current through the bumps
=========================

Each bump feeds its own rail's M9 straps under its 16 um pad. The sign-off
gives the analysis a source rectangle centred on every feed point (2 um
square in r8, 4 um square in r6), and the analysis holds at the supply every
M9 node inside a rectangle or on its edge. ``scripts/bump_currents.py`` takes
exactly those nodes, from the rectangles in the run's ``ir/NET.tcl``, and
adds for each bump the current of every segment of the rail's solution
(``ir/NET.current.csv``) from one of its held nodes to a node that is not
held. The held nodes are the highest (VDD) or lowest (VSS) of their rail, so
each of these segments carries current out of the bump. The rule was read
from the r8 solution, in which segments between two held nodes carry at most
3.3 nA, and leaving out the nodes on the edges loses 5.6% of the VDD current.

The feed points are those of ``[power] sources`` in the top's configuration,
which must be the one the run used, and the bump pattern is that of the
Horntail-SF Snoop Filter Specification, section 8.4. The check fails if a feed
point is not a source of the run or holds no node, if a source of the run is
no feed point, or if a file is missing or a line cannot be read. It passes
only if each rail's bumps add up to the rail's current at the run's power
within 0.5%. Its result on r8 is below.

.. code-block:: text

   make check-bump-currents
   bump currents: PASS, VDD 32 bumps 422.0 mA (0.00% from the rail's 422.0 mA), 1.33 to 35.18 mA, most at (85, 276); VSS 31 bumps 422.0 mA (0.00% from the rail's 422.0 mA), 2.37 to 40.35 mA, most at (85, 126)

The rail figures of both runs are below, and the current of every bump is
tabulated in the Horntail-SF Integration Notes, section 6.2.

====  =====  ========  ================  ========  ================
Rail  Bumps  r6 total  r6 range          r8 total  r8 range
====  =====  ========  ================  ========  ================
VDD   32     421.9 mA  1.35 to 37.00 mA  422.0 mA  1.33 to 35.18 mA
VSS   31     421.9 mA  2.28 to 34.62 mA  422.0 mA  2.37 to 40.35 mA
====  =====  ========  ================  ========  ================

In r8 the bumps of columns 1 and 7 (x = 85 and 385 um), nearest the middle
of the slices where the analysis draws each slice's current, carry 20.6 to
40.4 mA each above the south strip, and the bumps over the spine and along
the die's edges carry 1.3 to 10.4 mA. The largest is 40.35 mA, through the
VSS bump at x = 85 um, y = 126 um. Neither the technology LEF of the ASAP7
kit nor the specification states a current limit for a bump or for M9, and
the sign-off limits hold none, so no bump current is judged against a limit.

The r6 figures were computed with the feed points of that run, centred 2 um
east of the column for VDD and 4 um west for VSS on 4 um straps.

Not covered
===========

The analysis is static and leaves out the parts below, so its figures are
not a bound on the drop in operation.

* Dynamic drop. The solution uses the mean power over the virus window, so
  the drop of a single cycle, clock edges and the start of the virus after
  idle cycles are not analyzed.
* Decoupling. Decap and filler cells carry no current in the solution and
  lend no charge, so their effect on dynamic drop is not measured.
* The package and the bumps. Each feed point is held at the supply, so the
  resistance and inductance of the bumps, the package and the board are left
  out.
* The slices at the top. Each instance is a current at the middle of each of
  its M6 supply pins, so the top does not see the slice's own distribution of
  current, and the sums of the two levels add the top's worst point at an
  instance to the slice's worst cell wherever that cell sits.
* Typical-only macro views. The kit's SRAM views have one typical corner,
  and their power is the same for both sizes. The analysis adds the
  specification's estimates of the active power (3.2 mW per 256x128 macro,
  1.8 mW per 256x64 macro) to the views' own figure, so every macro figure,
  and the drop that depends on it, is an estimate.
* Other corners and modes. Only the functional mode at TT is solved, and
  scan shift and MBIST are not.
* Current density. The sign-off writes the segment currents but does not
  judge them against electromigration limits, and no project check does.
