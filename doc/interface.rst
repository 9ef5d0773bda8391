===================================
Horntail-SF Interface Specification
===================================

.. sectnum::
   :suffix: .

Block
=====

Horntail-SF answers lookups from eight home-node ports with the agents that
may hold a 64-byte line, keeps its entries inclusive of the eight agents'
caches by back-invalidations on four channels, is configured through an
AHB-Lite slave and reports errors on an interrupt. The lookup, result and
back-invalidation ports run on ``core_clk`` (952 ps). The AHB-Lite port and
the interrupt run on ``ahb_clk`` (2.5 ns), which is asynchronous to it.

Ports
=====

The ports are packed vectors. Port p of a group with W bits per port occupies
bits W*p+W-1 to W*p. Every input is sampled, and every output changes, at the
rising edge of its clock.

Clocks and resets
-----------------

The clock and reset ports are listed below.

+--------------+------+-------+--------------------------------------------------------------+
| Port         | Dir  | Width | Description                                                  |
+==============+======+=======+==============================================================+
| core_clk     | in   | 1     | Core clock, 952 ps                                           |
+--------------+------+-------+--------------------------------------------------------------+
| core_rst_n   | in   | 1     | Core reset, active low, asynchronous                         |
+--------------+------+-------+--------------------------------------------------------------+
| ahb_clk      | in   | 1     | Fabric clock, 2.5 ns, asynchronous to core_clk               |
+--------------+------+-------+--------------------------------------------------------------+
| ahb_rst_n    | in   | 1     | Fabric reset, active low, asynchronous                       |
+--------------+------+-------+--------------------------------------------------------------+

Lookup and result ports
-----------------------

Eight lookup ports and eight result ports run on ``core_clk``. Result port p
returns the results of lookup port p.

+------------------+------+--------+----------------------------------------------------------+
| Port             | Dir  | Width  | Description                                              |
+==================+======+========+==========================================================+
| lookup_valid     | in   | 8      | Request offered                                          |
+------------------+------+--------+----------------------------------------------------------+
| lookup_ready     | out  | 8      | Registered, request accepted at an edge where valid and  |
|                  |      |        | ready are both high                                      |
+------------------+------+--------+----------------------------------------------------------+
| lookup_addr      | in   | 8x40   | Byte address, bits 5:0 ignored                           |
+------------------+------+--------+----------------------------------------------------------+
| lookup_opcode    | in   | 8x3    | Opcode                                                   |
+------------------+------+--------+----------------------------------------------------------+
| lookup_agent     | in   | 8x3    | Requesting agent, 0 to 7                                 |
+------------------+------+--------+----------------------------------------------------------+
| lookup_tag       | in   | 8x8    | Request tag, returned with the result                    |
+------------------+------+--------+----------------------------------------------------------+
| result_valid     | out  | 8      | Registered, one cycle per result, no back-pressure       |
+------------------+------+--------+----------------------------------------------------------+
| result_tag       | out  | 8x8    | Tag of the request                                       |
+------------------+------+--------+----------------------------------------------------------+
| result_hit       | out  | 8      | A valid entry with the line's tag was found, or a parity |
|                  |      |        | error                                                    |
+------------------+------+--------+----------------------------------------------------------+
| result_presence  | out  | 8x8    | Presence vector before the update                        |
+------------------+------+--------+----------------------------------------------------------+

Back-invalidation ports
-----------------------

Four channels run on ``core_clk``, channel c carrying the evictions of slice c
(address bits 7:6 equal to c).

+----------------------+------+--------+------------------------------------------------------+
| Port                 | Dir  | Width  | Description                                          |
+======================+======+========+======================================================+
| invalidate_valid     | out  | 4      | One message in this cycle, channel c serving slice c |
+----------------------+------+--------+------------------------------------------------------+
| invalidate_addr      | out  | 4x40   | Line address, bits 5:0 zero, bits 7:6 equal to c     |
+----------------------+------+--------+------------------------------------------------------+
| invalidate_targets   | out  | 4x8    | Agents that must give up the line                    |
+----------------------+------+--------+------------------------------------------------------+
| invalidate_active    | out  | 4      | Registered, low in core reset and during             |
|                      |      |        | initialization                                       |
+----------------------+------+--------+------------------------------------------------------+
| invalidate_credit    | in   | 4      | One-cycle pulse per credit                           |
+----------------------+------+--------+------------------------------------------------------+
| invalidate_done      | in   | 4      | One-cycle pulse per completed message, in order      |
+----------------------+------+--------+------------------------------------------------------+

AHB-Lite port
-------------

The AHB-Lite slave and the interrupt run on ``ahb_clk``.

+----------------+------+-------+--------------------------------------------------------------+
| Port           | Dir  | Width | Description                                                  |
+================+======+=======+==============================================================+
| ahb_hsel       | in   | 1     | Slave select                                                 |
+----------------+------+-------+--------------------------------------------------------------+
| ahb_haddr      | in   | 12    | Byte address within the 4 KB window                          |
+----------------+------+-------+--------------------------------------------------------------+
| ahb_htrans     | in   | 2     | Transfer type                                                |
+----------------+------+-------+--------------------------------------------------------------+
| ahb_hwrite     | in   | 1     | Write                                                        |
+----------------+------+-------+--------------------------------------------------------------+
| ahb_hsize      | in   | 3     | Only 3'b010 (word) is accepted                               |
+----------------+------+-------+--------------------------------------------------------------+
| ahb_hwdata     | in   | 32    | Write data                                                   |
+----------------+------+-------+--------------------------------------------------------------+
| ahb_hready     | in   | 1     | Bus HREADY                                                   |
+----------------+------+-------+--------------------------------------------------------------+
| ahb_hreadyout  | out  | 1     | Registered, low only in a data phase of this slave, for its  |
|                |      |       | wait states and the first cycle of an ERROR, in reset too    |
+----------------+------+-------+--------------------------------------------------------------+
| ahb_hresp      | out  | 1     | Registered, 0 OKAY, 1 ERROR                                  |
+----------------+------+-------+--------------------------------------------------------------+
| ahb_hrdata     | out  | 32    | Read data                                                    |
+----------------+------+-------+--------------------------------------------------------------+
| irq            | out  | 1     | Registered level, high while an enabled ERRORS bit is set,   |
|                |      |       | low whenever the synchronized AHB reset is asserted, from    |
|                |      |       | release 1.1 (section 5.4)                                    |
+----------------+------+-------+--------------------------------------------------------------+

