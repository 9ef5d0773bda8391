=========================
Horntail-SF Design Review
=========================

.. sectnum::
   :suffix: .

Review of the plan
==================

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and were given only the requirements and the
plan. They worked concrete cases through it, recomputed its budgets and
reported only faults that they could show with a failing case. The findings
and their fixes are listed below, and the plan carries each fix.

+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| ID   | Failing case                             | Severity  | Fix                                  | Covered by             |
+======+==========================================+===========+======================================+========================+
| R1   | A READ_UNIQUE waits in the queue for a   | serious   | An entry issues only when no older   | races, pipeline model  |
|      | back-invalidation entry, and a later     |           | queued entry has its set (dependency |                        |
|      | QUERY of the same line issues first and  |           | bit at entry).                       |                        |
|      | reports presence that misses the         |           |                                      |                        |
|      | accepted READ_UNIQUE.                    |           |                                      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R2   | Two allocations into sleeping, empty     | serious   | Deferred-write store of eight        | sleep, pipeline model  |
|      | groups issue on consecutive cycles and   |           | entries, reserved at issue by every  |                        |
|      | both need the single deferred-write      |           | lookup that can allocate, released   |                        |
|      | slot, so the second entry is lost and    |           | at merge if unused.                  |                        |
|      | its holder is untracked.                 |           |                                      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R3   | A group reaches its interval end while a | serious   | A group counts as accessed while a   | sleep, pipeline model  |
|      | parked lookup waits for another group,   |           | parked request needs it or a request |                        |
|      | so the reissue parks again, and with a   |           | in the tracker read it, and N is at  |                        |
|      | short interval an update write meets a   |           | least 4.                             |                        |
|      | deselected macro.                        |           |                                      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R4   | The same traffic evicts different lines  | serious   | The victim is free among invalid     | random, sleep          |
|      | depending on whether a group was awake,  |           | ways and among valid ways with the   |                        |
|      | so the victim cannot be predicted at the |           | fewest presence bits, and the        |                        |
|      | ports.                                   |           | testbench checks the rule.           |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R5   | With the address registered at edge 4    | minor     | The macro samples the address at     | latency, placed timing |
|      | and read data taken at edge 6 as         |           | edge 5 and parity and compare run    | at SS                  |
|      | written, the lookup took 10 cycles.      |           | from its output into the edge-6      |                        |
|      |                                          |           | registers.                           |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R6   | A port that loses a lane in one cycle    | minor     | Acceptance is the lane grant, and    | races                  |
|      | can be overtaken by another port's       |           | the order between ports is free      |                        |
|      | request to the same line in the next,    |           | until the earlier result has been    |                        |
|      | after the arbiter rotates.               |           | seen.                                |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R7   | A core reset alone clears the credit     | serious   | Registered invalidate_active per     | credits, resets,       |
|      | counter while the receiver keeps its     |           | channel, credits counted only while  | message model          |
|      | granted credits, and a receiver reset    |           | it is high, its fall resets the      |                        |
|      | alone grants its depth again and         |           | channel, counter saturates and flags |                        |
|      | overruns.                                |           | overflow.                            |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R8   | After every group has slept, MBIST       | serious   | mbist_mode holds every group awake   | mbist                  |
|      | marches into gated macros and fails good |           | and stops the predictor, and the     |                        |
|      | parts.                                   |           | interval timers restart on exit.     |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R9   | A flipped tag bit frees an entry that    | serious   | The stored address and its 23        | parity, message model  |
|      | two agents hold, and one keeps a stale   |           | one-bit tag neighbours are           |                        |
|      | copy while the other writes.             |           | back-invalidated to every agent      |                        |
|      |                                          |           | before the way is reused, with issue |                        |
|      |                                          |           | held until they are queued.          |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R10  | Three allocating misses whose only free  | serious   | As R2.                               | sleep, pipeline model  |
|      | ways are in one sleeping group arrive    |           |                                      |                        |
|      | within one wake, and the second has no   |           |                                      |                        |
|      | deferred-write slot.                     |           |                                      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R11  | After a core reset alone the core runs   | serious   | Every configuration register is      | resets, registers      |
|      | the default interval while the register  |           | forwarded again when either reset    |                        |
|      | still reads the programmed one.          |           | ends, and core-domain accesses wait  |                        |
|      |                                          |           | until that is done.                  |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R12  | A level taken as count >> (W-2) needs a  | minor     | The shift is W-5, so level 1 means   | sleep                  |
|      | quarter of an agent's lookups in one of  |           | about one lookup in 32.              |                        |
|      | 32 groups, so levels stay at zero.       |           |                                      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R13  | The registered lookup_ready is still     | minor     | lookup_ready is low whenever the     | resets                 |
|      | high at the edge where the synchronous   |           | synchronized core reset is asserted. |                        |
|      | reset clears the input register, so a    |           |                                      |                        |
|      | handshake is lost.                       |           |                                      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R14  | Occupancy read, wake check,              | serious   | Occupancy read and hazard compare    | placed timing at SS    |
|      | oldest-of-nine select and the address    |           | move to the entry stage with flags   |                        |
|      | mux to a bank-1 macro 205 um away add to |           | refreshed by same-cycle issues and   |                        |
|      | about 1,026 ps against 952 ps.           |           | writes, and issue only selects and   |                        |
|      |                                          |           | registers beside the macros.         |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R15  | A partition clock buffer sees both       | serious   | The clock-cell drop is checked with  | hierarchical           |
|      | levels' drops, and with 0.64% and 1.76%  |           | both levels added, planned as 0.3%   | clock-cell drop        |
|      | each level passes while the buffer sees  |           | in the partition and 1.3% at the     |                        |
|      | 2.4% against 1.6%.                       |           | top.                                 |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R16  | About 320 mW over the die gives about    | serious   | Shares of 0.5% and 1.9% at the virus | grid-only drop at the  |
|      | 2.0% at the top against a 1.76% share,   |           | power, M8 and M9 sized per bump with | floorplan, virus IR at |
|      | and alternating bumps give each rail one |           | a landing strap under each, and a    | both levels            |
|      | bump per 5,000 um2, not 2,500.           |           | grid-only run gating placement.      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R17  | A 95% throughput goal lets the virus     | serious   | Eight accesses per cycle over the    | virus                  |
|      | leave banks idle, and two alternating    |           | steady window, at least four sets    |                        |
|      | sets per bank give only 0.67 accesses    |           | per bank in any five cycles, no idle |                        |
|      | per bank-cycle.                          |           | bank-cycle allowed.                  |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R18  | At 0.1 um2 per cell, about 6,000 scan    | minor     | Flip-flops budgeted at 0.36 um2,     | first synthesis cell   |
|      | flops at 0.36 um2 push utilization to    |           | partitions about 200 x 151 um and    | area                   |
|      | 63% at 195 x 150 um.                     |           | the die about 470 x 352 um.          |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+

