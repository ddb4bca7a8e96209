Murau-ACKGEN design review
==========================

The plan was reviewed against the requirements alone, in three independent
passes, on ordinary operation, on limits, errors and mode changes, and on the
budgets. Each finding below comes with the case that fails, worked through
the plan, and the fix that the specification now carries. The interface
specification then had a second review, and its six cases follow in a second
table. The protocol and pipeline models, and the changes that the RTL and the
layout needed later, gave the third. The plans of the functional ECO of
release 1.1, the 1 GHz grade, the metal-only ECO on the grade, the compact
outline and the power recovery had reviews of their own, in the last five
tables.

Bench runs are named by their ``+test=`` argument, with the part of the run in
parentheses. ``make model`` runs the protocol and pipeline models.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A lone ready QP is picked twice. One decision for QP 5 with
       ``ack_req`` set and nothing else pending: U sets bit 5 at t4, S1
       registers it at t5, and S2 picks it at t6 and clears it at the end of
       t6. S1 has registered it again in t6, S2 picks it again at t7, and a
       second identical header (or a second sequence-error NAK) leaves. The
       virus run hides this, because its ready bits do not stand alone.
     - serious
     - The pick of S2 is masked from S1 in the same cycle.
     - ``+test=directed`` (lone decision in each bank), ``+test=latency``,
       ``make model``
   * - 2
     - A pending NAK or RNR NAK is overwritten. QP expects 100, and a NAK
       result at 100 makes its syndrome due without advancing the PSN. The
       packet at 101 arrives one cycle later, is ahead, and its sequence-error
       NAK replaces the syndrome before H1 reads it. The NAK code or RNR
       timer is lost.
     - serious
     - RNR and NAK results set ``nak_sent`` as well, so a later packet ahead
       of the expected PSN changes nothing until the retried PSN arrives.
     - ``+test=directed`` (NAK or RNR, then the next PSN a cycle later),
       ``make model``
   * - 3
     - A merge buffer entry is given to a second QP while an update to it is
       in flight. A clean entry of QP 5 is hit at A by one decision, and a
       decision for QP 13 misses in the next cycle and takes the same entry.
       The first decision then writes the state of QP 5 under the tag of QP 13.
       Seventeen back-to-back misses to one bank also retag an entry that has
       been allocated and not yet written. A PSN advance is lost, and a false
       sequence-error NAK follows.
     - serious
     - An entry is free only when it is clean and no operation between A and
       U holds it. The hold count is raised at A and lowered at U.
     - ``+test=directed`` (more than ``MERGE_DEPTH`` back-to-back misses to
       one bank, hit then miss), ``+test=random``, ``make model``
   * - 4
     - An RDMA READ uses several PSNs, but the plan advanced the expected PSN
       by one. After a READ at 100 for four response packets, a SEND at 104
       with ``ack_req`` looks ahead of 101. A NAK for 101 goes out, and the
       responder drops every later request until the requester times out.
     - serious
     - A READ kind carries its PSN count less one in the code and credits
       fields (1 to 1,024 PSNs), and U adds the count.
     - ``+test=directed`` (READ then SEND, split READ), ``+test=random``,
       ``make model``
   * - 5
     - Address registers beside the macros would add a cycle to each SRAM
       access. The read data is then registered at t4, U moves to t5, and
       ``hdr_valid`` rises at t13, which is the whole limit and leaves no room
       for a wire stage.
     - minor
     - The A and H1 stages drive the macro inputs directly through the hold
       cells, and the macro input capture is the stage register.
     - ``+test=latency`` (11 cycles expected, 13 at most)
   * - 6
     - BIST started in mid-traffic sends ACKs with erased context and leaves
       stale state. The context read in H1 waits out the march and reads
       zeros, so waiting ACKs go to QPN 0 at destination 0. Dirty merge
       entries are written over the init pass, and the pending-QP counter
       stays above zero, and the sweep keeps taking one cycle in 65 (984.6
       decisions per kcycle).
     - serious
     - BIST start first flushes the core as a core reset does, no header
       leaves while BIST runs, and the init pass follows the march.
     - ``+test=bist`` (BIST in mid-traffic, then the contexts reloaded and
       traffic and rate checked, and ready bits held in every bitmap group
       through a BIST start), ``+test=reset_core`` (the same ready bits
       through a core reset)
   * - 7
     - A port accepts a transfer at the first edge of its reset. ``rst_n``
       falls 0.3 ns after an edge. ``dec_ready`` is a register with a
       synchronous reset, so at the next edge it is still high, and a decision
       is taken while the skid buffer is being cleared. ``ring_in_ready``
       behaves the same, and the lost word may belong to another node.
     - serious
     - ``dec_ready``, ``hdr_valid``, ``ring_in_ready`` and ``ring_out_valid``
       are also gated by the synchronized reset of their domain.
     - ``+test=reset_core`` and ``+test=reset_ring`` (each reset asserted in
       mid-traffic at several phases, an access in the first cycle after it),
       with a bench assertion that no handshake completes in reset
   * - 8
     - A core reset corrupts a response that is crossing to the ring. The core
       raises a read response, the first synchronizer stage on the ring side
       samples it, and the core reset then clears the response data. The ring
       side completes the transaction with 0.
     - serious
     - The reset of one side does not clear the crossing registers in the
       middle of a transfer, and a core reset during a ring transaction ends
       it with an error status.
     - ``+test=reset_during_ring`` (a core reset in each phase of a ring
       read and write)
   * - 9
     - The IR split was sized for the average bump. With a 4 x 3 bump array,
       one rail has a single bump in the west edge column. That bump feeds the
       west bank column and carries about 28 mA at 1.25 times the power, not
       17 mA, so its region alone reaches about 2.9% against 2.4%, and the
       SRAMs there are fed only through V4 from M5.
     - serious
     - The grid is sized from the worst bump region with the SRAM currents at
       their macros. M5 stays full over the SRAMs, the bank columns stand
       between bump columns, and static IR runs on the first floorplan with
       the real feed points.
     - static IR at the power grid stage of the flow, the sign-off IR check
       on the ``+test=virus`` activity, and both IR maps
   * - 10
     - SRAM power would be counted twice. The fakeram Liberty already charges
       2.28 mW a macro with the clock running. Adding 3 mW on top reads 83 mW
       at the power of the workload instead of 56 mW, about 3.6% of drop on a
       grid sized for 2.4%.
     - serious
     - The limits add 0.72 mW a macro, so that each SRAM counts 3 mW, and the
       SRAM clocks are not gated.
     - the sign-off power and IR checks, and ``make check-sram-power``, which
       checks that each SRAM reads at least 3 mW in the power report
   * - 11
     - The hold cells at the SRAM pins were miscounted, and the planned cell
       does not hold enough. There are 760 macro inputs, not 900. Three BUFx2
       cells do not cover the 50 ps of SRAM hold plus 10 ps of uncertainty at
       the fast corner once there is any skew.
     - minor
     - The HB1xp67 to HB4xp67 delay cells are freed for hold repair, and about
       2,300 of them are budgeted.
     - hold at the fast corner in the sign-off timing check, and the cell
       count at the first layout

