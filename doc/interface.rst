.. ==========================================================================
.. interface.rst
.. Ports, frames and registers of p2mp_top
.. ==========================================================================

======================================
Eukelade-P2MP replication engine ports
======================================

1 Overview
==========

The engine takes MPLS packet descriptors on four ingress ports, looks up
each label and ingress interface in the context table of its slice, and
emits one copy descriptor for every branch of the point-to-multipoint tree
that the hit selects. Tables and status are reached over a 32-bit register
ring. This document gives what can be seen at the ports of ``p2mp_top`` and
in its registers, with the rules that a testbench checks. Cycle numbers
count rising edges of ``clk`` unless ``ring_clk`` is named.

2 Ports
=======

The top-level ports are listed below. Every input is sampled and every
output changes on the rising edge of its clock.

.. table:: Top-level ports

   =================== ===== ========= ======== ==========================================
   Port                Dir   Width     Clock    Function
   =================== ===== ========= ======== ==========================================
   ``clk``             in    1         --       core clock, 850 MHz
   ``rst_n``           in    1         async    core reset, active low
   ``ring_clk``        in    1         --       ring clock, 100 MHz, unrelated to ``clk``
   ``ring_rst_n``      in    1         async    ring reset, active low
   ``ingN_valid``      in    1         clk      descriptor valid, N = 0 to 3
   ``ingN_ready``      out   1         clk      queue of slice N can take a descriptor
   ``ingN_desc``       in    64        clk      ingress descriptor
   ``egr_valid``       out   1         clk      copy descriptor valid
   ``egr_ready``       in    1         clk      traffic manager takes the descriptor
   ``egr_desc``        out   80        clk      copy descriptor
   ``fail_map``        in    64        clk      failed links, bit L for link L
   ``ring_in_valid``   in    1         ring_clk ring word valid
   ``ring_in_data``    in    32        ring_clk ring word
   ``ring_out_valid``  out   1         ring_clk ring word valid
   ``ring_out_data``   out   32        ring_clk ring word
   ``scan_en``         in    1         --       scan shift enable
   ``test_mode``       in    1         --       test mode, holds both resets inactive
   ``scan_in``         in    24        --       scan chain inputs
   ``scan_out``        out   24        --       scan chain outputs
   =================== ===== ========= ======== ==========================================

Each clock runs at its rated frequency or below, and the ratio of the two
is free. In functional mode ``scan_en`` and ``test_mode`` are 0. Scan chain
4P+K (P = 0 to 3 for ``u_slice0`` to ``u_slice3``, P = 4 for ``u_walker``,
K = 0 to 3) runs through chain K of that partition. Chains 20 to 22 hold the
top's ``clk`` registers and chain 23 its ``ring_clk`` registers. The ASAP7
scan flip-flop has an inverting output, so the shifted value is inverted at
every stage of a chain.

3 Word formats
==============

Fields are listed from bit 0 upwards. Spare bits are written as 0 and are
ignored on input.

.. table:: Ingress descriptor (64 bits)

   ======= ====== =====================
   Bits    Field  Meaning
   ======= ====== =====================
   19:0    label  incoming MPLS label
   31:20   iface  ingress interface
   63:32   handle packet handle
   ======= ====== =====================

.. table:: Context, half of a bucket (64 bits)

   ======= ====== ==========================================
   Bits    Field  Meaning
   ======= ====== ==========================================
   0       valid  context in use
   20:1    label  label to match
   32:21   iface  interface to match
   48:33   sublsp sub-LSP ID
   59:49   root   node pointer of the tree root
   62:60   spare
   63      parity even parity over bits 63:0
   ======= ====== ==========================================

.. table:: Node (64 bits)

   ======= ========== ==========================================
   Bits    Field      Meaning
   ======= ========== ==========================================
   5:0     link       out link
   25:6    label      out label (tunnel label in a bypass node)
   36:26   sibling    pointer of the next branch of the list
   47:37   bypass     pointer of the bypass node
   48      last       last branch of the list
   49      has_bypass bypass pointer is valid
   62:50   spare
   63      parity     even parity over bits 63:0
   ======= ========== ==========================================

