======================================
Horntail-SF Snoop Filter Specification
======================================

.. sectnum::
   :suffix: .

Design
======

Horntail-SF is the inclusive snoop filter of the chip's coherent interconnect.
It tracks every 64-byte line held by the eight coherent agents (two CPU
clusters, GPU, NPU, ISP, DSP, display and an I/O-coherent port) and answers
each lookup from a home node with the agents that may hold the line, so the
interconnect snoops only those agents. The main figures are listed below.

==========================  ===================================================
Figure                      Value
==========================  ===================================================
Entries                     32,768 (2 MB of 64-byte lines)
Associativity               16 ways in four groups of four
Agents                      8
Slices (partitions)         4
Set banks per slice         2 (BANKS_PER_SLICE, 1 accepted)
Sets per bank               256
Macros                      32 of 256x128 in the slices, 2 of 256x64 at the top
Lookup and result ports     8 each
Back-invalidation channels  4, one per slice
Register port               AHB-Lite, 32 bits
Core clock                  1.05 GHz (952 ps) at SS, 0.63 V, 100 C
Fabric clock                400 MHz (2.5 ns)
Process                     ASAP7
==========================  ===================================================

The design has one top level and four instances of one hardened partition, as
the following table shows. Each partition is one slice, which holds the
quarter of the entries selected by address bits 7:6.

=========  ==================  ================================================  ===============================
Level      Module              Instances                                         Sign-off configuration
=========  ==================  ================================================  ===============================
Top        ``horntail``        one                                               ``signoff/horntail.toml``
Partition  ``horntail_slice``  ``g_slice[0].u_slice`` to ``g_slice[3].u_slice``  ``signoff/horntail_slice.toml``
=========  ==================  ================================================  ===============================

A home node offers a lookup on one of the eight lookup ports. The top
registers it and routes it through the crossbar to the bank lane given by
address bits 8:6. The bank reads the set from its four macros, checks parity,
compares the tags and merges the requesting agent into the presence vector,
and it writes the group row back when the vector changes. The vector found
before the update returns on the result port of the same home node. When the
line is new, it takes an invalid way, or else evicts the valid way with the
fewest agents, and the eviction is sent as a back-invalidation on the slice's
channel. Way groups that are not used for a whole interval enter the macros'
light sleep, and a predictor wakes them early when an agent's traffic starts.

The ports, opcodes, results, channel protocol and registers are specified in
the Horntail-SF Interface Specification, which the testbench is written from.

Address map and entry format
============================

Port addresses are 40-bit byte addresses. With two banks per slice, the
address is split as shown below.

=====  ======  =======================================
Bits   Field   Use
=====  ======  =======================================
5:0    Offset  Ignored on input, driven 0 on output
7:6    Slice   Partition and back-invalidation channel
8      Bank    Set bank (set bit 8 with one bank)
16:9   Set     Row of the macros
39:17  Tag     23 bits, stored in the entry
=====  ======  =======================================

With one bank per slice, bit 8 becomes set bit 8 and every way group is two
macros stacked on it, so a slice keeps eight macros for either value. Inside a
slice a line is named by the 32-bit line address {tag, set, bank}. The top
adds the slice bits 7:6 and zero offset bits on the way out.

An entry is a 32-bit word with the fields below. An entry is valid when its
presence vector is not zero, so the all-zero word is a correct invalid entry.

=====  ========  ========================================
Bits   Field     Meaning
=====  ========  ========================================
22:0   Tag       Address bits 39:17
30:23  Presence  Bit n set when agent n may hold the line
31     Parity    Even parity, the XOR of all 32 bits is 0
=====  ========  ========================================

A 256x128 macro row holds the four ways of one group for one set, way w in
bits 32w+31:32w. Way w of group g is way 4g+w of the set, and group g of
bank b is macro 4b+g of the slice. The macros have no bit mask, so every write
rewrites a whole group row from the row that the lookup read.

Operations and results
======================

Every lookup carries one of five operations. QUERY reads the presence vector
and changes nothing. READ_SHARED adds the agent to the vector and READ_UNIQUE
leaves the agent alone in it, and both allocate an entry on a miss. EVICT
removes the agent, and INVALIDATE clears the vector, which frees the entry.
The three reserved codes act as QUERY and are reported in the register block.

Each lookup gets exactly one result, which carries the presence vector found
before the update, a hit flag and the request's tag. A parity error answers
with every presence bit set. The encodings, the result timing and the ordering
rules are given in section 3 of the interface specification.

Units
=====

Top
---

The top holds the units listed below.

+------------------+------------------------------------------------------+------------------------+
| Unit             | Function                                             | Size                   |
+==================+======================================================+========================+
| Reset            | Two-stage synchronizer per clock domain, bypassed by | 2                      |
| synchronizers    | ``test_mode``                                        |                        |
+------------------+------------------------------------------------------+------------------------+
| Port ingress     | Input register, skid queue, result slots holding the | 2 skid entries and 16  |
|                  | request tag                                          | slots per port         |
+------------------+------------------------------------------------------+------------------------+
| Crossbar         | Lane decode on address bits 8:6 (slice s, bank b is  | 8 lanes, 8 credits     |
|                  | lane 4b+s), round-robin arbiter of eight ports per   | each                   |
|                  | lane, lane credit counter                            |                        |
+------------------+------------------------------------------------------+------------------------+
| Result merge     | Writes each lane result into its port slot, launches | 8 output registers and |
|                  | one filled slot per port and cycle, round-robin over | 8 slot masks           |
|                  | the port's slots                                     |                        |
+------------------+------------------------------------------------------+------------------------+
| Register block   | AHB-Lite slave, configuration master copies, request | 10 registers, 11 from  |
|                  | and acknowledge crossing with held data, counters in | release 1.1            |
|                  | the core domain; from release 1.1 the error          |                        |
|                  | interrupt (interface, section 5.4)                   |                        |
+------------------+------------------------------------------------------+------------------------+
| MBIST controller | March of all 34 macros at the core clock through the | 1                      |
|                  | collars                                              |                        |
+------------------+------------------------------------------------------+------------------------+
| Wake predictor   | Two-bit hit levels per way group by agent and        | 2 macros of 256x64     |
|                  | region, early wake requests                          |                        |
+------------------+------------------------------------------------------+------------------------+
| Channel          | Register ``invalidate_credit`` and                   | 4 channels             |
| registers        | ``invalidate_done``, gate credits with               |                        |
|                  | ``invalidate_active``, drive the channel outputs     |                        |
+------------------+------------------------------------------------------+------------------------+

A port accepts a lookup only while it has a free result slot and skid space.
The slot is reserved at acceptance and stores the tag, and the lane carries
the port and slot number to the bank and back. The skid queue is FIFO and only
its head competes for a lane, so a port's requests are granted in port order.

The result merge keeps a mask of allowed slots for each port and launches the
lowest filled slot that the mask allows. After a launch the mask allows only
the slots above the launched one while a filled slot is left there, and every
slot once none is, so that the next round starts at the lowest filled slot. A
result written into its slot at edge n thus leaves the port output register
by edge n+16, behind at most 15 other results of its port.

Bank
----

Each bank holds the units listed below. The two banks of a slice share the
slice's back-invalidation queue and channel.

+--------------------+------------------------------------------------------+----------------------+
| Unit               | Function                                             | Size                 |
+====================+======================================================+======================+
| Ingress queue      | Holds accepted requests with the flags recorded at   | 8 entries            |
|                    | entry and issues the oldest eligible one             |                      |
+--------------------+------------------------------------------------------+----------------------+
| Set-hazard tracker | Holds the set of every request from issue until its  | issue to write       |
|                    | write, and of parked requests                        |                      |
+--------------------+------------------------------------------------------+----------------------+
| Lookup pipeline    | Array read, parity check and tag compare per way,    | 4 groups of 4 ways   |
|                    | hit select and presence merge                        |                      |
+--------------------+------------------------------------------------------+----------------------+
| Update and victim  | New group row, victim choice, back-invalidation      | 1                    |
|                    | push, occupancy update                               |                      |
+--------------------+------------------------------------------------------+----------------------+
| Deferred-write     | Writes into waking groups, reserved at issue by      | 8 entries            |
| store              | every lookup that can allocate                       |                      |
+--------------------+------------------------------------------------------+----------------------+
| Merge history      | Lines of the lookups merged in the last 15 cycles,   | 15 lines             |
|                    | compared with every back-invalidation push           |                      |
+--------------------+------------------------------------------------------+----------------------+
| Occupancy bits     | One bit per set and group, set while the group holds | 1,024 bits           |
|                    | a valid entry of that set, cleared when the last one |                      |
|                    | is freed                                             |                      |
+--------------------+------------------------------------------------------+----------------------+
| Sleep controller   | Interval timer, accessed flags, sleep state,         | 4 groups             |
|                    | four-cycle wake, clock gate, chip enable and sleep   |                      |
|                    | request per group                                    |                      |
+--------------------+------------------------------------------------------+----------------------+

The ingress queue issues the oldest entry that meets every condition in the
table below. An entry that is refused stays queued, and only later entries of
the same set wait behind it.

+------------------------------------------------------+----------------------------------------+
| Condition                                            | Reason                                 |
+======================================================+========================================+
| Its set is not in the set-hazard tracker             | One request per set in flight          |
+------------------------------------------------------+----------------------------------------+
| No older queued entry has its set (dependency bit    | Requests to a set keep their order     |
| set at entry)                                        |                                        |
+------------------------------------------------------+----------------------------------------+
| Every group whose occupancy bit is set for its set   | Otherwise it parks and wakes them      |
| is awake                                             |                                        |
+------------------------------------------------------+----------------------------------------+
| No back-invalidation queue entry holds its line      | Agents may still hold an evicted line  |
+------------------------------------------------------+----------------------------------------+
| For READ_SHARED and READ_UNIQUE, one                 | A victim or deferred write never waits |
| back-invalidation entry and one deferred-write entry | for space                              |
| can be reserved                                      |                                        |
+------------------------------------------------------+----------------------------------------+
| No parity recovery of the bank is still pushing      | The 24 messages go before any other    |
| messages                                             | issue                                  |
+------------------------------------------------------+----------------------------------------+
| No write is due in this cycle                        | The write of a lookup read at edge n   |
|                                                      | has edge n+3                           |
+------------------------------------------------------+----------------------------------------+

