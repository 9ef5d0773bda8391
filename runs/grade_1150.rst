==============================================================
g1150: the 1150 MHz grade, starting point, plan and trials
==============================================================

The 1150 MHz grade implements release 1.1 afresh at both levels for a core
period of 869 ps (specification, section 14). This record gives the
starting point, the plan written before the first layout, and each trial.

1. Starting point
=================

The starting point is release 1.1 as run r11 built it at ``7ec1a44``: the
slice of variant ``base`` and the top after the error interrupt ECO
(``irq``), timed with the grade's constraints (``constraints/*_1150_*.sdc``)
at 0.869 ns. Nothing was laid out again for it.

1.1 Sign-off's slack check
--------------------------

``signoff run signoff/horntail_slice_1150.toml --only slack`` on the
release's slice (``-D layout=`` its ``base`` variant):

.. code-block:: text

   fail setup/func/SS: -0.053455 ns (at least 0), lane_line[2] to g_bank[0].u_bank.u_queue.needed[26]$_SDFFE_PP0P_/D; 1556 of 16696 endpoints miss, by 26.06 ns in all
   fail setup/mbist/SS: -0.053455 ns (at least 0), lane_line[2] to g_bank[0].u_bank.u_queue.needed[26]$_SDFFE_PP0P_/D; 1299 of 14582 endpoints miss, by 20.94 ns in all
   figures: period_ns=0.869 setup_slack_ns=-0.053455 hold_slack_ns=0.010779

The same check on the top after the ECO (``signoff/horntail_1150.toml``
with ``-D layout=`` its ``irq`` variant and the release's slice views)
times the slices by their released views:

.. code-block:: text

   fail setup/func/SS: -0.033132 ns (at least 0), u_crossbar.g_lane[3].u_arbiter.lane_line[18]$_SDFFE_PP0P_/QN to g_slice[3].u_slice/lane_line[18]; 502 of 16016 endpoints miss, by 3.864 ns in all
   fail min_period/func/SS: -0.058668 ns (at least 0), g_slice[0].u_slice/core_clk; 4 of 4 endpoints miss, by 0.2347 ns in all
   pass hold/func/FF 0.011625 ns (at least 0), lookup_valid[1] to g_port[1].u_ingress.slot_busy[10]$_SDFF_PP0_/D
   figures: period_ns=0.869 setup_slack_ns=-0.033132 hold_slack_ns=0.011625

The minimum period of the slice's view (927.7 ps) is the released slice's
own worst path, and the crossbar paths end on the slice's lane pins, whose
setup arc in the view holds the slice's entry stage.

1.2 Path classes
----------------

``make timing-classes`` (``scripts/path_classes.tcl``) reads the netlists
and parasitics of r11's whole runs. Each endpoint falls into the class of
its worst path, and the classes add up to the timer's own count and TNS.
The slice alone, func mode, at 0.869 ns, slack in ps:

================  ======  =======  =======  =======  =======
Class             Setup   Failing  TNS      Hold SS  Hold FF
================  ======  =======  =======  =======  =======
Entry stage       -55.3   527      -10,182  +30.3    +13.6
Issue stage       -43.3   890      -15,143  +82.8    +10.8
Macro to compare  -28.3   4        -41      +151.8   \-
MBIST collar      -45.4   25       -266     +56.3    +10.9
Reset             -21.4   7        -56      +61.5    +40.5
Result to pin     -6.9    1        -7       +108.9   +44.2
Scan chain        +191.5  0        0        +38.3    +13.8
Other             -53.3   134      -2,204   +72.1    +24.9
All               -55.3   1,588    -27,899  +30.3    +10.8
================  ======  =======  =======  =======  =======

The entry stage fails from the lane inputs, whose budget of 250 ps is the
top side's own delay and does not shrink with the period, so the stage
loses the whole 83 ps. 802 of the issue stage's 890 failing endpoints are
the merge write-back (``row`` to ``macro_wdata``). The macro's own clock to
output (218 ps at SS) starts the macro to compare paths.

The flat top (both levels linked, the top after the ECO), func mode:

======================  ======  =======  =======  =======  =======
Class                   Setup   Failing  TNS      Hold SS  Hold FF
======================  ======  =======  =======  =======  =======
Port inputs             -12.6   299      -1,189   +24.7    +10.9
Port outputs            +19.8   0        0        +94.9    +23.7
Back-invalidation       +25.6   0        0        +63.3    +18.6
Crossbar and lanes      -31.6   406      -3,931   +90.8    +38.2
Result merge            +25.3   0        0        +79.6    +33.2
MBIST collar            +7.1    0        0        +56.3    +18.0
Reset                   +15.7   0        0        +41.2    +17.6
Slice entry stage       +42.0   0        0        \-       \-
Slice result to pin     +135.1  0        0        +110.8   +48.2
Slice macro to compare  -17.4   4        -70      +162.7   \-
Slice issue stage       -43.3   3,752    -62,073  +82.8    +10.8
Slice, other            -53.3   1,005    -13,389  +72.1    +24.9
Other                   -29.4   8        -124     +39.5    +17.3
All                     -53.3   5,474    -80,776  +24.7    +10.8
======================  ======  =======  =======  =======  =======

Inside the top, the slice's entry stage keeps +42 ps, because the lanes
reach the slice's pins well inside the 250 ps that the slice's own
constraints allow. Nothing fails at FF, setup or hold. The worst port
endpoints, setup at SS and hold at FF in ps:

===================  ============================================  ======  =====
Port                 Register at SS                                Setup   Hold
===================  ============================================  ======  =====
``lookup_tag[10]``   ``g_port[1].u_ingress.input_tag[2]``          -12.6   +20.4
``lookup_addr[59]``  ``g_port[1].u_ingress.input_entry[20]``       -10.5   +23.6
``lookup_valid[6]``  ``g_port[6].u_ingress.input_entry[0]``        -7.7    \-
``lookup_valid[1]``  ``g_port[1].u_ingress.slot_busy[10]`` (hold)  +113.4  +10.9
``lookup_ready[6]``  reset synchronizer                            +15.7   +29.7
``result_presence``  ``u_result_merge``                            +19.8   +66.4
===================  ============================================  ======  =====

276 port input bits fail setup at SS, all of them ``lookup_*`` (179 of
``lookup_addr``, 53 of ``lookup_tag``, 21 of ``lookup_opcode``, 15 of
``lookup_agent`` and 8 of ``lookup_valid``). The worst port input hold at
FF, +10.9 ps, is on another register of the same ingress than the worst
setup, and the register that misses setup worst keeps +20.4 ps of hold.

1.3 Drop at the grade's power
-----------------------------

The slice's own drop at the grade's power comes from ``signoff run
signoff/horntail_slice_1150.toml --only ir`` on the release's slice, with
the virus at 869 ps: 73.4 mW, and 0.115% (VDD) and 0.140% (VSS), the worst
at the slice's first-level clock buffer ``clkbuf_1_0__f_core_clk``.

A top run with ``--only ir`` takes each slice's power from the slice's
passing whole run. Two trial configurations that pointed at runs which the
sign-off did not take left the slices at 6.3 mW or at zero (die power 55
and 30 mW) and were discarded. The third (``build/trials``, generated from
``signoff/horntail_1150.toml`` with no slice report and ``macro_mw = {
horntail_slice = 73.4 }``) gives a die power of 323 mW:

.. code-block:: text

   drop/VDD 1.4524 % (at most 1.9), 10.2 mV at g_slice[3].u_slice (358.56, 275.498)
   drop/VSS 1.4636 % (at most 1.9), 10.2 mV at g_slice[3].u_slice (358.542, 275.114)

``make check-ir-hier`` on that run and the slice's:

.. code-block:: text

   MISS  VSS  clock cell        1.464    0.140   1.604      1.6  g_slice[3].u_slice/clkbuf_1_0__f_core_clk
   hierarchical IR: FAIL, 1 misses over 4 slices and 1736 clock cells on both rails, at 0.7 V; worst slice 1.60% against 2.4%, worst clock cell 1.60% against 1.6%

At 1.25 times the virus that is 2.005% against 2%. The slices' drop (1.60%
against 2.4%) passes. The top's share at the slice's pins, 1.46%, is most of
the clock cell's figure.