The review also checked the following and found them sound: the 11-cycle
latency count, merge loop forwarding for one QP at one, two and three cycles
apart, the steady state of the virus run at one decision and one header a
cycle with all header reads hitting the merge buffer, the port budgets
(715 ps, 590 ps, 5.5 ns), the macro sizes and pin edges, the 1.4:1 outline,
the lockup latch type, and the arithmetic of the 2.4% IR limit.

Review of the interface specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A waiting ACK absorbs a later READ. An ACK for a SEND at 100 is due but
       not yet built when an in-order READ at 101 for four PSNs arrives. The
       expected PSN becomes 105, and the header, read later, acknowledges PSN
       104. The requester sees the READ acknowledged before any of its
       responses has been sent.
     - serious
     - An in-order READ stores syndrome 0x40, so the waiting ACK is dropped
       at the header. The READ responses carry their own AETH and acknowledge
       the earlier packets. A duplicate READ makes nothing due.
     - ``+test=directed`` (READ then SEND, with an ACK waiting),
       ``+test=random``, ``make model``
   * - 2
     - NAK and RNR results take effect without a PSN check. QP expects 100,
       and the receive path gives a NAK result for a retried packet at 98.
       The NAK goes out with PSN 100, and the requester is told that a packet
       failed which the responder did not refuse.
     - serious
     - RNR and NAK results apply only at the expected PSN. Ahead of it they
       follow the sequence-error rule, and behind it the duplicate rule.
     - ``+test=directed`` (NAK and RNR ahead of and behind the expected
       PSN), ``make model``
   * - 3
     - An asynchronous reset assertion reaches the synchronous resets. The
       synchronizer output falls at an arbitrary time in the cycle and
       reaches thousands of synchronous reset inputs through an untimed path.
       Some registers take the reset one edge later than others, and for a
       cycle the state is no defined state (for example, merge entries cleared
       while their hold counts are not).
     - serious
     - Both edges of each reset are synchronized through two plain flops, and
       the ports close from the second edge.
     - ``+test=reset_core``, ``+test=reset_ring``, the sign-off crossing
       check
   * - 4
     - A split READ cannot mark its last part. The receive path splits a READ
       of 2,000 PSNs into decisions of 1,024 and 976 PSNs. With one READ
       kind, the MSN advances either once for each part or not at all, and the
       requester completes the wrong work requests.
     - serious
     - Kind 5 (READ_LAST) ends the READ message and advances the MSN, and
       kind 2 (READ) does not.
     - ``+test=directed`` (split READ), ``make model``
   * - 5
     - A duplicate after a NAK erases or repeats it. QP expects 100, and a
       packet at 102 makes a sequence-error NAK due. A duplicate at 98 then
       makes a response due as well. If it writes the ACK syndrome before the
       header is built, the NAK is lost and the gap shows only when the
       requester times out. If it keeps the stored syndrome, a second NAK
       leaves for the same sequence error.
     - serious
     - While ``nak_sent`` is set, a duplicate changes nothing.
     - ``+test=directed`` (duplicate after a NAK), ``make model``
   * - 6
     - BIST start withdraws an offered header. ``hdr_valid`` is high and
       ``hdr_ready`` is held low when BIST starts, and the flush clears the
       output register. ``hdr_valid`` falls before the header is taken, which
       breaks the valid and ready rule of the link.
     - serious
     - The offered header is held until it is taken, and the pipeline is
       cleared after that.
     - ``+test=bist`` (BIST while a header is held at the port)