Test ports
----------

The test ports are listed below. In functional operation ``test_mode``,
``scan_en`` and ``mbist_mode`` must be low.

+--------------+------+-------+--------------------------------------------------------------+
| Port         | Dir  | Width | Description                                                  |
+==============+======+=======+==============================================================+
| test_mode    | in   | 1     | Scan test, resets taken from the pins                        |
+--------------+------+-------+--------------------------------------------------------------+
| scan_en      | in   | 1     | Shift enable and test enable of every clock gate             |
+--------------+------+-------+--------------------------------------------------------------+
| scan_in      | in   | 20    | Scan chain inputs                                            |
+--------------+------+-------+--------------------------------------------------------------+
| scan_out     | out  | 20    | Scan chain outputs                                           |
+--------------+------+-------+--------------------------------------------------------------+
| mbist_mode   | in   | 1     | Static, core_clk domain, requests MBIST                      |
+--------------+------+-------+--------------------------------------------------------------+
| mbist_done   | out  | 1     | Registered, high from the end of the flush until mbist_mode  |
|              |      |       | falls                                                        |
+--------------+------+-------+--------------------------------------------------------------+
| mbist_fail   | out  | 1     | Registered, sticky until mbist_mode falls                    |
+--------------+------+-------+--------------------------------------------------------------+

Lookups and results
===================

Handshake
---------

A lookup is accepted at a rising edge of ``core_clk`` at which its port's
``lookup_valid`` and ``lookup_ready`` are both high, and the address, opcode,
agent and tag are sampled at that edge. ``lookup_ready`` is registered and
does not depend on ``lookup_valid`` in the same cycle, so a request that has
not been accepted may be changed or withdrawn. Ready is low while the port has
16 lookups outstanding or its skid queue is full, during reset, initialization
and MBIST, and whenever the port's lane is back-pressured.

Opcodes
-------

The opcodes are encoded as below. A hit means that a valid entry with the
line's tag was found among the ways read.

+------+--------------+----------------------------------------+----------------------------+
| Code | Name         | On a hit                               | On a miss                  |
+======+==============+========================================+============================+
| 0    | QUERY        | Unchanged                              | Nothing                    |
+------+--------------+----------------------------------------+----------------------------+
| 1    | READ_SHARED  | Agent's bit set                        | Allocate {tag, agent's     |
|      |              |                                        | bit}                       |
+------+--------------+----------------------------------------+----------------------------+
| 2    | READ_UNIQUE  | Agent's bit alone                      | Allocate {tag, agent's     |
|      |              |                                        | bit}                       |
+------+--------------+----------------------------------------+----------------------------+
| 3    | EVICT        | Agent's bit cleared, the entry is      | Nothing                    |
|      |              | freed when no bit is left              |                            |
+------+--------------+----------------------------------------+----------------------------+
| 4    | INVALIDATE   | Presence cleared, the entry is freed   | Nothing                    |
+------+--------------+----------------------------------------+----------------------------+
| 5 to | reserved     | As QUERY, and ERRORS.RESERVED_OPCODE   | As QUERY, and              |
| 7    |              | is set                                 | ERRORS.RESERVED_OPCODE is  |
|      |              |                                        | set                        |
+------+--------------+----------------------------------------+----------------------------+

Results
-------

Every accepted lookup gets exactly one result, except when a core reset
cancels it. The result is a one-cycle pulse of ``result_valid`` with the
fields set as below. There is no back-pressure, so the receiver must take a
result in any cycle.

==============================  ==========  ========================
Case                            result_hit  result_presence
==============================  ==========  ========================
Valid entry with the tag found  1           Vector before the update
No such entry                   0           8'h00
Parity error in any way read    1           8'hFF
==============================  ==========  ========================

The latency of a lookup is the number of ``core_clk`` edges from the edge at
which its handshake was sampled to the edge at which its ``result_valid`` is
sampled high. An uncontended lookup, meaning one offered when no other
request is in the block, the credits are available and no write is deferred,
has a latency of exactly 9 when its needed way groups are awake, and of
exactly 13 when a sleeping group that holds a valid entry of its set must be
woken and PREDICT_EN is clear. Contention adds cycles. Once its bank has
answered, a result waits at its port behind at most 15 results of the same
port, so contention at the port adds at most 15 cycles.

Results of one port can return out of order, and the tag identifies them.
A port's requests are applied to each line in the order the port offered
them. Between ports the order is free until the earlier request's result has
been seen, and every result reflects every request applied before it. The
testbench therefore accepts any serial order of the requests to one line that
keeps each port's order and places each request after every request whose
result was seen before it was accepted.

Allocation and victims
----------------------

READ_SHARED and READ_UNIQUE allocate an entry on a miss. The new entry takes
an invalid way if the set has one. Only when all 16 ways hold valid entries is
a valid way evicted, and it is one with the fewest presence bits set. Which
way is taken among equals is free, because it depends on the sleep state, so
the testbench checks the rule and removes the evicted line named by the
back-invalidation from its model. An eviction sends exactly one message with
the victim's line address and its presence vector as the targets. READ_UNIQUE
sends no back-invalidation for the line it reads, since the home node snoops
from the result.

Parity errors
-------------