The flags that the entry stage records (set busy, older entry of the same set,
groups needed, line pending) are refreshed by every issue, write and
back-invalidation push of the same cycle, so an entry written at edge 3 can be
issued at edge 4.

The back-invalidation queue has 16 entries per slice. An entry is reserved at
issue by an allocating lookup or by a parity recovery, filled at merge or
released there when unused, sent in order when the channel has a credit and
the entry no longer waits, and freed by its completion (``inv_done``). Each ingress entry records at entry
which queue entries hold its line, and the mark is also set when a message for
its line is pushed later. The mark is cleared at the completion of that queue
entry. The credit counter of the channel has four bits, starts at zero, and
saturates at 15.

A message must reach the channel pins after the result of every earlier
lookup of its line has left its port, and a result can still wait in its
port slot when the message is pushed. Each bank therefore records the lines
of the lookups it merged in the last 15 cycles, except a lookup that starts a
parity recovery, whose result answers every agent and whose update keeps its
own agent. Every push, the victim of an eviction or a parity recovery
address, is compared with the recorded lines of its bank on the full line in
the push stage. On a match the entry waits until the result of the youngest
matching lookup must have left its port, and a waiting head entry holds the
entries behind it. A push without a match does not wait. The depth of 15
follows from the register stages below, counted in edges from the merge or
from the push stage.

=====================================================  =================
Stage                                                  Edges after
=====================================================  =================
Bank result register (merge)                           0
Port slot                                              1
Port output register, behind up to 15 launches         2 to 17
Push stage                                             0
Queue entry                                            1
Channel send register, partition pin                   2
Top channel register, ``invalidate_valid``             3
=====================================================  =================

A result thus leaves its port at most 17 edges after its merge, and a message
reaches the pins at least 3 edges after its push. With one edge of margin, a
message pushed a edges after a matching merge (a from 0 to 14) waits 15 - a
cycles from its entry write and reaches the pins 18 edges after that merge at
the earliest. A merge 15 or more edges before the push needs no wait.

A parity error is a way whose word has odd parity. The lookup answers with
presence 8'hFF and hit 1. The lowest-numbered erroneous way among the groups
read is freed in the row write, and later lookups find any other. Its stored
address and the 23 addresses that differ from it in one tag bit are pushed to
the back-invalidation queue with every target set, stored address first and
then tag bits 0 to 22 in order. The bank issues nothing else until all 24 are
pushed. The opcode's update still applies to the good ways, so a READ that
finds no good matching way allocates for its agent and prefers the freed way.

After reset each bank writes every row of its four macros to zero, 256 cycles
with both banks at once, and the predictor clears its two macros in the same
cycles. The occupancy bits reset to zero and every group is awake. Then
``init_done`` rises and the interval timers start.

Partition boundary
------------------

The partition's ports are listed below. Vectors are indexed by bank, bank b
occupying the b-th field. All pins lie on the partition's spine edge.

+------------------------+------+--------+------------------------------------------------------------+
| Port                   | Dir  | Width  | Description                                                |
+========================+======+========+============================================================+
| core_clk               | in   | 1      | Core clock                                                 |
+------------------------+------+--------+------------------------------------------------------------+
| core_rst_n             | in   | 1      | Reset, active low, already synchronized and registered by  |
|                        |      |        | the top, so it is synchronous here                         |
+------------------------+------+--------+------------------------------------------------------------+
| lane_valid             | in   | 2      | One request per lane and cycle, sent only with a lane      |
|                        |      |        | credit                                                     |
+------------------------+------+--------+------------------------------------------------------------+
| lane_line              | in   | 2x31   | {tag[22:0], set[7:0]}                                      |
+------------------------+------+--------+------------------------------------------------------------+
| lane_opcode            | in   | 2x3    | Opcode                                                     |
+------------------------+------+--------+------------------------------------------------------------+
| lane_agent             | in   | 2x3    | Requesting agent                                           |
+------------------------+------+--------+------------------------------------------------------------+
| lane_port              | in   | 2x3    | Port the request came from, returned with the result       |
+------------------------+------+--------+------------------------------------------------------------+
| lane_slot              | in   | 2x4    | Result slot at that port, returned with the result         |
+------------------------+------+--------+------------------------------------------------------------+
| lane_credit            | out  | 2      | Pulse when an ingress queue entry is freed                 |
+------------------------+------+--------+------------------------------------------------------------+
| bank_result_valid      | out  | 2      | Result of the merge stage (edge 7), registered             |
+------------------------+------+--------+------------------------------------------------------------+
| bank_result_port       | out  | 2x3    | Port                                                       |
+------------------------+------+--------+------------------------------------------------------------+
| bank_result_slot       | out  | 2x4    | Slot                                                       |
+------------------------+------+--------+------------------------------------------------------------+
| bank_result_hit        | out  | 2      | Hit                                                        |
+------------------------+------+--------+------------------------------------------------------------+
| bank_result_presence   | out  | 2x8    | Presence before the update                                 |
+------------------------+------+--------+------------------------------------------------------------+
| bank_result_agent      | out  | 2x3    | Requesting agent, for the predictor                        |
+------------------------+------+--------+------------------------------------------------------------+
| bank_result_group      | out  | 2x2    | Group of the hit way, valid on a hit without a parity      |
|                        |      |        | error                                                      |
+------------------------+------+--------+------------------------------------------------------------+
| wake_request           | in   | 2x4    | Pulse per group from the predictor                         |
+------------------------+------+--------+------------------------------------------------------------+
| group_awake            | out  | 2x4    | Registered sleep state, 1 when the group accepts an access |
+------------------------+------+--------+------------------------------------------------------------+
| sleep_enable           | in   | 1      | SLEEP_EN, quasi-static                                     |
+------------------------+------+--------+------------------------------------------------------------+
| sleep_interval_exp     | in   | 4      | N, 4 to 15                                                 |
+------------------------+------+--------+------------------------------------------------------------+
| init_done              | out  | 1      | High once both banks have written every entry invalid      |
+------------------------+------+--------+------------------------------------------------------------+
| bank_idle              | out  | 1      | No queued, in-flight or deferred request in either bank    |
|                        |      |        | and no unsent back-invalidation                            |
+------------------------+------+--------+------------------------------------------------------------+
| parity_error           | out  | 2      | Pulse per lookup that met a parity error                   |
+------------------------+------+--------+------------------------------------------------------------+
| eviction               | out  | 2      | Pulse per eviction pushed to the back-invalidation queue   |
+------------------------+------+--------+------------------------------------------------------------+
| reserved_opcode        | out  | 2      | Pulse per lookup with a reserved opcode                    |
+------------------------+------+--------+------------------------------------------------------------+
| inv_valid              | out  | 1      | Back-invalidation message                                  |
+------------------------+------+--------+------------------------------------------------------------+
| inv_line               | out  | 32     | {tag, set, bank}                                           |
+------------------------+------+--------+------------------------------------------------------------+
| inv_targets            | out  | 8      | Agents to invalidate                                       |
+------------------------+------+--------+------------------------------------------------------------+
| inv_active             | out  | 1      | Registered, low in reset and until ``init_done``           |
+------------------------+------+--------+------------------------------------------------------------+
| inv_credit             | in   | 1      | Credit pulse, registered and gated by the top              |
+------------------------+------+--------+------------------------------------------------------------+
| inv_done               | in   | 1      | Completion pulse, registered by the top                    |
+------------------------+------+--------+------------------------------------------------------------+
| credit_overflow        | out  | 1      | Pulse when a credit arrives with the counter at 15         |
+------------------------+------+--------+------------------------------------------------------------+
| mbist_active           | in   | 1      | Groups held awake, issue stopped, occupancy cleared        |
+------------------------+------+--------+------------------------------------------------------------+
| mbist_enable           | in   | 1      | Collars take the macros                                    |
+------------------------+------+--------+------------------------------------------------------------+
| mbist_write            | in   | 1      | March write                                                |
+------------------------+------+--------+------------------------------------------------------------+
| mbist_read             | in   | 1      | March read                                                 |
+------------------------+------+--------+------------------------------------------------------------+
| mbist_addr             | in   | 8      | March row                                                  |
+------------------------+------+--------+------------------------------------------------------------+
| mbist_data             | in   | 1      | Background bit for write data and expected data            |
+------------------------+------+--------+------------------------------------------------------------+
| mbist_error            | out  | 1      | Registered OR of the eight collars' mismatches             |
+------------------------+------+--------+------------------------------------------------------------+
| test_mode              | in   | 1      | Scan test                                                  |
+------------------------+------+--------+------------------------------------------------------------+
| scan_en                | in   | 1      | Shift enable and clock-gate test enable                    |
+------------------------+------+--------+------------------------------------------------------------+
| scan_in                | in   | 4      | Chains 4s to 4s+3 of slice s                               |
+------------------------+------+--------+------------------------------------------------------------+
| scan_out               | out  | 4      | Tied low in the RTL, stitched by the flow                  |
+------------------------+------+--------+------------------------------------------------------------+

Lookup pipeline
===============

A lookup is captured at the port at edge 1, and its result leaves the port
output register at edge 9. The stages are listed below.

