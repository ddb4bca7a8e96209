Murau-ACKGEN interface
======================

ACKGEN takes one receive-path decision per cycle on the decision link, keeps
the pending-acknowledgment state of 1,024 RC queue pairs, and sends RoCE
acknowledgment headers (BTH and AETH with a partial CRC-32) on the header link.
Configuration, QP context loads and memory BIST go through the register ring.
This document gives everything that can be seen at the ports and registers.
Internal structure is in the block specification.

Ports
-----

Every link uses valid and ready. A word is transferred at a rising edge of its
clock when valid and ready are both high before that edge. A sender keeps valid
high and the word unchanged until the word is taken. A receiver may raise or
drop ready at any time.

=================== ===== ===== ===== ========== ========================================
Port                Dir   Width Edge  Clock      Use
=================== ===== ===== ===== ========== ========================================
``clk``             in    1     north            core clock, 800 MHz
``rst_n``           in    1     north clk        core reset, active low
``dec_valid``       in    1     west  clk        decision offered
``dec_ready``       out   1     west  clk        decision taken
``dec_data``        in    48    west  clk        decision word
``hdr_valid``       out   1     east  clk        header offered
``hdr_ready``       in    1     east  clk        header taken
``hdr_data``        out   170   east  clk        header word
``ring_clk``        in    1     south            register ring clock, 100 MHz
``ring_rst_n``      in    1     south ring_clk   ring reset, active low
``ring_in_valid``   in    1     south ring_clk   ring word from the previous node
``ring_in_ready``   out   1     south ring_clk   ring word taken
``ring_in_data``    in    64    south ring_clk   ring word
``ring_out_valid``  out   1     south ring_clk   ring word to the next node
``ring_out_ready``  in    1     south ring_clk   ring word taken by the next node
``ring_out_data``   out   64    south ring_clk   ring word
``scan_en``         in    1     north            scan shift enable
``test_mode``       in    1     north            test mode
``scan_in``         in    16    north            scan chain heads
``scan_out``        out   16    north            scan chain tails
=================== ===== ===== ===== ========== ========================================

``clk`` and ``ring_clk`` are asynchronous to each other. In functional mode
``scan_en`` and ``test_mode`` are 0.

Decision word
-------------

========= ======= =====================================================
Bits      Field   Meaning
========= ======= =====================================================
9:0       qp      local QP index
33:10     psn     packet sequence number of the request
34        ack_req AckReq bit of the request's BTH
37:35     kind    result kind (table below)
42:38     code    RNR timer or NAK code, by kind
47:43     credits credit count for the AETH
========= ======= =====================================================

``result`` is bits 42:35, with ``kind`` in its low three bits.

==== ============ =============================================================
Kind Name         Meaning
==== ============ =============================================================
0    ACCEPTED     request accepted, not the last packet of its message
1    LAST         request accepted, last packet of its message (MSN advances)
2    READ         RDMA READ request, not the end of the READ message
3    RNR          receiver not ready, ``code`` is the RNR timer
4    NAK          request refused, ``code`` is the NAK code
5    READ_LAST    RDMA READ request that ends the READ message (MSN advances)
6, 7 reserved     taken from the link and discarded with no effect
==== ============ =============================================================

For READ and READ_LAST, ``code * 32 + credits`` is the number of PSNs that
the request uses, less one, so a decision covers 1 to 1,024 PSNs. For example,
a READ of 40 PSNs has ``code`` 1 and ``credits`` 7. The receive path splits a longer READ into several decisions with
consecutive PSN ranges, and only the last one has kind READ_LAST. ``ack_req``
is ignored for both READ kinds.

Header word
-----------

Header fields are in wire order. Byte ``i`` of the header occupies bits
``8*i+7`` down to ``8*i``, with the byte's most significant bit at ``8*i+7``.
Bytes 0 to 11 are the BTH and bytes 12 to 15 the AETH.