A lookup that reads a way whose word has odd parity answers with hit 1 and
presence 8'hFF, counts in PARITY_ERRORS and sets ERRORS.PARITY. The bank sends
24 messages with every target set on the slice's channel: the line address
stored in the erroneous word, then that address with tag bit i inverted for i
from 0 to 22, in that order. Messages of the other bank of the slice may come
between them. The opcode's update still applies, so a READ records its agent
in a new entry when no good way holds the line. Lookups to the 24 lines are
held until their messages complete.

Back-invalidation channels
==========================

A message is one cycle of ``invalidate_valid`` with ``invalidate_addr`` and
``invalidate_targets``, and it is sent only with a credit. The channel's
credit counter starts at zero when ``invalidate_active`` rises, adds one per
``invalidate_credit`` pulse sampled while ``invalidate_active`` is high, and
subtracts one per message. A credit that arrives with the counter at 15 is
dropped and sets ERRORS.CREDIT_OVERFLOW, unless a message is sent in the same
cycle. Messages of a channel are sent in order, and each one is completed by
one ``invalidate_done`` pulse, in the same order.

While a message is in the queue, from the eviction or parity error that
created it until its completion, no lookup to its line is applied. The result
of such a lookup is therefore seen only after the ``invalidate_done`` pulse
that completes the message. A message is sent only after the results of the
lookups applied to its line before that eviction or parity error, and its
``invalidate_valid`` is sampled at a later edge than the ``result_valid`` of
each of them. The lookup that meets the parity error is the exception,
because its result has every presence bit set and its update keeps its own
agent. ``invalidate_active`` is low during core reset and initialization, and
its fall cancels every outstanding lookup and message.

The receiver of a channel must keep the rules below.

+--------------------------------------------------------+------------------------------------+
| Rule                                                   | Reason                             |
+========================================================+====================================+
| Pulse invalidate_credit only while invalidate_active   | Credits outside active are         |
| is high, and never more than the receiver's depth,     | ignored, and more than 15 overflow |
| which is at most 15                                    | the counter                        |
+--------------------------------------------------------+------------------------------------+
| Treat the fall of invalidate_active as a channel       | The filter's queue and counter     |
| reset, forgetting granted credits and sending no       | were cleared                       |
| credit or completion for any earlier message           |                                    |
+--------------------------------------------------------+------------------------------------+
| Grant the whole depth again after invalidate_active    | The counter starts at zero         |
| rises                                                  |                                    |
+--------------------------------------------------------+------------------------------------+
| Pulse invalidate_done once per message, in the order   | A lookup to the line proceeds on   |
| the messages were sent, only after every target has    | completion                         |
| invalidated the line and written back any dirty copy   |                                    |
+--------------------------------------------------------+------------------------------------+
| Never let a completion wait for a lookup to be         | Lookups to the line are held until |
| accepted or for a result, and never issue a lookup to  | completion, so such a wait         |
| the line on behalf of the write-back before completing | deadlocks                          |
+--------------------------------------------------------+------------------------------------+
| Hold the snoop of a line while a home-node transaction | Otherwise the snoop overtakes the  |
| on that line is past its lookup (snoops or a grant in  | fill, and the agent receives a     |
| flight), and complete it after that transaction ends   | line that no entry tracks          |
+--------------------------------------------------------+------------------------------------+

Registers
=========

Map
---

The register block occupies a 4 KB window, of which the offsets below are
used. The access types are explained after the field table.

======  =============  ======  ======  ===========
Offset  Register       Domain  Access  Reset
======  =============  ======  ======  ===========
0x000   ID             fabric  RO      0x4854_5346
0x004   SLEEP_CTRL     fabric  RW      0x0000_0A01
0x008   PREDICT_CTRL   fabric  RW      0x0008_0811
0x00C   STATUS         core    RO      0x0000_0000
0x010   PARITY_ERRORS  core    WC      0x0000_0000
0x014   EVICTIONS      core    WC      0x0000_0000
0x018   LOOKUPS        core    WC      0x0000_0000
0x01C   WAKES          core    WC      0x0000_0000
0x020   ERRORS         core    W1C     0x0000_0000
0x024   SLEEP_STATE    core    RO      0xFFFF_FFFF
0x028   IRQ_ENABLE     fabric  RW      0x0000_0000
======  =============  ======  ======  ===========

Reset values are those after the domain's own reset. After initialization
STATUS reads 0x0000_00F1. IRQ_ENABLE exists from release 1.1 (section 5.4).

Fields
------

The fields are listed below. Bits not listed read 0 and ignore writes.

