=======================================================================
r16: the AHB-Lite slave in its own reset, laid out again and signed off
=======================================================================

Release 1.4 mends the AHB-Lite slave's answer to transfers that meet its
own reset, in the release, the interrupt release and the 1150 MHz grade.
The change is in the top's register fabric alone, so the top of both grades
was built again by the flow, and the slices, whose inputs did not change,
were rebuilt by it as before. This record gives the defect, its tests, the
layout trial g11 and run r16, the sign-off of release 1.4.

Defect and mend
---------------

In release 1.3 the slave's outputs were forced in its synchronized reset:
``ahb_hreadyout`` was ``hreadyout_q | ~rst_n``, so every data phase that
reached the reset ended at once, and ``ahb_hresp`` was masked to OKAY there.
The reset also returned the bus state to ready at every edge, so a
core-domain access was dropped before it reached the core domain and ended
OKAY with read data 0, and the configuration restore at every edge of a
reset of both domains dropped a write that ended there. Where the master
runs while the block alone is reset, release 1.3 therefore answered OKAY
without effect, or with read data 0, to five kinds of legal transfer.

``ahb_hreadyout`` and ``ahb_hresp`` are now the slave's own registers. In
reset the slave decodes every transfer that the bus takes, gives an access
due an ERROR its two cycles, answers a core-domain access taken in the reset,
or still waiting at its first edge, with ERROR, and holds a configuration
write taken while both resets are asserted for one cycle in a new state
(``BUS_WAIT``), after which it is stored if a reset has ended, and gets
ERROR if not. A write that ends at an edge is stored there even where the
reset values are loaded. Where the slave has no data phase, as in a reset
of the whole bus, ``ahb_hreadyout`` stays high. The power-up condition did
not change.

Tests
-----

The tests are parts of ``bus_own_reset``, which the ``resets`` run runs
after ``bus_reset``. Inputs 1 to 5 are the defect's, and 6 and 7 are cases
around them that the mend must keep. Each transfer is made alone and right
behind a second slave's read of 0 or 2 wait states. The figures are those of
the bench's summary lines on each RTL.

====================  =====  ==============================================  ===============================  ==========================
Test                  Input  Transfers                                       Release 1.3's RTL                Mended RTL
====================  =====  ==============================================  ===============================  ==========================
bus_core_read         1      STATUS, LOOKUPS, EVICTIONS and three            9 of 18 fail (OKAY, read data    pass: 9 ERROR, 9 OKAY with
                             configuration reads taken at F1+9               0)                               the register's value
bus_read_at_reset     2      STATUS and ERRORS (0x10) read before F1 and     18 of 18 fail (OKAY, read data   pass: 13 ERROR, 5 OKAY
                             still waiting at F2                             0)                               with the value
bus_core_write        3      0 to LOOKUPS, W1C of ERRORS bit 4, at F1+6      6 of 6 fail (OKAY, no effect)    pass: 6 ERROR
bus_error_access      4      11 accesses due an ERROR at F1+6                33 of 33 fail (OKAY in one       pass: 33 ERROR
                                                                             cycle)
bus_both_resets       5      SLEEP_CTRL written at F1+5 with the core in     6 of 6 fail (OKAY, SLEEP_CTRL    pass: 6 ERROR
                             reset, each reset released first                0x0A01 after)
bus_cut_read          6      first transfer at R2 after a reset of the       pass                             pass
                             whole bus that cut off a STATUS read
bus_last_edge_write   7      SLEEP_CTRL written at R2 with the core in       3 of 3 fail (OKAY with no wait   pass: OKAY after one wait
                             reset                                           state)                           state, value kept
====================  =====  ==============================================  ===============================  ==========================

The bench's check that ``ahb_hreadyout`` is high in reset, and the interrupt
bench's monitor line of the same rule, now leave out the cycles of the
block's own data phases (``block_data_phase`` in the bench's master) and
judge every other cycle. A data phase cut off by a reset of the whole bus
counts as the block's until the block ends it, which ``bus_cut_read``
requires by F4. A one-cycle low pulse of ``ahb_hreadyout`` after F3 outside
any data phase, planted in a copy of the mended RTL, failed ``bus_reset`` and
every new test, and the bench without the exemption failed on the mended
RTL.

Input 7 was added after r16, whose coverage of the top found the store
branch of ``BUS_WAIT`` unexercised (``hts_register_fabric.sv``, line 292).
Besides release 1.3's RTL, it fails with that branch forced to ERROR and
with the store left out of ``write_enable``. r16 ran inputs 1 to 6.

On the mended RTL the release, interrupt and 1150 MHz lists passed 12 of 12
runs (the full release list in 18.8 s), ``make check-irq-faults`` 7 of 7 and
the RTL reset X check. ``eco/irq/rtl.patch``, ``eco/irq/tb.patch`` and six
interrupt fault patches were made again on the new text, with the same
changes. On release 1.3's RTL, ``resets`` fails in the release and interrupt
lists and the other eleven runs of each pass.

Trial g11
---------

g11 is ``make route``, ``make layout-1150`` and ``make eco-irq`` in the
working tree at ``34e60ef``, with the 1.3 slices. The sign-off's checks of
the tops alone read as below (``--only`` runs in build folders of their
own), with flat timing over the release top and the slice's own parasitics.