========= ============== ======== ====================================================
Bits      Field          Bytes    Value
========= ============== ======== ====================================================
7:0       OpCode         0        ``0x11``, RC Acknowledge
15:8      SE, M, PadCnt, 1        ``0x00`` (SE 0, MigReq 0, PadCnt 0, TVer 0), or
          TVer                    ``0x40`` (MigReq 1) with CONTROL bit 3 set
31:16     P_Key          2, 3     the P_KEY register, most significant byte in byte 2
39:32     FECN, BECN,    4        ``0x00``
          Resv6
63:40     DestQP         5 to 7   remote QPN from the QP's context
71:64     A, Resv7       8        ``0x00``
95:72     PSN            9 to 11  PSN of the response (rule below)
103:96    Syndrome       12       AETH syndrome
127:104   MSN            13 to 15 MSN of the QP
159:128   CRC            (none)   partial CRC-32 over bytes 0 to 15 (rule below)
169:160   dest           (none)   destination index from the QP's context
========= ============== ======== ====================================================

Multi-byte fields are big-endian across their bytes, as on the wire. For
example, a PSN of ``0x123456`` puts ``0x12`` in bits 79:72, ``0x34`` in bits
87:80 and ``0x56`` in bits 95:88.

The syndrome follows the AETH encoding: ``0x00 | credits`` for an ACK,
``0x20 | timer`` for an RNR NAK and ``0x60 | code`` for a NAK (code 0 is the
PSN sequence error). The header PSN is the expected PSN less one (modulo
2^24) for an ACK, and the expected PSN for an RNR NAK or a NAK.