Second review
=============

A second review, again on the requirements and the plan alone, gave the cases
below. Each held for the plan and is settled in the specification and the
interface specification.

+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| ID   | Failing case                             | Severity  | How it is settled                    | Covered by             |
+======+==========================================+===========+======================================+========================+
| S1   | A READ_SHARED evicts a line that an      | serious   | Each channel has an in-order         | credits, races,        |
|      | agent holds dirty while the channel has  |           | completion (invalidate_done).        | parity, message model  |
|      | no credit, and a later READ_SHARED of    |           | Lookups to a line with a message in  |                        |
|      | that line misses and reads stale memory, |           | the queue, from an eviction or a     |                        |
|      | since nothing tells the filter that the  |           | parity recovery, are held until its  |                        |
|      | agent has given it up.                   |           | completion, and the receiver must    |                        |
|      |                                          |           | never let a completion wait for a    |                        |
|      |                                          |           | lookup.                              |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| S2   | A group wakes for a deferred write, an   | serious   | A group counts as accessed from the  | sleep, pipeline model  |
|      | ordinary write takes its first slot, and |           | cycle a write to it is decided until |                        |
|      | the interval ends with the group counted |           | the macro has taken it, including    |                        |
|      | idle, so the deferred write reaches a    |           | the wake.                            |                        |
|      | gated macro or waits forever.            |           |                                      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| S3   | A READ_SHARED meets a flipped presence   | serious   | The opcode's update still applies to | parity, message model  |
|      | bit, the way is freed, and the           |           | the good ways, and a READ with no    |                        |
|      | back-invalidation can reach the reader   |           | good matching way allocates for its  |                        |
|      | before its fill, which leaves the reader |           | agent in the same row write,         |                        |
|      | holding an untracked line.               |           | preferring the freed way.            |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| S4   | A core reset alone drops an accepted     | serious   | The fall of invalidate_active        | resets                 |
|      | lookup, whose home node waits for the    |           | cancels every outstanding lookup,    |                        |
|      | result forever, and leaves the filter    |           | and every agent must have written    |                        |
|      | empty while an agent still holds a dirty |           | back and invalidated its lines       |                        |
|      | line.                                    |           | before the first lookup after a core |                        |
|      |                                          |           | reset or MBIST.                      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| S5   | A master released from the shared AHB    | serious   | The slave takes an address phase at  | resets, registers,     |
|      | reset writes in its first cycle while    |           | every edge, in reset too, and ends a | bus_reset,             |
|      | the slave's synchronizer still holds it  |           | transfer OKAY only if it is          | bus_own_reset          |
|      | in reset, or the block is reset alone    |           | performed. In reset a configuration  |                        |
|      | while another slave ends the data phase  |           | read or write is performed, a write  |                        |
|      | before. The write completes OKAY and is  |           | kept until the reset ends, and every |                        |
|      | lost. Where the master runs while the    |           | other transfer gets a two-cycle      |                        |
|      | block is reset, a core-domain access or  |           | ERROR, as does a configuration write |                        |
|      | one due an ERROR ends OKAY with read     |           | while both resets are asserted.      |                        |
|      | data 0 and no effect.                    |           | ahb_hreadyout is low only in a data  |                        |
|      |                                          |           | phase of this slave, so it is high   |                        |
|      |                                          |           | through a reset of the whole bus     |                        |
|      |                                          |           | that cuts off no core-domain data    |                        |
|      |                                          |           | phase. A transfer taken at the last  |                        |
|      |                                          |           | edge of the reset is performed as    |                        |
|      |                                          |           | usual.                               |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+

