====
Runs
====

Every run that decided something is listed below, newest last. Slack is the
worst setup (WNS) and hold slack in picoseconds: at SS with ideal clocks
before the clock tree, and with the built tree after it, where routed runs
give the worst over every mode and corner (hold at FF). Area is the standard-cell count and the utilization of
the level's core. A dash marks a figure the stage does not produce. Each run
has a record beside this file. The trials pre and r7a to r7g were built from
the working tree with the change that their record names, and the commit
given is the first that holds their scripts (r7d is that commit with the
tree builder's own tree at the top); "(flow)" marks the flow's own timing
where the sign-off's was not run. The trials r9a and r9b ran ECO stages
that were never committed, and r9c is the stage of ``fac3170``. The ECO
trials e1 to e4 ran versions of ``flow/scripts/eco_irq.tcl`` that were never
committed, and e5 is that of ``56392a7``. The 1150 MHz grade's trials g1
to g4 were built in the working tree; g2's commit is the first that holds
its scripts, and g5's is that of its final scripts, in which g3's and g4's
trim stage is the same but for its number of passes. g6's slice is that of
``1899298``, and its top that of ``f7b787f``, whose trim stage gives the
early clock a buffer of its own. g7 keeps g6's slice, and its top is that
of ``82214d3``, whose trim stage also holds the hold through each change at
SS. g8 keeps g6's slice, and its top is that of ``0f80c15``, whose trim
stage also clocks a slice later through its own tap buffer; run r12 is
``make signoff SIGNOFF_RECORD=1`` at that commit, whose grade part signed
g8 off and whose release part failed for a stale file of the build folder
(``grade_1150.rst``, section 3.13). g9 is release 1.3's first layout of
both grades in the working tree with the mended RTL, and r13 the first
``make signoff`` of it (``repair_r13.rst``). g10 adds the slices' scan
enable drive and the release top's trim passes, r14 is the first ``make
signoff`` of g10, and r15 the one that signed release 1.3 off; their
slack columns give the worst of their levels' sign-off runs. g11 is release
1.4's layout of both tops in the working tree with the mended fabric, and
r16 the ``make signoff`` that signed release 1.4 off (``repair_r16.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - syn1
     - slice
     - ``bd45ace``
     - synthesis
     - +6 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 41,027 cells
     - ``syn1.rst``
   * - syn1
     - top
     - ``bd45ace``
     - synthesis
     - -68 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 40,480 cells
     - ``syn1.rst``
   * - r1
     - slice
     - ``d9b48a0``
     - placement, repair
     - -148.8
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``place_r1_r3.rst``
   * - r2
     - slice
     - ``d9b48a0``
     - placement, repair
     - +58.2
     - 0
     - +31.9
     - none (41 edges full)
     - \-
     - 43,989 cells, 59.4%
     - ``place_r1_r3.rst``
   * - r1
     - top
     - ``d9b48a0``
     - placement, repair
     - -274.8
     - -3,045
     - +30.9
     - \-
     - \-
     - 47,465 cells
     - ``place_r1_r3.rst``
   * - r3
     - slice
     - ``420d3d7``
     - placement, repair
     - +47.3
     - 0
     - +20.8
     - \-
     - \-
     - 43,948 cells, 59.4%
     - ``place_r1_r3.rst``
   * - r3
     - top
     - ``420d3d7``
     - placement, repair
     - +27.8
     - 0
     - +31.9
     - \-
     - \-
     - 44,471 cells, 18.8% of spine and strip
     - ``place_r1_r3.rst``
   * - bench1
     - both
     - ``156cacd``
     - bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants 80% / 60% (top)
     - ``bench1.rst``
   * - grid1
     - both
     - ``d9b48a0``
     - floorplan, grid-only drop
     - \-
     - \-
     - \-
     - \-
     - \-
     - top 1.49%, slice 0.29%
     - ``grid1.rst``

   * - base
     - slice
     - ``70dfed5``
     - routed, GDS, views
     - +18.3
     - 0
     - +5.9
     - none
     - 0
     - 46,228 cells, 60%
     - ``route_base_r5.rst``

   * - base
     - top
     - ``70dfed5``
     - routed, GDS
     - -2.8
     - -11.6
     - +1.9
     - none
     - 0
     - 50,156 cells
     - ``route_base_r5.rst``

   * - r5
     - slice
     - ``afdd5e4``
     - routed, GDS, views
     - +36.2
     - 0
     - +13.9
     - none
     - 0
     - 45,909 cells
     - ``route_base_r5.rst``

   * - r5
     - top
     - ``afdd5e4``
     - routed, GDS
     - +14.4
     - 0
     - +1.5
     - none
     - 0
     - 50,672 cells
     - ``route_base_r5.rst``

   * - r6
     - slice
     - ``8a3f68b``
     - routed, GDS, views, whole sign-off PASS
     - +36.2
     - 0
     - +13.9
     - none
     - 0
     - 45,909 cells, 60.2%
     - ``signoff_r6.rst``

   * - r6
     - top
     - ``8a3f68b``
     - routed, GDS, ECO, whole sign-off PASS
     - +22.0
     - 0
     - +9.2
     - none
     - 0
     - 49,861 cells
     - ``signoff_r6.rst``

   * - pre
     - slice
     - ``5df0c71``
     - routed, GDS, views
     - +24.7
     - 0
     - +10.0
     - none
     - 0
     - 62.7%
     - ``closure_r7.rst``

   * - pre
     - top
     - ``5df0c71``
     - routed, GDS, ECO
     - +15.1
     - 0
     - +6.7
     - none
     - 0
     - \-
     - ``closure_r7.rst``

   * - r7a
     - top
     - ``c0cdc80``
     - routed, GDS, ECO
     - +14.6
     - 0
     - -1.9
     - none
     - 0
     - \-
     - ``closure_r7.rst``

   * - r7m
     - slice
     - ``c0cdc80``
     - routed, GDS
     - +24.3 (flow)
     - 0
     - +9.6 (flow)
     - none
     - 0
     - 62.5%
     - ``closure_r7.rst``

   * - r7b
     - slice
     - ``4b593be``
     - routed, GDS, views
     - +29.8
     - 0
     - +13.2
     - none
     - 0
     - 62.8%
     - ``closure_r7.rst``

   * - r7b
     - top
     - ``4b593be``
     - routed, GDS, ECO
     - +11.8
     - 0
     - +3.2
     - none
     - 0
     - \-
     - ``closure_r7.rst``

   * - r7d
     - top
     - ``4b593be``
     - routed, GDS, ECO
     - +6.5
     - 0
     - +9.3
     - none
     - 0
     - \-
     - ``closure_r7.rst``

   * - r7f
     - top
     - ``b5b1cae``
     - routed, GDS, ECO
     - +11.4
     - 0
     - +3.2
     - none
     - 0
     - \-
     - ``closure_r7.rst``

   * - r7g
     - slice
     - ``dabed2b``
     - routed, GDS, views
     - +29.5
     - 0
     - +10.8
     - none
     - 0
     - 62.5%
     - ``closure_r7.rst``

   * - r7g
     - top
     - ``dabed2b``
     - routed, GDS, ECO
     - +13.6
     - 0
     - +11.4
     - none
     - 0
     - \-
     - ``closure_r7.rst``
   * - r8
     - slice
     - ``58c07c8``
     - routed, GDS, views, whole sign-off PASS (``make signoff``)
     - +29.5
     - 0
     - +10.8
     - none
     - 0
     - 46,401 cells, 62.5%
     - ``signoff_r8.rst``

   * - r8
     - top
     - ``58c07c8``
     - routed, GDS, ECO, whole sign-off PASS (``make signoff``)
     - +13.6
     - 0
     - +11.4
     - none
     - 0
     - 49,808 cells
     - ``signoff_r8.rst``

   * - r9a
     - top
     - \-
     - ECO stage on r8, slack, electrical
     - +10.8
     - 0
     - +11.3
     - none
     - 0
     - \-
     - ``ports_r9.rst``
   * - r9b
     - top
     - \-
     - ECO stage on r8, slack, electrical
     - +8.7
     - 0
     - +14.8
     - none
     - 0
     - \-
     - ``ports_r9.rst``
   * - r9c
     - top
     - ``fac3170``
     - ECO stage on r8, slack, electrical
     - +14.1
     - 0
     - +11.7
     - none
     - 0
     - \-
     - ``ports_r9.rst``
   * - r9
     - slice
     - ``fac3170``
     - routed, GDS, views, whole sign-off PASS (``make signoff``)
     - +29.5
     - 0
     - +10.8
     - none
     - 0
     - 46,401 cells, 62.5%
     - ``signoff_r9.rst``
   * - r9
     - top
     - ``fac3170``
     - routed, GDS, ECO, whole sign-off PASS (``make signoff``)
     - +14.1
     - 0
     - +11.7
     - none
     - 0
     - 49,918 cells
     - ``signoff_r9.rst``

   * - e1
     - top (ECO)
     - \-
     - ECO on r9c, logic, frozen, timing checks; frozen and parasitics FAIL
     - +13.8
     - 0
     - +11.8
     - none
     - 0
     - 269 cells added, 1,120 moved
     - ``eco_irq_r10.rst``
   * - e2
     - top (ECO)
     - \-
     - as e1; frozen, electrical and parasitics FAIL
     - +13.8
     - 0
     - +11.6
     - none
     - 0
     - 249 added, 0 moved
     - ``eco_irq_r10.rst``
   * - e3
     - top (ECO)
     - \-
     - as e1; electrical and parasitics FAIL
     - +13.9
     - 0
     - +11.6
     - none
     - 0
     - 192 added, 0 moved
     - ``eco_irq_r10.rst``
   * - e4
     - top (ECO)
     - \-
     - as e1; parasitics FAIL
     - +14.0
     - 0
     - +11.6
     - none
     - 0
     - 330 added, 0 moved
     - ``eco_irq_r10.rst``
   * - e5
     - top (ECO)
     - ``56392a7``
     - as e1; every check PASS
     - +14.0
     - 0
     - +11.6
     - none
     - 0
     - 330 added, 0 moved
     - ``eco_irq_r10.rst``
   * - r10
     - top (ECO)
     - ``56392a7``
     - ECO, GDS, whole sign-off PASS (``make signoff-irq``)
     - +14.0
     - 0
     - +11.6
     - none
     - 0
     - 50,248 cells
     - ``eco_irq_r10.rst``
   * - r11
     - slice
     - ``7ec1a44``
     - GDS, whole sign-off PASS (one ``make signoff``)
     - +29.5
     - 0
     - +10.8
     - none
     - 0
     - as r9
     - ``signoff_r11.rst``
   * - r11
     - top
     - ``7ec1a44``
     - GDS, whole sign-off PASS (one ``make signoff``)
     - +14.1
     - 0
     - +11.7
     - none
     - 0
     - as r9
     - ``signoff_r11.rst``
   * - r11
     - top (ECO)
     - ``7ec1a44``
     - ECO, GDS, whole sign-off PASS (one ``make signoff``)
     - +14.0
     - 0
     - +11.6
     - none
     - 0
     - 50,248 cells
     - ``signoff_r11.rst``
   * - g1
     - slice (1150)
     - \-
     - placement, ideal clocks
     - +41.7
     - 0
     - +20.1
     - \-
     - \-
     - 45,183 cells, 62%
     - ``grade_1150.rst``
   * - g1
     - top (1150)
     - \-
     - placement against placed slice views; discarded
     - +27.4
     - 0
     - +29.1
     - \-
     - \-
     - 44,692 cells
     - ``grade_1150.rst``
   * - g2
     - slice (1150)
     - ``88aa5cb``
     - GDS, whole sign-off PASS
     - +25.6
     - 0
     - +1.3
     - 274 edges at global route
     - 0
     - 46,615 cells, 63%
     - ``grade_1150.rst``
   * - g2
     - top (1150)
     - ``88aa5cb``
     - GDS with ECO stage, whole sign-off FAIL (slack)
     - -12.2
     - -126
     - +3.7
     - \-
     - 0
     - 48,690 cells
     - ``grade_1150.rst``
   * - g3
     - top (1150)
     - ``e2e70da``
     - GDS with ECO stage and two trim passes
     - -4.9 (flow)
     - \-
     - +4.0 (flow)
     - \-
     - 0
     - \-
     - ``grade_1150.rst``
   * - g4
     - top (1150)
     - \-
     - GDS with ECO stage and two trim passes, flow hold margin 5 ps
     - -8.0 (flow)
     - \-
     - +2.9 (flow)
     - \-
     - 0
     - \-
     - ``grade_1150.rst``
   * - g5
     - slice (1150)
     - ``e2e70da``
     - GDS, whole sign-off FAIL (hold)
     - +34.5
     - 0
     - -0.7
     - 269 edges at global route
     - 0
     - 46,604 cells, 62%
     - ``grade_1150.rst``
   * - g5
     - top (1150)
     - ``e2e70da``
     - GDS with ECO stage and three trim passes, whole sign-off FAIL (levels, slack open)
     - -4.1
     - -7.5
     - +7.3
     - \-
     - 0
     - 49,009 cells
     - ``grade_1150.rst``
   * - g6
     - slice (1150)
     - ``1899298``
     - GDS with hold repair stage, whole sign-off PASS
     - +34.5
     - 0
     - +8.9
     - 269 edges at global route
     - 0
     - 46,609 cells, 62%
     - ``grade_1150.rst``
   * - g6
     - top (1150)
     - ``f7b787f``
     - GDS with ECO stage and three trim passes, whole sign-off OPEN (slack)
     - -3.3
     - -3.3
     - +7.7
     - \-
     - 0
     - 49,047 cells
     - ``grade_1150.rst``
   * - g7
     - top (1150)
     - ``82214d3``
     - GDS with ECO stage and three trim passes holding hold at SS too, whole sign-off OPEN (slack); flat timing passes
     - -3.3
     - -3.3
     - +7.6
     - \-
     - 0
     - 49,046 cells
     - ``grade_1150.rst``
   * - g8 (r12)
     - slice (1150)
     - ``1899298``
     - GDS with hold repair stage, whole sign-off PASS in r12
     - +34.5
     - 0
     - +8.9
     - 269 edges at global route
     - 0
     - 46,609 cells, 62%
     - ``grade_1150.rst``
   * - g8 (r12)
     - top (1150)
     - ``0f80c15``
     - GDS with ECO stage and three trim passes with the slices' clock taps, whole sign-off PASS in r12; every project check passes
     - +4.5
     - 0
     - +7.9
     - \-
     - 0
     - 49,047 cells
     - ``grade_1150.rst``
   * - g9
     - top (1.05 GHz)
     - ``e03ee52``
     - GDS with ECO stage, mended RTL; ``--only slack`` in the sign-off
     - +10.3
     - 0
     - +10.6
     - \-
     - 0
     - \-
     - ``repair_r13.rst``
   * - g9
     - top (1150)
     - ``44e4d2d``
     - GDS with ECO stage and three trim passes with a port register clocked late; ``--only slack`` in the sign-off
     - +1.9
     - 0
     - +7.0
     - \-
     - 0
     - \-
     - ``repair_r13.rst``
   * - r13
     - both (1.05 GHz)
     - ``44e4d2d``
     - ``make signoff`` from a clean clone, stopped after the release part: slice FAIL (electrical), top FAIL (levels), flat timing -7.3 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - 44,631 cells (slice, synthesis)
     - ``repair_r13.rst``
   * - g10
     - top (1.05 GHz)
     - ``a362780``
     - GDS with ECO stage and three trim passes, slices with the scan enable drive; ``--only slack`` and both slices' ``--only electrical`` in the sign-off
     - +8.6
     - 0
     - +11.6
     - \-
     - \-
     - \-
     - ``repair_r13.rst``
   * - g10
     - top (1150)
     - ``a362780``
     - GDS with ECO stage and three trim passes; ``--only slack``; ``--only ir`` of both levels (clock cells 1.599% against 1.6%)
     - +7.7
     - 0
     - +6.0
     - \-
     - \-
     - \-
     - ``repair_r13.rst``
   * - r14
     - both (1.05 GHz)
     - ``77357ad``
     - ``make signoff`` from a clean clone: release part PASS (slice 28, top 29 checks, flat +16.6 and +1.6 ps); top after the interrupt ECO FAIL (electrical); grade part stopped after its layouts
     - +8.6
     - 0
     - +7.6
     - \-
     - \-
     - 256,264 placed cells (4 slices and the top)
     - ``repair_r13.rst``
   * - r15
     - all five levels
     - ``47df797``
     - ``make signoff`` from a clean clone, 219 min: SIGNOFF PASS on the release slice and top, the top after the interrupt ECO and the grade's slice and top, every project check passing (flat +16.6 and +1.5 ps; grade +7.1 and +7.5 ps)
     - +7.7
     - 0
     - +6.0
     - \-
     - \-
     - 256,623 and 257,048 placed cells (interrupt, grade)
     - ``repair_r13.rst``
   * - g11
     - tops (both grades)
     - ``34e60ef``
     - GDS of the release top, the top after the interrupt ECO and the 1150 MHz top; ``--only slack`` of both tops, ``--only electrical`` after the ECO, flat timing of the release
     - +9.9
     - 0
     - +1.4
     - \-
     - \-
     - \-
     - ``repair_r16.rst``
   * - r16
     - all five levels
     - ``2a6a6c4``
     - ``make signoff`` from a clean clone, 249 min: SIGNOFF PASS on the release slice and top, the top after the interrupt ECO and the grade's slice and top, every project check passing (flat +18.2 and +1.5 ps; grade +12.4 and +3.0 ps)
     - +9.9
     - 0
     - +1.2
     - \-
     - \-
     - 254,946 and 256,022 placed cells (interrupt, grade)
     - ``repair_r16.rst``