+------+----------+----------------------+----------------------------------------------------------+
| Edge | Stage    | Place                | Work ending at this edge                                 |
+======+==========+======================+==========================================================+
| 1    | Port     | South strip          | Port input register                                      |
+------+----------+----------------------+----------------------------------------------------------+
| 2    | Crossbar | Spine, south end     | Lane arbitration and select, lane register               |
+------+----------+----------------------+----------------------------------------------------------+
| 3    | Entry    | Bank                 | Transport into the partition, occupancy read, set-hazard |
|      |          |                      | and pending-line compare, queue write with flags         |
+------+----------+----------------------+----------------------------------------------------------+
| 4    | Issue    | Beside the macros    | Oldest eligible entry or due write, macro address, data, |
|      |          |                      | chip enable and write enable registers                   |
+------+----------+----------------------+----------------------------------------------------------+
| 5    | Array    | Macro                | Macro samples the address                                |
+------+----------+----------------------+----------------------------------------------------------+
| 6    | Compare  | Beside the macro     | Parity and tag compare per way from the macro output,    |
|      |          | pins                 | registered with the row                                  |
+------+----------+----------------------+----------------------------------------------------------+
| 7    | Merge    | Bank                 | Hit select, presence merge, result, write decision, new  |
|      |          |                      | row, victim, back-invalidation push                      |
+------+----------+----------------------+----------------------------------------------------------+
| 8    | Return   | Spine, south end     | Result into the port slot                                |
+------+----------+----------------------+----------------------------------------------------------+
| 9    | Output   | South strip          | Per-port select and port output register                 |
+------+----------+----------------------+----------------------------------------------------------+

The macro output through parity and tag compare, edge 5 to edge 6, is the
partition's critical path. Whether a lookup writes is known per way at the
compare stage, so the issue stage gives the write of a lookup read at edge n
the macro at edge n+3, ahead of any new read, and the write never waits. A bank
thus makes one read or write per cycle. The set stays in the set-hazard
tracker from issue until that write.

A lookup needs every group whose occupancy bit is set for its set, and reads
every awake group. If a needed group is asleep, the issue stage requests its
wake and leaves the entry parked in the queue. A wake requested at edge n
lets the entry issue at edge n+4, so an uncontended lookup with a wake
returns four cycles later than one without.

An allocation prefers an invalid way in a group that the lookup read, which is
written at once. Failing that, it takes an invalid way in a sleeping group
whose occupancy bit is clear. That group is woken and the write waits in the
deferred-write store, whose entry was reserved at issue. A deferred write goes
ahead of a new issue once its group is awake, and its set stays in the tracker
until it is written. The result of the lookup does not wait for the deferred
write.

Sleep and wake prediction
=========================

Sleep
-----

The sleep controller uses the idle-interval policy of "Proposal and
Evaluation of a Variable-Level Cache with Reduced Mode-Switching Overhead",
section 5.1.2.3, applied per way group as in the second policy of "Evaluation
of Mode-Switching Algorithms in Drowsy Caches", section 2.2.2. Intervals are
counted in core cycles, and N is SLEEP_CTRL.INTERVAL_EXP (4 to 15). The
interval counter starts at zero when initialization or MBIST ends and
restarts at zero at each interval end. An interval ends in the cycle in which
its low N bits are all ones, so every interval, the first included, lasts 2^N
cycles. A new N takes effect at once.

Each group has an accessed flag, which is cleared at every interval end and
set by an issue that needs the group, by a write decided for it and by a wake
request. At an interval end a group enters sleep, when SLEEP_EN is set, if its
flag is clear and no parked request needs it, no request in the tracker read
it and no write to it is pending. A write holds its group from the cycle it is
decided until the macro has taken it, including the wake. Reads of a group
that a lookup does not need therefore hold the group only while that lookup
is in flight.

A sleeping group has the signal values below.

===================================  =========
Signal of a sleeping group           Value
===================================  =========
Macro clock (``hts_clock_gate``)     Gated off
Chip enable                          Low
Sleep request output                 High
``group_awake`` and SLEEP_STATE bit  0
===================================  =========

A group wakes on a parked request, a deferred write, a predictor wake request
or SLEEP_EN being cleared, and it accepts an access four cycles later. While
SLEEP_EN is clear no group sleeps. A wake in the same cycle as an interval end
wins. In ``mbist`` mode every group is held awake.

Wake prediction
---------------

The predictor keeps a two-bit hit level for each of the 32 way groups, for
each agent and address region. Group k = 8s+4b+g (slice s, bank b, group g)
uses bits 2k+1:2k of a 64-bit row. Agents 0 to 3 use the first 256x64 macro
and agents 4 to 7 the second, at row 64a+r for agent a modulo 4 and region r
(address bits 31:26).

Each result of an agent's lookup advances that agent's window, and a hit
without a parity error adds one to the count of the hit group. At the end of a
window of 2^W results, with W from PREDICT_CTRL.WINDOW_EXP (5 to 12), each
level is the count shifted right by W-5 and held at 3. This is the hit rate
over a power-of-two window without a divider, as in "Proposal and Evaluation
of a Variable-Level Cache with Reduced Mode-Switching Overhead", section
5.1.2.2, and level 1 means about one lookup in 32. The levels are written to
the row of the agent's current region, and the counts restart. A change of
region does not restart the window, so the counts of a window that spans a
change of region are written to the row of the later region. The levels are
hints, so this costs only prediction accuracy for an agent that moves between
regions faster than its window.

An agent's traffic starts at its first lookup after 2^IDLE_EXP core cycles
without one, or at a change of region. The predictor then reads the row and
requests a wake of every group whose level reaches PREDICT_CTRL.THRESHOLD.
Each macro takes one access per cycle, and when a read and a write meet, the
write is dropped. Wakes are hints and never change a result. While PREDICT_EN
is clear or MBIST is active the predictor requests no wake.

Clocks, resets and modes
========================

The clocks are listed below. ``ahb_clk`` is asynchronous to ``core_clk``.

========  ===========  ======  =================  ================
Clock     Modes        Period  Setup uncertainty  Hold uncertainty
========  ===========  ======  =================  ================
core_clk  func, mbist  952 ps  29 ps              8 ps
core_clk  scan_shift   10 ns   29 ps              8 ps
ahb_clk   func, mbist  2.5 ns  75 ps              8 ps
ahb_clk   scan_shift   10 ns   75 ps              8 ps
========  ===========  ======  =================  ================

Every register resets synchronously. Each reset input enters through a
two-stage synchronizer of its own clock (``hts_reset_sync``), so each domain
can be reset alone, and ``test_mode`` selects the raw pin instead. The
partition receives the top's synchronized and registered core reset. What
each reset clears is listed below, and its behaviour at the ports is given in
section 6 of the interface specification.

+--------------+------------+--------------------------------------------------------------------+
| Reset        | Domain     | Clears                                                             |
+==============+============+====================================================================+
| core_rst_n   | core_clk   | Every core register, the arrays by initialization, the predictor   |
|              |            | rows, counters and error bits, outstanding lookups                 |
+--------------+------------+--------------------------------------------------------------------+
| ahb_rst_n    | ahb_clk    | SLEEP_CTRL, PREDICT_CTRL and the AHB-Lite slave, then forwards the |
|              |            | defaults to the core domain                                        |
+--------------+------------+--------------------------------------------------------------------+

Signals cross between the domains only through two-flop synchronizers
(``hts_sync_bit``) and held data. Configuration crosses by a request and
acknowledge handshake with the data held, and the core-domain registers are
read and cleared the same way. No crossing or asynchronous input is bounded
looser than one core period (952 ps).

The three modes are listed below. Scan chains never mix clocks. Every clock
gate is an ICG behind ``hts_clock_gate`` with its test enable on ``scan_en``.

+------------+----------------------------------+--------------------+------------------------------------+
| Mode       | Pins                             | Clocks             | Function                           |
+============+==================================+====================+====================================+
| func       | test_mode, scan_en and           | 952 ps and 2.5 ns  | Lookups and registers              |
|            | mbist_mode low                   |                    |                                    |
+------------+----------------------------------+--------------------+------------------------------------+
| scan_shift | test_mode and scan_en high       | Both at 10 ns      | Shift of 20 chains, reset from the |
|            |                                  |                    | pins                               |
+------------+----------------------------------+--------------------+------------------------------------+
| mbist      | mbist_mode high                  | 952 ps and 2.5 ns  | March of all macros, lookups held  |
|            |                                  |                    | off                                |
+------------+----------------------------------+--------------------+------------------------------------+

An MBIST run entered with no lookup outstanding takes exactly 1,554 core
cycles, from the first core_clk edge that samples ``mbist_mode`` high to the
edge that raises ``mbist_done``. Outstanding lookups, deferred writes and
back-invalidations lengthen only the entry. The steps are listed below.

=======  ======  ================================================================
Step     Cycles  Content
=======  ======  ================================================================
Entry    2       mbist_mode registered, then every bank and port found idle
Hold     8       Every group held awake and the predictor stopped
March    1,536   w0, r0 w1, r1 w0 and r0 on each of the 256 rows
Flush    8       Collar compare and both error registers, so that mbist_fail is
                 final when mbist_done rises
=======  ======  ================================================================

Floorplan
=========

Die and regions
---------------

The die is a rectangle of 456.192 um by 352.08 um (160,616 um2, within the
limit of 161,500 um2), laid out as listed below.

+--------------+-----------------------+----------------------------------------------------------------+
| Region       | Size (um)             | Position (um)                                                  |
+==============+=======================+================================================================+
| Die          | 456.192 x 352.08      | Origin at the south-west corner, core 1.08 inside each edge    |
+--------------+-----------------------+----------------------------------------------------------------+
| South strip  | 454.032 x 35.64       | y = 1.08 to 36.72, port registers and result merge             |
+--------------+-----------------------+----------------------------------------------------------------+
| Partitions   | 193.104 x 151.2 each  | West pair at x = 1.08 to 194.184, unflipped. East pair at x =  |
|              |                       | 262.008 to 455.112, mirrored about the vertical axis. South    |
|              |                       | pair at y = 36.72 to 187.92, north pair at y = 199.8 to 351.0  |
+--------------+-----------------------+----------------------------------------------------------------+
| Spine        | 67.824 x 314.28       | x = 194.184 to 262.008 (centre line 228.096), from the strip   |
|              |                       | to the north edge of the core                                  |
+--------------+-----------------------+----------------------------------------------------------------+
| Channel      | 193.104 x 11.88 each  | y = 187.92 to 199.8, between the north and south partition of  |
|              |                       | each side                                                      |
+--------------+-----------------------+----------------------------------------------------------------+