Results of the covering tests and runs
======================================

The table gives, for each finding, the result of the test or run that covers
it, from run r8 (``make signoff`` at commit ``58c07c8``) unless it says
otherwise. Bench runs are those of ``designs/horntail.json``, which the
sign-off's bench, gatesim and mutants checks run at both levels. The protocol
models and the proofs are not part of ``make signoff``, and r8 ran neither.
The models' results are those of ``make model`` in section 11.4 of the
specification, and the proofs' are given under the surviving mutants below.

+-----------+------------------------------------------------+---------------------------------------------+
| ID        | Test or run                                    | Result                                      |
+===========+================================================+=============================================+
| R1, R6    | races, pipeline model                          | pass                                        |
+-----------+------------------------------------------------+---------------------------------------------+
| R2, R10   | sleep, pipeline model                          | pass                                        |
+-----------+------------------------------------------------+---------------------------------------------+
| R3        | sleep, pipeline model                          | pass                                        |
+-----------+------------------------------------------------+---------------------------------------------+
| R4        | random, sleep                                  | pass; the victim check holds on every       |
|           |                                                | eviction                                    |
+-----------+------------------------------------------------+---------------------------------------------+
| R5        | latency, placed timing                         | 9 cycles; placed slack +45.6 ps (slice) in  |
|           |                                                | r6, sign-off +29.5 ps in r8                 |
+-----------+------------------------------------------------+---------------------------------------------+
| R7        | credits, resets, message model                 | pass                                        |
+-----------+------------------------------------------------+---------------------------------------------+
| R8        | mbist                                          | pass                                        |
+-----------+------------------------------------------------+---------------------------------------------+
| R9        | parity, message model                          | pass                                        |
+-----------+------------------------------------------------+---------------------------------------------+
| R11, R13  | resets, registers                              | pass                                        |
+-----------+------------------------------------------------+---------------------------------------------+
| R12       | sleep                                          | pass                                        |
+-----------+------------------------------------------------+---------------------------------------------+
| R14       | placed timing at SS of the entry and issue     | r6 placed: slice +45.6 ps, top +46.7 ps;    |
|           | stages, sign-off                               | r8 sign-off: slice +29.5 ps, top +13.6 ps   |
+-----------+------------------------------------------------+---------------------------------------------+
| R15       | hierarchical clock-cell drop                   | 1.83% at 1.25 times the virus against 2%    |
|           |                                                | (r6: 2.52%, open then)                      |
+-----------+------------------------------------------------+---------------------------------------------+
| R16       | grid-only drop at the floorplan, virus drop at | virus top 1.34%, slice 0.13%; both levels   |
|           | both levels                                    | added at 1.25 times the virus at most 1.83% |
|           |                                                | against 3%; grid-only drop last run on the  |
|           |                                                | base grid (grid1), not on r8's              |
+-----------+------------------------------------------------+---------------------------------------------+
| R17       | virus                                          | 8.00 accesses per bank-cycle, no idle       |
|           |                                                | bank-cycle in the window                    |
+-----------+------------------------------------------------+---------------------------------------------+
| R18       | first synthesis cell area, outline             | slice cells 6,661 um2 routed, 62.5% of the  |
|           |                                                | 193.104 x 151.2 um outline                  |
+-----------+------------------------------------------------+---------------------------------------------+
| S1 to S5  | credits, races, parity, sleep, resets,         | pass                                        |
|           | registers, message and pipeline models         |                                             |
+-----------+------------------------------------------------+---------------------------------------------+
| C1, A1    | check-ir-hier                                  | pass, worst clock cell and partition 1.83%  |
|           |                                                | at 1.25 times the virus                     |
+-----------+------------------------------------------------+---------------------------------------------+
| C2        | goals, check-floorplan                         | slice 29,197 um2, top 160,616 um2; 18 of 18 |
|           |                                                | targets at each level                       |
+-----------+------------------------------------------------+---------------------------------------------+
| C3, A4    | ir at both levels, ir-maps                     | slice 0.13% VSS, top 1.34% VSS; each hot    |
|           |                                                | spot in doc/ir_analysis.rst                 |
+-----------+------------------------------------------------+---------------------------------------------+
| C4        | check-wide-metal                               | r8: no strap over 2 um, no deck marker;     |
|           |                                                | r6: 74 straps of 4 um                       |
+-----------+------------------------------------------------+---------------------------------------------+
| C5, A2    | check-clock-tree                               | top 475.9 to 505.4 ps, skew 29.5 ps; slice  |
|           |                                                | pins within 2.4 ps of each other            |
+-----------+------------------------------------------------+---------------------------------------------+
| C6        | make signoff                                   | SIGNOFF PASS at both levels, every project  |
|           |                                                | check passes (run r8)                       |
+-----------+------------------------------------------------+---------------------------------------------+
| C7        | proof-victim, proof-deferred, mbist, mutants   | proofs passed at 843c4b1, not run in r8;    |
|           |                                                | top mutants 29 of 30 and 19 of 20 in r8,    |
|           |                                                | with 5 and 107 left to their proofs and 9   |
|           |                                                | caught                                      |
+-----------+------------------------------------------------+---------------------------------------------+
| C8        | clean-clone CI run                             | 33 minutes at ``a40802e`` (75 before),      |
|           |                                                | still 3 minutes over the aim of 30          |
+-----------+------------------------------------------------+---------------------------------------------+
| A3        | check-floorplan                                | pass at the new outline                     |
+-----------+------------------------------------------------+---------------------------------------------+