Models and later changes
------------------------

The first ten rows come from the protocol and pipeline models and from the
reference model. The rest come from changes that the RTL and the layout
needed after the first placement, which were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The free test of the merge buffer sees the hold count that U lowers in
       the same cycle. With two entries, misses for QPs 0, 2 and 1 come on
       consecutive cycles, the first one counting. The third allocation takes
       the entry of QP 0 in the cycle in which U writes it, and the count of
       QP 0 is lost.
     - serious
     - The free test uses the hold count and ``dirty`` as they stand at the
       start of the cycle, as the RTL does.
     - ``make model``, ``+test=directed`` (merge buffer full of dirty
       entries, three back-to-back misses to one bank, the first counting,
       the third waiting at A)
   * - 2
     - A header read and a pipeline read meet on one bank. QP 0 is due, and
       its entry is written back and taken by QP 1. In one cycle H1 reads
       QP 0 from bank 0 and a decision for QP 0 misses at A on bank 0. If
       both used the port, H3 would build the header from the pipeline's read
       data. The design gave the header priority, but the interface named
       only a full merge buffer as a reason for ``dec_ready`` to fall.
     - minor
     - A waits a cycle, as it also does behind a write-back that has waited
       32 cycles. The interface specification lists both stalls.
     - ``make model``, ``+test=directed`` (``hdr_ready`` low, QP 8
       due, ``MERGE_DEPTH`` + 1 other QPs, then decisions for QP 8 and
       another QP of bank 0 over a range of offsets), ``+test=random``
   * - 3
     - A set of a ready bit wins over the clear of a pick in the same cycle.
       The header already picked reads the update at H1, and a second header
       follows for the same due.
     - serious
     - The clear wins.
     - ``make model``, ``+test=directed`` (lone decision in each bank)
   * - 4
     - An in-order READ that kept the stored syndrome would send a NAK for a
       PSN never sent. A NAK result (code 2) at PSN 0 is made due, the
       requester sends the READ at 0 again and it is accepted, and the waiting
       NAK is then built with PSN 2.
     - serious
     - None needed. The in-order READ already stores syndrome 0x40, which
       drops a waiting NAK as well as a waiting ACK, and the specification
       now says so.
     - ``make model``, ``+test=directed`` (NAK at 100, READ_LAST at
       100 for 2 PSNs, then a SEND at 102 with ``ack_req``)
   * - 5
     - The interface gave the READ count as bits 47:38 with ``code`` high, but
       ``code`` is bits 42:38. Read as one number, a READ of 40 PSNs
       (``code`` 1, ``credits`` 7) would count 226.
     - serious
     - The interface specification gives the count less one as ``code * 32
       + credits``, with that example.
     - the reference model tests, ``+test=directed`` (READ of 1,024 PSNs)
   * - 6
     - The responses of a READ leave after a later header of the same QP. A
       READ at PSN 0 for 2 PSNs is accepted, a SEND at 2 gets an RNR result,
       and the RNR NAK for PSN 2 reaches the requester before the READ data.
       An ACK for a later SEND with ``ack_req`` does the same. The 0x40 rule
       cannot help, because the later header is due for its own reason.
     - serious
     - None in the block. The transmit path must send the responses of a
       READ ahead of any later header of the QP, as the integration notes
       require.
     - ``make model``, which assumes that order, and the chip's test of the
       transmit path
   * - 7
     - A lost READ response is never repaired. The requester sends the READ
       again, the duplicate makes nothing due in the block, also while
       ``nak_sent`` is 1, and if the transmit path ignored it too, the
       message could never complete.
     - serious
     - None in the block. The transmit path must carry out a duplicate READ
       again, as the integration notes require.
     - ``make model`` (liveness)
   * - 8
     - A CTX_LOAD written while BIST runs would have its state load
       overwritten by the init pass, and the QP would run from the idle state
       with a loaded context. A load held back until CONTROL bit 0 is set
       would make contexts impossible to load with the link closed.
     - serious
     - The load waits until the init pass has ended and enters whatever
       CONTROL bit 0 says. BIST start is itself a ring request, so it never
       meets a load half done.
     - ``+test=bist`` (a CTX_LOAD written during BIST), not
       model-checked
   * - 9
     - A header does not clear the count. A sequence-error NAK is due, the
       in-order packet then arrives without ``ack_req``, the header carries
       an ACK for that PSN, and after AGE sweep steps a second ACK for the
       same PSN leaves.
     - none
     - None. The requester drops a repeated ACK, and the scoreboard must
       accept it.
     - ``+test=directed`` (packet at 102, then 100 without
       ``ack_req``, expecting two ACKs for PSN 100)
   * - 10
     - The U bypass looked necessary for two operations on one QP a cycle
       apart.
     - none
     - None. The pipeline model gives the same results without it, so it is
       a timing path only. Both sources must give the same value, and no
       bench run can tell them apart.
     - ``make model``
   * - 11
     - A pick waits in the pick register while ``hdr_ready`` is low, and a
       later decision for the same QP makes a response due and sets its bit
       again. The header of the waiting pick already includes that update,
       and a second header with the same state follows.
     - minor
     - A set for the QP in the pick register is dropped. The pipeline model
       lets the set stand, which the interface allows.
     - ``+test=directed`` (a second due for the waiting QP with
       ``hdr_ready`` low, expecting one header)
   * - 12
     - A context write starves. Headers for QPs of one context bank (QPs 0,
       4, 8 and so on) are due back to back, and a header read takes that
       bank every cycle. The context write of a CTX_LOAD never gets the port,
       and the ring request is never answered.
     - serious
     - After 32 cycles of waiting, control stops new picks until the write
       has gone.
     - ``+test=ring`` (a CTX_LOAD under headers for one context
       bank, against the bounds in the interface specification, section
       Registers)
   * - 13
     - The merge loop, the A stage and H3 were over their budgets at the first
       placement.
     - serious
     - The tags are compared a cycle early into registered match vectors, the
       expected PSN add moved from U to R, and the header got a select per
       byte lane and a borrow chain for the PSN decrement. Outputs stay the
       same in every cycle.
     - the sign-off timing check at the slow corner, ``+test=random``
   * - 14
     - With the tags compared a cycle early, a decision for QP 5 misses and
       allocates entry 3 at A in the cycle in which the route stage loads a
       second decision for QP 5. The match vector, formed from the old tags,
       misses entry 3, and the second decision allocates another entry for
       QP 5.
     - serious
     - An entry allocated in that cycle is matched against the QP that it
       takes. The header lookup does the same, and an entry that U writes in
       S2 counts as filled at H1.
     - ``+test=directed`` (same QP one to four cycles apart),
       ``+test=random``
   * - 15
     - Abutting state banks short. The access wire of the top pin of a bank
       reaches 72 nm past the macro edge and touches the M4 supply rail of
       the bank above.
     - serious
     - The banks of a column stand 0.192 um apart.
     - the sign-off DRC and LVS checks
   * - 16
     - Held at the east edge, the header builder overflowed the global routes
       out of the spine, because its lookup reads every merge buffer entry
       there.
     - serious
     - Only the scheduler is held beside the keep-out, and the header is
       placed freely.
     - the global routing of every run
   * - 17
     - Clock gates with buffers behind them reach their clock pins about
       100 ps ahead of their registers, which alone breaks the skew limit of
       80 ps. A separate SRAM tree would clock the macros well ahead of the
       registers and leave the gap to hold repair at every macro input.
     - serious
     - Each clock gate is copied for every group of at most 10 of its
       registers, and each SRAM clock pin hangs on its own copy of a leaf
       buffer of typical depth.
     - ``make check-clock`` at both corners
   * - 18
     - The monitor sits in cool logic. In the virus run the scheduler's
       encoders, which the plan held beside the keep-out, take 0.2 of the
       8.8 mW of the standard cells, and the ring of 12 um around the
       keep-out held 507 mW/mm2 against a median tile of 553. The scan swap
       also rebuilt every flop outside its placement group, so no register
       of a region stayed in it.
     - serious
     - The header unit, the hottest logic at about 1.7 W/mm2, is held
       around the keep-out in place of the scheduler. Swapped flops keep
       their group, and the clock cells of a region's registers join it
       after the tree. The header's lookup is then 20 um nearer the spine
       than in the floorplan of finding 16, and the global routes do not
       overflow.
     - ``make check-monitor-ring``, the global routing of every run
   * - 19
     - The IR hot spots are not where the plan put them. Both worst points
       lay in the channels beside the context banks, where the current of an
       8.9 um bank crowds through the V6 cuts of at most one M7 pair of the
       core grid, and the straps over the encoder and CRC tiles lowered the
       worst drop by 0.1 mV.
     - minor
     - M7 straps at 2.7 um over every bank and M6 at 1.8 um over the
       context banks, with via stacks to M8, and straps in the tiles that
       the flow's own drop map names.
     - the sign-off IR check on both grids, ``make ir-compare``