+---------------+--------+--------------------+-------+------------------------------------------------+
| Register      | Bits   | Field              | Reset | Description                                    |
+===============+========+====================+=======+================================================+
| ID            | 31:0   | ID                 | -     | Reads 0x4854_5346                              |
+---------------+--------+--------------------+-------+------------------------------------------------+
| SLEEP_CTRL    | 0      | SLEEP_EN           | 1     | Groups may sleep, clearing it wakes every      |
|               |        |                    |       | group                                          |
+---------------+--------+--------------------+-------+------------------------------------------------+
| SLEEP_CTRL    | 11:8   | INTERVAL_EXP       | 10    | Interval of 2^N core cycles, a write below 4   |
|               |        |                    |       | stores 4                                       |
+---------------+--------+--------------------+-------+------------------------------------------------+
| PREDICT_CTRL  | 0      | PREDICT_EN         | 1     | Predictor requests wakes                       |
+---------------+--------+--------------------+-------+------------------------------------------------+
| PREDICT_CTRL  | 5:4    | THRESHOLD          | 1     | Level that wakes a group, a write of 0 stores  |
|               |        |                    |       | 1                                              |
+---------------+--------+--------------------+-------+------------------------------------------------+
| PREDICT_CTRL  | 11:8   | WINDOW_EXP         | 8     | Window of 2^W lookups of an agent, stored      |
|               |        |                    |       | clamped to 5 to 12                             |
+---------------+--------+--------------------+-------+------------------------------------------------+
| PREDICT_CTRL  | 19:16  | IDLE_EXP           | 8     | Traffic starts after 2^IDLE_EXP core cycles    |
|               |        |                    |       | without a lookup of the agent, stored clamped  |
|               |        |                    |       | to 4 to 15                                     |
+---------------+--------+--------------------+-------+------------------------------------------------+
| STATUS        | 0      | INIT_DONE          | 0     | Initialization finished                        |
+---------------+--------+--------------------+-------+------------------------------------------------+
| STATUS        | 1      | MBIST_DONE         | 0     | Copy of mbist_done                             |
+---------------+--------+--------------------+-------+------------------------------------------------+
| STATUS        | 2      | MBIST_FAIL         | 0     | Copy of mbist_fail                             |
+---------------+--------+--------------------+-------+------------------------------------------------+
| STATUS        | 7:4    | INVALIDATE_ACTIVE  | 0     | Copy of invalidate_active, bit 4+c for channel |
|               |        |                    |       | c                                              |
+---------------+--------+--------------------+-------+------------------------------------------------+
| PARITY_ERRORS | 15:0   | COUNT              | 0     | Lookups that met a parity error, saturating    |
+---------------+--------+--------------------+-------+------------------------------------------------+
| EVICTIONS     | 31:0   | COUNT              | 0     | Valid entries evicted by an allocation, one    |
|               |        |                    |       | per victim message, counted when the message   |
|               |        |                    |       | is queued, wrapping                            |
+---------------+--------+--------------------+-------+------------------------------------------------+
| LOOKUPS       | 31:0   | COUNT              | 0     | Accepted lookups, wrapping                     |
+---------------+--------+--------------------+-------+------------------------------------------------+
| WAKES         | 31:0   | COUNT              | 0     | Wake requests of the predictor, one per group, |
|               |        |                    |       | wrapping                                       |
+---------------+--------+--------------------+-------+------------------------------------------------+
| ERRORS        | 3:0    | CREDIT_OVERFLOW    | 0     | Credit arrived with the counter at 15, bit c   |
|               |        |                    |       | for channel c                                  |
+---------------+--------+--------------------+-------+------------------------------------------------+
| ERRORS        | 4      | RESERVED_OPCODE    | 0     | Lookup with opcode 5 to 7                      |
+---------------+--------+--------------------+-------+------------------------------------------------+
| ERRORS        | 5      | PARITY             | 0     | Lookup met a parity error                      |
+---------------+--------+--------------------+-------+------------------------------------------------+
| SLEEP_STATE   | 31:0   | AWAKE              | 1s    | Bit 8s+4b+g set when group g of bank b of      |
|               |        |                    |       | slice s is awake                               |
+---------------+--------+--------------------+-------+------------------------------------------------+
| IRQ_ENABLE    | 3:0    | CREDIT_OVERFLOW    | 0     | Bit c lets ERRORS.CREDIT_OVERFLOW of channel c |
|               |        |                    |       | raise irq                                      |
+---------------+--------+--------------------+-------+------------------------------------------------+
| IRQ_ENABLE    | 4      | RESERVED_OPCODE    | 0     | Lets ERRORS.RESERVED_OPCODE raise irq          |
+---------------+--------+--------------------+-------+------------------------------------------------+
| IRQ_ENABLE    | 5      | PARITY             | 0     | Lets ERRORS.PARITY raise irq                   |
+---------------+--------+--------------------+-------+------------------------------------------------+

The access types have the meanings below. A count or error bit whose event
falls in the same core cycle as its clear keeps that event.

======  ============  ===================================
Access  Read          Write
======  ============  ===================================
RO      Value         ERROR response, no effect
RW      Stored value  Stored, after clamping
WC      Value         Any write clears the whole register
W1C     Value         Each 1 clears its bit
======  ============  ===================================

SLEEP_CTRL and PREDICT_CTRL are held in the fabric domain and read there. Each
write is forwarded to the core domain, and both registers are forwarded again
whenever either reset ends. Forwarding finishes within 32 fabric cycles after
a write, or after the later of the two resets is released. A core-domain
access waits until every earlier forwarding is done, so it observes the
configuration written before it. Configuration writes complete OKAY,
except one taken while both resets are asserted (section 5.3).
IRQ_ENABLE is also held and read in the fabric domain, and it is not
forwarded.

AHB-Lite behaviour
------------------

The slave accepts single word transfers. Bursts are taken as single
transfers. The responses are listed below, and an ERROR takes the usual two
cycles.

