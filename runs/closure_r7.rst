=======================================================
r7: outline, power grid and clock trunk trials
=======================================================

These runs took the design from r6 to the layout that ``make signoff`` signs
off in r8. Each was built from synthesis in a build folder of its own, with
the commit's scripts and a change on the command line where the table says
so, and judged by the sign-off command's ``slack``, ``ir``, ``clocks`` and
``electrical`` checks run alone (``--only``, each with its own ``--out``).
The results below are those checks' figures unless they are marked as the
flow's own timing.

Runs
----

The table lists the runs in the order they were made. "pre" is the r6 design
at the new outline and is the reference for the timing of the grid and clock
changes.

======  ====================================================  ===================  ===================  =================
Run     Change against r6                                     Slice setup / hold   Top setup / hold     Decided
======  ====================================================  ===================  ===================  =================
pre     Outline only: slice 193.104 x 151.2 um, die           +24.7 / +10.0 ps     +15.1 / +6.7 ps      reference
        456.192 x 352.08 um
r7a     pre, slice M6 at 2.7 um, top M7 pair over the slice   not run              +14.6 / -1.9 ps      ECO target
        pin middle, M9 at 2 um, scripted trunk, two taps
r7m     r7a, slice M5 at 1.35 um (slice only)                 +24.3 / +9.6 ps      not built            M5 pitch
                                                              (flow's timing)
r7b     r7m, slice trunk buffers moved out of the channels,   +29.8 / +13.2 ps     +11.8 / +3.2 ps      see r7g
        ECO hold target 15 ps
r7c     r7b, every top register under the south tap           not run              +10.8 / +0.7 ps      rejected
                                                                                   (flow's timing)
r7d     r7b without the trunk (the tree builder's own tree)   as r7b               +6.5 / +9.3 ps       trunk kept
r7e     r7b with the tree's skew bound at 15 ps               as r7b               same as r7b          no effect
r7f     r7b, ECO buffers on bare input ports                  as r7b               +11.4 / +3.2 ps      port buffers
r7g     r7f without the slice's trunk buffer move             +29.5 / +10.8 ps     +13.6 / +11.4 ps     taken for r8
======  ====================================================  ===================  ===================  =================

Slice drop
----------

The slice's virus drop is the sign-off's ``ir`` check on the routed slice,
with the slice's own M6 pins as sources. r6's worst cells were the clock
buffer ``clkbuf_1_0__f_core_clk`` at (72.8, 81.0) um, in the logic channel
between bank 1's macro pairs, and the channel tops of bank 0's groups 2 and
3. The logic of a channel draws its current through the 18 nm followpin
rails to the via stacks under the M5 straps, and the longest rail run, half
the M5 pitch, set most of the drop.

=====================  ===========  ===========  ==================================================
Run                    VDD          VSS          Worst cell
=====================  ===========  ===========  ==================================================
r6                     0.27%        0.36%        clkbuf_1_0__f_core_clk (72.8, 81.0) um, VSS
r7a (M6 2.7 um)        0.21%        0.26%        clkbuf_0__08822_ (118.8, 147.2) um, VSS
r7m (M5 1.35 um)       0.10%        0.13%        clkbuf_1_0__f_core_clk (72.8, 81.5) um, VSS
r7b (buffers moved)    0.10%        0.13%        clkbuf_0__08822_ (118.7, 148.0) um, VSS
=====================  ===========  ===========  ==================================================

Halving the M5 pitch halved the slice's drop and cost no timing: the slice's
slack rose against "pre". Moving the root and the first-level buffer into the
logic band below the macro row (r7b) left the worst clock cell at 0.13%, now
a gated clock's buffer at the top of another channel, while the slice tree's
skew rose from 26 to 42 ps and its insertion from 286 to 292 ps. The top
then lost 8 ps of hold at its port inputs against r7g, which differs only in
that move, so the move was taken back. The slice's clock buffers stay where
the tree builder puts them. The M5 pitch cut the drop at the clock root to
about a third (2.50 mV in r6, 0.90 mV in r8), and that buffer is still the
slice's worst cell on VSS in r8, well within the 0.5% share.

Top timing
----------

The top's worst setup and hold paths are the port inputs (``lookup_valid``
and ``lookup_addr`` into ``g_port[*].u_ingress``) in every run. Their budget
starts at a reference register near the mean clock arrival, and the 5%
derate on the part of the clock path that the port register and the
reference do not share sets the width of their window. In r7a the ECO stage
stopped at 10 ps of hold in its own timing and the sign-off read -1.9 ps on
two paths, so the target went to 15 ps in six rounds. r7c put every top
register under one tap to lengthen the shared path, but the tree under that
tap grew deeper and its own timing lost 4 ps of hold, so it was not kept.
The tree builder's skew bound did not bind (its trees came out at 3 and 11
ps), so r7e changed nothing. The grid alone with the tree builder's own tree
(r7d) read +6.5 ps of setup and +9.3 ps of hold, and the trunk in r7g
+13.6 ps and +11.4 ps.

In r7b the sign-off's electrical check failed on ``ahb_rst_n``, which
reached its synchronizer with no buffer between (in r6 a repair buffer had
stood there by chance). The ECO stage now buffers every such input port
(r7f: ``ahb_rst_n`` and ``test_mode``) and the check passes.

Against "pre", r7g's slice gains setup and hold, and the top gains 4.7 ps of
hold and gives back 1.5 ps of setup. That setup loss stays listed as open in
``doc/design_review.rst``: the two grids and the trunk move the port inputs'
window by a few picoseconds either way from run to run, and no run of the
new grid reached the reference's setup and hold at once.

Straps and the deck's wide-metal rules
---------------------------------------

``scripts/wide_metal_drc.py`` runs the kit's KLayout deck on the M8 and M9
shapes of a top GDS and measures the widest strap. The deck writes the 2 um
maximum width of M8 and M9 as two shrinks of 1 um, which leave nothing of a
strap up to 4 um wide, so it flags none of r6's straps.

=========  ==========  ===================  ====================  ==============
Run        M9 straps   Straps over 2 um     Deck markers, M8/M9   Verdict
=========  ==========  ===================  ====================  ==============
r6         74 x 4 um   74                   0                     FAIL
r7a        145 x 2 um  0                    0                     PASS
=========  ==========  ===================  ====================  ==============

Not run
-------

The top's drop could not be judged in these trials: with ``--only ir`` the
sign-off takes each slice at zero power unless the slice's own run passed
whole, and it gives no note of that (the runs read 27 mW for the die against
295 mW in r6). The top's drop is therefore judged only in r8, after the
slice's whole run. The slice's ``clocks`` check ran on r7b only (pass, port
register skew 25.9 ps against 47.6 ps).
