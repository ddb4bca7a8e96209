Murau-ACKGEN specification
==========================

ACKGEN is the acknowledgment generator of the RoCE responder in our 800 Gb/s
SmartNIC. The chip carries two copies, one for each 400 Gb/s port. For each
request packet that the receive path has judged, the block gets one decision
and updates the pending-acknowledgment state of that queue pair (QP). It
coalesces in-order packets into one ACK, turns sequence errors and the RNR and
NAK results of the receive path into NAKs, and sends each response as a
ready-made BTH and AETH with a partial CRC-32 for the transmit path. The state
of 1,024 QPs lives in eight SRAM banks, and their remote QPN and destination
index in four more.

The block runs at 800 MHz and takes up to one decision a cycle. A 400 Gb/s
port carries at most 595 Mpps of minimum frames, and at that rate about a
quarter of the cycles carry no decision. The age sweep uses those cycles, and
the rest is headroom against bursts.

What is seen at the ports and registers, including the decision rules, the
header layout and the reset behaviour, is given in the interface
specification. This document describes how the block does it, and how it is
laid out, clocked, powered and timed.

Data flow
---------

A decision from the west edge enters a two-entry skid buffer, is routed to its
bank, and goes down one in-order update pipeline. The pipeline looks the QP up
in the merge buffer, reads the state bank on a miss, and applies the decision
in the update stage (U). The updated state word is written into the merge
buffer, which keeps the newest state of each QP with an update in flight and
writes it back to its bank later. When the update makes a response due, U sets
the bit of that QP in the ready bitmap. The scheduler picks ready QPs with
rotating priority, and the header builder reads the state of each picked QP
(merge buffer first, state bank on a miss) and its context, assembles the
header, computes the CRC and offers the header at the east edge.

The register ring on the south edge sets the registers, loads QP context and
starts memory BIST. A context load writes the context bank directly and sends
a state load down the update pipeline. Sweep steps go down the same pipeline,
and all changes to a state word pass through one U stage. That keeps the merge
buffer down to one write port and keeps the pending-QP count exact.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 18 48 12

   * - Unit
     - Module
     - Function
     - Cells (estimate)
   * - intake and bank router
     - ``ackgen_intake``
     - skid buffer with ``dec_ready`` from a register, merging of ring and
       sweep operations into the stream, bank decode
     - 1,500
   * - bank update pipelines
     - ``ackgen_bank`` (8 state, 4 context)
     - port arbiter, macro inputs with hold cells, read-data register beside
       the pins, write-back path
     - 14,000
   * - merge buffer
     - ``ackgen_merge``
     - ``MERGE_DEPTH`` entries, fully associative on QP
     - 6,000
   * - update stage
     - ``ackgen_update``
     - the merge loop
     - 2,500
   * - ready bitmap and scheduler
     - ``ackgen_sched``
     - 1,024 ready bits, eight rotating priority encoders, pick among the
       groups, age sweep pointer, pending-QP counter
     - 9,000
   * - header and CRC builder
     - ``ackgen_header``
     - header read, eight-bank read mux, field assembly, CRC-32 in two
       stages, output buffer
     - 6,500
   * - register ring
     - ``ackgen_ring``
     - ring node, reset-safe crossing to the core, registers
     - 3,500
   * - memory BIST
     - ``ackgen_mbist``
     - march C- over all twelve macros
     - 1,500
   * - control
     - ``ackgen_control``
     - init pass after reset, BIST start sequence
     - (in the above)
   * - clock tree, scan, repair
     -
     - tree buffers, lockup latches, hold and repair buffers other than the
       SRAM hold cells
     - 5,500

The cell counts are the first estimates and add up to about 50,000. Clock
gates (``ackgen_clock_gate``), synchronizers (``ackgen_sync``) and the SRAMs
(``ackgen_sram_128x64``, ``ackgen_sram_256x34``) sit behind wrappers.

Update pipeline
---------------

An operation is a decision, a sweep step or a state load. At most one enters
the route stage in a cycle. A state load from the ring and an urgent sweep
step (one that has waited ``SWEEP_WAIT`` cycles) go ahead of a waiting
decision. An ordinary sweep step takes a cycle that has no other operation.

.. list-table:: Stages of a decision with ``ack_req`` set
   :header-rows: 1
   :widths: 8 8 84

   * - Cycle
     - Stage
     - Work
   * - t0
     - accept
     - ``dec_valid`` and ``dec_ready`` high at the edge that ends t0, the word
       is written into the skid buffer
   * - t1
     - route
     - operation chosen, bank decoded (QP bits 2:0), operation sent to the
       spine, merge buffer tags compared with its QP into a registered match
       vector
   * - t2
     - A
     - hit or allocation from the match vector, hold count raised, state bank
       port request, macro inputs driven on a miss (the macro captures them
       at the end of t2), PSN count and upper PSN bits plus one worked out
   * - t3
     - R
     - macro read, ``rd_out`` registered beside the macro, the merge entry
       read by index and registered, next expected PSN added
   * - t4
     - U
     - merge loop, merge entry written, hold count lowered, ready bit set when
       a response becomes due
   * - t5
     - S1
     - one rotating priority encoder per group of 128 bits, result registered
   * - t6
     - S2
     - pick among the groups, QP registered, its ready bit cleared, the same
       QP masked from S1 in this cycle, merge buffer tags compared with the
       pick into a registered match vector
   * - t7
     - H1
     - hit from the match vector, context bank inputs driven, state bank
       inputs driven on a miss
   * - t8
     - H2
     - context and state read data registered beside the macros, looked-up
       state registered
   * - t9
     - H3
     - eight-bank mux, field assembly, CRC stage 1
   * - t10
     - H4
     - CRC stage 2, output register loaded
   * - t11
     -
     - ``hdr_valid`` high

A decision therefore reaches the header port 11 cycles after the accept cycle,
against the limit of 13 in the specification. The two spare cycles are kept
for a wire stage, should the floorplan need one between the spine and the
header builder.

We get to 11 by letting the A and H1 stages drive the macro inputs directly
(through the hold cells) instead of from address registers beside the macros.
The input capture of the macro is the stage register. A register at the pins
would put ``hdr_valid`` at t13 and use up the margin.

Merge loop
~~~~~~~~~~

U takes the old state of its QP from one of three sources, in this order:

#. the operation that left U in the previous cycle, when its QP matches,
#. the merge buffer entry registered at R, when U has filled it,
#. the read data registered at R.

It then compares the PSN with the expected PSN modulo 2\ :sup:`24` (ahead, in
order or duplicate, within half the PSN space), sets the new expected PSN,
updates the MSN, count, age, syndrome and ``nak_sent``, decides whether a
response is due, and writes the entry. The rules are those of the interface
specification, section Decision rules.

The three sources cover any spacing of operations on one QP. Two operations
one cycle apart meet in the bypass, because the second reads the entry at R in
the same cycle in which the first writes it at U. Two or more cycles apart,
the entry is already filled when R reads it. A decision that follows a miss
one cycle later hits the entry that the miss allocated. It reads no bank and
takes the bypass at U. The bypass is needed only because the entry is read a
cycle early, at R, to keep the entry mux out of the loop. Read at U, the entry
would already hold the same value, and the pipeline model, which reads it
there, gives the same results without a bypass. The two sources must
therefore give the same value, and no bench test can tell them apart.

The loop (source select, 24-bit compare, count and syndrome select, entry
write) must fit 900 ps at the slow corner with OCV. The expected PSN is kept
out of it. An in-order operation sets the expected PSN to its own PSN plus
its PSN count, which does not depend on the old state. A keeps the count (1,
or the READ count) and the upper 13 PSN bits plus one in registers. R adds
the count to the lower 11 bits, and the carry of that add selects one of the
two registered upper halves. U then takes the new expected PSN from a
register and only selects it. Synthesis folds the select back into a 24-bit
ripple unless both upper halves come from registers, which is why the
increment is registered at A rather than formed in R.

Merge buffer
~~~~~~~~~~~~

.. list-table:: Merge buffer entry
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - tag
     - 10
     - QP held by the entry
   * - state
     - 64
     - newest state word of that QP
   * - valid
     - 1
     - the entry holds a QP
   * - filled
     - 1
     - U has written the state since allocation
   * - dirty
     - 1
     - the state is newer than the bank
   * - hold
     - 2
     - operations between A and U that use the entry (0 to 3)

The buffer is fully associative on QP, with ``MERGE_DEPTH`` entries (32, legal
8 to 32). It has one write port (U), a lookup port for A, a lookup port for H1
and one write-back port. The following rules keep it coherent.

* A hit or an allocation at A raises the hold count of the entry, and U lowers
  it. The count is at most 3 (operations in A, R and U), so two bits suffice.
* An entry is free only when it is clean and its hold count is 0. A clean
  entry that an operation has hit therefore stays with its QP until the update
  of that operation is in. One QP cannot hold two entries, because A sees an
  allocation at once.
* The free test uses the hold count and ``dirty`` as they stand at the start
  of the cycle. If it saw the decrement that U makes in the same cycle, an
  entry that U is filling for a miss (clean, hold 1) would go to the next
  miss at A, and the update of U would be lost. The pipeline model finds this
  with two entries and misses for QPs 0, 2 and 1 on consecutive cycles, the
  first one counting. The third allocation then takes the entry of QP 0 in
  the cycle in which U writes it.
* The header lookup at H1 hits only a filled entry. On a miss, the state bank
  holds the newest state, since an entry is clean before it can be given to
  another QP.
* One dirty entry is written back a cycle, to a bank whose port is free. The
  write-back clears ``dirty`` at the end of that cycle, unless U writes the
  same entry in the same cycle, in which case the entry stays dirty.
* The tags are compared one cycle early, in the route stage, against the QP
  that the route stage loads, and A uses the registered match vector. An
  entry that A allocates in that same cycle is matched against the QP that it
  takes, so an operation right behind a miss on the same QP hits the new
  entry. Without that correction it would miss and allocate a second entry for
  the QP. The header lookup works the same way. The tags are compared with
  the pick in S2, and an entry that U writes in S2 counts as filled at H1.
* An operation that needs an entry when none is free waits at A. The route
  stage and the intake stop, and R and U go on. That is the only stall that
  the merge buffer causes. It always ends, because the stalled pipeline makes
  no more reads or dues. The header reads then die out within a few cycles and
  the write-backs get their ports.