.. table:: Copy descriptor (80 bits)

   ======= ====== ==============================================
   Bits    Field  Meaning
   ======= ====== ==============================================
   31:0    handle packet handle
   37:32   link   out link
   57:38   label  out label
   77:58   tunnel tunnel label pushed on top, 0 for none
   78      last   last descriptor of this packet
   79      copy   1 for a copy, 0 for a release notice
   ======= ====== ==============================================

A release notice has ``copy`` 0, ``last`` 1, the packet handle, and every
other field 0.

4 Lookup
========

4.1 Hashes
----------

The key is ``{iface, label}`` (32 bits, label in bits 19:0). It is split
into bytes B0 (bits 7:0) to B3 (bits 31:24). Slice bank W is read at row
H(W), where ``rotl(x, n)`` rotates a byte left by n bits and ``rev(x)``
reverses its bit order.

.. table:: Row hashes

   ====== =========================================================
   Bank   Row
   ====== =========================================================
   0      B0 ^ B1 ^ B2 ^ B3
   1      B0 ^ rotl(B1, 1) ^ rotl(B2, 2) ^ rotl(B3, 3)
   2      rev(B0) ^ rotl(B1, 3) ^ rotl(B2, 5) ^ rotl(B3, 7)
   3      rotl(B0, 4) ^ rev(B1) ^ B2 ^ rotl(B3, 6)
   ====== =========================================================

4.2 Match
---------

Each of the four buckets holds context 0 in bits 63:0 and context 1 in bits
127:64. Context C of bank W is candidate 2W + C. A candidate hits when its
valid bit is 1 and its label and interface equal the descriptor's. The
lowest-numbered hit is taken. Parity never changes the result: a context
with bad parity is matched as it reads. A hit sends tree request
``{hit 1, root, sublsp, handle}`` to the walker, and a miss sends
``{hit 0, 0, 0, handle}``, which the walker answers with one release notice.

5 Replication walk
==================

5.1 Branch list
---------------

Node pointer P is held in node bank P[2:0] at row P[10:3]. The walk of a
tree starts at its root and follows the sibling pointers until a node with
``last`` 1. Each list node N gives one copy, with N's link and label and
tunnel label 0, unless its link is failed and it has a bypass.

A list node N is failed when bit ``N.link`` of the failure-map snapshot of
its tree is 1. A failed list node with ``has_bypass`` 1 gives no copy of its
own. The walk reads its bypass node X next and sends one copy with X's link,
N's label, X's label as tunnel label and N's last flag. The walk then goes
on at N's sibling, or ends if N was last. The sibling, bypass, last and
has_bypass fields of a bypass node are never used. In the base revision a
failed node without a bypass, and a bypass node whose own link is failed,
still give their copy on the failed link. The ECO revision drops those
copies (section 5.5).

The failure-map snapshot of a tree is the value of ``fail_map`` sampled two
cycles before the read of the tree's root is issued. A change of
``fail_map`` therefore never splits a tree: every copy of one packet sees
one bitmap.

5.2 Walk-length limit
---------------------

A walk reads at most 2,048 list nodes. Bypass nodes and re-reads are not
counted. When the 2,048th list node is not itself last, it is treated as
last: its copy (or its bypass copy) carries ``last`` 1, the walk ends, and
the walker counts a limit error (section 8.3). A looping list therefore
gives exactly 2,048 copies.

5.3 Timing of the walk
----------------------

The walker issues at most one node read per cycle and consumes the read
data in the next cycle. A list node that gives a copy, and a bypass node,
put one copy descriptor into the walker's output register in the cycle after
their read. A failed list node with a bypass puts nothing there. A miss puts
its release notice into the output register in the cycle after it leaves
the tree queue, and takes one read slot. The root of the next queued tree is
read in the cycle after the last node of the current tree, so a stream of
trees keeps one read or release notice in every cycle.

The walk pauses, and then re-reads the node that it last read, in these
cases. Each is decided from registered state.