+----------------------------------------------------+------------------------------------------+
| Transfer                                           | Response                                 |
+====================================================+==========================================+
| IDLE or BUSY, or ahb_hsel low                      | OKAY, no wait state, no effect           |
+----------------------------------------------------+------------------------------------------+
| Size other than word, haddr bits 1:0 not zero, or  | ERROR                                    |
| offset above 0x028                                 |                                          |
+----------------------------------------------------+------------------------------------------+
| Write to ID, STATUS or SLEEP_STATE                 | ERROR                                    |
+----------------------------------------------------+------------------------------------------+
| Other access to ID, SLEEP_CTRL, PREDICT_CTRL or    | OKAY, no wait state                      |
| IRQ_ENABLE                                         |                                          |
+----------------------------------------------------+------------------------------------------+
| Core-domain register, core domain running          | OKAY after at most 16 wait states        |
+----------------------------------------------------+------------------------------------------+
| Core-domain register while forwarding is in        | Wait states until forwarding is done,    |
| progress                                           | then as above                            |
+----------------------------------------------------+------------------------------------------+
| Core-domain register while the core domain is in   | ERROR                                    |
| reset                                              |                                          |
+----------------------------------------------------+------------------------------------------+
| Transfer whose address phase is taken at the last  | As out of reset, from the first cycle    |
| edge of the synchronized AHB reset                 | after the reset, except that a write of  |
|                                                    | SLEEP_CTRL, PREDICT_CTRL or IRQ_ENABLE   |
|                                                    | while the core domain is in reset has    |
|                                                    | one wait state                           |
+----------------------------------------------------+------------------------------------------+
| Read of ID, SLEEP_CTRL, PREDICT_CTRL or IRQ_ENABLE | OKAY, no wait state, the value at its    |
| whose data phase ends in the synchronized AHB      | address phase, which for a read taken at |
| reset                                              | F3 or later is the value that the        |
|                                                    | register will hold when the reset ends,  |
|                                                    | unless a later write in the reset        |
|                                                    | changes it                               |
+----------------------------------------------------+------------------------------------------+
| Write of SLEEP_CTRL, PREDICT_CTRL or IRQ_ENABLE    | OKAY, no wait state, stored at the end   |
| whose address phase is taken in the synchronized   | of its data phase and forwarded when the |
| AHB reset while the core domain runs               | reset ends                               |
+----------------------------------------------------+------------------------------------------+
| Write of SLEEP_CTRL, PREDICT_CTRL or IRQ_ENABLE    | One wait state, then OKAY and stored if  |
| whose address phase is taken while both resets are | either reset has ended, else ERROR and   |
| asserted                                           | no effect                                |
+----------------------------------------------------+------------------------------------------+
| Core-domain register whose address phase is taken  | One wait state, then ERROR               |
| in the synchronized AHB reset, before its last     |                                          |
| edge, while the core domain runs                   |                                          |
+----------------------------------------------------+------------------------------------------+
| Core-domain register whose data phase is still     | ERROR, with the first cycle after F3 as  |
| waiting for the core domain at F3                  | its first cycle                          |
+----------------------------------------------------+------------------------------------------+

Around either edge of ``core_rst_n`` the fabric domain learns the core state
through a synchronizer. A core-domain access, or a configuration write in
the AHB reset, whose address phase falls within 4 fabric cycles of that
edge may therefore get either of the two responses, and outside that window
the core domain counts as in reset while ``core_rst_n`` is low.

Let F1 be the first rising edge of ``ahb_clk`` that samples ``ahb_rst_n``
low and R1 the first that samples it high again, with F2, F3, R2 and R3 the
edges that follow them. In a zero-delay simulation the synchronized AHB
reset is asserted after F2 and released after R2, so F3 is its first edge
and R2 its last. The fabric-domain registers take their reset values at F3.
If the first stage of the synchronizer resolves late, the reset is asserted
and released one edge later, so the registers change at F4 and the last
edge in reset is R3.

The slave takes an address phase at every edge at which ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high, in reset too, and a transfer
ends OKAY only if it is performed, as the table gives. ``ahb_hreadyout`` is
low only in a data phase of this slave. Such a data phase exists in the
reset only where the master runs while the block is reset. In a reset of
the whole bus every master drives IDLE, and the bus samples
``ahb_hreadyout`` high at every edge from F3 to R2, as the AMBA AHB
specification asks of a slave in reset (section 7.1.2), unless the reset
cuts off a core-domain data phase (below). A transfer taken at
R2, the first cycle after the reset for a master that shares ``ahb_rst_n``,
has its data phase out of reset and is performed as any other, with its
wait states and ERROR responses, whichever slave owned the bus's data phase
before it (case 27). A configuration write kept in the reset is forwarded
within 32 fabric cycles after R2.

A core-domain access whose data phase reaches F3 before the core domain has
answered ends in ERROR, with ``ahb_hreadyout`` low in the cycle after F3 and
high from F4 on. Its command may already have crossed, so a write answered
this way may have taken effect in the core domain, and software reads the
register back to learn its outcome. If a reset of the whole bus meets such a
data phase, ``ahb_hreadyout`` is sampled low at F3 and F4 and high from F5
on, and the slave takes the master's first address phase after the reset at
R2 as usual.

Interrupt
---------

``irq`` is high while an ERRORS bit and the same bit of IRQ_ENABLE are both
set. Each ERRORS bit crosses to the fabric domain through a separate
two-stage synchronizer, and the enabled bits are combined into one register
on ``ahb_clk``, which drives the port through a gate with the synchronized
AHB reset. With IRQ_ENABLE at its reset value ``irq`` stays low and every
other port behaves as in release 1.0, except that an access to offset 0x028
answers OKAY and reads 0 where release 1.0 answers ERROR. ``irq`` and
IRQ_ENABLE exist from release 1.1, which adds them to the released top as an
ECO. Release 1.0.x has no ``irq`` port, and the ID register is the same in
both, so software tells them apart by an access to 0x028.

``irq`` is a level that the interrupt controller must sample on ``ahb_clk``,
within the output budget of the integration notes. In the cycle in which the
synchronized AHB reset asserts, the register and the reset change at the same
edge, and ``irq`` can pulse after that edge for less than the budget. A
sampler on ``ahb_clk`` never sees the pulse, but ``irq`` must not be used as
an edge or as a clock.

The delays of ``irq`` are listed below. C0 is the ``core_clk`` edge at which
the ERRORS bit is set. D0 is the ``ahb_clk`` edge that samples the address
phase of the write, where its data phase starts. Edge n is the nth rising
edge after the reference, and ``irq`` takes its new value at that edge. The
counts assume the periods of section 1 and a delay of at most one core period
(952 ps) on every path between the domains.

