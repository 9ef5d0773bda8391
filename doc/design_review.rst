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