The width is the two core margins, two partitions and the spine (1.08 +
193.104 + 67.824 + 193.104 + 1.08 = 456.192 um). The height is the two core
margins, the strip, two partitions and the channel (1.08 + 35.64 + 151.2 +
11.88 + 151.2 + 1.08 = 352.08 um). The outline is therefore 1.30 times as
wide as it is high, a little narrower than 4:3, because the partitions are
sized for 62% and the spine for its own logic. Mirroring the east pair puts every
partition's pins on the spine edge, about 34 um from the spine's centre line.
The spine holds the top's logic and macros as follows.

==========================  ===================================
Spine part                  Contents
==========================  ===================================
South end                   Crossbar and lane registers
Just north of the crossbar  Predictor macros (two 256x64)
North half                  Register block and MBIST controller
==========================  ===================================

Partition
---------

The partition is 193.104 um by 151.2 um, with its core 0.54 um inside each
edge (192.024 x 150.12 um, 28,826 um2). The eight macros (16.72 x 84 um)
stand in one row along the core's north edge. They are paired with their pin
edges facing a logic channel of 12.42 um, which holds the per-way compare
logic and the row registers, and the backs of neighbouring pairs abut. Four
pairs take 4 x (2 x 16.72 + 12.42) = 183.44 um, flush with the core's west
edge, which leaves 8.6 um at the spine edge. Bank 0's two pairs are nearest
the spine and bank 1's farther out. Each bank's queue, control and merge lie
in the band of about 66 um below its macros. Utilization counts standard
cells, taps and macros over the core area, and the core is sized for 62% of
the routed content of section 10.1.

Pins
----

The top's signal pins are placed as listed below. Positions are measured
along the edge from the die's south-west corner.

+--------+----------------------------------------------+----------------------------+-------+
| Edge   | Pins                                         | Position (um)              | Count |
+========+==============================================+============================+=======+
| South  | Lookup and result port p, p = 0 to 7, 74     | x = 148 + 20p to 166 + 20p | 592   |
|        | pins each                                    |                            |       |
+--------+----------------------------------------------+----------------------------+-------+
| South  | Back-invalidation channels 0 to 3, 52 pins   | x from 108, 128, 308 and   | 208   |
|        | each                                         | 328, 18 um each            |       |
+--------+----------------------------------------------+----------------------------+-------+
| West   | core_clk, ahb_clk and ahb_*                  | y = 188.0 to 196.7, in the | 88    |
|        |                                              | west channel               |       |
+--------+----------------------------------------------+----------------------------+-------+
| West   | irq, from release 1.1, below core_clk        | y = 187.932                | 1     |
+--------+----------------------------------------------+----------------------------+-------+
| West   | scan_in and scan_out of chains 4 to 7 and 12 | y = 196.9 to 199.7         | 16    |
|        | to 15, which run through the north           |                            |       |
|        | partitions                                   |                            |       |
+--------+----------------------------------------------+----------------------------+-------+
| West   | Resets, test_mode, scan_en, mbist_* and the  | y = 3 to 35, in the south  | 31    |
|        | other scan ports                             | strip                      |       |
+--------+----------------------------------------------+----------------------------+-------+

Every partition pin lies on M4 on the partition's east edge, which faces the
spine in the unflipped copies, in the groups below. Heights are measured from
the partition's south edge. The scan ports sit at the south-east corner, so
that the top reaches them from the channel or the south strip over a short
route, and the clock pin sits at the partition's mid-height.

+----------------------------------------------+--------------+-------+
| Pins                                         | Height (um)  | Count |
+==============================================+==============+=======+
| scan_in, scan_out                            | 0.6 to 2     | 8     |
+----------------------------------------------+--------------+-------+
| lane_*                                       | 2.4 to 22    | 92    |
+----------------------------------------------+--------------+-------+
| bank_result_*                                | 22 to 34     | 44    |
+----------------------------------------------+--------------+-------+
| inv_*, credit_overflow                       | 34 to 46     | 45    |
+----------------------------------------------+--------------+-------+
| wake_request, group_awake, sleep_*,          | 46 to 56     | 29    |
| init_done, bank_idle, parity_error,          |              |       |
| eviction, reserved_opcode                    |              |       |
+----------------------------------------------+--------------+-------+
| mbist_*, test_mode, scan_en                  | 56 to 66     | 16    |
+----------------------------------------------+--------------+-------+
| core_clk                                     | 75.4 to 75.8 | 1     |
+----------------------------------------------+--------------+-------+
| core_rst_n                                   | 77 to 78     | 1     |
+----------------------------------------------+--------------+-------+

The densest group, lane_*, gives each pin about 0.21 um of edge, more than
the two M4 tracks (0.096 um) kept between neighbouring pins.

Power grid and bumps
--------------------

VDD and VSS bumps with 16 um pads alternate on a 50 um pitch in both
directions, in columns at x = 35 + 50i (i = 0 to 8) and rows at y = 26 + 50j
(j = 0 to 6), with VDD where i + j is even. This gives 32 VDD and 31 VSS
bumps, one bump of each rail per 5,000 um2. The M9 pitch of 6.25 um is an
eighth of the bump pitch, so every pad covers the same pattern: two whole M9
straps of each rail, VDD centred 1.5625 um east and 4.6875 um west of the
bump column and VSS 1.5625 um west and 4.6875 um east. Each bump feeds the
two straps of its own rail. At 1.25 times the estimated virus power, 400 mW
at 0.7 V is 571 mA per rail, or about 18 mA per VDD bump on average.

The grid uses the layers below, and its drop under the virus is analyzed in
the Horntail-SF Static IR Drop Analysis. A grid-only drop run at the
floorplan stage gates placement.

+----------------+-------------------------------+--------------------------------+-------------------------------+
| Layer          | Partition                     | Top over the partitions        | Top elsewhere                 |
+================+===============================+================================+===============================+
| M1, M2         | Standard-cell rails, 0.018 um | \-                             | Standard-cell rails, 0.018 um |
+----------------+-------------------------------+--------------------------------+-------------------------------+
| M5             | 0.12 um at 1.35 um, with vias | \-                             | 0.12 um at 2.7 um             |
|                | to the macros' M4 rails that  |                                |                               |
|                | it crosses                    |                                |                               |
+----------------+-------------------------------+--------------------------------+-------------------------------+
| M6             | 0.288 um at 2.7 um across the | The partitions' pins           | 0.288 um at 5.4 um            |
|                | whole core, the supply pins   |                                |                               |
+----------------+-------------------------------+--------------------------------+-------------------------------+
| M7             | Not used                      | 0.544 um at 2.7 um in VSS and  | 0.544 um at 5.4 um            |
|                |                               | VDD pairs 0.2 um apart, one    |                               |
|                |                               | pair straddling the middle of  |                               |
|                |                               | every M6 pin, with vias to M6  |                               |
|                |                               | at a 0.08 um cut pitch and to  |                               |
|                |                               | M8                             |                               |
+----------------+-------------------------------+--------------------------------+-------------------------------+
| M8             | Not used                      | 2 um at 6 um (1 um spacing),   | As over the partitions        |
|                |                               | horizontal                     |                               |
+----------------+-------------------------------+--------------------------------+-------------------------------+
| M9             | Not used                      | 2 um at 6.25 um, vertical      | As over the partitions        |
+----------------+-------------------------------+--------------------------------+-------------------------------+
| Signal routing | M1 to M6                      | M1 to M7                       | M1 to M7                      |
+----------------+-------------------------------+--------------------------------+-------------------------------+

Clocking plan
=============

``core_clk`` enters on the west edge at the height of the west channel and
runs along that channel to the spine's centre line, where it turns north and
south to one tap on each side of the channel. The trunk is placed by the
layout's script before the tree is built, every stage a BUFx16f LVT buffer,
as listed below.

+--------------------+------------------------------------+------------------------------------------------+
| Stage              | Place (um)                         | Drives                                         |
+====================+====================================+================================================+
| Root               | At the pin, x = 3, y = 188         | First repeater                                 |
+--------------------+------------------------------------+------------------------------------------------+
| Repeaters 1 and 2  | x = 76 and 152, y = 193.86, the    | Next stage, legs of about 75 um                |
|                    | channel's centre line              |                                                |
+--------------------+------------------------------------+------------------------------------------------+
| Entry              | x = 228.1, y = 193.86, the spine's | North and south buffers                        |
|                    | centre line                        |                                                |
+--------------------+------------------------------------+------------------------------------------------+
| North buffer       | x = 228.1, y = 275.2, the height   | North tap: both north partition clock pins,    |
|                    | of the north partitions' clock     | about 34 um away, and the top's registers      |
|                    | pins                               | north of the channel (about 1,800)             |
+--------------------+------------------------------------+------------------------------------------------+
| South buffer       | x = 228.1, y = 112.1, the height   | South tap: both south partition clock pins and |
|                    | of the south partitions' clock     | the top's registers south of the channel       |
|                    | pins                               | (about 5,800, the port registers of the south  |
|                    |                                    | strip included)                                |
+--------------------+------------------------------------+------------------------------------------------+

The tree builder grows only the leaves below the two taps, with a skew bound
of 30 ps, and balances each partition's clock pin by the insertion delay of
its Liberty view (273 to 299 ps from the pin to the partition's registers at
SS in r8). The trunk buffers and the partition clock pins sit on strong parts
of the grid, because the clock cells have the tightest drop limit. The port
registers of the south strip are balanced to the mean clock arrival, from
which the port budgets are counted, and their skew is checked at sign-off.

Inside a partition the tree feeds the eight macro clock gates, one per group,
and the flip-flops of the two banks. Its buffers stay where the tree builder
places them, because moving the root out of the logic channels between the
macros gained no drop and cost the top 8 ps of hold (``runs/closure_r7.rst``).
The buffer ``clkbuf_1_0__f_core_clk`` therefore stays in the channel between
bank 1's macro pairs, where it is the partition's worst cell on VSS, at
0.13% in r8 against the 0.3% planned for partition clock cells. ``ahb_clk``
enters on the west edge beside ``core_clk`` and has a tree of its own, which
feeds only the AHB-Lite side of the register block and its synchronizers,
one scan chain's worth of flip-flops. In ``scan_shift`` both clocks come from
their own pins at 10 ns.