Surviving mutants
-----------------

The top's draw of the sign-off's mutants leaves two alive in r8, above both
bars (29 of 30 and 19 of 20). Each was studied for a port-level test, none
was found that the specification allows, and a proof kept in ``formal/``
shows why (``make proof-victim``, ``make proof-deferred``, in
``mk/proofs.mk``). Mutant 9, the third survivor of r6, is caught in r8 by
the bench's check of the MBIST duration (C7).

CI does not run the proofs either. Both passed when they were added in
commit ``843c4b1``, and ``make proof-faults`` saw each fail on its bad input
(a selector without one exchange of its sorting network, and a bank whose
lookups pass ready deferred writes). Neither ``rtl/`` nor ``formal/`` has
changed since.

+--------+------------------------------------------+--------------------------------------------------+
| Mutant | Change                                   | Why the bench cannot catch it, or how it does    |
+========+==========================================+==================================================+
| 5      | One presence bit of way 0 read as set in | The extra count only moves the victim from way 0 |
|        | the victim selector of one bank          | to another way with equally few sharers, and the |
|        |                                          | choice among equals is free. make proof-victim   |
|        |                                          | proves for all inputs that the selector as       |
|        |                                          | written, the selector with this change and the   |
|        |                                          | merge stage's allocation each pick a valid way   |
|        |                                          | with the fewest sharers after the invalid ways.  |
+--------+------------------------------------------+--------------------------------------------------+
| 9      | The MBIST flush after the march lasts 4  | Caught in r8. mbist_done rises after 1,550       |
|        | cycles in place of 8                     | cycles, and the bench requires exactly the 1,554 |
|        |                                          | of the specification on a quiet entry and never  |
|        |                                          | fewer (make check-mbist-duration runs that check |
|        |                                          | alone).                                          |
+--------+------------------------------------------+--------------------------------------------------+
| 107    | Deferred entry 6 takes its group from    | The register could differ only while a lookup    |
|        | every passing lookup except in its fill  | that read other groups passes the compare stage  |
|        | cycle                                    | with entry 6 waiting. make proof-deferred proves |
|        |                                          | by a depth-20 induction over one bank, with way  |
|        |                                          | data, occupancy, victim choice and MBIST free,   |
|        |                                          | that entry 6 holds the same group as the mutated |
|        |                                          | copy whenever it is filled, and a cover shows    |
|        |                                          | that it is filled.                               |
+--------+------------------------------------------+--------------------------------------------------+

Closure findings
================

Reading the layout and documents of run r6 gave the findings below. Each
was fixed or stays open with its figure, and the run or check named covers
it (``runs/closure_r7.rst``, ``runs/signoff_r8.rst``, and the proofs and CI
run given in the results above).