2. Plan
=======

The plan was written before the first layout of the grade. Each change is
judged at placement or global route, and detailed routing starts only once
placement shows no overflow and timing nearly met.

2.1 Synthesis and Vt
--------------------

Both levels are synthesized at 869 ps from the grade's constraints, so
that synthesis spends SLVT and restructures the logic where the period
needs it, as it did at 952 ps with 3.1% SLVT. The flow's repair may use
SLVT as before. The share is reported per level at synthesis and after
routing, and for both levels together by the project's check, against the
limit of 28%. The first trial changes nothing else, so that it shows what
the released flow gives at the grade.

2.2 The slice
-------------

- Entry stage (lane inputs to the request queue): synthesis at the grade
  and Vt swap first. If it still misses, the lane input budget is measured
  on the grade's top, where the lanes arrive well inside 250 ps, and the
  slice's constraint takes the measured delay with margin. The
  specification then says so.
- Issue stage and merge write-back: synthesis, sizing and SLVT.
- Macro to compare: the compare logic is placed beside the macros' pins
  on their left edges, and the path is sized and swapped to SLVT. The
  macro's 218 ps clock to output cannot change.
- MBIST collar and reset: sizing. The MBIST enable and the reset are
  inputs of the slice with the top side's budgets and are judged in the
  flat top as well.

2.3 The top
-----------

- Crossbar and lanes: synthesis, sizing and SLVT.
- Port inputs. Their window at the grade is 275 ps inside the die (869 less
  565 and 29 of uncertainty), 29 ps less than released, and hold at FF
  leaves them +10.9 ps. Three changes together: the port registers stay
  in the south strip next to their pins, so that the data path is the
  input buffer and one wire; the port registers' clock is taken later than
  the reference register's by a few picoseconds, which the sign-off allows
  up to 30 ps from the mean, and each skewed register is listed with its
  hold in every mode; and the ECO stage's port input hold target of 20 ps,
  which adds delay on the setup side, is reviewed against the hold that the
  flat check needs (4 to 6 ps worse inside a block than alone).
- Port outputs and back-invalidation keep margin at the grade and are
  watched only.

2.4 Drop
--------

At 1.05 GHz, r11's clock cells drop 1.47% at the virus power with both
levels added, against 1.6% (2% at 1.25 times the virus). At the grade
power scales by about 1.095, which gives about 1.61% before any SLVT is
added. The worst clock cell is the slice's root buffer at its VSS hot
spot. Fixes in order: spread the slice's root and first-level clock buffers
away from the hot spot, then add straps or vias over it in a grid of the
grade's own, since the 1.05 GHz grade's grid stays as released. No fix may
give back timing.

2.5 RTL
-------

No RTL change is planned. One comes only with a report that shows a path
the layout cannot close, as a patch of the grade's own beside
``eco/irq``, with every latency target kept and the function checks run
on it.

2.6 Changes after the review
----------------------------

The review of this plan and of trial g1 (section 5) changed it as follows.

- Pins are placed from release 1.1's views at both levels, and
  ``make check-grade-pins`` is read before any route (R1).
- The slice is closed first, the top is synthesized against the routed
  slice's views, and its ports are judged after its tree (R2, R11).
- Port classes are judged only by the sign-off's slack check and by flat
  timing on the routed top after its ECO stage (R3, G2).
- The port input window is regained first by trimming hold padding on port
  input paths to a hold target taken from flat timing at FF, in the flow's
  repair and in the ECO stage, and only then by a later clock at the port
  registers, each listed with its hold in every mode (R4, G4).
- The fallback of measuring the slice's lane budget is dropped. The lanes
  are fixed on the top side if they miss (R5).
- A top drop counts only with each slice at its grade power (G3, R6).
  The clock-cell sum misses by 0.005 points at the starting point, and
  almost all of it is the top's share at the slice pins, so the fix must
  lower the top's drop there; a change of the top's grid is a change of
  the specification's section 8 and is decided only with a passing whole
  run of the slice (R6).
