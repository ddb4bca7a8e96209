Ring requests in a long core reset, release 1.7
===============================================

Release 1.7 mends one fault of release 1.6 and lays the level
``ackgen_compact_lp`` out again on the mended RTL with the unchanged flow.
Figures are from the ``--record`` run of commit a7f8749's layout (recorded
in commit b6c9af9) unless a run is named.

Cause and fix
-------------

Release 1.6 made the ring node wait in WAIT_IDLE while its synchronized copy
of ``answer_hold`` was up, so that a request taken in a core reset or the 32
cycles after it was carried out once the hold had gone. In a long reset the
hold is up for the whole reset. The node then kept its own request, the next
own request filled the one-word input register, and ``ring_in_ready`` stayed
low until the reset had ended, so no word for any later node moved either.

We now raise the request whatever the hold says. The core already answers
every request with error 1 and data 0 while it is in reset or in the hold,
and a request that waits for the previous answer to fall when the hold
rises is still cut by the node itself (``hold_start``). The change is one
condition in ``ackgen_ring_node`` (``eco/repair/rtl.patch``).

Test
----

``+long_reset`` on the ``reset_during_ring`` run (``eco/repair/bench.patch``)
holds ``rst_n`` low for 5,000 core cycles twice. 100 cycles into the first
reset the master sends an ID read and a COALESCE read back to back and then
ten words for later nodes. In the second it sends a CONTROL write and a
CTX_LOAD among eight such words. Each own request must be answered with
error 1 and data 0 within 10 ring cycles (the bound of a context load's
response) of the later of its take and the answer ahead of it. Every passed
word must leave within 2 ring cycles of its take and before ``rst_n`` rises,
and ``ring_in_ready`` may be low with a word offered for at most 10 ring
cycles. Afterwards ID, COALESCE (8) and CONTROL (0x1) read back, and QP 0
still sends its header with the context that it had.

Verilator, seed 1, ``+test=reset_during_ring +cut_by_reset +long_reset``:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.6 RTL
     - release 1.7 RTL
   * - ID read, COALESCE read, CONTROL write, CTX_LOAD: answered
     - 622 to 628 ring cycles after the take, after the reset, error 0
     - 6 ring cycles after the node could start on each, error 1
   * - passed words
     - 10 of 10 and 5 of 8 left only after the reset
     - each out 1 to 2 ring cycles after its take
   * - ``ring_in_ready`` low with a word offered
     - 622 and 619 ring cycles
     - at most 5 ring cycles
   * - after the reset
     - CONTROL 0xD, QP 0 loaded with remote QPN 0 and destination 0
     - CONTROL 0x1, QP 0 keeps its context
   * - verdict
     - ``BENCH FAIL 12 errors``
     - ``BENCH PASS``

.. code-block:: text

   release 1.6 RTL
   ERROR 47095.300 ns (cycle 37676): reads in a long core reset: ID read taken in the core reset, answered 623 ring cycles after its take and after the reset ended, the limit is 10 ...
   ERROR 47095.300 ns (cycle 37676): reads in a long core reset: 10 of 10 passed words left only after the core reset ended, the first in ring cycle 625 of the burst
   ERROR 47095.300 ns (cycle 37676): reads in a long core reset: ring_in_ready low for 622 ring cycles with a word offered, the limit is 10
   ERROR 54048.300 ns (cycle 43239): writes in a long core reset: CONTROL reads 0x0000000d, expected the reset value
   BENCH FAIL 12 errors

   release 1.7 RTL
   NOTE 40925.300 ns: reads in a long core reset: COALESCE read taken in ring cycle 1 of the burst and answered in 12, 11 ring cycles after its take and 6 after the node could start on it
   NOTE 40925.300 ns: reads in a long core reset: 10 passed words taken in ring cycles 7 to 17 of the burst, each out 1 to 2 ring cycles after its take, the last in ring cycle 18; ring_in_ready low for at most 5 ring cycles with a word offered
   BENCH PASS

The short-reset check (``+cut_by_reset``) is unchanged and still gives 27
of 27 answered with error 1, and the other eleven bench runs pass on the
mended RTL with the bench of release 1.6 as well.

Layout
------

The flow is unchanged. The mended RTL synthesized to 32,746 cells (release
1.6: 32,908), and the layout took about two minutes for each grid at four
threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.6
     - release 1.7
   * - setup at SS, func and shift
     - +156.0 / +593.8 ps
     - +128.4 / +576.8 ps
   * - hold at FF (goal +15 ps)
     - +17.6 ps
     - +19.7 ps
   * - power of the virus run (goal at most 44.4 mW)
     - 44.00 mW
     - 43.98 mW
   * - cells placed, area
     - 43,126, 6,141.1 um2
     - 42,939, 6,151.0 um2
   * - clock skew and insertion at SS
     - 39.6 / 251.4 ps
     - 47.1 / 257.6 ps
   * - static IR, VDD and VSS (plain grid)
     - 1.09% / 0.79% (1.16% / 1.14%)
     - 0.93% / 0.75% (1.08% / 1.00%)
   * - monitor ring, bar
     - 1,445 / 1,057 mW/mm2
     - 1,426 / 1,109 mW/mm2

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit b6c9af9
with an empty build folder took 72 minutes and exited 0. All six levels
gave SIGNOFF PASS with the release bars, and the project checks printed 140
check lines, all PASS (``runs/signoff_release17_excerpt.txt``). The power
recovery's final DEF was byte for byte that of the ``--record`` run
(sha256 ceb1ee8c...), and the release's, the grade's and the compact's
those of releases 1.4 to 1.6. At the release bars the mutants were 28 of 30
and 20 of 20, with the same two survivors in the BIST's fail logic as in
release 1.6.

Not run or not checked
----------------------

The bench ran in the sign-off command's simulator and by hand in Verilator
with seed 1 only. The new check offers its words at one time, 100 cycles
into the reset, with ``ring_out_ready`` high, and does not cover requests
taken in the 32-cycle hold, which the CONTROL and MigReq sweeps of the ring
run offer writes through. Its response bound for a request that waits behind another is the
bench's own reading: the interface states a response bound only for a
context load. On the routed layout spare group ``spare_2_1`` has no intake
cell within 10 um (``make check-floorplan`` with ``CHECK_ITEMS=spares`` on
``final.odb``); the spare rule is judged at the start of placement, where
it passes.
