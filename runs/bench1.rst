===================================
bench1: bench, coverage and mutants
===================================

The testbench's twelve runs were checked by the sign-off command at both
levels on the RTL of commit ``bd45ace`` plus the kit-cell reset bypass
(``156cacd``), and coverage and mutants were measured at the top.

===========================  ===========  =====================================
Check                        Result       Figure
===========================  ===========  =====================================
lock, design, bench (top)    pass         16 of 16 items, 101 s
lock, design, bench (slice)  pass         15 of 15 items, 105 s
coverage (top)               pass         lines 99.0%, branches 98.6%
mutants (top)                fail         all 24 of 30 (80%, at least 85),
                                          control 12 of 20 (60%, at least 70)
===========================  ===========  =====================================

The bench prints the latency and throughput figures of the specification:

.. code-block:: text

   figures: bench_lookup_latency_cycles=9 bench_wake_latency_cycles=13
            bench_bank_accesses_per_cycle=8

Mutant survivors
----------------

The mutant run took 15.5 minutes. Its survivors show where the bench checks
a feature on one lane or channel only, or not at all:

* credit overflow on slice 0's channel (the bench overflowed channel 1 only),
* parity recovery and deferred writes in banks the tests did not reach,
* the occupancy clear and write enable, seen at the ports only as a needless
  wake (13 cycles instead of 9),
* the victim's sharer count for agent 5 in way 0,
* the merge stage's free of a way whose presence falls to zero,
* the same-set flags refreshed by a merge,
* the predictor's hit counting by agent and group, and its window end,
* one constant of the MBIST element sequence.

The answer is better tests that sweep every lane and channel and check the
predictor's levels and the march elements from the specification. Until
they land, ``horntail:mutants`` stands in ``signoff/pending`` with the
figures above.

Not yet run: the slice level's own mutants and coverage, gate-level
simulation.
