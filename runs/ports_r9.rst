=====================================================
Runs r9a to r9d: port paths against flat timing
=====================================================

Flat timing across both levels kept only +0.7 ps of setup in run r8 (func,
SS), on the core reset synchronizer's output to ``lookup_ready[0]``, where
the top's own sign-off read +56.0 ps. Its hold was +9.8 ps (func, FF) on the
port input ``lookup_agent[17]`` into ``g_port[5].u_ingress``. These runs
trace the difference and fix it in the top's ECO stage
(``flow/scripts/eco_top.tcl``), on the routed top of r8. Each was judged by
``signoff run --only parasitics,slack,electrical`` on the top and
``make check-flat-timing`` against r8's slice run.

1. Where the 55 ps go
=====================

The path was timed three ways on r8's layout at func SS: by the sign-off's
timer on the top with the slice's Liberty view, by the flow's timer on the
same inputs, and by the flow's timer flat, as ``make check-flat-timing``
does. The launch clock, the data path and the parasitics of the top's nets
are the same in all three. The data arrives at 737.8 ps in the flow's timer
and 738.2 ps in the sign-off's.

.. code-block:: text

   clkbuf_leaf_145_core_clk_tap_south/Y     485.9   launch clock, late
   u_core_reset...second_stage/QN           539.7
   u_core_reset.u_reset_sync.u_bypass/Y     582.5
   rebuffer7122/Y (BUFx3, 3 loads, 21.5 fF)  631.1
   _41277_/Y (AND2x2, the ready gating)     686.5
   output766/Y (BUFx2)                      736.0
   lookup_ready[0]                          737.8   data arrival

The budget counts from the clock arrival at a reference register, the one
nearest the mean clock arrival of the registers the timer sees. The table
gives the capture side of each analysis.

========================================  =====================  ============  ===========  ========
Analysis                                  Reference register     Arrival (ps)  Common path  Slack
                                                                               credit (ps)  (ps)
========================================  =====================  ============  ===========  ========
Sign-off, top with slice view             ``u_result_merge.``    490.2, late   0            +56.0
                                          ``stored_hit[59]``
Flow's timer, top, same reference         as above               425.8, early  39.2         +31.1
Flow's timer, top, its own mean           ``stored_presence``    426.0, early  45.8         +38.0
                                          ``[407]``
Flow's timer, flat (flat timing)          ``g_slice[3]...``      417.3, early  17.2         +0.7
                                          ``entry_line[336]``
========================================  =====================  ============  ===========  ========

The 55.3 ps between the sign-off and flat timing split as follows.

- 25.2 ps lie in how the two timers take a reference register's clock. The
  sign-off's timer counts the reference's late arrival with no early derate
  and no common-path credit. The flow's timer counts its early arrival, 5%
  short on the whole tree, and credits back the part shared with the launch
  path. With the same register both ways the slack falls from 56.0 to 31.1 ps.
- 30.4 ps lie in which register is the reference. Flat timing sees the
  31,200 registers of the slices as well as the top's 7,668, so the register
  nearest the mean is a slice register under the north tap. It shares the
  trunk with the launch path only down to ``clock_trunk_entry`` (17.2 ps of
  credit against 39.2 ps under the south tap), and its early arrival is
  8.5 ps earlier.
- 0.4 ps is the delay calculation of the two timers on the data path.

The mean arrival itself moves little. At SS the slices' registers arrive
4 ps earlier on average than the top's (482.1 against 486.1 ps, late), not
20 ps later as the README of release 1.0 said. The synchronizer's fanout
costs the path about 50 ps (``rebuffer7122`` drives three loads at an 82 ps
slew), but it costs the same in every analysis.

The hold miss at FF has the same cause on the input side. The path from
``lookup_agent[17]`` read +12.7 ps in the flow's timer and +9.7 ps flat.

2. Fix
======

The ECO stage already repaired hold on the routed top. It now also works to
margins that stand for the gap above, on the port paths only.

- Every output path under 60 ps at SS in the stage's own timing has its
  cells sized up, one at a time, where that gains slack and costs no other
  path setup or hold. The target is the largest gap seen (41 ps on
  ``result_presence[2]``) plus the 10 ps that flat timing must keep, plus
  margin for the new routes.
- Paths from input ports are repaired to 20 ps of hold, against 15 ps for
  all other paths (the flat gap is 3 to 6 ps).
- A port input path without room for a hold buffer has its cells swapped
  for another size or threshold voltage of their function, where that gains
  hold, keeps 25 ps of setup through the cell and takes no setup from the
  paths through its drivers.

3. Runs
=======

======  ====================================================  ==========  ==========  ==========  ==========
Run     Change on r8's routed top                             Top setup   Top hold    Flat setup  Flat hold
                                                              (ps)        (ps)        (ps)        (ps)
======  ====================================================  ==========  ==========  ==========  ==========
r8      release 1.0                                           +13.6       +11.4       +0.7        +9.8
r9a     outputs sized to 50 ps, port hold target 20 ps        +10.8       +11.3       +10.3       +9.7
r9b     outputs to 60 ps, cells swapped for port hold         +8.7        +14.8       +15.8       +10.8
r9c     as r9b, with no setup taken at the drivers            +14.1       +11.7       +15.2       +10.8
======  ====================================================  ==========  ==========  ==========  ==========

In r9a, a hold target of 20 ps on every path took 1,044 buffers, against 72,
and was dropped before routing for the port-only target. Output sizing
lifted ``lookup_ready[0]`` from 40.1 to 87.7 ps in the stage's timing, but
``result_presence[2]``, at 51.4 ps, was under no target and kept only
10.3 ps flat, while ``g_port[5].u_ingress.input_entry[6]`` had no room for a
hold buffer and kept 9.7 ps. In r9b the swaps reached the hold target, but
their choice, often a BUFx24 whose larger delay served hold, loaded the
drivers of sibling port paths: ``g_port[3].u_ingress.input_entry[2]`` from
``lookup_valid[3]`` fell from 17.7 to 8.7 ps of setup in the sign-off. r9c
judges each change also at the drivers of the changed cell and keeps the
smallest cell that reaches the target. It is the stage in release 1.0.1.

.. code-block:: text

   r9c, stage log:  output port cells resized: 54
                    hold buffers inserted: 189
                    port hold cells swapped: 67
                    Number of violations = 0
   r9c, sign-off:   figures: period_ns=0.952 setup_slack_ns=0.01406 hold_slack_ns=0.011673
   r9c, flat:       flat timing: PASS, 9 mode and corner runs, worst setup 15.2 ps (func SS), hold 10.8 ps (func FF)

4. Not covered
==============

These runs judged parasitics, slack and electrical rules only. The whole
sign-off of the changed top is run r9 (``runs/signoff_r9.rst``).