- The gate for detailed routing is global route with its overflow read
  against the release's, and the tree's timing from ``4_1_cts`` (R7, R10).

3. Trials
=========

Each trial is listed with its change, its reason and its figures. Timing
is at SS in ps. The flow's figures are its own timer's, and the sign-off's
come from ``signoff run --only slack``.

3.1 g1: the released flow at the grade
--------------------------------------

Both levels were synthesized at 869 ps and placed by the released flow,
with nothing else changed. Synthesis met 869 ps on the slice with 4 ps to
spare by its estimate, at 7.9% SLVT, and missed it by 86 ps on the top
(from the reset synchronizer to ``lookup_ready[3]``), at 2.9% SLVT. Placed
with ideal clocks, the slice read +41.7 setup and 9.6% SLVT, and the top
+27.4 and 5.4%. A route of the slice was started and stopped in clock tree
synthesis, before any detailed route, for the review below.

The review of the plan and of g1 (section 5) found that the pin placer had
moved 29 of the slice's pins by 0.288 um and 53 of the top's (channel 2 by
10.5 um, and ``irq`` to the south edge), that the top had been synthesized
and placed against views of the placed slice, and that ideal clocks cannot
judge the port classes. g1's top was discarded.

3.2 g2: release pins, slice routed first
----------------------------------------

Change: every pin of both levels is placed at release 1.1's coordinates
(``flow/grade_1150``, from ``scripts/release_pins.py``) at the floorplan
and again before global placement. The slice was routed first, and the top
was synthesized and laid out against the routed slice's views.

==========================  ===========================  ===========================
Figure                      Slice                        Top, after its ECO stage
==========================  ===========================  ===========================
After the tree (flow)       +2.9, hold +15.1             \-
Global route (flow)         +12.4, overflow 274          \-
Routed (flow)               +17.2, hold +1.3             -9.1, hold +2.5
Sign-off setup              +25.6, none failing          -12.2, 45 failing, TNS -126
Sign-off hold               +1.3, ``mbist_addr`` at FF   +3.7
Routing violations          0                            0
SLVT share                  6.2%                         11.0% (7.2% in all)
Pins against release 1.1    238 equal                    938 equal
==========================  ===========================  ===========================

The released slice read +12.8 and an overflow of 259 at global route.

The slice's global route overflowed on 274 gcell edges, most on M3 at the
macro channels, as the released slice did with 259 before it routed clean,
so detailed routing was started on that precedent rather than at zero
overflow. It routed with no violation.

The top's sign-off fails only on port inputs:

.. code-block:: text

   fail setup/func/SS: -0.012218 ns (at least 0), lookup_valid[1] to g_port[1].u_ingress.input_entry[3]$_DFFE_PP_/D; 45 of 16016 endpoints miss, by 0.126 ns in all
   figures: period_ns=0.869 setup_slack_ns=-0.012218 hold_slack_ns=0.0037

Flat timing of both levels by path class (``make timing-classes`` on the
two ``--only slack`` runs), func mode:

======================  =====  =======  ====  =======  =======
Class                   Setup  Failing  TNS   Hold SS  Hold FF
======================  =====  =======  ====  =======  =======
Port inputs             -12.2  18       -97   +5.3     +0.1
Scan chain              -9.0   4        -24   +23.2    +14.1
Crossbar and lanes      +8.8   0        0     +86.4    +37.6
Reset                   +2.6   0        0     +51.9    +20.8
Back-invalidation       +23.3  0        0     +54.6    +18.7
Slice issue stage       +25.6  0        0     +63.6    +16.9
Slice, other            +26.1  0        0     +58.6    +25.7
Port outputs            +35.3  0        0     +61.1    +19.0
Slice macro to compare  +59.9  0        0     +178.0   \-
Result merge            +62.8  0        0     +87.0    +35.0
MBIST collar            +64.3  0        0     +51.0    +15.3
All                     -12.2  22       -121  +5.3     +0.1
======================  =====  =======  ====  =======  =======

Against the starting point the slice's classes all close, and the top's
failures fall from 5,474 endpoints to 22. What stays is the port input
window (G4): setup misses by 12.2 ps while flat hold at FF is +0.1 ps on
the port inputs, and four scan-in paths of the slices miss by up to 9 ps in
func mode. The top's clock tree skew rose from 29.3 to 41.5 ps. The layout
checks pass on g2 (scan 20 of 20 chains, reset X on 9 outputs, SLVT 7.2%,
clock trees, floorplan).

.. image:: pictures/horntail_slice_g2_6_final.png

.. image:: pictures/horntail_g2_6_final.png

3.3 g2: whole runs of both levels
----------------------------------

``signoff run`` whole on g2's slice and then on its top, both with
``--record``, and the project's checks on the grade
(``GRADE_1150_CHECK_ARGS``), in the working tree at ``27bae05``. The
slice's first whole run (1,444 s) failed only the record check, since
``runs/signoff.csv`` held no rows of the grade, and was run again with
``--record`` (1,116 s) before the top's (2,856 s).

.. code-block:: text

   SIGNOFF PASS horntail_slice_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS -0.012218 ns (at least 0), lookup_valid[1] to g_port[1].u_ingress.input_entry[3]$_DFFE_PP_/D; 45 of 16016 endpoints miss, by 0.126 ns in all
   SIGNOFF FAIL horntail_1150 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks on g2:

.. code-block:: text

   scan shift       pass           slice 4 of 4 chains shift 7792 flops with the traced length and parity; top 20 of 20 chains shift 38853 flops with the traced length and parity
   reset X          pass           RTL 9 control outputs known for 400 core cycles after reset; netlist 9 control outputs known for 400 core cycles after reset
   SLVT share       pass           7.2% of 235150 placed cells (4 partitions and the top) against 28%
   clock tree       pass           slice every register clocked, skew core_clk 23.0 ps (354 tree cells, SPEF); top every register clocked, skew core_clk 41.5 ps, ahb_clk 14.7 ps (447 tree cells, SPEF)
   floorplan        pass           slice 0 misses of 18 targets; top 0 misses of 18 targets
   flat timing      FAIL           2 of 9 mode and corner runs, worst setup -12.2 ps (func SS), hold 0.1 ps (func FF)
   hierarchical IR  FAIL           1 misses over 4 slices and 1881 clock cells on both rails, at 0.7 V; worst slice 1.61% against 2.4%, worst clock cell 1.61% against 1.6%
   bump currents    pass           VDD 32 bumps 462.9 mA (0.00% from the rail's 462.9 mA), 1.48 to 38.57 mA, most at (85, 276); VSS 31 bumps 462.9 mA (0.00% from the rail's 462.9 mA), 2.67 to 44.24 mA, most at (85, 126)

The grade against release 1.1, the worst over every mode at SS, TT and FF:

==================================  ====================  ====================
Figure                              Release 1.1 (r11)     Grade, g2
==================================  ====================  ====================
Slice verdict                       PASS, 28 checks       PASS, 28 checks
Slice setup, hold                   +29.5 ps, +10.8 ps    +25.6 ps, +1.3 ps
Top verdict                         PASS, 30 checks       FAIL, slack only
Top setup, hold                     +14.0 ps, +11.6 ps    -12.2 ps, +3.7 ps
Flat timing, setup and hold         +16.4 ps, +10.8 ps    -12.2 ps, +0.1 ps
Slice virus power (TT)              67.1 mW               73.6 mW
Top virus power (TT), slices in     295.5 mW              324.0 mW
Top drop, VDD and VSS               1.33%, 1.34%          1.46%, 1.47%
Slice drop, VSS                     0.13%                 0.14%
Worst clock cell, both levels       1.47% (1.6%)          1.61% (1.6%)
SLVT share, slice, top, all         1.9%, 7.5%, 3.1%      6.2%, 11.0%, 7.2%
Top clock skew, latency (sign-off)  22.6 ps, 459 ps       35.9 ps, 449 ps
Lines and branches, top             99.0%, 98.7%          99.0%, 98.7%
Mutants caught, top                 29/30, 19/20          29/30, 18/20
Bump current per rail               422.1 mA              462.9 mA
Cells, slice and top placed         46,401 and 50,248     46,615 and 48,690
==================================  ====================  ====================

The virus drop maps of g2's whole runs (``make ir-maps`` on them) show the
top's hot spots at the slices' supply pins, the worst at ``g_slice[3]``
(10.27 mV, 1.47%, at x 340 to 360 um and y 260 to 280 um), and the slice's
among the macros near its north edge (0.98 mV on VSS):

.. image:: pictures/horntail_g2_virus_ir_VSS.png

.. image:: pictures/horntail_g2_virus_ir_VDD.png

.. image:: pictures/horntail_slice_g2_virus_ir_VSS.png

.. image:: pictures/horntail_slice_g2_virus_ir_VDD.png

``make handoff-1150`` wrote g2's views, and ``make check-views`` with
``VIEWS_HANDOFF=build/handoff_1150`` passed on them:

.. code-block:: text

   liberty views: PASS, 3 corners
   handoff sdc: PASS, 8 files read without sourcing any file

The items that stay open are listed in ``signoff/pending`` for the grade's
top: the two setup items of the sign-off, flat timing and the clock-cell
drop of both levels.

3.4 Port input trim on g2
-------------------------

Change: a stage after the top's ECO stage, for the grade alone
(``flow/scripts/port_trim.tcl``, ``make trim-1150``). Each port input path
under its setup target at SS has its cells swapped, one at a time, for
another size or threshold voltage of their own function, and its hold
buffers taken out. A change is kept only where the endpoint gains setup, the
hold slack through the changed cell stays at the floor or where it was, no
upstream path loses setup, and neither worst slack of the design gets worse.
The stage then legalizes the changed cells and routes their nets again, as
the ECO stage does.

The first version, with a setup target of 6 ps (18 ps into a slice) and a
hold floor of 11 ps in the stage's own timer, took g2's top from -9.05 to
+2.31 ps there, with 31 swaps, no hold buffer removed and no routing
violation. The sign-off's slack check (``--only slack``) then read:

.. code-block:: text

   fail setup/func/SS: -0.008872 ns (at least 0), scan_in[9] to g_slice[2].u_slice/scan_in[1]; 24 of 16016 endpoints miss, by 0.04705 ns in all
   figures: period_ns=0.869 setup_slack_ns=-0.008872 hold_slack_ns=0.003276

The lookup inputs now missed by at most 2.6 ps, against -12.2 before. The
sign-off reads port inputs up to 5 ps worse than the stage's timer, since
its mean clock arrival, which the budgets count from, falls on a register
about 10 ps later at SS, and it reads the three scan inputs of
``g_slice[2]`` 10 to 16 ps worse. Their ports lie on the die's west edge and
their pins 262 um away, and a repeater chain of four BUFx12f cells carries
them in 125 ps. The targets were raised to 10 and 25 ps and the floor
lowered to 7.5 ps, which flat timing's port hold (up to 2.4 ps worse than the
stage's timer) leaves at about 5 ps.

Two ideas failed and were taken out. Rebuilding the scan input chains with
evenly spaced repeaters and wide wires left the new repeaters to the
legalizer, which moved those of ``g_slice[3]`` far off the line, and the
worst path fell to -138 ps after routing. Wide wires alone gained 0.6 ps.
Swaps to cells of many times the area (a BUFx24 for a BUFx4) lost up to
8 ps after routing, because the legalizer moved them, so a swap may now at
most grow a cell 2.5 times. Each pass times its swaps on the old wires, so
the stage runs three passes, each on the last one's routed result.

3.5 g3: slice clock buffers on VSS stacks
-----------------------------------------

Change: a post-tree hook of the grade's slice
(``flow/grade_1150/horntail_slice_cts_post.tcl``) moves every clock buffer
of 10x and up along its row, by less than one strap pitch, so that it sits
just east of a VSS M5 strap.