+--------------------------------+------+---------------------+--------------------------------+
| Change of irq                  | From | ahb_clk edge        | core_clk cycles                |
+================================+======+=====================+================================+
| Rise after an ERRORS bit is    | C0   | 3rd or 4th          | 5.25 to 8.88, so irq is low at |
| set whose enable is set        |      |                     | the 5th edge and high from the |
|                                |      |                     | 9th                            |
+--------------------------------+------+---------------------+--------------------------------+
| Fall after a W1C write of      | D0   | 4th or 5th          | 10.5 to 13.1                   |
| ERRORS that clears the last    |      |                     |                                |
| enabled bit that is set        |      |                     |                                |
+--------------------------------+------+---------------------+--------------------------------+
| Rise or fall after a write of  | D0   | 1st, which ends the | 2.63                           |
| IRQ_ENABLE                     |      | data phase          |                                |
+--------------------------------+------+---------------------+--------------------------------+

A zero-delay simulation shows a rise at the 3rd edge, because the 4th needs a
synchronizer that resolves late or a slow crossing. The W1C row holds when
the write finds the handshake idle, with no forwarding in progress and no
core-domain transfer ended at D0 or at either of the two edges before it.
Whatever the handshake, ``irq`` falls at the earliest two edges before the
edge that ends the W1C write's data phase and at the latest at that edge. It
is therefore low once the write has completed.

A reset of either domain acts on ``irq`` and IRQ_ENABLE as below.

+----------------+------------+-------------------------------------------------------------+
| Reset          | IRQ_ENABLE | irq                                                         |
+================+============+=============================================================+
| ahb_rst_n      | Cleared    | Low in every cycle in which the synchronized AHB reset is   |
| alone          |            | asserted, and low after it until IRQ_ENABLE is written.     |
|                |            | ERRORS keeps its bits, and a write that enables a set bit   |
|                |            | raises irq at the end of its data phase, or at R3 of        |
|                |            | section 5.3 when that phase ends in the reset               |
+----------------+------------+-------------------------------------------------------------+
| core_rst_n     | Kept       | ERRORS is cleared at E3 of section 6, and irq falls at the  |
| alone          |            | 3rd or 4th ahb_clk edge after E3, as a rise does after C0   |
+----------------+------------+-------------------------------------------------------------+
| Both           | Cleared    | As ahb_rst_n alone, with ERRORS cleared                     |
+----------------+------------+-------------------------------------------------------------+

In test mode the AHB reset comes from the ``ahb_rst_n`` pin, and the ``irq``
register is a scan flop of chain 19. During shift ``irq`` therefore shows the
chain data passing through that flop while ``ahb_rst_n`` is high, and it is
low while ``ahb_rst_n`` is low. The integrator must mask ``irq`` at the
interrupt controller while ``test_mode`` is high. Both resets must be applied
after ``test_mode`` falls and before ``irq`` is unmasked, because shift leaves
chain data in IRQ_ENABLE and ERRORS.

MBIST leaves IRQ_ENABLE and ``irq`` working as in functional operation. The
march sets no ERRORS bit. The channels stay active, however, and a credit
that overflows during MBIST still sets its bit and can raise ``irq``.

Resets
======

Each reset can be asserted alone, in any cycle, and must stay low for at
least three ahb_clk periods (7.5 ns). Their effects are listed
below.

+----------------+------------------------------------------------+--------------------------------+
| Reset          | Core domain                                    | Fabric domain                  |
+================+================================================+================================+
| core_rst_n     | Every register cleared, outstanding lookups    | Registers kept, forwarded      |
| alone          | cancelled, channels reset, arrays initialized, | again when the reset ends      |
|                | groups awake, predictor rows cleared           |                                |
+----------------+------------------------------------------------+--------------------------------+
| ahb_rst_n      | Lookups go on with the old configuration until | Every register to its reset    |
| alone          | the forwarded values arrive                    | value at F3 (section 5.3),     |
|                |                                                | then SLEEP_CTRL and            |
|                |                                                | PREDICT_CTRL forwarded with    |
|                |                                                | any write kept in the reset    |
+----------------+------------------------------------------------+--------------------------------+
| Both           | As core_rst_n alone                            | As ahb_rst_n alone, and a      |
|                |                                                | configuration write taken      |
|                |                                                | while both are asserted gets   |
|                |                                                | ERROR (section 5.3)            |
+----------------+------------------------------------------------+--------------------------------+

The fabric registers take their reset values at F3 of an AHB reset, and at
every later edge of it at which the core domain is also in reset. At the
other edges of the reset they keep what they hold, so a configuration write
that ends OKAY in the reset is stored and forwarded when the reset ends.
While both resets are asserted the registers hold their reset values, and a
configuration write gets ERROR unless one of the resets ends during its wait
state. No edge tells a reset at power-up from a later one, so after power-up
both resets must be low together at two or more consecutive rising edges of
``ahb_clk``.

Let E1 be the first rising edge of ``core_clk`` at which ``core_rst_n`` is
sampled low. The ports behave as below.

+------------------------------+--------------------------------------------------------------+
| Edge after core_rst_n falls  | Seen at the ports                                            |
+==============================+==============================================================+
| E1, E2                       | lookup_ready may still be high, and a lookup accepted here   |
|                              | is cancelled                                                 |
+------------------------------+--------------------------------------------------------------+
| E1 to E3                     | result_valid and invalidate_valid may still be high, and     |
|                              | what they carry is correct                                   |
+------------------------------+--------------------------------------------------------------+
| E3 and later                 | lookup_ready low                                             |
+------------------------------+--------------------------------------------------------------+
| E4 and later                 | result_valid, invalidate_valid and invalidate_active low     |
+------------------------------+--------------------------------------------------------------+

After ``core_rst_n`` rises, the arrays are initialized for 256 cycles, and
``lookup_ready`` and ``invalidate_active`` rise within 300 core cycles. A
lookup offered from the first cycle after the reset is accepted then and sees
an empty filter. Results of lookups cancelled by the reset never come, and the
home nodes must drop them on the fall of ``invalidate_active``.

