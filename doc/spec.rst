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

A decision enters a two-entry skid buffer at the west edge, is routed to its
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
       spine
   * - t2
     - A
     - merge buffer lookup and allocation, hold count raised, state bank
       port request, macro inputs driven on a miss (the macro captures them
       at the end of t2)
   * - t3
     - R
     - macro read, ``rd_out`` registered beside the macro, the merge entry
       read by index and registered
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
       QP masked from S1 in this cycle
   * - t7
     - H1
     - merge buffer lookup, context bank inputs driven, state bank inputs
       driven on a miss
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
order or duplicate, within half the PSN space), adds one or the PSN count of a
READ, updates the MSN, count, age, syndrome and ``nak_sent``, decides whether
a response is due, and writes the entry. The rules are those of the interface
specification, section Decision rules.

The three sources cover any spacing of operations on one QP. Two operations
one cycle apart meet in the bypass, because the second reads the entry at R in
the same cycle in which the first writes it at U. Two or more cycles apart,
the entry is already filled when R reads it. A decision that follows a miss
one cycle later hits the entry that the miss allocated. It reads no bank and
takes the bypass at U. The loop (source select, 24-bit compare and add, count
and syndrome select, entry write) must fit 900 ps at the slow corner with OCV,
and the first placement must show that.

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
* The header lookup at H1 hits only a filled entry. On a miss, the state bank
  holds the newest state, since an entry is clean before it can be given to
  another QP.
* One dirty entry is written back a cycle, to a bank whose port is free. The
  write-back clears ``dirty`` at the end of that cycle, unless U writes the
  same entry in the same cycle, in which case the entry stays dirty.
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
down. With two banks alternating, each bank gets a new QP every other cycle,
which its port can just serve, and that is why full rate needs decisions
spread over at least two banks. With 32 entries we absorb a burst of about
twenty new QPs in one bank before the intake sees it. The depth is the main
lever on the cell count. The first synthesis at 16 entries gave 27,698 cells,
far below the plan's estimate of 50,000, and 32 entries gave 32,010, so the
depth is set to 32, the end of the range nearest that estimate. The cells are
counted by unit in the run record of the first synthesis.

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
bank port is taken by a header read waits at A for that cycle. A write-back
that has waited 32 cycles goes ahead of the pipeline read once, so a stream of
decisions to one bank can't starve it. A ring write waits for a cycle in which
no header reads its context bank. The init pass after a reset or BIST writes
all eight state banks in parallel, one row a cycle, for 128 cycles.

Scheduler
---------

The ready bitmap holds 1,024 bits in eight groups of 128. Bit q is in group
q[2:0] at index q[9:3], and the groups follow the state banks. In S1 the
rotating priority encoder of each group finds its next ready bit, and the
results are registered. In S2 a rotating pick chooses one group, registers the
QP, and clears its bit. The encoder of a group searches with its current
candidate masked out, so the QP that S2 takes in a cycle is not offered again
by the S1 result loaded in that cycle. Without the mask, a lone ready QP would
be registered again by S1 before its bit is cleared and picked twice. When U
sets a bit in the same cycle in which S2 clears it, the bit ends clear. This
is safe because the header read of the pick comes after that update and
includes it.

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

Only 96 of the 128 bits under the CRC can change: P_Key, destination QPN, PSN,
syndrome and MSN. The opcode, the other constant BTH bytes and the masked byte
4 fold into the seed, and the CRC is a fixed XOR matrix plus a constant. The
CRC is linear, so we split it by field rather than by tree level. The PSN of
an ACK needs a 24-bit decrement (see the interface specification, section
Header word), which follows the eight-bank mux in H3. The other 72 bits go
straight from the mux into their part of the matrix (each output bit XORs
about 36 of them, six levels of two-input XOR), in parallel with the
decrement. H4 XORs the share of the 24 PSN bits into the H3 result, about five
levels.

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
during a ring transaction ends it with an error response.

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
We expect about 5,000 flops, or about 310 a chain, and the balance then allows
a difference of about 15 flops. The ASAP7 scan flop has only an inverted
output. The data inverts at each stage of a chain, and the scan order records
the polarity at each position.

A lockup latch (DLLx1) sits wherever a chain passes between the ``clk`` and
``ring_clk`` domains, and the ``ring_clk`` flops are kept together at a chain
end. No chain ends on the first stage of a synchronizer. Clock gates take
``scan_en`` on their test enable, and ``scan_en`` gets a buffer tree. The SRAM
read data is 0 in test mode, and no chain captures an unknown value. A shift
simulation flushes all chains of the final netlist.

Floorplan
---------

The die is about 176 x 126 um. Starting utilization is the area of the
standard cells (scan flops and taps included) and macros at the start of
placement, over the core area less the keep-out, and it is 53%. At about 0.14
um\ :sup:`2` a cell (a scan flop is 0.36, most gates 0.04 to 0.13), 50,000
cells are about 7,000 um\ :sup:`2`. The eight state banks add 2,890
um\ :sup:`2` and the four context banks 1,500, for about 11,400 in all. At 53%
that needs 21,500 um\ :sup:`2`, plus 576 for the keep-out, and a 1.4:1
rectangle of 22,100 um\ :sup:`2` is 176 x 126 um. The final outline follows
from the cell area measured at the first synthesis. The core margin is small
and is left out of this estimate.