Review of the functional ECO plan
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - No edit point meets both a 60-cell bound and the setup bound. With
       ``credit_invalid`` set, an ACK with syndrome 0x05 must leave as 0x1F
       with the CRC of 0x1F. The credit bits reach all 32 CRC bits in the H3
       tree, so forcing ``h4_fields.syndrome`` alone sends a wrong CRC, a
       CRC correction after H4 costs about 62 cells, and forcing at the tree
       inputs adds 40 to 60 ps on H3 paths whose slack was never recorded.
     - serious
     - The slack from the credit bits to ``h4_crc_first`` and
       ``h4_fields.syndrome`` was measured on the release database first
       (+378.3 and +439.4 ps at SS), so the bits are forced where the bank
       mux ends, the RTL patch forces them at the same point, and field and
       CRC change in H3 together. The cell bound is 100.
     - the ECO record's slack before and after, sign-off ``equiv`` and
       ``rtl`` on the ECO, ``+test=credit`` (the bit switched while headers
       are in H3 and H4)
   * - 21
     - The new scan flop's shift paths miss the hold goal. The worst hold
       paths are already scan hops between leaves at +10.2 to +11.7 ps. A new
       flop stitched across leaves can land near +8 ps, and one stitched by
       location beside the ring node lands in the ``ring_clk`` part of chain
       0, about 60 ps short at FF.
     - serious
     - The flop goes into the ``clk`` part of a 439-flop chain, between two
       flops of its own clock leaf, and a new path below +15 ps at FF on
       the flow's extraction gets a delay cell as a new cell.
     - sign-off hold at FF in both modes on the ECO, ``make check-scan`` and
       the flush on the ECO layout
   * - 22
     - A resized start cell moves. Upsizing a CRC gate from XOR2xp5 to XOR2x2
       needs two more sites, and where a locked cell holds them, legalization
       moves the resized cell, which breaks frozen placement.
     - minor
     - No start cell is resized or moved. Every new cell takes the place of
       fill cells only, and a gate that needs strength gets a buffer as a
       new cell.
     - sign-off ``frozen`` and the ``cells_moved`` goal

