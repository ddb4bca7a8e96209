1 GHz speed grade
=================

The grade ``ackgen_1g`` is release 1.1's patched RTL implemented again at a
1.0 ns core period, in the same outline, pins, keep-out, bump grid and macro
placement, with spare cells in its base layers. ``make GRADE=1g`` builds it
with the release's scripts and the grade's settings (specification, section
Speed grade at 1 GHz). The release 1.0 layout still rebuilds bit for bit from
the same scripts: after each flow change below, a release build gave the same
final DEF, netlist and scan order as the release 1.1 run.

Synthesis
---------

Synthesis of the patched RTL at 1.0 ns gave 33,011 cells (1,240 SLVT) in 14 s,
against 33,469 at 1.25 ns. Its own estimate missed the period by 18 ps, on
the path from the core reset synchronizer to ``dec_ready``.

First placement
---------------

``make closure-endpoints CLOSURE_STAGE=place`` takes every endpoint that had
less than +250 ps at release 1.0, from the release's sign-off run at SS in the
functional mode, and reports its slack on the grade's placement with ideal
clocks. The 210 endpoints fall into three groups. The A stage, the SRAM read,
H3 and the CRC trees, and the crossings had no endpoint under +250 ps at
release 1.0.

.. list-table:: Endpoints under +250 ps at release 1.0, on the grade's final placement
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst at release 1.0
     - Worst at 1 GHz, placed
     - Failing
   * - merge loop (merge buffer and write-back into intake, scheduler and look-up)
     - 61
     - +179.1 ps
     - +43.7 ps
     - 0
   * - ports (``hdr_ready`` into the header's pick logic and output register)
     - 141
     - +188.2 ps
     - +61.1 ps
     - 0
   * - scheduler (rotating encoders)
     - 8
     - +226.4 ps
     - +71.6 ps
     - 0

The budget groups at the same placement, as ``flow/reports.tcl`` gives them
with budgets scaled to the period (delay from the launching edge, ideal
clocks):

.. list-table::
   :header-rows: 1

   * - Path
     - Delay
     - Budget
     - Slack
   * - merge loop
     - 749.5 ps
     - 720 ps
     - +192.4 ps
   * - A stage, to the SRAM pins
     - 753.0 ps
     - 720 ps
     - +162.0 ps
   * - SRAM read
     - 323.4 ps
     - 390 ps
     - +612.6 ps
   * - H3
     - 796.9 ps
     - 800 ps
     - +144.2 ps
   * - decision inputs, pin to register
     - 323.2 ps
     - 465 ps
     - +117.5 ps
   * - header outputs, register to pin
     - 254.7 ps
     - 340 ps
     - +85.3 ps

The merge loop and the A stage exceed their planning budgets by about 30 ps
but meet the period, because the budgets hold margin for the tree and routing.
The whole placement met 1 GHz with +43.7 ps (``u_sched.sweep_urgent`` from the
merge write-back index), so no RTL change was needed, as the plan assumed.

Runs
----

Each run is the whole flow to GDS, which takes 3 to 4 minutes at 4 threads.

1. **First layout** (commit a57b9fc settings, no spare cells). Hold margin
   25 ps, skid buffer's 96 word registers at the west edge. The flow's
   extraction gave setup +54.5 ps and hold +19.3 ps. Sign-off's slack check
   read +62.3 ps and +18.2 ps at FF, and its clocks check failed on the slew
   of one clock pin (see run 2). The layout had 338 SLVT
   cells (0.8%). Their slack went as follows: 221 on paths of +50 to +100 ps,
   59 of +100 to +150 ps, and 58 on paths with more than +150 ps, which need
   no SLVT.
2. **Vt recovery.** After routing, each SLVT cell takes its LVT twin, from
   the one with the most slack through it, and goes back if that slack falls
   below 50 ps. 246 of 338 went to LVT, and the worst setup fell from +54.5
   to +50.4 ps. A whole sign-off run on this layout passed 27 checks and
   failed ``clocks``, on the same pin as run 1, and ``record``:

   .. code-block:: text

      FAIL  clocks       14 of 16 items passed, 521 s
              fail slew/func/TT: 62.044 ps (at most 60), u_merge.g_entry[6].entry_data[37]$_DFF_P_/CLK; 1 of 7039 pins over

   The pin hangs on a clock gate copy with eight registers of one merge
   buffer entry, one of them 50 um east of the others, 111 um of half
   perimeter in all, with 20 fF of wire.
3. **Gate group span.** A clock gate copy now drives registers within 60 um
   of half perimeter (419 copies became 488). Sign-off's clocks check passed,
   and setup and hold read +43.6 and +22.3 ps.
4. **Spare cells** (36 groups, 396 cells, 48.8 um2, 1.2% of the cells at
   global placement). The flow's setup fell to +18.2 ps, worst on
   ``dec_ready``, which the core reset synchronizer drives through the reset
   tree to the west edge, and hold to +12.8 ps before the repair after
   routing. Without a margin, setup repair only works on paths below 0 ps
   on its estimate, and the grade's layouts came out between +18 and
   +54 ps.
5. **Setup margin of 30 ps** in the repair after the tree and after global
   routing. The extracted setup rose to +68.0 ps, and the Vt recovery took it
   to +50.0 ps, the floor. This is the grade's layout. Its whole sign-off run
   passed 28 checks with only ``record`` open (no row yet): setup +64.4 ps
   (func, SS), hold +21.7 ps (FF), power 55.89 mW (44.74 mW in the SRAMs),
   IR 1.09%, 43,935 cells and 6,197.4 um2.

Equivalence
-----------

CI's equivalence check of the grade's netlist with spare cells ended
undecided after 927 s, and so did the release's netlist, which CI had proven
before. The check passed the synthesis stages through the build folder's
link, which eqcheck ignores. With the real path it proves each netlist in
13 s, the grade's with its 36 spare flops, which have no partner in the RTL
and drive nothing.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (run 1)
     - Grade's layout (run 5)
   * - setup at SS, func (sign-off)
     - +62.3 ps
     - +64.4 ps
   * - hold at FF (sign-off)
     - +18.2 ps
     - +21.7 ps
   * - SLVT cells (share)
     - 338 (0.8%)
     - 43 (0.1%, ``make check-vt``)
   * - clock gate copies
     - 419
     - 490
   * - cells
     - 42,875
     - 43,935 (396 spare)

What was not run
----------------

The hold check inside a chip's flat timing is estimated from the block's
figure only (the chip takes 4 to 6 ps from it). The SRAM views are typical
only, so paths through the macros, the power and the IR drop are estimates.
