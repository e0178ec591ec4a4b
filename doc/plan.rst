.. ==========================================================================
.. plan.rst
.. Specification, floorplan and clocking of p2mp_top
.. ==========================================================================

==================================================
Eukelade-P2MP replication engine specification
==================================================

1 Design and levels
===================

The engine looks up the incoming MPLS label of each packet descriptor and
replicates the packet onto the branches of a point-to-multipoint tree. Four
label slices each accept one 64-bit descriptor per cycle, hash label and
interface four ways and read one bucket in each of four 256x128 context
banks. A hit gives the root of a tree. A round-robin merge passes the slice
results to one replication walker, which reads one node per cycle from eight
256x64 node banks and sends one 80-bit copy descriptor per branch to the
traffic manager. A branch whose out link is set in the failure bitmap is
replaced by its bypass branch. Tables and status are reached over a 100 MHz
register ring. What is seen at the ports and registers is specified in
Eukelade-P2MP replication engine ports, and this document does not repeat it.

The engine is built on ASAP7 for 850 MHz (1.176 ns) at the slow corner as a
top level with logic of its own and two hardened partitions. The levels are
listed below with the cell estimate of the plan, the synthesized count at the
RTL freeze and the count as placed in the final layout (buffers, hold and
clock-tree cells included, taps and fill left out, taps given beside). The
counts are those of the layout that the release runs 53 to 57 judge (commit
8c3aeea).

.. table:: Levels

   =============== ============================ ============ =========== ============== ======= ========================
   Level           Instances                    Estimate     Synthesized Placed         Taps    Macros
   =============== ============================ ============ =========== ============== ======= ========================
   ``p2mp_top``    top                          10,000       5,867       13,596         1,876   none
   ``lsp_slice``   ``u_slice0`` to ``u_slice3`` 19,000 each  4,881 each  7,805 each     1,676   4 ``sram_256x128`` each
   ``repl_walker`` ``u_walker``                 21,000       4,184       5,900          2,282   8 ``sram_256x64``
   Whole engine                                 107,000      29,575      50,716         10,862  24
   =============== ============================ ============ =========== ============== ======= ========================

The figure of the top counts its own logic only. The planned size of the
engine is therefore about 30,000 synthesized cells and 51,000 cells as
placed (62,000 with taps), not the 107,000 of the estimate. The estimate took
0.12 um2 a cell, where the netlists average 0.16 to 0.19 um2, and it counted
about four times the logic that the function needs, because the queues,
buffers and tables are flip-flop arrays of the specified depths and the
match, walk and ring logic are narrow (Eukelade-P2MP trial synthesis record,
section 1). No logic was added to reach the estimate. From synthesis to
placement the top grows most (5,867 to 13,596), by hold buffers on the
partition and port paths and its clock tree. The top
instantiates the partitions with no parameter override. Every output of a
partition comes straight from a flip-flop, except ``cfg_busy``, the OR of two
(section 2.2), and each input goes into a flip-flop with at most a small
amount of logic before it. The only exception among the inputs is
``in_valid`` and ``in_desc`` of a slice, which come from the top's
ingress ports without a top register and are written straight into the
ingress queue. Because no ready signal may pass a boundary combinationally,
transfers between levels use credits (section 4).

Where this specification departs from Eukelade-P2MP replication engine:
architecture, the section concerned gives the reason. The ECO revision
described in section 12 is built as ``repl_walker_eco`` and
``p2mp_top_eco`` from the frozen databases of the base revision.

2 Clocks, modes and resets
==========================

2.1 Clocks and modes
--------------------

The engine has two clocks, which are unrelated to each other.

.. table:: Clocks

   ============ ============ ============= ==============================
   Clock        Func (ps)    Shift (ps)    Reaches
   ============ ============ ============= ==============================
   ``clk``      1176         10000         top core logic, all partitions
   ``ring_clk`` 10000        10000         ring port of the top only
   ============ ============ ============= ==============================

The mode is set by the two test inputs as listed below.

.. table:: Modes

   ======== =========== ============= ======================================
   Mode     ``scan_en`` ``test_mode`` Use
   ======== =========== ============= ======================================
   func     0           0             normal operation at 850 MHz
   shift    1           1             scan shift at 100 MHz
   ======== =========== ============= ======================================

The top's clock tree drives the five partition ``clk`` pins and its own
registers, balanced against the insertion delay of each partition as its
timing view gives it. The SRAM clock pins hang on the register tree of their
level and get no separate macro tree, so that macros and the flip-flops
around them are clocked together and hold buffers at the macro pins stay
few. ``ring_clk`` has a small separate tree in the ring controller region.

2.2 Reset distribution
----------------------

Both resets are asynchronous at the ports and active low. Each enters its
domain through the ``reset_sync`` wrapper, which asserts asynchronously and
releases on the second edge of its clock. All other flip-flops have a
synchronous reset or none, so they can all be ASAP7 scan flip-flops, none of
which has an asynchronous reset.

The core reset passes a stretch after its synchronizer that holds it low for
at least 16 ``clk`` cycles, however short the pulse on ``rst_n``. One
register after the stretch drives the ``rst_n`` inputs of the five
partitions and the core logic of the top. Each partition registers its
``rst_n`` once more before use, so the partitions enter and leave reset
exactly one edge after the top. The egress stage and the slices' ready
flags would therefore still be 1 after the first edge of a reset, so the top
ANDs the register into every ``ingN_ready`` and into ``egr_valid``, and the
ports close at the first edge after ``rst_n`` falls. Inside the slice, the
``in_ready`` flip-flop takes ``rst_n`` ahead of the partition's own
register, so the slice's port closes at the first edge that samples
``rst_n`` low. Each partition's ``cfg_busy`` is the OR of its own reset
register and its table-clear flag, so its configuration port closes at that
edge too and opens at the end of the clear. A request that this first edge
samples is dropped by the reset without a response. ``ring_rst_n`` is
synchronized on ``ring_clk`` and reaches only the ring port.