Reason: the slice's worst clock cells were root buffers of gated clocks at
the north ends of the macro channels. There the last VSS strap stands 1.1 um
from the end of the rows, the next one lies over the macro's halo with no
via stack, and the buffer's own current (32 uA for a BUFx16f) crossed
0.4 um of 18 nm rails and a stack of 20 ohm to reach M5, for 0.985 mV of
the slice's 0.98 mV worst drop. Halving the M5 pitch was tried first (trial
d1) and failed global route with 11,270 tracks of overflow. Widening the
VSS straps alone (d3) left the grid without VDD straps. Both were
discarded.

The slice's whole run, on g5's slice, which is g3's built again (section 3.8):

.. code-block:: text

   fail hold/func/FF: -0.000729 ns (at least 0), mbist_addr[6] to g_bank[0].u_bank.g_group[2].u_group.u_sram.g_256x128.u_macro/addr_in[6]; 2 of 16696 endpoints miss, by 0.001303 ns in all
   SIGNOFF FAIL horntail_slice_1150 (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's drop fell from 0.141% to 0.104% of the supply, and its worst
clock cell is now a leaf BUFx24 (``clkbuf_leaf_1_core_clk``). Setup rose to
+34.5 ps. Hold at FF fails by 0.7 ps on two MBIST address inputs of one
macro, whose clock now comes from the moved ``clkbuf_0__08822_``. The flow
read that hold as +2.1 ps after routing, against its repair margin of
15 ps, and g2 had +1.3 ps on the same inputs. SLVT rose from 6.2% to 9.5%
of the slice's cells.

The top was synthesized and laid out again against g3's slice views. Its
routed timing came out much worse than g2's: -31.9 ps from the flow and
-73.7 ps after the ECO stage, because the flow's hold repair had put up to
100 ps of buffers on the shared part of the port input paths, after the mux
that joins the lookup inputs. The trim stage therefore pads the side
branches of a mux before it takes out a buffer after it, and before it
swaps a cell on a trunk it pads the registers that limit that cell's hold
while they have 40 ps of setup. Its three passes took the top's own timing
to -8.1, -4.9 and -4.8 ps (362, 57 and 2 swaps, 12 buffers removed, 27
pads), with 0 routing violations.

3.6 g4: the flow's hold margin at the top lowered
-------------------------------------------------

Change: the top's ``HOLD_SLACK_MARGIN`` at 5 ps in place of 15, so that the
flow's repair pads port inputs less and the ECO stage adds what hold still
needs at the pin with the most setup room. The ECO stage's top read -54.1
ps, and the trim stage's passes -8.1 and -8.0 ps, worse than g3. The change
was discarded.

3.7 g5: the final layout
------------------------

g5 is g3 built again by ``make layout-1150`` from the committed sources,
with the trim stage's three passes. The slice and the top's ECO stage came
out as in g3, and the trim stage ended at -4.84 ps in its own timer. The
sign-off's slack check on the top, before the whole run:

.. code-block:: text

   fail setup/func/SS: -0.00406 ns (at least 0), lookup_valid[4] to g_port[4].u_ingress.input_entry[6]$_DFFE_PP_/D; 2 of 16016 endpoints miss, by 0.00746 ns in all
   figures: period_ns=0.869 setup_slack_ns=-0.00406 hold_slack_ns=0.007276

The layout checks pass on g5:

.. code-block:: text

   scan shift horntail: PASS, 20 of 20 chains shift 38853 flops with the traced length and parity
   SLVT share: PASS, 9.6% of 235425 placed cells (4 partitions and the top) against 28%
   clock tree horntail: PASS, every register clocked, skew core_clk 22.9 ps, ahb_clk 9.8 ps (391 tree cells, SPEF)
   floorplan horntail: PASS, 0 misses of 18 targets
   netlist reset X: PASS, 9 control outputs known for 400 core cycles after reset

3.8 g5: whole runs of both levels
---------------------------------

``signoff run`` whole on g5's slice and then on its top, both with
``--record`` (``make signoff-1150-run-slice`` and ``signoff-1150-run-top``),
and the project's checks on the grade (``GRADE_1150_CHECK_ARGS``), from the
sources that ``e2e70da`` committed. The slice's run took 1,404 s at 6 cores and the
top's 2,569 s at 8. The top's run read the pending rows of g2, and its
levels check failed because the slice's report says FAIL.

.. code-block:: text

   SIGNOFF FAIL horntail_slice_1150 (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.00406 ns (at least 0), lookup_valid[4] to g_port[4].u_ingress.input_entry[6]$_DFFE_PP_/D; 2 of 16016 endpoints miss, by 0.00746 ns in all
   fail horntail_slice: build/signoff/horntail_slice_1150/report.json says FAIL
   SIGNOFF FAIL horntail_1150 (not signed off): 27 passed; failed: levels; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks on g5:

.. code-block:: text

   scan shift       pass           slice 4 of 4 chains shift 7792 flops with the traced length and parity; top 20 of 20 chains shift 38853 flops with the traced length and parity
   reset X          pass           RTL 9 control outputs known for 400 core cycles after reset; netlist 9 control outputs known for 400 core cycles after reset
   SLVT share       pass           9.6% of 235425 placed cells (4 partitions and the top) against 28%
   clock tree       pass           slice every register clocked, skew core_clk 20.6 ps (354 tree cells, SPEF); top every register clocked, skew core_clk 22.9 ps, ahb_clk 9.8 ps (391 tree cells, SPEF)
   floorplan        pass           slice 0 misses of 18 targets; top 0 misses of 18 targets
   flat timing      FAIL           2 of 9 mode and corner runs, worst setup -7.4 ps (func SS), hold 2.4 ps (func FF)
   hierarchical IR  pass           0 misses over 4 slices and 1838 clock cells on both rails, at 0.7 V; worst slice 1.57% against 2.4%, worst clock cell 1.57% against 1.6%
   bump currents    pass           VDD 32 bumps 463.4 mA (0.00% from the rail's 463.4 mA), 1.48 to 38.58 mA, most at (85, 276); VSS 31 bumps 463.4 mA (0.00% from the rail's 463.4 mA), 2.66 to 44.25 mA, most at (85, 126)

The worst paths of the final run are these. The top's worst setup path
runs from ``lookup_valid[4]`` through a BUFx24 that the trim stage swapped
in for a hold buffer, the port buffer, an AND2x6 with 18 loads, the
rebuffered select (51 loads) and the ingress register's OA222x2 (59 ps at
SS), 181 ps in all. Its budget counts from
``u_result_merge.stored_presence[791]``, clocked at 493 ps at SS, while the
port register's clock arrives at 420 ps, so OCV on the uncommon part of the
two clock paths costs the port inputs about 70 ps of their 275 ps window.
The OA222 stays at RVT because a faster one would take the hold of the
other inputs of the same mux below the floor. The second path runs from
``scan_in[8]`` to ``g_slice[2]``'s ``scan_in[0]`` (-3.4 ps), 262 um across
the die. The slice's two hold misses are the MBIST address inputs of section
3.5, and flat timing misses setup on two port outputs, ``lookup_ready[6]``
(-7.4 ps) and ``lookup_ready[0]`` (-5.7 ps), which the sign-off's top run
passes with its own mean clock arrival.

.. code-block:: text

   flat:     lookup_ready[6] (output)              708.04  715.46   -7.41 (VIOLATED)
   flat:     lookup_ready[0] (output)              708.04  713.74   -5.70 (VIOLATED)
   sign-off: slack max setup -0.004060 g_port[4].u_ingress.input_entry[6]$_DFFE_PP_/D lookup_valid[4]
   sign-off: slack max setup -0.003400 g_slice[2].u_slice/scan_in[0] scan_in[8]
   sign-off: slack min hold -0.000729 g_bank[0].u_bank.g_group[2].u_group.u_sram.g_256x128.u_macro/addr_in[6] mbist_addr[6]

.. image:: pictures/horntail_slice_g5_6_final.png

.. image:: pictures/horntail_g5_6_final.png

The virus drop maps of g5's whole runs (``make ir-maps``) show the top's
hot spot where g2's was, at ``g_slice[3]``'s pins (10.27 mV, 1.47%), and
the slice's now at the leaf buffer ``clkbuf_leaf_1_core_clk`` (0.73 mV on
VSS) instead of the channel ends:

.. image:: pictures/horntail_g5_virus_ir_VSS.png

.. image:: pictures/horntail_slice_g5_virus_ir_VSS.png

``make signoff-1150`` then ran as one command on the same layouts, in the
working tree of ``403a48c``, in 4,007 s. With g5's rows in
``signoff/pending`` both levels end in SIGNOFF OPEN, and the record checks
pass against the figures that the runs above wrote:

.. code-block:: text

   horntail_slice   SIGNOFF OPEN   28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults
   horntail         SIGNOFF OPEN   28 passed; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults
   flat timing      FAIL           2 of 9 mode and corner runs, worst setup -7.4 ps (func SS), hold 2.4 ps (func FF)
   signoff: FAIL, 3 of 11 items failed: horntail_slice, horntail, flat timing

``make handoff-1150`` then wrote g5's views, and ``make check-views`` with
``VIEWS_HANDOFF=build/handoff_1150`` passed on them:

.. code-block:: text

   liberty views: PASS, 3 corners
   handoff sdc: PASS, 8 files read without sourcing any file

The grade against release 1.1, the worst over every mode at SS, TT and FF:

==================================  ====================  ====================  ====================  ====================
Figure                              Release 1.1 (r11)     Grade, g2             Grade, g5             Grade, g6 (final)
==================================  ====================  ====================  ====================  ====================
Slice verdict                       PASS, 28 checks       PASS, 28 checks       FAIL, hold only       PASS, 28 checks
Slice setup, hold                   +29.5 ps, +10.8 ps    +25.6 ps, +1.3 ps     +34.5 ps, -0.7 ps     +34.5 ps, +8.9 ps
Top verdict                         PASS, 30 checks       FAIL, slack only      FAIL, slack, levels   OPEN, slack only
Top setup, hold                     +14.0 ps, +11.6 ps    -12.2 ps, +3.7 ps     -4.1 ps, +7.3 ps      -3.3 ps, +7.7 ps
Top failing endpoints               0                     45                    2                     1
Flat timing, setup and hold         +16.4 ps, +10.8 ps    -12.2 ps, +0.1 ps     -7.4 ps, +2.4 ps      +4.1 ps, -0.2 ps
Slice virus power (TT)              67.1 mW               73.6 mW               73.6 mW               73.6 mW
Top virus power (TT), slices in     295.5 mW              324.0 mW              324.4 mW              324.4 mW
Top drop, VDD and VSS               1.33%, 1.34%          1.46%, 1.47%          1.46%, 1.47%          1.46%, 1.47%
Slice drop, VSS                     0.13%                 0.14%                 0.10%                 0.10%
Worst clock cell, both levels       1.47% (1.6%)          1.61% (1.6%)          1.57% (1.6%)          1.57% (1.6%)
SLVT share, slice, top, all         1.9%, 7.5%, 3.1%      6.2%, 11.0%, 7.2%     9.5%, 10.1%, 9.6%     9.5%, 10.1%, 9.6%
Top clock skew (own check)          29.3 ps               41.5 ps               22.9 ps               44.2 ps
Mutants caught, top                 29/30, 19/20          29/30, 18/20          29/30, 18/20          29/30, 18/20
Bump current per rail               422.1 mA              462.9 mA              463.4 mA              463.5 mA
Cells, slice and top placed         46,401 and 50,248     46,615 and 48,690     46,604 and 49,009     46,609 and 49,047
==================================  ====================  ====================  ====================  ====================

3.9 g6: the slice's hold repair, side branches and an early reset clock
-----------------------------------------------------------------------