The CRC is the CRC-32 of IEEE 802.3 (polynomial ``0x04C11DB7``, reflected
input and output, seed ``0xFFFFFFFF``, final inversion) over the 16 header
bytes in wire order, with byte 4 (the BTH's FECN, BECN and Resv6 byte) replaced
by ``0xFF``, as the ICRC masks it. Bits 159:128 hold the CRC value with its bit
0 in bit 128, so that it equals ``zlib.crc32`` of those 16 bytes. The CRC of
the ASCII string ``123456789`` under this definition is ``0xCBF43926``.

State of a QP
-------------

Each QP has a 64-bit state word.

====== ========== =================================================
Bits   Field      Meaning
====== ========== =================================================
23:0   epsn       expected PSN
47:24  msn        message sequence number
55:48  syndrome   syndrome of the response to send next
59:56  count      accepted packets since the last response
62:60  age        sweep steps since the count left 0
63     nak_sent   a NAK or RNR NAK is outstanding
====== ========== =================================================

A syndrome of ``0x40`` (a value that the AETH reserves) means that no
response is to be sent. After a core reset, every QP holds the idle state:
epsn 0, msn 0, syndrome ``0x40``, count 0, age 0, nak_sent 0.

The context of a QP holds its remote QPN (24 bits) and destination index
(10 bits). A core reset leaves the contexts as they are. BIST destroys them.

Decision rules
--------------

A decision is compared with the QP's expected PSN. With
``d = (psn - epsn) mod 2^24``, the decision is *in order* when ``d = 0``,
*ahead* when ``1 <= d < 2^23`` and a *duplicate* when ``d >= 2^23``.
A response is *made due* when the rule sets the QP's ready bit. Making a
response due clears count and age.

============== ============== ===========================================================
Case           nak_sent       Effect
============== ============== ===========================================================
kind 6 or 7    any            none
ahead          0              syndrome ``0x60`` (PSN sequence error), nak_sent 1, made due
ahead          1              none
duplicate      1              none
duplicate,     0              none
READ kinds
duplicate,     0              syndrome ``0x00 | credits``, made due
other kinds
in order,      any            epsn + 1, msn + 1 for LAST, syndrome ``0x00 | credits``,
ACCEPTED, LAST                nak_sent 0, count + 1; made due when ``ack_req`` is 1 or the
                              new count reaches the coalescing limit
in order,      any            epsn + PSN count, msn + 1 for READ_LAST, syndrome ``0x40``,
READ kinds                    nak_sent 0, count 0, age 0, not made due
in order, RNR  any            syndrome ``0x20 | code``, nak_sent 1, made due
in order, NAK  any            syndrome ``0x60 | code``, nak_sent 1, made due
============== ============== ===========================================================

"Reaches the limit" means that the new count is equal to or greater than the
COALESCE register. An in-order READ stores syndrome ``0x40``, so an ACK that
was made due earlier and not yet built is dropped: the READ responses that the
transmit path sends carry their own AETH and acknowledge every earlier packet.
The READ itself makes nothing due.

Sweep and age
-------------

While at least one QP has a count above 0, a sweep visits the QPs in the order
0, 1, 2 and so on, wrapping after 1,023. While no count is above 0, the sweep
stops where it is, and it resumes there. A step takes a cycle in which no
decision enters the pipeline, or one cycle from the decision link after it has
waited SWEEP_WAIT cycles. A step on a QP whose count is above 0 adds one to
its age and, when the new age reaches (is equal to or greater than) the AGE
register, makes its ACK due. A step on any other QP has no effect.

Headers
-------

Each response that is made due produces at most one header. The header is
built from the QP's state at the time it is read, which includes the update
that made it due and may include later updates. A response made due for a QP
whose pick is waiting for ``hdr_ready`` produces no header of its own, because
the header of the waiting pick includes that update. A header whose state has
syndrome ``0x40`` is not sent. Headers of different QPs leave in an order that
the block chooses. With ``hdr_ready`` high, a header made due waits behind at
most 1,023 others. Headers of one QP leave in the order of their updates.

The transmit path must send the responses of a READ ahead of any later header
of the same QP, and must carry out a duplicate READ again, also while a NAK is
outstanding, because the block makes nothing due for either.

With decisions spread over at least four of the eight banks (QP bits 2:0), or
over two while the QPs in use fit in the merge buffer, the block takes one
decision and sends one header per cycle. While some QP has a count above 0 and
decisions arrive every cycle, the sweep takes one cycle in SWEEP_WAIT + 1 from
the decision link. A decision with ``ack_req`` 1 that meets no contention
produces its header 11 cycles after the cycle in which it was taken:
``hdr_valid`` rises in the eleventh cycle after the accept cycle. The limit is
13.

Full rate holds while the QPs with updates in flight fit in the merge buffer
(32 entries). When every entry is in use and dirty, the decision link stalls
until one is written back. A decision also waits a cycle when a header read
that missed the merge buffer takes its state bank in the same cycle, and when a
write-back that has waited 32 cycles takes it.

Registers
---------

The registers are 32 bits wide and are reached through the ring. Reserved
bits read 0 and ignore writes. A core reset returns every register to its
reset value.

======= ============ ====== ============== =================================================
Address Name         Access Reset          Fields
======= ============ ====== ============== =================================================
0x00    ID           RO     ``0x41434B03`` block identifier (``0x41434B02`` in releases 1.1
                                           and 1.2)
0x01    CONTROL      RW     ``0x00000001`` bit 0 enable, bit 1 start BIST (reads 0),
                                           bit 2 credit_invalid, bit 3 mig_req (release 1.3)
0x02    COALESCE     RW     8              bits 3:0 coalescing limit
0x03    AGE          RW     4              bits 2:0 age limit
0x04    SWEEP_WAIT   RW     64             bits 7:0 cycles a sweep step may wait
0x05    P_KEY        RW     ``0xFFFF``     bits 15:0 BTH P_Key
0x06    STATUS       RO     (state)        bit 0 decision link open, bits 26:16
                                           pending-QP count (11 bits)
0x08    CTX_QP       RW     0              bits 9:0 QP of the next context load
0x09    CTX_REMOTE   RW     0              bits 23:0 remote QPN
0x0A    CTX_DEST     RW     0              bits 9:0 destination index
0x0B    CTX_EPSN     RW     0              bits 23:0 initial expected PSN
0x0C    CTX_MSN      RW     0              bits 23:0 initial MSN
0x0D    CTX_LOAD     WO     (none)         any write loads the context
0x10    BIST_STATUS  RO     0              bits 11:0 fail flags (8 state banks,
                                           then 4 context banks), bit 16 done, bit 17 running
======= ============ ====== ============== =================================================

With CONTROL bit 0 clear, ``dec_ready`` is low. Headers already made due still
leave.

With CONTROL bit 2 (``credit_invalid``) set, every ACK header (syndrome class
``0x00``) carries credit count 31, syndrome ``0x1F``, which is the AETH value
for an invalid credit count, in place of the decision's credits, and its CRC
is computed over that value. RNR NAK and NAK headers are unchanged. The QP
state keeps the decisions' credits, so once the bit is cleared, later ACK
headers carry them again. Every write to CONTROL writes bits 0, 2 and 3
together, and a read returns all three.

With CONTROL bit 3 (``mig_req``) set, every header (ACK, RNR NAK and NAK)
carries MigReq 1, which is header bit 14, so byte 1 reads ``0x40``, and its
CRC is computed over that byte. Setting MigReq changes the CRC by a constant:
bits 159:128 are those of the header with MigReq 0, XOR ``0xCAFB7B7D``. With
the bit clear, headers are as in release 1.2. The QPs of this chip run without
alternate paths, so they are in the migrated state, for which MigReq is 1.

The core takes a CONTROL write in one core cycle, the same cycle in which it
loads the write's answer. A header reads ``credit_invalid`` in the cycle in
which it is built (H3, two cycles after its pick), so every header built after
that cycle carries the new setting. Headers built earlier and not yet sent
(at most five, in the last build stage, the output register and the header
queue) keep the old setting. Seen at the header port, this means:

* no ACK header that leaves before the ring node takes the CONTROL write carries
  the new setting,
* once one ACK header carries the new setting, every later ACK header does,
  until the next CONTROL write,
* at most five ACK headers with the old setting leave after the core has
  answered the write, and none after the response has left the ring node
  if ``hdr_ready`` stayed high in between,
* every header's CRC is computed over the credit field that it carries.

A header reads ``mig_req`` one cycle later, in the last build stage (H4), and
MigReq and its share of the CRC then stay with the header in the header queue
and the output register. The same four rules hold for ``mig_req`` and every
header, ACK, RNR NAK and NAK alike: no header that leaves before the ring node
takes the CONTROL write carries the new setting, once one header carries it
every later header does until the next CONTROL write, at most five headers
with the old setting leave after the core has answered the write, and a header
offered on the link keeps its whole word, MigReq and CRC included, until it is
taken.

A P_KEY write reaches the headers as a change of ``credit_invalid`` does,
under the same four rules.

Reading CTX_LOAD returns 0 with no error. A write to a read-only register is
ignored and answered without error. A context load goes ahead whatever CONTROL
bit 0 says, and one written while BIST runs waits until the init pass after it
has ended. A write to CTX_LOAD sends a state load down the update pipeline,
which sets epsn and msn from CTX_EPSN and CTX_MSN, syndrome to ``0x40``, and
count, age and nak_sent to 0. In the cycle in which the load sets the state,
it also writes the remote QPN and destination index into the QP's context, and
its response returns after that. A decision for the same QP is applied before
or after the load, in the order in which the two enter the pipeline, which is
free. A header carries the context that goes with its state: the context
before the load for a state before it, the loaded one for the loaded state and
every later update.

No new header starts in the cycle of the context write, so the header link
loses one cycle to it. The state load takes one cycle from the decision link as
it enters the pipeline; where decisions make the header stream, the header link
loses no further cycle for it, so a load costs the header link one cycle in
all. Apart from this cycle the header link keeps full rate. The request reaches the core
one ring cycle and at most three core cycles after the node takes the CTX_LOAD
word, the core answers the load once its state load has passed the pipeline,
and with ``ring_out_ready`` high the response is taken at the fifth ring edge
after the answer at the latest. At 800 MHz and 100 MHz the load meets these
bounds, counted from the ring cycle in which the node takes the word:

==================================================== ===========================
Event                                                Bound
==================================================== ===========================
first header cycle that the context write takes away 16 core cycles or later
response taken with ``ring_out_ready`` high          10 ring cycles or earlier
==================================================== ===========================

Writing 1 to CONTROL bit 1 starts BIST unless it is already running. The block
first closes the decision link, stops choosing new headers, and keeps a header
that is already offered on the header link until it is taken. It then drops
every decision and header in flight, clears the ready bitmap, the merge buffer
and the pending-QP count, and runs a march C- test over all twelve memories.
From the answer of the start write until the run ends, BIST_STATUS reads
running 1 and done 0. When it ends, BIST_STATUS shows done and the fail flags,
the state of every QP is written to idle as after a reset (128 cycles), and the
decision link opens again if CONTROL bit 0 is set. No header leaves between the start and the end
of that init pass. Contexts must be loaded again afterwards.

Register ring
-------------

The ring carries 64-bit words. A request travels from the ring master through
the nodes and comes back to it as a response.

======= ========= ==========================================================
Bits    Field     Meaning
======= ========= ==========================================================
31:0    data      write data, or read data in a response
39:32   address   register address
47:40   tag       the master's label, returned unchanged
51:48   hops      nodes still to pass before the target
52      write     1 write, 0 read
53      response  1 response, 0 request
54      error     in a response: unknown address, or core in reset
63:55   (zero)    passed on unchanged
======= ========= ==========================================================

A node takes a request with ``hops`` 0 as its own. It passes any other request
on with ``hops`` less one, and passes responses on unchanged. This needs no
per-instance setting, so both copies of the block on the chip are identical and
the master addresses them by their distance from it. A passed word leaves in
the ring cycle after the one in which it arrived, unless ``ring_out_ready``
holds it.

For its own request the node returns a response word with ``response`` 1,
``hops`` 0, the same tag, address and write bit, the read data (or the write
data for a write), the error bit, and bits 63:55 at 0. An unknown address gives ``error`` 1 and
data 0. Only one own request is handled at a time. A word that can't go on at once
(an own request while another is in progress, or a passed word while the
output holds two words) waits in a one-word input register, and
``ring_in_ready`` is low while that register is full. ``ring_in_ready`` never
depends on ``ring_in_data`` in the same cycle.

The node's output holds two words. A passed word enters it in the ring cycle
in which it is taken, and a response enters it in the first ring cycle after
the core's answer has crossed back, so words leave in the order in which they
entered. A word that leaves a full output makes room for the waiting word from
the next ring cycle on. When a response and a passed word would enter in the
same cycle, the response enters first. For example, with the output held full
by two passed words, an own request answered, and a third passed word waiting
in the input register, the response leaves third and the waiting word fourth.

Resets
------

Each reset pin is sampled by two flip-flops in its own clock domain, and
everything else in that domain sees the second one. Let E1 be the first rising
clock edge at which the pin is sampled low. From just after E2, the next
edge, the domain is in reset: its ready and valid outputs are low, and no
transfer can complete on its ports until the reset has ended. A transfer that
completes at E1 or E2 is lost. The pin must stay low for at least three edges
of its clock.

A core reset alone (``rst_n``) empties the merge buffer, the ready bitmap and
the header pipeline, returns the core registers to their reset values, and runs
the init pass. The decision link opens when the init pass has ended, and
``dec_ready`` is first sampled high at the 130th rising edge of ``clk`` after
the first edge that samples ``rst_n`` high. Contexts and the ring keep running.
A ring request that the core has not yet answered when a core reset starts is
answered with ``error`` 1 and has no effect, and one that the core has answered
completes normally. This holds for every request that the node has taken by
then, however short the reset. Until 32 rising edges of ``clk`` after the first
edge that samples ``rst_n`` high, the core answers every request with ``error``
1, and overlapping resets count as one. A request that the node takes while the
core is in reset or in those 32 cycles is either answered with ``error`` 1 or,
if it reaches the core after them, carried out. A request that the node takes
while the core is in reset, with no other own request in progress, is answered
with ``error`` 1; the node does not keep it until the reset ends. An error
response for a core reset carries data 0. A context load so answered leaves its
QP's context old or new, whole, and its state load is overwritten by the init
pass anyway.

A ring reset alone (``ring_rst_n``) empties the ring node and holds
``ring_in_ready`` and ``ring_out_valid`` low. ``ring_in_ready`` is first
sampled high at the second ``ring_clk`` edge after the first edge that samples
``ring_rst_n`` high. The core keeps running, with its registers,
``credit_invalid`` and ``mig_req`` included. A request that has already
crossed to the core is either carried out whole or not at all, and its
response is lost. After a ring reset the core takes a new request only once it
has finished one that had already crossed, which for a context load written
during BIST is when the init pass after it ends.

Test
----

In test mode (``test_mode`` 1) the memories' read data is forced to 0 and no
memory access is made while ``scan_en`` is 1. There are 16 scan chains from
``scan_in[i]`` to ``scan_out[i]``, balanced within 5%. The scan order is
delivered with the layout.

Changes since release 1.7
-------------------------

Release 1.8 is release 1.7 with one repair. A request that waits in the input
register behind another own request when a core reset starts is answered with
``error`` 1 and data 0 and has no effect, however short the reset (Resets). In
release 1.7 and the earlier releases the node raises such a request only after
the one ahead of it has been answered. After a reset of a few ``clk`` edges
that is past the 32 cycles, so the core carries the request out and answers it
with ``error`` 0. A context load so caught loads QP 0 with the reset values of
CTX_REMOTE to CTX_MSN, and its own QP keeps its old context. Everything else
is as in release 1.7.

Changes since release 1.6
-------------------------

Release 1.7 is release 1.6 with one repair. A request that the node takes while
the core is in reset is answered in about the time of any other request, and
the words for other nodes keep passing (Resets). In release 1.6 the node keeps
such a request until the reset and the 32 cycles after it have ended. A second
request for the block then fills the input register, and ``ring_in_ready``
stays low for as long as the reset lasts. Everything else is as in release 1.6.

Changes since release 1.5
-------------------------

Release 1.6 is release 1.5 (level ``ackgen_compact_lp``) with three repairs.
The earlier releases keep their behaviour, which differs from the text above in
these three places.

A ring request that the node has taken when a core reset starts, and that the
core has not answered, is answered with ``error`` 1 and data 0 however short
the reset, and the core answers every request with ``error`` 1 until 32 cycles
after a core reset (Resets). In the earlier releases a reset of a few ``clk``
edges that starts within about a ring cycle after the node takes a request can
end before the request reaches the core, which then carries it out and answers
it with ``error`` 0.

A context load writes the context in the cycle in which it sets the state, and
no new header starts in that cycle (Registers). In the earlier releases the
context write waits for a cycle in which no header reads its bank, and after
32 cycles of waiting stops new headers until it has gone. A header can then
carry the state of one side of the load and the context of the other.

BIST_STATUS reads running 1 and done 0 from the answer of the start write. In
the earlier releases it shows the previous run's result until BIST itself
begins, which waits until an offered header has been taken.

Ports, pins, timing at the ports, the ID register and everything else are as
in release 1.5.

Changes since release 1.2
-------------------------

Release 1.3 is the 1 GHz grade of release 1.2 with CONTROL bit 3
(``mig_req``), made in metal alone on the grade's spare cells. It sets MigReq
and its share of the CRC in every header, as described under Header word and
Registers. A core reset clears the bit and a ring reset keeps it, like the
other CONTROL bits. A CONTROL write that a core reset catches unanswered is
answered with ``error`` 1 and leaves the reset value, and a BIST start is a
CONTROL write, so it writes bits 0, 2 and 3. The ID register reads
``0x41434B03``. Ports, pins, timing at the ports and everything else are as in
release 1.2, and the 800 MHz release keeps the function of release 1.1.

Changes since release 1.0
-------------------------

Release 1.1 adds CONTROL bit 2 (``credit_invalid``) with its effect on ACK
headers, described under Registers, and the ID register reads ``0x41434B02``
in place of ``0x41434B01``. Ports, pins, timing at the ports and everything
else are as in release 1.0.