The release's top follows its ECO stage with the three passes of the port
input trim that section 14 describes for the grade, and the last pass
writes the final top. In release 1.3 the trim swaps cells on port input
paths and clocks the core reset synchronizer's second stage, which launches
``lookup_ready``, through a BUFx2 LVT of its own from the net ahead of its
leaf buffer, from 491.5 ps to 461.8 ps at SS (useful skew).

In each slice the flow sizes the buffers of the ``scan_en`` tree whose loads
lie more than 30 um away, gives each array clock gate more than 40 um from
its enable's driver a buffer of its own, and buffers any input port that
meets logic, because the repair takes ``scan_en`` as constant and left
slews of up to 0.37 ns at SS there (``flow/scripts/slice_enable.tcl``).

Budgets
=======

Cells and area
--------------

The partition was planned at 66,000 cells, about 6,000 of them flip-flops
(including 2,048 occupancy bits and 1,024 row bits), and the top at 35,000,
about 300,000 cells in all. The first synthesis (run syn1) gave about 41,000
cells per partition, 7,792 of them flip-flops, and about 40,500 at the top,
and the routed layouts of run r6, from which the outline is sized, held about
233,000 placed cells in all (45,909 per partition and 49,861 at the top,
against 235,412 in r8). The size is therefore taken as measured rather than
planned. The design is complete at its full size: BANKS_PER_SLICE is 2, the
top of its range, no logic was padded to reach a count and no function was
cut to stay under one. The partition holds more flip-flops than planned,
because each way group keeps its own 128-bit write-data register, and about
33,000 other cells against the 60,000 estimated.

The partition's area follows from the routed content of run r6 as shown
below.

=========================================  ======  ==========
Item                                       Count   Area (um2)
=========================================  ======  ==========
Standard cells, taps and clock tree (r6)   45,909  6,598.5
Macros 256x128, 16.72 x 84 um              8       11,235.8
Total                                              17,834.3
Core at 62% utilization                            28,765
Core, 192.024 x 150.12 um                          28,826
Partition outline, 193.104 x 151.2 um              29,197
=========================================  ======  ==========

The core holds r6's total at 61.9% and r8's routed partition at 62.5%, and
the outline stays within the limit of 29,400 um2. The top's 49,808 placed
cells take 7,045 um2 in r8 and its two macros 1,404 um2, against about
37,500 um2 of spine and strip, so the top is limited by wiring rather than
cell area. SLVT cells are at most 28% of all placed cells of the four
partition instances and the top.

Power and static IR drop
------------------------

The power virus keeps every group awake and every bank accessing its macros
in every cycle. Its power is estimated as below.

+--------------------+------------+----------------------------------------------------+
| Part               | Power (mW) | Basis                                              |
+====================+============+====================================================+
| Macros 256x128     | 102.4      | 32 active at 3.2 mW                                |
+--------------------+------------+----------------------------------------------------+
| Macros 256x64      | 3.6        | 2 active at 1.8 mW                                 |
+--------------------+------------+----------------------------------------------------+
| Standard cells     | 195        | Cell count and the virus activity                  |
+--------------------+------------+----------------------------------------------------+
| Clock pins         | 15         | Flip-flop and gate clock pins at 1.05 GHz          |
+--------------------+------------+----------------------------------------------------+
| Total              | about 320  | About 2 W/mm2 over the die's 0.161 mm2             |
+--------------------+------------+----------------------------------------------------+

The measured virus power and the SRAM macros' share of it are given in
section 13. Static drop is linear in current, so the 3% limit at 1.25 times the virus
power is a 2.4% limit at the virus power. The drops of the two levels add, and
the limit is shared as below.

==============================================  ==============  ====================
Level or cells                                  Share at 1.25x  Limit at virus power
==============================================  ==============  ====================
Partition, own drop                             0.625%          0.5%
Top, bumps to every cell and partition pin      2.375%          1.9%
Total                                           3.0%            2.4%
Clock buffers and inverters, both levels added  2.0%            1.6%
==============================================  ==============  ====================

A clock buffer or inverter in a partition sees the partition's drop plus the
top's drop at the partition's pins. The 1.6% limit is planned as follows.

==================================  ===========================
Clock cells in                      Planned drop at virus power
==================================  ===========================
Partition                           0.3%
Top                                 1.3%
Sum seen by a partition clock cell  1.6%
==================================  ===========================

Latency and throughput
----------------------

From the pipeline table, an uncontended lookup with its groups awake is
captured at edge 1 and launched at edge 9, a latency of 9 cycles. A wake
moves the issue from edge 4 to edge 8, which gives 13 cycles. These are the
specification's limits.

Each of the eight banks makes one macro read or write per cycle, so the
throughput is eight bank accesses per cycle. A set stays in the tracker from
its issue to its write three cycles later, so a bank whose lookups all write
keeps three sets in flight. The virus spreads each bank's traffic over at
least four sets in any five cycles so that an eligible request is always
queued, and the specification's limit is eight accesses per cycle over its
steady window.

Port budgets
------------

The port budgets are counted from the mean clock arrival, in ``func`` and
``mbist``. What is left for logic between a pin and its port register is shown
below. The 304 ps of the lookup and result ports are why the port registers
sit in the south strip beside their pins and the crossbar is a separate stage.

===================  ===========  ===================  ================  ================
Ports                Period (ps)  Budget outside (ps)  Uncertainty (ps)  Left inside (ps)
===================  ===========  ===================  ================  ================
lookup_*, result_*   952          619 (65%)            29                304
invalidate_*         952          476 (50%)            29                447
ahb_*                2,500        1,130 (45%)          75                1,295
test and MBIST pins  own clock    50%                  own clock         about 50%
===================  ===========  ===================  ================  ================

Verification plan
=================

Testbench
---------

The self-checking testbench drives the top from a reference model written
from the interface specification. Its runs are listed below. Each ends with
``BENCH PASS`` or prints ``BENCH FAIL``, ``+test=NAME`` selects the run, and
all runs together take less than 40 s. The sign-off allows twelve runs, so
the runs latency, races and resets go on with the tests slots,
message_order, inclusion, hold_order, hold_timing, bus_reset and
bus_own_reset, which ``+test=NAME`` also runs alone. The seven parts of
bus_own_reset run alone as bus_core_read, bus_read_at_reset,
bus_core_write, bus_error_access, bus_both_resets, bus_cut_read and
bus_last_edge_write.

+------------+------------------------------------------------------+--------------------------------+
| Run        | Contents                                             | Checks                         |
+============+======================================================+================================+
| directed   | Every opcode on a hit and a miss on every port and   | Results against the reference  |
|            | lane, reserved opcodes, address bits 5:0, message    | model                          |
|            | format                                               |                                |
+------------+------------------------------------------------------+--------------------------------+
| random     | Constrained random lookups on eight ports with full  | Results, victim rule, credits  |
|            | sets, random credit and completion timing            |                                |
+------------+------------------------------------------------------+--------------------------------+
| races      | Every case of the interface's table of requests that | Order rules and outcomes       |
|            | meet, on lines, sets, ports and lanes                |                                |
+------------+------------------------------------------------------+--------------------------------+
| sleep      | Idle intervals at the shortest N, parking at an      | Results, SLEEP_STATE, WAKES    |
|            | interval end, allocation bursts into sleeping empty  |                                |
|            | groups, predictor training and wake                  |                                |
+------------+------------------------------------------------------+--------------------------------+
| parity     | Bits flipped in the tag, the presence and the parity | Result, 24 messages, counters  |
|            | bit of stored entries                                |                                |
+------------+------------------------------------------------------+--------------------------------+
| credits    | Credits held at zero, credit overflow, completions   | No message without a credit,   |
|            | held back, credits while inactive                    | held lookups                   |
+------------+------------------------------------------------------+--------------------------------+
| registers  | Reset values, access types, clamping, ERROR cases,   | Register map                   |
|            | wait states                                          |                                |
+------------+------------------------------------------------------+--------------------------------+
| mbist      | MBIST with traffic outstanding and after every group | mbist_done at the length of    |
|            | has slept, a stuck bit in one macro                  | section 7, mbist_fail, empty   |
|            |                                                      | filter after                   |
+------------+------------------------------------------------------+--------------------------------+
| resets     | Each reset alone in mid-traffic, a lookup and an     | Cancelled lookups, ready and   |
|            | AHB-Lite access in the first cycle after each reset  | hreadyout, forwarded values    |
|            | ends, configuration forwarding                       |                                |
+------------+------------------------------------------------------+--------------------------------+
| latency    | One lookup at a time with groups awake, then with a  | FIGURE lookup_latency_cycles,  |
|            | needed group asleep and PREDICT_EN clear             | FIGURE wake_latency_cycles     |
+------------+------------------------------------------------------+--------------------------------+
| virus      | Power virus under 20,000 cycles                      | FIGURE                         |
|            |                                                      | bank_accesses_per_cycle, no    |
|            |                                                      | idle bank-cycle in the steady  |
|            |                                                      | window                         |
+------------+------------------------------------------------------+--------------------------------+
| latency,   | Port 0 alone offers a QUERY in every cycle for 3,000 | Every result within 24 cycles  |
| then slots | cycles to 64 sets of each lane, three seeds          | of acceptance                  |
+------------+------------------------------------------------------+--------------------------------+
| races,     | After a core reset, a lookup that allocates a line   | Message after the allocating   |
| then       | waits behind 14 results of its port while another    | result, line tracked after the |
| message\_  | port's lookup evicts it                              | home node's grant              |
| order      |                                                      |                                |
+------------+------------------------------------------------------+--------------------------------+
| races,     | 40 rounds of random traffic with port 0 at full rate | Every line an agent holds has  |
| then       | and the same eviction placed in fresh sets, with the | its presence bit or a message  |
| inclusion  | home nodes and receiver rule 6 modeled               | outstanding                    |
+------------+------------------------------------------------------+--------------------------------+
| races,     | Port 0's slots 0 to 14 hold QUERYs released three a  | X's result 24 cycles after its |
| then       | cycle by completions on channels 1 to 3, and a       | acceptance, the message        |
| hold\_     | lookup X of lane 0 in slot 15 merges with the first  | sampled exactly one edge later |
| order      | three while port 1's lookup evicts X's line          |                                |
+------------+------------------------------------------------------+--------------------------------+
| races,     | On every lane, an eviction of a line whose last      | Message sampled 10 edges after |
| then       | lookup is long past, then 18 evictions of a line     | the evicting lookup's          |
| hold\_     | queried 1 to 16 cycles before, which place a held    | acceptance without a match,    |
| timing     | message in every queue entry of both banks           | else 25 after the QUERY's      |
+------------+------------------------------------------------------+--------------------------------+
| resets,    | AHB-Lite transfers that meet an AHB reset, on a bus  | ahb_hreadyout high in reset,   |
| then       | with a second slave that owns data phases            | no OKAY without its effect     |
| bus_reset  |                                                      |                                |
+------------+------------------------------------------------------+--------------------------------+
| resets,    | Transfers in the block's own AHB reset with the      | No OKAY without its effect or  |
| then       | master running, alone and behind a second slave's    | with read data other than the  |
| bus_own\_  | read: core-domain reads taken in the reset or        | register's, ERROR in two       |
| reset      | waiting at its start, core-domain writes, accesses   | cycles, ahb_hreadyout high in  |
|            | due an ERROR, a configuration write with both resets | reset outside the block's data |
|            | asserted, a reset of the whole bus that cuts off a   | phases, first transfer after a |
|            | core-domain read, and a configuration write taken at | whole-bus reset taken at R2,   |
|            | the last edge of the reset with the core in reset    | that write stored after one    |
|            |                                                      | wait state                     |
+------------+------------------------------------------------------+--------------------------------+