+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| ID   | Failing case                             | Severity  | Fix                                  | Covered by             |
+======+==========================================+===========+======================================+========================+
| C1   | The slice's worst clock cell sees 2.52%  | serious   | The slice's M5 pitch is 1.35 um and  | check-ir-hier in r8:   |
|      | at 1.25 times the virus with both levels |           | its M6 pins 2.7 um, and the top lands| 1.83% at 1.25 times    |
|      | added, against 2% (r6). The top's drop   |           | one M7 pair 0.2 um either side of    | the virus              |
|      | at the middle of the slice's M6 pins is  |           | each pin's middle.                   |                        |
|      | most of it.                              |           |                                      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| C2   | The partitions sit at 60.2% against the  | serious   | Slice 193.104 x 151.2 um (62.5%),    | goals, check-floorplan |
|      | starting 62%, and the die is 470 x 352   |           | die 456.192 x 352.08 um, with the    | in r8                  |
|      | um against the 161,500 um2 goal.         |           | spine, channel and strip kept.       |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| C3   | The slice's virus hot spots (clock root  | serious   | M5 at 1.35 um, trunk buffer move     | ir in r7m, r8;         |
|      | and channel logic) are not cleared, and  |           | tried and taken back (r7b, r7g).     | closure_r7, r8         |
|      | no record traces each to its fix.        |           | Slice 0.36% to 0.13%, top 1.74% to   |                        |
|      |                                          |           | 1.34% (doc/ir_analysis.rst). Open:   |                        |
|      |                                          |           | the top's setup slack is 1.5 ps      |                        |
|      |                                          |           | below the same outline's before the  |                        |
|      |                                          |           | grid and trunk (+13.6 against +15.1  |                        |
|      |                                          |           | ps), its hold 4.7 ps above. One tap, |                        |
|      |                                          |           | a tighter skew bound and the buffer  |                        |
|      |                                          |           | move were tried (r7c, r7e, r7g).     |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| C4   | The top's M9 straps are 4 um wide, twice | moderate  | Two 2 um straps of each rail under   | wide_metal_drc.py on   |
|      | the deck's 2 um maximum, which the       |           | every pad at a 6.25 um pitch.        | r6 and r8              |
|      | deck's own rule does not flag.           |           |                                      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| C5   | The top's clock tree is the tree         | moderate  | flow/horntail/clock_trunk.tcl places | check-clock-tree in r8 |
|      | builder's, with no designed trunk.       |           | the trunk, the tree builder grows    |                        |
|      |                                          |           | only the leaves below two taps.      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| C6   | ``make signoff`` does not exist.         | serious   | mk/signoff.mk: both levels to GDS,   | r8                     |
|      |                                          |           | both whole runs, every project check,|                        |
|      |                                          |           | one summary.                         |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| C7   | Surviving mutants 5 and 107 rest on      | moderate  | Kept proofs (make proof-victim,      | proofs at 843c4b1;     |
|      | checks that are not kept, and mutant 9   |           | make proof-deferred); the            | bench, mutants in r8   |
|      | on a duration that the specification     |           | specification gives 1,554 cycles and |                        |
|      | does not state.                          |           | the bench checks it.                 |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| C8   | CI took 75 minutes against an aim of 30. | moderate  | Three lanes on 15 cores, the routed  | clean-clone CI run     |
|      |                                          |           | checks of both levels side by side.  |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+

Review of the changed floorplan, grid and clock
===============================================

The new outline, grid and clock trunk were reviewed before their first
layout, on the requirements and the changed plan alone. The reviewer
modelled the top's grid with the sign-off's layer resistances and drew each
slice's current at the middle of its M6 pins, as the sign-off does.