.. table:: Walk pauses

   ============================================================================= ==================
   Case                                                                          Cycles lost
   ============================================================================= ==================
   no free entry in the egress stage                                             until one is freed
   table access to the bank of the node last read (a list node or a bypass node) 2
   table access to another node bank                                             1
   ============================================================================= ==================

A table access to a node bank also delays by one cycle a walker that is
idle, since no tree leaves the queue at that edge.

5.4 Order and latency
---------------------

Copies of one packet leave in list order, back to back in the copy stream
of the walker, and only the last has ``last`` 1. Packets of one slice leave
in the order in which their descriptors were accepted. Packets of different
slices are interleaved by a round-robin merge: a slice whose result is
waiting is served before any other slice is served twice. A checker may
treat the order between slices as free within that bound.

Without contention, the first copy of a packet is in the egress register
(``egr_valid`` 1) 8 cycles after the edge at which its descriptor was
accepted. The limit of the specification is 11 cycles.

5.5 ECO revision
----------------

This section applies to the ECO revision only. The base revision sends
every copy as in sections 5.1 to 5.4, and its STATUS register reads 0.

A consumed node drops its copy when its own link is failed in the snapshot
of its tree and its ``has_bypass`` is 0. The rule is the same for a list
node and for a bypass node, so the bypass node X of a failed list node N
drops X's copy when X's link is failed too and X has ``has_bypass`` 0. A
bypass node whose link is failed and whose ``has_bypass`` is 1 still sends
its copy on the failed link, because its bypass pointer is never followed.
The walk goes on exactly as in the base revision: after a dropped list node
the next read is its sibling, in the next cycle, and after a dropped bypass
node it is N's sibling.

A dropped copy whose effective last flag is 1 is replaced by a release
notice (copy 0, last 1, the packet handle, every other field 0), which takes
the place and the cycle of the copy. The effective last flag is the node's
own last flag for a list node, the last flag of N for its bypass node, and 1
for the node at which the walk-length limit ends the walk (section 5.2). Every
packet therefore ends with one descriptor that has last 1, and a tree whose
every copy is dropped gives a single release notice. A dropped copy without
that flag leaves nothing at egress.

The other rules of the walk are those of the base revision, dropped nodes
included, as listed below.

.. table:: Dropped nodes in the ECO revision

   ============================ ================================================
   Item                         Rule
   ============================ ================================================
   node read                    a dropped node takes its read cycle, so the
                                copy stream has a gap of one cycle for each
                                dropped read
   egress credit                a copy or a release notice uses one entry of
                                the egress stage, a dropped copy none; the
                                walk pauses on a dropped node, as on any node,
                                while the egress stage has no free entry
   walk-length limit            a dropped list node counts as a list node
   parity                       the read of a dropped node is checked and
                                counted like any other node read
   first-copy latency           a tree whose first k node reads are dropped
                                has its first descriptor in the egress
                                register 8 + k cycles after the accepting
                                edge (9 + k when that descriptor is a bypass
                                copy)
   STATUS                       every dropped copy sets ``unprotected_drop``,
                                a replaced one included (section 8.3)
   ============================ ================================================

The latency limit of 11 cycles (section 5.4) is measured on trees whose
first branch is sent. A dropped copy raises no error event and changes no
error counter. The sustained rate of section 5.3 counts node reads, dropped
ones included, so a stream of trees still keeps one node read or release
notice in every cycle.

6 Ingress and egress
====================

A descriptor is accepted at an edge where ``ingN_valid`` and ``ingN_ready``
are both 1. A source holds ``ingN_valid`` and ``ingN_desc`` steady until
the descriptor is accepted. ``ingN_ready`` comes from a flip-flop, gated
only by the core reset, and is 1 only when the queue of slice N can take a
descriptor in that cycle, so a source may keep ``ingN_valid`` at 1 for
back-to-back transfers. The queue holds
``INGRESS_DEPTH`` descriptors (24). A slice accepts one descriptor per
cycle while its queue has room, and starts one lookup per cycle while its
credits toward the merge last (6 credits, enough for one lookup per cycle).

