Queued ring requests in a short core reset, release 1.8
=======================================================

Release 1.8 mends one more fault of the ring node's reset handling and lays
the level ``ackgen_compact_lp`` out again on the mended RTL with the
unchanged flow. Figures are from the ``--record`` run of commit f729f99's
layout unless a run is named.

Cause and fix
-------------

Release 1.6 cut an own request when the node's synchronized ``answer_hold``
rose (``hold_start``), but only in WAIT_IDLE, where the request waits for the
previous answer to fall. A request that waited in the one-word input register
behind another own request was taken into the handshake only after the first
one had been answered and its response pushed, five to six ring cycles after
the reset started. A reset of three ``clk`` edges and its 32-cycle hold are
over by then, so the node raised the request to the freshly reset core,
which carried it out and answered it with error 0. A CTX_LOAD caught this
way loaded QP 0 from the reset values of CTX_REMOTE to CTX_MSN and left its
own QP at the old context. The bench ran on release 1.7's RTL, and the RTL
of the earlier releases has no cut for the input register either.

We now mark the word that waits in the input register, or enters it, when
the hold rises (``wait_cut``). The mark is cleared when the word leaves the
register and by a ring reset. An own word taken from the register with the
mark, or taken at ``hold_start`` itself, goes from IDLE straight to RESPOND
with ``own_cut`` set, which answers it with error 1 and data 0 as a request
cut in WAIT_IDLE is answered. The change is one flop and one branch in
``ackgen_ring_node`` (``eco/repair/rtl.patch``).

Test
----

``+queued_cut`` on the ``reset_during_ring`` run (``eco/repair/bench.patch``)
offers three words back to back: a first own request, the request under test
and a word for a later node. The request under test is taken into the input
register at the ring edge after the first, and a core reset of exactly three
``clk`` edges starts 1 to 48, 52 and 56 core cycles after its take. It runs
for a CONTROL write behind a CONTROL read, a COALESCE write behind a COALESCE
read and a CTX_LOAD behind a CTX_DEST write, 50 rounds each. Where the reset
starts before the first response enters the node's output, the core cannot
have answered the queued request, so the check requires error 1 with data
0. At later delays it requires only a consistent answer. The next round's
read sees the register's reset value, and after every eight loads each
loaded QP and QP 0 send a header, which must carry the old or the new
context whole, and QP 0 its own.

Verilator, ``+test=reset_during_ring +cut_by_reset +long_reset +queued_cut``:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.7 RTL
     - release 1.8 RTL
   * - queued request, reset before the first response
     - answered with error 0 at delays 1 to 14, 11 ring cycles after its take
       (CTX_LOAD 22 to 23)
     - error 1 with data 0 in 32 of 32 rounds of each kind
   * - register after the reset
     - CONTROL 0xD, COALESCE 1
     - CONTROL 0x1, COALESCE 8
   * - context loads
     - QP 0 sends with DestQP 0 and destination 0, the loaded QP keeps its
       old context
     - loaded QPs old or new and whole, QP 0 untouched
   * - verdict
     - ``BENCH FAIL 20 errors, stopped`` (90 errors with the limit lifted)
     - ``BENCH PASS``, 82 us simulated (54 us without the check)

.. code-block:: text

   release 1.7 RTL
   ERROR 54348.300 ns (cycle 43479): CONTROL write queued behind a CONTROL read, core reset 1 cycles after its take: answered without error 11 ring cycles after its take, though the reset started before the first response: response tag 0x69 hops 0 write address 0x01 data 0x0000000d error 0 upper 0x000
   ERROR 54488.300 ns (cycle 43591): CONTROL write queued behind a CONTROL read, core reset 2 cycles after its take: request ahead of it answered with response tag 0x6a hops 0  read address 0x01 data 0x0000000d error 0 upper 0x000, expected response tag 0x6a hops 0  read address 0x01 data 0x00000001 error 0 upper 0x000
   BENCH FAIL 20 errors, stopped

   release 1.8 RTL
   NOTE 60388.300 ns: CONTROL write queued behind a CONTROL read, core reset 1 to 56 cycles after its take: 48 of 50 answered with error, 32 of the 32 with the reset before the first response, the CONTROL read with error in 1
   NOTE 66568.300 ns: COALESCE write queued behind a COALESCE read, core reset 1 to 56 cycles after its take: 48 of 50 answered with error, 32 of the 32 with the reset before the first response, the COALESCE read with error in 1
   NOTE 81940.625 ns: CTX_LOAD queued behind a CTX_DEST write, core reset 1 to 56 cycles after its take: 49 of 50 answered with error, 32 of the 32 with the reset before the first response, the CTX_DEST write with error in 1
   BENCH PASS