Review of the 1 GHz grade plan
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Port budgets scaled with the period loosen the chip's interface
       delays. Taken as 400 ps in and 500 ps out, a layout closed to 565 ps
       from pin to skid buffer and 465 ps from register to pin misses by up
       to 100 ps on ``dec_data`` and 125 ps on ``hdr_data`` once the chip
       keeps its own 500 and 625 ps.
     - serious
     - The grade keeps 500 ps in and 625 ps out, which leaves 465 ps from
       pin to skid buffer and 340 ps from register to pin. The skid
       buffer's words are held at the west edge, and the output register
       stays in the header region beside the east pins.
     - sign-off port slack at SS in the functional mode on the grade, and
       ``make handoff-check`` (the grade's timing models against flat
       timing at the ports)
   * - 16
     - A spare flop with its clock on a tie cell is an unclocked register,
       so sign-off ``constrained`` fails, and so does CI's check for
       unconstrained endpoints.
     - serious
     - Each spare flop's clock pin is on ``clk`` before the tree is built,
       with D, SI and SE tied low, so the tree builder hangs it on a leaf
       and balances it with the other sinks.
     - sign-off ``constrained`` and ``clocks`` on the grade, and the
       project's clock check, whose skew covers every sink with the spares
       counted apart
   * - 17
     - The hold goal was neither locked nor within the flow's reach. The
       release repairs hold to a 15 ps margin and lands at +10.6 ps at
       sign-off, 4.4 ps short of +15, and a goal outside the lock could be
       dropped.
     - minor
     - ``hold_slack_ns`` of at least 0.015 is a locked goal of the grade.
       The grade repairs hold to 25 ps in the flow and to 15 ps on its
       own extraction after routing.
     - sign-off ``goals`` and hold at FF in both modes on the grade
   * - 18
     - The spare group named a mux cell, which the kit's Liberty does not
       have.
     - minor
     - An AO22 with an inverter on its select serves as the mux.
     - the hand-off's spare-cell list, read back against the final
       database by ``make handoff-check``
   * - 19
     - The worst-path arithmetic was mislabelled and its window too wide.
       +179.1 ps at 1,250 ps is 1,070.9 ps with the uncertainty, so the
       path must gain 71 ps. A window of 250 ps from the worst path took in
       paths at +429 ps, which meet 1 GHz with +179 ps and would have
       spent SLVT share, leakage and hold for nothing.
     - minor
     - Only endpoints under +250 ps at release 1.0 must gain, and the rest
       get no SLVT of their own.
     - the grade's closure record: the table of endpoints under +250 ps at
       release 1.0 with their slack at 1 GHz, and the SLVT share