``egr_valid`` and ``egr_desc`` come from the head of the six-entry egress
buffer. A descriptor stays on ``egr_desc`` until the edge at which
``egr_ready`` is 1. When the buffer has no free entry for the walker, the
walk pauses (section 5.3), so no copy is ever lost to back-pressure.

7 Register ring
===============

7.1 Frames
----------

The ring carries 32-bit words on ``ring_clk`` without back-pressure. A
frame is a run of consecutive cycles with ``ring_in_valid`` 1, and frames
are separated by at least one cycle with ``ring_in_valid`` 0. The first
word of a frame is its header.

.. table:: Frame header

   ======= ========= ===================================================
   Bits    Field     Meaning
   ======= ========= ===================================================
   13:0    address   partition address (section 8)
   15:14   status    response status, 0 in requests
   22:16   reserved  0
   25:23   target    0 to 3 slice, 4 walker, 5 top, 6 and 7 undefined
   27:26   operation 0 read, 1 write, 2 response, 3 event
   31:28   hop       hop count
   ======= ========= ===================================================

A read or write frame whose hop count is 0 is taken by this engine. Any
other read or write frame is forwarded with its hop count decreased by one.
Response and event frames are always forwarded, with the hop count
increased by one and held at 15, so that the host can tell from it which
engine answered. Every forwarded word leaves on ``ring_out_*`` exactly six
``ring_clk`` cycles after it arrived, and a taken frame leaves no words.

A taken frame must have the length below. A frame of another length is
discarded and sets the framing-error bit of the top status register.

.. table:: Request frames

   ============================ ============ ===========================
   Request                      Words        Response words
   ============================ ============ ===========================
   register read                1            2 (header, data)
   register write               2            1 (header)
   slice table read             1            5 (header, beats 0 to 3)
   slice table write            5            1 (header)
   walker table read            1            3 (header, beats 0 and 1)
   walker table write           3            1 (header)
   ============================ ============ ===========================

The data words of a table write are beats 0 upwards, beat 0 holding bits
31:0 of the table word. The response header repeats the target and address
of the request, with hop count 0, operation 2 and the status below. A read
response carries its data words whatever its status, as 0 where the read was
not made.

.. table:: Response status

   ====== ========== ===================================================
   Status Name       Meaning
   ====== ========== ===================================================
   0      OK         done
   1      BUSY       not done: the core is in reset or clearing its tables
   2      ABORTED    a core reset met the request; a write may or may not
                     have been made
   3      BAD_TARGET target 6 or 7, not done
   ====== ========== ===================================================

The engine inserts its own response and event frames only after six idle
cycles: it starts one in a cycle in which no forwarded word is waiting and
``ring_in_valid`` is 0, and then sends it whole. A host must therefore leave
gaps of at least seven idle cycles after a request for the response to
return. An event frame is one header word with hop count 0, operation 3,
the source mask in bits 4:0 (bit P for slice P, bit 4 for the walker) and
every other bit 0. It is sent once for
every new error that a partition reports. Errors that arrive while an event
frame is being prepared share the next frame.

7.2 One request at a time
-------------------------

The engine handles one request at a time. A request is outstanding from the
end of its frame until three ``ring_clk`` cycles before the last word of its
response leaves, and a later request frame is judged by the cycle in which
its header arrives. A host must wait for the response to every request,
writes included. A request frame taken while another is outstanding is
discarded without a response and sets the overrun bit of the top status
register alone, whatever its length, and the outstanding request is not
disturbed.

7.3 Resets
----------

A ring reset alone returns the ring side to idle and drops any frame being
received, forwarded or sent. The core goes on forwarding traffic. A request
that was already passed to the core completes there, and its response is
discarded. An event frame that waits to be sent is dropped too, and errors
that reach the ring side after the reset give frames as usual. After a ring
reset the engine ignores ring words until it has seen one cycle with
``ring_in_valid`` 0, so the tail of a cut frame is never taken as a header.
An idle cycle during the reset counts, and a frame that starts during the
reset is cut too. A frame may therefore start in the first cycle after the
reset ends only when ``ring_in_valid`` was 0 in the last cycle of the
reset.