The runs print the figures below, which sign-off compares with the
specification's limits.

===========================  ===============================================  ============
FIGURE line                  Run                                              Limit
===========================  ===============================================  ============
``lookup_latency_cycles``    latency, worst uncontended lookup, groups awake  at most 9
``wake_latency_cycles``      latency, worst uncontended lookup with a wake    at most 13
``bank_accesses_per_cycle``  virus, over its steady window                    at least 8.0
===========================  ===============================================  ============

The virus run lasts less than 20,000 cycles. SLEEP_EN is cleared so that
every group is awake, the sets are filled first, and then every lookup misses
a full set on toggling addresses, so every bank reads and writes its macros in
every cycle and every allocation evicts. Each bank's traffic covers at least
four sets in any five cycles. The receivers grant credits and complete
messages at once, which keeps the four channels saturated, and each agent
changes region with every lookup, so the predictor reads in every cycle. The
steady window starts after initialization and the fill, and the run fails if
any bank is idle in any cycle of it. Its switching activity is used for the
power and IR analysis.

Faults are injected through the testbench's own macro models, which can flip
one stored bit or hold one bit stuck in one macro instance. The same models
count the bank accesses for the throughput figure. The testbench reaches no
signal inside the design.

Models
------

The protocol and the bank pipeline are model-checked in Murphi before the bank
RTL, at the smallest size at which requests collide. A message that a state
does not expect is an error. ``make model`` runs both models outside CI, and a
model that runs longer than five minutes is cut down. The models are listed
below.

+------------+------------------------------------------------------+--------------------------------+
| Model      | Contents                                             | Checked                        |
+============+======================================================+================================+
| message    | Agents, a home node, the filter's entries with       | Ownership, data, order,        |
| model      | results delayed on their way to the home node, and   | deadlock, unexpected messages  |
|            | one back-invalidation channel with credits and       |                                |
|            | in-order completion                                  |                                |
+------------+------------------------------------------------------+--------------------------------+
| pipeline   | One bank cycle by cycle, with the ingress queue,     | Lost writes, order, access to  |
| model      | set-hazard tracker, write slot, deferred-write       | a sleeping group, deadlock     |
|            | store, occupancy, sleep controller and               |                                |
|            | back-invalidation queue, with only the stalls and    |                                |
|            | bypasses of this specification                       |                                |
+------------+------------------------------------------------------+--------------------------------+

The message model checks that every agent holding a line has its presence
bit set or a back-invalidation of the line outstanding (ownership), that a
home node never takes memory data while an agent holds a dirty copy (data),
that the requests to a line and the completions of a channel keep their order
(order), and that every state can make progress (deadlock). The pipeline
model checks that no accepted write is lost, that no access reaches a sleeping
group, that the requests to a set keep their order and that the bank cannot
deadlock.

Two properties are also proved on the RTL in ``formal/`` (``make proofs``,
outside CI and ``make signoff``). The victim proof shows for all inputs that
the victim selector and the merge stage's allocation pick a valid way with
the fewest sharers after the invalid ways. The deferred-group proof shows by
induction over one bank that deferred entry 6 keeps the group of its fill
cycle. ``make proof-faults`` checks that each proof fails on a bad input.

Flow checks
-----------

The checks below cover the budgets and the review's findings in the
implementation flow, beside the sign-off command.

+------------------------------+----------------------+------------------------------------------+
| Check                        | Stage                | Passes when                              |
+==============================+======================+==========================================+
| first synthesis cell area    | Synthesis            | Cell area per partition within the       |
|                              |                      | budget of section 10.1                   |
+------------------------------+----------------------+------------------------------------------+
| grid-only drop at the        | Floorplan            | Drop of the bare grid under the virus    |
| floorplan                    |                      | current within the shares of section     |
|                              |                      | 10.2                                     |
+------------------------------+----------------------+------------------------------------------+
| placed timing at SS          | Placement            | Worst setup slack no worse than -48 ps   |
|                              |                      | (5% of the period) at both levels, entry |
|                              |                      | and issue stages included                |
+------------------------------+----------------------+------------------------------------------+
| virus IR at both levels      | Routed design        | Partition at most 0.5% and top at most   |
|                              |                      | 1.9% at the virus power                  |
+------------------------------+----------------------+------------------------------------------+
| hierarchical clock-cell drop | Routed design        | Every clock buffer and inverter at most  |
|                              |                      | 1.6%, both levels added                  |
+------------------------------+----------------------+------------------------------------------+
| scan shift simulation        | Netlist              | A pattern shifts through every chain     |
+------------------------------+----------------------+------------------------------------------+
| four-state reset simulation  | RTL and netlist      | No control output is unknown after reset |
+------------------------------+----------------------+------------------------------------------+
| flat timing across the       | Routed design        | Setup and hold met with both levels'     |
| hierarchy                    |                      | parasitics                               |
+------------------------------+----------------------+------------------------------------------+

Model-checking results
----------------------

Both models pass in the configuration of this specification, and each
fault switch below finds its counterexample. The figures come from
``make model`` and ``make -f mk/model.mk model-faults`` with four threads.

+------------------------+----------------------------------------------+-----------+--------+
| Run                    | Size                                         | States    | Time   |
+========================+==============================================+===========+========+
| message model          | 2 agents, 2 lines, 1 way, queue of 2, 1      | 454,220   | 9 s    |
|                        | credit, line versions modulo 2, one result   |           |        |
|                        | in flight per line                           |           |        |
+------------------------+----------------------------------------------+-----------+--------+
| pipeline model, safety | 2 sets, 2 groups of 1 way, ingress queue of  | 1,934,080 | 57 s   |
|                        | 2, deferred store of 1, invalidate queue of  |           |        |
|                        | 2, wake of 2 cycles                          |           |        |
+------------------------+----------------------------------------------+-----------+--------+
| pipeline model,        | as above with an invalidate queue of 1 and   | 1,254,208 | 103 s  |
| progress               | the progress check                           |           |        |
+------------------------+----------------------------------------------+-----------+--------+

Writing the models settled the points below, which this specification and
the interface document now state.

* The receiver of a back-invalidation channel holds its snoop of a line while
  a home-node transaction on that line is past its lookup, and never waits for
  a held lookup. Otherwise a snoop overtakes a fill, and the agent receives a
  line that no entry tracks.
* The back-invalidation queue sends a message only after the result of every
  lookup applied to its line before the eviction has left its result port.
  Otherwise the receiver finds no transaction past its lookup and completes
  at once, and the agent then receives a line that no entry tracks.
* A READ lookup reserves an invalidate-queue entry at issue whether it hits
  or misses.
* An issue at the edge where an interval ends counts as an access of every
  group it reads, so a group read at that edge does not sleep under the
  access. The RTL holds the sleep decision with the same edge's issue.
* A deferred write requests the wake of its group in every cycle until the
  write is taken.

Each fault switch restores one defect of the plan, and its counterexample is
a test of the bench.

+--------------------------+-------------------------------------------------------+-----------------+
| Switch                   | Counterexample                                        | Bench run       |
+==========================+=======================================================+=================+
| completion hold off (S1) | Agent 1 reads B shared. Agent 0 reads A, which        | credits         |
|                          | evicts B. Agent 0 reads B unique while the message    |                 |
|                          | to agent 1 is queued, misses and allocates B for      |                 |
|                          | itself alone, so agent 1's copy is untracked.         |                 |
+--------------------------+-------------------------------------------------------+-----------------+
| receiver waits off       | Agent 0's read of A allocates A, and its fill is in   | credits         |
|                          | flight when agent 1's lookup evicts A. The receiver   |                 |
|                          | completes at once, and the fill then arrives with no  |                 |
|                          | entry and nothing outstanding.                        |                 |
+--------------------------+-------------------------------------------------------+-----------------+
| send after result off    | Agent 1's READ_SHARED of B allocates B, and its       | message_order,  |
|                          | result is still in its port slot when agent 0's       | inclusion       |
|                          | READ_SHARED of A evicts B. The message to agent 1 is  |                 |
|                          | sent, and the receiver completes it at once because   |                 |
|                          | the home node has not yet seen the result. The result |                 |
|                          | then leads to a grant of B to agent 1 with no entry   |                 |
|                          | and nothing outstanding.                              |                 |
+--------------------------+-------------------------------------------------------+-----------------+
| same-set order off (R1)  | A READ_SHARED waits for a reservation while a later   | races           |
|                          | INVALIDATE of the same set issues ahead of it, so     |                 |
|                          | results leave out of acceptance order.                |                 |
+--------------------------+-------------------------------------------------------+-----------------+
| deferred reservation off | With every group asleep, two READ_SHARED misses to    | sleep           |
| (R2, R10)                | two sets issue on consecutive edges, and the second   |                 |
|                          | merge finds the deferred store full.                  |                 |
+--------------------------+-------------------------------------------------------+-----------------+
| pending write as access  | A deferred write wakes group 0, the interval ends     | sleep           |
| off (S2)                 | during the wake, and the group sleeps again with the  |                 |
|                          | write pending. Its set stays in the tracker forever.  |                 |
+--------------------------+-------------------------------------------------------+-----------------+