The depth follows from the traffic. With decisions spread over the banks, an
entry is held for the three cycles from A to U and then waits a cycle or two
for its bank port. About five entries are in use at full rate, and the others
stay clean and act as a small cache for header reads. The depth matters when
new QPs come in a burst to one bank. A new QP costs its bank one read and,
later, one write-back on a single port. One bank can therefore take a new QP
only every other cycle, and the dirty entries pile up until the intake slows
down. With 32 entries we absorb a burst of about twenty new QPs in one bank
before the intake sees it. The depth is the main lever on the cell count. The
first synthesis at 16 entries gave 27,698 cells, far below the plan's estimate
of 50,000, and 32 entries gave 32,010, so the depth is set to 32, the end of
the range nearest that estimate. Nothing else is added to reach a size.

With two banks alternating, each bank gets an operation every other cycle.
When that is a new QP each time, its read and its write-back fill the port,
and a header read that misses the merge buffer takes a cycle of it, in which
the intake waits (see Bank ports). Two banks are sure of full rate only while
the QPs in use fit in the merge buffer, where decisions and header reads hit
and the port has room. Beyond that the rate depends on how many header reads
miss. For example, with in-order decisions that all have AckReq set and rotate
over two banks (0 and 1, 0 and 2, 0 and 4, or 3 and 7), 32 and 48 QPs keep
2,000 decisions and headers in 2,000 cycles, but 64 QPs give 1,608 and 128 QPs
give 1,456. Over four banks a port gets an operation every fourth cycle, which
leaves room for the read, the write-back and a header read of each new QP.
Four banks (0 to 3, the even banks, or 0, 1, 4 and 5) and all eight keep 2,000
with up to 256 QPs. With decisions spread over at least four of the eight
banks, or over two while the QPs in use fit in the merge buffer, the block
takes one decision and sends one header per cycle.

Bank ports
~~~~~~~~~~

Each macro has a single read-write port. The bank grants it each cycle to one
requester, by fixed priority.

.. list-table:: Bank port priority, highest first
   :header-rows: 1
   :widths: 20 80

   * - Bank
     - Requesters
   * - state bank
     - BIST, init pass, header read that missed the merge buffer, pipeline
       read at A, write-back from the merge buffer
   * - context bank
     - BIST, header read, ring write of a context load

The header read is above the pipeline read because the header pipeline cannot
stall once a pick enters H1, while the pipeline can wait at A. A miss whose
bank port is taken by a header read waits at A for that cycle, and so does a
miss whose port is taken by a write-back that has waited 32 cycles. The
write-back then goes ahead of the pipeline read once, so a stream of decisions
to one bank can't starve it. Like a full merge buffer, both stalls show at
``dec_ready``, and the interface specification lists them. The pipeline
model shows why the header must win. QP 0 is due, and its entry is written
back and then taken by QP 1. In one cycle H1 reads QP 0 from bank 0, and a
decision for QP 0 misses at A and reads bank 0 as well. If both used the
port, H3 would see the read data of the pipeline. The stall needs a header
miss, so it is rare and costs one cycle.

The ring write of a context load is made in the cycle in which its state load
passes U, and the header takes no pick in that cycle. No header read meets the
write at the context bank, and a header whose H1 comes before that cycle reads
the old state and the old context, one after it the new ones. The header link
loses the cycle. The state load of a context load enters the pipeline whenever the block runs, whatever CONTROL bit 0 says, so contexts
can be loaded while the decision link is closed. A CTX_LOAD written during
BIST or the init pass waits until the init pass has ended, because the init
pass would overwrite its state load. A flush never meets a load half done.
The BIST start is itself a ring request, and the node serves one own request
at a time.

The init pass after a reset or BIST writes all eight state banks in parallel,
one row a cycle, for 128 cycles.

Scheduler
---------

The ready bitmap holds 1,024 bits in eight groups of 128. Bit q is in group
q[2:0] at index q[9:3], and the groups follow the state banks. Each group
holds one candidate in a register. In S1 the rotating priority encoder of the
group searches for the next ready bit after the candidate, first above it and
then wrapped. In S2 a rotating pick chooses one group, registers the QP and
clears its bit. A candidate stays until it is granted, and only then, or when
the group has none, is the search result loaded. A bit set in the meantime
waits its turn and cannot push the candidate aside.

The encoder searches with its own valid candidate masked out, so the result
loaded at a grant never repeats the granted QP. Without the mask, a lone ready
QP would be loaded again by S1 before its bit is cleared and picked twice. Two
rules cover an update that meets a pick of the same QP.

* When U sets a bit in the same cycle in which S2 clears it, the clear wins
  and the bit ends clear. The header read of the pick comes after that update
  and includes it. If the set won, a second header would follow for the same
  due, which the pipeline model reports.
* A set for the QP that waits in the pick register (no credit for it, as when
  ``hdr_ready`` is held low) is dropped, for the same reason. Its header read
  has not started, so it will include the update. Without this rule a stalled header
  port sends the same state twice. The interface allows that second header,
  but it costs an output slot and the requester gains nothing from it.

Each group of the bitmap has its own clock gate, opened by a set or a grant in
the group and by reset and flush, because the clear is synchronous. In the
virus run a group is written about one cycle in four, and an idle group holds
still.

The header pipeline accepts a pick only when a credit shows that the output
register and its four-entry queue have room for that header and all headers
already in H1 to H4. ``hdr_ready`` therefore feeds registers only, and no path
runs from it to the scheduler or the SRAM pins.

The scheduler also holds the age sweep pointer and the pending-QP counter. U
reports when the count of a QP leaves 0 and when it returns to 0, and the
counter (11 bits) follows. The sweep runs only while the counter is above 0.
Its steps are ordinary operations in the update pipeline, and the rules of a
step are in the interface specification, section Sweep and age.

For example, with the intake idle a sweep pass over 1,024 QPs takes about
1,024 cycles. With the AGE register at its reset value of 4, an ACK that no
decision asked for then leaves at most about 5 us after the count left 0. With
the intake saturated, a step takes one cycle in 65 (``SWEEP_WAIT`` at 64), a
pass takes about 67,000 cycles, and the same ACK can wait up to about 330 us.
The block then takes 64 decisions in 65 cycles (985 per kcycle). In the virus
run each decision makes its ACK due. No count stays above 0, and the sweep
takes no cycle.

Header read and build
---------------------

In H1 the header looks the picked QP up in the merge buffer and drives the
inputs of the context bank (bank q[1:0], row q[9:2]). On a miss it also drives
the inputs of the state bank (bank q[2:0], row q[9:3]). That read is always
granted outside BIST. In H2 the read data is registered in the banks, beside
the macro pins, and the looked-up state in the header. In H3 the eight-bank
mux chooses the state, the fields are assembled, the response PSN is formed
and the CRC is reduced over all bytes but the PSN. In H4 the PSN share of the
CRC is added and the header is queued behind the output register.

A header is one consistent snapshot of one state word. A ready bit is set only
once its update is in the merge buffer, and H1 runs at least three cycles
later. The snapshot therefore contains the update that made the response due
and may contain later ones. A snapshot with syndrome 0x40 is dropped at H3 or
H4 and takes no output slot.

Building a header leaves the state word as it is, and in particular does not
clear the count. For example, QP 7 expects PSN 100, and a packet at 102 makes
a sequence-error NAK due. Before the header is built, the packet at 100
arrives without ``ack_req``, and the header then carries an ACK for PSN 100
instead of the NAK. The count is still 1, so after AGE sweep steps a second
ACK for PSN 100 leaves. The requester drops a repeated ACK, so we accept this,
and the scoreboard of the testbench must accept it too.

Only 96 of the 128 bits under the CRC can change: P_Key, destination QPN, PSN,
syndrome and MSN. The opcode, the other constant BTH bytes and the masked byte
4 fold into the seed, and the CRC is a fixed XOR matrix plus a constant. The
CRC is linear, so we split it by field rather than by tree level. The PSN of
an ACK needs a 24-bit decrement (see the interface specification, section
Header word), which follows the eight-bank mux in H3. It is built as a borrow
chain, in which a bit flips when every bit below it is 0, rather than as a
subtractor. The other 72 bits go straight from the mux into their part of the
matrix (each output bit XORs about 36 of them, six levels of two-input XOR),
in parallel with the decrement. H4 XORs the share of the 24 PSN bits into the
H3 result, about five levels.

Since release 1.1, CONTROL bit 2 (``credit_invalid``) forces the credit field
of ACK headers to 31 in H3. The five credit bits of the chosen state word are
set where the eight-bank mux ends, ahead of both the H3 CRC tree and the H4
field register, so a header's field and CRC always change in the same stage.
The force is ``credit_invalid`` and a syndrome class of 0, and the response
drop at 0x40 can't see a forced word, since a forced word has class 0. The
register sits in the core registers beside CONTROL bit 0, so a header built
in the cycle after the core takes the write already sees the new value. On the
release 1.0 database these paths had 378 ps of slack at SS, so the extra gate
costs nothing that matters (see Functional ECO below).

The one-hot select of the eight-bank mux (eight banks and the merge buffer
entry) is registered at H2 once for each byte lane, seven copies for the 56
state bits that the header uses and five for the 34 context bits. Each copy
then drives eight bits of the mux, and the select reaches no wide buffer tree
at the start of H3.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Sinks
   * - ``clk``
     - 1.25 ns
     - all core logic and the twelve SRAMs
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ring node and the ring side of the crossing

There are no generated or divided clocks. Clock gates sit on wide registers
that load rarely, such as the merge buffer entries and the bitmap groups. The
SRAM clock pins are not gated, because the IR limit counts each SRAM at one
access per cycle anyway.

Each reset pin is sampled by two plain flip-flops in its domain, and all other
registers of the domain use the output of the second flop as a synchronous
reset. No register has an asynchronous reset, since no ASAP7 scan flop has
one. Both edges of the reset are therefore synchronous, and the assertion is
timed like any other path. An asynchronous assertion would reach thousands of
synchronous reset inputs at an arbitrary time in the cycle, and some would
take it one edge later than others. The handshake outputs of each domain are
gated with its synchronized reset as well as reset by it. They then fall just
after the synchronizer does, one edge before their registers are cleared. The
exact timing seen at the ports is in the interface specification, section
Resets.

After a core reset, ``ackgen_control`` runs the init pass, which writes the
idle state word into all 1,024 QPs, and then opens the decision link. BIST
start uses the same machinery. Control closes the decision link, stops the
scheduler, and tells the header to take no more picks, to keep a header that
is already offered until ``hdr_ready`` takes it, and to drop the rest. When
the header reports idle, control pulses ``flush`` to the units of the core.
That clears the pipeline, the merge buffer with its dirty entries, the ready
bitmap and the pending-QP counter. Control then starts the march, waits for it
to end, runs the init pass and reopens the link. The registers are not
flushed.