g6 keeps g5's slice and top layouts up to the top's ECO stage, which
``make layout-1150`` rebuilt byte for byte, and changes the stages after
routing at both levels (specification, section 14, "Stages after
routing"). Each change comes from a path that g5's whole runs showed.

- **The slice's hold repair** (``make eco-slice-1150``,
  ``flow/scripts/eco_slice.tcl``). g5's slice missed hold by 0.7 ps at FF on
  two MBIST address inputs, which the flow had read at +2.1 ps: the flow's
  session picks the port budgets' reference register with both corners
  loaded, and the sign-off at each corner alone. The stage reads the
  partition's constraints afresh on the routed slice and buffers every path
  under 10 ps at FF in front of the input pin with the most setup room. It
  put five BUFx2 on MBIST address inputs (the stage's hold +2.1 to +10.5 ps;
  setup room 143 to 221 ps at the chosen pins) and routed them with no
  violation, in 46 s. The slice's views from it (``views_1150_eco``) differ
  from g5's in those inputs' arcs and by 0.001 in some table indices; the
  top's synthesis and flow keep g5's views, so that the top is not laid out
  again, and the trim stage, the sign-off, the checks and the hand-off read
  the new ones.
- **Side branches in the trim stage.** g5's worst top path
  (``lookup_valid[4]`` into port 4's ``input_entry[6]``) ended in an
  OA222x2 at RVT. A faster OA222 gained 20 ps of setup but took the
  endpoint's hold from 4.0 to 2.0 ps, because the mux's other inputs come
  from ``lookup_agent[14]`` through two hold buffers, whose branch had only
  15.8 ps of setup, too little for a pad. The stage now pads such side
  inputs before a swap where they have room, swaps their own buffers for a
  slower size or threshold where they have not, and tries a swap refused
  for hold again with a pad on the side branch once the faster cell has
  given that branch the room (OA222x2 to SLVT, then a BUFx2 on its A2 and
  C1 inputs). In pass 1 this made 49 side swaps and 34 pads.
- **An early clock for the reset synchronizer.** Flat timing missed on
  ``lookup_ready[6]`` and ``[0]``, which leave the core reset
  synchronizer's second stage. Its leaf buffer is among the tree's latest
  (488 ps at SS against 424 ps at the port registers in the stage's
  timer), and flat timing counts the output budgets from a slice register
  clocked earlier still. The stage first clocked that register from the net
  ahead of its leaf buffer directly (488.0 to 434.5 ps at SS): the worst
  output went from +29.1 to +57.8 ps in the stage's timer, and flat setup
  passed (+4.1 ps), but the sign-off's clocks check failed on the port
  registers' skew, 48.8 ps against its bound of 5% of the period (43.45 ps),
  since this register drives ports. The stage now gives the register a
  clock buffer of its own on that net, the fastest of nine tried whose
  arrival stays within 30 ps of the old one (BUFx3 at LVT, 459.8 ps), pads
  the hold paths from it that fall under the floor, and keeps the move only
  where the outputs gain and no setup is lost. The register is listed in
  the specification; the sign-off's slack check times its hold in every
  mode and corner.
- **Fill pushed aside.** In the third pass three fill cells had moved 0.27
  um onto a port buffer, and legalization stopped on the overlap. The stage
  now takes out fill that the edits moved and places it again with the rest.

The trim stage's passes ended at -0.30, -0.08 and -0.07 ps in their own
timer (g5: -4.84 ps), with 355, 32 and 4 swaps. The sign-off's slack check
on the top (``--only slack``) then read one endpoint under zero:

.. code-block:: text

   fail setup/func/SS: -0.003387 ns (at least 0), scan_in[8] to g_slice[2].u_slice/scan_in[0]; 1 of 16016 endpoints miss, by 0.003387 ns in all
   figures: period_ns=0.869 setup_slack_ns=-0.003387 hold_slack_ns=0.007662

A first trim run with the side pads alone left ``input_entry[6]`` at -4.4
ps in the same check, beside ``scan_in[8]`` (-3.5 ps) and two port 2
endpoints (-0.8 and -0.2 ps), and swapping the side branch's buffers alone
left ``input_entry[6]`` at -5.0 ps in the stage's timer. The retry of a
refused swap with a pad closed it (OA222x2 to SLVT: -0.1 to +8.4 ps in the
stage's timer, then +20.1 ps with its hold buffer at LVT).

3.10 g6: whole runs of both levels
----------------------------------

``make signoff-1150 SIGNOFF_RECORD=1`` ran on g6's layouts with the early
clock straight on the net ahead of the leaf. The slice's run took 23
minutes at 6 cores and ended in SIGNOFF PASS. The top's run was stopped by
the kernel for lack of memory after 884 s, while a CI dry run ran beside
it. The top's whole run was started again alone on the same layout
(``make signoff-1150-top SIGNOFF_RECORD=1``); its clocks check failed on
the port skew of section 3.9, and the run was stopped before it wrote its
figures, once the trim stage had been changed. The layout checks and the
top's whole run were then made again alone on the final layout, with the
clock buffer (``make signoff-1150-layout-checks``
and ``make signoff-1150-top SIGNOFF_RECORD=1``, 47 minutes, the top's run
at 8 cores). Both runs wrote ``runs/signoff.csv``, so their record checks
compared nothing.

.. code-block:: text

   SIGNOFF PASS horntail_slice_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.003297 ns (at least 0), scan_in[8] to g_slice[2].u_slice/scan_in[0]; 1 of 16016 endpoints miss, by 0.003297 ns in all
   PASS  clocks       24 of 24 items passed, 1086 s
   horntail         SIGNOFF OPEN   28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks on g6:

.. code-block:: text

   scan shift       pass           slice 4 of 4 chains shift 7792 flops with the traced length and parity; top 20 of 20 chains shift 38853 flops with the traced length and parity
   reset X          pass           RTL 9 control outputs known for 400 core cycles after reset; netlist 9 control outputs known for 400 core cycles after reset
   SLVT share       pass           9.6% of 235483 placed cells (4 partitions and the top) against 28%
   clock tree       pass           slice every register clocked, skew core_clk 20.6 ps (354 tree cells, SPEF); top every register clocked, skew core_clk 44.2 ps, ahb_clk 9.8 ps (391 tree cells, SPEF)
   floorplan        pass           slice 0 misses of 18 targets; top 0 misses of 18 targets
   flat timing      FAIL           3 of 9 mode and corner runs, worst setup 4.1 ps (func SS), hold -0.2 ps (func SS)
   hierarchical IR  pass           0 misses over 4 slices and 1839 clock cells on both rails, at 0.7 V; worst slice 1.57% against 2.4%, worst clock cell 1.57% against 1.6%
   bump currents    pass           VDD 32 bumps 463.5 mA (0.00% from the rail's 463.5 mA), 1.48 to 38.58 mA, most at (85, 276); VSS 31 bumps 463.5 mA (0.00% from the rail's 463.5 mA), 2.66 to 44.25 mA, most at (85, 126)

The top's own clock skew check reads 44.2 ps, against 22.9 ps in g5, from
the register clocked early; it has no limit of its own, and the sign-off's
port skew is 25.2 ps against 43.45 ps.

The worst paths of the final run: the top's setup miss is ``scan_in[8]``
into ``g_slice[2]``'s ``scan_in[0]`` (-3.3 ps; section 4). Flat setup is
+4.1 ps, on a slice's scan input, and the ``lookup_ready`` outputs are no
longer among the worst. Flat hold misses at SS by 0.2 ps on one port
input: ``lookup_valid[1]`` through its port buffer, a hold buffer, the
NAND2x2 that the trim stage's last pass swapped from RVT to SLVT for
``slot_busy[1]`` (hold through it 7.9 ps at FF in the stage's timer), the
rebuffered select and an OA222x2 into ``input_entry[41]``. Flat timing
counts the budget from a slice register clocked at 416 ps at SS, while the
port register's clock arrives at 491 ps, so the path has 75 ps less hold
at SS than at the stage's reference.

.. code-block:: text

   sign-off: fail setup/func/SS: -0.003297 ns (at least 0), scan_in[8] to g_slice[2].u_slice/scan_in[0]
   flat:     g_port[1].u_ingress.input_entry[41]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)  507.76  507.53   -0.23 (VIOLATED)
   flat:     g_slice[2].u_slice/g_bank[0].u_bank.u_occupancy.occupied[107]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R) 1236.02 1231.92    4.10 (MET)

.. image:: pictures/horntail_slice_g6_6_final.png

.. image:: pictures/horntail_g6_6_final.png

The virus drop maps of g6's runs (``make ir-maps``) are those of g5 within
0.01 points: the top's hot spot at ``g_slice[3]``'s pins (10.27 mV on VSS,
1.47%) and the slice's at ``clkbuf_leaf_1_core_clk`` (0.73 mV).

.. image:: pictures/horntail_g6_virus_ir_VSS.png

.. image:: pictures/horntail_slice_g6_virus_ir_VSS.png

``make handoff-1150`` then wrote g6's views, from the slice's hold repair
stage and the trimmed top, and ``make check-views`` with
``VIEWS_HANDOFF=build/handoff_1150`` passed on them (7 minutes for both):

.. code-block:: text

   liberty views: PASS, 3 corners
   handoff sdc: PASS, 8 files read without sourcing any file

4. Open items
=============

Four well-founded attempts have now been made on the port input window:
release pins and the slice routed first (g2, -12.2 ps on 45 endpoints), the
trim stage on g2 (-8.9 ps on 24), the trim stage with side-branch pads on
g3 and g5 (-4.1 ps on 2) and the trim stage that also slows or pads the
side branches of a mux around a swap (g6, -3.3 ps on 1). A lower hold
margin in the flow (g4) was worse. The window stays open in
``signoff/pending`` with g6's figure. Its last endpoint is ``scan_in[8]``
into ``g_slice[2]``'s ``scan_in[0]``: three SLVT BUFx12f repeaters over
262 um, already at the largest size that the trim stage allows, into a
slice input whose own path the slice pads for hold against a minimum
budget of zero, so the pin's setup arc is late. The trim stage's timer
reads it at -0.07 ps and the sign-off 3.3 ps worse, from their different
reference registers. The next step would be a minimum input budget for the
slice's scan inputs measured on the top's layout, which the specification
allows for the slice's own budgets, and a slice laid out again with it.

Flat timing misses hold by 0.2 ps at SS on one port input (section 3.10).
Its setup, which missed by 7.4 ps on two ``lookup_ready`` outputs in g5,
passes (+4.1 ps) with the reset synchronizer's early clock. Two attempts
were made on the outputs (the ECO stage's sizing to 60 ps, and the early
clock, whose first form broke the sign-off's port skew bound), and one on
this hold miss, which came with the trim's last pass. The trim stage holds
port input hold at FF in its own timer, against the top's own reference;
flat timing at SS reads those paths up to 8 ps worse. The next step would
hold port input swaps to a floor at SS that carries that offset.

The slice's hold miss of g5 is closed by its hold repair stage (g6: +8.9
ps at FF, SIGNOFF PASS), and the top's ``levels`` check passes with it.


5. Review of the plan and of g1
===============================

A reviewer with no part in the plan read sections 1 and 2 and the placed
result of g1 before any detailed route, and worked flat timing on r11's
routed netlists with the grade's constraints. Eleven findings came back.
They are rows R1 to R11 of ``doc/design_review.rst`` with their state. The
main numbers behind them come from the reviewer's own flat runs on r11's
netlists and parasitics, whose scripts are not kept in the project:

- The port input paths that miss setup carry one to five hold buffers each
  (median three), 25.6 to 145.5 ps of delay at SS (median 112.7), while
  flat hold at FF on the same endpoints is 13.5 to 29.2 ps. One BUFx4 costs
  41 ps at SS and 17 ps at FF, so trimming padding gains about 2.4 ps of
  setup per ps of hold, where a later clock gains 0.95 ps per 0.65 ps.
- Inside the top the lanes use 226 ps of the slice's 250 ps lane budget
  (244 ps without common-path credit), so the budget cannot be measured
  lower with margin.
- The slice's worst clock cell, ``clkbuf_1_0__f_core_clk``, sits in the
  channel between a mirrored macro pair, where the macros' pins face each
  other.