The architecture synchronized ``rst_n`` without a minimum length. A pulse
shorter than a cycle could then reset the levels for only a cycle or two, so
a result or credit launched across a boundary just before the reset could
land just after it, which leaves a stale request in a buffer or a credit
count above the buffer depth. With the stretch, all levels are in reset
together for at least 15 cycles, which is longer than any transfer or credit
loop across a boundary (5 cycles at most, section 4).

The ingress ports are ready again at the 275th ``clk`` edge after the
rising edge of ``rst_n``, within the limit of 300 cycles (Eukelade-P2MP
replication engine ports, section 7.3). The edges are spent as follows.

.. table:: Edges from the release of rst_n to ingN_ready

   ========================================= ======
   Step                                      Edges
   ========================================= ======
   synchronizer release                      2
   stretch counter, 0 to 15                  15
   reset register at the top                 1
   reset register inside the partition       1
   table clear, all banks in parallel        256
   Total                                     275
   ========================================= ======

The stretch counter is held at 0 until the synchronizer releases, so the
top's reset register is low from the first edge after ``rst_n`` falls to
edge 18 after it rises, which is 17 cycles after a pulse shorter than one
cycle. The slice loads its ``in_ready`` register with the end of the clear
one row ahead, so the register adds no edge. The ``core_reset`` run of the
testbench checks the count of 275 after each of its 131 core resets (a 60 ns
reset, a 0.3 ns pulse, 81 pulses of 2 ns and 48 resets of 20 ns with every
port busy).

2.3 A reset of one domain alone
-------------------------------

What is seen at the ports when one domain is reset alone is specified in
Eukelade-P2MP replication engine ports, section 7.3. It is implemented as
follows.

A core reset alone resets the top's core logic and all partitions. Each
partition holds ``cfg_busy`` high from the first edge of its reset until its
table clear ends, and each slice holds ``in_ready`` low for the same time.
The core-busy status is the OR of the five ``cfg_busy`` outputs and the core
reset of the top. It is synchronized to ``ring_clk``, and while it is set
the ring side answers each request for a slice or the walker with BUSY
without crossing to the core.
The core-side acknowledge and response registers of the handshake are reset
only while the synchronized request is low. A core reset that meets a raised
request that has not completed therefore completes it with ABORTED and stops
issuing configuration beats, and one that meets a completed request keeps
its response. The synchronizer flip-flops of the handshake have no reset.

A ring reset alone returns the ring port to idle, drops any frame being
received, forwarded or sent, and lowers the request of the handshake. A
request that has already reached the core completes there, and its response
is discarded. The ring side raises no new request until it sees the
acknowledge low, so the two sides never disagree about the phase of the
handshake. After the reset, the ring port ignores ring words until it has
seen one cycle with ``ring_in_valid`` at 0 (section 7.1).

2.4 Test mode
-------------

``test_mode`` at 1 forces both synchronizers inactive, so no asynchronous
reset acts while the chains shift. The reset registers after the
synchronizers are scan flip-flops and toggle with the shifted data, but the
flip-flops that they reach reset synchronously and take their scan input
while ``scan_en`` is 1, so that toggling has no effect.

3 Units and pipeline
====================

The units of each level are listed below. Each RTL module is one file.

.. list-table:: Units
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Unit
     - Function
   * - slice
     - ingress queue
     - ``INGRESS_DEPTH`` entries of 64 bits (24, from 8 to 24 accepted),
       ``in_ready`` from a flip-flop
   * - slice
     - label hash
     - the four row hashes of the queue head, bank addresses registered
   * - slice
     - context banks
     - four ``sram_256x128``, table access and clear arbitration
   * - slice
     - context match
     - eight compares and eight parity checks, lowest-numbered hit
   * - slice
     - result stage
     - result register, ``MERGE_DEPTH`` credit counter
   * - slice, walker
     - configuration port
     - request register, staging register, registers, table clear,
       ``cfg_busy``
   * - walker
     - tree queue
     - ``TREE_DEPTH`` entries of 60 bits
   * - walker
     - node banks
     - eight ``sram_256x64``, bank = pointer[2:0], row = pointer[10:3]
   * - walker
     - walk loop
     - per-bank candidates, one select and address multiplexer per pin
       channel, stall control, kept state, list-node counter
   * - walker
     - copy build
     - copy descriptor, parity check, error capture
   * - top
     - core and ring reset
     - synchronizers, 16-cycle stretch, registered reset to all levels
   * - top
     - slice merge
     - four ``MERGE_DEPTH`` buffers with bypass, round robin, tree credits
   * - top
     - failure-map register
     - ``fail_map`` registered once and passed to the walker
   * - top
     - ring port
     - framing, hop counts, delay line, own frames, top registers
       (``ring_clk``)
   * - top
     - ring crossing
     - request and event handshakes, core-busy synchronizer
   * - top
     - configuration master
     - runs a request as its beats and collects the response (``clk``)
   * - top
     - egress stage
     - ``EGRESS_DEPTH`` buffer driving ``egr_*``, copy credits

The latency from a descriptor accepted at a slice (edge E0) to its first copy
in the egress register is allocated below. Without contention it is 8
cycles, against the specification's limit of 11.

.. table:: Latency allocation

   ===== ======= ================================================================
   Edge  Level   Register written
   ===== ======= ================================================================
   E0    slice   descriptor written into the ingress queue
   E1    slice   queue head hashed, four bank addresses registered (lookup issued)
   E2    slice   banks sample the addresses, read data 218 ps later
   E3    slice   match, parity and selection registered in ``res_data``
   E4    top     merged tree request registered (bypass of an empty buffer)
   E5    walker  tree queue written
   E6    walker  root address sampled by its node bank
   E7    walker  copy descriptor registered in ``copy_desc``
   E8    top     egress buffer written, ``egr_valid`` 1
   ===== ======= ================================================================

At E6 the queue head passes through the next-address logic straight to the
address pins of the banks, with no register between, which is what keeps the
walker at two edges. The three spare cycles cover, for example, a wait at the
merge behind single-copy packets of the three other slices.

4 Throughput and boundary buffers
=================================

4.1 Rates
---------

The walker reads one node per cycle, so the egress sends one copy per cycle
except on bypassed branches, which take two reads for one copy. A miss takes
one read slot for its release notice. The walker is the bottleneck of
sustained traffic. Each slice issues one lookup per cycle in bursts, and its
ingress queue absorbs a burst while the merge serves the other slices. The
merge passes one request per cycle.