+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| ID   | Failing case                             | Severity  | Fix or reason                        | Covered by             |
+======+==========================================+===========+======================================+========================+
| A1   | With r6's slice clock root (0.36% VSS),  | serious   | The slice's own drop was cut, not    | check-ir-hier in r8    |
|      | the top's modelled 1.20 to 1.27% at the  |           | the top's: M5 at 1.35 um takes the   |                        |
|      | slice pins gives 1.95 to 2.03% at 1.25   |           | slice's worst clock cell to 0.13%.   |                        |
|      | times the virus against 2%, since M8 and |           | Splitting each M6 pin into shorter   |                        |
|      | M9 keep 85% of the top's share.          |           | shapes, which would move the         |                        |
|      |                                          |           | analysis' feed points, was not done. |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| A2   | The two tap trees are balanced by        | moderate  | The tap legs are equal (81.5 and     | check-clock-tree per   |
|      | nothing but symmetry, so the north and   |           | 81.6 um). The clock check now gives  | sink group in r8       |
|      | south trees may differ by 5 to 9 ps.     |           | insertion per slice pin and group.   |                        |
|      |                                          |           | One tap for every top register (r7c) |                        |
|      |                                          |           | lost 4 ps of hold and was dropped.   |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| A3   | check_floorplan.tcl expects 200 x 151 um | moderate  | Targets of 193 x 151 and 456 x 352   | check-floorplan in r8  |
|      | and 470 x 352 um within 2%, so CI fails. |           | um.                                  |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| A4   | Moving the slice's clock root gains only | moderate  | Confirmed by r7b (0.13% before and   | closure_r7             |
|      | 0.03%, since gated clock buffers at the  |           | after), and the move was taken back. |                        |
|      | channel tops read nearly as much.        |           |                                      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| A5   | A lookup port window has 74 pins, not    | minor     | Corrected in the specification.      | pins.tcl               |
|      | 66.                                      |           |                                      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| A6   | "67 mW per slice (8 macros at 3.2 mW)"   | minor     | Macro and cell power are given       | power in r8            |
|      | mixes the macros' 25.6 mW with the total.|           | apart.                               |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| A7   | The specification puts ahb_clk at the    | minor     | The specification follows pins.tcl.  | check-floorplan        |
|      | south strip and every partition pin      |           |                                      |                        |
|      | below the macros, while core_clk and     |           |                                      |                        |
|      | core_rst_n sit above the band.           |           |                                      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| A8   | 456.192 / 352.08 = 1.30, narrower than   | minor     | Accepted. The height is set by two   | none                   |
|      | 4:3.                                     |           | slices, the channel and the strip,   |                        |
|      |                                          |           | and the width by the 62% partitions. |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+

Findings on release 1.0
=======================

Reading release 1.0 (run r8) as an integration team would gave the findings
below. Release 1.0.1 fixes each at its cause, and the runs named cover it
(``runs/ports_r9.rst``, ``runs/signoff_r9.rst``).

+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| ID   | Failing case                             | Severity  | Fix                                  | Covered by             |
+======+==========================================+===========+======================================+========================+
| M1   | Flat timing keeps +0.7 ps of setup on    | serious   | Traced: 25.2 ps lie in how the two   | r9a to r9c, r9         |
|      | the reset synchronizer's output to       |           | timers take the reference register's |                        |
|      | lookup_ready[0], where the top's own     |           | clock, 30.4 ps in which register is  |                        |
|      | sign-off reads +56.0 ps, and +9.8 ps of  |           | the reference. The ECO stage sizes   |                        |
|      | hold on a port input (r8).               |           | output paths to 60 ps at SS and      |                        |
|      |                                          |           | holds port inputs to 20 ps of hold.  |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| M2   | The bump current check fails by 6%       | moderate  | The check takes exactly the nodes    | check-bump-currents on |
|      | (447.4 and 451.3 against 422.0 mA), so   |           | that the analysis holds at the       | r6, r8 and r9; its     |
|      | no per-bump current is confirmed.        |           | supply, read from the run, and fails | fault case             |
|      |                                          |           | on any point it cannot place. It     |                        |
|      |                                          |           | runs in make signoff.                |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| M3   | The review's section on surviving        | moderate  | Every statement that r8 superseded   | make proofs and        |
|      | mutants contradicts finding C7 and the   |           | is brought up to date, and the       | proof-faults at        |
|      | README (three survivors, proofs not      |           | proofs were run again.               | fac3170                |
|      | kept).                                   |           |                                      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| M4   | The scan shift constraints hold both     | minor     | The held pins carry no budget, and   | sdc, constrained and   |
|      | resets at 1 while a comment says that    |           | the comments and the interface say   | exceptions in r9       |
|      | the reset is timed as data, and both     |           | that the tester holds both resets    |                        |
|      | keep input delays.                       |           | high while it shifts.                |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| M5   | "Release 1.0 is the commit that carries  | minor     | A release table in the README: the   | README                 |
|      | this README" stops being true at the     |           | commits of the layout inputs and of  |                        |
|      | next commit.                             |           | the documents, the run and the       |                        |
|      |                                          |           | changes.                             |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| M6   | CI takes 33 minutes against the aim of   | moderate  | The slice's routed checks start when | r9 (79 min); clean-    |
|      | 30, and make signoff at its default of 6 |           | the slice's layout ends, on 6 cores. | clone CI at b33f2a2:   |
|      | jobs takes 153 minutes where the README  |           | The top's whole run takes 8 jobs by  | 25 min with the ECO    |
|      | gives r8's 86 at 8 jobs.                 |           | default, as in the record. CI with   | and the layout checks  |
|      |                                          |           | the ECO of release 1.1 took 38       | of both tops           |
|      |                                          |           | minutes at 984d3aa and 25 at         |                        |
|      |                                          |           | b33f2a2.                             |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+

Review of the error interrupt ECO
=================================