A core reset alone starts at the first ``clk`` edge after ``rst_n`` falls.
It holds the core in reset for at least 16 ``clk`` cycles, however short
the pulse on ``rst_n``, and then clears every table bank (256 cycles, all
banks in parallel). A transfer at the first edge is still made. After that
edge and until the end of the clear, every ``ingN_ready`` is 0,
``egr_valid`` is 0, the core-busy bit of the top status register is 1, and
every request for a slice or the walker is answered with BUSY. A request
whose frame ends in the last two ``ring_clk`` cycles of the clear is either
answered BUSY or carried out after the clear and answered OK. A core reset
drops every descriptor, tree request and copy held in the engine. A request
that a core reset meets while the core is handling it is answered with
ABORTED (or with OK, if it had completed). The ring keeps forwarding frames
through a core reset. After the clear, ``ingN_ready`` rises and the tables
read as 0, so every lookup misses until the host loads the tables again.

Every ``ingN_ready`` is set by the 275th rising edge of ``clk`` after the
rising edge of ``rst_n``, counting the first edge after the rise as edge 1,
and is 0 before it, however long ``rst_n`` was low. A pulse shorter than
one cycle meets no edge while low, so for it the count also runs from the
falling edge of ``rst_n``. ``ingN_ready`` therefore rises within 300 cycles
of the rising edge of ``rst_n``. A rising edge of ``rst_n`` within the
recovery time of a ``clk`` edge may be taken one edge later, which sets
``ingN_ready`` at edge 276.

No node read is issued while the clear runs. The walker takes no tree from
its queue until the clear has ended, and its first root read comes in the
first cycle after the clear at the earliest.

An error event that has not yet crossed to the ring side when a core reset
starts is lost, as are the error counters of the reset partitions.

In shift mode (``test_mode`` 1) both resets are held inactive.

8 Registers and tables
======================

8.1 Address map
---------------

Each partition decodes the 14-bit address of a request as listed below.

.. table:: Partition address map

   =============== =================== ============================================
   Address bits    Space               Decode
   =============== =================== ============================================
   13 = 0          registers           bits 3:0 select the register, bits 12:4 are 0
   13 = 1, slice   context table       bits 12:11 beat, 10 = 0, 9:8 bank, 7:0 row
   13 = 1, walker  node table          bit 12 = 0, bit 11 beat, 10:0 node pointer
   =============== =================== ============================================

A register that is not listed reads 0 and ignores writes. So does a table
address whose fixed bits are not 0. The top has registers only, so an
address of target 5 with bit 13 set reads 0 and ignores writes. The beat
bits of a table address in a request frame are ignored, because the ring
controller sets them itself for each beat. Targets 5 to 7 take the lengths
of register requests.

8.2 Table access
----------------

A table word is moved in 32-bit beats (four for a 128-bit bucket, two for a
64-bit node) through a staging register. Writes of the beats below the last
fill the staging register, and the write of the last beat writes the whole
word into its bank in one SRAM cycle. A read of beat 0 reads the word from
its bank into the staging register and returns bits 31:0. Reads of the
other beats return the staging register. The ring controller always moves
all beats of a word in order, so a table word is read or written whole.

A table access takes one SRAM cycle and has priority over lookups and node
reads. It delays the lookups of its slice by one cycle, and the walk as in
section 5.3. A lookup or node read issued in the cycle after a write to the
same word returns the new word. Whether a lookup or walk already in flight
when a ring request arrives sees the old or the new word is free, because
the ring and the core are unrelated clocks. Parity is written by the host
as part of the word, and checked by the engine on every read, table reads
included.

8.3 Registers
-------------

The slice registers are listed below. Counters saturate at 0xFFFF, and a
write of any value clears the register.