A table access from the ring takes the address register of its slice for one
edge, so the lookups of that slice lose one cycle. Its effect on the walk is
given in Eukelade-P2MP replication engine ports, section 5.3.

4.2 Credit loops
----------------

A transfer between levels is sent from a flip-flop against a credit. The
sender starts with as many credits as the receiver has buffer entries, and
the receiver returns one registered credit pulse for each entry that it
frees. The sender registers the pulse at its input and may use it in the
cycle after, that is, a transfer is allowed when its credit count is not 0
or a registered credit pulse is present. A sender that has N credits and a
loop of L cycles from the use of a credit to its reuse sustains at most N/L
transfers per cycle.

The architecture sized each buffer at four entries, for the data and credit
registers of the round trip. That count left out the stages between the
point at which the sender uses its credit and its output register.

The slice uses its credit when it issues a lookup, two stages before its
result register. Its loop is traced below.

.. table:: Slice to merge credit loop

   ===== ===================================================================
   Edge  Event
   ===== ===================================================================
   E1    lookup issued, slice credit count decremented
   E2    banks sample the addresses
   E3    result registered in ``res_valid`` and ``res_data``
   E4    result granted into the merged register, ``res_credit`` registered
   E5    ``res_credit`` registered inside the slice
   E6    a lookup can be issued on the returned credit
   ===== ===================================================================

The loop is 5 cycles, so four credits would limit a slice to 0.8 lookups per
cycle. ``MERGE_DEPTH`` = 6 keeps one lookup per cycle with one credit to
spare. The six entries of each merge buffer also hold all results that a
slice can have in flight while the merge serves the other slices.

The walker uses a copy credit when it writes a copy or a release notice into
its output register. The loop is traced below.

.. table:: Walker to egress credit loop

   ===== ===================================================================
   Edge  Event
   ===== ===================================================================
   E7    copy registered in ``copy_desc``, walker credit used
   E8    copy written into the egress buffer, at its head
   E9    copy taken with ``egr_ready`` 1, ``copy_credit`` registered
   E10   ``copy_credit`` registered inside the walker
   E11   a copy can be written on the returned credit
   ===== ===================================================================

The loop is 4 cycles. Four credits would sustain one copy per cycle with no
margin at all, and a credit taken one stage earlier, at the node read, would
lengthen the loop to 5 cycles and limit the egress to 0.8 copies per cycle.
``EGRESS_DEPTH`` = 6 keeps one copy per cycle with two credits to spare. When
``egr_ready`` falls, the buffer takes the copies already in flight, and the
walk pauses on the last credit, so no copy is lost to back-pressure.

The merge uses a tree credit when it writes its merged register. The loop is
traced below.

.. table:: Merge to walker credit loop

   ===== ===================================================================
   Edge  Event
   ===== ===================================================================
   E4    merged request registered, tree credit used
   E5    request written into the tree queue
   E6    request popped as its root read is issued, ``tree_credit`` registered
   E7    ``tree_credit`` registered at the top
   E8    a request can be merged on the returned credit
   ===== ===================================================================

The loop is 4 cycles. ``TREE_DEPTH`` = 8 is kept as planned, because the
queue must also hold the next trees while the walker is busy with a long one,
so that the next root can be read in the cycle after the last node of the
current tree.

The three depths are collected below.

.. table:: Boundary buffer depths

   ================ ========== ============ ========== =====================
   Buffer           Loop       Needed for   Depth      Rate with 4 entries
                    (cycles)   1 per cycle
   ================ ========== ============ ========== =====================
   ``MERGE_DEPTH``  5          5            6          0.8
   ``EGRESS_DEPTH`` 4          4            6          1.0, no margin
   ``TREE_DEPTH``   4          4            8          1.0, no margin
   ================ ========== ============ ========== =====================

5 Walk loop
===========

5.1 Structure
-------------

The walk loop is the longest path of the engine. In each cycle it takes the
read data of the bank that was addressed at the previous edge and produces
the next node address for all eight banks. The rules that it implements are
those of Eukelade-P2MP replication engine ports, section 5.