Because a core reset empties the filter, every agent must have written back
and invalidated its coherent lines before the first lookup after a core reset.
An AHB reset alone does not touch lookups, counters or the arrays.

MBIST
=====

MBIST is entered and left with ``mbist_mode`` as below. Entered with no
lookup outstanding, a run takes exactly 1,554 core cycles, from the first
``core_clk`` edge that samples ``mbist_mode`` high to the edge that raises
``mbist_done``: 2 of entry, 8 of hold, 1,536 of march and 8 of flush.
Outstanding lookups, deferred writes and back-invalidations lengthen only
the drain, and with credits available ``mbist_done`` rises within 2,048 core
cycles of ``mbist_mode``.

+----------------------+----------------------------------------------------------------------+
| Step                 | Behaviour                                                            |
+======================+======================================================================+
| Entry                | mbist_mode is registered, and lookup_ready falls                     |
+----------------------+----------------------------------------------------------------------+
| Drain                | Accepted lookups finish and return their results, deferred writes    |
|                      | are written, and unsent back-invalidations are sent, which needs     |
|                      | credits                                                              |
+----------------------+----------------------------------------------------------------------+
| Hold                 | Every group is held awake and the predictor stops, for 8 cycles      |
+----------------------+----------------------------------------------------------------------+
| March                | up(w0), up(r0,w1), down(r1,w0), up(r0) on all 34 macros at once,     |
|                      | 1,536 cycles                                                         |
+----------------------+----------------------------------------------------------------------+
| Flush                | The last reads' compare reaches both error registers, for 8 cycles   |
+----------------------+----------------------------------------------------------------------+
| Result               | mbist_done rises, and mbist_fail is high if any read mismatched      |
+----------------------+----------------------------------------------------------------------+
| Exit                 | mbist_mode falls, mbist_done and mbist_fail clear, lookups resume    |
+----------------------+----------------------------------------------------------------------+

After MBIST every entry is invalid and every predictor row is zero, and the
sleep intervals restart. As after a core reset, every agent must have written
back and invalidated its coherent lines before the first lookup that follows.
``invalidate_active`` stays high throughout, and messages sent before MBIST
still complete. ``mbist_mode`` must stay high until ``mbist_done`` rises. A
core reset during MBIST stops the march, and MBIST runs again after
initialization while ``mbist_mode`` is high.

Test and scan
=============

The block has 20 scan chains, shifted at 10 ns on both clocks with
``test_mode`` and ``scan_en`` high. The chains are assigned as below. No chain
mixes clocks, and no chain ends on the first stage of a synchronizer.

========  ========  ================================
Chains    Clock     Place
========  ========  ================================
0 to 15   core_clk  Chain 4s+k is chain k of slice s
16 to 18  core_clk  Top
19        ahb_clk   Top
========  ========  ================================

With ``test_mode`` high both resets come straight from their pins, so the
tester must hold ``core_rst_n`` and ``ahb_rst_n`` high while it shifts. The
scan shift constraints hold them there. ``scan_en`` is the test enable of every
clock gate, so the macro clocks run during shift whatever the sleep state. What ``irq`` shows in test mode is given in section
5.4.

Requests that meet
==================

The table below gives, for every case in which requests meet on one address,
set, way group, queue, credit or register, the outcome or that the order is
free, and what the testbench may therefore check. "Some valid order" means
the serial-order check of section 3.3.