Release 1.1's ECO (the interrupt text of ``doc/interface.rst``, the patches
in ``eco/irq/``, ``scripts/eco_cones.py``, ``flow/scripts/eco_irq.tcl`` and
``signoff/horntail_irq.toml``) was reviewed against the requirements and the
plan by a reviewer with no part in it, after the first trial layout and
before the recorded runs. It worked the crossing, each reset alone, the new
cells' place and timing at the west edge, the scan chain and the method.
The rise and fall bounds of the interface were recomputed and hold.

+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| ID   | Failing case                             | Severity  | Fix                                  | Covered by             |
+======+==========================================+===========+======================================+========================+
| E1   | The ECO script stops on a destroyed      | serious   | The script runs to the end, and each | e5, r10                |
|      | object, and the only routed database     |           | run's log stands beside its database |                        |
|      | came from an earlier version.            |           | (``runs/eco_irq_r10.rst``).          |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| E2   | The repair's legalisation runs with the  | serious   | Every release cell stays locked      | frozen in e2 to e5 and |
|      | release cells free: 1,120 cells and 12   |           | until the results are written.       | r10: 0 cells moved     |
|      | clock buffers move, and 2,251 release    |           |                                      |                        |
|      | nets are routed again.                   |           |                                      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| E3   | irq has 1,130 ps outside where the       | moderate  | irq gets 1,250 ps (50%) in func and  | sdc in r10, make       |
|      | limits' default entry asks for 1,250,    |           | mbist; the ECO writes its own layout | handoff                |
|      | and the layout's SDC and the hand-off do |           | SDC, and the hand-off reads the      |                        |
|      | not constrain it.                        |           | patched constraints.                 |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| E4   | Chain 19 is cut at its output buffer in  | moderate  | The new flops follow the chain's     | e2 to e5, scan check   |
|      | the south-west corner, so the scan wire  |           | last flop, 15 um away, and the       | in r10                 |
|      | runs 630 um and six repair buffers land  |           | buffers to the pin carry the chain   |                        |
|      | far from the register block.             |           | as before.                           |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| E5   | Chain 19 grows from 96 to 115 flops and  | moderate  | Stated in the integration notes;     | scan check in r10      |
|      | now inverts, and the integration notes   |           | patterns of release 1.0.x do not     |                        |
|      | still give 96 and true polarity.         |           | apply to release 1.1.                |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| E6   | A structural comparison rewires 89       | moderate  | A SAT proof per cone keeps 49 inputs | e3 to e5, equiv in r10 |
|      | fabric inputs and copies 228 cells,      |           | on their release logic and copies 40 |                        |
|      | where about 40 inputs change function,   |           | (165 cells). The old cones of the 40 |                        |
|      | and leaves 199 release cells without a   |           | stay, since no release cell is       |                        |
|      | load.                                    |           | removed: 83 cells without a load.    |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| E7   | The frozen table keeps the clock tree    | moderate  | Exceptions for the pin, its          | frozen and goals in    |
|      | without naming the new leaf and sinks,   |           | neighbour, the leaf and the new      | r10                    |
|      | the supply layers are not held, and the  |           | registers, with a reason; V7 to M9   |                        |
|      | configuration has no targets of its own. |           | held; goals on cells added, moved,   |                        |
|      |                                          |           | removed and resized and on nets      |                        |
|      |                                          |           | routed again.                        |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| E8   | make signoff and make handoff leave the  | moderate  | make signoff runs the release, then  | r10; CI at 984d3aa     |
|      | ECO out.                                 |           | the ECO with its own summary; make   |                        |
|      |                                          |           | handoff writes the top after the     |                        |
|      |                                          |           | ECO; CI judges that top.             |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| E9   | irq is a register gated with the         | minor     | None in the RTL, which keeps irq low | interface, section 5.4 |
|      | synchronized AHB reset, so in the cycle  |           | in every cycle of the reset as       |                        |
|      | in which the reset asserts it can pulse  |           | specified. The interface states that |                        |
|      | after the edge.                          |           | irq is sampled on ahb_clk and never  |                        |
|      |                                          |           | used as an edge.                     |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| E10  | "Every other port behaves as in release  | minor     | Qualified: 0x028 answers OKAY and    | interface, section 5.4 |
|      | 1.0" is false at offset 0x028.           |           | reads 0 from release 1.1.            |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+

Review of the 1150 MHz grade
============================

The design review's findings on the 1150 MHz grade are rows G1 to G5. The
plan of the grade and its first placed result (trial g1) were then reviewed
by a reviewer with no part in them, before any detailed route, who worked
flat timing on release 1.1's routed netlists with the grade's constraints.
Those findings are rows R1 to R11. Runs and trials are those of
``runs/grade_1150.rst``. A row marked open is not closed by a run yet.