The failure lookup (a 64:1 multiplexer on the node's 6-bit link) and the
pointer choice are made for all eight banks in parallel, in that bank's pin
channel. The walker has four pin channels (banks 0 and 1, 2 and 3, 4 and 5,
6 and 7). Each channel has a copy of the eight-way bank select, driven by a
registered copy of the bank number of the read, and a final address
multiplexer, and drives only its two banks. The candidate next
addresses (12 bits each) are broadcast along the logic band, so no address
net spans the walker. The final multiplexer chooses among the selected
candidate, the kept sibling after a bypass node, the root at the head of the
tree queue, a re-read of the current node, and a table access or clear
address.

Everything that does not depend on the read data is registered or computed
from registers only, so it is ready early in the cycle. That includes the
stall decision, the kept state, the queue head and the credit state. The
loop cells may use SLVT within the level's share of 32%.

5.2 Rules carried into the loop
-------------------------------

The failure-map snapshot of a tree is loaded when its root read is issued,
from the walker's registered ``fail_map`` input. With the top's failure-map
register ahead of that input, the snapshot is the port value two edges
before the root read, as Eukelade-P2MP replication engine ports, section
5.1, requires. The failure bit is
computed for each node read, bypass nodes included.

When a list node is failed and has a bypass, the loop keeps that node's
sibling pointer, out label and last flag until the bypass copy has been
written, stalls included. The bypass copy takes its last flag from the kept
one, and the walk goes on at the kept sibling or, if the kept flag is 1, at
the next queued root (finding R1).

A stall re-reads the node last read, so its data is valid again at the next
edge. A table access to the bank of the current node stalls the walk for two
cycles, the access and then the re-read, and an access to another bank for
one (finding R2). A stall for a missing copy credit lasts until a credit
returns.

5.3 Walk-length limit
---------------------

The limit counts list nodes only. Bypass reads and stall re-reads are not
counted, and the counter starts again at each root. When the 2,048th list
node is consumed and is not last, it is taken as last in the next-address
rule, its copy carries last, and a limit error is recorded (finding R8).

The node table has 2,048 entries, so a list that visits no node twice has at
most 2,048 list nodes. The limit therefore never cuts a legal tree, and ends a
looping list after exactly 2,048 copies. The architecture counted all
advancing reads, bypass reads included. That would cut a legal tree of
more than 1,024 branches that all fail over to one shared bypass node,
because each of those branches takes two reads.

5.4 Setup budget
----------------

The budget of the loop at the slow corner with 5% OCV is given below for the
row floorplan of section 10. The SRAM views are typical only and are derated
by 10%, so all figures of this path is an estimate until the SRAMs have a
slow view. Wire figures assume M4 and M5 at about 20 ohm/um and 0.19 fF/um
with repeaters.

.. table:: Walk loop setup budget

   ============================================================ ============= =====
   Item                                                         Where         ps
   ============================================================ ============= =====
   Period                                                                     1176
   SRAM clock to data, 218 ps with 10% derate                   bank          240
   SRAM address setup                                           bank          50
   Setup uncertainty                                            clock         35
   Skew and OCV between bank clock pins                         clock         30
   Reserve for the ECO on this path                             copy build    40
   Left for logic and wires, before the 5% derate                             781
   Read data to the logic of its channel, 40 um                 pin channel   20
   Candidate broadcast along the band, up to 180 um             logic band    80
   Address drive to the two banks of the channel                pin channel   40
   Left for logic, before the 5% derate                         pin channel   641
   Left for logic at library delay (641 / 1.05)                 pin channel   610
   ============================================================ ============= =====

The logic in the last line is the failure lookup, the pointer choice, the
eight-way bank select and the final address multiplexer of one channel. If
placed timing misses this budget, the walker is redesigned as two rows of
four macros around a central logic band, which cuts the broadcast span to
about 60 um.

6 Memories and parity
=====================

The tables are held in single-port SRAM macros, reached only through the
wrappers listed below.

.. table:: Memories

   ================== =================== ======= ============= ====== ==========
   Wrapper            Macro               Level   Size (um)     Count  Power (mW)
   ================== =================== ======= ============= ====== ==========
   ``sram_256x128``   ``fakeram_256x128`` slice   16.72 x 84.0  4 each 3 each
   ``sram_256x64``    ``fakeram_256x64``  walker  16.72 x 42.0  8      2 each
   ================== =================== ======= ============= ====== ==========

The pins of both macros lie on their left edge on M4, read data at the bottom
of that edge and address at the top. Read data is valid after the edge at
which the bank was enabled and is used only in the cycle after that edge,
never later. A write cycle returns the old word on the read data. A table
access from the ring takes one SRAM cycle and has priority over a lookup or a
node read. A lookup or node read issued in the cycle after a write of the
same word returns the new word.

Each 64-bit table word (a context or a node) carries even parity in bit 63,
written by the host with the word. The engine checks it on each read whose
data it uses, that is the eight contexts of a lookup, both contexts of a
bank read by a table read, a consumed node read and a node table read. A
node read whose data is not consumed, because the walk stalls and reads the
node again, is not checked, so one bad word is counted once. A bad word is
counted and captured in the registers and reported with an event frame, and
never changes a lookup, a walk or a copy. This is the concurrent checking of
a parity-coded memory described in the reference paper on concurrent
checkers used in off-line testing, sections "Proposed self-test scheme" and
"Fault-escape probability", where each output word carries even parity that
a checker tests on every read. The engine uses only that
checking in normal operation and adds no self-test logic.

7 Register ring and configuration bus
=====================================

7.1 Ring port
-------------

The ring port runs on ``ring_clk``. It registers ``ring_in_valid`` and
``ring_in_data``, groups the words into frames, decodes the header, checks
the length of a taken frame, and either takes the frame, forwards it through
a six-stage delay line with its hop count changed, or drops it. Frame
formats and the rules that a host sees are given in Eukelade-P2MP
replication engine ports, sections 7.1 and 7.2. ``ring_out_valid`` and
``ring_out_data`` come from flip-flops.

A forwarded word leaves exactly six ``ring_clk`` cycles after it arrived.
The engine starts an own frame (a response or an event frame) only in a cycle
in which the delay line holds no valid word and ``ring_in_valid`` is 0, and
then sends it whole. The delay must be at least the longest own frame plus
one idle cycle, as traced below for a slice table read response of five
words that is started in cycle c.

.. table:: Own frame against the next forwarded frame

   ==================== ==============================================
   ``ring_clk`` cycle   ``ring_out``
   ==================== ==============================================
   c + 1 to c + 5       own frame, header and four beats
   c + 6                idle, the gap between frames
   c + 7                first forwarded word, arrived in cycle c + 1
   ==================== ==============================================

A word that arrives in cycle c + 1, the earliest after the start condition,
leaves in cycle c + 7, so a delay of six leaves exactly the one idle cycle
that separates two frames. A shorter delay would join the two frames or make
them collide. The architecture gave a fixed delay but no insertion rule, so a
response could start while a forwarded frame was in the delay line and
collide with it on ``ring_out``.

After a ring reset the port takes no header until it has seen one cycle with
``ring_in_valid`` at 0. The architecture dropped the frame in progress at a
ring reset, but the remaining words of that frame would then have been
decoded as a header.

7.2 Requests and the clock crossing
-----------------------------------

A taken request is held in registers on the ring side (header and up to four
data words) and crosses to ``clk`` through a four-phase handshake, with
``sync_2ff`` on the request and on the acknowledge. The core side reads the
held request only after it has seen the synchronized request, runs it as its
configuration beats, stores the status and data words in response registers
and raises the acknowledge. The ring side copies the response, lowers the
request, and builds the response frame. The core side lowers the
acknowledge when it sees the request low. Errors reach the ring by a second
handshake of the same kind, which moves a mask of the partitions that raised
``err_event`` and gives one event frame.

Requests for the top registers (target 5), for targets 6 and 7, and all
requests while the synchronized core busy is set are answered on the ring
side without crossing.

The engine handles one request at a time, from the end of its frame until
the last word of its response has been sent. A request taken meanwhile is
discarded and sets the overrun bit. The ring has no back-pressure, so the
engine cannot hold off a host. The architecture's single handshake holds one
request, and a second request arriving while it was held would have
overwritten the payload that the core side was still reading.

7.3 Configuration bus
---------------------

The configuration master on ``clk`` drives one request at a time on the
configuration bus. ``cfg_req_write``, ``cfg_req_addr`` and ``cfg_req_data``
are broadcast to all five partitions, and each partition has a separate
one-cycle ``cfg_req_valid``. A register access is one transaction, a slice
table word four beats and a walker table word two beats, always in order, so
a table word is read or written whole through the staging register of its
partition. The master sends no request while the partition's ``cfg_busy`` is
1.

Each partition registers the request at its input, performs it, and answers
with exactly one ``cfg_rsp_valid`` pulse within 8 cycles, a write with data
0. ``cfg_rsp_data`` is 0 whenever ``cfg_rsp_valid`` is 0, so the responses
are combined by an OR along the channel. ``err_event`` is a one-cycle pulse
for each read that counts a parity error (in the walker, for each cycle that
finds errors). The broadcast and the OR keep the number of nets that
cross the channel between slices and walker small (finding R10). The address
map and the registers are given in Eukelade-P2MP replication engine ports,
section 8.

8 Scan and clock gating
=======================

All flip-flops are scan flip-flops except those inside the ``sync_2ff`` and
``reset_sync`` wrappers. Chains are stitched by location after global
placement, stay inside one clock domain and one level, and never end on the
first stage of a synchronizer. The ASAP7 scan flip-flop has an inverting
output, so the shifted value is inverted at every stage.

The chains are allocated as follows, N = 24 in all.

.. table:: Scan chains

   ============ ================================ ============ ============
   Chains       Level                            Clock        Per level
   ============ ================================ ============ ============
   0 to 15      ``u_slice0`` to ``u_slice3``     ``clk``      4 each
   16 to 19     ``u_walker``                     ``clk``      4
   20 to 22     top                              ``clk``      3
   23           top                              ``ring_clk`` 1
   ============ ================================ ============ ============

Chain 4P + K runs through chain K of partition P. The chains of one level are
balanced in length, because the longest chain sets the shift time. The
engine contains no test-data decompressor. Its chains are plain shift paths
between ports, so a decoder at chip level that feeds each chain from one
tester channel, as in Efficient Test Data Compression and Decompression for
System-on-a-Chip using Internal Scan Chains and Golomb Coding, section 4, can
serve the four engines of the chip.

Clock gates are ``ICGx2_ASAP7_75t_L`` cells behind the ``clock_gate``
wrapper, with the test enable on ``scan_en``, so the gated registers are
clocked while the chains shift. They gate the ingress queue entries, the
merge and egress buffer entries, the tree queue entries, the staging
registers and other wide registers that load under an enable.

9 Power grid and layers
=======================

The layers of each level are used as follows.

.. table:: Layers

   ============ ================ ==========================================
   Level        Signal layers    Supply
   ============ ================ ==========================================
   partitions   M1 to M6         M1 and M2 rails, M5 and M6 straps, M6 pins
   top          M1 to M7         M7 straps to the partition pins, M8 and M9
                                 mesh fed from a bump grid on M9
   ============ ================ ==========================================

In each partition the M5 straps cross the macros to reach their M4 supply
stripes, and the M6 straps are the supply pins of the partition. At the top
the M7 straps join those pins.

The static drop of the specification is 3% per rail. The drop inside a
partition adds to the drop of the top grid that feeds it, so the limit is
shared out as 1% inside each partition, measured from its M6 pins, and 2% at
the top, from the bumps to those pins. Macro power is taken as 3 mW for each
256x128 macro and 2 mW for each 256x64 macro, which is 12 mW in each slice,
16 mW in the walker and 64 mW for the engine. The SRAM power rests on the
typical-only macro views and is an estimate.

10 Floorplan
============

10.1 Outline
------------

Each partition is sized for 56% utilization, counted as standard cells, taps
and macros over the core. The core area is the cell area of the trial
netlist plus 20% for scan, clock tree and repair, plus the macro area, all
divided by 0.56. Most of the 20% goes to hold buffers at the SRAM pins, which
need about 50 ps at every corner (about five buffers on each input pin). The
width follows from the macro arrangement and the height from the area,
rounded up to whole rows of 0.27 um. The outline is fixed at RTL freeze.

The estimates of the plan, at 0.12 um2 a cell, give the outlines below.

.. table:: Outline estimates

   =============== ========== ============= ========== =========== ================
   Level           Cells      Cells + 20%   Macros     Area / 0.56 Outline (um)
                              (um2)         (um2)      (um2)
   =============== ========== ============= ========== =========== ================
   ``lsp_slice``   19,000     2,740         5,618      14,925      71.28 x 209.52
   ``repl_walker`` 21,000     3,020         5,618      15,425      230 x 67.5
   ``p2mp_top``    10,000     1,440         none       n/a         about 310 x 300
   =============== ========== ============= ========== =========== ================

The slice is 71.28 um wide, two macro columns of 16.72 um and a channel of
37.84 um, and 209.52 um high (776 rows). The walker is 230 um wide, eight
macros of 16.72 um with four pin channels of 12 um and the gaps between the
pairs, and 67.5 um high (250 rows). The top is set by the partitions it holds
(section 10.3).

The synthesized netlist (commit d86ca44, with ``INGRESS_DEPTH`` = 24) gave
the first outlines below, with the 20% allowance and estimated taps. Routing
then grew the cell area by more than the allowance, chiefly by hold buffers
at the SRAM pins (about 1,000 in each partition), and both partitions ended
above 56% (runs 5 and 6 in ``runs/runs.rst``; 57.1% and 57.5% counted over
the routed cells, taps and macros of commit d86ca44).

.. table:: Outlines from the synthesized netlist

   ============================= =============== =============== ===============
   Figure                        ``lsp_slice``   ``repl_walker`` ``p2mp_top``
   ============================= =============== =============== ===============
   Cells                         4,861           4,179           6,057
   Cell area (um2)               952.9           659.6           1,152.2
   Cell area + 20% (um2)         1,143.4         791.5           1,382.6
   Routed cells and taps (um2)   1,462.4         991.6           n/a
   First outline (um)            68.742 x 179.28 205.956 x 56.16 291.6 x 259.2
   ============================= =============== =============== ===============

10.1.1 RTL freeze and frozen outlines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 740a135, its last change, and the outlines below
are fixed with it. The first full pass (runs 5 to 15) called for no
RTL change: every level met setup and hold after routing, and the bench
passes at every level. After the freeze an RTL change needs a reason from a
report, a review or a failing test, named in its commit. Two such changes
followed, and the outlines stay as they are: commit f357e58, to the slice
and the top, for the port flags at the start of a core reset
(``runs/port-reset.rst``), and commit 8a48726, to the slice and the walker,
for their configuration ports at the start of a reset
(``runs/cfg-reset.rst``).

Each partition outline is sized for 56% utilization from the routed areas of
commit d86ca44: the standard cells and taps as routed, plus the macros, over
0.56. The floorplan reads the routed area from ``frozen_cell_area`` in the
partition's ``flow/LEVEL/settings.tcl`` in place of the netlist's area with
its allowance, and prints the derivation in its log.

.. table:: Frozen outlines

   ============================= ======================= =======================
   Step                          ``lsp_slice``           ``repl_walker``
   ============================= ======================= =======================
   Routed cells (um2)            1,413.56                926.47
   Routed taps (um2)             48.87                   65.14
   Macros (um2)                  4 x 16.72 x 84 =        8 x 16.72 x 42 =
                                 5,617.92                5,617.92
   Sum (um2)                     7,080.35                6,609.53
   Core at 56% (um2)             12,643.5                11,802.7
   Fixed side                    height 2 x 84 + 10.8 =  width 4 x (2 x 16.72 +
                                 178.80, 179.28 on the   12) + 2 x 10.8 = 203.36
                                 2.16 um macro grid      for the macro row
   Other side                    12,643.5 / 179.28 =     height 11,802.7 /
                                 70.52, 70.524 on the    203.36 = 58.04, 58.32
                                 0.054 um site           on the macro grid; width
                                                         11,802.7 / 58.32 =
                                                         202.38, 202.392 on the
                                                         site
   Outline (um)                  70.524 x 179.28         202.392 x 58.32
   Utilization at the sum        56.0%                   56.0%
   ============================= ======================= =======================

The top is set by the frozen partitions (section 10.3): 4 x 70.524 + 3 x 5 +
2 x 5 = 307.10 um, 308.88 um on the macro grid, by 5 + 179.28 + 10 + 58.32 +
8 = 260.60 um, 261.36 um on the grid, so the die is 308.88 x 261.36 um. The
match channel of the slice is 37.08 um wide, and the walker keeps 10.32 um
at each end of its macro row. The utilization of the routed partitions
within these outlines is given in ``runs/runs.rst``.

10.2 Partitions
---------------

In the slice, two columns of two ``sram_256x128`` stand at the north edge,
flush with the west edge (orientation MY) and the east edge (R0), so that
both pin edges face the central channel. The queue and the hash fill the
south band (about 41.5 um) and the match logic the channel, so data flows
from the ingress pins in the south to the result pins in the north.

In the walker, one row of eight ``sram_256x64`` stands along the north edge
in four facing pairs (MY on the west of each pair, R0 on the east) with a
12 um pin channel in each pair. The per-bank loop logic sits in the pin
channels, and the bank select and address drivers of each channel in the
middle of the logic band below the macros. Rows beside the loop are kept
free for the ECO (section 12).

The partition pins are placed on the edges below.

.. table:: Partition pin edges

   =============== ======== ======================================================
   Level           Edge     Pins
   =============== ======== ======================================================
   ``lsp_slice``   south    ``in_valid``, ``in_ready``, ``in_desc``
   ``lsp_slice``   north    ``res_*``, ``cfg_*``, ``err_event``, ``clk``,
                            ``rst_n``, test ports
   ``repl_walker`` south    ``tree_*``, ``clk``, ``rst_n``
   ``repl_walker`` north    ``copy_*``
   ``repl_walker`` east     ``fail_map``
   ``repl_walker`` west     ``cfg_*``, ``err_event``, test ports
   =============== ======== ======================================================

10.3 Top
--------

The top is near-square, about 310 x 300 um. The four slices stand in a row
on the south edge, 5 um apart, behind a 5 um strip for the port buffers, with
the ingress pins in slice order from west to east. The walker sits above
them, 10 um away, under an 8 um strip for the egress stage at the north
edge, where the egress pins are. The merge lies in the channel between the
slices and the walker. The ring controller takes the region west of the
walker, next to the ring, clock, reset and test pins on the west edge, and
the failure-map register takes the strip east of it, next to the
``fail_map`` pins on the east edge. No channel between partitions is wider
than 10 um.

With the estimated outlines the height is 5 + 209.52 + 10 + 67.5 + 8 =
300 um, and the slice row is 4 x 71.28 + 3 x 5 = 300.1 um wide. With the
frozen outlines (section 10.1.1) the die is 308.88 x 261.36 um.

11 Constraints and budgets
==========================

11.1 Clocks and derates
-----------------------

Constraints are written in ps and fF, one file per level and mode. Each
clock has a setup uncertainty of 35 ps and a hold uncertainty of 10 ps.
Cells and nets are derated by 5% early and late, and the fakeram instances
by 10%, because their views are typical only. Port budgets count from the
mean clock arrival at the registers. In mode func, ``scan_en`` and
``test_mode`` are held at 0 by case analysis, and in mode shift at 1.

11.2 Top ports
--------------

The budgets of the top ports are the specification's and are locked in the
sign-off limits of the top. They are listed below for mode func. Inputs have
a minimum delay of 0, each port is driven by ``BUFx4_ASAP7_75t_L`` and
loaded with 5 fF, and in mode shift every port has 3000 ps.

.. table:: Top port budgets

   ================================== ========= ========== ==================
   Ports                              Direction Delay (ps) Clock
   ================================== ========= ========== ==================
   ``ing*_valid``, ``ing*_desc``      in        530        clk
   ``ing*_ready``                     out       530        clk
   ``fail_map``                       in        470        clk
   ``egr_ready``                      in        590        clk
   ``egr_valid``, ``egr_desc``        out       590        clk
   ``ring_in_*``, ``ring_out_*``      in, out   4500       ring_clk
   ================================== ========= ========== ==================

11.3 Partition ports
--------------------

A flip-flop to flip-flop path between two levels gives 40% of the period to
the driving side and 60% to the receiving side. A partition input driven by
a register of another level therefore has an input delay of
0.4 x 1176 = 470 ps, and a partition output toward a register of another
level an output delay of 0.6 x 1176 = 706 ps.

A partition port that meets a top port without a register between them takes
the top port's budget plus the top's own path (finding R11). The slice's
``in_valid`` and ``in_desc`` come straight from the ingress ports, so they
have 530 ps outside the engine plus about 70 ps for the port buffer and the
wire across the 5 um strip, which gives an input delay of 600 ps. The
slice's ``in_ready`` drives ``ing*_ready`` in the same way, so it has an
output delay of 600 ps, which leaves the top its 70 ps between the slice pin
and the port.

The budgets of the partition ports in mode func are listed below.

.. table:: Partition port budgets

   =============== ============================================ ========= ==========
   Level           Ports                                        Direction Delay (ps)
   =============== ============================================ ========= ==========
   ``lsp_slice``   ``in_valid``, ``in_desc``                    in        600
   ``lsp_slice``   ``in_ready``                                 out       600
   ``lsp_slice``   ``res_credit``, ``cfg_req_*``, ``rst_n``     in        470
   ``lsp_slice``   ``res_valid``, ``res_data``, ``cfg_rsp_*``,  out       706
                   ``cfg_busy``, ``err_event``
   ``repl_walker`` ``tree_valid``, ``tree_data``,               in        470
                   ``copy_credit``, ``fail_map``,
                   ``cfg_req_*``, ``rst_n``
   ``repl_walker`` ``tree_credit``, ``copy_valid``,             out       706
                   ``copy_desc``, ``cfg_rsp_*``, ``cfg_busy``,
                   ``err_event``
   =============== ============================================ ========= ==========

The scan ports are budgeted in mode shift, where the 10 ns period leaves
several nanoseconds beyond any path across a boundary.

11.4 Crossings
--------------

Only the top has two clocks. A crossing between ``clk`` and ``ring_clk``
goes through ``sync_2ff`` (request, acknowledge, event request, event
acknowledge and core busy) or is a held payload that is read only while the
synchronized handshake says it is stable (request, response and event mask).
Each crossing path is bounded by a maximum delay of one ``clk`` period (1176
ps), with clock latency ignored and the hold check removed. The receiving
side uses a payload no earlier than two edges of its clock after the first
synchronizer stage could have seen the request, so a payload that settles
within one ``clk`` period of its launch is stable when it is used. The
asynchronous reset inputs are bounded in the same way. No crossing is
covered by a blanket false path or a clock group.

12 ECO revision
===============

12.1 Change
-----------

Both revisions ship. In the ECO revision the walker drops the copy of a node
whose link is failed in its tree's snapshot and which has no bypass pointer,
a bypass node included, goes on to the sibling in the same cycle, and sets
the sticky bit ``unprotected_drop`` in its STATUS register. The rules seen
at the ports are given in Eukelade-P2MP replication engine ports, sections
5.5 and 8.3. The base revision's RTL, scripts and databases stay as they
are, so that the build still gives the base revision exactly. The ECO's RTL
change is ``eco/rtl.patch``, which ``make eco-rtl`` applies to a copy of
``rtl/`` in ``build/eco/rtl``. The ECO configurations ``repl_walker_eco``
and ``p2mp_top_eco`` read that copy and include the locked limits of their
levels.

The design-in prepared the change in the base revision. The failure bit of
every consumed node (for a bypass node, its own) and the effective last flag
reach the copy build, STATUS bit 0 exists and reads 0, and the next address
is the same in both revisions. The loop budget keeps a 40 ps reserve on this
path (section 5.4), and the walker keeps free rows beside the loop.

12.2 Rules of the ECO revision
------------------------------

The review of the design-in found six points that bind the ECO (E1 to E6 in
Eukelade-P2MP design review). They are settled as follows.

.. list-table:: ECO rules
   :header-rows: 1
   :widths: 6 94

   * - Rule
     - Settlement
   * - E1
     - The walk loop counts its egress credits with its own produce term.
       That term is gated with the same drop term as ``copy_valid``, so a
       copy or a release notice uses a credit and a dropped copy none. A
       dropped node is still consumed only when a credit is free, like any
       other node. Without the gate, each drop would take a credit that
       never returns, and six drops would stop the walker.
   * - E2
     - In the base netlist the failure bit has no load in the copy build, so
       only ``take_bypass`` (failure and bypass flag) of each bank survives
       synthesis. The ECO plans its drop term from the frozen netlist: it
       taps per-bank failure nets where they exist, or builds the lookup of
       the node's link in the snapshot, and the cells of that choice and the
       path from the SRAM to the copy descriptor are counted and timed before
       the layout script is written.
   * - E3
     - A release notice replaces a dropped copy whose effective last flag is
       1: the node's own flag, the kept flag of a bypassed node, or the end
       forced by the walk-length limit. A looping list on one unprotected
       failed node therefore gives 2,047 drops and one release notice.
   * - E4
     - A dropped node takes its read cycle. The model counts the dropped
       reads of a walk into the slots of the next descriptor of the same
       packet, in a field wide enough for a whole looping list, and
       ``walk_reads_per_cycle`` counts node reads, dropped ones included. A
       tree with k leading drops sends its first copy 8 + k cycles after its
       descriptor. The 11-cycle limit is measured, as in the base revision,
       on trees whose first branch is sent.
   * - E5
     - The new flip-flop of ``unprotected_drop`` sits beside the error
       counters on a leaf of ungated ``clk`` with the same synchronous reset
       as its neighbours, because the leaves near the copy build are gated
       and would miss its reset and its clears while the walker is idle. It
       joins an existing scan chain of the walker, which grows by one.
   * - E6
     - When a drop and a clearing write of STATUS fall in one cycle, the drop
       wins and the bit stays 1.

12.3 RTL change
---------------

The patch touches the walker only. Its changes are listed below.

.. table:: RTL change of the ECO revision

   ================= =========================================================
   Module            Change
   ================= =========================================================
   ``walk_loop``     drop term, the credit use of ``produce`` gated with it
   ``copy_build``    the same drop term, ``copy_valid`` gated with it unless
                     the effective last flag is 1, the release-notice fields
                     selected for a drop, ``node_dropped`` to the register
                     block
   ``error_log``     flip-flop ``unprotected_drop``, set by ``node_dropped``,
                     cleared by ``clear_status``, set ahead of clear
   ``walker_cfg``    STATUS read of bit 0, ``clear_status`` on a register
                     write of index 0 with data bit 0 at 1
   ``repl_walker``   wiring of the three new signals
   ================= =========================================================

The drop term is ``(list_consume | bypass_consume) & node_failed &
!node_take_bypass``. Every existing register keeps its name, and one
flip-flop is added. The ECO as built on the routed database is limited to
200 instances added or moved, and the floorplan, the macros, the partition
pins and the clock tree stay frozen. The layout stage and its figures are
recorded in the run records of the ECO configurations.

12.4 Model and testbench
------------------------

The model and the testbench take the revision from the plusarg
``+revision=eco`` (the base revision when it is absent), so that one set of
bench files runs both revisions. The base runs are unchanged. The design
files ``designs/repl_walker_eco.json`` and ``designs/p2mp_top_eco.json``
read the patched RTL in ``build/eco/rtl`` and run the bench runs below, each
with ``+revision=eco``.

.. list-table:: Testbench runs of the ECO revision
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Cases
   * - smoke, workload, latency, burst, bypass, backpressure, ring,
       collide, core_reset, ring_reset
     - the base runs against the model of the ECO revision: drops in random
       trees, in the workload at one node read per cycle with its copy
       stream checked cycle for cycle, under back-pressure, table writes
       against walks, core and ring resets and the failure-map timing
   * - limit
     - the base run, then looping lists on one unprotected failed list node
       and on a list node whose bypass node is unprotected and failed, each
       ending in one release notice at the walk-length limit
   * - drops
     - unprotected failed nodes at the start, middle and end of a list,
       seven back to back before a healthy branch, eight such trees before a
       healthy tree, whole trees dropped, a failed bypass node without its
       own bypass after a middle, a last and a single branch, parity errors
       on dropped nodes, the 8 + k latency of leading drops, failure-map
       changes during walks with drops, and STATUS set, read, written with
       0, cleared, set again, cleared during a stream of drops and across
       its end, and read after a core reset with the walker idle

13 Verification and sign-off
============================

13.1 Testbench runs
-------------------

A reference model (a SystemVerilog package) is the scoreboard of the
self-checking top-level testbench, which tests each partition where it
stands. The runs are listed below with the figures they print.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - Cases
     - Figure
   * - smoke
     - a few lookups and walks on all slices
     -
   * - workload
     - sustained traffic on all slices with bypasses and misses, each copy
       against the model, the activity for power
     - ``walk_reads_per_cycle``
   * - latency
     - single packets without contention
     - ``first_copy_latency_cycles``
   * - burst
     - back-to-back misses to one slice for at least 1,000 cycles, full
       queues, then all slices at once
     - ``slice_lookups_per_cycle``
   * - bypass
     - bitmap changes between and during walks, bypassed middle and last
       branches, single-branch trees, stalls on a pending bypass copy,
       double failures
     -
   * - backpressure
     - random and long egress back-pressure
     -
   * - ring
     - register and table access to each partition at 10 ns, parity
       errors and events, overrun, framing error, bad target, own frames
       against forwarded frames, hop counts
     -
   * - collide
     - table writes and reads against lookups and walks, on the bank of the
       current node and on others
     -
   * - core_reset
     - core reset alone in mid-traffic, a pulse shorter than one cycle, a
       reset against each phase of a ring read, access in the first cycle
       after the reset, the edge at which ingress ready rises
     -
   * - ring_reset
     - ring reset alone in mid-traffic and in mid-frame, access in the first
       cycle after the reset
     -
   * - limit
     - a looping list, a long tree under long back-pressure, a tree of more
       than 1,024 branches sharing one bypass node
     -

The figures are held to the goals of the top's sign-off limits.

.. table:: Throughput and latency figures

   ============================== ================= ============================
   Figure                         Goal              Window
   ============================== ================= ============================
   ``walk_reads_per_cycle``       0.995 or more     at least 10,000 cycles with
                                                    work and ``egr_ready`` 1
   ``slice_lookups_per_cycle``    0.995 or more     at least 1,000 cycles
   ``first_copy_latency_cycles``  11 or less        largest of the run
   ============================== ================= ============================

``walk_reads_per_cycle`` counts node reads and release notices.
``slice_lookups_per_cycle`` counts the descriptors accepted by one slice.

13.2 Sign-off
-------------

Each level has a sign-off configuration (``lsp_slice``,
``repl_walker``, ``p2mp_top``), and the ECO revision two more
(``repl_walker_eco``, ``p2mp_top_eco``). The project's own scripts cover what
the sign-off command does not measure. They are listed below.

.. table:: Own checks

   =========================== ================================================
   Check                       What it shows
   =========================== ================================================
   scan shift simulation       a pattern shifted through each chain arrives
                               after one cycle per stage, inverted once per
                               stage
   four-state reset check      no control output is unknown after reset
   flat timing                 setup and hold across the hierarchy, the slice
                               ingress and the walk loop included
   layout targets              utilization, SLVT share, channel widths, pin
                               sides, macro orientation, keep-outs, chains,
                               routing layers
   =========================== ================================================

CI runs the testbench, lock and design checks of each level, the walker's
flow through global placement, the equivalence check of that netlist, the
early sign-off of each level and the layout-target check. The full build to
GDS with sign-off at all levels, both revisions included, runs outside CI.
The physical findings are covered by runs of the flow, listed in
Eukelade-P2MP design review. No run of the testbench or of the flow had been
made when this document was written, so the figures here are derived, not
measured. Results are recorded in the run records.