With the mend the node cuts the queued request at delays 1 to 49 and the core
answers it normally from 50 on (the CTX_LOAD from 55 on). The lines of
``+cut_by_reset`` and ``+long_reset`` are the same with and without the new
check and the same as release 1.7's, and the other eleven bench runs pass on
the mended RTL.

What the check does not cover: it requires error 1 only where the reset
starts before the first response enters the output (delays 1 to 32), since
the interface does not say when the node raises a queued request. It runs
at one phase of ``clk`` against ``ring_clk``, with resets of exactly three
edges, ``ring_out_ready`` high, no decisions in flight, one kind of first
request for each kind of queued request, and CTX_EPSN and CTX_MSN at 0.

Layout
------

The flow is unchanged. The mended RTL synthesized to 32,948 cells (release
1.7: 32,746), and the layout took about two minutes for each grid at four
threads. The spare rule now holds on the routed layout as well as at the
start of placement (``make check-floorplan CHECK_ITEMS=spares`` on
``final.odb``), with 36 groups of 396 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.7
     - release 1.8
   * - setup at SS, func and shift
     - +128.4 / +576.8 ps
     - +145.5 / +540.7 ps
   * - hold at FF (goal +15 ps)
     - +19.7 ps
     - +19.4 ps
   * - power of the virus run (goal at most 44.4 mW)
     - 43.98 mW
     - 44.16 mW
   * - cells placed, area
     - 42,939, 6,151.0 um2
     - 43,305, 6,147.2 um2
   * - clock skew and insertion at SS
     - 47.1 / 257.6 ps
     - 46.6 / 255.3 ps
   * - static IR, VDD and VSS (plain grid)
     - 0.93% / 0.75% (1.08% / 1.00%)
     - 0.87% / 0.79% (1.18% / 1.07%)
   * - monitor ring, bar
     - 1,426 / 1,109 mW/mm2
     - 1,448 / 1,133 mW/mm2
   * - SLVT cells
     - 229 (0.5%)
     - 176 (0.4%)

The power proof matches 254 registers (253 before, the new mark added) with
13,948 equivalences, and the mutants are 28 of 30 and 20 of 20 by the
design's own bench, the two survivors in the BIST fail logic as before.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 98999ad
with an empty build folder ran for 79 minutes and ended with exit 0. It
built the eight layouts and signed off the six levels in two lanes.

.. code-block:: text

   SIGNOFF PASS ackgen_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ackgen_1g_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ackgen_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ackgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ackgen_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ackgen_compact_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check spares: PASS 0 0
   check power-equivalence: PASS 254 registers matched, 13948 equivalences proven
   check handoff-lef: PASS 394 pins, footprint 151.2 x 108 um equal to build/ackgen_compact/handoff/ackgen.lef (OBS not compared)

The project checks printed 140 check lines, all PASS, and the five hand-offs
were written and read back. The power recovery's final DEF (sha256
32249ea9...) is that of the ``--record`` run, and the release's, the
grade's and the compact's are byte for byte those of releases 1.4 to 1.7.
At the release bars the mutants are 28 of 30 and 20 of 20, with the same
two survivors in the BIST fail logic. Excerpt:
``runs/signoff_release18_excerpt.txt``.

Nothing failed on the way. The sign-off's queued-request check ran in the
RTL run and in the eight gate-level runs on the synthesized and the final
netlist, in the ``--record`` run and in the release run, and gave the same
three lines each time as under Verilator.