+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| ID   | Failing case                             | Severity  | Fix                                  | Covered by             |
+======+==========================================+===========+======================================+========================+
| G1   | Derived budgets can round the kind way,  | serious   | Only shares are derived, rounded up  | check-grade-sdc;       |
|      | and scaling the slice's budgets hands it |           | (budgets) or down (bounds) to whole  | sdc and constrained    |
|      | time that the top cannot give back.      |           | ps; the slice's budgets stay as      | pass in g2's whole     |
|      |                                          |           | released (specification, section 14).| runs                   |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| G2   | Port classes judged by the flow's timer  | serious   | Judged by the sign-off's slack check | starting point, g2     |
|      | read up to 25 ps kind.                   |           | and by flat timing on the routed top |                        |
|      |                                          |           | after its ECO stage.                 |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| G3   | A top drop run without a passing slice   | serious   | Each slice at its grade power in     | starting point (323    |
|      | run takes the slices at zero power.      |           | every top drop run; runs at 30 and   | mW), g2 and g5 whole   |
|      |                                          |           | 55 mW were discarded.                | runs (324 mW)          |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| G4   | The port inputs' window shrinks by 29    | serious   | Setup and hold side by side for each | starting point, g2 to  |
|      | ps while setup and hold sit on the same  |           | port endpoint; padding trimmed to a  | g7; closed in r12 (g8: |
|      | port inputs.                             |           | flat hold target at FF and SS, then  | +4.5 ps, flat +7.1 ps  |
|      |                                          |           | a later clock at two slices' taps.   | and +5.1 ps)           |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| G5   | The four-cycle wake is 8.7% shorter in   | serious   | The wake in ns and the light-sleep   | integration notes;     |
|      | time.                                    |           | exit time that each grade needs at   | specification, section |
|      |                                          |           | SS (3.77 and 3.44 ns).               | 14                     |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R1   | The pin placer moved 29 slice pins and   | serious   | Pins placed from release 1.1's views | g2: 238 and 938 pins   |
|      | 53 top pins, irq among them.             |           | at the floorplan and before global   | equal                  |
|      |                                          |           | placement.                           |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R2   | g1's top was synthesized and placed      | serious   | The top is built only against the    | g2                     |
|      | against views of the placed slice.       |           | routed slice's views.                |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R3   | Ideal clocks at placement cannot judge   | serious   | Ports judged after the tree, by the  | g2                     |
|      | the port classes.                        |           | sign-off and flat timing.            |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R4   | The port inputs' setup is spent on hold  | serious   | A port hold target from flat timing  | trim stage (g3, g5 to  |
|      | padding (median 112.7 ps at SS) from the |           | for the flow's repair and the ECO    | g8; a lower flow       |
|      | flow's repair, not only the ECO stage.   |           | stage; trim padding before skewing.  | margin, g4, was        |
|      |                                          |           |                                      | worse); closed in r12  |
|      |                                          |           |                                      | (+4.5 ps)              |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R5   | The lane budget fallback rests on a      | serious   | Dropped; lanes fixed on the top side | g2: crossbar and lanes |
|      | misread class and cannot recover 55 ps.  |           | if needed.                           | +8.8 ps flat           |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R6   | The drop plan acts only on the slice's   | serious   | The top's share at the slice pins is | g5: 1.57% against      |
|      | 0.14%, while the top's share is 1.46%.   |           | the target; a grid change waits for  | 1.6%, the slice's      |
|      |                                          |           | a passing slice run. The top's M8 and| share 0.10%            |
|      |                                          |           | M9 are at their densest, so the      | (make check-ir-hier)   |
|      |                                          |           | slice's clock buffers were moved onto|                        |
|      |                                          |           | its VSS via stacks.                  |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R7   | The flow's tree reads the placement      | minor     | Judged after the tree and at global  | g2                     |
|      | before its last repair.                  |           | route.                               |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R8   | Compare logic beside the macro pins      | serious   | Channel density and drop judged      | g5: the worst clock    |
|      | crowds the channel that holds the worst  |           | together.                            | cell is a leaf buffer  |
|      | VSS clock cell.                          |           |                                      | outside the channels;  |
|      |                                          |           |                                      | 0 routing violations   |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R9   | Some starting-point rows came from the   | serious   | Tables taken again from the top      | starting point         |
|      | top before the ECO.                      |           | after the ECO.                       |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R10  | The routing gate has no numbers.         | minor     | Global route overflow against the    | g2                     |
|      |                                          |           | release's, and timing after the tree.|                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
| R11  | The grade's checks depend on each other  | serious   | Slice first, then the top's          | g2                     |
|      | and the plan gave no order.              |           | synthesis, then its ports.           |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+