.. table:: Slice registers

   ===== ============= ==== =====================================================
   Index Name          Type Fields
   ===== ============= ==== =====================================================
   0     PARITY_ERRORS R/C  15:0 reads in which at least one context had bad parity
   1     FIRST_ERROR   R/C  7:0 row, 9:8 bank, 10 context, 11 source (0 lookup,
                            1 table read), 31 valid
   ===== ============= ==== =====================================================

FIRST_ERROR holds the first parity error after it was last cleared, the
lowest-numbered context when several fail in one read. Every read that
counts a parity error also raises one error event.

The walker registers are listed below.

.. table:: Walker registers

   ===== ============= ===== =====================================================
   Index Name          Type  Fields
   ===== ============= ===== =====================================================
   0     STATUS        R/W1C 0 ``unprotected_drop``, sticky (ECO revision);
                             reads 0 and ignores writes in the base revision
   1     PARITY_ERRORS R/C   15:0 node reads with bad parity
   2     LIMIT_ERRORS  R/C   15:0 walks ended by the walk-length limit
   3     FIRST_ERROR   R/C   10:0 node pointer (for a limit error, the pointer
                             of the 2,048th list node), 11 kind (0 parity,
                             1 limit), 27:12 sub-LSP ID (0 for a table read),
                             31 valid
   ===== ============= ===== =====================================================

Each parity error and each limit error raises one error event. Errors found
in one cycle are all counted but raise a single event. When FIRST_ERROR is
empty and several errors are found in one cycle, a node parity error is
recorded before a limit error, and a limit error before a table-read parity
error. A node read that a pause discards is not checked, so a bad word is
counted once for each time the walk uses it.

The walker answers every write, to a register or to the node table, with
response data 0 on its configuration bus, whatever the register holds. The
ring response to a write carries no data word, so this rule is seen only
at the walker's own ports.

In every partition, a write that clears a counter or FIRST_ERROR in the same
cycle as a new error leaves the new error recorded.

In the ECO revision, ``unprotected_drop`` is set by every dropped copy
(section 5.5) and holds until a write to STATUS with bit 0 at 1 clears it.
A write with bit 0 at 0 leaves it. When a drop and a clearing write fall in
the same cycle, the drop wins and the bit stays 1. A core reset clears the
bit, so STATUS reads 0 after a reset until the next drop, whether or not the
walker has work. The other STATUS bits read 0.

The top registers (target 5) are listed below. They are held on the ring
clock and are answered without crossing to the core. A ring reset clears
the overrun and framing-error bits, and a core reset leaves them.

.. table:: Top registers

   ===== ============= ===== ===================================================
   Index Name          Type  Fields
   ===== ============= ===== ===================================================
   0     STATUS        R/W1C 0 core busy (read only), 1 overrun, 2 framing error
   ===== ============= ===== ===================================================

9 Requests that meet
====================

The outcome where requests meet on one address or resource is given below.

.. table:: Meeting requests

   ================================================ ===========================================
   Case                                             Outcome
   ================================================ ===========================================
   ring write and lookup on one bucket              order free, each word whole; a lookup
                                                    issued in the cycle after the write sees it
   ring write and walk on one node                  order free, each word whole
   ring access to the bank of the node last read    walk pauses 2 cycles, then re-reads the node
   ring access to another node bank                 walk pauses 1 cycle
   ``fail_map`` change during a walk                the walk keeps its snapshot; the next tree
                                                    whose root read is 2 or more cycles later
                                                    takes the new value
   second request while one is outstanding          second discarded, overrun set
   request during core reset or clear               BUSY response, nothing done; a frame
                                                    that ends in the last two ``ring_clk``
                                                    cycles of the clear may instead be
                                                    carried out after it and answered OK
   core reset while the core handles a request      ABORTED (or OK if complete)
   ring reset while the core handles a request      request completes, response discarded
   ring reset in mid-frame                          frame dropped, words ignored until idle
   STATUS clear and a dropped copy in one cycle     ``unprotected_drop`` stays 1 (ECO revision)
   own frame and forwarded frame                    own frame waits for an empty delay line
   two slices with results for one merge cycle      round robin, each served within 4 grants
   ================================================ ===========================================