+------+--------------------------------+------------------------------------------+----------------------------+
| Case | Requests that meet             | Outcome                                  | The bench checks           |
+======+================================+==========================================+============================+
| 1    | Same line, two ports, same     | The lane arbiter takes one first, order  | Some valid order           |
|      | cycle                          | free                                     |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 2    | Same line, two ports, the      | Order free                               | Some valid order           |
|      | earlier result not yet seen    |                                          |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 3    | Same line, two ports, the      | Applied in that order                    | Exact results              |
|      | earlier result seen before the |                                          |                            |
|      | later request was accepted     |                                          |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 4    | Same line, one port            | Applied in port order, results may       | Exact results by tag       |
|      |                                | return in any order                      |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 5    | Same set, different lines      | Applied one at a time in bank order,     | Some valid order of each   |
|      |                                | which keeps each port's order            | line, victim rule          |
+------+--------------------------------+------------------------------------------+----------------------------+
| 6    | Different sets of one bank     | The oldest eligible request issues       | Results only               |
|      |                                | first, order between sets free           |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 7    | Allocation when the set is     | A valid way with the fewest presence     | Victim had the fewest      |
|      | full                           | bits is evicted and sent on the channel  | presence bits of the 16,   |
|      |                                |                                          | then removed from the      |
|      |                                |                                          | model                      |
+------+--------------------------------+------------------------------------------+----------------------------+
| 8    | Allocation whose only invalid  | The group wakes and the write is         | Later lookups see the new  |
|      | ways are in a sleeping group   | deferred, and the result is not delayed  | entry                      |
+------+--------------------------------+------------------------------------------+----------------------------+
| 9    | Several allocations into       | Each has a deferred-write entry reserved | Every new entry is found   |
|      | sleeping groups within one     | at issue, none is lost                   | later                      |
|      | wake                           |                                          |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 10   | Deferred write against an      | The group stays awake until the macro    | The entry is found later   |
|      | interval end                   | has taken the write                      |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 11   | Parked request and a later     | The later waits behind, requests to      | Per-set order              |
|      | request to the same set        | other sets go ahead                      |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 12   | Queued allocation that cannot  | The QUERY waits behind the allocation    | The QUERY sees the         |
|      | reserve space, and a later     |                                          | allocation                 |
|      | QUERY to its set               |                                          |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 13   | Lookup needing a group that    | The lookup parks and the group wakes     | Correct result             |
|      | sleeps in the same cycle       |                                          |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 14   | Lookup to a line with a        | Held until that message completes, every | Its result comes after the |
|      | back-invalidation in the queue | opcode alike                             | invalidate_done that       |
|      |                                |                                          | completes the message      |
+------+--------------------------------+------------------------------------------+----------------------------+
| 15   | Line in the queue twice        | Held until the last of its messages      | As case 14                 |
|      | (parity neighbour later        | completes                                |                            |
|      | evicted)                       |                                          |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 16   | Parity error on a lookup that  | Presence 8'hFF, hit 1, the erroneous way | Result, 24 messages, a     |
|      | allocates                      | freed, the agent recorded in the same    | later lookup finds the     |
|      |                                | row write, preferring the freed way      | agent                      |
+------+--------------------------------+------------------------------------------+----------------------------+
| 17   | Two erroneous ways in one set  | The lowest-numbered is freed, a later    | Two recoveries             |
|      |                                | lookup finds the other                   |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 18   | Lookup behind a parity         | Waits until all 24 messages are pushed,  | Correct result             |
|      | recovery of its bank           | which may need completions               |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 19   | Credits at zero with evictions | Messages wait, allocating lookups stop   | No message without a       |
|      |                                | at 16 reserved entries, ports            | credit, every result       |
|      |                                | back-pressure, nothing is lost           |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 20   | Credit arriving with the       | Dropped and ERRORS.CREDIT_OVERFLOW set,  | ERRORS bit                 |
|      | counter at 15                  | but a send in the same cycle keeps the   |                            |
|      |                                | count without overflow                   |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 21   | Credit or completion while     | Ignored                                  | No effect                  |
|      | invalidate_active is low       |                                          |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 22   | Completion with no message     | Ignored, a breach of the receiver rules  | Not driven by the bench    |
|      | outstanding                    |                                          |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 23   | Completion and a new eviction  | Both take effect                         | Holds as case 14           |
|      | in the same cycle              |                                          |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 24   | Evictions of both banks of a   | Both queued, order between the banks     | Per-bank order             |
|      | slice in one cycle             | free                                     |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 25   | Seventeenth outstanding lookup | Not accepted until a result of that port | At most 16 outstanding     |
|      | of a port                      | leaves                                   |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 26   | AHB-Lite access during core    | ERROR during reset, wait states during   | As the AHB-Lite table      |
|      | reset or forwarding            | forwarding, either response within 4     |                            |
|      |                                | fabric cycles of a core_rst_n edge       |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 27   | AHB-Lite access in the first   | Performed, whichever slave owns the data | The write takes effect     |
|      | cycle after ahb_rst_n rises    | phase before it                          |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 28   | Configuration write against a  | The write completes OKAY and is          | Value and behaviour after  |
|      | core reset                     | forwarded when the reset ends            | reset                      |
+------+--------------------------------+------------------------------------------+----------------------------+
| 29   | Configuration write against an | Registers return to their defaults       | Defaults                   |
|      | AHB reset                      |                                          |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 30   | Two configuration writes       | The core domain ends with the last value | Behaviour                  |
|      | during forwarding              | written                                  |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 31   | Counter clear or W1C against   | The event is kept                        | Only with quiet traffic    |
|      | an event in the same core      |                                          |                            |
|      | cycle                          |                                          |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 32   | mbist_mode rising with traffic | Every accepted lookup returns its result | Results, then mbist_done   |
|      | outstanding                    | before the march, and unsent messages    |                            |
|      |                                | are sent first                           |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 33   | mbist_mode falling before      | March stopped, arrays undefined, a core  | mbist run, then a core     |
|      | mbist_done                     | reset must follow                        | reset                      |
+------+--------------------------------+------------------------------------------+----------------------------+
| 34   | Core reset during MBIST        | March stopped, done and fail cleared,    | mbist_done                 |
|      |                                | MBIST runs again after initialization    |                            |
|      |                                | while mbist_mode is high                 |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 35   | Wake request for an awake      | No change except the group's accessed    | Results only               |
|      | group                          | flag                                     |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 36   | Wake request and an interval   | The wake wins                            | SLEEP_STATE                |
|      | end in the same cycle          |                                          |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 37   | Predictor macro read and write | The write is dropped                     | Results only, WAKES not    |
|      | in the same cycle              |                                          | exact                      |
+------+--------------------------------+------------------------------------------+----------------------------+
| 38   | SLEEP_EN cleared while groups  | Every group wakes within 4 cycles of the | SLEEP_STATE all ones on    |
|      | sleep                          | new value reaching the core domain, and  | the second read after the  |
|      |                                | none sleeps                              | write                      |
+------+--------------------------------+------------------------------------------+----------------------------+
| 39   | INTERVAL_EXP changed within an | Takes effect at once, the interval may   | Results only               |
|      | interval                       | end early                                |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 40   | Lookup accepted at E1 or E2 of | Cancelled like every outstanding lookup  | No result expected, one    |
|      | a core reset                   |                                          | that is seen must be       |
|      |                                |                                          | correct                    |
+------+--------------------------------+------------------------------------------+----------------------------+
| 41   | A port's request to a free     | Waits, since a port's requests are       | Per-port order             |
|      | lane behind its request to a   | granted in port order                    |                            |
|      | busy lane                      |                                          |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 42   | Both resets together, released | Forwarding follows the later release,    | Defaults                   |
|      | in either order                | the core runs the defaults until then    |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 43   | mbist_mode high during a core  | MBIST starts after initialization        | mbist_done                 |
|      | reset                          |                                          |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
| 44   | W1C of one enabled ERRORS bit  | irq may be low for one fabric cycle,     | irq high again within the  |
|      | and an event that sets another | because the bits cross through separate  | rise bound of section 5.4  |
|      | enabled bit, in the same core  | synchronizers                            |                            |
|      | cycle                          |                                          |                            |
+------+--------------------------------+------------------------------------------+----------------------------+