The ring crossing is a four-phase request and acknowledge handshake. Both
levels cross through ``ackgen_sync``, and the data are held stable while the
request is up, which makes it a qualified crossing. The reset of one side does
not clear the crossing registers in the middle of a transfer. A core reset
during a ring transaction ends it with an error response. The core side raises
``answer_hold`` in a core reset and keeps it for 32 cycles after, and answers
every request with an error while it is up. The node samples it through an
``ackgen_sync`` of its own, and answers a request that it has taken but not yet
raised with an error itself when the hold rises, whether the request waits for
the previous answer to fall or behind another request in the input register,
which marks the word that it holds then. A reset of three ``clk``
edges can end before a request taken just ahead of it has crossed, and the
hold is what makes the ring side see it. The node raises a request whatever
the hold says, so one taken during a long core reset gets its error from the
core in the usual handshake time, and the input register never waits for the
reset to end.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Conditions
   * - ``func``
     - ``scan_en`` and ``test_mode`` at 0 by case analysis, ``clk`` and
       ``ring_clk`` asynchronous
   * - ``shift``
     - ``scan_en`` and ``test_mode`` at 1, both clock pins driven by the
       tester at 10 ns in phase and timed together

At-speed capture uses the functional paths and is covered by ``func`` timing.

Memories and BIST
-----------------

.. list-table:: Macros
   :header-rows: 1
   :widths: 16 20 8 18 38

   * - Group
     - Macro
     - Count
     - Size (um)
     - Mapping of QP q
   * - state banks
     - fakeram7_128x64
     - 8
     - 16.72 x 21.6
     - bank q[2:0], row q[9:3]
   * - context banks
     - fakeram7_256x34
     - 4
     - 8.93 x 42.0
     - bank q[1:0], row q[9:2]

Both macros capture on the rising edge and give read data 218 ps after it.
Their Liberty view is the same at all corners. SRAM timing and power are
therefore estimates and sign-off derates the macros by 10%. The kit ships no
model for the 128x64 macro and an incorrect one (writes are ORed into the old
word) for the 256x34, and the project uses a behavioural model of its own for
each.

Each wrapper holds the BIST multiplexer, forces the read data to 0 while
``test_mode`` is 1 and holds the chip enable low while ``scan_en`` is 1. The
read data is the macro output itself, valid in the cycle after the access.

The macro inputs need 50 ps of hold at all corners. With 10 ps of hold
uncertainty and some skew between a launching flop and the macro clock pin,
each input gets about three delay cells (HB1xp67 to HB4xp67, which the flow
frees for hold repair). A state bank has 73 inputs (64 data, 7 address, chip
enable, write enable) and a context bank 44. That makes 8 x 73 + 4 x 44 = 760
inputs and about 2,300 hold cells, placed along the pin edges.

BIST runs march C- (ten accesses to each word) over all twelve macros through
the wrappers. The state banks share one address and data bus, and so do the
context banks. One address counter walks the 256 words of the context banks,
and the state banks take part in the first 128, so the whole march takes 2,560
accesses. Read data is registered in ``ackgen_mbist`` before the compare, and
each macro has a sticky fail flag.

Scan
----

Each flip-flop is a scan flop on one of 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. The chains are stitched by location after the first global
placement and balanced so that the longest is at most 1.05 times the shortest.
With 32 merge buffer entries the design has about 7,000 flops, or about 436 a
chain, and the balance then allows a difference of about 21 flops. The ASAP7
scan flop (SDFH) has only an inverted output, so the data inverts at each
stage. The integration notes, section Scan, give the polarity rule and the
format of the scan order.

The chains take the ``ring_clk`` flops first and the ``clk`` flops after
them, so the ``ring_clk`` flops form the head of chain 0, every chain ends on
a ``clk`` flop, and one lockup latch (DLLx1) serves the only place where a
chain passes between the two domains. The latch is clocked like the flop before it and is open in the
low phase, which gives the next flop half a cycle of hold margin. No chain
ends on the first stage of a synchronizer. Release 1.1 adds the
``credit_invalid`` register to chain 13 between two flops of its own clock
leaf, which brings that chain from 439 to 440 flops. Clock gates take ``scan_en`` on
their test enable, and ``scan_en`` gets a buffer tree. The SRAM read data is 0
in test mode, and no chain captures an unknown value. A shift simulation
flushes all chains of the final netlist.

Floorplan
---------

Starting utilization is the area of the standard cells (scan flops and taps
included) and macros at the start of placement, over the core area less the
keep-out, and it is 53%. The plan sized the die at about 176 x 126 um from
50,000 cells at about 0.14 um\ :sup:`2` each. The design came out smaller,
and at the RTL freeze (commit 2a75432) the outline was fixed at the figures
below. From then on the floorplan takes the core as fixed numbers, and the
floorplan check still judges the starting utilization against 53% within
1.5 points. The compact outline of release 1.4 has a band of its own (section
Compact outline at 800 MHz).

.. list-table:: Outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - standard cells, every flop counted as its scan twin
     - 5,261 um\ :sup:`2`
   * - eight state banks and four context banks
     - 4,390 um\ :sup:`2`
   * - at 53%, with 0.7% of the core for taps and end caps
     - 18,450 um\ :sup:`2`
   * - with the 576 um\ :sup:`2` keep-out
     - 19,030 um\ :sup:`2`
   * - core, 1.4:1, in steps of 2.16 um
     - 164.16 x 116.64 um
   * - die, with a 2.16 um margin on each side
     - 168.48 x 120.96 um, 20,379 um\ :sup:`2`

A step of 2.16 um is a whole number of rows, sites and M4 and M5 tracks, and
the rounding leaves the die at 1.39:1. The starting utilization on this
outline is 52.6%.

.. code-block:: text

              north: clk rst_n above the spine, then the test ports
    +------------------------------------------------------------------------+
    |                                                                        |
    |           +-------+              +-------+                             |
    |           |  S0   |              |  S4   |     header region         |
    |           +-------+   spine      +-------+    +--+----------+--+       |
 W  | scheduler |  S1   |   route, A,  |  S5   |    |  |          |  |       | E
    |           +-------+   R, U,      +-------+    |  |    KO    |  |       |
    |           |  S2   |   merge      |  S6   |    |  |          |  |       |
    |           +-------+   buffer     +-------+    |  +----------+  |       |
    |           |  S3   |              |  S7   |    +----------------+       |
    |           +-------+              +-------+  +--+ +--+ +--+ +--+        |
    |                       intake                |C0| |C1| |C2| |C3|        |
    |                   ring node, BIST           |  | |  | |  | |  |        |
    +------------------------------------------------------------------------+
              south: ring_clk ring_rst_n ring_in_* ring_out_*

The state banks stand in two columns of four, with the west column mirrored
so that the pins of both columns (which the macros have on one edge only)
face a central spine. The spine holds the route and A stages, U, the merge
buffer and the header lookup. The read data of each bank then travels about
the same short distance, and the merge loop stays inside the spine. The
merge buffer, the update stage, the bank logic, the tree buffers and the hold
cells of the spine take about 1,400 um\ :sup:`2`. We keep it near 40% density, because the inputs and read data
of all eight banks are wired in it, and over the core height of 116.64 um
that makes it 32 um wide.

The banks of a column stand 0.192 um (four M4 tracks) apart rather than
abutting as planned. The access wire of the top pin of a bank reaches 72 nm
past the macro edge, and with abutting banks it shorted the M4 supply rail of
the bank above. A column is then 16.72 um wide and 87.0 um tall. The west
column stands 4 um east of the first bump column, so that the bump that feeds
it has supply on both sides and no bank sits at the die edge. The east column
follows one spine width later, between the second and third bump columns.

The context banks stand in a row along the south edge east of the spine, flush
with the core so that no short rows lie below them, and mirrored so that their
pins face the header builder. The channels of 5.4 um between them carry the
pin wiring only.

The top level wants the monitor among our hottest logic. The plan expected
that to be the scheduler's encoders, but in the virus run the scheduler is
among the coolest units (1.0 mW over 1,550 um\ :sup:`2` of cells), and the
header unit, with its queue and output registers and the CRC trees, is the
hottest logic (1.8 mW over 1,070 um\ :sup:`2`). The header unit is therefore
held in an inclusive region that reaches 12 um beyond each side of the
keep-out, which is the ring that the monitor check measures. The clock gate
copies and tree buffers whose loads all lie in the region join it after the
tree is built, so the clock power of the header's registers lands in the ring
as well. The east side of the region is 20 um from the header pins. The
scheduler, the merge buffer and the rest are free. The placer puts the
scheduler in the strip west of the west bank column, the merge buffer entries
and the update stage in the spine and east of the east column, next to the
header, and the ring node and part of the BIST in the channels beside the
context banks, near the ring pins.
An earlier floorplan held the header at the east edge, where the wires of its
lookup, which reads every merge buffer entry in the spine, overflowed the
global routes out of the spine. Around the keep-out the lookup is 20 um
closer to the spine.

The 24 x 24 um keep-out for the voltage and thermal monitor of the chip is a
placement blockage with routing blocked on M1 to M7, and the power grid below
M8 stops at its edge as well. The rows that cross it are cut at its edges, so
no M1 or M2 rail enters it. Its position is set by the bump grid. A 40 um
bump cell with 16 um pads at its corners leaves a gap of 24 um between pads
(8 + 24 + 8 = 40 um), and the keep-out is centred in one bump cell, 40 um east
and 20 um north of the die centre, where it clears the four pads around it.
On the present die the bump columns are at x = 24.24, 64.24, 104.24 and
144.24 um, the rows at y = 20.48, 60.48 and 100.48 um, and the keep-out is
centred at (124.24, 80.48). The floorplan check holds every bump of the feed
point file to this grid and every feed point to an M9 strap of its net.

Whether the monitor really sits among the hottest logic is measured on the
virus run by ``make check-monitor-ring``. It takes the power of the standard
cells in a ring 12 um wide around the keep-out, over the ring's area less any
macro in it. The same ring is then laid around every other place, on a 1 um
grid, where the keep-out would lie in the core over no macro, with at least
half of its ring free of macros and the ring clear of the present keep-out.
The check passes when our ring is at least as dense as the 90th percentile of
those rings. We compare rings of the same size rather than tiles, because a
ring of 1,728 um\ :sup:`2` averages over about fifteen tiles, and small hot
spots elsewhere would then set the bar.

