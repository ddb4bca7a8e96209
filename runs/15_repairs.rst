Repairs of release 1.6
======================

Release 1.6 mends three faults that the power recovery shares with every
release built from the release 1.0 RTL, and lays the level
``ackgen_compact_lp`` out again on the mended RTL. The RTL change is
``eco/repair/rtl.patch``, applied after the MigReq patches and ahead of the
power patch. Figures are from the ``--record`` run of commit 4dae45d's
layout (recorded in commit a067858) unless a run is named.

Short core resets
-----------------

The ring node raises ``request`` one ring cycle after it takes an own word,
and the core sees it two ``clk`` edges later through ``u_request_sync``. The
core answered with error 1 only while ``rst_n`` was low, so a reset of three
edges that started within about a ring cycle after the take had ended before
the request arrived, and the freshly reset core carried it out. A CTX_LOAD
then went to QP 0 with the staging registers at their reset values.

We now keep ``answer_hold`` high in the core for 32 cycles after a core reset
and answer every request with error 1 and data 0 while it is up. The node
samples it through an ``ackgen_sync`` of its own. A request that it has taken
but not yet raised when the hold rises is answered with error 1 by the node
itself, and a request taken while the hold is seen waits until it falls. The
new crossing is listed in ``signoff/ackgen_repair.toml``, and its name puts it
under the answer's existing bound in the constraints.

Context loads and headers
-------------------------

The state load entered the update pipeline at once, while the context write
waited at the lowest priority at its bank, up to 32 cycles. A header whose H1
fell between the two read its state from one side of the load and its context
from the other. The context write now goes in the cycle in which the state
load passes U, and the header takes no pick in that cycle, so the write always
has the bank and no header can fall between the two. The write-wait counter
and the pick stop after it are gone.

BIST_STATUS after a start
-------------------------

BIST_STATUS took running and done from ``ackgen_mbist``, which leaves IDLE
only once the control has waited for an offered header and flushed. A flag
in the ring registers now marks an answered start until ``ackgen_mbist``
runs, and BIST_STATUS reads running 1 and done 0 while it is set.

Tests
-----

Three checks on existing bench runs, each behind its own plusarg
(``eco/repair/bench.patch``), were run on release 1.5's sources and on the
repaired ones with Verilator, seed 1:

.. code-block:: text

   release 1.5 RTL
   ERROR ... CONTROL write caught by a core reset 1 cycles after the take: answered without error, data 0x0000000c, before the core could have taken it
   ERROR ... CTX_LOAD caught by a core reset 1 cycles after the take: answered without error, data 0x00000001, before the core could have taken it
   ERROR ... header for unknown DestQP: remote 0x000000 dest 0 psn 0x000000 syndrome 0x01 msn 0x000000 ...
   ERROR ... context race at 6 cycles, bank free: QP 10, decision accepted 6 cycles after the take: header remote 0x302859 dest 979 psn 0x3a010a ... expected remote 0x002856 dest 878 psn 0x3a010a ...
   ERROR ... BIST restart with a header held: BIST_STATUS 0x00010000 64 cycles after the start, expected running and not done

   release 1.6 RTL
   NOTE ring requests caught by a short core reset: 27 answered with error, 0 answered before it
   NOTE context races with the bank free: 6 headers before the load, 2 after it, 3 dropped
   NOTE context races under a header stream: 0 headers before the load, 23 after it, 1 dropped
   NOTE CTX_LOAD under a header stream: ... first gap in 26945 (18 cycles after the take), 1 cycles lost, response after 6 ring cycles

Without ``eco/repair/bench_bounds.patch`` the repaired RTL fails the ring run
on exactly three checks of the old rules: the first header cycle that a load
takes away at 40 core cycles or more (18 now), and two sweeps that expected a
CONTROL or MigReq write offered 16 and 8 cycles into a core reset to be
carried out once the reset was short enough. With the hold, such a write
waits and is carried out, or is answered with error 1, so the sweeps now
offer the write from before the pin falls to after the hold and accept either
outcome in between, whole. The model follows (``eco/repair/model.patch``,
154 tests).

Layout and sign-off
-------------------

The flow and its settings are release 1.5's. The layout took two minutes on
4 threads, and the whole sign-off passed on the first run.

.. code-block:: text

   eco: setup 136.8 ps, hold 13.9 ps against 15.0 ps, slew and capacitance violations 0
   SIGNOFF PASS ackgen_compact_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check power-equivalence: PASS 253 registers matched, 13946 equivalences proven

================================ ============= =============
Figure                           release 1.5   release 1.6
================================ ============= =============
cells synthesized                33,144        32,908
cells placed                     43,735        43,126
cell area (um2)                  6,180.1       6,141.1
setup slack at SS, func (ps)     +154.5        +156.0
hold slack at FF (ps)            +19.8         +17.6
clock skew at SS (ps)            39.1          39.6
power of the virus run (mW)      44.17         44.00
IR drop, VDD and VSS (%)         0.92, 0.74    1.09, 0.79
spare cells and groups           396 in 36     385 in 35
mutants, all and control (1)     30/30, 20/20  30/30, 20/20
lines and branches covered (%)   99.2, 97.3    99.2, 97.9
================================ ============= =============

Synthesis gave 236 fewer cells than release 1.5's; we did not trace where
they went. The keep-out, bumps, pins, macros and scan items of
``make check-floorplan`` are now judged on each level's routed database, and
utilization, aspect, layers and the spare groups on its start of placement.
On the routed layout the keep-out is clean, but spare group ``spare_3_10``
has no scheduler cell within 10 um, which the README lists.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 7233685
took 72 minutes and gave SIGNOFF PASS for all six levels, with 140 project
check lines, all PASS. The power recovery's final DEF was byte for byte the
``--record`` run's (sha256 338cd650...), and the release's, the grade's and
the compact's those of releases 1.4 and 1.5. At the release bars only the
design's own bench counts for mutants, and two of the 30 drawn survived, both
in the BIST's fail logic (a context bank's fail flag and one context data
bit of the compare), which only the BIST fault run, an extra bench, can reach.

Not run or not checked: the bench ran in the sign-off command's simulator and
by hand in Verilator with seed 1 only. The figure of about 22 core cycles for the header
cycle that a state load takes in a stream made of decisions was not measured.
