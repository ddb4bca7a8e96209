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