The west, east and south pins sit in bit order, centred on their edges. The
north pins follow the clock entry instead: ``clk`` and ``rst_n`` sit above the
spine, and the test ports follow in bit order, centred 15 um further east.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 50 8 10 22

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Pitch
   * - west
     - ``dec_valid``, ``dec_ready``, ``dec_data[0]`` to ``[47]``, from south
       to north
     - 50
     - M4
     - 0.576 um
   * - east
     - ``hdr_valid``, ``hdr_ready``, ``hdr_data[0]`` to ``[169]``, from south
       to north
     - 172
     - M4
     - 0.384 um
   * - south
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_ready``,
       ``ring_in_data``, ``ring_out_valid``, ``ring_out_ready``,
       ``ring_out_data``, from west to east
     - 134
     - M5
     - 0.384 um
   * - north
     - ``clk``, ``rst_n``, then ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, from west to east
     - 36
     - M5
     - 0.576 um

Power grid and IR drop
----------------------

.. list-table:: Power grid
   :header-rows: 1
   :widths: 18 82

   * - Layers
     - Use
   * - M1, M2
     - standard-cell rails
   * - M5, M6
     - straps at a pitch of 5.4 um, M6 thinned between the west edge and the
       spine
   * - M7
     - straps at a pitch of 10.8 um
   * - M5 over the SRAMs
     - straps at a pitch of 1.08 um, connected to the M4 rails of the macro
   * - M7 over the SRAMs, M6 over the context banks
     - bank entry straps at 2.7 um (M7) and 1.8 um (M6), with via stacks from
       M5 to M8
   * - M8, M9
     - a mesh of 1.6 um straps at a pitch of 6.4 um, power only
   * - hot spots
     - M5 to M7 at three times the core density, with via stacks from the
       rails up to M8, in the tiles that the flow's own drop map names
   * - bumps
     - 40 um grid, VDD and VSS in a checkerboard, 16 um pads given to sign-off
       as feed points on the M9 straps under them, none over the keep-out

The SRAMs take their supply only through V4 from M5 to their M4 pins, and M5
stays full over each macro. Over a macro M6 is the only horizontal routing
layer, and thinning M5 or M7 there would free nothing. Between the west edge
and the spine every second M6 pair is left out, because the routes of the
intake cross the west bank column there on M6. Signals are routed on M2 to
M7, and a denser grid everywhere would take tracks that the bank router needs,
so the extra metal goes only where the IR map asks for it. At a mesh pitch of
6.4 um at least two M9 straps of its own net pass under each 16 um pad, and
each pad is given to sign-off as three feed points along each of them.

The limit of the specification is a static drop of 3% per rail at 1.25 times
the power of the virus run, with each SRAM counted at 3 mW. Static drop is
linear in current. At the power of the workload itself, which is what sign-off
analyses, the limit is 3% / 1.25 = 2.4%, or 16.8 mV at 0.7 V.

The SRAM figure needs care, because the Liberty view already charges a macro
1.345 pJ on each clock edge plus 129 uW of leakage, which is 2.28 mW with the
clock running at 800 MHz. Sign-off adds 0.72 mW to each macro to make the 3
mW, rather than 3 mW on top of the Liberty figure.

.. list-table:: IR budget
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - twelve SRAMs at 3 mW
     - 36 mW
   * - logic and clock in the virus run (clean run, commit 02982dc)
     - 8.8 mW
   * - at 1.25 times
     - 56 mW, 80 mA per rail at 0.7 V
   * - average bump (six per rail)
     - 13 mA
   * - bump that feeds the west bank column
     - about 22 mA
   * - drop allowed at 1.25 times
     - 21 mV

The average bump is the wrong basis. In a 4 x 3 checkerboard, one rail has a
single bump in the west edge column, and that bump feeds the four SRAMs of the
west column and the intake. At 22 mA and 21 mV, the effective resistance from
that bump to the worst point of its region must stay under about 0.95 ohm,
where the average bump would allow 1.6 ohm. The plan took 20 mW of logic and
sized the grid for 28 mA there, which leaves margin at the measured power. The grid is therefore sized for
the worst bump region, with the current of each SRAM placed at its macro, and
no bank column stands at the die edge. The west column stands just east of
the first bump column, so that its bump feeds it from both sides. Static IR
is run on the placed design with the real feed points (``make ir``) before
the strap pitch is fixed.

The plan expected the hot spots over the scheduler's encoders, the CRC trees
and the clock buffers near the root. The virus run (the clean run of commit
02982dc, ``make hot-spots``) showed otherwise. The SRAMs draw 36 of the 45 mW,
and both rails had their worst drop in the channels beside the context banks.
Over an 8.9 um context bank the core grid's M7, 10.8 um apart, lands one pair
at most, and the bank's current crowded through the few V6 cuts there. Among
the standard cells, the hottest tiles held clock buffers beside their
registers, the header's registers and the merge buffer, and the encoders
ranked 78th and below of 142 tiles.

The reinforcement follows that map. It is added after the clock tree, and the
plain grid (``GRID=plain``) leaves it out to give the map before it.

* Every bank gets M7 straps at 2.7 um with via stacks from M5 to M8, and the
  context banks, over which no bank route runs, get M6 at 1.8 um as well. M6
  over the state banks stays as the core grid left it.
* The flow then takes its own static drop map of the placed design, with the
  virus activity estimated and each SRAM at 3 mW, in tiles of 10.8 um (two M6
  pitches of the core grid). A tile whose drop on either rail is within 15%
  of that rail's worst gets M5 to M7 straps on the tracks of the core grid at
  three times its density, with via stacks down to the rails and up to M8. A
  tile that a macro covers in part is strapped in its free part, because the
  worst points lie in the channels between banks.
* No two root or first-level clock buffers share a tile. The tree builder
  already spreads them on this floorplan, and the step that would move one
  moved none.

The virus run is analysed on both grids. ``make ir-compare`` draws the two
runs' maps on one colour scale with a map of the change between them, and the
hand-off carries those maps. ``make hot-spots`` maps the power density of the
standard cells in the same tiles and lists the ten hottest with their units,
cell kinds and worst drop. There a tile's density is its cell power over its
area less macros and the keep-out, and a tile ranks only where at least a
quarter of it is free.

Clock tree
----------

``clk`` enters on the north edge above the spine. The tree is built from the
clock ports with a skew bound, in clusters of at most 24 sinks within 40 um,
from BUFx4 to BUFx12 buffers with the clock wires on M5. ``ring_clk`` enters
on the south edge and feeds only the ring node and its side of the crossing.

Two sets of sinks would break the skew target if the tree builder handled
them as it does by default.

* A clock gate with buffers behind it reaches its clock pin a gate and a
  buffer ahead of its registers, about 100 ps, which alone is over the limit.
  Before the tree is built, every clock gate is therefore copied once for each
  group of at most 10 of its registers that lie together. Each copy stands
  among its group and drives it with no buffer between, and the tree treats
  the copy as one sink.
* The tree builder would give the SRAMs a macro tree of their own, clocked
  well ahead of the registers, and hold repair would then pay for the gap at
  every macro input. The SRAM clock pins are taken off the net while the tree
  is built. Each SRAM then gets a buffer of its own beside its clock pin, the
  same cell as a leaf buffer and driven from the same net as the nearest leaf
  buffer of typical depth. A leaf whose input arrives more than 10 ps from the
  median is passed over, because the leaf nearest a macro is often one that
  the tree hung high up near the root.

The launching flops and the macros they drive are then balanced, which keeps
hold repair at the SRAM pins to the cells counted above.

.. list-table:: Clock tree targets for ``clk``, at the slow and fast corners
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Target
   * - skew over all sinks, SRAM clock pins included
     - 80 ps
   * - insertion delay
     - 350 ps

The port budgets below count from the mean clock arrival at the registers, so
the insertion delay does not shorten them. It does cost margin through the 5%
derates, up to about 35 ps between launch and capture at 350 ps of insertion,
less the common part of the tree. A script of the project measures both
figures over every sink, SRAM clock pins included, at both corners.

Timing budgets
--------------

All budgets are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV. Setup
uncertainty is 35 ps and hold uncertainty 10 ps. Hold is also checked at the
fast corner. An internal budget runs from the launching clock pin to the
capturing pin, clock-to-output included, and what is left of the period covers
setup, skew and the growth from placement to routing.

.. list-table:: Timing budgets
   :header-rows: 1
   :widths: 42 18 40

   * - Path
     - Budget
     - Basis
   * - merge loop, U to U
     - 900 ps
     - 315 ps left after uncertainty
   * - A stage, match vector to SRAM input pins, hold cells included
     - 900 ps
     - 265 ps left after uncertainty and the SRAM setup of 50 ps
   * - SRAM read data to its register
     - 390 ps
     - 218 ps, 10% derate, 150 ps wire (the register sits beside the pins)
   * - H3, eight-bank mux, assembly, CRC stage 1
     - 1,000 ps
     - 215 ps left after uncertainty
   * - decision inputs, pin to skid buffer
     - 715 ps
     - 1,250 - 500 - 35
   * - header outputs, register to pin
     - 590 ps
     - 1,250 - 625 - 35
   * - ring ports, each way
     - 5.5 ns
     - 10 - 4.5 ns (less 35 ps)
   * - crossings between ``clk`` and ``ring_clk``
     - 1.25 ns
     - one core period

The port budgets follow from the interface delays of the specification. The
decision link gets its inputs 500 ps after the clock, and 1,250 - 500 = 750 ps
remain, less the 35 ps of setup uncertainty, which leaves 715 ps from pin to
the skid buffer registers. ``hdr_ready`` has the same budget to the output
buffer. The header link needs its outputs 625 ps before the next edge, so
1,250 - 625 - 35 = 590 ps remain from the output register to the pin, which
includes the reset gate on ``hdr_valid``. The ring gets 4.5 ns each way of its
10 ns period, which leaves about 5.5 ns. The ring budget is easy to meet. The
output register and its queue sit beside the east pins. The skid buffer is
not held at the west edge, and the placer puts it in the south of the spine,
so its 715 ps must cover the wire from the west pins across the bank column.

At the first placement the merge loop, the A stage and H3 were over their
budgets at the slow corner. Three changes brought them back, each without
changing what the block does in any cycle: the tag compares of A and H1 moved
a cycle earlier into registered match vectors, the expected PSN add moved out
of U (see Merge loop), and the header got its select per byte lane and the
borrow chain for the PSN decrement (see Header read and build). The measured
figures are in the README.