The message model leaves out QUERY and INVALIDATE, parity recovery, resets,
``invalidate_active`` and credit overflow, and allows one outstanding request
per agent. A lookup updates the entries in one step, and its result reaches
the home node in a later step after any number of other steps, so an eviction
of the line can come between them. Ports, lanes and result slots are not
modeled one by one, and a line has at most one result in flight because its
home node takes one request at a time. Three lines in two ways ran past five
minutes, so it has one set of one way. The pipeline model has one agent,
so presence is a valid bit, only READ_SHARED and INVALIDATE, a wake of two
cycles, and interval ends on any edge, which covers every N of 4 or more. It
leaves out the predictor, lane credit timing, the second bank, parity
recovery, MBIST and initialization, and evaluates the queue flags at issue,
so the refresh logic of the entry stage is not checked by it.

Estimates
=========

The figures below rest on abstract or typical-only models and are estimates.

+--------------------------------+--------------+------------------------------------------------------+
| Figure                         | Value        | Basis                                                |
+================================+==============+======================================================+
| Active 256x128 macro power     | 3.2 mW       | Estimate. The kit's abstract view carries the same   |
|                                |              | placeholder power for both macro sizes, and the      |
|                                |              | sign-off adds this figure to each instance on top of |
|                                |              | it                                                   |
+--------------------------------+--------------+------------------------------------------------------+
| Active 256x64 macro power      | 1.8 mW       | Estimate, as above                                   |
+--------------------------------+--------------+------------------------------------------------------+
| Virus power                    | about 320 mW | Estimate from the figures above and the cell count   |
+--------------------------------+--------------+------------------------------------------------------+
| Measured virus power, SRAM     | section 13   | Rest on the macro power above, so they are estimates |
| share and static drop          |              |                                                      |
+--------------------------------+--------------+------------------------------------------------------+
| Macro timing                   | typical only | Single typical Liberty view, derated by 10% at       |
|                                |              | sign-off                                             |
+--------------------------------+--------------+------------------------------------------------------+
| Light sleep                    | not modeled  | The abstract macros have no sleep pin, so the saving |
|                                |              | is not measured                                      |
+--------------------------------+--------------+------------------------------------------------------+

Measured results
================

The figures below are measured by the sign-off command and the project's own
checks on the layouts of the run named in each row, and are recorded with
that run under ``runs/``. Figures that rest on the macros' estimated power
are marked as estimates.

+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Figure                       | Partition                | Top                      | Limit          | Run             |
+==============================+==========================+==========================+================+=================+
| Cells at synthesis           | 41,019                   | 40,996                   | \-             | r8              |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Placed cells, routed         | 46,401                   | 49,808                   | \-             | r8              |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Placed cells, four           | \-                       | 235,412                  | \-             | r8              |
| partitions and the top       |                          |                          |                |                 |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Standard-cell area           | 6,661.2 um2              | 7,045.1 um2              | \-             | r8              |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Macro area                   | 11,235.8 um2             | 1,404.5 um2 and 4        | \-             | \-              |
|                              |                          | partitions               |                |                 |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Die                          | 193.104 x 151.2 um       | 456.192 x 352.08 um      | 29,400 and     | r8              |
|                              | (29,197 um2)             | (160,616 um2)            | 161,500 um2    |                 |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Utilization of the core      | 62.5%                    | \-                       | \-             | r8              |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Setup slack, every mode and  | +29.5 ps (SS)            | +13.6 ps (SS)            | at least 0     | r8              |
| corner                       |                          |                          |                |                 |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Hold slack, every mode and   | +10.8 ps (FF)            | +11.4 ps (FF)            | at least 0     | r8              |
| corner                       |                          |                          |                |                 |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Flat setup and hold slack    | \-                       | setup +0.7 ps (SS),      | at least 0     | r8              |
| across the hierarchy         |                          | hold +9.8 ps (FF)        |                |                 |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Clock latency and skew at SS | 263 ps, 21.3 ps          | 458 ps, 22.6 ps          | \-             | r8              |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Virus power at TT (estimate) | 67.1 mW                  | 295.4 mW                 | \-             | r8              |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| SRAM share of the virus      | 74.0%                    | 70.4% of                 | \-             | r8              |
| power (estimate)             |                          | the die                  |                |                 |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Virus drop, own (estimate)   | 0.13% (VSS)              | 1.34% (VSS)              | 0.5% and 1.9%  | r8              |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Virus drop of a partition    | \-                       | 1.47% (VSS)              | 2.4%           | r8              |
| cell, both levels added      |                          |                          |                |                 |
| (estimate)                   |                          |                          |                |                 |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Virus drop of a clock cell,  | \-                       | 1.47% (VSS)              | 1.6%           | r8              |
| both levels added (estimate) |                          |                          |                |                 |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| SLVT share of all placed     | \-                       | 3.1%                     | at most 28%    | r8              |
| cells                        |                          |                          |                |                 |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Uncontended lookup latency,  | \-                       | 9 and 13 cycles          | at most 9 and  | bench, r8       |
| groups awake, with a wake    |                          |                          | 13             |                 |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+
| Bank accesses per cycle in   | \-                       | 8.00                     | at least 8.0   | bench, r8       |
| the virus                    |                          |                          |                |                 |
+------------------------------+--------------------------+--------------------------+----------------+-----------------+

The bench figures depend on the RTL alone, which is frozen, so the layout
does not change them.

1150 MHz speed grade
====================

The 1150 MHz grade is a second implementation of release 1.1, the RTL of
``rtl/`` with the patches of ``eco/irq``, synthesized and laid out afresh at
both levels for a core clock of 869 ps at SS, 0.63 V, 100 C. Its function,
outline, floorplan, bumps and pins are release 1.1's. The 1.05 GHz grade
stays released and is built from its own files, which the grade does not
change. The grade's files are listed below.

==============================  ================================================  =========================================
Item                            Partition                                         Top
==============================  ================================================  =========================================
Limits                          ``signoff/horntail_slice_1150.limits.toml``       ``signoff/horntail_1150.limits.toml``
Sign-off configuration          ``signoff/horntail_slice_1150.toml``              ``signoff/horntail_1150.toml``
Design description              ``designs/horntail_slice_1150.json``              ``designs/horntail_1150.json``
Constraints                     ``constraints/horntail_slice_1150_MODE.sdc``      ``constraints/horntail_1150_MODE.sdc``
Layout variant                  ``g1150_eco`` (after its hold repair, from        ``g1150_trim`` (after its ECO stage and
                                ``g1150``)                                        port input trim)
==============================  ================================================  =========================================

Clocks
------

The grade's clocks are listed below. The core period is 1/1.15 GHz = 869.57
ps rounded down to a whole picosecond, so the grade runs at 1.1507 GHz. The
uncertainties are margins for jitter and tree variation in picoseconds, not
shares of the period, so they keep their released values. The fabric clock
and the shift clocks do not change.

========  ===========  ======  =================  ================
Clock     Modes        Period  Setup uncertainty  Hold uncertainty
========  ===========  ======  =================  ================
core_clk  func, mbist  869 ps  29 ps              8 ps
core_clk  scan_shift   10 ns   29 ps              8 ps
ahb_clk   func, mbist  2.5 ns  75 ps              8 ps
ahb_clk   scan_shift   10 ns   75 ps              8 ps
========  ===========  ======  =================  ================

Constraints
-----------

The grade's constraints are generated from the released ones by
``scripts/grade_sdc.py`` with the core period as the only parameter
(``make grade-1150-sdc``). The top's are generated from release 1.1's, the
copy with ``eco/irq/constraints.patch`` applied. The generator keeps every
line and character of the source except the numbers derived from the core
period, adds a first line that names the source and the period, and stops
without writing a file at any number that it cannot classify. ``make check-grade-sdc`` checks that the committed files equal a
fresh run and that each differs from its source in numbers only.

A derived number is rounded to a whole picosecond in the strict direction. A
larger maximum input or output delay leaves less time inside, so budgets are
rounded up. A smaller ``set_max_delay`` is the tighter bound, so bounds are
rounded down. The numbers derived from the core period are listed below.

+--------------------------------------+------------+-------------+-------------+-----------------------+
| Constraint                           | Share      | 1.05 GHz    | 1150 MHz    | Rounding              |
|                                      |            | (ps)        | (ps)        |                       |
+======================================+============+=============+=============+=======================+
| core_clk period, func and mbist      | 100%       | 952         | 869         | exact                 |
+--------------------------------------+------------+-------------+-------------+-----------------------+
| Top, lookup_* and result_* ports     | 65%        | 619         | 565         | 564.85 rounded up     |
+--------------------------------------+------------+-------------+-------------+-----------------------+
| Top, invalidate_* ports              | 50%        | 476         | 435         | 434.5 rounded up      |
+--------------------------------------+------------+-------------+-------------+-----------------------+
| Top, test and MBIST core_clk ports   | 50%        | 476         | 435         | 434.5 rounded up      |
+--------------------------------------+------------+-------------+-------------+-----------------------+
| Partition, test_mode, scan_en,       | 50%        | 476         | 435         | 434.5 rounded up      |
| scan_in and scan_out                 |            |             |             |                       |
+--------------------------------------+------------+-------------+-------------+-----------------------+
| Top, bound on both reset pins and    | 100%       | 952         | 869         | exact                 |
| on every crossing, in every mode     |            |             |             |                       |
+--------------------------------------+------------+-------------+-------------+-----------------------+