Review of the metal-only ECO plan on the 1 GHz grade
----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - CRC inversions between the output register and the pins miss the
       port budget. Only two groups lie on that path, with 8 XOR-capable
       cells of the 23 needed, and an XOR2 80 um from its pin takes about
       106 ps against 90.5 ps of register-to-pin slack.
     - serious
     - The inversions go on the finished CRC in H4, or on one input of a
       gate of its XOR tree that reaches that bit alone, ahead of the queue
       and the output register. MigReq travels with its header in spare
       flops. Each inversion is kept only where the start's slack at SS
       leaves at least 110 ps after an estimate of the gate and the wire.
     - sign-off port slack and setup at SS on the ECO, the ECO record's
       timing of the new paths
   * - 21
     - A load mux with an inverter on the ``hdr_ready`` path breaks the
       setup goal. The path has about +53 ps against a goal of +47.3 ps.
     - serious
     - The queue and output registers use plain clock leaves, so no flop
       can move to a gated clock. Each new flop's mux taps its select once,
       from a buffer or inverter of size 4 or more with the most slack, and
       makes the complement with an inverter of its own group, which delays
       only the new flop's path. Two earlier layouts that tapped both
       polarities from the nearest copies left +12.2 ps on an existing queue
       path (behind an OR3) and +19.2 ps on the worst output register path
       on the flow's extraction, where the start has +50.2 ps.
     - sign-off setup at SS and the ECO's setup goal, the ECO record's
       timing before and after
   * - 22
     - The flop count was two where the structure needs six.
     - minor
     - Six flops: ``mig_req`` beside the CONTROL registers, four queue flops
       and the output flop around the header region, each joined to a chain.
     - the ECO record's table of cells against groups, ``make check-scan``
       and the flush on the ECO layout
   * - 23
     - Two figures were misquoted (324 logic gates and 36 tie cells, not 360
       gates, and +52.7 ps as the flow's extraction of ``hdr_ready``).
     - minor
     - Both corrected in the plan of cells against groups.
     - the hand-off's spare-cell list
   * - 24
     - The project's own spare and scan checks would fail on the ECO layout,
       since they expect every spare input tied, every output open and every
       spare flop off the chains.
     - minor
     - The checks take the used spares from the ECO's list, judge them as
       logic (wired, on a chain) and the rest as spares. Each was seen to
       fail on a bad input: a listed spare still tied, a listed flop off the
       chains, an unlisted spare flop on a chain, a name that is no spare.
     - ``make check-cases`` and ``make check-scan-cases``, and the spare,
       scan and hand-off checks on the ECO layout

Review of the compact outline plan
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The monitor-ring check has no place to compare with. In 151.20 x
       108.00 um with a 26 um spine, the only rings at least 36 um from the
       keep-out lie over the spine, and they cover 882 of their
       1,728 um\ :sup:`2` with macro, short of the half free that the check
       asks, so the check fails as unable to run.
     - serious
     - The spine gets 30 um (29.94 um after snapping), paid by the context
       channels, which gives 330 places. The rule is unchanged. With the
       release's regions the ring then read 1,136 mW/mm2 against a bar of
       1,357, because the spine packed to 71%, so the update stage joins the
       header region around the keep-out, and the ring reads 1,416 against
       1,278.
     - the monitor-ring check on the compact layout, with its count of
       places, in ``make signoff``
   * - 26
     - The plan changed the starting-utilization target without saying so,
       and the floorplan check, which CI runs, would fail the compact outline
       at 67% against 53% within 1.5 points.
     - serious
     - The specification states the change for this level alone. The
       floorplan check takes the level's band from the Makefile (53% for the
       release and the grade, 67% for the compact outline, each within
       1.5 points) and fails as unable to run without one.
     - the floorplan check in CI and in ``make signoff`` on every level, and
       ``make check-cases``: a 53.7% design fails at 67% and a 67.1% design
       fails at 53%
   * - 27
     - The locked power goal failed on the figure it came from (44.87 mW
       against release 1.1's 44.8713 mW), before the MigReq logic, the spare
       flops and the hold cells add to it.
     - serious
     - The goal is dropped from the locked limits. The record compares the
       virus run's power with the release's.
     - the compact record's power before and after
   * - 28
     - The west strip is 17.28 um, too narrow for the scheduler, whose
       1,550 um\ :sup:`2` of cells would fill 86% of it.
     - serious
     - The scheduler gets no region and spreads over the west strip and the
       spine, where its narrow interface (a 10-bit set and a 10-bit pick)
       costs no wide bus. The skid buffer stays at the west edge beside the
       ``dec_*`` pins.
     - placement density by region and the worst paths by group in the
       compact record, sign-off setup at SS
   * - 29
     - One bump file cannot serve two dies. The release's bump at x 24.24 um
       lies 8.64 um off the compact grid's column, so whichever level was
       built first would be checked and analysed with the other's feed
       points.
     - minor
     - Each die has its own file: ``make bumps`` writes
       ``signoff/bumps.toml`` for the release and the grade and
       ``signoff/bumps_compact.toml`` for the compact outline, and each
       configuration includes its own. The floorplan check holds every bump to
       the grid of the die it judges.
     - sign-off ``grid`` and ``ir`` and the floorplan check's bump item on
       every level in one ``make signoff``

Review of the power recovery plan
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - Gating the header queue takes the monitor ring below its bar. Its
       556 flops are idle in the virus run and lie mostly in the ring around
       the keep-out, and gating them takes about 0.27 to 0.36 mW, or 154 to
       208 mW/mm2, out of the ring's 1,728 um\ :sup:`2`, against a margin of
       138 mW/mm2 on the compact outline.
     - serious
     - The BIST and ring gates go in first and the bar is measured. The queue
       gate goes in only with hot logic moved into the ring to replace its
       power. With the BIST and ring gates the ring read 1,485 mW/mm2 against a
       bar of 1,137, and the power goal was met without the queue, so the
       queue stays ungated and no logic was moved.
     - the monitor-ring check on the power recovery's layout in
       ``make signoff``
   * - 31
     - The goal rested on sources worth less than it needed. 44.0 mW asks
       for 0.936 mW, while the BIST and ring gates give about 0.47 mW, up to
       0.65 mW with their wires, leakage is about 0.03 mW in all and the
       tree's leaf clusters act on about 1,900 flops once the gates hold the
       rest.
     - serious
     - The goal is 44.4 mW, 0.54 mW back. Leakage is not counted as a source,
       and the tree is a trial judged by its own measured power and skew.
     - sign-off ``goals`` (``power_mw``) and the saving by source in the
       power recovery's record
   * - 32
     - Figures of the plan did not match the RTL (a queue entry holds 139
       bits, the ring's core side 159 flops, the candidates 1,363 flops in
       all; the split added up to 8.68 mW; the clock is about 4.7 mW).
     - minor
     - Corrected, with the candidates in a table of flops and saving.
     - the power by kind and by unit in the specification and the record,
       from the sign-off run's instance table and the final netlist
   * - 33
     - A write-decode enable on the ring's core registers misses their reset
       and read loads. The answer fields load on every accepted request and
       in a core reset with a request pending, and the thresholds and CONTROL
       load their reset values in a core reset, so an ID read after a core
       reset would return the last write's echo and ``cfg_coalesce`` would
       keep its last value instead of 8. The decode would also bring
       ``ring_clk`` request fields into a gate's latch.
     - minor
     - The enable is ``accept | ~rst_n``, which lies wholly in ``clk``, and
       each register's own logic still chooses by address.
     - the gate equivalence proof (``make power-proof``), which fails on the
       write decode (``make power-proof-cases``); the bench's reset runs on
       the gated RTL and netlist; sign-off ``crossings``