The two clocks are asynchronous, and a path between them has no meaningful
setup check. Each such path goes through the handshake crossing or a
synchronizer, and each is bounded to one core period with the clock latencies
ignored and has no hold check. The receiving side sees a request at least two
of its cycles after it was raised, and its shortest cycle is one core period,
so data that settle within that bound are stable when used.

A flat block
------------

ACKGEN is one flat level. The top module and the sign-off level are both named
``ackgen``, and it has no hardened partitions. At about 32,000 cells a
partition would buy nothing, and a flat database keeps timing, scan and IR in
one place. Flat timing across a hierarchy does not apply to the block, and the
IR limit is not shared between levels inside it. The chip times the two copies
from the views we hand over.

Sign-off figures
----------------

.. list-table:: Figures that the testbench prints
   :header-rows: 1
   :widths: 32 18 20 30

   * - Figure
     - Run
     - Goal
     - Expected
   * - ``decisions_per_kcycle``
     - ``+test=virus``
     - at least 1,000
     - 1,000
   * - ``headers_per_kcycle``
     - ``+test=virus``
     - at least 1,000
     - 1,000
   * - ``latency_cycles``
     - ``+test=latency``
     - at most 13
     - 11

The virus run rotates decisions over all eight banks with fresh in-order PSNs,
each decision makes an ACK due, and the header link does not stall. Both rates
are 1,000 times the count over the cycles of a steady window. It also gives
the activity for the power and IR analysis. The latency run sends uncontended
decisions with ``ack_req`` set into an idle block and reports the longest
latency it saw, counted as in the interface specification, section Headers.

Functional ECO
--------------

Release 1.1 is release 1.0 with a functional ECO. The release 1.0 sources stay
as they are, and ``make`` still builds the release 1.0 database from them. The
RTL, bench and model changes are patches in eco/, which ``make eco-sources``
applies to a copy under build/ackgen_eco/src, and ``make eco-synth``
synthesizes the patched RTL for equivalence. ``make eco`` then edits the
routed release 1.0 database:

#. The nets that the edit cuts are found by their function in the start
   netlist (``flow/functional_eco_nets.py``), registers by name.
#. The new register, its next-state logic, the ID and read-back gates and
   the credit force are added as new cells, and the register is stitched
   into the shortest chain between two flops of its own clock leaf.
#. Registers whose next state equivalence can't decide against the
   start's logic get their cone copied from the synthesized netlist above
   the nets that both share, and the start's gates that then drive nothing
   are removed (``flow/functional_eco_cones.py``).
#. Each new cell takes the place of fill cells only, so no start cell moves.
   Only the nets whose pins changed lose their wires before the incremental
   global route and the detailed route.
#. A new path into a register that keeps less than 15 ps of hold at FF on
   the flow's extraction gets a delay cell as a new cell.

The ECO's sign-off configuration holds ports, pins, pin order, outline,
placement and clock tree to the start, with the removed gates and the new
register's clock pin listed as exceptions, and sets goals of no moved cell,
at most 100 added and 30 removed logic cells, setup at SS no more than 10 ps
below release 1.0's +179.1 ps, and hold at FF of at least +10 ps.

Speed grade at 1 GHz
--------------------

The chip's faster bin runs the core at 1 GHz, so release 1.1 has a second
implementation at a 1.0 ns core period, the level ``ackgen_1g``. Its function
is release 1.1's exactly: the same patched RTL, bench and model, the same
pipeline of 11 cycles, 32 merge buffer entries and twelve macros. It drops into
the same slot on the chip, with the same outline, pins in the same order on
the same edges, the same keep-out, bump grid and macro placement. Only the
implementation is redone, from synthesis of the patched RTL at 1.0 ns to the
reinforced grid.