==========================  ==========================  ==========================
Check                       r15 (release 1.3)           g11
==========================  ==========================  ==========================
Release top slack           +8.6 ps, +11.6 ps           +9.9 ps, +1.4 ps
Flat timing, release        +16.6 ps, +1.6 ps           +18.2 ps, +1.5 ps
1150 MHz top slack          +7.7 ps, +6.0 ps            +11.7 ps, +6.1 ps
Top after the ECO           electrical PASS             electrical PASS
==========================  ==========================  ==========================

The release top's hold at FF now reads +1.4 ps on ``lookup_valid[7]`` into
``g_port[7]``'s ``ready_q``, where r15 read +11.6 ps. The ECO stage's timer
read +0.35 ps of worst hold after its hold repair, and the trim keeps hold
at FF at 7.5 ps or where it was, so a path that leaves the ECO stage below
that floor stays there. The margin is met, and the path was not examined
further.

r16
---

r16 is ``make signoff SIGNOFF_RECORD=1`` in a clean clone of ``2a6a6c4``
(layout inputs of ``bb9a0bf``) with an empty HOME, at the default cores.
It rebuilt the slice's and the release top's DEFs byte for byte as g11's,
and ended with ``make signoff: PASS, the 1.05 GHz release, its interrupt ECO and the 1150 MHz grade signed off`` after 249 minutes (14,910 s). A few
simulator runs of two threads shared the machine during its first two hours.

.. image:: pictures/horntail_irq_r16_6_final.png

.. code-block:: text

   horntail_slice   SIGNOFF PASS   28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   horntail         SIGNOFF PASS   29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing      pass           9 mode and corner runs, worst setup 18.2 ps (func SS), hold 1.5 ps (func FF)
   hierarchical IR  pass           0 misses over 4 slices and 2062 clock cells on both rails, at 0.7 V; worst slice 1.50% against 2.4%, worst clock cell 1.50% against 1.6%
   == irq
   horntail         SIGNOFF PASS   30 passed; not applicable: antenna, rebuilt, faults, record
   bump currents    pass           VDD 32 bumps 436.7 mA (0.00% from the rail's 436.7 mA), 1.39 to 36.43 mA, most at (85, 276); VSS 31 bumps 436.7 mA (0.00% from the rail's 436.7 mA), 2.52 to 41.78 mA, most at (85, 126)
   == 1150
   horntail_slice   SIGNOFF PASS   28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   horntail         SIGNOFF PASS   29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing      pass           9 mode and corner runs, worst setup 12.4 ps (func SS), hold 3.0 ps (func FF)
   hierarchical IR  pass           0 misses over 4 slices and 1989 clock cells on both rails, at 0.7 V; worst slice 1.60% against 2.4%, worst clock cell 1.60% against 1.6%
   make signoff: PASS, the 1.05 GHz release, its interrupt ECO and the 1150 MHz grade signed off

The top's coverage left five branches unexercised, two of them new:

.. code-block:: text

   rtl/hts_register_fabric.sv:292	hts_register_fabric	if	if (rst_n || core_alive) begin
   rtl/hts_register_fabric.sv:300	hts_register_fabric	case	default: begin

Line 300 is the default branch of the bus state, which a simulation reaches
only from an unknown state. Line 292 is the store of a write held in
``BUS_WAIT``, which input 7 now exercises.

==================================  ==========================  ==========================
Figure                              r15 (release 1.3)           r16 (release 1.4)
==================================  ==========================  ==========================
Release top setup, hold             +8.6 ps, +11.6 ps           +9.9 ps, +1.4 ps
Top after the ECO setup, hold       +8.5 ps, +11.6 ps           +10.4 ps, +1.2 ps
Cells added by the interrupt ECO    359                         351
Flat timing, release                +16.6 ps, +1.6 ps           +18.2 ps, +1.5 ps
Release top virus power, drop       305.4 mW, 1.39%             305.7 mW, 1.39%
Bump current per rail               436.3 mA                    436.7 mA
Top coverage, lines and branches    99.0%, 98.7%                98.8%, 98.7%
Top mutants caught                  29/30, 19/20                29/30, 19/20
Release top cells at synthesis      41,485                      39,967
1150 MHz top setup, hold            +7.7 ps, +6.0 ps            +11.7 ps, +6.1 ps
1150 MHz flat timing                +7.1 ps, +7.5 ps            +12.4 ps, +3.0 ps
1150 MHz clock-cell drop            1.599%                      1.60% (1.599%) against 1.6%
Slice's whole run                   1,384 s                     1,509 s
Release top's whole run             2,491 s                     3,204 s
Top run after the ECO               2,661 s                     3,335 s
1150 MHz top's whole run            2,917 s                     3,095 s
==================================  ==========================  ==========================

The top's whole runs took about 12 minutes longer than in r15, mostly in
the mutants check (2,508 s against 2,058 s), because ``resets`` now runs
15,708 cycles where it ran 4,951.

Not run: the proofs and the protocol models, which the fabric does not
touch, and CI at the new commits. The release top's first synthesis gives
1,518 cells fewer than r15's for a change of some twenty lines in the
fabric; the cause was not examined.