.. code-block:: text

                north: clk rst_n scan_en test_mode scan_in scan_out
        +-----------------------------------------------------------+
        |        |S0|             |S4|   sched   +------+          |
        |        |  |   spine:    |  |   and     |  KO  |  header  |
     W  | intake |S1|   route, A, |S5|   encoders+------+  and CRC | E
   dec_*|        |  |   U, merge  |S6|                     output  | hdr_*
        |        |S2|   buffer,   |  |    C0 C1 C2 C3              |
        |        |S3|   header    |S7|    ring node, crossing,     |
        |        |  |   read, mux |  |    registers, BIST          |
        +-----------------------------------------------------------+
                south: ring_clk ring_rst_n ring_in_* ring_out_*

The state banks stand in two columns of four, abutting, with the west column
mirrored so that the pins of both columns (which the macros have on one edge
only) face a central spine. A column is 16.72 um wide and 86.4 um tall. The
spine holds the route and A stages, U, the merge buffer, the header read and
the eight-bank mux. The read data of each bank then travels about the same
short distance, and the merge loop stays inside the spine. With each column
centred between two bump columns (see Power grid and IR drop), the spine is
about 23 um wide and 126 um tall, about 2,900 um\ :sup:`2`, which holds the
12,000 or so cells of those stages at about 60% local density. The columns can
move within their gaps between bump columns, and their final position is set
at the first placement from the congestion in the spine.

The scheduler sits just east of the east column, and the header and CRC
builder beside the east edge. The context banks stand east of the spine and
south of the scheduler, with their pins facing east toward the header builder
and room on each pin side for the hold cells and read-data register. The ring
node, crossing, registers and BIST take the south-east corner near the ring
pins.

The 24 x 24 um keep-out for the voltage and thermal monitor of the chip lies
between the scheduler and the header builder, where the encoders and CRC trees
surround it. It is a placement blockage with routing blocked on M1 to M7, and
the power grid below M8 stops at its edge as well. Its position is set by the
bump grid. A 40 um bump cell with 16 um pads at its corners leaves a gap of 24
um between pads (8 + 24 + 8 = 40 um). The keep-out is centred in one bump cell
and clears the four pads around it. For example, on a 176 x 126 um die with
the 4 x 3 bump array centred, the bumps are at x = 28, 68, 108 and 148 um and
y = 23, 63 and 103 um, and the keep-out is centred at (128, 83), 40 um east
and 20 um north of the die centre.

Port pins sit in bit order, centred on their edges. East and west pins are on
M4 and north and south pins on M5.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 68 20

   * - Edge
     - Ports
     - Pins
   * - west
     - decision link
     - 50
   * - east
     - header link
     - 172
   * - south
     - ``ring_clk``, ``ring_rst_n``, both ring links
     - 134
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 36

Power grid and IR drop
----------------------

.. list-table:: Power grid
   :header-rows: 1
   :widths: 18 82

   * - Layers
     - Use
   * - M1, M2
     - standard-cell rails
   * - M5, M6, M7
     - straps at a pitch that IR sets, sparse over the routes from the intake
       to the spine, M5 full over the SRAMs
   * - M8, M9
     - a wide mesh, power only
   * - bumps
     - 40 um grid, VDD and VSS in a checkerboard, 16 um pads given to sign-off
       as feed points on the M9 straps under them, none over the keep-out

The SRAMs take their supply only through V4 from M5 to their M4 pins, and M5
stays full over each macro. Over a macro M6 is the only horizontal routing
layer, and thinning M5 or M7 there would free nothing. Signals are routed on
M2 to M7, and a denser grid everywhere would take tracks that the bank router
needs, so the extra metal goes only where the IR map asks for it.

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
   * - logic and clock in the virus run (estimate)
     - 20 mW
   * - at 1.25 times
     - 70 mW, 100 mA per rail at 0.7 V
   * - average bump (six per rail)
     - 17 mA
   * - bump that feeds the west bank column
     - about 28 mA
   * - drop allowed at 1.25 times
     - 21 mV

The average bump is the wrong basis. In a 4 x 3 checkerboard, one rail has a
single bump in the west edge column, and that bump feeds the four SRAMs of the
west column and the intake. At 28 mA and 21 mV, the effective resistance from
that bump to the worst point of its region must stay under about 0.75 ohm,
where the average bump would allow 1.26 ohm. The grid is therefore sized for
the worst bump region, with the current of each SRAM placed at its macro, and
the bank columns stand between bump columns, not at the die edge. Static IR is
run on the grid of the floorplan with the real feed points before the strap
pitch is fixed.

The hot spots are the encoders, the CRC trees and the clock root buffers. They
get local M5 to M7 straps and via stacks, and the root buffers are spread out
rather than clustered. The virus run is analysed on the plain grid and on the
reinforced one, and both IR maps are handed over.

Clock tree
----------

``clk`` enters on the north edge above the spine. Its root buffers are spread,
and the tree is built with a skew bound. The SRAM clock pins hang on the
register tree rather than on a separate macro tree. The launching flops and
the macros they drive are then balanced, which keeps hold repair at the SRAM
pins to the cells counted above. ``ring_clk`` enters on the south edge and
feeds only the ring node and its side of the crossing.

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
less the common part of the tree. We expect about 300 ps with the clock wires
on M5. A script of the project measures both figures.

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
   * - A stage, lookup to SRAM input pins, hold cells included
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
10 ns period, which leaves about 5.5 ns. The ring budget is easy to meet, and
the skid buffer and output register are placed at their edges to meet the
other two.

The two clocks are asynchronous, and a path between them has no meaningful
setup check. Each such path goes through the handshake crossing or a
synchronizer, and each is bounded to one core period with the clock latencies
ignored and has no hold check. The receiving side sees a request at least two
of its cycles after it was raised, and its shortest cycle is one core period,
so data that settle within that bound are stable when used.

A flat block
------------

ACKGEN is one flat level. The top module and the sign-off level are both named
``ackgen``, and it has no hardened partitions. At about 50,000 cells a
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