``make GRADE=1g`` builds it in build/ackgen_1g from the copy that
``make eco-sources`` patches, with the design file
``build/ackgen_eco/src/design_1g.json`` (the ECO's, with ``clk`` at 1.0 ns and
the grade's constraints) and the sign-off configuration
``signoff/ackgen_1g.toml``. ``constraints/func_1g.sdc`` and
``constraints/shift_1g.sdc`` are the release's constraints with a 1,000 ps
core period and the crossings bounded to one core period (1.0 ns) for the same
reasons. The interface delays stay at 500 ps in and 625 ps out, because they
are the chip's wiring and neighbours and do not scale with our clock.

.. list-table:: Timing budgets of the grade at SS
   :header-rows: 1
   :widths: 46 18 36

   * - Path
     - Budget
     - Basis
   * - merge loop, U to U
     - 720 ps
     - scaled with the period
   * - A stage, to the SRAM input pins
     - 720 ps
     - scaled, SRAM setup of 50 ps included
   * - SRAM read data to its register
     - 390 ps
     - unchanged
   * - H3, eight-bank mux, assembly, CRC stage 1
     - 800 ps
     - scaled with the period
   * - decision inputs, pin to skid buffer
     - 465 ps
     - 1,000 - 500 - 35
   * - header outputs, register to pin
     - 340 ps
     - 1,000 - 625 - 35
   * - crossings between ``clk`` and ``ring_clk``
     - 1.0 ns
     - one core period

The same floorplan, grid, clock and flow scripts build both grades. What
differs is a handful of settings, which the Makefile sets for each grade and
which the content stamps include, so that a changed setting redoes the stages
after it.

.. list-table:: Flow settings by grade
   :header-rows: 1
   :widths: 24 14 14 48

   * - Setting
     - 800 MHz
     - 1 GHz
     - Why
   * - ``SETUP_MARGIN``
     - 0
     - 30 ps
     - setup repair after the tree and after global routing aims 30 ps
       above the period, because the grade's layouts came out of routing
       between +18 and +54 ps without it, with ``dec_ready`` and the merge
       loop into the scheduler as their worst paths
   * - ``HOLD_MARGIN``
     - 15 ps
     - 25 ps
     - hold repair after the tree and after global routing. Sign-off read
       4.4 ps below the flow at release 1.0, and the grade must keep
       +15 ps at FF.
   * - ``HOLD_GOAL``
     - 0
     - 15 ps
     - the repair on the routed database, on the flow's extraction
   * - ``SKID_AT_WEST_EDGE``
     - off
     - on
     - the skid buffer's 96 word registers are held between the decision
       pins and the west bank column, because only 465 ps remain from pin
       to register. Its count and ready flag stay in the spine with the
       route stage, because the merge loop ends there.
   * - ``PLACE_DENSITY``
     - 0.62
     - 0.55
     - target density of the timing-driven placement. At 0.62 the grade's
       spine (merge buffer, intake, update, BIST registers and their clock
       tree) packed to rings of up to 1,690 mW/mm2, and the monitor's ring
       of 1,446 mW/mm2 was denser than only 70% of the other rings. At 0.55
       the spine spreads, and the monitor's ring is denser than 96% of them.
   * - ``GATE_GROUP_SPAN``
     - none
     - 60 um
     - a clock gate copy drives registers within 60 um of half perimeter.
       In the grade's first layout a group of eight merge buffer registers
       spread over 111 um, and its far pin reached 62 ps of slew at TT
       against the limit of 60.
   * - ``VT_RECOVERY_FLOOR``
     - none
     - 50 ps
     - after routing, each SLVT cell takes its LVT twin, from the one with
       the most slack through it, and goes back if the worst slack through it
       falls below 50 ps. The twins share footprint and pins, so no wire
       changes.
   * - ``SPARE_CELLS``
     - off
     - on
     - spare cell groups, see below

The 800 MHz settings leave the release 1.0 flow exactly as it was: a release
build from these scripts gives the same final DEF, netlist and scan order as
the release 1.1 run.

SLVT goes only where a path needs it. Synthesis and timing repair choose SLVT
cells on the paths that miss, and the Vt recovery after routing takes back
every SLVT cell that a path can do without. The output register and its queue
stay in the header region, whose east side is 20 um from the header pins, and
the header region stays around the monitor's keep-out.

Spare cells
~~~~~~~~~~~

The grade's base layers carry spare cells, so that a later functional change
can be made in metal alone. ``flow/spares.tcl`` inserts them after global
placement and scan stitching. A group holds a two-input NAND and NOR, two
inverters, an AOI22, an OAI22, an AO22, an XOR2, a buffer, a scan flop
(SDFHx1) and a tie-low cell, all LVT at the drive strengths that the flow
uses. The kit has no mux cell, so the AO22 with one of the inverters on its
select serves as one. A group stands at every point of a 20 um grid over the
standard-cell area, on free sites found near the point, outside the
keep-out and the macros. Every logic input is on the group's tie-low cell and
every output is open. The cells are placed FIRM and marked dont-touch, so
later placement, repair and the tree leave them as they are. Every spare
instance and net is named ``spare_*``.

A register whose clock is held at a constant is an unclocked register to
timing, so each spare flop's clock pin is on ``clk`` before the tree is built,
with D, SI and SE tied low. The tree builder hangs it on a nearby leaf and
balances it with the other sinks.

The spare flops are not on the scan chains. They are inserted after
stitching, so the 16 chains and their balance are those of the functional
flops, and a spare flop captures 0 in every mode, so no chain and no
compressor input sees an unknown from it. A metal change that puts a spare
flop to use can leave it off the chains, or take it into a chain by moving
SI, SE and the next flop's SI, and the scan order must then be written again.

The spares count in the cell and area figures but not toward the planned size.
The project's scan, Vt, clock and floorplan checks recognise them by their
name and report them apart, and the hand-off carries a list of them (name,
cell, place), which ``make handoff-check`` reads back against the final
database.

Metal-only ECO on the 1 GHz grade
---------------------------------

Release 1.3 adds CONTROL bit 3 (``mig_req``) to the grade, which sets the BTH
MigReq bit in every header. It is made in metal alone on the grade's release
1.2 database with its spare cells, so no cell is added, removed, moved or
resized, fill stays, and the grade's base layers are exactly as released. The
level is ``ackgen_1g_eco``, built in build/ackgen_1g_eco.

Logic
~~~~~

Setting MigReq changes the header's CRC by a constant, because the CRC is
linear in the message: 23 of its 32 bits invert (mask ``0xCAFB7B7D``). The RTL
(eco/mig_req/rtl.patch, applied after release 1.1's patches) takes
``mig_req`` in H4, XORs the mask into the finished CRC there, and carries the
bit with its header: ``queue_mig[0..3]`` beside the queue entries and
``out_mig`` beside the output register, each loading with its stage. Nothing
is added between the output register and the pins, where the port budget has
about 90 ps left.

In the layout each CRC bit takes its inversion on a net that every path into
its queue entries and output register passes, or on one input of a gate of
its XOR tree that reaches that bit alone. An inversion is an XOR2, or an AOI22
with a NOR2 or an OAI22 with a NAND2, which make an XOR from one polarity of
each input, or an AO22, AOI22 or OAI22 alone where an inverter already gives
both polarities of the CRC net. ``flow/metal_eco_nets.py`` chooses, bit by bit
from the most constrained, the nearest group whose cells fit, within 60 um
and, for a net that a full adder or a delay cell drives, 28 um. It takes the
start's slack at SS from ``flow/metal_eco_slack.tcl`` and keeps only choices
that leave the data path at least 110 ps after an estimate of what the gate
and the wire add, and that ``mig_req`` reaches in time.

``mig_req`` reaches the inversions through a tree of spare buffers: the
buffer beside the register drives up to four group buffers, and each of those
drives its own group and up to four more, so no load is more than three
buffers from the register. Groups that need the complement make it with their
own inverter. A first version with one buffer for all 23 inversions had a
slew of 420 ps at its far end, against the kit's limit of 320 ps.

The register holds the complement of ``mig_req``, so that its QN output gives
the bit itself: D is ``write ? ~data[3] : ~(mig_req & reset_n)`` from an AO22
and a NAND2, with the CONTROL write select, ``request_data[3]``'s QN and the
core reset taken from nets of ``cfg_credit_invalid``'s logic. The output flop
holds a complement too, but each queue flop holds ``queue_mig`` itself, so
that its unreset start state matches the RTL's and the equivalence checks can
pair it. It loads through an AOI22 (or OAI22) on its entry's write enable,
tapped once from a strong driver with the most slack, with inverters of its
group for the enable's and ``mig_req``'s complements. The output flop loads
through an AO22 on ``out_load`` and an AOI22 on the queue-pop select, which
passes a buffer for hold at FF. Its QN drives the existing port buffer of
``hdr_data[14]``, which was on a tie cell. The queue read select is two
AO22s and an AOI22 on the read pointer. The ID's bit 0 and the read-back of bit 3 each
replace the inverter that drove the answer register's D pin with an OAI22
whose B inputs both take that inverter's input, which adds a term to the
answer without a new stage.

Spare cells used
~~~~~~~~~~~~~~~~

The edit uses 77 of the 396 spare cells in 13 of the 36 groups, and leaves
319: six flops, 34 cells for the 23 inversions, eight buffers and seven
inverters for ``mig_req``, twelve cells for the queue entries, nine for the
output register and its read select, and seven for CONTROL bit 3, its
read-back and the ID. The header region's four grid points lie inside the
keep-out, so the groups around it serve it. Every choice and its reason is in
the ECO's log and list (build/ackgen_1g_eco/spares_used.txt, carried into the
hand-off's spare-cell list with a ``use`` column).

Routing
~~~~~~~

``flow/metal_eco.tcl`` makes the netlist edit on the grade's routed database
and removes the wires of the nets whose pins changed (150). The detailed
router moves the neighbours of the nets that it routes whatever their wire
type, so ``flow/metal_route.tcl`` routes those nets in a scratch session read
from the DEF in which every other net's wiring is turned into special wiring,
and ``flow/metal_eco_splice.py`` splices their routes into the edited DEF.
Every other net keeps its wires exactly. ``flow/metal_final.tcl`` checks
wiring and antennas, extracts, times the new paths and writes the views. An
antenna would be mended by routing, because a diode would be a new cell.

Scan
~~~~

Each used flop joins a chain ahead of a flop of its own clock leaf, by moving
its SI and SE and the next flop's SI. Where the next flop is on another
branch, a spare buffer would delay the new shift path for hold at FF. The
chains stay within 5% and the scan order is written again.

Start and sign-off
~~~~~~~~~~~~~~~~~~

The ECO starts from the grade's routed database as ``make`` rebuilds it.
``make check-base-fingerprint`` compares that start's cells, places,
orientations and connections with release 1.2's through the committed
fingerprint eco/mig_req/base.fingerprint, so that no flow change moves the
base under the ECO. ``signoff/ackgen_1g_eco.toml`` holds ports, pins, pin
order, outline, base layers and the clock tree to that start and sets goals of
no added, removed, moved or resized cell, no more rerouted nets than nets
whose pins changed, setup at SS of at least +47.3 ps and hold at FF of at least
+15 ps. ``make mig-layers`` compares the start's and the final GDS layer by
layer and fails on any change outside M2 to M7 and V1 to V6.

Compact outline at 800 MHz
--------------------------

The chip's floorplan needs about a fifth of each ACKGEN's area back, so
release 1.4 adds a third implementation in a smaller outline, the level
``ackgen_compact``. It carries release 1.3's function: the release 1.0 RTL
with release 1.1's patches and the MigReq patch, ID 0x41434B03, 32 merge
buffer entries, the pipeline of 11 cycles and twelve macros. The bench and
the model are release 1.3's as well. It runs at 800 MHz with the release's
constraints (``constraints/func.sdc`` and ``shift.sdc``), and only the outline
and the layout change.

``make GRADE=compact`` builds it in build/ackgen_compact from the sources that
``make mig-sources`` patches, with the design file
``build/ackgen_1g_eco/src/design_compact.json`` (release 1.3's, at the
release's period and constraints) and the sign-off configuration
``signoff/ackgen_compact.toml``. Its sign-off limits are the release's, with a
die of at most 16,400 um\ :sup:`2` and hold at FF of at least +15 ps.

Outline
~~~~~~~

The chip's slot replaces the 53% starting utilization of the requirements
with a die of at most 16,400 um\ :sup:`2` at about 1.4:1, for this level
alone. The core keeps the 2.16 um steps and margin of the release.

.. list-table:: Compact outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - standard cells, every flop counted as its scan twin
     - 5,201 um\ :sup:`2`
   * - spare cells, 36 groups
     - 49 um\ :sup:`2`
   * - taps and end caps
     - about 120 um\ :sup:`2`
   * - eight state banks and four context banks
     - 4,390 um\ :sup:`2`
   * - core, 1.42:1, 68 by 48 steps of 2.16 um
     - 146.88 x 103.68 um, 15,229 um\ :sup:`2`
   * - core less the 576 um\ :sup:`2` keep-out
     - 14,653 um\ :sup:`2`
   * - starting utilization
     - 66.6%
   * - die, with a 2.16 um margin on each side
     - 151.20 x 108.00 um, 16,330 um\ :sup:`2`, 1.40:1

The floorplan check judges each level against its own band: 53% within
1.5 points for the release and the grade, and 67% within 1.5 points for the
compact outline. After timing repair, hold cells and the tree the cells take
about 5,900 um\ :sup:`2` at 800 MHz, so the standard-cell area outside the
macros and the keep-out ends near 58% full.

Floorplan by region
~~~~~~~~~~~~~~~~~~~

The data flow and the regions are the release's, and the widths shrink by
17.28 um. The bump grid sets the first two columns as in the release: the
first bump column lies at x = 15.60 um, and the west bank column stands 4 um
east of it, snapped to 19.44 um.

.. list-table:: Columns from west to east (core from x = 2.16 to 149.04 um)
   :header-rows: 1
   :widths: 34 20 14 32

   * - Region
     - x (um)
     - Width
     - Holds
   * - west strip
     - 2.16 to 19.44
     - 17.28 um
     - intake, skid buffer, part of the scheduler
   * - west bank column (S0 to S3)
     - 19.44 to 36.16
     - 16.72 um
     - 
   * - spine
     - 36.16 to 66.10
     - 29.94 um
     - route and A stages, merge buffer, BIST, most of the scheduler
   * - east bank column (S4 to S7)
     - 66.10 to 82.82
     - 16.72 um
     - 
   * - gap west of the context row
     - 82.82 to 88.99
     - 6.17 um
     - ring node, BIST
   * - context row (C0 to C3) and channels
     - 88.99 to 135.07
     - 46.08 um
     - four banks of 8.93 um, channels of 3.17 to 3.60 um
   * - east strip
     - 135.07 to 149.04
     - 13.97 um
     - buffers of the ``hdr_*`` pins

The bank columns are 87.0 um tall and stand from y = 10.80 to 97.78 um, in
the middle of the 103.68 um core. The context banks stand on the south edge,
from the core bottom to y = 44.16 um, and the header region and keep-out lie
above them. The channels between the context banks are set to 3.4 um, the
width of their pin wiring, and the macro origins snap to 0.432 um, which gives
3.17 to 3.60 um.

Against the release, the west strip gives 8.64 um (the first bump column
lies that much further west), the spine 2.16 um, the context row 6.05 um and
the east strip 0.43 um. The spine is 30 um wide (``SPINE_WIDTH``), which snaps
to 29.94 um. The release's spine logic (about 1,500 um\ :sup:`2`) would fill
49% of it rather than 40%, and the width leaves the monitor-ring check places
to compare with (see below). The output register and queue stay in the header
region above the context row, within 12 um of the keep-out, and the east strip
keeps 14 um for the buffers of the header pins.

The header region is the release's, the keep-out and a ring of 12 um around
it, and in the compact outline the update stage joins the header builder in
it (``HEADER_REGION_UNITS``). The first layout kept the release's regions and
its spine packed to about 70%, so rings over the spine outran the ring around
the keep-out (see below). The update stage is the hottest unit next to the
header (about 1.4 W/mm\ :sup:`2` of cell area in the virus run against 1.7
for the header and 0.6 for the scheduler), and in the release it already sat
mostly beside the header region.

The scheduler cannot stay whole in the west strip. In the release 97% of its
1,548 um\ :sup:`2` of cells lie in the 25.92 um strip, at 50% density
(``make region-density``), and in 17.28 um they would fill 87%. Its interface is narrow (a 10-bit QP set from
the update stage and a 10-bit pick into the header builder), so its eight
groups can lie apart without a wide bus between them. We give it no region
and let the timing-driven placement spread it over the west strip and the
spine, which have 1,785 and 3,105 um\ :sup:`2` free. With the intake and skid
buffer (about 110 um\ :sup:`2`) and the spine's own logic (about
1,500 um\ :sup:`2` in the release) that is about 3,150 um\ :sup:`2` of cells in
4,890 um\ :sup:`2`, or 64%. The part east of the east column (about
3,500 um\ :sup:`2` free outside the context row and the keep-out) is left to
the header builder, the update stage and the merge buffer entries that sit
next to it in the release. The skid buffer's 96 word registers are held at the
west edge, as on the grade, so that the intake stays beside the ``dec_*``
pins while the scheduler shares the strip.

The pins keep their order and edges. The east edge holds its 172 pins at
0.384 um in 66 um, centred at y = 54.00 um, and the south edge its 134 ring
pins at 0.384 um, centred at x = 75.60 um.

Keep-out, bumps and monitor ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The keep-out follows the bump grid by the release's rule: centred in the bump
cell 40 um east and 20 um north of the die centre, at (115.60, 74.00), from
x = 103.60 to 127.60 um and y = 62.00 to 86.00 um. The bump columns are at
x = 15.60, 55.60, 95.60 and 135.60 um and the rows at y = 14.00, 54.00 and
94.00 um, still 4 x 3, VDD and VSS alternating. The release's bumps lie
8.64 um off these columns in x, so each die has its own feed points:
``make GRADE=compact bumps`` writes ``signoff/bumps_compact.toml``, which the
compact configuration includes, and ``signoff/bumps.toml`` stays the release's
and the grade's.

The monitor-ring check keeps its rule. It compares the ring around the
keep-out with rings at every other place, on a 1 um grid, where the keep-out
would cover no macro, at least half the ring is free of macros and the ring
stays 36 um or more off the present keep-out on one axis. In this die the
only such places lie over the spine: the east part is too narrow beside the
keep-out, and the west strip is narrower than 24 um. The plan counted no place
for a 26 um spine (a ring there has 882 of its 1,728 um\ :sup:`2` over the
bank columns) and about 32 for 28 um, and the check counts 330 at 29.94 um,
so the spine's 30 um give the comparison its population. A check with no place to compare with still fails.
Over the spine a ring is about half macro, so its logic counts over half the
area, and the ring around the keep-out must hold enough of the hottest logic
to stay ahead of it, which is why the update stage joins the header there.

Power grid
~~~~~~~~~~

The grid is the release's: M5 to M7 at the same pitches, the M8 and M9 mesh
at 6.4 um, M5 full over every bank and the bank entry straps. The hot-spot
straps come from this layout's own drop estimate after the tree, as in the
release, and the plain grid is built beside it for the IR maps before the
reinforcement.

Flow settings
~~~~~~~~~~~~~

The compact outline runs the release's scripts with these settings, which the
Makefile sets for ``GRADE=compact`` and the content stamps include.

.. list-table:: Flow settings of the compact outline
   :header-rows: 1
   :widths: 26 18 56

   * - Setting
     - Value
     - Why
   * - ``CORE_WIDTH``, ``CORE_HEIGHT``
     - 146.88, 103.68 um
     - the outline above
   * - ``SPINE_WIDTH``
     - 30 um
     - the monitor-ring comparison and the spine's routing
   * - ``CONTEXT_CHANNEL``
     - 3.4 um
     - the context banks' pin wiring
   * - ``HEADER_REGION_UNITS``
     - header, update stage
     - the ring around the keep-out
   * - ``PLACE_DENSITY``
     - 0.75
     - target density of both placements. The release's 0.62 lies below
       the 67% that the cells need at the start. A trial at 0.65 spread the
       cells no better for routing (the router's crowding warning covered
       11% of the die against 9%) and lost 21 ps of setup after routing.
   * - ``HOLD_MARGIN``, ``HOLD_GOAL``
     - 25 ps, 15 ps
     - as on the grade, because hold at FF must reach +15 ps, which the
       release's 15 ps margin (+10.6 ps reached) does not give
   * - ``SKID_AT_WEST_EDGE``
     - on
     - the skid buffer's word registers stay beside the ``dec_*`` pins while
       the scheduler shares the strip
   * - ``GATE_GROUP_SPAN``
     - 60 um
     - as on the grade, for the slew of the clock gate copies
   * - ``SPARE_CELLS``
     - region
     - spare groups by region of logic, below
   * - ``SETUP_MARGIN``, ``VT_RECOVERY_FLOOR``
     - 0, none
     - as in the release

Spare cells by region
~~~~~~~~~~~~~~~~~~~~~

The compact outline carries spare cells as the grade does (the same group of
eleven cells, inputs on the group's tie cell, outputs open, the flop's clock on
``clk``, FIRM and dont-touch, off the scan chains), about 1% of the cells.
They are placed by region of logic rather than on a grid (``SPARE_CELLS`` is
``region``), because on the grade the header region's grid points fell inside
the keep-out and a change there had to reach 14 to 25 um for its CRC work.

.. list-table:: Spare regions, at the start of placement (``make check-floorplan``)
   :header-rows: 1
   :widths: 20 44 12 24

   * - Region
     - Instances
     - Groups
     - Nearest group, median and worst
   * - output
     - output register and queue (``u_header.queue*``, ``u_header.out_*``)
     - 2
     - 6.0 and 14.3 um
   * - header
     - header builder and CRC around the keep-out (``u_header``)
     - 5
     - 6.0 and 14.5 um
   * - intake
     - ``u_intake``
     - 2
     - 5.9 and 23.0 um
   * - scheduler
     - ``u_sched``
     - 11
     - 5.3 and 14.5 um
   * - spine
     - merge buffer, update, bank logic
     - 14
     - 5.9 and 17.1 um
   * - ring
     - ring node and registers (``u_ring``)
     - 2
     - 10.9 and 29.0 um

``flow/spare_regions.tcl`` lists the regions. After global placement each
region gets groups in proportion to its cell area, at least two. Its cells are
split into that many clusters by location, and each group stands at the
region's cell nearest a cluster's centre, among those outside the keep-out
and every macro grown by its 1 um halo. A group is named
``spare_<region>_<group>_<cell>``, the first number being the region's
place in that list. The floorplan check reports each region's distances from
its cells to the nearest group and fails if a region has no group, a group
has no cell of its region within 10 um, or a spare overlaps the keep-out or a
macro's halo. The hand-off's spare list gains a ``region`` column.

Power recovery on the compact outline
-------------------------------------

The chip's power budget asks each compact ACKGEN for about half a milliwatt
of its logic power back, so release 1.5 adds a fourth implementation, the
level ``ackgen_compact_lp``. It is the compact outline of release 1.4 with
release 1.3's function (ID 0x41434B03) at 800 MHz, and it keeps the compact's
die, pins, keep-out, bumps, regions and flow settings, so that it drops into
release 1.4's slot. The bench and the model are release 1.3's, unchanged.
Only clock gates are added to the RTL, and every register loads exactly the
values it loaded before.

``make GRADE=compact_lp`` builds it in build/ackgen_compact_lp from the
sources that ``make lp-sources`` writes: release 1.3's patched sources with
``eco/power/rtl.patch`` applied on top. Its sign-off configuration is
``signoff/ackgen_compact_lp.toml``, whose limits are the compact's with a
power goal of at most 44.4 mW on the virus run.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Of the compact's 44.94 mW on the virus run the twelve SRAMs take 36.1 mW.
That part does not move, because the requirements count each SRAM at 3 mW at
one access per cycle, and its clock pin stays ungated. The standard cells
take the other 8.83 mW. ``scripts/power_split.py`` splits them by kind and
by unit from the sign-off power run's instance table and the final netlist,
at TT. A cell without a unit in its name goes to the unit that takes over
half of its fan-out (2.2% of the power), and the tree's buffers form a unit
of their own.

.. list-table:: Standard-cell power of the virus run by kind (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Compact, release 1.4
     - Power recovery
     - Change
   * - registers (7,044)
     - 3.909
     - 3.104
     - -0.806
   * - clock tree buffers
     - 2.364
     - 2.301
     - -0.063
   * - other logic
     - 2.037
     - 2.051
     - +0.014
   * - clock gates (482, then 596)
     - 0.413
     - 0.474
     - +0.061
   * - hold buffers
     - 0.071
     - 0.104
     - +0.033
   * - spare cells
     - 0.036
     - 0.036
     - 0.000
   * - all standard cells
     - 8.831
     - 8.069
     - -0.762

.. list-table:: Power of the virus run by unit, SRAMs without the sign-off adder (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Compact, release 1.4
     - Power recovery
     - Change
   * - twelve banks (SRAM and bank logic)
     - 27.819
     - 27.836
     - +0.017
   * - clock tree
     - 2.364
     - 2.301
     - -0.063
   * - ``u_header``
     - 1.825
     - 1.813
     - -0.011
   * - ``u_merge``
     - 1.436
     - 1.499
     - +0.063
   * - ``u_sched``
     - 0.942
     - 0.950
     - +0.008
   * - ``u_mbist``
     - 0.689
     - 0.072
     - -0.618
   * - ``u_update``
     - 0.436
     - 0.426
     - -0.009
   * - logic shared by several units
     - 0.269
     - 0.283
     - +0.014
   * - ``u_intake``
     - 0.256
     - 0.250
     - -0.005
   * - ``u_ring``
     - 0.199
     - 0.046
     - -0.153
   * - spare cells, ``u_control`` and the reset synchronizers
     - 0.060
     - 0.060
     - 0.000

In the virus run every decision is valid, every header is sent and the
output never stalls, so the pipeline registers load in every cycle and gating
them would save nothing there. The saving lies in registers that see a clock
edge in every cycle but load rarely or never in functional traffic. A scan
flop whose data holds still costs about 0.68 uW at 800 MHz, most of it inside
the cell and on its clock pin, against about 1.0 uW for an idle gate copy.
The merge buffer entries, the bitmap groups, the bank read registers and the
update entry were gated from the start (about 3,780 flops).

Budget by source
~~~~~~~~~~~~~~~~

The candidates, with the budget written before the layout:

.. list-table:: Candidate registers
   :header-rows: 1
   :widths: 36 10 26 28

   * - Registers
     - Flops
     - Loads in the virus run
     - Net saving expected
   * - BIST capture (``state_data``, ``ctx_data``)
     - 648
     - never, BIST is idle
     - about 0.38 mW, less 80 gate copies
   * - core side of the ring (thresholds, CONTROL, context staging, answer)
     - 159
     - never inside the power window
     - about 0.09 mW, less 16 gate copies
   * - header queue, four entries of 139 bits
     - 556
     - never, since ``hdr_ready`` stays high
     - about 0.27 to 0.36 mW

The goal of 44.4 mW asks for 0.54 mW. The BIST and ring gates reach it near
the middle of their estimate (0.47 mW, up to 0.65 mW with their leaf wires).
The queue and the clock tree are margin. Leakage is no source, since every
cell is LVT and all of it is about 0.03 mW.

Clock gates
~~~~~~~~~~~

The power patch adds three gates behind ``ackgen_clock_gate``, each with
``scan_en`` on its test enable, so that every gated register clocks in shift.
Each gate opens in every cycle in which its registers could load, and each
register keeps its own load condition inside the gated block.

.. list-table:: Gates of the power patch
   :header-rows: 1
   :widths: 30 22 26 10 12

   * - Gate
     - Registers
     - Enable
     - Flops
     - Copies
   * - ``u_mbist.u_state_capture_gate``
     - ``state_data``
     - ``state_check_read``
     - 512
     - 64
   * - ``u_mbist.u_ctx_capture_gate``
     - ``ctx_data``
     - ``ctx_check_read``
     - 136
     - 16
   * - ``u_ring.u_regs.u_core_gate``
     - answer, thresholds, CONTROL, context staging
     - ``accept | core_hold``
     - 159
     - 16

Both BIST enables are registers of the read pipeline, a cycle ahead of the
capture. The ring gate needs ``accept | core_hold`` rather than the write
decode. The answer fields load on every accepted request, reads included,
and in a core reset or its hold with a request pending, and the thresholds, CONTROL and
the context staging load their reset values in a core reset. With the write
decode alone an ID read after a core reset would return the last write's
echo and ``cfg_coalesce`` would keep its last value instead of 8. The decode
would also bring the ``ring_clk`` request fields into a gate's latch, which
the crossing scheme does not list. Every term of ``accept | core_hold`` is in
``clk``: ``accept`` comes from the synchronized request, the answer and the
load state, and ``core_hold`` is the core reset or its 32-cycle hold.

The layout copies each gate for every group of at most 10 of its registers
that lie together, as for the older gates, so the 807 new gated flops hang
on 96 gate cells. The gated registers stay on the scan chains, which are
stitched by location as before and stay 16 of 440 to 441 flops.

Proof of the gates
~~~~~~~~~~~~~~~~~~

``make power-proof`` proves the power recovery's RTL equal to release 1.3's,
register for register. ``scripts/gate_enables.py`` writes a copy of each
design in which every clock gate is read as a load enable: the gate is
removed, and each block clocked by its output is clocked by the gate's input
clock and loads only while ``enable | test_enable`` is high. Both designs go
through it, so the older gates are read the same way on both sides. Yosys
then matches the registers by name and proves every one of them with
``equiv_struct``, ``equiv_simple`` and ``equiv_induct``, that is by induction
from equal register states, with ``scan_en`` free, so the proof covers shift
as well. The SRAM macros are cut out: their outputs become shared inputs and
their inputs compared outputs. A register left unmatched or an equivalence left
unproven fails the check. The proof matches 248 registers and proves 13,913
equivalences in about 4 minutes. ``make power-proof-cases`` shows it failing
on the write decode as the ring's enable (159 equivalences unproven: the
answer, threshold, CONTROL and context registers) and on the context capture
gate opened by ``state_check_read`` (the 136 ``ctx_data`` bits, which that
gate misses at addresses 128 to 255). The opposite swap, the state gate
opened by ``ctx_check_read``, is equivalent, because ``state_ce`` implies
``ctx_ce`` and that gate only opens more often. The proof rests on no
reachable state beyond what each register holds, so no bench assertion is
needed.

The proof has limits. Every register is taken as stepping on one clock, so a
block moved to the other clock would not be caught. The gate is read as an
enable sampled at the rising edge, and glitches and crossings into its latch
are left to the timing and crossing checks of the sign-off. Registers are
counted by their public names (248), and memory read registers with
internal names are covered only through the signals behind them.

The gating paths, from each enable to its gate's latch, are read on the
final database in both modes at SS and at FF, one corner and mode to a
session (``make gating-paths``). The new gates have at least +583 ps of setup
(``u_ring.u_regs.u_core_gate``, functional mode at SS) and +84 ps of hold
(``u_mbist.u_ctx_capture_gate`` at FF).

Clock tree trial
~~~~~~~~~~~~~~~~

After the patch about 4,590 of the 7,044 flops hang on gate copies, so the
tree's leaf clustering (at most 24 sinks within 40 um) acts on about 2,450
flops, the 596 gate cells and the twelve SRAM clock pins. One trial widened the leaf
clusters to 40 sinks within 60 um on the same placement. It built 157 leaf
buffers instead of 163 and saved 0.089 mW (44.085 against 44.174 mW), but
the skew at SS grew from 39.1 to 47.7 ps and the setup slack after routing
fell by 8.3 ps. The goal was met without it, so the tree keeps the compact's
settings.

Monitor ring
~~~~~~~~~~~~

The compact passed the monitor check by 138 mW/mm2 (1,416 against a 90th
percentile of 1,278 over 330 places), because the update stage and the
header sit around the keep-out. Gating the BIST cools the spine, where every
comparison place lies. With the two BIST gates and the ring gate the ring reads 1,485
mW/mm2 against a 90th percentile of 1,137 over the same 330 places, denser
than all of them, so the margin grew to 348 mW/mm2.

What was left out
~~~~~~~~~~~~~~~~~

The header queue stays ungated. Its 556 flops lie mostly in the ring around
the keep-out, and gating them would take 154 to 208 mW/mm2 out of the ring.
That would still leave the ring above the bar measured after the first gates,
but the power goal was met without the queue, and the plan lets the queue
gate in only with hot logic moved into the ring to replace its power. No
logic was moved. The clock tree keeps its settings, as above, and no SRAM
clock is gated.

Models
------

The ordering and replay rules between a requester and this responder are a
main job of the block, so they are model-checked. ``make model`` checks two
Murphi models with rumur, each within five minutes. A reference model in
Python, with its own tests, covers the decision table, the sweep step, the
state load, the header bytes and CRC, the registers and the ring words. Each
check of the two Murphi models was
also shown to fail on a copy of the model with the matching rule taken out.

The protocol model runs the responder against one RC requester over two lossy
links. It checks the following.

* The requester gets no ACK or NAK for a PSN that it has not sent.
* The MSN of a header equals the number of messages that end at or before its
  PSN.
* No ACK or NAK covers a READ whose responses were not sent.
* There is one sequence-error NAK for each expected PSN.
* A due NAK or RNR NAK is not replaced before it is sent unless the expected
  PSN has moved.
* The responder does not run ahead of the requester.
* Each state can reach one with no message outstanding.

It leaves out the following.

* PSNs have 3 bits with the half-space rule (ahead for 1 to 3), and the MSN
  counts modulo 4. At most 2 messages and 3 PSNs are outstanding.
* A message is one SEND packet, two SEND packets (ACCEPTED, then LAST) or a
  READ of 2 PSNs. The receive path may give any result to any packet, RNR
  only for SEND packets, and it splits only a 2-PSN READ, whose two decisions
  follow each other with only sweep steps and header builds between them.
* Both links are queues of depth 2 that may lose any word and drop a word when
  full. The requester goes back to its oldest unacknowledged PSN on a timeout
  at any time, on a sequence-error NAK and on an RNR NAK, and the RNR wait is
  not timed. A NAK result ends the connection, and both sides start again once
  the links are empty. That restart can also end a stall, so the liveness
  check is a little weaker than it looks.
* COALESCE is 2 and AGE is 1. Credits and NAK codes are not modelled.
* The header is built at once when its ready bit is taken, so the timing of
  the pipeline is left to the pipeline model.
* The transmit path is assumed to send the responses of a READ ahead of any
  later header of the QP and to carry out a duplicate READ again, as the
  integration notes, section Transmit path, require.

The pipeline model runs the update pipeline, merge buffer, write-back, bank
ports, ready bitmap, header read, sweep and BIST flush cycle by cycle. It
checks the following.

* One QP holds at most one entry, and hold counts equal the updates between A
  and U. An update in flight owns its entry.
* U reads the newest state, and the H1 snapshot is the newest state. H3 uses
  the read data of its own access.
* A pick is made only for a due not yet picked.
* The banks and the merge buffer together hold the newest state, and the
  pending-QP count is exact.
* No header leaves during the march or the init pass.
* An operation waits at A for at most 8 cycles. BIST can clear any stall, so
  this bound is what finds a deadlock.

It leaves out the following.

* There are 2 banks, 3 QPs (0 and 2 in bank 0) and 2 merge buffer entries.
* A state word is reduced to whether it is the newest and whether its count
  is above 0. The decision rules are left to the protocol model, and U keeps
  the word, counts or makes a response due, chosen freely, so a READ that
  clears the count with nothing due is not covered.
* Operations come in bursts of at most 4, and the next burst starts once the
  pipeline and header path are empty. Dirty entries and counts carry over.
* There is no skid buffer or route stage, and H4, the output register and the
  queue are one slot, so one header is in flight at a time. Header reads
  count against the pick credit while in H2 and H3.
* A write-back may go ahead of the pipeline read in any cycle, not only after
  waiting 32. A sweep step may take any free cycle and any QP while the
  pending count is above 0, so the sweep order and ``SWEEP_WAIT`` are not
  checked. S1 and S2 use fixed priority, so fairness is not checked.
* Context banks and context loads are left out. The march takes one cycle
  and the init pass another.
* Allocation takes an invalid entry first, then the lowest clean entry with
  hold 0. The write-back takes the lowest dirty entry. U fills the entry even
  when nothing changes and sets ``dirty`` only on a change.

BIST and context loads were therefore decided rather than checked, as
described in Bank ports.

The models confirmed the rules of the design review and decided a few more,
which the sections above carry: the timing of the free test (Merge buffer),
the stall of A behind a header read (Bank ports), the clear that wins over a
same-cycle set (Scheduler), the bypass as a timing path only (Merge loop) and
the repeated ACK after a snapshot (Header read and build). Two further
results concern the rules of the interface specification.

* The PSN count of a READ is ``code * 32 + credits`` plus one, with ``code``
  as the upper five bits although it lies below ``credits`` in the decision
  word. Bits 47:38 read as one number would put the credits on top.
* An in-order READ stores syndrome 0x40, and this drops a waiting NAK as well
  as a waiting ACK. For example, a NAK result (code 2) at PSN 0 is made due,
  the requester sends the READ at PSN 0 again and it is accepted. If the NAK
  kept its syndrome, it would then be built with PSN 2, which the requester
  has not sent.

Where the interface specification is silent, the reference model decides as
follows, and the RTL does the same: a response that the node builds has bits
63:55 zero, a write to an unknown address is answered with data 0 and
``error`` 1, a read of CTX_LOAD returns 0 with no error, and STATUS bit 0
equals CONTROL bit 0 while no BIST or init pass runs.
