Functional ECO of release 1.1
=============================

Release 1.1 adds CONTROL bit 2, ``credit_invalid``, which makes every ACK
header carry credit count 31 (syndrome 0x1F) with its CRC over that value, and
sets the ID register to 0x41434B02. The change is a functional ECO on the
routed release 1.0 database. The RTL, bench and model changes are patches in
eco/, the layout edit is flow/functional_eco.tcl, and the ECO has its own
sign-off configuration, signoff/ackgen_eco.toml, with a ``[frozen]`` table
whose start is the release 1.0 database.

Plan and estimate
-----------------

The plan was written before the first run, from the patched RTL and the
release database.

Changed registers. One register is new, ``u_ring.u_regs.cfg_credit_invalid``.
The next state changes for ``h4_crc_first[31:0]`` (every CRC bit takes at
least one credit bit), ``h4_fields`` bits 68:64 (the credit field) and
``answer_data[2:0]`` (ID bits 0 and 1, CONTROL bit 2 read-back). The output
register and queue take the H4 registers as they are, so their next state
does not change.

Edit point. ``flow/edit_point_slack.tcl`` on the release database with the
sign-off run's SS parasitics gave these setup slacks, with the flow's own
libraries (its worst path reads 171.3 ps there against sign-off's 179.1 ps).

.. list-table::
   :header-rows: 1

   * - Paths at SS
     - Release 1.0
   * - credit bits 52:48 of the state word to ``h4_crc_first``
     - +378.3 ps
   * - credit bits to ``h4_fields`` bits 68:64
     - +439.4 ps
   * - class bits 55:53 to ``h4_crc_first``
     - +425.4 ps
   * - any start point to ``h4_crc_first``
     - +312.8 ps

Forcing the bits where the eight-bank mux ends therefore costs one gate on
paths with about 200 ps more slack than the block's worst, and leaves field
and CRC in one stage, so we chose that point over a CRC correction after H4
(about 60 cells). The RTL patch forces ``h3_fields.syndrome`` at the same
point, so that equivalence pairs the registers one to one.

Gates, as estimated before the first run:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Logic
   * - register
     - 1
     - SDFHx1 on CONTROL's clock leaf, chain 13 between two flops of that leaf
   * - next state
     - 3
     - OA22 select of request bit 2 or the old value, NOR2 with the reset,
       INV for the true value
   * - ID and read-back
     - 8
     - INV for accept, AND3 and INV for an ID read, INV and AND4 for a
       CONTROL read with the bit set, AND2 and two OR2 at ``answer_data[2:0]``
   * - credit field
     - 6
     - OR4 for the force, and one AND2 on the complement net of each credit
       bit, which takes all its loads (CRC tree, field register and drop
       compare)
   * - total
     - 18
     - none removed, all on fill

The nets that the edit cuts were found by their function:
``flow/functional_eco_nets.py`` evaluates the start netlist with random
register values and looks for each function of the RTL (a state word bit, the
accept term, an address decode) among all nets. Registers are found by name.

Runs
----

The edit, routing and extraction take about 30 seconds, the GDS a minute.
What failed on the way, in order:

1. The first edit used a reset net that matched the core reset in 1,024
   random vectors but also held a register decode (address 3), which those
   vectors never hit. Sign-off ``rtl`` and ``equiv`` found the new register's
   next state wrong. The finder now draws a third of its addresses from ID and
   CONTROL and most of the rest from the register map, over 4,096 vectors, and
   that net no longer matches.
2. With the edit right, ``equiv`` left ``h4_crc_first[18]`` and ``[29]``
   undecided at its conflict limit; ``rtl`` passed on random cycles. The
   synthesized patched RTL builds those two parity trees in another order
   than the release netlist that the ECO keeps. Writing the RTL force as an
   OR instead of a select gave the same two. The ECO therefore copies those
   two cones from the synthesized netlist, above the nets that both share,
   and removes the start's gates that then drive nothing
   (``flow/functional_eco_cones.py``).
3. The first copy tied the enable's hold term to ``h3_valid`` alone. With
   random bank selects the state word was nearly all ones and the drop at
   syndrome 0x40 never occurred, so the two nets looked equal. Sign-off
   ``equiv`` then found both registers different. The copy now drives the
   header's bank selects one-hot, as the header registers them, and the
   second copy passed ``equiv``, ``rtl`` and ``frozen``.

Final edit: 61 cells added (the 18 above and 43 copied), 16 start cells
removed (the parity gates of the two old cones), 0 moved, 0 resized, and 299
fill cells taken out for the new cells. Sign-off counts no fill cell in
``cells_removed``, so that goal of 30 applies to logic cells alone, and the
frozen check lists the 16 removed gates and the new register's clock pin
under ``except``.

What the edit did
-----------------

The sign-off frozen check of the ECO's whole run (``make eco-signoff
SIGNOFF_FLAGS=--record`` on commit 4904936) counted these against the release
1.0 database.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO
     - Goal
   * - cells added
     - 61
     - at most 100
   * - cells removed (logic)
     - 16
     - at most 30
   * - cells moved, resized
     - 0, 0
     - 0 moved
   * - nets rerouted
     - 307
     -
   * - ports, pins, pin order, outline, placement, clock tree
     - kept (16 removed gates and the new clock pin excepted)
     -

