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
| S5   | A master released from the shared AHB    | serious   | ahb_hreadyout is low whenever the    | resets, registers      |
|      | reset writes in its first cycle while    |           | synchronized AHB reset is asserted,  |                        |
|      | the slave's synchronizer still holds it  |           | so the first transfer waits until    |                        |
|      | in reset, so the write completes OKAY    |           | the slave can take it.               |                        |
|      | and is lost.                             |           |                                      |                        |
+------+------------------------------------------+-----------+--------------------------------------+------------------------+

Results of the covering tests and runs
======================================

The table gives, for each finding, the result of the test or run that covers
it, from run r6 and the bench at commit ``8a3f68b``. Bench runs are those of
``designs/horntail.json``, which the sign-off's bench, gatesim and mutants
checks run at both levels.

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
| R5        | latency, placed timing                         | 9 cycles; placed slack +45.6 ps (slice)     |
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
| R14       | placed timing at SS of the entry and issue     | slice +45.6 ps, top +46.7 ps placed; routed |
|           | stages                                         | sign-off slice +36.2 ps, top +22.0 ps       |
+-----------+------------------------------------------------+---------------------------------------------+
| R15       | hierarchical clock-cell drop                   | open: 2.52% at 1.25 times the virus         |
|           |                                                | against 2%, at each slice's clock root      |
+-----------+------------------------------------------------+---------------------------------------------+
| R16       | grid-only drop at the floorplan, virus drop at | grid-only top 1.49%, slice 0.29%; virus     |
|           | both levels                                    | top 1.74%, slice 0.36%; both levels         |
|           |                                                | added at 1.25 times the virus at most       |
|           |                                                | 2.52% against 3%                            |
+-----------+------------------------------------------------+---------------------------------------------+
| R17       | virus                                          | 8.00 accesses per bank-cycle, no idle       |
|           |                                                | bank-cycle in the window                    |
+-----------+------------------------------------------------+---------------------------------------------+
| R18       | first synthesis cell area                      | slice cells 6,598.5 um2 routed, 60.2% of    |
|           |                                                | the 200 x 151 um outline                    |
+-----------+------------------------------------------------+---------------------------------------------+
| S1 to S5  | credits, races, parity, sleep, resets,         | pass                                        |
|           | registers, message and pipeline models         |                                             |
+-----------+------------------------------------------------+---------------------------------------------+

Surviving mutants
-----------------

The top's draw of the sign-off's mutants leaves three alive, above both bars
(28 of 30 and 19 of 20). Each was studied for a port-level test, and none was
found that the specification allows.

+--------+------------------------------------------+--------------------------------------------------+
| Mutant | Change                                   | Why the bench cannot catch it                    |
+========+==========================================+==================================================+
| 5      | One presence bit of way 0 read as set in | The extra count only moves the victim from way 0 |
|        | the victim selector of one bank          | to another way with equally few sharers, and the |
|        |                                          | choice among equals is free. A SAT proof over    |
|        |                                          | all inputs of the selector, run once and not     |
|        |                                          | kept in the project, showed that the mutated     |
|        |                                          | selector still returns a valid way with the      |
|        |                                          | fewest sharers.                                  |
+--------+------------------------------------------+--------------------------------------------------+
| 9      | The MBIST drain after the march lasts 4  | mbist_done rises 4 cycles earlier. The           |
|        | cycles in place of 8                     | specification bounds the test's length only, and |
|        |                                          | the last read's result still reaches mbist_fail  |
|        |                                          | by the cycle mbist_done rises. A drain of 3      |
|        |                                          | cycles fails the bench.                          |
+--------+------------------------------------------+--------------------------------------------------+
| 107    | Deferred entry 6 takes its group from    | The register differs only while a lookup that    |
|        | every passing lookup except in its fill  | read other groups passes the compare stage with  |
|        | cycle                                    | entry 6 waiting, which the sleep rules appear to |
|        |                                          | exclude. A monitor on a mutated copy saw 1,105   |
|        |                                          | fills of entry 6 over the bench and 1,000 seeds  |
|        |                                          | of a stress sequence outside it with no          |
|        |                                          | difference. This is not proved.                  |
+--------+------------------------------------------+--------------------------------------------------+