Note that the crossing bound of ``scan_shift`` is one functional core period
too, so it changes although the shift clocks do not. The numbers below are
not shares of the core period and keep their released values. The
partition's budgets are the time that the top side spends outside the
partition (clock to output, wire and the arrival offset between the levels),
which does not depend on the period.

+--------------------------------------+-----------+--------------------------------------------+
| Constraint                           | Value     | Basis                                      |
+======================================+===========+============================================+
| Partition, inputs from top registers | 250 ps    | Top side's own delay                       |
+--------------------------------------+-----------+--------------------------------------------+
| Partition, inputs from the spine's   | 330 ps    | Top side's own delay                       |
| north half                           |           |                                            |
+--------------------------------------+-----------+--------------------------------------------+
| Partition, outputs to top registers  | 380 ps    | Top side's own delay                       |
+--------------------------------------+-----------+--------------------------------------------+
| Top, ahb_* ports                     | 1,130 ps  | 45% of the fabric period                   |
+--------------------------------------+-----------+--------------------------------------------+
| Top, irq and scan chain 19           | 1,250 ps  | Half the fabric period                     |
+--------------------------------------+-----------+--------------------------------------------+
| Every port in scan_shift             | 5,000 ps  | Half the shift period                      |
+--------------------------------------+-----------+--------------------------------------------+
| Hold budgets                         | 0 ps      | Released value                             |
+--------------------------------------+-----------+--------------------------------------------+
| Uncertainties, derates, driver and   | released  | Independent of the period                  |
| load                                 |           |                                            |
+--------------------------------------+-----------+--------------------------------------------+

The time left for logic between a pin and its register follows from these
numbers as shown below. The partition's own budgets take a larger share of
the shorter period, so the entry stage and the result path inside the
partition lose the whole 83 ps.

=====================================  ===========  ===================  ================  ================
Path                                   Period (ps)  Budget outside (ps)  Uncertainty (ps)  Left inside (ps)
=====================================  ===========  ===================  ================  ================
lookup_*, result_* at the top          869          565 (65%)            29                275
invalidate_* at the top                869          435 (50%)            29                405
ahb_* at the top                       2,500        1,130 (45%)          75                1,295
Lane input to the entry stage          869          250                  29                590
Merge register to the result pin       869          380                  29                460
=====================================  ===========  ===================  ================  ================

Floorplan, layers and pins
--------------------------

The grade keeps the floorplan of section 8 unchanged. The partition is
193.104 um by 151.2 um and the die 456.192 um by 352.08 um, with the same
bump pattern. The partitions are routed on M1 to M6 and the top on M1 to
M7, and M8 and M9 carry only the supply grid. Every pin of both levels stays
where release 1.1 places it. ``make check-grade-pins`` compares the
partition's LEF pins (name, layer and rectangle) and the top's DEF pins
(name, layer, placement and rectangle) with release 1.1's.

Power and drop
--------------

The active macro power of the drop analysis scales with the clock frequency
from the 1.05 GHz estimates of section 12 and is rounded up, as listed below.

==============  ==========  ======================  ===========
Macro           1.05 GHz    1150 MHz                Instances
==============  ==========  ======================  ===========
256x128         3.2 mW      3.2 x 1150 / 1050 =     32
                            3.505, so 3.51 mW
256x64          1.8 mW      1.8 x 1150 / 1050 =     2
                            1.971, so 1.98 mW
==============  ==========  ======================  ===========

The drop limits and their shares between the levels are those of section
10.2. The grid of both levels is the released one. In the grade's slice the
clock buffers of 10x and up are placed over VSS via stacks after the tree
(``flow/grade_1150/horntail_slice_cts_post.tcl``), because the top's M8 and
M9 straps are already at their widest and densest and the clock cells'
limit with both levels added was missed by 0.007 points without it (trial
g2, ``runs/grade_1150.rst``).

Stages after routing
--------------------

Both levels of the grade end in stages of their own after the stock flow's
route (``mk/grade_flow.mk``, ``runs/grade_1150.rst``):

- The slice's hold repair (``flow/scripts/eco_slice.tcl``) reads the
  partition's constraints afresh on the routed slice and buffers every path
  under 10 ps of hold at FF, because the sign-off picks the port budgets'
  reference register at each corner alone and reads the MBIST address
  inputs up to 2.8 ps worse than the flow. It writes the variant
  ``g1150_eco`` and its views (``views_1150_eco``), which the top's trim,
  sign-off, checks and hand-off read. The top's synthesis and flow up to
  its ECO stage read the views of the slice as the flow routed it
  (``views_1150``); the two sets differ in the repaired inputs' arcs and by
  up to 0.001 ps in table indices.
- The top's port input trim (``flow/scripts/port_trim.tcl``) swaps cells on
  port input paths, pads hold onto side branches and takes out hold
  buffers, in three passes. Each change keeps the hold through the changed
  cell at 7.5 ps or more at FF and 14 ps or more at SS in the stage's
  timer, or where it was. The second floor is there because flat timing
  counts the port budgets from a slice register and read one port input's
  hold 11.4 ps worse at SS than the stage's timer (g6).
- The same stage clocks one register through a buffer of its own from the
  net ahead of its leaf buffer (useful skew), listed below, at most 30 ps
  earlier at SS, since the sign-off bounds the skew of port registers at 5%
  of the period (43.45 ps). Its hold is checked in every mode and corner by
  the sign-off's slack check, and the stage pads each hold path from it
  that falls under its floor.

=========================================================  ===================================================
Register clocked early                                     Reason
=========================================================  ===================================================
``u_core_reset.u_reset_sync.u_sync.second_stage$_DFF_P_``  launches ``lookup_ready``, whose budgets flat
                                                           timing counts from a slice register clocked about
                                                           70 ps earlier at SS
=========================================================  ===================================================

- The same stage clocks a slice instance later where its inputs stay under
  the stage's slice target after the swaps: the tap buffer of the slice's
  own clock pin is swapped for a slower master of its own function, at most
  12 ps later at SS, with the slice's outputs keeping 40 ps of setup and the
  hold into and out of the slice at the stage's floors (useful skew). The
  slice's setup arcs fall with the slower clock edge, so its inputs gain
  more than the shift. The clock pins moved are listed below; the sign-off's
  slack check times every path into and out of each slice in every mode and
  corner, and flat timing times them through the slices' own netlists.

=========================  ===================================  ===============================================
Slice clock pin            Tap buffer (``trim_late_clock_*``)   Reason
=========================  ===================================  ===============================================
``g_slice[2]`` core_clk    BUFx12 RVT to BUFx2 SLVT, 6.0 ps     its inputs at 11.9 ps in the stage's timer,
                           later at SS                          under the 25 ps slice target (g10)
``g_slice[3]`` core_clk    BUFx24 RVT to BUFx5 LVT, 0.4 ps      its inputs at 19.3 ps in the stage's timer
                           later at SS, slower edge             (g10)
=========================  ===================================  ===============================================

- The same stage clocks a register of the top later where its port input
  stays under the stage's target after the swaps: a buffer of its own is
  put between its leaf buffer and its clock pin, at most 20 ps later at SS,
  with the paths from the register keeping 40 ps of setup or what they had
  and its hold at the stage's floors (useful skew). The registers moved are
  listed below; the sign-off's slack check times every path from and to
  them in every mode and corner, and bounds the skew of the port registers.

The layout of release 1.3 (g10) moves no register this way. Trial g9, with
the same RTL and the slices before their scan enable change, clocked
``g_port[4].u_ingress.ready_q`` 19.4 ps later through a BUFx3 SLVT, which
took ``lookup_valid[4]`` into it from -5.5 ps to +3.0 ps in the stage's
timer.

Targets
-------

The grade is held to the released targets, which are listed below. The RTL
is release 1.1's, so the cycle counts and the bank throughput do not change,
and the latency limits are shorter in time at the grade.

=============================================  ==============================================
Target                                         Limit
=============================================  ==============================================
SLVT cells                                     At most 28% of the cells
Static IR drop at 1.25 times the virus power   At most 3% per rail (0.5% partition, 1.9% top
                                               at the virus power)
Clock buffers and inverters                    At most 2% at 1.25 times the virus power
Uncontended lookup, groups awake               At most 9 cycles (7.83 ns, 8.57 ns at 1.05 GHz)
Uncontended lookup with a wake                 At most 13 cycles (11.30 ns, 12.38 ns at
                                               1.05 GHz)
Bank accesses per cycle in the virus           At least 8.0
=============================================  ==============================================

Wake and light-sleep exit
-------------------------

The wake is a fixed four core cycles (WAKE_CYCLES), which is 4 x 0.869 =
3.476 ns, about 3.48 ns, at the grade against 4 x 0.952 = 3.808 ns, about
3.81 ns, at 1.05 GHz. A wake decided at edge n runs as listed below.

=========  ==================================================================
Edge       Event
=========  ==================================================================
n          The wake counter is loaded, and the macro's clock gate is enabled
n+1        The registered sleep request falls, and the gated macro clock
           runs again
n+3        The group is accessible (``group_awake`` rises)
n+4        The issue stage loads chip enable and the address
n+5        The macro samples the first access
=========  ==================================================================

The macro therefore has four core cycles from the edge that releases its
light-sleep request to the edge that samples its first access. Its
light-sleep exit time at SS, counted from that edge and so including the
request register's clock to output, must fit in these cycles less the setup
uncertainty. The limits are shown below, rounded down.

=========  =======================  ============================
Grade      Arithmetic               Light-sleep exit time at SS
=========  =======================  ============================
1.05 GHz   4 x 952 - 29 = 3,779 ps  At most 3.77 ns
1150 MHz   4 x 869 - 29 = 3,447 ps  At most 3.44 ns
=========  =======================  ============================

The abstract macros have no light-sleep pin (section 12), so the request is
not connected, and the limit applies to an SRAM that has one.