The edit itself touched 175 nets (new ones, those that lost or gained a pin,
the clock leaf and the scan enable net); the router moved wires of another 132
as it routed them. The new register took chain 13, position 399, between
``u_update.last_state[6]`` and ``[5]`` on ``clknet_leaf_118_clk``, the leaf of
CONTROL bit 0. Its new shift paths kept 17.0 ps (into its scan input) and
34.2 ps of hold at FF on the flow's extraction, above the 15 ps at which the
ECO adds a delay cell, so none was added. The delay-cell branch was run once in
a scratch build with the threshold raised to 20 ps: it put one HB1xp67 on the
scan input and the slack rose to 29.9 ps.

Timing before and after
-----------------------

Sign-off slack, release run of commit d0abb62 against the ECO's whole run.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - setup, func, SS / TT / FF
     - +179.1 / +347.3 / +421.9 ps
     - +179.1 / +347.7 / +419.8 ps
   * - setup, shift, SS / TT / FF
     - +519.8 / +742.6 / +867.0 ps
     - +492.1 / +725.8 / +853.9 ps
   * - hold, func and shift, FF / TT / SS
     - +10.6 / +18.5 / +29.4 ps
     - +10.6 / +18.7 / +29.4 ps
   * - sign-off clock skew, latency, port skew
     - 29.1, 218.8, 15.4 ps
     - 29.2, 218.9, 15.4 ps

The worst functional path is the release's (merge write-back index into the
intake's ready flag). The shift mode's worst path is the ring crossing into
``answer_data[1]``, which now passes the ID gates, 27.7 ps less than before
against its 1,250 ps bound. At the edit point (``flow/edit_point_slack.tcl``,
sign-off's SS parasitics of each run):

.. list-table::
   :header-rows: 1

   * - Paths at SS
     - Release 1.0
     - Release 1.1
   * - credit bits to ``h4_crc_first``
     - +378.3 ps
     - +380.9 ps
   * - credit bits to ``h4_fields`` bits 68:64
     - +439.4 ps
     - +427.3 ps
   * - class bits to ``h4_crc_first``
     - +425.4 ps
     - +218.0 ps
   * - ``credit_invalid`` to ``h4_crc_first``
     -
     - +418.2 ps

The class bits now pass the OR4 of the force, which drives the five forcing
gates, and then the CRC tree, so they lost 207 ps and became the slowest
start of ``h4_crc_first``, still 39 ps above the block's worst path.

Power and IR
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - power of the virus run
     - 44.86 mW
     - 44.87 mW
   * - worst drop, VDD
     - 6.02 mV, 0.86%
     - 6.02 mV, 0.86%
   * - worst drop, VSS
     - 5.36 mV, 0.77%
     - 5.36 mV, 0.77%
   * - placed cells, standard-cell area
     - 40,893, 5,888.2 um2
     - 40,938, 5,893.7 um2

The worst points stay where they were, beside ``u_ring.u_regs._0534_`` at
(98.47, 40.77) for VDD and at state bank 2 for VSS. The monitor ring rose
from 1,189 to 1,196 mW/mm2 (bar 1,180).

Tests
-----

The bench's new cases follow the ring run (``+test=ring +credit``) after a
core reset, because the sign-off command takes at most 12 bench runs. They
switch the bit at full rate, under ``hdr_ready`` stalls and with five headers
held in the pipeline, check every ACK against the interface's rules around the
write and every NAK and RNR NAK as unchanged, and cover read-back, ID, a core
reset in mid-traffic with the bit set, a ring reset alone, and CONTROL writes
offered 16 cycles into core resets of 24 to 39 cycles, so that some land in
the first cycles after the reset ends. The reference model follows the change
(119 pytest cases on the patched model). Mutants on the patched design: 30 of
30 and 20 of 20 (28 of 30 by the design's own bench alone, bar 26). Neither
the default draw nor a second seed placed a mutant in the new logic, so 15
were planted by hand in it (class check dropped or inverted, setting stuck,
value 0x1E, CRC over the unforced syndrome, setting delayed by 3, 6 and 20
cycles, read-back stuck, reset value 1, write data inverted or from bit 0, old
ID). All but the 3-cycle delay failed the bench, and that one the interface
allows, because the bench takes the answer as late as 12 core cycles after
the node takes the write. Gate-level simulation of the ECO's synthesized and
final netlists passed all 24 runs in sign-off.

Release run
-----------

The release run was one ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 1316a7c with an empty build folder, started by no hand after
that, 44 minutes on 15 cores. It rebuilt the release 1.0 layout from the
locked sources and signed it off (``SIGNOFF PASS ackgen: 29 passed``, record 20
of 20), then built the ECO and signed it off (``SIGNOFF PASS ackgen_eco: 30
passed``, record 20 of 20 within 2% of the ``--record`` run above), ran every
project check on both layouts, and wrote and read back the hand-off views
from the ECO's database. Every figure of the ECO equals that of the
``--record`` run but the mutant score, which at a release counts the design's
own bench alone (28 of 30, bar 26). Excerpt:
runs/signoff_release11_excerpt.txt.

Still open
----------

* The cut nets are found by random evaluation. A rare function can match a
  wrong net, as the reset net and the hold term above did. Sign-off's
  ``equiv`` and ``rtl`` caught both, and stand behind every later run.
* Two CRC cones are copies of the synthesized netlist's, because the
  equivalence check's conflict limit can't relate the start's parity trees to
  the resynthesized ones for those two bits. Another change to the patched
  RTL can move which bits that applies to, and the list in
  ``flow/functional_eco.tcl`` and the removed gates in the frozen exceptions
  would follow.
* The bench can't see when the core answers, so a delay of the new setting by
  up to about three cycles would pass. A core reset while a CONTROL write is
  taken but not yet answered, and a ring reset that cuts a CONTROL write, are
  not tested.
