Murau-ACKGEN design review
==========================

The plan was reviewed against the requirements alone, in three independent
passes, on ordinary operation, on limits, errors and mode changes, and on the
budgets. Each finding below comes with the case that fails, worked through
the plan, and the fix that the specification now carries. The interface
specification then had a second review, and its six cases follow in a second
table.

Bench runs are named by their ``+test=`` argument. A run marked (planned) is
not yet in the bench, and its name may still change. ``make model`` runs the
protocol and pipeline models.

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
     - ``+test=directed`` (planned), ``+test=latency``, ``make model``
   * - 2
     - A pending NAK or RNR NAK is overwritten. QP expects 100, and a NAK
       result at 100 makes its syndrome due without advancing the PSN. The
       packet at 101 arrives one cycle later, is ahead, and its sequence-error
       NAK replaces the syndrome before H1 reads it. The NAK code or RNR
       timer is lost.
     - serious
     - RNR and NAK results set ``nak_sent`` as well, so a later packet ahead
       of the expected PSN changes nothing until the retried PSN arrives.
     - ``+test=directed`` (planned), ``make model``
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
     - ``+test=directed`` (planned) with more than ``MERGE_DEPTH``
       back-to-back misses to one bank and hit-then-miss sequences,
       ``+test=random`` (planned), ``make model``
   * - 4
     - An RDMA READ uses several PSNs, but the plan advanced the expected PSN
       by one. After a READ at 100 for four response packets, a SEND at 104
       with ``ack_req`` looks ahead of 101. A NAK for 101 goes out, and the
       responder drops every later request until the requester times out.
     - serious
     - A READ kind carries its PSN count less one in the code and credits
       fields (1 to 1,024 PSNs), and U adds the count.
     - ``+test=directed`` (planned), ``+test=random`` (planned),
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
     - ``+test=bist`` (planned), which starts BIST in mid-traffic, then
       reloads the contexts and checks traffic and rate
   * - 7
     - A port accepts a transfer at the first edge of its reset. ``rst_n``
       falls 0.3 ns after an edge. ``dec_ready`` is a register with a
       synchronous reset, so at the next edge it is still high, and a decision
       is taken while the skid buffer is being cleared. ``ring_in_ready``
       behaves the same, and the lost word may belong to another node.
     - serious
     - ``dec_ready``, ``hdr_valid``, ``ring_in_ready`` and ``ring_out_valid``
       are also gated by the synchronized reset of their domain.
     - ``+test=reset`` (planned), with each reset asserted in mid-traffic at
       several phases, an assertion that no handshake completes in reset, and
       an access in the first cycle after it
   * - 8
     - A core reset corrupts a response that is crossing to the ring. The core
       raises a read response, the first synchronizer stage on the ring side
       samples it, and the core reset then clears the response data. The ring
       side completes the transaction with 0.
     - serious
     - The reset of one side does not clear the crossing registers in the
       middle of a transfer, and a core reset during a ring transaction ends
       it with an error status.
     - ``+test=reset`` (planned), with a core reset in each phase of a ring
       read and write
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
     - the sign-off power and IR checks, and a project script (planned) that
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
     - ``+test=directed`` (planned) with a READ behind a waiting ACK and a
       SEND after it, ``+test=random`` (planned), ``make model``
   * - 2
     - NAK and RNR results take effect without a PSN check. QP expects 100,
       and the receive path gives a NAK result for a retried packet at 98.
       The NAK goes out with PSN 100, and the requester is told that a packet
       failed which the responder did not refuse.
     - serious
     - RNR and NAK results apply only at the expected PSN. Ahead of it they
       follow the sequence-error rule, and behind it the duplicate rule.
     - ``+test=directed`` (planned) with NAK and RNR ahead of and behind the
       expected PSN, ``make model``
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
     - ``+test=reset`` (planned), the sign-off crossing check
   * - 4
     - A split READ cannot mark its last part. The receive path splits a READ
       of 2,000 PSNs into decisions of 1,024 and 976 PSNs. With one READ
       kind, the MSN advances either once for each part or not at all, and the
       requester completes the wrong work requests.
     - serious
     - Kind 5 (READ_LAST) ends the READ message and advances the MSN, and
       kind 2 (READ) does not.
     - ``+test=directed`` (planned) with a READ followed by a READ_LAST,
       ``make model``
   * - 5
     - A duplicate after a NAK erases or repeats it. QP expects 100, and a
       packet at 102 makes a sequence-error NAK due. A duplicate at 98 then
       makes a response due as well. If it writes the ACK syndrome before the
       header is built, the NAK is lost and the gap shows only when the
       requester times out. If it keeps the stored syndrome, a second NAK
       leaves for the same sequence error.
     - serious
     - While ``nak_sent`` is set, a duplicate changes nothing.
     - ``+test=directed`` (planned) with a duplicate after a NAK,
       ``make model``
   * - 6
     - BIST start withdraws an offered header. ``hdr_valid`` is high and
       ``hdr_ready`` is held low when BIST starts, and the flush clears the
       output register. ``hdr_valid`` falls before the header is taken, which
       breaks the valid and ready rule of the link.
     - serious
     - The offered header is held until it is taken, and the pipeline is
       cleared after that.
     - ``+test=bist`` (planned) with ``hdr_ready`` held low while a header
       is offered
